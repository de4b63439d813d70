Interface
=========

This page specifies what is seen at the ports and in the registers of ``acq_engine``, fully enough to verify the block from its ports. The arithmetic behind the results is in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - clk_core
     - in
     - 1
     -
     - core clock, 100 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low, synchronised inside
   * - clk_sample
     - in
     - 1
     -
     - sample clock from the RF front end, 16.368 MHz
   * - rst_sample_n
     - in
     - 1
     - async
     - sample domain reset, active low, synchronised inside
   * - rf_i, rf_q
     - in
     - 2 each
     - clk_sample
     - sign/magnitude samples, bit 1 sign, bit 0 magnitude
   * - rf_mark
     - in
     - 1
     - clk_sample
     - time mark, high for one sample
   * - clk_ahb
     - in
     - 1
     -
     - AHB fabric clock, 50 MHz
   * - rst_ahb_n
     - in
     - 1
     - clk_ahb
     - AHB reset, active low, asserted asynchronously and released on clk_ahb by the fabric
   * - ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hmastlock, ahb_hready, ahb_hwdata[31:0]
     - in
     -
     - clk_ahb
     - AHB-Lite slave inputs; hburst, hprot and hmastlock are not used
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - out
     -
     - clk_ahb
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - clk_ahb
     - interrupt, active high level
   * - res_valid, res_data[47:0]
     - out
     -
     - clk_core
     - result word to the tracking-channel allocator
   * - res_ready
     - in
     - 1
     - clk_core
     - the allocator takes the word
   * - scan_en
     - in
     - 1
     -
     - scan shift enable; also opens every clock gate
   * - test_mode
     - in
     - 1
     -
     - scan test mode; bypasses the reset synchronisers and opens the scan_out gates
   * - scan_in[9:0], scan_out[9:0]
     - in, out
     - 10 each
     -
     - scan chains: 0 to 7 on clk_core, 8 on clk_sample, 9 on clk_ahb

In functional use ``scan_en`` and ``test_mode`` are held low, and every ``scan_out`` is then low, from reset on. In the layout each chain's last flop reaches its ``scan_out`` pin through an AND gate with ``test_mode``, so the pin follows the chain only while ``test_mode`` is high. In the RTL, before the chains are stitched, ``scan_out`` is tied low.

AHB-Lite slave
--------------

The slave decodes 12 address bits (4 KB). Only word transfers are served.

- A transfer is started by ``ahb_hsel``, ``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high. IDLE and BUSY transfers get a zero-wait OKAY response.
- A word transfer (``ahb_hsize`` = 2) is passed to the core domain over the request/acknowledge bridge. The data phase has wait states (``ahb_hreadyout`` low) until the core has carried it out, at most 8 ``clk_ahb`` cycles for a register and at most 11 for the code memory, not counting the first cycle of an ERROR response. Address bits 1 and 0 are ignored.
- A transfer of any other size gets an ERROR response and has no effect.
- A transfer gets an ERROR response and has no effect while the core domain is in reset, as seen through the core-in-reset level (see Resets).
- An ERROR response takes two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high.
- Reads of unmapped addresses return 0, and writes to them are ignored, both with OKAY.

Registers
---------

Reset values apply after ``rst_core_n``. All registers live in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C41_5131
   * - 0x004
     - LANES
     - RO
     - [7:0] number of lanes, ``LANES`` (61)
   * - 0x008
     - CTRL
     - WO
     - [0] START: capture, then search. [1] SEARCH: search the stored capture. [2] ABORT. [3] IRQ_TEST: sets STATUS.IRQ_TEST (release 2.1). Reads 0. Writing 1 to both START and SEARCH is a START.
   * - 0x00C
     - STATUS
     - RO, W1C
     - [0] BUSY (CAPTURING, SEARCHING or SENDING), [1] CAPTURING, [2] SEARCHING, [3] SENDING, [4] DONE (W1C), [5] ERROR (W1C), [6] CAPTURE_VALID, [7] CAPTURED (W1C), [10:8] ERROR_CAUSE, [11] IRQ_TEST (W1C, release 2.1), [24:16] BLOCK (index of the block being searched, free outside SEARCHING)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - [0] DONE, [1] ERROR, [2] CAPTURED, [3] IRQ_TEST (release 2.1). Reset 0.
   * - 0x014
     - NCO_WORD
     - RW
     - [31:0] carrier NCO increment per sample, two's complement. Reset 0.
   * - 0x018
     - CAPTURE
     - RW
     - [2:0] WINDOW_OFFSET (reset 0), [12:8] SEGMENTS, 1 to 20 (reset 20)
   * - 0x01C
     - SEARCH
     - RW
     - [14:0] FIRST_PHASE, 0 to 20,459 (reset 0), [24:16] BLOCKS, 1 to 511 (reset ``ceil(20460 / LANES)``, 336 at 61 lanes, one full period)
   * - 0x020
     - DETECT
     - RW
     - [11:0] THRESHOLD in sixteenths (reset 0x100, a ratio of 16), [23:16] EXCL_PHASE (reset 2), [27:24] EXCL_DOPPLER (reset 1)
   * - 0x024
     - TAG
     - RW
     - [5:0] search tag copied into every result word. Reset 0.
   * - 0x028
     - FLOOR
     - RO
     - [19:0] noise floor of the last completed search
   * - 0x02C
     - CELLS
     - RO
     - [18:0] number of valid cells of the last completed search
   * - 0x030
     - BLOCK_CYCLES
     - RO
     - [15:0] largest block length of the last completed search, in clk_core cycles
   * - 0x040 + 8r
     - PEAKr_LO (r = 0 to 3)
     - RO
     - [31:0] bits 31 to 0 of the result word of rank r
   * - 0x044 + 8r
     - PEAKr_HI
     - RO
     - [15:0] bits 47 to 32 of the result word of rank r, [16] VALID, [17] MARKED. A rank without a peak reads 0 in both registers.
   * - 0x800 to 0xFFC
     - CODE
     - RW
     - word (offset - 0x800) / 4 of the code memory; chip 32i + j is bit j of word i. No reset, and undefined after ``rst_core_n`` (see Resets).

Unused bits read 0 and must be written 0. RO registers ignore writes. A write to STATUS clears DONE, ERROR, CAPTURED and IRQ_TEST where its bits 4, 5, 7 and 11 are 1 and changes nothing else. DONE and ERROR stay set until such a write or ``rst_core_n``. START and SEARCH do not clear them, so software clears DONE before each command. The registers from FLOOR to PEAK3_HI are cleared by ``rst_core_n`` and rewritten when a search completes, before the first result word is offered. A block's length runs from its first preload cycle to the next block's first preload cycle; the last block ends when its last bin has left the buffer read register, SEGMENTS x 1023 + LANES cycles after its first preload cycle. STATUS.BLOCK steps to ``k`` four ``clk_core`` cycles before block ``k``'s first preload cycle, as the replica generator begins to load that block's first code words.

STATUS.ERROR_CAUSE holds the cause of the latest error:

.. list-table::
   :header-rows: 1

   * - value
     - cause
     - effect
   * - 1
     - START or SEARCH with a setting out of range (SEGMENTS 0 or over 20, BLOCKS 0, FIRST_PHASE 20,460 or more)
     - the pass does not start
   * - 2
     - START or SEARCH while BUSY
     - ignored; the running pass goes on
   * - 3
     - SEARCH without a valid capture of at least SEGMENTS segments
     - the pass does not start
   * - 4
     - the sample domain was reset during a capture
     - the pass ends, CAPTURE_VALID stays 0
   * - 5
     - ABORT during capture or search
     - the pass ends; no result word is sent, and a capture in progress leaves CAPTURE_VALID at 0

A command to which more than one cause applies gets the first of 2, 1 and 3.

ERROR sets with each of these, and DONE sets only when a pass completes, after its last marked word has been taken. A completed capture sets CAPTURE_VALID, which stays set until a START begins a pass, or until ``rst_core_n``. The number of captured segments is kept with it. SEARCH over a capture of more segments than SEGMENTS uses its first SEGMENTS segments.

A START arms the front end at the latest at the third ``clk_sample`` edge after the end of the START write's data phase, also when it follows an ABORT at once, and the capture starts at the first ``rf_mark`` that the front end samples high once armed. Whether a mark sampled at an earlier edge starts it is free. After a release of ``rst_sample_n``, the front end is armed at the latest at the ninth ``clk_sample`` edge after the release, if that comes later.

CAPTURED tells software that the samples are in the buffer, so that the RF front end can be switched off while the search runs. It sets in the ``clk_core`` cycle in which a capture completes, the same event that sets CAPTURE_VALID, at most 28 ``clk_core`` cycles after the ``clk_sample`` edge at which the front end takes the capture's last sample, and the pass goes on with its search. A START therefore sets it once, at the end of its capture. A capture that ends by ABORT, the completion cycle included, or by ``rst_sample_n`` does not set it, and SEARCH never does. Unlike CAPTURE_VALID, it is not cleared by START. It stays set until software writes 1 to STATUS bit 7 or ``rst_core_n`` is asserted, so software clears it before each START, because a CAPTURED left from an earlier pass would look like the end of the new capture. CAPTURED and IRQ_ENABLE[2] came with release 1.2. In release 1.1 both bits read 0 and ignore writes, so a driver written for 1.1 that writes ones to the unused bits of IRQ_ENABLE gets the new interrupt on 1.2.

IRQ_TEST lets software test the interrupt path end to end (the register file, the synchroniser into ``clk_ahb``, the output flop and the ``irq`` pin) at start-up and periodically, without starting a pass. A CTRL write with bit 3 set sets STATUS.IRQ_TEST in the ``clk_core`` cycle in which the core serves the write. The bit is independent of START, SEARCH and ABORT in the same write: it sets whether or not they are given, accepted or refused, it is accepted while BUSY, and it raises no error. It stays set until software writes 1 to STATUS bit 11 or ``rst_core_n`` is asserted. START, SEARCH and ABORT do not clear it. IRQ_TEST has no effect on a capture, a search, the result port or any other register: a pass run with it set gives the same result words and registers as without. A test of the path is: write IRQ_ENABLE with bit 3 set, write CTRL with bit 3 set, wait for ``irq`` to rise, write 1 to STATUS bit 11, wait for ``irq`` to fall, and restore IRQ_ENABLE.

IRQ_TEST and IRQ_ENABLE[3] came with release 2.1, whose ID register keeps the value of release 2.0. A driver tells the two apart by writing IRQ_ENABLE with bit 3 set and reading it back: release 2.1 returns bit 3 set, release 2.0 returns 0, since on 2.0 the bit ignores writes and reads 0. A driver written for 2.0 that writes ones to the unused bits sees this on 2.1: a 1 written to CTRL bit 3 sets IRQ_TEST; a 1 written to IRQ_ENABLE bit 3 then enables it, so ``irq`` rises and stays high until the driver clears STATUS bit 11 or IRQ_ENABLE bit 3; and a 1 written to STATUS bit 11 clears IRQ_TEST, which such a driver never sets knowingly. A 2.0 driver that writes 0 to the unused bits, as this page asks, sees no change.

Result words
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:42
     - TAG
   * - 41:40
     - rank, 0 is the strongest
   * - 39:25
     - code phase in half chips, 0 to 20,459
   * - 24:20
     - Doppler bin d, 0 to 19, for (d - 10) x 100 Hz
   * - 19:0
     - magnitude M

The result port sends one word for each marked peak, in rank order, with a valid/ready handshake on ``clk_core``. The first word is offered at most 10 x LANES + 60 ``clk_core`` cycles after the last block ends (670 at 61 lanes). A word is taken in a cycle in which both ``res_valid`` and ``res_ready`` are high. Once ``res_valid`` is high it stays high, with ``res_data`` unchanged, until the word is taken. ``res_ready`` may be high before ``res_valid``. While a word waits, STATUS.SENDING and BUSY stay set, so a stalled allocator holds the next pass off. ABORT has no effect once sending has begun.

Interrupt
---------

``irq`` is high while ``(DONE and IRQ_ENABLE[0]) or (ERROR and IRQ_ENABLE[1]) or (CAPTURED and IRQ_ENABLE[2]) or (IRQ_TEST and IRQ_ENABLE[3])``, seen through a synchroniser into ``clk_ahb``. It rises at most 4 ``clk_ahb`` cycles after the flag sets. After a write that sets the enable while the flag is set, or that clears the bit or the enable, it follows at most 1 ``clk_ahb`` cycle after the end of the write's data phase. It is low while ``rst_ahb_n`` is asserted, and falls at most 4 ``clk_ahb`` cycles after ``rst_core_n`` is asserted.

A flag that is cleared within a cycle or two of its set (a STATUS write of 1 that reaches the core just after the capture completes, for example) gives an ``irq`` pulse of one ``clk_ahb`` cycle or none, depending on the phase of the clocks. For CAPTURED, CAPTURE_VALID still shows that the capture completed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a register write during a pass
     - takes effect in the register at once and applies to the next pass; the running pass uses its shadow copies (DR-4)
   * - START or SEARCH while BUSY
     - ignored, ERROR with cause 2
   * - ABORT while idle
     - no effect
   * - a code memory access while BUSY
     - ERROR response, no effect; the replica generator owns the memory during a pass
   * - a code memory access while idle
     - OKAY; a write is stored, a read returns the word
   * - a STATUS write that clears DONE, ERROR or CAPTURED in the cycle in which the same bit is set
     - the bit stays set
   * - a read of FLOOR to PEAK3_HI while a search completes
     - returns the old or the new value, never a mix of the two within one register
   * - the result port stalled (``res_ready`` low)
     - BUSY and SENDING stay set, DONE waits, a new START or SEARCH is refused with cause 2
   * - ``rf_mark`` while the front end is not armed, or during a capture
     - ignored
   * - ABORT written together with START or SEARCH
     - while capturing or searching, the abort wins and no cause 2 is raised. While sending, ABORT has no effect and the command gets cause 2. While idle, the pass starts and ABORT is ignored.
   * - ABORT in the cycle in which the search completes
     - the pass completes and sends its words
   * - ABORT in the cycle in which the capture completes
     - the abort wins, cause 5, CAPTURE_VALID stays 0 and CAPTURED is not set (it keeps its value)
   * - ``rst_sample_n`` during a capture
     - cause 4, CAPTURE_VALID stays 0 and CAPTURED is not set
   * - ``rst_sample_n`` as the capture completes
     - either outcome: the capture completes (CAPTURE_VALID and CAPTURED set, the search runs), or the pass ends with cause 4 and sets neither
   * - START while CAPTURED is still set from an earlier pass
     - CAPTURED stays set through the new capture, so software clears it before START
   * - START while the sample domain is in reset
     - the pass waits in CAPTURING until the front end leaves reset and has seen start low, then captures normally

Resets
------

Each domain can be reset alone. ``rst_core_n`` and ``rst_sample_n`` are asserted asynchronously and released two edges of their own clock later. ``rst_ahb_n`` is taken as it comes.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - outcome
   * - rst_core_n
     - Ends the pass, clears every register to its reset value, CAPTURE_VALID and CAPTURED, drops ``res_valid`` at once (a word being offered is lost), and ignores ``res_ready``. The front end sees the start level fall and stops its capture. While the core domain is in reset, and after it until the core has seen the AHB request low, every AHB transfer gets an ERROR response. A transfer that the core served just before the reset began ends with OKAY if its acknowledge had already entered the AHB side's synchroniser, and with ERROR otherwise. Either way the reset then clears what it wrote, as it clears every other register, and an OKAY read returns the value that the core read. The code memory's contents are undefined afterwards, because the registers on its address and control pins clear asynchronously and can change inside the macro's setup or hold window. Software must load all 320 words again before the next pass.
   * - rst_sample_n
     - Ends a capture in progress. The core ends the pass with ERROR cause 4. Until the front end has seen the start level low after its reset, it ignores the start level, so a start raised before the reset never begins a capture late. A search that does not need the front end (SEARCH, or START after the capture is done) runs on.
   * - rst_ahb_n
     - Ends the transfer in progress without a response, and drives ``ahb_hreadyout`` high, ``ahb_hresp`` low and ``irq`` low. The core domain runs on. A write that was already on its way to the core may or may not take effect. After the reset, a transfer in the first cycle is accepted and served normally (DR-6); if the acknowledge of the interrupted transfer is still high, its data phase waits until it falls (DR-5).
