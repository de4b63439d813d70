`timescale 1ns/1ps
// Bound into acq_regs. It prints the clk_core cycles, counted from the first
// edge, in which a capture completes, a STATUS write with bit 7 set reaches
// the register file, an ABORT command acts on the pass, and CAPTURE_VALID is
// first seen high. Each input is taken as it stands before the edge, so an
// event printed for a cycle is the one that the register file acts on at the
// end of that cycle.
module acq_landing_probe (
  input wire clk,
  input wire completion,
  input wire capture_valid,
  input wire status_write,
  input wire abort
);

  longint cycle = 0;
  logic   capture_valid_before = 1'b0;

  always @(posedge clk) begin
    if (completion) $display("landing probe: cycle %0d completion", cycle);
    if (capture_valid && !capture_valid_before) $display("landing probe: cycle %0d capture_valid", cycle);
    if (status_write) $display("landing probe: cycle %0d status_write", cycle);
    if (abort) $display("landing probe: cycle %0d abort", cycle);
    capture_valid_before <= capture_valid;
    cycle <= cycle + 1;
  end

endmodule

// The completion cycle is the one in which the pass leaves CAPTURE_RUN on the
// front end's done level. CAPTURE_VALID sets at its end unless an ABORT acts
// in the same cycle, which is why we take the condition and not the flag.
bind acq_regs acq_landing_probe u_landing_probe (
  .clk           (clk),
  .completion    ((pass_state == CAPTURE_RUN) && capture_done_sync),
  .capture_valid (capture_valid),
  .status_write  (register_write && (access_address == ADDR_STATUS) && access_wdata[7]),
  .abort         (abort_command)
);
