# acq_engine sign-off: the flow's layout of the RTL; the limits come from the specification
include = ["signoff/acq_engine.limits.toml", "signoff/acq_engine.power.toml"]
design = "design.json"
patience = 4

# the final database; -D stage=scan_stitch judges the placed one with its chains
[vars]
flow = "build/flow"
stage = "final"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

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

# Release 2.0's own targets, beside the locked limits
# The respin pays for its spare cells with the tie cells that placement now shares, so the
# cell area, spares included, stays within release 1.2's 844,750 um2 (runs/signoff.csv, run 14).
[[goal]]
figure = "cell_area_um2"
max = 844750

# Power on the bench's workload stays within release 1.2's 5.884 mW (runs/signoff.csv, run 14).
[[goal]]
figure = "power_mw"
max = 5.884
