Verification
============

The top-level testbench (``tb/acq_engine_tb.sv``, top ``acq_engine_tb``) drives ``acq_engine`` at its ports only and checks it against :doc:`interface` and against the reference model. The model writes each case to ``tests/cases/<case>/`` (code memory, settings, samples and the expected registers and result words), and the testbench plays the samples, runs the pass over AHB and compares. The cases are generated for the LANES of the RTL (61), so every run first checks the LANES register against ``tests/cases/lanes.hex``.

Testbench
---------

The three clocks run at their specified periods (clk_core 10 ns, or the ``+period_ns`` value, clk_sample 61.09 ns, clk_ahb 20 ns) from unrelated phases. The resets are asserted asynchronously. ``rst_ahb_n`` is released 1 ns after a clk_ahb edge, as the fabric does. ``scan_en``, ``test_mode`` and ``scan_in`` are held low.

The bench is made of four parts:

- An AHB-Lite master that runs pipelined transfer sequences, with a second slave on the same bus. A transfer with ``ahb_hsel`` low goes to that slave, which inserts wait states, so ``acq_engine`` sees ``ahb_hready`` low under its own address phase. The master drives random write data during reads, which the slave must ignore.
- A sample source that presents sample 0 of ``samples.hex`` together with the single ``rf_mark`` pulse and random samples otherwise.
- A result sink that drives ``res_ready`` always high, low, or high at random in 40 or 50% of the cycles.
- Checkers that run in every cycle and end the run on the first violation.

The checkers enforce these rules:

- An ERROR response takes exactly two cycles (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high), and ``ahb_hresp`` is high only in a transfer's data phase.
- IDLE and BUSY transfers with ``ahb_hsel`` high get a zero-wait OKAY.
- ``ahb_hreadyout`` is high outside the slave's own data phases. This is the usual AHB-Lite slave behaviour rather than a rule of :doc:`interface`.
- While ``rst_ahb_n`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` and ``irq`` are low.
- ``irq`` is low while ``rst_core_n`` stays low, from the fourth clk_ahb cycle after it falls.
- Once ``res_valid`` is high, it and ``res_data`` hold until the word is taken. ``res_valid`` falls within 10 ps of ``rst_core_n`` falling and stays low while it is low.

A pass ends when STATUS.BUSY falls. Every model pass then checks that DONE is set, ERROR is clear and CAPTURE_VALID is set. It compares FLOOR, CELLS and PEAK0_LO to PEAK3_HI with the case and checks that exactly the expected result words were taken, in order. It also checks that BLOCK_CYCLES is at least ``SEGMENTS * 1023 + LANES`` and that DONE clears when 1 is written to bit 4. The bench also ends a run that writes START or SEARCH when the code memory has not been loaded in full since the last ``rst_core_n``. A run prints ``BENCH FAIL`` with the reason at the first mismatch, and ``BENCH PASS`` as its last line otherwise. A watchdog ends a run that goes on about 1.5 times longer than a passing one.

Runs
----

Each run is selected by ``+test=NAME``. The times are those of the sign-off bench check on a shared 15-core machine (Verilator 5.046). The seven runs took 26.5 s together in that check, 24.0 s on run 8, and between 19.5 s and 25.5 s in earlier checks, as the load of the machine varied.

.. list-table::
   :header-rows: 1
   :widths: 16 66 9 9

   * - run
     - checks
     - simulated
     - wall
   * - workload
     - Case workload (20 segments, 3 blocks), with ``res_ready`` always high. Registers and result words against the model. The second signal of the case lies 950 Hz above the Doppler center, halfway between Doppler bins 19 and 0, and must give a single peak, because the Doppler distance of the exclusion test is taken modulo 20 (:doc:`specification`, Detector). STATUS.BLOCK is read back to back during the search and each change is timed in clk_core cycles. BLOCK_CYCLES must agree with the block timed between two changes, within the largest poll interval plus two clk_ahb cycles, and must not exceed 21,500. Prints ``FIGURE block_cycles N`` with the BLOCK_CYCLES value.
     - 10.7 ms
     - 10.7 s
   * - normal
     - Model passes with random back-pressure. Case two_signals (DR-1). Case prn_b_search, a SEARCH over the stored capture after the second code has been loaded and read back while idle. FLOOR, CELLS, PEAK0_LO and PEAK0_HI read while that search completes must each return the old or the new value. Cases seg3, seg1 and seg2 in this order, so each partial last word lands on stale bins (DR-3). Cases last_block (DR-2) and noise_only, the last started with START and SEARCH written together. A stray ``rf_mark`` goes out before each START and a second mark inside most captures, and both must be ignored.
     - 7.9 ms
     - 7.2 s
   * - settings_during_pass
     - DR-4. A seg2 pass during which NCO_WORD, CAPTURE, SEARCH, DETECT and TAG are written with other values in mid-capture and again in mid-search, and read back each time. The values written during the search are those of case seg1_no_exclusion, which is seg1 with EXCL_PHASE and EXCL_DOPPLER 0. Four CODE words (0, 1, 160 and 319) are also read and written with inverted data during the search, and every such access must get ERROR. The pass must still match seg2, and all 320 CODE words must read back unchanged after it. The next START must match seg1_no_exclusion with no further write, so it runs with the new window.
     - 1.7 ms
     - 2.0 s
   * - reset_core
     - DR-5. ``rst_core_n`` alone, at the start of a write's data phase, while a result word waits with ``res_ready`` low, in mid-capture, in mid-search, in block 1 of a search of two blocks, and one and two clk_sample cycles after the last sample of a capture, while the front end closes it. The cut transfer and every transfer during the reset get ERROR. The reset drops ``res_valid`` at once, and the lost word is never taken nor sent again. After each release, reads start in the clk_ahb cycle in which ``rst_core_n`` rises. They may get ERROR first, and every OKAY must carry the register's reset value. Every register is then checked at its reset value. The code memory is undefined after the reset, so the whole code is loaded again before the next pass (see What is not checked). While the word waits, FLOOR to PEAK3_HI already match the model, BUSY and SENDING are set and a START gets cause 2. The run ends with a seg1 pass that must reach the search and match, so a front end that kept its start acknowledge high through the late resets would hold that pass in CAPTURING. Every STATUS read of its one-block search must show BLOCK 0 (see STATUS.BLOCK after a core reset).
     - 3.8 ms
     - 1.3 s
   * - reset_sample
     - ``rst_sample_n`` alone. While the front end waits for the mark, the pass ends with cause 4 and a later mark starts nothing. In mid-capture, held low until the pass ends with cause 4 and CAPTURE_VALID 0. A START during that reset waits in CAPTURING and then captures seg1 normally. A reset while idle leaves CAPTURE_VALID set. A START in the first clk_ahb cycle after ``rst_sample_n`` rises gives a correct seg1 pass, with another sample reset during its search. A SEARCH with a sample reset during it matches seg1 again.
     - 1.4 ms
     - 1.4 s
   * - reset_ahb
     - DR-5 and DR-6. Fifteen transfers (reads of ID or writes of TAG) cut by ``rst_ahb_n`` at 0 to 9 cycles into their data phase, five of them while a seg1 pass captures or searches. After each release a write and a read of NCO_WORD are on the bus from the first clk_ahb cycle, and both must complete with the written data. A cut write of TAG may or may not take effect. The pass must still match seg1. ``irq`` is low during the reset and rises again after it while DONE is set.
     - 0.6 ms
     - 0.8 s
   * - ahb_protocol
     - ID, LANES, the reset value of every register, and two read-backs of every RW register after each of four patterns. Also writes to RO registers, unmapped addresses, ignored address bits 1 and 0, ERROR for every size other than word, IDLE and BUSY transfers, a write to the other slave, and back-to-back transfers with an ERROR among them. Code memory read-back while idle (words 0 to 319, 320 and 511), and ERROR with no effect while busy. Error causes 1 (SEGMENTS 0 and 21, BLOCKS 0, FIRST_PHASE 20,460), 2 (START or SEARCH during a capture and while a word waits), 3 (no capture, and a capture with fewer segments) and 5. ABORT before the mark and in mid-capture, the second followed at once by a START that waits behind the other slave's wait states, and that pass must match seg1. A START aborted at once after a completed capture leaves a SEARCH with cause 3. SEARCH with ABORT starts a search while idle. Written again at 30, 70 and 90% of a search, and 50 ns after 90%, it ends the search with cause 5, and a full SEARCH must match after each. The last three fall in the last unload, and the two 50 ns apart cannot both meet a lane boundary, so at least one leaves a lane's ten combiner updates half done. ABORT is ignored while idle and while sending. DONE and ERROR clear separately on a write of 1, and ``irq`` follows DONE, ERROR and both IRQ_ENABLE bits. Eight seg1 START passes, each after a search that ended in block 1, read STATUS once each at clk_core offsets -1 to 6 from the cycle in which SEARCHING sets, and every read that shows SEARCHING must show BLOCK 0 (see STATUS.BLOCK at the start of a search).
     - 5.3 ms
     - 2.2 s

Release 1.2 added five runs. They came with the ECO's patch to the bench and ran on a patched copy until release 2.0 took the patches into ``tb/`` and ``rtl/``, and they now run on the main tree. Their expected STATUS flags, IRQ_ENABLE and ``irq`` at every checkpoint come from the model's ``StatusFlags`` through ``model/gen_flag_cases.py``, which writes ``tests/cases/captured/``. Where a race allows two outcomes, the generator writes a checkpoint for each, and a later checkpoint that would depend on the outcome is an error. The patch also changes the IRQ_ENABLE read-back of ``ahb_protocol`` to three bits. With the first three runs, the bench check passed 11 of its 15 items on release 1.1's RTL (the three runs and ``ahb_protocol`` failed) and all 15 on the patched RTL. With all five, it passes 11 of 17 on release 1.1's RTL, the five runs and ``ahb_protocol`` failing, and 17 of 17 on the patched RTL.

The five runs also carry an ``irq`` monitor (``tb/acq_irq_monitor.sv``, added by the patch). It follows the flags and enables that the bus shows, from STATUS reads and from writes of STATUS and IRQ_ENABLE, and checks ``irq`` in every clk_ahb cycle. ``irq`` may change only on a rising edge of clk_ahb or with ``rst_ahb_n``. It may fall only within three cycles of a write that clears a flag or an enable, or of a reset. It must be high from three cycles after a transfer that shows an enabled flag set, and low while IRQ_ENABLE is 0 or after a STATUS read that shows no enabled flag. The three cycles count from the end of the transfer, so measured from the flag's own change the monitor allows five or six.

.. list-table::
   :header-rows: 1
   :widths: 16 66 9 9

   * - run
     - checks
     - simulated
     - wall
   * - captured_irq
     - CAPTURED set at the end of a seg1 capture while the search still runs, ``irq`` low while IRQ_ENABLE[2] is 0 and rising when it is written after the set, a W1C of bits 4 and 5 that leaves CAPTURED set, the W1C of bit 7 and the fall of ``irq``, and a second pass that sets it again after the clear.
     - 1.1 ms
     - 1.1 s
   * - captured_abort_reset
     - Captures cut by ABORT and by ``rst_sample_n``, first with CAPTURED clear and then with it set from the pass before: the flag must keep its value, CAPTURE_VALID must be 0 and ERROR must carry cause 5 or 4 with no other STATUS change. START with CAPTURED set leaves it set, ``rst_core_n`` during a capture clears CAPTURED and IRQ_ENABLE, and SEARCH over the stored capture never sets it.
     - 1.7 ms
     - 1.6 s
   * - captured_same_cycle
     - STATUS bit 7 writes and ABORTs timed to reach the core one cycle before, in, and one cycle after the cycle in which a capture completes, one trial each, the last with CAPTURED already set. A set wins over a clear in the same cycle, and an ABORT in the completion cycle wins over the capture. The write times are counted in clk_ahb cycles from a sample edge at a known clk_ahb phase. ``make landing`` runs the same run with a probe bound into ``acq_regs`` and fails unless each write reaches the core in the cycle that its trial names (six trials), and ``make landing-case`` shifts one trial by a clk_ahb cycle, which must fail that trial alone.
     - 2.7 ms
     - 1.6 s
   * - captured_sample_race
     - ``rst_sample_n`` asserted at ten points around the completion of a capture, from 0.5 ns after the third to the seventh rising edge of clk_sample after the last sample, four of them within 10 ns after the fifth, where the front end finishes the capture. Each point must give one of the two outcomes that :doc:`interface` allows: a completed pass (DONE, CAPTURE_VALID and CAPTURED set, results equal to the case) or cause 4 with DONE, CAPTURE_VALID and CAPTURED clear and no result word. The run fails if the sweep gives one outcome only. It gave ``LLLLLCCCCC`` (L lost, C completed), both outcomes within the 10 ns after the fifth edge.
     - 5.2 ms
     - 2.6 s
   * - captured_clock_stop
     - clk_sample held low once STATUS shows CAPTURED, on whole clock phases, until the search has completed with the results of the case and no clk_sample edge in between. Then the flags are cleared, the clock runs again, and a second pass must complete and set CAPTURED again.
     - 1.1 ms
     - 0.7 s

With the patched RTL, the ECO configuration's bench, coverage and mutants passed with 98.66% of lines and 97.97% of branches covered and 29 of 30 mutants and 20 of 20 in control logic caught. The survivor is mutant 3 again. No mutant of the draw fell on the new set and clear lines of CAPTURED, so their test rests on four faults planted by hand in copies of the patched RTL: a clear that wins over the set, a completion that wins over ABORT, START clearing CAPTURED and SEARCH setting it. Each failed at least one of the new runs, and an ABORT that clears a set CAPTURED fails two.

On the folded RTL of release 2.0, ``make function`` gave the same figures: 17 of 17 bench items, bench_block_cycles 20,524, 98.66% of lines and 97.97% of branches, and 29 of 30 and 20 of 20 mutants, mutant 3 surviving.

The last two runs and the ``irq`` monitor came after release 1.2's release run (commit 5df64b1), which ran the first three. With all five, ``signoff run signoff/acq_engine_eco.toml --only lock,design,bench,coverage,mutants,gatesim -j 3`` passed on run 13's ECO build (whose routed and final databases release 1.2's run reproduced byte for byte) with the new patch applied: 17 of 17 bench items, 24 of 24 gatesim items, 98.66% of lines and 97.97% of branches, and 29 of 30 and 20 of 20 mutants with mutant 3 surviving, the same figures as with three. The runs took 34.4 s of simulation together on a loaded machine, against the 40 s that ``design.json`` allows, and about 20 s on a quiet one. Each new check was seen to fail on a fault planted in a scratch copy of the patched RTL:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - planted fault
     - first failure
   * - CAPTURED set in the first cycle the core sees done, the capture completing only if done is still seen a cycle later
     - ``captured_sample_race``: STATUS 0x4a0 after the point 6.5 ns past the fifth edge is neither outcome
   * - the front end finishes the capture two clk_sample cycles later
     - ``captured_sample_race``: the sweep gave one outcome only (``LLLLLLLLLL``)
   * - ``irq`` three clk_ahb cycles late
     - monitor: ``irq`` fell with no write that clears a flag or an enable, in four runs
   * - ``irq`` low for two cycles, three cycles after each rise
     - monitor: the same, in all five runs
   * - ``irq`` rising three cycles late and falling on time
     - monitor: ``irq`` low with an enabled flag read set (``captured_irq``)
   * - CAPTURED driving ``irq`` whatever IRQ_ENABLE[2] holds
     - monitor: ``irq`` high through a STATUS read with no enabled flag set
   * - ``irq`` taken from the core without the synchroniser
     - monitor: ``irq`` changed between clk_ahb edges
   * - the search waiting for the front end to drop done, which needs clk_sample
     - ``captured_clock_stop``: the pass with clk_sample held did not end
   * - CAPTURED set only on the first capture after ``rst_core_n``
     - ``captured_clock_stop``: no CAPTURED in the second pass

IRQ_TEST checks (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds IRQ_TEST (STATUS bit 11, set by CTRL bit 3) and IRQ_ENABLE[3] (:doc:`interface`, Registers and Interrupt). Sign-off takes twelve runs at most and the bench already has twelve, so the new checks are added to ``ahb_protocol`` and ``captured_irq`` instead of forming runs of their own. Every earlier check of both runs is kept. In ``ahb_protocol`` the new checks sit beside the register checks that they extend, and in ``captured_irq`` they follow the run's own checkpoints.

In ``captured_irq`` the expected flags, IRQ_ENABLE and ``irq`` at each checkpoint come from ``StatusFlags``, which now holds IRQ_TEST and the fourth enable bit. ``model/gen_flag_cases.py`` writes two more cases for it, ``irq_test.hex`` with 13 checkpoints and ``irq_test_close.hex`` with 29. A checkpoint line holds IRQ_TEST at its STATUS bit and IRQ_ENABLE[3] in bit 13, which leaves the lines of the five earlier cases unchanged. Every checkpoint now also compares STATUS bit 11 and IRQ_ENABLE[3], so the earlier cases require both to read 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - checks
   * - ``ahb_protocol``
     - IRQ_ENABLE is read back with four bits. Written with 0xF, it must read 0xF while ID still reads 0x4C41_5131, which is how a driver tells release 2.1 from 2.0. A byte write of 0xDEAD_BEEF to CTRL gets ERROR and must leave IRQ_TEST clear.
   * - ``captured_irq``, set and clear while idle
     - CTRL bit 3 alone sets IRQ_TEST and no other STATUS bit. ``irq`` stays low with IRQ_ENABLE 0x7 and rises when 0xF is written. STATUS writes of 0 and of 0xB0 leave the flag set, and a write of 0x800 clears it and lowers ``irq``. The path test of :doc:`interface` follows, in which ``irq`` must rise within 8 clk_ahb cycles of the CTRL write and fall within 6 of the clear.
   * - ``captured_irq``, SEARCH passes
     - SEARCH with bit 3 while idle, SEARCH alone and ABORT alone with IRQ_TEST set, ABORT with bit 3 during a SEARCH (cause 5 and no result word for both ABORTs), ABORT alone while idle, SEARCH with ABORT and bit 3 while idle, and SEARCH with bit 3 and BLOCKS 0 (cause 1). IRQ_TEST must be set after each of these writes.
   * - ``captured_irq``, START pass
     - One seg1 START pass with IRQ_TEST set before START and cleared and set again in mid-capture. It is then cleared and written with the clk_ahb phase and count of the STATUS write of ``captured_same_cycle``'s trial 1, so that it sets in the cycle in which the capture completes. In the search it is cleared and set again, and written together with START, which gets cause 2 while the search goes on. With the result words held at the port, it is cleared once more and written to set in the cycle in which DONE sets. ``irq`` is then checked for all 16 values of IRQ_ENABLE with DONE, CAPTURED and IRQ_TEST set.
   * - ``captured_irq``, DONE trials
     - Four SEARCH passes set DONE 2 and 1 cycles before IRQ_TEST and 1 and 2 cycles after it. Both flags must end set each time.
   * - ``captured_irq``, core reset
     - ``rst_core_n`` is asserted with IRQ_TEST and IRQ_ENABLE[3] set and ``irq`` high. ``irq`` must be low from the fourth clk_ahb cycle of the reset (AHB checker), and STATUS and IRQ_ENABLE must read 0 after it. The run ends here, because the code memory is undefined after the reset.

In every part a write of bit 3 alone must leave BUSY, DONE, ERROR, CAPTURE_VALID, CAPTURED and ERROR_CAUSE as they were, also while BUSY. Every completed pass must match seg1, keep the cause of the last error and give the BLOCK_CYCLES of the run's second pass, which ran without IRQ_TEST.

To place DONE, the bench holds the result words with ``res_ready`` low and lets the sink take them ``DONE_RELEASE`` (11) clk_core cycles after a clk_ahb edge, with the CTRL write going out 4 clk_ahb cycles after the same edge. A probe bound into ``acq_regs`` in a scratch build, as ``make landing`` does for ``captured_same_cycle``, showed every landing where intended: IRQ_TEST in the capture's completion cycle, and DONE 0, -2, -1, +1 and +2 cycles from IRQ_TEST. The probe is not part of the tree.

The ``irq`` monitor now follows all four flags and runs in all twelve runs. It takes a CTRL write with bit 3 that ends with OKAY as a set of IRQ_TEST. ``irq`` must then be high from three cycles after the write while IRQ_ENABLE[3] is set, and a later STATUS read that shows bit 11 clear fails the run unless a write of 1 to it or ``rst_core_n`` came in between.

The existing runs changed as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run
     - change
     - reason
   * - ``ahb_protocol``
     - the IRQ_ENABLE read-back mask goes from 0x7 to 0xF
     - bit 3 is read/write from release 2.1, and the run failed on it (``read-back: IRQ_ENABLE reads 0x0000000f, expected 0x00000007``)
   * - ``ahb_protocol``
     - the 2.1 read-back and the IRQ_TEST check after the byte write of CTRL are added
     - no run of its own is left for them
   * - ``captured_irq``
     - the IRQ_TEST checks follow its own checkpoints, and its watchdog goes from 1,700 us to 2,700 us
     - the same, and its simulated time grows from 1.1 ms to 1.8 ms
   * - the five ``captured_*`` runs
     - each checkpoint also compares STATUS bit 11 and IRQ_ENABLE[3]
     - the checkpoint now covers every flag that ``irq`` follows
   * - the seven other runs
     - the ``irq`` monitor is enabled
     - every run checks ``irq`` against the four flags

No other run needed a change. The write of 0xFFFF_FFCF to STATUS in ``ahb_protocol`` also writes 1 to bit 11, which changes nothing while IRQ_TEST is clear, and no run writes 1 to an unused bit of CTRL in a transfer that ends with OKAY.

The figures below come from runs on the working tree of release 2.1, before these changes were committed. ``signoff run signoff/acq_engine.toml --only lock,design,bench -j 4`` ended SIGNOFF PARTIAL with lock, design and bench passed, 17 of 17 bench items and bench_block_cycles 20,524. With mutants and coverage added, it reached 98.67% of lines and 97.99% of branches and caught 29 of 30 mutants and 20 of 20 in control logic. The survivor is mutant 3 again. One mutant of the draw fell on the new logic (mutant 24, the CTRL decode of the IRQ_TEST set held true), and the bench caught it.

Sign-off counted 39.2 s of simulation for the twelve runs in the bench check and 39.8 s in the check with coverage and mutants, whose coverage build ran alongside, while the load average of the shared machine was between 5 and 8. Earlier versions of these changes counted between 26.0 s at a lower load and 40.9 s, over the 40 s of ``design.json``, with sign-off's note that gatesim and mutants then become slow. The new checks add 0.7 ms of simulated time to ``captured_irq``. Run one after the other under that load, the bench before and after these changes took 65.8 s and 69.0 s for the twelve runs and ``captured_irq`` 2.1 s and 4.0 s, while runs that did not change moved by up to 1 s either way. The margin to the 40 s therefore depends on the load far more than on the new checks.

Each new check was seen to fail on a fault planted in ``rtl/acq_regs.sv`` of a scratch copy of the tree. Every other run passed on each copy.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - planted fault
     - failing runs and first failure
   * - the W1C of STATUS bit 11 ignored
     - ``captured_irq``: checkpoint ``STATUS bit 11 written``, STATUS 0x00000840 against the model's flags 0x000
   * - ``irq`` without the IRQ_TEST term
     - ``captured_irq``: monitor, ``irq`` low with an enabled flag read set (IRQ_ENABLE 0xf, IRQ_TEST)
   * - IRQ_ENABLE[3] not stored, so it reads 0 and never enables ``irq``
     - ``ahb_protocol``: ``read-back: IRQ_ENABLE reads 0x00000007, expected 0x0000000f``, and ``captured_irq``: monitor, ``irq`` low with an enabled flag read set
   * - IRQ_ENABLE[3] stored but read as 0
     - ``ahb_protocol``: the same read-back, and ``captured_irq``: checkpoint ``IRQ_ENABLE[3] set after IRQ_TEST``, IRQ_ENABLE 0x7 against the model's 0xf
   * - IRQ_TEST cleared by START
     - ``captured_irq``: monitor, ``irq`` fell with no write that clears a flag or an enable, at the START of its IRQ_TEST pass
   * - DONE not set while IRQ_TEST is set
     - ``captured_irq``: ``SEARCH with IRQ_TEST: STATUS 0x00000840 at the end of the pass``
   * - DONE's ``irq`` term masked by IRQ_TEST
     - ``captured_irq``: monitor, ``irq`` low with an enabled flag read set (IRQ_ENABLE 0x1, DONE, CAPTURED and IRQ_TEST), in the sweep of IRQ_ENABLE
   * - CTRL bit 3 ignored while BUSY
     - ``captured_irq``: monitor, ``irq`` low with an enabled flag read set, after ABORT with bit 3 during a SEARCH

STATUS.BLOCK at the start of a search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

:doc:`interface` makes STATUS.BLOCK the index of the block being searched, and a block runs from its first preload cycle. BLOCK must therefore read 0 from the cycle in which SEARCHING sets until block 1 begins, also right after a pass that ended in a later block, and it must never go back within a pass. Before commit cc8e155 the block index was cleared only in the search sequencer's INIT, so a read in the first four cycles after SEARCHING set showed the last block of the pass before.

Sign-off takes no thirteenth run, so the check sits in ``ahb_protocol``, after the SEARCH passes with ABORT and before the START that is aborted at once. It runs eight seg1 START passes. Before each, a SEARCH of two blocks over the stored capture ends in block 1. It completes with its words taken before the reads at even offsets and is aborted once STATUS shows block 1 before those at odd offsets, and its reads must step BLOCK from 0 to 1 without going back. Each START pass then reads STATUS once, one clk_core cycle later than the pass before, at offsets -1 to 6 from the cycle in which SEARCHING sets. A read starts on a clk_ahb edge, two clk_core cycles apart, so the passes alternate the capture's clk_ahb phase between 15 ns and 5 ns, which moves the completion by one clk_core cycle against the bus. The first read has the phase and count of ``captured_same_cycle``'s trial 1, whose write lands in the completion cycle. The read at -1 must show CAPTURING, and each later one SEARCHING with BLOCK 0, as must every read through the rest of the one-block search. The run prints each read with its offset. A probe bound into the design in a scratch build saw each read served in its intended cycle and the sequencer's INIT at offset 3, so the reads cover the start of the search and three cycles after INIT.

On the RTL before commit cc8e155 the run fails with ``read at clk_core offset 0 from SEARCHING set, after a SEARCH of 2 blocks: STATUS 0x000105c5, BLOCK 1 while block 0 runs``. With that failure turned into a note in a scratch copy of the bench, the reads at offsets 0 to 3 showed BLOCK 1, after completed and aborted searches alike, and those at 4 to 6 showed 0.

The check adds 4.3 ms of simulated time to ``ahb_protocol``, and its watchdog goes from 1,500 us to 8,000 us. In sign-off's bench check on a loaded machine, ``ahb_protocol`` took 2.2 s against 0.4 s before, and the twelve runs 19.8 s against 17.6 s.

STATUS.BLOCK after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

:doc:`interface` has ``rst_core_n`` end the pass and clear every register to its reset value, and STATUS.BLOCK reads 0 while block 0 of a search runs. Since commit cc8e155 the block index sits on the free-running clock. It is cleared by ``rst_core_n`` and in the cycle after a search ends or is aborted. The earlier core resets of ``reset_core`` all fall before block 1, where the index is 0 in any case. On a copy of the RTL in which ``block_index`` has no reset, the twelve runs of the bench of commit 6e6721f all passed.

``reset_core`` therefore has a trial after the reset in mid-search. It writes BLOCKS 2 into SEARCH with seg1's FIRST_PHASE, starts a seg1 capture and reads STATUS back to back from SEARCHING on until BLOCK reads 1. BLOCK must step from 0 to 1 without going back, and the search must not end first. ``rst_core_n`` is then asserted as in the other trials, and the next trial writes seg1's settings again. In the seg1 pass that ends the run, every STATUS read from the first that shows SEARCHING until SEARCHING clears must show BLOCK 0. The first of these reads comes from the existing poll every 2 us, well inside the 1,084 cycles of seg1's single block, and the run fails at its start if seg1 has more than one block.

On a copy of the RTL without that reset, built as sign-off builds the bench, ``reset_core`` fails with ``reset in search block 1, after the reset: STATUS reads 0x00010000, expected 0x00000000``. This comes from the reset-value check after the new trial's reset. That check reads the whole STATUS word while idle, although :doc:`interface` leaves BLOCK free outside SEARCHING. With the check limited to the other STATUS bits in a scratch copy of the bench, the run fails in its last pass with ``seg1 after resets in block 1 and at the end of a capture: STATUS 0x000100c5, BLOCK 1 in a search of 1 block``. With the BLOCK reads of that pass also taken out, the pass did not end within its 817 us and STATUS then showed block 76, because the sequencer's last-block compare meets the stale index only when the 9-bit index wraps, 511 blocks on.

``signoff run signoff/acq_engine.toml --only lock,design,bench,mutants -j 4`` on the working tree with the new trial ended SIGNOFF PARTIAL with all four checks passed, 17 of 17 bench items, bench_block_cycles 20,524, and 29 of 30 mutants and 20 of 20 in control logic caught. Mutant 2 of that draw, the lost reset of ``block_index``, failed ``reset_core`` with the reset-value message above. The one survivor is the lost reset of the bin reader's ``accumulate`` register (see Mutants).

The trial adds 0.6 ms of simulated time to ``reset_core``, which goes from 3.2 ms to 3.8 ms, and its watchdog goes from 5,000 us to 5,800 us. In sign-off's bench check, with load averages of about 7 and 9, ``reset_core`` took 1.6 s before the change and 1.3 s after it, and the twelve runs 19.2 s and 17.9 s. Run three times each, one after the other, it took 1.1 s to 1.5 s before and 1.4 s to 1.6 s after.

Running the bench
-----------------

Sign-off builds the bench from ``design.json`` and runs it with ``signoff run signoff/acq_engine.toml --only design,bench``. For a run by hand, build with Verilator from the project root. The kit's model of the clock-gate cell uses timing-check nets that Verilator leaves undriven, so the build takes the cell and SRAM models that sign-off writes next to its bench log:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -j 4 \
     --top-module acq_engine_tb \
     tb/acq_engine_tb.sv tb/acq_sample_source.sv tb/acq_result_sink.sv tb/acq_ahb_checker.sv \
     tb/acq_irq_monitor.sv rtl/*.sv build/signoff/acq_engine/bench/models.sv \
     -Mdir build/tb/obj -o acq_engine_tb
   build/tb/obj/acq_engine_tb +test=normal +period_ns=10

Every run also takes ``+seed=N`` for the random back-pressure and samples (default 1).

To see the bench fail, we keep a wrong expectation in ``tests/cases/bench_bad_seg1/expect.hex``. It is seg1's expectation with the magnitude of result word 0 raised by 1. The run ``+test=normal +seg1_expect=tests/cases/bench_bad_seg1/expect.hex`` must end with ``BENCH FAIL normal: seg1: result word 0 is 0402b2000415, expected 0402b2000416``, and it does.

The checks for the Doppler wrap, the CODE accesses during a search and the reload after a core reset were each seen to fail once. On the RTL from before the Doppler wrap and the one-entry rule, the workload failed with ``DONE with 3 of 2 result words taken``, and normal and settings_during_pass failed on prn_b_search and seg2, whose expected results changed with the rule. With the model from before the change, ``model/gen_cases.py`` reports two peaks for the workload's 950 Hz signal. The run settings_during_pass failed on altered copies of the RTL. Where the detector read the live DETECT fields, seg2 no longer matched. Where a refused CODE write was carried out after the pass, the read-back found ``CODE[319] reads 0xffefecf3, expected 0x0010130c``. Where CODE was served while busy, the access got no response in 200 cycles. Where START loaded the reset window, seg1_no_exclusion no longer matched. The run reset_core, with one reload taken out of the bench, ended with ``START or SEARCH written before the code memory was loaded again after rst_core_n``.

Search unit tests
-----------------

``tests/unit/search/run.sh`` simulates the combiner, the peak list and the whole search part (``acq_search``) with the kit's SRAM models and compares them with ``tests/unit/search/search_model.py``. That model restates the arithmetic of :doc:`specification` in plain Python and shares no code with the RTL or with ``model/``. The script writes into the folder given as ``OUT``.

The peak list takes one offer a cycle and is checked after each. Three random streams of 4,000 offers run alongside a directed sequence for the exclusion rule of :doc:`specification`, Detector. The sequence starts with the example given there (phase 63 with bins 4, 5 and 6, then phase 62 bin 5 with ``M`` 900, 95 or 100). It goes on with a cell near all four kept peaks, removed peaks ahead of and behind kept ones, equal magnitudes, and Doppler windows across bins 19 and 0 for EXCL_DOPPLER 1, 2, 3, 4, 9, 10 and 15, once together with a phase wrap. Each step names the list it must leave, and the generator stops if the model leaves another.

Two captures of 20 segments at 48 lanes check the merge of the unit lists. In search48-merge-wrap a strong signal in Doppler bin 19 at phase 2024 lies between two weaker ones in bin 0 at phases 2022 and 2026, so its unit 1 peak must replace both unit 0 peaks in the merge. A fourth signal lies 950 Hz above the center. search48-merge-several does the same across bins 10 and 9. Their generator fails if the unit lists no longer meet as intended. On the RTL from before the new rule, the directed peak list, the three random streams, both merge captures and search61 fail, and all pass on the present RTL.

Reset release orders
--------------------

``tests/unit/reset_order/run.sh`` checks the rule of :doc:`integration` (Resets) that the three resets may be released in any order. From power-up it releases ``rst_core_n``, ``rst_sample_n`` and ``rst_ahb_n`` in each of the six orders, with five sets of gaps between them (the same instant, within one cycle, one to three cycles, about the 15-cycle ERROR window, and over 100 cycles) and with the clock phases moved from one sequence to the next. AHB traffic starts as soon as ``rst_ahb_n`` rises. A register model checks every transfer. A transfer whose address phase falls while ``rst_core_n`` is low, or within 15 clk_core cycles of its release, must get ERROR, and no ERROR may follow an OKAY. An OKAY read must return the model's value, an OKAY write must read back, and a write that got ERROR must have had no effect. Each sequence then checks the reset values, writes and reads back every read/write register and a code memory word, and runs one START of one segment to DONE with CAPTURE_VALID set, so the start and done handshakes with the front end are crossed too. Every sequence then asserts all three resets again after the bus has been used and releases them at other phases.

Six more runs reset one domain again while the others run: the core during a write burst, as short pulses at eight points of a write and during a capture; the sample domain in mid-capture and during a START and a SEARCH; and the AHB domain across 16 transfers, after which the transfer in the first cycle must get OKAY at once (DR-6). The earliest OKAY seen had its address phase 17.5 clk_core cycles after ``rst_core_n`` rose.

The script also builds a copy of the RTL in which the bridge takes a request before ``core_in_reset`` clears, and requires every run that resets the core after bus traffic to fail by a check (not a time-out or a crash). On commit 959bd2f, with the RTL of the release, all 37 runs passed in 63 s and the planted fault failed 32 of the 36 sequences (the four that never reset the core after traffic cannot see it). Metastability is not modelled, and test mode, result words, pipelined transfers and wait states from another slave are left to the top-level bench.

Clock gating
------------

``tests/unit/clock_gating/run.sh`` checks in Icarus, four-state, that the clock gates of the search datapath are closed whenever no search runs, as :doc:`specification` (Clocks, resets and crossings) asks. Unlike the top-level bench it looks inside the design. Seventeen gates are checked: the lane accumulate, hold and replica gates, the bin reader's control gate and its five pin gates, the control and data gates of both combiners and of the detector, the search sequencer's gate and the code generator's gate. On every falling edge of ``clk_core`` at which ``u_search.busy`` has been low for more than two cycles, each of their enables must be exactly 0, so an enable left unknown by a missing reset fails as well as one left high. The gates of the register file, the bridge, the result port and the code memory's port open on bus traffic or result words while idle, and are only counted.

Six runs power up in the six release orders of the three resets, with the resets asserted from time zero, and stay idle and then serve bus traffic. One run loads the code memory and runs two searches, and requires the accumulate gate to open on each of the 1,023 bins and every checked gate to open at least once. Three runs pull ``rst_core_n`` low in mid-search while the accumulate or hold gate is open, for 47.3 ns, 1 us and 3.1 ns, and require every gate to be closed four cycles after the release. The script also builds a copy of the RTL in which the bin reader's ``accumulate`` register has no reset, which is the change of the surviving mutant 3 (see Mutants), and requires the power-up run and the three mid-search reset runs to fail by a check. With the RTL of commit 7103836 (unchanged since 075d2bc) all ten runs passed and the four planted-fault runs failed as required, in 59 s on 4 cores. The pin gates of buffers 1 to 4 are only seen closed, since a one-segment capture never reaches those buffers, and ABORT, a reset during the capture and ``scan_en`` are not exercised here.

Results of release 2.3 (runs 22 and 23)
---------------------------------------

Run 22 built the layout with an antenna diode beside every SRAM input and every gate that an SRAM output drives, in the working checkout at the flow of commit b8d321f (:doc:`../runs/22_edge_diodes`). Its sign-off failed electrical on one SRAM address pin at 0.6081 ns of slew against 0.5952 ns, and its DRC had not ended when it was recorded.

Run 23 built release 2.3 from a clean checkout of commit 90569c2, with the hold ECO's slew step of commit 1fb5b4e, and signed it off at commit 584115c (:doc:`../runs/23_release`): SIGNOFF PASS, 29 passed, with the lock compared. The bench passed 17 of 17 items, gatesim 24 of 24, coverage 98.67% of lines and 97.99% of branches, and mutants 29 of 30 and 20 of 20, the ``accumulate`` mutant (number 4) the one survivor (see Mutants). Electrical found no pin over its slew limit, DRC ran 862 rules with no marker, and LVS passed 11 of 11 items. Every own check passed and rejected its planted input, among them ``check-diodes`` (2,624 covered pins, worst 34.88 um from its diode or tie) and the strict antenna deck with no marker.

Results of release 2.1 (runs 19 and 20)
---------------------------------------

Run 19 made release 2.1's spare-cell ECO on the working checkout's build of release 2.0 and ran parts of the sign-off on it (:doc:`../runs/19_eco`): frozen, structure, crossings, electrical, size, equiv, rtl, slack, routing and antenna all passed, and so did every own check of ``make eco-own-checks``.

Run 20 is release 2.1, built from a clean checkout (:doc:`../runs/20_release`). Release 2.0's final DEF equalled run 18's digest, and the ECO's final DEF was byte-identical to run 19's. ``make signoff`` ran the whole sign-off of release 2.1, which ended SIGNOFF PASS with 31 checks passed, the lock compared and frozen passed against release 2.0's final database, with 0 cells added, removed, resized or moved. The bench passed 17 of 17 items on the RTL and gatesim 24 of 24 on the netlists, with 98.67% of lines and 97.99% of branches covered and 29 of 30 and 20 of 20 mutants caught (mutant 3 survives as before). Equivalence proved the patched netlist equal to release 2.1's synthesis. One own check failed in that run: the reset order unit test kept release 2.0's three-bit IRQ_ENABLE in its register model and failed 36 of its 37 sequences on bit 3's read-back. Its mask was corrected (commit 09e2355), and ``make unit`` then passed all four unit tests in the same checkout at commit bce835e, the reset order test with 37 of 37 sequences and the clock gating test, which make had stopped before, with 14 of 14. Every other own check passed and rejected its planted input.

Results of run 15 (release 2.0 respin)
--------------------------------------

Run 15 built release 2.0 at commit 8e012e5 in the working build folder (:doc:`../runs/15_respin`). The whole sign-off with ``--record`` ended SIGNOFF PASS with 28 checks passed and none failed (lock N/A, since the build folder's checkout had no lock beside it, and record N/A, since the run wrote it). Setup is +0.247 ns at the slow corner and hold +0.051 ns at the fast corner, IR drop 0.08%, power 5.790 mW, and both goals of the respin hold (cell area 804,046 um2, power). On the final database the own checks passed: the floorplan, the footprint against release 1.2's record, the clock insertion delay and skew (2.224 ns, 0.494 ns), the scan shift through all ten chains and their ends, the trunk report, the four-state check on the RTL and on the final netlist, the spare cells with a free load on every flop's clock leaf, the shared tie nets, the power sources, the unit tests, the landing check and the route summary, each with its planted case. Two did not. The strict antenna deck finds two shared tie nets of SRAM pins at a ratio of 240 against 200, and the hand-off read-back finds the timing model's hold at three AHB inputs 28.3 ps better than the flat netlist's at the slow corner, against a tolerance of 20 ps (both in ``signoff/pending`` at the time). The model's difference came from the hold checks of the SDF that the model is characterised from, and after the fix both corners' models from run 15's database agree within 4.9 ps of hold (:doc:`../runs/15_respin`). Three own checks first failed on run 15 for faults of their own, which were fixed and run again on the same database: the reset order unit test still expected release 1.1's two IRQ_ENABLE bits, ``make xcheck-netlist`` named its netlist before make knew the views folder, and ``check_spares.py --tree`` counted antenna diodes and clock-gate nets as leaf loads.

Run 17 built release 2.0 at commit 7a32852 in the working checkout from an empty build folder, with antenna diodes at 22 SRAM inputs (:doc:`../runs/17_release`). The whole sign-off ended SIGNOFF PASS with 30 checks passed and the lock compared. Every own check passed on its final database and rejected its planted case, the strict antenna deck among them with no marker (it had failed on two SRAM address nets on runs 15 and 16). The hand-off read-back passed on a copy of that build.

Run 18 is release 2.0, built from a clean checkout of commit 29cebac (:doc:`../runs/18_release`). Its final DEF is byte-identical to run 17's. ``make signoff`` ended SIGNOFF PASS with 30 checks passed and the lock compared, every own check passed and rejected its planted case (the strict antenna deck with no marker), ``make handoff`` and ``make handoff-readback`` passed, and ``make release`` ended SIGNOFF PASS with 30 checks passed, the lock compared and ``signoff/pending`` empty.

Results of release 1.2 (run 14)
-------------------------------

Run 14 is release 1.2. It was built from a clean checkout of commit 5df64b1 with ``make signoff``, which rebuilt release 1.1 and applied the ECO to its final database (:doc:`../runs/14_release`). Both layouts came out byte-identical to run 13's. The whole sign-off of release 1.1 ended SIGNOFF PASS with 29 checks passed, and the ECO's with 30, each with lock, rebuilt, levels and faults not applicable (frozen too for release 1.1). DRC ran the kit's main and extra rules with no marker on both. Every own check of both releases passed and rejected its planted input. ``signoff run signoff/acq_engine_eco.toml --release`` ran on the same build, compared the lock, and ended SIGNOFF PASS with 31 checks passed. The figures equal run 13's: setup +0.163 ns, hold +0.219, +0.143 and +0.055 ns at the slow, typical and fast corners and +0.053 ns in shift, IR drop 0.09%, 5.88 mW, coverage 98.66% of lines and 97.97% of branches, and 29 of 30 and 20 of 20 mutants (the survivor is mutant 3 again). The release's bench had the first three ECO runs. The two later runs and the ``irq`` monitor (see Runs) were not part of it.

Results of run 13 (the ECO of release 1.2)
-------------------------------------------

Run 13 rebuilt release 1.1 and made the ECO of release 1.2 on its final database (:doc:`../runs/13_eco`). The ECO's configuration, ``signoff/acq_engine_eco.toml``, ran whole with ``--record`` and ended SIGNOFF PASS with 30 checks passed and rebuilt, levels, faults and record not applicable. Its bench, coverage, mutants and gatesim ran on the patched RTL (15 runs, 98.66% of lines and 97.97% of branches, 29 of 30 and 20 of 20 mutants, survivor mutant 3), equivalence proved the ECO's netlist equal to the patched RTL's synthesis, and frozen passed against release 1.1's final database with the 36 swept cells and the two new clock sinks excepted. ``make -k eco-own-checks`` passed, every check rejecting its planted input. Run 13 is not a release run.

Results of release 1.1 (run 12)
-------------------------------

Run 12 is release 1.1. It was built from a clean checkout with ``make signoff`` on the flow scripts of commit 8470978, whose only change to the layout is the order of the scan chains (:doc:`../runs/12_scan_ends`). The whole sign-off command ran on run 12's final database with the own checks beside it, compared the lock, and ended SIGNOFF PASS with 30 checks passed and frozen, rebuilt, levels and faults not applicable. DRC ran the kit's main and extra rules with no marker. ``signoff run signoff/acq_engine.toml --release`` ran on the same build and ended SIGNOFF PASS with the same 30 checks. Every own check passed in ``make signoff`` and rejected its planted input, the new scan end check and the clock gating unit test among them. The figures: setup +0.201 ns, hold +0.219, +0.143 and +0.053 ns at the slow, typical and fast corners, IR drop 0.08% on VDD and 0.09% on VSS, 5.87 mW, coverage 98.7% of lines and 98.0% of branches, and 29 of 30 mutants and 20 of 20 in control logic (the survivor is mutant 3 again). The RTL and the bench are those of run 11, so the function checks repeat run 11's results. The four-state reset check in that checkout was the version of commit 8470978, with one run, and its second run (resets low from time zero) passed in CI on commit ccdf449.

Results of the release run (run 11)
-----------------------------------

Run 11 is release 1.0. It was built from a clean checkout of commit f907563 with ``make signoff`` (:doc:`../runs/11_release`). Its routed and final databases came out byte-identical to run 10's, so every layout figure below under run 10 is also run 11's. The whole sign-off command ran on run 11's final database with the own checks beside it and ended SIGNOFF PASS, with 29 checks passed and lock, frozen, rebuilt, levels and faults not applicable (the lock because the checkout had no lock folder beside it). ``signoff run signoff/acq_engine.toml --release`` ran on the same build, compared the lock, and ended SIGNOFF PASS with all 30 checks passed and frozen, rebuilt, levels and faults not applicable. Its DRC left out the kit's extra rules, as a release of over 10,000 cells does, and the whole sign-off ran them. Every own check passed in ``make signoff`` and rejected its planted input. The figures of the release run equal run 10's: setup +0.160 ns, hold +0.197, +0.144 and +0.054 ns at the slow, typical and fast corners, IR drop 0.08% on VDD and 0.09% on VSS, 5.87 mW, coverage 98.7% of lines and 98.0% of branches, and 29 of 30 mutants (the survivor is mutant 3 again).

Results of run 10
-----------------

Run 10 (flow commit 3c38ff8) kept run 8's placement, clock trees and global routes, routed the clock trunks alone before the other nets, and ends with the hold ECO (:doc:`../runs/09_trunks_first`). Run 9 went the same way but held the trunks without their minimum-area patches, and sign-off's routing check and LVS found shorts at those patches. It was stopped after LVS, and none of its sign-off figures is carried over. The whole sign-off command ran on run 10's final database with ``--record``, and ``make -k own-checks`` ran beside it. It ended SIGNOFF FAIL, with routing the only failed check.

.. list-table:: Sign-off on run 10
   :header-rows: 1
   :widths: 30 10 60

   * - check
     - status
     - run 10
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - the same RTL and bench as run 8, the same survivor (mutant 3, see Mutants below)
   * - size, structure, crossings, equiv, rtl
     - pass
     - as on run 8; the final netlist, with the diodes of its detailed routing and the 11 delay cells of the ECO, proved equal to the synthesized one
   * - placement, macros, grid, antenna, parasitics, corners, sdc, constrained, exceptions, clocks, electrical
     - pass
     - no pin over a slew, capacitance or fanout limit at any corner
   * - slack
     - pass
     - setup +0.160 ns (slow), hold +0.197 ns slow, +0.144 ns typical and +0.054 ns fast, in both modes (``runs/10_worst_paths.txt``)
   * - routing
     - fail
     - 6 of 7 items passed: no open net, no router violation, no short. The failing item was the pending row left for run 9's routing faults, with nothing failing under it. Run alone with the row removed, the check passed on the same database
   * - lvs
     - pass
     - matched, the SRAMs as the kit's black boxes
   * - drc
     - pass
     - 0 markers on every deck, the six extra decks included (6,183 s)
   * - power, ir
     - pass
     - 5.87 mW at the typical corner on the workload run; IR drop 0.08% on VDD and 0.09% on VSS

.. list-table:: Own checks on run 10
   :header-rows: 1
   :widths: 30 70

   * - target
     - run 10
   * - model, cases-check, unit, xcheck
     - passed, with the planted faults rejected (unit cases ``front end c1`` and ``combiner-bad-input``, the four-state check's ``res_valid``)
   * - check-floorplan, check-floorplan-case, check-floorplan-final
     - passed, 51.96% at the floorplan and 54.16% in the final database (51,183 cells and macros, filler aside), the faulty floorplan rejected for its four faults
   * - check-clock, check-clock-cases, check-clock-final
     - 2.439 ns and 0.482 ns on the tree (placement estimate), 2.240 ns and 0.485 ns on the final database (extracted, slow corner's capacitance scale), the same as on the routed database before the ECO; the slow leaf, tight limits and a sink above the tap rejected
   * - scan-shift, scan-shift-case
     - 10 of 10 chains passed on the final netlist, the cut chain rejected
   * - trunk-report, trunk-report-case
     - passed, 457 trunk nets, 3,895 segments all on Metal4 and Metal5 at 0.40 um, no landing below Metal4, every trunk net with the trunk rule; the listing is the same on the routed and on the final database. A segment moved to Metal3 and a trunk net without its rule were rejected
   * - strict-antenna, strict-antenna-case
     - passed with no marker, the wire without a diode rejected and the one with a diode passed
   * - power-sources
     - passed, 456 sources on each rail
   * - route-summary
     - written, no overflow, no router violation in either routing session or in the ECO, no antenna net left

Results of run 8
----------------

Every figure in this section comes from run 8 unless its row says otherwise: the RTL of commit 075d2bc (frozen), the flow scripts of commit 3c5460a, and the record committed in 6f109a4 (:doc:`../runs/08_corner_parasitics`). The whole sign-off command (1.6d) ran on the final database with ``--record`` and ended SIGNOFF OPEN, with slack the only open check. The project's own checks ran beside it with ``make -k own-checks``.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - check
     - status
     - run 8
   * - lock, design
     - pass
     - no locked file changed, ``design.json`` complete
   * - bench
     - pass
     - all seven runs print ``BENCH PASS``
   * - coverage
     - pass
     - lines 98.7% (1,174 of 1,190), branches 98.0% (480 of 490), at least 90% each
   * - mutants
     - pass
     - 29 of 30 caught (at least 85%), 20 of 20 in control logic (at least 70%), see Mutants below
   * - gatesim
     - pass
     - the seven runs on the synthesized and on the final netlist, each from three random starts and from all ones
   * - size
     - pass
     - 37,071 logic cells (at most 90,000), 46,067 cells at synthesis, 6,243 registers
   * - equiv
     - pass
     - final netlist against the synthesized one: 84 of 84 outputs, 6,243 registers and 2,368 macro inputs proved equal
   * - rtl
     - pass
     - synthesized netlist against the RTL: 84 of 84 outputs, 6,243 of 6,256 next states proved, 13 compare points by 64 random runs of 20,000 cycles
   * - structure, crossings
     - pass
     - no unlisted latch, loop, constant output, unread input or undriven net (11 unread inputs are listed), 131 crossings, each under a listed scheme
   * - placement, macros, grid
     - pass
     - legal placement, macros on grid without overlap, both supply nets connected
   * - routing, antenna
     - pass
     - 0 of 51,675 signal nets open, 0 violations, 0 shorts, no net above Metal5, no antenna violation
   * - drc
     - pass
     - 862 KLayout rules, the six extra decks included, 0 markers (5,258 s)
   * - lvs
     - pass
     - matched, 235,089 instances, 51,677 nets and 180 ports compared
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - every loaded net has parasitics at all three corners, both modes' SDC pass every rule, no unconstrained endpoint, 24 exceptions, each matching a path
   * - slack
     - open
     - setup +0.150 ns (slow), hold +0.103 ns slow, +0.107 ns typical and -0.0006 ns fast at 1 of 12,891 endpoints (``scan_in[4]`` to the SCD pin of ``u_search.u_lanes.g_lane[12].u_lane.accumulator_q[12]``), in both modes, on the pending list
   * - clocks
     - pass
     - port skews within their limits, clock slew at most 64.7 ps at the typical corner (limit 150 ps)
   * - electrical
     - pass
     - no pin over a slew, capacitance or fanout limit at any corner, worst slew 0.545 ns at SB1's ``B_ADDR[9]`` at the slow corner (limit 0.595 ns)
   * - power
     - pass
     - 5.86 mW at the typical corner on the workload run
   * - ir
     - pass
     - 0.09% on VSS and 0.08% on VDD (at most 3%)
   * - goals
     - pass
     - BLOCK_CYCLES 20,524, at most 21,500

Mutants
~~~~~~~

Sign-off draws 30 mutants from the whole RTL and 20 from its control logic, and runs the bench on each. On run 8 the bench caught 29 and 20 of them. Sign-off's prover did not prove the survivor equivalent, so the argument below is ours.

The survivor (mutant 3) takes away the reset of the bin reader's ``accumulate`` register (``rtl/acq_bin_reader.sv``, line 73). That register only enables the clock gate of the lane accumulators. It sits on the bin reader's own gated clock, which runs only while a search is busy, so after ``rst_core_n`` the mutant keeps whatever value it had: high if the reset came in mid-search, and random after power-up. The lane accumulators then go on clocking while no search runs. They have no reset in either version, and nothing reads them while idle, because the hold registers load them only on a segment end, which is reset. Every search starts with one INIT cycle, in which the bin reader sets ``accumulate`` and ``restart`` together, so the accumulators are cleared on the next edge, long before the first bin arrives after the setup cycles and the replica preload. From the first busy cycle on, the mutant and the RTL hold the same state except for the accumulators, and those are overwritten. No port, no register read over AHB and no result word can differ, so the mutant is equivalent at the ports.

It is not equivalent to the specification, though. Clocks, resets and crossings in :doc:`specification` says that the lanes stop when no search runs, and with this mutant they keep running after power-up or after a core reset in mid-search. The top-level bench checks the ports only, as sign-off requires of it, so it cannot catch the mutant. The clock gating unit test (see Clock gating) answers it: on a copy of the RTL with this change, its power-up run and its three mid-search reset runs fail. Sign-off's mutant check runs the top-level bench alone, so its count stays 29 of 30.

On the RTL of commit cc8e155, with the block 1 trial of ``reset_core`` in the bench (see STATUS.BLOCK after a core reset), the draw numbers the same ``accumulate`` mutant 4, and it is still the only survivor. The bench caught 29 of 30 and 20 of 20. Mutant 2 of that draw takes away the reset of the search's block index, and ``reset_core`` catches it.

Own checks
~~~~~~~~~~

``make own-checks`` runs the model tests, the case check, the unit tests and the four-state reset check first, and the checks on the layout only after all four have passed. Every layout check except the route summary and the power sources comparison has a case target that plants a bad input and passes only if the check rejects it.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - target
     - measures
     - run 8
   * - model
     - the reference model's arithmetic and tables (``model/test_model.py``), with one-line changes of the model from ``tests/cases/model_mutations.ini`` that each check must catch
     - passed
   * - cases-check
     - the committed test cases equal a fresh generation by the model
     - passed
   * - unit
     - front end (five cases, and a wrong bin that must fail), combiners at 5, 7, 48 and 96 lanes, peak list (directed sequence and three streams of 4,000 offers), search at 48, 61, 64 and 96 lanes and on three model cases; from run 12 on also the reset release orders and the clock gating (see Reset release orders and Clock gating)
     - every case passed, the combiner's planted wrong cell failed; on run 12 also 37 reset order runs and 10 clock gating runs passed and their planted faults failed
   * - xcheck
     - four-state reset check: every control output is known once reset has acted, once with the clocks running 100 ns before the reset and once with the resets low from time zero, and a copy with the reset of ``res_valid`` removed must fail both runs (``--bad``)
     - ``XCHECK PASS``, the copy gave ``XCHECK FAIL res_valid``
   * - check-floorplan, check-floorplan-final
     - macro rows, keep-outs, pins, supply pins, scan flops and chains, utilization on the placed and final databases
     - 51.96% at the floorplan, 54.16% final with 51,158 cells and 8 macros, filler aside
   * - check-floorplan-case
     - a copy with BANK1 mirrored, a cell in SB0's keep-out with its VDD pin off its net, and ``res_valid`` on the north edge
     - rejected for all four faults
   * - check-clock, check-clock-final
     - clk_core insertion delay and skew at the slow corner with the grade, limits 2.7 ns and 0.6 ns
     - 2.439 ns and 0.482 ns on the tree (estimated parasitics), 2.249 ns and 0.488 ns on the final database (extracted, slow corner's capacitance scale)
   * - check-clock-cases
     - the tree under relaxed limits, a copy with a slow leaf, the tree under tight limits
     - passed, slow leaf rejected (3.960 ns, skew 2.003 ns), tight limits rejected
   * - scan-shift, scan-shift-case
     - a shift through each of the ten chains of the final netlist, and a netlist with a link of chain 3 cut
     - 10 of 10 chains passed (eight of 745 or 746 flops, 177, 100), the cut chain rejected (9 passed, 1 failed)
   * - scan-ends, scan-ends-case
     - each chain traced on the final database, its first flop the nearest to its scan_in pin and its last the nearest to its scan_out pin (synchroniser stages aside, 20 um allowed for legalisation), and a copy with chain 0's first flop moved 1,000 um east
     - added for run 12: all 20 ends the nearest flops, the moved flop rejected; on run 11's final database the check fails 11 ends
   * - trunk-report, trunk-report-case
     - clock trunk segments on Metal4 or Metal5 at double width, and a copy with one trunk segment moved to Metal3
     - failed, 461 segments off the rule (254 on Metal2, 207 on Metal3), on the pending list. The moved segment was rejected
   * - strict-antenna, strict-antenna-case
     - the kit's antenna deck with only diodes counted, on the final GDS, and a wire with and without a diode
     - passed with no marker, the wire without a diode rejected (Ant.b_Metal2), the one with a diode passed
   * - power-sources
     - the committed power sources equal those generated from the grid
     - passed, 456 sources on each rail
   * - route-summary
     - overflow, wire length, vias, router violations, antennas and the flow's own timing of the routed database
     - 2.24 m of wire, 316,462 vias, 0 violations, 0 antenna nets, setup +0.150 ns, hold -0.013 ns fast at 1 endpoint (the flow's extraction, sign-off's figure above counts)

Model tests and the case check also passed in CI on a clean clone of commit 09c6ad0, the flow of run 8.

Skipped and not run
~~~~~~~~~~~~~~~~~~~

Sign-off left five checks with nothing to judge on run 8. The other rows are what a passing check left out, from the notes of sign-off's report, and what the project did not run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - check
     - reason
   * - frozen (sign-off)
     - the configuration freezes nothing. The RTL freeze at 075d2bc is kept by the rule under RTL freeze in ``README.md``, not by sign-off.
   * - rebuilt (sign-off)
     - no committed view is listed. The hand-off views are built into ``build/flow/views/`` and are not committed.
   * - levels (sign-off)
     - there is no hardened sub-block. The only macros are the kit's SRAMs.
   * - faults (sign-off)
     - no ``[[fault]]`` is listed. The project plants its bad inputs in the own checks' case targets instead.
   * - record (sign-off)
     - passed in run 20's whole sign-off of release 2.1, which compared 16 figures with run 18's in ``runs/signoff.csv``, and in run 18's whole sign-off and its release run, which compared them with run 15's. No recording run has been made on release 2.1. The recording run on run 18's build (a clean clone of commit 29cebac) wrote run 18's figures there with ``--record`` and so compared nothing itself. Run 12's runs did the same against run 10's figures.
   * - metal density
     - not checked. The kit's density rules apply after fill, and the block's GDS has filler cells but no metal fill.
   * - inside the SRAMs
     - DRC and LVS take the kit's SRAMs as black boxes, and the crossing check does not see crossings inside a 2P macro, which takes two unrelated clocks.
   * - scan
     - equivalence is proved with ``scan_en`` low and ``scan_out`` is not compared. Scan is checked only by the own shift through the chains. No capture, ATPG or fault coverage was run. Release 2.1's two spare flops are in no chain, and scan reaches neither them nor the five gates before their D pins (:doc:`specification`, ECO of release 2.1).
   * - 13 compare points of the RTL check on release 2.1 (12 on release 2.0, 13 on releases 1.1 and 1.2)
     - not proved, among them the detector's partial squares ``partial0_1[45]``, ``partial0_1[46]`` and ``partial1_1[44]``. On run 20 (release 2.1) sign-off's note says that 13 of 21,214 compare points rest on 20,000 random cycles, and on run 18 (release 2.0) 12 of 21,208. On releases 1.1 and 1.2, 13 rested on 64 random runs of 20,000 cycles without a difference.
   * - crossings in shift mode
     - not searched, because that mode only shifts the scan chains. Elsewhere the check covers structure only, and the data's stability is left to the bench.
   * - timing simulation
     - not run. The gate-level runs use cells without delay, and timing rests on static timing alone.
   * - glitch power
     - left out, because the activity comes from a simulation without cell delays.
   * - dynamic IR drop, electromigration
     - not run. IR drop is static, with ideal supplies at the 456 assumed TopMetal2 crossings of each rail, and neither sign-off nor the own checks look at electromigration.
   * - parasitic corners
     - no separate minimum and maximum extraction. The kit's extraction rules are nominal only, so the slow and fast corners scale their capacitance by 1.12 and 0.88.
   * - router rules
     - the router's checker skips some LEF58_ENCLOSURE rules of the LEF, and nets with a non-default rule (the clock trunks) were held to the LEF's spacing, not to the rule's.
   * - hold repair after routing
     - run on run 8's routed database as a trial and not kept, because it rerouted clock trunks and left hold at -0.045 ns at two endpoints (:doc:`../runs/08_corner_parasitics`). From run 9 on it is a stage of the flow that holds every net it does not route again

What is not checked
-------------------

- Scan: ``scan_en`` and ``test_mode`` stay low and ``scan_out`` is not observed, because the stitched netlist drives it.
- Orderings that cannot be placed from the ports: a STATUS write that clears DONE or ERROR in the cycle in which the bit sets, and ABORT in the cycle in which a search or a capture completes. Release 1.2's bench places a STATUS bit 7 write and an ABORT in the cycle in which a capture completes, by timing them from a sample edge, and ``make landing`` confirms each landing from inside the design. The other orderings of this item stay untried.
- The latency from ``rf_mark`` to the first bin is checked only through the model comparison, because sample 0 always comes with the mark. Marks within the start synchroniser's delay of START are not tried.
- Only LANES = 61, and only the first three blocks of a 20-segment search. The 336-block full-period search and its 69.0 ms are not simulated.
- The exact BLOCK_CYCLES value is checked in the workload only. The other runs check the lower bound.
- ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` keep fixed values, and ``ahb_hready`` low comes only from the one other slave.
- A transfer that the core carried out just before ``rst_core_n`` fell can get OKAY or ERROR, depending on whether its acknowledge entered the AHB side's synchroniser before the reset cleared it, and the reset then clears what it wrote. :doc:`interface` (Resets) now states this, from a reading of ``acq_bridge`` and ``acq_ahb_slave``. No test aims at that window: the reset order test accepts either response for a transfer whose address phase came before the reset, and the bench cuts a write only at the start of its data phase.
- Which cause is reported when two apply at once (for example an out-of-range setting without a capture) is fixed by :doc:`interface` (the first of 2, 1 and 3) but not tried.
- The bench's bounds on ``irq`` (8 clk_ahb cycles to rise, 6 to fall after the write that clears it, 4 after ``rst_core_n``) are looser than those of :doc:`interface` (4 after the flag sets, 1 after the end of the write's data phase, 4 after ``rst_core_n``).
- The other latency bounds of :doc:`interface` (wait states, the first result word, CAPTURED after the last sample, the arming of the front end after START, ABORT and ``rst_sample_n``) were read off the RTL and measured once in the twelve bench runs and a trial run, with ``clk_core`` at seven phases against ``clk_ahb``, by a probe that is not in the tree. The largest values seen were 8 and 11 wait states, 662 cycles to the first word at 61 lanes (10 x LANES + 52, which the search unit test showed at 48, 61, 64 and 96 lanes up to done), 27.4 cycles to CAPTURED, and the third and ninth clk_sample edges as the latest arming. The bench holds none of them as a bound.
- The resets at the end of a capture are timed from the case's last sample. With the present front end both make it see the start level fall in the two clk_sample cycles in which it writes its last word, and one of them still would if its pipeline grew or shrank by one cycle.
- The contents of the code memory after ``rst_core_n``. :doc:`interface` (Resets) makes them undefined, because the registers on the macro's address and control pins clear asynchronously and can change inside its setup or hold window. The SRAM model of the RTL simulation keeps its words through the reset, and static timing does not check the assertion of the reset against the macro's clock, so neither can show a lost word. The bench follows the rule instead, as described under Testbench and reset_core.
- Clock gating beyond the search datapath. The clock gating unit test checks the seventeen gates of the search datapath, but not the front end's gate on ``clk_sample``, nor any gate in test mode, and the power figure comes from the workload run alone.
- The four-state reset check (``tests/xcheck``) sees the ports only, so a register without a reset that no port reads while idle (such as the planted unreset ``accumulate`` of the clock gating test) does not show in it. Up to commit 8470978 it ran only with the clocks running for 100 ns with the resets high before asserting them, and those edges could clear such a register before the check began. Later commits also run it with the resets low from time zero.
- ``scan_out`` after reset in the final netlists of releases 1.1 and 1.2. Each ``scan_out`` pin was the output of its chain's last flop, and where that flop had no reset the pin stayed unknown after reset in a four-state simulation. Run on those final netlists, the four-state check failed on ``scan_out`` alone, in 1,245 samples of each run. From release 2.0 each ``scan_out`` is gated by ``test_mode``, and ``make xcheck-netlist`` runs the check on the final netlist among the own checks of ``make signoff``, with ``xcheck-netlist-case`` showing it fail on a copy whose gates are held open.
- The ``irq`` monitor sees a late rise after a flag that the design sets only when a STATUS read follows soon, and it accepts any dip within three cycles of a write that clears a flag or an enable. Up to release 2.0 it ran only in the five ``captured_*`` runs, and from release 2.1 it runs in all twelve.
- The landings of the IRQ_TEST writes at the end of a capture and near DONE were confirmed once by a probe that is not in the tree. A change of the bridge, the front end or the result port can move them without a failure, since both flags end set whatever the order.
- IRQ_TEST is tried with ``rst_core_n`` while idle only, and a CTRL write of bit 3 cut by ``rst_ahb_n`` is not tried.
- The ``rst_sample_n`` sweep is placed from the fifth clk_sample edge after the last sample, which a simulation found once. The run fails if a change moves the completion out of the sweep, because it then sees one outcome only.
- STATUS.BLOCK in the first cycles of a search started by SEARCH. A STATUS read reaches the core one bridge round trip after the SEARCH write at the earliest, about 16 clk_core cycles as between back-to-back reads, and the sequencer has left INIT by then. Only START passes place reads in those cycles.
- clk_sample is stopped a few hundred nanoseconds after CAPTURED sets, when the polling sees it, and not in the cycle in which it sets. START while the clock is held is not tried, and :doc:`interface` does not say what it does.

