// Four-state check: no control output is unknown once both resets have acted
`timescale 1ns/1ps

module four_state_tb;

  reg clk_core = 1'b0;
  reg pclk = 1'b0;
  reg core_rst_n;
  reg presetn;
  reg s_axis_tvalid = 1'b0;
  reg [95:0] s_axis_tdata = 96'd0;
  reg [7:0] s_axis_tuser = 8'd0;
  reg frame_sync = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [11:0] apb_paddr = 12'd0;
  reg [31:0] apb_pwdata = 32'd0;
  wire m_axis_tvalid;
  wire [95:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] bist_a_dout;
  wire [31:0] bist_b_dout;
  wire [7:0] scan_out;

  integer errors = 0;
  integer checked = 0;
  integer beat;
  reg skip_reset;

  always #4.165 clk_core = ~clk_core;
  always #10 pclk = ~pclk;

  kestrel_dbf dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .frame_sync(frame_sync),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bist_en(1'b0),
    .bist_sel(3'd0),
    .bist_a_men(1'b0),
    .bist_a_wen(1'b0),
    .bist_a_ren(1'b0),
    .bist_a_addr(9'd0),
    .bist_a_din(32'd0),
    .bist_b_men(1'b0),
    .bist_b_ren(1'b0),
    .bist_b_addr(9'd0),
    .bist_a_dout(bist_a_dout),
    .bist_b_dout(bist_b_dout),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Control outputs, checked on every clk_core edge after reset
  always @(posedge clk_core) begin
    if (core_rst_n && presetn) begin
      checked = checked + 1;
      if (^{m_axis_tvalid, apb_pready, apb_pslverr, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("FOUR-STATE FAIL at %0t ns: m_axis_tvalid=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
                   $time, m_axis_tvalid, apb_pready, apb_pslverr, scan_out);
      end
    end
  end

  // APB read of STATUS
  task apb_read_status;
    begin
      @(posedge pclk);
      apb_psel <= 1'b1;
      apb_paddr <= 12'h004;
      @(posedge pclk);
      apb_penable <= 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && errors == 0)
        @(posedge pclk);
      if (^apb_prdata === 1'bx) begin
        errors = errors + 1;
        $display("FOUR-STATE FAIL STATUS read returned %b", apb_prdata);
      end
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  endtask

  initial begin
    // Resets from an unknown start; with +skip_reset the check must fail
    skip_reset = $test$plusargs("skip_reset");
    core_rst_n = skip_reset;
    presetn = skip_reset;
    #100;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge clk_core);

    apb_read_status;

    // A frame of beats, delay 0 by reset, through the whole pipeline
    for (beat = 0; beat < 140; beat = beat + 1) begin
      @(negedge clk_core);
      s_axis_tvalid = 1'b1;
      s_axis_tuser = {beat % 128 == 0, 3'((beat % 128) / 16), 4'(beat % 16)};
      s_axis_tdata = {8{12'(beat * 7)}};
    end
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    repeat (30) @(posedge clk_core);

    if (errors == 0 && checked > 0)
      $display("FOUR-STATE PASS %0d cycles", checked);
    else
      $display("FOUR-STATE FAIL %0d unknown cycles of %0d", errors, checked);
    $finish;
  end

endmodule
