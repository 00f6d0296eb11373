`timescale 1ns/1ps

module mbist_tb;

  string test_name = "gatesim-mbist";

  `include "harness.svh"
  `include "netlist.svh"

  localparam [31:0] STATUS_SW_STATE = 32'h700;
  localparam [31:0] STATUS_BANK_BUSY = 32'h10;
  localparam [31:0] STATUS_MBIST_DONE = 32'h1000;
  localparam [31:0] STATUS_MBIST_PASS = 32'h2000;

  integer port;
  initial
    for (port = 0; port <= 16; port = port + 1)
      hit_data[port] = 32'h0;

  always @(negedge core_clk)
    ro_ready = 1'b1;

  reg [31:0] status;
  reg [31:0] result;
  reg [31:0] identity;

  // BANK PORTS
  // Each bank is sampled at its own clock. Port A is enabled for a write by A_MEN and A_WEN,
  // port B for a read by B_MEN and B_REN, all active high. An unknown enable counts as enabled.
  wire [15:0] bank_clock;
  wire [15:0] bank_write;
  wire [15:0] bank_read;

`define MBIST_BANK(index, sram) \
  assign bank_clock[index] = sram .A_CLK; \
  assign bank_write[index] = sram .A_MEN & sram .A_WEN; \
  assign bank_read[index] = sram .B_MEN & sram .B_REN;

  `MBIST_BANK(0, dut.\u_octet_ao.g_acc[0].u_acc.u_ram.u_sram )
  `MBIST_BANK(1, dut.\u_octet_ao.g_acc[1].u_acc.u_ram.u_sram )
  `MBIST_BANK(2, dut.\u_octet_ao.g_acc[2].u_acc.u_ram.u_sram )
  `MBIST_BANK(3, dut.\u_octet_ao.g_acc[3].u_acc.u_ram.u_sram )
  `MBIST_BANK(4, dut.\u_octet_ao.g_acc[4].u_acc.u_ram.u_sram )
  `MBIST_BANK(5, dut.\u_octet_ao.g_acc[5].u_acc.u_ram.u_sram )
  `MBIST_BANK(6, dut.\u_octet_ao.g_acc[6].u_acc.u_ram.u_sram )
  `MBIST_BANK(7, dut.\u_octet_ao.g_acc[7].u_acc.u_ram.u_sram )
  `MBIST_BANK(8, dut.\u_octet_sw.g_acc[0].u_acc.u_ram.u_sram )
  `MBIST_BANK(9, dut.\u_octet_sw.g_acc[1].u_acc.u_ram.u_sram )
  `MBIST_BANK(10, dut.\u_octet_sw.g_acc[2].u_acc.u_ram.u_sram )
  `MBIST_BANK(11, dut.\u_octet_sw.g_acc[3].u_acc.u_ram.u_sram )
  `MBIST_BANK(12, dut.\u_octet_sw.g_acc[4].u_acc.u_ram.u_sram )
  `MBIST_BANK(13, dut.\u_octet_sw.g_acc[5].u_acc.u_ram.u_sram )
  `MBIST_BANK(14, dut.\u_octet_sw.g_acc[6].u_acc.u_ram.u_sram )
  `MBIST_BANK(15, dut.\u_octet_sw.g_acc[7].u_acc.u_ram.u_sram )
`undef MBIST_BANK

  // ONE OPERATION A BANK A CYCLE
  // Counted from the MBIST write to the last STATUS read. Banks that share a time step share
  // a cycle.
  reg        memory_test = 1'b0;
  integer    overlap_cycles = 0;
  integer    overlap_bank_cycles = 0;
  integer    overlap_first = 0;
  reg [15:0] overlap_banks = 16'h0;
  realtime   overlap_time = -1.0;
  integer    operation_cycles = 0;
  integer    operation_first = 0;
  integer    operation_last = 0;
  realtime   operation_time = -1.0;

  genvar bank;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_watch
      always @(posedge bank_clock[bank])
        if (memory_test) begin
          if ((bank_write[bank] | bank_read[bank]) !== 1'b0 && operation_time != $realtime) begin
            if (operation_cycles == 0)
              operation_first = cycle;
            operation_cycles = operation_cycles + 1;
            operation_last = cycle;
            operation_time = $realtime;
          end
          if ((bank_write[bank] & bank_read[bank]) !== 1'b0) begin
            overlap_bank_cycles = overlap_bank_cycles + 1;
            overlap_banks[bank] = 1'b1;
            if (overlap_time != $realtime) begin
              if (overlap_cycles == 0)
                overlap_first = cycle;
              overlap_cycles = overlap_cycles + 1;
              overlap_time = $realtime;
            end
          end
        end
    end
  endgenerate

  // STATUS READS
  localparam integer POLL_DELAY = 11;
  localparam integer DEADLINE_POLL = 28;
  localparam integer POLL_LIMIT = 80;

  integer    latch_cycle = 0;
  integer    request_cycle = 0;
  integer    poll;
  integer    poll_cycle [0:POLL_LIMIT - 1];
  integer    done_poll;
  string     done_figure;
  reg [39:0] returned;
  reg [31:0] deadline_status = 32'h0;

  always @(posedge ring_clk)
    if (ring_latch)
      latch_cycle = cycle;

  // A stuck bit in one bank's model: +stuck_bank=N +stuck_word=W +stuck_bit=B +stuck_value=V
  integer stuck_bank = 0;
  integer stuck_word = 0;
  integer stuck_bit = 0;
  integer stuck_value = 0;
  string  stuck = "";

  initial begin
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 40000;
    if ($value$plusargs("stuck_bank=%d", stuck_bank)) begin
      if (!$value$plusargs("stuck_word=%d", stuck_word) || !$value$plusargs("stuck_bit=%d", stuck_bit) ||
          !$value$plusargs("stuck_value=%d", stuck_value))
        fail("a stuck bit needs its bank, word, bit and value");
      stuck = $sformatf(", bank %0d word %0d bit %0d stuck at %0d", stuck_bank, stuck_word, stuck_bit, stuck_value);
    end

    // all sixteen banks present
    phase = "switch-on";
    start_state;
    reset_both;
    ring_read(ADDR_ID, identity);
    if (identity !== ID_VALUE)
      fail($sformatf("ID reads %h", identity));
    ring_write(ADDR_SW_ON, 32'h0);
    poll_status(STATUS_SW_STATE, 32'h200, 40, status);
    ring_write(ADDR_SW_REJOIN, 32'h100);
    poll_status(STATUS_SW_STATE, 32'h300, 40, status);

    // memory test
    phase = "memory test";
    if (stuck_bank != 0)
      fork
        memory_stuck_bit(stuck_bank, stuck_word, stuck_bit, stuck_value[0]);
      join_none
    memory_test = 1'b1;
    ring_write(ADDR_MBIST, 32'h0);
    request_cycle = latch_cycle;

    // STATUS is read in back-to-back frames of 41 ring cycles after an idle gap of 11, so read
    // DEADLINE_POLL is latched 11 + 29 * 41 = 1,200 ring cycles, or 6,000 core cycles, after the
    // MBIST write. The core takes a read and a write alike, a fixed number of cycles after the
    // latch, so that read is taken exactly 6,000 cycles after the MBIST write, and the test
    // starts no earlier than the cycle after that write. Done in that read's snapshot therefore
    // keeps the bound of 6,000 cycles with no allowance. A read's snapshot comes back two frames
    // after its own.
    repeat (POLL_DELAY) @(negedge ring_clk);
    done_poll = -1;
    for (poll = 0; poll < DEADLINE_POLL + 3 || (done_poll < 0 && poll < POLL_LIMIT); poll = poll + 1) begin
      ring_frame({1'b0, ADDR_STATUS, 32'h0}, returned);
      poll_cycle[poll] = latch_cycle - request_cycle;
      if (poll >= 2) begin
        if (returned[39:32] !== {1'b0, ADDR_STATUS})
          fail($sformatf("STATUS poll returned frame %010h", returned));
        if (poll - 2 == DEADLINE_POLL)
          deadline_status = returned[31:0];
        if (done_poll < 0 && (returned[31:0] & (STATUS_MBIST_DONE | STATUS_BANK_BUSY)) === STATUS_MBIST_DONE)
          done_poll = poll - 2;
      end
    end
    memory_test = 1'b0;

    $display("memory test: bank operations in %0d cycles, from %0d to %0d cycles after the MBIST write",
             operation_cycles, operation_first - request_cycle, operation_last - request_cycle);
    $display("memory test: a read and a write on one bank in %0d cycles (%0d bank cycles, banks %h)",
             overlap_cycles, overlap_bank_cycles, overlap_banks);
    if (done_poll < 0)
      done_figure = $sformatf("not shown by the last STATUS read, taken %0d cycles after the MBIST write",
                              poll_cycle[poll - 3]);
    else if (done_poll == 0)
      done_figure = $sformatf("shown by the first STATUS read, taken %0d cycles after the MBIST write", poll_cycle[0]);
    else
      done_figure = $sformatf("shown by the STATUS read taken %0d cycles after the MBIST write, not by the one taken %0d cycles after it",
                              poll_cycle[done_poll], poll_cycle[done_poll - 1]);
    $display("memory test: done %0s", done_figure);

    phase = "verdict";
    if (poll_cycle[DEADLINE_POLL] != 6000)
      fail($sformatf("the deadline read was latched %0d cycles after the MBIST write, not 6,000", poll_cycle[DEADLINE_POLL]));
    if ((deadline_status & (STATUS_MBIST_DONE | STATUS_BANK_BUSY)) !== STATUS_MBIST_DONE)
      fail($sformatf("STATUS %h shows no done 6,000 cycles after the MBIST write, done %0s", deadline_status, done_figure));

    ring_read(ADDR_STATUS, status);
    ring_read(ADDR_MBIST_RESULT, result);
    if ((^status) === 1'bx || (^result) === 1'bx)
      fail($sformatf("STATUS %h or MBIST_RESULT %h holds unknown bits", status, result));
    if (result[31:16] != 16'hFFFF)
      fail($sformatf("MBIST_RESULT %h: tested banks %h, not all sixteen", result, result[31:16]));
    if (result[15:0] != 16'h0)
      fail($sformatf("MBIST_RESULT %h: banks %h fail%0s", result, result[15:0], stuck));
    if ((status & (STATUS_MBIST_DONE | STATUS_MBIST_PASS)) != (STATUS_MBIST_DONE | STATUS_MBIST_PASS))
      fail($sformatf("STATUS %h does not show done and pass", status));
    if (overlap_cycles != 0)
      fail($sformatf("a bank was read and written in one cycle: %0d cycles, %0d bank cycles, banks %h, the first %0d cycles after the MBIST write",
                     overlap_cycles, overlap_bank_cycles, overlap_banks, overlap_first - request_cycle));
    $display("PASS gatesim-mbist: 16 banks tested, 0 failing, MBIST_RESULT %h, STATUS %h, no bank read and written in one cycle, bank operations in %0d cycles, done shown %0d cycles after the MBIST write, outputs unknown at 0 of %0d cycles",
             result, status, operation_cycles, poll_cycle[done_poll], port_samples);
    finished = 1'b1;
    $finish;
  end

endmodule
