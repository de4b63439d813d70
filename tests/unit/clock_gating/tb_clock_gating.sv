// Clock gates of the acq_engine search datapath, closed whenever no search runs
`timescale 1ns/1ps

module tb_clock_gating;

  localparam real CORE_PERIOD = 10.0;
  localparam real SAMPLE_PERIOD = 61.09;
  localparam real AHB_PERIOD = 20.0;

  // register map
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h008;
  localparam logic [11:0] ADDR_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_NCO     = 12'h014;
  localparam logic [11:0] ADDR_CAPTURE = 12'h018;
  localparam logic [11:0] ADDR_SEARCH  = 12'h01C;
  localparam logic [11:0] ADDR_DETECT  = 12'h020;
  localparam logic [11:0] ADDR_TAG     = 12'h024;
  localparam logic [11:0] ADDR_CODE    = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4C41_5131;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_SEARCH = 32'h2;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 4;
  localparam int STATUS_ERROR = 5;
  localparam int CODE_WORDS = 320;
  localparam int BINS = 1023;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 200;
  localparam int RETRY_LIMIT = 100;
  localparam int POLL_LIMIT = 200;

  // A register clocked by a gate that busy closes may still load its last
  // value on the edge at which busy falls, so the check starts two cycles on.
  localparam int SETTLE = 2;
  localparam int RELEASE_CYCLES = 4;

  // Gates under check, first CHECKED of GATES. The lanes, the bin reader, the
  // combiners and the detector stop when no search runs, and the sequencer
  // and the replica generator gates run on busy alone, so all of these must
  // be closed whenever busy is low. The register file, the bridge, the result
  // port and the code memory port open on bus traffic or result words while
  // idle, so their edges are only counted.
  localparam int GATES = 25;
  localparam int CHECKED = 17;
  localparam int ACCUMULATE = 0;
  localparam int HOLD = 1;
  localparam int FIRST_PIN = 4;

  // settings
  string scenario = "idle";
  string name = "run";
  string order = "CSA";
  string trigger = "accumulate";
  real   gap1 = 0.0;
  real   gap2 = 0.0;
  real   reset_phase = 3.3;
  real   reset_hold = 47.3;
  int    reset_delay = 400;
  int    blocks = 1;
  real   watchdog_us = 2500.0;

  // clocks
  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_ahb = 0;

  initial begin
    #3.7;
    forever begin
      clk_core = 1;
      #(CORE_PERIOD / 2.0);
      clk_core = 0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #17.3;
    forever begin
      clk_sample = 1;
      #(SAMPLE_PERIOD / 2.0);
      clk_sample = 0;
      #(SAMPLE_PERIOD / 2.0);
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

  // design
  // The resets are low from time zero, so that no register sees a clock
  // edge before its reset. A register that the reset leaves alone then stays
  // unknown instead of being flushed by the unknown clocks.
  logic        rst_core_n = 0;
  logic        rst_sample_n = 0;
  logic        rst_ahb_n = 0;
  logic [1:0]  rf_i = '0;
  logic [1:0]  rf_q = '0;
  logic        rf_mark = 0;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hwdata    (ahb_hwdata),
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

  // RF samples, a mark every 97 samples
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

  // gate taps
  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] gate_clock;
  string           gate_name [GATES];

  `define GATE_TAP(index, path) \
    assign gate_enable[index] = dut.path.enable; \
    assign gate_clock[index] = dut.path.gated_clk; \
    initial gate_name[index] = `"path`";

  `GATE_TAP(0, u_search.u_lanes.u_accumulate_gate)
  `GATE_TAP(1, u_search.u_lanes.u_hold_gate)
  `GATE_TAP(2, u_search.u_lanes.u_replica_gate)
  `GATE_TAP(3, u_search.u_bin_reader.u_control_gate)
  `GATE_TAP(4, u_search.u_bin_reader.g_pins[0].u_pin_gate)
  `GATE_TAP(5, u_search.u_bin_reader.g_pins[1].u_pin_gate)
  `GATE_TAP(6, u_search.u_bin_reader.g_pins[2].u_pin_gate)
  `GATE_TAP(7, u_search.u_bin_reader.g_pins[3].u_pin_gate)
  `GATE_TAP(8, u_search.u_bin_reader.g_pins[4].u_pin_gate)
  `GATE_TAP(9, u_search.u_combiner0.u_control_gate)
  `GATE_TAP(10, u_search.u_combiner0.u_data_gate)
  `GATE_TAP(11, u_search.u_combiner1.u_control_gate)
  `GATE_TAP(12, u_search.u_combiner1.u_data_gate)
  `GATE_TAP(13, u_search.u_detector.u_control_gate)
  `GATE_TAP(14, u_search.u_detector.u_data_gate)
  `GATE_TAP(15, u_search.u_control_gate)
  `GATE_TAP(16, u_search.u_code_memory.u_generator_gate)
  `GATE_TAP(17, u_regs.u_shadow_gate)
  `GATE_TAP(18, u_regs.u_result_gate)
  `GATE_TAP(19, u_bridge.u_capture_gate)
  `GATE_TAP(20, u_bridge.u_response_gate)
  `GATE_TAP(21, u_result_port.u_port_gate)
  `GATE_TAP(22, u_search.u_code_memory.u_port_gate)
  `GATE_TAP(23, u_search.u_code_memory.u_write_gate)
  `GATE_TAP(24, u_search.u_code_memory.u_pin_gate)

  `undef GATE_TAP

  wire search_busy = dut.u_search.busy;

  // bookkeeping
  realtime core_rise_time = -1.0;
  bit      armed = 0;
  bit      quiet = 0;
  bit      closed = 0;
  bit      counting = 0;
  int      idle_cycles = 0;
  longint  closed_cycles = 0;
  int      busy_cycles = 0;
  int      search_edges [GATES];
  int      quiet_edges [GATES];
  bit      enable_flagged [GATES];
  bit      edge_flagged [GATES];
  bit      busy_flagged = 0;
  string   phase = "power-up";
  int      violations = 0;
  string   first_violation = "";
  string   summary = "";

  always @(posedge rst_core_n) core_rise_time = $realtime;

  function automatic string core_state();
    if (!rst_core_n) return "rst_core_n low";
    return $sformatf("%0d clk_core cycles after rst_core_n rose", longint'(($realtime - core_rise_time) / CORE_PERIOD));
  endfunction

  task automatic violation(input string what);
    string line;
    line = $sformatf("%s (%s, %0.3f us, %s)", what, phase, $realtime / 1000.0, core_state());
    violations++;
    if (violations == 1) first_violation = line;
    $display("violation: %s", line);
  endtask

  task automatic set_phase(input string next);
    phase = next;
    for (int g = 0; g < GATES; g++) begin
      enable_flagged[g] = 0;
      edge_flagged[g] = 0;
    end
    busy_flagged = 0;
  endtask

  // Closed rule, sampled in the low half of clk_core, where the gate's latch
  // is open. An unknown enable fails like a high one.
  always @(negedge clk_core) begin
    if (armed) begin
      if (search_busy === 1'b0) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
      if (search_busy !== 1'b0 && (quiet || search_busy !== 1'b1) && !busy_flagged) begin
        busy_flagged = 1;
        violation($sformatf("search busy is %b", search_busy));
      end
      closed = quiet || idle_cycles > SETTLE;
      if (closed) begin
        closed_cycles++;
        for (int g = 0; g < CHECKED; g++) begin
          if (gate_enable[g] !== 1'b0 && !enable_flagged[g]) begin
            enable_flagged[g] = 1;
            violation($sformatf("%s enable is %b while no search runs", gate_name[g], gate_enable[g]));
          end
        end
      end
    end
  end

  // rising edges, 0 to X included
  for (genvar g = 0; g < GATES; g++) begin : g_edges
    always @(posedge gate_clock[g]) begin
      if (counting) search_edges[g]++;
      if (quiet) quiet_edges[g]++;
      if (closed && g < CHECKED && !edge_flagged[g]) begin
        edge_flagged[g] = 1;
        violation($sformatf("%s gated clock rose while no search runs", gate_name[g]));
      end
    end
  end

  function automatic string open_gates();
    string list = "";
    for (int g = 0; g < CHECKED; g++) begin
      if (gate_enable[g] !== 1'b0) list = {list, " ", gate_name[g]};
    end
    return list;
  endfunction

  // AHB master, one transfer at a time. Inputs change 1 ns after the rising
  // edge and the slave's outputs are read on the falling edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int waits;

    @(posedge clk_ahb);
    #1;
    ahb_hsel = 1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    waits = 0;
    do begin
      @(negedge clk_ahb);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);

    @(posedge clk_ahb);
    #1;
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    do begin
      @(negedge clk_ahb);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT);

    rdata = ahb_hrdata;
    error = ahb_hresp !== 1'b0;
    if (waits >= WAIT_LIMIT) begin
      violation($sformatf("no AHB response at 0x%03h in %0d clk_ahb cycles", address, WAIT_LIMIT));
      error = 1;
    end
  endtask

  // ERROR is the answer while the core is in reset and just after it
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    bit error;

    for (int attempt = 0; attempt < RETRY_LIMIT; attempt++) begin
      transfer(write, address, wdata, rdata, error);
      if (!error) return;
    end
    violation($sformatf("no OKAY at 0x%03h in %0d attempts", address, RETRY_LIMIT));
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1, address, data, ignored);
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    access(0, address, '0, data);
  endtask

  // resets
  task automatic release_domain(input byte domain);
    case (domain)
      "C": rst_core_n = 1;
      "S": rst_sample_n = 1;
      default: begin
        // the fabric releases rst_ahb_n just after a clk_ahb edge
        @(posedge clk_ahb);
        #1;
        rst_ahb_n = 1;
      end
    endcase
  endtask

  task automatic power_up();
    armed = 1;
    #300.0;
    release_domain(order[0]);
    #(gap1);
    release_domain(order[1]);
    #(gap2);
    release_domain(order[2]);
    wait (rst_core_n === 1'b1 && rst_sample_n === 1'b1 && rst_ahb_n === 1'b1);
    set_phase("after power-up");
    repeat (RELEASE_CYCLES) @(negedge clk_core);
    if (open_gates() != "") violation($sformatf("open %0d clk_core cycles after release:%s", RELEASE_CYCLES,
                                                open_gates()));
  endtask

  // A window of the given length in which every checked gate must stay
  // closed whatever busy says; it must be low anyway.
  task automatic quiet_window(input string label, input int cycles);
    set_phase(label);
    @(negedge clk_core);
    quiet = 1;
    repeat (cycles) @(negedge clk_core);
    quiet = 0;
  endtask

  // bus traffic that starts no search
  task automatic bus_traffic();
    logic [31:0] data;

    read_word(ADDR_ID, data);
    if (data !== ID_VALUE) violation($sformatf("ID reads %h", data));
    for (int k = 0; k < 4; k++) begin
      write_word(ADDR_NCO, 32'h1357_0000 + 32'(k));
      read_word(ADDR_NCO, data);
      write_word(ADDR_TAG, 32'(k));
      read_word(ADDR_STATUS, data);
    end
    for (int k = 0; k < 8; k++) write_word(ADDR_CODE + 12'(4 * k), 32'hA5A5_0000 ^ 32'(k));
    for (int k = 0; k < 8; k++) read_word(ADDR_CODE + 12'(4 * k), data);
  endtask

  task automatic load_code();
    logic [31:0] word = 32'h2468_ACE1;

    for (int k = 0; k < CODE_WORDS; k++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      write_word(ADDR_CODE + 12'(4 * k), word);
    end
  endtask

  // one segment, BLOCKS blocks from phase 0
  task automatic configure_pass();
    write_word(ADDR_NCO, 32'h0123_4567);
    write_word(ADDR_CAPTURE, 32'h0000_0100);
    write_word(ADDR_SEARCH, {7'd0, 9'(blocks), 16'd0});
    write_word(ADDR_DETECT, 32'h0102_0100);
  endtask

  task automatic wait_status(input string step, output logic [31:0] status);
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_word(ADDR_STATUS, status);
      if (status[STATUS_BUSY] === 1'b0) return;
      #1000.0;
    end
    violation($sformatf("%s: STATUS still BUSY", step));
  endtask

  task automatic expect_done(input string step);
    logic [31:0] status;

    wait_status(step, status);
    if (status[STATUS_DONE] !== 1'b1 || status[STATUS_ERROR] !== 1'b0)
      violation($sformatf("%s: STATUS 0x%08h, expected DONE without ERROR", step, status));
    write_word(ADDR_STATUS, 32'h0000_0030);
  endtask

  // One search from busy high to busy low, with the gated clock edges of
  // each gate counted. Pin gates 1 to 4 serve buffer macros that a
  // one-segment capture does not reach.
  task automatic observe_search(input string label);
    wait (search_busy === 1'b1);
    set_phase(label);
    for (int g = 0; g < GATES; g++) search_edges[g] = 0;
    counting = 1;
    busy_cycles = 0;
    while (search_busy === 1'b1) begin
      @(negedge clk_core);
      busy_cycles++;
    end
    counting = 0;
    if (search_edges[ACCUMULATE] < BINS * blocks)
      violation($sformatf("%s opened %0d times in %0d busy cycles, expected at least %0d",
                          gate_name[ACCUMULATE], search_edges[ACCUMULATE], busy_cycles, BINS * blocks));
    for (int g = 0; g < CHECKED; g++) begin
      if (search_edges[g] == 0 && !(g > FIRST_PIN && g <= FIRST_PIN + 4))
        violation($sformatf("%s never opened during the search", gate_name[g]));
    end
    $display("%s: busy for %0d clk_core cycles, gated clock edges:", label, busy_cycles);
    for (int g = 0; g < GATES; g++) $display("  %s %0d", gate_name[g], search_edges[g]);
  endtask

  // scenarios
  task automatic run_idle();
    power_up();
    quiet_window("idle after power-up", 400);
    set_phase("bus traffic while idle");
    bus_traffic();
    quiet_window("idle after bus traffic", 300);
    summary = $sformatf("order %s, no search", order);
  endtask

  task automatic run_search();
    power_up();
    quiet_window("idle after power-up", 300);
    set_phase("code load");
    load_code();
    configure_pass();
    set_phase("capture");
    write_word(ADDR_CTRL, CTRL_START);
    observe_search("search after START");
    quiet_window("after the first search", 500);
    expect_done("START");

    set_phase("idle between passes");
    write_word(ADDR_CTRL, CTRL_SEARCH);
    observe_search("search after SEARCH");
    quiet_window("after the second search", 500);
    expect_done("SEARCH");
    summary = $sformatf("order %s, two searches, the last busy for %0d cycles with %0d accumulate edges", order,
                        busy_cycles, search_edges[ACCUMULATE]);
  endtask

  task automatic run_reset();
    logic [31:0] status;
    int          trigger_gate;

    trigger_gate = (trigger == "hold") ? HOLD : ACCUMULATE;
    power_up();
    quiet_window("idle after power-up", 300);
    set_phase("code load");
    load_code();
    configure_pass();
    set_phase("capture");
    write_word(ADDR_CTRL, CTRL_START);
    wait (search_busy === 1'b1);
    set_phase("search");
    do @(negedge clk_core); while (gate_enable[trigger_gate] !== 1'b1);
    repeat (reset_delay) @(negedge clk_core);
    #(reset_phase);
    if (gate_enable[ACCUMULATE] !== 1'b1 || search_busy !== 1'b1)
      violation($sformatf("the reset did not come while %s was open", gate_name[ACCUMULATE]));
    set_phase("during the mid-search reset");
    rst_core_n = 0;
    #(reset_hold);
    rst_core_n = 1;

    set_phase("after the mid-search reset");
    repeat (RELEASE_CYCLES) @(negedge clk_core);
    if (open_gates() != "") violation($sformatf("open %0d clk_core cycles after release:%s", RELEASE_CYCLES,
                                                open_gates()));
    quiet_window("idle after the mid-search reset", 500);
    if (open_gates() != "") violation($sformatf("still open after 500 idle cycles:%s", open_gates()));

    set_phase("bus traffic after the mid-search reset");
    read_word(ADDR_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b0) violation($sformatf("STATUS 0x%08h after rst_core_n, expected idle", status));
    bus_traffic();
    quiet_window("idle after bus traffic", 300);
    summary = $sformatf("order %s, rst_core_n for %0.1f ns, %0d cycles after %s opened", order, reset_hold,
                        reset_delay, gate_name[trigger_gate]);
  endtask

  // watchdog
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("TIMEOUT %s: no verdict after %0.0f us (%s)", name, watchdog_us, phase);
    $finish_and_return(2);
  end

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("trigger=%s", trigger));
    void'($value$plusargs("gap1=%f", gap1));
    void'($value$plusargs("gap2=%f", gap2));
    void'($value$plusargs("reset_phase=%f", reset_phase));
    void'($value$plusargs("reset_hold=%f", reset_hold));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    void'($value$plusargs("blocks=%d", blocks));

    if (scenario == "idle") begin
      run_idle();
    end else if (scenario == "search") begin
      run_search();
    end else if (scenario == "reset") begin
      run_reset();
    end else begin
      violation($sformatf("unknown scenario %s", scenario));
    end

    $display("edges of the counted gates in quiet windows:");
    for (int g = CHECKED; g < GATES; g++) $display("  %s %0d", gate_name[g], quiet_edges[g]);
    if (closed_cycles == 0) violation("no cycle checked");
    if (violations == 0) begin
      $display("PASS %s: %s; %0d gates closed on %0d clk_core cycles", name, summary, CHECKED, closed_cycles);
      $finish_and_return(0);
    end else begin
      $display("FAIL %s: %s, %0d violations in all", name, first_violation, violations);
      $finish_and_return(1);
    end
  end

endmodule
