// Eight detectors: their landings, a three-level merge subtree and eight histogram banks.
module mev_octet #(
  parameter int DEPTH          = 4,
  parameter int FIRST_DETECTOR = 1,
  parameter int FIRST_BANK     = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] det_data,
  input  logic [7:0]   det_valid,
  output logic [7:0]   det_ready,
  input  logic         drain,

  output logic         out_valid,
  output logic [29:0]  out_word,
  input  logic         out_ready,

  input  logic         inc_valid,
  input  logic [3:0]   inc_det,
  input  logic [8:0]   inc_bin,

  input  logic         op_rd,
  input  logic [8:0]   op_rd_addr,
  input  logic         op_wr,
  input  logic [8:0]   op_wr_addr,
  input  logic         op_wr_ones,
  input  logic [7:0]   op_sel,
  input  logic         op_cmp,
  input  logic         op_cmp_ones,
  input  logic         op_fail_clear,

  input  logic [2:0]   rd_sel,
  output logic [31:0]  rd_data,
  output logic [7:0]   fail
);

  logic        landing_valid [8];
  logic [29:0] landing_word [8];
  logic        landing_ready [8];
  logic        leaf_valid [4];
  logic [29:0] leaf_word [4];
  logic        leaf_ready [4];
  logic        pair_valid [2];
  logic [29:0] pair_word [2];
  logic        pair_ready [2];
  logic [31:0] bank_data [8];

  // LANDINGS
  for (genvar i = 0; i < 8; i++) begin : g_landing
    mev_landing #(
      .DEPTH  (DEPTH),
      .SOURCE (5'(FIRST_DETECTOR + i))
    ) u_landing (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_data   (det_data[32*i +: 32]),
      .in_valid  (det_valid[i]),
      .in_ready  (det_ready[i]),
      .drain     (drain),
      .out_valid (landing_valid[i]),
      .out_word  (landing_word[i]),
      .out_ready (landing_ready[i])
    );
  end

  // MERGE SUBTREE
  // The lower detector of each pair sits on input A, so it wins timestamp ties.
  for (genvar i = 0; i < 4; i++) begin : g_leaf
    mev_merge_node u_node_l0 (
      .clk         (clk),
      .rst_n       (rst_n),
      .a_valid     (landing_valid[2*i]),
      .a_word      (landing_word[2*i]),
      .a_ready     (landing_ready[2*i]),
      .b_valid     (landing_valid[2*i+1]),
      .b_word      (landing_word[2*i+1]),
      .b_ready     (landing_ready[2*i+1]),
      .out_valid   (leaf_valid[i]),
      .out_word    (leaf_word[i]),
      .out_ready   (leaf_ready[i]),
      .leave_start (1'b0),
      .leave_time  (24'd0),
      .b_excluded  (1'b0),
      .join_start  (1'b0),
      .join_time   (24'd0),
      .b_left      (),
      .b_joined    ()
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_pair
    mev_merge_node u_node_l1 (
      .clk         (clk),
      .rst_n       (rst_n),
      .a_valid     (leaf_valid[2*i]),
      .a_word      (leaf_word[2*i]),
      .a_ready     (leaf_ready[2*i]),
      .b_valid     (leaf_valid[2*i+1]),
      .b_word      (leaf_word[2*i+1]),
      .b_ready     (leaf_ready[2*i+1]),
      .out_valid   (pair_valid[i]),
      .out_word    (pair_word[i]),
      .out_ready   (pair_ready[i]),
      .leave_start (1'b0),
      .leave_time  (24'd0),
      .b_excluded  (1'b0),
      .join_start  (1'b0),
      .join_time   (24'd0),
      .b_left      (),
      .b_joined    ()
    );
  end

  mev_merge_node u_node_l2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_valid     (pair_valid[0]),
    .a_word      (pair_word[0]),
    .a_ready     (pair_ready[0]),
    .b_valid     (pair_valid[1]),
    .b_word      (pair_word[1]),
    .b_ready     (pair_ready[1]),
    .out_valid   (out_valid),
    .out_word    (out_word),
    .out_ready   (out_ready),
    .leave_start (1'b0),
    .leave_time  (24'd0),
    .b_excluded  (1'b0),
    .join_start  (1'b0),
    .join_time   (24'd0),
    .b_left      (),
    .b_joined    ()
  );

  // BANKS
  for (genvar i = 0; i < 8; i++) begin : g_acc
    mev_accumulator #(
      .BANK (FIRST_BANK + i)
    ) u_acc (
      .clk           (clk),
      .rst_n         (rst_n),
      .inc_valid     (inc_valid),
      .inc_det       (inc_det),
      .inc_bin       (inc_bin),
      .op_rd         (op_rd),
      .op_rd_addr    (op_rd_addr),
      .op_wr         (op_wr),
      .op_wr_addr    (op_wr_addr),
      .op_wr_ones    (op_wr_ones),
      .op_sel        (op_sel[i]),
      .op_cmp        (op_cmp),
      .op_cmp_ones   (op_cmp_ones),
      .op_fail_clear (op_fail_clear),
      .rd_data       (bank_data[i]),
      .fail          (fail[i])
    );
  end

  // The selected word is registered here, near the banks, because the readout sits across the
  // die and the mux and the wire would not fit one cycle together.
  always_ff @(posedge clk) begin
    rd_data <= bank_data[rd_sel];
  end

endmodule
