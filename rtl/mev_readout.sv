// Sequencer of the bank operations and of the readout port.
module mev_readout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_clear,
  input  logic        cmd_readout,
  input  logic        cmd_mbist,
  input  logic        event_idle,
  input  logic        start_fired,
  input  logic        sw_present,
  input  logic        sw_clear_start,
  output logic        sw_clear_done,

  output logic        bank_busy,
  output logic        bank_running,
  output logic [1:0]  bank_op,
  output logic        counter_clear,
  output logic        cmd_refused,

  output logic        mbist_start,
  output logic [15:0] mbist_tested,
  input  logic        mbist_running,
  input  logic        mbist_op_rd,
  input  logic [8:0]  mbist_op_rd_addr,
  input  logic        mbist_op_wr,
  input  logic [8:0]  mbist_op_wr_addr,
  input  logic        mbist_op_wr_ones,
  input  logic [15:0] mbist_op_sel,
  input  logic        mbist_op_cmp,
  input  logic        mbist_op_cmp_ones,
  input  logic        mbist_op_fail_clear,

  output logic        op_rd,
  output logic [8:0]  op_rd_addr,
  output logic        op_wr,
  output logic [8:0]  op_wr_addr,
  output logic        op_wr_ones,
  output logic [15:0] op_sel,
  output logic        op_cmp,
  output logic        op_cmp_ones,
  output logic        op_fail_clear,

  output logic [2:0]  rd_sel,
  input  logic [31:0] rd_data_ao,
  input  logic [31:0] rd_data_sw,

  output logic [31:0] ro_data,
  output logic        ro_valid,
  input  logic        ro_ready
);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_CLEAR = 2'd1;
  localparam logic [1:0] OP_READOUT = 2'd2;
  localparam logic [1:0] OP_MBIST = 2'd3;

  // Words issued and not yet taken at ro_data. The buffer and the output register hold five, so
  // with five cycles from a read to its capture the stream runs at five words in six cycles.
  localparam logic [2:0] CREDITS = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    SW_CLEAR,
    READ,
    TEST,
    TAIL
  } phase_t;

  phase_t      phase;
  logic        sw_clear_pending;
  logic        sw_clear_running;
  logic        include_sw;
  logic [8:0]  bin;
  logic [3:0]  bank;
  logic        header_due;
  logic        issue_done;
  logic [2:0]  outstanding;
  logic        pop;
  logic        issue;
  logic        issue_read;
  logic        last_bank;
  logic        tail_end;
  logic        read_end;
  logic        test_end;
  logic [15:0] present_mask;

  logic        sequencer_rd;
  logic [8:0]  sequencer_rd_addr;
  logic        sequencer_wr;
  logic [8:0]  sequencer_wr_addr;
  logic [15:0] sequencer_sel;

  logic [4:0]       flight_valid;
  logic [4:0]       flight_header;
  logic [4:0][3:0]  flight_bank;
  logic             capture_valid;
  logic [31:0]      capture_word;

  logic [3:0][31:0] fifo;
  logic [1:0]       fifo_write;
  logic [1:0]       fifo_read;
  logic [2:0]       fifo_count;
  logic             fifo_empty;
  logic             output_load;
  logic             fifo_push;
  logic             fifo_pop;

  assign bank_busy = bank_op != OP_NONE;
  assign bank_running = phase == CLEAR || phase == READ || phase == TEST || (phase == TAIL && !sw_clear_running);
  assign present_mask = {{8{include_sw}}, 8'hff};
  assign tail_end = phase == TAIL && bin == 9'd2;
  assign read_end = phase == READ && issue_done && outstanding == 3'd0;
  assign test_end = phase == TEST && !mbist_running && !mbist_start;

  // REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_op <= OP_NONE;
      cmd_refused <= 1'b0;
      sw_clear_pending <= 1'b0;
    end else begin
      cmd_refused <= (cmd_clear || cmd_readout || cmd_mbist) && bank_busy;
      // A request that has not started when a run starts is dropped, so a waiting clear never
      // wipes the run that follows it.
      if (start_fired && !bank_running)
        bank_op <= OP_NONE;
      else if (!bank_busy && cmd_clear)
        bank_op <= OP_CLEAR;
      else if (!bank_busy && cmd_readout)
        bank_op <= OP_READOUT;
      else if (!bank_busy && cmd_mbist)
        bank_op <= OP_MBIST;
      else if ((tail_end && !sw_clear_running) || read_end || test_end)
        bank_op <= OP_NONE;

      if (sw_clear_start)
        sw_clear_pending <= 1'b1;
      else if (phase == IDLE)
        sw_clear_pending <= 1'b0;
    end
  end

  // SEQUENCE
  assign last_bank = bank == (include_sw ? 4'd15 : 4'd7);
  assign pop = ro_valid && ro_ready;
  assign issue = phase == READ && !issue_done && (outstanding < CREDITS || pop);
  assign issue_read = issue && !header_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      sw_clear_running <= 1'b0;
      sw_clear_done <= 1'b0;
      counter_clear <= 1'b0;
      mbist_start <= 1'b0;
      include_sw <= 1'b0;
      bin <= 9'd0;
      bank <= 4'd0;
      header_due <= 1'b0;
      issue_done <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      sw_clear_done <= 1'b0;
      counter_clear <= 1'b0;
      mbist_start <= 1'b0;
      outstanding <= outstanding + 3'(issue) - 3'(pop);
      case (phase)
        IDLE: begin
          bin <= 9'd0;
          bank <= 4'd0;
          header_due <= 1'b1;
          issue_done <= 1'b0;
          include_sw <= sw_present;
          if (sw_clear_pending) begin
            phase <= SW_CLEAR;
            sw_clear_running <= 1'b1;
          end else if (bank_busy && event_idle && !start_fired) begin
            case (bank_op)
              OP_CLEAR: begin
                phase <= CLEAR;
                counter_clear <= 1'b1;
              end
              OP_READOUT: phase <= READ;
              default: begin
                phase <= TEST;
                mbist_start <= 1'b1;
              end
            endcase
          end
        end
        CLEAR, SW_CLEAR: begin
          bin <= bin + 9'd1;
          if (bin == 9'd511)
            phase <= TAIL;
        end
        TAIL: begin
          bin <= bin + 9'd1;
          if (tail_end) begin
            phase <= IDLE;
            sw_clear_running <= 1'b0;
            sw_clear_done <= sw_clear_running;
          end
        end
        READ: begin
          if (issue) begin
            header_due <= 1'b0;
            if (issue_read) begin
              bin <= bin + 9'd1;
              if (bin == 9'd511) begin
                header_due <= 1'b1;
                bank <= bank + 4'd1;
                issue_done <= last_bank;
              end
            end
          end
          if (read_end)
            phase <= IDLE;
        end
        TEST: begin
          if (test_end)
            phase <= IDLE;
        end
        default: phase <= IDLE;
      endcase
    end
  end

  assign mbist_tested = present_mask;

  // SEQUENCER BANK OPERATIONS
  // Clear-on-read writes zero one cycle after each read, and the select changes only with a
  // read, so the write of the last bin of a bank falls in the header slot of the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencer_rd <= 1'b0;
      sequencer_wr <= 1'b0;
      sequencer_sel <= 16'd0;
    end else begin
      sequencer_rd <= issue_read;
      case (phase)
        CLEAR: begin
          sequencer_wr <= 1'b1;
          sequencer_sel <= present_mask;
        end
        SW_CLEAR: begin
          sequencer_wr <= 1'b1;
          sequencer_sel <= 16'hff00;
        end
        READ: begin
          sequencer_wr <= sequencer_rd;
          if (issue_read)
            sequencer_sel <= 16'(1) << bank;
        end
        default: begin
          sequencer_wr <= 1'b0;
          sequencer_sel <= 16'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    sequencer_rd_addr <= bin;
    sequencer_wr_addr <= phase == READ ? sequencer_rd_addr : bin;
  end

  // BUS TO THE BANKS
  always_comb begin
    if (phase == TEST) begin
      op_rd = mbist_op_rd;
      op_rd_addr = mbist_op_rd_addr;
      op_wr = mbist_op_wr;
      op_wr_addr = mbist_op_wr_addr;
      op_wr_ones = mbist_op_wr_ones;
      op_sel = mbist_op_sel;
      op_cmp = mbist_op_cmp;
      op_cmp_ones = mbist_op_cmp_ones;
      op_fail_clear = mbist_op_fail_clear;
    end else begin
      op_rd = sequencer_rd;
      op_rd_addr = sequencer_rd_addr;
      op_wr = sequencer_wr;
      op_wr_addr = sequencer_wr_addr;
      op_wr_ones = 1'b0;
      op_sel = sequencer_sel;
      op_cmp = 1'b0;
      op_cmp_ones = 1'b0;
      op_fail_clear = 1'b0;
    end
  end

  // WORDS IN FLIGHT
  // A read issued in cycle t is in the read register in cycle t+3, in the octet's output
  // register in cycle t+4 and captured at edge t+5. Headers take the same path to keep their
  // place in the stream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flight_valid <= 5'd0;
    else
      flight_valid <= {flight_valid[3:0], issue};
  end

  always_ff @(posedge clk) begin
    flight_header <= {flight_header[3:0], header_due};
    flight_bank <= {flight_bank[3:0], bank};
  end

  assign rd_sel = flight_bank[3][2:0];
  assign capture_valid = flight_valid[4];

  always_comb begin
    if (flight_header[4])
      capture_word = {1'b1, 26'd0, 5'(flight_bank[4]) + 5'd1};
    else if (flight_bank[4][3])
      capture_word = rd_data_sw;
    else
      capture_word = rd_data_ao;
  end

  // OUTPUT BUFFER
  assign fifo_empty = fifo_count == 3'd0;
  assign output_load = !ro_valid || ro_ready;
  assign fifo_pop = output_load && !fifo_empty;
  assign fifo_push = capture_valid && !(output_load && fifo_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid <= 1'b0;
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (output_load)
        ro_valid <= !fifo_empty || capture_valid;
      if (fifo_push)
        fifo_write <= fifo_write + 2'd1;
      if (fifo_pop)
        fifo_read <= fifo_read + 2'd1;
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  // Every captured word is written at the write pointer, which moves only when the word stays
  // in the buffer. This keeps ro_ready off the storage enables, and the credits keep the slot
  // free whenever a word arrives.
  always_ff @(posedge clk) begin
    if (output_load)
      ro_data <= fifo_empty ? capture_word : fifo[fifo_read];
    if (capture_valid)
      fifo[fifo_write] <= capture_word;
  end

  // ASSERTIONS
  // The start state is random, so nothing is checked before the first reset.
  logic reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(capture_valid && fifo_count == 3'd4))
        else $error("mev_readout: output buffer overflow");
      assert (outstanding <= CREDITS)
        else $error("mev_readout: more words in flight than credits");
    end
  end

endmodule
