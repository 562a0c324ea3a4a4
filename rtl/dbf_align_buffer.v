// Alignment buffer of the four lanes, with slot bookkeeping and read capture.
// Every accepted beat is written on port A at {write slot, beam, group} and,
// for a delay d above zero, read on port B d slots back at the same edge (E2).
// A delay-0 beat uses port A write-through instead. Both read ports are
// captured at E3, and the E4 transport register picks port A, port B or zero.
module dbf_align_buffer (
    input  wire         clk,
    input  wire         path_clk,
    input  wire         reset_n,

    input  wire         beat_accept,
    input  wire         beat_sof,
    input  wire [6:0]   beat_word,
    input  wire [95:0]  beat_data,
    input  wire [1:0]   beat_delay,
    input  wire         beat_enable,
    input  wire         stream_sync,
    input  wire         bist_window,

    input  wire         sram_bist_en,
    input  wire [3:0]   sram_a_bist_men,
    input  wire         sram_a_bist_wen,
    input  wire         sram_a_bist_ren,
    input  wire [8:0]   sram_a_bist_addr,
    input  wire [31:0]  sram_a_bist_din,
    input  wire [3:0]   sram_b_bist_men,
    input  wire         sram_b_bist_ren,
    input  wire [8:0]   sram_b_bist_addr,

    output wire [95:0]  transport,
    output wire [127:0] a_capture,
    output wire [127:0] b_capture,
    output reg  [3:0]   slot_valid
);

    wire [6:0] word = beat_word;

    // slot bookkeeping
    reg [1:0]   write_slot;
    reg [127:0] written;

    wire         written_full = &written;
    wire [1:0]   next_write_slot = beat_sof ? write_slot + 2'd1 : write_slot;
    wire [3:0]   closed_slot = {3'b000, written_full & stream_sync} << write_slot;
    wire [3:0]   opened_slot = 4'b0001 << next_write_slot;
    wire [3:0]   next_slot_valid = beat_sof ? (slot_valid | closed_slot) & ~opened_slot : slot_valid;
    wire [127:0] word_mask = {127'd0, 1'b1} << word;

    always @(posedge path_clk or negedge reset_n) begin
        if (!reset_n) begin
            write_slot <= 2'd0;
            slot_valid <= 4'd0;
        end else if (bist_window) begin
            slot_valid <= 4'd0;
        end else if (beat_sof) begin
            write_slot <= next_write_slot;
            slot_valid <= next_slot_valid;
        end
    end

    // The first accepted beat after reset or BIST is a sof, which clears the
    // mask, so it needs no reset of its own.
    always @(posedge path_clk) begin
        if (beat_sof) begin
            written <= word_mask;
        end else if (beat_accept) begin
            written <= written | word_mask;
        end
    end

    // port selection
    wire [1:0] read_slot = next_write_slot - beat_delay;
    wire       direct = beat_delay == 2'd0;
    wire       read_valid = next_slot_valid[read_slot];
    wire       port_a_men = beat_accept;
    wire       port_b_men = beat_accept && !direct && beat_enable && read_valid;

    reg select_a_e2;
    reg select_b_e2;
    reg select_a_e3;
    reg select_b_e3;

    always @(posedge path_clk or negedge reset_n) begin
        if (!reset_n) begin
            select_a_e2 <= 1'b0;
            select_b_e2 <= 1'b0;
            select_a_e3 <= 1'b0;
            select_b_e3 <= 1'b0;
        end else begin
            select_a_e2 <= beat_accept && direct && beat_enable;
            select_b_e2 <= port_b_men;
            select_a_e3 <= select_a_e2;
            select_b_e3 <= select_b_e2;
        end
    end

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [31:0] a_dout;
            wire [31:0] b_dout;

            dbf_sram_2p_512x32 u_sram (
                .clk         (clk),
                .a_men       (port_a_men),
                .a_wen       (1'b1),
                .a_ren       (direct),
                .a_addr      ({next_write_slot, word}),
                .a_din       ({8'd0, beat_data[24*lane +: 24]}),
                .a_dout      (a_dout),
                .b_men       (port_b_men),
                .b_addr      ({read_slot, word}),
                .b_dout      (b_dout),
                .bist_en     (sram_bist_en),
                .bist_a_men  (sram_a_bist_men[lane]),
                .bist_a_wen  (sram_a_bist_wen),
                .bist_a_ren  (sram_a_bist_ren),
                .bist_a_addr (sram_a_bist_addr),
                .bist_a_din  (sram_a_bist_din),
                .bist_b_men  (sram_b_bist_men[lane]),
                .bist_b_ren  (sram_b_bist_ren),
                .bist_b_addr (sram_b_bist_addr)
            );

            // E3 capture beside the pins, no logic in front
            reg [31:0] a_data;
            reg [31:0] b_data;

            always @(posedge path_clk) begin
                a_data <= a_dout;
                b_data <= b_dout;
            end

            assign a_capture[32*lane +: 32] = a_data;
            assign b_capture[32*lane +: 32] = b_data;

            // E4 transport
            reg [23:0] sample;

            always @(posedge path_clk) begin
                if (select_a_e3) begin
                    sample <= a_data[23:0];
                end else if (select_b_e3) begin
                    sample <= b_data[23:0];
                end else begin
                    sample <= 24'd0;
                end
            end

            assign transport[24*lane +: 24] = sample;
        end
    endgenerate

endmodule
