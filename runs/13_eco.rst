Run 13: capture-complete interrupt as an ECO, release 1.2 candidate
===================================================================

Release 1.1's RTL (commit 075d2bc) and flow (commit 8470978), rebuilt on a new machine from a checkout at commit 2929c11 with ``make -f flow/flow.mk views`` on 8 threads, then the ECO of commits 604a994 to 5410ef6 on its final database (``make eco-views``, 8 threads). The rebuilt release 1.1 gave run 12's figures again: setup +0.201 ns and hold +0.219 ns at the slow corner, hold +0.054 ns at the fast one in the flow's own timing, insertion delay 2.234 ns and skew 0.491 ns, and 457 trunk nets on Metal4 and Metal5 only. Run 13 is not a release run: the checkout was not clean, and the ECO scripts were written during the run.

The change
----------

STATUS[7] CAPTURED and IRQ_ENABLE[2] were added to ``acq_regs`` by ``eco/rtl.patch`` (:doc:`../doc/interface`). The patched copy synthesised by release 1.1's script has 46,156 cells against 46,067, with two more flops. In it, five registers either are new or read a new one in their input cone: the two new flops, ``irq_level`` and bits 2 and 7 of the AHB read data register. Their cones hold 244 cells, 121 of them ``sg13g2_buf_1`` that synthesis put in for fanout.

What eco_apply.py did
---------------------

::

    eco_apply: 2 new registers, 5 registers with new input cones
    eco_apply: 244 cells in the input cones
    eco_apply: 37 cells swept
    eco_apply: u_regs.captured_flag$_DFFE_PN0P_ clock, reset and scan enable as u_regs.first_phase\[4\]$_DFFE_PN0P_, clock net clknet_4_1__leaf_clk_core_free_1_output
    eco_apply: round 0, 195 clock wire crossings of new cells
    eco_apply: round 3, 0 clock wire crossings of new cells
    eco_apply: u_regs.captured_flag$_DFFE_PN0P_ stitched between u_regs.first_phase\[8\]$_DFFE_PN0P_ and u_regs.first_phase\[0\]$_DFFE_PN0P_, 13.4 um off the link
    eco_apply: u_regs.irq_enable[2]$_DFFE_PN0P_ stitched between u_regs.threshold\[6\]$_DFFE_PN0P_ and u_regs.nco_word\[7\]$_DFFE_PN0P_, 8.5 um off the link
    eco_apply: 246 cells added, 37 removed, 905 nets to route, 1 of them leaf clock nets ['clknet_4_1__leaf_clk_core_free_1_output']
    eco_apply: 50760 nets held
    check_routed: every net routed, no router violation in build/eco/flow/reports/eco_apply_drc.rpt

The 37 removed cells are the old cones' 36 cells and one antenna diode on a swept net. Both new flops went into chain 7, which now has 748 flops. ``repair_design`` found nothing to repair. The session took 431 s. The flow's hold ECO then added one hold buffer at the fast corner and routed 12 nets again, none of them a clock net, and found nothing at the slow corner.

The first try had no placement blockages. Its new cells sat under the wires of 41 leaf clock nets and 3 trunks, which stay as routed, and detailed routing held at 41 violations (36 Metal2 shorts and 5 spacing) for nine rounds of 2.6 minutes each, so it was stopped. The script now turns every clock wire or via below Metal4 that crosses a new cell into a placement blockage and legalises the new cells again, three rounds here, before it removes the blockages. Routing then ended with no violation after four rounds. Picture of the new cells (green) and the two new flops (yellow) among the placed cells, wires hidden (``make eco-image``):

.. image:: 13_eco_cells.png

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 13's rebuild)
     - ECO
   * - setup, slow corner (flow's timing, extracted)
     - +0.201 ns
     - +0.163 ns
   * - hold, slow and fast corners (flow's timing)
     - +0.219 ns, +0.054 ns
     - +0.219 ns, +0.055 ns
   * - clk_core sinks, insertion delay, skew (``clock_report.tcl``)
     - 5,976, 2.234 ns, 0.491 ns
     - 5,978, 2.235 ns, 0.493 ns
   * - trunk nets, segments off the rule (``trunk_report.py``)
     - 457, 0
     - 457, 0
   * - trunk nets identical to release 1.1's (``eco/trunk_compare.py``)
     -
     - 457 of 457
   * - scan chains, chain 7 flops
     - 10, 746
     - 10, 748
   * - cells added, removed, moved, resized (sign-off's frozen figures)
     -
     - 247, 36, 0, 0
   * - nets rerouted (sign-off)
     -
     - 861

In the flow's own report the worst setup path is the reset recovery from ``u_core_reset_sync.stage2`` to ``u_regs.threshold[6]``, as in release 1.1. Its reset reaches the register through a chain of ``sg13g2_buf_1``, and the two new flops took their reset from a net of that chain (``net17026``, the reset net of ``u_regs.first_phase[4]``), so it carries two more loads. We read this as the cause of the 38 ps that the path lost, but did not time the path without them. Sign-off names its worst setup path ``floor_value[1]`` to ``u_search.u_detector.partial[19]`` on both releases, with the same slack as the flow's worst path on each.

Sign-off
--------

``signoff run signoff/acq_engine_eco.toml -j 12 --record`` on run 13's ECO build, from a checkout at commit 2926743, ended SIGNOFF PASS in 113 minutes, with the lock compared and ``signoff/pending`` empty::

    PASS  frozen       7 of 7 items passed, 481 s
            note: placement: frozen.except allows 36 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 286 s
    PASS  drc          3 of 3 items passed, 6785 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_block_cycles=20524 synth_cells=46156 die_area_um2=5.2193e+06 core_area_um2=5.1178e+06 cell_area_um2=8.4475e+05 wire_length_um=2.2554e+06 power_mw=5.8842 period_ns=10 setup_slack_ns=0.16348 hold_slack_ns=0.052808 timed_endpoints=28078 exceptions=24 excepted_endpoints=520 max_delays_ns=121.09
    SIGNOFF PASS acq_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Equivalence compared the ECO's final netlist with the patched RTL's synthesis register by register and proved it, with ``scan_en`` at 0. The rtl check proved all but 13 of 21,208 compare points, which rest on 20,000 random cycles, as on release 1.1. DRC ran the kit's main and extra rules with no marker, and LVS matched with the SRAMs as the kit's black boxes. The crossings are those of release 1.1 and pass with the same list, so no new crossing appeared. Timing passed in both modes at every corner: setup +0.163, +3.605 and +4.334 ns and hold +0.219, +0.143 and +0.055 ns at the slow, typical and fast corners in func, and shift's worst hold +0.053 ns. IR drop was 0.08% on VDD (1.00 mV) and 0.09% on VSS (1.13 mV), and power 5.88 mW against 5.87 mW. The sign-off placed 51,402 cells, fill aside. The bench (15 runs), coverage, mutants and gatesim ran on the patched RTL and the ECO's netlists and passed. The whole run took longer than run 12's 99 minutes because a second pair of sign-off runs, started by mistake, shared the machine for about 13 minutes of its DRC and was stopped.

Own checks
----------

``make -k eco-own-checks`` passed (exit 0) on the ECO database: the floorplan and utilization check against release 1.1's floorplan, the clock insertion delay and skew on the final database with extracted parasitics (2.235 ns and 0.493 ns), the scan shift through all ten chains, the chain ends (every end the flop nearest its pin), the trunk report (457 trunk nets, every segment on Metal4 or Metal5 at 0.40 um or more), the strict antenna deck, the trunk comparison with release 1.1 (457 trunk nets identical in rule, driver, pins and wire), the four-state reset check on the patched RTL and the landing check (six trials as intended), and each rejected its planted bad input.

``make handoff`` then wrote the hand-off set from the ECO database (17 files in 391 s of steps on two threads), and ``make handoff-readback`` passed: the LEF and the GDS agree on the outline and the 180 pins to 0.000 um, the Liberty model's port slacks lie within 12.7 ps (setup) and 17.9 ps (hold) of the flat netlist's at the slow corner and 5.3 and 4.8 ps at the fast one, and a chip-level netlist routed to all 178 signal pins of the LEF. Each read-back rejected its planted fault. The manifest names ``5410ef6-dirty``, since the README was being edited in the checkout.

What failed or went unchecked
-----------------------------

- Run 13 is not release 1.2's release run. ``make signoff`` from a clean checkout, ``make handoff`` from the ECO database and ``signoff run signoff/acq_engine_eco.toml --release`` have not been run.
- Of the 246 added cells, 121 are buffers that the patched synthesis placed for fanout and that were copied with the cones. ``repair_design`` found nothing to fix after placement, so most of them are likely not needed. Leaving them out of the copy and letting repair buffer what needs it would roughly halve the cells added.
- The new cells lie along the lines between the registers they connect, over about 640 by 410 um, not packed next to the registers unit, because each is placed at the mean of what it connects to and then legalised.
- The route summary of release 1.1 reads the stages of a whole flow and was not run on the ECO.
- The four-state check on the final netlists fails on ``scan_out`` alone, on release 1.1's netlist as on the ECO's, because a chain's last flop may have no reset (``make eco-xcheck-netlist``, :doc:`../doc/verification`, What is not checked). The own checks run it on the RTL.
- ``make signoff`` in its new form, which builds and signs off both releases side by side, has not been run as a whole. Its parts ran one by one on run 13.
