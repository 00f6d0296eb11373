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
  // Each port is a queue of hit words, offered at the falling edge and held until taken.
  reg  [31:0] queue [0:16][0:QUEUE-1];
  integer     head [0:16];
  integer     tail [0:16];
  reg  [16:0] ready_seen = 17'h0;
  reg  [16:0] served = AO_PORTS;    // ports that the barrier waits for
  integer     words_taken = 0;
  reg  [23:0] latest_time = 24'h0;  // latest timestamp handed to a front end

  integer p;
  initial
    for (p = 0; p <= 16; p = p + 1) begin
      head[p] = 0;
      tail[p] = 0;
      hit_data[p] = 32'h0;
    end

  task push_word(input integer port, input [31:0] word);
    begin
      if (tail[port] - head[port] >= QUEUE)
        fail($sformatf("front end %0d overflows", port));
      queue[port][tail[port] % QUEUE] = word;
      tail[port] = tail[port] + 1;
      latest_time = word[23:0];
    end
  endtask

  always @(negedge core_clk) begin : front_ends
    integer port;
    for (port = 0; port <= 16; port = port + 1) begin
      if (hit_valid[port] && ready_seen[port]) begin
        head[port] = head[port] + 1;
        words_taken = words_taken + 1;
      end
      if (head[port] < tail[port]) begin
        hit_valid[port] = 1'b1;
        hit_data[port] = queue[port][head[port] % QUEUE];
      end else begin
        hit_valid[port] = 1'b0;
        hit_data[port] = $random;
      end
    end
    ready_seen = hit_ready;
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
  // and SRAM loses its contents. Two SW front ends then hold a hit each, which the drain must drop.
  real    off_ns = 5000.0;
  real    off_since;
  reg     supply_off = 1'b0;
  integer off_periods = 0;
  real    off_total = 0.0;
  real    off_shortest = 0.0;

  integer states_lost;
  integer words_lost;
  reg [23:0] held_time;
  integer held_words = 0;

  task supply_down;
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
      held_time = latest_time + 24'd1;
      push_word(9, {8'h00, held_time});
      push_word(12, {8'h00, held_time});
      held_words = held_words + 2;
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
      $display("VDD_SW on at %0.1f ns (off window %0d to %0d ps)", $realtime, $rtoi(off_since * 1000.0),
               $rtoi($realtime * 1000.0));
      #(RING_PERIOD * 2);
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
    if (sw_on_cycle >= 0 && cycle == sw_on_cycle + 40)
      window_first = words_taken;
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

        case (entry[63:60])
          4'd0: push_word(entry[56:52], entry[31:0]);
          4'd1: begin
            barrier;
            if (entry[38:32] == ADDR_SW_ON && supply_off)
              supply_up;
            if (entry[38:32] == ADDR_SW_ON && off_periods > 0)
              scan_exempt = SW_SCAN_OUTS;
            ring_write(entry[38:32], entry[31:0]);
            if (entry[38:32] == ADDR_SW_ON)
              sw_on_cycle = cycle;
          end
          4'd2: begin
            barrier;
            poll_status(STATUS_SW_STATE, {21'h0, entry[2:0], 8'h0}, 200, status);
            if (entry[2:0] == 3'd0) begin
              served = AO_PORTS;
              scan_exempt = 16'h0;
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
  initial begin
    if (!$value$plusargs("case=%s", case_folder))
      case_folder = "tests/cases/gatesim/swoff";
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 200000;
    if (!$value$plusargs("off_ns=%f", off_ns))
      off_ns = 5000.0;

    start_state;
    reset_both;
    play_case(case_folder);

    if (mismatch_ao != 0)
      fail($sformatf("%0d words of banks 1 to 8 differ from the model", mismatch_ao));
    if (unknown_sw != 0)
      fail($sformatf("%0d words of banks 9 to 16 are unknown", unknown_sw));
    if (mismatch_sw != 0)
      fail($sformatf("%0d words of banks 9 to 16 differ from the model", mismatch_sw));
    if (off_periods < 2 || sw_bank_words == 0)
      fail($sformatf("the case switched off %0d times and read %0d words of banks 9 to 16", off_periods,
                     sw_bank_words));
    if (clear_words < 100)
      fail($sformatf("only %0d hit words were taken while the SW-only clear ran", clear_words));
    figures = $sformatf("%0d off periods of %0.0f ns or more, %0d PD_SW nets forced, %0d hit words (%0d held across the off periods and dropped), %0d during the SW-only clear, %0d readout words equal to the model (%0d in banks 9 to 16, none unknown), outputs unknown at 0 of %0d cycles (SW chain scan outputs unknown after switch-on at %0d), %0d cycles",
                        off_periods, off_shortest, SW_NETS, words_taken, held_words, clear_words, readout_words,
                        sw_bank_words, port_samples, exempt_samples, cycle);
    if (SW_CROSSINGS != 0)
      fail($sformatf("%0d always-on inputs are driven from PD_SW without a clamp, for example %0s; the run gave %0s",
                     SW_CROSSINGS, SW_CROSSING_FIRST, figures));
    $display("PASS gatesim-swoff: %0s", figures);
    finished = 1'b1;
    $finish;
  end

endmodule
