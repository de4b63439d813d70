Run 18: release 2.0 from a clean checkout
=========================================

Release 2.0 built from a clean checkout of commit 29cebac, which holds the antenna ECO of run 17, then the whole sign-off, the own checks, the hand-off with its read-back and the release sign-off on the result.

How it was built
----------------

``git clone`` of the main branch at commit 29cebac into a new folder, with ``build/`` linked to an empty folder and nothing else in the tree. The commands ran one after the other, each with its defaults (the flow on 8 threads a stage, sign-off at ``-j 12``, the hand-off on 2 threads):

- ``make signoff``: 9,611 s in all. The flow from synthesis to the hand-off views took 79 minutes, then the whole sign-off 80 minutes (DRC 4,815 s of it) with the own checks beside it (42 minutes, the strict antenna deck 1,507 s of those), then the power by class, one minute.
- ``make handoff handoff-readback``: 476 s.
- ``make release``: 1,258 s.

The flow's longest stages were detailed routing (1,580 s), the trunks' routing (939 s), the hold ECO (283 s slow, 266 s fast), global placement (279 s), the clock tree (250 s) and the antenna ECO (241 s). The machine is the one that ran run 17.

A second whole sign-off with ``--record`` ran on the same build from a second clean clone of 29cebac, at ``-j 8``, beside the last 17 minutes of the whole sign-off's DRC, the hand-off and the release sign-off (see Recording run below).

Same layout as run 17
---------------------

The final DEF is byte-identical to run 17's. The two final GDS files are the same size and differ only in the date fields of their BGNLIB and BGNSTR records (347 of 6,515,996 records, read by a short Python script run by hand, not committed). The synthesized netlist is byte-identical too. The route summary (``flow/route_summary.py``) and the power table by class and unit (``flow/power_classes.py``) are the same as run 17's, but for the stages' run times.

Results
-------

``signoff run signoff/acq_engine.toml -j 12 --out build/signoff/full`` (``make signoff``): SIGNOFF PASS, 30 passed, with the lock compared. Frozen, rebuilt, levels and faults were N/A. The record check compared 16 figures with run 15's row of ``runs/signoff.csv`` and passed. DRC's note says that density was not checked, as on every run (:doc:`../doc/verification`, the table of checks not run).

.. list-table:: Release 1.2 against release 2.0 (sign-off's figures unless an own check is named)
   :header-rows: 1

   * - figure
     - release 1.2 (run 14)
     - release 2.0 (run 18)
   * - synthesized cells
     - 46,156 (8,993 of them ABC buffers)
     - 37,173, no ABC buffer
   * - buffers and delay cells at final (``make buffer-census``)
     - 7,003, 112,714 um2
     - 6,976, 101,316 um2
   * - spares (``check_spares.py``)
     - none
     - 76 clusters, 1,216 cells, 16,134 um2, worst register 141.5 um from its cluster
   * - tie nets (``check_ties.py``)
     - 7,170 ties
     - 2,785, widest 81.9 um
   * - antenna diodes at SRAM inputs (``antenna_eco.py``)
     - none
     - 22, 87 nets routed again
   * - standard-cell area
     - 844,750 um2
     - 815,920 um2
   * - utilization at final, filler aside (``check_floorplan.py``)
     - 54.20%, 51,410 cells and macros
     - 53.63%, 48,158 cells and macros
   * - power: total, clock network, registers, combinational, macros (mW)
     - 5.884, 3.589, 1.866, 0.344, 0.085
     - 5.790, 3.493, 1.866, 0.345, 0.085
   * - setup, slow corner
     - +0.163 ns
     - +0.282 ns
   * - hold, worst corner (fast)
     - +0.055 ns
     - +0.052 ns
   * - insertion delay, skew (``flow/clock_report.tcl``, final database)
     - 2.235, 0.493 ns
     - 2.223, 0.491 ns
   * - trunk nets, segments off the rule
     - 457, 0
     - 523, 0 of 4,247
   * - wire length
     - 2,255,432 um
     - 2,274,335 um
   * - IR drop, worst rail
     - 0.09%
     - 0.08% (VDD), 0.07% (VSS)
   * - strict antenna deck
     - clean
     - 0 markers, none tolerated
   * - ``make signoff`` from a clean checkout
     - 3 h 22 min (release 1.1's flow and sign-off, then the ECO and its sign-off)
     - 2 h 40 min

The goals of the respin hold: 815,920 um2 against 844,750, and 5.790 mW against 5.884.

Own checks
----------

``make -k own-checks`` beside the sign-off: every own check passed and rejected its planted case (``build/own_checks.status`` 0). These are the floorplan and utilization check on the placed and final databases, the clock report (insertion 2.223 ns and skew 0.491 ns over 5,978 sinks on the final database), the scan shift through 10 of 10 chains, the scan chain ends, the trunk report, the footprint against release 1.2's record, the four-state check on the RTL and on the final netlist, the landing check (6 trials), the unit and model tests, the spare check on the placed and final databases, the tie check, the power sources (456 on each rail), and the strict antenna deck, which found no marker. ``make power-classes`` passed with its planted cases: 5.790 mW in 230,943 instances.

Hand-off
--------

``make handoff`` and ``make handoff-readback`` passed, each planted case failing as it must. The manifest names commit 29cebac for each of its 17 files.

- LEF against GDS: outline and 180 pins, largest difference 0.000 um.
- Timing model against the flat netlist, slow corner: 175 ports; largest setup difference +11.4 ps (ahb_hrdata[28]), largest hold difference +4.2 ps (ahb_hrdata[14]).
- The same at the fast corner: +5.7 ps (res_data[16]) and -5.0 ps (res_data[40]).
- Chip-level route: 178 of 178 block pins, no violation.
- Footprint of the hand-off LEF and database against release 1.2's record.

Release sign-off
----------------

``signoff run signoff/acq_engine.toml -j 12 --release --out build/signoff/release`` (``make release``) on this build: SIGNOFF PASS, 30 passed, with the lock compared and ``signoff/pending`` empty (0 bytes). Frozen, rebuilt, levels and faults were N/A. The record check compared 16 figures with run 15's row and passed. Its DRC left out the kit's extra rules, as sign-off does for a release of over 10,000 cells; the whole sign-off above ran them. Its figures are those of the whole sign-off.

Recording run
-------------

``signoff run signoff/acq_engine.toml -j 8 --record --out build/signoff/record`` in a second clean clone of 29cebac, whose ``build/flow`` was a link to this build's: SIGNOFF PASS, 29 passed, with the lock compared, in 4,704 s (DRC 4,691 s). Record was N/A, since the run wrote its 14 figures to ``runs/signoff.csv`` under ``acq_engine`` and compared nothing. Its figures are those of the whole sign-off above. The file is committed as that run wrote it, and later runs are compared with run 18's figures.

Not done
--------

- The estimate in ``antenna_eco.py`` is not the deck. It may miss a net that the deck would fail, so the strict deck on the final layout stays the check. It may also put diodes where none are needed: 20 of the 22 nets were not over the deck's limit before the ECO (:doc:`17_release`).
- The own ties of every SRAM pin (commit 5eb2247) were added for a cause that was misread. They stay, since sharing them again has not been through a run.
- Metal density was not checked: the GDS has filler cells but no metal fill.
