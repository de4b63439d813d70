Run 8: flow parasitics as sign-off reads them
=============================================

RTL of commit 075d2bc (frozen), flow scripts of commit 3c5460a, 8 threads, from synthesis on a new machine. The whole sign-off command ran on the final database with ``-j 12 --record``.

Run 7 left a gap between the flow's timing and sign-off's: the flow's own extraction found one slew miss on run 7's final database where sign-off found twelve. Sign-off reads the slow corner with maximum RC and the fast corner with minimum RC (``signoff help timing``, "corners, parasitics"), and its SPEFs carry the capacitance unit scaled by 1.12 at the slow corner and 0.88 at the fast one. The flow's session with sign-off's slow SPEF read in found the same twelve pins. Four changes went into this run:

- Every routing session scales capacitance by the corner's factor, in the global-route estimate and in the extracted SPEF (``extract_corner_spef`` in ``flow/route_load.tcl``). The cut layers get the technology LEF's resistances back (Via1 20 ohm), which the platform's ``setRC.tcl`` had set to a tenth. Metal5 is estimated at 0.138 fF/um, the figure of run 7's extraction, against the platform's 0.086.
- ``scan_en`` is released for slew repair on the global routes. repair_design leaves a net under case analysis alone, so the scan enable nets had never been repaired there; on run 7 one reached 1.011 ns.
- clk_sample's register clock pins get 0.10 ns more hold uncertainty for the repair on the global routes.
- After a first start (below): a 30% slew margin on the global routes in place of 20%, and 0.10 ns more hold uncertainty at the first flop of each scan chain.

First start
-----------

The first start had the first three changes only (commit fa4f923). The flow's timing after routing and a sign-off run of ``slack`` and ``electrical`` on it agreed: setup +0.157 ns in the flow and +0.157 ns in sign-off, the same two slew pins at 1.08 ns, and fast-corner hold at -0.025 ns (5 endpoints) in the flow and -0.012 ns (2) in sign-off. The clk_sample scan links met hold (+0.086 ns), the scan enable nets and the SRAM pins met slew. Two misses were left:

- A nand4_1 (``_65323_``) drives 200 um of Metal5 beside a bus. The global routes had estimated its net at 0.04 pF and its slew within the 20% margin. Extraction read 0.050 pF nominal, 0.039 pF of it coupling to the two bus wires beside it, and its falling slew came out at 1.08 ns against 1.0 ns.
- The paths from the scan_in ports to the first flop of each chain met hold on the global routes with 0.05 ns or more, and after routing five of them missed it by up to 0.025 ns.

Both were answered in ``flow/groute_hold.tcl`` (commit 3c5460a), and the run started again from the global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 7, sign-off
     - run 8, global route
     - run 8, detailed route (flow)
     - run 8, sign-off
   * - setup, slow
     - +0.190 ns
     - -1.480 ns (52 endpoints)
     - +0.150 ns
     - +0.150 ns
   * - hold, slow
     - +0.084 ns
     - +0.196 ns
     - +0.075 ns
     - +0.103 ns
   * - hold, typical
     - +0.048 ns
     - -
     - -
     - +0.107 ns
   * - hold, fast
     - -0.030 ns (4)
     - +0.052 ns
     - -0.013 ns (1)
     - -0.0006 ns (1)
   * - pins over a slew limit, slow
     - 12 (1 SRAM data pin)
     - 0
     - 0
     - 0
   * - buffers and delay cells on the global routes
     - 72 + 172 hold
     - 204 hold slow, 67 hold fast, 86 for slew
     -
     -

The global routes read setup 1.6 ns worse than extraction did, as on earlier runs; setup is not repaired there. The worst setup path is the detector carry chain of run 7 (``floor_value[1]`` to ``partial[19]``).

.. code-block:: text

   OPEN  slack        40 of 42 items passed, 207 s
         fail hold/func/fast_1p32V_m40C: -0.000599 ns (at least 0), scan_in[4] to u_search.u_lanes.g_lane[12].u_lane.accumulator_q[12]$_SDFF_PP0_/SCD; 1 of 12891 endpoints miss
         fail hold/shift/fast_1p32V_m40C: (the same)
   PASS  electrical   19 of 19 items passed, 199 s
   PASS  drc          3 of 3 items passed, 5258 s
   PASS  lvs          11 of 11 items passed, 1288 s
   PASS  ir           2 of 2 items passed, 1000 s
   SIGNOFF OPEN acq_engine (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The one hold miss left is 0.6 ps on the path from ``scan_in[4]`` through its port buffer to ``u_search.u_lanes.g_lane[12].u_lane.accumulator_q[12]``. The global routes estimated that buffer's output net at 0.16 pF and 0.15 ns of wire delay, against 0.08 pF and 0.02 ns after extraction, so they gave the path 0.15 ns of slack, just the added 0.10 ns and the 0.05 ns margin, and it got no delay cell. The electrical group passed: no pin is over a slew, capacitance or fanout limit.

The post-route hold ECO (``hold_eco.tcl`` at the fast corner) ran on this database. It added 103 delay cells and completed its routing with no violations, but the incremental detailed route rerouted clock trunk nets beside the result port: fast-corner hold went to -0.045 ns at two endpoints (``u_search.u_combiner0.valid_b`` to ``res_data[8]``, whose launching clock came 0.26 ns earlier) and setup to +0.098 ns. A narrower ECO that rerouted only the four changed nets started detailed routing at 283 violations, which did not fall over three iterations, and was stopped. The routed database is therefore the final one.

Every other check passed. DRC ran the kit's deck and its six extra decks to the end (5,258 s) and found nothing. LVS matched, with the SRAMs as the kit's black boxes. The router left no violation, open or short, and no net breaks an antenna rule. IR drop was 0.08% on VDD and 0.09% on VSS, with sources at the 456 assumed TopMetal2 crossings of each rail. Power at the typical corner was 5.86 mW (internal 4.37, switching 1.47, leakage 0.016 mW). Coverage was 98.7% of lines and 98.0% of branches, and the benches caught 29 of 30 mutants and 20 of 20 in control logic. The run wrote its figures to ``runs/signoff.csv`` (``--record``).

Own checks on this database (``make -k own-checks``): clock insertion delay 2.249 ns and skew 0.488 ns (extracted with the slow corner's capacitance scale, slow corner with the grade), against 2.193 ns and 0.488 ns on run 7 with nominal capacitance; the scan shift passed through all ten chains; the strict antenna deck passed with no marker (run 7 tolerated ten); 54.16% utilization with 51,158 cells and 8 macros, fill aside; the committed power sources match the grid. The trunk report failed on 461 segments off the rule (254 on Metal2, 207 on Metal3, against 473 on run 7), which stand in ``signoff/pending``. Each check's planted bad input was rejected.

The worst path of each mode and corner is in ``runs/08_worst_paths.txt``, and the routed picture is ``runs/routed.png``.

Runtime
-------

synthesis 69 s, place 359 s, cts 194 s, groute 26 s with repair 97 s and hold 72 s and 73 s, droute 1,918 s with its antenna round, timing 52 s a corner, the hold ECO trial about 35 minutes. The sign-off command took about 88 minutes with ``-j 12``, DRC the longest, and ran beside the own checks.
