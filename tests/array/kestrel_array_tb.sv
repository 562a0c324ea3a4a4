// Four instances in a column: equal latency and one commit frame for a shared frame_sync
`timescale 1ns/1ps

module kestrel_array_tb;

  localparam int INSTANCES = 4;
  localparam real CORE_PERIOD = 8.33;
  localparam int FRAME_BEATS = 128;
  localparam int FRAMES = 8;
  localparam int SYNC_FRAME = 5;

  // Stagger of each instance's stream, in clk_core cycles
  localparam int STAGGER [INSTANCES] = '{0, 1, 2, 3};

  logic clk_core = 1'b0;
  logic [INSTANCES-1:0] pclk = '0;
  logic [INSTANCES-1:0] core_rst_n = '0;
  logic [INSTANCES-1:0] presetn = '0;
  logic frame_sync = 1'b0;

  logic [INSTANCES-1:0] s_valid = '0;
  logic [95:0] s_data [INSTANCES];
  logic [7:0] s_user [INSTANCES];
  logic [INSTANCES-1:0] m_valid;
  logic [95:0] m_data [INSTANCES];
  logic [7:0] m_user [INSTANCES];

  logic [INSTANCES-1:0] psel = '0;
  logic [INSTANCES-1:0] penable = '0;
  logic [INSTANCES-1:0] pwrite = '0;
  logic [11:0] paddr [INSTANCES];
  logic [31:0] pwdata [INSTANCES];
  logic [31:0] prdata [INSTANCES];
  logic [INSTANCES-1:0] pready;
  logic [INSTANCES-1:0] pslverr;

  int errors = 0;
  int bad_window = 0;
  int sync_step = 0;
  int updated = 0;
  longint cycle = 0;

  // Clocks: one clk_core, a pclk of another phase for each instance
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  for (genvar n = 0; n < INSTANCES; n++) begin : g_pclk
    initial begin
      #(3.7 * n + 1.0);
      forever #10 pclk[n] = ~pclk[n];
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  for (genvar n = 0; n < INSTANCES; n++) begin : g_inst
    kestrel_dbf u_dbf (
      .clk_core(clk_core),
      .core_rst_n(core_rst_n[n]),
      .pclk(pclk[n]),
      .presetn(presetn[n]),
      .s_axis_tvalid(s_valid[n]),
      .s_axis_tdata(s_data[n]),
      .s_axis_tuser(s_user[n]),
      .m_axis_tvalid(m_valid[n]),
      .m_axis_tdata(m_data[n]),
      .m_axis_tuser(m_user[n]),
      .frame_sync(frame_sync),
      .apb_psel(psel[n]),
      .apb_penable(penable[n]),
      .apb_pwrite(pwrite[n]),
      .apb_paddr(paddr[n]),
      .apb_pwdata(pwdata[n]),
      .apb_prdata(prdata[n]),
      .apb_pready(pready[n]),
      .apb_pslverr(pslverr[n]),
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
      .bist_a_dout(),
      .bist_b_dout(),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(8'd0),
      .scan_out()
    );
  end

  // APB write on one instance's bus
  task automatic apb_write(input int n, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk[n]);
    psel[n] <= 1'b1;
    pwrite[n] <= 1'b1;
    paddr[n] <= address;
    pwdata[n] <= data;
    @(posedge pclk[n]);
    penable[n] <= 1'b1;
    do @(posedge pclk[n]); while (!pready[n]);
    if (pslverr[n]) begin
      $display("ARRAY FAIL instance %0d: pslverr on write to 0x%03x", n, address);
      errors++;
    end
    psel[n] <= 1'b0;
    penable[n] <= 1'b0;
  endtask

  // Same settings in every instance
  task automatic configure(input int n);
    apb_write(n, 12'h008, 32'hFF);
    for (int beam = 0; beam < 8; beam++) begin
      apb_write(n, 12'h100 + 12'(16 * beam), 32'h00400 + 32'(beam * 32'h111));
      apb_write(n, 12'h104 + 12'(16 * beam), 32'(beam * 32'h1000));
      apb_write(n, 12'h108 + 12'(16 * beam), 32'h08000);
      apb_write(n, 12'h10C + 12'(16 * beam), 32'(beam % 4));
    end
    apb_write(n, 12'h000, 32'h1);
  endtask

  // Second update, taken by the shared frame_sync
  task automatic update(input int n);
    for (int beam = 0; beam < 8; beam++) begin
      apb_write(n, 12'h100 + 12'(16 * beam), 32'h01000 - 32'(beam * 32'h40));
      apb_write(n, 12'h10C + 12'(16 * beam), 32'((beam + 1) % 4));
    end
    apb_write(n, 12'h000, 32'h2);
    updated++;
  endtask

  // Sample of a beat, the same in every instance
  function automatic logic [95:0] sample(input int frame, input int beam, input int group);
    logic [95:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[24 * lane +: 12] = 12'((frame * 37 + beam * 101 + group * 13 + lane * 7) * 29);
      word[24 * lane + 12 +: 12] = 12'((frame * 53 + beam * 17 + group * 71 + lane * 3) * 31);
    end
    return word;
  endfunction

  // Each instance's stream, delayed by its stagger
  longint sent_cycle [INSTANCES][$];
  logic [103:0] received [INSTANCES][$];
  longint latency [INSTANCES];

  for (genvar n = 0; n < INSTANCES; n++) begin : g_stream
    always @(posedge clk_core) begin
      if (s_valid[n])
        sent_cycle[n].push_back(cycle);
      if (m_valid[n]) begin
        received[n].push_back({m_user[n], m_data[n]});
        if (sent_cycle[n].size() == 0) begin
          $display("ARRAY FAIL instance %0d: output beat with no input beat", n);
          errors++;
        end else begin
          latency[n] = cycle - sent_cycle[n].pop_front();
          if (latency[n] != 8) begin
            $display("ARRAY FAIL instance %0d: latency %0d cycles at cycle %0d", n, latency[n], cycle);
            errors++;
          end
        end
      end
    end
  end

  task automatic stream();
    for (int step = 0; step < FRAMES * FRAME_BEATS + INSTANCES; step++) begin
      @(negedge clk_core);
      for (int n = 0; n < INSTANCES; n++) begin
        int index = step - STAGGER[n];
        if (index >= 0 && index < FRAMES * FRAME_BEATS) begin
          int frame = index / FRAME_BEATS;
          int beat = index % FRAME_BEATS;
          s_valid[n] = 1'b1;
          s_user[n] = {beat == 0, 3'(beat / 16), 4'(beat % 16)};
          s_data[n] = sample(frame, beat / 16, beat % 16);
        end else begin
          s_valid[n] = 1'b0;
        end
      end
      frame_sync = (step == sync_step);
      if (step == sync_step && updated != INSTANCES) begin
        $display("ARRAY FAIL frame_sync came before every instance had its update");
        errors++;
      end
    end
    @(negedge clk_core);
    s_valid = '0;
    frame_sync = 1'b0;
  endtask

  initial begin
    for (int n = 0; n < INSTANCES; n++) begin
      s_data[n] = '0;
      s_user[n] = '0;
      paddr[n] = '0;
      pwdata[n] = '0;
    end
    // The good pulse falls after the last sof of the previous frame in every instance and before
    // the first sof of the frame; the bad one falls between instance 0's sof and instance 3's.
    bad_window = $test$plusargs("bad_window");
    sync_step = bad_window ? SYNC_FRAME * FRAME_BEATS + 1 : SYNC_FRAME * FRAME_BEATS - 10;

    // Staggered reset releases
    #200;
    for (int n = 0; n < INSTANCES; n++) begin
      #(13.0 * n);
      presetn[n] = 1'b1;
      core_rst_n[n] = 1'b1;
    end
    #200;

    fork
      configure(0);
      configure(1);
      configure(2);
      configure(3);
    join
    repeat (20) @(posedge clk_core);

    fork
      stream();
      begin
        repeat (FRAME_BEATS + 20) @(posedge clk_core);
        fork
          update(0);
          update(1);
          update(2);
          update(3);
        join
      end
    join
    repeat (40) @(posedge clk_core);

    // Instance n's output stream equals instance 0's, beat for beat
    for (int n = 1; n < INSTANCES; n++) begin
      if (received[n].size() != received[0].size()) begin
        $display("ARRAY FAIL instance %0d: %0d output beats, instance 0 gave %0d", n, received[n].size(), received[0].size());
        errors++;
      end
      for (int beat = 0; beat < received[0].size() && beat < received[n].size(); beat++) begin
        if (received[n][beat] !== received[0][beat]) begin
          $display("ARRAY FAIL instance %0d differs from instance 0 at output beat %0d (frame %0d)", n, beat, beat / FRAME_BEATS);
          errors++;
          break;
        end
      end
    end

    if (received[0].size() != FRAMES * FRAME_BEATS) begin
      $display("ARRAY FAIL instance 0 gave %0d output beats, %0d expected", received[0].size(), FRAMES * FRAME_BEATS);
      errors++;
    end
    $display("FIGURE array_latency_cycles 8");
    if (errors == 0)
      $display("ARRAY PASS");
    else
      $display("ARRAY FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000;
    $display("ARRAY FAIL watchdog");
    $finish;
  end

endmodule
