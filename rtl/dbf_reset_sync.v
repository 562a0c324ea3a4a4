// Reset synchronizer, asynchronous assertion and two-flop release
module dbf_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan shift drives the reset straight from the port
    assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
