# Larvikite-ACQ

Larvikite-ACQ is the pulsed acquisition engine of an automotive GNSS receiver. It captures up to one 10 ms primary period of 2-bit I/Q samples for the BDS B1C or GPS L1C pilot, wipes off the carrier, averages the samples into half-chip bins and searches them for the loaded PRN with 61 parallel correlator lanes and 20 Doppler bins, reporting the four strongest peaks over AHB-Lite and a valid/ready result port. It raises an interrupt when a capture completes, so that the receiver can switch its RF front end off for the search, and software can test the interrupt path end to end without starting a pass (CTRL.IRQ_TEST, [doc/interface.rst](doc/interface.rst)). The block, `acq_engine`, is one flat level of 48,745 cells and macros (release 2.3, run 23) with eight SRAMs on IHP SG13G2, built for AEC-Q100 Grade 1 at 100 MHz.

![acq_engine after routing (release 2.3, run 23)](runs/routed.png)

The main branch holds release 2.3. It is release 2.2's RTL in a new layout with an antenna diode beside every SRAM input and every gate that an SRAM output drives (`flow/place_diodes.py`, `flow/README.rst`, Antenna diodes at SRAM edges), because the strict antenna deck found an SRAM data input at a ratio of 220 on Metal3 against 200 in a rebuild of release 2.2's layout, and the hold ECO now upsizes the driver of any pin still over its slew limit. `rtl/`, `tb/` and `design.json` describe release 2.3, and `make signoff` builds its layout from them and signs it off. Release 2.3 is commit e5d5fe2, built from a clean checkout and signed off on run 23 ([runs/23_release.rst](runs/23_release.rst)), with `runs/signoff.csv` as that run recorded it. Release 2.2 (commit b30fb6c, run 21) moved the search's block index to the free-running clock, so that STATUS.BLOCK reads 0 from the cycle in which SEARCHING sets until block 1 begins, and built the whole layout again from `rtl/`; its layout carries the older antenna ECO, which gave a diode only to SRAM inputs with a high estimated ratio. Release 2.1 (commit bce835e, run 20) was the interrupt path test as a metal-only ECO on release 2.0's spare cells. Its scripts, patches and tables stay in `eco/`, outside the build and CI, and run at bce835e. Releases 2.2, 2.1, 2.0, 1.2 and 1.1 are rebuilt from their release commits (see Release below).

## RTL freeze

The RTL was frozen at commit 075d2bc, after the detector's exclusion rules were corrected (doc/design_review.rst, R2-1 and R2-2). A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message. Release 1.2's function, the capture-complete interrupt in `acq_regs`, was first an ECO patch and is now part of `rtl/`. Release 2.1's interrupt path test came into `rtl/acq_regs.sv` as a change request for the Grade 1 safety case, and release 2.2's block index into `rtl/acq_search.sv` for a STATUS.BLOCK read that showed the block of an earlier search, each with the reason in its commit message.

## Targets and results

The table follows release 2.3 as run 23 built it from a clean checkout ([runs/23_release.rst](runs/23_release.rst)): the layout built at commit 90569c2 and signed off at 584115c, whose one change removes the slew row from `signoff/pending`. Timing, IR drop, power, DRC and LVS are the sign-off command's on the final database, which ended SIGNOFF PASS with 29 passed and the lock compared. That sign-off ran with `--record`, so `runs/signoff.csv` holds its figures. The last column gives release 2.2's figures (run 21).

| target | limit | release 2.3 (run 23) | release 2.2 (run 21) | status |
|---|---|---|---|---|
| block throughput (bench_block_cycles) | at most 21,500 cycles | 20,524 | 20,524 | met (bench) |
| full-period search | under 70 ms | 336 blocks x 20,524 cycles = 69.0 ms, computed | same | met by calculation |
| cells | about 30,000 planned; sign-off size 60,000 | 37,060 cells at synthesis (sign-off's count), 48,737 placed cells and 8 macros | 37,060 at synthesis; 48,038 placed | over the plan, see the specification |
| outline | rectangle 1.6:1, 52% starting utilization | die 2,888.64 x 1,806.84 um (1.599:1), every pin as in release 1.2 (`flow/footprint.py`) | same | met |
| die area (goal) | at most 5,225,000 um2 | 5,219,310 um2 | same | met |
| cell area (goal of release 2.0) | at most release 1.2's 844,750 um2, spares included | 818,706 um2 | 814,898 um2 | met (sign-off goal) |
| power (goal of release 2.0) | at most release 1.2's 5.884 mW on the same workload | 5.793 mW at the typical corner, averaged over the bench's workload run (clock network 3.451, registers 1.910, combinational 0.347, macros 0.085) | 5.789 mW | met (sign-off goal) |
| setup, every mode and corner | no negative slack | +0.096 ns at the slow corner (func, clk_core) | +0.112 ns | met |
| hold, every mode and corner | no negative slack | +0.053 ns at the fast corner | +0.053 ns | met |
| slew, capacitance, fanout | the Liberty and SDC limits | none over, every mode and corner (sign-off counts antenna diodes as capacitance, not fanout) | same | met |
| core insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.246 ns, 0.496 ns over 5,980 sinks (`flow/clock_report.tcl` on the final database); sign-off's clock check passed | 2.248 ns, 0.496 ns | met (own check) |
| static IR drop | at most 3% per rail | 0.08% VDD (1.00 mV), 0.09% VSS (1.09 mV), with sources only at the 456 assumed TopMetal2 crossings of each rail | same | met |
| trunk segments off Metal4/Metal5 or below double width | zero | 0 of 487 trunk nets | 0 of 487 | met (own check) |
| DRC | clean | clean on every deck, the extra decks included (862 rules) | same | met |
| LVS | clean | matched, with the SRAMs as the kit's black boxes | same | met |
| antennas | zero | 0 nets in sign-off and in the router; the strict antenna deck (own check) found no marker on any rule; a diode or, for a tied input, its tie within 35 um of each of 2,624 covered pins, worst 34.88 um (`flow/check_diodes.py`) | 0 nets in sign-off; a rebuild of its flow from commit 920db1b had u_sb1 A_DIN[20] at 220 on Metal3 against 200 in the strict deck | met |
| router violations, overflow | zero | 0, 0; sign-off's routing check passed | 0 | met |
| scan | ten chains, shift through each | the shift passed through all ten on the final netlist, and each chain starts and ends at the flop nearest its pin | same | met (own checks) |
| spare cells | a cluster within 150 um of every register, and a free load on every register's clock leaf | 76 clusters, 1,216 spares, none used; worst register 142.4 um from a cluster; 1,070 leaf nets of at most 7 loads | same | met (own check) |
| line and branch coverage | 90% each | 98.67%, 97.99% (1,190 of 1,206 lines, 489 of 499 branches) | same | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | same | met |
| equivalence | the final netlist equal to the RTL's synthesis | proved, register by register, with `scan_en` at 0 | same | met (sign-off) |

Runs 6 to 8 each ran the whole sign-off to its verdict line, and run 8 ended SIGNOFF OPEN with one hold miss of 0.6 ps and 461 trunk segments off Metal4 and Metal5 ([runs/runs.rst](runs/runs.rst)). Runs 9 and 10 changed detailed routing and added the hold ECO as a stage ([runs/09_trunks_first.rst](runs/09_trunks_first.rst)). The trunks are routed alone with Metal4 as the lowest routing layer, so that each reaches its pins by a via stack, and are held as obstructions while the other nets are routed. The hold ECO repairs hold from extracted parasitics at the slow and then the fast corner and reroutes only the nets it touches, with every other net held. Run 10's sign-off failed only on a stale row of `signoff/pending`, which was then removed. Run 11 is the release run of 1.0 from a clean checkout. Run 12, the release run of 1.1, stitches each scan chain from the flop nearest its scan_in pin to the one nearest its scan_out pin ([runs/12_scan_ends.rst](runs/12_scan_ends.rst)). Run 13 made release 1.2's ECO on release 1.1's final database, and run 14 is the release run of 1.2 ([runs/14_release.rst](runs/14_release.rst)). Run 15 is the first build of release 2.0 ([runs/15_respin.rst](runs/15_respin.rst)). Run 16 built it from a clean checkout before the antenna ECO, run 17 added the antenna diodes at SRAM inputs, run 18 is the release run of 2.0 from a clean checkout ([runs/18_release.rst](runs/18_release.rst)), run 19 made release 2.1's spare-cell ECO in the working checkout ([runs/19_eco.rst](runs/19_eco.rst)), run 20 is the release run of 2.1 from a clean checkout ([runs/20_release.rst](runs/20_release.rst)), run 21 is the release run of 2.2 from a clean checkout ([runs/21_release.rst](runs/21_release.rst)), run 22 built the layout with the diodes at the SRAMs' edges in the working checkout ([runs/22_edge_diodes.rst](runs/22_edge_diodes.rst)), and run 23 is the release run of 2.3 from a clean checkout ([runs/23_release.rst](runs/23_release.rst)).

## Checks

The test command, which CI runs from `.ci/run` on a clean clone, is

    make -j3 ci

It runs the model tests and a check that the committed test cases equal a fresh generation, the four-state reset check (and its planted fault), `signoff run signoff/acq_engine.toml --only lock,design,bench,mutants,coverage` on the RTL, the flow from synthesis to placement with the spare cells placed and its constraint, floorplan, footprint and spare-cell checks (each also run on a planted bad input), `signoff run --early` on the placed database, and size, structure and crossings on the database with the scan chains stitched. It passed on a clean clone of commit 6f17782 in 5 minutes 48 seconds, on commit 93661be in 6 minutes 20 seconds with release 2.2's flow running beside it, on commit b578de3 in 12 minutes 16 seconds, with the unit tests running beside it for 3 minutes, and of commit be059ab in 12 minutes 46 seconds, with a whole flow and other checks loading the machine, and on a clean clone of commit 82a35b5 in 9 minutes 31 seconds, of commit 31c8509 in 8 minutes 15 seconds, of commit 7a32852 in about 10 minutes with a whole sign-off running beside it, and of commit 8c1d459 in 11 minutes 43 seconds with a routing run beside it. Before release 2.0 it also ran release 1.2's bench on a patched copy, and it passed on commit 9a2fadb in 10 minutes 33 seconds with release 1.2's sign-off DRC running beside it.

`make signoff` builds the layout from a clean checkout (`build/flow/`) to its GDS and hand-off views (`build/flow/views/`: GDS, LEF, netlist, SDC, and Liberty and SPEF for the slow and fast corners), then runs the whole `signoff run signoff/acq_engine.toml` at `-j 12` with the own checks beside it. It fails if either fails. `make signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`, as run 23 did for release 2.3's layout. On run 23, the release run of 2.3, the flow took 2 hours on 8 threads from a clean checkout, 70 minutes of it in detailed routing (the trunks 1,451 s, the other nets 2,747 s), and the whole sign-off, started again from a second clone after a stale row of `signoff/pending` was removed, 107 minutes (DRC 6,293 s) with the own checks and the hand-off sharing the machine ([runs/23_release.rst](runs/23_release.rst)). On run 21, the release run of 2.2, the flow took 52 minutes on 8 threads from a clean checkout, and after a fix to the clock tree stage `make signoff` ran again from that stage in 87 minutes: the flow 46 minutes, then sign-off 41 minutes (DRC 2,387 s) with the own checks beside it (20 minutes) ([runs/21_release.rst](runs/21_release.rst)). On run 20, the release run of 2.1, it built release 2.0's layout, applied the spare-cell ECO and signed it off in 3 hours 6 minutes ([runs/20_release.rst](runs/20_release.rst)). On run 18, the release run of 2.0, it took 2 hours 40 minutes from a clean checkout: the flow 79 minutes on 8 threads, then sign-off 80 minutes (DRC 4,815 s) with the own checks beside it ([runs/18_release.rst](runs/18_release.rst)). On run 14, the release run of 1.2, it took 3 hours 22 minutes from a clean checkout, with release 1.2's ECO and its own sign-off after release 1.1's flow ([runs/14_release.rst](runs/14_release.rst)). On run 12, before the ECO, it took 2 hours 44 minutes: the flow 76 minutes on 8 threads, more than half of it the two routing sessions (47 minutes) and the hold ECO (5.5 minutes), then sign-off at `-j 12` with the own checks beside it, 89 minutes, most of it in DRC's extra decks (5,335 s). The own checks are the floorplan and utilization check on the placed and final databases, the clock insertion delay and skew on the tree and on the final database with extracted parasitics, the scan shift through all ten chains, the scan chain ends against their pins, the trunk report, the diode rule at the SRAMs' edges (`flow/check_diodes.py`: a diode, or for a tied SRAM input its own tie, within 35 um of every SRAM input and of every gate that an SRAM output drives), the strict antenna deck (the kit's deck with only diodes counted, about 25 minutes), the four-state reset simulation on the RTL and on the final netlist, the landing check of the same-cycle bench trials (`make landing`), the unit tests (the reset release orders and the clock gating among them), the check that the committed power sources match the grid, the footprint against release 1.2's record (`flow/footprint.py`), the spare cells and their reach (`flow/check_spares.py`, with a free load on every clock leaf on the final database) and the shared tie nets (`flow/check_ties.py`). Each has a target that runs it on a planted bad input and passes only if it fails there. After sign-off, `make signoff` sums sign-off's power table by class and by unit (`make power-classes`), and `make buffer-census` counts the buffers of each stage by origin.

`signoff` is the project's sign-off command, and only its SIGNOFF PASS signs the design off. The misses it reports stand in `signoff/pending` with their figures, next to the misses of the own checks.

Other targets: `make place` (the flow to placement, each stage rerun only when its inputs' content changes), `make -f flow/flow.mk views` (the flow to the hand-off views), `make unit` (unit tests of the front end, the search datapath, the reset release orders and the clock gating, about 5 minutes), `make release` (`signoff run --release` on the built layout, 26 minutes on run 12 and 21 minutes on run 18), `make runs-image` (the pictures in `runs/`), `make -f flow/flow.mk spares-image` (the spare cells among the placed cells, `runs/15_spares.png`), `make unit-map` (the units as placed, `doc/floorplan_units.png`), and `make -f flow/flow.mk footprint-record FOOTPRINT_DB=...` (the footprint record, from the pin stage of a release's checkout).

## Hand-off

`make handoff` writes the hand-off set for chip integration into `build/handoff/` from the final database, with a manifest (`MANIFEST.tsv`) that gives each file, the make target that wrote it and the commit: the routed database, the GDS, a LEF abstract (Metal1 to TopMetal1 blocked as built, TopMetal2 free), the netlist with scan and the power-pin netlist that LVS reads, Liberty at the slow and fast corners with the grade's derates (and an early library for hold), SPEF for each corner, the SDC of each mode, the grade script and the trunk report. Its steps took 7 minutes on two threads on run 12, beside sign-off. `make handoff-readback` reads the LEF against the GDS and the Liberty model against the flat netlist with its SPEF, routes a small chip-level netlist to every pin of the LEF, and rejects a planted fault in each (`runs/handoff_readback.rst`). [doc/integration.rst](doc/integration.rst) is written for the chip team. None of these build products is committed.

## Release

Release 2.3 is commit e5d5fe2, signed off on run 23 ([runs/23_release.rst](runs/23_release.rst)). From a clean clone of commit 90569c2 with `build/` linked to an empty folder, `make signoff SIGNOFF_ARGS=--record` built the layout. Its sign-off found no pin over its slew limit and so failed on the slew row of `signoff/pending`, which commit 584115c removed. The whole sign-off then ran again from a second clone at 584115c on the same build folder, and ended SIGNOFF PASS with 29 passed and the lock compared; every own check passed. `runs/signoff.csv` as it wrote it is commit e5d5fe2. `make handoff handoff-readback` built and read back the hand-off set (LEF against GDS exact, the model within 12.3 ps of the flat netlist, 178 of 178 pins routed at chip level, the footprint as recorded). Its manifest names 584115c, which differs from e5d5fe2 only in `runs/signoff.csv`. `make release` (`signoff run signoff/acq_engine.toml --release`) on that build ended SIGNOFF PASS with 30 passed, the lock compared, the record check passed and `signoff/pending` empty. Figures: setup +0.096 ns, hold +0.053 ns at the fast corner, 5.793 mW, 818,706 um2 of cells, insertion 2.246 ns and skew 0.496 ns. Release 2.3 is rebuilt the same way: a clean clone, `git checkout e5d5fe2`, then `make signoff`, `make handoff handoff-readback` and `make release`.

Release 2.2 is commit b30fb6c, signed off on run 21 ([runs/21_release.rst](runs/21_release.rst)). From a clean checkout of commit 93661be with `build/` linked to an empty folder, `make -f flow/flow.mk views` built the layout, and the checkout was fast-forwarded to 85d198a (bench, documents and Makefile only) before `make signoff SIGNOFF_ARGS=--record`. That sign-off ended SIGNOFF PASS with 29 passed, but the spare check on the final database failed on one register clock leaf with 8 loads. The clock tree stage was fixed in b30fb6c, the checkout was fast-forwarded to it, and `make signoff SIGNOFF_ARGS=--record` rebuilt the layout from the clock tree on and ran the whole sign-off again. It ended SIGNOFF PASS with 29 passed and the lock compared, and every own check passed. `make handoff handoff-readback` then built and read back the hand-off set (LEF against GDS exact, the model within 12.3 ps of the flat netlist, 178 of 178 pins routed at chip level, the footprint as recorded). Its manifest names `b30fb6c-dirty`, because the recording sign-off had rewritten `runs/signoff.csv`, which is committed as written. `signoff run signoff/acq_engine.toml --release` (what `make release` runs) on that build ended SIGNOFF PASS with 30 passed, the lock compared, the record check passed and `signoff/pending` empty. Figures: setup +0.112 ns, hold +0.053 ns at the fast corner, 5.789 mW, 814,898 um2 of cells, insertion 2.248 ns and skew 0.496 ns. Release 2.2 is rebuilt the same way: a clean clone, `git checkout b30fb6c`, then `make signoff`, `make handoff handoff-readback` and `make release`.

Release 2.1 is commit bce835e, signed off on run 20 ([runs/20_release.rst](runs/20_release.rst)). From a clean checkout with `build/` linked to an empty folder, `make signoff` built release 2.0's layout from release 2.0's RTL, found its final DEF equal to run 18's, applied the spare-cell ECO and ran release 2.1's whole sign-off, which ended SIGNOFF PASS with 31 passed, the lock compared and the frozen check against release 2.0 passed (0 cells added, removed, resized or moved). Every own check passed but the reset order unit test, whose register model still took IRQ_ENABLE as three bits. Its mask was corrected in commit 09e2355, and `make unit` then passed all four unit tests in the same checkout at bce835e, the clock gating test that make had stopped before among them. The clean checkout was fast-forwarded from commit 0581b5b to be059ab while release 2.0 was being placed, and to bce835e before the hand-off, neither change reaching a flow stage. `make handoff` and `make handoff-readback` then built and read back release 2.1's hand-off set, whose manifest names bce835e for each file, with the figures of release 2.0 (LEF against GDS exact, the model within 11.4 ps of the flat netlist, 178 of 178 pins routed at chip level, the footprint as recorded). `make release` (`signoff run signoff/acq_engine.toml --release`) on that build ended SIGNOFF PASS with 31 passed, the lock compared and `signoff/pending` empty. Figures: setup +0.282 ns, hold +0.053 ns at the fast corner, 5.804 mW against release 2.0's 5.790, insertion 2.223 ns and skew 0.492 ns, and the cells, area and pins of release 2.0. The change is not metal-only above Metal3: one signal net, `access_wdata[3]`, lost its Metal4 jog when it was routed again for its two new loads, so the Metal4 and Via3 masks are cut again with Metal1 to Metal3, Via1 and Via2 ([doc/specification.rst](doc/specification.rst), ECO of release 2.1). The clock trunks and the TopMetal straps are unchanged.

Release 2.1 is rebuilt from its release commit: a clean clone, `git checkout bce835e`, then `make signoff`, `make handoff handoff-readback` and `make release`, as run 20 did. Its ECO scripts, patches and tables stay in `eco/` on the main branch, outside the build and CI, and `eco/eco.mk`, which the Makefile no longer includes, holds their make rules as they ran at bce835e.

Release 2.0 is commit 29cebac, signed off on run 18 ([runs/18_release.rst](runs/18_release.rst)). From a clean checkout with `build/` linked to an empty folder, `make signoff` built the layout and ran the whole sign-off, which ended SIGNOFF PASS with 30 passed and the lock compared, and the own checks, which all passed, the strict antenna deck among them with no marker. `make handoff` and `make handoff-readback` then built the hand-off set, whose manifest names 29cebac for each file, and read it back: LEF against GDS exact, the model within 11.4 ps of the flat netlist, and the route reaching 178 of 178 pins. `make release` (`signoff run signoff/acq_engine.toml --release`) on that build ended SIGNOFF PASS with 30 passed, the lock compared and `signoff/pending` empty. Figures: 815,920 um2 of cells against release 1.2's 844,750, 5.790 mW against 5.884, setup +0.282 ns, hold +0.052 ns at the fast corner, insertion 2.223 ns and skew 0.491 ns. Its final DEF is byte-identical to run 17's, which built the same commit's flow in a working checkout ([runs/17_release.rst](runs/17_release.rst)). Run 16 ([runs/16_release.rst](runs/16_release.rst)) built release 2.0 from a clean checkout of commit fb092ca, before the antenna ECO, and passed sign-off and `--release` there, with the strict antenna deck failing on two SRAM address nets. Release 2.0 is rebuilt the same way: a clean clone, `git checkout 29cebac`, then `make signoff`, `make handoff handoff-readback` and `make release`.

Release 1.2 is commit 5df64b1, signed off on run 14 ([runs/14_release.rst](runs/14_release.rst)). Its base is release 1.1 (commit 8470978, run 12). From a clean checkout, `make signoff` rebuilt release 1.1, applied the ECO and ran both whole sign-offs, which ended SIGNOFF PASS, and both sets of own checks, which all passed. Release 1.1's and the ECO's layouts came out byte-identical to run 13's. `make handoff` then built the hand-off set from the ECO database, with 5df64b1 in its manifest for each file, and `make handoff-readback` read it back within 17.9 ps of the flat netlist. `signoff run signoff/acq_engine_eco.toml --release` on that build ended SIGNOFF PASS, with `signoff/pending` empty and the lock compared. The release's bench had the three ECO runs of commit 5df64b1. Commit 9a2fadb later added two runs and an `irq` monitor, which passed on the same ECO netlists but were not part of the release's sign-off. The ECO's own weaknesses are listed in [runs/13_eco.rst](runs/13_eco.rst): half of the cells it adds are synthesis buffers copied with the cones, its new cells are spread along the lines between the registers they connect, and `scan_out` is unknown after reset in the final netlists of both releases, which the four-state check shows when it is run on them.

Release 1.1 is commit 8470978, signed off on run 12 ([runs/12_scan_ends.rst](runs/12_scan_ends.rst)). From a clean checkout, `make signoff` built the layout and ran the whole sign-off, which ended SIGNOFF PASS with the lock compared, and the own checks, which all passed. The checkout started at commit d1c1b60 and was fast-forwarded to 8470978 during detailed routing. That commit changes only a case script of the own checks, which no flow stage reads. `make handoff` and `make handoff-readback` then built the hand-off set, whose manifest names 8470978 for each file, and read it back within 17.9 ps of the flat netlist. `signoff run signoff/acq_engine.toml --release` on that build ended SIGNOFF PASS, with `signoff/pending` empty and the lock compared. The table's column for release 1.1 gives run 12's figures. Release 1.0 was commit f907563, signed off on run 11 ([runs/11_release.rst](runs/11_release.rst)).

Releases 1.1 and 1.2 are rebuilt from their release commits, each in a clean clone with `build/` linked to an empty folder: `git checkout 8470978`, then `make signoff`, `make handoff` and `make release` for release 1.1 (as run 12 did), and `git checkout 5df64b1`, then `make signoff`, `make handoff` and `signoff run signoff/acq_engine_eco.toml -j 12 --release` for release 1.2, whose `make signoff` builds release 1.1 first and applies the ECO to it (as run 14 did). The lock that `signoff` compares now holds release 1.2's bench with the two runs of commit 9a2fadb, which neither release commit holds in `tb/`. `signoff lock` in checkouts of the two commits finds 7 of the 47 locked files changed at 8470978 and 4 at 5df64b1, so the lock item of such a rebuild fails where the release runs passed it. A rebuild is judged instead by its layouts, which came out byte-identical to run 13's on run 14.

Nothing is open against the limits. Some weaknesses stay, each listed where it arises. By our argument, sign-off's surviving mutant (the lost reset of `accumulate`, number 4 of the present draw) changes no port, which sign-off's prover did not decide, so the top-level bench cannot catch it. The clock gating unit test catches it, but sign-off's mutant check does not run that test ([doc/verification.rst](doc/verification.rst), Mutants). The hand-off LEF has been read at chip level only by a small netlist of one buffer per pin, placed and routed to every pin after the release commit, and the timing model only by a wrapper of the block's own ports ([runs/handoff_readback.rst](runs/handoff_readback.rst)). The latency bounds of [doc/interface.rst](doc/interface.rst) were read off the RTL and measured once by a probe that is not in the tree, and the bench holds none of them. STATUS.BLOCK steps to k four clk_core cycles before block k's first preload cycle, which the interface now states (design review R6-2), and its value in the first cycles of a search started by SEARCH is not tried. Release 2.3's setup slack is +0.096 ns against release 2.0's +0.282 ns on the same path class. Some flow rules take scripts as date prerequisites rather than through a content stamp (the timing reports of the routed and final databases, the GDS and the views), so a build folder moved into a fresh clone reruns the hold ECO and the stages after it, and the new GDS then differs from the signed one at least in its time stamps ([runs/23_release.rst](runs/23_release.rst), A stray rerun).

## Tools

`signoff` (1.6d), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest (CI installs pytest from PyPI), ImageMagick for `runs-image`, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' IHP platform in `$FLOW_HOME`. Nothing of the kit is copied into the repository.

## Contents

| folder | contents |
|---|---|
| doc/ | specification with floorplan and clocking, interface (ports, registers, outcomes), design review, verification, integration notes |
| rtl/ | SystemVerilog, one module per file, top `acq_engine` |
| model/ | bit-exact Python reference model, test-case generator, model tests |
| tb/ | self-checking top-level testbench |
| tests/ | generated cases, bad inputs for the project's own checks, unit tests, four-state check, scan shift |
| constraints/ | `func.sdc`, `shift.sdc` and the grade script `grade.tcl` |
| flow/ | OpenROAD and Yosys stages under make, floorplan, pin and power-source scripts in Python on OpenDB, the own checks |
| eco/ | outside the build and CI, and run at commit bce835e: release 2.1's ECO with its make rules (`eco/eco.mk`), release 2.0's RTL as a patch with its digests, run 18's final DEF digest, the spare and rewire tables, the ECO script, the table test, the mask comparison and its cases, the trunk comparison, the pictures; and release 1.2's cone copy, kept for an ECO that adds cells |
| signoff/ | sign-off configuration, the locked limits, the generated power sources and the pending list |
| runs/ | table of runs, a record of each run that decided something, pictures and worst paths |
