// Core side of the register ring with the settings, commands, error bits and register reads.
module mev_cdc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_request,
  input  logic        ring_request_write,
  input  logic [6:0]  ring_request_address,
  input  logic [31:0] ring_request_data,
  output logic        reply,
  output logic [31:0] reply_data,

  output logic [22:0] cfg_gate_length,
  output logic [22:0] cfg_pileup,
  output logic [22:0] cfg_bin_offset,
  output logic [13:0] cfg_bin_width,

  output logic        cmd_run_start,
  output logic        cmd_run_stop,
  output logic        cmd_clear,
  output logic        cmd_readout,
  output logic        cmd_mbist,
  output logic        cmd_sw_off,
  output logic        cmd_sw_on,
  output logic        cmd_sw_rejoin,
  output logic [23:0] cmd_time,

  input  logic        config_lock,
  input  logic        run_active,
  input  logic        start_armed,
  input  logic        stop_armed,
  input  logic        gate_open,
  input  logic [23:0] merged_time,
  input  logic [31:0] count_accepted,
  input  logic [31:0] count_pileup,
  input  logic [31:0] count_multiple,
  input  logic [31:0] count_empty,
  input  logic [31:0] count_out_of_range,
  input  logic [31:0] count_deadtime,
  input  logic        error_clear_late,
  input  logic        event_cmd_refused,
  input  logic        bank_cmd_refused,
  input  logic        sw_cmd_refused,
  input  logic        bank_busy,
  input  logic [1:0]  bank_op,
  input  logic [2:0]  sw_state,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [15:0] mbist_fail,
  input  logic [15:0] mbist_tested
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_GATE_LENGTH = 7'h01;
  localparam logic [6:0] ADDRESS_PILEUP_WINDOW = 7'h02;
  localparam logic [6:0] ADDRESS_BIN_OFFSET = 7'h03;
  localparam logic [6:0] ADDRESS_BIN_WIDTH = 7'h04;
  localparam logic [6:0] ADDRESS_RUN_START = 7'h10;
  localparam logic [6:0] ADDRESS_RUN_STOP = 7'h11;
  localparam logic [6:0] ADDRESS_CLEAR = 7'h12;
  localparam logic [6:0] ADDRESS_READOUT = 7'h13;
  localparam logic [6:0] ADDRESS_MBIST = 7'h14;
  localparam logic [6:0] ADDRESS_SW_OFF = 7'h18;
  localparam logic [6:0] ADDRESS_SW_ON = 7'h19;
  localparam logic [6:0] ADDRESS_SW_REJOIN = 7'h1a;
  localparam logic [6:0] ADDRESS_ERROR_CLEAR = 7'h1f;
  localparam logic [6:0] ADDRESS_STATUS = 7'h20;
  localparam logic [6:0] ADDRESS_MBIST_RESULT = 7'h21;
  localparam logic [6:0] ADDRESS_MERGED_TIME = 7'h22;
  localparam logic [6:0] ADDRESS_EVENTS_ACCEPTED = 7'h24;
  localparam logic [6:0] ADDRESS_EVENTS_PILEUP = 7'h25;
  localparam logic [6:0] ADDRESS_EVENTS_MULTIPLE = 7'h26;
  localparam logic [6:0] ADDRESS_EVENTS_EMPTY = 7'h27;
  localparam logic [6:0] ADDRESS_EVENTS_OUT_OF_RANGE = 7'h28;
  localparam logic [6:0] ADDRESS_DEADTIME_MUONS = 7'h29;

  localparam logic [31:0] IDENTIFIER = 32'h4d45_5601;

  logic        request_seen;
  logic        awake;
  logic        execute;
  logic        executed;
  logic        write;
  logic        read;
  logic        setting_write;
  logic        error_clear;
  logic        clear_late;
  logic        cmd_refused;
  logic        config_refused;
  logic [31:0] status;
  logic [31:0] register_value;

  // REQUEST SYNCHRONIZER
  // The core reset leaves the synchronizer and the reply alone, so a request taken before a
  // reset is never taken again and its reply data stay put until the ring has them. During the
  // reset the reply only falls, and a request that arrives then waits for the reset to end.
  // The reply rises one cycle after the access executes, and only if the core is still awake.
  // A reset that falls near the execute edge, where the reply data and the flops that they are
  // read from may take it at different times, clears awake a cycle before the reply could rise,
  // and the access is taken again after the reset.
  mev_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_request),
    .q     (request_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      awake <= 1'b0;
    else
      awake <= 1'b1;
  end

  assign execute = request_seen && !reply && !executed && awake;
  assign write = execute && ring_request_write;
  assign read = execute && !ring_request_write;
  assign setting_write = write && ring_request_address >= ADDRESS_GATE_LENGTH
                      && ring_request_address <= ADDRESS_BIN_WIDTH;
  assign error_clear = write && ring_request_address == ADDRESS_ERROR_CLEAR;

  always_ff @(posedge clk) begin
    executed <= execute;
    reply <= request_seen && (reply || (executed && awake));
  end

  // EVENT SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gate_length <= 23'd80000;
      cfg_pileup <= 23'd80000;
      cfg_bin_offset <= 23'd0;
      cfg_bin_width <= 14'd156;
    end else if (setting_write && !config_lock) begin
      case (ring_request_address)
        ADDRESS_GATE_LENGTH: cfg_gate_length <= ring_request_data[22:0];
        ADDRESS_PILEUP_WINDOW: cfg_pileup <= ring_request_data[22:0];
        ADDRESS_BIN_OFFSET: cfg_bin_offset <= ring_request_data[22:0];
        default: cfg_bin_width <= ring_request_data[13:0] == 14'd0 ? 14'd1 : ring_request_data[13:0];
      endcase
    end
  end

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_run_start <= 1'b0;
      cmd_run_stop <= 1'b0;
      cmd_clear <= 1'b0;
      cmd_readout <= 1'b0;
      cmd_mbist <= 1'b0;
      cmd_sw_off <= 1'b0;
      cmd_sw_on <= 1'b0;
      cmd_sw_rejoin <= 1'b0;
    end else begin
      cmd_run_start <= write && ring_request_address == ADDRESS_RUN_START;
      cmd_run_stop <= write && ring_request_address == ADDRESS_RUN_STOP;
      cmd_clear <= write && ring_request_address == ADDRESS_CLEAR;
      cmd_readout <= write && ring_request_address == ADDRESS_READOUT;
      cmd_mbist <= write && ring_request_address == ADDRESS_MBIST;
      cmd_sw_off <= write && ring_request_address == ADDRESS_SW_OFF;
      cmd_sw_on <= write && ring_request_address == ADDRESS_SW_ON;
      cmd_sw_rejoin <= write && ring_request_address == ADDRESS_SW_REJOIN;
    end
  end

  always_ff @(posedge clk) begin
    if (write)
      cmd_time <= ring_request_data[23:0];
  end

  // ERROR BITS
  // An error that arrives with ERROR_CLEAR stays set, so no error is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_late <= 1'b0;
      cmd_refused <= 1'b0;
      config_refused <= 1'b0;
    end else begin
      clear_late <= (clear_late && !error_clear) || error_clear_late;
      cmd_refused <= (cmd_refused && !error_clear) || event_cmd_refused || bank_cmd_refused || sw_cmd_refused;
      config_refused <= (config_refused && !error_clear) || (setting_write && config_lock);
    end
  end

  // REGISTER READ
  always_comb begin
    status = 32'd0;
    status[0] = run_active;
    status[1] = start_armed;
    status[2] = stop_armed;
    status[3] = gate_open;
    status[4] = bank_busy;
    status[6:5] = bank_op;
    status[10:8] = sw_state;
    status[12] = mbist_done;
    status[13] = mbist_pass;
    status[16] = clear_late;
    status[17] = cmd_refused;
    status[18] = config_refused;
  end

  always_comb begin
    case (ring_request_address)
      ADDRESS_ID: register_value = IDENTIFIER;
      ADDRESS_GATE_LENGTH: register_value = {9'd0, cfg_gate_length};
      ADDRESS_PILEUP_WINDOW: register_value = {9'd0, cfg_pileup};
      ADDRESS_BIN_OFFSET: register_value = {9'd0, cfg_bin_offset};
      ADDRESS_BIN_WIDTH: register_value = {18'd0, cfg_bin_width};
      ADDRESS_STATUS: register_value = status;
      ADDRESS_MBIST_RESULT: register_value = {mbist_tested, mbist_fail};
      ADDRESS_MERGED_TIME: register_value = {8'd0, merged_time};
      ADDRESS_EVENTS_ACCEPTED: register_value = count_accepted;
      ADDRESS_EVENTS_PILEUP: register_value = count_pileup;
      ADDRESS_EVENTS_MULTIPLE: register_value = count_multiple;
      ADDRESS_EVENTS_EMPTY: register_value = count_empty;
      ADDRESS_EVENTS_OUT_OF_RANGE: register_value = count_out_of_range;
      ADDRESS_DEADTIME_MUONS: register_value = count_deadtime;
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read)
      reply_data <= register_value;
  end

endmodule
