Integration notes
=================

``scanout_lockstep`` is a hard block with 16 SRAM macros, placed once on the chip beside the AXI fabric bridge and the panel transmitter. This page lists what the chip must provide around it. The behaviour at the ports is specified in :doc:`interface`.

AXI read ports
--------------

Each read port issues INCR bursts of 16-byte beats with ID 0, and never issues a burst that crosses a 4 KB boundary. The signals below are not ports of the block, and the bridge must drive them with these values.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
     - Meaning
   * - ``ARID``
     - 0
     - one ID, so read data returns in order
   * - ``ARSIZE``
     - 3'b100
     - 16 bytes per beat
   * - ``ARBURST``
     - 2'b01
     - INCR
   * - ``ARLOCK``
     - 0
     - normal access
   * - ``ARCACHE``
     - 4'b0011
     - normal, non-cacheable, bufferable
   * - ``ARPROT``
     - 3'b000
     - unprivileged, secure, data
   * - ``ARQOS``
     - 0
     - no priority

The two ports must reach the same memory image, because path B recomputes path A's lines from the same addresses. A bridge that returns different data to the two ports for one address (a cache between them, say) produces mismatches.

The bridge must be reset together with ``rst_core_n``. A core reset in mid-traffic leaves read data in flight, and the block does not accept it after the reset.

Resets and test mode
--------------------

Both resets are asynchronous inputs, released inside the block through two-stage synchronisers. ``rst_core_n`` also has a synchroniser on ``clk_reg``, through which the register port sees the core's reset. They may be released in either order. To leave scan shift, both resets must be asserted before ``test_mode`` falls and held for at least two cycles of each clock afterwards, because the flip-flops hold scan data until then.

Clocks
------

``clk_core`` and ``clk_reg`` enter at the southwest corner and are unrelated. The block's clock tree starts at the pins. The port budgets of the interface tables count from the mean clock arrival at the registers of each clock, so the chip's budget for the AXI bridge, the panel transmitter and the fault logic does not include the block's insertion delay. The chip's tree must deliver its own edge to the bridge, the transmitter and the fault logic at that mean arrival after the block's clock pin, at each corner. Every port register lies within 0.5 ns of it.

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - every ``clk_core`` register (the budgets' reference)
     - 2.161
     - 1.424
     - 1.009
   * - AXI port A
     - 2.146
     - 1.418
     - 1.011
   * - AXI port B
     - 2.184
     - 1.441
     - 1.026
   * - pixel outputs
     - 2.175
     - 1.437
     - 1.026
   * - fault outputs
     - 2.218
     - 1.447
     - 1.014
   * - every ``clk_reg`` register (the budgets' reference)
     - 1.070
     - 0.687
     - 0.466
   * - register port
     - 1.082
     - 0.697
     - 0.473

The figures are mean clock arrivals after the clock pin on sign-off's extraction of the base revision (run r38), from ``scripts/clock_report.tcl``. The tree is built by the flow of release 2.0 on each new placement, so the figures move with each layout. Release 2.1's (run r34) were 2.112, 2.116, 2.148, 2.116 and 2.080 ns at the slow corner for every ``clk_core`` register and the four interfaces, and 1.095 and 1.107 ns for ``clk_reg`` and the register port, up to 0.14 ns from these. The ECO revisions change no clock tree cell, and a new flop joins an existing leaf net, so the clock reports of eco1, eco2 and eco12 (run r39) give every mean of the table within 1 ps of the base's.

Pins
----

The pin order is the committed ``flow/pin_order.cfg``: AXI port A on the west half of the north edge, AXI port B on the east half, the ``pix_`` pins in a window near the south end of the east edge, and the register port, fault outputs, test pins and resets along the south edge, with the two clocks at the southwest corner. Pins are on Metal2 (north and south edges) and Metal3 (east and west edges).

Power
-----

The block's supply pins are its TopMetal1 stripes, 2.2 um wide over the full height of the block, at a pitch of 75.6 um for each net: 37 VDD stripes centred at x = 61.48 um + 75.6 um k and 38 VSS stripes at x = 23.68 um + 75.6 um k. The chip's TopMetal2 grid lands on them, and the block draws nothing on TopMetal2. Static IR drop inside the block is analysed with feed points where the chip's TopMetal2 straps are assumed to cross those stripes. The straps are assumed horizontal, at a pitch of 150 um for each net, with VDD straps at y = 75 um + 150 um k and VSS straps at y = 150 um + 150 um k from the block's origin. A chip grid with a wider pitch must be analysed again. The chip's own drop down to TopMetal2 adds to the block's, so the 2% limit per rail is shared between the two levels. The block takes 0.5% of it (6 mV of the 1.2 V supply) and leaves 1.5% (18 mV) to the chip's grid down to the TopMetal2 straps. Sign-off's static analysis of the block at the feed points above is well inside that share (see the README for the figure of each run).

Sign-off's power on the workload run at the typical corner, for the record runs of the current layout (r38 for the base, r39 for eco1, eco2 and eco12), rounded to 0.01 mW:

.. list-table::
   :header-rows: 1

   * - Revision
     - Total (mW)
     - Clock network (mW)
     - Registers (mW)
     - Logic (mW)
     - SRAM macros (mW)
   * - base
     - 65.33
     - 23.97
     - 34.85
     - 3.65
     - 2.86
   * - eco1
     - 65.25
     - 23.93
     - 34.80
     - 3.66
     - 2.86
   * - eco2
     - 65.36
     - 23.98
     - 34.86
     - 3.66
     - 2.86
   * - eco12
     - 65.28
     - 23.94
     - 34.81
     - 3.67
     - 2.86

Release 2.1's base drew 64.49 mW, 23.13 mW of it in the clock network (run r34), release 2.0's 65.83 mW, 24.35 mW of it in the clock network (run r30), and release 1.1's 82.17 mW, 40.60 mW of it in the clock network. The workload is the bench's ``workload`` run, whose clock gates are rarely enabled, so a chip whose traffic enables them more often draws more.

The abstract carries the stripes as the ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) pins on TopMetal1, with the rectangles of the block's special wiring. TopMetal1 is obstructed everywhere else, with a gap of the layer's minimum spacing (1.64 um) on either side of each stripe, so that a via landing on a stripe keeps its spacing to the obstruction. Metal1 to Metal5 are obstructed over the whole block. ``make top-grid`` places the abstract in a small top, builds the straps above with pdngen, and fails unless every crossing of a strap and a stripe of the same net gets a via on the stripe that keeps that spacing to the obstruction. The base revision's abstract has all 481 VDD and 456 VSS crossings connected (run r21).

Hand-off views
--------------

``make views`` builds the views of each revision from its finished database into ``build/views/base``, ``build/views/eco1``, ``build/views/eco2`` and ``build/views/eco12`` (``make views-base`` and so on for one revision). The revisions share the outline, the pins and the pin order.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scanout_lockstep.gds``
     - the layout, with the SRAM macros' own layouts merged
   * - ``scanout_lockstep.lef``
     - the abstract: the signal pins, the supply stripes as TopMetal1 pins, and the obstructions described under Power
   * - ``scanout_lockstep_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, each written in a session with its corner alone
   * - ``scanout_lockstep.v``
     - the netlist, with scan inserted
   * - ``scanout_lockstep_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the extraction, with the capacitance at the slow and fast corners scaled by 1.12 and 0.88 as in sign-off
   * - ``scanout_lockstep_func.sdc``, ``scanout_lockstep_shift.sdc``
     - the constraints of each mode, written out with their sourced parts
   * - ``scanout_lockstep_pins.csv``
     - every pin with its direction, layer, edge and position

``make top-grid`` checks an abstract against the chip's straps (``TOP_GRID_LEF`` selects the file, ``build/views/base/scanout_lockstep.lef`` by default). The views of releases 1.1 (run r24), 2.0 (run r32) and 2.1 (run r37) and of run r38 pass it. Those of release 1.0 (run r20) obstruct the whole of TopMetal1, the stripes included, and fail it.

The timing models are written from the functional constraints without their driving cell on the inputs, because a model would otherwise count that cell's delay into every arc. The chip's own constraints drive the clock and data pins from their real sources. No chip-level timing has been run on the views.

The outputs ``axi_a_araddr[3:0]``, ``axi_b_araddr[3:0]``, ``axi_a_arlen[7:4]`` and ``axi_b_arlen[7:3]`` are constant, because bursts start on 16-byte boundaries and are never longer than the read managers ask, so the models give them no clock-to-output arc. Path A's read manager counts its beats and reads ``axi_a_rlast`` only in a simulation assertion, so that input is left unconnected in the netlist and has no timing arc.

Revisions
---------

The late changes are made as ECOs on routed databases. Revisions eco1 and eco2 each take one change on the base revision's database. A part with both changes is revision eco12, which eco2's script builds on eco1's finished database. That script missed setup at the slow corner when it was run on eco1's database in run r17, so eco12 has a sign-off of its own, configured in ``signoff/eco12.toml``. The behaviour of every revision at the ports and registers is specified in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Revision
     - Ports
     - Registers
     - Interrupt
   * - ``eco1``
     - none
     - none. Record word 2 (the telltale signature) takes only pixels whose telltale alpha is nonzero.
     - none
   * - ``eco2``
     - none
     - ``STATUS`` bit 8 (``Q_OVERFLOW``, W1C) and ``IRQ_EN`` bit 8 (RW)
     - ``fault_irq`` also rises while ``Q_OVERFLOW`` and its enable are both set
   * - ``eco12``
     - none
     - ``STATUS`` bit 8 (``Q_OVERFLOW``, W1C) and ``IRQ_EN`` bit 8 (RW), as in eco2. Record word 2 as in eco1.
     - as in eco2

``flow/eco12.tcl`` runs ``flow/eco2.tcl`` under the name eco12, as a stepping from eco1's masks would take the second change, and eco12's RTL is the base's with eco1's patch and then eco2's. Its bench has the base's eleven runs and one run that holds eco2's ``queue_flag`` test and then, after a reset of both domains, eco1's ``telltale`` test. ``make views-eco12`` builds its views, the same files as for the other revisions, into ``build/views/eco12``.

Metal fill
----------

The block carries no metal fill. Its layout passes the kit's main DRC rules without fill, and density is left to the chip's fill, which must cover the block's area as well.
