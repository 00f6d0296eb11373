`timescale 1ns/1ps

module negombo_mev_tb;

  // SIZES
  localparam int PORTS = 17;
  localparam int BANKS = 16;
  localparam int BINS = 512;
  localparam int CHAINS = 16;
  localparam longint WRAP = 64'd1 << 24;
  localparam longint FILL_STEP = 2048;
  localparam bit [16:0] AO_PORTS = 17'h001FF;
  localparam bit [16:0] SW_PORTS = 17'h1FE00;
  localparam bit [16:0] ALL_PORTS = 17'h1FFFF;
  localparam int READOUT_WORDS_ON = 8208;
  localparam int READOUT_WORDS_OFF = 4104;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.37;

  // REGISTER MAP
  localparam bit [6:0] ADDR_ID = 7'h00;
  localparam bit [6:0] ADDR_GATE_LENGTH = 7'h01;
  localparam bit [6:0] ADDR_PILEUP_WINDOW = 7'h02;
  localparam bit [6:0] ADDR_BIN_OFFSET = 7'h03;
  localparam bit [6:0] ADDR_BIN_WIDTH = 7'h04;
  localparam bit [6:0] ADDR_RUN_START = 7'h10;
  localparam bit [6:0] ADDR_RUN_STOP = 7'h11;
  localparam bit [6:0] ADDR_CLEAR = 7'h12;
  localparam bit [6:0] ADDR_READOUT = 7'h13;
  localparam bit [6:0] ADDR_MBIST = 7'h14;
  localparam bit [6:0] ADDR_SW_OFF = 7'h18;
  localparam bit [6:0] ADDR_SW_ON = 7'h19;
  localparam bit [6:0] ADDR_SW_REJOIN = 7'h1A;
  localparam bit [6:0] ADDR_ERROR_CLEAR = 7'h1F;
  localparam bit [6:0] ADDR_STATUS = 7'h20;
  localparam bit [6:0] ADDR_MBIST_RESULT = 7'h21;
  localparam bit [6:0] ADDR_MERGED_TIME = 7'h22;
  localparam bit [6:0] ADDR_EVENTS_ACCEPTED = 7'h24;
  localparam bit [31:0] ID_VALUE = 32'h4D45_5601;

  // STATUS FIELDS
  localparam bit [31:0] STATUS_RUN = 32'h1;
  localparam bit [31:0] STATUS_START_ARMED = 32'h2;
  localparam bit [31:0] STATUS_STOP_ARMED = 32'h4;
  localparam bit [31:0] STATUS_GATE_OPEN = 32'h8;
  localparam bit [31:0] STATUS_BANK_BUSY = 32'h10;
  localparam bit [31:0] STATUS_IDLE_MASK = 32'h1F;
  localparam bit [31:0] STATUS_OPERATION = 32'h60;
  localparam bit [31:0] STATUS_SW_STATE = 32'h700;
  localparam bit [31:0] STATUS_MBIST_DONE = 32'h1000;
  localparam bit [31:0] STATUS_MBIST_PASS = 32'h2000;
  localparam bit [31:0] STATUS_CLEAR_LATE = 32'h10000;
  localparam bit [31:0] STATUS_CMD_REFUSED = 32'h20000;
  localparam bit [31:0] STATUS_CONFIG_REFUSED = 32'h40000;
  localparam bit [31:0] STATUS_ERRORS = 32'h70000;
  localparam int STATE_OFF = 0;
  localparam int STATE_WAKING = 1;
  localparam int STATE_DRAIN = 2;
  localparam int STATE_ON = 3;
  localparam int STATE_LEAVING = 4;

  // COUNTER INDEX
  localparam int ACCEPTED = 0;
  localparam int PILEUP = 1;
  localparam int MULTIPLE = 2;
  localparam int EMPTY = 3;
  localparam int OUT_OF_RANGE = 4;
  localparam int DEADTIME = 5;

  // CLOCKS AND RESETS
  real core_period = 8.0;
  real ring_stretch = 0.0;          // extra low time, used once by the ring clock
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0 + ring_stretch);
      ring_stretch = 0.0;
    end
  end

  // DESIGN
  logic [31:0] hit_data [PORTS];
  logic [16:0] hit_valid = '0;
  wire [16:0] hit_ready;
  wire [31:0] ro_data;
  wire ro_valid;
  logic ro_ready = 1'b0;
  logic ring_sdi = 1'b0;
  logic ring_latch = 1'b0;
  wire ring_sdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  negombo_mev dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .muon_data(hit_data[0]),
    .muon_valid(hit_valid[0]),
    .muon_ready(hit_ready[0]),
    .det01_data(hit_data[1]),
    .det01_valid(hit_valid[1]),
    .det01_ready(hit_ready[1]),
    .det02_data(hit_data[2]),
    .det02_valid(hit_valid[2]),
    .det02_ready(hit_ready[2]),
    .det03_data(hit_data[3]),
    .det03_valid(hit_valid[3]),
    .det03_ready(hit_ready[3]),
    .det04_data(hit_data[4]),
    .det04_valid(hit_valid[4]),
    .det04_ready(hit_ready[4]),
    .det05_data(hit_data[5]),
    .det05_valid(hit_valid[5]),
    .det05_ready(hit_ready[5]),
    .det06_data(hit_data[6]),
    .det06_valid(hit_valid[6]),
    .det06_ready(hit_ready[6]),
    .det07_data(hit_data[7]),
    .det07_valid(hit_valid[7]),
    .det07_ready(hit_ready[7]),
    .det08_data(hit_data[8]),
    .det08_valid(hit_valid[8]),
    .det08_ready(hit_ready[8]),
    .det09_data(hit_data[9]),
    .det09_valid(hit_valid[9]),
    .det09_ready(hit_ready[9]),
    .det10_data(hit_data[10]),
    .det10_valid(hit_valid[10]),
    .det10_ready(hit_ready[10]),
    .det11_data(hit_data[11]),
    .det11_valid(hit_valid[11]),
    .det11_ready(hit_ready[11]),
    .det12_data(hit_data[12]),
    .det12_valid(hit_valid[12]),
    .det12_ready(hit_ready[12]),
    .det13_data(hit_data[13]),
    .det13_valid(hit_valid[13]),
    .det13_ready(hit_ready[13]),
    .det14_data(hit_data[14]),
    .det14_valid(hit_valid[14]),
    .det14_ready(hit_ready[14]),
    .det15_data(hit_data[15]),
    .det15_valid(hit_valid[15]),
    .det15_ready(hit_ready[15]),
    .det16_data(hit_data[16]),
    .det16_valid(hit_valid[16]),
    .det16_ready(hit_ready[16]),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_latch(ring_latch),
    .ring_sdo(ring_sdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VERDICT
  bit finished = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 400000;
  string phase = "start";           // last step that the test waited in, for the watchdog

  function automatic void fail(string why);
    if (!finished) begin
      $display("BENCH FAIL %s (at %0.1f ns)", why, $realtime);
      $display("front ends (port: words queued, head time, fence, valid, ready):");
      for (int p = 0; p < PORTS; p++)
        if (port_queue[p].size() > 0 || hit_valid[p])
          $display("  %0d: %0d %0d %0d %b %b", p, port_queue[p].size(),
                   port_queue[p].size() > 0 ? longint'(port_queue[p][0][63:32]) : -1, fence[p], hit_valid[p],
                   hit_ready[p]);
    end
    finished = 1'b1;
    $finish;
  endfunction

  // FRONT ENDS
  // A queue entry holds the word's unwrapped time in bits 63:32 and the hit word below. The array
  // has 32 queues because Verilator 5.046 mixes up the queues of an array whose size is not a
  // power of two when they are indexed by a variable.
  bit [63:0] port_queue [32][$];
  longint fence [PORTS];            // words at or after this time are held back
  bit [16:0] ports_on = '0;
  bit [16:0] ready_seen = '0;
  bit [16:0] expect_not_ready = '0; // ports whose ready must stay low
  bit checks_on = 1'b0;
  bit ramp_busy = 1'b0;
  longint taken_total = 0;
  longint latest_taken = 0;         // latest time of a word that a port has taken
  longint port_planned [PORTS];     // time of the last planned word of each port

  // merge rate window
  bit window_on = 1'b0;
  longint window_cycles = 0;
  longint window_taken = 0;
  longint window_short = 0;

  // readout sink
  bit ro_expected = 1'b0;
  int ro_ready_percent = 100;
  int ro_long_stall_per_mille = 0;
  int ro_stall_left = 0;
  bit ro_pending = 1'b0;
  logic [31:0] ro_data_held = '0;
  bit [31:0] ro_words [$];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      fence[p] = 0;
      port_planned[p] = 0;
      hit_data[p] = '0;
    end
  end

  always @(negedge core_clk) begin
    bit [16:0] moved;
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: no verdict after %0d core cycles, last step %s", cycle_limit, phase));

    // words taken at the last rising edge
    moved = hit_valid & ready_seen;
    for (int p = 0; p < PORTS; p++) begin
      if (moved[p]) begin
        if (longint'(port_queue[p][0][63:32]) > latest_taken)
          latest_taken = longint'(port_queue[p][0][63:32]);
        void'(port_queue[p].pop_front());
        taken_total++;
      end
    end

    if (checks_on && core_rst_n === 1'b0 && (hit_ready !== '0 || ro_valid !== 1'b0))
      fail($sformatf("ready %h or ro_valid %b is high during core reset", hit_ready, ro_valid));
    if (checks_on && (hit_ready & expect_not_ready) != '0)
      fail($sformatf("ports %h are ready while their domain is off", hit_ready & expect_not_ready));

    // next offers, holding a word that was not taken
    for (int p = 0; p < PORTS; p++) begin
      if (hit_valid[p] && !moved[p])
        continue;
      if (ports_on[p] && port_queue[p].size() > 0 && longint'(port_queue[p][0][63:32]) < fence[p]) begin
        hit_valid[p] = 1'b1;
        hit_data[p] = port_queue[p][0][31:0];
      end else begin
        hit_valid[p] = 1'b0;
        hit_data[p] = $urandom;
      end
    end
    ready_seen = hit_ready;

    if (window_on) begin
      window_cycles++;
      window_taken += $countones(moved);
      if (hit_valid != ALL_PORTS)
        window_short++;
    end

    // readout sink
    if (core_rst_n !== 1'b1)
      ro_pending = 1'b0;
    if (checks_on && ro_pending && (ro_valid !== 1'b1 || ro_data !== ro_data_held))
      fail("ro_valid fell or ro_data changed while a word waited for ro_ready");
    if (checks_on && ro_valid === 1'b1 && !ro_expected)
      fail("ro_valid is high with no readout requested");
    if (ro_stall_left > 0) begin
      ro_stall_left--;
      ro_ready = 1'b0;
    end else if (ro_long_stall_per_mille > 0 && $urandom_range(999) < ro_long_stall_per_mille) begin
      ro_stall_left = $urandom_range(120, 10);
      ro_ready = 1'b0;
    end else begin
      ro_ready = $urandom_range(99) < ro_ready_percent;
    end
    if (ro_valid === 1'b1 && ro_ready)
      ro_words.push_back(ro_data);
    ro_pending = ro_valid === 1'b1 && !ro_ready;
    ro_data_held = ro_data;
  end

  // SWITCHED CLOCK
  // The bench expects ports 9 to 16 not ready exactly while it knows the SW state to be OFF, and
  // that state also stops the SW clock. Banks 9 to 16 must then take no clock edge, so in such a
  // cycle at most eight of the sixteen bank models may count one. The check starts once the core
  // reset has ended and test_mode has been low for two cycles, since test_mode opens the SW clock.
  localparam int SW_CLOCK_SETTLE = 2;
  longint unsigned bank_edges_seen [32];
  int core_reset_ended = 0;         // cycles since the core reset ended
  int test_mode_low = 0;            // cycles since test_mode was last high
  longint sw_still_cycles = 0;      // cycles judged by this check

  always @(negedge core_clk) begin
    int clocked;
    clocked = 0;
    for (int i = 0; i < 32; i++) begin
      if (mev_bank_hook::clock_edges[i] != bank_edges_seen[i])
        clocked++;
      bank_edges_seen[i] = mev_bank_hook::clock_edges[i];
    end
    core_reset_ended = core_rst_n !== 1'b1 ? 0 : core_reset_ended + 1;
    test_mode_low = test_mode !== 1'b0 ? 0 : test_mode_low + 1;
    if (checks_on && expect_not_ready == SW_PORTS && core_reset_ended > 2 + SW_CLOCK_SETTLE &&
        test_mode_low > SW_CLOCK_SETTLE) begin
      sw_still_cycles++;
      if (mev_bank_hook::banks != BANKS)
        fail($sformatf("bench: %0d bank models, expected %0d", mev_bank_hook::banks, BANKS));
      if (clocked > 8)
        fail($sformatf("%0d banks took a clock edge in one cycle while the SW state is OFF, so the SW clock runs",
                       clocked));
    end
  end

  // REGISTER RING
  bit [39:0] ring_frames [$];
  bit [39:0] ring_returns [$];
  bit [39:0] ring_current = '0;
  bit [39:0] ring_shifted = '0;
  int ring_position = -1;           // bit being shifted, -1 idle, -2 latch next
  realtime ring_frame_start = 0;
  realtime ring_last_latch = 0;

  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      ring_position = -1;
      ring_frames.delete();
      ring_sdi = $urandom;
      ring_latch = 1'b0;
    end else begin
      if (ring_position == -1 && ring_frames.size() > 0) begin
        ring_current = ring_frames.pop_front();
        ring_position = 39;
        ring_frame_start = $realtime;
      end
      if (ring_position >= 0) begin
        ring_shifted[ring_position] = ring_sdo;
        ring_sdi = ring_current[ring_position];
        ring_latch = 1'b0;
        ring_position--;
        if (ring_position < 0)
          ring_position = -2;
      end else if (ring_position == -2) begin
        ring_sdi = $urandom;
        ring_latch = 1'b1;
        ring_returns.push_back(ring_shifted);
        ring_position = -1;
      end else begin
        ring_sdi = $urandom;
        ring_latch = 1'b0;
      end
    end
  end

  realtime ring_last_rise = 0;

  always @(posedge ring_clk) begin
    ring_last_rise = $realtime;
    if (ring_latch)
      ring_last_latch = $realtime;
  end

  // RING SECTION MODEL
  // The bench follows the section bit by bit and checks ring_sdo at every falling edge. Read data
  // is known only where the register map fixes it, and nothing is known before the first reset.
  bit section_tracked = 1'b0;
  bit [39:0] section_model = '0;
  bit [39:0] section_known = '0;   // bits of section_model that the bench can predict
  bit [6:0] last_read_address = '0;
  bit [31:0] last_read_data = '0;
  bit last_read_known = 1'b1;
  int ring_release_edges = 0;

  function automatic bit readable(bit [6:0] address);
    return address <= 7'h04 || address == 7'h20 || address == 7'h21 || address == 7'h22 ||
           (address >= 7'h24 && address <= 7'h29);
  endfunction

  function automatic void section_reset();
    section_tracked = 1'b1;
    section_model = '0;
    section_known = '1;
    last_read_address = '0;
    last_read_data = '0;
    last_read_known = 1'b1;
    ring_release_edges = 0;
  endfunction

  always @(negedge ring_rst_n)
    section_reset();

  // The section is held through the first two rising edges after ring_rst_n rises and shifts
  // from the third. In test mode the synchronizer follows the pin.
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      section_reset();
    end else if (ring_release_edges < 2 && test_mode !== 1'b1) begin
      ring_release_edges++;
    end else if (!ring_latch) begin
      section_model = {section_model[38:0], ring_sdi};
      section_known = {section_known[38:0], 1'b1};
    end else if (!section_known[39]) begin
      section_known = '0;
      last_read_known = 1'b0;
    end else if (!section_model[39]) begin
      bit [6:0] address;
      address = section_model[38:32];
      section_model = {1'b0, last_read_address, last_read_data};
      section_known = {8'hFF, {32{last_read_known}}};
      last_read_address = address;
      last_read_data = address == ADDR_ID ? ID_VALUE : 32'h0;
      last_read_known = address == ADDR_ID || !readable(address);
    end
  end

  always @(negedge ring_clk)
    if (section_tracked && section_known[39] && ring_sdo !== section_model[39])
      fail($sformatf("ring_sdo is %b where the section holds %b (model %010h, known %010h)", ring_sdo,
                     section_model[39], section_model, section_known));

  // REFERENCE MODEL
  longint model_gate_length;
  longint model_pileup;
  longint model_offset;
  longint model_width;
  bit model_run;
  bit model_start_armed;
  bit model_stop_armed;
  longint model_start;
  longint model_stop;
  bit model_gate;
  bit model_gate_pileup;
  longint model_gate_time;
  int model_positrons;
  int model_detector;
  longint model_positron_time;
  bit model_have_last;
  longint model_last_muon;
  int unsigned model_hist [BANKS + 1][BINS];
  int unsigned model_counts [6];
  bit sw_present = 1'b0;            // banks 9 to 16 take part in readout
  bit model_on = 1'b1;              // off where a test judges the outcome itself

  // STREAM PLAN
  // Words are collected with a sort key (time, port, marker, dropped, sequence) and then handed to
  // the front-end queues in merged order, which is also the order in which the model sees them.
  longint unsigned plan [$];
  int plan_sequence = 0;

  // RANDOM TRAFFIC
  longint traffic_time = 0;
  int traffic_last_port = 0;
  longint traffic_port_time [PORTS];

  // HELPERS FOR DIRECTED TESTS
  int unsigned hand [6] = '{default: 0}; // counter totals that a directed test expects by construction

  // CASES FROM THE REFERENCE MODEL
  string case_names [$] = '{"basic", "clear_late", "r1_same_bin", "r2_clear_edges", "r5_pileup", "r7_coincidence",
                            "r8_bins", "review5_gate_at_stop", "run_edges", "run_wrap", "sw_long_off", "sw_off_on",
                            "high_counts", "first_word_start", "first_word_start_edge"};
  bit [63:0] case_stim [0:65535];
  bit [31:0] case_expect [0:262143];

  // BANK OPERATIONS AGAINST CLOSING EVENTS
  localparam int OFFSET_FIRST = -24;
  localparam int OFFSET_LAST = 4;
  localparam int START_OFFSET_FIRST = -15;
  localparam int START_OFFSET_LAST = -7;

  // GATES, PILE-UP AND COINCIDENCES
  longint scenario_time;

  // TESTBENCH METHODS
  class Bench;

    // A failure ends the simulation at the end of its time step, so the test may still get here.
    task pass();
      if (finished)
        return;
      if (sw_still_cycles == 0)
        fail("bench: no cycle with the SW state OFF was judged for a still SW clock");
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      finished = 1'b1;
      $finish;
    endtask

    task wait_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    function void fence_ports(bit [16:0] mask, longint time_limit);
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          fence[p] = time_limit;
    endfunction

    function bit released_left(bit [16:0] mask);
      for (int p = 0; p < PORTS; p++)
        if (mask[p] && port_queue[p].size() > 0 && longint'(port_queue[p][0][63:32]) < fence[p])
          return 1'b1;
      return 1'b0;
    endfunction

    // Waits until the block has taken every released word of the ports in mask.
    task wait_taken(bit [16:0] mask, int limit, string what);
      int count = 0;
      phase = what;
      while (released_left(mask)) begin
        @(negedge core_clk);
        count++;
        if (count > limit)
          fail($sformatf("%s: released hit words not taken within %0d cycles", what, limit));
      end
    endtask

    // Raises the fence of the ports in mask step by step, to pace the merged stream.
    task ramp_fence(bit [16:0] mask, longint from_time, longint to_time, longint step);
      longint edge_time = from_time;
      while (edge_time < to_time) begin
        edge_time += step;
        if (edge_time > to_time)
          edge_time = to_time;
        fence_ports(mask, edge_time);
        @(negedge core_clk);
      end
    endtask

    task start_ramp(bit [16:0] mask, longint from_time, longint to_time, longint step);
      ramp_busy = 1'b1;
      fork
        begin
          ramp_fence(mask, from_time, to_time, step);
          ramp_busy = 1'b0;
        end
      join_none
    endtask

    task finish_ramp();
      while (ramp_busy)
        @(negedge core_clk);
    endtask

    function bit [39:0] read_frame(bit [6:0] address);
      return {1'b0, address, 32'h0};
    endfunction

    function bit [39:0] write_frame(bit [6:0] address, bit [31:0] data);
      return {1'b1, address, data};
    endfunction

    // Runs frames back to back and returns what each one shifted out.
    task ring_run(input bit [39:0] frames [$], output bit [39:0] returned [$]);
      ring_returns.delete();
      foreach (frames[i])
        ring_frames.push_back(frames[i]);
      while (ring_returns.size() < frames.size())
        @(posedge ring_clk);
      returned = ring_returns;
      ring_returns.delete();
    endtask

    task ring_write(bit [6:0] address, bit [31:0] data);
      bit [39:0] frames [$];
      bit [39:0] returned [$];
      frames.push_back(write_frame(address, data));
      ring_run(frames, returned);
    endtask

    // A read returns in the shift-out of the second frame after it, once the next read has latched.
    task ring_read_many(input bit [6:0] addresses [$], output bit [31:0] values [$]);
      bit [39:0] frames [$];
      bit [39:0] returned [$];
      foreach (addresses[i])
        frames.push_back(read_frame(addresses[i]));
      frames.push_back(read_frame(ADDR_ID));
      frames.push_back(read_frame(ADDR_ID));
      ring_run(frames, returned);
      values.delete();
      foreach (addresses[i]) begin
        if (returned[i + 2][39] !== 1'b0 || returned[i + 2][38:32] !== addresses[i])
          fail($sformatf("ring read of 0x%02h returned frame %010h", addresses[i], returned[i + 2]));
        values.push_back(returned[i + 2][31:0]);
      end
    endtask

    task ring_read(input bit [6:0] address, output bit [31:0] value);
      bit [6:0] addresses [$];
      bit [31:0] values [$];
      addresses.push_back(address);
      ring_read_many(addresses, values);
      value = values[0];
    endtask

    task expect_register(bit [6:0] address, bit [31:0] value, string what);
      bit [31:0] got;
      ring_read(address, got);
      if (got !== value)
        fail($sformatf("%s: register 0x%02h reads %h, expected %h", what, address, got, value));
    endtask

    // Polls STATUS until the masked bits equal value. Each poll costs one frame.
    task poll_status(input bit [31:0] mask, input bit [31:0] value, input int max_frames, input string what,
                               output bit [31:0] status);
      bit [39:0] frames [$];
      bit [39:0] returned [$];
      phase = what;
      frames.push_back(read_frame(ADDR_STATUS));
      frames.push_back(read_frame(ADDR_STATUS));
      ring_run(frames, returned);
      frames.delete();
      frames.push_back(read_frame(ADDR_STATUS));
      for (int i = 0; i < max_frames; i++) begin
        ring_run(frames, returned);
        if (returned[0][39:32] !== {1'b0, ADDR_STATUS})
          fail($sformatf("%s: STATUS poll returned frame %010h", what, returned[0]));
        status = returned[0][31:0];
        if ((status & mask) == value)
          return;
      end
      fail($sformatf("%s: STATUS %h never showed %h under mask %h", what, status, value, mask));
    endtask

    task wait_idle(string what);
      bit [31:0] status;
      poll_status(STATUS_IDLE_MASK, 0, 60, what, status);
    endtask

    function void model_reset_core();
      model_gate_length = 80000;
      model_pileup = 80000;
      model_offset = 0;
      model_width = 156;
      model_run = 1'b0;
      model_start_armed = 1'b0;
      model_stop_armed = 1'b0;
      model_gate = 1'b0;
      model_have_last = 1'b0;
      foreach (model_counts[i])
        model_counts[i] = 0;
    endfunction

    function void model_zero_banks(int first, int last);
      for (int b = first; b <= last; b++)
        for (int k = 0; k < BINS; k++)
          model_hist[b][k] = 0;
    endfunction

    function void model_clear();
      foreach (model_counts[i])
        model_counts[i] = 0;
      model_zero_banks(1, sw_present ? 16 : 8);
    endfunction

    function longint model_window();
      return model_pileup < model_gate_length ? model_pileup : model_gate_length;
    endfunction

    function void model_close();
      longint difference;
      if (model_gate_pileup)
        model_counts[PILEUP]++;
      else if (model_positrons > 1)
        model_counts[MULTIPLE]++;
      else if (model_positrons == 0)
        model_counts[EMPTY]++;
      else begin
        difference = model_positron_time - model_gate_time - model_offset;
        if (difference < 0 || difference >= BINS * model_width)
          model_counts[OUT_OF_RANGE]++;
        else begin
          model_counts[ACCEPTED]++;
          model_hist[model_detector][difference / model_width]++;
        end
      end
      model_gate = 1'b0;
    endfunction

    function void model_word(longint word_time, int port, bit marker);
      longint window = model_window();
      if (model_start_armed && word_time >= model_start) begin
        model_run = 1'b1;
        model_start_armed = 1'b0;
      end
      if (model_stop_armed && word_time >= model_stop) begin
        model_run = 1'b0;
        model_stop_armed = 1'b0;
      end
      if (model_gate && word_time >= model_gate_time + model_gate_length)
        model_close();
      if (model_have_last && word_time >= model_last_muon + window)
        model_have_last = 1'b0;
      if (marker)
        return;
      if (port == 0) begin
        if (model_gate) begin
          if (word_time - model_gate_time < window)
            model_gate_pileup = 1'b1;
          else
            model_counts[DEADTIME]++;
        end else if (model_run) begin
          model_gate = 1'b1;
          model_gate_time = word_time;
          model_positrons = 0;
          model_gate_pileup = model_have_last;
        end
        model_have_last = 1'b1;
        model_last_muon = word_time;
      end else if (model_gate) begin
        model_positrons++;
        model_detector = port;
        model_positron_time = word_time;
      end
    endfunction

    function void model_arm_start(longint start_time);
      model_start_armed = 1'b1;
      model_start = start_time;
    endfunction

    function void model_arm_stop(longint stop_time);
      model_stop_armed = 1'b1;
      model_stop = stop_time;
    endfunction

    function int unsigned model_count(int which);
      return model_counts[which];
    endfunction

    function void plan_word(int port, longint word_time, bit marker, bit dropped = 1'b0);
      bit [31:0] time_bits = word_time[31:0];
      bit [4:0] port_bits = port[4:0];
      bit [24:0] sequence_bits = plan_sequence[24:0];
      if (word_time < 0 || word_time >= (64'd1 << 32))
        fail($sformatf("bench: planned time %0d out of range", word_time));
      plan.push_back({time_bits, port_bits, marker, dropped, sequence_bits});
      plan_sequence++;
    endfunction

    function void plan_hit(int port, longint word_time);
      plan_word(port, word_time, 1'b0);
    endfunction

    function void plan_markers(bit [16:0] mask, longint word_time, bit [16:0] dropped = '0);
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          plan_word(p, word_time, 1'b1, dropped[p]);
    endfunction

    // Markers on every port of mask from from_time to to_time, never more than step apart.
    function void plan_fill(bit [16:0] mask, longint from_time, longint to_time, bit [16:0] dropped = '0,
                                      longint step = FILL_STEP);
      for (longint t = from_time; t < to_time; t += step)
        plan_markers(mask, t, dropped);
      plan_markers(mask, to_time, dropped);
    endfunction

    function void commit_plan();
      plan.sort();
      foreach (plan[i]) begin
        longint word_time = longint'(plan[i][63:32]);
        int port = int'(plan[i][31:27]);
        bit marker = plan[i][26];
        bit dropped = plan[i][25];
        bit [6:0] attributes = 7'($urandom);
        bit [31:0] word = {marker, attributes, word_time[23:0]};
        if (word_time < port_planned[port])
          fail($sformatf("bench: port %0d planned out of order at %0d", port, word_time));
        port_planned[port] = word_time;
        port_queue[port].push_back({word_time[31:0], word});
        if (!dropped && model_on)
          model_word(word_time, port, marker);
      end
      plan.delete();
    endfunction

    function void traffic_begin(longint start_time);
      traffic_time = start_time;
      traffic_last_port = 0;
      for (int p = 0; p < PORTS; p++)
        traffic_port_time[p] = start_time;
    endfunction

    // One word a step, on a random port of mask. Muon hits come with muon_percent of the muon
    // port's words and positron hits with positron_per_mille of a detector's words; the rest are
    // markers. A tie in time goes to a higher port, as the merge orders ties.
    function void plan_traffic(int words, bit [16:0] mask, int muon_percent, int positron_per_mille,
                                         int max_step, bit [16:0] quiet = '0);
      int members [$];
      for (int p = 0; p < PORTS; p++)
        if (mask[p])
          members.push_back(p);
      for (int i = 0; i < words; i++) begin
        int step = $urandom_range(7) == 0 ? 0 : $urandom_range(max_step, 1);
        int port = -1;
        bit hit;
        for (int p = 0; p < PORTS; p++)
          if (mask[p] && traffic_port_time[p] + 3000 < traffic_time + step && port < 0)
            port = p;
        if (port < 0)
          port = members[$urandom_range(members.size() - 1)];
        if (step == 0 && port < traffic_last_port)
          step = 1;
        traffic_time += step;
        if (port == 0)
          hit = $urandom_range(99) < muon_percent;
        else
          hit = !quiet[port] && $urandom_range(999) < positron_per_mille;
        plan_word(port, traffic_time, !hit);
        traffic_port_time[port] = traffic_time;
        traffic_last_port = port;
      end
    endfunction

    // SETTINGS AND COMMANDS
    task write_settings(longint gate, longint pileup, longint offset, longint width);
      ring_write(ADDR_GATE_LENGTH, 32'(gate));
      ring_write(ADDR_PILEUP_WINDOW, 32'(pileup));
      ring_write(ADDR_BIN_OFFSET, 32'(offset));
      ring_write(ADDR_BIN_WIDTH, 32'(width));
      model_gate_length = gate & 64'h7F_FFFF;
      model_pileup = pileup & 64'h7F_FFFF;
      model_offset = offset & 64'h7F_FFFF;
      model_width = width & 64'h3FFF;
      if (model_width == 0)
        model_width = 1;
    endtask

    // Two latches lie at least 40 ring cycles apart, so a write has reached the core one frame
    // time after its latch. Words at or after an armed time are released only then.
    task settle_ring();
      #(41.0 * RING_PERIOD);
    endtask

    task arm_run(longint start_time, longint stop_time);
      ring_write(ADDR_RUN_START, 32'(start_time % WRAP));
      ring_write(ADDR_RUN_STOP, 32'(stop_time % WRAP));
      model_arm_start(start_time);
      model_arm_stop(stop_time);
      settle_ring();
    endtask

    task clear_banks(string what);
      ring_write(ADDR_CLEAR, 0);
      model_clear();
      wait_idle(what);
    endtask

    task switch_on(longint rejoin_time, string what);
      bit [31:0] status;
      ring_write(ADDR_SW_ON, 0);
      expect_not_ready = '0;
      model_zero_banks(9, 16);
      poll_status(STATUS_SW_STATE, STATE_DRAIN << 8, 40, {what, ": waiting for DRAIN"}, status);
      ring_write(ADDR_SW_REJOIN, 32'(rejoin_time % WRAP));
      poll_status(STATUS_SW_STATE, STATE_ON << 8, 40, {what, ": waiting for ON"}, status);
      sw_present = 1'b1;
    endtask

    // SW words at or after the leave time are held until STATUS shows LEAVING, then released up to
    // fence_after. The plan must hold such a word on every SW port, so that the block can finish.
    task switch_off(longint leave_time, longint fence_after, string what);
      bit [31:0] status;
      ring_write(ADDR_SW_OFF, 32'(leave_time % WRAP));
      poll_status(STATUS_SW_STATE, STATE_LEAVING << 8, 40, {what, ": waiting for LEAVING"}, status);
      fence_ports(ALL_PORTS, fence_after);
      poll_status(STATUS_SW_STATE, STATE_OFF << 8, 40, {what, ": waiting for OFF"}, status);
      sw_present = 1'b0;
      expect_not_ready = SW_PORTS;
    endtask

    task check_errors(bit [31:0] expected, string what);
      bit [31:0] status;
      ring_read(ADDR_STATUS, status);
      if ((status & STATUS_ERRORS) != expected)
        fail($sformatf("%s: STATUS %h, error bits expected %h", what, status, expected));
    endtask

    task check_counters(string what);
      bit [6:0] addresses [$];
      bit [31:0] values [$];
      string names [6] = '{"EVENTS_ACCEPTED", "EVENTS_PILEUP", "EVENTS_MULTIPLE", "EVENTS_EMPTY",
                           "EVENTS_OUT_OF_RANGE", "DEADTIME_MUONS"};
      for (int i = 0; i < 6; i++)
        addresses.push_back(ADDR_EVENTS_ACCEPTED + 7'(i));
      ring_read_many(addresses, values);
      for (int i = 0; i < 6; i++)
        if (values[i] !== model_counts[i]) begin
          $display("%s: counters %p, expected %p", what, values, model_counts);
          fail($sformatf("%s: %s reads %0d, expected %0d", what, names[i], values[i], model_counts[i]));
          return;
        end
    endtask

    // READOUT
    function void open_readout();
      ro_words.delete();
      ro_expected = 1'b1;
    endfunction

    // Collects a readout that open_readout prepared and a READOUT write requested.
    task collect_readout(int words, string what);
      int limit = words * (ro_ready_percent < 100 || ro_long_stall_per_mille > 0 ? 12 : 2) + 4000;
      int count = 0;
      phase = what;
      while (ro_words.size() < words) begin
        @(negedge core_clk);
        count++;
        if (count > limit)
          fail($sformatf("%s: readout gave %0d of %0d words within %0d cycles", what, ro_words.size(), words, limit));
      end
      wait_cycles(40);
      ro_expected = 1'b0;
      if (ro_words.size() != words)
        fail($sformatf("%s: readout gave %0d words, expected %0d", what, ro_words.size(), words));
    endtask

    task compare_readout(bit [31:0] expected [$], string what, bit request = 1'b1);
      int wrong = 0;
      if (request) begin
        open_readout();
        ring_write(ADDR_READOUT, 0);
      end
      collect_readout(expected.size(), what);
      foreach (expected[i]) begin
        if (ro_words[i] !== expected[i]) begin
          if (wrong < 6)
            $display("%s: readout word %0d (bank %0d bin %0d) is %h, expected %h", what, i, i / 513 + 1,
                     i % 513 - 1, ro_words[i], expected[i]);
          wrong++;
        end
      end
      if (wrong > 0)
        fail($sformatf("%s: readout mismatch in %0d words", what, wrong));
    endtask

    // The readout of every present bank that the model predicts. Its banks are zero afterwards.
    function void model_readout(output bit [31:0] expected [$]);
      int last = sw_present ? 16 : 8;
      expected.delete();
      for (int b = 1; b <= last; b++) begin
        expected.push_back(32'h8000_0000 | 32'(b));
        for (int k = 0; k < BINS; k++)
          expected.push_back(model_hist[b][k]);
      end
      model_zero_banks(1, last);
    endfunction

    task check_readout(string what, bit request = 1'b1);
      bit [31:0] expected [$];
      model_readout(expected);
      if (expected.size() != (sw_present ? READOUT_WORDS_ON : READOUT_WORDS_OFF))
        fail($sformatf("bench: %s expects %0d readout words", what, expected.size()));
      compare_readout(expected, what, request);
    endtask

    // START-UP AND RESETS
    // Resets are asserted and released a quarter period after a rising edge, away from every sampling point.
    task reset_both(int core_cycles = 4, int ring_cycles = 4);
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      checks_on = 1'b1;
      ro_expected = 1'b0;
      model_reset_core();
      sw_present = 1'b0;
      expect_not_ready = SW_PORTS;
      fork
        begin
          #(RING_PERIOD * ring_cycles);
          ring_rst_n = 1'b1;
        end
        begin
          #(core_period * core_cycles);
          @(posedge core_clk);
          #(core_period / 4.0);
          core_rst_n = 1'b1;
        end
      join
    endtask

    task start_up();
      ports_on = ALL_PORTS;
      reset_both(8, 6);
      #(RING_PERIOD * 4);
    endtask

    // WORKLOAD
    task test_workload();
      longint gate = 1200;
      longint start_time;
      longint stop_time;
      realtime clear_latch;
      realtime clear_start;
      realtime clear_end;
      bit [39:0] frames [$];
      bit [39:0] returned [$];
      real rate;
      cycle_limit = 120000;
      start_up();
      write_settings(gate, 400, 16, 2);
      switch_on(1000, "workload");

      // plan
      traffic_begin(1000);
      plan_traffic(2600, ALL_PORTS, 40, 40, 100);
      start_time = traffic_time + 1;
      model_clear();
      model_arm_start(start_time);
      plan_traffic(26000, ALL_PORTS, 40, 40, 100);
      stop_time = traffic_time + 1;
      model_arm_stop(stop_time);
      plan_fill(ALL_PORTS, stop_time, stop_time + gate + 1);
      commit_plan();

      // run-start clear with every port saturated
      fence_ports(ALL_PORTS, start_time);
      wait_cycles(300);
      window_cycles = 0;
      window_taken = 0;
      window_short = 0;
      window_on = 1'b1;
      frames.push_back(write_frame(ADDR_CLEAR, 0));
      frames.push_back(read_frame(ADDR_STATUS));
      frames.push_back(write_frame(ADDR_RUN_START, 32'(start_time % WRAP)));
      // ring_run returns at the last frame's latch edge, and the frames latch 41 ring cycles apart.
      ring_run(frames, returned);
      clear_latch = $realtime - 2 * 41 * RING_PERIOD;

      // A STATUS snapshot taken 580 cycles after the request must show the clear finished, which
      // bounds its start to the first 68 cycles plus the crossing. The figures leave 80 cycles.
      while ($realtime < clear_latch + 580.0 * core_period - 41.0 * RING_PERIOD)
        @(posedge ring_clk);
      frames.delete();
      frames.push_back(read_frame(ADDR_STATUS));
      frames.push_back(read_frame(ADDR_STATUS));
      frames.push_back(write_frame(ADDR_RUN_STOP, 32'(stop_time % WRAP)));
      ring_run(frames, returned);
      if ((returned[1][31:0] & (STATUS_BANK_BUSY | STATUS_OPERATION)) != (STATUS_BANK_BUSY | 32'h20))
        fail($sformatf("workload: STATUS %h one frame after CLEAR does not show the clear", returned[1][31:0]));
      if ((returned[2][31:0] & STATUS_BANK_BUSY) != 0)
        fail($sformatf("workload: STATUS %h 580 cycles after CLEAR shows a bank operation", returned[2][31:0]));
      window_on = 1'b0;
      if (window_short != 0)
        fail($sformatf("workload: ports idle in %0d cycles around the clear", window_short));
      clear_start = clear_latch + 80.0 * core_period;
      clear_end = clear_latch + 512.0 * core_period;

      // sustained histogramming
      fence_ports(ALL_PORTS, 64'd1 << 40);
      wait_cycles(300);
      window_cycles = 0;
      window_taken = 0;
      window_short = 0;
      window_on = 1'b1;
      wait_cycles(20000);
      window_on = 1'b0;
      rate = real'(window_taken) / real'(window_cycles);
      $display("FIGURE merge_rate %0.4f", rate);
      $display("FIGURE clear_start_ns %0.1f", clear_start);
      $display("FIGURE clear_end_ns %0.1f", clear_end);
      if (window_short != 0)
        fail($sformatf("workload: ports idle in %0d cycles of the window", window_short));
      if (rate < 0.99)
        fail($sformatf("workload: merge rate %0.4f is below 0.99", rate));

      wait_taken(ALL_PORTS, 20000, "workload");
      wait_idle("workload");
      check_errors(0, "workload");
      check_counters("workload");
      $display("workload events: accepted %0d pile-up %0d multiple %0d empty %0d out of range %0d dead-time %0d",
               model_counts[ACCEPTED], model_counts[PILEUP], model_counts[MULTIPLE], model_counts[EMPTY],
               model_counts[OUT_OF_RANGE], model_counts[DEADTIME]);
      if (model_count(ACCEPTED) < 50)
        fail("bench: the workload accepted too few events to judge");
      check_readout("workload");
      pass();
    endtask

    // MEMORY TEST WITH EVERY PORT SATURATED
    // No run is armed, so the hits merge without events, and the test finds the event unit idle.
    task test_workload_mbist();
      bit [31:0] status;
      realtime request;
      realtime done_seen;
      longint unsigned read_write_before;
      cycle_limit = 40000;
      start_up();
      switch_on(1000, "workload_mbist");
      traffic_begin(1000);
      plan_traffic(14000, ALL_PORTS, 40, 40, 100);
      commit_plan();
      fence_ports(ALL_PORTS, 64'd1 << 40);
      wait_cycles(300);

      window_cycles = 0;
      window_taken = 0;
      window_short = 0;
      window_on = 1'b1;
      read_write_before = read_write_total();
      ring_command(ADDR_MBIST, request);
      model_zero_banks(1, 16);
      mbist_status(request, read_write_before, "workload_mbist", status, done_seen);
      check_one_operation(read_write_before, "workload_mbist");
      window_on = 1'b0;
      if ((status & (STATUS_BANK_BUSY | STATUS_MBIST_DONE | STATUS_MBIST_PASS | STATUS_ERRORS)) !=
          (STATUS_MBIST_DONE | STATUS_MBIST_PASS))
        fail($sformatf("workload_mbist: STATUS %h after the test, expected done and pass", status));
      if (window_short != 0)
        fail($sformatf("workload_mbist: ports idle in %0d cycles around the memory test", window_short));

      // The window lies inside the test, as the clear's does: the test has started 19 cycles after
      // the request's latch, and it runs for at least 5,120 cycles.
      $display("FIGURE mbist_start_ns %0.1f", request + (MBIST_DONE_BY - 6000) * core_period);
      $display("FIGURE mbist_end_ns %0.1f", request + MBIST_LEAST * core_period);
      expect_register(ADDR_MBIST_RESULT, 32'hFFFF_0000, "workload_mbist");
      check_errors(0, "workload_mbist");
      pass();
    endtask

    function void hand_add(int which, int count = 1);
      hand[which] += count;
    endfunction

    // The model and the construction of a directed test must agree before the block is judged.
    function void hand_check(string what);
      for (int i = 0; i < 6; i++)
        if (hand[i] != model_counts[i])
          fail($sformatf("bench: %s, model counter %0d is %0d but the construction gives %0d", what, i,
                         model_counts[i], hand[i]));
    endfunction

    // Events that are accepted by construction: a muon, one positron of a detector in mask at a
    // random difference inside the gate and the bins, and markers at the close.
    function void plan_clean_events(int count, bit [16:0] mask, longint gate);
      int detectors [$];
      longint reach = BINS * model_width + model_offset;
      for (int p = 1; p < PORTS; p++)
        if (mask[p])
          detectors.push_back(p);
      for (int i = 0; i < count; i++) begin
        longint t = traffic_time + 10;
        longint difference = model_offset + $urandom_range(32'((reach < gate ? reach : gate) - model_offset - 1));
        plan_hit(0, t);
        plan_hit(detectors[$urandom_range(detectors.size() - 1)], t + difference);
        plan_fill(mask | 17'h1, t + 1, t + gate, '0, 2048);
        traffic_time = t + gate;
        hand_add(ACCEPTED);
      end
    endfunction

    function int bank_total(int first, int last);
      int total = 0;
      for (int b = first; b <= last; b++)
        for (int k = 0; k < BINS; k++)
          total += model_hist[b][k];
      return total;
    endfunction

    task wait_until(realtime moment);
      while ($realtime < moment)
        @(negedge core_clk);
    endtask

    // Sends frame, and raises the fence of mask at the core negedge that lies offset core cycles
    // from the frame's latch edge (negative offsets come before it).
    task request_at(bit [39:0] frame, int offset, bit [16:0] mask, longint new_fence);
      realtime earlier_start = ring_frame_start;
      realtime target;
      ring_returns.delete();
      ring_frames.push_back(frame);
      while (ring_frame_start == earlier_start)
        @(negedge ring_clk);
      target = ring_frame_start + 40.5 * RING_PERIOD + offset * core_period;
      wait_until(target);
      fence_ports(mask, new_fence);
      while (ring_returns.size() < 1)
        @(posedge ring_clk);
      ring_returns.delete();
    endtask

    function bit hex_digit(byte c);
      return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
    endfunction

    // Data lines of a hex file, or -1 when it cannot be opened.
    function int hex_lines(string path);
      int fd;
      int count = 0;
      string line;
      fd = $fopen(path, "r");
      if (fd == 0)
        return -1;
      while ($fgets(line, fd) > 0) begin
        int i = 0;
        while (i < line.len() && (line.getc(i) == 8'h20 || line.getc(i) == 8'h09))
          i++;
        if (i < line.len() && hex_digit(line.getc(i)))
          count++;
        else if (i < line.len() && line.getc(i) == "@")
          fail($sformatf("%s: address lines are not part of the case format", path));
      end
      $fclose(fd);
      return count;
    endfunction

    task barrier(string what);
      int count = 0;
      forever begin
        bit empty = 1'b1;
        for (int p = 0; p < PORTS; p++)
          if (port_queue[p].size() > 0)
            empty = 1'b0;
        if (empty)
          return;
        @(negedge core_clk);
        count++;
        if (count > 50000) begin
          string sizes = "";
          for (int p = 0; p < PORTS; p++)
            sizes = {sizes, $sformatf(" %0d", port_queue[p].size())};
          fail($sformatf("%s: hit words not taken within 50000 cycles, left per port:%s", what, sizes));
        end
      end
    endtask

    function void drop_front_ends();
      for (int p = 0; p < PORTS; p++)
        port_queue[p].delete();
    endfunction

    task run_case(string root, string name);
      string stim_path = {root, "/", name, "/stim.hex"};
      string expect_path = {root, "/", name, "/expect.hex"};
      int stim_count = hex_lines(stim_path);
      int expect_count = hex_lines(expect_path);
      int next = 0;
      string what;
      bit [31:0] status;
      if (stim_count < 0)
        fail($sformatf("case %s: cannot open %s", name, stim_path));
      if (expect_count < 0)
        fail($sformatf("case %s: cannot open %s", name, expect_path));
      if (stim_count > $size(case_stim) || expect_count > $size(case_expect))
        fail($sformatf("case %s: longer than the bench holds", name));
      foreach (case_stim[i])
        case_stim[i] = {4'hE, 60'h0};
      $readmemh(stim_path, case_stim);
      if (expect_count > 0)
        $readmemh(expect_path, case_expect);

      // Bank contents outlive a core reset, so banks 1 to 8 are cleared before the case's own reset.
      reset_both();
      drop_front_ends();
      #(RING_PERIOD * 4);
      clear_banks({"case ", name, ": clear before the case"});
      reset_both();
      #(RING_PERIOD * 4);
      $display("case %s: %0d entries", name, stim_count);

      for (int i = 0; i < stim_count; i++) begin
        bit [63:0] entry = case_stim[i];
        bit [6:0] address = entry[38:32];
        what = $sformatf("case %s entry %0d", name, i);
        case (entry[63:60])
          4'd0: begin
            int port = int'(entry[56:52]);
            if (port >= PORTS)
              fail($sformatf("%s: port %0d does not exist", what, port));
            port_queue[port].push_back({32'h0, entry[31:0]});
          end
          4'd1: begin
            barrier(what);
            if (address == ADDR_READOUT)
              fail($sformatf("%s: a readout is requested by kind 4, not by a register write", what));
            ring_write(address, entry[31:0]);
            if (address == ADDR_SW_ON)
              expect_not_ready = '0;
          end
          4'd2: begin
            barrier(what);
            poll_status(STATUS_SW_STATE, {21'b0, entry[2:0], 8'b0}, 200, what, status);
          end
          4'd3: begin
            barrier(what);
            wait_idle(what);
          end
          4'd4: begin
            bit [31:0] expected [$];
            int words = int'(entry[15:0]);
            barrier(what);
            wait_idle(what);
            if (next + words > expect_count)
              fail($sformatf("%s: expect.hex ends inside the readout", what));
            for (int k = 0; k < words; k++)
              expected.push_back(case_expect[next + k]);
            next += words;
            compare_readout(expected, what);
          end
          4'd5: begin
            bit [6:0] addresses [$];
            bit [31:0] values [$];
            barrier(what);
            wait_idle(what);
            if (next + 6 > expect_count)
              fail($sformatf("%s: expect.hex ends inside the counters", what));
            for (int k = 0; k < 6; k++)
              addresses.push_back(ADDR_EVENTS_ACCEPTED + 7'(k));
            ring_read_many(addresses, values);
            for (int k = 0; k < 6; k++)
              if (values[k] !== case_expect[next + k]) begin
                $display("%s: counters %p, expected %0d %0d %0d %0d %0d %0d", what, values, case_expect[next],
                         case_expect[next + 1], case_expect[next + 2], case_expect[next + 3], case_expect[next + 4],
                         case_expect[next + 5]);
                fail($sformatf("%s: register 0x%02h reads %0d, expected %0d", what, addresses[k], values[k],
                               case_expect[next + k]));
                return;
              end
            next += 6;
          end
          4'd6: begin
            barrier(what);
            expect_register(address, entry[31:0], what);
          end
          // The bank models react to a change of the serial, so two preloads in one time step would
          // look like one. Each waits a cycle.
          4'd7: begin
            barrier(what);
            mev_bank_hook::preload_bin = entry[40:32];
            mev_bank_hook::preload_value = entry[31:0];
            mev_bank_hook::preload_serial++;
            @(negedge core_clk);
          end
          4'd15: begin
            if (next != expect_count)
              fail($sformatf("case %s: expect.hex has %0d words and the case used %0d", name, expect_count, next));
            return;
          end
          default: fail($sformatf("%s: unknown kind %0d", what, entry[63:60]));
        endcase
      end
      fail($sformatf("case %s: stim.hex has no end entry", name));
    endtask

    task test_cases();
      string root = "tests/cases";
      string names [$] = case_names;
      string one;
      void'($value$plusargs("case_root=%s", root));
      if ($value$plusargs("case=%s", one)) begin
        names.delete();
        names.push_back(one);
      end
      if (names.size() == 0)
        fail("no reference model case is listed");
      cycle_limit = 160000 * names.size();
      ports_on = ALL_PORTS;
      fence_ports(ALL_PORTS, 64'd1 << 40);
      checks_on = 1'b1;
      foreach (names[i])
        run_case(root, names[i]);
      pass();
    endtask

    // READOUT WITH BACKPRESSURE, A QUIET DETECTOR AND THE TIMESTAMP WRAP
    task test_readout();
      longint gate = 3000;
      longint base = WRAP - 40000;
      longint start_time;
      longint stop_time;
      longint leave_time;
      cycle_limit = 150000;
      start_up();
      ro_ready_percent = 70;
      ro_long_stall_per_mille = 4;
      clear_banks("readout");
      write_settings(gate, 500, 0, 5);
      switch_on(base, "readout");

      // run across the wrap, detector 5 sending markers only
      traffic_begin(base);
      plan_traffic(600, ALL_PORTS, 10, 10, 60, 17'h20);
      start_time = traffic_time + 1;
      plan_traffic(15000, ALL_PORTS, 12, 10, 60, 17'h20);
      stop_time = traffic_time + 1;
      plan_fill(ALL_PORTS, stop_time, stop_time + gate + 1);
      if (start_time >= WRAP || stop_time <= WRAP)
        fail("bench: the readout run does not cross the timestamp wrap");
      arm_run(start_time, stop_time);
      commit_plan();
      fence_ports(ALL_PORTS, 64'd1 << 40);
      wait_taken(ALL_PORTS, 30000, "readout across the wrap");
      wait_idle("readout across the wrap");
      if (model_count(ACCEPTED) < 10)
        fail($sformatf("bench: the wrap run accepted %0d events, too few to judge", model_count(ACCEPTED)));
      check_counters("readout across the wrap");
      expect_register(ADDR_MERGED_TIME, 32'((stop_time + gate + 1) % WRAP), "MERGED_TIME after the wrap run");
      check_readout("readout across the wrap");

      // banks 9 to 16 leave the readout once the domain is off
      leave_time = stop_time + gate + 100;
      fence_ports(ALL_PORTS, leave_time);
      plan_fill(AO_PORTS, leave_time - 50, leave_time + 2000);
      plan_markers(SW_PORTS, leave_time, SW_PORTS);
      start_time = leave_time + 2001;
      traffic_begin(start_time);
      plan_traffic(4000, AO_PORTS, 10, 20, 60);
      stop_time = traffic_time + 1;
      plan_fill(AO_PORTS, stop_time, stop_time + gate + 1);
      arm_run(start_time, stop_time);
      commit_plan();
      switch_off(leave_time, start_time, "readout");
      fence_ports(AO_PORTS, 64'd1 << 40);
      wait_taken(AO_PORTS, 20000, "readout with the domain off");
      wait_idle("readout with the domain off");
      check_counters("readout with the domain off");
      check_readout("readout with the domain off");
      pass();
    endtask

    // MEMORY TEST
    task test_mbist();
      longint start_time;
      longint stop_time;
      longint quiet_from;
      longint leave_time;
      realtime request;
      realtime done_seen;
      longint unsigned read_write_before;
      bit [39:0] frames [$];
      bit [39:0] returned [$];
      bit [31:0] status;
      cycle_limit = 80000;
      start_up();
      write_settings(1000, 500, 0, 1);
      switch_on(1000, "mbist");

      // counts in every bank first, so that the test has something to wipe
      traffic_begin(1000);
      plan_traffic(300, ALL_PORTS, 0, 0, 50);
      start_time = traffic_time + 1;
      plan_clean_events(200, ALL_PORTS, 1000);
      stop_time = traffic_time + 1;
      plan_fill(ALL_PORTS, stop_time, stop_time + 1001);
      quiet_from = stop_time + 1002;
      plan_fill(ALL_PORTS, quiet_from, quiet_from + 200000);
      arm_run(start_time, stop_time);
      commit_plan();
      fence_ports(ALL_PORTS, quiet_from);
      wait_taken(ALL_PORTS, 10000, "mbist");
      wait_idle("mbist");
      if (bank_total(9, 16) == 0 || bank_total(1, 8) == 0)
        fail("bench: the banks hold no counts before the memory test");

      // sixteen banks, with hits merging and a second request that must be refused
      read_write_before = read_write_total();
      ring_command(ADDR_MBIST, request);
      model_zero_banks(1, 16);
      start_ramp(ALL_PORTS, quiet_from, quiet_from + 200000, 40);
      frames.delete();
      frames.push_back(read_frame(ADDR_STATUS));
      frames.push_back(write_frame(ADDR_MBIST, 0));
      frames.push_back(read_frame(ADDR_STATUS));
      frames.push_back(read_frame(ADDR_ID));
      ring_run(frames, returned);
      if ((returned[3][31:0] & (STATUS_BANK_BUSY | STATUS_OPERATION | STATUS_MBIST_DONE)) !=
          (STATUS_BANK_BUSY | STATUS_OPERATION))
        fail($sformatf("mbist: STATUS %h during the test does not show it running", returned[3][31:0]));
      mbist_status(request, read_write_before, "mbist on sixteen banks", status, done_seen);
      check_one_operation(read_write_before, "mbist on sixteen banks");
      if ((status & (STATUS_BANK_BUSY | STATUS_MBIST_DONE | STATUS_MBIST_PASS | STATUS_ERRORS)) !=
          (STATUS_MBIST_DONE | STATUS_MBIST_PASS | STATUS_CMD_REFUSED))
        fail($sformatf("mbist: STATUS %h after the test, expected done, pass and CMD_REFUSED", status));
      expect_register(ADDR_MBIST_RESULT, 32'hFFFF_0000, "mbist on sixteen banks");
      ring_write(ADDR_ERROR_CLEAR, 0);
      check_errors(0, "mbist after ERROR_CLEAR");
      finish_ramp();
      wait_taken(ALL_PORTS, 10000, "mbist");
      check_readout("readout after mbist on sixteen banks");

      // eight banks with the domain off, again over counts
      leave_time = quiet_from + 200001;
      start_time = leave_time + 10;
      fence_ports(ALL_PORTS, leave_time);
      plan_markers(SW_PORTS, leave_time, SW_PORTS);
      plan_fill(AO_PORTS, leave_time, start_time - 1);
      traffic_begin(start_time);
      plan_clean_events(100, AO_PORTS, 1000);
      stop_time = traffic_time + 1;
      plan_fill(AO_PORTS, stop_time, stop_time + 1001);
      arm_run(start_time, stop_time);
      commit_plan();
      switch_off(leave_time, start_time, "mbist");
      fence_ports(AO_PORTS, 64'd1 << 40);
      wait_taken(AO_PORTS, 10000, "mbist");
      wait_idle("mbist");
      if (bank_total(1, 8) == 0)
        fail("bench: banks 1 to 8 hold no counts before the second memory test");
      read_write_before = read_write_total();
      ring_command(ADDR_MBIST, request);
      model_zero_banks(1, 8);
      mbist_status(request, read_write_before, "mbist on eight banks", status, done_seen);
      check_one_operation(read_write_before, "mbist on eight banks");
      if ((status & (STATUS_BANK_BUSY | STATUS_MBIST_DONE | STATUS_MBIST_PASS | STATUS_ERRORS)) !=
          (STATUS_MBIST_DONE | STATUS_MBIST_PASS))
        fail($sformatf("mbist: STATUS %h after the test with the domain off", status));
      expect_register(ADDR_MBIST_RESULT, 32'h00FF_0000, "mbist on eight banks");
      check_readout("readout after mbist on eight banks");
      pass();
    endtask

    // MEMORY TEST TIMING
    // The core answers a read from a snapshot two to three core edges after its latch (two
    // synchronizer stages, then the reply register), and takes a command as quickly. The test
    // cannot start before the core has taken its request and needs 5,120 operation cycles, so a
    // STATUS snapshot up to 5,120 cycles after the request's latch must not show it done. With the
    // block idle it starts within 16 cycles of being taken and must show done 6,000 cycles later,
    // so every snapshot from 3 + 16 + 6,000 = 6,019 cycles after the request's latch must show done.
    // STATUS is read in back-to-back frames from the last ring edge that gives a snapshot by the
    // 5,120th cycle until it shows done.
    localparam int MBIST_LEAST = 5120;
    localparam int MBIST_DONE_BY = 6019;
    localparam int MBIST_POLLS = 6;

    // Writes a command and gives the time of its latch edge.
    task ring_command(input bit [6:0] address, output realtime latch);
      realtime earlier_start = ring_frame_start;
      ring_returns.delete();
      ring_frames.push_back(write_frame(address, 0));
      while (ring_frame_start == earlier_start)
        @(negedge ring_clk);
      latch = ring_frame_start + 40.5 * RING_PERIOD;
      wait_frame_done();
    endtask

    // Edges at which any bank was written on port A and read on port B.
    function automatic longint unsigned read_write_total();
      read_write_total = 0;
      for (int i = 0; i < BANKS; i++)
        read_write_total += mev_bank_hook::read_write_edges[i];
    endfunction

    task check_one_operation(longint unsigned earlier_total, string what);
      if (read_write_total() != earlier_total)
        fail($sformatf("%s: a bank was read and written at one edge %0d times during the memory test",
                       what, read_write_total() - earlier_total));
    endtask

    task mbist_status(input realtime request, input longint unsigned read_write_before, input string what,
                      output bit [31:0] status, output realtime done_seen);
      realtime first_latch = ring_last_rise;
      realtime earlier_start = ring_frame_start;
      bit [39:0] frames [$];
      bit [39:0] returned [$];
      phase = what;
      while (first_latch + RING_PERIOD + 3.0 * core_period <= request + MBIST_LEAST * core_period)
        first_latch += RING_PERIOD;
      if (ring_frames.size() != 0 || ring_position != -1 || $realtime > first_latch - 41.0 * RING_PERIOD)
        fail($sformatf("bench: %s cannot place the STATUS reads", what));
      #(first_latch - 41.0 * RING_PERIOD + 1.0 - $realtime);
      for (int i = 0; i < MBIST_POLLS; i++)
        frames.push_back(read_frame(ADDR_STATUS));
      frames.push_back(read_frame(ADDR_ID));
      frames.push_back(read_frame(ADDR_ID));
      fork
        ring_run(frames, returned);
        begin
          while (ring_frame_start == earlier_start)
            @(negedge ring_clk);
          if (ring_frame_start + 40.5 * RING_PERIOD - first_latch > 0.01 ||
              first_latch - ring_frame_start - 40.5 * RING_PERIOD > 0.01)
            fail($sformatf("bench: %s STATUS read latches at %0.2f ns, not at %0.2f ns", what,
                           ring_frame_start + 40.5 * RING_PERIOD, first_latch));
        end
      join
      check_one_operation(read_write_before, what);
      done_seen = 0;
      for (int i = 0; i < MBIST_POLLS; i++) begin
        realtime latch = first_latch + i * 41.0 * RING_PERIOD;
        real after = (latch - request) / core_period;
        if (returned[i + 2][39:32] !== {1'b0, ADDR_STATUS})
          fail($sformatf("%s: STATUS read returned frame %010h", what, returned[i + 2]));
        status = returned[i + 2][31:0];
        if (i == 0 && (status & (STATUS_BANK_BUSY | STATUS_OPERATION | STATUS_MBIST_DONE)) !=
                      (STATUS_BANK_BUSY | STATUS_OPERATION))
          fail($sformatf("%s: STATUS %h in a snapshot by %0.1f cycles after the request, expected the test running",
                         what, status, after + 3.0));
        if ((status & STATUS_MBIST_DONE) != 0 && done_seen == 0)
          done_seen = latch + 3.0 * core_period;
        if (after + 2.0 >= MBIST_DONE_BY) begin
          if ((status & (STATUS_BANK_BUSY | STATUS_MBIST_DONE)) != STATUS_MBIST_DONE)
            fail($sformatf("%s: STATUS %h in a snapshot from %0.1f cycles after the request, expected the test done",
                           what, status, after + 2.0));
          return;
        end
      end
      fail($sformatf("bench: %s STATUS reads end before the bound", what));
    endtask

    // INCREMENTS CLOSE TOGETHER
    task test_forwarding();
      longint gate = 600;
      longint start_time = 3000;
      longint t;
      real rate;
      int groups [5][$] = '{'{1}, '{9}, '{16}, '{1, 2}, '{8, 9}};
      int fillers [5] = '{5, 12, 4, 13, 3};
      int pattern_offsets [5][$] = '{'{0, 1, 2, 0}, '{0, 1, 0}, '{0, 0}, '{0, 0}, '{0, 0, 0, 0}};
      int pattern_gaps [5][$] = '{'{0, 0, 0, 0}, '{0, 0, 0}, '{1, 0}, '{2, 0}, '{0, 0, 0, 0}};
      longint patterns_start;
      cycle_limit = 60000;
      start_up();
      switch_on(1000, "forwarding");
      clear_banks("forwarding");
      write_settings(gate, 300, 0, 1);

      // bursts of six events, each muon closing the gate before it
      plan_fill(ALL_PORTS, 1000, start_time - 1);
      t = start_time;
      for (int burst = 0; burst < 120; burst++) begin
        int group = burst % 5;
        int base_bin = $urandom_range(509);
        int bin_list [$];
        bin_list.push_back(base_bin);
        if (burst % 3 > 0)
          bin_list.push_back(burst % 3 == 1 ? base_bin + 1 : $urandom_range(511));
        if (burst % 3 == 2)
          bin_list.push_back(base_bin + 2);
        for (int k = 0; k < 6; k++) begin
          int detector = groups[group][$urandom_range(groups[group].size() - 1)];
          int bin = bin_list[$urandom_range(bin_list.size() - 1)];
          int extra = $urandom_range(3);
          plan_hit(0, t);
          if ($urandom_range(7) != 0)
            plan_hit(detector, t + bin);
          for (int e = 0; e < extra; e++)
            plan_word(fillers[group], t + gate - 1, 1'b1);
          t += gate;
        end
        plan_markers(ALL_PORTS, t - 1);
      end

      // patterns b,x,y,b and b,x,b, b twice at three and at four cycles, and b four times, on every
      // bank. Closing words come two cycles apart, plus one cycle for each filler.
      patterns_start = t;
      for (int detector = 1; detector <= 16; detector++) begin
        int base_bin = $urandom_range(509);
        for (int pattern = 0; pattern < 5; pattern++) begin
          foreach (pattern_offsets[pattern][k]) begin
            plan_hit(0, t);
            plan_hit(detector, t + base_bin + pattern_offsets[pattern][k]);
            for (int e = 0; e < pattern_gaps[pattern][k]; e++)
              plan_word(detector % 16 + 1, t + gate - 1, 1'b1);
            t += gate;
          end
          plan_markers(ALL_PORTS, t - 1);
        end
      end
      plan_markers(ALL_PORTS, t);
      arm_run(start_time, t);
      commit_plan();

      fence_ports(ALL_PORTS, patterns_start);
      for (int part = 0; part < 2; part++) begin
        string part_name = part == 0 ? "bursts" : "patterns";
        wait_cycles(30);
        window_cycles = 0;
        window_taken = 0;
        window_short = 0;
        window_on = 1'b1;
        wait_cycles(part == 0 ? 2000 : 800);
        window_on = 1'b0;
        rate = real'(window_taken) / real'(window_cycles);
        $display("forwarding: %0.3f words a cycle while the %s merged", rate, part_name);
        if (window_short != 0 || rate < 0.95)
          fail($sformatf("forwarding: the %s merged at %0.3f words a cycle, so increments came apart", part_name,
                         rate));
        wait_taken(ALL_PORTS, 10000, "forwarding");
        fence_ports(ALL_PORTS, 64'd1 << 40);
      end
      wait_idle("forwarding");
      check_errors(0, "forwarding");
      check_counters("forwarding");
      check_readout("forwarding");
      pass();
    endtask

    // One event in a run that stops at its close. The close is released offset core cycles from the
    // latch of the request, so across the sweep it lands in each cycle before the request arrives.
    task event_then_request(longint t, int offset, bit [6:0] address, int detector, int bin);
      longint gate = model_gate_length;
      bit [31:0] expected [$];
      string what = $sformatf("%s request, close released at %0d cycles", address == ADDR_CLEAR ? "clear" : "readout",
                              offset);
      arm_run(t, t + gate);
      plan_hit(0, t);
      plan_hit(detector, t + bin);
      plan_markers(AO_PORTS & ~17'h1, t + gate - 2);
      plan_markers(17'h1, t + gate - 1);
      plan_markers(AO_PORTS, t + gate);
      commit_plan();
      fence_ports(AO_PORTS, t + gate);
      wait_taken(AO_PORTS, 2000, what);
      wait_cycles(40);
      if (address == ADDR_READOUT) begin
        model_readout(expected);
        open_readout();
      end else begin
        model_clear();
      end
      request_at(write_frame(address, 0), offset, AO_PORTS, t + gate + 1);
      if (address == ADDR_READOUT)
        compare_readout(expected, what, 1'b0);
      else
        wait_idle(what);
    endtask

    // A readout or clear requested while the last gate is still open after the stop must wait for it.
    task request_with_gate_open(longint t, bit [6:0] address);
      longint gate = model_gate_length;
      bit [31:0] expected [$];
      bit [31:0] status;
      string what = address == ADDR_CLEAR ? "clear with the gate open" : "readout with the gate open";
      arm_run(t, t + 100);
      plan_hit(0, t);
      plan_hit(3, t + 50);
      plan_markers(AO_PORTS, t + 200);
      plan_markers(AO_PORTS, t + gate);
      commit_plan();
      fence_ports(AO_PORTS, t + gate);
      wait_taken(AO_PORTS, 2000, what);
      wait_cycles(40);
      if (address == ADDR_READOUT) begin
        model_readout(expected);
        open_readout();
      end else begin
        model_clear();
      end
      ring_write(address, 0);
      wait_cycles(300);
      if (address == ADDR_READOUT && ro_words.size() != 0)
        fail($sformatf("%s: readout words before the gate closed", what));
      ring_read(ADDR_STATUS, status);
      if ((status & (STATUS_IDLE_MASK | STATUS_OPERATION)) !=
          (STATUS_GATE_OPEN | STATUS_BANK_BUSY | (address == ADDR_CLEAR ? 32'h20 : 32'h40)))
        fail($sformatf("%s: STATUS %h, expected gate open, operation requested and no run", what, status));
      fence_ports(AO_PORTS, t + gate + 1);
      if (address == ADDR_READOUT)
        compare_readout(expected, what, 1'b0);
      else
        wait_idle(what);
    endtask

    // A bank request taken in the cycles around the start of a run. Each point starts from a core
    // reset, with bin 100 of every bank preloaded, a run from start to start + 200 and one event in it
    // (a muon at start + 100, a positron 50 units later, bin 0 of detector 1 at the reset settings).
    // The word at the start is released offset cycles from the command's latch, and STATUS one
    // frame later tells the outcome. The muon finds the gate shut only where the operation runs,
    // and a readout that runs has begun its stream by then.
    localparam int OUTCOME_RUNS = 0;
    localparam int OUTCOME_DROPPED = 1;
    localparam int OUTCOME_WAITS = 2;

    task request_against_start(bit [6:0] address, int offset, int point, output int outcome);
      longint start_time = scenario_time + 1000;
      bit [31:0] preload = 32'h0001_0000 + 32'(point);
      bit [1:0] code = address == ADDR_CLEAR ? 2'd1 : address == ADDR_READOUT ? 2'd2 : 2'd3;
      string name = address == ADDR_CLEAR ? "clear" : address == ADDR_READOUT ? "readout" : "mbist";
      string what = $sformatf("bank_ops: %s with the start word released %0d cycles after its latch", name, offset);
      bit [31:0] status;
      bit [31:0] expected [$];
      bit [6:0] addresses [$];
      bit [31:0] values [$];
      int unsigned counts [6];

      // fresh core, preloaded banks, words up to the start taken
      pulse_core_reset(4);
      wait_cycles(10);
      mev_bank_hook::preload_bin = 9'd100;
      mev_bank_hook::preload_value = preload;
      mev_bank_hook::preload_serial++;
      @(negedge core_clk);
      for (int b = 1; b <= BANKS; b++)
        model_hist[b][100] = preload;
      plan_fill(AO_PORTS, scenario_time, start_time - 1);
      plan_markers(AO_PORTS, start_time);
      plan_hit(0, start_time + 100);
      plan_hit(1, start_time + 150);
      plan_markers(AO_PORTS, start_time + 160);
      plan_fill(AO_PORTS, start_time + 200, start_time + 80101, '0, 4096);
      model_on = 1'b0;
      commit_plan();
      model_on = 1'b1;
      scenario_time = start_time + 80102;
      fence_ports(AO_PORTS, start_time);
      wait_taken(AO_PORTS, 2000, what);
      wait_cycles(40);
      ring_write(ADDR_RUN_START, 32'(start_time % WRAP));
      ring_write(ADDR_RUN_STOP, 32'((start_time + 200) % WRAP));

      // the request against the start word, the muon and the positron
      ro_words.delete();
      if (address == ADDR_READOUT)
        open_readout();
      request_at(write_frame(address, 0), offset, AO_PORTS, start_time + 161);
      ring_read(ADDR_STATUS, status);
      if ((status & (STATUS_RUN | STATUS_START_ARMED)) != STATUS_RUN)
        fail($sformatf("%s: STATUS %h, the run has not started", what, status));
      if ((status & STATUS_CMD_REFUSED) != 0)
        fail($sformatf("%s: STATUS %h, the request was refused", what, status));
      if ((status & (STATUS_CLEAR_LATE | STATUS_BANK_BUSY | STATUS_OPERATION | STATUS_GATE_OPEN)) ==
          (STATUS_CLEAR_LATE | STATUS_BANK_BUSY | (32'(code) << 5)))
        outcome = OUTCOME_RUNS;
      else if ((status & (STATUS_CLEAR_LATE | STATUS_BANK_BUSY | STATUS_OPERATION | STATUS_GATE_OPEN)) ==
               (STATUS_CLEAR_LATE | STATUS_GATE_OPEN))
        outcome = OUTCOME_DROPPED;
      else if ((status & (STATUS_CLEAR_LATE | STATUS_BANK_BUSY | STATUS_OPERATION | STATUS_GATE_OPEN)) ==
               (STATUS_BANK_BUSY | (32'(code) << 5) | STATUS_GATE_OPEN))
        outcome = OUTCOME_WAITS;
      else if ((status & (STATUS_CLEAR_LATE | STATUS_BANK_BUSY)) == 0)
        fail($sformatf("%s: STATUS %h, the request was dropped without CLEAR_LATE", what, status));
      else
        fail($sformatf("%s: STATUS %h in the run fits no outcome", what, status));
      if (address == ADDR_READOUT && (ro_words.size() != 0) != (outcome == OUTCOME_RUNS))
        fail($sformatf("%s: %0d readout words in the run with STATUS %h", what, ro_words.size(), status));

      // the run ends, the gate closes, and what the outcome implies
      fence_ports(AO_PORTS, scenario_time);
      wait_taken(AO_PORTS, 2000, what);
      wait_idle(what);
      counts = '{default: 0};
      if (outcome == OUTCOME_RUNS) begin
        counts[DEADTIME] = 1;
      end else begin
        counts[ACCEPTED] = address == ADDR_CLEAR && outcome == OUTCOME_WAITS ? 0 : 1;
        model_hist[1][0]++;
      end
      if (address == ADDR_READOUT && outcome != OUTCOME_DROPPED) begin
        model_readout(expected);
        compare_readout(expected, what, 1'b0);
      end else begin
        wait_cycles(100);
        ro_expected = 1'b0;
        if (ro_words.size() != 0)
          fail($sformatf("%s: %0d readout words from a dropped readout", what, ro_words.size()));
      end
      if (address != ADDR_READOUT && outcome != OUTCOME_DROPPED)
        model_zero_banks(1, 8);
      for (int i = 0; i < 6; i++)
        addresses.push_back(ADDR_EVENTS_ACCEPTED + 7'(i));
      addresses.push_back(ADDR_STATUS);
      addresses.push_back(ADDR_MBIST_RESULT);
      ring_read_many(addresses, values);
      for (int i = 0; i < 6; i++)
        if (values[i] !== counts[i])
          fail($sformatf("%s: counter 0x%02h reads %0d, expected %0d (outcome %0d)", what, addresses[i], values[i],
                         counts[i], outcome));
      status = values[6] & (STATUS_ERRORS | STATUS_MBIST_DONE | STATUS_MBIST_PASS);
      if (status != ((outcome != OUTCOME_WAITS ? STATUS_CLEAR_LATE : 0) |
                     (address == ADDR_MBIST && outcome != OUTCOME_DROPPED ? STATUS_MBIST_DONE | STATUS_MBIST_PASS : 0)))
        fail($sformatf("%s: STATUS %h at the end, outcome %0d", what, values[6], outcome));
      if (values[7] !== (address == ADDR_MBIST && outcome != OUTCOME_DROPPED ? 32'h00FF_0000 : 32'h0))
        fail($sformatf("%s: MBIST_RESULT %h, outcome %0d", what, values[7], outcome));
      if (!(address == ADDR_READOUT && outcome != OUTCOME_DROPPED))
        check_readout(what);
    endtask

    // The request moves one cycle later against the start at each point. The outcomes must follow
    // the table of the interface specification: the operation runs while the request is taken two
    // or more cycles before the start fires, is dropped at one cycle before and in the firing cycle,
    // and waits from one cycle after. The sweep has to reach from three cycles before to three
    // after, so it holds two runs and three waits at least. The merge latency places the firing
    // cycle, so the offsets were found by a run and the bench judges only the pattern.
    task sweep_against_start(bit [6:0] address);
      int outcomes [$];
      string line = "";
      int dropped_first = -1;
      int dropped = 0;
      string name = address == ADDR_CLEAR ? "clear" : address == ADDR_READOUT ? "readout" : "mbist";
      for (int offset = START_OFFSET_LAST; offset >= START_OFFSET_FIRST; offset--) begin
        int outcome;
        request_against_start(address, offset, START_OFFSET_LAST - offset, outcome);
        outcomes.push_back(outcome);
        line = {line, outcome == OUTCOME_RUNS ? " runs" : outcome == OUTCOME_DROPPED ? " dropped" : " waits"};
      end
      $display("bank_ops: %s with the start word released from %0d down to %0d cycles after its latch:%s", name,
               START_OFFSET_LAST, START_OFFSET_FIRST, line);
      foreach (outcomes[i]) begin
        if (outcomes[i] == OUTCOME_DROPPED) begin
          if (dropped_first < 0)
            dropped_first = i;
          dropped++;
        end
        if (i > 0 && outcomes[i] < outcomes[i - 1])
          fail($sformatf("bank_ops: outcomes against the start go back at offset %0d:%s", START_OFFSET_LAST - i,
                         line));
      end
      if (dropped != 2)
        fail($sformatf("bank_ops: %0d offsets drop the request, expected 2:%s", dropped, line));
      if (dropped_first < 2 || outcomes.size() - dropped_first - 2 < 3)
        fail($sformatf("bank_ops: the sweep does not reach three cycles either side of the start:%s", line));
    endtask

    task test_bank_ops();
      longint gate = 1000;
      longint t = 5000;
      longint start_time;
      longint stop_time;
      int muons = 40;
      int late;
      bit [6:0] addresses [$];
      bit [31:0] values [$];
      bit [31:0] status;
      cycle_limit = 1200000;
      start_up();
      clear_banks("bank operations");
      write_settings(gate, 500, 0, 1);
      plan_fill(AO_PORTS, 1000, t - 1);
      commit_plan();

      // clears, then readouts, against closing events
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        event_then_request(t, offset, ADDR_CLEAR, 1 + (offset & 7), offset & 1);
        t += gate + 100;
      end
      check_counters("after the clear sweep");
      check_readout("after the clear sweep");
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        event_then_request(t, offset, ADDR_READOUT, 1, 0);
        t += gate + 100;
      end
      check_counters("after the readout sweep");

      // the last gate open at the request
      request_with_gate_open(t, ADDR_READOUT);
      t += gate + 100;
      request_with_gate_open(t, ADDR_CLEAR);
      t += gate + 100;
      check_readout("after the clear with the gate open");
      check_errors(0, "bank operations");

      // A start that is only armed does not hold a clear back.
      start_time = t + 1000;
      plan_fill(AO_PORTS, t, start_time - 1);
      plan_hit(0, start_time);
      plan_hit(4, start_time + 33);
      plan_markers(AO_PORTS, start_time + 200);
      plan_markers(AO_PORTS, start_time + gate + 10);
      arm_run(start_time, start_time + 100);
      ring_write(ADDR_CLEAR, 0);
      model_clear();
      hand = model_counts;
      commit_plan();
      fence_ports(AO_PORTS, start_time);
      wait_taken(AO_PORTS, 2000, "clear with a start armed");
      wait_cycles(600);
      ring_read(ADDR_STATUS, status);
      if ((status & (STATUS_IDLE_MASK | STATUS_ERRORS)) != (STATUS_START_ARMED | STATUS_STOP_ARMED))
        fail($sformatf("clear with a start armed: STATUS %h 600 cycles after the request, clear not done", status));
      fence_ports(AO_PORTS, start_time + gate + 11);
      wait_taken(AO_PORTS, 2000, "clear with a start armed");
      wait_idle("clear with a start armed");
      hand_add(ACCEPTED);
      hand_check("clear with a start armed");
      check_counters("clear with a start armed");
      t = start_time + gate + 100;

      // A clear that waits for the last gate is dropped when a start fires first. Here the start
      // and the close of that gate come with one word.
      start_time = t + gate;
      arm_run(t, t + 100);
      plan_hit(0, t);
      plan_hit(5, t + 40);
      plan_markers(AO_PORTS, t + 200);
      commit_plan();
      fence_ports(AO_PORTS, start_time);
      wait_taken(AO_PORTS, 2000, "clear dropped by a start");
      wait_cycles(40);
      ring_write(ADDR_CLEAR, 0);
      ring_write(ADDR_RUN_START, 32'(start_time % WRAP));
      ring_write(ADDR_RUN_STOP, 32'((start_time + 400) % WRAP));
      settle_ring();
      model_arm_start(start_time);
      model_arm_stop(start_time + 400);
      plan_markers(AO_PORTS, start_time);
      plan_hit(0, start_time + 10);
      plan_hit(6, start_time + 20);
      plan_markers(AO_PORTS, start_time + 500);
      plan_markers(AO_PORTS, start_time + gate + 20);
      commit_plan();
      hand_add(ACCEPTED, 2);
      hand_check("clear dropped by a start");
      fence_ports(AO_PORTS, start_time + gate + 21);
      wait_taken(AO_PORTS, 2000, "clear dropped by a start");
      wait_idle("clear dropped by a start");
      check_errors(STATUS_CLEAR_LATE, "clear dropped by a start");
      check_counters("clear dropped by a start");
      ring_write(ADDR_ERROR_CLEAR, 0);
      check_readout("clear dropped by a start");
      t = start_time + gate + 100;

      // A start that fires during the clear sets CLEAR_LATE and opens no gate until the clear ends.
      // The muons of that time are dead-time muons, so the accepted events are a suffix of the list.
      write_settings(200, 100, 0, 1);
      start_time = t + 1000;
      stop_time = start_time + 300 * muons + 250;
      plan_fill(AO_PORTS, t, stop_time + 300, '0, 150);
      for (int k = 0; k < muons; k++) begin
        plan_hit(0, start_time + 300 * k);
        plan_hit(1 + k % 8, start_time + 300 * k + k);
      end
      model_on = 1'b0;
      commit_plan();
      model_on = 1'b1;
      fence_ports(AO_PORTS, start_time);
      wait_taken(AO_PORTS, 2000, "late clear");
      ring_write(ADDR_CLEAR, 0);
      model_clear();
      ring_write(ADDR_RUN_START, 32'(start_time % WRAP));
      settle_ring();
      start_ramp(AO_PORTS, start_time, stop_time + 301, 20);
      ring_write(ADDR_RUN_STOP, 32'(stop_time % WRAP));
      finish_ramp();
      wait_taken(AO_PORTS, 2000, "late clear");
      wait_idle("late clear");
      for (int k = 0; k < 6; k++)
        addresses.push_back(ADDR_EVENTS_ACCEPTED + 7'(k));
      ring_read_many(addresses, values);
      late = values[DEADTIME];
      if (late < 1 || values[ACCEPTED] < 1 || values[ACCEPTED] + late != muons || values[PILEUP] != 0 ||
          values[MULTIPLE] != 0 || values[EMPTY] != 0 || values[OUT_OF_RANGE] != 0)
        fail($sformatf("late clear: counters %p, expected accepted plus dead-time equal to %0d with both present",
                       values, muons));
      for (int k = late; k < muons; k++)
        model_hist[1 + k % 8][k] = 1;
      check_errors(STATUS_CLEAR_LATE, "late clear");
      ring_write(ADDR_ERROR_CLEAR, 0);
      check_errors(0, "late clear after ERROR_CLEAR");
      check_readout("late clear");

      // requests against the start of a run
      scenario_time = stop_time + 1000;
      sweep_against_start(ADDR_CLEAR);
      sweep_against_start(ADDR_READOUT);
      sweep_against_start(ADDR_MBIST);
      pass();
    endtask

    // SWITCHED DOMAIN OFF AND ON
    task test_switching();
      longint gate = 200000;
      longint s1 = 10000;
      longint l1 = s1 + 20000;
      longint r1 = l1 + 40000;
      longint close1 = s1 + 100 + gate;
      longint s2;
      longint l2;
      longint off_end;
      longint dense_end;
      longint r2;
      longint e2;
      bit [31:0] status;
      bit [39:0] frames [$];
      bit [39:0] returned [$];
      bit [31:0] expected [$];
      longint r3;
      longint l3;
      longint quiet_end;
      longint r4;
      cycle_limit = 200000;
      start_up();
      clear_banks("switching");
      switch_on(2000, "switching");
      write_settings(gate, 1000, 0, 300);

      // A gate stays open across a short off period. Detector 9 holds a hit from inside that gate
      // while the domain is off, and the drain must drop it, or the detector 1 event becomes multiple.
      plan_fill(ALL_PORTS, 2000, s1 - 1);
      plan_hit(0, s1 + 100);
      plan_hit(1, s1 + 5000);
      plan_fill(AO_PORTS, s1, close1 + 10);
      plan_fill(SW_PORTS, s1, l1 - 1);
      plan_markers(AO_PORTS, l1);
      plan_markers(SW_PORTS, l1, SW_PORTS);
      plan_word(9, l1 + 50, 1'b0, 1'b1);
      plan_fill(SW_PORTS, l1 + 100, r1 - 1, SW_PORTS);
      plan_fill(SW_PORTS, r1, close1 + 10);
      arm_run(s1, s1 + 1000);
      commit_plan();
      hand_add(ACCEPTED);
      fence_ports(ALL_PORTS, l1);
      switch_off(l1, l1 + 1, "switching: short off period");
      fence_ports(SW_PORTS, l1 + 51);
      fence_ports(AO_PORTS, r1);
      wait_cycles(300);
      if (port_queue[9].size() == 0 || longint'(port_queue[9][0][63:32]) != l1 + 50 || !hit_valid[9])
        fail("switching: detector 9 does not hold its word while the domain is off");
      ring_write(ADDR_SW_ON, 0);
      expect_not_ready = '0;
      model_zero_banks(9, 16);
      poll_status(STATUS_SW_STATE, STATE_DRAIN << 8, 40, "switching: waiting for DRAIN", status);
      fence_ports(SW_PORTS, r1);
      wait_taken(SW_PORTS, 5000, "switching: drain");
      ring_write(ADDR_SW_REJOIN, 32'(r1 % WRAP));
      poll_status(STATUS_SW_STATE, STATE_ON << 8, 40, "switching: waiting for ON", status);
      sw_present = 1'b1;
      fence_ports(ALL_PORTS, close1 + 11);
      wait_taken(ALL_PORTS, 5000, "switching: short off period");
      wait_idle("switching: short off period");
      hand_check("short off period");
      if (model_hist[1][16] != 1)
        fail("bench: the short off period does not put its event in detector 1 bin 16");
      check_counters("switching: short off period");

      // An off period of 1.6 ms, longer than 2^23 units, with detector 12 holding a hit from its start.
      // Detector 1 to 8 events go on, and many close while the switch-on clear runs.
      write_settings(600, 300, 0, 1);
      s2 = close1 + 2000;
      l2 = s2 + 10000;
      off_end = l2 + 12_800_000;
      dense_end = off_end + 100 * 650;
      r2 = dense_end + 5000;
      e2 = r2 + 40 * 700 + 1000;
      plan_fill(ALL_PORTS, close1 + 11, l2 - 1);
      plan_markers(SW_PORTS, l2, SW_PORTS);
      plan_word(12, l2 + 5, 1'b0, 1'b1);
      plan_fill(AO_PORTS, l2, off_end, '0, 4096);
      for (int j = 0; l2 + 1000 + 100000 * j < off_end - 1000; j++) begin
        plan_hit(0, l2 + 1000 + 100000 * j);
        plan_hit(1 + j % 8, l2 + 1000 + 100000 * j + j % 500);
        hand_add(ACCEPTED);
      end
      plan_fill(AO_PORTS, off_end, dense_end);
      for (int j = 0; j < 100; j++) begin
        plan_hit(0, off_end + 650 * j + 1);
        plan_hit(1 + j % 8, off_end + 650 * j + 1 + (j * 7) % 512);
        plan_markers(AO_PORTS, off_end + 650 * j + 601);
        hand_add(ACCEPTED);
      end
      plan_fill(AO_PORTS, dense_end, r2 - 1);
      plan_fill(SW_PORTS, r2 - 3000, r2 - 1, SW_PORTS);
      plan_fill(ALL_PORTS, r2, e2 + 700);
      for (int j = 0; j < 40; j++) begin
        plan_hit(0, r2 + 100 + 700 * j);
        plan_hit(1 + j % 16, r2 + 100 + 700 * j + j);
        plan_markers(ALL_PORTS, r2 + 100 + 700 * j + 600);
        hand_add(ACCEPTED);
      end
      ring_write(ADDR_RUN_START, 32'(s2 % WRAP));
      settle_ring();
      model_arm_start(s2);
      model_arm_stop(e2);
      model_zero_banks(9, 16);
      commit_plan();
      hand_check("long off period");
      fence_ports(ALL_PORTS, l2);
      switch_off(l2, l2 + 1, "switching: long off period");
      fence_ports(SW_PORTS, l2 + 6);
      fence_ports(AO_PORTS, off_end);
      wait_taken(AO_PORTS, 80000, "switching: long off period");
      if (port_queue[12].size() == 0 || longint'(port_queue[12][0][63:32]) != l2 + 5 || !hit_valid[12])
        fail("switching: detector 12 does not hold its word while the domain is off");

      // switch-on, with the dense events released from the latch of SW_ON
      frames.push_back(write_frame(ADDR_SW_ON, 0));
      ring_run(frames, returned);
      expect_not_ready = '0;
      start_ramp(AO_PORTS, off_end, r2, 55);
      poll_status(STATUS_SW_STATE, STATE_DRAIN << 8, 40, "switching: waiting for DRAIN", status);
      fence_ports(SW_PORTS, r2);
      wait_taken(SW_PORTS, 5000, "switching: drain after the long off period");
      finish_ramp();
      wait_taken(AO_PORTS, 5000, "switching: dense events");
      ring_write(ADDR_SW_REJOIN, 32'(r2 % WRAP));
      poll_status(STATUS_SW_STATE, STATE_ON << 8, 40, "switching: waiting for ON", status);
      sw_present = 1'b1;
      ring_write(ADDR_RUN_STOP, 32'(e2 % WRAP));
      settle_ring();
      finish_rejoined("switching: long off period");

      // A gate that holds a detector 10 positron from just before the leave time keeps the domain
      // in LEAVING until the gate has closed and its increment is written.
      s2 = e2 + 2000;
      l2 = s2 + 300;
      plan_fill(ALL_PORTS, e2 + 701, s2 - 1);
      arm_run(s2, s2 + 100);
      plan_hit(0, s2);
      plan_hit(10, l2 - 1);
      plan_markers(AO_PORTS, l2);
      plan_markers(SW_PORTS, l2, SW_PORTS);
      plan_markers(AO_PORTS, l2 + 100);
      plan_markers(AO_PORTS, s2 + 600);
      commit_plan();
      hand_add(ACCEPTED);
      hand_check("switching: SW positron across the leave time");
      fence_ports(ALL_PORTS, l2);
      ring_write(ADDR_SW_OFF, 32'(l2 % WRAP));
      poll_status(STATUS_SW_STATE, STATE_LEAVING << 8, 40, "switching: waiting for LEAVING", status);
      fence_ports(ALL_PORTS, l2 + 101);
      wait_taken(ALL_PORTS, 2000, "switching: SW positron across the leave time");
      wait_cycles(100);
      ring_read(ADDR_STATUS, status);
      if ((status & (STATUS_SW_STATE | STATUS_GATE_OPEN)) != ((STATE_LEAVING << 8) | STATUS_GATE_OPEN))
        fail($sformatf("switching: STATUS %h with a detector 10 positron in the open gate, not LEAVING", status));
      fence_ports(AO_PORTS, 64'd1 << 40);
      poll_status(STATUS_SW_STATE, STATE_OFF << 8, 40, "switching: waiting for OFF after the gate", status);
      sw_present = 1'b0;
      expect_not_ready = SW_PORTS;
      wait_idle("switching: SW positron across the leave time");
      check_counters("switching: SW positron across the leave time");

      // A readout stalled by ro_ready holds the domain in LEAVING while the merged time runs more
      // than 2^23 units past the leave time. The switch-off must end as soon as the readout does.
      r3 = s2 + 2000;
      l3 = r3 + 10000;
      quiet_end = l3 + (64'd1 << 23) + 100000;
      plan_fill(AO_PORTS, s2 + 601, r3 - 1);
      plan_fill(ALL_PORTS, r3, l3 - 1);
      plan_markers(AO_PORTS, l3);
      plan_markers(SW_PORTS, l3, SW_PORTS);
      plan_fill(AO_PORTS, l3 + 1, quiet_end, '0, 4096);
      commit_plan();
      fence_ports(ALL_PORTS, r3);
      switch_on(r3, "switching: long LEAVING");
      fence_ports(ALL_PORTS, l3);
      wait_taken(ALL_PORTS, 5000, "switching: long LEAVING");
      ring_write(ADDR_SW_OFF, 32'(l3 % WRAP));
      poll_status(STATUS_SW_STATE, STATE_LEAVING << 8, 40, "switching: waiting for LEAVING", status);
      sw_present = 1'b0;
      model_readout(expected);
      ro_ready_percent = 0;
      open_readout();
      ring_write(ADDR_READOUT, 0);
      fence_ports(ALL_PORTS, 64'd1 << 40);
      wait_taken(ALL_PORTS, 40000, "switching: merged time past the leave time");
      expect_register(ADDR_MERGED_TIME, 32'(quiet_end % WRAP), "switching: MERGED_TIME with the readout held");
      ring_read(ADDR_STATUS, status);
      if ((status & (STATUS_SW_STATE | STATUS_BANK_BUSY | STATUS_OPERATION)) !=
          ((STATE_LEAVING << 8) | STATUS_BANK_BUSY | 32'h40))
        fail($sformatf("switching: STATUS %h with the readout held, expected LEAVING and the readout", status));
      ro_ready_percent = 100;
      compare_readout(expected, "switching: readout held across the leave time", 1'b0);
      poll_status(STATUS_SW_STATE, STATE_OFF << 8, 2, "switching: OFF after the held readout", status);
      expect_not_ready = SW_PORTS;
      check_errors(0, "switching: long LEAVING");

      // SW_ON while a readout of banks 1 to 8 is held by ro_ready. The SW-only clear waits for the
      // readout to end and then runs, so the state stays WAKING while the readout is held and
      // reaches DRAIN after it.
      r4 = quiet_end + 5000;
      plan_fill(AO_PORTS, quiet_end + 1, r4 - 1);
      plan_fill(ALL_PORTS, r4, r4 + 2000);
      commit_plan();
      fence_ports(ALL_PORTS, r4);
      model_readout(expected);
      ro_ready_percent = 0;
      open_readout();
      ring_write(ADDR_READOUT, 0);
      ring_write(ADDR_SW_ON, 0);
      expect_not_ready = '0;
      model_zero_banks(9, 16);
      wait_cycles(2000);
      ring_read(ADDR_STATUS, status);
      if ((status & (STATUS_SW_STATE | STATUS_BANK_BUSY | STATUS_OPERATION)) !=
          ((STATE_WAKING << 8) | STATUS_BANK_BUSY | 32'h40))
        fail($sformatf("switching: STATUS %h after SW_ON with the readout held, expected WAKING and the readout",
                       status));
      ro_ready_percent = 100;
      compare_readout(expected, "switching: readout held across SW_ON", 1'b0);
      poll_status(STATUS_SW_STATE, STATE_DRAIN << 8, 40, "switching: DRAIN after the held readout", status);
      wait_taken(AO_PORTS, 5000, "switching: SW_ON behind a readout");
      ring_write(ADDR_SW_REJOIN, 32'(r4 % WRAP));
      poll_status(STATUS_SW_STATE, STATE_ON << 8, 40, "switching: ON after the held readout", status);
      sw_present = 1'b1;
      finish_rejoined("switching: SW_ON behind a readout");
      pass();
    endtask

    // Releases every port after a rejoin, then checks the errors, the counters and a readout of
    // all sixteen banks.
    task finish_rejoined(string what);
      fence_ports(ALL_PORTS, 64'd1 << 40);
      wait_taken(ALL_PORTS, 10000, what);
      wait_idle(what);
      check_errors(0, what);
      check_counters(what);
      check_readout(what);
    endtask

    function void next_scenario(longint spacing);
      plan_fill(ALL_PORTS, scenario_time + 1, scenario_time + spacing - 1);
      scenario_time += spacing;
    endfunction

    // Waits for the markers up to last, then checks that the run has ended and the counts and banks.
    task finish_armed(longint last, string what);
      bit [6:0] addresses [$];
      bit [31:0] values [$];
      wait_taken(AO_PORTS, 2000, what);
      wait_cycles(40);
      addresses = '{ADDR_STATUS, ADDR_EVENTS_ACCEPTED};
      ring_read_many(addresses, values);
      if ((values[0] & (STATUS_IDLE_MASK | STATUS_ERRORS)) != 0 || values[1] !== model_count(ACCEPTED))
        fail($sformatf("%s: STATUS %h and EVENTS_ACCEPTED %0d after the markers at %h, expected %h and %0d", what,
                       values[0], values[1], 24'(last % WRAP), 32'h0, model_count(ACCEPTED)));
      check_counters(what);
      check_readout(what);
    endtask

    // TIMES ARMED FAR BEHIND THE MERGED TIME
    // Detector 8 holds back its word at base + 40, so the merge stops at base + 10 while the other
    // ports wait at base + 40. The start, or with stop set the stop of a run started at base + 5,
    // is armed 2^23 - 3 units before that merged time. It must fire on the next word, which lies
    // 2^23 + 27 units past it, so a compare of each word with the armed time alone misses it.
    task armed_behind(bit stop, longint base, string what);
      longint merged = base + 10;
      longint armed = merged - (WRAP / 2 - 3);
      bit [31:0] expected = stop ? (STATUS_RUN | STATUS_STOP_ARMED) : (STATUS_START_ARMED | STATUS_STOP_ARMED);
      bit [31:0] status;
      pulse_core_reset();
      clear_banks(what);
      write_settings(100, 0, 0, 1);
      hand = model_counts;
      if (stop) begin
        ring_write(ADDR_RUN_START, 32'((base + 5) % WRAP));
        model_arm_start(base + 5);
        settle_ring();
      end

      // merge held by detector 8
      plan_markers(AO_PORTS, merged);
      plan_markers(AO_PORTS & ~17'h100, base + 40);
      commit_plan();
      wait_taken(AO_PORTS, 2000, what);
      wait_cycles(40);
      expect_register(ADDR_MERGED_TIME, 32'(merged % WRAP), {what, ": merge held by detector 8"});

      // armed behind the merged time
      if (stop) begin
        ring_write(ADDR_RUN_STOP, 32'(armed % WRAP));
        model_arm_stop(armed);
      end else begin
        ring_write(ADDR_RUN_START, 32'(armed % WRAP));
        ring_write(ADDR_RUN_STOP, 32'((base + 3000) % WRAP));
        model_arm_start(armed);
        model_arm_stop(base + 3000);
        hand_add(ACCEPTED);
      end
      settle_ring();
      ring_read(ADDR_STATUS, status);
      if ((status & (STATUS_IDLE_MASK | STATUS_ERRORS)) != expected)
        fail($sformatf("%s: STATUS %h once armed, expected %h", what, status, expected));

      // next word, then one event
      plan_word(8, base + 40, 1'b1);
      plan_hit(0, base + 50);
      plan_hit(5, base + 60);
      plan_fill(AO_PORTS, base + 61, base + 4000);
      commit_plan();
      hand_check(what);
      if (model_hist[5][10] != (stop ? 0 : 1))
        fail($sformatf("bench: %s, bin 10 of bank 5 differs from the construction", what));
      finish_armed(base + 4000, what);
    endtask

    // START ARMED AT THE MERGED TIME
    // The muon port holds back its word after a muon at base + 10, so the merge stops there while
    // detectors 1 to 8 wait with markers at base + 10. The start, armed at exactly that merged time,
    // must fire on a second muon of the same timestamp, which merges first and opens a gate.
    task armed_at_merged(longint base, string what);
      longint merged = base + 10;
      bit [31:0] status;
      pulse_core_reset();
      clear_banks(what);
      write_settings(100, 0, 0, 1);
      hand = model_counts;

      // merge held by the muon port
      fence_ports(AO_PORTS, 64'd1 << 40);
      plan_hit(0, merged);
      plan_markers(AO_PORTS & ~17'h1, merged);
      commit_plan();
      wait_taken(AO_PORTS, 2000, what);
      wait_cycles(40);
      expect_register(ADDR_MERGED_TIME, 32'(merged % WRAP), {what, ": merge held by the muon port"});

      // armed at the merged time
      ring_write(ADDR_RUN_START, 32'(merged % WRAP));
      ring_write(ADDR_RUN_STOP, 32'((base + 3000) % WRAP));
      model_arm_start(merged);
      model_arm_stop(base + 3000);
      settle_ring();
      ring_read(ADDR_STATUS, status);
      if ((status & (STATUS_IDLE_MASK | STATUS_ERRORS)) != (STATUS_START_ARMED | STATUS_STOP_ARMED))
        fail($sformatf("%s: STATUS %h once armed, expected %h", what, status,
                       STATUS_START_ARMED | STATUS_STOP_ARMED));

      // second muon, then one event
      plan_hit(0, merged);
      plan_hit(3, merged + 10);
      plan_fill(AO_PORTS, merged + 11, base + 4000);
      commit_plan();
      hand_add(ACCEPTED);
      hand_check(what);
      if (model_hist[3][10] != 1)
        fail($sformatf("bench: %s, bin 10 of bank 3 differs from the construction", what));
      finish_armed(base + 4000, what);
    endtask

    task test_gates();
      longint t;
      longint start_a;
      longint stop_a;
      longint edge_time;
      cycle_limit = 80000;
      start_up();
      switch_on(1000, "gates");
      clear_banks("gates");
      write_settings(1000, 600, 0, 2);

      // run A, G = 1000 and P = 600
      start_a = 5000;
      plan_fill(ALL_PORTS, 1000, start_a - 1);
      plan_hit(0, start_a - 300);
      scenario_time = start_a;
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(1, t + 10);
      hand_add(PILEUP);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(1, t + 10);
      plan_hit(0, t + 599);
      hand_add(PILEUP);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(2, t + 10);
      plan_hit(0, t + 600);
      hand_add(ACCEPTED);
      hand_add(DEADTIME);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(3, t + 20);
      plan_hit(0, t + 999);
      hand_add(ACCEPTED);
      hand_add(DEADTIME);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(4, t + 30);
      plan_hit(0, t + 1000);
      plan_hit(4, t + 1040);
      hand_add(ACCEPTED, 2);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(0, t + 700);
      plan_hit(0, t + 1200);
      plan_hit(5, t + 1210);
      hand_add(EMPTY);
      hand_add(DEADTIME);
      hand_add(PILEUP);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(0, t);
      hand_add(PILEUP);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(6, t + 1000);
      hand_add(EMPTY);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(7, t + 999);
      hand_add(ACCEPTED);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(10, t + 1999);
      hand_add(EMPTY);
      next_scenario(3000);
      for (int detector = 1; detector <= 16; detector++) begin
        t = scenario_time;
        plan_hit(0, t);
        plan_hit(detector, t);
        hand_add(ACCEPTED);
        next_scenario(3000);
      end
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(3, t + 5);
      plan_hit(11, t + 5);
      hand_add(MULTIPLE);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(2, t + 5);
      plan_hit(2, t + 6);
      hand_add(MULTIPLE);
      next_scenario(3000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(8, t);
      plan_hit(12, t + 1);
      hand_add(MULTIPLE);
      next_scenario(3000);
      for (int k = 0; k < 24; k++) begin
        t = scenario_time;
        plan_hit(0, t);
        plan_hit($urandom_range(16, 1), t);
        hand_add(ACCEPTED);
        next_scenario(2000);
      end
      stop_a = scenario_time;
      plan_hit(0, stop_a);
      plan_hit(1, stop_a + 5);
      next_scenario(3000);

      // run B starts and stops on one word
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(2, t + 5);
      next_scenario(3000);
      edge_time = scenario_time;
      plan_fill(ALL_PORTS, edge_time - 1, edge_time - 1);
      arm_run(start_a, stop_a);
      commit_plan();
      hand_check("run A");
      fence_ports(ALL_PORTS, t);
      wait_taken(ALL_PORTS, 10000, "gates: run A");
      wait_idle("gates: run A");
      arm_run(t, t);
      fence_ports(ALL_PORTS, edge_time);
      wait_taken(ALL_PORTS, 10000, "gates: run B");
      wait_idle("gates: run B");
      check_counters("gates: runs A and B");

      // run C is armed with a start that the merged time has already passed
      t = edge_time;
      plan_hit(0, t);
      plan_hit(2, t + 10);
      hand_add(ACCEPTED);
      scenario_time = t;
      next_scenario(3000);
      ring_write(ADDR_RUN_START, 32'((t - 500) % WRAP));
      ring_write(ADDR_RUN_STOP, 32'((t + 500) % WRAP));
      settle_ring();
      model_arm_start(t - 500);
      model_arm_stop(t + 500);
      commit_plan();
      hand_check("run C");
      fence_ports(ALL_PORTS, scenario_time);
      wait_taken(ALL_PORTS, 10000, "gates: run C");
      wait_idle("gates: run C");

      // run D, G = 80,000 and P = 96,000, so P' = 80,000
      write_settings(80000, 96000, 0, 156);
      start_a = scenario_time;
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(1, t + 20000);
      plan_hit(0, t + 90000);
      plan_hit(2, t + 120000);
      hand_add(ACCEPTED, 2);
      next_scenario(300000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(0, t + 79999);
      hand_add(PILEUP);
      next_scenario(300000);
      t = scenario_time;
      plan_hit(0, t);
      plan_hit(0, t + 80000);
      hand_add(EMPTY, 2);
      next_scenario(300000);
      arm_run(start_a, scenario_time);
      plan_markers(ALL_PORTS, scenario_time);
      commit_plan();
      hand_check("run D");
      if (model_hist[1][128] != 1 || model_hist[2][192] != 1)
        fail("bench: run D bins differ from the construction");
      fence_ports(ALL_PORTS, 64'd1 << 40);
      wait_taken(ALL_PORTS, 20000, "gates: run D");
      wait_idle("gates: run D");
      check_errors(0, "gates");
      check_counters("gates");
      check_readout("gates");

      // run E, after a core reset, starts on the word after a start armed 2^23 - 3 units behind
      armed_behind(1'b0, 64'h01A0_0000, "gates: run E, start armed 2^23 - 3 units behind the merged time");

      // run F, after a core reset, starts on a second muon at a start armed at the merged time
      armed_at_merged(64'h01B0_0000, "gates: run F, start armed at the merged time");
      pass();
    endtask

    // BIN EDGES
    // One event a gate: a muon at t and one positron at t + difference, closed by markers at t + G.
    task bin_events(longint gate, longint differences [$], string what);
      longint start_time = scenario_time;
      longint step = gate < 4096 ? gate : 4096;
      foreach (differences[i]) begin
        longint t = scenario_time;
        plan_hit(0, t);
        plan_hit(1 + i % 8, t + differences[i]);
        plan_fill(AO_PORTS, t + 1, t + gate, '0, step);
        scenario_time = t + gate + 1;
      end
      arm_run(start_time, scenario_time);
      plan_markers(AO_PORTS, scenario_time);
      commit_plan();
      fence_ports(AO_PORTS, 64'd1 << 40);
      wait_taken(AO_PORTS, 40000, what);
      wait_idle(what);
      scenario_time += 1;
    endtask

    task test_bins();
      longint differences [$];
      longint offset;
      longint width;
      int total;
      cycle_limit = 120000;
      start_up();
      clear_banks("bins");
      plan_fill(AO_PORTS, 1000, 3000);
      commit_plan();
      scenario_time = 3001;

      // every bin edge, W = 7 and O = 13
      offset = 13;
      width = 7;
      write_settings(3700, 100, offset, width);
      for (int k = 0; k <= BINS; k++) begin
        differences.push_back(offset + k * width - 1);
        differences.push_back(offset + k * width);
      end
      bin_events(3700, differences, "bins: every edge");
      for (int b = 1; b <= 8; b++)
        for (int k = 0; k < BINS; k++)
          total += model_hist[b][k];
      if (total != 2 * BINS || model_count(OUT_OF_RANGE) != 2)
        fail("bench: the bin edges do not give two counts a bin");
      check_counters("bins: every edge");

      // a written width of 0 is stored as 1
      write_settings(600, 100, 0, 0);
      expect_register(ADDR_BIN_WIDTH, 1, "bins: width 0");
      differences = '{0, 1, 511, 512, 599};
      bin_events(600, differences, "bins: width 1");

      // reset values, G = 80,000 and W = 156, whose last 128 units lie past bin 511
      write_settings(80000, 80000, 0, 156);
      differences = '{155, 156, 79871, 79872, 79999};
      bin_events(80000, differences, "bins: reset values");

      // a wide bin and a large offset
      write_settings(600000, 100, 5, 1000);
      differences = '{5 + 999, 5 + 1000, 5 + 511999, 5 + 512000};
      bin_events(600000, differences, "bins: width 1000");
      write_settings(1001000, 100, 1000000, 1);
      differences = '{999999, 1000000, 1000511, 1000512};
      bin_events(1001000, differences, "bins: offset 1,000,000");
      check_errors(0, "bins");
      check_counters("bins");
      check_readout("bins");
      pass();
    endtask

    // REGISTER ACCESS AND REFUSED COMMANDS
    task test_registers();
      bit [6:0] addresses [$];
      bit [31:0] values [$];
      bit [31:0] expected [$];
      bit [39:0] frames [$];
      bit [39:0] returned [$];
      bit [39:0] returned_expected [$];
      bit [31:0] status;
      longint t = 5000;
      cycle_limit = 80000;
      start_up();

      // values after reset
      addresses = '{ADDR_ID, ADDR_GATE_LENGTH, ADDR_PILEUP_WINDOW, ADDR_BIN_OFFSET, ADDR_BIN_WIDTH, ADDR_STATUS,
                    7'h24, 7'h25, 7'h26, 7'h27, 7'h28, 7'h29};
      expected = '{ID_VALUE, 80000, 80000, 0, 156, 0, 0, 0, 0, 0, 0, 0};
      ring_read_many(addresses, values);
      foreach (addresses[i])
        if (values[i] !== expected[i])
          fail($sformatf("registers: 0x%02h reads %h after reset, expected %h", addresses[i], values[i],
                         expected[i]));

      // field widths
      write_settings(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
      addresses = '{ADDR_GATE_LENGTH, ADDR_PILEUP_WINDOW, ADDR_BIN_OFFSET, ADDR_BIN_WIDTH};
      expected = '{32'h7F_FFFF, 32'h7F_FFFF, 32'h7F_FFFF, 32'h3FFF};
      ring_read_many(addresses, values);
      foreach (addresses[i])
        if (values[i] !== expected[i])
          fail($sformatf("registers: 0x%02h reads %h after writing ones, expected %h", addresses[i], values[i],
                         expected[i]));
      write_settings(1000, 400, 0, 2);

      // section contents after each kind of latch
      frames = '{read_frame(ADDR_ID), write_frame(ADDR_GATE_LENGTH, 1000), read_frame(ADDR_GATE_LENGTH),
                 write_frame(ADDR_STATUS, 32'h5A5A_A5A5), read_frame(ADDR_BIN_WIDTH), read_frame(ADDR_ID)};
      returned_expected = '{frames[1], {1'b0, ADDR_ID, ID_VALUE}, frames[3], {1'b0, ADDR_GATE_LENGTH, 32'd1000}};
      ring_run(frames, returned);
      foreach (returned_expected[i])
        if (returned[i + 2] !== returned_expected[i])
          fail($sformatf("registers: frame %0d shifted out %010h after the latch of %010h, expected %010h", i + 2,
                         returned[i + 2], frames[i + 1], returned_expected[i]));

      // write-only and unused addresses read 0, read-only ones ignore writes
      ring_write(ADDR_ID, 32'h1234_5678);
      ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
      ring_write(ADDR_EVENTS_ACCEPTED, 32'h55);
      ring_write(7'h05, 32'h77);
      ring_write(7'h7F, 32'h77);
      addresses = '{7'h05, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h18, 7'h19, 7'h1A, 7'h1F, 7'h23, 7'h2A, 7'h40, 7'h7F,
                    ADDR_ID, ADDR_STATUS, ADDR_EVENTS_ACCEPTED, ADDR_GATE_LENGTH};
      expected = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, ID_VALUE, 0, 0, 1000};
      ring_read_many(addresses, values);
      foreach (addresses[i])
        if (values[i] !== expected[i])
          fail($sformatf("registers: 0x%02h reads %h, expected %h", addresses[i], values[i], expected[i]));

      // commands outside their states
      ring_write(ADDR_RUN_STOP, 32'h100);
      check_errors(STATUS_CMD_REFUSED, "RUN_STOP with no run");
      ring_write(ADDR_ERROR_CLEAR, 0);
      check_errors(0, "ERROR_CLEAR");
      ring_write(ADDR_SW_REJOIN, 32'h100);
      check_errors(STATUS_CMD_REFUSED, "SW_REJOIN while off");
      ring_write(ADDR_ERROR_CLEAR, 0);
      ring_write(ADDR_SW_OFF, 32'h100);
      check_errors(STATUS_CMD_REFUSED, "SW_OFF while off");
      ring_write(ADDR_ERROR_CLEAR, 0);
      ring_write(ADDR_CLEAR, 0);
      ring_write(ADDR_READOUT, 0);
      model_clear();
      wait_idle("registers: clear");
      check_errors(STATUS_CMD_REFUSED, "READOUT during a clear");
      ring_write(ADDR_ERROR_CLEAR, 0);

      // STATUS across a run, the merge held by the fence
      plan_fill(AO_PORTS, 1000, t - 1);
      plan_hit(0, t + 10);
      plan_hit(2, t + 20);
      plan_markers(AO_PORTS, t + 50);
      plan_markers(AO_PORTS, t + 500);
      plan_markers(AO_PORTS, t + 2000);
      arm_run(t, t + 100);
      commit_plan();
      fence_ports(AO_PORTS, t);
      wait_taken(AO_PORTS, 2000, "registers");
      wait_cycles(40);
      ring_read(ADDR_STATUS, status);
      if ((status & STATUS_IDLE_MASK) != (STATUS_START_ARMED | STATUS_STOP_ARMED))
        fail($sformatf("registers: STATUS %h before the start, expected start and stop armed", status));
      expect_register(ADDR_MERGED_TIME, 32'(t - 1), "MERGED_TIME held at the fence");
      ring_write(ADDR_RUN_START, 32'(t + 5));
      ring_write(ADDR_GATE_LENGTH, 5);
      check_errors(STATUS_CMD_REFUSED | STATUS_CONFIG_REFUSED, "RUN_START and GATE_LENGTH with a start armed");
      ring_write(ADDR_ERROR_CLEAR, 0);
      fence_ports(AO_PORTS, t + 51);
      wait_taken(AO_PORTS, 2000, "registers");
      wait_cycles(40);
      ring_read(ADDR_STATUS, status);
      if ((status & STATUS_IDLE_MASK) != (STATUS_RUN | STATUS_STOP_ARMED | STATUS_GATE_OPEN))
        fail($sformatf("registers: STATUS %h inside the run, expected run, stop armed and gate open", status));
      ring_write(ADDR_BIN_WIDTH, 9);
      ring_write(ADDR_MBIST, 0);
      check_errors(STATUS_CONFIG_REFUSED, "BIN_WIDTH during a run");
      fence_ports(AO_PORTS, t + 1000);
      wait_taken(AO_PORTS, 2000, "registers");
      wait_cycles(40);
      ring_read(ADDR_STATUS, status);
      if ((status & STATUS_IDLE_MASK) != (STATUS_GATE_OPEN | STATUS_BANK_BUSY))
        fail($sformatf("registers: STATUS %h after the stop, expected the gate open and MBIST waiting", status));
      ring_write(ADDR_PILEUP_WINDOW, 9);
      expect_register(ADDR_PILEUP_WINDOW, 400, "PILEUP_WINDOW with a gate open");
      expect_register(ADDR_BIN_WIDTH, 2, "BIN_WIDTH written during the run");
      fence_ports(AO_PORTS, 64'd1 << 40);
      model_zero_banks(1, 8);
      wait_idle("registers: memory test after the gate");
      ring_read(ADDR_STATUS, status);
      if ((status & (STATUS_MBIST_DONE | STATUS_MBIST_PASS)) != (STATUS_MBIST_DONE | STATUS_MBIST_PASS))
        fail($sformatf("registers: STATUS %h after the memory test", status));
      hand_add(ACCEPTED);
      hand_check("registers");
      check_counters("registers");
      ring_write(ADDR_ERROR_CLEAR, 0);
      check_errors(0, "registers");
      check_readout("registers");

      // after a core reset, a stop armed 2^23 - 3 units behind ends the run on the next word
      armed_behind(1'b1, 64'h0130_0000, "registers: stop armed 2^23 - 3 units behind the merged time");
      pass();
    endtask

    // RESETS
    task pulse_core_reset(int cycles = 4);
      @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      model_reset_core();
      sw_present = 1'b0;
      expect_not_ready = SW_PORTS;
      #(core_period * cycles);
      core_rst_n = 1'b1;
    endtask

    task pulse_ring_reset(int cycles = 4);
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      ring_rst_n = 1'b0;
      #(RING_PERIOD * cycles);
      ring_rst_n = 1'b1;
    endtask

    task wait_frame_done();
      while (ring_returns.size() < 1)
        @(posedge ring_clk);
      ring_returns.delete();
    endtask

    // Marker traffic on detectors 1 to 8 that keeps the ports busy for about count cycles.
    function void plan_marker_traffic(int count);
      plan_traffic(count, AO_PORTS, 0, 0, 30);
      traffic_time += 1;
      plan_markers(AO_PORTS, traffic_time);
    endfunction

    // CORE RESET AGAINST A RING ACCESS
    // The core reset is asserted a quarter period after the core edge that lies offset cycles after
    // the access's latch, from before the core takes the access until its reply has fallen, and held
    // for 4, 7 and 12 cycles. A write of GATE_LENGTH must then read back as written (the core had not
    // taken it) or as 80,000 (it had). A read of MERGED_TIME with traffic running must return the
    // snapshot of a time merged before the reset (taken), or 0 (not taken: a waiting read is taken as
    // the reset ends, before a word can merge again). Which of the two depends only on the point, so
    // the outcome must change once, from not taken to taken, at one offset for every length, and a
    // reset asserted up to the latch must find the access not taken.
    localparam int ACCESS_OFFSET_FIRST = -3;
    localparam int ACCESS_OFFSET_LAST = 24;
    string sweep_faults [$];

    task reset_against_access(bit write, int offset, int length, int point, output bit taken);
      bit [31:0] written = 32'(1000 + point);
      bit [6:0] address = write ? ADDR_GATE_LENGTH : ADDR_MERGED_TIME;
      bit [31:0] value;
      longint before_reset;
      realtime latch;
      realtime earlier_start = ring_frame_start;
      string access = write ? "write of GATE_LENGTH" : "read of MERGED_TIME";
      string what = $sformatf("resets: core reset of %0d cycles at %0d cycles from the latch of a %s", length, offset,
                              access);
      if (!write) begin
        traffic_begin(traffic_time + 1000);
        plan_marker_traffic(900);
        commit_plan();
        wait_cycles(60);
      end
      ring_returns.delete();
      ring_frames.push_back(write ? write_frame(address, written) : read_frame(address));
      while (ring_frame_start == earlier_start)
        @(negedge ring_clk);
      latch = ring_frame_start + 40.5 * RING_PERIOD;
      wait_until(latch + (offset - 1) * core_period);
      @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      model_reset_core();
      #(core_period * length);
      before_reset = latest_taken;
      core_rst_n = 1'b1;
      wait_frame_done();
      if (write) begin
        ring_read(address, value);
      end else begin
        bit [39:0] frames [$];
        bit [39:0] returned [$];
        frames = '{read_frame(ADDR_ID), read_frame(ADDR_ID)};
        ring_run(frames, returned);
        if (returned[1][39:32] !== {1'b0, address})
          fail($sformatf("%s: the read returned frame %010h", what, returned[1]));
        value = returned[1][31:0];
      end
      if (write) begin
        if (value !== written && value !== 80000)
          fail($sformatf("%s: GATE_LENGTH reads %0d, neither the written %0d nor the reset value", what, value,
                         written));
        taken = value !== written;
      end else begin
        if (value > before_reset)
          fail($sformatf("%s: MERGED_TIME reads %0d, later than every word taken before the reset (%0d)", what,
                         value, before_reset));
        taken = value != 0;
      end
      if (taken && offset <= 0)
        fail($sformatf("%s: the access counts as taken by a reset asserted before its latch", what));
      wait_taken(AO_PORTS, 5000, what);
    endtask

    // Faults of the outcome pattern are collected, so that both sweeps are seen before the verdict.
    task sweep_reset_against_access(bit write, output int switch_offset);
      int lengths [3] = '{4, 7, 12};
      string kind = write ? "write" : "read";
      switch_offset = 0;
      foreach (lengths[i]) begin
        string line = "";
        int first_taken = ACCESS_OFFSET_LAST + 1;
        for (int offset = ACCESS_OFFSET_FIRST; offset <= ACCESS_OFFSET_LAST; offset++) begin
          bit taken;
          reset_against_access(write, offset, lengths[i], (offset - ACCESS_OFFSET_FIRST) + 100 * i, taken);
          line = {line, taken ? " T" : " -"};
          if (taken && first_taken > ACCESS_OFFSET_LAST)
            first_taken = offset;
          if (!taken && first_taken <= ACCESS_OFFSET_LAST)
            sweep_faults.push_back($sformatf("resets: a %s reset of %0d cycles at %0d cycles finds the access %s:%s",
                                             kind, lengths[i], offset, "not taken after taken", line));
        end
        $display("resets: %s, core reset of %0d cycles from %0d to %0d cycles after the latch (T taken):%s",
                 kind, lengths[i], ACCESS_OFFSET_FIRST, ACCESS_OFFSET_LAST, line);
        if (first_taken > ACCESS_OFFSET_LAST)
          sweep_faults.push_back($sformatf("resets: no %s reset of %0d cycles finds the access taken", kind,
                                           lengths[i]));
        if (i > 0 && first_taken != switch_offset)
          sweep_faults.push_back($sformatf("resets: a %s counts as taken from offset %0d with a %0d-cycle reset, %s",
                                           kind, first_taken, lengths[i],
                                           $sformatf("from %0d with %0d", switch_offset, lengths[i - 1])));
        switch_offset = first_taken;
      end
    endtask

    task test_resets();
      bit [39:0] frames [$];
      bit [39:0] returned [$];
      bit [31:0] value;
      bit [31:0] previous;
      bit [6:0] addresses [$];
      bit [31:0] values [$];
      bit [31:0] expected [$];
      longint t;
      longint first_transfer;
      realtime latch;
      realtime released;
      int write_switch;
      int read_switch;
      cycle_limit = 400000;

      // From the start state (random with +verilator+rand+reset+2), both resets at their minimum
      // length. The ring domain leaves reset through its two-stage synchronizer two edges after
      // ring_rst_n rises, so a frame starts shifting on the third edge, the first after the reset
      // has ended. The hit ports offer words throughout.
      traffic_begin(1000);
      plan_marker_traffic(2000);
      commit_plan();
      fence_ports(AO_PORTS, 64'd1 << 40);
      wait_cycles(6);
      ports_on = AO_PORTS;
      fork
        reset_both(4, 4);
        begin
          while (ring_rst_n !== 1'b0)
            #1;
          while (ring_rst_n !== 1'b1)
            #1;
          repeat (2)
            @(posedge ring_clk);
          ring_returns.delete();
          ring_frames.push_back(write_frame(ADDR_GATE_LENGTH, 1000));
        end
        begin
          while (core_rst_n !== 1'b0)
            #1;
          while (core_rst_n !== 1'b1)
            #1;
          released = $realtime;
          first_transfer = taken_total;
          while (taken_total == first_transfer)
            @(negedge core_clk);
          $display("resets: first hit word taken within %0.1f ns of core_rst_n rising", $realtime - released);
        end
      join
      wait_frame_done();
      model_gate_length = 1000;
      ports_on = ALL_PORTS;
      expect_register(ADDR_GATE_LENGTH, 1000, "resets: frame at the first ring edge after reset");

      // A frame that starts one edge early loses its first bit to the ring reset, so this write
      // arrives as a read of GATE_LENGTH and returns the empty read result.
      pulse_ring_reset(4);
      @(posedge ring_clk);
      frames = '{write_frame(ADDR_GATE_LENGTH, 1234), read_frame(ADDR_ID)};
      ring_run(frames, returned);
      if (returned[1] !== 40'h0)
        fail($sformatf("resets: a write shifted from the second edge after a ring reset left %010h", returned[1]));
      expect_register(ADDR_GATE_LENGTH, 1000, "resets: write shifted from the second ring edge after reset");
      clear_banks("resets: clear of the start state");
      write_settings(1000, 500, 0, 1);

      // core reset alone in mid-traffic, with a ring write latched while it is low
      wait_taken(AO_PORTS, 5000, "resets: traffic across the first reset");
      t = traffic_time + 10;
      traffic_begin(t);
      plan_clean_events(80, AO_PORTS, 1000);
      arm_run(t, traffic_time + 1);
      plan_fill(AO_PORTS, traffic_time + 1, traffic_time + 1001);
      traffic_time += 1001;
      t = traffic_time + 1002;
      traffic_begin(t);
      plan_marker_traffic(4000);
      commit_plan();
      fence_ports(AO_PORTS, t);
      wait_taken(AO_PORTS, 10000, "resets: events before the core reset");
      wait_idle("resets: events before the core reset");
      check_counters("resets: events before the core reset");
      if (bank_total(1, 8) < 20)
        fail("bench: too few events before the core reset");
      fence_ports(AO_PORTS, 64'd1 << 40);
      wait_cycles(200);
      ring_returns.delete();
      ring_frames.push_back(write_frame(ADDR_GATE_LENGTH, 777));
      begin
        realtime earlier_start = ring_frame_start;
        while (ring_frame_start == earlier_start)
          @(negedge ring_clk);
      end
      latch = ring_frame_start + 40.5 * RING_PERIOD;
      wait_until(latch - 3.0 * core_period);
      pulse_core_reset(4);
      model_gate_length = 777;
      wait_frame_done();
      wait_cycles(10);
      addresses = '{ADDR_STATUS, ADDR_GATE_LENGTH, ADDR_PILEUP_WINDOW, ADDR_BIN_OFFSET, ADDR_BIN_WIDTH, 7'h24, 7'h29};
      expected = '{0, 777, 80000, 0, 156, 0, 0};
      ring_read_many(addresses, values);
      foreach (addresses[i])
        if (values[i] !== expected[i])
          fail($sformatf("resets: 0x%02h reads %h after a core reset with a write latched in it, expected %h",
                         addresses[i], values[i], expected[i]));
      wait_taken(AO_PORTS, 10000, "resets: marker traffic after the core reset");

      // ring reset alone in mid-traffic, in the middle of a frame, with a run active
      write_settings(1000, 500, 0, 1);
      t = traffic_time + 10;
      traffic_begin(t);
      plan_clean_events(80, AO_PORTS, 1000);
      arm_run(t, traffic_time + 1);
      plan_fill(AO_PORTS, traffic_time + 1, traffic_time + 1001);
      traffic_time += 1001;
      commit_plan();
      start_ramp(AO_PORTS, t, traffic_time + 1, 40);
      wait_cycles(600);
      ring_returns.delete();
      ring_frames.push_back(read_frame(ADDR_STATUS));
      repeat (15)
        @(posedge ring_clk);
      pulse_ring_reset(4);
      addresses = '{ADDR_GATE_LENGTH, ADDR_STATUS};
      ring_read_many(addresses, values);
      if (values[0] !== 1000 || (values[1] & (STATUS_RUN | STATUS_START_ARMED)) != STATUS_RUN)
        fail($sformatf("resets: after a ring reset in a run, GATE_LENGTH %0d and STATUS %h", values[0], values[1]));
      finish_ramp();
      fence_ports(AO_PORTS, 64'd1 << 40);
      wait_taken(AO_PORTS, 10000, "resets: events across the ring reset");
      wait_idle("resets: events across the ring reset");
      check_counters("resets: events across the ring reset");
      check_readout("resets: banks kept across the core reset");

      // both resets together in mid-traffic, with a write in the crossing
      t = traffic_time + 10;
      traffic_begin(t);
      plan_marker_traffic(3000);
      commit_plan();
      wait_cycles(300);
      ring_returns.delete();
      ring_frames.push_back(write_frame(ADDR_PILEUP_WINDOW, 1234));
      while (ring_returns.size() < 1)
        @(posedge ring_clk);
      ring_returns.delete();
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      model_reset_core();
      #(RING_PERIOD * 4);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      addresses = '{ADDR_ID, ADDR_STATUS, ADDR_GATE_LENGTH, ADDR_PILEUP_WINDOW, ADDR_BIN_OFFSET, ADDR_BIN_WIDTH};
      expected = '{ID_VALUE, 0, 80000, 80000, 0, 156};
      ring_read_many(addresses, values);
      foreach (addresses[i])
        if (values[i] !== expected[i])
          fail($sformatf("resets: 0x%02h reads %h after both resets with a write in flight, expected %h",
                         addresses[i], values[i], expected[i]));
      wait_taken(AO_PORTS, 10000, "resets: traffic across both resets");

      // ring reset in each ring cycle after the latch of a write, the phase moving each time
      previous = 0;
      for (int k = 0; k < 8; k++) begin
        ring_stretch = 1.3 * (k + 1);
        ring_returns.delete();
        ring_frames.push_back(write_frame(ADDR_BIN_OFFSET, 32'(100 + k)));
        wait_frame_done();
        repeat (k)
          @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b0;
        #(RING_PERIOD * 4);
        ring_rst_n = 1'b1;
        ring_read(ADDR_BIN_OFFSET, value);
        if (value !== previous && value !== 32'(100 + k))
          fail($sformatf("resets: ring reset %0d ring cycles after a write left BIN_OFFSET at %0d", k, value));
        previous = value;
      end
      write_settings(1000, 500, 0, 1);
      expect_register(ADDR_BIN_OFFSET, 0, "resets: write after the ring reset sweep");

      // ring reset in each ring cycle after the latch of a read
      for (int k = 0; k < 8; k++) begin
        ring_stretch = 0.7 * (k + 1);
        ring_returns.delete();
        ring_frames.push_back(read_frame(ADDR_MERGED_TIME));
        wait_frame_done();
        repeat (k)
          @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b0;
        #(RING_PERIOD * 4);
        ring_rst_n = 1'b1;
        expect_register(ADDR_ID, ID_VALUE, $sformatf("resets: read after a ring reset %0d cycles into a read", k));
      end

      // core reset against a write and a read in the crossing
      sweep_reset_against_access(1'b1, write_switch);
      sweep_reset_against_access(1'b0, read_switch);
      if (read_switch != write_switch)
        sweep_faults.push_back($sformatf("resets: a read counts as taken from offset %0d and a write from %0d",
                                         read_switch, write_switch));
      foreach (sweep_faults[i])
        $display("%s", sweep_faults[i]);
      if (sweep_faults.size() > 0)
        fail(sweep_faults[0]);
      expect_register(ADDR_ID, ID_VALUE, "resets: read after the sweeps");
      model_gate_length = 80000;
      ring_write(ADDR_GATE_LENGTH, 80000);

      // core reset in each core cycle after the latch of a read
      for (int k = 0; k < 8; k++) begin
        ring_returns.delete();
        ring_frames.push_back(read_frame(ADDR_STATUS));
        wait_frame_done();
        repeat (k)
          @(posedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 1'b0;
        #(core_period * 4);
        core_rst_n = 1'b1;
        model_reset_core();
        expect_register(ADDR_ID, ID_VALUE, $sformatf("resets: read after a core reset %0d cycles into a read", k));
      end

      // A core reset held across two write frames. The first write is in flight when the core is
      // reset and must be applied after the reset ends. The second latches while the first still
      // waits, so it may be applied or not. The reset waits for the last read's handshake to end,
      // which would otherwise hold back the first write as well.
      repeat (10)
        @(posedge ring_clk);
      @(posedge core_clk);
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      model_reset_core();
      frames = '{write_frame(ADDR_GATE_LENGTH, 4321), write_frame(ADDR_BIN_OFFSET, 77)};
      ring_run(frames, returned);
      #(RING_PERIOD * 3);
      core_rst_n = 1'b1;
      addresses = '{ADDR_GATE_LENGTH, ADDR_BIN_OFFSET};
      ring_read_many(addresses, values);
      if (values[0] !== 4321 || (values[1] !== 0 && values[1] !== 77))
        fail($sformatf("resets: GATE_LENGTH %0d and BIN_OFFSET %0d after two writes in one core reset", values[0],
                       values[1]));
      model_gate_length = 4321;
      model_offset = values[1];

      // core reset in the middle of a readout
      write_settings(1000, 500, 0, 1);
      t = traffic_time + 10;
      traffic_begin(t);
      plan_clean_events(50, AO_PORTS, 1000);
      arm_run(t, traffic_time + 1);
      plan_fill(AO_PORTS, traffic_time + 1, traffic_time + 1001);
      traffic_time += 1001;
      commit_plan();
      wait_taken(AO_PORTS, 10000, "resets: events before the readout");
      wait_idle("resets: events before the readout");
      open_readout();
      ring_write(ADDR_READOUT, 0);
      while (ro_words.size() < 1000)
        @(negedge core_clk);
      pulse_core_reset(4);
      value = ro_words.size();
      wait_cycles(300);
      if (ro_words.size() != value)
        fail("resets: readout words after a core reset ended the readout");
      ro_expected = 1'b0;
      clear_banks("resets: clear after the interrupted readout");

      // A command latched while the core reset is low must be taken once after it. Taken twice,
      // the second CLEAR would be refused and set CMD_REFUSED.
      ring_returns.delete();
      ring_frames.push_back(write_frame(ADDR_CLEAR, 0));
      begin
        realtime earlier_start = ring_frame_start;
        while (ring_frame_start == earlier_start)
          @(negedge ring_clk);
      end
      latch = ring_frame_start + 40.5 * RING_PERIOD;
      wait_until(latch - 2.0 * core_period);
      pulse_core_reset(4);
      model_clear();
      wait_frame_done();
      wait_cycles(700);
      expect_register(ADDR_STATUS, 0, "resets: STATUS after a clear latched in a core reset");

      // the domain goes off at core reset
      switch_on(traffic_time + 5, "resets");
      pulse_core_reset(4);
      wait_cycles(20);
      expect_register(ADDR_STATUS, 0, "resets: STATUS after a core reset with the domain on");

      // test_mode opens the SW clock and releases isolation and the SW reset, even in OFF. The
      // reset pins stay high, so every other port must stay ready.
      test_mode = 1'b1;
      expect_not_ready = '0;
      wait_cycles(6);
      for (int i = 0; i < 20; i++) begin
        if (hit_ready !== ALL_PORTS)
          fail($sformatf("resets: ports ready %b with test_mode high", hit_ready));
        @(negedge core_clk);
      end

      // In test mode core_rst_n reaches the SW domain straight through its synchronizers.
      #(core_period / 4.0);
      core_rst_n = 1'b0;
      model_reset_core();
      #(core_period * 4);
      core_rst_n = 1'b1;
      wait_cycles(4);
      for (int i = 0; i < 20; i++) begin
        if (hit_ready !== ALL_PORTS)
          fail($sformatf("resets: ports ready %b after a core reset with test_mode high", hit_ready));
        @(negedge core_clk);
      end
      test_mode = 1'b0;
      @(negedge core_clk);
      if (hit_ready[16:9] !== 8'h00)
        fail($sformatf("resets: SW ports ready %b after test_mode fell", hit_ready[16:9]));
      expect_not_ready = SW_PORTS;
      wait_cycles(20);
      pulse_core_reset(4);
      wait_cycles(20);
      expect_register(ADDR_STATUS, 0, "resets: STATUS after test_mode");

      // a last run shows the block working
      write_settings(1000, 500, 0, 1);
      t = traffic_time + 10;
      traffic_begin(t);
      plan_clean_events(50, AO_PORTS, 1000);
      arm_run(t, traffic_time + 1);
      plan_fill(AO_PORTS, traffic_time + 1, traffic_time + 1001);
      traffic_time += 1001;
      commit_plan();
      wait_taken(AO_PORTS, 10000, "resets: last run");
      wait_idle("resets: last run");
      check_errors(0, "resets");
      check_counters("resets: last run");
      check_readout("resets: last run");
      pass();
    endtask

  endclass

  Bench bench = new;

  // TEST SELECTION
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Both resets fall before the first clock edge, except where the resets test clocks the start state.
    if (test_name != "resets") begin
      #1;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
    end
    bench.model_reset_core();
    bench.model_zero_banks(0, 16);
    case (test_name)
      "workload": bench.test_workload();
      "cases": bench.test_cases();
      "readout": bench.test_readout();
      "mbist": bench.test_mbist();
      "workload_mbist": bench.test_workload_mbist();
      "forwarding": bench.test_forwarding();
      "bank_ops": bench.test_bank_ops();
      "switching": bench.test_switching();
      "gates": bench.test_gates();
      "bins": bench.test_bins();
      "registers": bench.test_registers();
      "resets": bench.test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
