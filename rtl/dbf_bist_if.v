// BIST bus registers, memory select and read-back.
// Every bist_* input is registered, and the registered bist_en is delayed
// twice more. The second copy drives the BIST_EN pins, and an access reaches
// a memory only while all three copies are high, so MEN and BIST_MEN stay low
// at the edges on either side of a BIST_EN change. Read data comes back from
// the capture registers beside the memories and is registered at the port.
module dbf_bist_if (
    input  wire         clk,
    input  wire         bank_clk,
    input  wire         reset_n,

    input  wire         bist_en,
    input  wire [2:0]   bist_sel,
    input  wire         bist_a_men,
    input  wire         bist_a_wen,
    input  wire         bist_a_ren,
    input  wire [8:0]   bist_a_addr,
    input  wire [31:0]  bist_a_din,
    input  wire         bist_b_men,
    input  wire         bist_b_ren,
    input  wire [8:0]   bist_b_addr,
    output reg  [31:0]  bist_a_dout,
    output reg  [31:0]  bist_b_dout,

    output wire         bist_window,
    output wire         sram_bist_en,
    output wire [7:0]   sram_a_men,
    output reg          sram_a_wen,
    output reg          sram_a_ren,
    output reg  [8:0]   sram_a_addr,
    output reg  [31:0]  sram_a_din,
    output wire [7:0]   sram_b_men,
    output reg          sram_b_ren,
    output reg  [8:0]   sram_b_addr,

    input  wire [127:0] buffer_a_capture,
    input  wire [127:0] buffer_b_capture,
    input  wire [63:0]  trim_a_capture,
    input  wire [63:0]  trim_b_capture
);

    // input registers
    reg       enable_1;
    reg       enable_2;
    reg       enable_3;
    reg [2:0] select;
    reg       a_men;
    reg       b_men;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            enable_1 <= 1'b0;
            enable_2 <= 1'b0;
            enable_3 <= 1'b0;
            a_men <= 1'b0;
            b_men <= 1'b0;
        end else begin
            enable_1 <= bist_en;
            enable_2 <= enable_1;
            enable_3 <= enable_2;
            a_men <= bist_a_men;
            b_men <= bist_b_men;
        end
    end

    always @(posedge clk) begin
        select <= bist_sel;
        sram_a_wen <= bist_a_wen;
        sram_a_ren <= bist_a_ren;
        sram_a_addr <= bist_a_addr;
        sram_a_din <= bist_a_din;
        sram_b_ren <= bist_b_ren;
        sram_b_addr <= bist_b_addr;
    end

    // memory enables
    assign bist_window = enable_1 | enable_2 | enable_3;
    assign sram_bist_en = enable_2;

    wire allow = enable_1 & enable_2 & enable_3;
    wire [7:0] selected = 8'd1 << select;

    assign sram_a_men = {8{allow & a_men}} & selected;
    assign sram_b_men = {8{allow & b_men}} & selected;

    // read-back
    wire a_read = allow & a_men & sram_a_ren;
    wire b_read = allow & b_men & sram_b_ren;

    reg       a_read_1;
    reg       a_read_2;
    reg       b_read_1;
    reg       b_read_2;
    reg [2:0] select_1;
    reg [2:0] select_2;

    always @(posedge bank_clk or negedge reset_n) begin
        if (!reset_n) begin
            a_read_1 <= 1'b0;
            a_read_2 <= 1'b0;
            b_read_1 <= 1'b0;
            b_read_2 <= 1'b0;
        end else begin
            a_read_1 <= a_read;
            a_read_2 <= a_read_1;
            b_read_1 <= b_read;
            b_read_2 <= b_read_1;
        end
    end

    always @(posedge bank_clk) begin
        select_1 <= select;
        select_2 <= select_1;
    end

    // Read-back is folded deck by deck, so only one word per port runs north across each deck.
    // Lanes 0 and 1 share the lower deck, lanes 2 and 3 the upper one.
    wire        lane_odd = select_2[0];
    wire        upper_deck = select_2[1];
    wire        trim_memory = select_2[2];

    wire [31:0] lower_a_buffer = lane_odd ? buffer_a_capture[63:32] : buffer_a_capture[31:0];
    wire [31:0] lower_b_buffer = lane_odd ? buffer_b_capture[63:32] : buffer_b_capture[31:0];
    wire [15:0] lower_a_trim = lane_odd ? trim_a_capture[31:16] : trim_a_capture[15:0];
    wire [15:0] lower_b_trim = lane_odd ? trim_b_capture[31:16] : trim_b_capture[15:0];
    wire [31:0] lower_a = trim_memory ? {16'd0, lower_a_trim} : lower_a_buffer;
    wire [31:0] lower_b = trim_memory ? {16'd0, lower_b_trim} : lower_b_buffer;

    wire [31:0] upper_a_buffer = lane_odd ? buffer_a_capture[127:96] : buffer_a_capture[95:64];
    wire [31:0] upper_b_buffer = lane_odd ? buffer_b_capture[127:96] : buffer_b_capture[95:64];
    wire [15:0] upper_a_trim = lane_odd ? trim_a_capture[63:48] : trim_a_capture[47:32];
    wire [15:0] upper_b_trim = lane_odd ? trim_b_capture[63:48] : trim_b_capture[47:32];
    wire [31:0] upper_a = trim_memory ? {16'd0, upper_a_trim} : upper_a_buffer;
    wire [31:0] upper_b = trim_memory ? {16'd0, upper_b_trim} : upper_b_buffer;

    wire [31:0] a_data = upper_deck ? upper_a : lower_a;
    wire [31:0] b_data = upper_deck ? upper_b : lower_b;

    always @(posedge bank_clk or negedge reset_n) begin
        if (!reset_n) begin
            bist_a_dout <= 32'd0;
            bist_b_dout <= 32'd0;
        end else begin
            if (a_read_2) begin
                bist_a_dout <= a_data;
            end
            if (b_read_2) begin
                bist_b_dout <= b_data;
            end
        end
    end

endmodule
