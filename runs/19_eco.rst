Run 19: release 2.1's spare-cell ECO in the working checkout
============================================================

Release 2.1 adds the interrupt path test (IRQ_TEST, :doc:`../doc/interface`) to release 2.0's layout on its spare cells. Run 19 made the mapping and the ECO script on a copy of release 2.0's final database and judged them with parts of the sign-off, before the clean-checkout run of the same scripts (run 20, :doc:`20_release`). The base was the working checkout's build of release 2.0 (run 17's flow at commit 7a32852), whose final DEF equals run 18's digest. ``make eco-views`` then ran at commit 0581b5b's scripts.

Mapping
-------

The nets that the new logic needs were found in release 2.0's final database by tracing cones to their registers (:doc:`../doc/specification`, ECO of release 2.1). Each trial of ``eco/spare_eco.py`` took 6 to 8 minutes, most of it the router's pin access (3 minutes) and its search passes.

.. list-table:: Trials
   :header-rows: 1
   :widths: 30 40 30

   * - trial
     - what happened
     - fix
   * - IRQ_ENABLE[3]'s flop on ``irq_enable[0]``'s leaf
     - the script stopped: ``clknet_4_10__leaf_clk_core_free_1_output`` runs partly on Metal4
     - the leaf and reset net of four THRESHOLD flops, both on Metal2 and Metal3 only
   * - layers narrowed after the incremental global route started
     - ``[ERROR DRT-0155] Guide in net _19611_ uses layer Metal4 (8) that is outside the allowed routing range``
     - the layers are narrowed before ``global_route -start_incremental``
   * - write data bit 3 kept on its wire (Metal4) while a load of it moved to a tap net
     - the incremental global router aborted in ``removeWireUsage`` on the net that lost the load; moved before the router started, the tap routed but left Metal2 shorts and a Via1 cut short at the load's pin against the net's own held via
     - ``access_wdata[3]`` is routed again whole on Metal2 and Metal3
   * - spares as first mapped
     - Metal2 shorts at the outputs of ``spare_c071_nand2_0`` and ``spare_c065_mux2_0``, under other nets' wires that had crossed the unused cells
     - the nets whose Metal1 or Metal2 crosses a used spare are routed again when they lie wholly on Metal1 to Metal3
   * - with the crossing nets
     - ``spare_eco: global route guides above Metal3 on ['net15357']``
     - such a guide is laid on Metal2 and Metal3; a call with no via layer crashed ``dbGuide::create``
   * - all nets routed, no router violation
     - five slew misses at the slow corner, 1.14 ns against 1.00 ns, on ``_19611_``, whose weak driver now reached ``spare_c072_a21oi_0`` 200 um away
     - ``spare_c064_buf8_0`` drives the long run (``eco_read_select_3``)

The last trial routed 71 nets, 15 of them new, with 47,433 nets held and no router violation, in 347 s on 8 threads. Timing in the flow's own reports (``make eco-views``) came to setup +0.282 ns at the slow corner, hold +0.233 ns slow and +0.053 ns fast, and no slew, capacitance or fanout miss (release 2.0: +0.282, +0.233 and +0.052 ns).

Checks on the working build
---------------------------

Parts of the sign-off ran on that build at ``-j 4``: ``frozen`` (16 of 16 items, with the except list allowing 16 netlist changes, 2 clock tree changes and one net on Metal4 and Via3), ``structure``, ``crossings``, ``electrical``, ``size``, ``equiv`` (6 of 6, 58 s), ``rtl`` (7 of 7), ``slack`` (42 of 42), ``routing`` and ``antenna``. All passed. Before ``netlist`` and ``clock_tree`` were added to ``keep`` (design review R5-2), the ``frozen`` table guarded only the base layers.

``make mask-diff`` found 7 of 37 GDS layers changed, Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4, with no cell placed, moved or changed. On Metal4 the ECO removed 6 shapes and added none, and on Via3 it removed 4, all of ``access_wdata[3]``'s old jog. ``make eco-trunk-compare`` found the 523 trunk nets identical to release 2.0's. ``make -k eco-own-checks`` then passed on the same build, every check rejecting its planted input, the strict antenna deck with no marker among them. The unit tests are not part of that target and did not run in run 19.

Still open
----------

- ``access_wdata[3]`` loses its Metal4 jog, so the Metal4 and Via3 masks change too. Every form of write data bit 3 runs partly on Metal4 in release 2.0, and the tap that would have kept the jog left router shorts. A release with spares in mind would keep such nets below Metal4, or give each cluster a copy of the write data.
- The spare flops keep SCE and SCD tied low (design review R5-1), and scan does not test them or the five gates before their D pins.
