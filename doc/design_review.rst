Design review
=============

The plan was reviewed twice against the requirements alone, by working concrete cases through it. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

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
     - While path B is checking, path A's queue reaching ``TRAIL + 3`` records is a pairing fault, reported once.
     - proof on the checker (``make formal``), since no pin sequence reaches it
   * - DR-15
     - Path B loaded its settings from path A's copy, so a stuck bit in path A's copy made both paths render the same wrong frame with matching signatures.
     - high
     - Path B's settings come from a separate snapshot of the pending set, loaded in the same cycle as path A's copy.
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

The two late revisions of the interface specification were reviewed against the requirements and the specification alone, in the same way. Every case below holds for the revision sections as written. Each revision's bench has one run of its own (``telltale`` in eco1, ``queue_flag`` in eco2), since the sign-off bench takes at most twelve runs and the base uses eleven. The last column says what of each case those runs cover and what is left.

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
     - The section Overflow flag gives the condition as ``65 - TRAIL`` or more path A records in a row with no path B record, names both causes, and limits the emptying rule to path B disabled.
     - not covered: no run drops a frame in path B while a commit raises ``V_ACTIVE``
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
     - The opening of revision eco2 refers signatures and line records to revision eco1 on a part that carries both changes.
     - not covered: no part with both changes is built
