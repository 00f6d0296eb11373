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
  integer request_cycle;
  integer done_cycle;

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
    ring_write(ADDR_MBIST, 32'h0);
    request_cycle = cycle;
    poll_status(STATUS_MBIST_DONE | STATUS_BANK_BUSY, STATUS_MBIST_DONE, 60, status);
    done_cycle = cycle;
    ring_read(ADDR_STATUS, status);
    ring_read(ADDR_MBIST_RESULT, result);

    phase = "verdict";
    if ((^status) === 1'bx || (^result) === 1'bx)
      fail($sformatf("STATUS %h or MBIST_RESULT %h holds unknown bits", status, result));
    if (result[31:16] != 16'hFFFF)
      fail($sformatf("MBIST_RESULT %h: tested banks %h, not all sixteen", result, result[31:16]));
    if (result[15:0] != 16'h0)
      fail($sformatf("MBIST_RESULT %h: banks %h fail%0s", result, result[15:0], stuck));
    if ((status & (STATUS_MBIST_DONE | STATUS_MBIST_PASS)) != (STATUS_MBIST_DONE | STATUS_MBIST_PASS))
      fail($sformatf("STATUS %h does not show done and pass", status));

    // The test takes at most 6,000 cycles, and a STATUS poll adds up to three frames.
    if (done_cycle - request_cycle > 6000 + 3 * 42 * 5)
      fail($sformatf("done was seen %0d cycles after the request", done_cycle - request_cycle));
    $display("PASS gatesim-mbist: 16 banks tested, 0 failing, MBIST_RESULT %h, STATUS %h, done seen %0d cycles after the request, outputs unknown at 0 of %0d cycles",
             result, status, done_cycle - request_cycle, port_samples);
    finished = 1'b1;
    $finish;
  end

endmodule
