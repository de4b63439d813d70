// irq against the flags and enables that the bus has shown, checked every clk_ahb cycle
`timescale 1ns/1ps

module acq_irq_monitor (
  input logic        clk_ahb,
  input logic        rst_ahb_n,
  input logic        rst_core_n,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic        ahb_hready,
  input logic [31:0] ahb_hwdata,
  input logic [31:0] ahb_hrdata,
  input logic        ahb_hresp,
  input logic        irq
);

  localparam logic [9:0] WORD_CTRL       = 10'h002;
  localparam logic [9:0] WORD_STATUS     = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;

  // irq may trail the end of the transfer that moves it by its synchroniser's latency, about three clk_ahb cycles
  localparam int SETTLE = 3;

  bit          enabled = 0;
  longint      cycles_checked = 0;

  // transfer in its data phase
  bit          data_phase = 0;
  bit          data_write = 0;
  logic [9:0]  data_word = '0;
  bit          data_cut = 0;
  bit          data_clean = 0;

  // DONE, ERROR, CAPTURED and IRQ_TEST in the bit order of IRQ_ENABLE
  logic [3:0]  flags_seen = '0;
  logic [3:0]  enable = '0;
  bit          enable_known = 1;

  int          since_clear = 0;
  int          since_raise = 0;
  int          low_due = -1;
  bit          low_seen = 0;
  bit          irq_before = 0;
  realtime     edge_time = 0;

  function automatic string flag_names(input logic [3:0] flags);
    string names;
    names = "";
    if (flags[0]) names = {names, " DONE"};
    if (flags[1]) names = {names, " ERROR"};
    if (flags[2]) names = {names, " CAPTURED"};
    if (flags[3]) names = {names, " IRQ_TEST"};
    return names == "" ? " none" : names;
  endfunction

  function automatic void fail(input string what);
    $display("BENCH FAIL irq %s at %0.3f us (IRQ_ENABLE %s, flags seen set:%s)", what, $realtime / 1000.0,
             enable_known ? $sformatf("0x%0h", enable) : "unknown", flag_names(flags_seen));
    $finish;
  endfunction

  function automatic logic [3:0] flags_of(input logic [31:0] status);
    return {status[11], status[7], status[5], status[4]};
  endfunction

  // irq comes from a flop on clk_ahb, so it moves on a rising edge or with rst_ahb_n
  always @(posedge clk_ahb) edge_time = $realtime;

  always @(irq) begin
    if (enabled && rst_ahb_n && $realtime != edge_time)
      fail($sformatf("changed to %b between clk_ahb edges", irq));
  end

  // Sample on the falling edge, as the AHB checker does.
  always @(negedge clk_ahb) begin
    logic [3:0] shown;

    // resets and writes that may lower irq
    if (!rst_core_n) begin
      flags_seen = '0;
      enable = '0;
      enable_known = 1;
      since_clear = 0;
      if (data_phase) data_cut = 1;
    end
    if (!rst_ahb_n) begin
      if (data_phase && data_write && data_word == WORD_IRQ_ENABLE) enable_known = 0;
      if (data_phase && data_write && data_word == WORD_STATUS) flags_seen &= ~flags_of(ahb_hwdata);
      data_phase = 0;
      low_due = -1;
    end else if (data_phase && data_write) begin
      if (data_word == WORD_IRQ_ENABLE || (data_word == WORD_STATUS && flags_of(ahb_hwdata) != 0)) since_clear = 0;
      if (data_word == WORD_STATUS) flags_seen &= ~flags_of(ahb_hwdata);
    end

    // end of a data phase
    if (rst_ahb_n && data_phase) begin
      if (!irq) low_seen = 1;
      if (ahb_hready) begin
        if (!ahb_hresp && !data_cut && data_word == WORD_IRQ_ENABLE) begin
          enable = data_write ? ahb_hwdata[3:0] : ahb_hrdata[3:0];
          enable_known = 1;
          since_raise = 0;
        end
        // A CTRL write with bit 3 sets IRQ_TEST whatever else it asks.
        if (!ahb_hresp && !data_cut && data_word == WORD_CTRL && data_write && ahb_hwdata[3]) begin
          if (enable[3] && !flags_seen[3]) since_raise = 0;
          flags_seen[3] = 1;
        end
        if (!ahb_hresp && !data_cut && data_word == WORD_STATUS && !data_write) begin
          shown = flags_of(ahb_hrdata);
          if (enabled && (flags_seen & ~shown) != 0)
            fail($sformatf("monitor: flags%s read clear after they were seen set, with no write of 1 or rst_core_n",
                           flag_names(flags_seen & ~shown)));
          if ((shown & ~flags_seen & enable) != 0) since_raise = 0;
          flags_seen = shown;
          if (enabled && enable_known && (shown & enable) == 0 && data_clean && since_clear > SETTLE && !low_seen)
            low_due = SETTLE;
        end
        data_phase = 0;
      end
    end

    // address phase taken by the next rising edge
    if (rst_ahb_n && ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      data_phase = 1;
      data_write = ahb_hwrite;
      data_word = ahb_haddr[11:2];
      data_cut = !rst_core_n;
      data_clean = since_clear > SETTLE;
      low_seen = 0;
    end

    if (enabled && rst_ahb_n) begin
      cycles_checked++;
      if (irq_before && !irq && since_clear > SETTLE)
        fail("fell with no write that clears a flag or an enable, and no reset");
      if (!irq && since_clear >= SETTLE && since_raise >= SETTLE && enable_known && (flags_seen & enable) != 0)
        fail("low with an enabled flag read set");
      if (irq && since_clear > SETTLE && enable_known && enable == 0)
        fail("high with IRQ_ENABLE 0");
      if (low_due >= 0) begin
        if (!irq) low_due = -1;
        else if (low_due == 0) fail("high through a STATUS read with no enabled flag set and the cycles after it");
        else low_due--;
      end
    end

    irq_before = irq;
    if (!rst_ahb_n) begin
      since_clear = 0;
      since_raise = 0;
    end else begin
      if (since_clear <= SETTLE) since_clear++;
      if (since_raise <= SETTLE) since_raise++;
    end
  end

endmodule
