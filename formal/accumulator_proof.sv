// Proof harness that checks the count of one bin of mev_accumulator against the increments sent to it.
module accumulator_proof #(
  parameter int BANK = 5
);

  // CLOCK
  // The proof script turns this register into one that toggles on every solver step.
  logic global_clock;
  logic clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

  // DRIVE
  // Every input comes from a register, as it does in the block, so it changes only at a rising
  // clock edge. Bank operations are never selected, but their addresses and flags change freely.
  (* anyseq *) logic        next_release;
  (* anyseq *) logic        next_inc_valid;
  (* anyseq *) logic [3:0]  next_inc_det;
  (* anyseq *) logic [8:0]  next_inc_bin;
  (* anyseq *) logic [5:0]  next_operation;
  (* anyseq *) logic [8:0]  next_rd_addr;
  (* anyseq *) logic [8:0]  next_wr_addr;

  logic        inc_valid;
  logic [3:0]  inc_det;
  logic [8:0]  inc_bin;
  logic        op_rd;
  logic [8:0]  op_rd_addr;
  logic        op_wr;
  logic [8:0]  op_wr_addr;
  logic        op_wr_ones;
  logic        op_cmp;
  logic        op_cmp_ones;
  logic        op_fail_clear;

  always_ff @(posedge clk) begin
    inc_valid <= next_inc_valid;
    inc_det <= next_inc_det;
    inc_bin <= next_inc_bin;
    {op_rd, op_wr, op_wr_ones, op_cmp, op_cmp_ones, op_fail_clear} <= next_operation;
    op_rd_addr <= next_rd_addr;
    op_wr_addr <= next_wr_addr;
  end

  // RESET
  // The first cycle runs from any state with the reset high. The reset then falls, which arms the
  // accumulator's own assertions, and rises again at an edge of the solver's choice. It never
  // returns, because a reset drops the increments in flight.
  logic rst_n = 1'b1;
  logic initial_cycle = 1'b1;
  logic reset_taken = 1'b0;             // a clock edge has sampled the reset
  logic released = 1'b0;                // a clock edge has sampled the release

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (initial_cycle)
      rst_n <= 1'b0;
    else if (next_release)
      rst_n <= 1'b1;
    if (!initial_cycle && !rst_n)
      reset_taken <= 1'b1;
    if (reset_taken && rst_n)
      released <= 1'b1;
  end

  logic [31:0] rd_data;
  logic        fail;

  mev_accumulator #(
    .BANK (BANK)
  ) u_accumulator (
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
    .op_sel        (1'b0),
    .op_cmp        (op_cmp),
    .op_cmp_ones   (op_cmp_ones),
    .op_fail_clear (op_fail_clear),
    .rd_data       (rd_data),
    .fail          (fail)
  );

  // TRACKED BIN
  logic [8:0]  bin;
  logic [31:0] stored;
  logic        bank_write;
  logic        bank_read;
  logic [8:0]  write_address;
  logic [8:0]  read_address;

  assign bin = u_accumulator.u_ram.u_sram.tracked_address;
  assign stored = u_accumulator.u_ram.u_sram.word;
  assign bank_write = u_accumulator.u_ram.u_sram.A_MEN && u_accumulator.u_ram.u_sram.A_WEN;
  assign bank_read = u_accumulator.u_ram.u_sram.B_MEN && u_accumulator.u_ram.u_sram.B_REN;
  assign write_address = u_accumulator.u_ram.u_sram.A_ADDR;
  assign read_address = u_accumulator.u_ram.u_sram.B_ADDR;

  // EXPECTED COUNT
  // An increment presented in cycle i is written at edge i+5, so the stored word must hold the
  // increments presented up to five cycles ago, in every cycle.
  (* anyconst *) logic [31:0] start;
  logic        sent;
  logic        offered;
  logic [3:0]  in_flight;             // sent, one bit a cycle, newest in bit 0
  logic [3:0]  offered_before;        // any bin of this bank, as in_flight
  logic [31:0] landed;

  assign sent = reset_taken && rst_n && inc_valid && inc_det == 4'(BANK) && inc_bin == bin;
  assign offered = reset_taken && rst_n && inc_valid && inc_det == 4'(BANK);

  always_ff @(posedge clk) begin
    if (!reset_taken || !rst_n) begin
      in_flight <= '0;
      offered_before <= '0;
      landed <= '0;
    end else begin
      in_flight <= {in_flight[2:0], sent};
      offered_before <= {offered_before[2:0], offered};
      landed <= landed + 32'(in_flight[3]);
    end
  end

  // PROPERTIES
  always_comb begin
    if (reset_taken && rst_n && !released)
      assume (stored == start);
    if (released)
      count_exact: assert (stored == start + landed);
    if (reset_taken)
      ports_apart: assert (!(bank_write && bank_read && write_address == read_address));
  end

  // HARNESS ORDER
  // These hold by construction. They keep the induction step from starting in a harness state that
  // no run can reach.
  always_comb begin
    reset_after_start: assert (!reset_taken || !initial_cycle);
    release_after_reset: assert (!released || (reset_taken && rst_n));
  end

  // REACHED CASES
  // Increments at distance 1 to 4 to one bin, the other slots holding other bins or nothing.
  always_comb begin
    every_cycle: cover (sent && in_flight[0] && in_flight[1] && in_flight[2]);
    distance_2: cover (sent && offered_before[0] && !in_flight[0] && in_flight[1]);
    distance_3: cover (sent && offered_before[1:0] == 2'b11 && in_flight[1:0] == 2'b00 && in_flight[2]);
    distance_3_idle: cover (sent && offered_before[1:0] == 2'b00 && in_flight[2]);
    distance_4: cover (sent && offered_before[2:0] == 3'b111 && in_flight[2:0] == 3'b000 && in_flight[3]);
    eight_landed: cover (released && landed == 32'd8);
    count_wraps: cover (released && landed != 32'd0 && stored < start);
  end

endmodule
