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

Both resets are asynchronous inputs, released inside the block through two-stage synchronisers. They may be released in either order. To leave scan shift, both resets must be asserted before ``test_mode`` falls and held for at least two cycles of each clock afterwards, because the flip-flops hold scan data until then.

Clocks
------

``clk_core`` and ``clk_reg`` enter at the southwest corner and are unrelated. The block's clock tree starts at the pins. Port timing counts from the mean clock arrival at each interface's port registers, so the chip's budget for the AXI bridge, the panel transmitter and the fault logic does not include the block's insertion delay.

Pins
----

The pin order is the committed ``flow/pin_order.cfg``: AXI port A on the west half of the north edge, AXI port B on the east half, the ``pix_`` pins in a window near the south end of the east edge, and the register port, fault outputs, test pins and resets along the south edge, with the two clocks at the southwest corner. Pins are on Metal2 (north and south edges) and Metal3 (east and west edges).

Power
-----

The block's supply pins are its TopMetal1 stripes. The chip's TopMetal2 grid lands on them, and the block draws nothing on TopMetal2. Static IR drop inside the block is analysed with feed points where the chip's TopMetal2 straps are assumed to cross those stripes. The straps are assumed horizontal, at a pitch of 150 um for each net, with VDD straps at y = 75 um + 150 um k and VSS straps at y = 150 um + 150 um k from the block's origin. A chip grid with a wider pitch must be analysed again. The chip's own drop down to TopMetal2 adds to the block's, so the 2% limit per rail is shared between the two levels.

Hand-off views
--------------

For each revision (base and the two late changes) the hand-off is the GDS, the LEF abstract, Liberty timing models per corner, the netlist, SPEF, SDC and the pin order. ``make views`` builds them from the finished database into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``6_final.gds``
     - the layout, with the SRAM macros' own layouts merged
   * - ``scanout_lockstep.lef``
     - the abstract with its pins and blockages
   * - ``scanout_lockstep_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models, each written in a session with its corner alone
   * - ``6_final.v``
     - the netlist, with scan inserted
   * - ``6_final.spef``
     - the flow's extraction at the nominal corner
   * - ``scanout_lockstep.sdc``
     - the functional constraints, written out with their sourced parts

The timing models were written from the flow's constraints, which give ``clk_core`` and ``clk_reg`` a driving cell, so their arcs include that cell's delay. The chip's own constraints should drive the clock pins from the real source. The views of run r05 were built, but no chip-level timing has been run on them.
