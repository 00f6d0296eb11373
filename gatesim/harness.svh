  // CLOCKS AND RESETS
  localparam real CORE_PERIOD = 8.0;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 13.37;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ring_rst_n = 1'b1;

  real core_half = CORE_PERIOD / 2.0;

  always #(core_half) core_clk = !core_clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // DESIGN
  reg  [31:0] hit_data [0:16];
  reg  [16:0] hit_valid = 17'h0;
  wire [16:0] hit_ready;
  wire [31:0] ro_data;
  wire        ro_valid;
  reg         ro_ready = 1'b0;
  reg         ring_sdi = 1'b0;
  reg         ring_latch = 1'b0;
  wire        ring_sdo;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

  negombo_mev dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .muon_data(hit_data[0]),
    .muon_valid(hit_valid[0]),
    .muon_ready(hit_ready[0]),
    .det01_data(hit_data[1]),
    .det01_valid(hit_valid[1]),
    .det01_ready(hit_ready[1]),
    .det02_data(hit_data[2]),
    .det02_valid(hit_valid[2]),
    .det02_ready(hit_ready[2]),
    .det03_data(hit_data[3]),
    .det03_valid(hit_valid[3]),
    .det03_ready(hit_ready[3]),
    .det04_data(hit_data[4]),
    .det04_valid(hit_valid[4]),
    .det04_ready(hit_ready[4]),
    .det05_data(hit_data[5]),
    .det05_valid(hit_valid[5]),
    .det05_ready(hit_ready[5]),
    .det06_data(hit_data[6]),
    .det06_valid(hit_valid[6]),
    .det06_ready(hit_ready[6]),
    .det07_data(hit_data[7]),
    .det07_valid(hit_valid[7]),
    .det07_ready(hit_ready[7]),
    .det08_data(hit_data[8]),
    .det08_valid(hit_valid[8]),
    .det08_ready(hit_ready[8]),
    .det09_data(hit_data[9]),
    .det09_valid(hit_valid[9]),
    .det09_ready(hit_ready[9]),
    .det10_data(hit_data[10]),
    .det10_valid(hit_valid[10]),
    .det10_ready(hit_ready[10]),
    .det11_data(hit_data[11]),
    .det11_valid(hit_valid[11]),
    .det11_ready(hit_ready[11]),
    .det12_data(hit_data[12]),
    .det12_valid(hit_valid[12]),
    .det12_ready(hit_ready[12]),
    .det13_data(hit_data[13]),
    .det13_valid(hit_valid[13]),
    .det13_ready(hit_ready[13]),
    .det14_data(hit_data[14]),
    .det14_valid(hit_valid[14]),
    .det14_ready(hit_ready[14]),
    .det15_data(hit_data[15]),
    .det15_valid(hit_valid[15]),
    .det15_ready(hit_ready[15]),
    .det16_data(hit_data[16]),
    .det16_valid(hit_valid[16]),
    .det16_ready(hit_ready[16]),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_latch(ring_latch),
    .ring_sdo(ring_sdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VERDICT
  reg finished = 1'b0;
  string phase = "start";
  integer cycle = 0;
  integer cycle_limit = 200000;

  task fail(input string why);
    begin
      if (!finished)
        $display("GATESIM FAIL %0s: %0s (at %0.1f ns, step %0s)", test_name, why, $realtime, phase);
      finished = 1'b1;
      $finish;
    end
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > cycle_limit)
      fail("watchdog: no verdict within the cycle limit");
  end

  // UNKNOWN AT THE PORTS
  // Every output is watched on every change and sampled at every falling core clock edge.
  // ro_data counts only while ro_valid is high.
  reg checks_on = 1'b0;
  integer port_samples = 0;
  wire [18:0] control_outputs = {hit_ready, ro_valid, ring_sdo};
  wire [31:0] readout_output = ro_valid ? ro_data : 32'h0;

  task check_ports;
    begin
      if (checks_on && ((^control_outputs) === 1'bx || (^scan_out) === 1'bx || (^readout_output) === 1'bx))
        fail($sformatf("unknown at the outputs: ready %b ro_valid %b ring_sdo %b scan_out %b ro_data %h",
                       hit_ready, ro_valid, ring_sdo, scan_out, ro_data));
    end
  endtask

  // A change is judged 1 ps later, once its time step has settled, so that ro_valid and ro_data
  // changing on one edge are never seen half way.
  always begin
    @(control_outputs or scan_out or readout_output);
    #0.001;
    check_ports;
  end

  always @(negedge core_clk) begin
    check_ports;
    if (checks_on)
      port_samples = port_samples + 1;
  end

  // START STATE
  // Flops without reset are loaded through the scan chains before the first reset, and the
  // SRAMs are filled with random words, so that the block starts known, as silicon does. Both
  // clocks run at 40 ns, as in scan shift, for 700 cycles, more than the longest chain. With
  // the resets held, flops with reset pass 0 down their chain and the SRAM enables stay low.
  // With the resets released, every flop takes a random value, the reset synchronizers too,
  // since test_mode makes them follow their pins. The RTL has no chains, so its registers are
  // written directly.
  always @(negedge core_clk)
    if (scan_en)
      scan_in = $random;

`ifdef RTL
  `include "rtl_state.svh"

  task load_random_state(input resets_held);
    begin
      core_rst_n = !resets_held;
      ring_rst_n = !resets_held;
      @(negedge core_clk);
      memories_random;
      rtl_state_random;
    end
  endtask
`else
  task load_random_state(input resets_held);
    begin
      memories_random;
      core_rst_n = !resets_held;
      ring_rst_n = !resets_held;
      core_half = RING_PERIOD / 2.0;
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (700) @(negedge ring_clk);
      scan_en = 1'b0;
      #(RING_PERIOD);
      test_mode = 1'b0;
      scan_in = 16'h0;
      core_half = CORE_PERIOD / 2.0;
      memories_random;
    end
  endtask
`endif

  task start_state;
    load_random_state(1'b1);
  endtask

  // RESETS
  // Both resets are held longer than their minimum and released away from every clock edge.
  task reset_both;
    begin
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #1;
      checks_on = 1'b1;
      #(RING_PERIOD * 6);
      ring_rst_n = 1'b1;
      @(posedge core_clk);
      #(CORE_PERIOD / 4.0);
      core_rst_n = 1'b1;
      #(RING_PERIOD * 4);
    end
  endtask

  // REGISTER RING
  localparam [6:0] ADDR_ID = 7'h00;
  localparam [6:0] ADDR_READOUT = 7'h13;
  localparam [6:0] ADDR_MBIST = 7'h14;
  localparam [6:0] ADDR_SW_OFF = 7'h18;
  localparam [6:0] ADDR_SW_ON = 7'h19;
  localparam [6:0] ADDR_SW_REJOIN = 7'h1A;
  localparam [6:0] ADDR_STATUS = 7'h20;
  localparam [6:0] ADDR_MBIST_RESULT = 7'h21;
  localparam [6:0] ADDR_EVENTS_ACCEPTED = 7'h24;
  localparam [31:0] ID_VALUE = 32'h4D45_5601;
  integer ring_frames = 0;

  // Shifts one frame in, bit 39 first, and latches it. The returned frame is what left on ring_sdo.
  // The latch falls before the next falling edge, so a frame that follows at once shifts out a
  // read result from its first bit. An idle ring shifts, so a read result must be taken that way.
  task ring_frame(input [39:0] frame, output [39:0] returned);
    integer i;
    begin
      for (i = 39; i >= 0; i = i - 1) begin
        @(negedge ring_clk);
        returned[i] = ring_sdo;
        ring_sdi = frame[i];
        ring_latch = 1'b0;
      end
      @(negedge ring_clk);
      ring_latch = 1'b1;
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      ring_latch = 1'b0;
      ring_frames = ring_frames + 1;
    end
  endtask

  task ring_write(input [6:0] address, input [31:0] data);
    reg [39:0] returned;
    begin
      ring_frame({1'b1, address, data}, returned);
    end
  endtask

  // A read returns in the frame after the next latch, so two more frames follow it.
  task ring_read(input [6:0] address, output [31:0] value);
    reg [39:0] returned;
    begin
      ring_frame({1'b0, address, 32'h0}, returned);
      ring_frame({1'b0, ADDR_ID, 32'h0}, returned);
      ring_frame({1'b0, ADDR_ID, 32'h0}, returned);
      if (returned[39:32] !== {1'b0, address})
        fail($sformatf("ring read of 0x%02h returned frame %010h", address, returned));
      value = returned[31:0];
    end
  endtask

  // Polls STATUS one frame a read until the masked bits equal value.
  task poll_status(input [31:0] mask, input [31:0] value, input integer max_frames, output [31:0] status);
    reg [39:0] returned;
    integer i;
    begin
      ring_frame({1'b0, ADDR_STATUS, 32'h0}, returned);
      ring_frame({1'b0, ADDR_STATUS, 32'h0}, returned);
      for (i = 0; i < max_frames; i = i + 1) begin
        ring_frame({1'b0, ADDR_STATUS, 32'h0}, returned);
        if (returned[39:32] !== {1'b0, ADDR_STATUS})
          fail($sformatf("STATUS poll returned frame %010h", returned));
        status = returned[31:0];
        if ((status & mask) === value)
          i = max_frames + 1;
      end
      if (i == max_frames)
        fail($sformatf("STATUS %h never showed %h under mask %h", status, value, mask));
    end
  endtask
