// Alignment buffer SRAM, 512 x 32, port A read and write, port B read
module dbf_sram_2p_512x32 (
    input  wire        clk,

    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [8:0]  a_addr,
    input  wire [31:0] a_din,
    output wire [31:0] a_dout,

    input  wire        b_men,
    input  wire [8:0]  b_addr,
    output wire [31:0] b_dout,

    input  wire        bist_en,
    input  wire        bist_a_men,
    input  wire        bist_a_wen,
    input  wire        bist_a_ren,
    input  wire [8:0]  bist_a_addr,
    input  wire [31:0] bist_a_din,
    input  wire        bist_b_men,
    input  wire        bist_b_ren,
    input  wire [8:0]  bist_b_addr
);

    RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_a_men),
        .A_BIST_WEN  (bist_a_wen),
        .A_BIST_REN  (bist_a_ren),
        .A_BIST_ADDR (bist_a_addr),
        .A_BIST_DIN  (bist_a_din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_b_men),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_b_ren),
        .B_BIST_ADDR (bist_b_addr),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   ({32{1'b1}})
    );

    // pin checks the testbench cannot see
    reg bist_en_seen;
    reg access_seen;

    wire access = a_men | b_men | bist_a_men | bist_b_men;

    always @(posedge clk) begin
        bist_en_seen <= bist_en;
        access_seen <= access;
    end

    always @(posedge clk) begin
        if (!bist_en) begin
            assert (!(a_men && b_men && a_addr == b_addr));
        end
        if (bist_en != bist_en_seen) begin
            assert (!access && !access_seen);
        end
    end

endmodule
