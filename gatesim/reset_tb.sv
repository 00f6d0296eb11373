`timescale 1ns/10ps

module reset_tb;

  `include "dut.svh"

  localparam real CORE_PERIOD = 8.0;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_RING_CYCLES = 4;     // the specified minimum of both resets
  localparam int IDLE_CORE_CYCLES = 200;
  localparam int OUTPUTS = 35;

  // CONTROL OUTPUTS
  // Ready and valid decide transfers, ring_sdo feeds the next section of the ring, and scan_out
  // leaves the block too. ro_data counts only while ro_valid is high.
  wire [34:0] control_outputs = {scan_out, ring_sdo, ro_valid, muon_ready, det_ready};

  int   core_samples;
  int   unknown_samples;
  int   ready_in_reset;
  int   data_unknown_idle;
  int   data_unknown_valid;
  logic [34:0] ever_unknown;
  logic [34:0] unknown_in_reset;
  bit   in_reset;
  bit   after_reset;
  int   core_edges_since_release;
  int   ring_edges_since_release;

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  function automatic string output_name(input int bit_index);
    if (bit_index < 16)
      return $sformatf("det%02d_ready", bit_index + 1);
    if (bit_index == 16)
      return "muon_ready";
    if (bit_index == 17)
      return "ro_valid";
    if (bit_index == 18)
      return "ring_sdo";
    return $sformatf("scan_out[%0d]", bit_index - 19);
  endfunction

  // SAMPLING
  // Outputs are sampled in the middle of each core cycle. Every control output must be known
  // once both resets have ended, the second rising edge of each clock after the pins rise. While
  // the resets are asserted no port may be ready and ro_valid must be low.
  always @(negedge core_clk) begin
    if (in_reset) begin
      for (int i = 0; i < OUTPUTS; i++)
        if (control_outputs[i] === 1'bx || control_outputs[i] === 1'bz)
          unknown_in_reset[i] = 1'b1;
      if ({muon_ready, det_ready, ro_valid} !== '0)
        ready_in_reset++;
    end
    if (after_reset) begin
      core_samples++;
      for (int i = 0; i < OUTPUTS; i++)
        if (control_outputs[i] === 1'bx || control_outputs[i] === 1'bz)
          ever_unknown[i] = 1'b1;
      if (^control_outputs === 1'bx)
        unknown_samples++;
      if (^ro_data === 1'bx) begin
        if (ro_valid === 1'b1)
          data_unknown_valid++;
        else
          data_unknown_idle++;
      end
    end
  end

  always @(posedge core_clk)
    core_edges_since_release++;

  always @(posedge ring_clk)
    ring_edges_since_release++;

  initial begin
    ever_unknown = '0;
    unknown_in_reset = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_sdi = 1'b0;
    ring_latch = 1'b0;
    det_data = '0;
    det_valid = '0;
    muon_data = '0;
    muon_valid = 1'b0;
    ro_ready = 1'b0;

    // RESET
    // Both resets are asserted at power-up, with every flop unknown, and held for the minimum
    // length of the slower clock.
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1 in_reset = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 4);
    in_reset = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_edges_since_release = 0;
    ring_edges_since_release = 0;
    wait (core_edges_since_release >= 2 && ring_edges_since_release >= 2);
    #0.5;
    after_reset = 1'b1;

    // IDLE
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    #1;
    report();
    $finish;
  end

  initial begin
    #(RING_PERIOD * RESET_RING_CYCLES + CORE_PERIOD * (IDLE_CORE_CYCLES + 100));
    $display("FAIL reset: watchdog expired");
    $finish;
  end

  // REPORT
  task automatic report;
    int unknown_outputs;
    unknown_outputs = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (ever_unknown[i]) begin
        $display("MISS  %s unknown after reset", output_name(i));
        unknown_outputs++;
      end
      if (unknown_in_reset[i])
        $display("note  %s unknown while the resets were asserted", output_name(i));
    end
    $display("values at the end: ready %b, muon_ready %b, ro_valid %b, ring_sdo %b, scan_out %b",
             det_ready, muon_ready, ro_valid, ring_sdo, scan_out);
    $display("ro_data unknown in %0d of %0d samples with ro_valid low (allowed), %0d with ro_valid high",
             data_unknown_idle, core_samples, data_unknown_valid);
    if (ready_in_reset)
      $display("MISS  a port ready or ro_valid not low in %0d samples during reset", ready_in_reset);
    if (unknown_outputs == 0 && ready_in_reset == 0 && data_unknown_valid == 0 && core_samples >= IDLE_CORE_CYCLES)
      $display("PASS reset: %0d control outputs known in %0d core cycles after reset, none ready in reset",
               OUTPUTS, core_samples);
    else
      $display("FAIL reset: %0d of %0d control outputs unknown in %0d of %0d core cycles after reset, %0d samples ready in reset",
               unknown_outputs, OUTPUTS, unknown_samples, core_samples, ready_in_reset);
  endtask

endmodule
