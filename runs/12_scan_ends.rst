Run 12: scan chain ends at their pins, release 1.1
==================================================

RTL of commit 075d2bc (frozen), flow scripts of commit 8470978, 8 threads. Run 12 is the first run with the new chain order of ``flow/scan_stitch.py`` and the release run of 1.1. We cloned the repository at d1c1b60 into an empty folder, pointed ``build/`` at an empty build folder and started ``make signoff``. During detailed routing the checkout was fast-forwarded to 8470978, whose only change is the case script ``tests/cases/scan/move_head.py``, which no flow stage reads and which the own checks run after the flow. A scratch run of the same flow scripts in another folder gave byte-identical ``routed.def`` and ``final.def`` files, so the result does not depend on the build folder.

Cause and fix
-------------

Run 11 started and ended each chain at the west end of its strip, which is where the old serpentine turned. Two chains started and nine ended farther from their scan pin than the nearest flop of the chain, by up to 1,850 um at chain 7's end, so their port nets ran that much longer than needed. The stitching stage now picks the flop nearest ``scan_in[n]`` as the head and the next one nearest ``scan_out[n]`` as the tail, leaving out synchroniser stages, which may not end a chain. Between them the strip's south half runs out to the east and its north half back to the west, each as a serpentine of an odd number of sub-rows, so the chain comes back to the scan pins. The scan links inside the chains add up to about the same length as before (159,577 um against 159,172 um, pin links aside, on the stitched placement), and ``repair_design`` put 43 buffers on long scan wires where run 11 put 50.

``flow/scan_ends.py`` is the new own check. It traces every chain in the final database from ``scan_in[n]`` through buffers and delay cells to ``scan_out[n]`` and compares each end with the nearest flop of its chain, synchroniser stages aside, allowing 20 um for the legalisation after stitching. On run 11's final database it fails 11 ends, and ``scan-ends-case`` shows it rejecting a copy of run 12's database with chain 0's first flop moved 1,000 um east.

.. list-table:: Chain ends, Manhattan distance from the pin to the flop in um (``scan_ends.py`` on each final database)
   :header-rows: 1

   * - chain
     - first flop, run 11
     - first flop, run 12 (nearest)
     - last flop, run 11
     - last flop, run 12 (nearest)
   * - 0
     - 43.9
     - 43.9
     - 978.1
     - 70.0
   * - 1
     - 915.4
     - 914.2
     - 894.7
     - 890.4
   * - 2
     - 922.8
     - 919.8
     - 925.0
     - 897.1
   * - 3
     - 980.4
     - 975.5
     - 992.8
     - 953.7
   * - 4
     - 1,046.0
     - 1,042.3
     - 1,205.2
     - 1,017.8
   * - 5
     - 1,301.2
     - 1,301.2
     - 2,352.7
     - 1,285.8
   * - 6
     - 2,395.4
     - 1,808.9
     - 2,348.9
     - 1,793.9
   * - 7
     - 987.8
     - 987.8
     - 2,817.3
     - 968.0
   * - 8
     - 1,959.3
     - 1,724.1
     - 2,470.0
     - 1,699.0
   * - 9
     - 2,805.4
     - 2,790.7
     - 2,785.9
     - 2,780.4

Chains 1 to 9 lie in strips north of the scan pins, so their first link is still about a millimetre or more wherever it starts. In run 12 every end is the nearest flop to within 0.1 um.

Flow
----

.. list-table:: Flow stage times, run 12 (``build/flow/reports/*.runtime``)
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, pins, scan, power grid
     - 64, 6, 2, 2, 6
   * - placement, scan stitch
     - 353, 38
   * - clock trees, global route and its repairs and timing
     - 231, 27 + 104 + 144 + 43
   * - trunk routing, detailed routing
     - 775, 2,070
   * - hold ECO, slow then fast (the slow pass changed nothing)
     - 38, 288
   * - timing reports after routing and after the slow ECO, final timing
     - 98, 43, 98
   * - views
     - 99

The flow took 76 minutes, from 06:41 to 07:56. Detailed routing ran two antenna rounds after its first pass, and the hold ECO put 17 delay cells in at the fast corner and routed 133 nets again, none of them a clock net. The flow's final timing read setup +0.201 ns and hold +0.219 ns at the slow corner, hold +0.054 ns at the fast one. Its electrical report lists two nets over the fanout limit of 8, ``net15381`` (8 cell inputs and 7 antenna diodes) and ``net17142`` (5 and 5). Sign-off sets antenna diodes aside in its fanout count, and its electrical check passed.

Whole sign-off
--------------

``make signoff`` then ran ``signoff run signoff/acq_engine.toml -j 12 --out build/signoff/full`` with ``make -k own-checks`` beside it, from 07:56. The checkout had the lock folder beside it this time, so the lock was compared in this run too.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 531 s
           note: survivor 3 (all): rtl/acq_bin_reader.sv:73: u_search.u_bin_reader.accumulate is never reset
   PASS  routing      6 of 6 items passed, 803 s
   PASS  ir           2 of 2 items passed, 1067 s
   PASS  lvs          11 of 11 items passed, 1489 s
   PASS  drc          3 of 3 items passed, 5335 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

DRC ran the kit's main and extra rules with no marker in 5,335 s. The sign-off took 89 minutes, and ``make signoff`` 2 hours 44 minutes in all (06:41 to 09:25).

Own checks: every target passed (``build/own_checks.status`` 0), and every planted case was rejected. Utilization 54.16% with 51,200 cells and macros, clock insertion 2.234 ns and skew 0.491 ns on the final database, scan shift through 10 of 10 chains, every chain end the flop nearest its pin, 0 trunk segments off the rule on 457 trunk nets, strict antenna deck with no marker. The unit tests included the new clock gating test (10 runs passed, 4 planted-fault runs failed as required). The four-state reset check ran in the version of commit 8470978, with the clocks running before the reset only.

Release run
-----------

``signoff run signoff/acq_engine.toml -j 6 --release --out build/signoff/release`` ran on the same build, beside the DRC decks of the whole sign-off and ``make handoff``, and took 26 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 268 s
   PASS  routing      6 of 6 items passed, 775 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  lvs          11 of 11 items passed, 1366 s
   PASS  ir           2 of 2 items passed, 1493 s
   PASS  rtl          7 of 7 items passed, 1546 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars leave out the kit's extra DRC rules for a block of over 10,000 cells, and the whole sign-off above ran them. The record check compared the figures with ``runs/signoff.csv``, which run 10 recorded, and found all 16 within bounds. ``--record`` cannot be given with ``--release``, so ``runs/signoff.csv`` still held run 10's figures after the release. A later recording run wrote run 12's figures there (see Recording run below).

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - run 11
     - run 12
   * - setup, func, slow corner
     - +0.160 ns
     - +0.201 ns
   * - hold, slow, typical and fast
     - +0.197, +0.144, +0.054 ns
     - +0.219, +0.143, +0.053 ns
   * - setup at the typical and fast corners (func)
     - +3.639, +4.351 ns
     - +3.606, +4.334 ns
   * - clock_latency_ns, clock_skew_ns, port_skew_ns (sign-off's)
     - 2.019, 0.639, 0.586 ns
     - 2.014, 0.639, 0.586 ns
   * - clock slew
     - 65 ps
     - 65.5 ps
   * - IR drop
     - 0.08% on VDD (0.97 mV), 0.09% on VSS (1.12 mV)
     - 0.08% on VDD (1.00 mV), 0.09% on VSS (1.13 mV)
   * - power at the typical corner, workload run
     - 5.87 mW
     - 5.87 mW
   * - die area, utilization, placed cells
     - 5,219,310 um2, 54.16%, 51,175
     - 5,219,310 um2, 54.16%, 51,192
   * - wire length
     - 2,241,773 um
     - 2,240,245 um
   * - coverage, lines and branches
     - 98.7%, 98.0%
     - 98.7%, 98.0%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (the survivor is mutant 3, as before)

The worst path of each mode, corner and check is in ``runs/12_worst_paths.txt``. The worst fast-corner hold path in shift mode now runs from ``rst_core_n`` to its synchroniser's second stage (+0.053 ns, group asynchronous).

Recording run
-------------

After the release, ``signoff run signoff/acq_engine.toml -j 12 --record --out build/signoff/record12`` ran the whole sign-off once more on run 12's build, from a checkout at commit 9291ade. The commits after 8470978 change documents, the four-state check's second run and the chip-level read-back, and no flow stage or sign-off input. It took 99 minutes, 5,958 s of them in DRC with the extra rules.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5958 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_block_cycles=20524 synth_cells=46067 die_area_um2=5.2193e+06 core_area_um2=5.1178e+06 cell_area_um2=8.4314e+05 wire_length_um=2.2402e+06 power_mw=5.873 period_ns=10 setup_slack_ns=0.20116 hold_slack_ns=0.052851 timed_endpoints=28066 exceptions=24 excepted_endpoints=520 max_delays_ns=121.09
   SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, as in the whole sign-off above, and the figures agree with the release run's table above to the digits it gives. ``runs/signoff.csv`` now holds run 12's figures, and later runs are compared with them.

Hand-off
--------

``make handoff`` wrote the 17 files of the set into ``build/handoff/``, with steps of 7 minutes in all on two threads beside sign-off, and the manifest names ``v1.0-5-g8470978`` for each file. ``make handoff-readback`` passed and rejected both planted faults:

.. code-block:: text

   check_lef_gds: PASS outline and 180 pins (180 in the LEF, 180 in the GDS), largest difference 0.000 um
   compare_port_slack: PASS slow, 175 ports, 320 slacks compared, 2 reset bounds listed only; largest setup difference +12.7 ps at res_data[5], largest hold difference +17.9 ps at ahb_hready
   compare_port_slack: PASS fast, 175 ports, 320 slacks compared, 2 reset bounds listed only; largest setup difference +5.3 ps at res_data[40], largest hold difference +4.8 ps at ahb_hready

``make pin-table-check`` found the pin table of :doc:`../doc/integration` equal to the new LEF. The clock insertion delays changed by at most 12 ps against run 11 (clk_core at the slow corner: earliest 1.551, mean 1.911 and latest 2.124 ns).

Not run or left open
--------------------

- The hand-off set was not read by a chip-level netlist, and the sign-off command was not run on it.
- The checkout was fast-forwarded once during the flow, as said above. The flow scripts did not change, and the scratch run with the same scripts gave the same databases.
- The four-state check with the resets low from time zero (commit ba03cb1) came after the release commit, and ran on the RTL of the release in CI on commit ccdf449.
- The weaknesses listed in :doc:`../doc/verification` stay, apart from the scan chain ends, which this run closed, and the survivor mutant, which the clock gating unit test now catches outside sign-off.
