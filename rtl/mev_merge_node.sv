// Merge node that passes the earlier of two time-ordered stream heads.
module mev_merge_node #(
  parameter int JOIN_CONTROL = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_valid,
  input  logic [29:0] a_word,
  output logic        a_ready,

  input  logic        b_valid,
  input  logic [29:0] b_word,
  output logic        b_ready,

  output logic        out_valid,
  output logic [29:0] out_word,
  input  logic        out_ready,

  input  logic        leave_start,
  input  logic [23:0] leave_time,
  input  logic        b_excluded,
  input  logic        join_start,
  input  logic [23:0] join_time,
  output logic        b_left,
  output logic        b_joined
);

  function automatic logic at_or_after(input logic [23:0] later, input logic [23:0] earlier);
    logic [23:0] gap;
    gap = later - earlier;
    return !gap[23];
  endfunction

  logic        space;
  logic        a_first;
  logic        a_alone;
  logic        b_drop;
  logic        a_before_join;
  logic        forward_a;
  logic        forward_b;
  logic        take;
  logic [29:0] selected_word;
  logic        skid_valid;
  logic [29:0] skid_word;

  // HEAD SELECTION
  assign space = !skid_valid;
  assign a_first = at_or_after(b_word[23:0], a_word[23:0]);

  assign forward_a = space && a_valid && (a_alone || (b_valid && !b_drop && a_first));
  assign forward_b = space && a_valid && b_valid && !b_drop && !a_alone && !a_first;
  assign take = forward_a || forward_b;
  assign selected_word = forward_a ? a_word : b_word;

  assign a_ready = forward_a;
  assign b_ready = forward_b || b_drop;

  // OUTPUT AND SKID REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!out_valid || out_ready) && (skid_valid || take)) begin
      out_word <= skid_valid ? skid_word : selected_word;
    end
    if (out_valid && !out_ready && take) begin
      skid_word <= selected_word;
    end
  end

  // JOIN CONTROL
  if (JOIN_CONTROL != 0) begin : g_join
    logic        leaving;
    logic        joining;
    logic [23:0] leave_time_q;
    logic [23:0] join_time_q;
    logic        b_after_leave;
    logic        b_before_join;

    assign b_after_leave = leaving && b_valid && at_or_after(b_word[23:0], leave_time_q);
    assign b_before_join = joining && b_valid && !at_or_after(b_word[23:0], join_time_q);
    assign a_before_join = joining && !at_or_after(a_word[23:0], join_time_q);

    assign b_drop = b_excluded || b_left || b_after_leave || b_before_join;
    assign a_alone = b_excluded || b_left || b_after_leave || a_before_join;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leaving <= 1'b0;
        joining <= 1'b0;
        b_left <= 1'b0;
        b_joined <= 1'b0;
      end else begin
        // The join ends at the first word passed at or after the join time, after which
        // the stored time is never compared again, so it cannot alias after a wrap.
        if (join_start) begin
          joining <= 1'b1;
          b_left <= 1'b0;
          leaving <= 1'b0;
        end else if (joining && ((forward_a && !a_before_join) || forward_b)) begin
          joining <= 1'b0;
          b_joined <= 1'b1;
        end

        if (leave_start) begin
          leaving <= 1'b1;
          b_joined <= 1'b0;
        end else if (b_after_leave) begin
          leaving <= 1'b0;
          b_left <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (leave_start) begin
        leave_time_q <= leave_time;
      end
      if (join_start) begin
        join_time_q <= join_time;
      end
    end
  end else begin : g_plain
    assign b_drop = 1'b0;
    assign a_alone = 1'b0;
    assign a_before_join = 1'b0;
    assign b_left = 1'b0;
    assign b_joined = 1'b0;
  end

endmodule
