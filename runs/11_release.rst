Run 11: release 1.0 from a clean checkout
=========================================

RTL of commit 075d2bc (frozen), flow scripts of commit f907563, 8 threads. Run 11 is the release run. We cloned the repository at f907563 into an empty folder, pointed ``build/`` at an empty build folder, and ran ``make signoff`` and then ``make handoff`` and ``make handoff-readback`` there, with nothing carried over from earlier runs. The only flow change since run 10 is that the floorplan, pin and scan stitch stages now stop on a failed Tcl command, so the run also tells whether any of them had been passing over an error.

Reproduction
------------

Every stage ran from synthesis. No stage reported an error, and the databases came out as run 10 left them:

.. list-table::
   :header-rows: 1

   * - file
     - run 11 against run 10
   * - ``floorplan.odb``, ``pins.odb``, ``scan_stitch.odb``
     - byte-identical (checked on a scratch rebuild before the commit as well)
   * - ``routed.def``, ``final.def``
     - byte-identical
   * - ``final.odb`` (hand-off copy)
     - the same sha256 (9ad86fbb8a6e8a99)
   * - ``final.gds``
     - the same 6,413,576 records, equal except the date fields of the library and structure headers
   * - SPEF of each corner
     - equal except the ``*DATE`` line

So every layout figure of run 10 holds for the release, and the pictures in ``runs/`` (made from run 10's database) show the released layout.

.. list-table:: Flow stage times, run 11 (``build/flow/reports/*.runtime``)
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis, floorplan, pins, scan, power grid
     - 73, 6, 1, 1, 7
   * - placement, scan stitch
     - 424, 60
   * - clock trees, global route and its repairs and timing
     - 224, 30 + 111 + 163 + 56
   * - trunk routing, detailed routing
     - 875, 1,963
   * - hold ECO, slow then fast (the slow pass changed nothing)
     - 41, 385
   * - timing reports after routing and after the slow ECO
     - 124, 60
   * - final timing, views
     - 147, 170

The flow took 84 minutes from the start of ``make signoff`` to the views (02:15 to 03:39), more than half of it in the two routing sessions.

Whole sign-off
--------------

``make signoff`` then ran ``signoff run signoff/acq_engine.toml -j 12 --out build/signoff/full`` with ``make -k own-checks`` beside it. The checkout had no lock folder next to it, so the lock check printed N/A there. The release run below compared the lock and passed it.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 245 s
   PASS  routing      6 of 6 items passed, 725 s
   PASS  ir           2 of 2 items passed, 1210 s
   PASS  lvs          11 of 11 items passed, 1720 s
   PASS  drc          3 of 3 items passed, 6571 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC ran the kit's main and extra rules with no marker, and took 6,571 s, against 6,183 s on run 10. The sign-off took 108 minutes, and ``make signoff`` 3 hours 12 minutes in all (02:15 to 05:27).

Own checks: every target passed (``build/own_checks.status`` 0), and every planted case was rejected. Utilization 54.16% with 51,183 cells and macros, clock insertion 2.240 ns and skew 0.485 ns on the final database, scan shift through 10 of 10 chains, 0 trunk segments off the rule on 457 trunk nets, strict antenna deck with no marker.

Release run
-----------

``signoff run signoff/acq_engine.toml -j 6 --release --out build/signoff/release`` ran from a second checkout of f907563, whose ``build/`` pointed at run 11's build folder, beside the DRC decks of the whole sign-off. It took 30 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 320 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  lvs          11 of 11 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 1565 s
   PASS  ir           2 of 2 items passed, 1625 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release of over 10,000 cells leaves out the kit's extra DRC rules, which the release run's drc note says. The whole sign-off above ran them. The record check compared the run's figures with ``runs/signoff.csv`` (run 10's) and found all 16 within its bounds.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - figure
     - run 11
   * - setup, func and shift, slow corner
     - +0.160 ns
   * - hold, slow, typical and fast
     - +0.197, +0.144, +0.054 ns
   * - setup at the typical and fast corners (func)
     - +3.639, +4.351 ns
   * - clock_latency_ns, clock_skew_ns, port_skew_ns (sign-off's)
     - 2.019, 0.639, 0.586 ns
   * - clock slew
     - 65 ps
   * - IR drop
     - 0.08% on VDD (0.97 mV), 0.09% on VSS (1.12 mV), with the 456 TopMetal2 crossings of each rail as sources
   * - power at the typical corner, workload run
     - 5.87 mW
   * - die area, utilization, placed cells
     - 5,219,310 um2, 54.16%, 51,175
   * - wire length
     - 2,241,773 um
   * - coverage, lines and branches
     - 98.7%, 98.0%
   * - mutants, all and control
     - 29 of 30, 20 of 20 (the survivor is mutant 3, as before)

The worst path of each mode, corner and check is in ``runs/11_worst_paths.txt``, equal line for line to run 10's.

Hand-off
--------

``make handoff`` wrote the 17 files of the set into ``build/handoff/`` in 8.5 minutes on two threads, with sign-off running beside it. The manifest names commit f907563 for each file. ``make handoff-readback`` passed and rejected both planted faults again:

.. code-block:: text

   check_lef_gds: PASS outline and 180 pins (180 in the LEF, 180 in the GDS), largest difference 0.000 um
   compare_port_slack: PASS slow, 175 ports, 320 slacks compared, 2 reset bounds listed only; largest setup difference +12.6 ps at res_data[5], largest hold difference +16.8 ps at ahb_hready
   compare_port_slack: PASS fast, 175 ports, 320 slacks compared, 2 reset bounds listed only; largest setup difference +5.2 ps at res_data[40], largest hold difference +4.6 ps at ahb_hsel

The clock insertion delays in the set, with the grade's derates (earliest, mean and latest sink, ns):

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - slow
     - fast
   * - clk_core
     - 5,976
     - 1.563, 1.916, 2.130
     - 0.722, 0.871, 1.005
   * - clk_sample
     - 182
     - 0.410, 1.028, 1.167
     - 0.180, 0.468, 0.534
   * - clk_ahb
     - 100
     - 0.250, 0.279, 0.307
     - 0.117, 0.135, 0.152

Not run or left open
--------------------

- The hand-off set was not read by a chip-level netlist, and the sign-off command was not run on it.
- The reset release order test (``tests/unit/reset_order``) was written after the release commit and ran on commit 959bd2f, whose RTL is the release's. It is not part of run 11's own checks.
- The weaknesses listed in :doc:`../doc/verification` stay as they were: scan chain ends not nearest their pins, and the survivor mutant's gap in the testbench.
