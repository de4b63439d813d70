// Search sequencer and the search datapath of the core domain
//
// We run BLOCKS blocks back to back. A block is four setup cycles, in which
// the replica generator loads its first code words, then LANES - 1 preload
// shifts and SEGMENTS x 1023 bins, each bin shifting the replica too, so the
// lanes hold LANES replica values when the first bin reaches them. Every
// segment end starts an unload of LANES x 10 updates into both combiners, and
// the last segment's cells go on to the detector while the next block runs.
// After the last block we let the pipelines drain and the detector finishes.
module acq_search #(
  parameter int LANES = 61
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              abort,
  input  logic [4:0]        segments,
  input  logic [14:0]       first_phase,
  input  logic [8:0]        blocks,
  input  logic [11:0]       threshold,
  input  logic [7:0]        excl_phase,
  input  logic [3:0]        excl_doppler,
  output logic              busy,
  output logic              done,
  output logic [8:0]        block_index,
  output logic [3:0]        peak_valid,
  output logic [3:0]        peak_marked,
  output logic [3:0][14:0]  peak_phase,
  output logic [3:0][4:0]   peak_doppler,
  output logic [3:0][19:0]  peak_magnitude,
  output logic [19:0]       floor_value,
  output logic [18:0]       cell_count,
  output logic [15:0]       block_cycles,
  output logic [4:0]        buffer_rd_en,
  output logic [9:0]        buffer_rd_addr,
  input  logic [4:0][31:0]  buffer_rd_data,
  input  logic              code_req,
  input  logic              code_write,
  input  logic [8:0]        code_addr,
  input  logic [31:0]       code_wdata,
  output logic              code_ack,
  output logic [31:0]       code_rdata
);

  localparam int PERIOD = 20460;
  localparam int LAST_BIN = 1022;
  localparam int SETUP_CYCLES = 4;
  localparam int DRAIN_CYCLES = 8;
  localparam int DETECTOR_TAIL = 10;

  // Busy, free running so that it sees start
  logic busy_next;
  logic complete;

  assign busy_next = start || (busy && !abort && !complete);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= busy_next;
      done <= busy && complete && !abort;
    end
  end

  logic control_clk;

  acq_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Pass and block sequence
  typedef enum logic [2:0] {
    IDLE,
    INIT,
    SETUP,
    PRELOAD,
    BINS,
    DRAIN,
    FINISH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [6:0]  step;
  logic [9:0]  bin;
  logic [4:0]  segment;
  logic        last_segment;
  logic        last_block;
  logic        issue_setup;
  logic        issue_shift;
  logic        issue_bin;
  logic        issue_first;
  logic        issue_segment_end;
  logic        issue_block_end;
  logic        unload_idle;
  logic [3:0]  detector_tail;
  logic        finish;

  assign last_segment      = segment == segments - 5'd1;
  assign last_block        = block_index == blocks - 9'd1;
  assign issue_setup       = state == SETUP && step == 7'd0;
  assign issue_shift       = state == PRELOAD || state == BINS;
  assign issue_bin         = state == BINS;
  assign issue_first       = issue_bin && bin == 10'd0 && segment == 5'd0;
  assign issue_segment_end = issue_bin && bin == 10'(LAST_BIN);
  assign issue_block_end   = issue_segment_end && last_segment;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        state_next = INIT;
      end
      INIT: begin
        state_next = SETUP;
      end
      SETUP: begin
        if (step == 7'(SETUP_CYCLES - 1)) begin
          state_next = PRELOAD;
        end
      end
      PRELOAD: begin
        if (step == 7'(LANES - 2)) begin
          state_next = BINS;
        end
      end
      BINS: begin
        if (issue_block_end && last_block) begin
          state_next = DRAIN;
        end else if (issue_block_end) begin
          state_next = SETUP;
        end
      end
      DRAIN: begin
        if (step >= 7'(DRAIN_CYCLES) && unload_idle && detector_tail == 4'd0) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        if (complete) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Block length, from one first preload cycle to the next
  logic [15:0] block_counter;
  logic        measuring;
  logic [15:0] last_length;

  assign last_length = block_counter + 16'd2;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      step          <= '0;
      bin           <= '0;
      segment       <= '0;
      block_counter <= '0;
      measuring     <= 1'b0;
      block_cycles  <= '0;
      finish        <= 1'b0;
    end else if (abort) begin
      state     <= IDLE;
      step      <= '0;
      measuring <= 1'b0;
      finish    <= 1'b0;
    end else begin
      state  <= state_next;
      finish <= state == DRAIN && state_next == FINISH;

      if (state_next != state) begin
        step <= '0;
      end else if (step != 7'h7F) begin
        step <= step + 7'd1;
      end

      if (state == INIT) begin
        bin         <= '0;
        segment     <= '0;
      end else if (issue_bin) begin
        if (issue_segment_end) begin
          bin <= '0;
          if (last_segment) begin
            segment <= '0;
          end else begin
            segment <= segment + 5'd1;
          end
        end else begin
          bin <= bin + 10'd1;
        end
      end

      if (state == INIT) begin
        block_cycles <= '0;
      end else if (state == PRELOAD && step == 7'd0) begin
        if (measuring && block_counter > block_cycles) begin
          block_cycles <= block_counter;
        end
      end else if (issue_block_end && last_block) begin
        if (last_length > block_cycles) begin
          block_cycles <= last_length;
        end
      end

      if (state == INIT) begin
        measuring <= 1'b0;
      end else if (state == PRELOAD && step == 7'd0) begin
        measuring <= 1'b1;
      end
      if (state == PRELOAD && step == 7'd0) begin
        block_counter <= 16'd1;
      end else begin
        block_counter <= block_counter + 16'd1;
      end
    end
  end

  // Block index, on the free-running clock. It returns to 0 in the cycle after done or abort,
  // when the pass sequencer has already left SEARCH_RUN, so it reads 0 from before the next
  // pass is accepted until block 1 begins, and it never steps back within a pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_index <= '0;
    end else if (done || abort) begin
      block_index <= '0;
    end else if (busy && issue_block_end && !last_block) begin
      block_index <= block_index + 9'd1;
    end
  end

  // Replica tokens, delayed to the cycle in which the bin reader selects
  logic [2:0] setup_delay;
  logic [2:0] shift_delay;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_delay <= '0;
      shift_delay <= '0;
    end else if (abort) begin
      setup_delay <= '0;
      shift_delay <= '0;
    end else begin
      setup_delay <= {setup_delay[1:0], issue_setup};
      shift_delay <= {shift_delay[1:0], issue_shift};
    end
  end

  // Bin reader
  logic              next_segment_end;
  logic signed [3:0] bin_i;
  logic signed [3:0] bin_q;
  logic              accumulate;
  logic              restart;
  logic              capture;
  logic              capture_block_end;

  acq_bin_reader u_bin_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .run               (busy),
    .clear             (abort),
    .issue             (issue_bin),
    .issue_first       (issue_first),
    .issue_segment_end (issue_segment_end),
    .issue_block_end   (issue_block_end),
    .restart_lanes     (state == INIT),
    .buffer_rd_en      (buffer_rd_en),
    .buffer_rd_addr    (buffer_rd_addr),
    .buffer_rd_data    (buffer_rd_data),
    .next_segment_end  (next_segment_end),
    .bin_i             (bin_i),
    .bin_q             (bin_q),
    .accumulate        (accumulate),
    .restart           (restart),
    .segment_end       (capture),
    .block_end         (capture_block_end)
  );

  // Code memory and replica generator
  logic replica;

  acq_code_memory #(
    .LANES (LANES)
  ) u_code_memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .run         (busy),
    .run_next    (busy_next),
    .clear       (abort),
    .start_pass  (state == INIT),
    .first_phase (first_phase),
    .block_setup (setup_delay[2]),
    .shift       (shift_delay[2]),
    .replica     (replica),
    .code_req    (code_req),
    .code_write  (code_write),
    .code_addr   (code_addr),
    .code_wdata  (code_wdata),
    .code_ack    (code_ack),
    .code_rdata  (code_rdata)
  );

  // Unload controller, lane LANES - 1 first and Doppler steps 0 to 9 of each
  // lane. The combiners copy a lane's sum at its step 0, so the chain moves on
  // at step 9 and the next lane is at the end of the chain for its step 0.
  logic        update_valid;
  logic [3:0]  update_index;
  logic [6:0]  lanes_left;
  logic [9:0]  update_address;
  logic [4:0]  update_segment;
  logic        update_first_segment;
  logic        update_last_segment;
  logic [16:0] lane_phase;
  logic [4:0]  unload_segment;
  logic [16:0] block_phase;
  logic        update_valid_next;
  logic        update_last_next;
  logic [1:0]  update_history;
  logic        combiner_window;
  logic        detector_window;
  logic        hold_enable;
  logic [3:0]  detector_tail_next;

  assign update_valid_next = capture
                          || (update_valid && !(update_index == 4'd9 && lanes_left == 7'd0));
  assign update_last_next  = capture ? capture_block_end : update_last_segment;
  assign unload_idle       = !update_valid && !capture && !next_segment_end;

  always_comb begin
    if (update_valid_next && update_last_next) begin
      detector_tail_next = 4'(DETECTOR_TAIL);
    end else if (detector_tail != 4'd0) begin
      detector_tail_next = detector_tail - 4'd1;
    end else begin
      detector_tail_next = 4'd0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid         <= 1'b0;
      update_index         <= '0;
      lanes_left           <= '0;
      update_address       <= '0;
      update_segment       <= '0;
      update_first_segment <= 1'b0;
      update_last_segment  <= 1'b0;
      lane_phase           <= '0;
      unload_segment       <= '0;
      block_phase          <= '0;
      update_history       <= '0;
      combiner_window      <= 1'b0;
      detector_window      <= 1'b0;
      detector_tail        <= '0;
      hold_enable          <= 1'b0;
    end else if (abort) begin
      update_valid    <= 1'b0;
      update_history  <= '0;
      combiner_window <= 1'b0;
      detector_window <= 1'b0;
      detector_tail   <= '0;
      hold_enable     <= 1'b0;
    end else begin
      if (capture) begin
        update_valid         <= 1'b1;
        update_index         <= '0;
        lanes_left           <= 7'(LANES - 1);
        update_address       <= 10'((LANES - 1) * 10);
        update_segment       <= unload_segment;
        update_first_segment <= unload_segment == 5'd0;
        update_last_segment  <= capture_block_end;
        lane_phase           <= block_phase + 17'(LANES - 1);
      end else if (update_valid) begin
        if (update_index == 4'd9) begin
          update_index <= '0;
          if (lanes_left == 7'd0) begin
            update_valid <= 1'b0;
          end else begin
            lanes_left     <= lanes_left - 7'd1;
            update_address <= update_address - 10'd19;
            lane_phase     <= lane_phase - 17'd1;
          end
        end else begin
          update_index   <= update_index + 4'd1;
          update_address <= update_address + 10'd1;
        end
      end

      if (state == INIT) begin
        unload_segment <= '0;
        block_phase    <= 17'(first_phase);
      end else if (capture) begin
        if (capture_block_end) begin
          unload_segment <= '0;
          block_phase    <= block_phase + 17'(LANES);
        end else begin
          unload_segment <= unload_segment + 5'd1;
        end
      end

      update_history  <= {update_history[0], update_valid};
      combiner_window <= update_valid_next || update_valid || (|update_history);
      detector_tail   <= detector_tail_next;
      detector_window <= detector_tail_next != 4'd0 || state_next == INIT || state_next == FINISH;
      hold_enable     <= next_segment_end || (update_valid && update_index == 4'd8);
    end
  end

  // Correlator array
  logic signed [13:0] unload_i;
  logic signed [13:0] unload_q;

  acq_lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk           (clk),
    .scan_en       (scan_en),
    .replica_shift (shift_delay[2]),
    .replica_in    (replica),
    .accumulate    (accumulate),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .restart       (restart),
    .hold_enable   (hold_enable),
    .capture       (capture),
    .unload_i      (unload_i),
    .unload_q      (unload_q)
  );

  // Doppler combiners, bins 0 to 9 and 10 to 19
  logic               cell0_valid;
  logic signed [15:0] cell0_i;
  logic signed [15:0] cell0_q;
  logic               cell1_valid;
  logic signed [15:0] cell1_i;
  logic signed [15:0] cell1_q;

  acq_combiner #(
    .UNIT (0)
  ) u_combiner0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .run                  (busy),
    .window               (combiner_window),
    .clear                (abort),
    .update_valid         (update_valid),
    .update_first         (update_index == 4'd0),
    .update_segment       (update_segment),
    .update_first_segment (update_first_segment),
    .update_last_segment  (update_last_segment),
    .update_address       (update_address),
    .sum_i                (unload_i),
    .sum_q                (unload_q),
    .cell_valid           (cell0_valid),
    .cell_i               (cell0_i),
    .cell_q               (cell0_q)
  );

  acq_combiner #(
    .UNIT (1)
  ) u_combiner1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .run                  (busy),
    .window               (combiner_window),
    .clear                (abort),
    .update_valid         (update_valid),
    .update_first         (update_index == 4'd0),
    .update_segment       (update_segment),
    .update_first_segment (update_first_segment),
    .update_last_segment  (update_last_segment),
    .update_address       (update_address),
    .sum_i                (unload_i),
    .sum_q                (unload_q),
    .cell_valid           (cell1_valid),
    .cell_i               (cell1_i),
    .cell_q               (cell1_q)
  );

  // Detector
  acq_detector u_detector (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .run             (busy),
    .window          (detector_window),
    .clear           (abort),
    .start_pass      (state == INIT),
    .threshold       (threshold),
    .excl_phase      (excl_phase),
    .excl_doppler    (excl_doppler),
    .meta_cell_valid (lane_phase < 17'(PERIOD)),
    .meta_phase      (lane_phase[14:0]),
    .meta_index      (update_index),
    .cell0_valid     (cell0_valid),
    .cell0_i         (cell0_i),
    .cell0_q         (cell0_q),
    .cell1_valid     (cell1_valid),
    .cell1_i         (cell1_i),
    .cell1_q         (cell1_q),
    .finish          (finish),
    .complete        (complete),
    .peak_valid      (peak_valid),
    .peak_marked     (peak_marked),
    .peak_phase      (peak_phase),
    .peak_doppler    (peak_doppler),
    .peak_magnitude  (peak_magnitude),
    .floor_value     (floor_value),
    .cell_count      (cell_count)
  );

endmodule
