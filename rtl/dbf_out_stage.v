// Beat pipeline from E2 to E7 and the east output registers (E8)
module dbf_out_stage (
    input  wire        path_clk,
    input  wire        reset_n,

    input  wire        beat_present,
    input  wire        beat_accept,
    input  wire [7:0]  beat_user,
    input  wire        bist_window,
    input  wire [95:0] rotated,

    output reg         m_axis_tvalid,
    output reg  [95:0] m_axis_tdata,
    output reg  [7:0]  m_axis_tuser,
    output wire        path_enable
);

    // E2 to E7
    reg [7:2] valid;
    reg [7:0] user [2:7];

    integer stage;

    always @(posedge path_clk or negedge reset_n) begin
        if (!reset_n) begin
            valid <= 6'd0;
        end else begin
            valid <= {valid[6:2], beat_accept};
        end
    end

    always @(posedge path_clk) begin
        user[2] <= beat_user;
        for (stage = 3; stage <= 7; stage = stage + 1) begin
            user[stage] <= user[stage - 1];
        end
    end

    // E8 at the east edge
    always @(posedge path_clk or negedge reset_n) begin
        if (!reset_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 96'd0;
            m_axis_tuser <= 8'd0;
        end else begin
            m_axis_tvalid <= valid[7];
            if (valid[7]) begin
                m_axis_tdata <= rotated;
                m_axis_tuser <= user[7];
            end
        end
    end

    // The gate stays open while E8 is valid so that tvalid can fall.
    assign path_enable = beat_present || (|valid) || m_axis_tvalid || bist_window;

endmodule
