// APB3 slave on pclk and the bridge that executes its accesses in clk_core.
// The pclk side holds address, data and direction, raises a four-phase
// request and completes the transfer when the acknowledge comes back. The
// core side executes the access once per request and holds the read data
// while the acknowledge is high. A core reset seen on pclk ends an open
// transfer with pslverr and drops the request.
module dbf_apb_if (
    input  wire        pclk,
    input  wire        apb_reset_n,
    input  wire        core_rst_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    input  wire        clk,
    input  wire        bank_clk,
    input  wire        core_reset_n,
    input  wire        bist_active,
    input  wire [31:0] reg_rdata,
    input  wire [63:0] trim_capture,

    output wire        access_reg_write,
    output wire        access_trim,
    output wire        access_write,
    output wire [9:0]  access_address,
    output wire [31:0] access_wdata,
    output wire        core_busy
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] RELEASE = 2'd2;

    // pclk side
    reg        request;
    reg [1:0]  state;
    reg [9:0]  held_address;
    reg [31:0] held_wdata;
    reg        held_write;

    wire acknowledge;
    wire acknowledge_sync;
    wire core_running;

    dbf_sync u_acknowledge_sync (
        .clk      (pclk),
        .reset_n  (apb_reset_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_sync)
    );

    // Samples the raw core reset without a reset of its own, so that it
    // already shows the core state when the front end leaves reset.
    dbf_sync u_core_reset_sync (
        .clk      (pclk),
        .reset_n  (1'b1),
        .data_in  (core_rst_n),
        .data_out (core_running)
    );

    wire access_phase = apb_psel && apb_penable && !apb_pready;
    wire start = state == IDLE && access_phase && core_running && !acknowledge_sync;

    // Held registers have no reset, so that an APB reset cannot move them
    // under a request the core has already seen.
    always @(posedge pclk) begin
        if (start && apb_reset_n) begin
            held_address <= apb_paddr[11:2];
            held_wdata <= apb_pwdata;
            held_write <= apb_pwrite;
        end
    end

    reg [31:0] core_rdata;
    reg        core_error;

    always @(posedge pclk or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            state <= IDLE;
            request <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            case (state)
                IDLE: begin
                    if (access_phase && !core_running) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= 32'd0;
                    end else if (start) begin
                        request <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (!core_running) begin
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        apb_prdata <= 32'd0;
                        state <= RELEASE;
                    end else if (acknowledge_sync) begin
                        request <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= core_error;
                        apb_prdata <= core_rdata;
                        state <= RELEASE;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // core side
    wire request_sync;

    dbf_sync u_request_sync (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .data_in  (request),
        .data_out (request_sync)
    );

    // The held address, data and direction are copied into clk_core once the request is seen, and
    // the access runs from the copies a cycle later. Only flop-to-flop paths then cross the domains.
    reg        captured;
    reg [9:0]  core_address;
    reg [31:0] core_wdata;
    reg        core_write;
    reg        ack_flag;
    reg        trim_read_1;
    reg        trim_read_2;

    wire capture = request_sync && !captured && !ack_flag;

    always @(posedge clk) begin
        if (capture) begin
            core_address <= held_address;
            core_wdata <= held_wdata;
            core_write <= held_write;
        end
    end

    wire is_trim = core_address[9];
    wire is_beam = core_address[9:5] == 5'b00010;
    wire is_low = core_address[9:2] == 8'd0 && core_address[1:0] != 2'd3;
    wire error = !(is_trim || is_beam || is_low) || (is_trim && bist_active);
    wire trim_read = is_trim && !error && !core_write;
    wire execute = captured && !ack_flag && !trim_read_1 && !trim_read_2;

    always @(posedge clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            captured <= 1'b0;
            ack_flag <= 1'b0;
            trim_read_1 <= 1'b0;
            trim_read_2 <= 1'b0;
        end else begin
            trim_read_1 <= execute && trim_read;
            trim_read_2 <= trim_read_1;
            if (capture) begin
                captured <= 1'b1;
            end else if (!request_sync) begin
                captured <= 1'b0;
            end
            if (trim_read_2 || (execute && !trim_read)) begin
                ack_flag <= 1'b1;
            end else if (!request_sync) begin
                ack_flag <= 1'b0;
            end
        end
    end

    assign acknowledge = ack_flag;

    // read data, held while the acknowledge is high
    wire [15:0] trim_data = trim_capture[16*core_address[8:7] +: 16];

    always @(posedge bank_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            core_rdata <= 32'd0;
            core_error <= 1'b0;
        end else if (trim_read_2) begin
            core_rdata <= {16'd0, trim_data};
        end else if (execute) begin
            core_error <= error;
            core_rdata <= (error || core_write) ? 32'd0 : reg_rdata;
        end
    end

    assign access_reg_write = execute && core_write && !error && !is_trim;
    assign access_trim = execute && is_trim && !error;
    assign access_write = core_write;
    assign access_address = core_address;
    assign access_wdata = core_wdata;
    assign core_busy = request_sync || captured || ack_flag || trim_read_1 || trim_read_2;

endmodule
