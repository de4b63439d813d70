// Reset release orders and single-domain resets of acq_engine, checked at its AHB port
`timescale 1ns/1ps

// Inputs of acq_engine that the sequencer class drives. We write them through
// an interface, because a module variable written from a class method does
// not always wake the design's combinational logic in this simulator.
interface reset_order_pins;
  logic        rst_core_n = 0;
  logic        rst_sample_n = 0;
  logic        rst_ahb_n = 0;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
endinterface

module tb_reset_order;

  localparam real CORE_PERIOD = 10.0;
  localparam real SAMPLE_PERIOD = 61.09;
  localparam real AHB_PERIOD = 20.0;
  localparam real AHB_PHASE = 8.9;

  // interface.rst and integration.rst: ERROR for at least 15 clk_core cycles after rst_core_n rises
  localparam real ERROR_WINDOW = 15.0 * CORE_PERIOD;
  localparam int RETRY_LIMIT = 100;
  localparam int WAIT_LIMIT = 400;
  localparam real PASS_TIMEOUT = 1500000.0;
  localparam real POLL_INTERVAL = 2000.0;

  // register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_NCO_WORD   = 12'h014;
  localparam logic [11:0] ADDR_CAPTURE    = 12'h018;
  localparam logic [11:0] ADDR_SEARCH     = 12'h01C;
  localparam logic [11:0] ADDR_DETECT     = 12'h020;
  localparam logic [11:0] ADDR_TAG        = 12'h024;
  localparam logic [11:0] ADDR_CODE       = 12'h800;

  localparam int WORD_CTRL = 2;
  localparam int WORD_STATUS = 3;
  localparam int WORD_FLOOR = 10;
  localparam int WORD_PEAK_LAST = 23;
  localparam int WORD_CODE = 512;
  localparam int CODE_WORDS = 320;
  localparam int LANES = 61;

  localparam logic [31:0] ID_VALUE = 32'h4C41_5131;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_SEARCH = 32'h2;

  localparam int BUSY = 0;
  localparam int CAPTURING = 1;
  localparam int DONE = 4;
  localparam int ERROR = 5;
  localparam int CAPTURE_VALID = 6;
  localparam int CAUSE_SAMPLE = 4;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // run settings
  string name = "sequence";
  string order = "CSA";
  string again = "none";
  real   gap1 = 0.0;
  real   gap2 = 0.0;
  real   ahb_delay = 1.0;
  real   core_phase = 3.7;
  real   sample_phase = 17.31;
  real   again_offset = 53.0;
  real   again_hold = 400.0;
  int    warm = 0;
  int    seed = 1;

  // clocks
  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_ahb = 0;

  initial begin
    void'($value$plusargs("core_phase=%f", core_phase));
    void'($value$plusargs("sample_phase=%f", sample_phase));
    #(core_phase);
    forever begin
      clk_core = 1;
      #(CORE_PERIOD / 2.0);
      clk_core = 0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(sample_phase);
    forever begin
      clk_sample = 1;
      #(SAMPLE_PERIOD / 2.0);
      clk_sample = 0;
      #(SAMPLE_PERIOD / 2.0);
    end
  end

  initial begin
    #(AHB_PHASE);
    forever begin
      clk_ahb = 1;
      #(AHB_PERIOD / 2.0);
      clk_ahb = 0;
      #(AHB_PERIOD / 2.0);
    end
  end

  longint core_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // design
  reset_order_pins pins ();

  wire         rst_core_n = pins.rst_core_n;
  wire         rst_sample_n = pins.rst_sample_n;
  wire         rst_ahb_n = pins.rst_ahb_n;
  logic [1:0]  rf_i = '0;
  logic [1:0]  rf_q = '0;
  logic        rf_mark = 0;

  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;
  wire         res_valid;
  wire  [47:0] res_data;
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
    .ahb_hsel      (pins.ahb_hsel),
    .ahb_haddr     (pins.ahb_haddr),
    .ahb_htrans    (pins.ahb_htrans),
    .ahb_hwrite    (pins.ahb_hwrite),
    .ahb_hsize     (pins.ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (pins.ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // RF samples, with a mark every 97 samples
  logic [31:0] sample_random = 32'h8765_4321;
  int          sample_count = 0;

  always @(negedge clk_sample) begin
    sample_random = sample_random ^ (sample_random << 13);
    sample_random = sample_random ^ (sample_random >> 17);
    sample_random = sample_random ^ (sample_random << 5);
    rf_i <= sample_random[1:0];
    rf_q <= sample_random[3:2];
    rf_mark <= (sample_count % 97) == 0;
    sample_count <= sample_count + 1;
  end

  typedef class sequencer;

  // reset edges seen by the checks
  realtime core_fall_time = 0.0;
  realtime core_rise_time = -1.0e9;
  realtime okay_time = -1.0;
  realtime first_okay_delay = -1.0;
  int      ahb_reset_count = 0;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    okay_time = -1.0;
    sequencer::model_reset();
  end

  always @(posedge rst_core_n) core_rise_time = $realtime;

  always @(negedge rst_ahb_n) ahb_reset_count++;

  // port rules of the reset table
  int core_low_cycles = 0;

  always @(negedge clk_ahb) begin
    core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;
    if (!rst_ahb_n && (!ahb_hreadyout || ahb_hresp || irq))
      sequencer::fail($sformatf("hreadyout %b, hresp %b, irq %b while rst_ahb_n is low", ahb_hreadyout, ahb_hresp,
                                irq));
    if (core_low_cycles > 4 && irq) sequencer::fail("irq high four clk_ahb cycles into rst_core_n");
  end

  always @(negedge clk_core) begin
    if (!rst_core_n && res_valid) sequencer::fail("res_valid high while rst_core_n is low");
  end

  // Register model. A word is known while the documents fix its value; a
  // write cut by rst_ahb_n leaves a second allowed value until the next read.
  logic [31:0] model_value [0:1023];
  bit          model_known [0:1023];
  logic [31:0] model_alt [0:1023];
  bit          model_alt_known [0:1023];

  // bus traffic
  realtime     bus_free_time = -1.0;
  logic [31:0] bus_random = 32'h1234_5678;
  int          transfers = 0;
  int          error_count = 0;
  int          window_errors = 0;
  int          cut_count = 0;
  int          passes = 0;
  bit          again_released = 0;
  bit          failed = 0;

  // The tasks sit in a class so that each is compiled once. Module tasks
  // would be copied into every caller, and the build would take minutes.
  class sequencer;

    static virtual reset_order_pins drive;

    static function automatic string core_state();
      if (!rst_core_n) return "rst_core_n low";
      return $sformatf("%0.1f clk_core cycles after rst_core_n rose", ($realtime - core_rise_time) / CORE_PERIOD);
    endfunction

    static task automatic fail(input string what);
      if (!failed) begin
        $display("FAIL %s: %s (seen at %0.3f us, clk_core cycle %0d, %s)", name, what, $realtime / 1000.0, core_cycle,
                 core_state());
      end
      failed = 1;
      $finish;
      forever #1000;
    endtask

    static function automatic logic [31:0] random_word();
      bus_random = bus_random ^ (bus_random << 13);
      bus_random = bus_random ^ (bus_random >> 17);
      bus_random = bus_random ^ (bus_random << 5);
      return bus_random;
    endfunction

    // register model
    static function automatic logic [31:0] reset_value(input int word);
      case (word)
        0: return ID_VALUE;
        1: return 32'(LANES);
        6: return 32'h0000_1400;
        7: return 32'((20460 + LANES - 1) / LANES) << 16;
        8: return 32'h0102_0100;
        default: return 32'h0;
      endcase
    endfunction

    // bits that a write stores
    static function automatic logic [31:0] write_mask(input int word);
      if (word >= WORD_CODE) return '1;
      case (word)
        4: return 32'h0000_000F;
        5: return 32'hFFFF_FFFF;
        6: return 32'h0000_1F07;
        7: return 32'h01FF_7FFF;
        8: return 32'h0FFF_0FFF;
        9: return 32'h0000_003F;
        default: return 32'h0;
      endcase
    endfunction

    // STATUS is compared on its flags only
    static function automatic logic [31:0] read_mask(input int word);
      return (word == WORD_STATUS) ? 32'h0000_007F : 32'hFFFF_FFFF;
    endfunction

    static function automatic void model_reset();
      for (int word = 0; word < 1024; word++) begin
        model_known[word] = word < WORD_CODE;
        model_value[word] = reset_value(word);
        model_alt_known[word] = 0;
      end
    endfunction

    static function automatic logic [31:0] merged(input int word, input logic [31:0] data);
      return (model_value[word] & ~write_mask(word)) | (data & write_mask(word));
    endfunction

    static function automatic void model_write(input int word, input logic [31:0] data);
      model_value[word] = merged(word, data);
      model_alt_known[word] = 0;
      if (word == WORD_CTRL && data[1:0] != 2'b00) begin
        model_known[WORD_STATUS] = 0;
        for (int result = WORD_FLOOR; result <= WORD_PEAK_LAST; result++) model_known[result] = 0;
      end
      if (word == WORD_STATUS) model_known[WORD_STATUS] = 0;
      if (word >= WORD_CODE) model_known[word] = 1;
    endfunction

    static function automatic string word_name(input int word);
      case (word)
        0: return "ID";
        1: return "LANES";
        2: return "CTRL";
        3: return "STATUS";
        4: return "IRQ_ENABLE";
        5: return "NCO_WORD";
        6: return "CAPTURE";
        7: return "SEARCH";
        8: return "DETECT";
        9: return "TAG";
        10: return "FLOOR";
        11: return "CELLS";
        12: return "BLOCK_CYCLES";
        default: begin
          if (word >= WORD_CODE) return $sformatf("CODE[%0d]", word - WORD_CODE);
          if (word >= 16 && word <= WORD_PEAK_LAST)
            return $sformatf("PEAK%0d_%s", (word - 16) / 2, word[0] ? "HI" : "LO");
          return $sformatf("0x%03h", word * 4);
        end
      endcase
    endfunction

    // AHB master
    // One transfer at a time. Inputs change 1 ns after the rising edge and
    // the slave's outputs are read on the falling edge. bus_free_time marks
    // the instant at which a new address phase may go out without waiting.
    static function automatic void drive_idle();
      drive.ahb_hsel = 0;
      drive.ahb_htrans = IDLE;
      drive.ahb_hwrite = 0;
      drive.ahb_haddr = '0;
    endfunction

    static function automatic bit ahb_reset_since(input int resets);
      return !rst_ahb_n || ahb_reset_count != resets;
    endfunction

    static task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   output bit error, output logic [31:0] rdata, output bit cut);
      int          word;
      int          resets;
      int          waits;
      bit          address_taken;
      bit          core_low;
      bit          in_window;
      bit          error_first;
      bit          known;
      bit          alt_known;
      logic [31:0] expected;
      logic [31:0] alternative;
      realtime     address_time;
      string       kind;

      word = int'(address[11:2]);
      kind = write ? "write" : "read";
      error = 0;
      rdata = '0;
      cut = 0;
      address_taken = 0;
      core_low = 0;
      known = 0;
      alt_known = 0;
      expected = '0;
      alternative = '0;
      if ($realtime != bus_free_time) begin
        @(posedge clk_ahb);
        #1;
      end
      address_time = $realtime;
      resets = ahb_reset_count;
      if (!rst_ahb_n) begin
        cut = 1;
        return;
      end

      // address phase
      drive.ahb_hsel = 1;
      drive.ahb_htrans = NONSEQ;
      drive.ahb_hwrite = write;
      drive.ahb_haddr = address;
      drive.ahb_hsize = 3'd2;
      forever begin
        @(negedge clk_ahb or negedge rst_ahb_n);
        if (ahb_reset_since(resets) || ahb_hreadyout) break;
      end
      if (!ahb_reset_since(resets)) begin
        @(posedge clk_ahb or negedge rst_ahb_n);
        address_taken = !ahb_reset_since(resets);
        address_time = $realtime;
        core_low = !rst_core_n;
        known = model_known[word];
        expected = model_value[word];
        alt_known = model_alt_known[word];
        alternative = model_alt[word];
        if (address_taken) #1;
        drive.ahb_hwdata = write ? data : random_word();
      end
      drive_idle();

      // data phase
      waits = 0;
      error_first = 0;
      while (!ahb_reset_since(resets)) begin
        @(negedge clk_ahb or negedge rst_ahb_n);
        if (ahb_reset_since(resets)) break;
        if (ahb_hreadyout) begin
          error = ahb_hresp;
          rdata = ahb_hrdata;
          if (ahb_hresp && !error_first)
            fail($sformatf("ERROR response to %s without its first cycle", word_name(word)));
          @(posedge clk_ahb or negedge rst_ahb_n);
          if (rst_ahb_n) #1;
          break;
        end
        error_first = ahb_hresp;
        waits++;
        if (waits > WAIT_LIMIT)
          fail($sformatf("no response to %s in %0d clk_ahb cycles", word_name(word), WAIT_LIMIT));
      end

      // rst_ahb_n ended the transfer without a response
      if (ahb_reset_since(resets)) begin
        cut = 1;
        cut_count++;
        if (write && address_taken && address_time > core_fall_time && model_known[word]
            && write_mask(word) != 0) begin
          model_alt[word] = merged(word, data);
          model_alt_known[word] = 1;
        end
        drive_idle();
        return;
      end
      bus_free_time = $realtime;
      transfers++;

      // The response against the documents. A transfer whose address phase
      // came before rst_core_n fell may have been carried out before it.
      in_window = core_low || (address_time >= core_fall_time && address_time - core_rise_time < ERROR_WINDOW);
      if (error) begin
        error_count++;
        if (in_window) window_errors++;
        if (okay_time >= 0.0 && address_time > okay_time)
          fail($sformatf("%s of %s got ERROR after an OKAY since rst_core_n rose", kind, word_name(word)));
        return;
      end
      if (core_low)
        fail($sformatf("%s of %s got OKAY with its address phase inside rst_core_n", kind, word_name(word)));
      if (in_window)
        fail($sformatf("%s of %s got OKAY with its address phase %0.1f clk_core cycles after rst_core_n rose", kind,
                       word_name(word), (address_time - core_rise_time) / CORE_PERIOD));
      if (okay_time < 0.0 && address_time > core_fall_time) begin
        okay_time = address_time;
        first_okay_delay = address_time - core_rise_time;
      end
      if (write) begin
        if (address_time > core_fall_time) model_write(word, data);
      end else if (known) begin
        if ((rdata & read_mask(word)) === (expected & read_mask(word))) begin
          model_alt_known[word] = 0;
        end else if (alt_known && rdata === alternative) begin
          model_value[word] = alternative;
          model_alt_known[word] = 0;
        end else begin
          fail($sformatf("%s reads 0x%08h with OKAY, expected 0x%08h%s", word_name(word), rdata, expected,
                         alt_known ? $sformatf(" or 0x%08h", alternative) : ""));
        end
      end
    endtask

    // software's rule: retry until OKAY
    static task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
      bit error;
      bit cut;

      for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
        transfer(write, address, data, error, rdata, cut);
        if (cut) fail($sformatf("access to %s cut by rst_ahb_n", word_name(int'(address[11:2]))));
        if (!error) return;
      end
      fail($sformatf("no OKAY for %s in %0d attempts", word_name(int'(address[11:2])), RETRY_LIMIT));
    endtask

    static task automatic write_word(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      access(1, address, data, ignored);
    endtask

    static task automatic read_word(input logic [11:0] address, output logic [31:0] data);
      access(0, address, '0, data);
    endtask

    static task automatic read_status(output logic [31:0] status);
      read_word(ADDR_STATUS, status);
    endtask

    // resets
    static task automatic release_ahb();
      @(posedge clk_ahb);
      #(ahb_delay);
      drive.rst_ahb_n = 1;
      bus_free_time = $realtime;
    endtask

    static task automatic hold_core_reset(input realtime delay, input realtime hold);
      #(delay);
      drive.rst_core_n = 0;
      #(hold);
      drive.rst_core_n = 1;
      again_released = 1;
    endtask

    // Traffic from the release of rst_ahb_n until every domain is out of
    // reset and a transfer has got OKAY. Writes carry a new value on every
    // attempt, so a refused write that took effect shows in the next read.
    static task automatic first_accesses();
      logic [31:0] rdata;
      bit          error;
      bit          cut;
      int          after_release;
      int          k;

      wait (rst_ahb_n === 1'b1);
      bus_free_time = $realtime;
      after_release = 0;
      k = 0;
      forever begin
        case (k % 4)
          0: transfer(1, ADDR_NCO_WORD, 32'hA500_0000 | 32'(k), error, rdata, cut);
          1: transfer(0, ADDR_NCO_WORD, '0, error, rdata, cut);
          2: transfer(0, ADDR_TAG, '0, error, rdata, cut);
          default: transfer(0, ADDR_ID, '0, error, rdata, cut);
        endcase
        if (cut) fail("first accesses cut by rst_ahb_n");
        k++;
        if (rst_core_n && rst_sample_n) begin
          if (okay_time >= 0.0 && k % 4 == 0) break;
          after_release++;
          if (after_release > RETRY_LIMIT)
            fail($sformatf("no OKAY in %0d transfers after the last release", RETRY_LIMIT));
        end
      end
    endtask

    // Power-up from all three resets asserted, released in the given order
    // with the given gaps. rst_ahb_n rises ahb_delay after a clk_ahb edge,
    // as the fabric releases it, and the other two rise where the gaps put
    // them, at any phase of their clocks.
    static task automatic release_in_order(input realtime earliest);
      realtime offset [3];
      realtime release_time [3];
      realtime ahb_edge;
      realtime base;
      int      domain;

      for (int position = 0; position < 3; position++) begin
        case (order[position])
          "C": domain = 0;
          "S": domain = 1;
          default: domain = 2;
        endcase
        offset[domain] = (position == 0) ? 0.0 : (position == 1) ? gap1 : gap1 + gap2;
      end
      ahb_edge = AHB_PHASE + AHB_PERIOD * $ceil((earliest + offset[2] - AHB_PHASE) / AHB_PERIOD);
      base = ahb_edge + ahb_delay - offset[2];
      for (int d = 0; d < 3; d++) release_time[d] = base + offset[d];
      first_okay_delay = -1.0;

      fork
        begin
          #(release_time[0] - $realtime);
          drive.rst_core_n = 1;
        end
        begin
          #(release_time[1] - $realtime);
          drive.rst_sample_n = 1;
        end
        begin
          #(release_time[2] - $realtime);
          drive.rst_ahb_n = 1;
        end
        first_accesses();
      join
    endtask

    static task automatic assert_all();
      drive.rst_core_n = 0;
      drive.rst_sample_n = 0;
      drive.rst_ahb_n = 0;
      drive_idle();
    endtask

    // checks after a release
    static task automatic check_registers();
      logic [31:0] data;
      logic [31:0] value;

      for (int word = 0; word < 24; word++) read_word(12'(word * 4), data);
      read_word(12'h3FC, data);
      for (int word = 4; word <= 9; word++) begin
        value = random_word();
        write_word(12'(word * 4), value);
        read_word(12'(word * 4), data);
        write_word(12'(word * 4), ~value);
        read_word(12'(word * 4), data);
      end
    endtask

    static function automatic logic [11:0] code_address(input int k, input bit all_words);
      int few [4] = '{0, 1, 160, 319};
      return ADDR_CODE + 12'(4 * (all_words ? k : few[k % 4]));
    endfunction

    static task automatic check_code(input bit all_words);
      logic [31:0] data;
      int          count;

      count = all_words ? CODE_WORDS : 4;
      for (int k = 0; k < count; k++) write_word(code_address(k, all_words), random_word());
      for (int k = 0; k < count; k++) read_word(code_address(k, all_words), data);
    endtask

    // A pass of one segment and one block: the start level to the front end
    // and its done level back, then a short search.
    static task automatic configure_pass();
      write_word(ADDR_NCO_WORD, random_word());
      write_word(ADDR_CAPTURE, 32'h0000_0100 | (random_word() & 32'h7));
      write_word(ADDR_SEARCH, 32'h0001_0000 | (random_word() % 20460));
      write_word(ADDR_DETECT, 32'h0102_0FFF);
    endtask

    static task automatic wait_idle(input string step, output logic [31:0] status);
      realtime start;

      start = $realtime;
      forever begin
        read_status(status);
        if (!status[BUSY]) return;
        if ($realtime - start > PASS_TIMEOUT)
          fail($sformatf("%s: still BUSY after %0.0f us", step, PASS_TIMEOUT / 1000.0));
        #(POLL_INTERVAL);
      end
    endtask

    static task automatic expect_done(input string step, input logic [31:0] status);
      if (!status[DONE] || status[ERROR] || !status[CAPTURE_VALID])
        fail($sformatf("%s: STATUS 0x%08h at the end of the pass, expected DONE and CAPTURE_VALID without ERROR",
                       step, status));
      write_word(ADDR_STATUS, 32'h0000_0010);
      read_status(status);
      if (status[DONE]) fail($sformatf("%s: DONE still set after it was cleared", step));
      passes++;
    endtask

    static task automatic start_pass();
      configure_pass();
      write_word(ADDR_CTRL, CTRL_START);
    endtask

    static task automatic run_pass(input string step);
      logic [31:0] status;

      start_pass();
      wait_idle(step, status);
      expect_done(step, status);
    endtask

    static task automatic expect_capturing(input string step);
      logic [31:0] status;

      read_status(status);
      if (!status[BUSY] || !status[CAPTURING]) fail($sformatf("%s: STATUS 0x%08h, expected CAPTURING", step, status));
    endtask

    static task automatic check_access(input string step, input bit full);
      check_registers();
      check_code(full);
      if (full) run_pass(step);
    endtask

    // rst_core_n again, while writes of NCO_WORD follow each other. After
    // the release we read before we write, so a write carried out under
    // ERROR or taken again after the reset shows as a wrong value.
    static task automatic core_reset_during_writes(input realtime delay, input realtime hold);
      logic [31:0] data;
      bit          error;
      bit          cut;
      int          k;

      again_released = 0;
      k = 0;
      fork
        hold_core_reset(delay, hold);
        while (!again_released) begin
          transfer(1, ADDR_NCO_WORD, 32'hC300_0000 | 32'(k), error, data, cut);
          k++;
        end
      join
      read_word(ADDR_NCO_WORD, data);
      read_word(ADDR_TAG, data);
    endtask

    static task automatic again_core();
      logic [31:0] status;
      bit          error;
      bit          cut;

      core_reset_during_writes(700.0 + again_offset, again_hold);
      check_access("rst_core_n during writes", 0);

      // short pulses at other points of a write
      for (int pulse = 0; pulse < 8; pulse++) begin
        core_reset_during_writes(300.0 + 13.1 * pulse + again_offset, 3.0 + 4.7 * pulse);
        check_registers();
      end

      // during a capture, while STATUS is polled
      check_code(1);
      start_pass();
      #(40000.0 + again_offset);
      expect_capturing("40 us after START");
      again_released = 0;
      fork
        hold_core_reset(again_offset, again_hold);
        while (!again_released) transfer(0, ADDR_STATUS, '0, error, status, cut);
      join

      // STATUS first: BUSY and CAPTURE_VALID cleared, and then a new pass
      read_status(status);
      check_access("rst_core_n during a capture", 1);
    endtask

    // rst_sample_n again
    static task automatic again_sample();
      logic [31:0] status;

      // in mid-capture: the pass ends with cause 4
      start_pass();
      #(40000.0 + again_offset);
      expect_capturing("40 us after START");
      drive.rst_sample_n = 0;
      #(again_hold);
      drive.rst_sample_n = 1;
      wait_idle("rst_sample_n in mid-capture", status);
      if (!status[ERROR] || status[DONE] || status[CAPTURE_VALID] || status[10:8] != 3'(CAUSE_SAMPLE))
        fail($sformatf("STATUS 0x%08h after rst_sample_n in mid-capture, expected ERROR with cause 4", status));
      write_word(ADDR_STATUS, 32'h0000_0020);

      // START while the sample domain is in reset waits in CAPTURING
      #(again_offset);
      drive.rst_sample_n = 0;
      start_pass();
      #(20000.0);
      expect_capturing("START during rst_sample_n");
      #(again_offset);
      drive.rst_sample_n = 1;
      wait_idle("START during rst_sample_n", status);
      expect_done("START during rst_sample_n", status);

      // SEARCH runs on through rst_sample_n
      #(again_offset);
      drive.rst_sample_n = 0;
      write_word(ADDR_CTRL, CTRL_SEARCH);
      wait_idle("SEARCH during rst_sample_n", status);
      expect_done("SEARCH during rst_sample_n", status);
      #(again_hold);
      drive.rst_sample_n = 1;

      run_pass("START after rst_sample_n");
    endtask

    // rst_ahb_n again. Each transfer is cut at another point, and the
    // transfers in the first cycle after the release must be served at once.
    static task automatic cut_by_ahb_reset(input int point);
      logic [31:0] data;
      logic [31:0] value;
      logic [11:0] address;
      bit          error;
      bit          cut;

      value = random_word();
      case (point % 3)
        0: address = ADDR_TAG;
        1: address = ADDR_ID;
        default: address = code_address(point, 0);
      endcase
      fork
        transfer(address != ADDR_ID, address, value, error, data, cut);
        begin
          #(1.0 + 9.3 * point + again_offset / 10.0);
          drive.rst_ahb_n = 0;
          repeat (1 + point % 3) @(posedge clk_ahb);
          #(ahb_delay);
          drive.rst_ahb_n = 1;
          bus_free_time = $realtime;
        end
      join

      value = random_word();
      transfer(1, ADDR_NCO_WORD, value, error, data, cut);
      if (cut || error)
        fail($sformatf("write in the first cycle after rst_ahb_n (cut point %0d) got no OKAY", point));
      transfer(0, ADDR_NCO_WORD, '0, error, data, cut);
      if (cut || error) fail($sformatf("read after rst_ahb_n (cut point %0d) got no OKAY", point));
      read_word(address, data);
    endtask

    static task automatic again_ahb();
      logic [31:0] status;
      bit          error;
      bit          cut;

      check_code(0);
      for (int point = 0; point < 16; point++) cut_by_ahb_reset(point);

      // the core runs on through rst_ahb_n
      write_word(ADDR_IRQ_ENABLE, 32'h1);
      start_pass();
      #(40000.0 + again_offset);
      cut = 0;
      fork
        begin
          #(30.0 + again_offset / 10.0);
          drive.rst_ahb_n = 0;
        end
        while (!cut) transfer(0, ADDR_STATUS, '0, error, status, cut);
      join
      #(again_hold);
      release_ahb();
      wait_idle("rst_ahb_n during a capture", status);
      if (!status[DONE] || status[ERROR] || !status[CAPTURE_VALID])
        fail($sformatf("STATUS 0x%08h after rst_ahb_n during a capture, expected DONE", status));
      passes++;

      // irq follows DONE again after rst_ahb_n
      repeat (5) @(posedge clk_ahb);
      if (!irq) fail("irq low with DONE and IRQ_ENABLE[0] set");
      #(again_offset / 10.0);
      drive.rst_ahb_n = 0;
      #(again_hold);
      release_ahb();
      repeat (5) @(posedge clk_ahb);
      if (!irq) fail("irq not back five clk_ahb cycles after rst_ahb_n rose, with DONE and IRQ_ENABLE[0] set");
      write_word(ADDR_STATUS, 32'h0000_0010);
      repeat (5) @(posedge clk_ahb);
      if (irq) fail("irq high five clk_ahb cycles after DONE was cleared");
    endtask

    static task automatic run();
      string summary;

      release_in_order(400.0);
      summary = $sformatf("order %s, gaps %0.2f and %0.2f ns, first OKAY %0.1f clk_core cycles after rst_core_n rose",
                          order, gap1, gap2, first_okay_delay / CORE_PERIOD);
      check_access("power-up", 1);

      // All three again, from a bus that has been in use. clk_ahb is a
      // multiple of clk_core, so we move rst_ahb_n to another delay after its
      // edge to release at other clk_core phases than the first time.
      if (warm != 0) begin
        write_word(ADDR_TAG, 32'h2A);
        #(again_offset);
        assert_all();
        ahb_delay = ahb_delay + 2.35;
        if (ahb_delay >= 8.0) ahb_delay = ahb_delay - 7.0;
        release_in_order($realtime + 400.0);
        summary = {summary, $sformatf(", %0.1f after the second power-up", first_okay_delay / CORE_PERIOD)};
        check_access("second power-up", 0);
      end

      case (again)
        "core": again_core();
        "sample": again_sample();
        "ahb": again_ahb();
        default: ;
      endcase

      $display("PASS %s: %s; %0d transfers, %0d ERROR (%0d inside the window), %0d cut by rst_ahb_n, passes %0d", name,
               summary, transfers, error_count, window_errors, cut_count, passes);
    endtask

  endclass

  // watchdog
  real watchdog_us = 8000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("TIMEOUT %s: no verdict after %0.0f us", name, watchdog_us);
    $finish;
  end

  initial begin
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("again=%s", again));
    void'($value$plusargs("gap1=%f", gap1));
    void'($value$plusargs("gap2=%f", gap2));
    void'($value$plusargs("ahb_delay=%f", ahb_delay));
    void'($value$plusargs("again_offset=%f", again_offset));
    void'($value$plusargs("again_hold=%f", again_hold));
    void'($value$plusargs("warm=%d", warm));
    void'($value$plusargs("seed=%d", seed));
    bus_random ^= 32'(seed) * 32'h9E37_79B9;
    sample_random ^= 32'(seed) * 32'h85EB_CA6B;
    sequencer::drive = pins;
    sequencer::model_reset();
    sequencer::run();
    $finish;
  end

endmodule
