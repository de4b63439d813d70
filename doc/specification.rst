Larvikite-ACQ specification
===========================

Larvikite-ACQ is the pulsed acquisition engine of a GNSS receiver for the BDS B1C and GPS L1C pilots. It captures up to one 10 ms primary code period of 2-bit I/Q samples, wipes off the carrier at the pass's Doppler center and averages the samples into half-chip bins. It then searches the capture for the PRN whose primary code software has loaded, one block of ``LANES`` code phases by 20 Doppler bins at a time, and reports the four strongest peaks against the noise floor. The block is closed on IHP SG13G2 for AEC-Q100 Grade 1 at 100 MHz and is one flat level, ``acq_engine``.

The ports, registers and result words are specified in :doc:`interface`. This page fixes the arithmetic, the order of operations that decides the results, the clocking, the floorplan and the budgets. The reference model in ``model/`` follows it bit for bit.

Data flow
---------

A pass has two phases. In the capture phase the front end, on ``clk_sample``, waits for a time mark, then turns 8 samples into one bin and writes four bins per word into the sample buffer. In the search phase the core, on ``clk_core``, reads the buffer once per block, broadcasts one bin per cycle to every lane, and lets each lane correlate it against the replica at its own code phase. At the end of every 1,023-bin segment the lane sums are shifted to two Doppler combiners, which rotate and accumulate them into 20 Doppler bins in two SRAM banks. On the last segment of a block the combiners pass the finished cells to the detector instead.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - contents
   * - front end
     - clk_sample
     - carrier NCO, wipe-off, 8-sample averaging with window offset, packing, sample buffer writes
   * - sample buffer
     - both
     - five RM_IHPSG13_2P_1024x32 (SB0 to SB4), written on clk_sample, read on clk_core
   * - bin reader
     - clk_core
     - one word read every four cycles, a register at each macro's output pins, bin select, buffer read register
   * - code memory and replica
     - clk_core
     - one RM_IHPSG13_1P_512x32 (CODE), loaded over AHB while idle; replica generator
   * - correlator array
     - clk_core
     - ``LANES`` lanes with a replica stage, 14-bit I and Q accumulators and a 28-bit hold register each; unload chain
   * - Doppler combiner
     - clk_core
     - two rotate-accumulate units, each with its own bank (RM_IHPSG13_2P_1024x32, BANK0 and BANK1)
   * - detector
     - clk_core
     - magnitude, two peak lists and their merge, noise floor, threshold
   * - control
     - clk_core, clk_ahb
     - AHB-Lite slave and request/acknowledge bridge, register file with pass shadows, pass sequencer, result port, interrupt

Front end
---------

Samples
~~~~~~~

``rf_i`` and ``rf_q`` are sign/magnitude samples. Bit 1 is the sign (1 is negative) and bit 0 the magnitude (0 is 1, 1 is 3), so each component takes the values -3, -1, +1 and +3.

Capture start and window offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core arms the front end with a start level. The front end then waits for the first ``rf_mark`` that it samples high after the start level has passed its synchroniser. We number the samples from that mark: sample 0 is the one presented in the same ``clk_sample`` cycle as the mark. With window offset ``OFFSET`` (0 to 7), bin ``b`` of the capture averages samples ``OFFSET + 8b`` to ``OFFSET + 8b + 7``. The first bin therefore uses samples from exactly ``OFFSET`` clocks after the mark, inside the architecture's limit of four clocks plus the offset. A mark seen during a capture is ignored.

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

The carrier is removed by a numerically controlled oscillator ahead of any decimation, as in "A Digital Carrier Recovery Scheme for Satellite Transponder", section II.2. The NCO is a 32-bit phase accumulator. Its phase is 0 at sample ``OFFSET`` and advances by ``NCO_WORD`` (two's complement) every sample, so sample ``n`` has phase ``phi(n) = ((n - OFFSET) * NCO_WORD) mod 2^32``. The frequency removed is ``NCO_WORD * 16.368 MHz / 2^32``, which includes the front end's IF. The three top bits ``k = phi[31:29]`` select a carrier value from this table (the usual 2-bit, eight-phase carrier):

.. list-table:: Carrier table
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - COS(k)
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - SIN(k)
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

Wipe-off multiplies the sample by ``exp(-j phi)``:

.. code-block:: text

   WI(n) = I(n) * COS(k) + Q(n) * SIN(k)
   WQ(n) = Q(n) * COS(k) - I(n) * SIN(k)

Each wiped component lies in -9 to +9.

Averaging
~~~~~~~~~

Averaging the samples of each half chip before correlation shortens the search by the ratio of sample rate to bin rate, and the window offset takes the place of the window shifting of "Real-Time Area-Efficient FPGA Receiver Implementation for BDS B1C Signals", section III. A bin is the sum of 8 wiped samples, rounded and scaled by 1/4 and saturated to 4 bits:

.. code-block:: text

   SI(b) = sum of WI(n) for n = OFFSET + 8b ... OFFSET + 8b + 7      (-72 to +72)
   BI(b) = clamp((SI(b) + 2) >>> 2, -8, +7)                         (>>> is an arithmetic shift)

and likewise ``BQ(b)`` from ``WQ``. We scale by 1/4 rather than 1/8 because noise alone gives a bin a standard deviation of only about 1.5 at 1/8, which wastes most of the 4 bits.

Capture length and packing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A capture holds ``SEGMENTS`` (1 to 20) segments of 1,023 bins, at most 20,460 bins or one 10 ms primary period. Bin ``b`` is stored in word ``b / 4`` at byte lane ``b mod 4``: bits ``8L+7`` to ``8L+4`` hold ``BI`` and bits ``8L+3`` to ``8L`` hold ``BQ``, both two's complement, with ``L = b mod 4``. Word ``w`` lies in macro ``SB(w / 1024)`` at address ``w mod 1024``, so a full capture takes 5,115 words.

Only 4, 8, 12, 16 and 20 segments fill whole words. For the other counts the front end writes the last, partial word with its unused bins zero before it reports done (DR-3). The front end raises its done level after the last word is written.

Search
------

Code and replica
~~~~~~~~~~~~~~~~

The primary code has 10,230 chips. Chip ``c`` is bit ``c mod 32`` of code memory word ``c / 32`` (320 words; bits 22 to 31 of word 319 are not used). A code bit of 0 stands for +1 and 1 for -1. The replica covers 20,460 half chips. Half chip ``m`` has the code bit of chip ``m / 2`` with the BOC(1,1) subcarrier sign, +1 on even ``m`` and -1 on odd ``m``:

.. code-block:: text

   R(m) = code_bit((m mod 20460) / 2) XOR (m mod 2)      (0 is +1, 1 is -1)

Code phase
~~~~~~~~~~

A code phase ``p`` (0 to 20,459, in half chips) is the bin at which half chip 0 of the code arrives, so bin ``n`` carries replica half chip ``(n - p) mod 20460``. Lane ``k`` of block ``j`` searches phase

.. code-block:: text

   p = FIRST_PHASE + j * LANES + k

A lane whose ``p`` is 20,460 or more is invalid (DR-2). It still runs, but its cells count neither as peaks nor in the noise floor. Phases are not wrapped, so a search never looks at one phase twice.

Lanes and segment sums
~~~~~~~~~~~~~~~~~~~~~~

Every cycle of a block one bin leaves the buffer read register and is broadcast to all lanes. A lane adds the bin, or its negation when its replica bit is 1, to its 14-bit I and Q accumulators in that same cycle. The sum of segment ``s`` (0 to ``SEGMENTS - 1``) for phase ``p`` is

.. code-block:: text

   S(p, s) = sum over n = 1023 s ... 1023 s + 1022 of (1 - 2 R(n - p)) * (BI(n) + j BQ(n))

Each component lies within +-8,184 and fits 14 bits, so an accumulator never overflows. On a segment's last bin each lane moves its sums into its hold register and restarts from zero, so segments follow each other without a gap.

The replica enters lane 0 and moves one lane per cycle, which gives lane ``k`` the phase ``first + k``. This is the serial correlator of "Design of an Efficient Coarse Frequency Estimator Using a Serial Correlator for DVB-S2", section III, with one lane per code phase. Before a block's first bin, ``LANES`` replica values are shifted in while no bin is broadcast.

Doppler combiner
~~~~~~~~~~~~~~~~

Doppler bin ``d`` (0 to 19) stands for a frequency offset of ``(d - 10) * 100 Hz`` from the pass's Doppler center, which spans -1,000 to +900 Hz. With 0.5 ms segments, 20 segments give exactly this 100 Hz spacing. A cell is one (lane, Doppler bin) pair. Its final value is

.. code-block:: text

   A(p, d) = sum over s = 0 ... SEGMENTS - 1 of T(S(p, s), ((d - 10) * s) mod 20)

where ``T`` rotates a segment sum by ``exp(-j 2 pi m / 20)`` and scales it by 1/1024:

.. code-block:: text

   T_I(S, m) = (S_I * TC(m) + S_Q * TS(m) + 512) >>> 10
   T_Q(S, m) = (S_Q * TC(m) - S_I * TS(m) + 512) >>> 10

with the 20-entry twiddle table ``TC(m) = round(127 cos(2 pi m / 20))`` and ``TS(m) = round(127 sin(2 pi m / 20))``:

.. code-block:: text

   m    0   1   2   3   4   5   6   7    8    9   10   11   12   13   14   15   16   17   18   19
   TC 127 121 103  75  39   0 -39 -75 -103 -121 -127 -121 -103  -75  -39    0   39   75  103  121
   TS   0  39  75 103 121 127 121 103   75   39    0  -39  -75 -103 -121 -127 -121 -103  -75  -39

The largest ``|TC| + |TS|`` is 178, so a rotated term is at most ``(8,184 * 178 + 512) >> 10 = 1,423`` in size and twenty terms stay within +-28,460. The 16-bit partial sums in the banks therefore never saturate.

Unit 0 forms Doppler bins 0 to 9 and unit 1 bins 10 to 19. The hold registers form an unload chain that moves one lane toward the combiners every 10 cycles. Both units read the lane at the chain's end, lane ``LANES - 1`` first and lane 0 last. For each lane, unit ``u`` updates Doppler bins ``10u + i`` for ``i = 0 ... 9``, one per cycle, in that order. Bank cell ``k * 10 + i`` of unit ``u`` holds the partial sum of lane ``k`` and Doppler bin ``10u + i`` as ``{A_I[15:0], A_Q[15:0]}`` (I in bits 31 to 16). An update reads the cell on one port and writes the sum back through the other port a fixed number of cycles later. A cell is updated once per segment, so the read-modify-write pipeline has no address hazard. Segment 0 writes without reading. On a block's last segment the unit sends the final value to the detector and does not write the bank. With one segment, segment 0 is also the last. A segment is unloaded in ``10 * LANES`` cycles, which fits inside the 1,023-cycle segment for up to 102 lanes.

Detector
~~~~~~~~

The magnitude of a cell is

.. code-block:: text

   M = min((A_I^2 + A_Q^2) >> 6, 2^20 - 1)

Noise alone puts ``M`` near 90 for a 20-segment search. It saturates only about 40 dB above that, where ranking no longer matters.

Each unit keeps its own list of up to four peaks, ordered by ``M`` from the strongest. A peak holds ``M``, ``p`` and ``d``. Two cells are near each other when their code phases differ by at most ``EXCL_PHASE`` half chips and their Doppler bins by at most ``EXCL_DOPPLER``. Both differences are taken the shorter way round, the phase modulo 20,460 and the Doppler bin modulo 20. The Doppler bins wrap because the combiner's rotation repeats every 20 bins, so bin 19 (+900 Hz) and bin 0 (-1,000 Hz) are neighbours. A signal 950 Hz above the Doppler center gives two cells of about equal ``M`` in these two bins at one code phase. From ``EXCL_DOPPLER`` 10 up, every Doppler bin is near.

Cells reach a unit's list in the order of the last segment's unload (blocks in order, lanes from ``LANES - 1`` down to 0, Doppler bins rising), and each valid cell is offered to the list as follows.

1. A cell near one or more kept peaks joins only if its ``M`` is larger than that of every one of them. It then removes all of them and is entered once. Otherwise it is dropped.
2. A cell near no kept peak joins if the list has fewer than four peaks, or if its ``M`` is larger than that of the weakest peak, the last in the list, which then leaves.
3. A cell that joins takes its place by ``M``, behind every peak of equal or larger ``M``. A tie therefore never displaces an older peak.

For example, take ``EXCL_PHASE`` 2 and ``EXCL_DOPPLER`` 1, and a phase 63 with ``M`` 100 in bin 4, 60 in bin 5 and 90 in bin 6. Bin 4 is kept, bin 5 is dropped because it is near bin 4, and bin 6 is kept because it lies two bins from bin 4. If phase 62 then has ``M`` 900 in bin 5, that cell is near both kept peaks and beats both, so it replaces them with a single peak at phase 62, bin 5. With ``M`` 95 it would be dropped, because it does not beat bin 4.

At the end of the pass, unit 1's peaks are offered to unit 0's list by the same rule, strongest first, and unit 0's list becomes the result. Rank 0 is the strongest. Unit 0 holds bins 0 to 9 and unit 1 bins 10 to 19, so bins 19 and 0, like bins 9 and 10, first meet in this merge. No two peaks of a unit list or of the result are near each other, which keeps one satellite from filling the list with its neighbours (DR-1).

The noise floor is the mean magnitude of all valid cells searched in the pass, both units, all blocks:

.. code-block:: text

   COUNT = number of valid cells
   FLOOR = floor(SUM of M over valid cells / COUNT)

A peak is marked when ``16 * M >= THRESHOLD * FLOOR``, where ``THRESHOLD`` is the ratio in sixteenths. For each marked peak, in rank order, the result port sends one result word.

Pass sequence
-------------

1. Software loads the code memory, which it must do again after every core reset (see :doc:`interface`, Resets), and writes the pass settings, then writes START (capture and search) or SEARCH (search the stored capture again, for example with another PRN).
2. The core copies the settings into shadow registers and from then on uses only the copies, so writes during a pass apply to the next one (DR-4).
3. For START, the core raises the start level to the front end, with the NCO word, window offset and segment count held steady beside it. The front end captures at the next mark and raises done. The capture is then marked valid.
4. The core runs ``BLOCKS`` blocks over the capture. Each block preloads ``LANES`` replica values and streams ``SEGMENTS * 1023`` bins.
5. After the last block's cells have reached the detector, the unit lists are merged and the floor computed. The peak and floor registers are updated, the result port sends the marked words, and then STATUS.DONE and the interrupt are raised.

Throughput
~~~~~~~~~~

A block takes ``SEGMENTS * 1023`` bin cycles, ``LANES`` preload cycles and a few pipeline cycles. The plan allowed 16 pipeline cycles, which gives about 20,540 cycles at 20 segments and 64 lanes, against the requirement of 21,500. The BLOCK_CYCLES register reports the largest start-to-start interval of the last pass. A full-period search takes ``ceil(20460 / LANES)`` blocks, and it stays under 70 ms only for 61 lanes or more (DR-11: 336 blocks of 20,537 cycles at 61 lanes give 69.0 ms).

The block has ``LANES = 61``. The lane count moves the cell count most, and the first synthesis at 64 lanes gave 38,883 logic cells (buffers aside) against the planned 30,000, about 310 cells a lane. The count nearest 30,000 in the accepted range would be 48 lanes, but 48 lanes need 427 blocks and 87.6 ms for a full period, which breaks the 70 ms requirement. 61 is the smallest lane count that keeps it. The remaining excess over 30,000 is in the units whose size does not follow the lane count, mainly the detector's three peak lists and squarers and the two combiners' multipliers (see the runs record).

.. list-table:: Lane count, with the 3 pipeline cycles of the RTL
   :header-rows: 1

   * - LANES
     - blocks for 20,460 phases
     - cycles per block at 20 segments
     - full search
     - bank words
   * - 48
     - 427
     - 20,511
     - 87.6 ms
     - 480
   * - 61
     - 336
     - 20,524
     - 69.0 ms
     - 610
   * - 64
     - 320
     - 20,527
     - 65.7 ms
     - 640
   * - 96
     - 214
     - 20,559
     - 44.0 ms
     - 960

The upper bound on ``LANES`` is set by the banks. Each unit does one read-modify-write per cycle, and ``10 * LANES`` updates must fit into one 1,023-cycle segment.

Clocks, resets and crossings
----------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - domain
   * - clk_core
     - 10 ns
     - 0.3 ns
     - bin reader, replica, lanes, combiners, detector, register file, sequencer, result port
   * - clk_sample
     - 61.09 ns (16.368 MHz)
     - 1.8 ns
     - front end, sample buffer write port
   * - clk_ahb
     - 20 ns
     - 0.6 ns
     - AHB-Lite slave, interrupt

The three clocks are asynchronous to each other. Hold uncertainty is 50 ps. In scan shift every clock runs at 50 ns. Every register of the core is behind a clock gate (``sg13g2_slgcp_1``, whose test enable is ``scan_en``): the lanes, the combiners, the detector and the bin reader stop when no search runs, and an idle SRAM is not enabled.

Each crossing uses a two-flop synchroniser, or holds its data steady under one:

.. list-table:: Crossings
   :header-rows: 1

   * - from
     - to
     - signals
     - scheme
   * - clk_ahb
     - clk_core
     - request level; address, write flag and write data
     - synchroniser; held data, steady while the request is high
   * - clk_core
     - clk_ahb
     - acknowledge level, core-in-reset level, interrupt level; read data and response
     - synchroniser; held data, steady while the acknowledge is high
   * - clk_core
     - clk_sample
     - start level; NCO word, window offset, segment count
     - synchroniser; held data, steady while start is high
   * - clk_sample
     - clk_core
     - start-acknowledge level, done level, sample-in-reset level; sample buffer words
     - synchroniser; buffer read only after done is seen
   * - pins
     - clk_core, clk_sample
     - rst_core_n, rst_sample_n
     - reset synchroniser, bypassed by test_mode

The holding registers of every handshake have no reset. After its own reset, each side ignores the other side's request until it has seen it low, and keeps its in-reset level asserted until then. A request raised before a reset is therefore never carried out late, and an acknowledge is never taken for a newer request (DR-5). The same rule holds for start and done. The front end also returns a start-acknowledge level, so that after an abort the core raises start again only once the front end has seen it low. The core keeps its in-reset level high for at least 15 ``clk_core`` cycles after its reset, as well as until it has seen the request low. That covers a request that was already passing the synchroniser when the reset came, for ``clk_ahb`` periods up to about 40 ns. ``rst_ahb_n`` is used as it comes, because the fabric releases it on ``clk_ahb`` and a synchroniser would hold the slave in reset through the master's first transfer (DR-6). What each domain's reset does at the ports is specified in :doc:`interface`.

Core clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits in Grade are checked by ``flow/clock_report.tcl``, on the tree stage's database with the placement estimate (``make check-clock``) and on the routed database with the slow corner's extracted parasitics (``make check-clock-final``). Its sinks are the clock pins of every clk_core register and SRAM port. Under the grade's derates each pin has a late and an early arrival. The insertion delay is the latest late arrival. The skew is the latest late arrival less the earliest early arrival, less the difference between late and early at the trunk's tap (``clk_core_trunk_4/X``). Every core sink hangs below the tap, so no pair shares less of the tree than that. Pairs that share more are not given the extra credit, which makes the figure an upper bound. The report fails if it finds a sink above the tap, because the credit would then be too large.

The sign-off report has two clock figures of its own. ``clock_latency_ns`` is the mean of the midpoint arrivals (see the table) at clk_core's registers at the slow corner, 2.022 ns on run 8, the same mean that the port budgets count from. ``clock_skew_ns`` is defined differently from our skew:

.. list-table:: Skew as each report counts it
   :header-rows: 1

   * -
     - ``flow/clock_report.tcl``
     - sign-off ``clock_skew_ns``
   * - clocks
     - clk_core
     - clk_core, clk_sample and clk_ahb, the largest is kept
   * - sinks
     - register and SRAM clock pins (5,966 and 10 on run 8)
     - register clock pins only (5,966 clk_core, 177 clk_sample, 100 clk_ahb)
   * - clock gate pins
     - not counted
     - not counted
   * - corners
     - slow
     - slow, typical and fast, the largest is kept
   * - arrival at a pin
     - late for the latest sink, early for the earliest
     - midpoint of late and early
   * - shared path
     - late less early at the tap is taken off
     - nothing to take off, since the midpoint carries no derate spread
   * - figure
     - latest late less earliest early less the shared part
     - largest midpoint less smallest midpoint

The pairs below set both figures on run 8, on the final database with the slow extracted parasitics. Arrivals are in ns.

.. list-table:: Worked pairs, run 8
   :header-rows: 1

   * - pin
     - late
     - early
     - midpoint
   * - ``u_search.u_lanes.g_lane[16].u_lane.hold_out[16]$_DFF_P_/CLK`` (clk_core, latest)
     - 2.2495
     - 1.9344
     - 2.0919
   * - ``u_search.u_combiner1.rotated_i[3]$_DFF_P_/CLK`` (clk_core, earliest)
     - 1.9343
     - 1.6662
     - 1.8002
   * - ``clk_core_trunk_4/X`` (tap, shared by the pair)
     - 0.6918
     - 0.5960
     -
   * - ``u_front_end.phase[22]$_SDFFE_PP0P_/CLK`` (clk_sample, latest)
     - 1.2353
     - 1.0625
     - 1.1489
   * - ``u_sample_reset_sync.stage1$_DFF_PN0_/CLK`` (clk_sample, earliest)
     - 0.5317
     - 0.4558
     - 0.4937
   * - ``clk_sample_root/X`` (shared by the pair)
     - 0.1800
     - 0.1552
     -

For clk_core our skew is 2.2495 - 1.6662 - (0.6918 - 0.5960) = 0.488 ns, and counted the sign-off's way the same pair gives 2.0919 - 1.8002 = 0.292 ns. The 0.655 ns that sign-off recorded is clk_sample's, 1.1489 - 0.4937, between the front end's gated datapath tree and the ungated reset synchroniser. Counted our way that pair gives 0.755 ns. The skew limit applies to clk_core only, so neither clk_sample figure is held against it.

.. list-table:: Core clock figures, runs 8 (flow commit 3c5460a) and 9 (flow commit eab79ac)
   :header-rows: 1

   * - database
     - parasitics
     - insertion delay
     - skew
     - shared part
   * - ``cts.odb``
     - placement estimate, clock wires as Metal4
     - 2.439 ns
     - 0.482 ns
     - 0.110 ns
   * - ``final.odb``
     - extracted, slow corner
     - 2.249 ns
     - 0.488 ns
     - 0.096 ns
   * - ``routed.odb`` and ``final.odb``, run 9
     - extracted, slow corner
     - 2.240 ns
     - 0.485 ns
     - 0.096 ns

Floorplan
---------

The floorplan follows the data flow. The eight macros form two rows along the north and south core edges, pins facing the logic band between them. Their short edges carry no pins, so neighbours in a row stand only as far apart as DRC and the grid need (3.36 um, with cell rows kept 2.4 um from a short edge for the well rule NW.b1), and the spare width of each row goes into one channel.

.. code-block:: text

   north edge:  [SB3][SB4]  AHB channel (ahb_*, irq)  [CODE][BANK1]   (R0, pins face south)
   west edge:   (rf_*)                logic band                 (res_*) east edge
                (clk_core, scan)
   south edge:  [SB0][SB1][SB2]  channel                 [BANK0]         (MX, pins face north)

The outline, the macros and the pins are fixed, the outline and the pins as released in 1.1 and 1.2 (``flow/footprint_release_1_2.tsv``). The cells are placed by timing-driven global placement without regions, so each unit settles where its connections pull it. The picture shows the units in the final database of run 15 (flow commit 8e012e5), where the grey squares on a grid are the spare cells. It was generated by ``flow/unit_map.py`` (``make unit-map``) from ``build/flow/final.odb``.

.. figure:: floorplan_units.png
   :width: 100%

   Units of acq_engine as placed on run 15. Each cell has the colour of the RTL instance it comes from. Synthesis flattens the design and leaves most gates unnamed, so a gate takes the unit of the registers it feeds.

Samples enter at the RF pins on the west edge, above the middle of the band. The front end does not sit beside them but at the top of the band under the east end of SB4. It writes all five sample buffers over 42 shared address and data nets, SB0 to SB2 in the south row and SB3 and SB4 in the north, and takes 40 bits of capture settings from the register file, so the placer pulls it toward the middle of the rows and the registers. The five RF inputs pay for that with about 1.2 mm of wire, which clk_sample's 61.09 ns period allows.

The bin reader keeps one register at the output pins of each sample buffer macro (see Timing budgets), so its cells line the pin edges of both rows. Its read address and byte-lane select sit beside the front end under SB4, and the selected bin is broadcast from there to all 61 lanes.

The lanes fill the middle of the band as a loop. Lane 0 lies a little east of the middle, about 0.5 mm from the replica generator at CODE's pins. Lanes 1 to 20 run west along the upper side of the array and lanes 21 to 60 return east along its lower side, so the end of the unload chain, lane 60, lies between the two combiners. Apart from the broadcast bin, a lane connects only to its two neighbours through the replica and hold chains, so the fold costs little wire.

Each combiner sits between lane 60 and the pins of its bank, combiner 0 toward BANK0 in the south row and combiner 1 toward BANK1 in the north, because its read-modify-write loop passes through the bank every cycle. The detector takes the final cells of both combiners and lies in the north-east of the band, under CODE and the west half of BANK1. Only its first squaring stage for unit 0 sits apart, beside combiner 0 above BANK0, about 1,900 cells with the 45 ``partial0_1`` flops. It squares combiner 0's write register, which also drives BANK0's data pins, so 68 of its nets go to combiner 0 and 23 to the rest of the detector. Unit 1's squares sit under BANK1 in the same way, which happens to be beside the detector. In release 1.1's placement the group's nets to combiner 0 took 11.8 mm of wire where they are and would take about 77 mm in the detector's main area, and the long way back to the detector falls on the next stage (``partial0_1`` to ``magnitude0_2``), which had 2.19 ns of setup slack in release 1.1. A placement region that held the group inside the detector's area was tried at placement and made it worse: setup slack fell from +0.989 to +0.828 ns, wire length rose by 2%, and the ``scan_en`` tree gained six slew misses. The floorplan therefore leaves the group where the placer puts it. The result port loads 192 bits of result words from the register file and serves the 50 res_* pins, so it sits between the register file and those pins, under the west end of BANK1 on run 12 and south of the detector on run 15, about 1 mm from the pins. Its outputs meet their 4.5 ns output delay with 3.6 ns to spare on run 8.

The AHB slave sits in the AHB channel between SB4 and CODE, right under its pins, with the bridge south of it under CODE. The register file lies beside the bridge, between the code memory, the search sequencer and the detector, which all read or write it.

.. list-table:: Floorplan sizes
   :header-rows: 1

   * - figure
     - value
     - source
   * - 2P 1024x32 macro
     - 685.49 x 385.37 um
     - kit LEF
   * - 1P 512x32 macro
     - 416.64 x 191.34 um
     - kit LEF
   * - macro area
     - 7 x 0.2642 + 0.0797 = 1.929 mm2
     -
   * - south row width
     - 4 x 685.49 = 2,742 um
     - DR-7: the floorplan script checks it against the core width first
   * - north row width
     - 3 x 685.49 + 416.64 = 2,473 um
     -
   * - outline
     - 1.6:1 east-west, 52% starting utilization
     - from the first synthesis, see the runs record

clk_core enters at the west edge just above SB0. One unbranched trunk runs east along the band to the middle of the core, about 1.4 mm, and the tree branches from there (DR-8). The shared path keeps the on-chip variation between far sinks near 0.2 ns. Trunk nets, any clock net that drives a clock buffer, inverter or clock gate input, run on Metal4 and Metal5 only at double width and spacing (DR-9). Where a trunk crosses a macro only Metal5 between the grid straps is free.

The power grid has Metal1 followpins, horizontal Metal5 straps that cross the SRAMs' vertical Metal4 supply pins in a macro grid, and vertical TopMetal1 straps that carry the block's supply pins. TopMetal2 is left to the chip. Static IR drop is at most 3% per rail, measured with sources at the assumed TopMetal2 crossings (see :doc:`integration`, DR-10).

Cells and area
--------------

Synthesis maps for delay with ABC's classic mapper and no buffer pass. The netlist of release 2.2 has 37,050 logic cells, 6,247 flops and 26 clock gates in 588,113 um2, and ten buffers that join output ports to the constant that drives them (``reports/synth_cells.txt`` and ``synth_stat.txt``). Up to release 1.2 the ABC script also ran its buffer pass, which added 8,993 buffers sized for a load model without placement. The floorplan stage has removed every one of them again since the flow's first version, so none reached a placed database. Only release 1.2's ECO, which copied its cones straight from the synthesized netlist, carried 121 of them into the layout. The pass is now left out, and ``repair_design`` buffers the nets that need it once the cells are placed. Leaving it out did not change the logic of release 2.0, which had the same 37,163 cells either way.

The area that the old buffer count suggested was therefore never in the layout. What was there instead were tie cells. The floorplan stage gives every constant input a tie cell of its own, and 5,247 of the 7,170 in release 1.2's final database held the RESET_B pin of a flop without reset high. They took 52,037 um2, 6% of the standard-cell area. Release 2.0's netlist has 7,180 at the floorplan. After global placement, ``flow/share_ties.tcl`` walks the loads of each constant along 40 um strips and lets up to eight neighbours within 40 um share one tie cell at their centre, since 8 is the kit's fanout limit. On run 15 1,167 tie cells remained in the final database (8,470 um2, against 52,037 um2 in release 1.2's). A tie cell that drives an output port keeps its own net until the scan stage replaces it (the ten ``scan_out`` ties), and the core's reset synchroniser keeps its own tie, which the clock tree stage moves to the tap together with it. From commit 5eb2247 every SRAM pin keeps a tie of its own as well, because run 15's record read two strict antenna failures as shared ties of eight SRAM pins (:doc:`../runs/15_respin`). On run 15's global placement that leaves 2,785 tie cells instead of 1,167, about 11,700 um2 more. That reading was wrong. Traced through the layout, the two failing nets are functional SRAM address nets that pass the SRAM pins next to those ties, and own ties did not clear them on run 16. Each own tie now serves as its SRAM input's antenna diode where it lies within 35 um of the pin (``flow/README.rst``, Antenna diodes at SRAM edges). The own ties stay in release 2.0, since run 16 and later runs were built and signed off with them, and sharing them again has not been through a run.

The outline is that of releases 1.1 and 1.2 (die 2,888.64 x 1,806.84 um), which the chip's floorplan keeps, so it no longer follows the netlist. With every flop at its scan size and every constant input on a tie cell of its own, the netlist of release 2.0 fills 51.98% of the core, against 51.96% in release 1.2. With the tie cells shared eight to a cell it would fill 51.09%. Sharing left 1,167 tie cells besides the ten on output ports, which give 51.12%, and the spare cells add 0.32% of the core, so placement starts from 51.44%.

Spare cells
-----------

Release 2.0 carries spare cells so that a later logic fix can be made in the metal layers alone. They stand in 76 clusters, one at the centre of each tile of a regular grid over the standard-cell area. Every register of the block (every flop and clock gate) has a cluster within 150 um, measured as the straight-line (Euclidean) distance from the centre of the register's cell to the centre of the cluster, which is the mean of its cells' centres. Macros, their halos and the hard blockage of the south channel get no clusters.

``flow/spares.tcl`` adds the clusters to the globally placed database once the tie cells are shared, and the place stage's ``repair_design`` and ``detailed_placement`` then legalise them with the rest. The cells are created at their grid points with status PLACED, so the legaliser may move them a little. Every spare instance, tie cell and tie net is named with the prefix ``spare_`` and the cluster number, for example ``spare_c012_nand2_0``, ``spare_c012_tielo_0`` and ``spare_c012_lo_0``. The script stops with an error when a cluster cannot be laid out on rows under its grid point.

Cluster contents
~~~~~~~~~~~~~~~~

Each cluster holds 12 spare cells and 4 tie cells on three rows, about 20 um wide and 11.3 um tall before legalisation.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - area per cluster (um2)
     - inputs tied high
     - inputs tied low
   * - sg13g2_sdfrbp_1
     - 1
     - 68.95
     -
     - D, SCD, SCE, CLK, RESET_B
   * - sg13g2_buf_8
     - 1
     - 23.59
     -
     - A
   * - sg13g2_mux2_1
     - 1
     - 18.14
     -
     - A0, A1, S
   * - sg13g2_xor2_1
     - 1
     - 14.52
     -
     - A, B
   * - sg13g2_a21oi_1
     - 1
     - 9.07
     - A1
     - A2, B1
   * - sg13g2_o21ai_1
     - 1
     - 9.07
     - A2, B1
     - A1
   * - sg13g2_inv_1
     - 2
     - 10.89
     -
     - A
   * - sg13g2_nand2_1
     - 2
     - 14.52
     - A, B
     -
   * - sg13g2_nor2_1
     - 2
     - 14.52
     -
     - A, B
   * - sg13g2_tiehi
     - 1
     - 7.26
     - drives 7 inputs
     -
   * - sg13g2_tielo
     - 3
     - 21.77
     -
     - drive 7, 7 and 6 inputs
   * - cluster
     - 16
     - 212.30
     -
     -

The 76 clusters hold 1,216 cells and 16,134 um2. That is 1.91% of the 845,000 um2 of standard cells in release 1.2's final database, and 0.32% of the core. Release 2.0 shares its tie cells, which removes about 6,000 of them (43,600 um2), so the spares come to about 2.0% of its standard cells.

Basis of the mix
~~~~~~~~~~~~~~~~

The mix follows what the block's logic is made of and what release 1.2's ECO needed. We counted release 1.2's synthesized netlist (30,890 gates besides 8,993 ABC buffers, 6,245 flops, 26 clock gates and 2 tie cells) and compared release 1.2's final database with release 1.1's to find the cells that the ECO added.

.. list-table::
   :header-rows: 1

   * - cell type
     - release 1.2 netlist
     - share of the gates
     - added by the ECO of release 1.2
   * - nor2
     - 7,591
     - 24.6%
     - 35
   * - nand2
     - 4,050
     - 13.1%
     - 22
   * - a21oi
     - 3,529
     - 11.4%
     - 3
   * - inv
     - 3,528
     - 11.4%
     - 29
   * - xnor2 and xor2
     - 3,252 and 1,677
     - 16.0%
     - 0
   * - o21ai
     - 1,840
     - 6.0%
     - 1
   * - a22oi
     - 1,152
     - 3.7%
     - 14
   * - nor3, nand3, nand4
     - 515, 580, 208
     - 4.2%
     - 7, 6, 4
   * - mux2
     - 288
     - 0.9%
     - 0
   * - flops
     - 6,245
     -
     - 2
   * - buf_1
     - 8,993 (ABC)
     -
     - 121

The ECO added 247 cells. Apart from the 121 buffers that were copied with the synthesized cones and a delay cell of the hold ECO, its 125 logic cells were mostly NOR2, inverters and NAND2 (86 of them), so a cluster has two of each. The AOI and OAI cells are the block's next most common gates. An a22oi, nor3 or nand3 of a fix is built inside one cluster from an a21oi or two 2-input gates and an inverter. The XOR2 serves the arithmetic of the lanes and the combiners (an XNOR2 is an XOR2 and an inverter). The MUX2 is rare in the netlist, but a fix that makes a register hold or load a new value needs one, and it would otherwise take three gates. The buf_8 drives a long wire or a net that a fix gives more loads. The ECO needed two flops for 125 gates, so one flop per cluster is enough. It is the scan flop with reset and both outputs (sdfrbp_1), so a fix gets Q and its inverse.

Grid and reach
~~~~~~~~~~~~~~

The script takes the core area and removes each macro with its halo and each hard placement blockage. The free area left is cut into rectangles, and each rectangle is divided into equal tiles no larger than 205.06 um a side. A cluster sits at the centre of every tile. Any point of a tile lies within half the tile's diagonal of its centre, which is 145 um for a 205.06 um square. At least 5 um of the 150 um reach are thus left for the cluster's own offset from the tile centre, which comes from snapping its cells to rows and from legalisation. In release 1.2's floorplan this gives:

.. list-table::
   :header-rows: 1

   * - free area
     - size (um)
     - tiles
     - tile (um)
     - half diagonal (um)
   * - logic band
     - 2,868.48 x 993.26
     - 14 x 5
     - 204.9 x 198.7
     - 142.7
   * - AHB channel and the area under CODE
     - 803.47 x 194.03
     - 4 x 1
     - 200.9 x 194.0
     - 139.6
   * - AHB channel above CODE's halo
     - 383.47 x 201.42
     - 2 x 1
     - 191.7 x 201.4
     - 139.0

The 0.10 um strip between SB2's halo and the south channel's blockage gets no cluster. The grid pitch in the band is thus 204.9 um east-west and 198.7 um north-south, and the band's tiles leave 7.3 um for the cluster's offset. Legalisation left the cluster centres at most 5.4 um from their tile centres on run 15 (:doc:`../runs/15_respin`).

We chose the straight-line distance because it gives a regular grid within 1 to 2% of the standard-cell area. The same 150 um taken as the Manhattan distance would need tiles of 150 um, about twice as many clusters and about 4% of the area. A fix still routes in Manhattan fashion, so ``check_spares.py`` also reports the worst Manhattan distance (200.0 um in the place stage below), which is the figure to use for wire estimates.

Ties
~~~~

Every input of a spare cell is driven by a tie cell of its own cluster, and outputs are left open. The kit's Liberty limits fanout to 8, so a cluster has one tiehi for its 7 high inputs and three tielo cells for its 20 low inputs, with the loads spread evenly. Each input sits at the level a fix most likely wants on a pin it leaves unused. A NAND2 whose A pin is taken is an inverter on A, because B stays high. A NOR2 likewise keeps its other input low. An a21oi with A1 high and A2 and B1 low is an inverter on A2 or on B1, a NOR2 on A2 and B1 and a NAND2 on A1 and A2, and the o21ai is tied the other way round. Both levels are in every cluster, and the tiehi has one load to spare, so a fix can move an unused pin to the other level in metal.

Spare gates and tie cells are marked dont_touch, so that repair and the later stages leave them alone. ``global_connect`` skips dont_touch cells (ODB-0383), so the script joins the supply pins first and marks the cells afterwards.

Spare flops
~~~~~~~~~~~

The spare flops are held by their ties, not by dont_touch, because the clock tree builder stops (ODB-0370) when it reconnects a dont_touch flop. CLK is tied low through a tielo of the cluster, so the flop is on no clock net and the tree builder never sees it. RESET_B is tied low, so the flop is held in reset and Q is 0 (Q_N is 1) from power-up. D, SCD and SCE are tied low. No clock reaches the flop, so it starts and ends no timed path and no setup or hold check applies to it. ``check_setup`` lists the 76 clock pins as unclocked register pins, and the flow's constraint check accepts that warning when every pin it names is the CLK pin of a spare flop.

The spare flops stay out of the scan chains. ``flow/scan_stitch.py`` skips every instance whose name starts with ``spare_``. Scan therefore does not test the spare flops, which take no part in the logic in use.

Using a spare in a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix may use any spare cell of any cluster and the tie nets of its cluster. No cell is added, moved or resized. To use a gate, the fix lifts its dont_touch, moves the inputs it needs from their tie nets to the design's nets and connects the output. Inputs it does not use stay tied, or move to the other tie net of the same cluster, as long as no tie cell drives more than 8 inputs. For example, a missing inversion on one bit is fixed by taking a NAND2's A pin and output, and a register that must hold its value gets a MUX2 in front of its D pin with S on the enable.

To use a flop, the fix connects CLK to the leaf net of the registers it works with, RESET_B to their reset, D to its logic and SCE to the scan enable with SCD on its own Q, as the scan stage leaves every unstitched flop. The kit's fanout limit of 8 holds on clock nets, so the tree builder puts at most 7 sinks on a leaf, the clock tree stage splits any leaf that still has 8, and ``check_spares.py --tree`` fails on a register's leaf net with 8 loads. Every register's leaf therefore has a load free, and the leaf of any register lies within the 150 um of reach plus the 60 um of a leaf cluster from its nearest cluster. Reset nets get no such slack from repair, and about half of them carry 8 loads. A flop without reset takes RESET_B from its cluster's tiehi, which has a load to spare. A flop with reset needs a reset net with a free load, or the cluster's buf_8 inserted into a full one. The new sink changes its leaf net, so the fix must time the clock skew and hold again. The flop stays out of the chains unless the fix also relinks one.

A fix lists the spares it uses in a tab-separated table (``eco/spares_2_1.tsv`` for release 2.1) with one row a spare and the columns ``function``, ``instance``, ``cell``, ``cluster`` and ``pins``. Lines that start with ``#`` are comments, and the first other line is the header. The ``pins`` column gives, as ``PIN=NET`` separated by spaces, every pin that the fix moves off its tie net or connects, outputs included. ``NET`` is a net of the release's final database or a new net whose name starts with ``eco_``, and pins that are not listed stay on their ties.

``eco/check_spare_table.py`` tests the table against the placed database of the release that carries the spares (``make check-spare-table``, with the table in ``SPARE_TABLE``, from ``eco/eco.mk``, which the Makefile of release 2.1 includes). It fails on:

- an instance that does not exist or is named twice, or whose cell or cluster differs from the table
- a spare that is already in use, with an input off the tie nets of its own cluster or a connected output
- a pin that the cell does not have, a pin that the table leaves on the net it is on, and a row that connects no output
- a pin moved to a tie net of another cluster, a tie cell that would drive more than 8 inputs after the fix, and a net that two rows drive
- a table or database that cannot be read, a line that cannot be parsed and a missing column

Nets that the placed database does not hold, such as the leaf nets of the clock tree, are listed in the report but not checked. ``check-spare-table-case`` runs the test on the planted tables ``tests/cases/spares/table_*.tsv``, each of which names its own fault in a ``# fault:`` line, and on a copy of the placed database in which a spare of the example table is already at work.

A layout after the fix is checked by ``check_spares.py --used TABLE``. The spares of the table are listed with their connections and are not held to the rules for unused spares, and a clock leaf that a used spare flop has filled to 8 loads is reported, not failed. A table instance that does not exist or is not a spare fails, and every other rule holds as before. The report and the summary line add the spares used by cell and the spares left in each cluster that gave cells. ``check-spares-final-used`` runs it with ``--tree`` on ``final.odb``. ``check-spares-final-used-case`` wires the example table into a copy of ``final.odb`` and cuts an input of an unused spare in the same cluster, and it passes only if the check fails for that input alone.

Checks
~~~~~~

``flow/check_spares.py`` lists every spare with its cluster, cell, location and the tie cell on each input (``reports/spares_place.txt`` and ``spares_final.txt``), and measures each register's distance to its nearest cluster. It fails on a spare input that is not driven by a tie cell of its own cluster, a tie cell over 8 loads, a spare with a connected output, a spare in a scan chain or on a clock net, a spare gate or tie cell without dont_touch, a spare flop with dont_touch, a supply pin off its net, a cluster whose contents or tie levels differ from the table above, and a register farther than 150 um from every cluster. It ends with one line, ``check_spares: PASS`` or ``check_spares: FAIL`` with the count of each fault.

``make -f flow/flow.mk check-spares`` runs it on ``place.odb`` and ``check-spares-final`` on ``final.odb``. ``check-spares-case`` plants two faults in copies of ``place.odb`` and passes only if the check fails on each for its own fault alone. ``tests/cases/spares/floating_input.py`` cuts the B input of a spare NAND2 from its tie net, and ``cluster_gap.py`` removes the whole cluster whose loss leaves the most registers out of reach. ``spares-image`` draws the spares in red over the placed cells, with the registers in blue and a 150 um circle around each cluster.

Timing budgets
--------------

The SRAMs' read time shapes the core pipeline. Clock to output is 7.4 to 7.6 ns for the 2P macros and 6.4 ns for CODE at the slow corner, before the 11% late derate, so about 8.4 ns of the 10 ns cycle. Every SRAM output therefore goes straight into a register placed at its pins, with no logic between. The bank's read-modify-write loop is at least four stages deep (address, read register, rotate, accumulate and write). That leaves about 0.85 ns of slack with a scan flop at the pin and no clock lead, so an SRAM clock pin gets at most 0.1 ns of lead, and only where a run shows the need.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget
   * - rf_i, rf_q, rf_mark
     - west
     - clk_sample
     - input delay 28 ns
   * - ahb_* inputs
     - north
     - clk_ahb
     - input delay 9 ns
   * - ahb_hrdata, ahb_hreadyout, ahb_hresp, irq
     - north
     - clk_ahb
     - output delay 8 ns
   * - res_valid, res_data
     - east
     - clk_core
     - output delay 4.5 ns
   * - res_ready
     - east
     - clk_core
     - input delay 4.0 ns
   * - every other port, and every port in shift
     -
     - its clock
     - 40% of the period

Every input is driven by sg13g2_buf_4 and every output loaded with 20 fF. Port budgets count from the mean clock arrival at the registers.

Grade
-----

The AEC-Q100 Grade 1 rules are one script, ``constraints/grade.tcl``, over the installed corners. At the slow corner (1.08 V, 125 C) it adds a late derate of 1.05 x 1.06 on every cell delay, SRAMs included, and 5% early and late on cells and nets elsewhere. At the fast corner it adds 8% early and late on clock-network cells. It sets a maximum transition of 1.0 ns on data nets and 0.5 ns on clock nets, and the trunk routing rule. The core's insertion delay must be at most 2.7 ns and its skew at most 0.6 ns, from clk_core to every core register and SRAM clock pin at the slow corner with derates.

Verification
------------

The reference model (``model/``) computes every step above from the samples and the code, and writes the expected registers and result words for the testbench's cases. The self-checking testbench (``tb/``) drives the ports only, compares against those files, and covers the reset and ordering cases of :doc:`interface` and each serious row of :doc:`design_review`. One of its runs is a sustained workload that measures BLOCK_CYCLES and gives the activity for power.

The layout is checked by the sign-off command and by the project's own scripts (:doc:`verification` lists them with their figures). Among the own scripts, the trunk report (``flow/trunk_report.py``) walks every clock from its port through the cells that pass it on and lists each trunk net segment by segment. Every segment must lie on Metal4 or Metal5 at 0.40 um or more. Only the via stacks down to the net's own cell pins, and the pads that land them within 0.3 um of the pin, may sit below Metal4. The report does not measure spacing between shapes. Instead it prints each trunk net's non-default rule and fails on a trunk net that lacks the trunk rule (``constraints/grade.tcl``, 0.40 um wide and 0.42 um apart on Metal4 and Metal5), since the router keeps that spacing only for nets that carry the rule. Each segment off the rule is listed with a class (a jog near a pin of the net, a wire on a net that antenna repair rerouted, or other) and its distance to the nearest pin of the net. The classes only sort the listing, and every such segment counts.

ECO of release 1.2
------------------

Release 1.2 added the capture-complete interrupt (STATUS.CAPTURED and IRQ_ENABLE[2], see :doc:`interface`) to the released layout of 1.1 as an ECO. The RTL, the testbench and the flow of release 1.1 stayed as they were, so that ``make`` still rebuilt release 1.1's database. The change was a pair of patches, which make applied to a copy of ``rtl/``, ``tb/`` and ``design.json``, and ``eco/eco_apply.py`` changed release 1.1's final database. The ECO had a sign-off configuration of its own with the same limits. Release 2.0 takes both patches into ``rtl/`` and ``tb/`` and builds the whole layout again, so the patches and the ECO configuration are gone from the main tree, and release 1.2 is rebuilt from its release commit (5df64b1). The database scripts stay in ``eco/`` for a later ECO of the same kind.

The patched copy was synthesised by release 1.1's own script, and the method below is written as it was used. In that netlist we look for the registers that are new (the two flops behind CAPTURED and IRQ_ENABLE[2]) and for the registers whose input cone reads a new one. These are ``irq_level`` and bits 2 and 7 of the AHB read data register, and ``eco/registers.tsv`` lists them, so that the script stops if the synthesis finds any other. Their D cones, from the outputs of registers, macros and ports, are copied into the database as new cells, and every register keeps its name. The old cones lose their loads and are removed cell by cell as far as nothing else reads them, with their antenna diodes.

The new flops are the scan twins of what synthesis chose. They take their clock, reset and scan enable from the nearest flop of the same clock and reset on a leaf clock net, so they become new sinks of existing leaf nets and no trunk gains a pin. Each is stitched into the link of a clk_core chain that passes nearest to it, which leaves every chain's first and last flop as they were. Every cell of release 1.1 is locked, the fill is taken out, and detailed placement puts the new cells on free sites near the registers unit. A new cell may not lie under a clock wire or via below Metal4, since the router must leave those in place, so each such crossing becomes a placement blockage until none is left. Slew and capacitance are repaired with every other cell and net marked as not to be touched. Only the new nets, the nets that gained or lost a pin and the nets whose lower wires cross a new cell are routed again, with every other wire held as in the hold ECO of release 1.1, the clock trunks included. The flow's own hold ECO, fill, GDS and views then run on the result.

ECO of release 2.1
------------------

Release 2.1 added the interrupt path test (CTRL.IRQ_TEST, STATUS.IRQ_TEST and IRQ_ENABLE[3], see :doc:`interface`) to release 2.0's layout in the metal layers alone, on release 2.0's spare cells. Its ``rtl/`` held release 2.1, and ``eco/base_sources.py`` gave back release 2.0's RTL in ``build/base/`` by ``eco/rtl_2_0.patch``, checking every file against ``eco/rtl_2_0.sha256``. The flow built release 2.0's layout from it in ``build/flow/``, and ``make check-base`` held that layout's final DEF to the digest of run 18's (``eco/release_2_0_final_def.sha256``). ``eco/spare_eco.py`` then made the change on a copy of that database in ``build/eco/flow/``, where the flow's own rules wrote the timing reports, the GDS and the hand-off views.

Release 2.2 moves the block index of ``acq_search`` to the free-running clock, which spares cannot carry in metal, so it builds the whole layout again from ``rtl/``. The scripts, patches and tables of release 2.1 stay in ``eco/``, with their make rules in ``eco/eco.mk``, which the Makefile no longer includes, and release 2.1 is rebuilt from its release commit (bce835e). The method below is written as it was used.

The logic is mapped by hand. In release 2.0's netlist we found the nets that the new logic needs, each by tracing its cone to the registers, and the table below uses them. The write strobes and read selects already exist as single nets, so the two new registers need five gates, and the two read bits and the interrupt six more.

.. list-table:: Nets of release 2.0 that the ECO reads
   :header-rows: 1

   * - net
     - function
   * - ``net14451``
     - not (register write to CTRL)
   * - ``_30434_``
     - not (register write to STATUS)
   * - ``net14407``
     - register write to IRQ_ENABLE
   * - ``access_wdata[3]``, ``_19730_``
     - write data bit 3, write data bit 11 inverted
   * - ``_19611_``, ``net14333``
     - read address IRQ_ENABLE, read address STATUS, both outside the code window
   * - ``_30437_``
     - not (CAPTURED and IRQ_ENABLE[2]), the B input of the NAND3 whose output is ``irq_level``'s D
   * - ``access_rdata[3]``, ``access_rdata[11]``
     - read data bits 3 and 11 ahead of the response register's input buffers ``place14097`` and ``place14128``

With ``q`` and ``q_n`` the outputs of the IRQ_TEST flop and ``e`` and ``e_n`` those of the IRQ_ENABLE[3] flop, the spares compute:

- IRQ_TEST: ``D = o21ai(q_n, clear, set_n)``, which is ``set or (q and not clear)``, with ``clear = nor2(_30434_, _19730_)`` and ``set_n = nand2(inv(net14451), access_wdata[3])``. A set and a clear can never come in one write, since they need different addresses.
- IRQ_ENABLE[3]: ``D = mux2(S = net14407, A0 = e, A1 = access_wdata[3])``.
- The interrupt: the NAND3 before ``irq_level`` takes ``inv(o21ai(q_n, e_n, _30437_))`` in place of ``_30437_``, which adds the term ``IRQ_TEST and IRQ_ENABLE[3]`` to the OR of the flags.
- Read bit 3: ``inv(a21oi(buf_8(_19611_), e, access_rdata[3]))``. The buffer drives the 200 um to cluster c072, which left ``_19611_``'s weak driver at a slew of 1.14 ns against the limit of 1.0 ns without it. Read bit 11: ``mux2(S = net14333, A0 = access_rdata[11], A1 = q)``. Both bits read 0 at their addresses in release 2.0, so the new value can be ORed in or selected.

``eco/spares_2_1.tsv`` lists the thirteen spares with their pins, and ``eco/rewires_2_1.tsv`` the three pins of release 2.0's cells that move to the new outputs. Spare inputs that the logic does not use stay on their ties. We took the spares from the four clusters nearest the register file (c064, c065, c071 and c072) and left out every cell whose moved pins hang on a tie net that reaches Metal4 (``spare_c064_lo_0`` and ``spare_c071_lo_2``), because that net would be routed again. Each spare flop joins the clock leaf and the reset net of register-file flops that have a load free: the IRQ_TEST flop those of ``irq_level`` (``clknet_4_7__leaf_clk_core_free_1_output``, ``net16874``), which it feeds through two gates, and the IRQ_ENABLE[3] flop those of four THRESHOLD bits (``clknet_4_15__leaf_clk_core_free_1_output``, ``net16885``). Both leaves are branches of the free-running core clock, and both reset nets come from the core's synchronised reset.

The two flops stay out of the scan chains, and their SCE and SCD stay tied low. This differs from Using a spare in a metal-only fix above, which puts SCE on the scan enable with SCD on the flop's own Q. The scan enable nets near the register file carry their 8 loads, and a flop outside the chains gains nothing from holding in shift, since scan keeps no state across it. In shift the two flops load their functional D, which no chain observes. Scan therefore tests neither flop nor the five gates in front of their D pins, and only the gates behind them are reached from the chains, through ``irq_level`` and the response register. Counted by pins, those seven cells carry 26 pins and 52 stuck-at faults that no scan pattern can reach, in a block of about 48,000 cells. No ATPG has been run on the block, so no coverage figure is given for it.

The router can only route a net whole, so a net that gains a pin is routed again from scratch. Every form of write data bit 3 (``access_wdata[3]``, its inverter's and its buffer's output) runs partly on Metal4 in release 2.0. The ECO therefore gives up ``access_wdata[3]``'s Metal4 jog and routes the net again on Metal2 and Metal3. This is the one change above Metal3, and it removes signal shapes on Metal4 and Via3 only. The clock trunks and the power grid's straps keep every shape. We first tried to leave that net's wire in place and reach it through one of its load pins with a separate tap net, joined to the net after routing, and the router left shorts at that pin against the net's own held via.

Every other net stays as routed. ``eco/spare_eco.py`` connects the tables' pins and routes again, on Metal2 and Metal3 with Metal1 for pin access, the new nets, the nets that gain or lose a pin (the tie nets of the used spares among them) and the nets of release 2.0 whose Metal1 or Metal2 shapes cross a used spare, since a spare's pins were free to be crossed while it was unused. A crossing net that reaches above Metal3 or is a clock net stays as routed. The router holds every other net as an obstruction, as in the hold ECO. The script stops on a router violation, on an unrouted net and on any wire of a rerouted net above Metal3. No cell is added, moved or resized, and fill and filler stay.
