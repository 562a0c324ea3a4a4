// Beam settings, commit control and phase accumulators.
// APB writes the shadow slope, offset, drift, delay and enable of each beam.
// An armed commit is taken by the next accepted sof beat, which copies the
// shadow settings to the active ones and steps the accumulators. The beat in
// E1 sees next-state values, so a sof beat already uses what it commits.
module dbf_beam_regs (
    input  wire        clk,
    input  wire        bank_clk,
    input  wire        path_clk,
    input  wire        reset_n,

    input  wire        frame_sync,

    input  wire        sof_present,
    input  wire        beat_sof,
    input  wire [2:0]  beat_beam,

    input  wire        access_write,
    input  wire [9:0]  access_address,
    input  wire [31:0] access_wdata,
    input  wire        core_busy,
    input  wire        bist_window,

    input  wire        trim_written,
    input  wire        trim_half,
    input  wire        trim_valid,
    input  wire        stream_sync,
    input  wire [3:0]  slot_valid,

    output wire        commit,
    output wire [1:0]  beat_delay,
    output wire        beat_enable,
    output wire [19:0] beat_slope,
    output wire [19:0] beat_accumulator,
    output reg  [31:0] reg_rdata,
    output wire        bank_enable
);

    wire [2:0] beam = beat_beam;

    // register decode
    wire       ctrl_write = access_write && access_address == 10'h000;
    wire       enable_write = access_write && access_address == 10'h002;
    wire       beam_space = access_address[9:5] == 5'b00010;
    wire [2:0] access_beam = access_address[4:2];
    wire [1:0] access_field = access_address[1:0];

    // commit arm, free-running so that frame_sync is seen in idle
    reg frame_sync_seen;
    reg commit_pending;
    reg sync_ready;

    wire sync_arm = frame_sync_seen && sync_ready;

    assign commit = beat_sof && (commit_pending || sync_arm);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            frame_sync_seen <= 1'b0;
            commit_pending <= 1'b0;
            sync_ready <= 1'b0;
        end else begin
            frame_sync_seen <= frame_sync;

            if (commit) begin
                commit_pending <= 1'b0;
            end else if (sync_arm || (ctrl_write && access_wdata[0])) begin
                commit_pending <= 1'b1;
            end

            if (ctrl_write) begin
                sync_ready <= access_wdata[1];
            end else if (commit) begin
                sync_ready <= 1'b0;
            end
        end
    end

    assign bank_enable = core_busy || sof_present || commit_pending || bist_window;

    // shadow and active settings
    reg [19:0] shadow_slope [0:7];
    reg [19:0] shadow_offset [0:7];
    reg [19:0] shadow_drift [0:7];
    reg [1:0]  shadow_delay [0:7];
    reg [7:0]  shadow_enable;
    reg [7:0]  offset_written;

    reg [19:0] active_slope [0:7];
    reg [19:0] active_drift [0:7];
    reg [1:0]  active_delay [0:7];
    reg [7:0]  active_enable;

    integer index;

    always @(posedge bank_clk or negedge reset_n) begin
        if (!reset_n) begin
            shadow_enable <= 8'd0;
            active_enable <= 8'd0;
            offset_written <= 8'd0;
            for (index = 0; index < 8; index = index + 1) begin
                shadow_slope[index] <= 20'd0;
                shadow_offset[index] <= 20'd0;
                shadow_drift[index] <= 20'd0;
                shadow_delay[index] <= 2'd0;
                active_slope[index] <= 20'd0;
                active_drift[index] <= 20'd0;
                active_delay[index] <= 2'd0;
            end
        end else begin
            if (commit) begin
                active_enable <= shadow_enable;
                offset_written <= 8'd0;
                for (index = 0; index < 8; index = index + 1) begin
                    active_slope[index] <= shadow_slope[index];
                    active_drift[index] <= shadow_drift[index];
                    active_delay[index] <= shadow_delay[index];
                end
            end

            // A write on the commit edge joins the next commit.
            if (enable_write) begin
                shadow_enable <= access_wdata[7:0];
            end
            if (access_write && beam_space) begin
                case (access_field)
                    2'd0: shadow_slope[access_beam] <= access_wdata[19:0];
                    2'd1: shadow_offset[access_beam] <= access_wdata[19:0];
                    2'd2: shadow_drift[access_beam] <= access_wdata[19:0];
                    default: shadow_delay[access_beam] <= access_wdata[1:0];
                endcase
                if (access_field == 2'd1) begin
                    offset_written[access_beam] <= 1'b1;
                end
            end
        end
    end

    // phase accumulators, stepped at every accepted sof beat
    reg  [19:0] accumulator [0:7];
    wire [19:0] next_accumulator [0:7];

    genvar step;

    generate
        for (step = 0; step < 8; step = step + 1) begin : g_beam
            wire [19:0] drift = commit ? shadow_drift[step] : active_drift[step];
            wire        load = commit && offset_written[step];

            assign next_accumulator[step] = load ? shadow_offset[step] : accumulator[step] + drift;

            always @(posedge path_clk or negedge reset_n) begin
                if (!reset_n) begin
                    accumulator[step] <= 20'd0;
                end else if (beat_sof) begin
                    accumulator[step] <= next_accumulator[step];
                end
            end
        end
    endgenerate

    // settings of the beat in E1
    assign beat_delay = commit ? shadow_delay[beam] : active_delay[beam];
    assign beat_enable = commit ? shadow_enable[beam] : active_enable[beam];
    assign beat_slope = commit ? shadow_slope[beam] : active_slope[beam];
    assign beat_accumulator = beat_sof ? next_accumulator[beam] : accumulator[beam];

    // register read
    wire [31:0] status = {20'd0, slot_valid, 2'b00, stream_sync, bist_window,
                          trim_valid, trim_half, trim_written, commit_pending};

    always @(*) begin
        reg_rdata = 32'd0;
        if (access_address == 10'h000) begin
            reg_rdata = {30'd0, sync_ready, commit_pending};
        end else if (access_address == 10'h001) begin
            reg_rdata = status;
        end else if (access_address == 10'h002) begin
            reg_rdata = {24'd0, shadow_enable};
        end else if (beam_space) begin
            case (access_field)
                2'd0: reg_rdata = {12'd0, shadow_slope[access_beam]};
                2'd1: reg_rdata = {12'd0, shadow_offset[access_beam]};
                2'd2: reg_rdata = {12'd0, shadow_drift[access_beam]};
                default: reg_rdata = {30'd0, shadow_delay[access_beam]};
            endcase
        end
    end

endmodule
