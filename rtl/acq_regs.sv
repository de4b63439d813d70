// Register file, pass shadows and pass sequencer
//
// We serve one register or code-memory access at a time from the bridge and
// run a pass as capture, then search, then sending. Accepting START or SEARCH
// copies the settings into shadows, which alone drive the front end and the
// search until the pass ends. The start level to the front end is raised only
// once the front end has dropped its acknowledge, done and in-reset levels, so
// each capture begins from a start that the front end has seen low.
module acq_regs #(
  parameter int LANES = 61
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [9:0]        access_address,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,

  output logic              capture_start,
  output logic [31:0]       capture_nco_word,
  output logic [2:0]        capture_window_offset,
  output logic [4:0]        capture_segments,
  input  logic              capture_ack,
  input  logic              capture_done,
  input  logic              sample_in_reset,

  output logic              search_start,
  output logic              search_abort,
  output logic [4:0]        search_segments,
  output logic [14:0]       search_first_phase,
  output logic [8:0]        search_blocks,
  output logic [11:0]       search_threshold,
  output logic [7:0]        search_excl_phase,
  output logic [3:0]        search_excl_doppler,
  input  logic              search_busy,
  input  logic              search_done,
  input  logic [8:0]        search_block_index,
  input  logic [3:0]        peak_valid,
  input  logic [3:0]        peak_marked,
  input  logic [3:0][14:0]  peak_phase,
  input  logic [3:0][4:0]   peak_doppler,
  input  logic [3:0][19:0]  peak_magnitude,
  input  logic [19:0]       floor_value,
  input  logic [18:0]       cell_count,
  input  logic [15:0]       block_cycles,

  output logic              code_req,
  output logic              code_write,
  output logic [8:0]        code_addr,
  output logic [31:0]       code_wdata,
  input  logic              code_ack,
  input  logic [31:0]       code_rdata,

  output logic              send_start,
  output logic [3:0][47:0]  result_word,
  output logic [3:0]        result_send,
  input  logic              send_busy,

  output logic              irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h4C41_5131;
  localparam logic [7:0]  LANES_FIELD = 8'(LANES);
  localparam logic [8:0]  FULL_BLOCKS = 9'((20460 + LANES - 1) / LANES);

  // word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_LANES        = 10'h001;
  localparam logic [9:0] ADDR_CTRL         = 10'h002;
  localparam logic [9:0] ADDR_STATUS       = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h004;
  localparam logic [9:0] ADDR_NCO_WORD     = 10'h005;
  localparam logic [9:0] ADDR_CAPTURE      = 10'h006;
  localparam logic [9:0] ADDR_SEARCH       = 10'h007;
  localparam logic [9:0] ADDR_DETECT       = 10'h008;
  localparam logic [9:0] ADDR_TAG          = 10'h009;
  localparam logic [9:0] ADDR_FLOOR        = 10'h00A;
  localparam logic [9:0] ADDR_CELLS        = 10'h00B;
  localparam logic [9:0] ADDR_BLOCK_CYCLES = 10'h00C;

  localparam logic [2:0] CAUSE_RANGE   = 3'd1;
  localparam logic [2:0] CAUSE_BUSY    = 3'd2;
  localparam logic [2:0] CAUSE_CAPTURE = 3'd3;
  localparam logic [2:0] CAUSE_SAMPLE  = 3'd4;
  localparam logic [2:0] CAUSE_ABORT   = 3'd5;

  typedef enum logic [2:0] {
    PASS_IDLE,
    CAPTURE_WAIT,
    CAPTURE_RUN,
    SEARCH_WAIT,
    SEARCH_RUN,
    SEND
  } pass_state_t;

  pass_state_t pass_state;

  logic        capture_ack_sync;
  logic        capture_done_sync;
  logic        sample_in_reset_sync;

  logic        code_window;
  logic        register_access;
  logic        register_write;
  logic        code_refused;
  logic        code_pending;
  logic        code_waiting;

  logic        start_command;
  logic        search_command;
  logic        abort_command;

  logic [3:0]  irq_enable;
  logic [31:0] nco_word;
  logic [2:0]  window_offset;
  logic [4:0]  segments;
  logic [14:0] first_phase;
  logic [8:0]  blocks;
  logic [11:0] threshold;
  logic [7:0]  excl_phase;
  logic [3:0]  excl_doppler;
  logic [5:0]  tag;

  logic        pass_busy;
  logic        capturing;
  logic        searching;
  logic        sending;
  logic        done_flag;
  logic        error_flag;
  logic        captured_flag;
  logic        irq_test_flag;
  logic [2:0]  error_cause;
  logic        capture_valid;
  logic [4:0]  captured_segments;

  logic        range_error;
  logic        capture_missing;
  logic        accept_start;
  logic        accept_search;
  logic        accept_pass;
  logic        pass_aborted;
  logic        capture_lost;
  logic        pass_finished;
  logic        results_ready;
  logic        error_set;
  logic [2:0]  error_set_cause;
  logic        clear_done;
  logic        clear_error;
  logic        captured_set;
  logic        clear_captured;
  logic        irq_test_set;
  logic        clear_irq_test;

  logic        shadow_clk;
  logic        result_clk;
  logic [5:0]  pass_tag;
  logic [19:0] floor_register;
  logic [18:0] cells_register;
  logic [15:0] block_cycles_register;
  logic [3:0]  result_valid;
  logic [3:0]  result_marked;

  logic [31:0] status_value;
  logic [31:0] read_value;

  // levels from clk_sample, taken as high until seen low
  acq_sync #(
    .RESET_VALUE (1'b1)
  ) u_capture_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (capture_ack),
    .sync_out (capture_ack_sync)
  );

  acq_sync #(
    .RESET_VALUE (1'b1)
  ) u_capture_done_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (capture_done),
    .sync_out (capture_done_sync)
  );

  acq_sync #(
    .RESET_VALUE (1'b1)
  ) u_sample_in_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (sample_in_reset),
    .sync_out (sample_in_reset_sync)
  );

  // access decode
  assign code_window = access_address[9];
  assign register_access = access_valid && !code_window;
  assign register_write = register_access && access_write;
  assign code_refused = access_valid && code_window && pass_busy;

  // code memory, only while the pass and the search are idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pending <= 1'b0;
      code_waiting <= 1'b0;
      code_req <= 1'b0;
    end else begin
      code_req <= 1'b0;
      if (access_valid && code_window && !pass_busy) begin
        code_pending <= 1'b1;
      end else if (code_pending && !search_busy) begin
        code_pending <= 1'b0;
        code_waiting <= 1'b1;
        code_req <= 1'b1;
      end else if (code_waiting && code_ack) begin
        code_waiting <= 1'b0;
      end
    end
  end

  assign code_write = access_write;
  assign code_addr = access_address[8:0];
  assign code_wdata = access_wdata;

  assign access_done = register_access || code_refused || (code_waiting && code_ack);
  assign access_error = code_refused;
  assign access_rdata = code_window ? code_rdata : read_value;

  // programmable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 4'd0;
      nco_word <= 32'd0;
      window_offset <= 3'd0;
      segments <= 5'd20;
      first_phase <= 15'd0;
      blocks <= FULL_BLOCKS;
      threshold <= 12'h100;
      excl_phase <= 8'd2;
      excl_doppler <= 4'd1;
      tag <= 6'd0;
    end else if (register_write) begin
      case (access_address)
        ADDR_IRQ_ENABLE: begin
          irq_enable <= access_wdata[3:0];
        end
        ADDR_NCO_WORD: begin
          nco_word <= access_wdata;
        end
        ADDR_CAPTURE: begin
          window_offset <= access_wdata[2:0];
          segments <= access_wdata[12:8];
        end
        ADDR_SEARCH: begin
          first_phase <= access_wdata[14:0];
          blocks <= access_wdata[24:16];
        end
        ADDR_DETECT: begin
          threshold <= access_wdata[11:0];
          excl_phase <= access_wdata[23:16];
          excl_doppler <= access_wdata[27:24];
        end
        ADDR_TAG: begin
          tag <= access_wdata[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // CTRL commands, one cycle after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_command <= 1'b0;
      search_command <= 1'b0;
      abort_command <= 1'b0;
    end else begin
      start_command <= register_write && (access_address == ADDR_CTRL) && access_wdata[0];
      search_command <= register_write && (access_address == ADDR_CTRL) && access_wdata[1] && !access_wdata[0];
      abort_command <= register_write && (access_address == ADDR_CTRL) && access_wdata[2];
    end
  end

  // pass checks
  assign range_error = (segments == 5'd0) || (segments > 5'd20) || (blocks == 9'd0) || (first_phase >= 15'd20460);
  assign capture_missing = !capture_valid || (captured_segments < segments);

  assign pass_busy = (pass_state != PASS_IDLE);
  assign capturing = (pass_state == CAPTURE_WAIT) || (pass_state == CAPTURE_RUN);
  assign searching = (pass_state == SEARCH_WAIT) || (pass_state == SEARCH_RUN);
  assign sending = (pass_state == SEND);

  assign accept_start = !pass_busy && start_command && !range_error;
  assign accept_search = !pass_busy && search_command && !range_error && !capture_missing;
  assign accept_pass = accept_start || accept_search;
  assign pass_aborted = abort_command && (capturing || searching) && !((pass_state == SEARCH_RUN) && search_done);
  assign capture_lost = (pass_state == CAPTURE_RUN) && !capture_done_sync && sample_in_reset_sync;
  assign results_ready = (pass_state == SEARCH_RUN) && search_done;
  assign pass_finished = (pass_state == SEND) && !send_start && !send_busy;

  // pass sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      capture_start <= 1'b0;
      search_start <= 1'b0;
      search_abort <= 1'b0;
      send_start <= 1'b0;
      capture_valid <= 1'b0;
      captured_segments <= 5'd0;
    end else begin
      search_start <= 1'b0;
      search_abort <= 1'b0;
      send_start <= 1'b0;

      if (accept_start) begin
        capture_valid <= 1'b0;
      end

      if (pass_aborted) begin
        pass_state <= PASS_IDLE;
        capture_start <= 1'b0;
        search_abort <= (pass_state == SEARCH_RUN);
      end else begin
        case (pass_state)
          PASS_IDLE: begin
            if (accept_start) begin
              pass_state <= CAPTURE_WAIT;
            end else if (accept_search) begin
              pass_state <= SEARCH_WAIT;
            end
          end
          CAPTURE_WAIT: begin
            if (!capture_ack_sync && !capture_done_sync && !sample_in_reset_sync) begin
              pass_state <= CAPTURE_RUN;
              capture_start <= 1'b1;
            end
          end
          CAPTURE_RUN: begin
            if (capture_done_sync) begin
              pass_state <= SEARCH_WAIT;
              capture_start <= 1'b0;
              capture_valid <= 1'b1;
              captured_segments <= search_segments;
            end else if (capture_lost) begin
              pass_state <= PASS_IDLE;
              capture_start <= 1'b0;
            end
          end
          SEARCH_WAIT: begin
            if (!search_busy) begin
              pass_state <= SEARCH_RUN;
              search_start <= 1'b1;
            end
          end
          SEARCH_RUN: begin
            if (search_done) begin
              pass_state <= SEND;
              send_start <= 1'b1;
            end
          end
          SEND: begin
            if (pass_finished) begin
              pass_state <= PASS_IDLE;
            end
          end
          default: begin
            pass_state <= PASS_IDLE;
          end
        endcase
      end
    end
  end

  // errors, latest cause wins
  always_comb begin
    error_set = 1'b1;
    if (capture_lost) begin
      error_set_cause = CAUSE_SAMPLE;
    end else if (pass_aborted) begin
      error_set_cause = CAUSE_ABORT;
    end else if ((start_command || search_command) && pass_busy) begin
      error_set_cause = CAUSE_BUSY;
    end else if ((start_command || search_command) && !pass_busy && range_error) begin
      error_set_cause = CAUSE_RANGE;
    end else if (search_command && !pass_busy && capture_missing) begin
      error_set_cause = CAUSE_CAPTURE;
    end else begin
      error_set = 1'b0;
      error_set_cause = 3'd0;
    end
  end

  // DONE, ERROR and CAPTURED, a set wins over a clear in the same cycle
  assign clear_done = register_write && (access_address == ADDR_STATUS) && access_wdata[4];
  assign clear_error = register_write && (access_address == ADDR_STATUS) && access_wdata[5];
  assign clear_captured = register_write && (access_address == ADDR_STATUS) && access_wdata[7];

  // IRQ_TEST (release 2.1): set by CTRL bit 3 whatever the pass does, cleared
  // by writing 1 to STATUS bit 11; it touches no pass, search or result
  assign irq_test_set = register_write && (access_address == ADDR_CTRL) && access_wdata[3];
  assign clear_irq_test = register_write && (access_address == ADDR_STATUS) && access_wdata[11];

  // the event that sets capture_valid, and never under an abort
  assign captured_set = (pass_state == CAPTURE_RUN) && capture_done_sync && !pass_aborted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_flag <= 1'b0;
      error_flag <= 1'b0;
      error_cause <= 3'd0;
      captured_flag <= 1'b0;
    end else begin
      if (pass_finished) begin
        done_flag <= 1'b1;
      end else if (clear_done) begin
        done_flag <= 1'b0;
      end

      if (error_set) begin
        error_flag <= 1'b1;
        error_cause <= error_set_cause;
      end else if (clear_error) begin
        error_flag <= 1'b0;
      end

      if (captured_set) begin
        captured_flag <= 1'b1;
      end else if (clear_captured) begin
        captured_flag <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_test_flag <= 1'b0;
    end else if (irq_test_set) begin
      irq_test_flag <= 1'b1;
    end else if (clear_irq_test) begin
      irq_test_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (done_flag && irq_enable[0]) || (error_flag && irq_enable[1]) || (captured_flag && irq_enable[2])
                   || (irq_test_flag && irq_enable[3]);
    end
  end

  // pass shadows
  acq_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (accept_pass),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_segments <= 5'd20;
      search_first_phase <= 15'd0;
      search_blocks <= FULL_BLOCKS;
      search_threshold <= 12'h100;
      search_excl_phase <= 8'd2;
      search_excl_doppler <= 4'd1;
      pass_tag <= 6'd0;
    end else begin
      search_segments <= segments;
      search_first_phase <= first_phase;
      search_blocks <= blocks;
      search_threshold <= threshold;
      search_excl_phase <= excl_phase;
      search_excl_doppler <= excl_doppler;
      pass_tag <= tag;
    end
  end

  // front end settings, held while capture_start is high, no reset
  always_ff @(posedge shadow_clk) begin
    if (accept_start) begin
      capture_nco_word <= nco_word;
      capture_window_offset <= window_offset;
      capture_segments <= segments;
    end
  end

  // results of the last completed search
  acq_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (results_ready),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_register <= 20'd0;
      cells_register <= 19'd0;
      block_cycles_register <= 16'd0;
      result_valid <= 4'd0;
      result_marked <= 4'd0;
      result_word <= '0;
    end else begin
      floor_register <= floor_value;
      cells_register <= cell_count;
      block_cycles_register <= block_cycles;
      result_valid <= peak_valid;
      result_marked <= peak_marked & peak_valid;
      for (int rank = 0; rank < 4; rank++) begin
        if (peak_valid[rank]) begin
          result_word[rank] <= {pass_tag, 2'(rank), peak_phase[rank], peak_doppler[rank], peak_magnitude[rank]};
        end else begin
          result_word[rank] <= 48'd0;
        end
      end
    end
  end

  assign result_send = result_marked;

  // read data
  assign status_value = {7'd0, search_block_index, 4'd0, irq_test_flag, error_cause, captured_flag, capture_valid, error_flag, done_flag, sending, searching, capturing, pass_busy};

  always_comb begin
    read_value = 32'd0;
    case (access_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_LANES: read_value = {24'd0, LANES_FIELD};
      ADDR_STATUS: read_value = status_value;
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDR_NCO_WORD: read_value = nco_word;
      ADDR_CAPTURE: read_value = {19'd0, segments, 5'd0, window_offset};
      ADDR_SEARCH: read_value = {7'd0, blocks, 1'b0, first_phase};
      ADDR_DETECT: read_value = {4'd0, excl_doppler, excl_phase, 4'd0, threshold};
      ADDR_TAG: read_value = {26'd0, tag};
      ADDR_FLOOR: read_value = {12'd0, floor_register};
      ADDR_CELLS: read_value = {13'd0, cells_register};
      ADDR_BLOCK_CYCLES: read_value = {16'd0, block_cycles_register};
      // PEAKr_LO and PEAKr_HI
      10'h010: read_value = result_word[0][31:0];
      10'h011: read_value = {14'd0, result_marked[0], result_valid[0], result_word[0][47:32]};
      10'h012: read_value = result_word[1][31:0];
      10'h013: read_value = {14'd0, result_marked[1], result_valid[1], result_word[1][47:32]};
      10'h014: read_value = result_word[2][31:0];
      10'h015: read_value = {14'd0, result_marked[2], result_valid[2], result_word[2][47:32]};
      10'h016: read_value = result_word[3][31:0];
      10'h017: read_value = {14'd0, result_marked[3], result_valid[3], result_word[3][47:32]};
      default: read_value = 32'd0;
    endcase
  end

endmodule
