// Scan shift through all eight chains of a kestrel_dbf netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 512;
  localparam int MAX_CYCLES = 8192;

  // both clocks at the 25 MHz shift rate, in phase
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  always #20 clk_core = ~clk_core;
  always #20 pclk = ~pclk;

  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire m_axis_tvalid;
  wire [95:0] m_axis_tdata;
  wire [7:0] m_axis_tuser;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] bist_a_dout;
  wire [31:0] bist_b_dout;

  // Resets stay released, since test mode takes them straight from the ports to every flop.
  kestrel_dbf dut (
    .clk_core(clk_core),
    .core_rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .frame_sync(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tdata(96'd0),
    .s_axis_tuser(8'd0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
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
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int cycles;
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length given for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
      // a different sequence on every chain, so a crossed connection shows
      lfsr[chain] = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end

    // Scan data changes and scan_out is sampled at the falling edge, half a period from either
    // rising edge, so a bit driven at one falling edge is due at scan_out after exactly length rising edges.
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain]) begin
          checked[chain]++;
          if ((scan_out[chain] ^ invert[chain]) !== sent[chain][step - length[chain]]) begin
            if (mismatches[chain] < 4)
              $display("chain %0d: bit %0d sent %b, scan_out %b after %0d shifts", chain,
                       step - length[chain], sent[chain][step - length[chain]], scan_out[chain], length[chain]);
            mismatches[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][step] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               mismatches[chain]);
    if (mismatches.sum() == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
