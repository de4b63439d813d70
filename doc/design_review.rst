Design review
=============

The plan was reviewed before design work against the requirements alone. Each fault below was shown with a failing case, and the plan was fixed for it. The last column names the test or run that covers the row; where that test or run does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - One satellite at a Doppler between bins 9 and 10 fills all four result words with the same peak and its neighbours and hides a second signal. With 4 segments, four adjacent Doppler bins of one lane fill the list.
     - serious
     - The detector keeps the four strongest peaks. A cell inside the exclusion window of kept peaks (register, default 2 half chips and 1 Doppler bin, both counted the shorter way round) replaces them only if it is stronger than each of them. The two unit lists merge by the same rule (see R2-1 and R2-2).
     - bench run ``normal`` (case two_signals against the model); model tests of the exclusion rule
   * - DR-2
     - 320 blocks of 64 lanes search 20,480 phases. Lanes 44 to 63 of the last block repeat phases 0 to 19, so one signal takes two ranks, one result word carries phase 20,460 + p, and the floor counts 409,600 cells.
     - serious
     - Lanes whose phase is 20,460 or more are invalid and left out of the peaks and the floor. Phases are not wrapped.
     - bench run ``normal`` (case last_block, signal at phase 5 must not appear, CELLS checked)
   * - DR-3
     - A capture of 1 segment is 1,023 bins, 255 words and 3 bins. The last word is never written and stale bins enter every lane. 15 of the 20 segment counts are affected.
     - serious
     - The front end writes the last partial word, unused bins zero, before done.
     - bench run ``normal`` (cases seg1, seg2, seg3 against the model); gate simulation of every run from random starts on the synthesized and final netlists, in the sign-off of run 5
   * - DR-4
     - Software writes START and then a new NCO word. The sample domain captures the settings about 180 ns later, half old and half new. A segment count changed during a search sends the sequencer to unwritten words.
     - serious
     - Pass settings are copied into shadow registers at the start of a pass. Writes during a pass apply to the next one.
     - bench run ``settings_during_pass``
   * - DR-5
     - rst_core_n pulses while an AHB request is pending. The AHB side answers ERROR, then the core, leaving reset, still sees the request and carries it out. The retry then completes on the old acknowledge, and every later read returns the previous read's data.
     - serious
     - Holding registers have no reset. After its reset, each side ignores the request until it has seen it low and keeps its in-reset level up until then. The same rule holds for start and done.
     - bench runs ``reset_core``, ``reset_sample`` and ``reset_ahb``
   * - DR-6
     - A transfer in the first cycle after rst_ahb_n rises meets a slave still held by its reset synchroniser, which answers OKAY and drops the write.
     - serious
     - rst_ahb_n is used as it comes, since the fabric releases it on clk_ahb. No synchroniser in the AHB domain.
     - bench run ``reset_ahb`` (write and read in the first cycle after release)
   * - DR-7
     - The four south macros are 2,742 um wide against a 2,833 um core. With 40 um halos they need 2,862 um, and at 48 lanes the core is narrower still.
     - serious
     - Neighbours in a row are spaced only as DRC and the grid need. The spare width goes into one channel a row. The floorplan script checks the fit first.
     - floorplan script in CI (``flow/floorplan.py`` stops before placing if the rows do not fit), run 1: south row 2,750.60 um with a 118.99 um channel in a 2,867.04 um core. The DRC of runs 4 to 6 found 1.63 um of p-well against NW.b1's 1.8 um between an SRAM's n-well and its neighbour's (run 6, at the short edges facing the cell rows of the AHB channel). Run 7 spaces the SRAMs 3.36 um apart and starts the cell rows 2.4 um from each short edge. Its DRC was clean.
   * - DR-8
     - A west-rooted spine shares only about 0.4 ns of path between near and far sinks, so the derates alone give 0.3 ns of skew. A 0.3 ns SRAM clock lead then breaks the 0.6 ns target.
     - serious
     - One unbranched trunk to the middle of the band, branching from there. The SRAM lead is 0.1 ns at most, and only where a run needs it.
     - ``flow/clock_report.tcl`` on the final database of run 12 (release 1.1, commit 8470978) with extracted parasitics: insertion delay 2.234 ns, skew 0.491 ns (2.240 ns and 0.485 ns on runs 10 and 11)
   * - DR-9
     - A net that feeds both an SRAM clock pin and a leaf driver counts as a leaf under the plan but as a trunk under the requirements, so it escapes the layer rule and the trunk report.
     - serious
     - A trunk net drives any clock buffer, inverter or clock gate input, whatever else it drives. Each SRAM clock pin is on a leaf net.
     - ``flow/trunk_report.py`` on the final database of runs 10, 11 and 12 (releases 1.0 and 1.1): every SRAM clock pin on a leaf net, every one of the 457 trunk nets with the trunk rule, and no segment off Metal4 and Metal5
   * - DR-10
     - Sign-off feeds every TopMetal1 supply pin, which hides the drop that the chip's TopMetal2 feed would give.
     - minor
     - Power sources are the assumed TopMetal2 crossings, with their pitch in the integration notes. The 3% stays the block's own, since the block is one level.
     - IR drop in the sign-off of runs 10, 11 and 12 (releases 1.0 and 1.1): 0.08% on VDD and 0.09% on VSS with sources at the 456 crossings of each rail
   * - DR-11
     - The plan's lane count for a search under 70 ms was 62. At 61 lanes it is 336 blocks of 20,537 cycles, 69.0 ms.
     - minor
     - Corrected to 61.
     - lane count table in :doc:`specification`

A second reading of the plan against the requirements found the cases below. Each was run on the design as it stood, and the design was fixed where the case held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The twiddle repeats every 20 Doppler bins, so bins 19 and 0 are neighbours. A signal 950 Hz above the Doppler center gives two equal cells at one phase in bins 19 and 0, and the exclusion test, which did not wrap the Doppler distance, kept both as two peaks.
     - serious
     - The Doppler distance is taken modulo 20, the shorter way round, in the unit lists and in the merge.
     - bench run ``workload`` (second signal 950 Hz above the center must give one peak); peak list unit test (windows across bins 19 and 0) and merge capture search48-merge-wrap; model tests of the exclusion rule
   * - R2-2
     - A cell near two kept peaks replaced only the first. A strong cell between two weaker kept peaks then left the other one inside its own window as a separate peak, and a real fourth peak could be pushed out.
     - serious
     - A cell near kept peaks joins only if it is stronger than each of them, and then replaces all of them with one entry. Otherwise it is dropped. The merge uses the same rule.
     - peak list unit test (directed sequence from phase 63 and 62, and random streams against an independent model); merge capture search48-merge-several; model tests of the exclusion rule
   * - R2-3
     - Software prepares the next pass during a search. An unshadowed exclusion window, or a code memory write during the search, would corrupt the running pass.
     - serious
     - None needed. The exclusion window was already among the shadowed pass settings, and a code memory access while BUSY already got an ERROR response with no effect.
     - bench run ``settings_during_pass`` (DETECT with a zero window and CODE accesses during the search, old CODE read back after it, next pass with the new window)
   * - R2-4
     - rst_core_n asserted close to a clk_core edge while the code memory is accessed clears the registers on its address and control pins asynchronously, inside the macro's setup or hold window, which can disturb stored words. Neither RTL simulation nor static timing shows it, and the interface promised that the code survived.
     - serious
     - The interface now states that the code memory is undefined after every assertion of rst_core_n and that software loads all 320 words again before the next pass.
     - bench guard that ends a run which starts a pass without a full reload after ``rst_core_n``, in run ``reset_core``; not shown in simulation (see :doc:`verification`, What is not checked)

Release 1.2 adds the capture-complete interrupt as an ECO (:doc:`interface`, STATUS.CAPTURED). The change was reviewed in the same way, from the interface text, the model and the patched RTL, and its cases were worked through cycle by cycle with small simulations of ``acq_regs`` and of the whole block. The review found no fault in the patched RTL. These rows are what it found in the text and the tests.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A pass completes and leaves CAPTURED set. A new START, then ``rst_sample_n`` during its capture, gives cause 4 with CAPTURED still 1, while the text said that CAPTURED stays 0.
     - minor
     - The text now says that such a capture does not set CAPTURED, which keeps its value.
     - bench run ``captured_abort_reset``; model tests of ``StatusFlags``
   * - R3-2
     - CAPTURED left set from the previous pass reads as the end of the new capture, and with IRQ_ENABLE[2] the interrupt stays high from the START on. A power manager that then switches the front end off leaves the pass in CAPTURING until ABORT.
     - minor
     - START does not clear CAPTURED, as the change asks. The interface tells software to clear it before each START and lists the case.
     - bench run ``captured_irq`` (two passes in a row, cleared in between)
   * - R3-3
     - ``rst_sample_n`` just after the front end raises done: the core either sees done through its synchroniser and completes the capture, or sees the front end in reset and ends with cause 4. The text did not say that either outcome may occur.
     - none
     - The interface lists the case with both outcomes. No pass gives both, because a lost capture needs done to be seen low.
     - bench run ``captured_sample_race`` (both outcomes seen over ten points, never mixed in one pass)
   * - R3-4
     - The power manager stops clk_sample when CAPTURED sets. Nothing said whether the block allows that.
     - none
     - The integration notes allow it, with clean stop and start edges. A review simulation stopped the clock in the cycle in which CAPTURED set, and the pass and the next START ran normally.
     - bench run ``captured_clock_stop`` (clock held from the STATUS read that shows CAPTURED)
   * - R3-5
     - A driver written for release 1.1 that writes ones to unused bits (the 1.1 bench writes 0xFFFF_FFFF to IRQ_ENABLE) enables the new interrupt, which then fires at every capture's end.
     - minor
     - The interface now says that unused bits must be written 0 and names the difference from release 1.1.
     - bench run ``ahb_protocol``, whose IRQ_ENABLE read-back now expects 0x7
   * - R3-6
     - The same-cycle case places its STATUS and ABORT writes by fixed clk_ahb counts. If the bridge's latency moved by one cycle, the write meant for the completion cycle would land a cycle early and the run would still pass without testing the race.
     - minor
     - The bench may not reach inside the design, so an own test runs the same bench run with a probe bound into the register unit and fails unless each write reaches the core in the cycle that its trial names.
     - bench run ``captured_same_cycle``; ``make landing`` and its shifted case (``make eco-landing`` until release 1.2)

Release 2.0 respins the block with release 1.2's function in the base layers. Before its first full run, the fold of the ECO into ``rtl/`` and ``tb/``, the buffer and area recovery (synthesis without ABC's buffer pass, shared tie cells, the fixed outline, the clock leaf buffers), the ``scan_out`` gate and the spare-cell plan were reviewed against the requirements by a reviewer who had no part in them, with the placed and globally routed databases of that run to work cases on. These rows are what the review found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - A spare flop cannot be clocked within reach. On the first tree, 482 of the 987 nets that clock registers already had 8 loads, the fanout limit, and for 6 of the 76 spare flops the nearest leaf with a free load was 150 to 289 um away.
     - serious
     - The tree builder takes at most 7 sinks a leaf, so the leaf of every register keeps a load free. The specification says how a fix clocks a spare flop and where its reset comes from.
     - ``check-spares-final`` (``check_spares.py --tree``) and ``check-spares-final-case`` (a leaf filled to eight)
   * - R4-2
     - The tree stage moves the core's reset synchroniser to the tap after the tie cells are shared, and its D pin's tie net, shared with two RESET_B pins of the bin reader, grew to 1.9 mm.
     - minor
     - The synchroniser keeps a tie cell of its own, which the tree stage moves along with it.
     - ``check-ties`` on the final database and its planted far load
   * - R4-3
     - The README rebuilt release 1.2 with ``make eco-release``, which commit 5df64b1 does not have.
     - minor
     - The README gives the command that run 14 used.
     - README, Release
   * - R4-4
     - ``signoff lock`` in checkouts of the release commits finds 7 of 47 locked files changed at 8470978 and 4 at 5df64b1, while the README only expected the lock item to fail.
     - minor
     - The README gives the measured result, and a rebuild is judged by its layouts.
     - README, Release
   * - R4-5
     - The verification notes and the design review still named ``make eco-landing`` and ``make eco-xcheck-netlist``, the README listed the deleted ECO configuration, and nothing said how ``eco/eco_apply.py`` runs without ``eco/eco.mk``.
     - minor
     - Names corrected, and ``eco/README.rst`` says how the kept scripts run and where their make rules are (commit 5df64b1).
     - text
   * - R4-6
     - The integration notes gave run 12's chain lengths (6,243 flops), and release 2.0 has 6,245.
     - minor
     - The table follows the respin's ``scan_chains.txt``.
     - run 15 record
   * - R4-7
     - With ``scan_out`` held low by ``test_mode`` in the functional SDC, the hand-off Liberty models have no arc to ``scan_out``, and the read-back skips a port that both views leave unconstrained.
     - minor
     - The integration notes say that shift paths are timed on the flat netlist with the shift SDC.
     - sign-off timing in mode ``shift``
   * - R4-8
     - The specification cited a run record that did not exist yet.
     - minor
     - The record is committed with the run.
     - ``runs/15_respin.rst``
   * - R4-9
     - Two figures of the specification were off: 51.09% assumes ties shared exactly eight to a cell (1,167 shared and 10 on ports give 51.12%), and release 1.2's final database has 7,170 tie cells, not 7,180.
     - minor
     - Wording corrected.
     - none needed

Release 2.1 adds the interrupt path test (:doc:`interface`, IRQ_TEST) as a metal-only ECO on release 2.0's spare cells. Before its first full run, the RTL change, the mapping tables (``eco/spares_2_1.tsv``, ``eco/rewires_2_1.tsv``) and the sign-off configuration were read against the interface and the specification by a reviewer who had no part in the ECO. The reviewer traced every net of release 2.0 that the tables name through its cone in release 2.0's final database, derived each spare gate's function from the kit's Liberty, compared the patched next-state and read functions with the RTL of release 2.1 for every input, and found no functional fault. The buffer ``spare_c064_buf8_0`` on the IRQ_ENABLE read select came after the review, for a slew miss, and was not part of it; sign-off's equivalence and bench runs on the final netlist cover it. These rows are what the review found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The two spare flops keep SCE and SCD on their ties, while Using a spare in a metal-only fix asks for SCE on the scan enable and SCD on the flop's own Q. In shift they then load their functional D, and IRQ_TEST can set from shifted data that looks like a CTRL write.
     - minor
     - The scan enable nets near the register file carry their 8 loads, and scan keeps no state across shift, so the flops keep their ties. The specification (ECO of release 2.1) states the exception and what scan then does not test.
     - text; ``scan-shift`` through all ten chains on the final database
   * - R5-2
     - The ``[frozen]`` table kept ports, outline, pins, pin order and base layers only, so its list of excepted cells guarded nothing, and a stray move of a register to another clock leaf on Metal2 and Metal3 would have passed it.
     - serious
     - ``keep`` adds ``netlist`` and ``clock_tree``, with the used spares and the rewired cells excepted.
     - sign-off ``frozen`` on run 19
   * - R5-3
     - The comment of the ``[frozen]`` table said that the power grid stays as it was, while only Metal4 and above are frozen and the grid's Metal1 rails and their Via1 and Via2 stacks are not.
     - minor
     - Wording corrected to the grid's straps above Metal3.
     - text
   * - R5-4
     - ``eco-own-checks`` ran ``mask-diff-cases``, whose script did not exist yet.
     - minor
     - ``eco/mask_diff_cases.sh`` and its case generator were committed with the ECO.
     - ``make mask-diff-cases``

Release 2.2 moves the search's block index to the free-running clock, so that STATUS.BLOCK never shows an earlier search's block, and states in :doc:`interface` the latencies and orderings that verification needs. During its first full run, the RTL change and the new interface statements were read against the RTL by an engineer who had no part in them, by cycle counting at the rated clocks with the worst phase of the clocks. The reviewer found BLOCK at 0 from SEARCHING set on every path (completion, ABORT in capture, in search and in the completion cycle, ``rst_core_n``, START and SEARCH), no other reader of the index whose timing moved, and every stated bound met but one. These rows are what the review found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - ``irq`` falls after ``rst_core_n`` at the fourth clk_ahb edge when the reset reaches ``irq_level`` just after an edge, so the stated bound of 3 cycles had no margin for the reset network's delay.
     - minor
     - The bound is 4 clk_ahb cycles, as the bench's monitor already used.
     - text; ``acq_ahb_checker`` (4 cycles)
   * - R6-2
     - BLOCK steps to k in the first of block k's four setup cycles, four clk_core cycles before the first preload cycle from which :doc:`interface` measures a block's length, so "until block 1 begins" read two ways.
     - minor
     - :doc:`interface` states when BLOCK steps. No RTL change, since the step is where the sequencer starts block k and the setup cycles belong to it.
     - text; ``ahb_protocol`` checks BLOCK 0 at the start of a search only
   * - R6-3
     - Causes 4 and 5 in the same cycle as a refused command take precedence over 2, 1 and 3, and :doc:`interface` does not say so.
     - minor
     - None. The order of 2, 1 and 3 is stated, and 4 and 5 end a running pass, which the command cannot then meet.
     - not tried
   * - R6-4
     - A START that follows an ABORT at once arms the front end by the third clk_sample edge with about 27 ns to spare at the rated clocks, and the bench holds none of the latency bounds.
     - minor
     - None. Listed under What is not checked in :doc:`verification`.
     - a probe, not in the tree
