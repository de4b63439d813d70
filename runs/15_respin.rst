Run 15: respin of release 1.2 as release 2.0
============================================

RTL of release 1.2 (the ECO's patch folded into ``rtl/`` at commit 1041d4e), flow scripts of commit 8e012e5, 8 threads. Run 15 is the first whole build of release 2.0, the respin that puts release 1.2's capture-complete interrupt into the base layers, adds spare cells for metal-only fixes and takes back the area that release 1.2's flow spent on tie cells and oversized clock leaves. It ran in the working build folder, with each stage rerun when its inputs changed: the flow up to global placement once, the stages from the tie and spare stage on again after the review of the plan (design review, R4-1 and R4-2), and the routed database's timing ECO a third time once it also repaired setup. It is not a release run. Sign-off ran on the final database with ``--record``, with the own checks beside it.

Cause and fix
-------------

Release 1.2's README gave 8,993 ABC buffers at synthesis, and its ECO carried 121 of them into the layout. The main flow never placed them: ``flow/floorplan.py`` has removed every buffer of the synthesized netlist since the flow's first version, and the ECO, which copied its cones straight from the synthesized netlist, was the only path around that. Synthesis now leaves out ABC's buffer pass. The logic does not change (37,163 cells either way), and the buffers that the layout needs come from ``repair_design`` after global placement, as before.

The waste was elsewhere. The floorplan gives every constant input its own tie cell, and release 1.2's final database had 7,170 of them (52,037 um2, 6% of the standard-cell area), 5,247 on the RESET_B pins of flops without reset. ``flow/share_ties.tcl`` now lets up to eight neighbouring loads within 40 um share one tie cell after global placement. The tree builder also put an sg13g2_buf_16 on each leaf cluster of at most 8 sinks, and the clock network drew 61% of release 1.2's power (3.589 of 5.884 mW, ``make power-classes`` on run 14's sign-off table). The leaf buffer is now an sg13g2_buf_8, and a leaf takes at most 7 sinks, so that a spare flop can join it.

Trials on the tree stage's database, with the placement of this run:

.. list-table:: Leaf buffer and cluster size, tree stage (``flow/clock_report.tcl``; clock group power from ``report_power`` at the slow corner with default activity, for comparison only)
   :header-rows: 1

   * - leaf buffer, sinks
     - insertion (ns)
     - skew (ns)
     - clock group power
     - clock cells
   * - builder's choice (buf_16), 8
     - 2.446
     - 0.512
     - 9.21 mW
     - 1,255 buf_16, 155 buf_8
   * - buf_4, 8
     - 2.477
     - 0.550
     - 6.76 mW
     - 570 buf_16, 685 buf_4, 165 buf_8
   * - buf_8, 8
     - 2.438
     - 0.508
     - 7.58 mW
     - 570 buf_16, 836 buf_8
   * - buf_8, 7 (taken)
     - 2.451
     - 0.518
     - 8.05 mW
     - 634 buf_16, 917 buf_8

The buf_4 leaves saved the most power but took the skew to 0.550 ns of the 0.6 ns limit before routing, so the buf_8 was taken.

Routing left two endpoints 0.190 ns short of setup at the slow corner. Both start at combiner 0's cell register (``cell0_i[14]``), whose net the tree stage's hold repair had given two sg13g2_dlygate4sd3_1 (1.3 ns) ahead of a fanout buffer that feeds the detector's squares, a path that had 0.62 ns to spare in release 1.1. The routed database's timing ECO (``flow/hold_eco.py``) now repairs setup at the slow corner before hold, by sizing and buffering only. It resized the fanout buffer to sg13g2_buf_2 and an inverter to sg13g2_inv_2, routed 15 nets again with every other net held, and setup came to +0.247 ns on extraction.

Cells, buffers and spares
-------------------------

Synthesis with the buffer pass gave release 1.2 46,156 cells, 37,163 of them logic and 8,993 buffers, and without it release 2.0 has 37,173, the same 37,163 logic cells and the ten buffers that join output ports to their constant (``reports/synth_cells.txt``). After global placement 7,180 tie cells served 7,170 loads, and ``share_ties.tcl`` left 957 tiehi and 210 tielo cells. The spare stage then added 76 clusters of 16 cells (16,134 um2), worst register 141.5 um from its cluster against 150 um (``runs/15_spares.png``, ``check_spares.py`` on the placed and the final database).

.. list-table:: Standard cells by class in the final databases (fill and decap aside; ``check_spares.py`` and an odb count)
   :header-rows: 1

   * - class
     - release 1.2 (run 14)
     - release 2.0 (run 15)
   * - flops
     - 6,245, 396,744 um2
     - 6,245, 396,753 um2
   * - logic gates
     - 30,893, 282,099 um2
     - 30,900, 282,070 um2
   * - buffers and delay cells
     - 7,003, 112,714 um2
     - 6,899, 99,523 um2
   * - tie cells
     - 7,170, 52,037 um2
     - 1,167, 8,470 um2
   * - clock gates and antenna diodes
     - 91, 1,156 um2
     - 80, 1,096 um2
   * - spare cells with their ties
     - none
     - 1,216, 16,134 um2
   * - all standard cells
     - 51,402, 844,750 um2
     - 46,507, 804,046 um2

.. list-table:: Buffers and delay cells by origin after each stage of run 15 (``make buffer-census``; count, um2)
   :header-rows: 1

   * - origin
     - global placement
     - placement
     - tree
     - global route
     - final
   * - port buffers
     - 141, 1,112
     - 141, 1,112
     - 141, 1,119
     - 141, 1,130
     - 141, 1,130
   * - placement repair
     - 3,177, 24,957
     - 4,301, 33,476
     - 4,357, 34,809
     - 4,426, 35,778
     - 4,426, 35,780
   * - scan stitching
     -
     -
     - 22, 319
     - 22, 319
     - 22, 319
   * - clock tree
     -
     -
     - 1,544, 50,070
     - 1,544, 50,070
     - 1,544, 50,070
   * - hold repair and SRAM input hold
     -
     -
     - 526, 8,304
     - 750, 11,962
     - 766, 12,223
   * - spare buf_8
     -
     - 76, 1,793
     - 76, 1,793
     - 76, 1,793
     - 76, 1,793

Release 1.2's final database had 1,410 clock tree buffers in 60,779 um2 and 788 hold and SRAM input delay cells and buffers in 12,579 um2, the rest as above within a few cells. Of the 6,975 buffers and delay cells in run 15's final database, 1,635 sit in the lanes, 1,551 in the clock tree, 895 in the detector, 632 in the front end, 406 and 375 in the two combiners, 346 in the bin reader and 274 in the register file, and no more than 226 in any other unit (76 of the 78 without a unit are spares).

The floorplan reports 51.98% utilization with every constant input on its own tie cell (release 1.2: 51.96%). With the ties shared it would be 51.12%, and the spares bring placement's start to 51.44%. The final database holds 804,046 um2 of standard cells, 40,704 um2 (4.8%) below release 1.2, spares included, against the goal of at most 844,750 um2.

Power
-----

Both columns come from sign-off's power table (typical corner, the bench's workload run, capture included) summed by ``flow/power_classes.py``, release 1.2's on run 14's sign-off and release 2.0's on run 15's. Each class equals sign-off's own group.

.. list-table:: Power by class, mW
   :header-rows: 1

   * - class
     - release 1.2 (run 14)
     - release 2.0 (run 15)
   * - clock network (1,447 and 1,577 cells)
     - 3.589
     - 3.493
   * - registers
     - 1.866
     - 1.866
   * - combinational
     - 0.344
     - 0.346
   * - macros
     - 0.085
     - 0.085
   * - total
     - 5.884
     - 5.790
   * - leakage, every class
     - 0.016
     - 0.015

.. list-table:: Power by unit, mW
   :header-rows: 1

   * - unit
     - release 1.2
     - release 2.0
   * - clock tree
     - 3.549
     - 3.453
   * - lanes
     - 0.775
     - 0.775
   * - registers
     - 0.569
     - 0.570
   * - AHB slave
     - 0.203
     - 0.203
   * - front end
     - 0.173
     - 0.173
   * - combiner 0, combiner 1
     - 0.141, 0.132
     - 0.141, 0.132
   * - code memory and replica
     - 0.091
     - 0.091
   * - bridge, bin reader, detector
     - 0.064, 0.063, 0.063
     - 0.064, 0.063, 0.063
   * - search sequencer, sample buffer, result port
     - 0.045, 0.016, 0.002
     - 0.045, 0.016, 0.002

The respin saves 0.094 mW (1.6%), all of it in the clock tree, against the goal of at most 5.884 mW. The trial on the tree stage's database had promised more (the clock group 12.6% lower at the slow corner with default activity), but at the typical corner over the workload the tree's buffers fell only from 3.549 to 3.453 mW. The registers' clock pins (1.81 mW of internal power) and the wire stay, and the builder used more branch buffers (634 sg13g2_buf_16 against 570 in the trial with 8 sinks a leaf). The register file's 0.570 mW and the AHB slave's 0.203 mW are almost all internal power of their flops, which makes them the next place to look.

Sign-off and own checks
-----------------------

``signoff run signoff/acq_engine.toml -j 12 --record`` on the final database ended SIGNOFF PASS, 28 checks passed and none failed, lock N/A because the build's checkout had no lock beside it, record N/A because the run wrote it. The goals of the respin passed with it. It wrote run 15's figures to ``runs/signoff.csv`` under ``acq_engine``.

.. list-table:: Before and after (sign-off's figures unless an own check is named)
   :header-rows: 1

   * - figure
     - release 1.2 (run 14)
     - release 2.0 (run 15)
   * - synthesized cells, buffers
     - 46,156, 8,993
     - 37,173, 10
   * - placed standard cells, spares among them
     - 51,402
     - 46,507, 1,216
   * - standard-cell area, share of the core
     - 844,750 um2, 54.20%
     - 804,046 um2, 53.40%
   * - tie cells
     - 7,170
     - 1,167
   * - buffers and delay cells
     - 7,003, 112,714 um2
     - 6,975, 101,316 um2 (76 spare buf_8 among them)
   * - power, clock network
     - 5.884 mW, 3.589 mW
     - 5.790 mW, 3.493 mW
   * - setup, slow corner
     - +0.163 ns
     - +0.247 ns
   * - hold, slow, typical and fast (func)
     - +0.219, +0.143, +0.055 ns
     - +0.234, +0.159, +0.051 ns
   * - insertion delay and skew (``flow/clock_report.tcl``, final database)
     - 2.235 ns, 0.493 ns
     - 2.224 ns, 0.494 ns
   * - trunk nets, segments off the rule (``flow/trunk_report.py``)
     - 457, 0
     - 523, 0
   * - wire length
     - 2,255,432 um
     - 2,253,557 um
   * - IR drop, worst rail
     - 0.09%
     - 0.08%
   * - flow time, 8 threads
     - 71 min (release 1.1) and 25 min (ECO)
     - 92 min to the views on the first pass, then 17 min for the timing ECO again

The own checks ran beside sign-off. The unit tests stopped the first set: the reset order test's register model kept release 1.1's two IRQ_ENABLE bits, so it failed 36 of 37 sequences on IRQ_ENABLE's new bit 2, and make then left out every layout check. With the model at three bits (37 of 37, the planted bridge fault still caught in 32 of 36) the set ran again. ``make xcheck-netlist`` then stopped on a netlist path that make had read before its folder was defined, and ``check_spares.py --tree`` failed on the two clock-gate group nets at the tap, whose eight loads include an antenna diode. Both were fixed and run again by hand on the same database: the four-state check passed on the final netlist and failed on the copy with its ``scan_out`` gates held open, and the spare check passed with 1,055 flop leaves of at most 7 loads and failed on the planted eighth sink. Every other own check passed with its planted case, except these:

- The strict antenna deck found two nets over the limit at a ratio of 240 against 200, at four gates of SB4's BIST address pins. They are shared tie nets, each tying 8 SRAM pins, and the deck counts no tie cell as a diode. Commit 5eb2247 gives every SRAM pin a tie of its own again, as in releases 1.1 and 1.2, which costs about 11,700 um2 on this placement. It has not been routed yet.
- ``make handoff`` wrote the hand-off set, and its read-back passed the LEF against the GDS, the footprint of the hand-off LEF and the chip-level route to 178 of 178 pins. The timing model's hold at ahb_hready, ahb_hsel and ahb_htrans[1] came out 28.3 ps better than the flat netlist's at the slow corner, against a tolerance of 20 ps (17.9 ps at the same ports in release 1.2), so the model check failed, and its planted case failed with it. The fast corner, where hold binds, agrees within 7.8 ps. The cause was found after the run. The flat path from ahb_hready to ``u_ahb_slave.state[0]`` took the flop's hold time as -0.239 ns, and the same path on the SDF that the model is characterised from took -0.267 ns, the maximum value of the SDF's ``(HOLD (negedge D) ...)`` triple, which ``write_sdf`` computes from the late slews. ``flow/handoff_sdf_derate.py`` now writes each hold and removal check with its minimum value in both places. With that, both corners' models were written again from run 15's hand-off database in a scratch folder, and the model check passed: at most 4.2 ps of hold difference (``ahb_hrdata[23]``) and 11.1 ps of setup difference (``ahb_hrdata[28]``) at the slow corner, -4.9 ps and 5.8 ps at the fast one, with the three AHB inputs within 0.1 ps. The planted case then failed on res_ready alone, as it must.

Not run on run 15: ``make signoff`` from a clean checkout (the own checks ran in two sets and three checks by hand), ``signoff run --release``, and the lock comparison. The ties of the SRAM pins changed after the run, so the next run must repeat the flow from the spare stage on.
