# Larvikite-ACQ

Larvikite-ACQ is the pulsed acquisition engine of an automotive GNSS receiver. It captures up to one 10 ms primary period of 2-bit I/Q samples for the BDS B1C or GPS L1C pilot, wipes off the carrier, averages the samples into half-chip bins and searches them for the loaded PRN with 61 parallel correlator lanes and 20 Doppler bins, reporting the four strongest peaks over AHB-Lite and a valid/ready result port. The block, `acq_engine`, is one flat level of about 51,000 cells and eight SRAMs on IHP SG13G2, built for AEC-Q100 Grade 1 at 100 MHz.

![acq_engine after routing (run 12, release 1.1)](runs/routed.png)

Release 1.1 is signed off. Run 12 built the block from a clean checkout with `make signoff`, which runs the flow from RTL to the routed database, a hold ECO and the GDS, then the whole sign-off and the project's own checks. The whole sign-off ended SIGNOFF PASS, every own check passed, and `signoff run signoff/acq_engine.toml --release` ended SIGNOFF PASS with nothing open ([runs/12_scan_ends.rst](runs/12_scan_ends.rst)). The clock trunks lie on Metal4 and Metal5 only, because they are routed alone before the other nets and held in place while the rest is routed, and a hold ECO on the routed database meets hold at every corner without touching a clock net. Release 1.1 differs from release 1.0 (run 11) in the scan chains, which now start and end at the flops nearest their scan pins.

## RTL freeze

The RTL is frozen at commit 075d2bc, after the detector's exclusion rules were corrected (doc/design_review.rst, R2-1 and R2-2). A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message.

## Targets and results

The figures come from the RTL of commit 075d2bc, frozen, and from run 12, the release run of 1.1, whose flow scripts are those of commit 8470978 ([runs/12_scan_ends.rst](runs/12_scan_ends.rst)). Timing, IR drop, power, DRC and LVS are the sign-off command's, on run 12's final database. Its release run compared its figures with `runs/signoff.csv`, which run 10 had recorded, and found them all within bounds. A later whole sign-off on the same build, run from commit 9291ade with `--record`, ended SIGNOFF PASS and wrote run 12's figures to `runs/signoff.csv` ([runs/12_scan_ends.rst](runs/12_scan_ends.rst), Recording run).

| target | limit | measured | status |
|---|---|---|---|
| block throughput (bench_block_cycles) | at most 21,500 cycles | 20,524 | met (bench) |
| full-period search | under 70 ms | 336 blocks x 20,524 cycles = 69.0 ms, computed | met by calculation |
| cells | about 30,000 planned; sign-off size 60,000 | 37,073 logic cells and 8,994 ABC buffers at synthesis, 6,243 flops, 26 clock gates; 51,192 placed cells and 8 macros in the final database, fill aside | over the plan, see the specification |
| outline | rectangle 1.6:1, 52% starting utilization | die 2,888.64 x 1,806.84 um (1.599:1), 51.96% at the floorplan, 54.16% in the final database | met |
| die area (goal) | at most 5,225,000 um2 | 5,219,310 um2 | met |
| setup, every mode and corner | no negative slack | +0.201 ns at the slow corner (func, clk_core) | met |
| hold, every mode and corner | no negative slack | +0.219 ns slow, +0.143 ns typical, +0.053 ns fast | met |
| slew, capacitance, fanout | the Liberty and SDC limits | none over, every mode and corner | met |
| core insertion delay, skew | at most 2.7 ns, 0.6 ns | 2.234 ns, 0.491 ns (`flow/clock_report.tcl`, extracted with the slow corner's capacitance scale, slow corner with the grade, trunk derate spread removed); sign-off's `clock_skew_ns`, which counts differently (doc/specification.rst, Core clock insertion delay and skew), 0.639 ns (clk_sample) | met (own check) |
| static IR drop | at most 3% per rail | 0.08% on VDD and 0.09% on VSS, with sources only at the 456 assumed TopMetal2 crossings of each rail | met |
| power | recorded | 5.87 mW at the typical corner, averaged over the bench's workload run, capture included | recorded |
| trunk segments off Metal4/Metal5 or below double width | zero | 0 (pin jog 0, antenna 0, other 0), every one of the 457 trunk nets with the trunk rule | met (own check) |
| DRC | clean | clean on every deck, the six extra decks included (whole sign-off); the release run leaves the extra decks out, as it does for over 10,000 cells | met |
| LVS | clean | matched, with the SRAMs as the kit's black boxes | met |
| antennas | zero | 0 nets in sign-off and in the router; the strict antenna deck (`flow/strict_antenna.sh`) passed with no marker | met |
| router violations, overflow | zero | 0, 0 in the router; sign-off's routing check passed | met |
| scan | ten chains, shift through each | 10 chains (eight of 745 or 746 flops on clk_core, 177 on clk_sample, 100 on clk_ahb); the shift passed through all ten on the final netlist, and each chain starts and ends at the flop nearest its pin (`flow/scan_ends.py`) | met (own check) |
| line and branch coverage | 90% each | 98.7%, 98.0% | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | met |

Runs 6 to 8 each ran the whole sign-off to its verdict line, and run 8 ended SIGNOFF OPEN with one hold miss of 0.6 ps and 461 trunk segments off Metal4 and Metal5 ([runs/runs.rst](runs/runs.rst)). Runs 9 and 10 changed detailed routing and added the hold ECO as a stage ([runs/09_trunks_first.rst](runs/09_trunks_first.rst)). The trunks are routed alone with Metal4 as the lowest routing layer, so that each reaches its pins by a via stack, and are held as obstructions while the other nets are routed. The hold ECO repairs hold from extracted parasitics at the slow and then the fast corner and reroutes only the nets it touches, with every other net held. Run 10's sign-off failed only on a stale row of `signoff/pending`, which was then removed. Run 11 is the release run of 1.0 from a clean checkout. Run 12, the release run of 1.1, stitches each scan chain from the flop nearest its scan_in pin to the one nearest its scan_out pin ([runs/12_scan_ends.rst](runs/12_scan_ends.rst)).

## Checks

The test command, which CI runs from `.ci/run` on a clean clone, is

    make -j3 ci

It runs the model tests and a check that the committed test cases equal a fresh generation, the four-state reset check (and its planted fault), `signoff run signoff/acq_engine.toml --only lock,design,bench,mutants,coverage`, the flow from synthesis to placement with its constraint and floorplan checks (each also run on a planted bad input), `signoff run --early` on the placed database, and size, structure and crossings on the database with the scan chains stitched. It passed on a clean clone of commit 78fc53a, the flow and documents of release 1.1, in 7 minutes 55 seconds.

`make signoff` builds from a clean checkout to the routed database, the GDS and the hand-off views (`build/flow/views/`: GDS, LEF, netlist, SDC, and Liberty and SPEF for the slow and fast corners), then runs the whole `signoff run signoff/acq_engine.toml` and the project's own checks, and fails if either fails. On run 12 it took 2 hours 44 minutes: the flow 76 minutes on 8 threads, more than half of it the two routing sessions (47 minutes) and the hold ECO (5.5 minutes), then sign-off at `-j 12` with the own checks beside it, 89 minutes, most of it in DRC's extra decks (5,335 s). The own checks are the floorplan and utilization check on the placed and final databases, the clock insertion delay and skew on the tree and on the final database with extracted parasitics, the scan shift through all ten chains, the scan chain ends against their pins, the trunk report, the strict antenna deck (the kit's deck with only diodes counted, about 25 minutes), the four-state reset simulation, the unit tests (the reset release orders and the clock gating among them), and the check that the committed power sources match the grid. Each has a target that runs it on a planted bad input and passes only if it fails there.

`signoff` is the project's sign-off command, and only its SIGNOFF PASS signs the design off. The misses it reports stand in `signoff/pending` with their figures, next to the misses of the own checks.

Other targets: `make place` (the flow to placement, each stage rerun only when its inputs' content changes), `make -f flow/flow.mk views` (the flow to the hand-off views), `make unit` (unit tests of the front end, the search datapath, the reset release orders and the clock gating, about 5 minutes), `make release` (`signoff run --release` on the built layout, 26 minutes on run 12), `make runs-image` (the pictures in `runs/`).

## Hand-off

`make handoff` writes the hand-off set for chip integration into `build/handoff/` from the final database, with a manifest (`MANIFEST.tsv`) that gives each file, the make target that wrote it and the commit: the routed database, the GDS, a LEF abstract (Metal1 to TopMetal1 blocked as built, TopMetal2 free), the netlist with scan and the power-pin netlist that LVS reads, Liberty at the slow and fast corners with the grade's derates (and an early library for hold), SPEF for each corner, the SDC of each mode, the grade script and the trunk report. Its steps took 7 minutes on two threads on run 12, beside sign-off. `make handoff-readback` reads the LEF against the GDS and the Liberty model against the flat netlist with its SPEF, routes a small chip-level netlist to every pin of the LEF, and rejects a planted fault in each (`runs/handoff_readback.rst`). [doc/integration.rst](doc/integration.rst) is written for the chip team. None of these build products is committed.

## Release

Release 1.1 is commit 8470978, signed off on run 12 ([runs/12_scan_ends.rst](runs/12_scan_ends.rst)). From a clean checkout, `make signoff` built the layout and ran the whole sign-off, which ended SIGNOFF PASS with the lock compared, and the own checks, which all passed. The checkout started at commit d1c1b60 and was fast-forwarded to 8470978 during detailed routing. That commit changes only a case script of the own checks, which no flow stage reads. `make handoff` and `make handoff-readback` then built the hand-off set, whose manifest names 8470978 for each file, and read it back within 17.9 ps of the flat netlist. `signoff run signoff/acq_engine.toml --release` on that build ended SIGNOFF PASS, with `signoff/pending` empty and the lock compared. Every figure in the table above is run 12's. Release 1.0 was commit f907563, signed off on run 11 ([runs/11_release.rst](runs/11_release.rst)).

Nothing is open against the limits. Some weaknesses stay, each listed where it arises. By our argument, sign-off's surviving mutant (mutant 3) changes no port, which sign-off's prover did not decide, so the top-level bench cannot catch it. The clock gating unit test catches it, but sign-off's mutant check does not run that test ([doc/verification.rst](doc/verification.rst), Mutants). The hand-off LEF has been read at chip level only by a small netlist of one buffer per pin, placed and routed to every pin after the release commit, and the timing model only by a wrapper of the block's own ports ([runs/handoff_readback.rst](runs/handoff_readback.rst)). The four-state reset check of the release checkout ran only with the clocks running before the reset. Its second run, with the resets low from time zero, came in commit ba03cb1 and passed in CI on commit ccdf449, on the same RTL.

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
| signoff/ | sign-off configuration, the locked limits, the generated power sources and the pending list |
| runs/ | table of runs, a record of each run that decided something, pictures and worst paths |
