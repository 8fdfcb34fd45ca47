Design review
=============

The plan was reviewed twice against the requirements alone before the RTL was written, and again for each later change of the architecture, by working concrete cases through it. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The power grid joined two parallel layers. Metal1 and Metal5 are both horizontal in the kit, so a Metal5 stripe reaches only the rail under it and most rows get no supply.
     - high
     - Rails connect to vertical TopMetal1 stripes through via stacks at every crossing. Metal5 stripes are placed per SRAM across its Metal4 supply pins and joined to TopMetal1.
     - CI's unconnected-supply check on the placed trial, then sign-off grid and IR drop
   * - DR-2
     - Index FIFO margin was counted per FIFO, not per half. A half has 200 words in flight at 400 cycles and 56 spare, so a 16-beat index burst arrives after the half has run empty, on every line.
     - high
     - Credits per half, index bursts of at most 4 beats, base at most 16, staging and burst lengths set by the cycle model, workload from a frame start.
     - model's fetch cycle model, and ``FIGURE pixels_per_cycle`` of ``workload``
   * - DR-3
     - A register-clock reset during a waiting palette write let the next access complete on the old acknowledge, so a write was lost or a read returned the palette's data.
     - high
     - ``reg_file`` copies the access when it takes it and returns a synchronised busy level. After its reset ``reg_port`` forwards nothing until busy and acknowledge are low.
     - ``reset_reg``
   * - DR-4
     - A FIFO underflow shifted the lane's pixels for every later line, because late words were used as the next pixels.
     - high
     - The FIFO counts the words it replaced with transparent black, discards that many on arrival and returns their credits. A stall longer than a frame, or one that owes more words than the path can count, resynchronises the path at a frame start (added after a bench probe showed a path that stayed a frame behind).
     - ``axi`` (latency spikes on both ports with aligned lines afterwards, and stalls of more than two frames on each port with recovery from the second frame start after)
   * - DR-5
     - The read managers run up to 1,024 pixels ahead of the lanes, so a buffer flip in the pending set took effect partway into line 0, or a frame late on short frames.
     - high
     - Each read manager keeps its own settings, loaded when it issues a frame's first request. The lanes load theirs from their own read manager at their frame start.
     - ``flip``
   * - DR-6
     - A frame no longer than the trail made path B load the next frame's settings, and a trail decrease dropped path B's lines with data still in flight.
     - medium
     - The total line count must exceed ``TRAIL``, and an illegal setting is refused. ``TRAIL`` is taken when path B is enabled.
     - ``short``, ``trail``
   * - DR-7
     - A palette entry changed while in use changes in the two paths at different lines, which gives a mismatch with no faulty hardware.
     - medium
     - The interface specification gives the window in which both copies can change without a mismatch and the outcome outside it.
     - ``palette``
   * - DR-8
     - SRAM clock-to-output at the slow corner leaves about 0.6 ns of the period, and SRAM input hold of up to 1.03 ns would need many delay cells with a late SRAM clock.
     - medium
     - SRAM clocks from early taps, read data captured in the channel rows, channels of about 70 um. The first window of 0.3 to 0.4 ns was replaced by 0.5 to 1.2 ns, derived from the macros' Liberty figures and r07's routed paths (Plan, SRAM clock lead).
     - placed timing at the slow corner, the clock report's SRAM lead items, and sign-off hold at the SRAM inputs
   * - DR-9
     - Leaving scan shift with the resets high started functional mode from scan data.
     - medium
     - Both resets are asserted before ``test_mode`` falls and held for two cycles of each clock afterwards. The integration notes state it.
     - ``scan``
   * - DR-10
     - A mismatch found while the fault log was held, or in the cycle of a clear, was lost.
     - medium
     - A sticky overrun bit, and a new fault wins over a clear in the same cycle.
     - ``inject``
   * - DR-11
     - The cell and area estimate was low and left out staging, tie cells, hold buffers and the clock tree.
     - medium
     - Estimates corrected and the rule for ``LAYERS`` written down.
     - first synthesis cell count, recorded with the ``LAYERS`` decision
   * - DR-12
     - Nothing in the plan could overflow a signature queue, so the overflow test and the second late change's flag were unreachable.
     - medium
     - With path B disabled path A's queue fills and drops records. Enabling path B flushes it.
     - ``overflow``
   * - DR-13
     - Fault and pixel outputs were said to fail with 3.0 ns of insertion delay.
     - rejected
     - Port budgets count from the mean clock arrival at the port registers, so insertion delay does not enter them. The port registers' spread about that mean is bounded.
     - port budgets in sign-off timing

Second review
-------------

Every case below held for the plan as it stood, and the plan was changed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - Path B stops writing records (a stuck clock gate). The checker started only on path B's records, so it never ran again, path A's queue overflowed silently and no fault was ever reported.
     - high
     - While path B is checking, path A writing line ``TRAIL + 2`` of the frame after its oldest stored record, or any record of a later frame, is a pairing fault, reported once until path B stores its next record. A count of path A's records, the first form of this fix, also counted the lines of a frame that path B renders shorter.
     - proof on the checker (``make formal``), since no pin sequence reaches it
   * - DR-15
     - Path B loaded its settings from path A's copy, so a stuck bit in path A's copy made both paths render the same wrong frame with matching signatures.
     - high
     - Path B's settings come from copies of the pending set held for path B frame by frame, apart from path A's copy.
     - ``flip`` shows both paths rendering every flipped frame. A stuck bit inside path A's copy cannot be injected from the pins, so no run shows the detection itself.
   * - DR-16
     - A frame could start with a half-written set of settings (a new base address with old graphics and telltale addresses), the same in both paths, so no fault.
     - high
     - ``COMMIT.GO`` makes the frame settings a set that is taken whole or not at all. Writes while it is set are dropped and flagged.
     - ``flip``
   * - DR-17
     - Enabling path B flushed path A's queue at path B's first frame start, which deleted the records that path B's first lines needed. With few blanking lines a false pairing fault followed.
     - medium
     - Path A's queue is flushed when path A starts the frame from which ``TRAIL`` is counted, before that frame's line 0 record.
     - ``short`` at ``TRAIL`` 8 with one active line, whose record path A writes before path B starts
   * - DR-18
     - A register-clock reset cleared the held address and data while the core synchroniser still delivered the request, so the core could copy a write with part of its address cleared.
     - medium
     - Only the request flop is reset. The held address, data and direction have no reset and load only when the handshake is idle, and ``reg_port`` waits four cycles after its reset before it checks that.
     - ``reset_reg``, ``scan`` (short ``rst_reg_n`` pulses in test mode) and the qualified crossing in sign-off
   * - DR-19
     - With short frames a read manager fetched a whole frame ahead and loaded a later frame's settings, which its lanes then took for the current frame and lost alignment.
     - medium
     - A read manager issues a frame's first request only after its own lanes have started the previous frame.
     - ``flip`` (a size change through ``COMMIT`` on frames that fit in the FIFOs)

Revisions eco1 and eco2
-----------------------

The two late revisions of the interface specification were reviewed against the requirements and the specification alone, in the same way. Every case below holds for the revision sections as written. The sign-off bench takes at most twelve runs and the base uses eleven, so eco1's bench and eco2's each add one run (``telltale`` in eco1, ``queue_flag`` in eco2). eco12's bench carries both in its twelfth run, ``queue_flag`` and then, after a reset of both domains, ``telltale``. The last column says what of each case those runs cover and what is left.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Revision eco1 at ``H_ACTIVE`` = 16 over a black base with graphics disabled. Path A's telltale palette holds entry 5 = 0xFFFF0000 and entry 6 = 0x00FF0000, and path B's copy holds them the other way round, as while software moves a telltale by rewriting both entries. The index line selects 5 at pixel 0, 6 at pixel 2 and entry 0 (0x00000000) elsewhere. Both paths take the same four bytes into the even telltale signature (0x9F62CDE3), so word 2 matches and the fault is logged with ``fault_layer`` = 3. The base design logs it on layer 2 (0x851BB016 against 0x0E3F02D9). A path A fault that shifts the telltale index stream along a line behaves the same way. The specification says that a telltale mismatch means the paths differ in which pixels are visible, and that such damage is detected on the telltale layer.
     - medium
     - The section Checking in eco1 states that the telltale signature holds no pixel position, and that visible pixels moved within the phase are detected by the output word alone. The enable term stays as the requirement defines it.
     - eco1 run ``telltale``: swapping two visible entries moves a pixel within its phase, and eco1 logs layer 3 where the base logs layer 2
   * - DR-21
     - The opening of revision eco1 says that line records are as in the base design. With the telltale layer disabled and ``H_ACTIVE`` = 16, record word 2 is 0x190A55AD in both halves in the base design and 0 in eco1, as the same section later states.
     - low
     - The opening names the layout of the line records as unchanged and says that only the value of word 2 changes.
     - not covered at the ports: record word 2 is not visible there, so the run ``telltale`` checks only that both paths agree on lines without a visible telltale pixel
   * - DR-22
     - Revision eco2 with path B checking at ``TRAIL`` = 1 and ``V_ACTIVE`` = 540. Port B is stalled for more than a frame, and a commit of ``V_ACTIVE`` = 1080 takes effect in the frame that path B drops. Path B renders that frame with 540 lines, so path A writes 540 records in a row that nothing reads, its queue passes 64 records and ``Q_OVERFLOW`` is set while ``STATUS.B_CHECK`` is 1 and no hardware has failed. The section Overflow flag says that path A's queue then holds at most ``TRAIL + 1`` records and that the flag is set only if path B stops writing records. It also says that the queue is emptied only by ``rst_core_n`` and the flush, whereas with the checker running the checker empties it.
     - medium
     - The section Overflow flag gives the condition as ``64 - TRAIL`` path A records in a row with no path B record (``65 - TRAIL`` until DR-33), names both causes, and limits the emptying rule to path B disabled.
     - eco2 run ``queue_flag``, added with DR-33: at ``TRAIL`` = 8, path B drops a frame in which a commit raises ``V_ACTIVE`` from 12 to 68, and ``Q_OVERFLOW`` is set while ``STATUS.B_CHECK`` is 1
   * - DR-23
     - A ``STATUS`` write of 0x100 that the core has taken when ``rst_reg_n`` is asserted still lands, as the base section Requests that meet requires, so the first read after the reset returns bit 8 = 0. The eco2 reset table says that both bits read as before the reset, and the same holds for an ``IRQ_EN`` write. An ``IRQ_EN`` write of 0x100 pending across ``rst_core_n`` is performed after the reset, so the next read returns 0x100 where the table says 0.
     - medium
     - The table rows for both resets follow the base rules for an access in progress or pending at the reset, and state that either outcome is correct for a write in progress at ``rst_reg_n``.
     - eco2 run ``queue_flag``: a register-clock reset with a clear in flight, a drop during the reset, a ``STATUS`` read pending across a core reset and an ``IRQ_EN`` write pending across a second one
   * - DR-24
     - With path B disabled, path A drops a record on every line. A ``STATUS`` write of 0x100 whose ``reg_req`` rises a few cycles before the fall of ``pix_de`` is performed by the core in a cycle that is not visible at the pins, before, in or after the cycle that sets the flag. The flag after the acknowledge is 0 or 1, and a read in the same window returns either value. The specification gives only the same-cycle outcome, and it refers that outcome to a rule for bits 0 to 5 that the base sections do not contain.
     - low
     - The first row of Requests that meet in eco2 drops the reference to bits 0 to 5 and states that the order of a spanning read or clear against a drop is free, with the outcome of accesses wholly before or after the set cycle.
     - eco2 run ``queue_flag``: 18 clears swept across the drop cycle, three of them in that cycle. A read swept across it is not covered
   * - DR-25
     - A part that carries both changes, which the requirements allow because eco1 ships pending approval and eco2 is for the next stepping. Revision eco2 says that signatures and line records are as in the base design, which contradicts revision eco1's record word 2 on that part (0 on a line without a visible telltale pixel).
     - low
     - Revision eco12 specifies the part with both changes: record word 2 as in eco1, the flag, its enable and ``fault_irq`` as in eco2, and a dropped record whose word 2 is 0 setting the flag like any other. The openings of revisions eco1 and eco2 refer to it.
     - eco12's bench on RTL with both patches, whose outcome is recorded in run r23. Of its runs in ``eco/eco12/design.json``, ``overflow`` drops path A's records with the telltale layer disabled (word 2 = 0) and reads ``Q_OVERFLOW`` set. The combined run ``queue_flag`` + ``telltale`` (``+test=queue_flag +next=telltale``) sets the flag on path A's first dropped record with ``fault_irq`` two cycles after the fall of ``pix_de``, and then, after a reset of both domains, rewrites alpha-0 entries a frame apart without a fault.

Revision eco12
--------------

Revision eco12, the part that carries both late changes, was reviewed against the requirements and the changed sections of the interface specification alone (revisions eco1, eco2 and eco12, with the base sections they refer to). No RTL, patch, bench or run record was read, and nothing was run apart from two CRC figures recomputed with ``zlib.crc32``. The severity column also gives the kind of fault: an error contradicts the requirements or another section, an ambiguity allows two readings, and an omission leaves an outcome unstated. Every case is open until the specification is changed or the case is rejected. Each change to the specification was checked against the RTL patches of both changes, and a case whose outcome the patches do not show stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - Revision eco12 with both paths checking. Telltale entry 7 has alpha 0 in both paths' copies and is selected on every active line. Software writes 0x00123456 to entry 7 of ``PAL_A_TT`` during active video and the same value to ``PAL_B_TT`` a frame later. The base row of Requests that meet gives a mismatch on every line rendered with different entries, and allows both copies to change without one only in vertical blanking. The eco1 row gives no mismatch. Requests that meet in eco12, and the eco12 table's "every row of the three tables", adopt both rows, so the same writes have two opposite outcomes.
     - medium, error
     - Fixed in the specification. Checking in eco1 says that its row replaces the base palette row for ``PAL_A_TT`` and ``PAL_B_TT`` and that the base row still holds for the graphics palettes. Requests that meet in eco12 and the eco12 table say the same, and add that a write to an entry of alpha 0 in both copies gives no mismatch at any time, while the vertical-blanking window binds only a write that changes an entry visible in either copy or an alpha from or to 0. eco1's patch takes a telltale pixel into the CRC only where its alpha is nonzero, and a telltale alpha of 0 leaves the output pixel as it is.
     - partly, by ``telltale`` in the combined run: alpha-0 entries are rewritten in path A's copy a frame before path B's, so a whole frame is rendered with different entries and no fault is expected. Both writes fall in vertical blanking, so a write during active video is not covered.
   * - DR-27
     - Revision eco12 with ``LAYER_EN`` = 0x3, so record word 2 is 0 on every line. ``rst_core_n`` is pulsed, and software writes 3 to ``CTRL`` without rewriting the pending set. The reset returns ``LAYER_EN`` to 0x7 and ``TT_ADDR`` and ``TT_STRIDE`` to 0 and 3072, so the first frame takes telltale index bytes from address 0 and word 2 takes every pixel whose entry has a nonzero alpha. Resets in eco12 says that the pixels which word 2 takes are the same after a reset as before it.
     - low, error
     - Fixed in the specification. Resets in eco12 says that a reset changes no palette entry, so the entries with a nonzero alpha are the same after it, and that the pixels which word 2 takes also depend on the settings. ``rst_core_n`` returns the pending set to its reset values, with the telltale layer enabled at ``TT_ADDR`` = 0 and ``TT_STRIDE`` = 3072, and ``rst_reg_n`` changes no setting.
     - not covered. Word 2 is not visible at the ports, so only the absence of a fault after such a reset can be checked.
   * - DR-28
     - Revision eco12 says that each change behaves as its own section specifies and that the rules of both sections hold together. The opening of revision eco1 keeps the registers of the base design, in which bit 8 of ``STATUS`` and ``IRQ_EN`` is reserved and reads 0. The opening of revision eco2 keeps the base design's signatures and line records, in which word 2 of a line with the telltale layer disabled and ``H_ACTIVE`` = 16 is 0x190A55AD in both halves. Read together, the two sections make bit 8 both reserved and the flag, and make that line's word 2 both 0x190A55AD and 0.
     - low, ambiguity
     - Fixed in the specification. In the second paragraph of revision eco12, eco2's register tables replace eco1's statement that the registers are as in the base design, and eco1's record word 2 replaces eco2's statement on signatures and line records. Every other rule of both sections holds as written. The argument from internal units and signals is removed from the specification. The patches bear out the precedence, because eco1's patch changes only the two signature units, and eco2's only the register file and the top level's wiring of the drop signals to it.
     - a change of text, nothing to run
   * - DR-29
     - The opening of revision eco12 lists the ports, pixel outputs, fetch, settings, record layout and check latency as unchanged. It leaves out the raster, the register-port handshake, starting path B and test mode, so a testbench cannot tell from it whether, for example, a ``rst_reg_n`` pulse in test mode still abandons an access that the core has not taken.
     - low, ambiguity
     - Fixed in the specification. The opening of revision eco12 says that everything neither change names is as in the base design, in place of the partial list.
     - a change of text, nothing to run
   * - DR-30
     - The requirements make each ECO a script on the routed base and name the base and each ECO revision for hand-off. Revision eco12 is described as revision eco1 with eco2's change made on it, as a stepping from eco1's masks would take it. The text does not say in which case a part carries both changes, or whether eco12 is handed off, and the build lineage states nothing that is visible at the ports.
     - low, ambiguity
     - Fixed in the specification. The opening of revision eco12 says that it specifies a part with both changes, which exists when the stepping meant for eco2's change keeps eco1's change, and gives no build lineage. How eco12 is built and signed off is described in the integration notes (section Revisions).
     - a change of text, nothing to run
   * - DR-31
     - Software writes 0x100 to ``IRQ_EN`` on eco12 and reads it back. Registers in eco12 gives ``STATUS`` bit 8 as W1C and ``IRQ_EN`` bit 8 with no access type. The base map and revision eco2 describe the ``IRQ_EN`` bits as "as ``STATUS``", whose bits are W1C, and only a sentence of Registers in eco2 implies that ``IRQ_EN`` is read and write. Read as W1C, the write clears a bit that nothing sets and the read returns 0.
     - low, ambiguity
     - Fixed in the specification. Registers in eco12 gives ``IRQ_EN`` bit 8 as RW, reading back as written, and the eco12 table names the access type of both bits. eco2's patch loads the enable from bit 8 of every ``IRQ_EN`` write and returns it in bit 8 of the read.
     - ``queue_flag`` in the combined run writes 0x100 to ``IRQ_EN`` and reads it back.
   * - DR-32
     - Revision eco12 with path B disabled, ``Q_OVERFLOW`` set and ``IRQ_EN`` = 0. Software writes 0x100 to ``IRQ_EN`` and later 0x100 to ``STATUS``. Revision eco2 times the rise of ``fault_irq`` only for a dropped record. No section says when ``fault_irq`` rises after the enable write or falls after the clear, relative to ``reg_ack`` of the write, so a testbench cannot place its check.
     - low, omission
     - Fixed in the specification. Interrupts in eco12 says that a ``STATUS`` or ``IRQ_EN`` write changes the flags or enables in the cycle after the core performs it and ``fault_irq`` one cycle later, which is the timing of eco2's patch (flag and enable registers, then a registered ``fault_irq``). Since Requests that meet in eco2 places the core's access before the rise of ``reg_ack``, the section gives the bound as the second rising edge of ``clk_core`` after that rise. The tighter bound at the rise of ``reg_ack`` itself depends on the acknowledge path of the register port, which the patches do not show, so it is not stated.
     - partly, by ``queue_flag`` in the combined run, which checks ``fault_irq`` a few cycles after ``IRQ_EN`` writes and measures its fall after a clear from the request. Neither is checked against the bound.
   * - DR-33
     - Path A's queue holds 64 records while path B is checking, after path B has written none for ``65 - TRAIL`` lines, and path B writes its next record at the end of the line in which path A's next record arrives. The base row for a record write and the checker's read says that the read wins and the record is written after it. The text does not say whether that record arrived at a full queue (dropped, ``Q_OVERFLOW`` set in the cycle after the fall of ``pix_de``) or is written once the read has freed a slot (stored, flag unchanged), nor when the flag is set if the record waits.
     - low, omission
     - Fixed in the specification. Overflow flag says that a queue is full for a record when it holds 64 records in the cycle in which the record arrives, that a slot freed by the checker takes a record only from the next cycle on, and that a record is never held back. The record of this case is therefore dropped, and ``Q_OVERFLOW`` is set in the cycle after the fall of ``pix_de``, as for any dropped record. A row of Requests that meet in eco2 says the same and limits the base row to stored records. Path A's queue fills after ``64 - TRAIL`` path A records with none from path B, and the next one sets the flag even when path B writes a record at the end of the same line, so the section now gives a ``V_ACTIVE`` raise of ``64 - TRAIL`` lines, not ``65 - TRAIL``, as enough to set it. The queue logic of both signature units, which neither patch changes, decides it: the drop is taken from the count of stored records in the record's capture cycle, which a pop lowers only at the end of its cycle, and a dropped record leaves no word to write (``rtl/signature_a.sv``, ``rtl/signature_b.sv``).
     - eco2 run ``queue_flag``, also in eco12's combined run (``make -f eco/eco.mk eco-sim ECO_REV=eco2 ECO_RUNS=queue_flag``). At ``TRAIL`` = 8, port B's data is withheld so that path B renders a frame that raised ``V_ACTIVE`` from 12 to 68 with its old 12 lines. ``STATUS`` bit 8 reads 0 one line before path B writes its next record, and ``fault_irq`` rises exactly 2 cycles after the fall of ``pix_de`` on that line. A pop in the cycle of the record's arrival is not reached from the pins, because the checker reads path A's queue only after path B's record is stored. The queue proof (``make queue-formal``, ``tests/queue_formal``) covers it on both signature units: PDR proves the drop with and without that pop and the stored record one cycle after a pop, with a trace from reset of each case. ``make queue-formal-bad`` expects the pop to free the slot and must end in a counterexample.
   * - DR-34
     - Firmware that runs on base, eco1, eco2 and eco12 parts needs to know whether a telltale mismatch has eco1's meaning and whether the flag exists. ``IRQ_EN`` bit 8 reads back as written on eco2 and eco12 and reads 0 on the base and eco1, but the specification does not offer this as a test, and nothing at the register port tells eco1 from the base or eco12 from eco2.
     - low, omission
     - Fixed in the specification. Registers in eco12 says that no register holds the revision, that writing 0x100 to ``IRQ_EN`` and reading it back tells eco2 and eco12 (bit 8 = 1) from the base design and eco1 (bit 8 = 0), and that the base design and eco1, like eco2 and eco12, read alike in every register. eco1's patch touches no register, eco2's adds the two bits, and the base design's ``IRQ_EN`` read returns 0 in bit 8.
     - the read-back on eco12 by ``queue_flag`` in the combined run. The read of 0 on the base design and eco1 is not covered.

These checks of revision eco12 found no fault:

* Record word 2 against Telltale signature. The CRC-32 of no bytes is 0, so each half of a line without a visible telltale pixel is 0, and so is the word with the telltale layer disabled.
* A dropped record whose word 2 is 0 against Checking and Overflow flag. It sets ``Q_OVERFLOW`` like any other record, and the line it belonged to gives a pairing fault and never a telltale mismatch.
* The reset values of ``STATUS`` and ``IRQ_EN`` and the ``fault_irq`` rule against Registers in eco2. For path A's dropped record the flag is set in the cycle after the fall of ``pix_de`` and ``fault_irq`` rises one cycle later.
* The eco2 rows for a clear in the drop cycle, drops of both paths, the flush when path B starts and the fault log clear. eco1 changes none of them.
* A telltale palette write that the core had taken when ``rst_reg_n`` is asserted. It lands, as the base rule says, and its outcome is that of the eco1 row.

Pairing, path B's settings and the register port
------------------------------------------------

Five defects found at the ports after release 2.0 changed the architecture in three places: line records are paired by frame and line number with tags kept beside the queues, path B's settings are held frame by frame, and the register port sees the core's reset. The changed plan was reviewed against the requirements, the plan and the interface specification alone, without the RTL or the bench, by working cases step by step. The review read a draft of the plan's text, and the fix column says where the RTL already did what the draft left unsaid. Each case has a check in the bench, written from the case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - Path A runs alone and its lanes start frame N, which arms the hold of path B's copy for N. Software commits a new set and sets ``CTRL.B_EN`` before path A begins N+1, which becomes path B's first frame. If the hold stayed armed, path B's read manager would take N's settings for its first frame, and checking would start with a mismatch and pairing faults. The same holds for ``CTRL`` = 3 after an earlier run of path A.
     - high
     - The hold is armed only from path B's first frame on, at the flush of path A's queue, and is cleared when ``B_EN`` clears. The plan's text now says that path B's read manager takes a frame's settings once path A has begun that frame.
     - ``trail`` (a new set with ``V_ACTIVE`` 6 to 4 and new addresses committed before ``B_EN``, and ``CTRL`` = 3 after a run of path A with other settings)
   * - DR-36
     - Path B is disabled while its record of a line is being written, or in the active part of a line, which a disable cuts and which still writes its record. Nothing reads that record. If path B's queue kept it, the next start of path B would compare it with path A's first record and every later line would be read one record late.
     - high
     - Path B's queue is emptied when path B's raster starts its first frame, as path A's is at path A's start of that frame. The specification says so in Starting path B.
     - ``trail``, path B disabled at 18 points around the end of its line 0 and enabled again, three frames each
   * - DR-37
     - The manager holds ``reg_req`` high after ``reg_ack`` of a ``CTRL`` write, and ``rst_core_n`` is asserted. If the register port took the cleared acknowledge synchroniser as an access still waiting, it would raise its request again after the reset and the core would write ``CTRL`` a second time.
     - medium
     - Only an access whose ``reg_ack`` has not risen raises its request again after a core reset. ``reg_ack`` and the handshake state are reset by ``rst_reg_n`` alone, so an acknowledged access keeps ``reg_ack`` high until ``reg_req`` falls. Requests that meet says so.
     - ``core_reset``, a 12-cycle core reset while an acknowledged ``CTRL`` = 1 write holds ``reg_req``, and the reset swept over whole ``IRQ_EN`` reads and writes
   * - DR-38
     - The draft of the specification still paired by sequence number, bounded path A's queue by a count, kept the pairing faults until a restart of path B, and let a dropped record follow "the pairing fault for the exceeded bound". With ``V_ACTIVE`` 1080 and ``TRAIL`` 2, path A's queue fills at its line 74 after path B stops, about 1,030 lines before the new stopped-path rule fires.
     - medium
     - Checking, Fetch, Starting path B and Overflow flag give the new rules, and the stopped-path fault names path A's line that fired it. The sentence on the order of the drop and the fault is gone.
     - a change of text
   * - DR-39
     - Shortest frames (``H_TOTAL`` 40, ``V_TOTAL`` 2, ``V_ACTIVE`` 1, ``TRAIL`` 1) with a commit every frame. Path B's read manager can begin frame M+1 close to the cycle in which its lanes start M, when the hold of M is released. If it saw the hold still set, every frame would be rendered with the previous frame's settings. Likewise ``B_EN`` taking effect in the cycle in which path A's read manager begins a frame could make path B's raster and read manager disagree on the first frame.
     - low
     - A read manager begins a frame no earlier than the cycle after its lanes start the previous one, and path B's start is held for one cycle at path A's frame start, so the first frame is the same for both.
     - ``short``, ten commits in ten shortest frames with every pixel checked, and ``CTRL`` = 3 written at 41 points around a frame begin of path A
   * - DR-40
     - ``COMMIT.GO`` written while ``CTRL.A_EN`` is held for ``A_IDLE`` after ``V_TOTAL`` was raised. Checked against the previous run's raster, a set that the new raster shows would be refused.
     - low
     - Path A's taken raster is used only while path A runs, from the cycle in which its enable takes effect. While the enable is held the registers are used. Settings says so.
     - ``short``, a ``V_ACTIVE`` 12 commit with ``V_TOTAL`` written 20 while the enable waits
   * - DR-41
     - The draft gave a comparison after a discard of ``n`` records as about ``n + 8`` cycles and the normal check latency as 14 cycles. The tag decision is taken in cycle 7 and the pairing fault logged in cycle 8, so a comparison after a discard comes at ``n + 13 + k`` at the earliest for word ``k``, and the normal worst case is 15.
     - low
     - The plan gives the worst case of 15 cycles and says that a discard logs its pairing fault after 8 cycles and delays the comparison by about one cycle per discarded record. The pairing fault holds the log, so the later comparison shows only in ``FAULT.OVERRUN``.
     - ``inject`` measures 14 cycles. The delay after a discard is not measured
   * - DR-42
     - Path B stops writing records after frame F and resumes at frame F+3. Two frame bits order F+3 as newer than F, so path A's stale records count as newer and path B's records are discarded for a frame, and in frame F+4 path A's (F, x) is compared with path B's (F+4, x), until path A's queue has emptied.
     - low
     - None. The stopped-path fault is logged first, and pairing recovers once path A's queue has emptied, within about two frames. Path B cannot stop writing records while it is enabled, since its raster runs whatever its port does, so no pin sequence reaches the case. It is listed in the README.
     - not covered

These claims of the changed plan were worked through and held: path B's raster takes path A's frame number while path A is still in that frame, down to ``V_TOTAL`` = ``TRAIL`` + 1; path A's oldest record is never more than one frame older or newer than path B's record, so two frame bits order them; the line-0 flags give the right tag after every pop, also with ``V_ACTIVE`` 1, a queue that drops until it is empty and a queue emptied by a discard; a frame that path B renders shorter or longer than path A's costs only its own lines; the stopped-path rule does not fire on a shorter frame of path B; four job entries suffice; the normal check latency is 14 to 15 cycles; the two settings copies suffice with a commit every frame, a frame that either path drops and a commit in the cycle of a frame begin; a core reset in every other phase of an access performs the access afresh after the reset; and an enable held for ``A_IDLE`` or ``B_IDLE`` is checked again when it takes effect.
