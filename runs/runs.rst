Runs
====

One row per run that decided something. Slack is the worst of all clocks at the slow corner with the grade's derates, in ns, and hold is the worst at any corner. From run 4 on, slack and hold are the sign-off command's where it ran. Before the clock tree all clocks are ideal. Area is the core area and the standard-cell area at the end of the run.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 8 8 9 9 8 26

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 1
     - dd4e702
     - placement
     - +1.071
     - 0
     - -0.523
     - not run
     - not run
     - core 5.10 mm2, cells 0.727 mm2 with scan flops, 52.03% at the floorplan

   * - 2
     - dd4e702
     - clock tree
     - +0.339
     - 0
     - +0.019
     - not run
     - not run
     - insertion 3.059 ns and skew 0.605 ns, over their limits
   * - 3
     - dd4e702
     - detailed route, GDS
     - +0.614
     - 0
     - -0.582
     - 0
     - 0 (router)
     - 495 trunk segments off the rule; 1 antenna net

   * - 4
     - 075d2bc (RTL)
     - detailed route, whole sign-off
     - +0.338
     - 0
     - -0.137
     - 0
     - 0 (router); DRC 101 markers of NW.b1 in the wells deck, extra rules stopped unfinished
     - insertion 2.475 ns, skew 0.784 ns (extracted); 567 trunk segments off the rule; IR drop 0.08%

   * - 5
     - 075d2bc (RTL), 99d811f (flow)
     - detailed route, whole sign-off
     - +0.263
     - 0
     - -0.041
     - 0
     - 0 (router); DRC 101 markers of NW.b1, three extra decks unfinished
     - insertion 2.203 ns, skew 0.487 ns (extracted); 504 trunk segments off the rule; IR drop 0.08%; LVS matched

   * - 6
     - 075d2bc (RTL), e22e62a (flow)
     - detailed route, whole sign-off to its verdict (SIGNOFF OPEN)
     - +0.246
     - 0
     - -0.054
     - 0
     - 0 (router); DRC 102 markers of NW.b1 at the SRAMs' short edges, every other deck clean
     - insertion 2.178 ns, skew 0.489 ns (extracted); 462 trunk segments off the rule; 6 SRAM pins over their slew limit; IR drop 0.07%; LVS matched

   * - 7
     - 075d2bc (RTL), bb13041 (flow)
     - detailed route, whole sign-off to its verdict (SIGNOFF FAIL on the stale NW.b1 pending row; DRC clean)
     - +0.190
     - 0
     - -0.030
     - 0
     - 0 (router); DRC clean on every deck
     - insertion 2.193 ns, skew 0.488 ns (extracted); 473 trunk segments off the rule; 12 pins over a slew limit (1 SRAM pin); IR drop 0.09%; LVS matched
   * - 8
     - 075d2bc (RTL), 3c5460a (flow)
     - detailed route, whole sign-off to its verdict (SIGNOFF OPEN, slack the only open check)
     - +0.150
     - 0
     - -0.0006
     - 0
     - 0 (router); DRC clean on every deck
     - insertion 2.249 ns, skew 0.488 ns (extracted); 461 trunk segments off the rule; no pin over a slew limit; IR drop 0.09%; LVS matched
   * - 9
     - 075d2bc (RTL), eab79ac (flow)
     - detailed route with the trunks first, hold ECO; sign-off stopped after LVS
     - +0.163
     - 0
     - +0.054
     - 0
     - 0 (router); sign-off's routing check 72 spacing faults and 24 shorts, LVS 23 shorts, all at trunk patches left out of the held shapes; DRC not finished
     - insertion 2.240 ns, skew 0.485 ns; 0 trunk segments off the rule; the ECO changed no clock net
   * - 10
     - 075d2bc (RTL), 3c38ff8 (flow)
     - as run 9 with the trunks' patches held; hold ECO, whole sign-off to its verdict (SIGNOFF FAIL, routing failed on a stale pending row only)
     - +0.160
     - 0
     - +0.054
     - 0
     - 0 (router); sign-off routing and LVS clean; DRC clean on every deck
     - insertion 2.240 ns, skew 0.485 ns; 0 trunk segments off the rule; IR drop 0.09%; the one failing item a stale pending row
   * - 11
     - 075d2bc (RTL), f907563 (flow)
     - release: clean checkout, ``make signoff`` (SIGNOFF PASS, own checks passed), ``make handoff`` and its read-back, ``signoff run --release`` (SIGNOFF PASS)
     - +0.160
     - 0
     - +0.054
     - 0
     - 0 (router); sign-off routing, LVS and DRC clean
     - byte-identical to run 10's databases; the same figures
   * - 12
     - 075d2bc (RTL), 8470978 (flow)
     - release 1.1: scan chains from the flop nearest each scan_in pin to the one nearest each scan_out pin; clean checkout, ``make signoff`` (SIGNOFF PASS, own checks passed), ``make handoff`` and its read-back, ``signoff run --release`` (SIGNOFF PASS)
     - +0.201
     - 0
     - +0.053
     - 0
     - 0 (router); sign-off routing, LVS and DRC clean
     - 54.16%, 51,192 placed cells; insertion 2.234 ns, skew 0.491 ns; 0 trunk segments off the rule; all 20 chain ends nearest their pins
   * - 13
     - 075d2bc (RTL) with eco/rtl.patch, 8470978 (flow), 2926743 (ECO)
     - release 1.1 rebuilt, then the capture-complete interrupt as an ECO on its final database; ECO sign-off SIGNOFF PASS, own checks passed, ``make handoff`` and its read-back passed; not a release run
     - +0.163
     - 0
     - +0.053
     - 0
     - 0 (router); sign-off routing, LVS and DRC clean
     - 247 cells added, 36 removed, none moved, 861 nets rerouted; 51,402 placed cells; insertion 2.235 ns, skew 0.493 ns; 457 trunk nets identical to release 1.1's
   * - 14
     - 5df64b1
     - release 1.2 from a clean checkout: ``make signoff`` (release 1.1 and the ECO, both sign-offs SIGNOFF PASS, own checks passed), ``make handoff`` and its read-back, ``--release`` on the ECO configuration SIGNOFF PASS with the lock compared
     - +0.163
     - 0
     - +0.053
     - 0
     - 0 (router); sign-off routing, LVS and DRC clean
     - layouts byte-identical to run 13's; 247 cells added, 36 removed, 861 nets rerouted; insertion 2.235 ns, skew 0.493 ns
   * - 15
     - 8e012e5
     - release 2.0 respin in the working build: flow to GDS and views, whole sign-off with ``--record`` (SIGNOFF PASS), own checks, ``make handoff`` and its read-back
     - +0.247
     - 0
     - +0.051
     - 0
     - 0 (router); sign-off routing, LVS and DRC as in the record
     - core 5.12 mm2, cells 804,046 um2 with 1,216 spare cells (release 1.2: 844,750 um2); power 5.790 mW; strict antenna deck 2 nets over, hand-off model 28.3 ps off at three AHB inputs
   * - 16
     - fb092ca (flow), 40e3e36 (own checks)
     - release 2.0 candidate from a clean checkout: ``make signoff`` (SIGNOFF PASS, lock compared), own checks, ``make release`` SIGNOFF PASS, ``make handoff`` and its read-back passed
     - +0.282
     - 0
     - +0.052
     - 0
     - 0 (router); sign-off routing, LVS and DRC clean
     - cells 815,800 um2, 53.63%; power 5.792 mW; insertion 2.228 ns, skew 0.491 ns; strict antenna deck 2 nets at ratio 240
   * - 17
     - c91e71d (flow to the hold ECO), 7a32852 (antenna ECO, sign-off, own checks, hand-off)
     - release 2.0 with antenna diodes at 22 SRAM inputs, in the working checkout from an empty build folder: ``make signoff`` (SIGNOFF PASS, lock compared), own checks all passed, ``make handoff`` and its read-back passed, ``make release`` SIGNOFF PASS
     - +0.282
     - 0
     - +0.052
     - 0
     - 0 (router); sign-off routing, LVS and DRC clean; strict antenna deck 0 markers
     - cells 815,920 um2; power 5.790 mW; insertion 2.223 ns, skew 0.491 ns
   * - 18
     - 29cebac
     - release 2.0 from a clean checkout: ``make signoff`` (SIGNOFF PASS, lock compared), own checks all passed, ``make handoff`` and its read-back passed, ``make release`` SIGNOFF PASS; a second whole sign-off with ``--record``
     - +0.282
     - 0
     - +0.052
     - 0
     - 0 (router); sign-off routing, LVS and DRC clean; strict antenna deck 0 markers
     - final DEF byte-identical to run 17's; cells 815,920 um2; power 5.790 mW; insertion 2.223 ns, skew 0.491 ns; ``make signoff`` 2 h 40 min
   * - 19
     - 0581b5b
     - release 2.1's spare-cell ECO on the working checkout's build of release 2.0, six trials; parts of sign-off and ``make eco-own-checks`` passed
     - +0.282
     - 0
     - +0.053
     - 0
     - 0 (router)
     - 13 spares used, 71 nets routed again; Metal4 and Via3 change on ``access_wdata[3]``
   * - 20
     - be059ab
     - release 2.1 from a clean checkout: ``make signoff`` (SIGNOFF PASS, 31 passed, lock compared, frozen against release 2.0), own checks but the reset order unit test passed, ``make handoff`` and its read-back passed, ``make release`` SIGNOFF PASS
     - +0.282
     - 0
     - +0.053
     - 0
     - 0 (router); sign-off routing, LVS and DRC clean; strict antenna deck 0 markers
     - base DEF equal to run 18's, ECO DEF byte-identical to run 19's; cells 815,919 um2, 0 added or moved; power 5.804 mW; insertion 2.223 ns, skew 0.492 ns; ``make signoff`` 3 h 6 min
   * - 21
     - b30fb6c
     - release 2.2 from a clean checkout: first pass SIGNOFF PASS with one own check failing (a register clock leaf at 8 loads), clock tree stage fixed and the flow rerun from it; ``make signoff SIGNOFF_ARGS=--record`` SIGNOFF PASS, 29 passed, every own check passed, ``make handoff`` and its read-back passed, ``signoff run --release`` SIGNOFF PASS, 30 passed
     - +0.112
     - 0
     - +0.053
     - 0
     - 0 (router); sign-off routing, LVS and DRC clean; strict antenna deck 0 markers
     - cells 814,898 um2, 48,038 placed; power 5.789 mW; insertion 2.248 ns, skew 0.496 ns; flow 52 min, second pass 87 min
   * - 22
     - b8d321f
     - antenna diodes beside every SRAM input and every gate that an SRAM drives (730 placed), working checkout; own checks passed, strict antenna deck no marker; sign-off: electrical failed on one slew miss, DRC not ended when recorded, no verdict line
     - +0.096 (flow's extraction)
     - 0
     - +0.053 (flow's extraction)
     - 0
     - 0 (router); sign-off antenna, routing and LVS passed; strict antenna deck 0 markers
     - slew u_sb1 A_ADDR[8] 0.6081 ns against 0.5952 ns; detailed routing 1,314 s and 2,628 s

   * - 23
     - 90569c2 (flow), 584115c (sign-off), e5d5fe2 (release)
     - release 2.3 from a clean checkout: the diodes of run 22 and the hold ECO's slew upsizing (one buf_2 to buf_4); whole sign-off SIGNOFF PASS, 29 passed, lock compared; own checks passed; hand-off read back
     - +0.096
     - 0
     - +0.053
     - 0
     - 0 (router); DRC 862 rules, no marker; LVS matched; strict antenna deck 0 markers
     - cells 818,706 um2, 48,737 placed cells; 5.793 mW; insertion 2.246 ns, skew 0.496 ns

The stage scripts of runs 2 and 3 ran before their commit, on the RTL of commit dd4e702; the records say how they differ from the committed scripts.

The RTL is frozen at commit 075d2bc, the RTL of runs 4 to 12. A later RTL change needs a reason from a report, a review or a failing test.

``runs/signoff.csv`` holds the main figures of the latest recorded run as ``signoff run --record`` wrote them. Sign-off compares later runs with it. Under ``acq_engine`` it holds run 23's figures, written by the whole sign-off ``signoff run signoff/acq_engine.toml -j 12 --record`` on release 2.3's build (:doc:`23_release`), and under ``acq_engine_eco`` release 1.2's figures of run 13 (SIGNOFF PASS, :doc:`13_eco`), which no configuration of the main tree reads now.

Records:

- :doc:`01_trial_placement` (run 1)
- :doc:`02_clock_tree` (run 2)
- :doc:`03_first_route` (run 3)
- :doc:`04_first_signoff` (run 4)
- :doc:`05_hold_at_global_route` (run 5)
- :doc:`06_macro_spacing` (run 6)
- :doc:`07_sram_edges` (run 7)
- :doc:`08_corner_parasitics` (run 8)
- :doc:`09_trunks_first` (runs 9 and 10)
- :doc:`11_release` (run 11, release 1.0)
- :doc:`12_scan_ends` (run 12, release 1.1)
- :doc:`13_eco` (run 13, the ECO of release 1.2)
- :doc:`14_release` (run 14, release 1.2)
- :doc:`15_respin` (run 15, release 2.0 respin)
- :doc:`16_release` (run 16, release 2.0 candidate)
- :doc:`17_release` (run 17, release 2.0 with antenna diodes at SRAM inputs)
- :doc:`18_release` (run 18, release 2.0 from a clean checkout)
- :doc:`19_eco` (run 19, release 2.1's spare-cell ECO in the working checkout)
- :doc:`20_release` (run 20, release 2.1 from a clean checkout)
- :doc:`21_release` (run 21, release 2.2 from a clean checkout)
- :doc:`22_edge_diodes` (run 22, antenna diodes at the SRAMs' edges in the working checkout)
- :doc:`23_release` (run 23, release 2.3 from a clean checkout)
- :doc:`handoff_readback` (hand-off read-back on runs 8, 10, 11 and 12)
