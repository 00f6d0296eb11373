// Landing buffer of one hit port, a flop FIFO with a registered ready.
module mev_landing #(
  parameter int         DEPTH  = 4,
  parameter logic [4:0] SOURCE = 5'd1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        drain,

  output logic        out_valid,
  output logic [29:0] out_word,
  input  logic        out_ready
);

  localparam int POINTER_WIDTH = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;

  logic [24:0]              entry [DEPTH];   // marker and timestamp
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     push;
  logic                     pop;

  assign push = in_valid && in_ready && !drain;
  assign pop = out_valid && out_ready;

  always_comb begin
    count_next = count;
    if (drain) begin
      count_next = '0;
    end else if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // POINTERS AND READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= drain || (count_next < COUNT_WIDTH'(DEPTH));
      if (drain) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
      end
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {in_data[31], in_data[23:0]};
    end
  end

  assign out_valid = (count != '0);
  assign out_word = {entry[read_pointer][24], SOURCE, entry[read_pointer][23:0]};

endmodule
