// Self-checking top-level testbench of acq_engine, one test per +test=NAME
`timescale 1ns/1ps

// Inputs of acq_engine that the bench tasks drive. The tasks write them
// through a virtual interface, because the simulator does not always wake
// the design's combinational logic for a module variable written by a
// class method.
interface acq_bench_pins;
  logic        rst_core_n = 1;
  logic        rst_sample_n = 1;
  logic        rst_ahb_n = 1;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        clk_sample_held = 0;
endinterface

module acq_engine_tb;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_LANES        = 12'h004;
  localparam logic [11:0] ADDR_CTRL         = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDR_NCO_WORD     = 12'h014;
  localparam logic [11:0] ADDR_CAPTURE      = 12'h018;
  localparam logic [11:0] ADDR_SEARCH       = 12'h01C;
  localparam logic [11:0] ADDR_DETECT       = 12'h020;
  localparam logic [11:0] ADDR_TAG          = 12'h024;
  localparam logic [11:0] ADDR_FLOOR        = 12'h028;
  localparam logic [11:0] ADDR_CELLS        = 12'h02C;
  localparam logic [11:0] ADDR_BLOCK_CYCLES = 12'h030;
  localparam logic [11:0] ADDR_PEAK         = 12'h040;
  localparam logic [11:0] ADDR_CODE         = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4C41_5131;

  localparam logic [31:0] CTRL_START  = 32'h1;
  localparam logic [31:0] CTRL_SEARCH = 32'h2;
  localparam logic [31:0] CTRL_ABORT  = 32'h4;
  localparam logic [31:0] CTRL_IRQ_TEST = 32'h8;

  localparam int BUSY          = 0;
  localparam int CAPTURING     = 1;
  localparam int SEARCHING     = 2;
  localparam int SENDING       = 3;
  localparam int DONE          = 4;
  localparam int ERROR         = 5;
  localparam int CAPTURE_VALID = 6;
  localparam int CAPTURED      = 7;
  localparam int IRQ_TEST      = 11;

  // DONE, ERROR, CAPTURED and IRQ_TEST, the flags that irq can follow
  localparam logic [31:0] FLAG_BITS = 32'h8B0;

  localparam int CAUSE_RANGE   = 1;
  localparam int CAUSE_BUSY    = 2;
  localparam int CAUSE_CAPTURE = 3;
  localparam int CAUSE_SAMPLE  = 4;
  localparam int CAUSE_ABORT   = 5;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY_T = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER  = 2;

  localparam int CODE_WORDS = 320;
  localparam int SEGMENT_BINS = 1023;
  localparam int BLOCK_CYCLES_LIMIT = 21500;
  localparam real SAMPLE_PERIOD = 61.09;
  localparam real AHB_PERIOD = 20.0;

  // clocks and resets
  real core_period = 10.0;

  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_ahb = 0;
  acq_bench_pins pins ();

  wire rst_core_n = pins.rst_core_n;
  wire rst_sample_n = pins.rst_sample_n;
  wire rst_ahb_n = pins.rst_ahb_n;

  longint core_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 10.0;
    #3.7;
    forever begin
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  // A hold takes effect after a whole low phase and the restart begins with
  // a whole high phase, so clk_sample stops and starts without a short pulse.
  initial begin
    #17.31;
    forever begin
      clk_sample = 1;
      #(SAMPLE_PERIOD / 2.0);
      clk_sample = 0;
      #(SAMPLE_PERIOD / 2.0);
      if (pins.clk_sample_held) wait (!pins.clk_sample_held);
    end
  end

  initial begin
    #8.9;
    forever begin
      clk_ahb = 1;
      #(AHB_PERIOD / 2.0);
      clk_ahb = 0;
      #(AHB_PERIOD / 2.0);
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  longint sample_edges = 0;

  always @(posedge clk_sample) sample_edges <= sample_edges + 1;

  longint ahb_edges = 0;

  always @(posedge clk_ahb) ahb_edges <= ahb_edges + 1;

  // AHB master outputs
  wire         ahb_hsel = pins.ahb_hsel;
  wire  [11:0] ahb_haddr = pins.ahb_haddr;
  wire  [1:0]  ahb_htrans = pins.ahb_htrans;
  wire         ahb_hwrite = pins.ahb_hwrite;
  wire  [2:0]  ahb_hsize = pins.ahb_hsize;
  wire  [2:0]  ahb_hburst = pins.ahb_hburst;
  wire  [3:0]  ahb_hprot = 4'b0011;
  wire         ahb_hmastlock = 1'b0;
  wire  [31:0] ahb_hwdata = pins.ahb_hwdata;
  wire         ahb_hready;

  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;

  wire         res_valid;
  wire  [47:0] res_data;
  wire         res_ready;
  wire  [1:0]  rf_i;
  wire  [1:0]  rf_q;
  wire         rf_mark;
  wire  [9:0]  scan_out;

  acq_engine dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_sample    (clk_sample),
    .rst_sample_n  (rst_sample_n),
    .rf_i          (rf_i),
    .rf_q          (rf_q),
    .rf_mark       (rf_mark),
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  acq_sample_source source (
    .clk_sample (clk_sample),
    .rf_i       (rf_i),
    .rf_q       (rf_q),
    .rf_mark    (rf_mark)
  );

  acq_result_sink sink (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready)
  );

  acq_ahb_checker ahb_rules (
    .clk_ahb       (clk_ahb),
    .rst_ahb_n     (rst_ahb_n),
    .rst_core_n    (rst_core_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  acq_irq_monitor irq_watch (
    .clk_ahb    (clk_ahb),
    .rst_ahb_n  (rst_ahb_n),
    .rst_core_n (rst_core_n),
    .ahb_hsel   (ahb_hsel),
    .ahb_haddr  (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hready (ahb_hready),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hresp  (ahb_hresp),
    .irq        (irq)
  );

  // Bus fabric with a second slave. A transfer with hsel low goes to that
  // slave, which inserts other_waits wait states, so the acq_engine slave
  // sees hready low while its own address phase is on the bus.
  localparam int OWNER_NONE  = 0;
  localparam int OWNER_DUT   = 1;
  localparam int OWNER_OTHER = 2;

  int bus_owner = OWNER_NONE;
  int other_waits = 0;
  int other_wait_setting = 0;

  always @(posedge clk_ahb or negedge rst_ahb_n) begin
    if (!rst_ahb_n) begin
      bus_owner <= OWNER_NONE;
      other_waits <= 0;
    end else if (ahb_hready) begin
      if (ahb_hsel) begin
        bus_owner <= OWNER_DUT;
      end else if (ahb_htrans[1]) begin
        bus_owner <= OWNER_OTHER;
        other_waits <= other_wait_setting;
      end else begin
        bus_owner <= OWNER_NONE;
      end
    end else if (bus_owner == OWNER_OTHER && other_waits != 0) begin
      other_waits <= other_waits - 1;
    end
  end

  assign ahb_hready = (bus_owner == OWNER_DUT)   ? ahb_hreadyout :
                      (bus_owner == OWNER_OTHER) ? (other_waits == 0) : 1'b1;

  string test_name = "workload";

  // AHB-Lite master. Transfers are queued with op_add and run pipelined by
  // ahb_run. Inputs change 1 ns after the rising edge and responses are read
  // on the falling edge.
  localparam int OPS = 32;

  bit          op_select [0:OPS-1];
  logic [1:0]  op_trans  [0:OPS-1];
  bit          op_write  [0:OPS-1];
  logic [11:0] op_addr   [0:OPS-1];
  logic [2:0]  op_size   [0:OPS-1];
  logic [31:0] op_wdata  [0:OPS-1];
  bit          op_error  [0:OPS-1];
  logic [31:0] op_rdata  [0:OPS-1];
  int          op_waits  [0:OPS-1];
  int          op_count = 0;
  bit          ahb_aborted = 0;

  localparam int EXPECT_OKAY  = 0;
  localparam int EXPECT_ERROR = 1;

  bit          access_error = 0;
  logic [31:0] access_rdata = '0;

  // status
  logic [31:0] status = '0;

  // Case files. Slot 0 is the case of the current pass; slot 1 holds a
  // second case when a run needs two at once.
  logic [31:0] slot_code   [0:1][0:CODE_WORDS-1];
  logic [31:0] slot_regs   [0:1][0:15];
  logic [31:0] slot_expect [0:1][0:31];
  string       slot_name   [0:1];
  bit          slot_samples[0:1];
  int          slot_pairs  [0:1];
  int          slot_words  [0:1];
  int          case_lanes = 0;
  string       seg1_expect_file = "";

  // The code memory is undefined after rst_core_n, so every pass needs the
  // whole code loaded since the last core reset.
  bit          code_loaded = 0;

  always @(negedge rst_core_n) code_loaded = 0;

  logic [31:0] file_code   [0:CODE_WORDS-1];
  logic [31:0] file_lines  [0:31];

  // checkpoints of the flag model, tests/cases/captured
  logic [31:0] flag_expect [0:31];
  string       flag_case = "";
  int          flag_count = 0;
  int          flag_index = 0;

  localparam logic [31:0] NO_LINE = 32'hFFFF_FFFF;

  // Trials of captured_same_cycle, in the order of same_cycle.hex. A trial
  // starts its capture at a phase of clk_ahb and writes a set number of
  // clk_ahb cycles after the first sample. Phase 5 ns and phase 15 ns put the
  // write an odd and an even number of clk_core cycles from the capture's
  // end. We found the counts once with the completion cycle in view. The
  // STATUS writes land one cycle before, in and one cycle after it, and the
  // ABORTs, which act one cycle later than a STATUS write of the same timing,
  // in it and one cycle after it. A change of the bridge or the synchronisers
  // moves these landings, so the counts must then be found again. The last
  // trial repeats ABORT in the completion cycle with CAPTURED left set by the
  // trial before it. Each trial prints its landing_offset, the intended
  // clk_core cycle from the completion cycle, for tests/eco/landing.
  localparam real AHB_FIRST_EDGE = 8.9;
  localparam real PHASE_STEP = 1.09;
  localparam int LANDINGS = 6;

  string       landing_name   [0:LANDINGS-1] = '{"STATUS bit 7 written before", "STATUS bit 7 written same",
                                                 "STATUS bit 7 written after", "ABORT same", "ABORT after",
                                                 "ABORT same, CAPTURED set"};
  bit          landing_abort  [0:LANDINGS-1] = '{0, 0, 0, 1, 1, 1};
  int          landing_offset [0:LANDINGS-1] = '{-1, 0, 1, 0, 1, 0};
  real         landing_phase  [0:LANDINGS-1] = '{5.0, 15.0, 5.0, 5.0, 15.0, 5.0};
  int          landing_cycles [0:LANDINGS-1] = '{25006, 25007, 25007, 25006, 25007, 25006};
  logic [31:0] landing_clear  [0:LANDINGS-1] = '{32'hB0, 32'hB0, 32'hB0, 32'hB0, 32'h30, 32'hB0};

  // Points of captured_sample_race, in the order of sample_race.hex. Each
  // asserts rst_sample_n race_delay ns after the race_edge-th rising edge of
  // clk_sample that follows the falling edge presenting the last sample. We
  // found once by simulation that a capture of seg1 completes on edge 5, so
  // four points fall in the next 10 ns, where the core may or may not have
  // seen the completion, and the others lie up to two edges either side.
  localparam int RACE_POINTS = 10;

  int          race_edge  [0:RACE_POINTS-1] = '{3, 4, 4, 5, 5, 5, 5, 5, 6, 7};
  real         race_delay [0:RACE_POINTS-1] = '{0.5, 0.5, 30.5, 0.5, 3.5, 6.5, 9.5, 30.5, 0.5, 0.5};

  // Both delays of a CTRL bit 3 write near DONE count from one clk_ahb edge:
  // the write goes out IRQ_TEST_WRITE_WAIT clk_ahb cycles after it, and the
  // sink takes the waiting words from DONE_RELEASE clk_core cycles after it.
  // We found DONE_RELEASE once with a probe in acq_regs, as the value that
  // puts DONE in the cycle in which the write sets IRQ_TEST. A change of the
  // bridge or of the result port moves it.
  localparam int IRQ_TEST_WRITE_WAIT = 4;
  localparam int DONE_RELEASE = 11;

  // STATUS reads of ahb_protocol at clk_core offsets -1 to 6 from the cycle
  // in which SEARCHING sets. A probe in a scratch build put the search
  // sequencer's INIT at offset 3.
  localparam int SEARCH_START_READS = 8;

  // Every task and function lives in this class. Class methods are compiled
  // once each, where module tasks would be copied into every caller.
  class bench;

    static virtual acq_bench_pins drive;

    // The caller stops here, so nothing it would print next follows the failure.
    static task automatic fail(input string what);
      $display("BENCH FAIL %s: %s at %0.3f us", test_name, what, $realtime / 1000.0);
      $finish;
      forever #1000;
    endtask

    static function automatic void note(input string what);
      $display("%s: %s (%0.1f us)", test_name, what, $realtime / 1000.0);
    endfunction

    static function automatic string register_name(input logic [11:0] address);
      case ({address[11:2], 2'b00})
        ADDR_ID:           return "ID";
        ADDR_LANES:        return "LANES";
        ADDR_CTRL:         return "CTRL";
        ADDR_STATUS:       return "STATUS";
        ADDR_IRQ_ENABLE:   return "IRQ_ENABLE";
        ADDR_NCO_WORD:     return "NCO_WORD";
        ADDR_CAPTURE:      return "CAPTURE";
        ADDR_SEARCH:       return "SEARCH";
        ADDR_DETECT:       return "DETECT";
        ADDR_TAG:          return "TAG";
        ADDR_FLOOR:        return "FLOOR";
        ADDR_CELLS:        return "CELLS";
        ADDR_BLOCK_CYCLES: return "BLOCK_CYCLES";
        default: begin
          if (address >= ADDR_CODE) return $sformatf("CODE[%0d]", (address - ADDR_CODE) / 4);
          if (address >= ADDR_PEAK && address < ADDR_PEAK + 12'h20)
            return $sformatf("PEAK%0d_%s", (address - ADDR_PEAK) / 8, address[2] ? "HI" : "LO");
          return $sformatf("0x%03h", address);
        end
      endcase
    endfunction

    static function automatic void op_clear();
      op_count = 0;
    endfunction

    static function automatic void op_add(input bit select, input logic [1:0] trans, input bit write,
                                   input logic [11:0] address, input logic [2:0] size,
                                   input logic [31:0] wdata);
      op_select[op_count] = select;
      op_trans[op_count] = trans;
      op_write[op_count] = write;
      op_addr[op_count] = address;
      op_size[op_count] = size;
      op_wdata[op_count] = wdata;
      op_error[op_count] = 0;
      op_rdata[op_count] = '0;
      op_waits[op_count] = 0;
      op_count++;
    endfunction

    static function automatic void op_read(input logic [11:0] address);
      op_add(1, NONSEQ, 0, address, 3'd2, '0);
    endfunction

    static function automatic void op_write_word(input logic [11:0] address, input logic [31:0] data);
      op_add(1, NONSEQ, 1, address, 3'd2, data);
    endfunction

    static task automatic ahb_align();
      @(posedge clk_ahb);
      #1;
    endtask

    static function automatic void drive_address(input int k);
      drive.ahb_hsel = op_select[k];
      drive.ahb_htrans = op_trans[k];
      drive.ahb_hwrite = op_write[k];
      drive.ahb_haddr = op_addr[k];
      drive.ahb_hsize = op_size[k];
      drive.ahb_hburst = (op_trans[k] == SEQ || op_trans[k] == BUSY_T) ? 3'b001 : 3'b000;
    endfunction

    static task automatic check_pass_request(input int k);
      if (op_select[k] && op_trans[k][1] && op_write[k] && op_size[k] == 3'd2
          && {op_addr[k][11:2], 2'b00} == ADDR_CTRL && op_wdata[k][1:0] != 0 && !code_loaded)
        fail("START or SEARCH written before the code memory was loaded again after rst_core_n");
    endtask

    static function automatic void drive_idle();
      drive.ahb_hsel = 0;
      drive.ahb_htrans = IDLE;
      drive.ahb_hwrite = 0;
      drive.ahb_haddr = '0;
      drive.ahb_hsize = 3'd2;
      drive.ahb_hburst = 3'b000;
    endfunction

    // aligned = 1 when the caller already stands 1 ns after a rising edge
    static task automatic ahb_run(input bit aligned = 0);
      int address_index;
      int data_index;
      int waits;
      bit ready;

      if (!aligned) ahb_align();
      ahb_aborted = 0;
      address_index = 0;
      data_index = -1;
      waits = 0;
      if (op_count == 0) return;
      check_pass_request(0);
      drive_address(0);

      forever begin
        @(negedge clk_ahb);
        if (!rst_ahb_n) begin
          ahb_aborted = 1;
          drive_idle();
          return;
        end
        ready = ahb_hready;
        if (data_index >= 0) begin
          if (ready) begin
            op_error[data_index] = (bus_owner == OWNER_DUT) && ahb_hresp;
            op_rdata[data_index] = (bus_owner == OWNER_DUT) ? ahb_hrdata : 32'h0;
            op_waits[data_index] = waits;
          end else begin
            waits++;
            if (waits > 200)
              fail($sformatf("AHB transfer to %s had no response in 200 cycles", register_name(op_addr[data_index])));
          end
        end

        @(posedge clk_ahb);
        #1;
        if (!rst_ahb_n) begin
          ahb_aborted = 1;
          drive_idle();
          return;
        end
        if (ready) begin
          data_index = (address_index < op_count) ? address_index : -1;
          waits = 0;
          // Reads carry random write data, which the slave must ignore.
          if (data_index >= 0) drive.ahb_hwdata = op_write[data_index] ? op_wdata[data_index] : $urandom;
          address_index++;
          if (address_index < op_count) begin
            check_pass_request(address_index);
            drive_address(address_index);
          end else begin
            drive_idle();
          end
          if (data_index < 0) return;
        end
      end
    endtask

    static task automatic access(input bit write, input logic [11:0] address, input logic [2:0] size,
                                 input logic [31:0] wdata, input int response, input bit compare,
                                 input logic [31:0] expected, input string label);
      op_clear();
      op_add(1, NONSEQ, write, address, size, wdata);
      ahb_run();
      if (ahb_aborted) fail($sformatf("AHB access to %s cut by rst_ahb_n", register_name(address)));
      access_error = op_error[0];
      access_rdata = op_rdata[0];
      if (response == EXPECT_OKAY && access_error)
        fail($sformatf("%s%s of %s got ERROR", label, write ? "write" : "read", register_name(address)));
      if (response == EXPECT_ERROR && !access_error)
        fail($sformatf("%s%s of %s with size %0d got OKAY, expected ERROR", label, write ? "write" : "read",
                       register_name(address), size));
      if (compare && access_rdata !== expected)
        fail($sformatf("%s%s reads 0x%08h, expected 0x%08h", label, register_name(address), access_rdata, expected));
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      access(1, address, 3'd2, data, EXPECT_OKAY, 0, '0, "");
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      access(0, address, 3'd2, '0, EXPECT_OKAY, 0, '0, "");
      data = access_rdata;
    endtask

    static task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "");
      access(0, address, 3'd2, '0, EXPECT_OKAY, 1, expected, what);
    endtask

    static task automatic access_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                       input string what);
      access(write, address, size, 32'hDEAD_BEEF, EXPECT_ERROR, 0, '0, {what, " "});
    endtask

    // SEARCH resets to one full period, ceil(20460 / LANES) blocks
    static function automatic logic [31:0] search_reset_value();
      return 32'((20460 + case_lanes - 1) / case_lanes) << 16;
    endfunction

    static function automatic int cause_of(input logic [31:0] value);
      return int'(value[10:8]);
    endfunction

    static function automatic int block_of(input logic [31:0] value);
      return int'(value[24:16]);
    endfunction

    static task automatic status_read();
      reg_read(ADDR_STATUS, status);
    endtask

    // poll STATUS until (STATUS & mask) == value
    static task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_us,
                               input real poll_us, input string what);
      real limit;
      limit = $realtime + timeout_us * 1000.0;
      forever begin
        status_read();
        if ((status & mask) == value) return;
        if ($realtime > limit) fail($sformatf("%s: STATUS 0x%08h after %0.0f us", what, status, timeout_us));
        if (poll_us > 0.0) #(poll_us * 1000.0);
      end
    endtask

    static task automatic expect_error_cause(input int cause, input string what);
      status_read();
      if (!status[ERROR] || cause_of(status) != cause)
        fail($sformatf("%s: STATUS 0x%08h, expected ERROR with cause %0d", what, status, cause));
      reg_write(ADDR_STATUS, 32'h20);
      status_read();
      if (status[ERROR]) fail($sformatf("%s: ERROR not cleared by writing 1 to bit 5", what));
    endtask

    static task automatic wait_irq(input bit level, input int cycles, input string what);
      for (int c = 0; c < cycles; c++) begin
        if (irq == level) return;
        @(posedge clk_ahb);
      end
      if (irq != level) fail($sformatf("irq not %0d within %0d cycles %s", level, cycles, what));
    endtask

    static function automatic bit file_exists(input string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) return 0;
      $fclose(fd);
      return 1;
    endfunction

    static task automatic need_file(input string path);
      if (!file_exists(path)) fail({"missing case file ", path});
    endtask

    static function automatic void read_lines(input string path);
      for (int k = 0; k < 32; k++) file_lines[k] = NO_LINE;
      $readmemh(path, file_lines);
    endfunction

    static task automatic load_lanes();
      string path;
      path = "tests/cases/lanes.hex";
      need_file(path);
      read_lines(path);
      if (file_lines[0] === NO_LINE || file_lines[0] == 0) fail({"no lane count in ", path});
      case_lanes = int'(file_lines[0]);
    endtask

    static task automatic load_case(input int slot, input string name);
      string dir;
      string expect_path;
      int words;

      dir = {"tests/cases/", name, "/"};
      slot_name[slot] = name;
      need_file({dir, "code.hex"});
      need_file({dir, "regs.hex"});

      for (int w = 0; w < CODE_WORDS; w++) file_code[w] = NO_LINE;
      $readmemh({dir, "code.hex"}, file_code);
      for (int w = 0; w < CODE_WORDS; w++) begin
        if (file_code[w] === NO_LINE) fail({dir, "code.hex has fewer than 320 words"});
        slot_code[slot][w] = file_code[w];
      end
      if (file_code[CODE_WORDS - 1][31:22] != 0) fail({dir, "code.hex word 319 has bits 31:22 set"});

      read_lines({dir, "regs.hex"});
      slot_pairs[slot] = 0;
      for (int k = 0; k < 16; k++) slot_regs[slot][k] = file_lines[k];
      for (int k = 0; k < 16; k += 2) begin
        if (file_lines[k] === NO_LINE) break;
        if (!(file_lines[k] inside {32'h014, 32'h018, 32'h01C, 32'h020, 32'h024}))
          fail($sformatf("%sregs.hex names offset 0x%0h, not a setting register", dir, file_lines[k]));
        slot_pairs[slot]++;
      end
      if (slot_pairs[slot] == 0) fail({dir, "regs.hex is empty"});

      expect_path = {dir, "expect.hex"};
      if (name == "seg1" && seg1_expect_file != "") expect_path = seg1_expect_file;
      need_file(expect_path);
      read_lines(expect_path);
      words = int'(file_lines[10]);
      if (file_lines[10] === NO_LINE || words > 4) fail({expect_path, " has no valid word count"});
      for (int k = 0; k < 11 + 2 * words; k++)
        if (file_lines[k] === NO_LINE) fail({expect_path, " is shorter than its word count says"});
      if (file_lines[11 + 2 * words] !== NO_LINE) fail({expect_path, " is longer than its word count says"});
      for (int k = 0; k < 32; k++) slot_expect[slot][k] = file_lines[k];
      slot_words[slot] = words;

      slot_samples[slot] = file_exists({dir, "samples.hex"});
    endtask

    static function automatic logic [31:0] setting(input int slot, input logic [11:0] address, input logic [31:0] reset_value);
      logic [31:0] value;
      value = reset_value;
      for (int k = 0; k < slot_pairs[slot]; k++)
        if (slot_regs[slot][2 * k] == 32'(address)) value = slot_regs[slot][2 * k + 1];
      return value;
    endfunction

    static function automatic int slot_offset(input int slot);
      return int'(setting(slot, ADDR_CAPTURE, 32'h1400) & 32'h7);
    endfunction

    static function automatic int slot_segments(input int slot);
      return int'((setting(slot, ADDR_CAPTURE, 32'h1400) >> 8) & 32'h1F);
    endfunction

    static function automatic int slot_blocks(input int slot);
      return int'((setting(slot, ADDR_SEARCH, 32'h0140_0000) >> 16) & 32'h1FF);
    endfunction

    static function automatic int slot_last_sample(input int slot);
      return slot_offset(slot) + 8 * SEGMENT_BINS * slot_segments(slot) - 1;
    endfunction

    static function automatic int slot_sample_count(input int slot);
      return slot_last_sample(slot) + 9;
    endfunction

    // microseconds a pass may take, with a wide margin
    static function automatic real slot_pass_us(input int slot, input bit capture);
      real capture_us;
      real search_us;
      capture_us = capture ? slot_sample_count(slot) * SAMPLE_PERIOD / 1000.0 : 0.0;
      search_us = slot_blocks(slot) * (slot_segments(slot) * SEGMENT_BINS + 2 * case_lanes + 200) * core_period / 1000.0;
      return 1.2 * (capture_us + search_us) + 200.0;
    endfunction

    static task automatic check_lanes();
      logic [31:0] lanes;
      reg_read(ADDR_LANES, lanes);
      if (lanes != 32'(case_lanes))
        fail($sformatf("LANES reads %0d, the cases were generated for %0d lanes", lanes, case_lanes));
    endtask

    static task automatic load_code(input int slot, input bit read_back);
      for (int w = 0; w < CODE_WORDS; w++) reg_write(ADDR_CODE + 12'(4 * w), slot_code[slot][w]);
      code_loaded = 1;
      if (read_back)
        for (int w = 0; w < CODE_WORDS; w++)
          reg_expect(ADDR_CODE + 12'(4 * w), slot_code[slot][w], {slot_name[slot], " code read-back: "});
    endtask

    static task automatic apply_regs(input int slot);
      for (int k = 0; k < slot_pairs[slot]; k++) reg_write(12'(slot_regs[slot][2 * k]), slot_regs[slot][2 * k + 1]);
    endtask

    static task automatic check_regs(input int slot, input string what);
      for (int k = 0; k < slot_pairs[slot]; k++)
        reg_expect(12'(slot_regs[slot][2 * k]), slot_regs[slot][2 * k + 1], what);
    endtask

    // Start a capture pass. A stray mark goes out before START, while the
    // front end is not armed, and must be ignored. The mark that starts the
    // capture follows once START has had time to cross into clk_sample.
    static task automatic start_capture(input int slot, input int second_mark,
                                        input logic [31:0] command = CTRL_START);
      if (!slot_samples[slot]) fail({"case ", slot_name[slot], " has no samples.hex"});
      source.load({"tests/cases/", slot_name[slot], "/samples.hex"});
      source.stray_mark();
      repeat (4) @(posedge clk_sample);
      reg_write(ADDR_CTRL, command);
      play_after_start(slot, second_mark);
    endtask

    static task automatic play_after_start(input int slot, input int second_mark);
      repeat (16) @(posedge clk_sample);
      source.play(slot_sample_count(slot), second_mark);
    endtask

    static task automatic check_results(input int slot, input string what);
      string label;
      int words;

      label = {what, ": "};
      reg_expect(ADDR_FLOOR, slot_expect[slot][0], label);
      reg_expect(ADDR_CELLS, slot_expect[slot][1], label);
      for (int r = 0; r < 8; r++) reg_expect(ADDR_PEAK + 12'(4 * r), slot_expect[slot][2 + r], label);

      words = slot_words[slot];
      if (sink.count != words)
        fail($sformatf("%s%0d result words taken, expected %0d", label, sink.count, words));
      for (int w = 0; w < words; w++) begin
        logic [47:0] expected;
        expected = {slot_expect[slot][12 + 2 * w][15:0], slot_expect[slot][11 + 2 * w]};
        if (sink.words[w] !== expected)
          fail($sformatf("%sresult word %0d is %012h, expected %012h", label, w, sink.words[w], expected));
      end
    endtask

    // Wait for the end of a pass and check it against the case. DONE may be
    // left set for interrupt checks.
    static task automatic finish_pass(input int slot, input bit capture, input string what, input bit clear_done = 1);
      logic [31:0] cycles;
      int minimum;

      wait_status(32'h1, 32'h0, slot_pass_us(slot, capture), 2.0, {what, " pass did not end"});
      if (!status[DONE] || status[ERROR] || !status[CAPTURE_VALID] || status[3:1] != 0)
        fail($sformatf("%s: STATUS 0x%08h at the end of the pass", what, status));
      if (sink.count != slot_words[slot])
        fail($sformatf("%s: DONE with %0d of %0d result words taken", what, sink.count, slot_words[slot]));
      check_results(slot, what);

      reg_read(ADDR_BLOCK_CYCLES, cycles);
      minimum = slot_segments(slot) * SEGMENT_BINS + case_lanes;
      if (cycles[31:16] != 0 || int'(cycles) < minimum)
        fail($sformatf("%s: BLOCK_CYCLES %0d, a block takes at least %0d cycles", what, cycles, minimum));

      if (clear_done) begin
        reg_write(ADDR_STATUS, 32'h10);
        status_read();
        if (status[DONE]) fail({what, ": DONE not cleared by writing 1 to bit 4"});
      end
      note($sformatf("%s matches the model, %0d words, %0d cycles a block", what, slot_words[slot], cycles));
    endtask

    static task automatic run_capture_pass(input int slot, input int second_mark,
                                           input logic [31:0] command = CTRL_START);
      sink.clear();
      load_code(slot, 0);
      apply_regs(slot);
      start_capture(slot, second_mark, command);
      finish_pass(slot, 1, slot_name[slot]);
    endtask

    static task automatic check_reset_values(input string what);
      string label;
      label = {what, ": "};
      reg_expect(ADDR_ID, ID_VALUE, label);
      reg_expect(ADDR_LANES, 32'(case_lanes), label);
      reg_expect(ADDR_CTRL, 32'h0, label);
      reg_expect(ADDR_STATUS, 32'h0, label);
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, label);
      reg_expect(ADDR_NCO_WORD, 32'h0, label);
      reg_expect(ADDR_CAPTURE, 32'h0000_1400, label);
      reg_expect(ADDR_SEARCH, search_reset_value(), label);
      reg_expect(ADDR_DETECT, 32'h0102_0100, label);
      reg_expect(ADDR_TAG, 32'h0, label);
      reg_expect(ADDR_FLOOR, 32'h0, label);
      reg_expect(ADDR_CELLS, 32'h0, label);
      reg_expect(ADDR_BLOCK_CYCLES, 32'h0, label);
      for (int r = 0; r < 8; r++) reg_expect(ADDR_PEAK + 12'(4 * r), 32'h0, label);
    endtask

    // resets
    static task automatic release_ahb_reset();
      @(posedge clk_ahb);
      #1;
      drive.rst_ahb_n = 1;
    endtask

    static task automatic power_on_reset();
      drive_idle();
      #5;
      drive.rst_core_n = 0;
      drive.rst_sample_n = 0;
      drive.rst_ahb_n = 0;
      #400;
      drive.rst_sample_n = 1;
      #53.1;
      drive.rst_core_n = 1;
      release_ahb_reset();
      ahb_rules.enabled = 1;
      sink.enabled = 1;
      #1000;
    endtask

    // First accesses after rst_core_n: the address phase of the first read
    // is on the bus in the clk_ahb cycle in which rst_core_n rises. ERROR is
    // allowed until the core has left reset, OKAY must carry the reset value.
    static task automatic release_core_reset(input string what);
      logic [11:0] addresses [0:3];
      logic [31:0] values [0:3];
      int errors;
      bit okay_seen;

      addresses = '{ADDR_DETECT, ADDR_ID, ADDR_CAPTURE, ADDR_SEARCH};
      values = '{32'h0102_0100, ID_VALUE, 32'h0000_1400, 32'h0};
      values[3] = search_reset_value();
      errors = 0;
      okay_seen = 0;
      ahb_align();
      drive.rst_core_n = 1;
      for (int k = 0; k < 24; k++) begin
        op_clear();
        op_read(addresses[k % 4]);
        ahb_run(1);
        if (op_error[0]) begin
          if (okay_seen) fail($sformatf("%s: ERROR after an OKAY, access %0d after rst_core_n rose", what, k));
          errors++;
        end else begin
          okay_seen = 1;
          if (op_rdata[0] !== values[k % 4])
            fail($sformatf("%s: access %0d after rst_core_n rose read %s as 0x%08h, expected 0x%08h",
                           what, k, register_name(addresses[k % 4]), op_rdata[0], values[k % 4]));
        end
      end
      if (!okay_seen) fail({what, ": no OKAY in 24 accesses after rst_core_n rose"});
      note($sformatf("%s: %0d ERROR responses after rst_core_n rose, then OKAY with reset values", what, errors));
    endtask

    // Assert rst_core_n, check that transfers meanwhile get ERROR, and release.
    static task automatic core_reset(input string what);
      #3.3;
      drive.rst_core_n = 0;
      source.stop();
      repeat (8) @(posedge clk_ahb);
      access_expect_error(0, ADDR_ID, 3'd2, {what, ": in core reset,"});
      access_expect_error(1, ADDR_TAG, 3'd2, {what, ": in core reset,"});
      repeat (20) @(posedge clk_ahb);
      release_core_reset(what);
      check_reset_values({what, ", after the reset"});
    endtask

    static task automatic test_workload();
      longint last_read;
      longint change_cycle [0:511];
      longint gap;
      longint largest_gap;
      longint measured;
      longint tolerance;
      logic [31:0] block_cycles;
      int block;
      int blocks;

      load_lanes();
      load_case(0, "workload");
      check_lanes();
      sink.set_mode(READY_ALWAYS);
      sink.clear();
      load_code(0, 0);
      apply_regs(0);
      blocks = slot_blocks(0);
      if (blocks < 3) fail("the workload needs at least 3 blocks to time one block between two changes");
      start_capture(0, -1);
      note("capture started");

      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(0, 1), 2.0, "no search after the capture");
      note("search started");

      // Time every change of STATUS.BLOCK with back-to-back reads.
      block = block_of(status);
      last_read = core_cycle;
      largest_gap = 0;
      for (int b = 0; b < 512; b++) change_cycle[b] = -1;
      forever begin
        status_read();
        gap = core_cycle - last_read;
        last_read = core_cycle;
        if (gap > largest_gap) largest_gap = gap;
        if (!status[SEARCHING] || !status[BUSY]) break;
        if (block_of(status) != block) begin
          if (block_of(status) != block + 1)
            fail($sformatf("STATUS.BLOCK went from %0d to %0d", block, block_of(status)));
          block = block_of(status);
          change_cycle[block] = core_cycle;
        end
      end
      if (block != blocks - 1) fail($sformatf("the search ended in block %0d of %0d", block, blocks));

      finish_pass(0, 1, "workload");

      measured = 0;
      for (int b = 1; b + 1 < blocks; b++)
        if (change_cycle[b] >= 0 && change_cycle[b + 1] - change_cycle[b] > measured)
          measured = change_cycle[b + 1] - change_cycle[b];
      if (measured == 0) fail("no block was timed between two changes of STATUS.BLOCK");
      tolerance = largest_gap + longint'(2.0 * AHB_PERIOD / core_period + 0.999);

      reg_read(ADDR_BLOCK_CYCLES, block_cycles);
      $display("FIGURE block_cycles %0d", block_cycles);
      note($sformatf("block length from STATUS.BLOCK %0d cycles, poll interval up to %0d cycles", measured, largest_gap));
      if (block_cycles > BLOCK_CYCLES_LIMIT)
        fail($sformatf("BLOCK_CYCLES %0d is over the %0d-cycle requirement", block_cycles, BLOCK_CYCLES_LIMIT));
      if (longint'(block_cycles) > measured + tolerance || longint'(block_cycles) + tolerance < measured)
        fail($sformatf("BLOCK_CYCLES %0d against %0d measured at the ports, tolerance %0d",
                       block_cycles, measured, tolerance));
    endtask

    // Model cases with random back-pressure. The stale bins left by each
    // capture fall where the next capture's last word is partial.
    static task automatic test_normal();
      logic [31:0] data;
      logic [11:0] watch [0:3];
      int polls;

      load_lanes();
      load_case(0, "two_signals");
      load_case(1, "prn_b_search");
      if (slot_samples[1]) fail("prn_b_search must be a search-only case");
      check_lanes();
      sink.set_mode(READY_RANDOM, 40);
      run_capture_pass(0, 9001);

      // Second code over the stored capture. Registers read while the
      // search completes return the old or the new value.
      load_code(1, 1);
      apply_regs(1);
      sink.clear();
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      watch = '{ADDR_FLOOR, ADDR_CELLS, ADDR_PEAK, ADDR_PEAK + 12'h4};
      polls = 0;
      forever begin
        int index;
        index = polls % 4;
        reg_read(watch[index], data);
        if (data !== slot_expect[0][index] && data !== slot_expect[1][index])
          fail($sformatf("%s reads 0x%08h during SEARCH, neither the old 0x%08h nor the new 0x%08h",
                         register_name(watch[index]), data, slot_expect[0][index], slot_expect[1][index]));
        polls++;
        if (polls % 4 == 0) begin
          status_read();
          if (!status[BUSY]) break;
        end
      end
      finish_pass(1, 0, "prn_b_search");

      load_case(0, "seg3");
      run_capture_pass(0, 4001);
      load_case(0, "seg1");
      run_capture_pass(0, 4001);
      load_case(0, "seg2");
      run_capture_pass(0, 4001);
      load_case(0, "last_block");
      run_capture_pass(0, -1);
      load_case(0, "noise_only");
      run_capture_pass(0, 777, CTRL_START | CTRL_SEARCH);
    endtask

    // Every setting is rewritten during a seg2 pass, which must keep its
    // own copies. The values written during the search are those of
    // seg1_no_exclusion, whose window is EXCL_PHASE 0 and EXCL_DOPPLER 0, and
    // the next START runs that case on them without a further write. CODE
    // accesses during the search get ERROR and leave the old words.
    static task automatic test_settings_during_pass();
      logic [31:0] other [0:4];
      logic [11:0] settings [0:4];
      int code_trials [0:3];

      load_lanes();
      load_case(0, "seg2");
      load_case(1, "seg1_no_exclusion");
      check_lanes();
      if (setting(1, ADDR_DETECT, 32'h0102_0100) & 32'h0FFF_0000)
        fail("seg1_no_exclusion must have EXCL_PHASE 0 and EXCL_DOPPLER 0");
      for (int w = 0; w < CODE_WORDS; w++)
        if (slot_code[1][w] !== slot_code[0][w]) fail("seg1_no_exclusion must use the code of seg2");
      sink.set_mode(READY_RANDOM, 50);
      sink.clear();
      load_code(0, 0);
      apply_regs(0);
      start_capture(0, -1);

      #300_000;
      status_read();
      if (!status[CAPTURING]) fail($sformatf("STATUS 0x%08h, expected a capture in progress", status));
      settings = '{ADDR_NCO_WORD, ADDR_CAPTURE, ADDR_SEARCH, ADDR_DETECT, ADDR_TAG};
      other[0] = ~setting(0, ADDR_NCO_WORD, 0);
      other[1] = {19'd0, 5'd1, 5'd0, 3'(slot_offset(0) ^ 5)};
      other[2] = {7'd0, 9'd511, 1'b0, 15'd20459};
      other[3] = {4'd0, 4'd9, 8'd17, 4'd0, 12'h001};
      other[4] = (setting(0, ADDR_TAG, 0) ^ 32'h2A) & 32'h3F;
      for (int k = 0; k < 5; k++) reg_write(settings[k], other[k]);
      for (int k = 0; k < 5; k++) reg_expect(settings[k], other[k], "written during the capture: ");
      note("settings rewritten during the capture");

      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(0, 1), 0.0, "no search after the capture");
      apply_regs(1);
      code_trials = '{0, 1, 160, 319};
      for (int k = 0; k < 4; k++) begin
        access(1, ADDR_CODE + 12'(4 * code_trials[k]), 3'd2, ~slot_code[0][code_trials[k]], EXPECT_ERROR, 0, '0,
               "during the search: ");
        access_expect_error(0, ADDR_CODE + 12'(4 * code_trials[k]), 3'd2, "during the search:");
      end
      status_read();
      if (!status[SEARCHING])
        fail("the search ended before the settings and the code were written, the bench must write sooner");
      check_regs(1, "written during the search: ");
      note("settings and code words written during the search");

      finish_pass(0, 1, "seg2 with settings and code rewritten");
      check_regs(1, "after the pass: ");
      for (int w = 0; w < CODE_WORDS; w++)
        reg_expect(ADDR_CODE + 12'(4 * w), slot_code[0][w], "code after the writes during the search: ");

      sink.clear();
      start_capture(1, -1);
      finish_pass(1, 1, "seg1_no_exclusion on the settings written during the seg2 search");
    endtask

    // Core resets in every phase of a pass. Each one leaves the code memory
    // undefined, so the whole code is loaded again before the next pass.
    static task automatic test_reset_core();
      logic [47:0] first_word;
      logic [31:0] two_blocks;
      int block;

      load_lanes();
      load_case(0, "seg1");
      check_lanes();
      if (slot_words[0] == 0) fail("seg1 must send at least one result word for this test");
      if (slot_blocks(0) != 1) fail("seg1 must search a single block for this test");

      // core reset at the start of a write's data phase
      op_clear();
      op_write_word(ADDR_NCO_WORD, 32'h1234_5678);
      ahb_align();
      fork
        ahb_run(1);
        begin
          @(posedge clk_ahb);
          #3;
          drive.rst_core_n = 0;
        end
      join
      if (!op_error[0]) fail("a write cut by rst_core_n got OKAY");
      core_reset("reset during a transfer");

      // core reset while a result word waits
      sink.set_mode(READY_NEVER);
      sink.clear();
      load_code(0, 0);
      apply_regs(0);
      start_capture(0, -1);
      wait_status(32'h1 << SENDING, 32'h1 << SENDING, slot_pass_us(0, 1), 2.0, "no result word offered");
      repeat (20) @(posedge clk_core);
      check_results_registers(0, "seg1 with res_ready low");
      first_word = {slot_expect[0][12][15:0], slot_expect[0][11]};
      if (!res_valid || res_data !== first_word)
        fail($sformatf("res_valid %0d res_data %012h while stalled, expected word %012h", res_valid, res_data, first_word));
      status_read();
      if (!status[BUSY] || !status[SENDING] || status[DONE])
        fail($sformatf("STATUS 0x%08h while the result port is stalled", status));
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      reg_write(ADDR_CTRL, CTRL_START);
      status_read();
      if (!status[ERROR] || cause_of(status) != CAUSE_BUSY || !status[SENDING])
        fail($sformatf("START while stalled: STATUS 0x%08h, expected ERROR cause 2 and SENDING", status));
      wait_irq(1, 8, "after ERROR with IRQ_ENABLE[1]");
      repeat (50) @(posedge clk_core);
      #2.7;
      drive.rst_core_n = 0;
      sink.set_mode(READY_ALWAYS);
      repeat (8) @(posedge clk_ahb);
      access_expect_error(0, ADDR_STATUS, 3'd2, "stalled word: in core reset,");
      repeat (20) @(posedge clk_core);
      if (sink.count != 0) fail("a result word was taken while rst_core_n was asserted");
      release_core_reset("reset while a word waits");
      check_reset_values("reset while a word waits, after the reset");
      #5000;
      if (sink.count != 0) fail("the lost result word was sent after rst_core_n");

      // core reset in mid-capture
      sink.set_mode(READY_RANDOM, 50);
      load_code(0, 0);
      apply_regs(0);
      start_capture(0, -1);
      #200_000;
      status_read();
      if (!status[CAPTURING]) fail($sformatf("STATUS 0x%08h, expected a capture in progress", status));
      core_reset("reset in mid-capture");

      // core reset in mid-search
      load_code(0, 0);
      apply_regs(0);
      sink.clear();
      start_capture(0, -1);
      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(0, 1), 0.0, "no search after the capture");
      core_reset("reset in mid-search");
      #5000;
      if (sink.count != 0) fail("a result word came out after rst_core_n in mid-search");

      // core reset in search block 1
      two_blocks = (setting(0, ADDR_SEARCH, 32'h0140_0000) & ~32'h01FF_0000) | (32'd2 << 16);
      load_code(0, 0);
      apply_regs(0);
      reg_write(ADDR_SEARCH, two_blocks);
      sink.clear();
      start_capture(0, -1);
      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(0, 1), 0.0, "no search of 2 blocks after the capture");
      block = 0;
      forever begin
        if (!status[SEARCHING])
          fail($sformatf("search of 2 blocks: STATUS 0x%08h, the search ended before BLOCK read 1", status));
        if (block_of(status) < block || block_of(status) > 1)
          fail($sformatf("search of 2 blocks: STATUS.BLOCK went from %0d to %0d", block, block_of(status)));
        block = block_of(status);
        if (block == 1) break;
        status_read();
      end
      core_reset("reset in search block 1");

      // core reset one and two sample cycles after the last sample, while
      // the front end closes the capture
      for (int late = 1; late < 3; late++) begin
        load_code(0, 0);
        apply_regs(0);
        start_capture(0, -1);
        source.wait_sample(slot_last_sample(0) + late);
        core_reset($sformatf("reset in sample cycle %0d after the last sample", late));
      end

      // The front end must have dropped its acknowledge, else START waits in
      // CAPTURING for ever.
      sink.clear();
      load_code(0, 0);
      apply_regs(0);
      start_capture(0, -1);
      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(0, 1), 2.0,
                  "START after resets at the end of a capture never reached the search");

      // BLOCK 0 through seg1's single block, also after the reset in block 1
      while (status[SEARCHING]) begin
        if (block_of(status) != 0)
          fail($sformatf("seg1 after resets in block 1 and at the end of a capture: STATUS 0x%08h, BLOCK %0d in a search of 1 block",
                         status, block_of(status)));
        status_read();
      end
      finish_pass(0, 1, "seg1 after resets at the end of a capture");
    endtask

    static task automatic check_results_registers(input int slot, input string what);
      string label;
      label = {what, ": "};
      reg_expect(ADDR_FLOOR, slot_expect[slot][0], label);
      reg_expect(ADDR_CELLS, slot_expect[slot][1], label);
      for (int r = 0; r < 8; r++) reg_expect(ADDR_PEAK + 12'(4 * r), slot_expect[slot][2 + r], label);
    endtask

    static task automatic sample_reset_pulse();
      #4.1;
      drive.rst_sample_n = 0;
      repeat (5) @(posedge clk_sample);
      #11.3;
      drive.rst_sample_n = 1;
    endtask

    static task automatic test_reset_sample();
      load_lanes();
      load_case(0, "seg1");
      check_lanes();
      sink.set_mode(READY_RANDOM, 50);
      load_code(0, 0);
      apply_regs(0);
      sink.clear();

      // sample reset while armed, before the mark: no late capture afterwards
      source.load("tests/cases/seg1/samples.hex");
      reg_write(ADDR_CTRL, CTRL_START);
      #2000;
      status_read();
      if (!status[CAPTURING]) fail($sformatf("STATUS 0x%08h, expected the front end armed", status));
      sample_reset_pulse();
      wait_status(32'h1, 32'h0, 50.0, 0.5, "pass still busy after rst_sample_n");
      if (status[CAPTURE_VALID] || status[DONE]) fail($sformatf("STATUS 0x%08h after rst_sample_n while armed", status));
      expect_error_cause(CAUSE_SAMPLE, "rst_sample_n while armed");
      source.play(slot_sample_count(0), -1);
      #20_000;
      status_read();
      if (status[BUSY] || status[DONE] || status[CAPTURE_VALID])
        fail($sformatf("STATUS 0x%08h, a mark after the reset began a capture", status));
      source.stop();
      note("sample reset while armed ends the pass with cause 4");

      // sample reset in mid-capture, held until the pass has ended
      start_capture(0, -1);
      #200_000;
      status_read();
      if (!status[CAPTURING]) fail($sformatf("STATUS 0x%08h, expected a capture in progress", status));
      #4.1;
      drive.rst_sample_n = 0;
      source.stop();
      wait_status(32'h1, 32'h0, 50.0, 0.0, "pass still busy after rst_sample_n in mid-capture");
      if (status[CAPTURE_VALID] || status[DONE]) fail($sformatf("STATUS 0x%08h after rst_sample_n in mid-capture", status));
      expect_error_cause(CAUSE_SAMPLE, "rst_sample_n in mid-capture");
      if (sink.count != 0) fail("a result word came out of a capture cut by rst_sample_n");

      // START while the sample domain is still in reset waits in CAPTURING
      reg_write(ADDR_CTRL, CTRL_START);
      #3000;
      status_read();
      if (!status[BUSY] || !status[CAPTURING] || status[ERROR])
        fail($sformatf("START during rst_sample_n: STATUS 0x%08h, expected the pass waiting in CAPTURING", status));
      #4.1;
      drive.rst_sample_n = 1;
      play_after_start(0, -1);
      finish_pass(0, 1, "START during rst_sample_n");

      // sample reset while idle leaves the capture valid
      sink.clear();
      sample_reset_pulse();
      repeat (4) @(posedge clk_sample);
      status_read();
      if (status[6:0] != 7'h40) fail($sformatf("STATUS 0x%08h after rst_sample_n while idle", status));

      // START in the first clk_ahb cycle after rst_sample_n rises
      #4.1;
      drive.rst_sample_n = 0;
      repeat (5) @(posedge clk_sample);
      op_clear();
      op_write_word(ADDR_CTRL, CTRL_START);
      ahb_align();
      drive.rst_sample_n = 1;
      ahb_run(1);
      if (op_error[0]) fail("START after rst_sample_n got ERROR");
      play_after_start(0, -1);

      // sample reset during the search of that pass
      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(0, 1), 0.0, "no search after the capture");
      sample_reset_pulse();
      finish_pass(0, 1, "START after rst_sample_n, reset during its search");

      // sample reset during SEARCH over the stored capture
      sink.clear();
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      sample_reset_pulse();
      finish_pass(0, 0, "SEARCH with rst_sample_n during it");
    endtask

    // Cut a transfer with rst_ahb_n after `delay` cycles of its data phase,
    // then write and read NCO_WORD from the first cycle after the release.
    static task automatic ahb_reset_trial(input int trial, input bit cut_write);
      logic [31:0] pattern;
      logic [31:0] old_tag;
      logic [31:0] new_tag;
      logic [31:0] data;

      pattern = 32'h1357_0000 + 32'(trial) * 32'h0001_1111;
      reg_read(ADDR_TAG, old_tag);
      new_tag = (old_tag ^ 32'(trial + 1)) & 32'h3F;

      op_clear();
      if (cut_write) op_write_word(ADDR_TAG, new_tag);
      else op_read(ADDR_ID);
      ahb_align();
      fork
        ahb_run(1);
        begin
          @(posedge clk_ahb);
          repeat (trial % 10) @(posedge clk_ahb);
          #7;
          drive.rst_ahb_n = 0;
        end
      join
      repeat (1 + trial % 3) @(posedge clk_ahb);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0)
        fail("hreadyout, hresp or irq wrong while rst_ahb_n is asserted");

      op_clear();
      op_write_word(ADDR_NCO_WORD, pattern);
      op_read(ADDR_NCO_WORD);
      op_read(ADDR_ID);
      release_ahb_reset();
      ahb_run(1);
      if (ahb_aborted) fail("transfers after rst_ahb_n were cut");
      for (int k = 0; k < 3; k++)
        if (op_error[k]) fail($sformatf("trial %0d: transfer %0d after rst_ahb_n got ERROR", trial, k));
      if (op_rdata[1] !== pattern)
        fail($sformatf("trial %0d: NCO_WORD written and read in the first cycles after rst_ahb_n reads 0x%08h, expected 0x%08h",
                       trial, op_rdata[1], pattern));
      if (op_rdata[2] !== ID_VALUE)
        fail($sformatf("trial %0d: ID after rst_ahb_n reads 0x%08h", trial, op_rdata[2]));
      reg_read(ADDR_TAG, data);
      if (data !== old_tag && data !== new_tag)
        fail($sformatf("trial %0d: TAG reads 0x%08h after its write was cut, expected 0x%08h or 0x%08h",
                       trial, data, old_tag, new_tag));
    endtask

    static task automatic test_reset_ahb();
      load_lanes();
      load_case(0, "seg1");
      check_lanes();

      for (int trial = 0; trial < 10; trial++) ahb_reset_trial(trial, trial % 2 == 0);
      note("10 transfers cut by rst_ahb_n, each followed by a write and a read in the first cycle");

      // a pass runs on through AHB resets
      sink.set_mode(READY_RANDOM, 50);
      sink.clear();
      load_code(0, 0);
      apply_regs(0);
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      start_capture(0, -1);
      for (int trial = 10; trial < 14; trial++) begin
        #60_000;
        ahb_reset_trial(trial, 0);
      end
      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(0, 1), 0.0, "no search after the capture");
      ahb_reset_trial(14, 0);
      finish_pass(0, 1, "seg1 through AHB resets", 0);

      // irq: low during rst_ahb_n, back after it while DONE stays set
      wait_irq(1, 8, "after DONE with IRQ_ENABLE[0]");
      #3.1;
      drive.rst_ahb_n = 0;
      #0.01;
      if (irq) fail("irq still high after rst_ahb_n fell");
      repeat (10) @(posedge clk_ahb);
      release_ahb_reset();
      wait_irq(1, 8, "after rst_ahb_n rose with DONE still set");
      reg_write(ADDR_STATUS, 32'h10);
      wait_irq(0, 6, "after DONE was cleared");
    endtask

    // register access, responses, errors and the interrupt
    static task automatic test_ahb_protocol();
      logic [11:0] rw_address [0:5];
      logic [31:0] rw_mask [0:5];
      logic [31:0] rw_reset [0:5];
      logic [11:0] unmapped [0:5];
      logic [31:0] patterns [0:3];
      logic [11:0] ro_address [0:12];
      logic [31:0] code_word_0;
      real search_start;
      real search_ns;
      real fractions [0:3];
      real offsets_ns [0:3];

      load_lanes();
      load_case(0, "seg1");
      if (slot_words[0] == 0) fail("seg1 must send at least one result word for this test");

      reg_expect(ADDR_ID, ID_VALUE);
      check_lanes();
      check_reset_values("after power-on reset");

      // read-back of every RW register
      rw_address = '{ADDR_IRQ_ENABLE, ADDR_NCO_WORD, ADDR_CAPTURE, ADDR_SEARCH, ADDR_DETECT, ADDR_TAG};
      rw_mask = '{32'h0000_000F, 32'hFFFF_FFFF, 32'h0000_1F07, 32'h01FF_7FFF, 32'h0FFF_0FFF, 32'h0000_003F};
      patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
      rw_reset = '{32'h0, 32'h0, 32'h0000_1400, 32'h0, 32'h0102_0100, 32'h0};
      rw_reset[3] = search_reset_value();
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 6; k++) begin
          reg_write(rw_address[k], patterns[p]);
          reg_expect(rw_address[k], patterns[p] & rw_mask[k], "read-back: ");
          reg_expect(rw_address[k], patterns[p] & rw_mask[k], "second read-back: ");
        end
      if (irq) fail("irq high with IRQ_ENABLE set but no flag set");

      // the read-back that tells release 2.1 from 2.0, whose ID is the same
      reg_write(ADDR_IRQ_ENABLE, 32'hF);
      reg_expect(ADDR_IRQ_ENABLE, 32'hF, "release 2.1 read-back: ");
      reg_expect(ADDR_ID, ID_VALUE, "release 2.1: ");
      for (int k = 0; k < 6; k++) reg_write(rw_address[k], rw_reset[k]);

      // RO registers ignore writes
      ro_address = '{ADDR_ID, ADDR_LANES, ADDR_FLOOR, ADDR_CELLS, ADDR_BLOCK_CYCLES, ADDR_PEAK, ADDR_PEAK + 12'h04,
                     ADDR_PEAK + 12'h08, ADDR_PEAK + 12'h0C, ADDR_PEAK + 12'h10, ADDR_PEAK + 12'h14,
                     ADDR_PEAK + 12'h18, ADDR_PEAK + 12'h1C};
      for (int k = 0; k < 13; k++) reg_write(ro_address[k], 32'hFFFF_FFFF);
      reg_write(ADDR_STATUS, 32'hFFFF_FFCF);
      check_reset_values("after writes to RO registers");

      // unmapped addresses read 0 and ignore writes
      unmapped = '{12'h034, 12'h038, 12'h03C, 12'h060, 12'h100, 12'h7FC};
      for (int k = 0; k < 6; k++) begin
        reg_write(unmapped[k], 32'hFFFF_FFFF);
        reg_expect(unmapped[k], 32'h0, "unmapped: ");
      end

      // address bits 1 and 0 are ignored
      for (int k = 1; k < 4; k++) reg_expect(ADDR_ID + 12'(k), ID_VALUE, "unaligned: ");
      reg_write(ADDR_NCO_WORD + 12'h3, 32'h0BAD_F00D);
      reg_expect(ADDR_NCO_WORD, 32'h0BAD_F00D, "unaligned write: ");
      note("register map checked");

      // non-word sizes get ERROR and have no effect
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        access_expect_error(1, ADDR_NCO_WORD, 3'(size), $sformatf("size %0d", size));
        access_expect_error(0, ADDR_ID, 3'(size), $sformatf("size %0d", size));
      end
      access_expect_error(1, ADDR_CTRL, 3'd0, "byte START,");
      reg_expect(ADDR_NCO_WORD, 32'h0BAD_F00D, "after non-word writes: ");
      status_read();
      if (status[6:0] != 0) fail($sformatf("STATUS 0x%08h after a byte write of START", status));
      if (status[IRQ_TEST]) fail($sformatf("STATUS 0x%08h, a byte write of CTRL bit 3 that got ERROR set IRQ_TEST", status));

      // IDLE and BUSY with hsel high, and a write to another slave
      op_clear();
      op_add(1, IDLE, 1, ADDR_NCO_WORD, 3'd2, 32'h1111_1111);
      op_add(1, BUSY_T, 1, ADDR_NCO_WORD, 3'd2, 32'h2222_2222);
      op_add(0, NONSEQ, 1, ADDR_NCO_WORD, 3'd2, 32'h3333_3333);
      other_wait_setting = 3;
      ahb_run();
      for (int k = 0; k < 2; k++)
        if (op_error[k] || op_waits[k] != 0) fail("IDLE or BUSY transfer without a zero-wait OKAY");
      reg_expect(ADDR_NCO_WORD, 32'h0BAD_F00D, "after IDLE, BUSY and another slave's write: ");

      // back-to-back transfers, with an ERROR in the middle
      op_clear();
      op_write_word(ADDR_NCO_WORD, 32'hCAFE_0001);
      op_read(ADDR_NCO_WORD);
      op_write_word(ADDR_TAG, 32'h15);
      op_add(1, SEQ, 0, ADDR_TAG, 3'd2, '0);
      op_read(ADDR_ID);
      op_add(1, NONSEQ, 1, ADDR_DETECT, 3'd0, 32'hFFFF_FFFF);
      op_read(ADDR_DETECT);
      op_add(1, IDLE, 0, ADDR_ID, 3'd2, '0);
      op_write_word(ADDR_CODE + 12'h4, 32'h8765_4321);
      op_read(ADDR_CODE + 12'h4);
      op_read(ADDR_LANES);
      ahb_run();
      if (op_rdata[1] !== 32'hCAFE_0001 || op_rdata[3] !== 32'h15 || op_rdata[4] !== ID_VALUE ||
          op_rdata[6] !== 32'h0102_0100 || op_rdata[9] !== 32'h8765_4321 || op_rdata[10] !== 32'(case_lanes))
        fail($sformatf("back-to-back reads gave %08h %08h %08h %08h %08h %08h",
                       op_rdata[1], op_rdata[3], op_rdata[4], op_rdata[6], op_rdata[9], op_rdata[10]));
      for (int k = 0; k < 11; k++)
        if (op_error[k] != (k == 5)) fail($sformatf("back-to-back transfer %0d response %0d", k, op_error[k]));
      note("responses checked");

      // code memory read-back while idle, words 320 and 511 included
      load_code(0, 1);
      reg_write(ADDR_CODE + 12'h500, 32'h0F0F_1234);
      reg_write(ADDR_CODE + 12'h7FC, 32'hF0F0_4321);
      reg_expect(ADDR_CODE + 12'h500, 32'h0F0F_1234, "code word 320: ");
      reg_expect(ADDR_CODE + 12'h7FC, 32'hF0F0_4321, "code word 511: ");
      code_word_0 = slot_code[0][0];

      // SEARCH without a capture, and the interrupt on ERROR
      apply_regs(0);
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      status_read();
      if (status[BUSY] || !status[ERROR] || cause_of(status) != CAUSE_CAPTURE)
        fail($sformatf("SEARCH without a capture: STATUS 0x%08h, expected ERROR cause 3", status));
      repeat (10) @(posedge clk_ahb);
      if (irq) fail("irq high with IRQ_ENABLE 0");
      reg_write(ADDR_IRQ_ENABLE, 32'h1);
      repeat (10) @(posedge clk_ahb);
      if (irq) fail("irq high on ERROR with only IRQ_ENABLE[0]");
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      wait_irq(1, 8, "after IRQ_ENABLE[1] with ERROR set");
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
      wait_irq(0, 6, "after IRQ_ENABLE was cleared");
      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      wait_irq(1, 8, "after IRQ_ENABLE[1] was set again");
      reg_write(ADDR_STATUS, 32'h20);
      wait_irq(0, 6, "after ERROR was cleared");
      status_read();
      if (status[6:0] != 0) fail($sformatf("STATUS 0x%08h after ERROR was cleared", status));

      // settings out of range
      start_out_of_range(ADDR_CAPTURE, setting(0, ADDR_CAPTURE, 32'h1400) & ~32'h1F00, "SEGMENTS 0");
      start_out_of_range(ADDR_CAPTURE, (setting(0, ADDR_CAPTURE, 32'h1400) & ~32'h1F00) | (32'd21 << 8), "SEGMENTS 21");
      start_out_of_range(ADDR_SEARCH, setting(0, ADDR_SEARCH, 32'h0140_0000) & ~32'h01FF_0000, "BLOCKS 0");
      start_out_of_range(ADDR_SEARCH, (setting(0, ADDR_SEARCH, 32'h0140_0000) & ~32'h7FFF) | 32'd20460, "FIRST_PHASE 20460");
      wait_irq(0, 6, "after the range errors were cleared");
      note("SEARCH without a capture and out-of-range settings refused");

      // ABORT while the front end waits for the mark
      sink.set_mode(READY_RANDOM, 50);
      sink.clear();
      apply_regs(0);
      reg_write(ADDR_CTRL, CTRL_START);
      #2000;
      reg_write(ADDR_CTRL, CTRL_ABORT);
      wait_status(32'h1, 32'h0, 50.0, 0.0, "pass still busy after ABORT");
      if (status[CAPTURE_VALID] || status[DONE])
        fail($sformatf("ABORT before the mark: STATUS 0x%08h, expected CAPTURE_VALID 0", status));
      expect_error_cause(CAUSE_ABORT, "ABORT before the mark");

      // ABORT during a capture started by START with ABORT
      start_capture(0, -1, CTRL_START | CTRL_ABORT);
      #100_000;
      status_read();
      if (!status[CAPTURING] || status[ERROR])
        fail($sformatf("START with ABORT while idle: STATUS 0x%08h, expected a capture", status));
      reg_write(ADDR_CTRL, CTRL_ABORT);
      wait_status(32'h1, 32'h0, 50.0, 0.0, "pass still busy after ABORT");
      if (status[CAPTURE_VALID] || status[DONE])
        fail($sformatf("ABORT during a capture: STATUS 0x%08h, expected CAPTURE_VALID 0", status));
      expect_error_cause(CAUSE_ABORT, "ABORT during a capture");
      source.stop();

      reg_write(ADDR_CTRL, CTRL_ABORT);
      status_read();
      if (status[6:0] != 0) fail($sformatf("ABORT while idle: STATUS 0x%08h", status));
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      expect_error_cause(CAUSE_CAPTURE, "SEARCH after an aborted capture");
      if (sink.count != 0) fail("a result word came out of an aborted capture");

      // The next START follows the aborted capture at once, and waits on the
      // bus behind another slave's wait states. Executed more than once, it
      // would end in ERROR cause 2.
      reg_write(ADDR_IRQ_ENABLE, 32'h3);
      op_clear();
      op_add(0, NONSEQ, 0, 12'h0, 3'd2, '0);
      op_write_word(ADDR_CTRL, CTRL_START);
      other_wait_setting = 6;
      ahb_run();
      if (op_error[1]) fail("START behind another slave's wait states got ERROR");
      status_read();
      if (!status[BUSY] || status[ERROR])
        fail($sformatf("START behind another slave's wait states: STATUS 0x%08h", status));
      play_after_start(0, -1);

      // requests that meet a busy pass
      #100_000;
      reg_write(ADDR_CTRL, CTRL_START);
      expect_error_cause(CAUSE_BUSY, "START during a capture");
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      status_read();
      if (!status[BUSY] || !status[CAPTURING] || cause_of(status) != CAUSE_BUSY || !status[ERROR])
        fail($sformatf("SEARCH during a capture: STATUS 0x%08h", status));
      wait_irq(1, 8, "after ERROR during the pass");
      reg_write(ADDR_STATUS, 32'h20);
      wait_irq(0, 6, "after ERROR was cleared during the pass");
      access_expect_error(0, ADDR_CODE, 3'd2, "code memory while busy:");
      access_expect_error(1, ADDR_CODE, 3'd2, "code memory while busy:");
      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(0, 1), 0.0, "no search after the capture");
      access_expect_error(0, ADDR_CODE + 12'h10, 3'd2, "code memory while searching:");
      finish_pass(0, 1, "seg1 after an aborted capture and busy requests", 0);
      wait_irq(1, 8, "after DONE with IRQ_ENABLE[0]");
      reg_write(ADDR_STATUS, 32'h20);
      status_read();
      if (!status[DONE]) fail("writing 1 to ERROR cleared DONE");
      reg_write(ADDR_STATUS, 32'h10);
      wait_irq(0, 6, "after DONE was cleared");
      reg_expect(ADDR_CODE, code_word_0, "code word written while busy: ");

      // SEARCH checks against the stored capture of 1 segment
      reg_write(ADDR_CAPTURE, (setting(0, ADDR_CAPTURE, 32'h1400) & ~32'h1F00) | (32'd2 << 8));
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      expect_error_cause(CAUSE_CAPTURE, "SEARCH of 2 segments over a capture of 1");
      apply_regs(0);
      reg_write(ADDR_SEARCH, setting(0, ADDR_SEARCH, 32'h0140_0000) & ~32'h01FF_0000);
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      expect_error_cause(CAUSE_RANGE, "SEARCH with BLOCKS 0");
      apply_regs(0);

      // ABORT and SEARCH while the result port is stalled. The time from
      // SEARCH to SENDING places the aborts below.
      sink.set_mode(READY_NEVER);
      sink.clear();
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      search_start = $realtime;
      wait_status(32'h1 << SENDING, 32'h1 << SENDING, slot_pass_us(0, 0), 0.0, "no result word offered");
      search_ns = $realtime - search_start;
      reg_write(ADDR_CTRL, CTRL_ABORT);
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      status_read();
      if (!status[SENDING] || !status[BUSY] || status[DONE] || cause_of(status) != CAUSE_BUSY)
        fail($sformatf("ABORT and SEARCH while sending: STATUS 0x%08h, expected SENDING and cause 2", status));
      reg_write(ADDR_STATUS, 32'h20);
      #2000;
      sink.set_mode(READY_RANDOM, 50);
      finish_pass(0, 0, "SEARCH with ABORT while sending");

      // ABORT written with SEARCH is ignored while idle and wins while busy.
      // The aborts fall in the bins and in the last unload, and a full SEARCH
      // must match after each. The last two are 50 ns apart, so at least one
      // of them stops the unload in the middle of a lane's ten updates.
      fractions = '{0.3, 0.7, 0.9, 0.9};
      offsets_ns = '{0.0, 0.0, 0.0, 50.0};
      for (int k = 0; k < 4; k++) begin
        string when;
        when = $sformatf("ABORT at %0.1f of a search plus %0.0f ns", fractions[k], offsets_ns[k]);
        sink.clear();
        reg_write(ADDR_CTRL, CTRL_SEARCH | CTRL_ABORT);
        status_read();
        if (!status[BUSY] || status[ERROR])
          fail($sformatf("SEARCH with ABORT while idle: STATUS 0x%08h, expected the search running", status));
        #(fractions[k] * search_ns + offsets_ns[k]);
        reg_write(ADDR_CTRL, CTRL_SEARCH | CTRL_ABORT);
        wait_status(32'h1, 32'h0, 50.0, 0.0, "pass still busy after ABORT");
        if (!status[CAPTURE_VALID] || status[DONE])
          fail($sformatf("%s: STATUS 0x%08h, expected CAPTURE_VALID kept", when, status));
        expect_error_cause(CAUSE_ABORT, when);
        #2000;
        if (sink.count != 0) fail("a result word came out of an aborted search");
        reg_write(ADDR_CTRL, CTRL_SEARCH);
        finish_pass(0, 0, {"SEARCH after an ", when});
      end

      // STATUS.BLOCK at the start of a search
      search_start_reads();

      // START clears CAPTURE_VALID even when the capture is aborted at once
      reg_write(ADDR_CTRL, CTRL_START);
      reg_write(ADDR_CTRL, CTRL_ABORT);
      wait_status(32'h1, 32'h0, 50.0, 0.0, "pass still busy after ABORT");
      expect_error_cause(CAUSE_ABORT, "ABORT right after START");
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      expect_error_cause(CAUSE_CAPTURE, "SEARCH after a completed capture and an aborted START");
      note("ABORT checked");
    endtask

    static task automatic start_out_of_range(input logic [11:0] address, input logic [31:0] value, input string what);
      apply_regs(0);
      reg_write(address, value);
      reg_write(ADDR_CTRL, CTRL_START);
      status_read();
      if (status[BUSY] || status[CAPTURING])
        fail($sformatf("START with %s: STATUS 0x%08h, the pass must not start", what, status));
      expect_error_cause(CAUSE_RANGE, {"START with ", what});
    endtask

    // A SEARCH of two blocks over the stored capture, completed with its
    // words taken or aborted once STATUS shows block 1
    static task automatic two_block_search(input bit aborted, input string what);
      logic [31:0] search_setting;
      int block;

      search_setting = setting(0, ADDR_SEARCH, 32'h0140_0000);
      reg_write(ADDR_SEARCH, (search_setting & ~32'h01FF_0000) | (32'd2 << 16));
      sink.clear();
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      block = 0;
      forever begin
        status_read();
        if (!status[SEARCHING]) break;
        if (block_of(status) < block || block_of(status) > 1)
          fail($sformatf("%s: STATUS.BLOCK went from %0d to %0d", what, block, block_of(status)));
        block = block_of(status);
        if (aborted && block == 1) begin
          reg_write(ADDR_CTRL, CTRL_ABORT);
          break;
        end
      end
      if (block != 1) fail($sformatf("%s: STATUS 0x%08h, BLOCK never read 1 in the search", what, status));

      wait_status(32'h1, 32'h0, slot_pass_us(0, 0), 0.0, {what, ": pass did not end"});
      if (aborted) begin
        if (!status[CAPTURE_VALID] || status[DONE])
          fail($sformatf("%s: STATUS 0x%08h, expected CAPTURE_VALID kept and DONE clear", what, status));
        expect_error_cause(CAUSE_ABORT, what);
      end else if (!status[DONE] || status[ERROR] || !status[CAPTURE_VALID]) begin
        fail($sformatf("%s: STATUS 0x%08h at the end of the pass", what, status));
      end
      reg_write(ADDR_SEARCH, search_setting);
      reg_write(ADDR_STATUS, 32'h90);
    endtask

    // Each START trial reads STATUS once, one clk_core cycle later than the
    // trial before, after a pass that ended in block 1. Reads go out on
    // clk_ahb edges, two clk_core cycles apart, so the trials alternate the
    // capture's clk_ahb phase between 15 ns and 5 ns to move its completion
    // by one clk_core cycle against the bus. The first read uses the timing
    // of captured_same_cycle's trial 1, which lands in the completion cycle.
    static task automatic search_start_reads();
      longint first_sample_cycle;
      longint read_cycle;
      int offset;
      bit aborted;
      string prior;

      for (int trial = 0; trial < SEARCH_START_READS; trial++) begin
        offset = trial - 1;
        aborted = (trial % 2 == 0);
        prior = aborted ? "a SEARCH of 2 blocks aborted in block 1" : "a SEARCH of 2 blocks";
        two_block_search(aborted, $sformatf("%s before the read at offset %0d", prior, offset));

        // one read, placed by clk_ahb count from the first sample
        sink.clear();
        phase_locked_capture(0, (trial % 2 == 0) ? landing_phase[1] : landing_phase[0]);
        first_sample_cycle = core_cycle;
        repeat (landing_cycles[1] + trial / 2) @(posedge clk_ahb);
        #1;
        read_cycle = core_cycle;
        op_clear();
        op_read(ADDR_STATUS);
        ahb_run(1);
        if (op_error[0]) fail($sformatf("STATUS read at offset %0d got ERROR", offset));
        status = op_rdata[0];
        note($sformatf("read at offset %0d (%0d clk_core cycles after the first sample) after %s: STATUS 0x%08h",
                       offset, read_cycle - first_sample_cycle, prior, status));

        // placement
        if (offset < 0 && (status[SEARCHING] || !status[CAPTURING]))
          fail($sformatf("read at offset %0d: STATUS 0x%08h, expected CAPTURING, so the reads no longer start at the completion",
                         offset, status));
        if (offset >= 0 && !status[SEARCHING])
          fail($sformatf("read at offset %0d: STATUS 0x%08h, expected SEARCHING, so the reads no longer start at the completion",
                         offset, status));

        // BLOCK 0 until block 1 begins
        if (status[SEARCHING] && block_of(status) != 0)
          fail($sformatf("read at clk_core offset %0d from SEARCHING set, after %s: STATUS 0x%08h, BLOCK %0d while block 0 runs",
                         offset, prior, status, block_of(status)));

        // the rest of the search, one block
        forever begin
          status_read();
          if (!status[SEARCHING]) break;
          if (block_of(status) != 0)
            fail($sformatf("search of 1 block after the read at offset %0d: STATUS 0x%08h, BLOCK %0d",
                           offset, status, block_of(status)));
        end
        finish_pass(0, 1, $sformatf("seg1 with the read at offset %0d", offset));
      end
      note($sformatf("STATUS.BLOCK read 0 at clk_core offsets 0 to %0d from SEARCHING set, and CAPTURING at offset -1",
                     SEARCH_START_READS - 2));
    endtask

    // flag checkpoints
    static task automatic load_flag_case(input string name);
      string path;
      path = {"tests/cases/captured/", name, ".hex"};
      need_file(path);
      read_lines(path);
      flag_count = 0;
      while (flag_count < 32 && file_lines[flag_count] !== NO_LINE) begin
        flag_expect[flag_count] = file_lines[flag_count];
        flag_count++;
      end
      if (flag_count == 0) fail({path, " has no checkpoints"});
      flag_case = name;
      flag_index = 0;
    endtask

    // A line holds the flags at their STATUS bits, IRQ_ENABLE[2:0] in bits
    // 10:8, irq in bit 12 and IRQ_ENABLE[3] in bit 13.
    static function automatic logic [31:0] line_enable(input logic [31:0] line);
      return {28'd0, line[13], line[10:8]};
    endfunction

    // Let irq settle through its synchroniser, then compare irq, STATUS and
    // IRQ_ENABLE with the next line. STATUS stays in status for the caller.
    static task automatic flag_checkpoint(input string what);
      logic [31:0] expected;
      logic [31:0] enable;
      bit irq_before;

      if (flag_index >= flag_count)
        fail($sformatf("%s: checkpoint %0d, but %s.hex has %0d", what, flag_index, flag_case, flag_count));
      expected = flag_expect[flag_index];
      repeat (8) @(posedge clk_ahb);
      irq_before = irq;
      status_read();
      reg_read(ADDR_IRQ_ENABLE, enable);
      if ((status & FLAG_BITS) != (expected & FLAG_BITS) || enable != line_enable(expected)
          || irq_before != expected[12] || irq != expected[12])
        fail($sformatf("%s: STATUS 0x%08h, IRQ_ENABLE 0x%0h, irq %0d then %0d; the model has flags 0x%03h, IRQ_ENABLE 0x%0h, irq %0d",
                       what, status, enable, irq_before, irq, expected & FLAG_BITS, line_enable(expected), expected[12]));
      flag_index++;
    endtask

    // The case holds both outcomes of a race, the completed one first.
    static task automatic flag_checkpoint_outcome(input string what, input bit lost);
      flag_index += lost;
      flag_checkpoint(what);
      flag_index += !lost;
    endtask

    static task automatic flag_case_done();
      if (flag_index != flag_count)
        fail($sformatf("%0d of the %0d checkpoints of %s.hex were reached", flag_index, flag_count, flag_case));
      note($sformatf("%0d checkpoints match %s.hex", flag_count, flag_case));
    endtask

    static task automatic wait_search(input int slot, input string what);
      wait_status(32'h1 << SEARCHING, 32'h1 << SEARCHING, slot_pass_us(slot, 1), 0.0, {what, ": no search after the capture"});
    endtask

    static task automatic expect_state(input logic [31:0] mask, input logic [31:0] value, input string what);
      if ((status & mask) != value)
        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h under mask 0x%08h", what, status, value, mask));
    endtask

    // A capture completion raises CAPTURED and irq while the search goes on,
    // in two passes in a row.
    static task automatic test_captured_irq();
      load_lanes();
      load_case(0, "seg1");
      check_lanes();
      load_flag_case("irq_two_passes");
      sink.set_mode(READY_ALWAYS);
      load_code(0, 0);
      apply_regs(0);

      reg_write(ADDR_IRQ_ENABLE, 32'h2);
      flag_checkpoint("before the first START");

      sink.clear();
      start_capture(0, -1);
      wait_search(0, "first pass");
      flag_checkpoint("first search running");
      expect_state(32'h47, 32'h45, "first search running");
      finish_pass(0, 1, "first pass", 0);
      flag_checkpoint("first pass done");

      reg_write(ADDR_IRQ_ENABLE, 32'h6);
      flag_checkpoint("IRQ_ENABLE[2] set after CAPTURED");
      reg_write(ADDR_STATUS, 32'h30);
      flag_checkpoint("STATUS bits 4 and 5 written");
      reg_write(ADDR_STATUS, 32'h80);
      flag_checkpoint("STATUS bit 7 written");

      sink.clear();
      start_capture(0, -1);
      wait_search(0, "second pass");
      flag_checkpoint("second search running");
      expect_state(32'h47, 32'h45, "second search running");
      finish_pass(0, 1, "second pass", 0);
      flag_checkpoint("second pass done");
      reg_write(ADDR_STATUS, 32'h90);
      flag_checkpoint("DONE and CAPTURED written");
      flag_case_done();

      irq_test_checks();
      irq_test_close_sets();
    endtask

    // CTRL bit 3 alone must set IRQ_TEST and leave BUSY, DONE, ERROR,
    // CAPTURE_VALID, CAPTURED and the cause as they were.
    static task automatic set_irq_test(input string what);
      logic [31:0] previous;
      status_read();
      previous = status;
      reg_write(ADDR_CTRL, CTRL_IRQ_TEST);
      status_read();
      if (!status[IRQ_TEST] || (status & 32'h7F1) != (previous & 32'h7F1))
        fail($sformatf("CTRL bit 3 %s: STATUS 0x%08h after 0x%08h, expected IRQ_TEST set and no other change",
                       what, status, previous));
    endtask

    // End of a SEARCH cut by ABORT, with IRQ_TEST set
    static task automatic abort_with_irq_test(input string what);
      wait_status(32'h1, 32'h0, 50.0, 0.0, {what, ": SEARCH still busy"});
      if (!status[ERROR] || cause_of(status) != CAUSE_ABORT || !status[CAPTURE_VALID] || status[DONE] || !status[IRQ_TEST])
        fail($sformatf("%s: STATUS 0x%08h, expected cause 5, CAPTURE_VALID and IRQ_TEST", what, status));
      #2000;
      if (sink.count != 0) fail({what, ": a result word came out of the aborted SEARCH"});
      flag_checkpoint(what);
    endtask

    // After finish_pass: the cause of the last error is kept, and BLOCK_CYCLES
    // is that of the same case without IRQ_TEST.
    static task automatic expect_pass_unchanged(input logic [31:0] reference, input int cause, input string what);
      if (cause_of(status) != cause)
        fail($sformatf("%s: STATUS 0x%08h at the end of the pass, ERROR_CAUSE changed from %0d", what, status, cause));
      reg_expect(ADDR_BLOCK_CYCLES, reference, {what, ", against the same pass without IRQ_TEST: "});
    endtask

    // Write CTRL bit 3 while the words of a pass wait at the result port, and
    // let the sink take them a set number of clk_core cycles later, so that
    // DONE sets distance cycles after IRQ_TEST (before it if negative).
    static task automatic irq_test_near_done(input int distance);
      op_clear();
      op_write_word(ADDR_CTRL, CTRL_IRQ_TEST);
      ahb_align();
      fork
        begin
          repeat (IRQ_TEST_WRITE_WAIT) @(posedge clk_ahb);
          #1;
          ahb_run(1);
        end
        begin
          repeat (DONE_RELEASE + distance) @(posedge clk_core);
          sink.set_mode(READY_ALWAYS);
        end
      join
      if (op_error[0]) fail("CTRL bit 3 written near DONE got ERROR");
    endtask

    // IRQ_TEST of release 2.1 while idle and in SEARCH passes, also with
    // SEARCH and ABORT in the same write. A pass with it set must give the
    // results and BLOCK_CYCLES of the same case without it.
    static task automatic irq_test_checks();
      logic [31:0] reference;

      load_flag_case("irq_test");
      reg_read(ADDR_BLOCK_CYCLES, reference);

      // set with IRQ_ENABLE[3] clear, then enabled
      reg_write(ADDR_IRQ_ENABLE, 32'h7);
      set_irq_test("while idle");
      flag_checkpoint("IRQ_TEST set, IRQ_ENABLE[3] clear");
      reg_write(ADDR_IRQ_ENABLE, 32'hF);
      flag_checkpoint("IRQ_ENABLE[3] set after IRQ_TEST");

      // W1C of bit 11 alone
      reg_write(ADDR_STATUS, 32'h0);
      flag_checkpoint("STATUS written with 0");
      reg_write(ADDR_STATUS, 32'hB0);
      flag_checkpoint("STATUS bits 4, 5 and 7 written");
      reg_write(ADDR_STATUS, 32'h800);
      flag_checkpoint("STATUS bit 11 written");

      // path test as software runs it
      reg_write(ADDR_IRQ_ENABLE, 32'h8);
      reg_write(ADDR_CTRL, CTRL_IRQ_TEST);
      wait_irq(1, 8, "after CTRL bit 3 with IRQ_ENABLE[3] set");
      reg_write(ADDR_STATUS, 32'h800);
      wait_irq(0, 6, "after STATUS bit 11 was written");
      reg_write(ADDR_IRQ_ENABLE, 32'h7);
      flag_checkpoint("interrupt path test");

      // SEARCH with CTRL bit 3 while idle
      reg_write(ADDR_IRQ_ENABLE, 32'h8);
      sink.clear();
      reg_write(ADDR_CTRL, CTRL_SEARCH | CTRL_IRQ_TEST);
      status_read();
      if (!status[BUSY] || status[ERROR] || !status[IRQ_TEST])
        fail($sformatf("SEARCH with CTRL bit 3 while idle: STATUS 0x%08h, expected a search and IRQ_TEST", status));
      finish_pass(0, 0, "SEARCH with IRQ_TEST", 0);
      expect_pass_unchanged(reference, 0, "SEARCH with IRQ_TEST");
      flag_checkpoint("SEARCH with IRQ_TEST done");

      // SEARCH and ABORT alone keep it, ABORT with bit 3 sets it
      reg_write(ADDR_STATUS, 32'h10);
      sink.clear();
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      status_read();
      if (!status[BUSY] || status[ERROR] || !status[IRQ_TEST])
        fail($sformatf("SEARCH with IRQ_TEST set: STATUS 0x%08h, expected a search and IRQ_TEST kept", status));
      reg_write(ADDR_CTRL, CTRL_ABORT);
      abort_with_irq_test("ABORT during a SEARCH with IRQ_TEST set");
      reg_write(ADDR_STATUS, 32'h820);
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      reg_write(ADDR_CTRL, CTRL_ABORT | CTRL_IRQ_TEST);
      abort_with_irq_test("ABORT with IRQ_TEST during a SEARCH");

      // ABORT alone while idle, then SEARCH, ABORT and bit 3 together
      reg_write(ADDR_STATUS, 32'h20);
      reg_write(ADDR_CTRL, CTRL_ABORT);
      flag_checkpoint("ABORT while idle with IRQ_TEST set");
      expect_state(32'h7F1, (32'h1 << CAPTURE_VALID) | (CAUSE_ABORT << 8), "ABORT while idle with IRQ_TEST set");
      sink.clear();
      reg_write(ADDR_CTRL, CTRL_SEARCH | CTRL_ABORT | CTRL_IRQ_TEST);
      status_read();
      if (!status[BUSY] || status[ERROR])
        fail($sformatf("SEARCH with ABORT and CTRL bit 3 while idle: STATUS 0x%08h, expected the search running", status));
      finish_pass(0, 0, "SEARCH with ABORT and IRQ_TEST while idle", 0);
      expect_pass_unchanged(reference, CAUSE_ABORT, "SEARCH with ABORT and IRQ_TEST while idle");
      flag_checkpoint("SEARCH with ABORT and IRQ_TEST done");

      // a refused SEARCH still sets it
      reg_write(ADDR_STATUS, FLAG_BITS);
      reg_write(ADDR_SEARCH, setting(0, ADDR_SEARCH, 32'h0140_0000) & ~32'h01FF_0000);
      reg_write(ADDR_CTRL, CTRL_SEARCH | CTRL_IRQ_TEST);
      status_read();
      if (status[BUSY] || !status[ERROR] || cause_of(status) != CAUSE_RANGE || !status[IRQ_TEST])
        fail($sformatf("SEARCH with CTRL bit 3 and BLOCKS 0: STATUS 0x%08h, expected cause 1 and IRQ_TEST", status));
      apply_regs(0);
      flag_checkpoint("SEARCH with IRQ_TEST refused for BLOCKS 0");
      reg_write(ADDR_STATUS, FLAG_BITS);
      flag_checkpoint("all four flags written after the refused SEARCH");
      flag_case_done();
    endtask

    // One START pass with IRQ_TEST set before START, during the capture, in
    // the cycle in which the capture completes, during the search and in the
    // cycle in which DONE sets. Then irq for every IRQ_ENABLE with three
    // flags set, DONE a few cycles from IRQ_TEST, and rst_core_n with
    // IRQ_TEST set. The run ends there, since the code memory is undefined
    // after the reset.
    static task automatic irq_test_close_sets();
      logic [31:0] reference;
      longint first_sample;
      int distances [0:3];

      load_flag_case("irq_test_close");
      reg_read(ADDR_BLOCK_CYCLES, reference);

      // START with IRQ_TEST set, and CTRL bit 3 during the capture
      reg_write(ADDR_IRQ_ENABLE, 32'h8);
      set_irq_test("before START");
      sink.set_mode(READY_NEVER);
      sink.clear();
      phase_locked_capture(0, landing_phase[1]);
      first_sample = ahb_edges;
      #200_000;
      flag_checkpoint("capture running after START with IRQ_TEST set");
      expect_state(32'h47, 32'h03, "capture running after START with IRQ_TEST set");
      reg_write(ADDR_STATUS, 32'h800);
      set_irq_test("during the capture");
      flag_checkpoint("IRQ_TEST cleared and set again during the capture");
      reg_write(ADDR_STATUS, 32'h800);
      reg_write(ADDR_IRQ_ENABLE, 32'hC);
      flag_checkpoint("IRQ_TEST cleared before the capture's end");

      // CTRL bit 3 with the timing of captured_same_cycle's trial 1, whose
      // STATUS write lands in the completion cycle
      wait (ahb_edges == first_sample + landing_cycles[1]);
      #1;
      op_clear();
      op_write_word(ADDR_CTRL, CTRL_IRQ_TEST);
      ahb_run(1);
      if (op_error[0]) fail("CTRL bit 3 at the end of the capture got ERROR");
      flag_checkpoint("IRQ_TEST set in the capture's completion cycle");

      // in the search, alone and with START
      reg_write(ADDR_STATUS, 32'h800);
      set_irq_test("during the search");
      reg_write(ADDR_CTRL, CTRL_START | CTRL_IRQ_TEST);
      status_read();
      if (!status[SEARCHING] || !status[ERROR] || cause_of(status) != CAUSE_BUSY || !status[IRQ_TEST])
        fail($sformatf("START with CTRL bit 3 during the search: STATUS 0x%08h, expected the search on, cause 2 and IRQ_TEST",
                       status));
      flag_checkpoint("START with IRQ_TEST refused during the search");

      // in the cycle in which DONE sets
      reg_write(ADDR_STATUS, 32'h820);
      reg_write(ADDR_IRQ_ENABLE, 32'h9);
      flag_checkpoint("IRQ_TEST and ERROR cleared before the DONE trial");
      wait_status(32'h1 << SENDING, 32'h1 << SENDING, slot_pass_us(0, 0), 0.0, "no result word offered");
      irq_test_near_done(0);
      finish_pass(0, 1, "seg1 with IRQ_TEST set through the pass", 0);
      expect_pass_unchanged(reference, CAUSE_BUSY, "seg1 with IRQ_TEST set through the pass");
      flag_checkpoint("IRQ_TEST set in DONE's cycle");

      for (int enable = 0; enable < 16; enable++) begin
        reg_write(ADDR_IRQ_ENABLE, 32'(enable));
        flag_checkpoint($sformatf("IRQ_ENABLE 0x%0h with DONE, CAPTURED and IRQ_TEST set", enable));
      end

      // SEARCH passes with DONE a few cycles from IRQ_TEST
      distances = '{-2, -1, 1, 2};
      reg_write(ADDR_IRQ_ENABLE, 32'h9);
      for (int k = 0; k < 4; k++) begin
        string what;
        string side;
        side = "after";
        if (distances[k] < 0) side = "before";
        if (distances[k] * distances[k] == 1) what = $sformatf("DONE 1 cycle %s IRQ_TEST", side);
        else what = $sformatf("DONE %0d cycles %s IRQ_TEST", distances[k] < 0 ? -distances[k] : distances[k], side);
        reg_write(ADDR_STATUS, FLAG_BITS);
        sink.set_mode(READY_NEVER);
        sink.clear();
        reg_write(ADDR_CTRL, CTRL_SEARCH);
        wait_status(32'h1 << SENDING, 32'h1 << SENDING, slot_pass_us(0, 0), 0.0, {what, ": no result word offered"});
        irq_test_near_done(distances[k]);
        finish_pass(0, 0, what, 0);
        expect_pass_unchanged(reference, CAUSE_BUSY, what);
        flag_checkpoint(what);
      end

      reg_write(ADDR_IRQ_ENABLE, 32'h8);
      flag_checkpoint("IRQ_TEST set before rst_core_n");
      core_reset("rst_core_n with IRQ_TEST set");
      flag_checkpoint("after rst_core_n with IRQ_TEST set");
      flag_case_done();
    endtask

    // A capture cut by ABORT or rst_sample_n ends the pass with its cause and
    // without CAPTURE_VALID, and changes no other STATUS bit but ERROR.
    static task automatic cut_capture(input bit sample_reset, input string what);
      logic [31:0] cause;
      cause = sample_reset ? CAUSE_SAMPLE : CAUSE_ABORT;
      start_capture(0, -1);
      #200_000;
      flag_checkpoint({what, ", capture running"});
      expect_state(32'h47, 32'h03, {what, ", capture running"});

      if (sample_reset) sample_reset_pulse();
      else reg_write(ADDR_CTRL, CTRL_ABORT);
      wait_status(32'h1, 32'h0, 50.0, 0.0, {what, ": pass still busy"});
      source.stop();
      flag_checkpoint(what);
      expect_state(32'h77F, (cause << 8) | (32'h1 << ERROR), what);

      reg_write(ADDR_STATUS, 32'h20);
      flag_checkpoint({"ERROR written after ", what});
    endtask

    // Captures cut by ABORT and rst_sample_n with CAPTURED clear and set,
    // SEARCH alone, a START over a set flag, and rst_core_n
    static task automatic test_captured_abort_reset();
      load_lanes();
      load_case(0, "seg1");
      check_lanes();
      load_flag_case("abort_and_resets");
      sink.set_mode(READY_ALWAYS);
      load_code(0, 0);
      apply_regs(0);
      reg_write(ADDR_IRQ_ENABLE, 32'h4);

      // cuts with CAPTURED clear
      sink.clear();
      cut_capture(0, "ABORT during the capture");
      cut_capture(1, "rst_sample_n during the capture");
      if (sink.count != 0) fail("a result word came out of a cut capture");

      // SEARCH over the stored capture, with CAPTURED cleared before it
      sink.clear();
      start_capture(0, -1);
      finish_pass(0, 1, "START pass", 0);
      flag_checkpoint("START pass done");
      reg_write(ADDR_STATUS, 32'h90);
      flag_checkpoint("DONE and CAPTURED written");
      sink.clear();
      reg_write(ADDR_CTRL, CTRL_SEARCH);
      flag_checkpoint("SEARCH running");
      expect_state(32'h47, 32'h45, "SEARCH running");
      finish_pass(0, 0, "SEARCH pass", 0);
      flag_checkpoint("SEARCH pass done");
      reg_write(ADDR_STATUS, 32'h10);

      // START leaves CAPTURED set and clears CAPTURE_VALID, and cuts keep it
      sink.clear();
      start_capture(0, -1);
      finish_pass(0, 1, "second START pass", 0);
      flag_checkpoint("second START pass done");
      reg_write(ADDR_STATUS, 32'h10);
      flag_checkpoint("DONE written");
      sink.clear();
      cut_capture(0, "ABORT during a capture, CAPTURED set");
      cut_capture(1, "rst_sample_n during a capture, CAPTURED set");
      if (sink.count != 0) fail("a result word came out of a cut capture");

      start_capture(0, -1);
      #100_000;
      core_reset("rst_core_n with CAPTURED set");
      flag_checkpoint("after rst_core_n");
      flag_case_done();
    endtask

    // Start a capture whose first sample goes out at a set phase of clk_ahb,
    // so that trials with the same phase repeat each other's timing to within
    // one sample clock step (1.09 ns) and land their writes in the same
    // clk_core cycle of the capture's end.
    static task automatic phase_locked_capture(input int slot, input real phase_ns);
      real next_phase;
      source.load({"tests/cases/", slot_name[slot], "/samples.hex"});
      reg_write(ADDR_CTRL, CTRL_START);
      repeat (16) @(posedge clk_sample);
      forever begin
        @(negedge clk_sample);
        next_phase = $realtime + SAMPLE_PERIOD - AHB_FIRST_EDGE;
        next_phase = next_phase - AHB_PERIOD * $floor(next_phase / AHB_PERIOD);
        if (next_phase >= phase_ns && next_phase < phase_ns + PHASE_STEP) break;
      end
      #1;
      source.play(slot_sample_count(slot), -1);
    endtask

    // A STATUS write or an ABORT placed by clk_ahb cycles from the first
    // sample of a phase-locked capture
    static task automatic landing_trial(input int trial, input int shift);
      string what;
      string write_name;
      logic [11:0] address;
      logic [31:0] data;

      what = landing_name[trial];
      write_name = landing_abort[trial] ? "ABORT" : "STATUS bit 7";
      address = landing_abort[trial] ? ADDR_CTRL : ADDR_STATUS;
      data = landing_abort[trial] ? CTRL_ABORT : 32'h80;
      note($sformatf("landing trial %0d, %s: %s at cycle offset %0d", trial, what, write_name, landing_offset[trial]));
      if (shift != 0) note($sformatf("landing trial %0d: clk_ahb count shifted by %0d", trial, shift));
      sink.clear();
      phase_locked_capture(0, landing_phase[trial]);
      repeat (landing_cycles[trial] + shift) @(posedge clk_ahb);
      #1;
      op_clear();
      op_write_word(address, data);
      ahb_run(1);
      if (op_error[0]) fail({what, ": write got ERROR"});

      if (landing_abort[trial]) begin
        wait_status(32'h1, 32'h0, 50.0, 0.0, {what, ": pass still busy after ABORT"});
        flag_checkpoint(what);
        if (cause_of(status) != CAUSE_ABORT || status[CAPTURE_VALID] != (landing_offset[trial] > 0))
          fail($sformatf("%s: STATUS 0x%08h, expected cause 5 and CAPTURE_VALID %0d", what, status, landing_offset[trial] > 0));
        #2000;
        if (sink.count != 0) fail({what, ": a result word came out of an aborted pass"});
      end else begin
        finish_pass(0, 1, what, 0);
        flag_checkpoint(what);
      end
      reg_write(ADDR_STATUS, landing_clear[trial]);
      flag_checkpoint({"flags written after ", what});
    endtask

    // STATUS bit 7 written, and ABORT, around the capture's completion cycle.
    // +landing_shift moves the write of trial +landing_shift_trial by that
    // many clk_ahb cycles, for the landing check's planted case.
    static task automatic test_captured_same_cycle();
      int shift_trial = 0;
      int shift = 0;
      void'($value$plusargs("landing_shift_trial=%d", shift_trial));
      void'($value$plusargs("landing_shift=%d", shift));
      load_lanes();
      load_case(0, "seg1");
      check_lanes();
      load_flag_case("same_cycle");
      sink.set_mode(READY_ALWAYS);
      load_code(0, 0);
      apply_regs(0);
      reg_write(ADDR_IRQ_ENABLE, 32'h4);
      for (int trial = 0; trial < LANDINGS; trial++) landing_trial(trial, trial == shift_trial ? shift : 0);
      flag_case_done();
    endtask

    // rst_sample_n swept over the end of a capture. Every pass must either
    // complete, with CAPTURE_VALID, CAPTURED and the search's results, or end
    // with cause 4 and neither flag, and the sweep must meet both.
    static task automatic test_captured_sample_race();
      int completed = 0;
      int lost = 0;
      string what;
      string outcomes = "";

      load_lanes();
      load_case(0, "seg1");
      check_lanes();
      load_flag_case("sample_race");
      sink.set_mode(READY_ALWAYS);
      load_code(0, 0);
      apply_regs(0);
      reg_write(ADDR_IRQ_ENABLE, 32'h4);
      flag_checkpoint("before the sweep");

      for (int point = 0; point < RACE_POINTS; point++) begin
        bit cut;
        what = $sformatf("rst_sample_n %0.1f ns after sample edge %0d", race_delay[point], race_edge[point]);
        sink.clear();
        reg_write(ADDR_STATUS, 32'hB0);
        start_capture(0, -1);
        source.wait_sample(slot_last_sample(0));
        repeat (race_edge[point]) @(posedge clk_sample);
        #(race_delay[point]);
        drive.rst_sample_n = 0;
        repeat (4) @(posedge clk_sample);
        #11.3;
        drive.rst_sample_n = 1;
        source.stop();

        wait_status(32'h1, 32'h0, slot_pass_us(0, 1), 0.0, {what, ": pass did not end"});
        cut = status[ERROR];
        if (cut) begin
          if (cause_of(status) != CAUSE_SAMPLE || status[CAPTURE_VALID] || status[CAPTURED] || status[DONE])
            fail($sformatf("%s: STATUS 0x%08h is neither outcome, expected cause 4 without CAPTURE_VALID, CAPTURED and DONE",
                           what, status));
          #2000;
          if (sink.count != 0) fail({what, ": a result word came out of a capture lost to rst_sample_n"});
          lost++;
        end else begin
          finish_pass(0, 1, what, 0);
          if (!status[CAPTURED])
            fail($sformatf("%s: STATUS 0x%08h, the capture completed without CAPTURED", what, status));
          completed++;
        end
        flag_checkpoint_outcome(what, cut);
        if (cut) begin
          outcomes = {outcomes, "L"};
          note({what, ": cause 4, capture lost"});
        end else begin
          outcomes = {outcomes, "C"};
          note({what, ": capture completed"});
        end
      end

      note($sformatf("outcomes %s, %0d completed and %0d lost", outcomes, completed, lost));
      if (completed == 0 || lost == 0)
        fail($sformatf("the sweep gave one outcome only (%s), so it does not straddle the capture's completion", outcomes));
      flag_case_done();
    endtask

    // clk_sample held low once software has seen CAPTURED, as a power manager
    // would, then started again for a second pass
    static task automatic test_captured_clock_stop();
      longint edges;

      load_lanes();
      load_case(0, "seg1");
      check_lanes();
      load_flag_case("clock_stop");
      sink.set_mode(READY_ALWAYS);
      load_code(0, 0);
      apply_regs(0);
      reg_write(ADDR_IRQ_ENABLE, 32'h4);
      flag_checkpoint("before the first START");

      sink.clear();
      start_capture(0, -1);
      wait_status(32'h1 << CAPTURED, 32'h1 << CAPTURED, slot_pass_us(0, 1), 0.0, "no CAPTURED in the first pass");
      drive.clk_sample_held = 1;
      source.stop();
      #(SAMPLE_PERIOD);
      edges = sample_edges;
      note("clk_sample held low after CAPTURED");
      flag_checkpoint("clk_sample held");
      expect_state(32'h47, 32'h45, "clk_sample held");

      finish_pass(0, 1, "pass with clk_sample held", 0);
      flag_checkpoint("first pass done");
      if (sample_edges != edges || clk_sample)
        fail($sformatf("clk_sample had %0d rising edges while it was held", sample_edges - edges));
      reg_write(ADDR_STATUS, 32'h90);
      flag_checkpoint("DONE and CAPTURED written");

      drive.clk_sample_held = 0;
      repeat (4) @(posedge clk_sample);
      note("clk_sample running again");
      sink.clear();
      start_capture(0, -1);
      wait_status(32'h1 << CAPTURED, 32'h1 << CAPTURED, slot_pass_us(0, 1), 0.0, "no CAPTURED in the second pass");
      flag_checkpoint("second search running");
      expect_state(32'h47, 32'h45, "second search running");
      finish_pass(0, 1, "second pass", 0);
      flag_checkpoint("second pass done");
      reg_write(ADDR_STATUS, 32'h90);
      flag_checkpoint("DONE and CAPTURED written after the second pass");
      flag_case_done();
    endtask

  endclass

  // main
  // watchdog per run, about 1.5 times the simulated time of a passing run
  real watchdog_us = 6000.0;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("seg1_expect=%s", seg1_expect_file));
    case (test_name)
      "workload":             watchdog_us = 13000.0;
      "normal":               watchdog_us = 11000.0;
      "settings_during_pass": watchdog_us = 2500.0;
      "reset_core":           watchdog_us = 5800.0;
      "reset_sample":         watchdog_us = 2500.0;
      "reset_ahb":            watchdog_us = 1500.0;
      "ahb_protocol":         watchdog_us = 8000.0;
      "captured_irq":         watchdog_us = 2700.0;
      "captured_abort_reset": watchdog_us = 3100.0;
      "captured_same_cycle":  watchdog_us = 4800.0;
      "captured_sample_race": watchdog_us = 7800.0;
      "captured_clock_stop":  watchdog_us = 1700.0;
      default:                watchdog_us = 100.0;
    endcase

    bench::drive = pins;
    bench::power_on_reset();
    bench::note("out of reset");
    irq_watch.enabled = 1;

    case (test_name)
      "workload":             bench::test_workload();
      "normal":               bench::test_normal();
      "settings_during_pass": bench::test_settings_during_pass();
      "reset_core":           bench::test_reset_core();
      "reset_sample":         bench::test_reset_sample();
      "reset_ahb":            bench::test_reset_ahb();
      "ahb_protocol":         bench::test_ahb_protocol();
      "captured_irq":         bench::test_captured_irq();
      "captured_abort_reset": bench::test_captured_abort_reset();
      "captured_same_cycle":  bench::test_captured_same_cycle();
      "captured_sample_race": bench::test_captured_sample_race();
      "captured_clock_stop":  bench::test_captured_clock_stop();
      default:                bench::fail({"unknown test ", test_name});
    endcase

    #2000;
    $display("%s: %0d AHB cycles checked", test_name, ahb_rules.cycles_checked);
    $display("%s: irq watched for %0d clk_ahb cycles", test_name, irq_watch.cycles_checked);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    bench::fail($sformatf("watchdog, the run is still going after %0.0f us", watchdog_us));
  end

endmodule
