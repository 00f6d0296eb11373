// Muon decay event validator and histogrammer, top level.
module negombo_mev #(
  parameter int HIT_BUFFER_DEPTH = 2,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [31:0]            det01_data,
  input  logic                   det01_valid,
  output logic                   det01_ready,

  input  logic [31:0]            det02_data,
  input  logic                   det02_valid,
  output logic                   det02_ready,

  input  logic [31:0]            det03_data,
  input  logic                   det03_valid,
  output logic                   det03_ready,

  input  logic [31:0]            det04_data,
  input  logic                   det04_valid,
  output logic                   det04_ready,

  input  logic [31:0]            det05_data,
  input  logic                   det05_valid,
  output logic                   det05_ready,

  input  logic [31:0]            det06_data,
  input  logic                   det06_valid,
  output logic                   det06_ready,

  input  logic [31:0]            det07_data,
  input  logic                   det07_valid,
  output logic                   det07_ready,

  input  logic [31:0]            det08_data,
  input  logic                   det08_valid,
  output logic                   det08_ready,

  input  logic [31:0]            det09_data,
  input  logic                   det09_valid,
  output logic                   det09_ready,

  input  logic [31:0]            det10_data,
  input  logic                   det10_valid,
  output logic                   det10_ready,

  input  logic [31:0]            det11_data,
  input  logic                   det11_valid,
  output logic                   det11_ready,

  input  logic [31:0]            det12_data,
  input  logic                   det12_valid,
  output logic                   det12_ready,

  input  logic [31:0]            det13_data,
  input  logic                   det13_valid,
  output logic                   det13_ready,

  input  logic [31:0]            det14_data,
  input  logic                   det14_valid,
  output logic                   det14_ready,

  input  logic [31:0]            det15_data,
  input  logic                   det15_valid,
  output logic                   det15_ready,

  input  logic [31:0]            det16_data,
  input  logic                   det16_valid,
  output logic                   det16_ready,

  input  logic [31:0]            muon_data,
  input  logic                   muon_valid,
  output logic                   muon_ready,

  output logic [31:0]            ro_data,
  output logic                   ro_valid,
  input  logic                   ro_ready,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_sdi,
  input  logic                   ring_latch,
  output logic                   ring_sdo,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic         core_reset_n;
  logic         ring_reset_n;
  logic         sw_clk;
  logic         sw_reset_in_n;
  logic         sw_reset_n;

  logic [255:0] det_data_ao;
  logic [7:0]   det_valid_ao;
  logic [7:0]   det_ready_ao;
  logic [255:0] det_data_sw;
  logic [7:0]   det_valid_sw;
  logic [7:0]   det_ready_sw;
  logic [7:0]   det_ready_sw_raw;

  logic         muon_out_valid;
  logic [29:0]  muon_out_word;
  logic         muon_out_ready;
  logic         ao_out_valid;
  logic [29:0]  ao_out_word;
  logic         ao_out_ready;
  logic         sw_out_valid;
  logic [29:0]  sw_out_word;
  logic         sw_out_valid_raw;
  logic [29:0]  sw_out_word_raw;
  logic         sw_out_ready;
  logic         positron_valid;
  logic [29:0]  positron_word;
  logic         positron_ready;
  logic         merged_valid;
  logic [29:0]  merged_word;

  logic         inc_valid;
  logic [3:0]   inc_det;
  logic [8:0]   inc_bin;
  logic         op_rd;
  logic [8:0]   op_rd_addr;
  logic         op_wr;
  logic [8:0]   op_wr_addr;
  logic         op_wr_ones;
  logic [15:0]  op_sel;
  logic         op_cmp;
  logic         op_cmp_ones;
  logic         op_fail_clear;
  logic [2:0]   rd_sel;
  logic [31:0]  rd_data_ao;
  logic [31:0]  rd_data_sw;
  logic [31:0]  rd_data_sw_raw;
  logic [15:0]  bank_fail;
  logic [7:0]   bank_fail_sw_raw;

  logic         mbist_start;
  logic [15:0]  mbist_start_tested;
  logic         mbist_running;
  logic         mbist_done;
  logic         mbist_pass;
  logic [15:0]  mbist_fail;
  logic [15:0]  mbist_tested;
  logic         mbist_op_rd;
  logic [8:0]   mbist_op_rd_addr;
  logic         mbist_op_wr;
  logic [8:0]   mbist_op_wr_addr;
  logic         mbist_op_wr_ones;
  logic [15:0]  mbist_op_sel;
  logic         mbist_op_cmp;
  logic         mbist_op_cmp_ones;
  logic         mbist_op_fail_clear;

  logic         ring_request;
  logic         ring_request_write;
  logic [6:0]   ring_request_address;
  logic [31:0]  ring_request_data;
  logic         core_reply;
  logic [31:0]  core_reply_data;

  logic [22:0]  cfg_gate_length;
  logic [22:0]  cfg_pileup;
  logic [22:0]  cfg_bin_offset;
  logic [13:0]  cfg_bin_width;
  logic         cmd_run_start;
  logic         cmd_run_stop;
  logic         cmd_clear;
  logic         cmd_readout;
  logic         cmd_mbist;
  logic         cmd_sw_off;
  logic         cmd_sw_on;
  logic         cmd_sw_rejoin;
  logic [23:0]  cmd_time;

  logic         event_idle;
  logic         config_lock;
  logic         run_active;
  logic         start_armed;
  logic         stop_armed;
  logic         gate_open;
  logic [23:0]  merged_time;
  logic         start_fired;
  logic         bank_running;
  logic         sw_pending;
  logic [31:0]  count_accepted;
  logic [31:0]  count_pileup;
  logic [31:0]  count_multiple;
  logic [31:0]  count_empty;
  logic [31:0]  count_out_of_range;
  logic [31:0]  count_deadtime;
  logic         error_clear_late;
  logic         event_cmd_refused;

  logic         bank_busy;
  logic         bank_request;
  logic [1:0]   bank_op;
  logic         counter_clear;
  logic         bank_cmd_refused;
  logic         sw_clear_start;
  logic         sw_clear_done;

  logic         sw_iso;
  logic         sw_iso_n;
  logic         sw_clock_enable;
  logic         sw_reset_request;
  logic         sw_drain;
  logic         leave_start;
  logic         join_start;
  logic [23:0]  node_time;
  logic         b_excluded;
  logic         b_left;
  logic         b_joined;
  logic [2:0]   sw_state;
  logic         sw_present;
  logic         sw_cmd_refused;

  // RESETS AND CLOCKS
  mev_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  mev_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  mev_clock_gate u_sw_clock_gate (
    .clk         (core_clk),
    .enable      (sw_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (sw_clk)
  );

  // Both inputs of the gate come from core flops, and the request is held set from the core
  // reset onwards, so the SW reset input never glitches.
  assign sw_reset_in_n = core_reset_n && !sw_reset_request;

  mev_reset_sync u_sw_reset_sync (
    .clk       (sw_clk),
    .rst_in_n  (sw_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (sw_reset_n)
  );

  // HIT PORTS
  assign det_data_ao = {
    det08_data,
    det07_data,
    det06_data,
    det05_data,
    det04_data,
    det03_data,
    det02_data,
    det01_data
  };

  assign det_valid_ao = {
    det08_valid,
    det07_valid,
    det06_valid,
    det05_valid,
    det04_valid,
    det03_valid,
    det02_valid,
    det01_valid
  };

  assign det_data_sw = {
    det16_data,
    det15_data,
    det14_data,
    det13_data,
    det12_data,
    det11_data,
    det10_data,
    det09_data
  };

  assign det_valid_sw = {
    det16_valid,
    det15_valid,
    det14_valid,
    det13_valid,
    det12_valid,
    det11_valid,
    det10_valid,
    det09_valid
  };

  assign {
    det08_ready,
    det07_ready,
    det06_ready,
    det05_ready,
    det04_ready,
    det03_ready,
    det02_ready,
    det01_ready
  } = det_ready_ao;

  assign {
    det16_ready,
    det15_ready,
    det14_ready,
    det13_ready,
    det12_ready,
    det11_ready,
    det10_ready,
    det09_ready
  } = det_ready_sw;

  mev_landing #(
    .DEPTH  (HIT_BUFFER_DEPTH),
    .SOURCE (5'd0)
  ) u_landing_muon (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .in_data   (muon_data),
    .in_valid  (muon_valid),
    .in_ready  (muon_ready),
    .drain     (1'b0),
    .out_valid (muon_out_valid),
    .out_word  (muon_out_word),
    .out_ready (muon_out_ready)
  );

  // OCTETS
  mev_octet #(
    .DEPTH          (HIT_BUFFER_DEPTH),
    .FIRST_DETECTOR (1),
    .FIRST_BANK     (0)
  ) u_octet_ao (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .det_data      (det_data_ao),
    .det_valid     (det_valid_ao),
    .det_ready     (det_ready_ao),
    .drain         (1'b0),
    .out_valid     (ao_out_valid),
    .out_word      (ao_out_word),
    .out_ready     (ao_out_ready),
    .inc_valid     (inc_valid),
    .inc_det       (inc_det),
    .inc_bin       (inc_bin),
    .op_rd         (op_rd),
    .op_rd_addr    (op_rd_addr),
    .op_wr         (op_wr),
    .op_wr_addr    (op_wr_addr),
    .op_wr_ones    (op_wr_ones),
    .op_sel        (op_sel[7:0]),
    .op_cmp        (op_cmp),
    .op_cmp_ones   (op_cmp_ones),
    .op_fail_clear (op_fail_clear),
    .rd_sel        (rd_sel),
    .rd_data       (rd_data_ao),
    .fail          (bank_fail[7:0])
  );

  mev_octet #(
    .DEPTH          (HIT_BUFFER_DEPTH),
    .FIRST_DETECTOR (9),
    .FIRST_BANK     (8)
  ) u_octet_sw (
    .clk           (sw_clk),
    .rst_n         (sw_reset_n),
    .det_data      (det_data_sw),
    .det_valid     (det_valid_sw),
    .det_ready     (det_ready_sw_raw),
    .drain         (sw_drain),
    .out_valid     (sw_out_valid_raw),
    .out_word      (sw_out_word_raw),
    .out_ready     (sw_out_ready),
    .inc_valid     (inc_valid),
    .inc_det       (inc_det),
    .inc_bin       (inc_bin),
    .op_rd         (op_rd),
    .op_rd_addr    (op_rd_addr),
    .op_wr         (op_wr),
    .op_wr_addr    (op_wr_addr),
    .op_wr_ones    (op_wr_ones),
    .op_sel        (op_sel[15:8]),
    .op_cmp        (op_cmp),
    .op_cmp_ones   (op_cmp_ones),
    .op_fail_clear (op_fail_clear),
    .rd_sel        (rd_sel),
    .rd_data       (rd_data_sw_raw),
    .fail          (bank_fail_sw_raw)
  );

  // ISOLATION CLAMPS
  // Every output of the SW octet is forced low while the clamps are set.
  assign sw_iso_n = !sw_iso;

  mev_iso_and #(
    .WIDTH (8)
  ) u_clamp_ready (
    .in    (det_ready_sw_raw),
    .iso_n (sw_iso_n),
    .out   (det_ready_sw)
  );

  mev_iso_and #(
    .WIDTH (1)
  ) u_clamp_out_valid (
    .in    (sw_out_valid_raw),
    .iso_n (sw_iso_n),
    .out   (sw_out_valid)
  );

  mev_iso_and #(
    .WIDTH (30)
  ) u_clamp_out_word (
    .in    (sw_out_word_raw),
    .iso_n (sw_iso_n),
    .out   (sw_out_word)
  );

  mev_iso_and #(
    .WIDTH (32)
  ) u_clamp_rd_data (
    .in    (rd_data_sw_raw),
    .iso_n (sw_iso_n),
    .out   (rd_data_sw)
  );

  mev_iso_and #(
    .WIDTH (8)
  ) u_clamp_fail (
    .in    (bank_fail_sw_raw),
    .iso_n (sw_iso_n),
    .out   (bank_fail[15:8])
  );

  // MERGE
  mev_merge_node #(
    .JOIN_CONTROL (1)
  ) u_node_positron (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .a_valid     (ao_out_valid),
    .a_word      (ao_out_word),
    .a_ready     (ao_out_ready),
    .b_valid     (sw_out_valid),
    .b_word      (sw_out_word),
    .b_ready     (sw_out_ready),
    .out_valid   (positron_valid),
    .out_word    (positron_word),
    .out_ready   (positron_ready),
    .leave_start (leave_start),
    .leave_time  (node_time),
    .b_excluded  (b_excluded),
    .join_start  (join_start),
    .join_time   (node_time),
    .b_left      (b_left),
    .b_joined    (b_joined)
  );

  mev_merge_node #(
    .JOIN_CONTROL (0)
  ) u_node_root (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .a_valid     (muon_out_valid),
    .a_word      (muon_out_word),
    .a_ready     (muon_out_ready),
    .b_valid     (positron_valid),
    .b_word      (positron_word),
    .b_ready     (positron_ready),
    .out_valid   (merged_valid),
    .out_word    (merged_word),
    .out_ready   (1'b1),
    .leave_start (1'b0),
    .leave_time  (24'd0),
    .b_excluded  (1'b0),
    .join_start  (1'b0),
    .join_time   (24'd0),
    .b_left      (),
    .b_joined    ()
  );

  // EVENTS
  assign bank_request = cmd_clear || cmd_readout || cmd_mbist;

  mev_event u_event (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .in_valid           (merged_valid),
    .in_word            (merged_word),
    .cfg_gate_length    (cfg_gate_length),
    .cfg_pileup         (cfg_pileup),
    .cfg_bin_offset     (cfg_bin_offset),
    .cfg_bin_width      (cfg_bin_width),
    .cmd_run_start      (cmd_run_start),
    .cmd_run_stop       (cmd_run_stop),
    .cmd_time           (cmd_time),
    .bank_busy          (bank_busy),
    .bank_request       (bank_request),
    .bank_running       (bank_running),
    .start_fired        (start_fired),
    .sw_pending         (sw_pending),
    .counter_clear      (counter_clear),
    .inc_valid          (inc_valid),
    .inc_det            (inc_det),
    .inc_bin            (inc_bin),
    .idle               (event_idle),
    .config_lock        (config_lock),
    .run_active         (run_active),
    .start_armed        (start_armed),
    .stop_armed         (stop_armed),
    .gate_open          (gate_open),
    .merged_time        (merged_time),
    .count_accepted     (count_accepted),
    .count_pileup       (count_pileup),
    .count_multiple     (count_multiple),
    .count_empty        (count_empty),
    .count_out_of_range (count_out_of_range),
    .count_deadtime     (count_deadtime),
    .error_clear_late   (error_clear_late),
    .cmd_refused        (event_cmd_refused)
  );

  // BANK OPERATIONS AND READOUT
  mev_readout u_readout (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .cmd_clear           (cmd_clear),
    .cmd_readout         (cmd_readout),
    .cmd_mbist           (cmd_mbist),
    .event_idle          (event_idle),
    .start_fired         (start_fired),
    .bank_running        (bank_running),
    .sw_present          (sw_present),
    .sw_clear_start      (sw_clear_start),
    .sw_clear_done       (sw_clear_done),
    .bank_busy           (bank_busy),
    .bank_op             (bank_op),
    .counter_clear       (counter_clear),
    .cmd_refused         (bank_cmd_refused),
    .mbist_start         (mbist_start),
    .mbist_tested        (mbist_start_tested),
    .mbist_running       (mbist_running),
    .mbist_op_rd         (mbist_op_rd),
    .mbist_op_rd_addr    (mbist_op_rd_addr),
    .mbist_op_wr         (mbist_op_wr),
    .mbist_op_wr_addr    (mbist_op_wr_addr),
    .mbist_op_wr_ones    (mbist_op_wr_ones),
    .mbist_op_sel        (mbist_op_sel),
    .mbist_op_cmp        (mbist_op_cmp),
    .mbist_op_cmp_ones   (mbist_op_cmp_ones),
    .mbist_op_fail_clear (mbist_op_fail_clear),
    .op_rd               (op_rd),
    .op_rd_addr          (op_rd_addr),
    .op_wr               (op_wr),
    .op_wr_addr          (op_wr_addr),
    .op_wr_ones          (op_wr_ones),
    .op_sel              (op_sel),
    .op_cmp              (op_cmp),
    .op_cmp_ones         (op_cmp_ones),
    .op_fail_clear       (op_fail_clear),
    .rd_sel              (rd_sel),
    .rd_data_ao          (rd_data_ao),
    .rd_data_sw          (rd_data_sw),
    .ro_data             (ro_data),
    .ro_valid            (ro_valid),
    .ro_ready            (ro_ready)
  );

  mev_mbist u_mbist (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .start         (mbist_start),
    .start_tested  (mbist_start_tested),
    .bank_fail     (bank_fail),
    .op_rd         (mbist_op_rd),
    .op_rd_addr    (mbist_op_rd_addr),
    .op_wr         (mbist_op_wr),
    .op_wr_addr    (mbist_op_wr_addr),
    .op_wr_ones    (mbist_op_wr_ones),
    .op_sel        (mbist_op_sel),
    .op_cmp        (mbist_op_cmp),
    .op_cmp_ones   (mbist_op_cmp_ones),
    .op_fail_clear (mbist_op_fail_clear),
    .running       (mbist_running),
    .done          (mbist_done),
    .pass          (mbist_pass),
    .fail          (mbist_fail),
    .tested        (mbist_tested)
  );

  // SWITCHED DOMAIN CONTROL
  mev_sw_control u_sw_control (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cmd_sw_off       (cmd_sw_off),
    .cmd_sw_on        (cmd_sw_on),
    .cmd_sw_rejoin    (cmd_sw_rejoin),
    .cmd_time         (cmd_time),
    .sw_clear_done    (sw_clear_done),
    .b_left           (b_left),
    .b_joined         (b_joined),
    .sw_pending       (sw_pending),
    .bank_busy        (bank_busy),
    .merged_time      (merged_time),
    .test_mode        (test_mode),
    .sw_iso           (sw_iso),
    .sw_clock_enable  (sw_clock_enable),
    .sw_reset_request (sw_reset_request),
    .sw_drain         (sw_drain),
    .leave_start      (leave_start),
    .join_start       (join_start),
    .node_time        (node_time),
    .b_excluded       (b_excluded),
    .sw_clear_start   (sw_clear_start),
    .sw_state         (sw_state),
    .sw_present       (sw_present),
    .cmd_refused      (sw_cmd_refused)
  );

  // REGISTER RING
  mev_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_sdi        (ring_sdi),
    .ring_latch      (ring_latch),
    .ring_sdo        (ring_sdo),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .reply           (core_reply),
    .reply_data      (core_reply_data)
  );

  mev_cdc u_cdc (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .ring_request         (ring_request),
    .ring_request_write   (ring_request_write),
    .ring_request_address (ring_request_address),
    .ring_request_data    (ring_request_data),
    .reply                (core_reply),
    .reply_data           (core_reply_data),
    .cfg_gate_length      (cfg_gate_length),
    .cfg_pileup           (cfg_pileup),
    .cfg_bin_offset       (cfg_bin_offset),
    .cfg_bin_width        (cfg_bin_width),
    .cmd_run_start        (cmd_run_start),
    .cmd_run_stop         (cmd_run_stop),
    .cmd_clear            (cmd_clear),
    .cmd_readout          (cmd_readout),
    .cmd_mbist            (cmd_mbist),
    .cmd_sw_off           (cmd_sw_off),
    .cmd_sw_on            (cmd_sw_on),
    .cmd_sw_rejoin        (cmd_sw_rejoin),
    .cmd_time             (cmd_time),
    .config_lock          (config_lock),
    .run_active           (run_active),
    .start_armed          (start_armed),
    .stop_armed           (stop_armed),
    .gate_open            (gate_open),
    .merged_time          (merged_time),
    .count_accepted       (count_accepted),
    .count_pileup         (count_pileup),
    .count_multiple       (count_multiple),
    .count_empty          (count_empty),
    .count_out_of_range   (count_out_of_range),
    .count_deadtime       (count_deadtime),
    .error_clear_late     (error_clear_late),
    .event_cmd_refused    (event_cmd_refused),
    .bank_cmd_refused     (bank_cmd_refused),
    .sw_cmd_refused       (sw_cmd_refused),
    .bank_busy            (bank_busy),
    .bank_op              (bank_op),
    .sw_state             (sw_state),
    .mbist_done           (mbist_done),
    .mbist_pass           (mbist_pass),
    .mbist_fail           (mbist_fail),
    .mbist_tested         (mbist_tested)
  );

  // SCAN
  // Chains are stitched in the layout flow, which drives these ports.
  assign scan_out = '0;

endmodule
