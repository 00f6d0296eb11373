// March C- memory test of the histogram banks through their functional ports.
module mev_mbist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [15:0] start_tested,
  input  logic [15:0] bank_fail,

  output logic        op_rd,
  output logic [8:0]  op_rd_addr,
  output logic        op_wr,
  output logic [8:0]  op_wr_addr,
  output logic        op_wr_ones,
  output logic [15:0] op_sel,
  output logic        op_cmp,
  output logic        op_cmp_ones,
  output logic        op_fail_clear,

  output logic        running,
  output logic        done,
  output logic        pass,
  output logic [15:0] fail,
  output logic [15:0] tested
);

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  // An element with a read and a write spends two cycles on each address, the read and then
  // the write, so a bank never sees both in one cycle. The compare meets the read register
  // three cycles after the read.

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int TAIL_CYCLES = 6;

  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    PAUSE,
    TAIL
  } phase_t;

  phase_t      phase;
  logic [2:0]  element;
  logic [8:0]  address;
  logic [2:0]  tail_count;
  logic        element_down;
  logic        element_reads;
  logic        element_writes;
  logic        read_ones;
  logic        write_ones;
  logic        sweep_last;
  logic        write_half;      // second cycle of an address in a read-and-write element
  logic        address_done;
  logic [1:0]  compare_pipe;
  logic [2:0]  compare_ones_pipe;

  // ELEMENT TABLE
  always_comb begin
    element_down = element == 3'd3 || element == 3'd4;
    element_reads = element != 3'd0;
    element_writes = element != LAST_ELEMENT;
    read_ones = element == 3'd2 || element == 3'd4;
    write_ones = element == 3'd1 || element == 3'd3;
  end

  assign address_done = !(element_reads && element_writes) || write_half;
  assign sweep_last = address_done && (element_down ? address == 9'd0 : address == 9'd511);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      element <= 3'd0;
      address <= 9'd0;
      tail_count <= 3'd0;
      write_half <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= 16'd0;
      tested <= 16'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= SWEEP;
            element <= 3'd0;
            address <= 9'd0;
            running <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            fail <= 16'd0;
            tested <= start_tested;
          end
        end
        SWEEP: begin
          write_half <= !address_done;
          if (sweep_last) begin
            if (element == LAST_ELEMENT) begin
              phase <= TAIL;
              tail_count <= 3'd0;
            end else begin
              phase <= PAUSE;
            end
          end else if (address_done) begin
            address <= element_down ? address - 9'd1 : address + 9'd1;
          end
        end
        PAUSE: begin
          phase <= SWEEP;
          element <= element + 3'd1;
          address <= element == 3'd2 || element == 3'd3 ? 9'd511 : 9'd0;
        end
        TAIL: begin
          tail_count <= tail_count + 3'd1;
          if (tail_count == 3'(TAIL_CYCLES - 1)) begin
            phase <= IDLE;
            running <= 1'b0;
            done <= 1'b1;
            fail <= bank_fail & tested;
            pass <= (bank_fail & tested) == 16'd0;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end

  // BANK OPERATION BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_rd <= 1'b0;
      op_wr <= 1'b0;
      op_sel <= 16'd0;
      op_fail_clear <= 1'b0;
      compare_pipe <= 2'd0;
      op_cmp <= 1'b0;
    end else begin
      op_rd <= phase == SWEEP && element_reads && !write_half;
      op_wr <= phase == SWEEP && element_writes && address_done;
      op_sel <= phase == IDLE && start ? start_tested : (running ? tested : 16'd0);
      op_fail_clear <= phase == IDLE && start;
      compare_pipe <= {compare_pipe[0], op_rd};
      op_cmp <= compare_pipe[1];
    end
  end

  always_ff @(posedge clk) begin
    op_rd_addr <= address;
    op_wr_addr <= address;
    op_wr_ones <= write_ones;
    compare_ones_pipe <= {compare_ones_pipe[1:0], read_ones};
    op_cmp_ones <= compare_ones_pipe[2];
  end

endmodule
