Design plan
===========

The scanout lockstep checker is the panel output stage of a 130 nm automotive instrument-cluster display controller. It scans out one 2880 x 1080, 60 Hz panel at two pixels per cycle of ``clk_core`` (118.8 MHz, half the 237.6 MHz pixel rate) and checks its own result. Path A fetches three layers over AXI port A, blends them and drives the panel. Path B is a second fetch-and-blend path of different design that computes the same lines again, 1 to 8 lines later. Both paths reduce every line to CRC-32 signatures, and the checker compares the two records of each line and reports the first mismatch. This is the trailing-copy lockstep of *Evaluation of Fault-Tolerance Methods in Commercial Off-The-Shelf FPGAs Used in Harsh Environments* (Section 1.1), in which the second copy runs behind the first and the comparison waits for its result.

The block is implemented flat, as one level named ``scanout_lockstep``, in IHP SG13G2 with the kit's SRAM macros. The behaviour at the ports and registers is specified in :doc:`interface`. This document gives the structure, the sizes and margins behind it, the floorplan and the clocking.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Function
   * - Read manager
     - ``fetch_a``, ``fetch_b``
     - ``u_fetch_a``, ``u_fetch_b``
     - AXI read requests, credits, beat staging, FIFO write and read sides, underflow substitution and realignment, the path's frame settings
   * - Lane pipelines
     - ``lanes_a``, ``lanes_b``
     - ``u_lanes_a``, ``u_lanes_b``
     - Palette lookup, two-stage alpha blend, two lanes
   * - Signatures
     - ``signature_a``, ``signature_b``
     - ``u_signature_a``, ``u_signature_b``
     - Four CRC-32 engines per lane, line record, signature queue
   * - Checker
     - ``checker``
     - ``u_checker``
     - Record pairing, comparison, fault log
   * - Video timing
     - ``video_timing``
     - ``u_video_timing``
     - Raster of path A, trailing raster of path B, path B start
   * - Register file
     - ``reg_file``
     - ``u_reg_file``
     - Registers, pending set and path B's settings copies, palette access, status and interrupt (``clk_core``)
   * - Register port
     - ``reg_port``
     - ``u_reg_port``
     - Four-phase handshake on ``clk_reg``
   * - Top
     - ``scanout_lockstep``
     -
     - Reset synchronisers, pixel output registers

SRAMs, clock gates and synchronisers are instantiated only through the wrappers ``sram_2p_512x32``, ``sram_1p_256x32``, ``sram_1p_256x64``, ``clock_gate`` (``sg13g2_slgcp_1``), ``sync_bit`` and ``reset_sync``. Synthesis keeps the hierarchy, so the floorplan scripts find each unit's cells by instance name.

Path B differs from path A wherever a common design error could hide.

.. list-table::
   :header-rows: 1

   * - Item
     - Path A
     - Path B
   * - Lane assignment
     - lane 0 even pixels
     - lane 0 odd pixels, swapped back in the record
   * - Base bursts
     - up to 16 beats
     - up to 8 beats
   * - Request order
     - round robin over base, graphics, telltale
     - lowest fill first
   * - Blend
     - ``s * a + d * (255 - a) + 127``, divided by 255 as ``(x * 32897) >> 23``
     - ``d +/- q`` with ``q`` from ``|s - d| * a + 127`` and ``(y + 1 + (y >> 8)) >> 8``
   * - CRC
     - one 32-bit (24-bit) parallel step
     - two chained 16-bit steps (16 and 8 for the output)
   * - Frame settings
     - loaded from the pending set
     - loaded from copies of the pending set held for path B, frame by frame

Nothing in the datapath is shared between the paths apart from the wrappers. Both blend forms are proved bit-exact over all 2^24 inputs, and both CRC forms equal to the byte-wise CRC-32, in the reference model (``make model``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per path
     - Size (um)
     - Area per path (um2)
   * - Base FIFO, one per lane, one ARGB pixel per word
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - 685.49 x 219.77
     - 301,300
   * - Index FIFO, graphics in words 0 to 255, telltale in 256 to 511, four indices per word
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - 685.49 x 219.77
     - 150,650
   * - Palette, 256 x 32 ARGB, per indexed layer and lane
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 4
     - 416.64 x 118.78
     - 197,952
   * - Signature queue, four words per line record, 64 records
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - 784.48 x 118.78
     - 93,181

Both paths hold 16 macros and 1,486,166 um2. The FIFOs write on port A and read on port B, both on ``clk_core``. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST pins to 0 and the bit masks to all ones.

Fetch and throughput
--------------------

Each base FIFO's read side takes one word in every active cycle, and each half of the index FIFO one word in every second cycle. A write port takes at most one word per cycle, so the FIFOs cannot gain level during an active line, and the level at the start of a line must carry it through the read latency. Credits reserve space for every outstanding beat, per base FIFO and per index half. At 400 cycles of latency a base FIFO has up to 400 words in flight, which leaves 112 of its 512 words, and an index half has 200 in flight, which leaves 56 of its 256. A burst must fit in that margin together with its staging, so base bursts are at most 16 beats (32 words per lane) and index bursts at most 4 beats (16 words per half). With 8 or 16-beat index bursts a half runs empty on every line.

The base and indexed layers need 12 of the 16 bytes per cycle that the R channel carries. A line of 2880 pixels is 720 base beats and 180 beats for each indexed layer. At the nominal raster (1800 cycles per line, 1440 of them active, 1100 lines per frame) the horizontal blanking lets each FIFO fill again before the next line.

The burst lengths and staging depths are confirmed by the cycle model of each read manager in the reference model (``make model``), whose results are given in `Sizes and margins`_.

Line records and the check path
-------------------------------

At the end of each line a path captures its eight signatures into a record register and writes them as four 64-bit words to its queue. Each record is tagged with its frame number (two bits) and line number, which pass beside the queue and not through it. Path A's signature unit keeps the tag of its oldest record and one flag per slot for a record of line 0. A record that arrives at a full queue is dropped, and later ones are dropped until the queue has emptied, so the records in a queue are consecutive lines. After a pop the new oldest record is therefore the next line of the same frame, or line 0 of the next frame when its flag is set. The checker takes every record of path B as soon as it is stored and keeps its tag in one of four job entries, so path B's unit keeps no tags.

Two frame bits are enough. Every record that path B stores removes path A's older records, and path B stores at least one record per frame, so path A's oldest record is at most one frame older than path B's. It is also at most one frame newer, because path B stores its last record of a frame at least two lines before path A writes line 0 of the frame after next, and the checker takes a record within a few tens of cycles. The difference lies within -1 to +1 frames, inside the window of -2 to +1 that two bits order.

In normal checking path A's queue holds at most ``TRAIL + 1`` records, but it holds more when path B renders a frame with fewer lines, until path B's next line 0 discards them, so a count of its records cannot tell a trailing path that has stopped. The checker flags a pairing fault instead when path A writes line ``TRAIL + 2`` of the frame after its oldest stored record, or any record of a later frame, which catches a stopped path within one frame and ``TRAIL + 2`` lines.

The checker starts when path B stores a record. It reads that record from path B's queue and the oldest record of path A's queue, which sit at opposite sides of the die, and compares their tags while the first words arrive. When path A's record is older, the checker asks path A's unit to discard the records older than path B's tag, one per cycle, and then looks again. Its reads have priority over the paths' own record writes, which wait in the record registers. The budget counts from the cycle in which path B's output CRC takes the last pixel pair of the line.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - Last output CRC update
     - 1
   * - Record capture
     - 2
   * - Four record writes to path B's queue
     - 3 to 6
   * - Four reads of both queues (request register, SRAM, register beside each queue)
     - 7 to 12
   * - Register at the checker
     - 13
   * - Compare the last word, select the first mismatch
     - 14
   * - Fault output register
     - 15

The limit is 20 cycles, and the measured figure is given with the bench results.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Drives
   * - ``clk_core``
     - 8.417 ns (func), 40 ns (shift)
     - 0.05, 0.25 ns
     - everything but the register-port handshake
   * - ``clk_reg``
     - 20 ns (func), 40 ns (shift)
     - 0.05, 0.6 ns
     - ``reg_port``

``clk_core`` enters at the southwest corner and must reach the north and east port registers across the whole die. Every register lies within 0.55 ns of skew at the slow corner, which keeps 50 ps of the 0.6 ns limit, and within the insertion delay of release 1.1 (2.535 ns). Port budgets count from the mean clock arrival at the port registers, so the insertion delay does not enter them, but the port registers of each interface must stay within 0.5 ns of that mean. The clock network draws at most 28 mW at the typical corner on the workload run, 30% below release 1.1. ``clk_reg`` drives only ``reg_port`` and has a short local tree at the southwest.

An SRAM's clock-to-output at the slow corner is 6.6 ns for the two-port 512 x 32 and about 5.2 ns for the others, against the 8.417 ns period, and its input hold is up to 1.03 ns. Each macro's clock is therefore taken from a tap ahead of the registers around it, by 0.5 to 1.2 ns at the slow corner with 0.85 ns as the aim (see `SRAM clock lead`_), and its read data is captured in the channel rows directly below its pins.

Every register bank with an enable is clock-gated through ``clock_gate``, whose test enable is ``scan_en``. The two clocks meet only in the register handshake, which passes a request, an acknowledge and a busy level through two-flop synchronisers and moves address, data and read data as held, qualified words.

Clock tree
~~~~~~~~~~

Release 1.1's clock network drew 40.6 mW, half of the block's power on the workload run (r25). Its tree builder had been given no buffer list and took ``sg13g2_buf_16`` for every one of its 3,038 buffers. The 1,012 leaf buffers, each driving about six registers, drew 21.9 mW, and 634 dummy loads that the builder hangs on tree nets to even their loads drew 2.4 mW. The 86 clock gates hold 5,315 registers, but their enables are rarely on in the workload, so the 6,136 free-running registers set the figure. Their clock pins and the shortest wiring that reaches them draw about 5.3 mW whatever the tree.

The tree of release 2.0 is built as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Choice
     - Reason
   * - Leaves
     - Up to 8 registers (the fanout limit) within 100 um, on ``sg13g2_buf_8``
     - A ``buf_8`` takes half the internal energy of a ``buf_16`` and 8.6 fF at its input against 17 fF, and its stage is within 0.1 ns of the larger buffer at 8 loads. A ``buf_4`` leaf was about 0.15 ns slower at the slow corner and took the insertion delay to the limit. At 100 um the 911 leaves hold 7.3 registers on average, against 1,012 leaves with 6.5 at 60 um.
   * - Upper levels
     - The builder's H-tree from the pin, ``buf_8`` or ``buf_16`` on its wire segments every 300 um, ``buf_16`` at its root and at its ends
     - The H-tree keeps the branches alike in length, so that the skew comes from the leaves. Its ends drive up to 8 leaves over a few hundred microns. With ``buf_8`` at the root and the ends the skew was 0.56 ns at the tree stage.
   * - Dummy loads
     - None
     - They even out the loads of tree nets, which the H-tree already does, and drive nothing.
   * - Clock gates
     - Beside their registers, where placement puts them, each driving its own H-tree from the pin's tree
     - The builder traces every gate from the pin and balances the gated branches against the free ones with delay buffers on the free side. It placed 57 of them, which draw about 1.3 mW. A topology that balanced the gated branches without them would need the gates placed at one depth of a common tree, and the gates sit in the units, at distances from the pin that the floorplan sets.
   * - SRAM clock pins
     - A ``buf_8`` beside each macro's pins, fed by a ``buf_16`` that stands beside the load of the tree net that brings the pins 0.85 ns ahead of their registers
     - Unchanged from release 1.1 (r14). The 16 feeds and taps draw about 0.9 mW and meet the window at every macro.
   * - Double-width wiring
     - Tree nets whose farthest load lies more than 200 um from the driver, on Metal4 and Metal5
     - About 160 of the 2,800 tree nets. A leaf net never reaches that length.
   * - Trim
     - Ahead of detailed routing, on global-route parasitics, as in release 1.1
     - Leaves more than 0.2 ns after the median register move, and leaves more than 0.45 ns before the latest get a buffer. On this tree neither happens, because the spread at global route is 0.35 ns.

Two other structures were considered and not built. A trunk of ``buf_16`` from the pin to the die centre could take an estimated 0.2 ns off the way from the pin to the tree's root, which passes a repair buffer on a 1.2 mm wire. In r07 such a trunk made the builder start below the gates' split, and 46 of 84 gates stayed off their target. A branch along each macro column, in place of the die-wide SRAM feeds, would save part of the feeds' 0.7 mW but needs a tap of its own, timed against registers on both sides of the column. Neither was tried for this release, and neither is needed for the targets.

Each choice was judged at the tree stage with ``scripts/clock_report.tcl`` and a power estimate on the workload's activity (``scripts/clock_power/tree.tcl`` with ``CLOCK_POWER_ACTIVITY``), and the chosen tree again at global route. The estimate came within 1% of sign-off on release 1.1's tree (40.95 mW at the tree stage against 40.60 mW signed off).

.. list-table::
   :header-rows: 1

   * - Tree (from release 1.1's placement)
     - Insertion (ns, slow)
     - Skew (ns, slow)
     - Clock power (mW)
   * - Release 1.1 (r24), tree stage
     - 2.350
     - 0.406
     - 40.95
   * - Leaves ``buf_4``, 60 um, no dummy loads
     - 2.534
     - 0.402
     - 22.45
   * - Leaves ``buf_2``, 60 um
     - 2.794
     - 0.611
     - 20.66
   * - Leaves ``buf_4``, two levels of clustering
     - 2.539
     - 0.493
     - 18.75
   * - Leaves ``buf_8``, 60 um
     - 2.389
     - 0.385
     - 27.11
   * - Leaves ``buf_8``, 100 um, segments ``buf_2`` to ``buf_8``
     - 2.412
     - 0.379
     - 23.52
   * - Leaves ``buf_4``, 100 um, segments ``buf_8`` and ``buf_16``
     - 2.461
     - 0.419
     - 20.60
   * - Everything ``buf_8``, 100 um
     - 2.512
     - 0.560
     - 21.26
   * - Leaves ``buf_8``, 100 um, segments ``buf_8`` and ``buf_16`` (chosen)
     - 2.317
     - 0.317
     - 24.82
   * - Release 1.1 (r24), global route
     - 2.592
     - 0.730
     - 
   * - Chosen, global route
     - 2.285
     - 0.353
     - 25.90

In release 1.1 the latest register came out 0.26 ns later at sign-off than after the trim at global route, and the spread 0.17 ns wider. That register hung on a leaf that the trim had moved onto an H-tree end with 0.47 pF of load, and the leaf's stage took 0.44 ns at sign-off against 0.31 ns on its old net at global route. The chosen tree starts from 0.35 ns at global route with nothing to trim.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead of a macro is the mean clock arrival at the registers that feed and capture it minus the arrival at its clock pin, both taken midway between early and late, as the clock report measures it. A larger lead moves the macro's capture and launch earlier. Its input paths lose setup slack and gain hold slack by the same amount, and its read data paths gain setup slack and lose hold slack. The lead is therefore bounded from below by input hold and read data setup, and from above by input setup and read data hold.

The kit's Liberty views give the following figures. Setup and hold are the worst of rise and fall at a clock slew of 0.06 ns. The read delay is taken at 10 fF, and its lowest value at 1.4 fF.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - 2P 512 x 32
     - 1P 256 x 32
     - 1P 256 x 64
   * - Read clock-to-output, slow
     - 6.60
     - 5.18
     - 5.20
   * - Read clock-to-output, fast, lowest
     - 2.37
     - 1.85
     - 1.86
   * - Data input hold, slow, data slew 0.35 to 0.03 ns
     - 0.74 to 1.03
     - 0.61 to 0.90
     - 0.77 to 1.05
   * - Address hold, slow, same slews
     - 0.58 to 0.88
     - 0.58 to 0.88
     - 0.58 to 0.88
   * - Data input setup, slow, same slews
     - -0.85 to -0.57
     - -0.74 to -0.45
     - -0.82 to -0.53
   * - Enable and write-enable setup, slow, same slews
     - 0.42 to 0.69
     - 0.42 to 0.69
     - 0.42 to 0.69

Hold grows with the clock slew and falls as the data edge slows, so a strong driver next to the pin is the worst case. Almost every flop is ``sg13g2_sdfrbpq_1`` after scan replacement, with a clock-to-Q of 0.34 to 0.42 ns at the slow corner and 0.16 to 0.19 ns at the fast corner, a setup of 0.34 ns (slow) and a hold of -0.10 ns (fast). ``sg13g2_dfrbpq_1`` is about 0.04 ns faster and is not left in the netlist. With the 0.05 ns hold and 0.25 ns setup uncertainty and the 5% derate, these figures alone bound the lead at the slow corner as follows. They leave out the wires, the derate on the clock branches and the spread of the registers around their mean.

.. list-table::
   :header-rows: 1

   * - Bound at the slow corner (ns)
     - 2P 512 x 32
     - 1P 256 x 32
     - 1P 256 x 64
   * - Lowest lead at which a data input meets hold without delay cells
     - 0.76
     - 0.63
     - 0.78
   * - Lowest lead for read data setup
     - -0.90
     - -2.39
     - -2.36
   * - Highest lead for read data hold (fast corner, scaled)
     - 4.28
     - 3.38
     - 3.39

Input hold binds at the slow corner. The same inputs need 0.64 ns at the typical corner and 0.54 ns at the fast corner, scaled to the slow lead.

The paths themselves were measured on the routed database of run r07 (``build/r07/results/ihp-sg13g2/scanout_lockstep/base/6_final.odb``) with the sign-off extraction of each corner (``build/signoff/full/parasitics/*.spef``) and the functional constraints (``constraints/func.sdc``), with the derate and reconvergence pessimism removal. The worst setup and hold slack into every timed input (818 pins) and out of every read data pin was taken at the three corners. This reproduces the sign-off hold misses of -0.167 ns at the slow corner at ``A_DIN[21]`` of path A's index FIFO and -0.082 ns at the fast corner at ``B_ADDR[5]`` of path B's base FIFO 0. Against this extraction the taps lead by 0.016 to 0.602 ns at the slow corner, where the flow's own extraction gave 0.027 to 0.580 ns. A change of d in the slow lead is a change of 0.714 d at the typical corner and 0.536 d at the fast corner, which are the slopes of the measured leads over the 16 macros. Each slack was converted to the slow lead at which it reaches zero, and a macro's bounds are the tightest over its pins and corners.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Lead in r07
     - Lowest, inputs as routed
     - Lowest, input hold repaired
     - Highest
   * - 2P 512 x 32
     - 6
     - 0.016 to 0.602
     - 0.62
     - -0.22
     - 3.79
   * - 1P 256 x 32
     - 8
     - 0.248 to 0.484
     - 0.39
     - -1.25
     - 3.21
   * - 1P 256 x 64
     - 2
     - 0.397 to 0.408
     - 0.33
     - -1.08
     - 3.24
   * - All
     - 16
     - 0.016 to 0.602
     - 0.62
     - -0.22
     - 3.21

Without added delay the inputs need 0.05 to 0.62 ns depending on the macro, because the wires and edges of each input differ. The highest of these is the hold of ``A_DIN[21]`` of path A's index FIFO at the slow corner. That input is driven through an ``sg13g2_buf_16`` with a 0.13 ns edge, at which the macro's hold is 0.94 ns, from a register whose clock arrives early among the registers around the macro. With input hold repaired, the bottom is the read data setup of path A's base FIFO 1 (+0.825 ns at ``B_DOUT[9]`` at a lead of 0.601 ns). The top is the read data hold of the palettes at the fast corner, and input setup never binds (5.27 ns or more at the slow corner).

Hold repair can lower the bottom of the window from 0.62 ns to -0.22 ns. The setup it costs is no limit, because every input keeps over 5 ns, and the cost is cells in the channels. The SRAM inputs of r07 carry delay cells on only 2 of their 1,022 connected pins. The delay that r07's inputs would need is as follows.

.. list-table::
   :header-rows: 1

   * - Lead at the slow corner (ns)
     - Inputs that need hold delay
     - Largest delay at the slow corner (ns)
   * - 0.2
     - 67
     - 0.42
   * - 0.3
     - 19
     - 0.32
   * - 0.35
     - 13
     - 0.27
   * - 0.4
     - 9
     - 0.22
   * - 0.5
     - 7
     - 0.12
   * - 0.6
     - 1
     - 0.02
   * - 0.7
     - 0
     - 0

The clock report checks the lead at the slow corner against 0.5 to 1.2 ns, and the tree aims at 0.85 ns. At 0.5 ns the data paths of r07 need at most 0.12 ns of delay on 7 inputs, an input driven straight from a register beside its pin needs at most 0.28 ns, and the read data keeps at least 0.72 ns of setup slack. At 1.2 ns the read data keeps at least 1.08 ns of hold slack at the fast corner. In r07 the taps landed from 0.33 ns below to 0.25 ns above their aim, and that spread about 0.85 ns stays inside the window. The earlier window of 0.3 to 0.4 ns lay below the lead at which the inputs meet hold on their own, and the inputs depended on their wires and edges for hold.

The following was not measured. The bounds hold for the data paths of r07 with only the lead moved. A new tree also changes the tap's wire and slew, the derate on its branch, the reconvergence credit and the arrivals of the registers around it, and a slower clock edge raises the macro's hold (by about 0.04 ns at 0.19 ns of clock slew). Whether the tree offers nets 0.85 ns early within the taps' reach, mainly at the east edge, was not tried. Only functional mode was analysed, with neither the shift constraints nor the tied BIST ports, and the ECO databases of r07 were not examined. The extraction left 840 drivers unannotated, which were not identified.

Test
----

Every flip-flop is replaced by its scan twin, and eight chains are stitched by location after global placement, with lengths within 10% of each other. The ``clk_reg`` flops form the tail of one chain behind a lockup latch. ``test_mode`` bypasses the reset synchronisers, and no chain ends on a synchroniser's first stage.

Floorplan
---------

The outline is 1.5:1 and sized for 46% starting utilisation, counting macros, from the area of the synthesis at RTL freeze. It is fixed from then on.

Path A lies in the west half and path B in the east half, mirrored, because their AXI ports are on those halves of the north edge. Keeping the two paths apart also keeps a local defect from corrupting both. Each path's macros form a column against its outer edge, from north to south: base FIFO lane 0, base FIFO lane 1, index FIFO, the four palettes and, at the south edge, the signature queue. SRAM pins are all on the macro's lower edge, so the FIFOs and palettes stand upright with their pins facing the channel below them, and the queues are flipped to face north. The channel rows hold each macro's input and capture registers, its hold buffers and its tie cells. Soft blockages keep the channel mouths from filling with other logic.

Each path's logic lies in the band between its macro column and the centre line. The read manager sits under its AXI pins, the staging beside the FIFO channels, the lane pipelines at mid-height beside the FIFO and palette channels, and the record writer beside the queue. The checker, the register file, ``reg_port`` and video timing are in the south centre between the two queues. The pixel output leaves path A's lanes through two register stages along the south band and reaches the east edge in a window of at least 150 um kept free of macros and of any macro's pin channel, where the ``pix_`` pins sit.

Signals route on Metal1 to Metal5. The 128-bit read buses, FIFO data and blend lanes stay in the logic band and the channels, because the macros block Metal1 to Metal4 and Metal5 over them is shared with the grid.

Power grid
----------

Metal1 and Metal5 both run horizontally in this kit and TopMetal1 vertically. The Metal1 follow-pin rails therefore connect to vertical TopMetal1 stripes through via stacks at every crossing. Horizontal Metal5 stripes are placed over each SRAM, per macro, where they cross its vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), and connect up to TopMetal1. The block's supply pins are the TopMetal1 stripes, for the chip's TopMetal2 grid to land on, and the block draws nothing on TopMetal2. Static IR drop is judged against 2% of the supply per rail, with feed points where the chip's TopMetal2 straps are assumed to cross the block.

Late changes
------------

Two changes will be made as ECOs on the routed base, each adding or moving at most 300 cells, with the floorplan, clock tree and other placement frozen. The first gates the telltale CRC enable with nonzero alpha in every lane of both paths, so the telltale enable is its own signal beside the CRC data register and the telltale palette-to-signature path keeps spare slack and free sites. The second adds a sticky signature-queue overflow flag and its interrupt enable in the reserved bit 8 of ``STATUS`` and ``IRQ_EN``, so the register file's area keeps free sites and its clock-gate leaves room for two more flops.

Sizes and margins
-----------------

Each figure names the run that made it. Model figures come from ``make model`` (``python3 model/run_all.py``), and flow figures from the runs recorded in ``runs/``.

Fetch margins
~~~~~~~~~~~~~

A write port stores at most what the lanes read during an active line, so every cycle in which a write port idles is lost until the blanking. An index beat takes four write cycles, so an index half must be able to stage a whole 4-beat burst, or each index burst stalls the in-order R channel behind it. The base staging must keep the base write port busy while the index beats of a round arrive. The cycle model therefore needs 4 base beats and 4 beats per index half at the least, and 6 and 4 leave a full margin. The RTL stages differently in each path, and each depth was confirmed on the path's own unit bench and on the workload run.

.. list-table::
   :header-rows: 1

   * - Item
     - Path A
     - Path B
     - Source
   * - Base burst, index burst (beats)
     - 16, 4
     - 8, 4
     - plan
   * - Staging (beats of 128 bits)
     - 5 base, 6 shared by the index halves
     - 9 shared by all destinations
     - RTL (cycle model: 6 base and 4 per index half)
   * - Lowest FIFO level at 400 cycles, base lane / graphics / telltale (words)
     - 71 / 39 / 32
     - 87 / 39 / 32
     - cycle model at 6 and 4
   * - Highest read latency without underflow (cycles)
     - 464
     - 464
     - cycle model at 6 and 4
   * - Pixels per cycle at 2880 pixels and 400 cycles
     - 2.000
     - 2.000
     - cycle model, and ``FIGURE pixels_per_cycle`` of ``workload``

With 8 or 16-beat index bursts and the same staging the model gives 0.000 and 0.711 pixels per cycle, which confirms DR-2.

Check latency
~~~~~~~~~~~~~

The checker starts reading word 0 of both queues in the cycle after path B's record is done and compares the tags meanwhile. Path B's record is done 6 cycles after its output CRC takes the last pixel pair, and queue data arrives 3 cycles after the read (request register, SRAM, register beside the queue), then is registered at the checker. A mismatch in word ``k`` is logged 12 + ``k`` cycles after the last CRC update, and a pairing fault after 8. The worst case is 15 cycles against the limit of 20, and the ``inject`` run measures 14 cycles for its mismatch. A discard of older records of path A logs its pairing fault after 8 cycles, and the comparison that follows comes about one cycle later for each discarded record.

Cell count and ``LAYERS``
~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the full RTL with three layers (run r01) gave 49,974 cells without buffers and ties (933,454 um2), with 3,650 buffers, 49 tie cells and the 16 macros. The count lies nearer to 31,000 than to 24,000, so ``LAYERS`` stays 3. The count is 1.6 times the plan's estimate. Most of the difference is in the read managers (staging and credit logic, about 10,000 cells each) and in the lanes (about 10,000 each), whose alignment delay lines hold the base and palette words until the blend is done.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (first synthesis)
   * - ``fetch_a``, ``fetch_b``
     - 10,400, 9,400
   * - ``lanes_a``, ``lanes_b``
     - 9,600, 10,800
   * - ``signature_a``, ``signature_b``
     - about 5,000 each
   * - ``checker``, ``reg_file``, ``reg_port``, ``video_timing``
     - about 2,700 together

Outline
~~~~~~~

The core is the synthesised area including macros divided by 0.46, at 1.5:1, and never lower than the macro column needs. The column is 1,253 um of macros, six 50 um channels, one shared channel of 1.5 times that between the last palette and the queue, a 160 um band under the queues for the pixel output, and a row of snapping per channel.

At RTL freeze (commit 06bd796, run r04) synthesis gives 969,588 um2 of cells and 1,486,170 um2 of macros. Divided by 0.46 this is 5,338,600 um2, or 2,829.9 x 1,886.6 um at 1.5:1, which is taller than the macro column needs, so the area rule sets the outline. Rounded up to whole sites (0.48 um) and rows (3.78 um), the core is 2,830.08 x 1,890.00 um (500 rows, 1.497:1), and the die is 2,850.08 x 1,910.00 um with a 10 um margin. Utilisation at the floorplan is 45.9% of the synthesised area, because of the rounding. The outline is fixed at these figures (``CORE_SIZE`` in ``flow/config.mk``), and ``flow/die.tcl`` still derives it and prints both. Run r01, on the RTL before freeze, had a core of 2,828.2 x 1,886.2 um.

Scan chains
~~~~~~~~~~~

The placed trial (run r01) holds 11,444 scan flops in 8 chains of 1,430 or 1,431. Chain 0 holds 1,338 ``clk_core`` flops, the lockup latch and the 93 ``clk_reg`` flops.
