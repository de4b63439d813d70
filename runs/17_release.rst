Run 17: release 2.0 with antenna diodes at SRAM inputs
======================================================

The strict antenna deck's miss of run 16 traced to its cause and closed by a scripted ECO on the routed database, then the whole sign-off, the own checks, the hand-off and the release sign-off on the result.

How it was built
----------------

On a newly set-up machine, in the main checkout with ``build/`` linked to an empty folder. The flow ran from synthesis to the hold ECO at commit c91e71d (8 threads a stage), whose flow files for those stages are the same as at commit 7a32852. The antenna ECO stage (``flow/antenna_eco.py``) was written on that build and ran three times on the same hold ECO output. The third run is the committed script of 7a32852, and the content stamps showed no other stage changed. ``make signoff`` then ran at commit 7a32852 in the same checkout, found every flow stage current, and ran the whole sign-off and the own checks. ``make handoff`` and ``make handoff-readback`` ran in a clean clone of 7a32852 with a copy of the build's ``build/flow``, beside the sign-off. ``make release`` ran last in the main checkout.

This is not a build from a clean checkout. Run 16 was, at commit fb092ca. Run 17 differs from it by the antenna ECO stage after the hold ECO. A clean-checkout run of 7a32852 or later has not been made.

This machine was slower than run 16's: detailed routing took 1,493 s (719 s on run 16), trunk routing 1,013 s, the hold ECO 255 s and 277 s, the antenna ECO 311 s, sign-off's DRC about 66 minutes, and the whole sign-off 80 minutes.

Cause of the strict antenna miss
--------------------------------

The strict deck's report on the GDS rebuilt at c91e71d gave the same 18 markers as run 16, on two pairs of gates at ratios 240.0 and 219.3 to 220.7. Each marker carries the deck's per-layer ratios. On SB4's gates the Metal1 ratio is 0.9, Metal2 84.8 and Metal3 154.3. The kit's 2-port SRAM layout run alone through the same deck with the limit lowered to 50 gives the same gate a Metal2 ratio of 81.9 and a Metal3 ratio of 0. So the extra 154 comes from Metal3 outside the SRAM.

A flood fill in the layout from the marked gates through GatPoly, Cont, Metal1, Via1, Metal2, Via2 and Metal3 (a KLayout script run by hand, not committed) found the Metal3. It is a 327 um wire of ``net18193`` along SB4's south edge, from the pin at the LEF position of A_ADDR[7] to a scan flop's SCD input east of the SRAM. The net's driver, ``load_slew18193`` (``sg13g2_buf_8``), joins that wire only through a jog on Metal4, so the deck counts no diode up to Metal3. SB1's pair is ``net18634`` on A_ADDR[1], 71 um2 of Metal3 in two runs. Runs 15 and 16 had read the markers as the tie nets of the neighbouring A_BIST_ADDR[2] pins, and that reading was wrong. The router's ``check_antennas`` passes both nets, because it does not add the SRAM's own Metal2 (the LEF's ``ANTENNAPARTIALMETALAREA``, 13.08 um2) to the ratio.

The ECO
-------

``flow/antenna_eco.py`` estimates each SRAM input's cumulative ratio up to Metal3 and puts an ``sg13g2_antennanp`` near each pin over 100 (``flow/README.rst``, Antenna diodes at SRAM inputs). On this build:

- 110 SRAM inputs estimated; the other nets into SRAM pins lie wholly on Metal3 and below with a driver of more than 0.16 um2 of diffusion. The estimate read 243 on ``net18193`` and 222 on ``net18634``, against the deck's 240 and 219 (``reports/antenna_eco_estimates.txt``).
- 22 diodes, the farthest 78.6 um from its pin, since the rows next to the SRAM edges had no free site nearer.
- 87 nets routed again, 22 of them with a diode and 65 whose wires crossed a diode, no clock net among them. No router violation, and ``check_antennas`` found no net.
- Timing from the final database's own sessions is as before the stage: setup +0.282 ns at the slow corner, hold +0.233 ns slow and +0.052 ns fast.

A first trial that put a diode beside the tie of each A_BIST_ADDR[2] pin (7 diodes) was routed but not run through the deck, once the flood fill had found the functional nets.

Results
-------

``signoff run signoff/acq_engine.toml -j 12 --out build/signoff/full`` (``make signoff``): SIGNOFF PASS, 30 passed, with the lock compared. Frozen, rebuilt, levels and faults were N/A. The record check compared the run with run 15's row of ``runs/signoff.csv`` and passed.

.. list-table:: Before and after (sign-off's figures unless an own check is named)
   :header-rows: 1

   * - figure
     - release 1.2 (run 14)
     - run 16
     - run 17
   * - synthesized cells
     - 46,156
     - 37,173
     - 37,173
   * - standard-cell area
     - 844,750 um2
     - 815,800 um2
     - 815,920 um2 (22 diodes, 120 um2)
   * - buffers and delay cells at final (``make buffer-census``)
     - 7,003, 112,714 um2
     - 6,976, 101,316 um2
     - 6,976, 101,316 um2
   * - tie nets (``check_ties.py``)
     - 7,170 ties
     - 2,785, widest 81.9 um
     - the same
   * - spares (``check_spares.py``)
     - none
     - 76 clusters, 1,216 cells, 16,134 um2, worst register 141.5 um
     - the same
   * - power, clock network, registers, combinational, macros (mW)
     - 5.884, 3.589, 1.866, 0.344, 0.085
     - 5.792, 3.495, 1.866, 0.345, 0.085
     - 5.790, 3.493, 1.866, 0.345, 0.085
   * - setup, slow corner
     - +0.163 ns
     - +0.282 ns
     - +0.282 ns
   * - hold, worst corner (fast)
     - +0.055 ns
     - +0.052 ns
     - +0.052 ns
   * - insertion delay, skew (``flow/clock_report.tcl``, final database)
     - 2.235, 0.493 ns
     - 2.228, 0.491 ns
     - 2.223, 0.491 ns
   * - trunk nets, segments off the rule
     - 457, 0
     - 523, 0
     - 523, 0
   * - wire length
     - 2,255,432 um
     - 2,273,894 um
     - 2,274,300 um
   * - IR drop, worst rail
     - 0.09%
     - 0.08%
     - 0.08% (VDD), 0.07% (VSS)
   * - strict antenna deck
     - clean
     - 18 markers, ratio 240
     - 0 markers, none tolerated

The goals hold: 815,920 um2 against 844,750, and 5.790 mW against 5.884.

Own checks
----------

``make -k own-checks`` beside the sign-off: every own check passed and rejected its planted case. These are the floorplan and utilization check on the placed and final databases, the clock report, the scan shift through 10 of 10 chains, the scan chain ends, the trunk report, the footprint against release 1.2's record, the four-state check on the RTL and on the final netlist, the landing check, the unit and model tests, the spare check on the placed and final databases, the tie check, the power sources, and the strict antenna deck. The strict deck took 1,420 s in KLayout and found no marker. ``make power-classes`` passed with its planted cases.

Hand-off
--------

``make handoff`` and ``make handoff-readback`` passed, each planted case failing as it must:

- LEF against GDS: outline and 180 pins, largest difference 0.000 um.
- Timing model against the flat netlist, slow corner: 175 ports; largest setup difference +11.4 ps (ahb_hrdata[28]), largest hold difference +4.2 ps (ahb_hrdata[14]).
- The same at the fast corner: +5.7 ps (res_data[16]) and -5.0 ps (res_data[40]).
- Chip-level route: 178 of 178 block pins.
- Footprint of the hand-off LEF and database against release 1.2's record.

Release sign-off
----------------

``signoff run signoff/acq_engine.toml -j 12 --release --out build/signoff/release`` (``make release``) on this build: SIGNOFF PASS, 30 passed, with the lock compared and ``signoff/pending`` empty. Its figures are those of the sign-off above.

Not done
--------

- No run from a clean checkout of commit 7a32852 or later.
- The estimate in ``antenna_eco.py`` is not the deck. It may miss a net that the deck would fail, so the strict deck on the final layout stays the check. It may also put diodes where none are needed: 20 of the 22 nets were not over the deck's limit before the ECO.
- The own ties of every SRAM pin (commit 5eb2247) were added for a cause that was misread. They stay, since sharing them again has not been through a run.
