// Self-checking top-level testbench of kestrel_dbf
`timescale 1ns/1ps

// Reference model of the block at beat level, written from the specification
class DbfModel;
  int now;
  int quarter_wave [0:256];

  logic [19:0] shadow_slope [8];
  logic [19:0] shadow_offset [8];
  logic [19:0] shadow_drift [8];
  logic [1:0] shadow_delay [8];
  logic [7:0] shadow_enable;
  logic [19:0] active_slope [8];
  logic [19:0] active_drift [8];
  logic [1:0] active_delay [8];
  logic [7:0] active_enable;
  logic [19:0] accumulator [8];
  logic [7:0] offset_written;
  bit commit_pending;
  bit sync_ready;
  bit trim_written;
  bit trim_half;
  bit trim_valid;
  bit stream_sync;
  logic [3:0] slot_valid;
  logic [1:0] write_slot;
  logic [127:0] written_mask;
  logic [31:0] buffer_word [4][512];
  bit buffer_known [4][512];
  int buffer_write_cycle [512];
  logic [15:0] trim_word [4][256];
  bit trim_known [4][256];
  bit core_in_reset;
  int accept_from_cycle;
  bit bist_enabled;
  int bist_start_cycle;
  int bist_block_until;
  int bist_announce;
  int commits_taken;
  int trim_flips;
  int lanes_from_buffer;
  int lanes_from_bypass;
  int lanes_invalid_slot;
  int lanes_disabled;
  int lanes_saturated;
  int lanes_trimmed;

  function new();
    now = 0;
    // Q[i] = round(2047 sin(2 pi i / 1024))
    for (int i = 0; i <= 256; i++)
      quarter_wave[i] = int'($floor(2047.0 * $sin(2.0 * 3.141592653589793 * real'(i) / 1024.0) + 0.5));
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address < 512; address++) begin
        buffer_word[lane][address] = '0;
        buffer_known[lane][address] = 0;
      end
      for (int address = 0; address < 256; address++) begin
        trim_word[lane][address] = '0;
        trim_known[lane][address] = 0;
      end
    end
    for (int address = 0; address < 512; address++)
      buffer_write_cycle[address] = -100;
    core_in_reset = 1;
    accept_from_cycle = 0;
    bist_enabled = 0;
    bist_start_cycle = 0;
    bist_block_until = -1;
    bist_announce = -1;
    commits_taken = 0;
    trim_flips = 0;
    lanes_from_buffer = 0;
    lanes_from_bypass = 0;
    lanes_invalid_slot = 0;
    lanes_disabled = 0;
    lanes_saturated = 0;
    lanes_trimmed = 0;
    reset_core();
  endfunction

  // sine and cosine table
  function int table_sine(input logic [9:0] address);
    int index = int'(address[7:0]);
    case (address[9:8])
      2'd0: return quarter_wave[index];
      2'd1: return quarter_wave[256 - index];
      2'd2: return -quarter_wave[index];
      default: return -quarter_wave[256 - index];
    endcase
  endfunction

  function int table_cosine(input logic [9:0] address);
    return table_sine(address + 10'd256);
  endfunction

  function int round_saturate(input longint value);
    longint rounded = (value + 1024) >>> 11;
    if (rounded > 2047) begin
      lanes_saturated++;
      return 2047;
    end
    if (rounded < -2048) begin
      lanes_saturated++;
      return -2048;
    end
    return int'(rounded);
  endfunction

  function logic [23:0] rotate(input logic [23:0] sample, input logic [9:0] address);
    longint in_phase = longint'($signed(sample[11:0]));
    longint quadrature = longint'($signed(sample[23:12]));
    longint cosine = longint'(table_cosine(address));
    longint sine = longint'(table_sine(address));
    int rotated_i = round_saturate(in_phase * cosine - quadrature * sine);
    int rotated_q = round_saturate(in_phase * sine + quadrature * cosine);
    return {12'(rotated_q), 12'(rotated_i)};
  endfunction

  function bit bist_window();
    return bist_enabled || (bist_announce >= 0 && now >= bist_announce) || now <= bist_block_until;
  endfunction

  function void reset_core();
    for (int beam = 0; beam < 8; beam++) begin
      shadow_slope[beam] = '0;
      shadow_offset[beam] = '0;
      shadow_drift[beam] = '0;
      shadow_delay[beam] = '0;
      active_slope[beam] = '0;
      active_drift[beam] = '0;
      active_delay[beam] = '0;
      accumulator[beam] = '0;
    end
    shadow_enable = '0;
    active_enable = '0;
    offset_written = '0;
    commit_pending = 0;
    sync_ready = 0;
    trim_written = 0;
    trim_half = 0;
    trim_valid = 0;
    stream_sync = 0;
    slot_valid = '0;
    write_slot = '0;
    written_mask = '0;
  endfunction

  // core reset asserted now; beats in flight are lost and the words they were writing are unknown
  function void reset_assert(input int release_cycle);
    reset_core();
    core_in_reset = 1;
    accept_from_cycle = release_cycle + 2;
    for (int address = 0; address < 512; address++)
      if (buffer_write_cycle[address] >= now - 3)
        for (int lane = 0; lane < 4; lane++)
          buffer_known[lane][address] = 0;
  endfunction

  function void commit();
    for (int beam = 0; beam < 8; beam++) begin
      active_slope[beam] = shadow_slope[beam];
      active_drift[beam] = shadow_drift[beam];
      active_delay[beam] = shadow_delay[beam];
      if (offset_written[beam])
        accumulator[beam] = shadow_offset[beam];
      else
        accumulator[beam] = accumulator[beam] + shadow_drift[beam];
    end
    active_enable = shadow_enable;
    offset_written = '0;
    if (trim_written) begin
      trim_half = !trim_half;
      trim_valid = 1;
      trim_written = 0;
      trim_flips++;
    end
    commit_pending = 0;
    sync_ready = 0;
    commits_taken++;
  endfunction

  // one beat on the port in this cycle; returns whether the core takes it
  function void beat(input logic [7:0] tuser, input logic [95:0] tdata, output bit accepted,
                     output logic [95:0] expected, output logic [95:0] care);
    int beam = int'(tuser[6:4]);
    int group = int'(tuser[3:0]);
    accepted = 0;
    expected = '0;
    care = '1;
    if (core_in_reset || now < accept_from_cycle || bist_window())
      return;
    if (!stream_sync && !tuser[7])
      return;
    accepted = 1;

    // frame start
    if (tuser[7]) begin
      stream_sync = 1;
      if (&written_mask)
        slot_valid[write_slot] = 1'b1;
      write_slot = write_slot + 2'd1;
      slot_valid[write_slot] = 1'b0;
      written_mask = '0;
      if (commit_pending)
        commit();
      else
        for (int b = 0; b < 8; b++)
          accumulator[b] = accumulator[b] + active_drift[b];
    end

    written_mask[{tuser[6:4], tuser[3:0]}] = 1'b1;
    buffer_write_cycle[{write_slot, tuser[6:0]}] = now;

    for (int lane = 0; lane < 4; lane++) begin
      logic [23:0] sample = tdata[24 * lane +: 24];
      logic [23:0] source = '0;
      logic [1:0] read_slot = write_slot - active_delay[beam];
      logic [19:0] phase;
      logic [19:0] rounded;
      logic [7:0] trim_address = {trim_half, tuser[6:0]};
      bit known = 1;

      buffer_word[lane][{write_slot, tuser[6:0]}] = {8'h00, sample};
      buffer_known[lane][{write_slot, tuser[6:0]}] = 1;

      if (!active_enable[beam]) begin
        source = '0;
        lanes_disabled++;
      end else if (active_delay[beam] == 2'd0) begin
        source = sample;
        lanes_from_bypass++;
      end else if (slot_valid[read_slot]) begin
        source = buffer_word[lane][{read_slot, tuser[6:0]}][23:0];
        lanes_from_buffer++;
      end else begin
        lanes_invalid_slot++;
      end

      phase = accumulator[beam] + 20'(active_slope[beam] * (4 * group + lane));
      if (trim_valid) begin
        phase = phase + {trim_word[lane][trim_address], 4'b0000};
        known = trim_known[lane][trim_address];
        lanes_trimmed++;
      end
      rounded = phase + 20'd512;
      expected[24 * lane +: 24] = rotate(source, rounded[19:10]);
      if (!known && source != '0)
        care[24 * lane +: 24] = '0;
    end
  endfunction

  function void frame_sync();
    if (sync_ready && !core_in_reset && now >= accept_from_cycle)
      commit_pending = 1;
  endfunction

  // register map
  function bit register_mapped(input logic [11:0] address);
    logic [11:0] word = {address[11:2], 2'b00};
    if (word <= 12'h008)
      return 1;
    if (word >= 12'h100 && word < 12'h180)
      return 1;
    return word >= 12'h800;
  endfunction

  function bit apb_error(input logic [11:0] address);
    if (!register_mapped(address))
      return 1;
    return address >= 12'h800 && bist_window();
  endfunction

  function logic [7:0] trim_location(input logic [11:0] address, output int lane);
    logic [8:0] entry = address[10:2];
    lane = int'(entry[8:7]);
    return {!trim_half, entry[6:0]};
  endfunction

  function void apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [11:0] word = {address[11:2], 2'b00};
    if (apb_error(address))
      return;
    if (word == 12'h000) begin
      if (data[0])
        commit_pending = 1;
      sync_ready = data[1];
    end else if (word == 12'h008) begin
      shadow_enable = data[7:0];
    end else if (word >= 12'h100 && word < 12'h180) begin
      int beam = int'(word[6:4]);
      case (word[3:2])
        2'd0: shadow_slope[beam] = data[19:0];
        2'd1: begin
          shadow_offset[beam] = data[19:0];
          offset_written[beam] = 1'b1;
        end
        2'd2: shadow_drift[beam] = data[19:0];
        default: shadow_delay[beam] = data[1:0];
      endcase
    end else if (word >= 12'h800) begin
      int lane;
      logic [7:0] location = trim_location(word, lane);
      trim_word[lane][location] = data[15:0];
      trim_known[lane][location] = 1;
      trim_written = 1;
    end
  endfunction

  function logic [31:0] status();
    return {20'd0, slot_valid, 2'b00, stream_sync, bist_window(), trim_valid, trim_half, trim_written, commit_pending};
  endfunction

  function logic [31:0] apb_read(input logic [11:0] address, output logic [31:0] care);
    logic [11:0] word = {address[11:2], 2'b00};
    care = '1;
    if (apb_error(address))
      return '0;
    if (word == 12'h000)
      return {30'd0, sync_ready, commit_pending};
    if (word == 12'h004) begin
      // the BIST window may clear these at its entry or at its exit
      if (bist_window())
        care = ~32'h0000_0F2A;
      return status();
    end
    if (word == 12'h008)
      return {24'd0, shadow_enable};
    if (word < 12'h800) begin
      int beam = int'(word[6:4]);
      case (word[3:2])
        2'd0: return {12'd0, shadow_slope[beam]};
        2'd1: return {12'd0, shadow_offset[beam]};
        2'd2: return {12'd0, shadow_drift[beam]};
        default: return {30'd0, shadow_delay[beam]};
      endcase
    end
    begin
      int lane;
      logic [7:0] location = trim_location(word, lane);
      if (!trim_known[lane][location])
        care = 32'hFFFF_0000;
      return {16'd0, trim_word[lane][location]};
    end
  endfunction

  // BIST view of the eight memories: 0 to 3 buffers, 4 to 7 trims
  function logic [31:0] memory_read(input logic [2:0] select, input logic [8:0] address, output logic [31:0] care);
    int lane = int'(select[1:0]);
    if (select[2]) begin
      care = trim_known[lane][address[7:0]] ? 32'hFFFF_FFFF : 32'hFFFF_0000;
      return {16'd0, trim_word[lane][address[7:0]]};
    end
    care = buffer_known[lane][address] ? 32'hFFFF_FFFF : 32'h0000_0000;
    return buffer_word[lane][address];
  endfunction

  function void memory_write(input logic [2:0] select, input logic [8:0] address, input logic [31:0] data);
    int lane = int'(select[1:0]);
    if (select[2]) begin
      trim_word[lane][address[7:0]] = data[15:0];
      trim_known[lane][address[7:0]] = 1;
    end else begin
      buffer_word[lane][address] = data;
      buffer_known[lane][address] = 1;
    end
  endfunction

  function void bist_enter();
    bist_enabled = 1;
    bist_start_cycle = now;
    slot_valid = '0;
    written_mask = '0;
    stream_sync = 0;
    trim_valid = 0;
    trim_written = 0;
  endfunction

  function void bist_exit();
    bist_enabled = 0;
    bist_announce = -1;
    bist_block_until = now + 1;
  endfunction

  // a core reset ends the BIST window at once
  function void bist_reset();
    bist_enabled = 0;
    bist_announce = -1;
    bist_block_until = -1;
  endfunction
endclass

// Ports of the design, with the counters that the bench keys its checks to
interface dbf_tb_ports;
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic frame_sync = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [95:0] s_axis_tdata = '0;
  logic [7:0] s_axis_tuser = '0;
  logic m_axis_tvalid;
  logic [95:0] m_axis_tdata;
  logic [7:0] m_axis_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic bist_en = 1'b0;
  logic [2:0] bist_sel = '0;
  logic bist_a_men = 1'b0;
  logic bist_a_wen = 1'b0;
  logic bist_a_ren = 1'b0;
  logic [8:0] bist_a_addr = '0;
  logic [31:0] bist_a_din = '0;
  logic bist_b_men = 1'b0;
  logic bist_b_ren = 1'b0;
  logic [8:0] bist_b_addr = '0;
  logic [31:0] bist_a_dout;
  logic [31:0] bist_b_dout;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int cycle = 0;
  int pclk_count = 0;
  bit core_reset_seen1 = 1'b0;
  bit core_reset_seen2 = 1'b0;
  bit core_reset_seen3 = 1'b0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // the core reset as the APB side must see it, two pclk edges late on both sides
  always @(posedge pclk) begin
    pclk_count <= pclk_count + 1;
    core_reset_seen1 <= !core_rst_n;
    core_reset_seen2 <= core_reset_seen1;
    core_reset_seen3 <= core_reset_seen2;
  end
endinterface

// Stimulus, scoreboard and tests
class DbfBench;
  virtual dbf_tb_ports bus;
  DbfModel model;
  real period_ns = 8.33;
  real pclk_period_ns = 20.0;
  real pclk_first_edge_ns = 3.101;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] BEAM_ENABLE = 12'h008;
  localparam int SLOPE = 0;
  localparam int OFFSET = 1;
  localparam int DRIFT = 2;
  localparam int DELAY = 3;

  function new(virtual dbf_tb_ports ports);
    bus = ports;
    model = new();
    for (int port = 0; port < 2; port++) begin
      bist_dout_value[port] = '0;
      bist_dout_care[port] = '0;
      bist_dout_known[port] = 0;
    end
  endfunction

  function logic [11:0] beam_reg(input int beam, input int field);
    return 12'h100 + 12'(16 * beam) + 12'(4 * field);
  endfunction

  function logic [11:0] trim_reg(input int lane, input int beam, input int group);
    return 12'h800 + 12'(4 * (128 * lane + 16 * beam + group));
  endfunction

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  real watchdog_ns = 1000000.0;

  task finish_run();
    $display("FIGURE cycles %0d", bus.cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.2f ns, cycle %0d: %s", $realtime, bus.cycle, message);
    if (errors >= 8)
      finish_run();
  endtask

  // xorshift generator, so that a run repeats on every simulator and start state
  logic [31:0] random_state = 32'h2545F491;

  function logic [31:0] random32();
    logic [31:0] x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state = x;
    return x;
  endfunction

  function int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // output scoreboard
  typedef struct packed {
    logic [31:0] due;
    logic [7:0] tuser;
    logic [95:0] tdata;
    logic [95:0] care;
    logic other;
    logic [95:0] other_tdata;
    logic [95:0] other_care;
  } expected_beat_t;

  // A request whose order against a sof beat is free gives two outcomes. The model holds the one
  // where the request takes effect after the sof beat, the alternative the one where it takes
  // effect before, and every checked beat must fit the same one.
  DbfModel alternative = null;
  bit [1:0] outcome_match = 2'b11;

  function void fork_outcome();
    alternative = new model;
    outcome_match = 2'b11;
  endfunction

  function void settle_outcome(input bit earlier);
    if (earlier)
      model = alternative;
    alternative = null;
  endfunction

  expected_beat_t expected_beats [$];
  bit monitor_on = 0;
  int last_checked_cycle = -1;
  bit held_known = 0;
  logic [95:0] held_tdata = '0;
  logic [7:0] held_tuser = '0;
  int beats_in = 0;
  int beats_out = 0;
  int first_in_cycle = -1;
  int first_out_cycle = -1;
  int window_start_cycle = -1;
  int window_end_cycle = -1;
  int output_cycles [$];

  function string lanes_text(input logic [95:0] data);
    string text = "";
    for (int lane = 0; lane < 4; lane++)
      text = {text, $sformatf(" (%0d,%0d)", $signed(data[24 * lane +: 12]), $signed(data[24 * lane + 12 +: 12]))};
    return text;
  endfunction

  task check_output();
    last_checked_cycle = bus.cycle;
    while (expected_beats.size() > 0 && int'(expected_beats[0].due) < bus.cycle) begin
      fail($sformatf("expected beat tuser %02h for cycle %0d was skipped", expected_beats[0].tuser, expected_beats[0].due));
      void'(expected_beats.pop_front());
    end
    if (expected_beats.size() > 0 && int'(expected_beats[0].due) == bus.cycle) begin
      expected_beat_t beat = expected_beats.pop_front();
      if (bus.m_axis_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid low where beat tuser %02h was due", beat.tuser));
      end else begin
        if (bus.m_axis_tuser !== beat.tuser)
          fail($sformatf("m_axis_tuser %02h, expected %02h", bus.m_axis_tuser, beat.tuser));
        if (beat.other) begin
          outcome_match &= {(bus.m_axis_tdata & beat.other_care) === (beat.other_tdata & beat.other_care),
                            (bus.m_axis_tdata & beat.care) === (beat.tdata & beat.care)};
          if (outcome_match == 2'b00) begin
            fail($sformatf("tuser %02h: m_axis_tdata%s fits neither order of the colliding request, expected%s or%s",
                           beat.tuser, lanes_text(bus.m_axis_tdata), lanes_text(beat.tdata), lanes_text(beat.other_tdata)));
            outcome_match = 2'b11;
          end
        end else if ((bus.m_axis_tdata & beat.care) !== (beat.tdata & beat.care)) begin
          fail($sformatf("tuser %02h: m_axis_tdata%s, expected%s", beat.tuser, lanes_text(bus.m_axis_tdata),
                         lanes_text(beat.tdata)));
        end
        held_tdata = bus.m_axis_tdata;
        held_tuser = bus.m_axis_tuser;
        held_known = 1;
        beats_out++;
        if (first_out_cycle < 0)
          first_out_cycle = bus.cycle;
        output_cycles.push_back(bus.cycle);
      end
    end else if (bus.m_axis_tvalid !== 1'b0) begin
      fail($sformatf("unexpected output beat, tuser %02h", bus.m_axis_tuser));
    end else if (held_known && (bus.m_axis_tdata !== held_tdata || bus.m_axis_tuser !== held_tuser)) begin
      fail("m_axis_tdata or m_axis_tuser changed while m_axis_tvalid was low");
      held_tdata = bus.m_axis_tdata;
      held_tuser = bus.m_axis_tuser;
    end
  endtask

  // BIST read-back
  typedef struct packed {
    logic [31:0] due;
    logic port;
    logic [31:0] value;
    logic [31:0] care;
  } bist_read_t;

  bist_read_t bist_reads [$];
  logic [31:0] bist_dout_value [2];
  logic [31:0] bist_dout_care [2];
  bit bist_dout_known [2];
  int bist_reads_checked = 0;

  task check_bist_outputs();
    logic [31:0] dout [2];
    dout[0] = bus.bist_a_dout;
    dout[1] = bus.bist_b_dout;
    while (bist_reads.size() > 0 && int'(bist_reads[0].due) <= bus.cycle) begin
      bist_read_t read = bist_reads.pop_front();
      bist_dout_value[read.port] = read.value;
      bist_dout_care[read.port] = read.care;
      bist_dout_known[read.port] = 1;
      bist_reads_checked++;
    end
    for (int port = 0; port < 2; port++)
      if (bist_dout_known[port] && (dout[port] & bist_dout_care[port]) !== (bist_dout_value[port] & bist_dout_care[port]))
        fail($sformatf("bist_%s_dout %08h, expected %08h", port == 0 ? "a" : "b", dout[port], bist_dout_value[port]));
  endtask

  // stimulus state
  bit junk_when_idle = 1;
  bit sof_guard = 1;
  bit apb_busy = 0;
  bit apb_busy_ctrl = 0;
  int stall_cycles = 0;
  int frame_position = 0;
  int frames_started = 0;
  logic [6:0] frame_order [128];
  int order_mode = 0;
  int order_rotation = 0;
  int drop_index = -1;
  int repeat_index = -1;
  int extreme_percent = 12;
  int restart_cycles [$];
  int sync_cycles [$];
  bit sync_with_next_sof = 0;
  bit stream_stop = 0;
  int stream_gap_percent = 0;
  event sof_sent;

  function logic [95:0] random_samples();
    logic [95:0] data;
    for (int part = 0; part < 3; part++)
      data[32 * part +: 32] = random32();
    for (int lane = 0; lane < 4; lane++)
      for (int part = 0; part < 2; part++)
        if (random_range(0, 99) < extreme_percent)
          case (random_range(0, 3))
            0: data[24 * lane + 12 * part +: 12] = 12'h800;
            1: data[24 * lane + 12 * part +: 12] = 12'h7FF;
            2: data[24 * lane + 12 * part +: 12] = 12'h000;
            default: data[24 * lane + 12 * part +: 12] = 12'hFFF;
          endcase
    return data;
  endfunction

  function bit sof_blocked();
    return sof_guard && apb_busy && (model.commit_pending || apb_busy_ctrl);
  endfunction

  // drive one cycle; the caller is at a falling clk_core edge
  task apply_cycle(input bit valid, input logic [7:0] tuser, input logic [95:0] tdata, input bit sync);
    bit accepted;
    logic [95:0] expected;
    logic [95:0] care;
    bit other_accepted;
    logic [95:0] other_expected = '0;
    logic [95:0] other_care = '0;
    bus.s_axis_tvalid = valid;
    if (valid || junk_when_idle) begin
      bus.s_axis_tuser = valid ? tuser : 8'(random32());
      bus.s_axis_tdata = valid ? tdata : random_samples();
    end
    bus.frame_sync = sync;
    if (sync) begin
      model.frame_sync();
      if (alternative != null)
        alternative.frame_sync();
    end
    if (valid) begin
      model.beat(tuser, tdata, accepted, expected, care);
      if (alternative != null)
        alternative.beat(tuser, tdata, other_accepted, other_expected, other_care);
      if (accepted) begin
        expected_beats.push_back({32'(bus.cycle + 8), tuser, expected, care, alternative != null, other_expected,
                                  other_care});
        beats_in++;
        if (first_in_cycle < 0)
          first_in_cycle = bus.cycle;
      end
      if (tuser[7])
        ->sof_sent;
    end
  endtask

  function bit take_sync_cycle();
    while (sync_cycles.size() > 0 && sync_cycles[0] < bus.cycle)
      void'(sync_cycles.pop_front());
    if (sync_cycles.size() > 0 && sync_cycles[0] == bus.cycle) begin
      void'(sync_cycles.pop_front());
      return 1;
    end
    return 0;
  endfunction

  task idle(input int cycles);
    repeat (cycles) begin
      @(negedge bus.clk_core);
      apply_cycle(0, '0, '0, take_sync_cycle());
    end
  endtask

  task beat(input logic [7:0] tuser, input logic [95:0] tdata, input bit sync = 0);
    @(negedge bus.clk_core);
    while (tuser[7] && sof_blocked()) begin
      apply_cycle(0, '0, '0, 0);
      stall_cycles++;
      @(negedge bus.clk_core);
    end
    apply_cycle(1, tuser, tdata, sync || take_sync_cycle());
  endtask

  task new_order();
    for (int index = 0; index < 128; index++)
      frame_order[index] = 7'(index);
    if (order_mode == 1)
      for (int index = 127; index > 0; index--) begin
        int other = random_range(0, index);
        logic [6:0] swap = frame_order[index];
        frame_order[index] = frame_order[other];
        frame_order[other] = swap;
      end
    if (order_mode == 2) begin
      for (int index = 0; index < 128; index++)
        frame_order[index] = 7'((index + order_rotation) % 128);
      order_rotation = (order_rotation + 127) % 128;
    end
  endtask

  // next beat of the generated stream, with the frame-shape options applied
  task stream_cycle();
    bit sync;
    logic [6:0] index;
    @(negedge bus.clk_core);
    while (restart_cycles.size() > 0 && restart_cycles[0] < bus.cycle)
      void'(restart_cycles.pop_front());
    if (restart_cycles.size() > 0 && restart_cycles[0] == bus.cycle) begin
      void'(restart_cycles.pop_front());
      frame_position = 0;
    end
    sync = take_sync_cycle();
    if (stream_gap_percent > 0 && random_range(0, 99) < stream_gap_percent) begin
      apply_cycle(0, '0, '0, sync);
      return;
    end
    if (frame_position == 0 && sof_blocked()) begin
      apply_cycle(0, '0, '0, sync);
      stall_cycles++;
      return;
    end
    if (frame_position == 0)
      new_order();
    if (frame_position == drop_index) begin
      drop_index = -1;
      frame_position++;
    end
    index = frame_order[frame_position];
    if (frame_position == repeat_index) begin
      repeat_index = -1;
      index = frame_order[(frame_position + 1) % 128];
    end
    if (frame_position == 0 && sync_with_next_sof) begin
      sync = 1;
      sync_with_next_sof = 0;
    end
    apply_cycle(1, {frame_position == 0, index}, random_samples(), sync);
    if (frame_position == 0)
      frames_started++;
    frame_position = (frame_position + 1) % 128;
  endtask

  task stream_cycles(input int cycles);
    repeat (cycles)
      stream_cycle();
  endtask

  // a frame in progress is finished first and counts as one
  task stream_frames(input int frames);
    int target = frames_started + frames - (frame_position != 0 ? 1 : 0);
    while (frames_started < target || frame_position != 0)
      stream_cycle();
  endtask

  task stream_until_stopped();
    while (!stream_stop)
      stream_cycle();
  endtask

  task quiet_inputs();
    @(negedge bus.clk_core);
    apply_cycle(0, '0, '0, 0);
  endtask

  task drain();
    int waited = 0;
    quiet_inputs();
    while (expected_beats.size() > 0 && waited < 40) begin
      @(negedge bus.clk_core);
      waited++;
    end
    if (expected_beats.size() > 0)
      fail($sformatf("%0d output beats still expected after the pipeline drained", expected_beats.size()));
    idle(4);
  endtask

  // APB master
  int core_reset_events = 0;
  int apb_transfer_pclk_max = 0;

  typedef struct packed {
    logic [31:0] rdata;
    logic error;
    logic aborted;
    logic reset_at_start;
    logic reset_before_end;
    logic reset_asserted;
    logic [15:0] pclk_cycles;
  } apb_result_t;

  task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                    output apb_result_t result);
    int resets_at_start;
    int start_count;
    int waited = 0;
    result = '0;
    apb_busy = 1;
    apb_busy_ctrl = write && address[11:2] == 10'd0;
    @(negedge bus.pclk);
    if (!bus.presetn) begin
      result.aborted = 1;
      apb_busy = 0;
      apb_busy_ctrl = 0;
      return;
    end
    resets_at_start = core_reset_events;
    result.reset_at_start = bus.core_reset_seen2 || !bus.core_rst_n;
    start_count = bus.pclk_count;
    bus.apb_psel = 1'b1;
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = write;
    bus.apb_paddr = address;
    bus.apb_pwdata = write ? data : random32();
    @(negedge bus.pclk);
    bus.apb_penable = 1'b1;
    forever begin
      #1;
      if (!bus.presetn) begin
        result.aborted = 1;
        break;
      end
      if (bus.apb_pready === 1'b1) begin
        result.rdata = bus.apb_prdata;
        result.error = bus.apb_pslverr;
        result.reset_before_end = bus.core_reset_seen3;
        @(posedge bus.pclk);
        if (!bus.presetn)
          result.aborted = 1;
        break;
      end
      @(negedge bus.pclk);
      waited++;
      if (waited > 100) begin
        fail($sformatf("APB transfer to %03h got no pready in 100 pclk cycles", address));
        break;
      end
    end
    result.reset_asserted = core_reset_events != resets_at_start;
    result.pclk_cycles = 16'(bus.pclk_count - start_count);
    if (!result.aborted && !result.reset_asserted && int'(result.pclk_cycles) > apb_transfer_pclk_max)
      apb_transfer_pclk_max = int'(result.pclk_cycles);
    if (result.aborted) begin
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    end else begin
      @(negedge bus.pclk);
      bus.apb_psel = 1'b0;
      bus.apb_penable = 1'b0;
    end
    apb_busy = 0;
    apb_busy_ctrl = 0;
  endtask

  // wait for presetn to be released and the front end out of reset
  task wait_apb_ready();
    if (!bus.presetn) begin
      wait (bus.presetn);
      repeat (2) @(posedge bus.pclk);
    end
  endtask

  // outcome rules common to writes and reads; effective tells whether the access took effect
  task judge_apb(input apb_result_t result, input bit expect_error_start, input bit expect_error_end,
                 input logic [11:0] address, input bit write, output bit effective);
    string kind = write ? "write" : "read";
    effective = 0;
    if (result.error && result.rdata !== '0)
      fail($sformatf("APB %s to %03h with pslverr returned data %08h", kind, address, result.rdata));
    if (result.reset_before_end && !result.error) begin
      fail($sformatf("APB %s to %03h during core reset ended without pslverr", kind, address));
      return;
    end
    if (result.reset_asserted || result.reset_at_start) begin
      effective = !result.error && !result.reset_asserted;
      return;
    end
    if (expect_error_start == expect_error_end && result.error !== expect_error_start)
      fail($sformatf("APB %s to %03h: pslverr %0d, expected %0d", kind, address, result.error, expect_error_start));
    effective = !result.error;
  endtask

  task apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    bit error_start;
    bit effective;
    logic [31:0] care;
    logic [31:0] old_value;
    wait_apb_ready();
    error_start = model.apb_error(address);
    old_value = model.apb_read(address, care);
    apb_transfer(1, address, data, result);
    if (result.aborted) begin
      apb_result_t readback;
      wait_apb_ready();
      apb_busy = 1;
      apb_transfer(0, address, '0, readback);
      apb_busy = 1;
      if (!readback.error && !readback.aborted && (readback.rdata & care) !== (old_value & care)) begin
        model.apb_write(address, data);
        if ((readback.rdata & care) !== (model.apb_read(address, care) & care))
          fail($sformatf("write to %03h cut by presetn left %08h, neither old %08h nor new", address, readback.rdata, old_value));
      end
      apb_busy = 0;
      return;
    end
    judge_apb(result, error_start, model.apb_error(address), address, 1, effective);
    if (effective)
      model.apb_write(address, data);
  endtask

  task apb_read(input logic [11:0] address, output logic [31:0] data, input bit check = 1);
    apb_result_t result;
    logic [31:0] expected_start;
    logic [31:0] care_start;
    logic [31:0] expected_end;
    logic [31:0] care_end;
    bit error_start;
    bit effective;
    wait_apb_ready();
    error_start = model.apb_error(address);
    expected_start = model.apb_read(address, care_start);
    apb_transfer(0, address, '0, result);
    data = result.rdata;
    if (result.aborted)
      return;
    expected_end = model.apb_read(address, care_end);
    judge_apb(result, error_start, model.apb_error(address), address, 0, effective);
    if (!effective || !check)
      return;
    if ((data & care_start) !== (expected_start & care_start) && (data & care_end) !== (expected_end & care_end))
      fail($sformatf("APB read of %03h gave %08h, expected %08h", address, data, expected_end));
  endtask

  task apb_check(input logic [11:0] address);
    logic [31:0] data;
    apb_read(address, data);
  endtask

  // wait for the stream to settle so that STATUS and CTRL are stable
  task status_check();
    idle(6);
    apb_check(CTRL);
    apb_check(STATUS);
  endtask

  task check_registers(input bit with_trims = 0);
    apb_check(CTRL);
    apb_check(STATUS);
    apb_check(BEAM_ENABLE);
    for (int beam = 0; beam < 8; beam++)
      for (int field = 0; field < 4; field++)
        apb_check(beam_reg(beam, field));
    if (with_trims)
      for (int lane = 0; lane < 4; lane++)
        apb_check(trim_reg(lane, random_range(0, 7), random_range(0, 15)));
  endtask

  task configure_beam(input int beam, input logic [19:0] slope, input logic [19:0] offset,
                      input logic [19:0] drift, input logic [1:0] delay);
    apb_write(beam_reg(beam, SLOPE), {12'd0, slope});
    apb_write(beam_reg(beam, OFFSET), {12'd0, offset});
    apb_write(beam_reg(beam, DRIFT), {12'd0, drift});
    apb_write(beam_reg(beam, DELAY), {30'd0, delay});
  endtask

  task configure_random(input int delay_base = 0);
    for (int beam = 0; beam < 8; beam++)
      configure_beam(beam, 20'(random32()), 20'(random32()), 20'(random32()), 2'((beam + delay_base) % 4));
    apb_write(BEAM_ENABLE, 32'hFF);
  endtask

  task arm_commit();
    apb_write(CTRL, 32'h1);
  endtask

  task write_trims(input int count);
    repeat (count)
      apb_write(trim_reg(random_range(0, 3), random_range(0, 7), random_range(0, 15)), random32());
  endtask

  // APB access placed just after a frame start, so that it ends before the next one
  task after_sof();
    @(sof_sent);
  endtask

  task wait_cycles(input int cycles);
    repeat (cycles) @(negedge bus.clk_core);
  endtask

  // BIST bus
  task bist_drive(input logic [2:0] select, input bit a_men, input bit a_wen, input bit a_ren,
                  input logic [8:0] a_address, input logic [31:0] a_data, input bit b_men, input bit b_ren,
                  input logic [8:0] b_address);
    bus.bist_sel = select;
    bus.bist_a_men = a_men;
    bus.bist_a_wen = a_wen;
    bus.bist_a_ren = a_ren;
    bus.bist_a_addr = a_address;
    bus.bist_a_din = a_data;
    bus.bist_b_men = b_men;
    bus.bist_b_ren = b_ren;
    bus.bist_b_addr = b_address;
  endtask

  // one cycle of BIST traffic, taken by the memories from the third cycle of bist_en
  task bist_cycle(input logic [2:0] select, input bit a_men, input bit a_wen, input bit a_ren,
                  input logic [8:0] a_address, input logic [31:0] a_data, input bit b_men, input bit b_ren,
                  input logic [8:0] b_address, input bit b_undefined = 0);
    logic [31:0] care;
    logic [31:0] value;
    @(negedge bus.clk_core);
    bist_drive(select, a_men, a_wen, a_ren, a_address, a_data, b_men, b_ren, b_address);
    if (!model.bist_enabled || bus.cycle < model.bist_start_cycle + 2)
      return;
    if (b_men && b_ren) begin
      value = model.memory_read(select, b_address, care);
      if (b_undefined)
        care = '0;
      bist_reads.push_back({32'(bus.cycle + 4), 1'b1, value, care});
    end
    if (a_men && a_wen)
      model.memory_write(select, a_address, a_data);
    if (a_men && a_ren) begin
      value = model.memory_read(select, a_address, care);
      bist_reads.push_back({32'(bus.cycle + 4), 1'b0, value, care});
    end
  endtask

  task bist_write(input logic [2:0] select, input logic [8:0] address, input logic [31:0] data);
    bist_cycle(select, 1, 1, 0, address, data, 0, 0, '0);
  endtask

  task bist_read(input logic [2:0] select, input bit port, input logic [8:0] address);
    if (port)
      bist_cycle(select, 0, 0, 0, '0, '0, 1, 1, address);
    else
      bist_cycle(select, 1, 0, 1, address, '0, 0, 0, '0);
  endtask

  task bist_enter(input bit with_access = 0);
    // announced a cycle ahead, so that a beat in the entry cycle is judged the same whichever process runs first
    @(negedge bus.clk_core);
    model.bist_announce = bus.cycle + 1;
    @(negedge bus.clk_core);
    bus.bist_en = 1'b1;
    model.bist_enter();
    // these two cycles fall before the BIST_EN pins change, so the SRAMs must not see them
    if (with_access)
      bist_drive(3'd1, 1, 1, 0, 9'h155, 32'hDEAD_0001, 0, 0, '0);
    else
      bist_drive('0, 0, 0, 0, '0, '0, 0, 0, '0);
    if (with_access) begin
      @(negedge bus.clk_core);
      bist_drive(3'd5, 1, 1, 0, 9'h033, 32'hDEAD_0002, 0, 0, '0);
    end
  endtask

  task bist_exit(input bit with_access = 0);
    @(negedge bus.clk_core);
    bus.bist_en = 1'b0;
    model.bist_exit();
    if (with_access)
      bist_drive(3'd6, 1, 1, 0, 9'h0AA, 32'hDEAD_0003, 0, 0, '0);
    else
      bist_drive('0, 0, 0, 0, '0, '0, 0, 0, '0);
    @(negedge bus.clk_core);
    bist_drive('0, 0, 0, 0, '0, '0, 0, 0, '0);
  endtask

  // fill every trim word through BIST, so that both halves are known
  task bist_fill_trims();
    bist_enter();
    idle(2);
    for (int lane = 0; lane < 4; lane++)
      for (int address = 0; address < 256; address++)
        bist_write(3'(4 + lane), 9'(address), random32());
    bist_exit();
    idle(4);
  endtask

  // APB access racing a sof beat
  localparam logic [95:0] SOF_SAMPLES = {4{12'hDA8, 12'h3E8}};
  localparam int RACE_AFTER = 0;
  localparam int RACE_EDGE = 1;
  localparam int RACE_BEFORE = 2;

  bit race_done;
  bit race_sof_sent;
  bit race_sof_after_ready;
  int race_word = 0;
  int edge_offset = 0;
  bit edge_offset_known = 0;
  int ctrl_outcomes [3] = '{0, 0, 0};
  int shadow_outcomes [3] = '{0, 0, 0};
  int trim_write_outcomes [3] = '{0, 0, 0};
  int trim_read_outcomes [3] = '{0, 0, 0};
  int trim_accesses_under_traffic = 0;
  int syncs_after_commit = 0;
  int arm_outcomes [3] = '{0, 0, 0};
  int arms_on_edge = 0;

  // One access with a sof beat (beam 0, group 0) in the cycle `offset` after the first clk_core edge
  // that follows the pclk edge at which the front end sees the access phase. A sof beat that meets
  // a write in flight forks the model when fork_model is set, and the model itself takes the write
  // when the transfer ends. With traffic, a beat is on the port in every cycle of the transfer.
  task race_access(input bit write, input logic [11:0] address, input logic [31:0] data, input int offset,
                   input bit traffic, input bit fork_model, output apb_result_t result);
    int sof_cycle;

    // The front end must be idle, or it would take the access later than the offset assumes.
    idle(12);
    race_done = 0;
    race_sof_sent = 0;
    race_sof_after_ready = 0;
    fork
      begin
        apb_transfer(write, address, data, result);
        if (result.error || result.aborted)
          fail($sformatf("APB %s of %03h racing a sof beat failed", write ? "write" : "read", address));
        else if (fork_model && write)
          model.apb_write(address, data);
        race_done = 1;
      end
      begin
        @(posedge bus.apb_psel);
        sof_cycle = edges_before($realtime + 1.5 * pclk_period_ns) + 1 + offset;
        forever begin
          @(negedge bus.clk_core);
          if (bus.cycle == sof_cycle) begin
            race_sof_after_ready = race_done;
            if (fork_model && write && !race_done) begin
              fork_outcome();
              alternative.apb_write(address, data);
            end
            apply_cycle(1, 8'h80, SOF_SAMPLES, 0);
            race_sof_sent = 1;
          end else if (traffic) begin
            race_word = race_word % 127 + 1;
            apply_cycle(1, {1'b0, 7'(race_word)}, random_samples(), 0);
          end else begin
            apply_cycle(0, '0, '0, 0);
          end
          if (race_done && race_sof_sent)
            break;
        end
      end
    join
    drain();
  endtask

  // the order of an outcome across the sweep, so that a later sof beat never finds an earlier order
  function bit race_order_ok(input int outcomes [$]);
    for (int index = 1; index < outcomes.size(); index++)
      if (outcomes[index] < outcomes[index - 1])
        return 0;
    return 1;
  endfunction

  // CTRL = ARM | SYNC_READY against a sof beat that takes a pending commit; CTRL read back tells the order
  task race_ctrl(input int offset, output int outcome);
    apb_result_t result;
    logic [31:0] value;
    apb_write(CTRL, 32'h1);
    race_access(1, CTRL, 32'h3, offset, 1, 0, result);
    apb_read(CTRL, value, 0);
    case (value)
      32'h0: outcome = RACE_BEFORE;
      32'h2: begin
        // ARM merged into the commit, and SYNC_READY outlived the commit's clear
        outcome = RACE_EDGE;
        model.sync_ready = 1;
      end
      32'h3: begin
        outcome = RACE_AFTER;
        model.apb_write(CTRL, 32'h3);
      end
      default: begin
        outcome = RACE_AFTER;
        fail($sformatf("CTRL write racing a commit at offset %0d left CTRL %08h", offset, value));
      end
    endcase
    if (race_sof_after_ready && outcome != RACE_BEFORE)
      fail($sformatf("CTRL write completed before the sof beat at offset %0d, yet CTRL reads %08h", offset, value));
    ctrl_outcomes[outcome]++;

    // SYNC_READY decides whether a frame_sync after the commit arms another one
    @(negedge bus.clk_core);
    apply_cycle(0, '0, '0, 1);
    syncs_after_commit++;
    status_check();
  endtask

  // BEAM_ENABLE toggling beam 0 against a sof beat that takes a commit
  task race_shadow(input int offset, output int outcome);
    apb_result_t result;
    logic [31:0] enable = {24'd0, model.shadow_enable ^ 8'h01};
    apb_write(CTRL, 32'h1);
    race_access(1, BEAM_ENABLE, enable, offset, 1, 1, result);
    if (alternative == null) begin
      outcome = RACE_BEFORE;
    end else begin
      if (outcome_match == 2'b11)
        fail($sformatf("the beats after a BEAM_ENABLE write at offset %0d did not show which commit took it", offset));
      outcome = outcome_match == 2'b10 ? RACE_BEFORE : RACE_AFTER;
      settle_outcome(outcome == RACE_BEFORE);
    end
    if (edge_offset_known && offset == edge_offset && outcome != RACE_AFTER)
      fail($sformatf("BEAM_ENABLE write executed on the commit edge (offset %0d) joined that commit", offset));
    shadow_outcomes[outcome]++;
    apb_check(BEAM_ENABLE);
  endtask

  // trim write against the sof beat that flips, to the entry that the sof beat itself reads
  task race_trim_write(input int offset, output int outcome);
    apb_result_t result;
    logic [31:0] status;
    int lane = offset & 3;
    logic [15:0] old_shadow = model.trim_word[lane][{!model.trim_half, 7'd0}];
    apb_write(trim_reg(lane ^ 1, 7, 15), random32());
    apb_write(CTRL, 32'h1);
    race_access(1, trim_reg(lane, 0, 0), {16'd0, old_shadow + 16'h4000}, offset, 1, 1, result);
    trim_accesses_under_traffic++;
    if (alternative == null) begin
      outcome = RACE_BEFORE;
    end else begin
      // TRIM_WRITTEN tells whether the write counted toward this flip or the next
      apb_read(STATUS, status, 0);
      outcome = status[1] ? RACE_AFTER : RACE_BEFORE;
      if (!outcome_match[outcome == RACE_BEFORE])
        fail($sformatf("trim write at offset %0d: STATUS %08h disagrees with the sof beat's trim", offset, status));
      settle_outcome(outcome == RACE_BEFORE);
    end
    if (edge_offset_known && offset == edge_offset && outcome != RACE_AFTER)
      fail($sformatf("trim write on the flip edge (offset %0d) did not land in the new shadow half", offset));
    trim_write_outcomes[outcome]++;
    status_check();
    apb_check(trim_reg(lane, 0, 0));
  endtask

  // trim read against the sof beat that flips
  task race_trim_read(input int offset, output int outcome);
    apb_result_t result;
    int lane = offset & 3;
    logic [15:0] old_active = model.trim_word[lane][{model.trim_half, 7'd0}];
    logic [15:0] old_shadow = old_active ^ 16'h5A5A;
    apb_write(trim_reg(lane, 0, 0), {16'd0, old_shadow});
    apb_write(CTRL, 32'h1);
    race_access(0, trim_reg(lane, 0, 0), '0, offset, 1, 0, result);
    trim_accesses_under_traffic++;
    if (result.rdata === {16'd0, old_shadow}) begin
      outcome = RACE_BEFORE;
    end else if (result.rdata === {16'd0, old_active}) begin
      outcome = RACE_AFTER;
    end else begin
      outcome = RACE_AFTER;
      fail($sformatf("trim read at offset %0d returned %08h, neither half's entry (%04h, %04h)", offset, result.rdata,
                     old_shadow, old_active));
    end
    if (race_sof_after_ready && outcome != RACE_BEFORE)
      fail($sformatf("trim read completed before the flip at offset %0d, yet returned the new shadow half", offset));
    if (edge_offset_known && offset == edge_offset && outcome != RACE_AFTER)
      fail($sformatf("trim read on the flip edge (offset %0d) did not return the new shadow half", offset));
    trim_read_outcomes[outcome]++;
  endtask

  // CTRL = ARM alone against a sof beat with no commit pending; beam 0's enable tells which sof beat took it
  task race_arm(input int offset, output int outcome);
    apb_result_t result;
    if (model.commit_pending)
      fail($sformatf("a commit was pending before the ARM write at offset %0d", offset));
    apb_write(BEAM_ENABLE, {24'd0, model.shadow_enable ^ 8'h01});
    race_access(1, CTRL, 32'h1, offset, 1, 1, result);
    if (alternative == null) begin
      outcome = RACE_BEFORE;
    end else begin
      if (outcome_match == 2'b11)
        fail($sformatf("the beats after an ARM write at offset %0d did not show which sof beat took it", offset));
      outcome = outcome_match == 2'b10 ? RACE_BEFORE : RACE_AFTER;
      settle_outcome(outcome == RACE_BEFORE);
    end
    if (edge_offset_known && offset == edge_offset) begin
      if (outcome != RACE_AFTER)
        fail($sformatf("ARM written on the commit edge (offset %0d) with no commit pending was taken by that sof beat",
                       offset));
      arms_on_edge++;
    end
    arm_outcomes[outcome]++;

    // a commit armed after the raced sof beat goes to the next one
    apb_check(CTRL);
    @(negedge bus.clk_core);
    apply_cycle(1, 8'h80, SOF_SAMPLES, 0);
    drain();
    status_check();
  endtask

  // sweeps of an APB access across the sof beat that takes a commit
  task commit_races();
    int outcome;
    int outcomes [$];
    int offsets [$];
    for (int offset = -3; offset <= 10; offset++)
      offsets.push_back(offset);
    offsets.push_back(24);
    apb_write(BEAM_ENABLE, 32'hFF);
    for (int beam = 0; beam < 8; beam++)
      apb_write(beam_reg(beam, DELAY), 32'h0);

    // CTRL first: only a write on the commit edge leaves SYNC_READY set without a pending commit
    foreach (offsets[index]) begin
      race_ctrl(offsets[index], outcome);
      outcomes.push_back(outcome);
      if (outcome == RACE_EDGE) begin
        edge_offset = offsets[index];
        edge_offset_known = 1;
      end
    end
    if (ctrl_outcomes[RACE_EDGE] != 1 || !race_order_ok(outcomes)) begin
      fail($sformatf("CTRL writes across a commit: %0d after, %0d on the edge, %0d before, out of order %0d",
                     ctrl_outcomes[RACE_AFTER], ctrl_outcomes[RACE_EDGE], ctrl_outcomes[RACE_BEFORE], !race_order_ok(outcomes)));
      edge_offset_known = 0;
    end

    outcomes.delete();
    foreach (offsets[index]) begin
      race_shadow(offsets[index], outcome);
      outcomes.push_back(outcome);
    end
    if (!race_order_ok(outcomes))
      fail("BEAM_ENABLE writes joined an earlier commit when the sof beat came later");

    outcomes.delete();
    foreach (offsets[index]) begin
      race_trim_write(offsets[index], outcome);
      outcomes.push_back(outcome);
    end
    if (!race_order_ok(outcomes))
      fail("trim writes joined an earlier flip when the sof beat came later");

    outcomes.delete();
    foreach (offsets[index]) begin
      race_trim_read(offsets[index], outcome);
      outcomes.push_back(outcome);
    end
    if (!race_order_ok(outcomes))
      fail("trim reads saw the old table when the sof beat came later");
    if (shadow_outcomes[RACE_AFTER] == 0 || shadow_outcomes[RACE_BEFORE] == 0 || trim_write_outcomes[RACE_AFTER] == 0
        || trim_write_outcomes[RACE_BEFORE] == 0 || trim_read_outcomes[RACE_AFTER] == 0 || trim_read_outcomes[RACE_BEFORE] == 0)
      fail("a sweep across the commit edge did not see both orders");

    // ARM alone with no commit pending, against the sof beat that would take it
    outcomes.delete();
    foreach (offsets[index]) begin
      race_arm(offsets[index], outcome);
      outcomes.push_back(outcome);
    end
    if (!race_order_ok(outcomes) || arm_outcomes[RACE_AFTER] == 0 || arm_outcomes[RACE_BEFORE] == 0
        || arms_on_edge != 1)
      fail($sformatf("ARM writes across a sof beat: %0d next sof beat, %0d that sof beat, %0d on the edge, out of order %0d",
                     arm_outcomes[RACE_AFTER], arm_outcomes[RACE_BEFORE], arms_on_edge, !race_order_ok(outcomes)));
  endtask

  // frame_sync in the cycles after the sof beat that takes a commit, then with SYNC_READY set again
  task sync_after_commit();
    for (int gap = 1; gap <= 3; gap++) begin
      apb_write(beam_reg(0, SLOPE), random32());
      apb_write(CTRL, gap == 2 ? 32'h3 : 32'h2);
      idle(4);
      @(negedge bus.clk_core);
      apply_cycle(1, 8'h80, SOF_SAMPLES, gap != 2);
      repeat (gap - 1) begin
        @(negedge bus.clk_core);
        apply_cycle(0, '0, '0, 0);
      end
      @(negedge bus.clk_core);
      apply_cycle(0, '0, '0, 1);
      syncs_after_commit++;
      status_check();

      // a stray commit would bring in this slope
      apb_write(beam_reg(0, SLOPE), random32());
      idle(2);
      @(negedge bus.clk_core);
      apply_cycle(1, 8'h80, SOF_SAMPLES, 0);
      drain();
      status_check();
    end
    apb_write(CTRL, 32'h2);
    idle(2);
    @(negedge bus.clk_core);
    apply_cycle(0, '0, '0, 1);
    status_check();
    @(negedge bus.clk_core);
    apply_cycle(1, 8'h80, SOF_SAMPLES, 0);
    drain();
    status_check();
  endtask

  // resets
  int release_cycle = 0;

  function real distance_to_edge(input real at, input real first_edge, input real period);
    real phase = (at - first_edge) / period;
    real fraction = (phase - $floor(phase)) * period;
    return fraction < period - fraction ? fraction : period - fraction;
  endfunction

  function bit clear_of_edges(input real at);
    return distance_to_edge(at, 0.0, period_ns / 2.0) > 0.4
        && distance_to_edge(at, pclk_first_edge_ns, pclk_period_ns / 2.0) > 0.4;
  endfunction

  function int edges_before(input real at);
    return int'($floor((at - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  task model_core_reset_assert(input int release_at);
    model.reset_assert(release_at);
    while (expected_beats.size() > 0 && int'(expected_beats[expected_beats.size() - 1].due) > last_checked_cycle)
      void'(expected_beats.pop_back());
    held_known = 0;
    bist_reads.delete();
    bist_dout_known[0] = 0;
    bist_dout_known[1] = 0;
    core_reset_events++;
  endtask

  // assert the chosen resets for length_ns at an instant clear of both clocks' edges
  task pulse_reset(input bit core, input bit apb, input real length_ns = 80.0, input bit restart = 0);
    while (!(clear_of_edges($realtime) && clear_of_edges($realtime + length_ns)))
      #0.25;
    release_cycle = edges_before($realtime + length_ns);
    if (core) begin
      bus.core_rst_n = 1'b0;
      model_core_reset_assert(release_cycle);
      if (restart) begin
        restart_cycles.push_back(release_cycle);
        restart_cycles.push_back(release_cycle + 1);
        restart_cycles.push_back(release_cycle + 2);
      end
    end
    if (apb)
      bus.presetn = 1'b0;
    #(length_ns);
    if (core) begin
      bus.core_rst_n = 1'b1;
      model.core_in_reset = 0;
    end
    if (apb)
      bus.presetn = 1'b1;
  endtask

  task start_up();
    monitor_on = 0;
    bus.core_rst_n = 1'b0;
    bus.presetn = 1'b0;
    model.reset_core();
    model.core_in_reset = 1;
    repeat (4) @(posedge bus.pclk);
    while (!clear_of_edges($realtime))
      #0.25;
    release_cycle = edges_before($realtime);
    model.accept_from_cycle = release_cycle + 2;
    bus.core_rst_n = 1'b1;
    bus.presetn = 1'b1;
    model.core_in_reset = 0;
    monitor_on = 1;
    repeat (3) @(posedge bus.pclk);
  endtask

  // tests
  task test_workload();
    real start_ns;
    real end_ns;
    real throughput;
    int window_beats = 0;
    junk_when_idle = 0;
    bist_fill_trims();
    configure_random();
    write_trims(32);
    arm_commit();
    idle(20);
    order_mode = 0;
    fork
      stream_frames(44);
      begin
        after_sof();
        after_sof();
        window_start_cycle = bus.cycle + 8 + 256;
        start_ns = 0.0;
        for (int step = 0; step < 8; step++) begin
          repeat (4) after_sof();
          case (step % 4)
            0: apb_write(beam_reg(random_range(0, 7), DRIFT), random32());
            1: apb_write(beam_reg(random_range(0, 7), SLOPE), random32());
            2: apb_write(trim_reg(random_range(0, 3), random_range(0, 7), random_range(0, 15)), random32());
            default: apb_write(beam_reg(random_range(0, 7), DELAY), random32());
          endcase
          arm_commit();
        end
      end
    join
    window_end_cycle = bus.cycle + 8 - 256;
    drain();
    start_ns = period_ns / 2.0 + real'(window_start_cycle - 1) * period_ns;
    end_ns = period_ns / 2.0 + real'(window_end_cycle - 1) * period_ns;
    foreach (output_cycles[index])
      if (output_cycles[index] >= window_start_cycle && output_cycles[index] < window_end_cycle)
        window_beats++;
    throughput = 4.0 * real'(window_beats) / ((end_ns - start_ns) / 1000.0);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE throughput_msps %0.2f", throughput);
    if (stall_cycles != 0)
      fail($sformatf("the workload stream stalled for %0d cycles", stall_cycles));
    if (model.commits_taken < 9 || model.trim_flips < 3)
      fail($sformatf("workload took %0d commits and %0d trim flips", model.commits_taken, model.trim_flips));
    status_check();
  endtask

  task test_idle();
    real start_ns;
    int out_before;
    junk_when_idle = 0;
    configure_random();
    write_trims(8);
    arm_commit();
    idle(20);
    stream_frames(4);
    drain();
    idle(20);
    out_before = beats_out;
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    idle(2400);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (beats_out != out_before)
      fail("output beats during the idle window");
    status_check();
    stream_frames(2);
    drain();
  endtask

  task test_delays();
    configure_random();
    arm_commit();
    idle(20);
    order_mode = 2;
    for (int step = 0; step < 4; step++) begin
      // the frame boundary repeats beam 0, group 5 at delay 0 first and at delay 3 last
      order_rotation = 6;
      fork
        stream_frames(5);
        begin
          after_sof();
          for (int beam = 0; beam < 8; beam++)
            apb_write(beam_reg(beam, DELAY), 32'((beam + step + 1) % 4));
          arm_commit();
        end
      join
    end
    stream_frames(4);
    drain();
    $display("FIGURE latency_cycles %0d", first_out_cycle - first_in_cycle);
    if (first_out_cycle - first_in_cycle != 8)
      fail("port-to-port latency is not 8 cycles");
    status_check();
  endtask

  task test_commits();
    bist_fill_trims();
    configure_random();
    write_trims(8);
    arm_commit();
    status_check();
    order_mode = 1;
    stream_frames(3);
    drain();
    status_check();
    if (!model.trim_half || !model.trim_valid)
      fail("first trim commit did not flip");

    // beam-only commits after a trim commit, then two commits with no writes
    fork
      stream_frames(5);
      begin
        after_sof();
        apb_write(beam_reg(2, SLOPE), random32());
        arm_commit();
        after_sof();
        arm_commit();
        after_sof();
        arm_commit();
      end
    join
    drain();
    status_check();

    // frame_sync ignored while SYNC_READY is clear, with a shadow change waiting
    apb_write(beam_reg(4, SLOPE), random32());
    sync_cycles.push_back(bus.cycle + 40);
    stream_frames(1);
    sync_cycles.push_back(bus.cycle + 5);
    stream_frames(2);
    drain();
    status_check();

    // frame_sync with SYNC_READY, changing one beam's delay only
    apb_write(beam_reg(4, SLOPE), {12'd0, model.active_slope[4]});
    apb_write(beam_reg(5, DELAY), {30'd0, model.shadow_delay[5] + 2'd1});
    apb_write(CTRL, 32'h2);
    status_check();
    sync_cycles.push_back(bus.cycle + 60);
    stream_frames(3);
    drain();
    status_check();

    // offset written for beam 1 only
    apb_write(beam_reg(1, OFFSET), random32());
    apb_write(beam_reg(6, DRIFT), random32());
    arm_commit();
    stream_frames(2);

    // frame_sync in the cycle of the sof beat
    apb_write(beam_reg(3, SLOPE), random32());
    apb_write(CTRL, 32'h2);
    stream_cycles(20);
    sync_with_next_sof = 1;
    stream_frames(2);
    drain();
    status_check();

    // a whole trim table for every lane, then a flip
    for (int lane = 0; lane < 4; lane++)
      for (int beam = 0; beam < 8; beam++)
        for (int group = 0; group < 16; group++)
          apb_write(trim_reg(lane, beam, group), random32());
    arm_commit();
    stream_frames(3);
    drain();
    status_check();

    // merged APB and frame_sync commit flips the trims once
    write_trims(4);
    apb_write(CTRL, 32'h3);
    apb_write(CTRL, 32'h0);
    status_check();
    apb_write(CTRL, 32'h2);
    apb_write(CTRL, 32'h3);
    sync_cycles.push_back(bus.cycle + 30);
    stream_frames(2);
    drain();
    status_check();

    // frame_sync a cycle before the sof beat, then a frame later a second one with SYNC_READY clear
    apb_write(beam_reg(0, DRIFT), random32());
    apb_write(CTRL, 32'h2);
    stream_cycles(100);
    sync_cycles.push_back(bus.cycle + 28);
    sync_cycles.push_back(bus.cycle + 28 + 128 + 3);
    stream_frames(2);
    drain();
    status_check();

    // commit armed with the stream stopped, trims written while it is pending
    apb_write(CTRL, 32'h2);
    idle(10);
    sync_cycles.push_back(bus.cycle + 5);
    idle(10);
    status_check();
    write_trims(12);
    apb_write(beam_reg(4, OFFSET), random32());
    status_check();
    stream_frames(3);
    drain();
    status_check();
    check_registers(1);

    // requests that meet the commit edge
    sync_after_commit();
    commit_races();
    drain();
    check_registers(1);
    $display("collisions: commit edge at offset %0d; CTRL %0d after, %0d on the edge, %0d before; BEAM_ENABLE %0d next commit, %0d this commit",
             edge_offset, ctrl_outcomes[RACE_AFTER], ctrl_outcomes[RACE_EDGE], ctrl_outcomes[RACE_BEFORE],
             shadow_outcomes[RACE_AFTER], shadow_outcomes[RACE_BEFORE]);
    $display("collisions: trim writes %0d after the flip, %0d before; trim reads %0d new shadow, %0d old shadow; %0d trim accesses with a beat in every cycle; %0d frame_sync pulses after a commit",
             trim_write_outcomes[RACE_AFTER], trim_write_outcomes[RACE_BEFORE], trim_read_outcomes[RACE_AFTER],
             trim_read_outcomes[RACE_BEFORE], trim_accesses_under_traffic, syncs_after_commit);
    $display("collisions: ARM with no commit pending %0d taken by the next sof beat (%0d on the commit edge), %0d by the raced sof beat",
             arm_outcomes[RACE_AFTER], arms_on_edge, arm_outcomes[RACE_BEFORE]);
  endtask

  task test_apb();
    logic [11:0] unmapped [10] = '{12'h00C, 12'h010, 12'h0FC, 12'h180, 12'h184, 12'h1F0, 12'h200, 12'h400, 12'h7FC, 12'h0F0};

    // reset values
    check_registers();

    // every register written with all ones, then with random values
    apb_write(BEAM_ENABLE, 32'hFFFF_FFFF);
    for (int beam = 0; beam < 8; beam++)
      for (int field = 0; field < 4; field++)
        apb_write(beam_reg(beam, field), 32'hFFFF_FFFF);
    check_registers();
    apb_write(BEAM_ENABLE, random32());
    for (int beam = 0; beam < 8; beam++)
      for (int field = 0; field < 4; field++)
        apb_write(beam_reg(beam, field), random32());
    check_registers();

    // CTRL bits
    apb_write(CTRL, 32'hFFFF_FFFC);
    apb_check(CTRL);
    apb_write(CTRL, 32'h2);
    apb_check(CTRL);
    apb_write(CTRL, 32'h0);
    apb_check(CTRL);
    apb_write(CTRL, 32'h1);
    apb_check(CTRL);
    apb_write(CTRL, 32'h0);
    status_check();

    // STATUS write is ignored without error
    apb_write(STATUS, 32'hFFFF_FFFF);
    status_check();

    // unmapped addresses
    foreach (unmapped[index]) begin
      apb_write(unmapped[index], 32'hFFFF_FFFF);
      apb_check(unmapped[index]);
    end
    check_registers();

    // low address bits are ignored
    apb_write(beam_reg(2, DELAY) | 12'h3, 32'h2);
    apb_check(beam_reg(2, DELAY) | 12'h1);
    apb_write(12'h001, 32'h0);
    apb_write(BEAM_ENABLE | 12'h2, 32'h5A);
    apb_check(BEAM_ENABLE | 12'h3);

    // trims, reserved bits and the shadow half
    for (int step = 0; step < 12; step++) begin
      logic [11:0] address = trim_reg(random_range(0, 3), random_range(0, 7), random_range(0, 15));
      apb_write(address, random32());
      apb_check(address | 12'(random_range(0, 3)));
    end
    apb_write(trim_reg(3, 7, 15), 32'hFFFF_FFFF);
    apb_check(trim_reg(3, 7, 15));
    apb_write(trim_reg(0, 0, 0), 32'h0001_8000);
    apb_check(trim_reg(0, 0, 0));
    status_check();

    // beam enables with traffic
    configure_random();
    apb_write(BEAM_ENABLE, 32'hA5);
    arm_commit();
    stream_frames(4);
    apb_write(BEAM_ENABLE, 32'h5A);
    arm_commit();
    stream_frames(4);
    apb_write(BEAM_ENABLE, 32'h00);
    arm_commit();
    stream_frames(1);
    apb_write(BEAM_ENABLE, 32'h81);
    arm_commit();
    stream_frames(1);
    drain();
    check_registers(1);
  endtask

  // one write cut by a reset at each pclk cycle of the transfer, then an access as soon as the reset ends
  task reset_in_transfer(input bit core, input bit apb, input int offset_cycles);
    apb_result_t result;
    logic [11:0] address = beam_reg(offset_cycles % 8, SLOPE);
    logic [31:0] value = random32() | 32'h3;
    logic [31:0] care;
    logic [31:0] old_value = model.apb_read(address, care);
    logic [31:0] data = '0;
    bit transfer_done = 0;
    fork
      begin
        apb_transfer(1, address, value, result);
        transfer_done = 1;
      end
      begin
        repeat (offset_cycles) @(posedge bus.pclk);
        #(real'(random_range(1, 190)) / 10.0);
        pulse_reset(core, apb, 80.0, core);
        fork
          if (core)
            stream_cycles(8);
          begin
            repeat (2) @(posedge bus.pclk);
            wait (transfer_done);
            if (!core && !result.aborted && !result.error)
              model.apb_write(address, value);
            apb_read(address, data, 0);
          end
        join
      end
    join
    quiet_inputs();

    if (core && !result.aborted && int'(result.pclk_cycles) > offset_cycles + 6)
      fail($sformatf("write cut by core reset at pclk cycle %0d took %0d pclk cycles", offset_cycles, result.pclk_cycles));
    if (core) begin
      if (data !== '0)
        fail($sformatf("SLOPE read back %08h after core reset", data));
    end else if (data !== old_value && data !== {12'd0, value[19:0]}) begin
      fail($sformatf("write cut by presetn at pclk cycle %0d left %08h", offset_cycles, data));
    end else if (data !== old_value && result.aborted) begin
      model.apb_write(address, value);
    end
    apb_check(CTRL);
    apb_check(address);
  endtask

  // presetn falling around the first clk_core edge after the access phase of a write. With the
  // front end idle the request rises at the pclk edge that takes the access phase, and the core has
  // seen it once a clk_core rising edge follows that pclk edge, so a cut more than 0.4 ns after that
  // clk_core edge must leave the new value and one more than 0.4 ns before it the old value. Where
  // that clk_core edge comes within 0.4 ns of the pclk edge, the next one decides. No beat is in the
  // core and no commit is pending, so that the access alone opens the bank clock gate.
  int presetn_cuts_old = 0;
  int presetn_cuts_new = 0;
  int presetn_cuts_first_cycle = 0;

  task presetn_cut_write(input real offset_ns);
    apb_result_t result;
    apb_result_t readback;
    logic [11:0] address = beam_reg(random_range(0, 7), SLOPE);
    logic [31:0] care;
    logic [31:0] old_value = model.apb_read(address, care);
    logic [31:0] value = random32() & 32'h000F_FFFF;
    real access_edge = 0.0;
    real cut_at = 0.0;
    real seen_edge;
    real deciding_edge;
    bit new_value;
    if (value == old_value)
      value = value ^ 32'h1;
    // the front end takes the access phase at the expected edge only once the previous transfer's
    // acknowledge has dropped, which takes fewer than eight pclk cycles
    wait_apb_ready();
    repeat (8) @(posedge bus.pclk);
    if (model.commit_pending)
      fail("presetn cut of a write started with a commit pending");
    fork
      apb_transfer(1, address, value, result);
      begin
        // apb_transfer drives the setup phase after this falling pclk edge, and the access phase is
        // taken at the second rising edge after it
        @(negedge bus.pclk);
        access_edge = $realtime + 1.5 * pclk_period_ns;
        cut_at = access_edge + offset_ns;
        #(cut_at - $realtime);
        bus.presetn = 1'b0;
        #80.0;
        bus.presetn = 1'b1;
      end
    join
    repeat (3) @(posedge bus.pclk);
    apb_busy = 1;
    apb_transfer(0, address, '0, readback);
    apb_busy = 0;
    if (readback.aborted || readback.error) begin
      fail($sformatf("read of %03h after a presetn cut of a write ended without data", address));
      return;
    end
    if (!result.aborted)
      fail($sformatf("write to %03h cut by presetn %0.3f ns after its access phase ended with pready", address, offset_ns));
    seen_edge = (real'(edges_before(access_edge)) + 0.5) * period_ns;
    deciding_edge = seen_edge - access_edge > 0.4 ? seen_edge : seen_edge + period_ns;
    new_value = (readback.rdata & care) === (value & care);
    if (!new_value && (readback.rdata & care) !== (old_value & care)) begin
      fail($sformatf("write to %03h cut by presetn left %08h, neither old %08h nor new %08h",
                     address, readback.rdata, old_value, value));
    end else if (cut_at > deciding_edge + 0.4) begin
      presetn_cuts_new++;
      if (cut_at < deciding_edge + period_ns - 0.4)
        presetn_cuts_first_cycle++;
      if (!new_value)
        fail($sformatf("write to %03h cut by presetn %0.3f ns after the first clk_core edge after its access phase left the old value %08h",
                       address, cut_at - deciding_edge, readback.rdata));
    end else if (cut_at < seen_edge - 0.4) begin
      presetn_cuts_old++;
      if (new_value)
        fail($sformatf("write to %03h cut by presetn %0.3f ns before the first clk_core edge after its access phase took effect",
                       address, seen_edge - cut_at));
    end
    if (new_value)
      model.apb_write(address, value);
  endtask

  task test_resets();
    int transfer_cycles;
    configure_random(1);
    arm_commit();
    idle(20);

    // each reset alone in mid-traffic, then both together
    stream_stop = 0;
    fork
      stream_until_stopped();
      begin
        wait_cycles(600);
        pulse_reset(1, 0, 80.0, 1);
        repeat (2) @(posedge bus.pclk);
        check_registers();
        configure_random(2);
        arm_commit();
        wait_cycles(300);
        pulse_reset(0, 1);
        repeat (2) @(posedge bus.pclk);
        apb_check(beam_reg(3, DRIFT));
        wait_cycles(500);
        #(real'(random_range(0, 200)) / 10.0);
        pulse_reset(1, 1, 80.0, 1);
        repeat (2) @(posedge bus.pclk);
        apb_check(STATUS);
        wait_cycles(200);
        stream_stop = 1;
      end
    join
    drain();

    // a reset in every pclk cycle of a write
    configure_random(3);
    arm_commit();
    stream_frames(2);
    drain();
    transfer_cycles = apb_transfer_pclk_max;
    for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
      reset_in_transfer(0, 1, offset);
      reset_in_transfer(1, 0, offset);
    end
    for (int step = 0; step < 3; step++)
      reset_in_transfer(1, 1, random_range(0, transfer_cycles));
    idle(20);

    // presetn across the first clk_core edge after a write's access phase, about each nanosecond
    for (int step = 0; step <= 30; step++)
      presetn_cut_write(real'(step) - 3.0 + real'(random_range(0, 9)) / 10.0);
    $display("collisions: %0d writes cut by presetn before the core saw them, %0d after, %0d of those in the clk_core cycle after it saw them",
             presetn_cuts_old, presetn_cuts_new, presetn_cuts_first_cycle);
    if (presetn_cuts_old == 0 || presetn_cuts_first_cycle == 0)
      fail("the presetn cuts missed the clk_core edge at which the core sees a write");
    check_registers();

    // resets from random states with traffic and APB running
    configure_random(1);
    arm_commit();
    stream_stop = 0;
    fork
      stream_until_stopped();
      begin
        for (int step = 0; step < 6; step++) begin
          for (int access = 0; access < 3; access++)
            apb_write(beam_reg(random_range(0, 7), random_range(0, 3)), random32());
          apb_check(beam_reg(random_range(0, 7), SLOPE));
        end
      end
      begin
        for (int step = 0; step < 6; step++) begin
          wait_cycles(random_range(150, 400));
          #(real'(random_range(0, 80)) / 10.0);
          case (step % 3)
            0: pulse_reset(1, 0, 80.0, 1);
            1: pulse_reset(0, 1);
            default: pulse_reset(1, 1, 80.0, 1);
          endcase
        end
        wait_cycles(100);
        stream_stop = 1;
      end
    join
    drain();
    check_registers();

    // test_mode bypasses the reset synchronizers
    @(negedge bus.pclk);
    bus.test_mode = 1'b1;
    idle(4);
    pulse_reset(1, 1);
    idle(4);
    bus.test_mode = 1'b0;
    idle(4);
    configure_random(0);
    arm_commit();
    stream_frames(2);
    drain();
    check_registers();

    sync_in_reset();
    release_in_test_mode(0);
    release_in_test_mode(1);
    release_apb(0);
    release_apb(1);
    $display("collisions: %0d frame_sync pulses during a core reset, %0d releases with test_mode high",
             syncs_in_reset, test_mode_releases);
    $display("collisions: %0d presetn releases, %0d accesses right after a core release",
             apb_releases, apb_core_releases);
    $display("collisions: %0d presetn releases with test_mode high, %0d accesses right after a core release with test_mode high",
             apb_test_mode_releases, apb_test_mode_core_releases);
  endtask

  // frame_sync while the core is in reset, with SYNC_READY set before it
  int syncs_in_reset = 0;

  task sync_in_reset();
    apb_write(CTRL, 32'h2);
    apb_write(beam_reg(0, SLOPE), random32());
    fork
      pulse_reset(1, 0);
      repeat (14) begin
        @(negedge bus.clk_core);
        apply_cycle(0, '0, '0, 1);
        if (!bus.core_rst_n)
          syncs_in_reset++;
      end
    join
    repeat (2) @(posedge bus.pclk);
    status_check();

    // nothing seen in reset may arm a commit once SYNC_READY is set again
    apb_write(BEAM_ENABLE, 32'hFF);
    apb_write(beam_reg(0, SLOPE), random32());
    apb_write(CTRL, 32'h2);
    status_check();
    stream_frames(2);
    drain();
    status_check();
    sync_cycles.push_back(bus.cycle + 10);
    stream_frames(2);
    drain();
    status_check();
  endtask

  // With test_mode high the reset synchronizers are bypassed, so the core runs from the first
  // clk_core edge after core_rst_n rises. The release comes early in the cycle or after its
  // falling edge, where the beat of that cycle is already on the port.
  int test_mode_releases = 0;

  task release_in_test_mode(input bit late);
    drain();
    @(negedge bus.pclk);
    bus.test_mode = 1'b1;
    idle(4);
    @(posedge bus.clk_core);
    #1.0;
    while (!clear_of_edges($realtime))
      #0.25;
    bus.core_rst_n = 1'b0;
    model_core_reset_assert(0);

    // a sof beat in the cycle before the release edge is still ignored
    repeat (10) @(negedge bus.clk_core);
    apply_cycle(1, 8'h80, random_samples(), 0);
    @(posedge bus.clk_core);
    #1.0;
    while (!clear_of_edges($realtime))
      #0.25;
    model.core_in_reset = 0;
    model.accept_from_cycle = bus.cycle;
    if (!late)
      bus.core_rst_n = 1'b1;
    frame_position = 0;
    fork
      stream_frames(2);
      if (late) begin
        #(period_ns / 2.0);
        while (!clear_of_edges($realtime))
          #0.25;
        bus.core_rst_n = 1'b1;
      end
    join
    drain();
    test_mode_releases++;
    @(negedge bus.pclk);
    bus.test_mode = 1'b0;
    repeat (3) @(posedge bus.pclk);
    status_check();
  endtask

  // The front end leaves reset at the second pclk edge after presetn rises, so the access phase of a
  // transfer whose setup phase is at the first edge is taken at the third. With test_mode high it
  // runs from the first edge and takes that access phase at the second. The core is held in reset
  // meanwhile, so the transfer ends with pslverr at once and no crossing blurs the edge count. The
  // front end's own sampler of core_rst_n is not bypassed, so after the core release an access
  // phase at the second pclk edge still ends with pslverr whatever the level of test_mode.
  int apb_releases = 0;
  int apb_core_releases = 0;
  int apb_test_mode_releases = 0;
  int apb_test_mode_core_releases = 0;

  task apb_edge_transfer(input logic [11:0] address, input int expected_edges, input string step);
    int edges = 0;
    bus.apb_psel = 1'b1;
    bus.apb_penable = 1'b0;
    bus.apb_pwrite = 1'b0;
    bus.apb_paddr = address;
    fork
      begin
        @(posedge bus.pclk);
        @(negedge bus.pclk);
        bus.apb_penable = 1'b1;
      end
      while (edges < 12) begin
        @(posedge bus.pclk);
        edges++;
        #1.0;
        if (bus.apb_pready === 1'b1)
          break;
      end
    join
    if (edges != expected_edges || bus.apb_pslverr !== 1'b1 || bus.apb_prdata !== '0)
      fail($sformatf("%s: pready at pclk edge %0d with pslverr %b and data %08h, expected edge %0d with pslverr",
                     step, edges, bus.apb_pslverr, bus.apb_prdata, expected_edges));
    @(negedge bus.pclk);
    bus.apb_psel = 1'b0;
    bus.apb_penable = 1'b0;
  endtask

  task release_apb(input bit bypass);
    drain();
    @(negedge bus.pclk);
    bus.test_mode = bypass;
    idle(4);
    while (!clear_of_edges($realtime))
      #0.25;
    bus.core_rst_n = 1'b0;
    bus.presetn = 1'b0;
    model_core_reset_assert(0);
    repeat (6) @(negedge bus.pclk);

    // presetn rises with the setup phase on the bus
    bus.presetn = 1'b1;
    apb_edge_transfer(beam_reg(2, SLOPE), bypass ? 2 : 3,
                      $sformatf("first transfer after presetn with test_mode %b", bypass));
    if (bypass)
      apb_test_mode_releases++;
    else
      apb_releases++;

    // core_rst_n rises between the falling pclk edge of the setup phase and the next rising one
    repeat (2) @(negedge bus.pclk);
    bus.apb_psel = 1'b1;
    #1.5;
    while (!clear_of_edges($realtime))
      #0.25;
    bus.core_rst_n = 1'b1;
    model.core_in_reset = 0;
    model.accept_from_cycle = bypass ? bus.cycle : edges_before($realtime) + 2;
    apb_edge_transfer(beam_reg(2, SLOPE), 2,
                      $sformatf("first transfer after core_rst_n with test_mode %b", bypass));
    if (bypass)
      apb_test_mode_core_releases++;
    else
      apb_core_releases++;

    @(negedge bus.pclk);
    bus.test_mode = 1'b0;
    repeat (3) @(posedge bus.pclk);
    check_registers();
  endtask

  task bist_session(input bit first);
    bist_enter(first);
    wait_cycles(2);

    // the accesses in the first two cycles of bist_en must not have landed
    bist_read(3'd1, 0, 9'h155);
    bist_read(3'd5, 1, 9'h033);

    // read words the data path wrote, on both ports
    for (int select = 0; select < 8; select++)
      for (int step = 0; step < 4; step++)
        bist_read(3'(select), step[0], 9'(random_range(0, 511)));

    // the access in the cycle bist_en fell must not have landed, the one before it must
    if (!first) begin
      bist_read(3'd6, 0, 9'h0AA);
      bist_read(3'd7, 1, 9'h0C0);
    end

    // write patterns and read them back on both ports
    for (int select = 0; select < 8; select++) begin
      for (int step = 0; step < 4; step++) begin
        logic [8:0] address = 9'(random_range(0, 511));
        bist_write(3'(select), address, random32());
        bist_read(3'(select), 0, address);
        bist_read(3'(select), 1, address);
      end
      bist_write(3'(select), 9'h1F0, 32'h5555_AAAA);
      bist_cycle(3'(select), 1, 1, 1, 9'h1F1, 32'hA5A5_C3C3, 1, 1, 9'h1F0);
      bist_read(3'(select), 0, 9'h1F0);
      bist_read(3'(select), 1, 9'h1F1);
    end
    bist_write(3'd6, 9'h0AA, random32());

    // APB during BIST
    apb_write(trim_reg(1, 2, 3), 32'h1234);
    apb_check(trim_reg(2, 3, 4));
    apb_check(STATUS);
    apb_write(beam_reg(6, SLOPE), random32());
    apb_check(beam_reg(6, SLOPE));

    // a write and a read in the cycle before bist_en falls
    bist_read(3'd0, 1, 9'h1F1);
    bist_cycle(3'd7, 1, 1, 0, 9'h0C0, random32(), 1, 1, 9'h1F0);
    bist_exit(first);
    wait_cycles(8);
  endtask

  task test_bist();
    configure_random(0);
    write_trims(16);
    arm_commit();
    idle(20);
    order_mode = 1;
    stream_frames(5);
    apb_write(trim_reg(1, 3, 3), 32'h7777);

    // BIST in mid-traffic, after a trim flip
    stream_stop = 0;
    fork
      stream_until_stopped();
      begin
        wait_cycles(70);
        bist_session(1);
        repeat (600) @(negedge bus.clk_core);
        stream_stop = 1;
      end
    join
    drain();
    status_check();

    // a commit without trim writes keeps the trims at zero
    apb_write(beam_reg(2, SLOPE), random32());
    arm_commit();
    stream_frames(3);
    drain();
    status_check();
    if (model.trim_valid)
      fail("trims valid after BIST without a flip");

    // trims written and flipped after BIST
    write_trims(8);
    arm_commit();
    stream_frames(5);
    drain();
    status_check();

    // pending commit kept across BIST, then the accesses at the window edges checked
    apb_write(beam_reg(5, DELAY), 32'h3);
    arm_commit();
    bist_session(0);
    status_check();
    stream_frames(5);
    drain();
    status_check();
    if (bist_reads_checked < 100)
      fail($sformatf("only %0d BIST reads checked", bist_reads_checked));

    // requests that meet BIST
    sync_in_bist(0);
    sync_in_bist(1);
    sync_in_bist(2);
    reset_in_bist(0);
    reset_with_bist_held();
    if (trim_half_kept[0] == 0 || trim_half_kept[1] == 0)
      fail($sformatf("BIST entered with TRIM_HALF 0 %0d times and with 1 %0d times, both are needed", trim_half_kept[0],
                     trim_half_kept[1]));
    $display("collisions: %0d frame_sync pulses in BIST, %0d STATUS reads in BIST, %0d same-address port A writes and port B reads, %0d core resets in BIST",
             syncs_in_bist, status_reads_in_bist, bist_same_address, resets_in_bist);
    $display("collisions: %0d core resets with bist_en held high, %0d sof beats ignored around them, %0d BIST reads after them; TRIM_HALF kept across BIST %0d times at 0, %0d at 1",
             resets_with_bist_held, sofs_ignored_in_held_bist, reads_after_held_reset, trim_half_kept[0], trim_half_kept[1]);

    // The SRAM wrappers' pin check stops the run here if MEN is high at the last edge before BIST_EN falls.
    reset_in_bist(1);
  endtask

  // STATUS read inside the BIST window, every bit compared
  int status_reads_in_bist = 0;

  task status_in_bist();
    logic [31:0] value;
    logic [31:0] expected = {28'd0, model.trim_half, 1'b0, model.commit_pending} | 32'h10;
    apb_read(STATUS, value, 0);
    if (value !== expected)
      fail($sformatf("STATUS %08h inside the BIST window, expected %08h", value, expected));
    status_reads_in_bist++;
  endtask

  // frame_sync in the first cycle of bist_en (0), inside the window (1) or in the cycle bist_en falls (2)
  int syncs_in_bist = 0;
  int bist_same_address = 0;
  int trim_half_kept [2] = '{0, 0};

  task sync_in_bist(input int place);
    logic [31:0] value;
    bit half_before;
    drain();
    write_trims(2);
    arm_commit();
    stream_frames(6);
    drain();
    write_trims(1);
    apb_write(beam_reg(0, SLOPE), random32());
    apb_write(CTRL, 32'h2);
    apb_read(STATUS, value, 1);
    if (value[11:8] == 4'd0 || value[5] !== 1'b1 || value[3] !== 1'b1 || value[1] !== 1'b1)
      fail($sformatf("STATUS %08h before BIST lacks the bits that BIST clears", value));
    half_before = value[2];

    bist_enter();
    if (place == 0) begin
      apply_cycle(0, '0, '0, 1);
      syncs_in_bist++;
    end
    wait_cycles(2);
    if (place == 1) begin
      @(negedge bus.clk_core);
      apply_cycle(0, '0, '0, 1);
      syncs_in_bist++;
    end
    wait_cycles(2);
    status_in_bist();

    // a write on port A and a read on port B of one word in one cycle; the SRAM defines the read
    for (int select = 0; select < 8; select++) begin
      logic [8:0] address = 9'(random_range(0, 511));
      bist_write(3'(select), address, random32());
      bist_cycle(3'(select), 1, 1, 0, address, random32(), 1, 1, address, 1);
      bist_read(3'(select), 0, address);
      bist_read(3'(select), 1, address);
      bist_same_address++;
    end
    wait_cycles(6);
    status_in_bist();

    // bist_en falls, then sof beats in cycles x + 1 and x + 2, of which only the second is accepted
    @(negedge bus.clk_core);
    bus.bist_en = 1'b0;
    model.bist_exit();
    if (place == 2) begin
      apply_cycle(0, '0, '0, 1);
      syncs_in_bist++;
    end
    @(negedge bus.clk_core);
    apply_cycle(1, 8'h80, SOF_SAMPLES, 0);
    @(negedge bus.clk_core);
    apply_cycle(1, 8'h80, SOF_SAMPLES, 0);
    frame_position = 1;
    stream_frames(2);
    drain();
    status_check();

    // BIST cleared TRIM_WRITTEN, so the commit after it did not flip and TRIM_HALF is the one from before
    apb_read(STATUS, value, 1);
    if (value[2] !== half_before)
      fail($sformatf("STATUS %08h after BIST, TRIM_HALF was %0d before it", value, half_before));
    else
      trim_half_kept[half_before]++;
  endtask

  // Core reset inside the BIST window. The chip's BIST controller is reset with the core, so
  // bist_en falls with core_rst_n. With last_access set, a BIST write reaches the SRAM at the
  // last clk_core edge before the reset.
  int resets_in_bist = 0;

  task reset_in_bist(input bit last_access);
    logic [8:0] addresses [8];
    drain();
    configure_random(1);
    arm_commit();
    stream_frames(5);
    drain();
    bist_enter();
    wait_cycles(2);
    for (int select = 0; select < 8; select++) begin
      addresses[select] = 9'(random_range(0, 511));
      bist_write(3'(select), addresses[select], random32());
    end
    if (last_access) begin
      bist_write(3'd2, 9'h0F0, random32());
      @(posedge bus.clk_core);
      @(posedge bus.clk_core);
    end else begin
      wait_cycles(4);
    end
    while (!(clear_of_edges($realtime) && clear_of_edges($realtime + 80.0)))
      #0.25;
    release_cycle = edges_before($realtime + 80.0);
    bus.core_rst_n = 1'b0;
    bus.bist_en = 1'b0;
    bist_drive('0, 0, 0, 0, '0, '0, 0, 0, '0);
    model_core_reset_assert(release_cycle);
    model.bist_reset();
    resets_in_bist++;
    if (last_access)
      $display("core_rst_n falls at %0.3f ns in cycle %0d, after the edge at which a BIST write reached buffer lane 2",
               $realtime, bus.cycle);
    #80.0;
    bus.core_rst_n = 1'b1;
    model.core_in_reset = 0;
    repeat (2) @(posedge bus.pclk);
    status_check();

    // after the reset: a normal start, and the words BIST wrote before it are kept
    configure_random(2);
    arm_commit();
    stream_frames(3);
    drain();
    status_check();
    bist_enter();
    wait_cycles(2);
    for (int select = 0; select < 8; select++) begin
      bist_read(3'(select), 0, addresses[select]);
      bist_read(3'(select), 1, addresses[select]);
    end
    wait_cycles(4);
    bist_exit();
    wait_cycles(4);
    stream_frames(2);
    drain();
    status_check();
  endtask

  // Core reset while bist_en stays high. The reset closes the window and a new one opens as the
  // core leaves reset, so a sof beat in every cycle stays ignored. The BIST bus is quiet for four
  // cycles before the reset, so that no access reaches an SRAM at the edge before BIST_EN falls.
  int resets_with_bist_held = 0;
  int sofs_ignored_in_held_bist = 0;
  int reads_after_held_reset = 0;

  task reset_with_bist_held();
    logic [8:0] addresses [8];
    logic [31:0] value;
    int reads_before;
    drain();
    configure_random(3);
    write_trims(2);
    arm_commit();
    stream_frames(3);
    drain();
    bist_enter();
    wait_cycles(2);
    for (int select = 0; select < 8; select++) begin
      addresses[select] = 9'(random_range(0, 511));
      bist_write(3'(select), addresses[select], random32());
    end
    wait_cycles(4);

    fork
      pulse_reset(1, 0);
      repeat (30) begin
        @(negedge bus.clk_core);
        apply_cycle(1, 8'h80, random_samples(), 0);
        sofs_ignored_in_held_bist++;
      end

      // the new window opens in the first cycle whose beat the core would take, so of three
      // writes from that cycle on only the third lands
      begin
        @(negedge bus.core_rst_n);
        model.bist_start_cycle = release_cycle + 2;
        do
          @(negedge bus.clk_core);
        while (bus.cycle < release_cycle + 1);
        for (int select = 0; select < 3; select++)
          bist_write(3'(select), addresses[select], random32());
      end
    join
    resets_with_bist_held++;

    apb_read(STATUS, value, 0);
    if (value !== 32'h10)
      fail($sformatf("STATUS %08h after a core reset with bist_en held high, expected 00000010", value));
    apb_check(CTRL);

    // words written before the reset read back on both ports
    reads_before = bist_reads_checked;
    for (int select = 0; select < 8; select++) begin
      bist_read(3'(select), 0, addresses[select]);
      bist_read(3'(select), 1, addresses[select]);
    end
    wait_cycles(6);
    reads_after_held_reset += bist_reads_checked - reads_before;
    if (bist_reads_checked - reads_before != 16)
      fail($sformatf("%0d of 16 BIST reads checked after a core reset with bist_en held high",
                     bist_reads_checked - reads_before));

    bist_exit();
    wait_cycles(4);
    configure_random(0);
    arm_commit();
    stream_frames(3);
    drain();
    status_check();
  endtask

  task test_malformed();
    configure_random(0);
    arm_commit();
    idle(20);

    // input before the first sof is ignored
    frame_position = 40;
    stream_cycles(30);
    drain();

    // complete, missing, repeated and out-of-order frames
    order_mode = 0;
    stream_frames(2);
    drop_index = 77;
    stream_frames(1);
    stream_frames(1);
    order_mode = 1;
    stream_frames(1);
    repeat_index = 30;
    stream_frames(1);
    stream_frames(4);

    // sof in odd places
    restart_cycles.push_back(bus.cycle + 50);
    stream_frames(1);
    restart_cycles.push_back(bus.cycle + 1);
    restart_cycles.push_back(bus.cycle + 2);
    stream_frames(1);
    stream_frames(4);
    drain();
    status_check();

    // a repeated beat that completes a frame after its last beat
    order_mode = 0;
    stream_cycles(64);
    beat({1'b0, 7'd5}, random_samples());
    stream_cycles(64);
    stream_frames(4);

    // mid-frame restart after a core reset
    stream_cycles(50);
    fork
      stream_cycles(120);
      begin
        repeat (20) @(negedge bus.clk_core);
        pulse_reset(1, 0);
      end
    join
    configure_random(1);
    arm_commit();
    stream_frames(5);
    stream_cycles(30);
    drain();
    status_check();
  endtask

  task test_bursts();
    junk_when_idle = 1;
    configure_random(0);
    arm_commit();
    idle(20);
    order_mode = 0;

    // bursts that start with a sof beat after gaps of 8 to 100 cycles
    for (int burst = 0; burst < 12; burst++) begin
      idle(random_range(8, 100));
      stream_frames(1);
    end

    // bursts inside frames, with a frame_sync during a gap
    apb_write(beam_reg(7, SLOPE), random32());
    apb_write(beam_reg(0, DELAY), 32'h2);
    apb_write(CTRL, 32'h2);
    for (int burst = 0; burst < 16; burst++) begin
      stream_cycles(random_range(1, 60));
      if (burst == 5) begin
        sync_cycles.push_back(bus.cycle + 10);
      end
      idle(random_range(8, 100));
    end
    while (frame_position != 0)
      stream_cycle();
    drain();
    status_check();

    // long run with drift and no APB writes
    stream_gap_percent = 20;
    stream_frames(16);
    stream_gap_percent = 0;
    drain();
    status_check();
  endtask

  // vector script from the reference model
  logic [127:0] stimulus [0:65535];
  logic [127:0] expectation [0:65535];
  int vector_index = 0;
  int vector_errors = 0;

  task test_vectors();
    int expected_count = 0;
    for (int index = 0; index < 65536; index++) begin
      stimulus[index] = {8'hEE, 120'd0};
      expectation[index] = {8'hEE, 120'd0};
    end
    $readmemh("tests/cases/vectors_stim.mem", stimulus);
    $readmemh("tests/cases/vectors_expect.mem", expectation);
    while (expected_count < 65536 && expectation[expected_count][127:120] == 8'h01)
      expected_count++;
    if (stimulus[0][127:120] == 8'hEE || expectation[expected_count][127:120] != 8'h00) begin
      fail("vector files missing or malformed");
      return;
    end
    junk_when_idle = 0;
    for (int index = 0; index < 65536; index++) begin
      logic [127:0] record = stimulus[index];
      case (record[127:120])
        8'h00: break;
        8'h01: begin
          apb_result_t result;
          quiet_inputs();
          apb_transfer(1, record[75:64], record[31:0], result);
          if (result.error || result.aborted)
            fail($sformatf("vector APB write to %03h failed", record[75:64]));
          else
            model.apb_write(record[75:64], record[31:0]);
          idle(20);
        end
        8'h02: beat(record[103:96], record[95:0]);
        8'h03: idle(int'(record[31:0]));
        8'h04: begin
          @(negedge bus.clk_core);
          apply_cycle(0, '0, '0, 1);
        end
        default: begin
          fail($sformatf("unknown stimulus record %032h at line %0d", record, index));
          break;
        end
      endcase
    end
    drain();
    idle(20);
    if (vector_index != expected_count)
      fail($sformatf("%0d output beats, expected vectors hold %0d", vector_index, expected_count));
    $display("vectors: %0d output beats compared, %0d mismatches", vector_index, vector_errors);
  endtask

  // random mix of traffic, configuration, commits, BIST and resets
  task test_random();
    configure_random(random_range(0, 3));
    write_trims(8);
    arm_commit();
    idle(20);
    for (int step = 0; step < 100; step++) begin
      order_mode = random_range(0, 2);
      stream_gap_percent = random_range(0, 3) == 0 ? random_range(1, 30) : 0;
      case (random_range(0, 11))
        0, 1, 2: stream_frames(random_range(1, 3));
        3: fork
          stream_frames(2);
          begin
            after_sof();
            apb_write(beam_reg(random_range(0, 7), random_range(0, 3)), random32());
            apb_write(trim_reg(random_range(0, 3), random_range(0, 7), random_range(0, 15)), random32());
            arm_commit();
          end
        join
        4: begin
          apb_write(BEAM_ENABLE, random32());
          apb_write(CTRL, 32'h2);
          sync_cycles.push_back(bus.cycle + random_range(5, 200));
          stream_frames(2);
        end
        5: begin
          drop_index = random_range(1, 126);
          stream_frames(1);
        end
        6: begin
          stream_cycles(random_range(1, 127));
          idle(random_range(8, 60));
        end
        7: begin
          drain();
          status_check();
        end
        8: begin
          if (random_range(0, 2) == 0) begin
            fork
              stream_cycles(200);
              begin
                repeat (random_range(10, 100)) @(negedge bus.clk_core);
                pulse_reset(1, 1'(random_range(0, 1)), 80.0, 1);
              end
            join
            configure_random(random_range(0, 3));
            arm_commit();
          end else begin
            pulse_reset(0, 1);
          end
        end
        9: begin
          drain();
          bist_session(1'(random_range(0, 1)));
        end
        10: write_trims(random_range(1, 6));
        default: begin
          apb_write(beam_reg(random_range(0, 7), OFFSET), random32());
          apb_write(beam_reg(random_range(0, 7), DELAY), random32());
          arm_commit();
          stream_frames(1);
        end
      endcase
    end
    stream_gap_percent = 0;
    stream_frames(1);
    drain();
    check_registers(1);
  endtask

  task check_vector_output();
    if (test_name == "vectors" && monitor_on && bus.m_axis_tvalid === 1'b1) begin
      automatic logic [127:0] record = expectation[vector_index];
      if (record[127:120] != 8'h01) begin
        fail($sformatf("output beat %0d beyond the expected vectors", vector_index));
      end else if (record[103:96] !== bus.m_axis_tuser || record[95:0] !== bus.m_axis_tdata) begin
        fail($sformatf("vector beat %0d: tuser %02h data%s, expected tuser %02h data%s", vector_index, bus.m_axis_tuser,
                       lanes_text(bus.m_axis_tdata), record[103:96], lanes_text(record[95:0])));
        vector_errors++;
      end
      vector_index++;
    end
  endtask

  task run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 32'h1;
    start_up();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "delays": test_delays();
      "commits": test_commits();
      "apb": test_apb();
      "resets": test_resets();
      "bist": test_bist();
      "malformed": test_malformed();
      "bursts": test_bursts();
      "vectors": test_vectors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("test %s: %0d beats in, %0d beats out, %0d commits, %0d trim flips, %0d stall cycles, APB up to %0d pclk cycles",
             test_name, beats_in, beats_out, model.commits_taken, model.trim_flips, stall_cycles, apb_transfer_pclk_max);
    $display("lanes: %0d from the buffer, %0d delay 0, %0d invalid slot, %0d disabled, %0d trimmed, %0d samples saturated",
             model.lanes_from_buffer, model.lanes_from_bypass, model.lanes_invalid_slot, model.lanes_disabled,
             model.lanes_trimmed, model.lanes_saturated);
    if (beats_out == 0 && test_name != "vectors")
      fail("no output beats were checked");
    finish_run();
  endtask
endclass

module kestrel_dbf_tb;
  dbf_tb_ports ports ();
  DbfBench bench = new(ports);
  real period_ns = 8.33;

  // clocks; clk_core edges fall on multiples of 5 ps at 8.33 ns, so the 3.101 ns offset keeps pclk edges off them
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.33;
    bench.period_ns = period_ns;
    forever #(period_ns / 2.0) ports.clk_core = ~ports.clk_core;
  end

  initial begin
    #(bench.pclk_first_edge_ns);
    ports.pclk = 1'b1;
    forever #(bench.pclk_period_ns / 2.0) ports.pclk = ~ports.pclk;
  end

  // APB select and enable reach the design through module-level copies, 1 ns after each pclk edge.
  // In the sign-off's optimized build of a netlist (Verilator 5.046), gates driven by these two
  // inputs were never evaluated again after the class wrote them through the virtual interface
  // (run 05).
  logic apb_psel_pin = 1'b0;
  logic apb_penable_pin = 1'b0;
  always @(ports.pclk) begin
    #1;
    apb_psel_pin = ports.apb_psel;
    apb_penable_pin = ports.apb_penable;
  end

  kestrel_dbf dut (
    .clk_core(ports.clk_core),
    .core_rst_n(ports.core_rst_n),
    .pclk(ports.pclk),
    .presetn(ports.presetn),
    .frame_sync(ports.frame_sync),
    .s_axis_tvalid(ports.s_axis_tvalid),
    .s_axis_tdata(ports.s_axis_tdata),
    .s_axis_tuser(ports.s_axis_tuser),
    .m_axis_tvalid(ports.m_axis_tvalid),
    .m_axis_tdata(ports.m_axis_tdata),
    .m_axis_tuser(ports.m_axis_tuser),
    .apb_psel(apb_psel_pin),
    .apb_penable(apb_penable_pin),
    .apb_pwrite(ports.apb_pwrite),
    .apb_paddr(ports.apb_paddr),
    .apb_pwdata(ports.apb_pwdata),
    .apb_prdata(ports.apb_prdata),
    .apb_pready(ports.apb_pready),
    .apb_pslverr(ports.apb_pslverr),
    .bist_en(ports.bist_en),
    .bist_sel(ports.bist_sel),
    .bist_a_men(ports.bist_a_men),
    .bist_a_wen(ports.bist_a_wen),
    .bist_a_ren(ports.bist_a_ren),
    .bist_a_addr(ports.bist_a_addr),
    .bist_a_din(ports.bist_a_din),
    .bist_b_men(ports.bist_b_men),
    .bist_b_ren(ports.bist_b_ren),
    .bist_b_addr(ports.bist_b_addr),
    .bist_a_dout(ports.bist_a_dout),
    .bist_b_dout(ports.bist_b_dout),
    .scan_en(ports.scan_en),
    .test_mode(ports.test_mode),
    .scan_in(ports.scan_in),
    .scan_out(ports.scan_out)
  );

  always @(ports.cycle) begin
    bench.model.now = ports.cycle;
    if (bench.alternative != null)
      bench.alternative.now = ports.cycle;
  end

  // A build with every signal public (--public-flat-rw) gives the block a reset pin written through
  // the virtual interface only at the next time step, which was the next clock edge. Each reset edge
  // therefore wakes the simulation 1 ps later.
  always @(ports.core_rst_n or ports.presetn)
    #0.001;

  // strobes last one cycle unless a driver sets them again at the next falling edge
  always @(posedge ports.clk_core) begin
    ports.s_axis_tvalid <= 1'b0;
    ports.frame_sync <= 1'b0;
    ports.bist_a_men <= 1'b0;
    ports.bist_b_men <= 1'b0;
  end

  always @(negedge ports.clk_core) begin
    if (bench.monitor_on) begin
      bench.check_output();
      bench.check_bist_outputs();
      bench.check_vector_output();
    end
  end

  // APB front end held idle while presetn is low
  always @(negedge ports.pclk) begin
    if (bench.monitor_on && !ports.presetn && ports.apb_pready !== 1'b0)
      bench.fail("apb_pready high while presetn is low");
  end

  initial begin
    #1;
    #(bench.watchdog_ns);
    bench.fail($sformatf("watchdog expired after %0.0f ns", bench.watchdog_ns));
    bench.finish_run();
  end

  initial
    bench.run();

endmodule
