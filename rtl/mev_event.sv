// Event unit: runs, data gate, pile-up, bin division and the increment command.
module mev_event (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [29:0] in_word,

  input  logic [22:0] cfg_gate_length,
  input  logic [22:0] cfg_pileup,
  input  logic [22:0] cfg_bin_offset,
  input  logic [13:0] cfg_bin_width,

  input  logic        cmd_run_start,
  input  logic        cmd_run_stop,
  input  logic [23:0] cmd_time,
  input  logic        bank_busy,
  input  logic        bank_request,
  input  logic        bank_running,
  input  logic        counter_clear,

  output logic        inc_valid,
  output logic [3:0]  inc_det,
  output logic [8:0]  inc_bin,

  output logic        idle,
  output logic        config_lock,
  output logic        start_fired,
  output logic        sw_pending,
  output logic        run_active,
  output logic        start_armed,
  output logic        stop_armed,
  output logic        gate_open,
  output logic [23:0] merged_time,

  output logic [31:0] count_accepted,
  output logic [31:0] count_pileup,
  output logic [31:0] count_multiple,
  output logic [31:0] count_empty,
  output logic [31:0] count_out_of_range,
  output logic [31:0] count_deadtime,

  output logic        error_clear_late,
  output logic        cmd_refused
);

  localparam logic [2:0] WRITE_LATENCY = 3'd5;   // accumulator, increment to port A write

  function automatic logic at_or_after(input logic [23:0] later, input logic [23:0] earlier);
    logic [23:0] gap;
    gap = later - earlier;
    return !gap[23];
  endfunction

  // One restoring step of radix 8 against W to 7W, returning quotient digit and remainder. With the
  // remainder below W, the digit is the largest multiple that the shifted remainder reaches.
  function automatic logic [16:0] divide_radix8(input logic [13:0] remainder, input logic [2:0] bits,
                                                input logic [13:0] width, input logic [15:0] triple_width,
                                                input logic [16:0] quintuple_width,
                                                input logic [16:0] septuple_width);
    logic [17:0] shifted;
    logic [17:0] minus [1:7];
    shifted = {1'b0, remainder, bits};
    minus[1] = shifted - {4'b0, width};
    minus[2] = shifted - {3'b0, width, 1'b0};
    minus[3] = shifted - {2'b0, triple_width};
    minus[4] = shifted - {2'b0, width, 2'b0};
    minus[5] = shifted - {1'b0, quintuple_width};
    minus[6] = shifted - {1'b0, triple_width, 1'b0};
    minus[7] = shifted - {1'b0, septuple_width};
    if (!minus[7][17]) begin
      return {3'd7, minus[7][13:0]};
    end else if (!minus[6][17]) begin
      return {3'd6, minus[6][13:0]};
    end else if (!minus[5][17]) begin
      return {3'd5, minus[5][13:0]};
    end else if (!minus[4][17]) begin
      return {3'd4, minus[4][13:0]};
    end else if (!minus[3][17]) begin
      return {3'd3, minus[3][13:0]};
    end else if (!minus[2][17]) begin
      return {3'd2, minus[2][13:0]};
    end else if (!minus[1][17]) begin
      return {3'd1, minus[1][13:0]};
    end
    return {3'd0, shifted[13:0]};
  endfunction

  // SETTINGS
  logic [13:0] bin_width;
  logic [15:0] triple_bin_width;
  logic [16:0] quintuple_bin_width;
  logic [16:0] septuple_bin_width;
  logic [22:0] pileup_window;

  assign bin_width = (cfg_bin_width == '0) ? 14'd1 : cfg_bin_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triple_bin_width <= '0;
      quintuple_bin_width <= '0;
      septuple_bin_width <= '0;
      pileup_window <= '0;
    end else begin
      triple_bin_width <= {2'b0, bin_width} + {1'b0, bin_width, 1'b0};
      quintuple_bin_width <= {3'b0, bin_width} + {1'b0, bin_width, 2'b0};
      septuple_bin_width <= {bin_width, 3'b0} - {3'b0, bin_width};
      pileup_window <= (cfg_pileup < cfg_gate_length) ? cfg_pileup : cfg_gate_length;
    end
  end

  // INPUT REGISTER
  logic        word_valid;
  logic        word_marker;
  logic [4:0]  word_source;
  logic [23:0] word_time;
  logic        is_muon;
  logic        is_positron;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_marker <= 1'b0;
      word_source <= '0;
      word_time <= '0;
    end else begin
      word_valid <= in_valid;
      if (in_valid) begin
        word_marker <= in_word[29];
        word_source <= in_word[28:24];
        word_time <= in_word[23:0];
      end
    end
  end

  assign merged_time = word_time;
  assign is_muon = word_valid && !word_marker && (word_source == 5'd0);
  assign is_positron = word_valid && !word_marker && (word_source != 5'd0);

  // RUN WINDOW
  logic [23:0] start_time;
  logic [23:0] stop_time;
  logic        start_fire;
  logic        stop_fire;
  logic        in_run;
  logic        start_accept;
  logic        stop_accept;

  logic        word_seen;
  logic        start_past;
  logic        stop_past;
  logic        time_past;

  // A time that lies at or before the merged time when it is armed fires on the next word, however
  // far that word lies past it. Until the first word after a core reset has merged, an armed time
  // fires at the first word at or after it.
  assign time_past = (word_seen || word_valid) && at_or_after(word_time, cmd_time);
  assign start_fire = start_armed && word_valid && (start_past || at_or_after(word_time, start_time));
  assign stop_fire = stop_armed && word_valid && (stop_past || at_or_after(word_time, stop_time));
  assign in_run = (run_active || start_fire) && !stop_fire;
  assign start_fired = start_fire;

  assign start_accept = cmd_run_start && !start_armed && !run_active;
  assign stop_accept = cmd_run_stop && !stop_armed && (run_active || start_armed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      start_armed <= 1'b0;
      stop_armed <= 1'b0;
      start_time <= '0;
      stop_time <= '0;
      start_past <= 1'b0;
      stop_past <= 1'b0;
      word_seen <= 1'b0;
      error_clear_late <= 1'b0;
      cmd_refused <= 1'b0;
    end else begin
      run_active <= in_run;
      word_seen <= word_seen || word_valid;
      // A bank request taken in the firing cycle is dropped as a waiting one.
      error_clear_late <= start_fire && (bank_busy || bank_request);
      cmd_refused <= (cmd_run_start && !start_accept) || (cmd_run_stop && !stop_accept);

      if (start_accept) begin
        start_armed <= 1'b1;
        start_time <= cmd_time;
        start_past <= time_past;
      end else if (start_fire) begin
        start_armed <= 1'b0;
      end

      if (stop_accept) begin
        stop_armed <= 1'b1;
        stop_time <= cmd_time;
        stop_past <= time_past;
      end else if (stop_fire) begin
        stop_armed <= 1'b0;
      end
    end
  end

  // GATE AND PILE-UP
  logic [23:0] gate_base;
  logic [23:0] gate_end;
  logic [23:0] gate_pileup_end;
  logic [23:0] last_muon_time;
  logic [23:0] last_muon_age;
  logic        last_muon_valid;
  logic [23:0] muon_base;
  logic [23:0] muon_gate_end;
  logic [23:0] muon_pileup_end;
  logic        gate_close;
  logic        gate_live;
  logic        gate_opening;
  logic        last_muon_near;
  logic        pileup_muon;
  logic        deadtime_muon;
  logic        first_positron;
  logic        event_pileup;
  logic        event_positron;
  logic        event_multiple;
  logic        event_out_of_range;
  logic [3:0]  event_detector;
  logic        event_sw;
  logic        out_of_range;

  assign muon_base = word_time + {1'b0, cfg_bin_offset};
  assign muon_gate_end = word_time + {1'b0, cfg_gate_length};
  assign muon_pileup_end = word_time + {1'b0, pileup_window};

  assign gate_close = gate_open && word_valid && at_or_after(word_time, gate_end);
  assign gate_live = gate_open && !gate_close;
  // The last muon can outlive a settings change, so its age is held against the window in force.
  assign last_muon_age = word_time - last_muon_time;
  assign last_muon_near = last_muon_valid && (last_muon_age < {1'b0, pileup_window});

  // A bank operation runs during a run only when the start fired late, and then no gate opens.
  assign gate_opening = is_muon && !gate_live && in_run && !bank_running;
  assign pileup_muon = is_muon && gate_live && !at_or_after(word_time, gate_pileup_end);
  assign deadtime_muon = is_muon && ((gate_live && !pileup_muon) || (!gate_live && in_run && bank_running));
  assign first_positron = is_positron && gate_live && !event_positron;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 1'b0;
      gate_base <= '0;
      gate_end <= '0;
      gate_pileup_end <= '0;
      last_muon_time <= '0;
      last_muon_valid <= 1'b0;
      event_pileup <= 1'b0;
      event_positron <= 1'b0;
      event_multiple <= 1'b0;
      event_out_of_range <= 1'b0;
      event_detector <= '0;
      event_sw <= 1'b0;
    end else begin
      gate_open <= gate_live || gate_opening;

      if (gate_opening) begin
        gate_base <= muon_base;
        gate_end <= muon_gate_end;
        gate_pileup_end <= muon_pileup_end;
        event_pileup <= last_muon_near;
        event_positron <= 1'b0;
        event_multiple <= 1'b0;
        event_sw <= 1'b0;
      end else if (gate_live) begin
        if (pileup_muon) begin
          event_pileup <= 1'b1;
        end
        if (is_positron) begin
          event_positron <= 1'b1;
          event_multiple <= event_positron;
          if (word_source > 5'd8) begin
            event_sw <= 1'b1;
          end
        end
      end

      if (first_positron) begin
        event_out_of_range <= out_of_range;
        event_detector <= word_source[3:0] - 4'd1;
      end

      if (is_muon) begin
        last_muon_time <= word_time;
        last_muon_valid <= 1'b1;
      end else if (word_valid && !last_muon_near) begin
        last_muon_valid <= 1'b0;
      end
    end
  end

  // CLOSE DECISION
  logic decide_pileup;
  logic decide_multiple;
  logic decide_empty;
  logic decide_out_of_range;
  logic decide_accept;
  logic accept_pending;

  assign decide_pileup = gate_close && event_pileup;
  assign decide_multiple = gate_close && !event_pileup && event_multiple;
  assign decide_empty = gate_close && !event_pileup && !event_positron;
  assign decide_out_of_range = gate_close && !event_pileup && event_positron && !event_multiple
                               && event_out_of_range;
  assign decide_accept = gate_close && !event_pileup && event_positron && !event_multiple
                         && !event_out_of_range;

  // DIFFERENCE
  // The difference of the next word is formed before it reaches the input register, against
  // the gate that the word will meet, so the bin division has three whole cycles.
  logic [23:0] base_time;
  logic [23:0] difference;

  assign base_time = (is_muon && !gate_live) ? muon_base : gate_base;

  always_ff @(posedge clk) begin
    difference <= in_word[23:0] - base_time;
  end

  assign out_of_range = difference[23] || (difference[22:9] >= bin_width);

  // BIN DIVISION
  logic [16:0] first_step;
  logic [13:0] loop_remainder;
  logic [5:0]  loop_bits;
  logic [5:0]  loop_quotient;
  logic        loop_first;
  logic        loop_second;
  logic [16:0] loop_step;
  logic [8:0]  quotient;
  logic [8:0]  bin;
  logic [8:0]  bin_next;

  assign first_step = divide_radix8(difference[22:9], difference[8:6], bin_width, triple_bin_width,
                                    quintuple_bin_width, septuple_bin_width);
  assign loop_step = divide_radix8(loop_remainder, loop_bits[5:3], bin_width, triple_bin_width,
                                   quintuple_bin_width, septuple_bin_width);
  assign quotient = {loop_quotient, loop_step[16:14]};
  assign bin_next = loop_second ? quotient : bin;

  always_ff @(posedge clk) begin
    if (first_positron) begin
      loop_remainder <= first_step[13:0];
      loop_bits <= difference[5:0];
      loop_quotient <= {3'b0, first_step[16:14]};
    end else begin
      loop_remainder <= loop_step[13:0];
      loop_bits <= {loop_bits[2:0], 3'b0};
      loop_quotient <= quotient[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_first <= 1'b0;
      loop_second <= 1'b0;
      bin <= '0;
    end else begin
      loop_first <= first_positron;
      loop_second <= loop_first && !first_positron;
      bin <= bin_next;
    end
  end

  // COUNTERS
  logic [4:0] close_kind;   // accepted, pile-up, multiple, empty, out of range
  logic       deadtime_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_kind <= '0;
      deadtime_seen <= 1'b0;
      count_accepted <= '0;
      count_pileup <= '0;
      count_multiple <= '0;
      count_empty <= '0;
      count_out_of_range <= '0;
      count_deadtime <= '0;
    end else begin
      close_kind <= {decide_out_of_range, decide_empty, decide_multiple, decide_pileup, decide_accept};
      deadtime_seen <= deadtime_muon;
      if (counter_clear) begin
        count_accepted <= '0;
        count_pileup <= '0;
        count_multiple <= '0;
        count_empty <= '0;
        count_out_of_range <= '0;
        count_deadtime <= '0;
      end else begin
        if (close_kind[0]) begin
          count_accepted <= count_accepted + 32'd1;
        end
        if (close_kind[1]) begin
          count_pileup <= count_pileup + 32'd1;
        end
        if (close_kind[2]) begin
          count_multiple <= count_multiple + 32'd1;
        end
        if (close_kind[3]) begin
          count_empty <= count_empty + 32'd1;
        end
        if (close_kind[4]) begin
          count_out_of_range <= count_out_of_range + 32'd1;
        end
        if (deadtime_seen) begin
          count_deadtime <= count_deadtime + 32'd1;
        end
      end
    end
  end

  // INCREMENT
  logic [2:0] write_wait;
  logic [2:0] sw_write_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_pending <= 1'b0;
      inc_valid <= 1'b0;
      inc_det <= '0;
      inc_bin <= '0;
      write_wait <= '0;
      sw_write_wait <= '0;
    end else begin
      accept_pending <= decide_accept;
      inc_valid <= accept_pending;
      inc_det <= event_detector;
      inc_bin <= bin_next;
      if (inc_valid) begin
        write_wait <= WRITE_LATENCY;
      end else if (write_wait != '0) begin
        write_wait <= write_wait - 3'd1;
      end
      if (inc_valid && inc_det[3]) begin
        sw_write_wait <= WRITE_LATENCY;
      end else if (sw_write_wait != '0) begin
        sw_write_wait <= sw_write_wait - 3'd1;
      end
    end
  end

  assign idle = !run_active && !gate_open && !accept_pending && !inc_valid && (write_wait == '0)
                && (close_kind == '0) && !deadtime_seen;
  assign config_lock = run_active || start_armed || gate_open;

  // Detectors 9 to 16 are banks 8 to 15, so bit 3 of the detector index marks the SW domain.
  assign sw_pending = (gate_open && event_sw) || (accept_pending && event_detector[3])
                      || (inc_valid && inc_det[3]) || (sw_write_wait != '0);

  // ASSERTIONS
  // The start state is random, so nothing is checked before the first reset.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  logic [1:0] accept_history = 2'b00;

  always @(posedge clk) begin
    accept_history <= {accept_history[0], rst_n && decide_accept};
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(gate_opening && gate_live))
        else $error("mev_event: a second gate opened while one is open");
      assert (!(first_positron && loop_first))
        else $error("mev_event: division started while the previous one is in its first loop");
      assert (!(accept_pending && loop_first))
        else $error("mev_event: increment taken before its bin division ended");
      if (accept_history[1]) begin
        assert (inc_valid)
          else $error("mev_event: increment not presented two cycles after the gate closed");
      end
    end
  end

endmodule
