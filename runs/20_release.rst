Run 20: release 2.1 from a clean checkout
=========================================

Release 2.1 built from a clean checkout: release 2.0's layout from release 2.0's RTL, checked against run 18's final DEF, then the spare-cell ECO of the interrupt path test (:doc:`../doc/specification`, ECO of release 2.1), the whole sign-off of release 2.1, the own checks, the hand-off with its read-back and the release sign-off.

How it was built
----------------

``git clone`` of the main branch at commit 0581b5b into a new folder, with ``build/`` linked to an empty folder and nothing else in the tree. While release 2.0's base was being placed, the checkout was fast-forwarded to commit be059ab, which changes only ``eco/eco.mk``'s mask comparison and adds the spare picture, neither of which a flow stage reads. Before the hand-off and the release sign-off it was fast-forwarded again to commit bce835e, which fixes the reset order unit test (below) and adds ``make eco-paths``, and those two and ``make eco-paths`` ran there. The commands ran one after the other, each with its defaults (the flow on 8 threads a stage, sign-off at ``-j 12``, the hand-off on 2 threads):

- ``make signoff``: 11,155 s (3 hours 6 minutes) in all. Release 2.0's flow from synthesis to the hand-off views took 72 minutes, the check against run 18's DEF a second, release 2.1's synthesis 72 s, the spare ECO 240 s, and release 2.1's timing reports, GDS and views 4 minutes. The whole sign-off of release 2.1 then took 99 minutes (DRC 5,904 s of it) with the own checks beside it (55 minutes), then the power by class, two minutes. It exited with 2, because one own check failed (below).
- ``make handoff handoff-readback`` and ``make release`` ran side by side: ``make handoff handoff-readback`` in 751 s (the steps 561 s), ``make release`` in 1,678 s.

The flow's longest stages were detailed routing (1,424 s), the trunks' routing (1,022 s), the hold ECO (290 s slow, 285 s fast), global placement (259 s), the antenna ECO (240 s) and the clock tree (212 s). The spare ECO took 240 s. The machine is the one that ran runs 17 and 18. CI on a clean clone and run 19's own checks and parts of its sign-off ran beside the flow's first hour, and the release sign-off beside the hand-off.

Same layouts as runs 18 and 19
------------------------------

``make check-base`` found release 2.0's final DEF equal to run 18's digest, so release 2.0 built from the RTL that ``eco/base_sources.py`` gives back is the released layout. The ECO's final DEF is byte-identical to run 19's, made at the same scripts on the working checkout's build of release 2.0.

Results
-------

``signoff run signoff/acq_engine.toml -j 12 --out build/signoff/full`` (``make signoff``): SIGNOFF PASS, 31 passed, with the lock compared. Rebuilt, levels and faults were N/A. ``frozen`` passed 16 of 16 items against release 2.0's final database: 0 cells added, removed, resized or moved, ``nets_rerouted`` 66, and the except list allowed 16 netlist changes, 2 clock tree changes and one net on Metal4 and Via3. Equivalence proved the patched netlist equal to release 2.1's synthesis, and ``rtl`` the final netlist equal to release 2.1's RTL. The bench passed 17 of 17 items, gatesim 24 of 24, coverage 98.67% of lines and 97.99% of branches, and mutants 29 of 30 and 20 of 20 (mutant 3 survives as before). DRC ran the kit's main and extra rules with no marker, and its note says that density was not checked. The record check compared 16 figures with run 18's row of ``runs/signoff.csv`` and passed.

The own checks passed but one. ``tests/unit/reset_order`` failed 36 of its 37 sequences with ``IRQ_ENABLE reads 0x0000000f with OKAY, expected 0x00000007``, because its register model kept release 2.0's three-bit IRQ_ENABLE. The test's mask became 0xF in commit 09e2355. Since make stops the unit target at its first failure, the clock gating unit test did not run in ``make signoff``. After the fast-forward to bce835e, ``make unit`` ran in the same clean checkout and passed all four unit tests (9, 26, 37 and 14 passed, 185 s). The other own checks passed and rejected their planted inputs: the base digest, the spare table test (13 spares in 4 clusters), ``check_spares.py --used``, the mask comparison and its 18 cases, the trunk comparison (523 trunk nets identical to release 2.0's), the trunk report (0 of 523 trunk nets off the rule), the scan shift through 10 of 10 chains, the scan chain ends, the clock report, the footprint, the tie nets, the four-state checks, the landing check and the strict antenna deck (no marker).

.. list-table:: Release 2.0 against release 2.1 (sign-off's figures unless an own check is named)
   :header-rows: 1

   * - figure
     - release 2.0 (run 18)
     - release 2.1 (run 20)
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 
     - 0, 0, 0, 0
   * - spares used by cell (``check_spares.py --used``)
     - none, 1,216 left
     - 13: sdfrbp 2, mux2 2, o21ai 2, inv 3, a21oi 1, nand2 1, nor2 1, buf_8 1; 899 left
   * - nets routed again (``spare_eco.py``; sign-off's ``nets_rerouted``)
     - 
     - 71, 15 of them new and 29 crossing a used spare (66)
   * - GDS layers that differ from release 2.0's (``make mask-diff``)
     - 
     - 7 of 37: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (6 Metal4 and 4 Via3 shapes of ``access_wdata[3]`` removed, none added)
   * - trunk wires (``make eco-trunk-compare``, ``trunk_report.py``)
     - 523 trunk nets, 0 segments off the rule
     - identical to release 2.0's, 0 segments off the rule
   * - wire, vias
     - 2,274,335 um, 323,678
     - 2,278,523 um, 323,876
   * - setup, func: slow, typical, fast
     - +0.282, +3.279, +4.138 ns
     - +0.282, +3.279, +4.138 ns
   * - hold, func: slow, typical, fast
     - +0.233, +0.159, +0.052 ns
     - +0.233, +0.159, +0.053 ns
   * - setup and hold, shift, slow corner
     - +24.633, +0.233 ns
     - +24.611, +0.233 ns
   * - hold, shift, fast corner
     - +0.052 ns
     - +0.053 ns
   * - core insertion delay, skew (``flow/clock_report.tcl``, final database)
     - 2.223 ns, 0.491 ns over 5,978 sinks
     - 2.223 ns, 0.492 ns over 5,980 sinks
   * - power: total, clock network, registers, combinational, macros (mW)
     - 5.790, 3.493, 1.866, 0.345, 0.085
     - 5.804, 3.499, 1.875, 0.345, 0.085
   * - static IR drop, VDD
     - 0.08% (0.985 mV)
     - 0.08% (0.985 mV)
   * - standard-cell area, placed cells
     - 815,919 um2, 48,150
     - 815,919 um2, 48,150
   * - registers at synthesis (sign-off)
     - 6,245
     - 6,247
   * - coverage, mutants
     - 98.66%, 97.97%; 29 of 30, 20 of 20
     - 98.67%, 97.99%; 29 of 30, 20 of 20
   * - DRC, LVS, antennas
     - clean, matched, 0 and the strict deck clean
     - clean, matched, 0 and the strict deck clean
   * - ``make signoff`` from a clean checkout
     - 9,611 s
     - 11,155 s (the ECO 5 minutes of it)

Spares left in the clusters with used cells (``check_spares.py --used``):

.. list-table::
   :header-rows: 1

   * - cluster
     - used
     - left
     - left by cell
   * - c064
     - 3 (o21ai, inv, buf_8)
     - 9
     - sdfrbp, mux2, xor2, a21oi, inv, 2 nand2, 2 nor2
   * - c065
     - 1 (mux2)
     - 11
     - sdfrbp, buf_8, xor2, a21oi, o21ai, 2 inv, 2 nand2, 2 nor2
   * - c071
     - 5 (sdfrbp, nor2, inv, nand2, o21ai)
     - 7
     - buf_8, mux2, xor2, a21oi, inv, nand2, nor2
   * - c072
     - 4 (sdfrbp, mux2, a21oi, inv)
     - 8
     - buf_8, xor2, o21ai, inv, 2 nand2, 2 nor2

The other 72 clusters are untouched, and 899 spares are left in all. Two of the cells left in c064 and one in c071 hang on tie nets that reach Metal4 (``spare_c064_lo_0``, ``spare_c071_lo_2``), so a later metal-only fix that takes them changes that tie net's Metal4 as well.

Hand-off and release
--------------------

``make handoff`` wrote the set from the ECO's final database, and its manifest names commit bce835e for each of the 17 files. ``make handoff-readback`` passed with run 18's figures: the LEF and the GDS agree on the outline and all 180 pins to 0.000 um, the model's port slacks stay within +11.4 ps (setup, ``ahb_hrdata[28]``) and +4.2 ps (hold, ``ahb_hrdata[14]``) of the flat netlist's at the slow corner and within +5.7 ps and -5.0 ps at the fast one, the chip-level route reaches 178 of 178 pins with no violation, and the footprint equals release 1.2's record. Each check rejected its planted input. The insertion delay of clk_core at the slow corner is 1.541 ns earliest, 1.904 ns mean and 2.115 ns latest over 5,980 sinks (2.114 ns over 5,978 in release 2.0).

``make release`` (``signoff run signoff/acq_engine.toml -j 12 --release``) ended SIGNOFF PASS with 31 passed, the lock compared and ``signoff/pending`` empty, in 1,678 s beside the hand-off. Its DRC left out the kit's extra rules, as sign-off does for releases of over 10,000 cells, and the whole sign-off ran them.

Worst paths
-----------

``20_worst_paths.txt`` gives the worst setup and hold path of each mode and corner from the whole sign-off (``flow/worst_paths.py``). ``20_eco_paths.txt`` gives the worst paths through the new nets in the flow's own timing of the final database (``make eco-paths``):

.. code-block:: text

   setup  +2.794 ns  u_regs.code_window$_DFF_P_/Q -> response_rdata[11]$_DFF_P_/D      (slow)
   setup  +3.870 ns  u_regs.code_window$_DFF_P_/Q -> spare_c071_sdfrbp_0/D             (slow)
   hold   +0.240 ns  spare_c072_sdfrbp_0/Q -> spare_c072_sdfrbp_0/D                    (fast)
   hold   +0.269 ns  access_wdata[3]$_DFF_P_/Q -> spare_c071_sdfrbp_0/D                (fast)
   hold   +0.312 ns  spare_c072_sdfrbp_0/Q -> response_rdata[3]$_DFF_P_/D              (fast)

The new logic has over 2.5 ns of setup slack and 0.24 ns of hold slack, and sign-off's worst paths in ``20_worst_paths.txt`` pass through none of its cells.

The picture shows the used spares (filled) and their new nets, clusters c071 and c072 at the top, c064 and c065 at the bottom (``make spare-image``):

.. image:: 19_spares_used.png

What failed or went unchecked
-----------------------------

- The reset order unit test failed in ``make signoff`` on its register model's IRQ_ENABLE mask, so ``make signoff`` exited with 2, and the clock gating unit test after it did not run there. After the fix (commit 09e2355), ``make unit`` passed all four unit tests in the same checkout at bce835e. ``make signoff`` itself was not repeated.
- The change is not metal-only above Metal3. ``access_wdata[3]`` gained two loads and was routed again whole on Metal2 and Metal3, which removed its 6 Metal4 and 4 Via3 shapes. The Metal4 and Via3 masks therefore change with Metal1 to Metal3, Via1 and Via2. Every form of write data bit 3 runs partly on Metal4 in release 2.0, and a tap that kept the old wire left router shorts at the load pin it joined (:doc:`19_eco`). The clock trunks and the TopMetal straps are unchanged, and sign-off's frozen check holds every other net's wire on Metal4 and above.
- The two spare flops keep SCE and SCD tied low and are in no chain. Scan reaches neither them nor the five gates before their D pins, 52 stuck-at faults counted by pins, and no ATPG has measured what that does to coverage.
- The bench has no run of its own for IRQ_TEST, because sign-off allows twelve runs and all are taken. The checks sit in ``ahb_protocol`` and ``captured_irq`` (:doc:`../doc/verification`, IRQ_TEST checks). START with CTRL bit 3 while idle and a CTRL write cut by ``rst_ahb_n`` are not tried. The twelve runs counted 34 s of the 40 s that ``design.json`` allows in this sign-off.
- ``runs/signoff.csv`` still holds run 18's figures. No recording sign-off ran on release 2.1.
- The weaknesses listed for release 2.0 stand: the antenna ECO's estimate is not the strict deck, the SRAM pins keep their own tie cells, and metal density is not checked because there is no metal fill.
