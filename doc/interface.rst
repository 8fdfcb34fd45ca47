Interface specification
=======================

The scanout lockstep checker drives one panel at two pixels per ``clk_core`` cycle and checks its own output. Path A fetches the base, graphics and telltale layers over AXI port A, blends them and drives the ``pix_`` outputs. Path B fetches the same layers over AXI port B with a read manager, blend and CRC of different design, and renders every line again ``TRAIL`` lines later. Both paths reduce each line to CRC-32 signatures, and the checker compares the two records of each line and logs the first mismatch on the ``fault_`` outputs. This document gives everything that is visible at the ports and registers, and is the reference for the testbench.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every output is driven from a register, except ``scan_out`` in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 118.8 MHz (8.417 ns).
   * - ``clk_reg``
     - in
     -
     - Register clock, 50 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - async
     - Core reset. Asserted asynchronously, released through a two-stage synchroniser.
   * - ``rst_reg_n``
     - in
     - async
     - Register-port reset, likewise.
   * - ``axi_a_araddr[31:0]``, ``axi_a_arlen[7:0]``, ``axi_a_arvalid``, ``axi_a_arready``
     - out, out, out, in
     - ``clk_core``
     - AXI4 read address channel of path A. INCR bursts of 16-byte beats with ID 0.
   * - ``axi_a_rdata[127:0]``, ``axi_a_rresp[1:0]``, ``axi_a_rlast``, ``axi_a_rvalid``, ``axi_a_rready``
     - in, in, in, in, out
     - ``clk_core``
     - AXI4 read data channel of path A.
   * - ``axi_b_*``
     -
     - ``clk_core``
     - The same for path B.
   * - ``pix_data[47:0]``
     - out
     - ``clk_core``
     - Two RGB888 pixels per cycle. The even pixel is in bits 23:0 (red 23:16, green 15:8, blue 7:0), the odd pixel in bits 47:24 in the same order. Zero outside active pixels.
   * - ``pix_de``, ``pix_hsync``, ``pix_vsync``
     - out
     - ``clk_core``
     - Data enable and syncs, aligned with ``pix_data``.
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - Register request. ``reg_addr`` is a word address.
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - Register acknowledge and read data.
   * - ``fault_valid``, ``fault_pair``, ``fault_layer[1:0]``, ``fault_lane``, ``fault_line[10:0]``
     - out
     - ``clk_core``
     - Fault log (see `Checking`_).
   * - ``fault_irq``
     - out
     - ``clk_core``
     - Interrupt, the OR of the enabled status and fault bits.
   * - ``test_mode``, ``scan_en``
     - in
     -
     - Test controls. Both are 0 in functional mode.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Scan chains. ``scan_out`` is 0 in the RTL and is stitched in layout.

Operation
---------

Raster
~~~~~~

The raster counts cycles within a line (``hpos``, one cycle per pixel pair) and lines within a frame (``line``). A line has ``H_TOTAL`` cycles, of which the first ``H_ACTIVE / 2`` are active. A frame has ``V_TOTAL`` lines, of which lines 0 to ``V_ACTIVE - 1`` are active, so vertical blanking comes at the end of the frame. ``pix_hsync`` is high while ``HSYNC_START <= hpos < HSYNC_END``, and ``pix_vsync`` is high on lines ``VSYNC_START <= line < VSYNC_END``. ``pix_de`` is high exactly on active cycles. All four outputs follow the raster with the same fixed latency, so the first ``pix_de`` of a frame carries pixels 0 and 1 of line 0.

When ``CTRL.A_EN`` is set, path A's read manager starts at once and the raster starts at line 0, ``hpos`` 0, exactly 2,048 cycles after the enable is taken. ``pix_data`` is 0 in every cycle in which ``pix_de`` is 0. When ``CTRL.A_EN`` is cleared, the raster stops at once, and every ``pix_`` output is 0 by the time ``reg_ack`` of that write falls and stays 0 while path A is disabled.

Pixels
~~~~~~

Each output pixel is the blend of the three layers at its position. For each colour channel ``c``, with ``blend(s, a, d) = (s * a + d * (255 - a) + 127) / 255`` in integer arithmetic,

* ``m.c = blend(graphics.c, graphics.alpha, base.c)``
* ``out.c = blend(telltale.c, telltale.alpha, m.c)``

The base pixel of line ``y``, column ``x`` is the 32-bit little-endian word at ``BASE_ADDR + y * BASE_STRIDE + 4 * x`` (blue 7:0, green 15:8, red 23:16, alpha 31:24). Its alpha is not used. The graphics and telltale pixels are palette entries of the same layout, selected by the byte at ``GFX_ADDR + y * GFX_STRIDE + x`` and ``TT_ADDR + y * TT_STRIDE + x``. Addresses wrap at 2^32. Each path has its own copy of both palettes. A disabled base layer gives word 0, and a disabled indexed layer gives palette output 0.

Signatures and line records
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each path computes eight CRC-32 signatures per active line, four for the even pixels (0, 2, 4 and so on) and four for the odd pixels. The CRC is the IEEE 802.3 CRC-32 (as ``zlib.crc32``, initial value and final XOR ``0xFFFFFFFF``) of the byte stream of that phase's pixels in order.

.. list-table::
   :header-rows: 1

   * - Layer
     - Code
     - Bytes per pixel
   * - base
     - 0
     - the 4 bytes of the base word, least significant first
   * - graphics
     - 1
     - the 4 bytes of the graphics palette output
   * - telltale
     - 2
     - the 4 bytes of the telltale palette output
   * - output
     - 3
     - blue, green, red of the blended pixel

At the end of each line a path stores a record of four 64-bit words in its signature queue (256 x 64, 64 records). Word ``k`` holds layer ``k``, with the even-phase signature in bits 31:0 and the odd-phase one in bits 63:32. Each record carries a tag of its frame number and line number, kept beside the queue. The frame number counts path A's raster frames modulo four, and path B's raster takes path A's frame number when it starts a frame, which path A is still in because ``TRAIL`` is below ``V_TOTAL``. Both paths therefore give a line of a frame the same tag. A line that a disable cuts in its active part ends there and writes its record.

Checking
~~~~~~~~

Path B renders line ``n`` of a frame during raster line ``n + TRAIL`` (modulo ``V_TOTAL``). When path B stores a record, the checker reads it and path A's record of the same line and compares the four words in order. The first mismatch is the first in the order base, graphics, telltale, output, and even phase before odd. ``fault_lane`` is the pixel phase (0 even, 1 odd), which is path A's lane number.

Path B's record is paired with path A's record of the same frame and line. Frame numbers are compared modulo four, which orders two records correctly while they are less than two frames apart, as they are while path B writes at least one record per frame. When path B stores a record, the checker acts as follows.

* If path A's oldest record has the same tag, the two records are compared.
* If path A holds records older than path B's, they are discarded with one pairing fault (``fault_pair`` = 1), which names the line of the oldest of them. Path B's record is then handled by the rule for path A's new oldest record.
* If path A's queue is empty, or its oldest record is newer than path B's, path A holds no record for that line. A pairing fault names path B's line, and path B's record is discarded.

A pairing fault is also reported when path B stops writing records: while path B is checking, path A writes a record of line ``TRAIL + 2`` or later of the frame after that of its oldest stored record, or a record of any later frame. It is reported once, for that line of path A, until path B stores its next record. A path A record that arrives at a full queue is dropped, and every later record is dropped until the queue has emptied, so the queue never holds a record out of order.

A logged fault drives ``fault_valid`` = 1, ``fault_pair``, ``fault_layer`` (0 for a pairing fault), ``fault_lane`` (0 for a pairing fault) and ``fault_line`` (path B's line, or path A's line for discarded records and for a trailing path that stopped writing records), and holds them until software clears the log. A fault found while the log is held sets ``FAULT.OVERRUN``. A fault found in the cycle in which the log is cleared is logged, so a clear never loses a fault.

Check latency is counted from the cycle in which path B's output CRC takes the last pixel pair of a line to the cycle in which ``fault_valid`` rises. It is at most 20 cycles without contention. Both paths' lanes deliver the blended pixel pair of raster cycle ``t`` to their output CRC in cycle ``t + 13``, and path A's pixel pair is on the ``pix_`` pins in cycle ``t + 14``. So path B's last output CRC update for line ``n`` lies exactly 2 cycles before the fall of ``pix_de`` at the end of raster line ``n + TRAIL``, and the check latency equals the cycles from that fall to the rise of ``fault_valid``, plus 2. When older records of path A are discarded, their pairing fault is logged within that time, and the comparison that follows comes about one cycle later for each discarded record.

Starting path B
~~~~~~~~~~~~~~~

Path B can be enabled only while path A is enabled. When ``CTRL.B_EN`` is set, ``TRAIL`` is taken, and the next frame that path A's read manager begins becomes path B's first frame. Path B's read manager starts on that frame at once. Path A's queue is flushed when path A's raster starts that frame, before line 0's record is written. Disabling path B before then cancels the flush. Path B's raster starts that frame ``TRAIL`` lines later with path A's frame number, so the first records of both paths are line 0 of the same frame, and from then on the checker runs. Until then no record is compared. With path B disabled nothing reads path A's queue, so it fills after 64 lines and then drops records. Disabling path B stops the checker at once.

Settings
~~~~~~~~

The frame settings (``H_ACTIVE``, ``V_ACTIVE``, ``LAYER_EN`` and the six address and stride registers) are written into a pending set, and software writes ``COMMIT.GO`` when the set is complete. Path A's read manager takes the pending set when it begins a frame and ``COMMIT.GO`` is set, and taking it clears the bit. Without ``COMMIT.GO`` the frame repeats the previous frame's settings. The first frame after ``CTRL.A_EN`` takes effect always takes the pending set. Path B renders each frame with the settings that path A's lanes used for it. They are held for path B in copies of the pending set apart from path A's, so no fault in path A's copy can reach path B. Path B's read manager takes a frame's settings when it begins that frame, which it can do once path A's read manager has begun it. Path A's read manager never waits for path B. Each path's lanes take their read manager's settings when they start the frame.

The raster registers (``H_TOTAL``, ``HSYNC``, ``V_TOTAL``, ``VSYNC``) are taken when ``CTRL.A_EN`` takes effect, after ``A_IDLE`` where the enable was held, and are not used while the raster runs. ``TRAIL`` is taken when ``CTRL.B_EN`` takes effect, after ``B_IDLE`` where the enable was held.

A setting is refused, and ``STATUS.CFG_ERR`` set, when

* ``COMMIT.GO`` or ``CTRL.A_EN`` is written to 1 while ``H_ACTIVE`` is 0, ``V_ACTIVE`` is 0, ``H_ACTIVE / 2 + 32 > H_TOTAL`` or ``V_ACTIVE >= V_TOTAL`` (the bit stays 0),
* ``CTRL.B_EN`` is written to 1 while path A is disabled, ``TRAIL`` is outside 1 to 8, or ``TRAIL >= V_TOTAL`` (``B_EN`` stays 0). Path A counts as enabled when the same write sets ``A_EN`` and as disabled when it clears ``A_EN``, so writing 3 enables both paths.

A write of 1 to ``COMMIT.GO`` while ``GO`` is set, or to an enable that is already set, has no effect and is not checked.

Each check is made against the raster that will show the set. While path A runs, from the cycle in which its enable takes effect until it is disabled, that raster has the ``H_TOTAL`` and ``V_TOTAL`` that path A took. Otherwise it has the register values, also while an enable is held for ``A_IDLE`` and for a write that sets ``A_EN``. An enable held for ``A_IDLE`` or ``B_IDLE`` is checked again when it takes effect, against the pending set, the raster registers and ``TRAIL`` of that moment. If that check fails, the enable is cleared (a failed ``A_EN`` clears ``B_EN`` too), ``CFG_ERR`` is set and the path does not start. A ``COMMIT.GO`` that is set then stays set until the first frame after a later enable takes it.

The shortest legal line has ``H_ACTIVE`` = 16 and ``H_TOTAL`` = 40. The shortest legal frame has ``V_ACTIVE`` = 1 and ``V_TOTAL`` = ``TRAIL`` + 1.

Fetch
~~~~~

Each read manager issues INCR bursts of 16-byte beats (``arlen`` = beats - 1) with power-of-two lengths of at most 16 beats, which never cross a 4 KB boundary. Path A fetches base lines in bursts of up to 16 beats and indexed lines in bursts of up to 4 beats, and path B in bursts of up to 8 and 4. Each read manager fetches a line of a layer in address order, and each burst is the largest power of two that is no larger than the path's limit for that layer and no larger than the beats left in the line. The order among the three layers follows the credits and is not specified further. Both paths read the same addresses for the same frame. A read manager begins a frame once it has issued every request of the previous frame and its lanes have started that frame, or at once for the first frame after an enable or a resynchronisation. It takes the frame's settings as it begins, and the frame's first request follows when FIFO space allows. A frame without an enabled layer begins in the same way and issues no request. Each FIFO holds 1,024 pixels of its layer, and a read manager fetches each layer up to that far ahead of its lanes' reads of that layer, into the next frame as well. An ``RRESP`` other than OKAY sets ``STATUS.A_AXI_ERR`` or ``B_AXI_ERR``, and the beat's data is used as it is. The bit is set three cycles after the beat's handshake, also when its data is discarded.

A frame period (``H_TOTAL * V_TOTAL`` cycles) shorter than the read latency therefore leaves the first pixels of every frame without data.

A pixel whose FIFO word has not arrived in time is taken as transparent black (base word 0, palette output 0), and sets ``STATUS.A_UNDERFLOW`` or ``B_UNDERFLOW``. The late words are discarded when they arrive, so the next line starts aligned. A stream can owe at most 65,535 late words in path A and 2,047 in path B. A path whose stream owes more resynchronises at once, as described below. At 2,880 pixels per line, 1,800 cycles per line and up to 400 cycles of read latency, a path takes 2.0 pixels per cycle from its FIFOs with no underflow.

A path resynchronises when its read manager falls a frame behind its lanes. If the read manager has not begun a frame by the cycle in which its lanes start that frame, or a stream owes more late words than its path can count, the read manager abandons the frame it is fetching, finishes its outstanding bursts and discards their data, and then begins the next frame without waiting for the lanes. The lanes take no FIFO word for the rest of the frame they are in, so the rest of that frame is rendered as transparent black with the underflow bit set. From the second frame start after the port returns data, the path renders correctly again, provided that the frame period is longer than the read latency. Path A's read manager never waits for path B, so a stall on port B never reaches the ``pix_`` pins.

Path B's lanes take the settings of the frame that their read manager began last, so a frame that path B drops is rendered with an earlier frame's settings. After a resynchronisation, path B's read manager begins the frame after the one its lanes are in, with that frame's settings. A frame that path A drops is rendered by path B with the settings that path A's lanes used for it. A frame that path B drops can differ from path A's in content and in its number of lines. Each of its lines gives a mismatch or a pairing fault, and the next frame is paired by frame and line as usual. Path A's records of lines that path B did not render are discarded with one pairing fault when path B stores its first record of the next frame. If path A's frame has ``64 - TRAIL`` or more lines than path B's, path A's queue fills before then and drops records until it has emptied, so up to ``TRAIL + 1`` lines at the start of the next frame also give pairing faults. Path A is not affected.

Disabling path A stops both paths. A disabled path issues no new request, finishes its outstanding bursts and discards their data. A disable takes no pixel late, so it never sets ``A_UNDERFLOW`` or ``B_UNDERFLOW``. ``STATUS.A_IDLE`` and ``B_IDLE`` show when that is done. ``CTRL.A_EN`` written to 1 before ``A_IDLE`` is set is held until it is.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The manager raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack`` when the access is complete, with ``reg_rdata`` valid for a read. The manager then drops ``reg_req``, and the block drops ``reg_ack``. The inputs must stay stable until ``reg_ack`` is high. ``reg_rdata`` is 0 while ``reg_ack`` is low. Every write acknowledges with ``reg_rdata`` = 0.

An access to a register takes about six ``clk_reg`` cycles. A palette access waits for a cycle in which its path's lanes do not read that palette (horizontal or vertical blanking, or the layer disabled) and completes within one line. Unmapped addresses read 0 and ignore writes. Reserved bits read 0.

Register map
~~~~~~~~~~~~

Addresses are word addresses. RW is read and write, W1C write 1 to clear, RO read only.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 10 50

   * - Address
     - Register
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - 0 ``A_EN`` RW, 1 ``B_EN`` RW
     - 0
     - Path A (scanout) and path B (checking) enables. Clearing ``A_EN`` also clears ``B_EN``. Reads back as written, also while an enable is held for ``A_IDLE`` or ``B_IDLE``.
   * - 0x001
     - ``COMMIT``
     - 0 ``GO``
     - 0
     - Write 1 to commit the pending set. Reads 1 until path A takes it. Writing 0 has no effect.
   * - 0x002
     - ``STATUS``
     - 0 ``A_UNDERFLOW``, 1 ``B_UNDERFLOW``, 2 ``A_AXI_ERR``, 3 ``B_AXI_ERR``, 4 ``CFG_ERR``, 5 ``PEND_ERR`` (all W1C); 8 reserved; 16 ``A_RUN``, 17 ``B_CHECK``, 18 ``A_IDLE``, 19 ``B_IDLE`` (RO)
     - 0x000C0000
     - Sticky error bits and state. ``PEND_ERR`` is set by a write to the pending set that was dropped because ``COMMIT.GO`` was set. ``A_RUN`` is set while path A's raster runs, ``B_CHECK`` while the checker runs. ``B_IDLE`` falls when path B's read manager starts on its first frame.
   * - 0x003
     - ``IRQ_EN``
     - 0 to 5 as ``STATUS``; 8 reserved; 16 ``FAULT``
     - 0
     - ``fault_irq`` is high while any ``STATUS`` bit 0 to 5 and its enable are both set, or ``fault_valid`` and ``FAULT`` are. ``fault_irq`` follows these bits one cycle later.
   * - 0x004
     - ``FAULT``
     - 0 ``VALID`` W1C, 1 ``PAIR``, 3:2 ``LAYER``, 4 ``LANE``, 26:16 ``LINE``, 31 ``OVERRUN`` W1C
     - 0
     - The fault log, as driven on the ``fault_`` outputs. Writing 1 to bit 0 clears bits 26:0, and 1 to bit 31 clears ``OVERRUN``.
   * - 0x008
     - ``TRAIL``
     - 3:0
     - 1
     - Lines by which path B trails path A, 1 to 8.
   * - 0x010
     - ``H_ACTIVE``
     - 11:4 (3:0 read 0)
     - 2880
     - Active pixels per line, a multiple of 16. Pending set.
   * - 0x011
     - ``V_ACTIVE``
     - 10:0
     - 1080
     - Active lines per frame. Pending set.
   * - 0x012
     - ``LAYER_EN``
     - 0 base, 1 graphics, 2 telltale
     - 0x7
     - Layer enables. Pending set.
   * - 0x014
     - ``BASE_ADDR``
     - 31:8
     - 0
     - Base layer address of line 0. Pending set.
   * - 0x015
     - ``BASE_STRIDE``
     - 23:8
     - 11520
     - Bytes from one base line to the next. Pending set.
   * - 0x016, 0x017
     - ``GFX_ADDR``, ``GFX_STRIDE``
     - 31:8, 23:8
     - 0, 3072
     - Graphics index layer. Pending set.
   * - 0x018, 0x019
     - ``TT_ADDR``, ``TT_STRIDE``
     - 31:8, 23:8
     - 0, 3072
     - Telltale index layer. Pending set.
   * - 0x020
     - ``H_TOTAL``
     - 10:0
     - 1800
     - Cycles per line.
   * - 0x021
     - ``HSYNC``
     - 10:0 start, 26:16 end
     - 1464, 1508
     - Horizontal sync cycles.
   * - 0x022
     - ``V_TOTAL``
     - 10:0
     - 1100
     - Lines per frame.
   * - 0x023
     - ``VSYNC``
     - 10:0 start, 26:16 end
     - 1084, 1089
     - Vertical sync lines.
   * - 0x400 to 0x4FF
     - ``PAL_A_GFX``
     - 31:0
     - undefined
     - Path A graphics palette, ARGB8888.
   * - 0x500 to 0x5FF
     - ``PAL_A_TT``
     - 31:0
     - undefined
     - Path A telltale palette.
   * - 0x600 to 0x6FF
     - ``PAL_B_GFX``
     - 31:0
     - undefined
     - Path B graphics palette.
   * - 0x700 to 0x7FF
     - ``PAL_B_TT``
     - 31:0
     - undefined
     - Path B telltale palette.

A palette write goes to both lane copies of that layer in the same cycle. A palette read returns lane 0's copy.

With the top's parameter ``LAYERS`` = 2 the graphics layer is removed: ``LAYER_EN`` bit 1 reads 0 (reset value 0x5), the graphics palettes are unmapped, and record word 1 is 0 in both paths.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Palette write and the lanes' read of that palette
     - The lanes' read wins. The write lands in the next cycle in which the path does not read that palette, so pixels rendered before it use the old entry. Path A and path B each land their own write, so an entry that is in use changes in the two paths at different lines, and every line that the two paths render with different entries gives a mismatch. Both copies can be changed without a mismatch only while both paths are in vertical blanking, which is raster lines ``V_ACTIVE + TRAIL`` to ``V_TOTAL - 1`` and needs more than ``TRAIL`` blanking lines.
   * - Pending-set write and path A's frame-start load
     - A write while ``COMMIT.GO`` is set is dropped and sets ``STATUS.PEND_ERR``. The load takes the whole set or none of it, so the order is free while ``GO`` is clear.
   * - ``COMMIT.GO`` write and path A's frame-start load in the same cycle
     - The load takes the set, and ``GO`` reads 0 afterwards.
   * - Fault log clear and a new fault
     - The new fault is logged. ``OVERRUN`` is not set by it.
   * - ``FAULT.OVERRUN`` clear and a new fault while the log is held
     - ``OVERRUN`` stays set.
   * - A path's record write and the checker's read of its queue
     - The checker's read wins. The record waits in the path's record register and is written after the read, within the line.
   * - ``TRAIL`` written while path B runs
     - The register takes the value, and path B uses it from its next enable.
   * - ``CTRL.B_EN`` cleared and set again while path B's read manager is still draining
     - The enable is held until ``B_IDLE`` is set.
   * - An enable taking effect and a register access
     - The enable takes effect in a cycle in which the core performs no access, so it is checked against the values of the accesses performed before it. From the A enable taking effect until path A's read manager begins its first frame, the core takes no new access, so that frame takes the pending set that was checked. An access that arrives in that time waits and is performed once, as written, after the frame has begun.
   * - Register access and ``rst_core_n``
     - While the core is in reset, no access is acknowledged. A request pending then completes after the core leaves reset. This includes an access that the core had taken but not yet acknowledged when the reset was asserted, which is performed again after the reset. An access whose ``reg_ack`` rose before the reset is complete. Its ``reg_ack`` stays high until the manager drops ``reg_req``, and the core does not perform it again.
   * - Register access and ``rst_reg_n``
     - The access in progress is abandoned on the register side and is never acknowledged. If the core had already taken it, it completes there (a write lands, a read is discarded). After the reset the register side forwards no new request until the core side has finished the old one, so an old acknowledge can never complete a new access.

Resets
------

``rst_core_n`` alone returns every core register to its reset value, so both paths stop and the configuration, palettes aside, is lost. ``axi_a_arvalid``, ``axi_b_arvalid``, both ``rready``, every ``pix_`` and ``fault_`` output are low while it is asserted, and ``reg_ack`` does not rise while it is asserted. The AXI bridge must be reset with the core, because read data still in flight is not accepted afterwards. Palette contents are kept, since the SRAMs have no reset.

``rst_reg_n`` alone resets the register-port handshake only. No configuration is lost, and the core keeps running.

Test mode
---------

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 25 MHz, the reset synchronisers are bypassed and every clock gate is open. With ``test_mode`` = 1 and ``scan_en`` = 0 the block works as in functional mode, except that both resets act directly on the flip-flops. A pulse on ``rst_reg_n`` then abandons the register access in progress even when no ``clk_reg`` edge falls inside it. That access is never acknowledged, and if the core has not yet taken it, it is never performed. A pulse on ``rst_core_n`` likewise keeps an acknowledge from before it from completing an access, even when no ``clk_reg`` edge falls inside the pulse. To return to functional mode, both resets must be asserted before ``test_mode`` falls and held for at least two cycles of each clock afterwards, because the flip-flops hold scan data until then.

Revision eco1: telltale signatures on visible pixels
----------------------------------------------------

Revision eco1 is the base design with one change, made after netlist freeze. The telltale signature of each phase takes only the pixels on which the telltale layer is visible, so the colour of a telltale palette entry with alpha 0 never reaches a line record. Ports, registers, pixel outputs, the layout of the line records and check latency are as in the base design. Only the value of record word 2 changes. The part that carries this change together with eco2's is revision eco12 (see `Revision eco12: both changes`_).

Telltale signature
~~~~~~~~~~~~~~~~~~

The telltale alpha of a pixel is bits 31:24 of its telltale palette output, which is the palette entry selected by the pixel's index byte. A pixel takes part in its phase's telltale signature exactly when this alpha is nonzero. Its four bytes then enter the CRC as in the base design, in pixel order, and a pixel with alpha 0 adds no byte. The telltale signature of a phase is therefore the CRC-32 of the bytes of that phase's visible telltale pixels.

A disabled telltale layer gives palette output 0, and so does a pixel taken as transparent black after an underflow, so neither adds a byte. A phase in which no pixel has a nonzero telltale alpha gives the CRC of an empty stream, which is 0x00000000. Record word 2 of a line without any visible telltale pixel is therefore 0, and so is word 2 of every line while the telltale layer is disabled.

.. list-table::
   :header-rows: 1

   * - Layer
     - Code
     - Pixels taken, in eco1
   * - base
     - 0
     - every pixel of the phase, as in the base design
   * - graphics
     - 1
     - every pixel of the phase, as in the base design
   * - telltale
     - 2
     - the pixels of the phase whose telltale alpha is nonzero
   * - output
     - 3
     - every pixel of the phase, as in the base design

The output signature needs no change, because a telltale alpha of 0 passes the graphics stage's result through unchanged.

Checking in eco1
~~~~~~~~~~~~~~~~

The checker compares the four record words as in the base design, with the same order and fault fields. A telltale mismatch (``fault_layer`` = 2) means that the two paths differ in the number of visible telltale pixels of the phase, or in the bytes of the visible pixels taken in pixel order. The signature holds no pixel position, so visible pixels that the two paths place at different columns with the same bytes in the same order give equal telltale words, and the difference is logged on the output word (``fault_layer`` = 3) where it changes an output pixel. Bits 23:0 of a telltale palette entry whose alpha is 0 in both paths' copies can be rewritten at any time, in either path first, without a mismatch. For the same reason, the telltale word detects damage to the telltale layer only where it changes the bytes of the visible pixels in pixel order. Damage that only moves visible pixels within the phase is detected by the output word alone. A corrupted index that selects another entry with alpha 0, or corrupted bits 23:0 of such an entry, changes no record word and gives no fault, and it does not change the pixel output either.

This changes the outcome of one pair of requests. For the telltale palettes (``PAL_A_TT`` and ``PAL_B_TT``) the row below replaces the palette row of `Requests that meet`_, which still holds for the graphics palettes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Telltale palette write and the lanes' read of that palette
     - The write lands as in the base design. A write to an entry whose alpha is 0 in both paths' copies, before and after the write, gives no mismatch at any time. A write that changes an entry that is visible in either copy, or changes an alpha from or to 0, gives a mismatch on every line that the two paths render with different entries, as in the base design. Only such a write is bound to the vertical-blanking window of the base row.

Revision eco2: signature-queue overflow flag
--------------------------------------------

Revision eco2 is the base design with one change, made after netlist freeze. A sticky flag in bit 8 of ``STATUS`` records that a signature queue dropped a line record, and bit 8 of ``IRQ_EN`` enables it onto ``fault_irq``. Signatures, line records, the checker and the ports are as in the base design. The part that carries this change together with eco1's is revision eco12 (see `Revision eco12: both changes`_).

Registers in eco2
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 10 50

   * - Address
     - Register
     - Bits
     - Reset
     - Function
   * - 0x002
     - ``STATUS``
     - 0 ``A_UNDERFLOW``, 1 ``B_UNDERFLOW``, 2 ``A_AXI_ERR``, 3 ``B_AXI_ERR``, 4 ``CFG_ERR``, 5 ``PEND_ERR``, 8 ``Q_OVERFLOW`` (all W1C); 16 ``A_RUN``, 17 ``B_CHECK``, 18 ``A_IDLE``, 19 ``B_IDLE`` (RO)
     - 0x000C0000
     - As in the base design. ``Q_OVERFLOW`` is set when either path's signature queue drops a line record.
   * - 0x003
     - ``IRQ_EN``
     - 0 to 5 and 8 as ``STATUS``; 16 ``FAULT``
     - 0
     - ``fault_irq`` is high while any ``STATUS`` bit 0 to 5 or 8 and its enable are both set, or ``fault_valid`` and ``FAULT`` are. ``fault_irq`` follows these bits one cycle later.

Bits 7:6 and 15:9 of both registers stay reserved and read 0. A write to ``IRQ_EN`` sets every enable from its data, so bit 8 must be written with the others.

Overflow flag
~~~~~~~~~~~~~

One flag serves both queues. ``Q_OVERFLOW`` is set by every line record that a path does not store. That is a record that arrives at a full queue (64 records), and every later record of the same path until its queue has emptied (see `Checking`_). Writing 1 to bit 8 of ``STATUS`` clears the flag, and writing 0 leaves it.

For a record of path A, ``Q_OVERFLOW`` is set in the cycle after the fall of ``pix_de`` at the end of the raster line that produced the record. With ``IRQ_EN.Q_OVERFLOW`` set, ``fault_irq`` rises one cycle later.

A queue is full for a record when it holds 64 records in the cycle in which the record arrives, which for path A is the cycle before that fall of ``pix_de``. The checker frees a slot when it removes a record, and the slot can take a record from the next cycle on. A record that arrives in the cycle of the removal, or while the checker is still reading the queue, is dropped and sets the flag in the same cycle as any other dropped record. A record is never held back until a slot is free. The checker reads path A's queue only after path B's record of the same line has been stored, so when path A's queue holds 64 records and path B writes its next record at the end of the line that brings path A's next one, path A's record is dropped. ``Q_OVERFLOW`` is then set in the cycle after the fall of ``pix_de`` on that line, and path A drops every later record until the checker has emptied its queue.

With path B disabled, path A's queue is emptied only by ``rst_core_n`` and by the flush when path B starts. With path B disabled nothing reads path A's queue, so the queue fills after 64 lines and then drops every record, and this sets the flag. The same holds when path A is disabled and enabled again without path B, because its queue keeps its records. While the checker runs and path B writes a record for every line that path A does, path A's queue holds at most ``TRAIL + 1`` records. Path A's queue fills when path A writes ``64 - TRAIL`` records in a row while path B writes none. Its next record is then dropped and sets the flag, also when path B writes a record at the end of the same line. This happens when path B stops writing records, and when path B drops a frame in which a commit raises ``V_ACTIVE`` by ``64 - TRAIL`` lines or more (see `Fetch`_). The checker reads and removes every record that path B stores, so path B's queue drops no record in operation. Software that wants the flag as an interrupt clears it after ``STATUS.B_CHECK`` reads 1, and then sets ``IRQ_EN.Q_OVERFLOW``.

Requests that meet in eco2
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``STATUS`` write clearing ``Q_OVERFLOW`` and a dropped record in the same cycle
     - The flag stays set, so a clear never loses a drop. The core performs a register access in one ``clk_core`` cycle between the rise of ``reg_req`` and the rise of ``reg_ack``, so the order of a ``STATUS`` read or clear whose handshake spans the cycle that sets the flag is free. Such a read returns bit 8 as 0 or 1, and such a clear leaves the flag at 0 or 1. An access whose ``reg_req`` rises after that cycle sees the flag set (a read returns 1, a clear clears it), and one whose ``reg_ack`` rises before that cycle does not.
   * - A record that arrives at a full queue (64 records) and the checker's read of that queue
     - The record is dropped, and ``Q_OVERFLOW`` is set as for any other dropped record (for path A in the cycle after the fall of ``pix_de``). The read frees no slot for it, and neither does a removal in the cycle in which the record arrives, because a freed slot takes a record only from the next cycle on. The base row for a record write and the checker's read holds only for a record that is stored, whose words wait for the read.
   * - Dropped records of both paths in the same cycle
     - The flag is set. It does not count drops.
   * - ``STATUS`` write to bits 0 to 5 with bit 8 = 0
     - Those bits are cleared as written, and ``Q_OVERFLOW`` is kept.
   * - Path A's queue flush when path B starts
     - The queue is emptied and the flag is kept.
   * - Fault log clear (``FAULT.VALID`` or ``OVERRUN``) and ``Q_OVERFLOW``
     - Each is cleared only by its own bit. A clear of one never changes the other.

Resets in eco2
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - ``STATUS.Q_OVERFLOW``
     - ``IRQ_EN.Q_OVERFLOW``
     - First read after the reset
   * - ``rst_core_n``
     - Cleared to 0
     - Cleared to 0
     - A read pending across the reset is performed after it and returns ``STATUS`` = 0x000C0000 and ``IRQ_EN`` = 0. A write pending across the reset is performed after it (see `Requests that meet`_), so a pending ``IRQ_EN`` write sets bit 8 from its data before the next read. No record is dropped before path A is enabled again.
   * - ``rst_reg_n``
     - Kept. It is still set by a record dropped during the reset, and a ``STATUS`` write that the core had taken before the reset still clears it.
     - Kept, or as written by an ``IRQ_EN`` write that the core had taken before the reset.
     - Both bits read as the last write that the core performed left them, with ``STATUS`` bit 8 = 1 if a record was dropped after that write. Whether the core had taken the write in progress at the reset is not visible at the pins, so both outcomes are correct for it.

Revision eco12: both changes
----------------------------

Revision eco12 specifies a part that carries both late changes. Revision eco1 ships pending approval and eco2's change is meant for the next stepping, so such a part exists when that stepping keeps eco1's change. The telltale signatures are those of revision eco1, and the overflow flag, its interrupt enable and ``fault_irq`` are those of revision eco2. Everything that neither change names is as in the base design.

The opening of each revision section keeps the base design for what the other change alters, and on eco12 the other change takes precedence there. The register tables of revision eco2 replace the statement of revision eco1 that the registers are as in the base design, so bit 8 of ``STATUS`` and ``IRQ_EN`` is the flag and its enable and is not reserved. Record word 2 of revision eco1 replaces the statement of revision eco2 that signatures and line records are as in the base design, so word 2 of a line without a visible telltale pixel is 0. Every other rule of both sections holds on eco12 as written.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Function
     - In eco12
     - Specified in
   * - Record words 0, 1 and 3, and the record layout
     - As in the base design.
     - `Signatures and line records`_
   * - Record word 2
     - Takes only the pixels whose telltale alpha is nonzero. Each half is 0 when its phase has no such pixel, so the word is 0 on a line without a visible telltale pixel.
     - `Telltale signature`_
   * - Checker and fault log
     - As in the base design. A telltale mismatch (``fault_layer`` = 2) has the meaning it has in eco1.
     - `Checking`_, `Checking in eco1`_
   * - ``STATUS`` and ``IRQ_EN``
     - Bit 8 added to each, W1C in ``STATUS`` and RW in ``IRQ_EN``.
     - `Registers in eco12`_, `Overflow flag`_
   * - ``fault_irq``
     - Also high while ``Q_OVERFLOW`` and its enable are both set.
     - `Registers in eco2`_, `Interrupts in eco12`_
   * - Requests that meet
     - The rows of the base design and of eco2, with eco1's telltale palette row in place of the base palette row for the telltale palettes.
     - `Requests that meet in eco12`_
   * - Resets
     - As in the base design and in eco2.
     - `Resets in eco12`_

Registers in eco12
~~~~~~~~~~~~~~~~~~

The register map is the base design's with two added bits. Every other register, bit and reset value is as in the base design.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 10 50

   * - Address
     - Register
     - Bit
     - Reset
     - Function
   * - 0x002
     - ``STATUS``
     - 8 ``Q_OVERFLOW`` W1C
     - 0
     - Set by every line record that either path's queue drops. The register still resets to 0x000C0000.
   * - 0x003
     - ``IRQ_EN``
     - 8 ``Q_OVERFLOW`` RW
     - 0
     - Enables ``Q_OVERFLOW`` onto ``fault_irq`` and reads back as written. The register still resets to 0.

Bit 8 of both registers is reserved in the base design and in eco1, where it reads 0 and ignores writes. Software written for those revisions that writes ``IRQ_EN`` with bit 8 set enables the overflow interrupt on eco12, and a ``STATUS`` write with bit 8 set clears the flag.

No register holds the revision. Software tells eco2 and eco12 from the base design and eco1 by writing 0x100 to ``IRQ_EN`` and reading it back. Bit 8 then reads 1 on eco2 and eco12 and 0 on the base design and eco1. The write sets every enable from its data, and on eco2 and eco12 it enables the overflow interrupt, so it is made while ``Q_OVERFLOW`` is clear and the wanted enables are written after it. The base design and eco1 read alike in every register, and so do eco2 and eco12. They differ only in record word 2, which the ports do not show, so firmware that depends on the meaning of a telltale mismatch must be given the revision in some other way.

Dropped records and record word 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record whose word 2 is 0 (a line without a visible telltale pixel, or any line while the telltale layer is disabled) takes a queue slot like any other record, is dropped at a full queue like any other, and sets ``Q_OVERFLOW`` when it is dropped. With path B disabled, path A's queue fills after 64 lines and sets the flag whatever the telltale layer shows, as described in `Overflow flag`_.

The four words of a dropped record are lost together and are never compared. When path B checks a line whose path A record was dropped, path A holds no record for that line, which is a pairing fault (see `Checking`_) and never a telltale mismatch, whatever word 2 path B holds for it. Word 2 of a stored record is compared as in eco1, so two words of 0 match.

Interrupts in eco12
~~~~~~~~~~~~~~~~~~~

``fault_irq`` follows the rule of `Registers in eco2`_. eco1's change reaches it only through ``fault_valid``. A rewrite of bits 23:0 of a telltale entry whose alpha is 0 in both paths' copies therefore gives neither a fault nor an interrupt at any time. A palette write that gives a mismatch under the rules of `Checking in eco1`_ raises ``fault_irq`` only through the logged fault, with ``IRQ_EN.FAULT`` set. ``Q_OVERFLOW`` follows the queues alone, so the telltale layer never sets or clears it.

A ``STATUS`` or ``IRQ_EN`` write changes the flags or enables in the cycle after the core performs it, and ``fault_irq`` follows one cycle later, as after a dropped record. The core performs the access before ``reg_ack`` rises (see `Requests that meet in eco2`_), so ``fault_irq`` has followed the write by the second rising edge of ``clk_core`` after the rise of ``reg_ack``.

Requests that meet in eco12
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outcomes are those of `Requests that meet`_ and `Requests that meet in eco2`_, except for the telltale palettes. For those, the telltale palette row of `Checking in eco1`_ replaces the palette row of `Requests that meet`_, which still holds for the graphics palettes. A write to a telltale entry whose alpha is 0 in both paths' copies, before and after the write, therefore gives no mismatch at any time, and the vertical-blanking window applies to a telltale write only where it changes an entry that is visible in either copy or changes an alpha from or to 0.

The changes add no resource that both use. A telltale palette access and a ``STATUS`` or ``IRQ_EN`` access are two register accesses, which the register port performs one at a time, and a telltale palette write does not change when a record is written or dropped. No other pair of requests has an outcome of its own in eco12.

Resets in eco12
~~~~~~~~~~~~~~~

Both resets act as described in `Resets`_ and `Resets in eco2`_. A reset changes no palette entry, so the telltale entries with a nonzero alpha are the same after it as before it. Which pixels record word 2 takes also depends on the settings. ``rst_core_n`` returns the pending set to its reset values, in which the telltale layer is enabled (``LAYER_EN`` bit 2) and read from ``TT_ADDR`` = 0 with ``TT_STRIDE`` = 3072, so a frame started after a core reset without new settings takes its telltale index bytes from there. ``rst_reg_n`` changes no setting.
