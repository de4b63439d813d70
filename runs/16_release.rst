Run 16: release 2.0 candidate from a clean checkout
===================================================

A clean clone with ``build/`` linked to an empty folder, on a newly set-up machine. ``make signoff`` ran from commit fb092ca (flow scripts as at commit 25bb60c, 8 threads for each flow stage). Its own checks stopped at the model test because pytest was not installed on that machine, and make then left out every layout check. Commit 40e3e36 (a Makefile change only; no flow stage reads it) made the layout checks a target of their own. With pytest installed, ``make -k own-checks`` ran again on the same build. ``make release`` then ran on that build, followed by ``make handoff`` and ``make handoff-readback`` in the same checkout at commit 76fb755.

Results
-------

The flow took about 35 minutes from synthesis to the views (``reports/*.runtime``: detailed routing 719 s, trunk routing 440 s, hold ECO 135 s slow and 141 s fast, global placement 128 s).

``signoff run signoff/acq_engine.toml -j 12 --out build/signoff/full``: SIGNOFF PASS, 30 passed, with the lock compared. Frozen, rebuilt, levels and faults were N/A. DRC took 2,300 s. The record check compared the run with run 15's row of ``runs/signoff.csv`` and passed.

``signoff run signoff/acq_engine.toml -j 12 --release --out build/signoff/release`` (``make release``): SIGNOFF PASS, 30 passed, with the lock compared, and ``signoff/pending`` holding the strict antenna row below. Sign-off does not run that check, so it is listed there as an own check that failed.

.. list-table:: Before and after (sign-off's figures unless an own check is named)
   :header-rows: 1

   * - figure
     - release 1.2 (run 14)
     - run 15
     - run 16
   * - synthesized cells
     - 46,156
     - 37,173
     - 37,173
   * - placed cells (sign-off)
     - 51,402
     - 46,507
     - 48,128
   * - standard-cell area, utilization
     - 844,750 um2, 54.20%
     - 804,046 um2, 53.40%
     - 815,800 um2, 53.63%
   * - tie nets (``check_ties.py``)
     - 7,170 ties
     - 1,167 ties
     - 2,785 tie nets, widest 81.9 um
   * - buffers and delay cells at final (``make buffer-census``)
     - 7,003, 112,714 um2
     - 6,975, 101,316 um2
     - 6,976, 101,316 um2
   * - spares (``check_spares.py``)
     - none
     - 76 clusters, 1,216 cells, 16,134 um2, worst register 141.5 um
     - the same
   * - power, clock network, registers, combinational, macros (mW)
     - 5.884, 3.589, 1.866, 0.344, 0.085
     - 5.790, 3.493, 1.866, 0.346, 0.085
     - 5.792, 3.495, 1.866, 0.345, 0.085
   * - setup, slow corner
     - +0.163 ns
     - +0.247 ns
     - +0.282 ns
   * - hold, slow, typical and fast (func)
     - +0.219, +0.143, +0.055 ns
     - +0.234, +0.159, +0.051 ns
     - +0.233, +0.159, +0.052 ns
   * - insertion delay, skew (``flow/clock_report.tcl``, final database)
     - 2.235, 0.493 ns
     - 2.224, 0.494 ns
     - 2.228, 0.491 ns
   * - trunk nets, segments off the rule
     - 457, 0
     - 523, 0
     - 523, 0
   * - wire length
     - 2,255,432 um
     - 2,253,557 um
     - 2,273,894 um
   * - IR drop
     - 0.09%
     - 0.08%
     - 0.08%

Every SRAM pin has its own tie cell again (commit 5eb2247), so run 16 has 11,754 um2 more cell area than run 15. Both goals still hold: 815,800 um2 against 844,750, and 5.792 mW against 5.884.

Own checks
----------

On the second pass, every own check passed and rejected its planted case, except the strict antenna deck. It passed: floorplan and utilization on the placed and final databases, the clock report, the scan shift through 10 of 10 chains, the scan chain ends, the trunk report, the footprint against release 1.2's record, the four-state check on the RTL and on the final netlist, the landing check, the unit and model tests, the spare check on the placed and final databases, and the tie check.

- The strict antenna deck failed with 18 markers on two nets, worst ratio 240 against 200 (220 tolerated). The nets are tie_L_LO_898_net (SB4, A_BIST_ADDR[2]) and tie_L_LO_226_net (SB1, A_BIST_ADDR[2]), each a tie cell of its own on one SRAM pin. SB4's net is 1.44 um of Metal2 from a tie beside the pin (read from the final database). The kit's layouts of both SRAMs, run alone through the same deck, gave no markers. So the ratio comes from the pin's gate inside the SRAM with the tie and its stub added. Release 1.2 passed this deck with a longer wire on the same pin. The cause has not been found. One remedy not yet tried is an antenna diode beside the tie of each tie net into an SRAM pin, as a scripted ECO on the routed database. It is still open.

Hand-off
--------

``make handoff`` wrote the hand-off set and ``make handoff-readback`` passed, each planted case failing as it must:

- LEF against GDS: outline and 180 pins, largest difference 0.000 um.
- Timing model against the flat netlist, slow corner: 175 ports; largest setup difference +11.4 ps (ahb_hrdata[28]) and largest hold difference +4.2 ps (ahb_hrdata[14]).
- The same at the fast corner: +5.8 ps (res_data[30]) and -5.0 ps (res_data[40]).
- Chip-level route: 178 of 178 block pins.
- Footprint of the hand-off LEF against release 1.2's record.

Not run on this build: the unit map and the layout pictures.
