// Phase ramp of every lane, from the beam's accumulator to cosine and sine.
// Each lane registers its own copy of the beam's slope and accumulator at E2,
// forms acc + slope x (4g + l) at E3, adds the trim and the rounding half
// step at E4 to keep the 10-bit table phase, and looks up the table at E5.
module dbf_ramp (
    input  wire         clk,
    input  wire [19:0]  beat_slope,
    input  wire [19:0]  beat_accumulator,
    input  wire [3:0]   beat_group,
    input  wire [63:0]  trim,
    output wire [47:0]  cosine,
    output wire [47:0]  sine
);

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            // E2 lane copies
            reg [19:0] slope;
            reg [19:0] accumulator;
            reg [3:0]  group;

            always @(posedge clk) begin
                slope <= beat_slope;
                accumulator <= beat_accumulator;
                group <= beat_group;
            end

            // E3 ramp
            localparam [1:0] LANE_INDEX = lane;
            wire [5:0]  subband = {group, LANE_INDEX};
            reg  [19:0] ramp;

            always @(posedge clk) begin
                ramp <= accumulator + slope * subband;
            end

            // E4 table phase, rounded half up
            wire [19:0] trim_angle = {trim[16*lane +: 16], 4'b0000};
            wire [19:0] angle = ramp + trim_angle + 20'd512;
            reg  [9:0]  phase;

            always @(posedge clk) begin
                phase <= angle[19:10];
            end

            // E5 cosine and sine
            dbf_sincos u_sincos (
                .clk    (clk),
                .phase  (phase),
                .cosine (cosine[12*lane +: 12]),
                .sine   (sine[12*lane +: 12])
            );
        end
    endgenerate

endmodule
