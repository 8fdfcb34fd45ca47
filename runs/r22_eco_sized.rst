r22: eco1 and eco2 with sized ECO logic and diodes before routing
===================================================================

Release 1.0 built each ECO's new gates at their smallest drive, so eco2's address decode ran at slews up to 1.85 ns on the base (r15) and missed setup by 0.048 ns on eco1's database (r17). Its rerouted nets also broke the antenna rules after routing, which took two rounds of diode repair and the detailed router three times on the base, and left two violations on eco1's database. Run r22 builds both revisions again with the scripts of this record, with ``make eco1`` and ``make eco2`` at 4 threads each on the base of release 1.0 (``6_final.odb`` 79213245c782, the first 12 digits of its SHA-1 as in the other records), and signs each off with ``--record``.

Sizing
------

``flow/eco_finish.tcl`` sizes the ECO's own cells twice. At placement each new net carries a lumped wire of its pins' half perimeter at the platform's signal capacitance (0.173 fF/um, a fifth more above three pins), and every new cell whose output or loads exceed the slew or capacitance limit less the global route's margins (30%), or whose output has less than 0.1 ns of setup slack, takes the next drive of its family. A cell at its largest drive that still misses gets a buffer at the middle of its loads. After routing, the result is extracted and checked with the repair stage's margins (15%, 0.05 ns of setup), and a cell that still misses would be sized, legalised and routed again, for at most two rounds. Only the ECO's cells are sized, so no cell of the base changes.

::

   [INFO FLW-0907] eco: u_reg_file/eco2_address_high from sg13g2_nor4_1 to sg13g2_nor4_2
   [INFO FLW-0907] eco: u_signature_b/first_tt[1]$_DFFE_PN1P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   [INFO FLW-0904] eco: 0 rounds of sizing on the extraction

The wire estimate is given to the timer with ``set_load`` on each new net, and the timer then keeps that wire for the net even after the extraction is read: a test on eco2's database gave ``eco2_clear_inverse_net`` 3.7 fF with the extraction read after a ``set_load 0``, against 72 fF on ``eco2_address_high_net``, which had no ``set_load``. The builds of this record checked and reported the routed ECO in their own session, and so judged the new nets on their pins alone (eco2: 0.303 ns and 16.3 fF). The figures below come from ``flow/eco_check.tcl``, which now makes that check in a session of its own that reads only the routed database, its extraction and the constraints, and was run on both databases after the builds. It finds no cell under the repair margins in either revision, the same answer as the builds gave, so the fixed script takes the same decisions. A rebuild of eco2 with the fixed script, in a work folder of its own, gave the same database byte for byte (``6_final.odb`` e0b3a1322e06 both times) and the same figures from its own check. With ``REPAIR_SETUP_MARGIN`` raised to 0.5 ns, the check lists five of eco2's cells on the flag's path, each with its next drive, and ``eco2_clear_inverse`` (``sg13g2_nand4_1``, the largest of its family) with none.

On eco2 the estimate at placement lies below the routed figures (1.373 ns and 168.5 fF estimated at placement, 1.808 ns and 158.2 fF routed, each the worst over the ECO's nets), and the routed slew stays under the limit less the repair margin (2.131 ns) but not under the limit less the global route's margin (1.755 ns).

Antennas
--------

Each gate on a net that the ECO routes again, where the net spans over 400 um of half perimeter, gets an ``sg13g2_antennanp`` beside it before routing, unless a diode of that net stands within 20 um. eco2's taps on the palette address nets (``cmd_addr``) reroute those nets from end to end, and these are the nets that took 26 diodes in three rounds in r15.

A first try put the diodes in with ``repair_antennas`` at global route, as the base's own global route does. On the ECO's routed database that repair works from the detailed routes (``GRT-0121 repair_antennas should perform only one iteration when the routing source is detailed routing``), inserted jumpers on eco2, and the detailed router then stopped in both revisions on pins of nets that the ECO had not touched::

   [ERROR DRT-1231] Pin place26051/X does not have access point
   [ERROR DRT-1231] Pin u_signature_b/tt_state\[17\]$_DFF_P_/SCD does not have access point

Without that call both routed. The script still catches the error, takes the wire off the net of the named pin and routes again, at most twice, but this did not happen in r22.

::

   eco2  [INFO FLW-0916] eco: 87 antenna diodes beside gates of long rerouted nets
         [INFO ANT-0002] Found 0 net violations.
         [INFO FLW-0973] 0 antenna rounds
   eco1  [INFO FLW-0916] eco: 53 antenna diodes beside gates of long rerouted nets
         [INFO ANT-0002] Found 2 net violations.
         [INFO GRT-0015] Inserted 2 diodes.
         [INFO FLW-0973] 1 antenna rounds

eco2 now routes once. eco1's two violations lay on nets that the ECO did not change (``net31329``, from ``pix_data_1[20]`` to a repair buffer, and ``u_signature_b/net26851``, three buffers of path B's signature unit), which the detailed router ripped up and laid again beside the new cells. One round of repair mended them, as in r15.

Results
-------

Worst slew and capacitance over the ECO's nets, and setup and hold on paths through its cells, from ``flow/eco_check.tcl`` on each revision's final database with the script's own extraction, run once with all three corners and once for each corner alone (``REPAIR_CORNERS=slow`` and so on) for the slew and capacitance of each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
   * - Cells added, removed, moved (script)
     - 174, 12, 0
     - 101, 0, 0
   * - of which diodes before routing, after routing
     - 53, 2
     - 87, 0
   * - Nets routed again
     - 315
     - 41
   * - Worst slew on the ECO's nets, slow, typical, fast
     - 1.313, 0.781, 0.470 ns
     - 1.808 (1.848 in r15), 1.000, 0.626 ns
   * - Worst capacitance on the ECO's nets, slow, typical, fast
     - 220.6, 200.6, 180.8 fF
     - 158.2, 143.5, 128.9 fF
   * - Setup on the ECO's paths, slow, typical, fast
     - +1.473, +4.099, +5.655 ns
     - +0.332 (+0.618 in r15), +3.720, +5.545 ns
   * - Hold on the ECO's paths, slow, typical, fast
     - +0.600, +0.349, +0.205 ns
     - +0.954, +0.515, +0.271 ns
   * - Whole block, setup before and after, slow
     - +0.394, +0.389 ns
     - +0.394, +0.332 ns
   * - Whole block, hold before and after, fast
     - +0.054, +0.054 ns
     - +0.054, +0.054 ns
   * - Scan shift, 8 chains
     - 25 of 25
     - 25 of 25
   * - Four-state reset, routed netlist
     - 28 of 28
     - 28 of 28

eco1's worst setup lies in the base's logic. eco2's lies on its own flag path, from ``u_reg_file/cmd_addr[6]`` through the address decode to ``u_reg_file/status_overflow``, at +0.332 ns where r15 had +0.618 ns on the same path with single-drive gates. The 87 diodes and the larger ``sg13g2_nor4_2`` load the address nets more, and no round after routing was called for, since 0.332 ns lies above the repair margin of 0.05 ns.

Sign-off
--------

``signoff run signoff/scanout_lockstep.toml -D rev=ecoN -j 5 --record`` on each database wrote its row of ``runs/signoff.csv``:

::

   SIGNOFF PASS scanout_lockstep-eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS scanout_lockstep-eco2: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - eco1 (r15)
     - eco1 (r22)
     - eco2 (r15)
     - eco2 (r22)
   * - Cells added, removed, moved, resized (frozen)
     - 119, 14, 0, 0
     - 119, 14, 0, 0
     - 14, 0, 0, 0
     - 14, 0, 0, 0
   * - Nets routed again (frozen)
     - 415
     - 417
     - not given
     - 80
   * - Goal ``eco_cells_changed`` (at most 300)
     - 119
     - 119
     - 14
     - 14
   * - Setup, hold (worst, every corner and mode)
     - +0.394, +0.054 ns
     - +0.389, +0.054 ns
     - +0.387, +0.054 ns
     - +0.332, +0.054 ns
   * - Clock skew, port registers about their mean
     - 0.589, 0.134 ns
     - 0.589, 0.135 ns
     - 0.589, 0.134 ns
     - 0.589, 0.135 ns
   * - Planted faults caught
     - 2 of 2
     - 2 of 2
     - 2 of 2
     - 2 of 2

The final databases are eco1 ``6_final.odb`` 04fd82de9ca8 and eco2 e0b3a1322e06. Sign-off counts no antenna diode as an added cell, so the goal stays where it was. Its placement check held every cell of the base in place. The power figure is 82.09 mW for eco1 and 82.18 mW for eco2, the IR drop 0.133% for both.

Not checked
-----------

The estimate at placement was not compared net by net with the extraction.
