// West input registers and beat acceptance
module dbf_in_stage (
    input  wire        clk,
    input  wire        reset_n,

    input  wire        s_axis_tvalid,
    input  wire [95:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tuser,

    input  wire        bist_window,

    output reg         beat_present,
    output reg  [95:0] beat_data,
    output reg  [7:0]  beat_user,
    output wire        beat_accept,
    output wire        beat_sof,
    output wire        sof_present,
    output reg         stream_sync
);

    // E1 registers
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            beat_present <= 1'b0;
        end else begin
            beat_present <= s_axis_tvalid;
        end
    end

    always @(posedge clk) begin
        if (s_axis_tvalid) begin
            beat_data <= s_axis_tdata;
            beat_user <= s_axis_tuser;
        end
    end

    // acceptance
    assign beat_accept = beat_present && !bist_window && (stream_sync || beat_user[7]);
    assign beat_sof = beat_accept && beat_user[7];
    assign sof_present = beat_present && beat_user[7];

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stream_sync <= 1'b0;
        end else if (bist_window) begin
            stream_sync <= 1'b0;
        end else if (beat_sof) begin
            stream_sync <= 1'b1;
        end
    end

endmodule
