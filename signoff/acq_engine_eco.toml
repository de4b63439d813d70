# acq_engine release 1.2 sign-off: the capture-complete interrupt as an ECO on release 1.1's
# final database, judged with the same limits
include = ["signoff/acq_engine.limits.toml", "signoff/acq_engine.power.toml"]
design = "$eco/design.json"
patience = 4

[vars]
eco = "build/eco"

[files]
synth = "$eco/flow/synth.v"
odb = "$eco/flow/final.odb"
gds = "$eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# handshake levels, each into a two-flop synchroniser
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_in_reset", "irq_level", "capture_start", "capture_ack", "capture_done", "sample_in_reset"]
reason = "one-bit levels of the AHB bridge, the interrupt and the front-end start and done handshakes"

# resets, released through their synchronisers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_sample_n"]
modes = ["func"]
reason = "asynchronous pin resets, released two edges later by acq_reset_sync"

# data held steady while a synchronised level says so
[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_wdata"]
reason = "AHB bridge holding registers, steady while the request level is high; the core loads them after the request synchroniser"

[[crossing]]
scheme = "qualified"
from = ["response_rdata", "response_error"]
reason = "core read data and response, steady while the acknowledge level is high; the slave uses them after the acknowledge synchroniser"

[[crossing]]
scheme = "qualified"
from = ["capture_nco_word", "capture_window_offset", "capture_segments"]
reason = "pass settings held steady while the start level is high; the front end loads them when the synchronised start rises"

# AHB inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "word transfers only, so the byte address, burst, protection and lock are not used, and NONSEQ and SEQ are served alike"

# scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chains after placement; functional mode holds scan_en low"

# Release 1.1's final database is the start. The ECO adds cells and takes the old input cones
# of the three changed registers away; everything else stays where it was. The cells in except
# are those that eco/eco_apply.py swept (its report's "removed" lines, antenna diodes aside),
# and the two new flops, which are new sinks of the leaf net clknet_4_1__leaf_clk_core_free_1_output.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
except = [
  "_45243_", "_45244_", "_45247_", "_45250_", "_45252_", "_45255_",
  "_45256_", "_45257_", "_45258_", "_45260_", "_45262_", "_45263_",
  "_45385_", "_45387_", "_45390_", "_45392_", "_45394_", "_45395_",
  "_45398_", "_45399_", "_45400_", "_45401_", "_45404_", "_45406_",
  "_45409_", "_45410_", "_45418_", "_45420_", "_45421_", "_62756_",
  "_62757_", "_62758_", "place14186", "place14190", "place14216", "place14379",
  "u_regs.captured_flag$_DFFE_PN0P_", "u_regs.irq_enable[2]$_DFFE_PN0P_",
]
reason = "the patch replaces the input cones of irq_level and of response_rdata bits 2 and 7, whose old cells read nothing else and were removed, and adds the flops of STATUS[7] CAPTURED and IRQ_ENABLE[2] as new sinks on an existing leaf clock net"

# The ECO's own targets
# The patched synthesis puts 244 cells in the input cones of the five registers that change,
# and two of them are new flops, so the ECO must add 246 cells. We allow a tenth more for the
# buffers and antenna diodes that repair and the hold ECO may add, 271 in all. Each added cell
# brings its own nets and those whose lower wires it crosses, which are routed again; four nets
# an added cell bounds that at 1,084. Nothing of release 1.1 may move or change size, and only
# the 36 swept cells may go.
[[goal]]
figure = "cells_added"
max = 271

[[goal]]
figure = "nets_rerouted"
max = 1084

[[goal]]
figure = "cells_removed"
max = 36

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
