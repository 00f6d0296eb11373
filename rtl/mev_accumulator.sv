// One histogram bank with its read-modify-write increment, bank operations and memory test compare.
module mev_accumulator #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        inc_valid,
  input  logic [3:0]  inc_det,
  input  logic [8:0]  inc_bin,

  input  logic        op_rd,
  input  logic [8:0]  op_rd_addr,
  input  logic        op_wr,
  input  logic [8:0]  op_wr_addr,
  input  logic        op_wr_ones,
  input  logic        op_sel,
  input  logic        op_cmp,
  input  logic        op_cmp_ones,
  input  logic        op_fail_clear,

  output logic [31:0] rd_data,
  output logic        fail
);

  // An increment presented in cycle i is read at edge i+2 and written at edge i+5.
  // A bank operation read presented in cycle j shows its word on rd_data in cycle j+3, where
  // op_cmp must meet it. A bank operation write presented in cycle j is written at edge j+2,
  // so it must come at least one cycle after the read of the same address.

  logic        inc_hit;
  logic        inc_read;
  logic        operation_read;
  logic        operation_write;

  logic        request_read;
  logic        request_inc;
  logic [8:0]  request_address;

  logic        access_inc;
  logic [8:0]  access_address;

  logic        match_newest;
  logic        match_middle;
  logic        match_oldest;
  logic        data_inc;
  logic [8:0]  data_address;
  logic [31:0] read_data;
  logic        forward_newest;
  logic        forward_middle;
  logic        forward_oldest;
  logic        forward_none;
  logic [31:0] count;
  logic [31:0] incremented;

  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        previous_enable;
  logic [8:0]  previous_address;
  logic [31:0] previous_data;
  logic [31:0] earlier_data;

  logic [31:0] ram_read_data;

  // PORT B REQUEST
  // An increment skips its read when the increment three ahead writes the same bin on that
  // edge. The macro leaves such a read undefined, and the forward mux supplies the count.
  assign inc_hit = inc_valid && inc_det == 4'(BANK);
  assign inc_read = inc_hit && !(data_inc && data_address == inc_bin);
  assign operation_read = op_rd && op_sel;
  assign operation_write = op_wr && op_sel;

  // The SRAM enables, and the increment flags that select what the SRAM registers load, take the
  // reset on a clock edge. An asynchronous clear could fall inside the macro's setup and hold
  // window, or switch the write register's inputs between the increment and the bank operation
  // bus while they sample, and corrupt a stored word, and bank contents survive a reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_inc <= 1'b0;
    else
      request_inc <= inc_hit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_read <= 1'b0;
    else
      request_read <= inc_read || operation_read;
  end

  always_ff @(posedge clk) begin
    request_address <= inc_hit ? inc_bin : op_rd_addr;
  end

  // READ IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n)
      access_inc <= 1'b0;
    else
      access_inc <= request_inc;
  end

  always_ff @(posedge clk) begin
    access_address <= request_address;
  end

  // READ REGISTER AND FORWARD SELECT
  // The bin being read is compared with the three writes that will lie ahead of it, one cycle
  // early and newest first, so the increment loop holds only an AND-OR mux and the adder.
  assign match_newest = data_inc && data_address == access_address;
  assign match_middle = write_enable && write_address == access_address;
  assign match_oldest = previous_enable && previous_address == access_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      data_inc <= 1'b0;
    else
      data_inc <= access_inc;
  end

  always_ff @(posedge clk) begin
    read_data <= ram_read_data;
    data_address <= access_address;
    forward_newest <= match_newest;
    forward_middle <= match_middle && !match_newest;
    forward_oldest <= match_oldest && !match_middle && !match_newest;
    forward_none <= !(match_oldest || match_middle || match_newest);
  end

  assign count = ({32{forward_newest}} & write_data)
               | ({32{forward_middle}} & previous_data)
               | ({32{forward_oldest}} & earlier_data)
               | ({32{forward_none}} & read_data);

  // INCREMENT
  // Each bit flips when every bit below it is one. A flat AND for each bit lets synthesis build
  // a shallow tree instead of a carry chain, because this add closes the one-cycle loop.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      incremented[i] = count[i] ^ (&(count | ~((32'd1 << i) - 32'd1)));
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      previous_enable <= 1'b0;
    else
      previous_enable <= write_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= data_inc || operation_write;
  end

  always_ff @(posedge clk) begin
    write_address <= data_inc ? data_address : op_wr_addr;
    write_data <= data_inc ? incremented : {32{op_wr_ones}};
    previous_address <= write_address;
    previous_data <= write_data;
    earlier_data <= previous_data;
  end

  // MEMORY
  mev_bank_ram u_ram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (request_read),
    .read_address  (request_address),
    .read_data     (ram_read_data)
  );

  assign rd_data = read_data;

  // MEMORY TEST COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (op_fail_clear && op_sel)
      fail <= 1'b0;
    else if (op_cmp && op_sel && (op_cmp_ones ? !(&read_data) : |read_data))
      fail <= 1'b1;
  end

  // ASSERTIONS
  // The start state is random, so nothing is checked before the first reset.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(inc_hit && (operation_read || operation_write)))
        else $error("mev_accumulator %0d: increment meets a bank operation", BANK);
      assert (!(data_inc && operation_write))
        else $error("mev_accumulator %0d: increment and bank write load the write register together", BANK);
      assert (!(write_enable && request_read && write_address == request_address))
        else $error("mev_accumulator %0d: read and write of bin %0d on one edge", BANK, request_address);
    end
  end

endmodule
