r21: supply pins on the abstract's TopMetal1
============================================

The block's supply pins are its TopMetal1 stripes, and the chip's TopMetal2 straps must drop vias onto them (``doc/integration.rst``, Power). Up to release 1.0, ``make views`` wrote the abstract with ``write_abstract_lef -bloat_occupied_layers``, which gives every occupied layer one obstruction over the whole block. On TopMetal1 that obstruction (``RECT 0.335 0 2850.08 1910``) covers the VDD and VSS pins as well, so a chip router or DRC sees metal of no net under every via that lands on a stripe.

What the tool writes
--------------------

``write_abstract_lef`` of this OpenROAD (26Q2) was run on the base revision's ``6_final.odb`` with each of its options. None of them leaves the stripes free on TopMetal1 while keeping the lower layers closed.

.. list-table::
   :header-rows: 1

   * - Option
     - TopMetal1 obstruction
     - Lower layers
   * - ``-bloat_occupied_layers`` (release 1.0)
     - one rectangle over the block, stripes included
     - one rectangle each, Metal1 to Metal5
   * - none (default bloat factor)
     - one rectangle, 22.58 to 2821.98 um, stripes and gaps included
     - 8 rectangles on Metal1 with the block's edges open, 4,011 to 7,838 on Metal2 to Metal5
   * - ``-bloat_factor 0``
     - the 75 stripes themselves, on top of the pins
     - 2,757,708 rectangles on Metal1, a 161 MB file

Every variant writes the supply pins from the pins that pdngen made of the stripes (``-pins TopMetal1`` in ``flow/pdn.tcl``): 111 rectangles for VDD and 114 for VSS, that is each stripe and a 1.64 um box at either end of it.

Fix
---

``flow/view_abstract.tcl`` still calls ``write_abstract_lef -bloat_occupied_layers``, to a file of its own, and keeps the signal pins and the lower layers as written. It then writes each supply pin again from the TopMetal1 rectangles of that net's special wiring in the database, and replaces the TopMetal1 obstruction with the die area less every stripe grown by the layer's minimum spacing (1.64 um). The gap is kept because a via landing on a stripe would otherwise sit at zero spacing from the obstruction. TopMetal2 carries nothing, as before. The script stops with an error when a supply net has no TopMetal1 wiring, a supply pin is not found in the tool's file, or the file has no obstruction section. The log reports::

   [INFO FLW-0924] view_abstract: VDD has 37 TopMetal1 pin shapes
   [INFO FLW-0924] view_abstract: VSS has 38 TopMetal1 pin shapes
   [INFO FLW-0925] view_abstract: 76 TopMetal1 obstructions between the stripes

The new abstract holds::

     PIN VDD
       DIRECTION INOUT ;
       USE POWER ;
       PORT
         LAYER TopMetal1 ;
           RECT  60.38 0 62.58 1910 ;
           RECT  135.98 0 138.18 1910 ;
   ...
     OBS
       LAYER TopMetal1 ;
        RECT  0 0 20.94 1910 ;
        RECT  26.42 0 58.74 1910 ;
        RECT  64.22 0 96.54 1910 ;
   ...
        RECT  2823.62 0 2850.08 1910 ;
       LAYER Metal1 ;
        RECT  0.335 0 2850.08 1910 ;

.. list-table::
   :header-rows: 1

   * - Abstract
     - VDD pin shapes
     - VSS pin shapes
     - TopMetal1 obstructions
     - Metal1 to Metal5
     - TopMetal2
   * - release 1.0
     - 111
     - 114
     - 1, over the stripes
     - 1 each, whole block
     - free
   * - r21
     - 37
     - 38
     - 76, between the stripes
     - 1 each, whole block
     - free

Outside the two supply pins and the obstruction section, the new file is the same as release 1.0's line for line, so the signal pins are unchanged.

Commands
--------

The abstract was built through the ORFS run command that ``make views-base`` uses, into a test folder and with its log beside it, so that release 1.0's views and logs in ``build/`` stay as they are. Every step ran at 4 threads::

   mkdir -p build/views_abstract_test/base build/views_abstract_test/old
   make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
     NUM_CORES=4 run FLOW_VARIANT=base RUN_SCRIPT=$PWD/flow/view_abstract.tcl RUN_LOG_NAME_STEM=view_abstract \
     LOG_DIR=$PWD/build/views_abstract_test/logs VIEW_DIR=$PWD/build/views_abstract_test/base
   cp build/views/base/scanout_lockstep.lef build/views_abstract_test/old/
   make top-grid TOP_GRID_LEF=build/views_abstract_test/base/scanout_lockstep.lef
   make top-grid TOP_GRID_LEF=build/views_abstract_test/old/scanout_lockstep.lef

Chip grid on the abstract
-------------------------

``make top-grid`` (``scripts/top_grid/``) reads the platform's tech and cell LEFs and the abstract, makes a die 40 um larger than the block on every side, and places the block there as a fixed macro. pdngen then builds 10 um TopMetal2 straps at the pitch and offsets of ``doc/integration.rst`` (Power), with a macro grid that connects TopMetal1 to TopMetal2 on the instance. A via counts as a connection when it lies on a stripe of its own net and keeps 1.64 um from every TopMetal1 obstruction of the block. The check fails when either net has fewer connections than the crossings that the stripe and strap pitches predict (VDD 37 x 13, VSS 38 x 12), or when the abstract has no TopMetal1 pin shape.

::

   [INFO FLW-0929] top_grid: VDD 481 vias from TopMetal2 to TopMetal1, 481 on the block's pins, 481 clear of its obstructions, 481 crossings expected (37 stripes, 13 straps)
   [INFO FLW-0929] top_grid: VSS 456 vias from TopMetal2 to TopMetal1, 456 on the block's pins, 456 clear of its obstructions, 456 crossings expected (38 stripes, 12 straps)
   [INFO FLW-0935] top_grid: every crossing connected on .../build/views_abstract_test/base/scanout_lockstep.lef

.. list-table::
   :header-rows: 1

   * - Abstract
     - Vias made (VDD, VSS)
     - On the pins
     - Clear of the obstruction
     - Expected
     - Exit status of make
   * - r21
     - 481, 456
     - 481, 456
     - 481, 456
     - 481, 456
     - 0
   * - release 1.0
     - 481, 456
     - 481, 456
     - 0, 0
     - 481, 456
     - 2 (``ERROR FLW-0934 top_grid: fewer connections than crossings``)

pdngen drops its vias onto the instance's pins whatever the instance's own obstructions, so on its own it does not tell the two abstracts apart, and the count of vias clear of the obstruction is what fails on release 1.0's file. Two more bad inputs were tried on copies outside the repository. The new abstract with its supply pins removed stops with ``ERROR FLW-0926 ... has no TopMetal1 pin shape for VDD``. The new abstract with the TopMetal1 obstruction drawn right up to the stripes gives 0 connections on either net and fails.

Not checked
-----------

- Only the base revision's abstract was built. eco1 and eco2 share its supply grid, but their abstracts were not built.
- The rest of ``make views-base`` (GDS, netlist, pin table, extraction, constraints and timing models) was not run, and ``build/views`` still holds release 1.0's views, whose abstracts fail ``make top-grid`` until the next release run builds them again.
- No chip router or DRC ran on the top. The spacing rule of the count stands in for them.
- The chip's strap width (10 um) is a choice of the check and not a figure of the chip.
