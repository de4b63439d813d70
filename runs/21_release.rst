Run 21: release 2.2 from a clean checkout
=========================================

Release 2.2 moves the search's block index to the free-running clock (commit cc8e155), so that STATUS.BLOCK never shows the last block of an earlier search once SEARCHING sets. The change adds flops to the free clock, which release 2.0's spares cannot carry in metal, so release 2.2 is a new run of the whole flow from ``rtl/``. Run 21 built it from a clean checkout, signed it off, found one own check failing, rebuilt the layout from the clock tree stage with a fix, and signed it off again with the own checks, the hand-off, its read-back and the release sign-off.

The fault
---------

Before cc8e155 the index sat on the sequencer's control clock, gated by its busy flag, and was cleared only in the sequencer's INIT state. The register file shows SEARCHING from SEARCH_WAIT on, so for about four clk_core cycles (SEARCH_WAIT, the start cycle, the first busy cycle and INIT) a STATUS read returned the last block of the pass before, completed or aborted, and then 0. The index is now cleared in the cycle after ``done`` or ``abort`` and advanced at each block end while busy. The bench's ``ahb_protocol`` run reads STATUS at clk_core offsets -1 to 6 from the cycle in which SEARCHING sets, after searches that ended in block 1, and fails on the old RTL at offset 0 (``STATUS 0x000105c5, BLOCK 1 while block 0 runs``). Sign-off's mutant draw then showed the lost reset of the new index surviving, and ``reset_core`` gained a core reset in block 1 of a search, which catches it (:doc:`../doc/verification`).

How it was built
----------------

``git clone`` of the main branch at commit 93661be, which holds the RTL change and a flow that builds the layout from ``design.json`` again, into a new folder with ``build/`` linked to an empty folder. ``make -f flow/flow.mk views`` ran first, on 8 threads a stage, 3,148 s. Before the sign-off the checkout was fast-forwarded to 85d198a, whose commits change the bench, the documents and the Makefile's ``SIGNOFF_ARGS``, none of which a flow stage reads (``make signoff`` found every stage up to date). ``make signoff SIGNOFF_ARGS=--record`` then ran the whole sign-off at ``-j 12`` with the own checks beside it.

The flow's longest stages were detailed routing (1,218 s), the trunks' routing (714 s), the hold ECO (147 s slow, 154 s fast), the antenna ECO (139 s), global placement (122 s) and the clock tree (110 s). At global route, setup read -1.088 ns at the slow corner on 47 endpoints, all on the detector's squaring paths from combiner 0's cell register, whose start carries two hold delay cells. Extraction after detailed routing read +0.105 ns, as the global routes are known to read setup too low (flow/README.rst).

First pass
----------

``signoff run signoff/acq_engine.toml -j 12 --record``: SIGNOFF PASS, 29 passed, with the lock compared. Frozen, rebuilt, levels and faults were N/A, and record wrote its 14 figures without comparing them. DRC took 2,248 s with no marker. Setup +0.105 ns (func, slow), hold +0.053 ns (fast), power 5.784 mW, cell area 814,845 um2, wire 2,271,576 um.

One own check failed. ``check_spares.py --tree`` on ``final.odb`` found ``clonenet_1_clk_sample_registers_output`` with 8 loads, a copy that the tree builder made of the clk_sample registers' root buffer and gave eight front-end flops directly, so a spare flop could not join that leaf. Its planted case then saw two full leaves where it expects one and failed as well. Every other own check passed and rejected its planted input.

The clock tree stage now splits any clock net that drives a flop and has eight loads or more evenly between its driver and copies beside it (commit b30fb6c). On a copy of this build's ``scan_stitch.odb`` it added one buffer (4 and 4 flops), and ``check_spares.py --tree`` passed on that ``cts.odb`` with 1,070 leaf nets of at most 7 loads. The checkout was fast-forwarded to b30fb6c and ``make signoff SIGNOFF_ARGS=--record`` ran again. Synthesis to scan stitching were up to date, and the flow ran again from the clock tree.

Second pass
-----------

``make signoff SIGNOFF_ARGS=--record`` took 5,244 s: the flow from the clock tree to the views 46 minutes, then the whole sign-off 41 minutes (DRC 2,387 s of it) with the own checks beside it (20 minutes), then the power by class. It exited with 0. The clock tree stage added the one leaf buffer again. Detailed routing read setup +0.035 ns at the slow corner, and the hold ECO's setup repair brought it to +0.112 ns.

``signoff run signoff/acq_engine.toml -j 12 --record``: SIGNOFF PASS, 29 passed, with the lock compared. Frozen, rebuilt, levels and faults were N/A, and record wrote its 14 figures to ``runs/signoff.csv``, which is committed as written. Equivalence proved the final netlist equal to the RTL's synthesis, and ``rtl`` passed with 14 of 21,214 compare points on 20,000 random cycles (the detector's ``partial0_1`` flops), as its note says. The bench passed 17 of 17 items, gatesim 24 of 24, coverage 98.67% of lines and 97.99% of branches, and mutants 29 of 30 and 20 of 20, with the ``accumulate`` mutant (number 4 of this draw) the one survivor as before. DRC ran 862 rules with no marker, and its note says that density was not checked. Electrical noted that it counts antenna diodes as capacitance, not fanout, and the flow's own report lists one clock net of the detector at 10 loads, 5 of them diodes.

The own checks all passed and each rejected its planted input: the unit tests (9, 26, 37 and 14 passed), the four-state checks on the RTL and the final netlist, the landing check, the floorplan check, the clock report (below), the scan shift through 10 of 10 chains, the chain ends, the trunk report (0 of 487 trunk nets off the rule), the footprint against release 1.2's record, the spare check (76 clusters, worst register 142.4 um from a cluster, 1,070 leaf nets of at most 7 loads), the tie nets (2,804, widest 81.6 um), the power sources and the strict antenna deck (no marker).

.. list-table:: Release 2.1 against release 2.2 (sign-off's figures unless an own check is named)
   :header-rows: 1

   * - figure
     - release 2.1 (run 20)
     - release 2.2 (run 21)
   * - cells at synthesis, placed cells
     - 37,152, 48,150
     - 37,060, 48,038
   * - standard-cell area
     - 815,919 um2
     - 814,898 um2
   * - wire, vias
     - 2,278,523 um, 323,876
     - 2,271,574 um, 323,713
   * - setup, func: slow, typical, fast
     - +0.282, +3.279, +4.138 ns
     - +0.112, +3.133, +4.052 ns
   * - hold, func: slow, typical, fast
     - +0.233, +0.159, +0.053 ns
     - +0.226, +0.161, +0.053 ns
   * - setup and hold, shift, slow corner
     - +24.611, +0.233 ns
     - +24.131, +0.226 ns
   * - core insertion delay, skew (``flow/clock_report.tcl``, final database)
     - 2.223 ns, 0.492 ns over 5,980 sinks
     - 2.248 ns, 0.496 ns over 5,980 sinks
   * - power: total, clock network, registers, combinational, macros (mW)
     - 5.804, 3.499, 1.875, 0.345, 0.085
     - 5.789, 3.447, 1.910, 0.346, 0.085
   * - static IR drop, VDD and VSS
     - 0.08%, 0.07%
     - 0.08% (1.00 mV), 0.09% (1.09 mV)
   * - trunk nets, segments off the rule
     - 523, 0
     - 487, 0
   * - spares used, left
     - 13, 899
     - 0, 1,216

The worst setup path at the slow corner (``21_worst_paths.txt``) runs from combiner 0's cell register through two hold delay cells into the detector's first squaring stage, as on release 2.0, where the hold ECO's setup repair left +0.247 ns on run 15. Here it left +0.112 ns.

Hand-off and release
--------------------

``make handoff handoff-readback`` passed in 546 s, the steps 220 s on two threads, beside the release sign-off. The manifest names ``b30fb6c-dirty`` for each of its 17 files, because the recording sign-off had rewritten ``runs/signoff.csv`` in the checkout. That file is the only difference and is committed as written. The LEF and the GDS agree on the outline and 180 pins with a largest difference of 0.000 um. The model's port slacks stay within 12.3 ps (setup, ``res_data[23]``) and 4.2 ps (hold) of the flat netlist at the slow corner and within 5.2 and 3.1 ps at the fast corner, and the chip-level route reached 178 of 178 pins.

``signoff run signoff/acq_engine.toml -j 12 --release`` (what ``make release`` runs) on the same build ended SIGNOFF PASS with 30 passed, the lock compared, the record check against the figures just written passed, and ``signoff/pending`` empty, in 753 s.

Not checked or left open
------------------------

- The block's latency bounds in :doc:`../doc/interface` are not held by the bench (:doc:`../doc/verification`, What is not checked).
- STATUS.BLOCK at the start of a search started by SEARCH is not tried, since no STATUS read can reach the core that early from the ports.
- Setup slack fell from +0.282 to +0.112 ns on the same path class. Nothing was tuned for it.
- The first pass's sign-off and figures were overwritten by the second. Its ``report.json``, own-check log and recorded figures were kept outside the tree only for this record.
