Hand-off read-back on run 8
===========================

``make handoff`` and ``make handoff-readback`` ran on run 8's final database (``build/flow/final.odb``, sha256 e74e2316bd7c7510), with the working tree at commit 6f109a4 and uncommitted flow changes in it (the manifest's commit reads ``6f109a4-dirty``). Both read-back checks passed, and each rejected its faulty input.

LEF against GDS
---------------

``flow/check_lef_gds.py`` read ``acq_engine.lef`` and ``acq_engine.gds`` with KLayout through the kit's layer map. The outlines agree (0, 0 to 2888.64, 1806.84 um), and so do all 180 pins, 178 signal pins and the 38 TopMetal1 straps of each supply net, in layer and shape to the database unit. The largest difference is 0.000 um. Of the 254 GDS pin shapes, 180 carry a label and the other 74 (supply straps) are named by the net property of the DEF reader. The case copy with ``res_valid`` moved 2.4 um north failed for that pin alone:

.. code-block:: text

   FAIL pin res_valid Metal3 LEF (2887.64,842.72;2888.64,842.92) off by 2.400 um from the GDS
   check_lef_gds: FAIL 1 of 180 pins (180 in the LEF, 180 in the GDS), largest difference 2.400 um, 1 faults in all

Liberty model against the flat netlist
--------------------------------------

The first model was written as ``flow/views.tcl`` writes it, and its input setup arcs read up to 130 ps optimistic against the flat netlist (``ahb_hsel``). Its clock tree paths showed the cause: ``write_timing_model`` sets the SDC's derates aside while it characterises, so the model carried no grade derate at all (clk_core's latest sink at 2.022 ns against 2.142 ns derated). We now hand it the derated delays as SDF, scaled as ``grade.tcl`` scales them (``flow/handoff_sdf_derate.py``), and write a second, early model for the clock-to-output arcs of the minimum library. A second fault was in our own session: ``set_load 0`` on the outputs before ``write_sdf`` took no effect until the SPEF was read again, so every output counted its 20 fF twice (up to 92 ps on the clk_ahb outputs).

Both views are timed in OpenSTA at the budgets of ``constraints/func.sdc``, counted from the clock at the block pin, since the model has no registers to take a mean over. The input drivers are left out of both, as the model is written without them. With the sg13g2_buf_4 drivers in, the driver's slew reaches the first cells in the flat netlist but not the model's scalar arcs, and the views differed by 30 to 66 ps at the inputs on the run before the load fix. That case was not repeated on the final model.

.. list-table:: Largest port slack difference, model less flat
   :header-rows: 1

   * - corner
     - setup
     - hold
     - first model (ahb_hsel setup, ahb_hrdata[0] setup)
   * - slow
     - +12.8 ps at res_valid
     - +15.7 ps at ahb_hready
     - +130.8 ps, +62.1 ps
   * - fast
     - +5.2 ps at res_data[40]
     - +4.4 ps at ahb_hready
     - not run

Of the 175 ports, 320 setup and hold slacks were compared at each corner. The 13 ports without a timed path (the unused AHB inputs, and ``scan_en`` and ``test_mode`` under case analysis) are unconstrained in both views, and the resets have no hold check. The two asynchronous resets are listed but not compared. Their bound is a ``set_max_delay -ignore_clock_latency``, which leaves out the clock latency that the model folds into its setup arc, so the model reads them optimistic by about the insertion delay:

.. code-block:: text

   rst_core_n setup flat 5.1974 model 7.0004 differ by +1.8030 ns, not compared (set_max_delay -ignore_clock_latency)
   rst_sample_n setup flat 36.2710 model 36.6703 differ by +0.3993 ns, not compared (set_max_delay -ignore_clock_latency)

The case copy of the slow model with the setup arc of ``res_ready`` raised by 0.1 ns failed at that port alone (``FAIL res_ready setup flat 4.2422 model 4.1422 differ by -0.1000 ns``).

Runtime
-------

Two threads: layout views 14 s, slow corner 106 s, fast corner 123 s, SDC 43 s (func) and 40 s (shift), trunk report 3 s, copies and the manifest a few seconds, about 5.5 minutes in all. The read-back took about one minute, the flat sessions 25 s a corner.

Not checked
-----------

The sign-off command was not run on the hand-off set, and the model was not read by a chip-level netlist. The shift mode's SDC is written but not compared against the model. The hold arcs at the outputs come from the minimum library and were compared only through these ports' slack. The trunk report in the set still lists 461 segments off the rule.

Run 10
------

Both read-back checks ran again on run 10's final database (flow commit 3c38ff8), and each rejected its planted fault once more. The LEF and the GDS agree on the outline and all 180 pins (largest difference 0.000 um). The model's port slacks against the flat netlist's:

.. list-table:: Largest port slack difference, model less flat, run 10
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - +12.6 ps at res_data[5]
     - +16.8 ps at ahb_hready
   * - fast
     - +5.2 ps at res_data[40]
     - +4.6 ps at ahb_hsel

``make handoff`` took about 7 minutes on two threads, with sign-off running beside it.

Run 11 (release)
----------------

On the release run (flow commit f907563, from a clean checkout, :doc:`11_release`) the final database came out byte-identical to run 10's, and both read-back checks gave run 10's figures again: the outline and all 180 pins agree to 0.000 um, the model is within +12.6 ps (setup, ``res_data[5]``) and +16.8 ps (hold, ``ahb_hready``) of the flat netlist at the slow corner and within +5.2 ps and +4.6 ps at the fast corner, and the moved pin and the edited arc were both rejected. The trunk report in the set lists 0 segments off the rule. ``make handoff`` took 8.5 minutes on two threads beside sign-off, and the read-back about one and a half minutes.

Run 12 (release 1.1)
--------------------

On run 12 (flow commit 8470978, from a clean checkout, :doc:`12_scan_ends`) the chain order changed, and with it placement and routing. Both read-back checks passed: the outline and all 180 pins agree to 0.000 um, and the model is within +12.7 ps (setup, ``res_data[5]``) and +17.9 ps (hold, ``ahb_hready``) of the flat netlist at the slow corner and within +5.3 ps (setup, ``res_data[40]``) and +4.8 ps (hold, ``ahb_hready``) at the fast corner. The moved pin (``res_valid``, 2.400 um) and the edited arc (``res_ready``, -100.0 ps) were both rejected. The trunk report in the set lists 457 trunk nets and 0 segments off the rule. The steps of ``make handoff`` took 7 minutes on two threads beside sign-off, and the manifest names ``v1.0-5-g8470978`` for each of its 17 files.

A third read-back came after the release commit. ``tests/handoff/chip_read.sh`` (``make handoff-chip-read``, part of ``make handoff-readback`` from commit 18c2501 on) writes a chip-level netlist with the block as one instance and a ``sg13g2_buf_4`` between each block pin and a chip port (``flow/chip_netlist.py``). ``flow/chip_read.tcl`` reads it in OpenROAD with the kit's LEFs and the hand-off LEF, fixes the block in a die 60 um larger on each side, places the 178 buffers and the ports around it, drops TopMetal2 straps onto the block's TopMetal1 supply pins, and routes every signal net on Metal2 to Metal5. It fails where the router finds no access point on a block pin, where a block pin's net has no wire on the pin's layer reaching the pin, or where the detailed router leaves a violation. On run 12's hand-off set, with two threads:

.. code-block:: text

   hand-off LEF: chip_read: PASS 178 of 178 block pins routed, 0 violations
   LEF with res_valid buried: chip_read: FAIL 177 of 178 block pins routed, 0 violations; no access point: res_valid; 1 of 356 signal nets not routed to every terminal

The second line is its planted fault, a copy of the LEF with ``res_valid`` moved 5 um into the block under the Metal3 obstruction. The TopMetal2 straps reached all 38 VDD and all 38 VSS straps of the block. The whole script took 60 s. It checks reachability only: the chip has no power grid of its own, no timing and no DRC beyond the router's rules, and its wires meet 176 of the pins exactly at the block edge, which the router treats as connected.

