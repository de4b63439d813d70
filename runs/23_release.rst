Run 23: release 2.3 from a clean checkout
=========================================

Release 2.3 is the layout of release 2.2's RTL with an antenna diode beside every SRAM input and every gate that an SRAM output drives (``flow/diode_rule.py``, ``flow/README.rst``, Antenna diodes at SRAM edges), and with the hold ECO's upsizing of a driver still over its slew limit (``upsize_slew_drivers`` in ``flow/hold_eco.py``). Run 23 built it from a clean checkout, signed it off, built and read back the hand-off set, and ran the release sign-off.

How it was built
----------------

``git clone`` of the main branch at commit 90569c2 into a new folder, with ``build/`` linked to an empty folder. ``make signoff SIGNOFF_ARGS=--record`` built the layout, ``make -f flow/flow.mk views`` on 8 threads a stage, in about 2 hours (18:11 to 20:12 UTC), with a DRC run of the sign-off command on run 22's GDS sharing the machine for most of it. The stages before the diode stage have the inputs of release 2.2. The longest stages were detailed routing (2,747 s), the trunks' routing (1,451 s), the hold ECO (351 s slow, 344 s fast), global placement (275 s) and the clock tree (224 s).

- The diode stage placed 730 diodes in two rounds and pushed 109 cells along their rows, with the worst covered pin 34.88 um from its diode or tie, the same figures as run 22's.
- The hold ECO's slow session found one pin over its slew limit, ``u_sample_buffer.u_sb1.u_macro/A_ADDR[8]``, and sized its driver ``place16845`` from ``sg13g2_buf_2`` to ``sg13g2_buf_4``. It added or resized 2 cells and routed 19 nets again; the fast session added or resized 5 and routed 48 again.
- The antenna ECO found each of the 2,624 covered pins with its diode and added none. The final DEF holds 806 ``sg13g2_antennanp``.
- The flow's extraction of the final database reads setup +0.096 ns at the slow corner, hold +0.053 ns at the fast corner, and no slew or capacitance miss at either corner. Its one fanout miss is the detector's clock net ``clknet_5_22_0_u_search.u_detector.data_clk`` with 10 loads against 8, 5 of them diodes, which sign-off counts as capacitance and not as fanout.
- The final DEF is byte-identical to that of the trial on a copy of run 22's build (``runs/22_edge_diodes.rst``, The slew miss).

The sign-off that ``make signoff`` started in that checkout was stopped. From that checkout's folder the sign-off command found no lock to compare, so its lock check was N/A, and electrical failed on the stale ``signoff/pending`` row of the slew miss, since no pin was over its slew limit. Every other check that had ended by then passed; DRC, LVS, ``rtl``, ``ir`` and the goals had not ended. The row was removed in commit 584115c, and the whole sign-off ran again from a second clone at 584115c, with ``build/`` linked to the same build folder. The own checks of the first ``make signoff`` ran to their end beside it.

Sign-off
--------

``signoff run signoff/acq_engine.toml -j 12 --record`` in the second clone: SIGNOFF PASS, 29 passed, with the lock compared. Frozen, rebuilt, levels, faults and record were N/A, and record wrote its 14 figures to ``runs/signoff.csv``, which is committed as written (commit e5d5fe2). Electrical passed 19 of 19 items, with no pin over its slew limit in any mode or corner, and noted that it counts antenna diodes as capacitance, not fanout. The antenna check passed. DRC ran 862 rules with no marker and matched the GDS with the database, in 6,293 s with the hand-off and the own checks sharing the machine; its note says that density was not checked. LVS passed 11 of 11 items with the SRAMs as the kit's black boxes. Equivalence proved the final netlist equal to the RTL's synthesis, and ``rtl`` passed with 14 of 21,214 compare points on 20,000 random cycles (the detector's ``partial0_1`` flops), as its note says. The bench passed 17 of 17 items, gatesim 24 of 24, coverage 98.67% of lines and 97.99% of branches, and mutants 29 of 30 and 20 of 20, with the ``accumulate`` mutant (number 4 of this draw) the one survivor as before.

The own checks all passed and each rejected its planted input (``make -k own-checks``, exit 0): the unit tests, the four-state checks on the RTL and the final netlist, the landing check, the floorplan check (53.69% utilization, 48,745 cells and macros with filler cells aside), the clock report (insertion 2.246 ns, skew 0.496 ns over 5,980 sinks on the final database), the scan shift through 10 of 10 chains, the chain ends, the trunk report (0 of 487 trunk nets off the rule), the footprint against release 1.2's record, the spare check (76 clusters, worst register 142.4 um from a cluster, 1,070 leaf nets of at most 7 loads), the tie nets (2,804, widest 81.6 um), the power sources, the route summary, the diode rule (2,624 covered pins, worst 34.88 um) and the strict antenna deck (no marker on any rule, none tolerated, KLayout 1,960 s; its wire without a diode failed with 12 markers and the wire with a diode passed).

.. list-table:: Release 2.2 against release 2.3 (sign-off's figures unless an own check is named)
   :header-rows: 1

   * - figure
     - release 2.2 (run 21)
     - release 2.3 (run 23)
   * - cells at synthesis, placed cells
     - 37,060, 48,038
     - 37,060, 48,737
   * - standard-cell area
     - 814,898 um2
     - 818,706 um2
   * - wire, vias
     - 2,271,574 um, 323,713
     - 2,274,192 um, 325,102
   * - setup, func: slow, typical, fast
     - +0.112, +3.133, +4.052 ns
     - +0.096, +3.168, +4.072 ns
   * - hold, func: slow, typical, fast
     - +0.226, +0.161, +0.053 ns
     - +0.221, +0.162, +0.053 ns
   * - setup and hold, shift, slow corner
     - +24.131, +0.226 ns
     - +24.143, +0.222 ns
   * - core insertion delay, skew (``flow/clock_report.tcl``, final database)
     - 2.248 ns, 0.496 ns over 5,980 sinks
     - 2.246 ns, 0.496 ns over 5,980 sinks
   * - power: total, clock network, registers, combinational, macros (mW)
     - 5.789, 3.447, 1.910, 0.346, 0.085
     - 5.793, 3.451, 1.910, 0.347, 0.085
   * - static IR drop, VDD and VSS
     - 0.08% (1.00 mV), 0.09% (1.09 mV)
     - 0.08% (1.00 mV), 0.09% (1.09 mV)
   * - trunk nets, segments off the rule
     - 487, 0
     - 487, 0
   * - antenna diodes in the final DEF
     - not counted
     - 806, 730 of them from the SRAM edge rule
   * - strict antenna deck (own check)
     - no marker on run 21's build
     - no marker

The worst setup path at the slow corner (``23_worst_paths.txt``) runs from combiner 0's cell register through two hold delay cells into the detector's first squaring stage, the path class of releases 2.0 to 2.2.

Hand-off and release
--------------------

``make handoff handoff-readback`` ran in the first clone, fast-forwarded to 584115c, whose one change, ``signoff/pending``, no flow stage reads; make found every flow stage up to date. It passed in about 15 minutes, the steps 593 s on two threads, beside the sign-off's DRC. The manifest names ``584115c`` for each of its 17 files. The LEF and the GDS agree on the outline and 180 pins with a largest difference of 0.000 um. The model's port slacks stay within 12.3 ps (setup, ``res_data[23]``) and 4.2 ps (hold, ``ahb_hrdata[26]``) of the flat netlist at the slow corner and within 5.1 ps (setup, ``res_data[37]``) and 3.0 ps (hold, ``res_data[41]``, the model the lower) at the fast corner, and the chip-level route reached 178 of 178 pins with no violation. The footprint is as recorded. Each check rejected its planted fault.

``signoff run signoff/acq_engine.toml -j 12 --release`` (what ``make release`` runs) on the same build, in the second clone fast-forwarded to e5d5fe2: SIGNOFF PASS with 30 passed, the lock compared, the record check against the figures just written passed (16 of 16 items), and ``signoff/pending`` empty, in about 27 minutes (DRC 1,572 s, LVS ended at 1,640 s).

A stray rerun
-------------

A first start of ``make handoff`` in the second clone, whose files git had dated after the build, found the routed database's timing reports older than ``flow/route_timing.tcl`` and reran the hold ECO's slow session and its timing. That rule, the final timing, the GDS and the views take scripts as date prerequisites, not through a content stamp. The run was stopped before the fast session, so ``eco_fast.odb``, the final database and the GDS kept the contents that sign-off read. The slow session's rerun reported the same upsizing, 2 new or resized cells and 19 nets routed again, and its timing at the fast corner, run again to its end, wrote a report equal to the first one byte for byte. The two timing reports of the routed database were dated back between the routed database and the ECO's output, so that make in the first clone found every stage up to date again.

Not checked or left open
------------------------

- The flow's date prerequisites on scripts above: a build moved into a fresh clone reruns the hold ECO and the stages after it, and a new GDS then differs from the signed one at least in its time stamps.
- The block's latency bounds in :doc:`../doc/interface` are not held by the bench (:doc:`../doc/verification`, What is not checked).
- Setup slack stays below release 2.0's (+0.282 ns) on the same path class.
- The sign-off's DRC of run 22's layout, run at the start of this session on run 22's build folder, ran 862 rules with no marker in 5,600 s, but failed its GDS against database items, since that folder's database had been overwritten by the trial of commit 1fb5b4e while its GDS was run 22's.
