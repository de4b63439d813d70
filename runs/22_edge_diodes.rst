Run 22: antenna diodes at the SRAMs' edges
==========================================

The kit's antenna deck, made strict so that a driver or diode counts only from the metal that joins it (``flow/strict_antenna.sh``), found a net into an SRAM input over the cumulative limit in a layout built from commit 920db1b: ``u_sample_buffer.u_sb1.u_macro/A_DIN[20]`` (net ``net17223``) at 220 on Metal3 against 200. The antenna ECO of that flow gave a diode only to SRAM inputs whose estimated ratio passed 100, and a new route moves such faults to other nets. Run 22 builds the layout with the diode rule of ``flow/diode_rule.py`` (``flow/README.rst``, Antenna diodes at SRAM edges): a diode within 35 um of every SRAM input and of every gate that an SRAM output drives, a tied SRAM input's own tie counting as its diode within 35 um.

How it was built
----------------

In the working checkout, with ``build/`` linked to an empty folder on a new machine. ``make -f flow/flow.mk views`` built synthesis to global routing from the inputs of commit 920db1b, which are those of release 2.2 (b30fb6c), on 8 threads a stage. The run was stopped before detailed routing, so whether ``net17223`` breaks the strict deck in this machine's build of 920db1b was not measured. The diode stage and every stage after it then ran with the scripts of commit b8d321f: ``place_diodes.py`` on ``groute.odb``, detailed routing, the hold ECO, the antenna ECO, the GDS and the views. ``make signoff SIGNOFF_ARGS=--record`` then found the flow up to date and ran the whole sign-off at ``-j 12`` with the own checks beside it.

Diodes
------

- Covered pins: 2,624 (451 SRAM inputs, 1,917 tied SRAM inputs, 256 standard-cell inputs driven by SRAM outputs). On the global routes no SRAM input and no driven gate had a diode within 35 um, and 1,897 of the tied inputs had their tie within 35 um.
- ``place_diodes.py`` placed 730 diodes in two rounds (727, then 3 for tied inputs whose tie a push had moved off), and pushed 109 cells along their rows by 1.44 um, in 36 s. No trunk left Metal4 and Metal5.
- After the hold ECO every covered pin still had its diode, so the antenna ECO placed none (``reports/antenna_eco_before.txt``). On the final database: SRAM inputs 19.71 um from their diode on average, worst 33.20 um; tied inputs 16.88 um, worst 34.88 um; driven gates 3.46 um, worst 8.42 um.
- The final DEF holds 806 ``sg13g2_antennanp``: the 730 of the rule and 76 from the router's antenna repair.

Flow
----

Detailed routing took longer than on run 21: the trunks 1,314 s (run 21: 714 s) and the other nets 2,628 s (1,218 s), each with three antenna rounds. The hold ECO took 397 s and 376 s, the antenna ECO 23 s. At global route setup read -1.09 ns after the diodes (the global routes read setup too low, ``flow/README.rst``). On the final database the flow's extraction reads setup +0.096 ns at the slow corner and hold +0.053 ns at the fast corner, and one slew miss at the slow corner (below).

Sign-off
--------

``signoff run signoff/acq_engine.toml -j 12 --record``: every check that had ended when this record was written passed but electrical. Lock, design, size, bench (17 of 17), structure, crossings, equiv, grid, coverage, placement, macros, antenna, parasitics, slack (42 of 42), corners, gatesim (24 of 24), routing, constrained, clocks, exceptions, sdc, power, mutants, rtl, ir and lvs (11 of 11) passed; rebuilt and frozen were N/A. Electrical passed 17 of 19 items and failed slew at the slow corner in func and shift on one pin (below), with its note that antenna diodes count as capacitance and not as fanout. DRC had not ended 72 minutes after the start, with the layout trial below sharing the machine, so its result and the run's verdict line are not recorded here, and ``runs/signoff.csv`` keeps run 21's figures.

Own checks
----------

``make -k own-checks`` beside the sign-off: every own check passed and rejected its planted input but ``route-summary``, whose parser still read the antenna ECO's old log line; with the parser of commit 1fb5b4e it passed on the same build. Among them:

- ``check-diodes``: 2,624 covered pins, each with a diode or its tie within 35 um, worst 34.88 um. ``check-diodes-case`` rejected each of its three copies on its own pin (``u_sb0`` A_ADDR[0] without its diode, a bin reader flop's D input without its diode, ``u_sb0`` A_BIST_ADDR[0] with its tie 82 um off).
- ``strict-antenna``: no marker on any rule, none tolerated (KLayout 1,646 s). Its planted wire without a diode failed with 12 markers, and the wire with a diode passed.
- The spare check on the final database (76 clusters, worst register 142.4 um from a cluster, 1,070 clock leaf nets of at most 7 loads), the tie nets (2,804, widest 81.6 um), the clock report, the scan shift (10 of 10 chains), the chain ends, the trunk report, the footprint, the floorplan, the four-state checks and the unit tests passed.

The slew miss
-------------

``u_sample_buffer.u_sb1.u_macro/A_ADDR[8]`` (net ``net16845``) reads 0.6081 ns at the slow corner against the SRAM pin's 0.5952 ns, in func and shift. Its driver, ``place16845`` (``sg13g2_buf_2``), sits beside the SRAM pin and drives the pin, its diode and an ``sg13g2_buf_4`` 487 um off by 483 um of Metal5. The flow's extraction read the same miss after detailed routing (0.61 ns against 0.60 ns). The hold ECO's ``repair_design`` at the slow corner reported one slew miss and one buffer inserted in 2 nets, and this net came out of the ECO with its loads and wire unchanged. That session warns that it has no estimated parasitics and uses wire load models (EST-0027), although it reads the extracted SPEF; why ``repair_design`` left the net was not traced further.

Commit 1fb5b4e makes the hold ECO's slow session upsize, one size, the driver of each pin still over its slew limit on the extracted parasitics (``upsize_slew_drivers`` in ``flow/hold_eco.py``). A trial on a copy of run 22's build, from the hold ECO on with 4 threads a stage, sized ``place16845`` to ``sg13g2_buf_4`` and routed 19 nets again in the slow session; the fast session, the antenna ECO (no diode to add, 2,624 covered pins) and the views followed. The flow's extraction of that final database reads no slew miss at either corner, setup +0.096 ns at the slow corner and hold +0.053 ns at the fast corner. That trial layout was not signed off, and run 22's layout stays the one measured here. The miss stood in ``signoff/pending`` until run 23 built the same flow from a clean checkout and signed it off (:doc:`23_release`).
