// Sequencer of the switched domain: isolation, clock, reset, drain and merge join.
module mev_sw_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_sw_off,
  input  logic        cmd_sw_on,
  input  logic        cmd_sw_rejoin,
  input  logic [23:0] cmd_time,
  input  logic        sw_clear_done,
  input  logic        b_left,
  input  logic        b_joined,
  input  logic        sw_pending,
  input  logic        bank_busy,
  input  logic [23:0] merged_time,
  input  logic        test_mode,

  output logic        sw_iso,
  output logic        sw_clock_enable,
  output logic        sw_reset_request,
  output logic        sw_drain,
  output logic        leave_start,
  output logic        join_start,
  output logic [23:0] node_time,
  output logic        b_excluded,
  output logic        sw_clear_start,
  output logic [2:0]  sw_state,
  output logic        sw_present,
  output logic        cmd_refused
);

  localparam logic [2:0] OFF = 3'd0;
  localparam logic [2:0] WAKING = 3'd1;
  localparam logic [2:0] DRAIN = 3'd2;
  localparam logic [2:0] ON = 3'd3;
  localparam logic [2:0] LEAVING = 3'd4;

  // The clear starts four cycles after the SW reset request is released, which covers the
  // two synchronizer flops on the gated clock with two cycles of margin.
  localparam logic [2:0] RESET_SETTLE = 3'd4;
  localparam logic [2:0] CLEAR_WAIT = 3'd7;

  logic [2:0]  state;
  logic [2:0]  step;
  logic        iso;
  logic        clock_enable;
  logic        reset_request;
  logic        on_accept;
  logic        off_accept;
  logic        rejoin_accept;
  logic        leave_reached;
  logic        leave_done;
  logic [23:0] leave_gap;

  assign on_accept = cmd_sw_on && (state == OFF);
  assign off_accept = cmd_sw_off && (state == ON);
  assign rejoin_accept = cmd_sw_rejoin && (state == DRAIN);

  // B has left once the node has seen an SW word at or after L. Words before L may still be
  // in the root node, so the switch-off also waits for the event unit to pass L, and then
  // for every event and increment of detectors 9 to 16 and every bank operation to end.
  // The passage of L is latched because the time compare aliases 2^23 units later.
  assign leave_gap = merged_time - node_time;
  assign leave_done = b_left && (leave_reached || !leave_gap[23]) && !sw_pending && !bank_busy;

  // SEQUENCES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      step <= '0;
      iso <= 1'b1;
      clock_enable <= 1'b0;
      reset_request <= 1'b1;
      sw_drain <= 1'b1;
      b_excluded <= 1'b1;
      leave_start <= 1'b0;
      join_start <= 1'b0;
      leave_reached <= 1'b0;
      node_time <= '0;
      sw_clear_start <= 1'b0;
      cmd_refused <= 1'b0;
    end else begin
      leave_start <= 1'b0;
      join_start <= 1'b0;
      sw_clear_start <= 1'b0;
      cmd_refused <= (cmd_sw_on && !on_accept) || (cmd_sw_off && !off_accept)
                     || (cmd_sw_rejoin && !rejoin_accept);

      // The node takes the join time one cycle before B stops being excluded, so no
      // cycle merges the SW subtree without the join compare.
      if (join_start) begin
        b_excluded <= 1'b0;
      end

      case (state)
        OFF: begin
          if (on_accept) begin
            state <= WAKING;
            step <= '0;
            clock_enable <= 1'b1;
          end
        end

        WAKING: begin
          if (step == '0) begin
            reset_request <= 1'b0;
            step <= step + 3'd1;
          end else if (step == RESET_SETTLE) begin
            sw_clear_start <= 1'b1;
            step <= CLEAR_WAIT;
          end else if (step == CLEAR_WAIT) begin
            if (sw_clear_done) begin
              iso <= 1'b0;
              state <= DRAIN;
            end
          end else begin
            step <= step + 3'd1;
          end
        end

        DRAIN: begin
          if (rejoin_accept) begin
            state <= ON;
            sw_drain <= 1'b0;
            join_start <= 1'b1;
            node_time <= cmd_time;
          end
        end

        ON: begin
          if (off_accept) begin
            state <= LEAVING;
            step <= '0;
            leave_start <= 1'b1;
            leave_reached <= 1'b0;
            node_time <= cmd_time;
          end
        end

        LEAVING: begin
          if (step == '0) begin
            if (b_left && !leave_gap[23]) begin
              leave_reached <= 1'b1;
            end
            if (leave_done) begin
              iso <= 1'b1;
              b_excluded <= 1'b1;
              step <= 3'd1;
            end
          end else if (step == 3'd1) begin
            clock_enable <= 1'b0;
            step <= 3'd2;
          end else begin
            reset_request <= 1'b1;
            sw_drain <= 1'b1;
            state <= OFF;
          end
        end

        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // TEST MODE OVERRIDE
  // Scan shift must never clamp, stop or reset the SW chains through these flops.
  assign sw_iso = iso && !test_mode;
  assign sw_clock_enable = clock_enable || test_mode;
  assign sw_reset_request = reset_request && !test_mode;

  assign sw_state = state;
  assign sw_present = (state == ON);

  // ASSERTIONS
  // The start state is random, so nothing is checked before the first reset.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(state == ON && b_excluded && !join_start))
        else $error("mev_sw_control: B excluded while the domain is on");
      assert (!(iso == 1'b0 && reset_request))
        else $error("mev_sw_control: isolation released while the domain is in reset");
    end
  end

endmodule
