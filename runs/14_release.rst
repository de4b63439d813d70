Run 14: release 1.2 from a clean checkout
=========================================

Commit 5df64b1: release 1.1's RTL (commit 075d2bc, frozen) and flow (commit 8470978), the ECO of release 1.2 in ``eco/``, 8 threads for each flow. We cloned the repository at 5df64b1 into an empty folder, pointed ``build/`` at an empty build folder and ran ``make signoff``, then ``make handoff`` and ``make handoff-readback`` in the same checkout. Nothing was carried over from earlier runs, and the checkout stayed at 5df64b1 throughout. ``make signoff`` ran in its new form for the first time as a whole: release 1.1's flow, then its sign-off and own checks beside the ECO flow, then the ECO's sign-off and own checks, each sign-off at six jobs.

Reproduction
------------

Every stage ran from synthesis without an error. The layouts came out as run 13 left them, so run 13's layout figures and ``runs/13_eco_cells.png`` hold for the release:

.. list-table::
   :header-rows: 1

   * - file
     - run 14 against run 13
   * - release 1.1: ``routed.def``, ``final.def``
     - byte-identical
   * - ECO: ``routed.def``, ``final.def``
     - byte-identical
   * - ECO: every report under ``build/eco/flow/reports`` but the run times
     - byte-identical (timing, electrical, scan chains and ends, trunk report and trunk comparison, eco_apply's report)

.. list-table:: Stage times, run 14 (``reports/*.runtime``)
   :header-rows: 1

   * - stage
     - seconds
   * - release 1.1: synthesis, placement, clock trees
     - 65, 332, 170
   * - release 1.1: global route, repairs and timing
     - 19 + 80 + 116 + 40
   * - release 1.1: trunk routing, detailed routing
     - 686, 2,037
   * - release 1.1: hold ECO slow then fast, timing, views
     - 31, 352, 250, 128
   * - ECO: synthesis of the patched RTL, eco_apply
     - 61, 549
   * - ECO: hold ECO slow then fast, timing, views
     - 56, 372, 290, 127

Release 1.1's flow took 71 minutes (20:27 to 21:38) and the ECO 25 minutes after it (to 22:02). eco_apply took 549 s against run 13's 431 s, because release 1.1's sign-off and own checks shared the machine.

Sign-off
--------

Release 1.1, ``signoff run signoff/acq_engine.toml -j 6 --out build/signoff/full``, from 21:38 to 23:25 (107 minutes)::

    PASS  bench        12 of 12 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 1330 s
    PASS  rtl          7 of 7 items passed, 1513 s
    PASS  drc          3 of 3 items passed, 6182 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=20524 synth_cells=46067 die_area_um2=5.2193e+06 core_area_um2=5.1178e+06 cell_area_um2=8.4314e+05 wire_length_um=2.2402e+06 power_mw=5.873 period_ns=10 setup_slack_ns=0.20116 hold_slack_ns=0.052851 ...
    SIGNOFF PASS acq_engine: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

ECO, ``signoff run signoff/acq_engine_eco.toml -j 6 --out build/signoff/eco``, from 22:02 to 23:49 (107 minutes)::

    PASS  bench        15 of 15 items passed, 68 s
    PASS  frozen       7 of 7 items passed, 383 s
            note: placement: frozen.except allows 36 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  mutants      2 of 2 items passed, 1650 s
    PASS  rtl          7 of 7 items passed, 1816 s
    PASS  drc          3 of 3 items passed, 6271 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=20524 synth_cells=46156 die_area_um2=5.2193e+06 core_area_um2=5.1178e+06 cell_area_um2=8.4475e+05 wire_length_um=2.2554e+06 power_mw=5.8842 period_ns=10 setup_slack_ns=0.16348 hold_slack_ns=0.052808 ...
    SIGNOFF PASS acq_engine_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The ECO's figures equal run 13's to the last digit: setup +0.163, +3.605 and +4.334 ns and hold +0.219, +0.143 and +0.055 ns at the slow, typical and fast corners in func, shift's worst hold +0.053 ns, IR drop 1.13 mV (0.09%), 5.88 mW, 51,402 placed cells, 247 cells added, 36 removed, none moved or resized, 861 nets rerouted. Coverage was 98.66% of lines and 97.97% of branches, and 29 of 30 and 20 of 20 mutants were caught, with mutant 3 surviving. The bench's runs took 26.4 s of simulation together under the load of both sign-offs, against the 40 s that ``design.json`` allows.

The checkout had no lock folder beside it, so both printed N/A for the lock. The release run below compared it. The record check compared each release's figures with its rows in ``runs/signoff.csv`` (run 12's for release 1.1, run 13's for the ECO) and found them within bounds.

Own checks: ``make -k own-checks`` and ``make -k eco-own-checks`` both passed (status 0), and every planted case was rejected. On the ECO database: utilization 54.20% with 51,410 cells and macros, insertion delay 2.235 ns and skew 0.493 ns, scan shift through 10 of 10 chains, every chain end the flop nearest its pin, 457 trunk nets with no segment off the rule and all 457 identical to release 1.1's, the strict antenna deck clean, the four-state check on the patched RTL and the landing check passed.

``make signoff`` took 3 hours 22 minutes in all (20:27 to 23:49), within the four hours aimed at, and exited 0 with each of its four parts at status 0.

Hand-off
--------

``make handoff`` wrote 17 files from the ECO database in 381 s, with 5df64b1 as the commit of each in ``MANIFEST.tsv``. ``make handoff-readback`` passed in 172 s: the LEF and the GDS agree on the outline and the 180 pins to 0.000 um, the Liberty model's port slacks lie within 12.7 ps (setup) and 17.9 ps (hold) of the flat netlist's at the slow corner and 5.3 and 4.8 ps at the fast one, and a chip-level netlist routed to all 178 signal pins. Each read-back rejected its planted fault. These are run 13's figures again.

Release run
-----------

``signoff run signoff/acq_engine_eco.toml -j 12 --release --out build/signoff/eco_release`` ran from a second checkout of 5df64b1, with the lock folder beside it and ``build/`` pointing at run 14's build folder, beside the ECO's DRC above, from 23:37 to 00:03. It took 26 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  bench        15 of 15 items passed, 49 s
    PASS  frozen       7 of 7 items passed, 378 s
            note: placement: frozen.except allows 36 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  rtl          7 of 7 items passed, 1159 s
    PASS  lvs          11 of 11 items passed, 1492 s
    PASS  drc          3 of 3 items passed, 1526 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

``signoff/pending`` was empty and the lock was compared. The release bars leave out the kit's extra DRC rules for a block of over 10,000 cells, and the ECO's whole sign-off above ran them with no marker. Its figures equal the whole sign-off's.

Release 1.2's figures
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 14's rebuild)
     - release 1.2 (run 14)
   * - setup, slow corner (sign-off)
     - +0.201 ns
     - +0.163 ns
   * - hold, slow, typical and fast corners (sign-off, func)
     - +0.219, +0.143, +0.054 ns
     - +0.219, +0.143, +0.055 ns
   * - worst hold, shift mode (sign-off)
     - +0.053 ns
     - +0.053 ns
   * - clk_core insertion delay and skew (own check, extracted)
     - 2.234 ns, 0.491 ns
     - 2.235 ns, 0.493 ns
   * - trunk nets, segments off the rule
     - 457, 0
     - 457, 0, every trunk net identical to release 1.1's
   * - placed cells (sign-off, fill aside)
     - 51,192
     - 51,402
   * - cells added, removed, moved, resized; nets rerouted (sign-off's frozen)
     -
     - 247, 36, 0, 0; 861
   * - equivalence
     - proved
     - proved against the patched RTL's synthesis (13 of 21,208 compare points of the rtl check on random cycles, as in 1.1)
   * - IR drop VDD and VSS, power
     - 0.08%, 0.09%, 5.87 mW
     - 0.08%, 0.09%, 5.88 mW
   * - DRC (extra rules included), LVS
     - clean, matched
     - clean, matched

What failed or went unchecked
-----------------------------

- The whole sign-offs compared no lock, because the first checkout had no lock folder beside it. The release run compared it.
- The ECO's weaknesses of run 13 stay: 121 of the 246 added cells are synthesis buffers copied with the cones, the new cells are spread over about 640 by 410 um, the route summary was not run on the ECO, and the four-state check fails on ``scan_out`` alone on the final netlists of both releases (:doc:`13_eco`).
- The release ran the bench of commit 5df64b1, with three ECO runs. The two runs and the ``irq`` monitor that commit 9a2fadb added later passed on run 13's ECO build, which this run reproduced, but were not part of the release's sign-off (:doc:`../doc/verification`, Runs).
- Mutant 3 survives, as in release 1.1.
