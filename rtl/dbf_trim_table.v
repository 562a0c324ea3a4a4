// Trim tables of the four lanes, with the active and shadow halves.
// The data path reads the active half on port B at E2 and APB reaches the
// shadow half on port A. A commit flips the halves only when a trim was
// written since the last flip, and trims read as zero until the first flip
// after reset or BIST. Both ports use the half that holds after this edge,
// so a write on the flip edge lands in the new shadow half.
module dbf_trim_table (
    input  wire        clk,
    input  wire        path_clk,
    input  wire        bank_clk,
    input  wire        reset_n,

    input  wire        beat_accept,
    input  wire [6:0]  beat_word,
    input  wire        commit,
    input  wire        bist_window,

    input  wire        access_trim,
    input  wire        access_write,
    input  wire [8:0]  access_entry,
    input  wire [15:0] access_wdata,

    input  wire        sram_bist_en,
    input  wire [3:0]  sram_a_bist_men,
    input  wire        sram_a_bist_wen,
    input  wire        sram_a_bist_ren,
    input  wire [7:0]  sram_a_bist_addr,
    input  wire [15:0] sram_a_bist_din,
    input  wire [3:0]  sram_b_bist_men,
    input  wire        sram_b_bist_ren,
    input  wire [7:0]  sram_b_bist_addr,

    output wire [63:0] trim,
    output wire [63:0] a_capture,
    output wire [63:0] b_capture,
    output reg         trim_written,
    output reg         trim_half,
    output reg         trim_valid
);

    // half control
    wire flip = commit && trim_written;
    wire next_half = trim_half ^ flip;
    wire next_valid = trim_valid | flip;
    wire trim_write = access_trim && access_write;

    always @(posedge bank_clk or negedge reset_n) begin
        if (!reset_n) begin
            trim_written <= 1'b0;
            trim_half <= 1'b0;
            trim_valid <= 1'b0;
        end else if (bist_window) begin
            trim_written <= 1'b0;
            trim_valid <= 1'b0;
        end else begin
            trim_written <= (trim_written && !flip) || trim_write;
            trim_half <= next_half;
            trim_valid <= next_valid;
        end
    end

    // data path read
    wire       read_men = beat_accept && next_valid;
    wire [7:0] read_addr = {next_half, beat_word};

    reg valid_e2;
    reg valid_e3;

    always @(posedge path_clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_e2 <= 1'b0;
            valid_e3 <= 1'b0;
        end else begin
            valid_e2 <= read_men;
            valid_e3 <= valid_e2;
        end
    end

    // APB access, entry = {lane, beam, group}
    wire [7:0] access_addr = {!next_half, access_entry[6:0]};

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [15:0] a_dout;
            wire [15:0] b_dout;
            wire        access_men = access_trim && access_entry[8:7] == lane;

            dbf_sram_2p_256x16 u_sram (
                .clk         (clk),
                .a_men       (access_men),
                .a_wen       (access_write),
                .a_ren       (!access_write),
                .a_addr      (access_addr),
                .a_din       (access_wdata),
                .a_dout      (a_dout),
                .b_men       (read_men),
                .b_addr      (read_addr),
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

            // E3 capture of the data path read
            reg [15:0] b_data;

            always @(posedge path_clk) begin
                b_data <= b_dout;
            end

            // port A capture for APB and BIST reads
            reg [15:0] a_data;

            always @(posedge bank_clk) begin
                a_data <= a_dout;
            end

            assign trim[16*lane +: 16] = valid_e3 ? b_data : 16'd0;
            assign a_capture[16*lane +: 16] = a_data;
            assign b_capture[16*lane +: 16] = b_data;
        end
    endgenerate

endmodule
