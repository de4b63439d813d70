// Four-state check that every control output of acq_engine is known once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real SAMPLE_PERIOD = 61.09;
  localparam real AHB_PERIOD = 20.0;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4C41_5131;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // the data phase is normally 6 to 8 cycles long
  localparam int WAIT_LIMIT = 64;

  // outputs under check
  typedef enum int {
    HREADYOUT,
    HRESP,
    IRQ,
    RES_VALID,
    SCAN_OUT,
    RES_DATA,
    HRDATA,
    CHECKED_COUNT
  } checked_t;

  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_sample_n = 1'b1;
  logic rst_ahb_n = 1'b1;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h000;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        res_ready = 1'b0;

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
    .rf_i          (2'b00),
    .rf_q          (2'b00),
    .rf_mark       (1'b0),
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
    .res_ready     (res_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // check bookkeeping
  bit        checking = 1'b0;
  string     failures[$];
  longint    unknown_count[CHECKED_COUNT];
  realtime   first_unknown[CHECKED_COUNT];
  longint    edges_checked = 0;
  longint    valid_edges = 0;
  int        reads_checked = 0;

  function automatic void note(input checked_t which, input bit unknown);
    if (unknown) begin
      if (unknown_count[which] == 0) first_unknown[which] = $realtime;
      unknown_count[which]++;
    end
  endfunction

  // Every output is sampled in the clock generator just before the edge, so
  // the values are the settled ones of the previous cycle, in RTL and gates.
  function automatic void check_outputs(input bit core_rising);
    if (!checking) return;
    edges_checked++;
    note(HREADYOUT, $isunknown(ahb_hreadyout));
    note(HRESP, $isunknown(ahb_hresp));
    note(IRQ, $isunknown(irq));
    note(RES_VALID, $isunknown(res_valid));
    note(SCAN_OUT, $isunknown(scan_out));
    if (core_rising && res_valid === 1'b1) begin
      valid_edges++;
      note(RES_DATA, $isunknown(res_data));
    end
  endfunction

  // clocks
  logic        hreadyout_before_edge;
  logic        hresp_before_edge;
  logic [31:0] hrdata_before_edge;

  initial begin
    #3.0;
    forever begin
      check_outputs(!clk_core);
      clk_core = !clk_core;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #7.3;
    forever begin
      check_outputs(1'b0);
      clk_sample = !clk_sample;
      #(SAMPLE_PERIOD / 2.0);
    end
  end

  initial begin
    #5.5;
    forever begin
      check_outputs(1'b0);
      hreadyout_before_edge = ahb_hreadyout;
      hresp_before_edge = ahb_hresp;
      hrdata_before_edge = ahb_hrdata;
      clk_ahb = !clk_ahb;
      #(AHB_PERIOD / 2.0);
    end
  end

  // AHB master
  task automatic ahb_read(input logic [11:0] address, input string name,
                          output logic [31:0] data);
    int waits;

    @(posedge clk_ahb);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= 1'b0;

    waits = 0;
    do begin
      @(posedge clk_ahb);
      waits++;
    end while (hreadyout_before_edge !== 1'b1 && waits < WAIT_LIMIT);
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;

    waits = 0;
    do begin
      @(posedge clk_ahb);
      waits++;
    end while (hreadyout_before_edge !== 1'b1 && waits < WAIT_LIMIT);

    data = hrdata_before_edge;
    if (waits >= WAIT_LIMIT) begin
      failures.push_back($sformatf("%s read timed out", name));
    end else if (hresp_before_edge !== 1'b0) begin
      failures.push_back($sformatf("%s read response %b", name, hresp_before_edge));
    end else begin
      reads_checked++;
      note(HRDATA, $isunknown(data));
    end
  endtask

  // stimulus
  logic [31:0] id_word;
  logic [31:0] status_word;

  initial begin
    // power-up state, every register unknown
    // By default the resets stay high for the first 100 ns, so the clocks run
    // before the reset. With +reset_at_power_up they are low from time zero, so
    // that no edge before the reset can clear a register that has no reset.
    if ($test$plusargs("reset_at_power_up")) begin
      rst_core_n = 1'b0;
      rst_sample_n = 1'b0;
      rst_ahb_n = 1'b0;
    end
    #100.7;
    $display("before reset: ahb_hreadyout %b ahb_hresp %b irq %b res_valid %b",
             ahb_hreadyout, ahb_hresp, irq, res_valid);
    rst_core_n = 1'b0;
    rst_sample_n = 1'b0;
    rst_ahb_n = 1'b0;
    #1.0;
    checking = 1'b1;

    #400.0;
    rst_sample_n = 1'b1;
    #13.1;
    rst_core_n = 1'b1;
    @(posedge clk_ahb);
    rst_ahb_n <= 1'b1;

    #1000.0;
    @(posedge clk_core);
    res_ready <= 1'b1;

    ahb_read(ADDR_ID, "ID", id_word);
    if (id_word !== ID_VALUE) failures.push_back($sformatf("ID read %h", id_word));
    ahb_read(ADDR_STATUS, "STATUS", status_word);

    #2000.0;
    finish_check();
  end

  initial begin
    #20000.0;
    failures.push_back("sequence did not finish");
    finish_check();
  end

  // verdict
  task automatic finish_check();
    string names [CHECKED_COUNT];
    string failed_names;

    names = '{"ahb_hreadyout", "ahb_hresp", "irq", "res_valid", "scan_out",
              "res_data", "ahb_hrdata"};
    checking = 1'b0;
    for (int index = 0; index < CHECKED_COUNT; index++) begin
      if (unknown_count[index] != 0) begin
        $display("unknown %s in %0d samples, first at %0.3f ns", names[index],
                 unknown_count[index], first_unknown[index]);
        failures.push_back(names[index]);
      end
    end
    if (edges_checked == 0) failures.push_back("no clock edge checked");
    if (reads_checked != 2) failures.push_back("read data not checked");

    $display("edges checked %0d, res_valid high on %0d clk_core edges, read data phases %0d",
             edges_checked, valid_edges, reads_checked);
    $display("ID %h STATUS %h", id_word, status_word);
    if (failures.size() == 0) begin
      $display("XCHECK PASS");
      $finish_and_return(0);
    end
    failed_names = failures[0];
    for (int index = 1; index < failures.size(); index++) begin
      failed_names = {failed_names, ", ", failures[index]};
    end
    $display("XCHECK FAIL %s", failed_names);
    $finish_and_return(1);
  endtask

endmodule
