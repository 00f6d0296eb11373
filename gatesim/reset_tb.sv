`timescale 1ns/1ps

module reset_tb;

  string test_name = "gatesim-reset";

  `include "harness.svh"
  `include "netlist.svh"

  localparam [16:0] AO_PORTS = 17'h001FF;
  localparam [16:0] SW_PORTS = 17'h1FE00;
  localparam integer CORE_RESET_CYCLES = 4;
  localparam integer RING_RESET_CYCLES = 4;
  localparam [23:0] REPLY_RESET_CYCLES = {8'd12, 8'd7, 8'd4};   // a byte each
  localparam [6:0] ADDR_GATE_LENGTH = 7'h01;
  localparam [6:0] ADDR_PILEUP_WINDOW = 7'h02;
  localparam [6:0] ADDR_BIN_OFFSET = 7'h03;
  localparam [6:0] ADDR_BIN_WIDTH = 7'h04;
  localparam [6:0] ADDR_RUN_START = 7'h10;
  localparam [6:0] ADDR_RUN_STOP = 7'h11;
  localparam [6:0] ADDR_MERGED_TIME = 7'h22;
  localparam [6:0] ADDR_EVENTS_PILEUP = 7'h25;
  localparam [31:0] STATUS_SW_STATE = 32'h700;
  localparam [31:0] STATUS_ERRORS = 32'h70000;

  // FRONT ENDS
  // Every port that is on offers a word at every cycle. The ports step in lockstep: word n of
  // every port has time BASE + n * STEP. Port 0 sends a muon every 16 words, and one of
  // detectors 1 to 8 in turn a positron positron_word words later (1 unless a case changes it
  // while no word is offered), and all other words are markers. A word is taken at a rising
  // edge where its valid and ready are both high, and the next one is offered at the falling
  // edge. A port offers no word past limit, which only rises while a word is offered, so a
  // source never withdraws a word.
  localparam [23:0] BASE = 24'h000100;
  localparam [23:0] STEP = 24'd16;
  localparam integer MUON_EVERY = 16;
  integer positron_word = 1;

  reg  [16:0] ports_on = 17'h0;
  reg  [16:0] ports_held = 17'h0;   // ports that hold their word and are never served
  integer     word_index [0:16];
  reg  [23:0] limit = 24'hFFFFFF;
  reg  [16:0] taken = 17'h0;
  integer     words_taken = 0;

  integer p;
  initial
    for (p = 0; p <= 16; p = p + 1) begin
      word_index[p] = 0;
      hit_data[p] = 32'h0;
    end

  function [23:0] word_time(input integer index);
    word_time = BASE + index * STEP;
  endfunction

  function [31:0] word_of(input integer port, input integer index);
    reg hit;
    begin
      if (port == 0)
        hit = index % MUON_EVERY == 0;
      else if (port <= 8)
        hit = index % MUON_EVERY == positron_word && (index / MUON_EVERY) % 8 + 1 == port;
      else
        hit = 1'b0;
      word_of = {!hit, 7'h0, word_time(index)};
    end
  endfunction

  always @(posedge core_clk)
    taken = hit_valid & hit_ready;

  always @(negedge core_clk) begin : front_ends
    integer port;
    for (port = 0; port <= 16; port = port + 1) begin
      if (hit_valid[port] && taken[port] === 1'b1) begin
        if (ports_held[port])
          fail($sformatf("port %0d took the word that it holds while the SW domain is off", port));
        word_index[port] = word_index[port] + 1;
        words_taken = words_taken + 1;
      end
      if (ports_held[port]) begin
        hit_valid[port] = 1'b1;
        hit_data[port] = word_of(port, word_index[port]);
      end else if (ports_on[port] && word_time(word_index[port]) <= limit) begin
        hit_valid[port] = 1'b1;
        hit_data[port] = word_of(port, word_index[port]);
      end else begin
        hit_valid[port] = 1'b0;
        hit_data[port] = $random;
      end
    end
  end

  task traffic_start(input [16:0] ports);
    integer port;
    begin
      for (port = 0; port <= 16; port = port + 1)
        if (ports[port] && !ports_on[port])
          word_index[port] = word_index[1];
      limit = 24'hFFFFFF;
      ports_on = ports_on | ports;
    end
  endtask

  // Lets every port that is on run up to the latest word offered, and waits until all are taken.
  task traffic_flush(input [16:0] ports, output [23:0] last);
    integer port;
    integer count;
    reg busy;
    begin
      last = 24'h0;
      for (port = 0; port <= 16; port = port + 1)
        if (ports[port] && word_time(word_index[port]) > last)
          last = word_time(word_index[port]);
      limit = last;
      busy = 1'b1;
      count = 0;
      while (busy) begin
        @(negedge core_clk);
        busy = 1'b0;
        for (port = 0; port <= 16; port = port + 1)
          if (ports[port] && word_time(word_index[port]) <= limit)
            busy = 1'b1;
        count = count + 1;
        if (count > 20000)
          fail("hit words not taken within 20,000 cycles");
      end
    end
  endtask

  // RESET WINDOWS
  // A reset runs from the fall of its pin to the second rising edge of its clock after the pin
  // rises, where it has ended. At no edge inside the core reset may a port take a word or
  // ro_valid be high. The SW ports may be ready only from SW_ON to the next core reset. The
  // rising edge that carries the first word after each core reset is recorded. Since ready is
  // driven from a flop that leaves reset at the second edge, the first word is due by the fourth.
  reg     core_in_reset = 1'b0;
  integer core_edges = -1;
  reg     core_waiting = 1'b0;
  integer core_resets = 0;
  integer first_edge_least = 1000;
  integer first_edge_most = 0;
  reg     ring_in_reset = 1'b0;
  integer ring_edges = -1;
  integer ring_resets = 0;
  reg     sw_ready_allowed = 1'b0;

  always @(negedge core_rst_n) begin
    core_in_reset = 1'b1;
    core_edges = -1;
    sw_ready_allowed = 1'b0;
    if (core_waiting)
      fail("a core reset came before any port took a word after the last one");
    core_waiting = 1'b0;
  end

  always @(posedge core_rst_n)
    core_edges = 0;

  always @(posedge core_clk) begin
    if (core_edges >= 0)
      core_edges = core_edges + 1;
    if (checks_on && core_in_reset) begin
      if ((hit_valid & hit_ready) !== 17'h0)
        fail($sformatf("ports %b take a word while the core is in reset", hit_valid & hit_ready));
      if (ro_valid !== 1'b0)
        fail("ro_valid is not low while the core is in reset");
    end
    if (core_in_reset && core_edges == 2) begin
      core_in_reset = 1'b0;
      core_waiting = 1'b1;
    end else if (core_waiting && (hit_valid & hit_ready & AO_PORTS) != 17'h0) begin
      core_waiting = 1'b0;
      if (core_edges < first_edge_least)
        first_edge_least = core_edges;
      if (core_edges > first_edge_most)
        first_edge_most = core_edges;
    end
  end

  always @(negedge ring_rst_n) begin
    ring_in_reset = 1'b1;
    ring_edges = -1;
  end

  always @(posedge ring_rst_n)
    ring_edges = 0;

  always @(posedge ring_clk) begin
    if (ring_edges >= 0)
      ring_edges = ring_edges + 1;
    if (ring_in_reset && ring_edges == 2)
      ring_in_reset = 1'b0;
  end

  // A change is judged after the flops' output delay, since the core reset clears the
  // isolation flop asynchronously.
  always begin
    @(hit_ready or sw_ready_allowed);
    #0.5;
    if (checks_on && !sw_ready_allowed && (hit_ready & SW_PORTS) !== 17'h0)
      fail($sformatf("SW ports ready %b while the domain is off", hit_ready[16:9]));
  end

  // Each reset is asserted a quarter period after a rising edge of its clock and held for
  // exactly its minimum length, unless a length is given.
  task core_reset_for(input integer cycles);
    begin
      @(posedge core_clk);
      #(CORE_PERIOD / 4.0);
      core_rst_n = 1'b0;
      core_resets = core_resets + 1;
      #(CORE_PERIOD * cycles);
      core_rst_n = 1'b1;
    end
  endtask

  task core_reset;
    core_reset_for(CORE_RESET_CYCLES);
  endtask

  task ring_reset;
    begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      ring_rst_n = 1'b0;
      ring_resets = ring_resets + 1;
      #(RING_PERIOD * RING_RESET_CYCLES);
      ring_rst_n = 1'b1;
    end
  endtask

  // REPLY HOLD
  // The reply data of a read must not change from the rise of the core's reply until the ring
  // has captured them. The ring captures at the edge where it lowers its request, so the window
  // ends at the last ring edge before the request falls. A ring reset lowers the request without
  // a capture, and then the window ends unjudged, as it does when the checks stop for a load of
  // random state. The data are sampled 1 ns after the reply rises, since the reply and its data
  // switch at the same core edge.
  wire        reply_net = dut.core_reply;
  wire        request_net = dut.ring_request;
  wire        request_write_net = dut.ring_request_write;
`ifdef RTL
  wire [31:0] reply_data_net = dut.core_reply_data;
`else
  wire [31:0] reply_data_net = {dut.\core_reply_data[31] , dut.\core_reply_data[30] , dut.\core_reply_data[29] ,
                                dut.\core_reply_data[28] , dut.\core_reply_data[27] , dut.\core_reply_data[26] ,
                                dut.\core_reply_data[25] , dut.\core_reply_data[24] , dut.\core_reply_data[23] ,
                                dut.\core_reply_data[22] , dut.\core_reply_data[21] , dut.\core_reply_data[20] ,
                                dut.\core_reply_data[19] , dut.\core_reply_data[18] , dut.\core_reply_data[17] ,
                                dut.\core_reply_data[16] , dut.\core_reply_data[15] , dut.\core_reply_data[14] ,
                                dut.\core_reply_data[13] , dut.\core_reply_data[12] , dut.\core_reply_data[11] ,
                                dut.\core_reply_data[10] , dut.\core_reply_data[9] , dut.\core_reply_data[8] ,
                                dut.\core_reply_data[7] , dut.\core_reply_data[6] , dut.\core_reply_data[5] ,
                                dut.\core_reply_data[4] , dut.\core_reply_data[3] , dut.\core_reply_data[2] ,
                                dut.\core_reply_data[1] , dut.\core_reply_data[0] };
`endif
  integer     requests = 0;
  realtime    ring_edge = 0.0;
  reg         hold_open = 1'b0;
  reg  [31:0] hold_value;
  realtime    hold_start;
  realtime    hold_change;      // first change in the window, negative while none
  reg  [31:0] hold_changed_to;
  integer     hold_windows = 0;
  reg         sweeping = 1'b0;  // the reply sweep collects its misses
  string      hold_broken;

  // The watched request is the read of one point of the reply sweep.
  integer     watched = -1;
  integer     watched_replies = 0;
  reg  [31:0] watched_first;
  reg  [23:0] watched_newest;   // newest word offered when the reply rose
  reg         watched_captured = 1'b0;
  realtime    watched_capture;
  reg         watched_taken = 1'b0;
  realtime    watched_reset;

  always @(posedge request_net)
    requests = requests + 1;

  always @(posedge ring_clk)
    ring_edge = $realtime;

  always @(negedge core_rst_n)
    if (requests == watched) begin
      watched_taken = watched_replies > 0;
      watched_reset = $realtime;
    end

  function [23:0] newest_word(input integer dummy);
    integer port;
    begin
      newest_word = 24'h0;
      for (port = 0; port <= 16; port = port + 1)
        if (ports_on[port] && word_time(word_index[port]) > newest_word)
          newest_word = word_time(word_index[port]);
    end
  endfunction

  always @(posedge reply_net)
    if (checks_on && request_net === 1'b1 && request_write_net === 1'b0) begin
      #1;
      if (requests == watched) begin
        watched_replies = watched_replies + 1;
        if (watched_replies == 1) begin
          watched_first = reply_data_net;
          watched_newest = newest_word(0);
        end
      end
      if (!hold_open) begin
        hold_open = 1'b1;
        hold_value = reply_data_net;
        hold_start = $realtime - 1;
        hold_change = -1.0;
      end
    end

  always @(negedge checks_on)
    hold_open = 1'b0;

  always @(reply_data_net)
    if (hold_open && hold_change < 0 && reply_data_net !== hold_value) begin
      hold_change = $realtime;
      hold_changed_to = reply_data_net;
    end

  always @(negedge request_net)
    if (hold_open) begin
      hold_open = 1'b0;
      if (ring_rst_n !== 1'b0) begin
        hold_windows = hold_windows + 1;
        if (requests == watched) begin
          watched_captured = 1'b1;
          watched_capture = ring_edge;
        end
        if (hold_change >= 0 && hold_change <= ring_edge) begin
          hold_broken = $sformatf("reply data changed from %h to %h %0.1f ns after the reply, %0.1f ns before the ring captured them at %0.1f ns",
                                  hold_value, hold_changed_to, hold_change - hold_start, ring_edge - hold_change,
                                  ring_edge);
          if (!sweeping)
            fail(hold_broken);
        end
      end
    end

  // Both pins fall together and each rises after its own minimum.
  task both_resets;
    begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      core_resets = core_resets + 1;
      ring_resets = ring_resets + 1;
      #(CORE_PERIOD * CORE_RESET_CYCLES);
      core_rst_n = 1'b1;
      #(RING_PERIOD * RING_RESET_CYCLES - CORE_PERIOD * CORE_RESET_CYCLES);
      ring_rst_n = 1'b1;
    end
  endtask

  // The next frame shifts its first bit at the first ring edge after the ring reset has ended.
  task after_ring_reset;
    begin
      while (ring_edges < 2)
        @(posedge ring_clk);
    end
  endtask

  task wait_until(input realtime moment);
    begin
      while ($realtime < moment)
        @(negedge core_clk);
    end
  endtask

  task expect_register(input [6:0] address, input [31:0] value, input string what);
    reg [31:0] read;
    begin
      ring_read(address, read);
      if (read !== value)
        fail($sformatf("%0s: register 0x%02h reads %h, expected %h", what, address, read, value));
    end
  endtask

  // SETTINGS
  // The event settings follow each core reset back to their reset values.
  task expect_reset_settings(input string what);
    begin
      expect_register(ADDR_GATE_LENGTH, 80000, what);
      expect_register(ADDR_PILEUP_WINDOW, 80000, what);
      expect_register(ADDR_BIN_WIDTH, 156, what);
    end
  endtask

  // Ends traffic, reads the merged time, and starts the same ports again.
  task check_merge(input string what);
    reg [16:0] ports;
    reg [23:0] last;
    begin
      ports = ports_on;
      traffic_flush(ports, last);
      repeat (20)
        @(negedge core_clk);
      expect_register(ADDR_MERGED_TIME, {8'h0, last}, what);
      traffic_start(ports);
    end
  endtask

  // WRITE TRANSFER SWEEPS
  // A write of BIN_OFFSET crosses from the ring to the core while a reset falls in turn in each
  // cycle of the crossing. The latch edge lies 41 ring cycles after the rising edge at which the
  // frame starts. A core reset that begins before the latch must leave the write applied, since
  // a write in flight is applied after the reset, and a later one may also leave the reset value
  // 0. A ring reset alone may leave the old value or the new one. Both resets together must
  // leave 0, since no write is applied.
  localparam integer CORE_ONLY = 0;
  localparam integer RING_ONLY = 1;
  localparam integer BOTH = 2;
  reg  [31:0] offset_value = 32'h0;
  string      outcomes;

  task write_with_reset(input integer kind, input integer offset, input [31:0] value);
    realtime latch;
    realtime asserted;
    reg [31:0] read;
    begin
      @(posedge ring_clk);
      latch = $realtime + 41 * RING_PERIOD;
      fork
        ring_write(ADDR_BIN_OFFSET, value);
        begin
          if (kind == CORE_ONLY) begin
            wait_until(latch + (offset - 1) * CORE_PERIOD);
            core_reset;
            asserted = $realtime - CORE_PERIOD * CORE_RESET_CYCLES;
          end else begin
            while ($realtime < latch + (offset - 1) * RING_PERIOD)
              @(posedge ring_clk);
            if (kind == RING_ONLY)
              ring_reset;
            else
              both_resets;
          end
        end
      join
      if (kind != CORE_ONLY)
        after_ring_reset;
      ring_read(ADDR_BIN_OFFSET, read);
      if (kind == CORE_ONLY && !(read === value || (read === 32'h0 && asserted > latch)))
        fail($sformatf("core reset %0d cycles from the latch of a write: BIN_OFFSET reads %h, not %h", offset,
                       read, value));
      if (kind == RING_ONLY && read !== value && read !== offset_value)
        fail($sformatf("ring reset %0d cycles after the latch of a write: BIN_OFFSET reads %h, neither %h nor %h",
                       offset, read, value, offset_value));
      if (kind == BOTH && read !== 32'h0)
        fail($sformatf("both resets %0d ring cycles after the latch of a write: BIN_OFFSET reads %h, not 0", offset,
                       read));
      outcomes = {outcomes, read === value ? "W" : "-"};
      offset_value = read;
    end
  endtask

  // A read of STATUS crosses and its result returns, while a reset falls in each cycle of the
  // crossing. The ring must then read ID and BIN_OFFSET again.
  task read_with_reset(input integer kind, input integer offset);
    realtime latch;
    reg [39:0] returned;
    begin
      @(posedge ring_clk);
      latch = $realtime + 41 * RING_PERIOD;
      fork
        ring_frame({1'b0, ADDR_STATUS, 32'h0}, returned);
        begin
          if (kind == CORE_ONLY) begin
            wait_until(latch + (offset - 1) * CORE_PERIOD);
            core_reset;
          end else begin
            while ($realtime < latch + (offset - 1) * RING_PERIOD)
              @(posedge ring_clk);
            if (kind == RING_ONLY)
              ring_reset;
            else
              both_resets;
          end
        end
      join
      if (kind != CORE_ONLY)
        after_ring_reset;
      if (kind != RING_ONLY)
        offset_value = 32'h0;
      expect_register(ADDR_ID, ID_VALUE, $sformatf("read after a reset %0d cycles into a read", offset));
      expect_register(ADDR_BIN_OFFSET, offset_value, $sformatf("read after a reset %0d cycles into a read", offset));
    end
  endtask

  // REPLY SWEEP
  // A read of MERGED_TIME while the ports run, with a core reset of the given length asserted
  // offset core cycles after the latch edge. The core raises its reply about three core cycles
  // after the latch and the ring captures about twelve later, so the offsets cover a reset
  // before the read is taken, one while the reply waits for the ring, and one after the capture.
  // The read must return the snapshot taken with the one reply that the core raises for it,
  // which lies before the reset if the reply was up when the reset was asserted. Every miss is
  // listed, and the sweep fails at its end.
  integer     reply_points = 0;
  integer     reply_misses = 0;
  integer     reply_missed_points = 0;
  integer     reply_interrupted = 0;
  string      reply_first_miss = "";

  task reply_miss(input string where, input string why);
    begin
      $display("GATESIM MISS %0s: %0s", where, why);
      if (reply_misses == 0)
        reply_first_miss = {where, ": ", why};
      reply_misses = reply_misses + 1;
    end
  endtask

  task read_reply_with_reset(input integer length, input integer offset);
    realtime latch;
    reg [31:0] value;
    reg        word;
    integer    misses;
    string     where;
    begin
      where = $sformatf("MERGED_TIME read, core reset of %0d cycles asserted %0d core cycles after the latch",
                        length, offset);
      phase = where;
      misses = reply_misses;
      hold_broken = "";
      watched_replies = 0;
      watched_captured = 1'b0;
      watched_taken = 1'b0;
      @(posedge ring_clk);
      watched = requests + 1;
      latch = $realtime + 41 * RING_PERIOD;
      fork
        ring_read(ADDR_MERGED_TIME, value);
        begin
          wait_until(latch + (offset - 1) * CORE_PERIOD);
          core_reset_for(length);
        end
      join
      reply_points = reply_points + 1;
      if (watched_taken && watched_captured && watched_reset < watched_capture)
        reply_interrupted = reply_interrupted + 1;

      if (hold_broken != "")
        reply_miss(where, hold_broken);
      if (!watched_captured)
        reply_miss(where, "the ring's request fell without a capture");
      if (watched_replies != 1)
        reply_miss(where, $sformatf("the core raised its reply %0d times for the read", watched_replies));
      if (watched_replies > 0 && value !== watched_first)
        reply_miss(where, $sformatf("the read returned %h, not %h, the snapshot taken %0s the reset", value,
                                    watched_first, watched_taken ? "before" : "after"));
      word = watched_first[31:24] == 8'h0 && watched_first[23:0] >= BASE
             && (watched_first[23:0] - BASE) % STEP == 0 && watched_first[23:0] <= watched_newest;
      if (watched_replies > 0 && !(word || (!watched_taken && watched_first === 32'h0)))
        reply_miss(where, $sformatf("the snapshot %h %0s the reset is no merged time up to the newest word %h",
                                    watched_first, watched_taken ? "before" : "after", watched_newest));
      if (reply_misses != misses)
        reply_missed_points = reply_missed_points + 1;
      outcomes = {outcomes, reply_misses != misses ? "x" : watched_taken ? "T" : "A"};
      watched = -1;
    end
  endtask

  // LATE RESET AT ONE FLOP
  // A core reset that falls just before an edge can reach some flops before that edge and others
  // after it. The bench models a late flop by forcing its state through the edge, and then lets
  // it show what the reset leaves. The netlist names are those of synthesis.
  localparam [22:0] GATE_LENGTH_RESET = 23'd80000;
  localparam [22:0] GATE_LENGTH_WRITTEN = 23'h10007F;   // differs from the reset value both ways
  localparam [22:0] GATE_LENGTH_LATE = 23'h7F;          // bits that the reset reaches late
  localparam [8:0]  RACE_BIN = 9'd200;
  localparam [31:0] RACE_COUNT = 32'd123456;

`ifdef RTL
  wire       request_seen_net = dut.u_cdc.request_seen;
  wire       awake_net = dut.u_cdc.awake;
  wire [6:0] gate_length_late_net = dut.u_cdc.cfg_gate_length[6:0];
  wire       increment_loading_net = dut.u_octet_ao.g_acc[2].u_acc.data_inc;
  wire       write_enable_net = dut.u_octet_ao.g_acc[2].u_acc.write_enable;

  // A variable keeps a forced value after its release until its next assignment, so each force
  // ends with the value that the reset leaves.
  task reply_race_hold;
    begin
      force dut.u_cdc.awake = 1'b1;
      force dut.u_cdc.cfg_gate_length = (GATE_LENGTH_RESET & ~GATE_LENGTH_LATE) | (GATE_LENGTH_WRITTEN & GATE_LENGTH_LATE);
    end
  endtask

  task reply_race_end;
    begin
      force dut.u_cdc.awake = 1'b0;
      force dut.u_cdc.cfg_gate_length = GATE_LENGTH_RESET;
      release dut.u_cdc.awake;
      release dut.u_cdc.cfg_gate_length;
    end
  endtask

  task write_enable_hold;
    force dut.u_octet_ao.g_acc[2].u_acc.write_enable = 1'b1;
  endtask

  task write_enable_end;
    begin
      force dut.u_octet_ao.g_acc[2].u_acc.write_enable = 1'b0;
      release dut.u_octet_ao.g_acc[2].u_acc.write_enable;
    end
  endtask

  function [31:0] bank_word(input integer bank, input integer bin);
    case (bank)
      1: bank_word = dut.u_octet_ao.g_acc[0].u_acc.u_ram.u_sram.memory[bin];
      2: bank_word = dut.u_octet_ao.g_acc[1].u_acc.u_ram.u_sram.memory[bin];
      3: bank_word = dut.u_octet_ao.g_acc[2].u_acc.u_ram.u_sram.memory[bin];
      4: bank_word = dut.u_octet_ao.g_acc[3].u_acc.u_ram.u_sram.memory[bin];
      5: bank_word = dut.u_octet_ao.g_acc[4].u_acc.u_ram.u_sram.memory[bin];
      6: bank_word = dut.u_octet_ao.g_acc[5].u_acc.u_ram.u_sram.memory[bin];
      7: bank_word = dut.u_octet_ao.g_acc[6].u_acc.u_ram.u_sram.memory[bin];
      8: bank_word = dut.u_octet_ao.g_acc[7].u_acc.u_ram.u_sram.memory[bin];
      9: bank_word = dut.u_octet_sw.g_acc[0].u_acc.u_ram.u_sram.memory[bin];
      10: bank_word = dut.u_octet_sw.g_acc[1].u_acc.u_ram.u_sram.memory[bin];
      11: bank_word = dut.u_octet_sw.g_acc[2].u_acc.u_ram.u_sram.memory[bin];
      12: bank_word = dut.u_octet_sw.g_acc[3].u_acc.u_ram.u_sram.memory[bin];
      13: bank_word = dut.u_octet_sw.g_acc[4].u_acc.u_ram.u_sram.memory[bin];
      14: bank_word = dut.u_octet_sw.g_acc[5].u_acc.u_ram.u_sram.memory[bin];
      15: bank_word = dut.u_octet_sw.g_acc[6].u_acc.u_ram.u_sram.memory[bin];
      default: bank_word = dut.u_octet_sw.g_acc[7].u_acc.u_ram.u_sram.memory[bin];
    endcase
  endfunction

  task bank3_set(input integer bin, input [31:0] value);
    dut.u_octet_ao.g_acc[2].u_acc.u_ram.u_sram.memory[bin] = value;
  endtask
`else
  // Bits 6:0 of GATE_LENGTH are the flops _17 to _11 of cfg_gate_length, bit 0 first.
  wire       request_seen_net = dut.\u_cdc.request_seen_sg13g2_dfrbpq_1_Q .Q;
  wire       awake_net = dut.\u_cdc.awake_sg13g2_dfrbpq_1_Q .Q;
  wire [6:0] gate_length_late_net = {dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_11.Q, dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_12.Q,
                                     dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_13.Q, dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_14.Q,
                                     dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_15.Q, dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_16.Q,
                                     dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_17.Q};
  wire       increment_loading_net = dut.\u_octet_ao.g_acc[2].u_acc.data_inc_sg13g2_dfrbpq_1_Q .Q;
  wire       write_enable_net = dut.\u_octet_ao.g_acc[2].u_acc.u_ram.write_enable_sg13g2_dfrbpq_1_Q .Q;

  // The force is on the flop's state ahead of its output buffer, so a release shows the state
  // that the reset left.
  task reply_race_hold;
    begin
      force dut.\u_cdc.awake_sg13g2_dfrbpq_1_Q .int_fwire_IQ = 1'b1;
      force dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_11.int_fwire_IQ = 1'b1;
      force dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_12.int_fwire_IQ = 1'b1;
      force dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_13.int_fwire_IQ = 1'b1;
      force dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_14.int_fwire_IQ = 1'b1;
      force dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_15.int_fwire_IQ = 1'b1;
      force dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_16.int_fwire_IQ = 1'b1;
      force dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_17.int_fwire_IQ = 1'b1;
    end
  endtask

  task reply_race_end;
    begin
      release dut.\u_cdc.awake_sg13g2_dfrbpq_1_Q .int_fwire_IQ;
      release dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_11.int_fwire_IQ;
      release dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_12.int_fwire_IQ;
      release dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_13.int_fwire_IQ;
      release dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_14.int_fwire_IQ;
      release dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_15.int_fwire_IQ;
      release dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_16.int_fwire_IQ;
      release dut.cfg_gate_length_sg13g2_dfrbpq_1_Q_17.int_fwire_IQ;
    end
  endtask

  task write_enable_hold;
    force dut.\u_octet_ao.g_acc[2].u_acc.u_ram.write_enable_sg13g2_dfrbpq_1_Q .int_fwire_IQ = 1'b1;
  endtask

  task write_enable_end;
    release dut.\u_octet_ao.g_acc[2].u_acc.u_ram.write_enable_sg13g2_dfrbpq_1_Q .int_fwire_IQ;
  endtask

  function [31:0] bank_word(input integer bank, input integer bin);
    case (bank)
      1: bank_word = dut.\u_octet_ao.g_acc[0].u_acc.u_ram.u_sram .memory[bin];
      2: bank_word = dut.\u_octet_ao.g_acc[1].u_acc.u_ram.u_sram .memory[bin];
      3: bank_word = dut.\u_octet_ao.g_acc[2].u_acc.u_ram.u_sram .memory[bin];
      4: bank_word = dut.\u_octet_ao.g_acc[3].u_acc.u_ram.u_sram .memory[bin];
      5: bank_word = dut.\u_octet_ao.g_acc[4].u_acc.u_ram.u_sram .memory[bin];
      6: bank_word = dut.\u_octet_ao.g_acc[5].u_acc.u_ram.u_sram .memory[bin];
      7: bank_word = dut.\u_octet_ao.g_acc[6].u_acc.u_ram.u_sram .memory[bin];
      8: bank_word = dut.\u_octet_ao.g_acc[7].u_acc.u_ram.u_sram .memory[bin];
      9: bank_word = dut.\u_octet_sw.g_acc[0].u_acc.u_ram.u_sram .memory[bin];
      10: bank_word = dut.\u_octet_sw.g_acc[1].u_acc.u_ram.u_sram .memory[bin];
      11: bank_word = dut.\u_octet_sw.g_acc[2].u_acc.u_ram.u_sram .memory[bin];
      12: bank_word = dut.\u_octet_sw.g_acc[3].u_acc.u_ram.u_sram .memory[bin];
      13: bank_word = dut.\u_octet_sw.g_acc[4].u_acc.u_ram.u_sram .memory[bin];
      14: bank_word = dut.\u_octet_sw.g_acc[5].u_acc.u_ram.u_sram .memory[bin];
      15: bank_word = dut.\u_octet_sw.g_acc[6].u_acc.u_ram.u_sram .memory[bin];
      default: bank_word = dut.\u_octet_sw.g_acc[7].u_acc.u_ram.u_sram .memory[bin];
    endcase
  endfunction

  task bank3_set(input integer bin, input [31:0] value);
    dut.\u_octet_ao.g_acc[2].u_acc.u_ram.u_sram .memory[bin] = value;
  endtask
`endif

  // READ AGAINST A LATE RESET
  // A core reset falls 1 ns before the edge at which the core executes a read of GATE_LENGTH.
  // The settings take it before that edge, except bits 6:0, which still hold the written ones,
  // and awake takes it after the edge. The ring must get the value from before the reset or
  // the one from after it, never the half-cleared one.
  string race_outcomes = "";

  task read_with_late_reset;
    realtime latch;
    reg [31:0] value;
    begin
      phase = "GATE_LENGTH read with a core reset at its execute edge";
      ring_write(ADDR_GATE_LENGTH, {9'h0, GATE_LENGTH_WRITTEN});
      expect_register(ADDR_GATE_LENGTH, {9'h0, GATE_LENGTH_WRITTEN}, phase);
      if (gate_length_late_net !== GATE_LENGTH_LATE[6:0])
        fail($sformatf("the flops forced as GATE_LENGTH bits 6:0 hold %b, not the written %b", gate_length_late_net,
                       GATE_LENGTH_LATE[6:0]));
      @(posedge ring_clk);
      latch = $realtime + 41 * RING_PERIOD;
      fork
        ring_read(ADDR_GATE_LENGTH, value);
        begin
          wait_until(latch);
          @(posedge request_seen_net);
          if (request_net !== 1'b1 || request_write_net !== 1'b0)
            fail("the core saw a request that is not the GATE_LENGTH read");
          @(negedge core_clk);
          #(CORE_PERIOD / 2.0 - 1.0);
          core_rst_n = 1'b0;
          core_resets = core_resets + 1;
          reply_race_hold;
          #0.9;
          if (awake_net !== 1'b1 || gate_length_late_net !== GATE_LENGTH_LATE[6:0])
            fail($sformatf("before the execute edge the forced flops show awake %b and bits 6:0 %b", awake_net,
                           gate_length_late_net));
          @(posedge core_clk);
          #0.5;
          reply_race_end;
          #0.5;
          if (awake_net !== 1'b0 || gate_length_late_net !== 7'h0)
            fail($sformatf("after the execute edge the forced flops show awake %b and bits 6:0 %b, not the reset",
                           awake_net, gate_length_late_net));
          #(CORE_PERIOD * CORE_RESET_CYCLES - 2.0);
          core_rst_n = 1'b1;
        end
      join
      if (value !== {9'h0, GATE_LENGTH_WRITTEN} && value !== {9'h0, GATE_LENGTH_RESET})
        fail($sformatf("core reset 1 ns before the execute edge of a GATE_LENGTH read, reaching awake and bits 6:0 after the edge: the read returned %h, neither %h from before the reset nor %h from after it",
                       value, {9'h0, GATE_LENGTH_WRITTEN}, {9'h0, GATE_LENGTH_RESET}));
      race_outcomes = {race_outcomes, value === {9'h0, GATE_LENGTH_RESET} ? "A" : "T"};
      expect_register(ADDR_GATE_LENGTH, {9'h0, GATE_LENGTH_RESET}, phase);
    end
  endtask

  // INCREMENT AGAINST A LATE RESET
  // Each muon opens a gate of 14 words with one positron 13 words after it, whose difference
  // less the offset falls in bin 200 of its detector's bank. Nine ports merge one word a cycle,
  // so bank 3 takes an increment every 1,152 cycles. A core reset falls 1 ns before the
  // edge at which an increment of bank 3 loads the write register, and write_enable takes it
  // after that edge, so it loads 1. The increment must be written whole or not at all, and no
  // other word of any bank may change.
  reg [31:0] bank_snapshot [0:16 * 512 - 1];

  task wait_increment(input integer cycles);
    integer count;
    begin
      count = 0;
      @(negedge core_clk);
      while (increment_loading_net !== 1'b1) begin
        @(negedge core_clk);
        count = count + 1;
        if (count > cycles)
          fail($sformatf("no increment of bank 3 within %0d cycles", cycles));
      end
    end
  endtask

  task increment_with_late_reset;
    reg [23:0] last;
    reg [16:0] ports;
    reg [31:0] count;
    reg [31:0] word;
    integer    bank;
    integer    bin;
    integer    changed;
    string     first_change;
    begin
      phase = "increment of bank 3 with a core reset at its load edge";
      ports = ports_on;
      traffic_flush(ports, last);
      positron_word = 13;
      traffic_start(ports);
      ring_write(ADDR_GATE_LENGTH, 14 * STEP);
      ring_write(ADDR_PILEUP_WINDOW, 2 * STEP);
      ring_write(ADDR_BIN_OFFSET, 13 * STEP - RACE_BIN);
      ring_write(ADDR_BIN_WIDTH, 1);
      ring_write(ADDR_RUN_START, {8'h0, word_time(word_index[1]) + 24'd3000});

      // First increment of bank 3
      count = bank_word(3, RACE_BIN);
      wait_increment(20000);
      repeat (20)
        @(negedge core_clk);
      if (bank_word(3, RACE_BIN) !== count + 1)
        fail($sformatf("the first increment of bank 3 took bin %0d from %h to %h", RACE_BIN, count,
                       bank_word(3, RACE_BIN)));

      // Bank 3 contents
      for (bin = 0; bin < 512; bin = bin + 1)
        bank3_set(bin, bin == RACE_BIN ? RACE_COUNT : 32'h0300_0000 + bin);

      // Reset in the load cycle
      wait_increment(2000);
      #(CORE_PERIOD / 2.0 - 1.0);
      for (bank = 1; bank <= 16; bank = bank + 1)
        for (bin = 0; bin < 512; bin = bin + 1)
          bank_snapshot[(bank - 1) * 512 + bin] = bank_word(bank, bin);
      core_rst_n = 1'b0;
      core_resets = core_resets + 1;
      @(posedge core_clk);
      #0.5;
      write_enable_hold;
      #0.5;
      if (write_enable_net !== 1'b1)
        fail("write_enable is not high after the forced load edge");
      @(posedge core_clk);
      #0.5;
      write_enable_end;
      #0.5;
      if (write_enable_net !== 1'b0)
        fail("write_enable is not low after the write edge in reset");
      #(CORE_PERIOD * CORE_RESET_CYCLES - CORE_PERIOD - 2.0);
      core_rst_n = 1'b1;
      repeat (20)
        @(negedge core_clk);

      // Banks after the reset
      changed = 0;
      for (bank = 1; bank <= 16; bank = bank + 1)
        for (bin = 0; bin < 512; bin = bin + 1) begin
          word = bank_word(bank, bin);
          if (bank == 3 && bin == RACE_BIN) begin
            if (word !== RACE_COUNT && word !== RACE_COUNT + 1) begin
              if (changed == 0)
                first_change = $sformatf("bin %0d of bank 3 holds %h, neither %0d nor %0d", bin, word, RACE_COUNT,
                                         RACE_COUNT + 1);
              changed = changed + 1;
            end
          end else if (word !== bank_snapshot[(bank - 1) * 512 + bin]) begin
            if (changed == 0)
              first_change = $sformatf("bin %0d of bank %0d changed from %h to %h", bin, bank,
                                       bank_snapshot[(bank - 1) * 512 + bin], word);
            changed = changed + 1;
          end
        end
      if (changed > 0)
        fail($sformatf("core reset 1 ns before the load edge of an increment of bank 3 bin %0d, reaching write_enable after the edge: %0s, %0d wrong of 8192 words",
                       RACE_BIN, first_change, changed));
      race_outcomes = {race_outcomes, bank_word(3, RACE_BIN) === RACE_COUNT + 1 ? "W" : "-"};
    end
  endtask

  // RUN
  integer     k;
  integer     n;
  integer     sweeps = 0;
  reg [23:0]  last;
  reg [31:0]  status;
  reg [31:0]  value;
  integer     expected_events;
  reg [23:0]  run_start;
  reg [23:0]  run_stop;
  string      phases = "";
  initial begin
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 400000;

    // POWER-UP
    // Every flop starts unknown, and both resets fall before the first clock edge and are held
    // for their minimum lengths. The ports offer words throughout, and the first frame shifts
    // from the first ring edge after the ring reset has ended.
    phase = "power-up";
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_resets = 1;
    ring_resets = 1;
    #1;
    checks_on = 1'b1;
    traffic_start(AO_PORTS);
    fork
      begin
        #(CORE_PERIOD * CORE_RESET_CYCLES - 1);
        core_rst_n = 1'b1;
      end
      begin
        #(RING_PERIOD * RING_RESET_CYCLES - 1);
        ring_rst_n = 1'b1;
      end
    join
    after_ring_reset;
    ring_write(ADDR_GATE_LENGTH, 1000);
    expect_register(ADDR_GATE_LENGTH, 1000, "write from the first ring edge after power-up");
    expect_register(ADDR_ID, ID_VALUE, "after power-up");
    check_merge("merge after power-up");
    phases = {phases, " power-up"};

    // RANDOM START STATES
    // Every flop is loaded with a random value, then the resets fall at their minimum lengths:
    // both together, the core first and then the ring, the ring first and then the core.
    for (k = 0; k < 3; k = k + 1) begin
      phase = $sformatf("random start %0d", k);
      traffic_flush(ports_on, last);
      ports_on = 17'h0;
      repeat (2)
        @(negedge core_clk);
      checks_on = 1'b0;
      load_random_state(1'b0);
      // The SW state is random until the core reset, so its ports may be ready until then.
      sw_ready_allowed = 1'b1;
      traffic_start(AO_PORTS);
      if (k == 0) begin
        fork
          both_resets;
          begin
            wait (core_rst_n === 1'b0);
            #1;
            checks_on = 1'b1;
          end
        join
      end else if (k == 1) begin
        @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b0;
        core_resets = core_resets + 1;
        #1;
        checks_on = 1'b1;
        #(CORE_PERIOD * CORE_RESET_CYCLES - 1);
        core_rst_n = 1'b1;
        repeat (10)
          @(posedge core_clk);
        ring_reset;
      end else begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4.0);
        ring_rst_n = 1'b0;
        ring_resets = ring_resets + 1;
        #1;
        checks_on = 1'b1;
        #(RING_PERIOD * RING_RESET_CYCLES - 1);
        ring_rst_n = 1'b1;
        repeat (3)
          @(posedge ring_clk);
        core_reset;
      end
      after_ring_reset;
      expect_register(ADDR_ID, ID_VALUE, phase);
      expect_reset_settings(phase);
      expect_register(ADDR_BIN_OFFSET, 0, phase);
      check_merge(phase);
    end
    phases = {phases, ", 3 random start states"};

    // EACH RESET ALONE IN MID-TRAFFIC
    // A core reset while words merge and a write waits in the ring: the ring keeps its frame.
    phase = "core reset in mid-traffic";
    ring_write(ADDR_BIN_OFFSET, 32'h55);
    repeat (50)
      @(negedge core_clk);
    core_reset;
    expect_register(ADDR_BIN_OFFSET, 0, phase);
    ring_write(ADDR_GATE_LENGTH, 2000);
    expect_register(ADDR_GATE_LENGTH, 2000, phase);
    check_merge(phase);

    // A ring reset in the middle of a frame, while words merge: the settings stay.
    phase = "ring reset in mid-traffic";
    fork
      ring_write(ADDR_PILEUP_WINDOW, 32'h0000_0123);
      begin
        repeat (20)
          @(posedge ring_clk);
        ring_reset;
      end
    join
    after_ring_reset;
    expect_register(ADDR_GATE_LENGTH, 2000, phase);
    check_merge(phase);

    // The SW domain running with traffic on all seventeen ports, through a ring reset and then a
    // core reset, which must set it OFF and drop its ready at once.
    phase = "SW domain on";
    ring_write(ADDR_SW_ON, 32'h0);
    sw_ready_allowed = 1'b1;
    poll_status(STATUS_SW_STATE, 32'h200, 40, status);
    traffic_start(SW_PORTS);
    repeat (200)
      @(negedge core_clk);
    ring_write(ADDR_SW_REJOIN, {8'h0, word_time(word_index[1]) + 24'd3000});
    poll_status(STATUS_SW_STATE, 32'h300, 40, status);
    repeat (300)
      @(negedge core_clk);
    phase = "ring reset with the SW domain on";
    ring_reset;
    after_ring_reset;
    poll_status(STATUS_SW_STATE, 32'h300, 2, status);
    check_merge(phase);
    phase = "core reset with the SW domain on";
    core_reset;
    repeat (10)
      @(negedge core_clk);
    ring_read(ADDR_STATUS, status);
    if ((status & STATUS_SW_STATE) !== 32'h0)
      fail($sformatf("STATUS %h after a core reset with the SW domain on", status));
    ports_held = SW_PORTS;
    ports_on = ports_on & ~SW_PORTS;
    check_merge(phase);
    phases = {phases, ", each alone in mid-traffic with the SW domain off and on"};

    // REPLY SWEEP
    sweeping = 1'b1;
    for (n = 0; n < 3; n = n + 1) begin
      outcomes = "";
      for (k = -3; k <= 24; k = k + 1)
        read_reply_with_reset(REPLY_RESET_CYCLES[8 * n +: 8], k);
      $display("core reset of %0d cycles from 3 cycles before to 24 after the latch of a MERGED_TIME read: %0s (T: taken before the reset, A: after it, x: miss)",
               REPLY_RESET_CYCLES[8 * n +: 8], outcomes);
    end
    sweeping = 1'b0;
    phase = "reply sweep";
    if (reply_misses > 0)
      fail($sformatf("reply data not held or read wrong at %0d of %0d points, first at %0s",
                     reply_missed_points, reply_points, reply_first_miss));
    if (reply_interrupted == 0)
      fail("no core reset of the reply sweep fell between a reply and the ring's capture");
    check_merge("after the reply sweep");
    phases = {phases, $sformatf(", %0d MERGED_TIME reads with a core reset of 4, 7 or 12 cycles (%0d between reply and capture)",
                                reply_points, reply_interrupted)};

    // TRANSFER SWEEPS
    phase = "core reset in each cycle of a write";
    outcomes = "";
    for (k = -3; k <= 30; k = k + 1) begin
      write_with_reset(CORE_ONLY, k, 32'h100 + k + 3);
      sweeps = sweeps + 1;
    end
    $display("core reset from 3 cycles before to 30 after the latch of a write: %0s (W: the write stands)", outcomes);
    phase = "ring reset in each cycle of a write";
    outcomes = "";
    for (k = -1; k <= 9; k = k + 1) begin
      write_with_reset(RING_ONLY, k, 32'h200 + k + 1);
      sweeps = sweeps + 1;
    end
    $display("ring reset from 1 ring cycle before to 9 after the latch of a write: %0s", outcomes);
    phase = "both resets in each cycle of a write";
    outcomes = "";
    for (k = -1; k <= 9; k = k + 1) begin
      write_with_reset(BOTH, k, 32'h300 + k + 1);
      sweeps = sweeps + 1;
    end
    $display("both resets from 1 ring cycle before to 9 after the latch of a write: %0s", outcomes);
    phase = "resets in each cycle of a read";
    for (k = 0; k <= 24; k = k + 2) begin
      read_with_reset(CORE_ONLY, k);
      sweeps = sweeps + 1;
    end
    for (k = 0; k <= 7; k = k + 1) begin
      read_with_reset(RING_ONLY, k);
      read_with_reset(BOTH, k);
      sweeps = sweeps + 2;
    end
    check_merge("after the transfer sweeps");
    phases = {phases, $sformatf(", %0d resets across ring transfers", sweeps)};

    // A RUN AFTER ALL RESETS
    // Each muon opens a gate of 8 words with one positron 1 word after it, so every muon in
    // the run makes one accepted event.
    phase = "run after the resets";
    ring_write(ADDR_GATE_LENGTH, 8 * STEP);
    ring_write(ADDR_PILEUP_WINDOW, 2 * STEP);
    ring_write(ADDR_BIN_OFFSET, 0);
    ring_write(ADDR_BIN_WIDTH, 1);
    run_start = word_time(word_index[1]) + 24'd3000 + 24'd5;
    run_stop = run_start + 24'd8000;
    ring_write(ADDR_RUN_START, {8'h0, run_start});
    ring_write(ADDR_RUN_STOP, {8'h0, run_stop});
    while (word_time(word_index[1]) < run_stop + 24'd1000)
      @(negedge core_clk);
    traffic_flush(ports_on, last);
    repeat (20)
      @(negedge core_clk);
    expected_events = 0;
    for (k = 0; word_time(k) < run_stop; k = k + MUON_EVERY)
      if (word_time(k) >= run_start)
        expected_events = expected_events + 1;
    expect_register(ADDR_EVENTS_ACCEPTED, expected_events, phase);
    expect_register(ADDR_EVENTS_PILEUP, 0, phase);
    ring_read(ADDR_STATUS, status);
    if ((status & STATUS_ERRORS) !== 32'h0 || status[0] !== 1'b0)
      fail($sformatf("STATUS %h after the run", status));
    phases = {phases, $sformatf(", a run of %0d events after them", expected_events)};

    // LATE RESETS
    traffic_start(ports_on);
    read_with_late_reset;
    increment_with_late_reset;
    phases = {phases, $sformatf(", a core reset 1 ns before the execute edge of a GATE_LENGTH read that awake and bits 6:0 take after it, and one before the load edge of an increment of bank 3 that write_enable takes after it (%0s; A: read taken after the reset, W: increment written)",
                                race_outcomes)};

    if (first_edge_least < 3 || first_edge_most > 4)
      fail($sformatf("the first word after a core reset was taken at rising edge %0d to %0d after core_rst_n rose",
                     first_edge_least, first_edge_most));
    $display("PASS gatesim-reset: %0d core and %0d ring resets, at their minimum lengths unless stated (%0s), first word taken at rising edge %0d to %0d after core_rst_n rose, %0d read replies held until captured, %0d hit words, outputs unknown at 0 of %0d cycles, %0d cycles",
             core_resets, ring_resets, phases.substr(1, phases.len() - 1), first_edge_least, first_edge_most,
             hold_windows, words_taken, port_samples, cycle);
    finished = 1'b1;
    $finish;
  end

endmodule
