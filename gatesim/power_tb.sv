`timescale 1ns/1ps

module power_tb;

  string test_name = "gatesim-swoff";

  `include "harness.svh"
  `include "netlist.svh"

  localparam [16:0] AO_PORTS = 17'h001FF;
  localparam [16:0] SW_PORTS = 17'h1FE00;
  localparam [31:0] STATUS_IDLE_MASK = 32'h1F;
  localparam [31:0] STATUS_SW_STATE = 32'h700;
  localparam integer QUEUE = 8192;
  localparam integer BANK_WORDS = 513;

  // FRONT ENDS
  // Each port is a queue of hit words, offered at the falling edge and held until taken. While
  // fence_on is set, a word at or after fence_time is held back, and the fence only rises.
  reg  [31:0] queue [0:16][0:QUEUE-1];
  integer     head [0:16];
  integer     tail [0:16];
  reg  [16:0] ready_seen = 17'h0;
  reg  [16:0] served = AO_PORTS;    // ports that the barrier waits for
  integer     words_taken = 0;
  reg  [23:0] latest_time = 24'h0;  // latest timestamp handed to a front end
  reg         fence_on = 1'b0;
  reg  [23:0] fence_time = 24'h0;

  integer p;
  initial
    for (p = 0; p <= 16; p = p + 1) begin
      head[p] = 0;
      tail[p] = 0;
      hit_data[p] = 32'h0;
    end

  function at_or_after(input [23:0] later, input [23:0] earlier);
    reg [23:0] gap;
    begin
      gap = later - earlier;
      at_or_after = !gap[23];
    end
  endfunction

  task push_word(input integer port, input [31:0] word);
    begin
      if (tail[port] - head[port] >= QUEUE)
        fail($sformatf("front end %0d overflows", port));
      queue[port][tail[port] % QUEUE] = word;
      tail[port] = tail[port] + 1;
      latest_time = word[23:0];
    end
  endtask

  // TRAFFIC RECORDS
  // Hits (not markers) taken on the always-on ports while VDD_SW is off, while the SW-only
  // clear runs and on each side of the rejoin write's latch, for the off period in progress.
  // Port 1 times are unwrapped to measure the merged time that an off period spans.
  reg  [8:0]  hits_off = 9'h0;
  reg  [8:0]  hits_clear = 9'h0;
  integer     clear_from = -1;
  integer     clear_to = -1;
  reg         rejoin_watch = 1'b0;
  integer     rejoin_latch = -1;
  integer     rejoin_before [0:8];
  integer     rejoin_after [0:8];
  reg  [63:0] port1_time = 64'h0;
  reg  [23:0] port1_last = 24'h0;
  reg         port1_seen = 1'b0;
  integer     held_cycles = 0;
  reg         supply_off = 1'b0;

  task take_record(input integer port, input [31:0] word);
    begin
      if (port == 1) begin
        if (port1_seen)
          port1_time = port1_time + ((word[23:0] - port1_last) & 24'hFFFFFF);
        port1_last = word[23:0];
        port1_seen = 1'b1;
      end
      if (port <= 8 && !word[31]) begin
        if (supply_off)
          hits_off[port] = 1'b1;
        if (clear_from >= 0 && cycle >= clear_from && cycle <= clear_to)
          hits_clear[port] = 1'b1;
        if (rejoin_watch && rejoin_latch < 0)
          rejoin_before[port] = cycle;
        else if (rejoin_watch && rejoin_after[port] < 0)
          rejoin_after[port] = cycle;
      end
    end
  endtask

  always @(negedge core_clk) begin : front_ends
    integer port;
    reg [31:0] word;
    for (port = 0; port <= 16; port = port + 1) begin
      if (hit_valid[port] && ready_seen[port]) begin
        take_record(port, queue[port][head[port] % QUEUE]);
        head[port] = head[port] + 1;
        words_taken = words_taken + 1;
      end
      word = queue[port][head[port] % QUEUE];
      if (head[port] < tail[port] && !(fence_on && at_or_after(word[23:0], fence_time))) begin
        hit_valid[port] = 1'b1;
        hit_data[port] = word;
      end else begin
        hit_valid[port] = 1'b0;
        hit_data[port] = $random;
      end
    end
    ready_seen = hit_ready;

    // An SW front end that holds a word while the domain is off keeps it valid, and the clamp
    // keeps its ready low.
    if (supply_off)
      for (port = 9; port <= 16; port = port + 1)
        if (head[port] < tail[port]) begin
          if (hit_valid[port] !== 1'b1 || hit_ready[port] !== 1'b0)
            fail($sformatf("detector %0d holds a word while VDD_SW is off, valid %b ready %b", port,
                           hit_valid[port], hit_ready[port]));
          if (port == 9)
            held_cycles = held_cycles + 1;
        end
  end

  // Waits until every port that is served has given up all its words.
  task barrier;
    integer count;
    integer port;
    reg empty;
    begin
      count = 0;
      empty = 1'b0;
      while (!empty) begin
        empty = 1'b1;
        for (port = 0; port <= 16; port = port + 1)
          if (served[port] && head[port] < tail[port])
            empty = 1'b0;
        if (!empty) begin
          @(negedge core_clk);
          count = count + 1;
          if (count > 50000)
            fail("hit words not taken within 50,000 cycles");
        end
      end
    end
  endtask

  // READOUT SINK
  // The sink stalls about one word in eight. Ready is set at the falling edge, and the word on
  // the port then moves at the next rising edge.
  reg [31:0] readout [0:8*BANK_WORDS*2];
  integer    readout_count = 0;
  reg        readout_open = 1'b0;

  always @(negedge core_clk) begin
    ro_ready = ($random & 7) != 0;
    if (checks_on && ro_valid === 1'b1 && ro_ready) begin
      if (!readout_open)
        fail("readout word with no readout requested");
      readout[readout_count] = ro_data;
      readout_count = readout_count + 1;
    end
  end

  // SUPPLY OF THE SWITCHED DOMAIN
  // The board turns VDD_SW off once STATUS shows OFF and on again before SW_ON is written.
  // While it is off, every output of every PD_SW cell is unknown and every PD_SW flip-flop
  // and SRAM loses its contents. Every SW front end then holds a hit, which the drain must drop.
  real    off_ns = 5000.0;
  real    off_since;
  integer off_periods = 0;
  real    off_total = 0.0;
  real    off_shortest = 0.0;
  reg [63:0] off_units = 64'h0;
  reg [63:0] off_units_longest = 64'h0;
  reg [63:0] port1_time_down;

  integer states_lost;
  integer words_lost;
  reg [23:0] held_time;
  integer held_words = 0;

  task supply_down;
    integer port;
    begin
      off_since = $realtime;
      sw_outputs_unknown;
      sw_state_lost;
      #1;
      states_lost = sw_states_unknown(0);
      words_lost = sw_words_unknown(0);
      $display("VDD_SW off at %0.1f ns: %0d nets unknown, %0d of %0d flip-flops and %0d SRAM words lost", off_since,
               SW_NETS, states_lost, SW_STATES, words_lost);
      if (states_lost == 0 || words_lost != 512 * SW_MEMORIES)
        fail("the switched domain did not lose its state");
      supply_off = 1'b1;
      off_periods = off_periods + 1;
      port1_time_down = port1_time;
      hits_off = 9'h0;
      hits_clear = 9'h0;
      held_cycles = 0;
      rejoin_latch = -1;
      for (port = 0; port <= 8; port = port + 1) begin
        rejoin_before[port] = -1;
        rejoin_after[port] = -1;
      end
      held_time = latest_time + 24'd1;
      for (port = 9; port <= 16; port = port + 1)
        push_word(port, {8'h00, held_time});
      held_words = held_words + 8;
    end
  endtask

  task supply_up;
    begin
      if ($realtime < off_since + off_ns)
        #(off_since + off_ns - $realtime);
      sw_outputs_release;
      supply_off = 1'b0;
      off_total = off_total + ($realtime - off_since);
      if (off_shortest == 0.0 || $realtime - off_since < off_shortest)
        off_shortest = $realtime - off_since;
      off_units = port1_time - port1_time_down;
      if (off_units > off_units_longest)
        off_units_longest = off_units;
      $display("VDD_SW on at %0.1f ns (off window %0d to %0d ps), %0d units of merged time while off",
               $realtime, $rtoi(off_since * 1000.0), $rtoi($realtime * 1000.0), off_units);
      #(RING_PERIOD * 2);
    end
  endtask

  // A record of each off period once its rejoin has passed. The acceptance run needs one off
  // period of more than 2^23 units with hits on every always-on port while off, during the
  // SW-only clear and within REJOIN_REACH cycles on both sides of the rejoin write's latch.
  localparam integer REJOIN_REACH = 64;
  reg [8:0] hits_rejoin;
  reg       acceptance_met = 1'b0;

  task off_period_record;
    integer port;
    begin
      hits_rejoin = 9'h0;
      for (port = 0; port <= 8; port = port + 1) begin
        if (rejoin_latch >= 0 && rejoin_before[port] >= rejoin_latch - REJOIN_REACH &&
            rejoin_after[port] >= 0 && rejoin_after[port] <= rejoin_latch + REJOIN_REACH)
          hits_rejoin[port] = 1'b1;
        if (rejoin_latch >= 0)
          $display("around the rejoin latch, port %0d: last hit %0d cycles before, first %0d cycles after", port,
                   rejoin_latch - rejoin_before[port], rejoin_after[port] - rejoin_latch);
      end
      $display("off period %0d: %0d units of merged time, SW front ends held valid for %0d cycles, always-on ports with hits while off %b, during the SW-only clear %b, around the rejoin latch %b (muon is bit 0)",
               off_periods, off_units, held_cycles, hits_off, hits_clear, hits_rejoin);
      if (off_units > 64'd8388608 && hits_off == 9'h1FF && hits_clear == 9'h1FF && hits_rejoin == 9'h1FF)
        acceptance_met = 1'b1;
    end
  endtask

  // MODEL CASE
  reg  [63:0] stim [0:65535];
  reg  [31:0] expected [0:65535];
  integer     expected_next = 0;
  integer     readout_words = 0;
  integer     mismatch_ao = 0;
  integer     mismatch_sw = 0;
  integer     unknown_sw = 0;
  integer     sw_bank_words = 0;
  integer     clear_words = 0;

  // Hit words taken from 40 to 500 cycles after SW_ON is latched. The SW-only clear starts about
  // 20 cycles after the latch and runs for 512, so the window lies inside it.
  integer sw_on_cycle = -1;
  integer window_first;

  always @(negedge core_clk) begin
    if (sw_on_cycle >= 0 && cycle == sw_on_cycle + 40) begin
      window_first = words_taken;
      clear_from = cycle;
      clear_to = sw_on_cycle + 500;
    end
    if (sw_on_cycle >= 0 && cycle == sw_on_cycle + 500) begin
      if (words_taken - window_first > clear_words)
        clear_words = words_taken - window_first;
      sw_on_cycle = -1;
    end
  end

  task compare_readout(input integer words);
    integer k;
    integer bank;
    integer start_cycle;
    begin
      readout_count = 0;
      readout_open = 1'b1;
      ring_write(ADDR_READOUT, 32'h0);
      start_cycle = cycle;
      while (readout_count < words) begin
        @(negedge core_clk);
        if (cycle - start_cycle > 4 * words + 4000)
          fail($sformatf("readout gave %0d of %0d words", readout_count, words));
      end
      repeat (40) @(negedge core_clk);
      readout_open = 1'b0;
      if (readout_count != words)
        fail($sformatf("readout gave %0d words, expected %0d", readout_count, words));
      for (k = 0; k < words; k = k + 1) begin
        bank = k / BANK_WORDS + 1;
        if (bank > 8) begin
          sw_bank_words = sw_bank_words + 1;
          if ((^readout[k]) === 1'bx)
            unknown_sw = unknown_sw + 1;
        end
        if (readout[k] !== expected[expected_next + k]) begin
          if (mismatch_ao + mismatch_sw < 8)
            $display("readout word %0d (bank %0d bin %0d) is %h, expected %h", k, bank, k % BANK_WORDS - 1,
                     readout[k], expected[expected_next + k]);
          if (bank > 8)
            mismatch_sw = mismatch_sw + 1;
          else
            mismatch_ao = mismatch_ao + 1;
        end
      end
      expected_next = expected_next + words;
      readout_words = readout_words + words;
    end
  endtask

  task wait_idle;
    reg [31:0] status;
    begin
      poll_status(STATUS_IDLE_MASK, 32'h0, 100, status);
    end
  endtask

  // WRITE WITH TRAFFIC
  // The hit words that follow the write are offered while it shifts in. The fence rises from
  // the last barrier's time to the write's time over FENCE_CYCLES cycles and holds there until
  // SETTLE_CYCLES after the latch, by when the core has long taken the command. Then the fence
  // drops. The frame starts WRITE_DELAY cycles after the fence, once the guard markers have
  // passed. A command taken later than that drops SW words at or after the rejoin time, which
  // the readout shows.
  localparam integer FENCE_CYCLES = 800;
  localparam integer WRITE_DELAY = 300;
  localparam integer SETTLE_CYCLES = 40;
  reg in_flight = 1'b0;
  reg rejoin_pending = 1'b0;

  task write_in_flight(input [6:0] address, input [31:0] data);
    integer port;
    begin
      for (port = 0; port <= 8; port = port + 1) begin
        rejoin_before[port] = -1;
        rejoin_after[port] = -1;
      end
      rejoin_latch = -1;
      rejoin_watch = 1'b1;
      fence_time = latest_time;
      fence_on = 1'b1;
      fork
        begin : fence_ramp
          integer step;
          reg [23:0] base;
          reg [23:0] span;
          base = fence_time;
          span = data[23:0] - base;
          for (step = 1; step <= FENCE_CYCLES; step = step + 1) begin
            @(negedge core_clk);
            fence_time = base + (span * step) / FENCE_CYCLES;
          end
          while (rejoin_latch < 0 || cycle < rejoin_latch + SETTLE_CYCLES)
            @(negedge core_clk);
          fence_on = 1'b0;
          repeat (REJOIN_REACH + 8)
            @(negedge core_clk);
          rejoin_watch = 1'b0;
          in_flight = 1'b0;
        end
        begin : frame
          repeat (WRITE_DELAY)
            @(negedge core_clk);
          ring_write(address, data);
          rejoin_latch = cycle;
        end
      join_none
    end
  endtask

  task play_case(input string folder);
    reg [63:0] entry;
    reg [31:0] status;
    reg [31:0] value;
    integer index;
    integer k;
    reg [39:0] returned;
    reg done;
    begin
      $readmemh({folder, "/stim.hex"}, stim);
      $readmemh({folder, "/expect.hex"}, expected);
      index = 0;
      done = 1'b0;
      while (!done) begin
        entry = stim[index];
        phase = $sformatf("entry %0d", index);
        if ((^entry) === 1'bx)
          fail($sformatf("stim.hex has no end entry before %0d", index));

        if (entry[63:60] != 4'd0) begin
          while (in_flight)
            @(negedge core_clk);
          if (rejoin_pending) begin
            rejoin_pending = 1'b0;
            off_period_record;
          end
        end

        case (entry[63:60])
          4'd0: push_word(entry[56:52], entry[31:0]);
          4'd1: begin
            barrier;
            if (entry[38:32] == ADDR_SW_ON && supply_off)
              supply_up;
            if (entry[56]) begin
              in_flight = 1'b1;
              write_in_flight(entry[38:32], entry[31:0]);
            end else begin
              ring_write(entry[38:32], entry[31:0]);
            end
            if (entry[38:32] == ADDR_SW_ON)
              sw_on_cycle = cycle;
            if (entry[38:32] == ADDR_SW_REJOIN && off_periods > 0)
              rejoin_pending = 1'b1;
          end
          4'd2: begin
            barrier;
            poll_status(STATUS_SW_STATE, {21'h0, entry[2:0], 8'h0}, 200, status);
            if (entry[2:0] == 3'd0) begin
              served = AO_PORTS;
              supply_down;
            end else if (entry[2:0] == 3'd2) begin
              served = AO_PORTS | SW_PORTS;
            end
          end
          4'd3: begin
            barrier;
            wait_idle;
          end
          4'd4: begin
            barrier;
            wait_idle;
            compare_readout(entry[15:0]);
          end
          4'd5: begin
            barrier;
            wait_idle;
            // six reads back to back, each returning two frames later
            for (k = 0; k < 8; k = k + 1) begin
              ring_frame({1'b0, k < 6 ? ADDR_EVENTS_ACCEPTED + k[6:0] : ADDR_ID, 32'h0}, returned);
              if (k < 2)
                continue;
              value = returned[31:0];
              if (returned[39:32] !== {1'b0, ADDR_EVENTS_ACCEPTED + k[6:0] - 7'd2})
                fail($sformatf("counter read returned frame %010h", returned));
              if (value !== expected[expected_next + k - 2])
                fail($sformatf("register 0x%02h reads %h, the model gives %h", ADDR_EVENTS_ACCEPTED + k - 2,
                               value, expected[expected_next + k - 2]));
            end
            $display("counters: accepted %0d pileup %0d multiple %0d empty %0d out of range %0d dead time %0d",
                     expected[expected_next], expected[expected_next + 1], expected[expected_next + 2],
                     expected[expected_next + 3], expected[expected_next + 4], expected[expected_next + 5]);
            expected_next = expected_next + 6;
          end
          4'd6: begin
            barrier;
            ring_read(entry[38:32], value);
            if (value !== entry[31:0])
              fail($sformatf("register 0x%02h reads %h, the model gives %h", entry[38:32], value, entry[31:0]));
          end
          4'd15: begin
            barrier;
            if ((^expected[expected_next]) !== 1'bx)
              fail($sformatf("expect.hex has words left after %0d", expected_next));
            done = 1'b1;
          end
          default: fail($sformatf("unknown entry kind %0d at %0d", entry[63:60], index));
        endcase
        index = index + 1;
      end
    end
  endtask

  // RUN
  string case_folder;
  string figures;
  reg    acceptance;
  initial begin
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "tests/cases/gatesim/swoff";
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 200000;
    if (!$value$plusargs("off_ns=%f", off_ns))
      off_ns = 5000.0;
    acceptance = $test$plusargs("acceptance");

    start_state;
    reset_both;
    play_case(case_folder);

    if (mismatch_ao != 0)
      fail($sformatf("%0d words of banks 1 to 8 differ from the model", mismatch_ao));
    if (unknown_sw != 0)
      fail($sformatf("%0d words of banks 9 to 16 are unknown", unknown_sw));
    if (mismatch_sw != 0)
      fail($sformatf("%0d words of banks 9 to 16 differ from the model", mismatch_sw));
    if (off_periods < 1 || sw_bank_words == 0)
      fail($sformatf("the case switched off %0d times and read %0d words of banks 9 to 16", off_periods,
                     sw_bank_words));
    if (clear_words < 100)
      fail($sformatf("only %0d hit words were taken while the SW-only clear ran", clear_words));
    if (acceptance && !acceptance_met)
      fail("no off period of more than 2^23 units with hits on every always-on port while off, during the SW-only clear and around the rejoin");
    figures = $sformatf("VDD_SW off %0d times for %0.0f ns or more, longest off %0d units of merged time, %0d PD_SW nets forced, %0d hit words (%0d held across the off periods and dropped), %0d during the SW-only clear, %0d readout words equal to the model (%0d in banks 9 to 16, none unknown), outputs unknown at 0 of %0d cycles, %0d cycles",
                        off_periods, off_shortest, off_units_longest, SW_NETS, words_taken, held_words, clear_words,
                        readout_words, sw_bank_words, port_samples, cycle);
    if (SW_CROSSINGS != 0)
      fail($sformatf("%0d always-on inputs are driven from PD_SW without a clamp, for example %0s; the run gave %0s",
                     SW_CROSSINGS, SW_CROSSING_FIRST, figures));
    $display("PASS gatesim-swoff: %0s", figures);
    finished = 1'b1;
    $finish;
  end

endmodule
