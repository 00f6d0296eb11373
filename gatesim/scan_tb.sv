`timescale 1ns/10ps

module scan_tb;

  `include "dut.svh"
  `include "chains_params.svh"

  localparam real PERIOD = 40.0;
  localparam int SHIFTS = 3 * LONGEST;
  localparam int ALTERNATING = LONGEST;   // pattern bits before the random part

  // CHAIN DATA
  int                 chain_port [CHAINS];
  int                 chain_length [CHAINS];
  bit                 chain_ring [CHAINS];
  bit                 chain_switched [CHAINS];   // chain of PD_SW flops
  int                 chain_first [CHAINS];
  bit                 chain_inverted [CHAINS];
  int                 position_flop [FLOPS];
  bit                 position_inverted [FLOPS];
  logic [FLOPS-1:0]   start_value;
  logic [SHIFTS:0]    pattern [CHAINS];

  // RESULTS
  int                 checked [CHAINS];
  int                 mismatches [CHAINS];
  int                 unknowns [CHAINS];
  int                 first_bad_shift [CHAINS];
  int                 control_rises [CONTROLS];
  int                 control_falls [CONTROLS];
  bit                 shifting;
  int                 seed;
  int                 first_seed;
  int                 domains_done;

  `include "chains.svh"

  // CLOCKS
  // Both clocks run at the shift period. ring_clk lags by half a period, so a chain sampled on
  // the wrong clock is off by one shift.
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(PERIOD / 2);
    forever #(PERIOD / 2) ring_clk = !ring_clk;
  end

  function automatic logic expected(input int chain, input int shift);
    int length;
    int position;
    length = chain_length[chain];
    if (shift < length) begin
      position = chain_first[chain] + length - 1 - shift;
      return start_value[position_flop[position]] ^ position_inverted[position];
    end
    return pattern[chain][shift - length] ^ chain_inverted[chain];
  endfunction

  // SHIFT ONE CLOCK'S CHAINS
  // After shift n, each chain's scan_in carries pattern bit n, and its scan_out must show the
  // start value of the flop n places before its end, or pattern bit n - length once full.
  task automatic shift_chains(input bit ring);
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      if (ring)
        @(posedge ring_clk);
      else
        @(posedge core_clk);
      #(PERIOD / 4);
      for (int c = 0; c < CHAINS; c++)
        if (chain_ring[c] == ring)
          scan_in[chain_port[c]] = pattern[c][shift];
      #(PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        if (chain_ring[c] == ring) begin
          logic seen;
          logic want;
          seen = scan_out[chain_port[c]];
          want = expected(c, shift);
          checked[c]++;
          if (seen !== want) begin
            if (seen === 1'bx || seen === 1'bz)
              unknowns[c]++;
            if (mismatches[c] == 0)
              first_bad_shift[c] = shift;
            mismatches[c]++;
          end
        end
      end
    end
    domains_done++;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed = seed;

    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_sdi = 1'b0;
    ring_latch = 1'b0;
    det_data = '0;
    det_valid = '0;
    muon_data = '0;
    muon_valid = 1'b0;
    ro_ready = 1'b0;
    scan_in = '0;

    load_chain_data();
    for (int i = 0; i < FLOPS; i++)
      start_value[i] = $random(seed);

    // PATTERN
    // Alternating bits first, so every flop, the control flops among them, toggles on every
    // shift while they pass, and random bits after them.
    for (int c = 0; c < CHAINS; c++)
      for (int i = 0; i <= SHIFTS; i++)
        pattern[c][i] = i < ALTERNATING ? ((i + c) % 2 == 0) : $random(seed);

    // RANDOM START
    // The first edge of each clock loads every flop from its forced start value. Shift 0 of
    // each clock is that edge.
    force_start();
    fork
      shift_chains(1'b0);
      shift_chains(1'b1);
      begin
        @(posedge core_clk);
        @(posedge ring_clk);
        #1;
        release_start();
        shifting = 1'b1;
      end
    join
    shifting = 1'b0;
    report();
    $finish;
  end

  initial begin
    #(PERIOD * (SHIFTS + 10));
    $display("FAIL scan: watchdog expired");
    $finish;
  end

  // REPORT
  function automatic string domain_name(input int domain);
    return domain == 0 ? "core_clk PD_AO" : domain == 1 ? "core_clk PD_SW" : "ring_clk PD_AO";
  endfunction

  string domain_summary;

  task automatic report;
    int failed;
    int total;
    int shortest;
    int longest;
    int least_toggles;
    failed = 0;
    total = 0;
    shortest = FLOPS;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %s, %0d flops, %0d bits checked, %0d wrong, %0d unknown",
               chain_port[c], chain_ring[c] ? "ring_clk" : "core_clk", chain_length[c], checked[c],
               mismatches[c], unknowns[c]);
      if (mismatches[c])
        $display("MISS  chain %0d first wrong after shift %0d", chain_port[c], first_bad_shift[c]);
      total += chain_length[c];
      shortest = chain_length[c] < shortest ? chain_length[c] : shortest;
      longest = chain_length[c] > longest ? chain_length[c] : longest;
      if (mismatches[c] || checked[c] != SHIFTS + 1)
        failed++;
    end

    // Every control flop must have seen both edges many times while the shift ran.
    least_toggles = SHIFTS;
    for (int i = 0; i < CONTROLS; i++) begin
      show_control(i);
      least_toggles = control_rises[i] < least_toggles ? control_rises[i] : least_toggles;
      least_toggles = control_falls[i] < least_toggles ? control_falls[i] : least_toggles;
    end
    if (least_toggles < 16 || CONTROLS == 0)
      $display("MISS control flops: least toggles %0d, 16 required", least_toggles);

    // DOMAINS
    // Each clock and power domain is listed with its chains and wrong bits, and must have chains.
    domain_summary = "";
    for (int d = 0; d < 3; d++) begin
      int chains_in = 0;
      int flops_in = 0;
      int wrong_in = 0;
      for (int c = 0; c < CHAINS; c++)
        if ((d == 2) == chain_ring[c] && (d == 1) == chain_switched[c]) begin
          chains_in++;
          flops_in += chain_length[c];
          wrong_in += mismatches[c];
        end
      $display("domain %s: %0d chains, %0d flops, %0d wrong bits", domain_name(d), chains_in, flops_in, wrong_in);
      if (d > 0)
        domain_summary = {domain_summary, ", "};
      domain_summary = {domain_summary, $sformatf("%s %0d (%0d flops)", domain_name(d), chains_in, flops_in)};
      if (chains_in == 0)
        failed++;
    end

    if (failed == 0 && least_toggles >= 16 && CONTROLS > 0 && domains_done == 2)
      $display("PASS scan: %0d chains, %0d flops, chains by domain %0s, lengths %0d to %0d, %0d shifts, %0d control flops toggled at least %0d times, seed %0d",
               CHAINS, total, domain_summary, shortest, longest, SHIFTS, CONTROLS, least_toggles, first_seed);
    else
      $display("FAIL scan: %0d of %0d chains wrong, %0d flops, control flops toggled at least %0d times, seed %0d",
               failed, CHAINS, total, least_toggles, first_seed);
  endtask

endmodule
