r17: eco2's script on eco1's result
===================================

Each revision takes its change on the base alone, and no combined revision is built. Run r17 asks whether the two scripts also apply one after the other: ``flow/eco2.tcl`` of commit b15dec4 ran on a copy of r15's eco1 database, in a work folder of its own, at 4 threads::

   make eco2 FLOW_WORK=$PWD/build/flow_e12 ECO_BASE_RESULTS=$PWD/build/flow/results/ihp-sg13g2/scanout_lockstep/eco1

The revision's synthesis took eco1's netlist for every module that eco2's patch leaves alone, so the netlist holds both changes (``keep_modules: 117 modules from the base, 2 synthesised from the patched files reg_file.sv scanout_lockstep.sv``). No RTL with both patches was written, so nothing was proved or simulated against such RTL, and no sign-off check ran on the result.

What the script gave
--------------------

::

   [INFO FLW-0990] eco before slow: setup 0.394 ns, hold 0.222 ns
   [INFO FLW-0976] eco: 1 held clock nets lie over a changed cell or pin and are routed again
   [INFO FLW-0994] eco: 14 cells added, 0 removed, 0 moved, 41 nets routed again
   [INFO FLW-0998] eco: u_reg_file/status_overflow$_DFF_PN0_ stitched ahead of u_lanes_a/gfx_delayed[1][55]$_DFF_P_
   [INFO FLW-0998] eco: u_reg_file/irq_overflow_enable$_DFF_PN0_ stitched ahead of u_lanes_a/base_delayed[1][171]$_DFF_P_
   [WARNING FLW-0972] 2 antenna violations left after 2 rounds
   [INFO FLW-0990] eco after slow: setup -0.048 ns, hold 0.222 ns
   [INFO FLW-0990] eco after typ: setup 2.426 ns, hold 0.142 ns
   [INFO FLW-0990] eco after fast: setup 3.038 ns, hold 0.054 ns

The script finds its cells by query on eco1's database as on the base's, adds the same 14 cells, stitches the same two flops and routes to GDS with no router violation. The scan shift (``scripts/scan_shift/run.py`` on the result) passes 25 of 25, with chains of 1,431 to 1,433 flops. But the result is not clean:

- Setup misses by 0.048 ns at the slow corner on the flow's own extraction. A report of the worst path on that database (``report_checks -corner slow``) gives eco2's new logic, from ``u_reg_file/cmd_addr[8]`` through ``eco2_address_high`` (``sg13g2_nor4_1``, 1.817 ns output slew into 67 fF), ``eco2_status_or_irq_en``, ``eco2_status``, ``eco2_clear_inverse`` (``sg13g2_nand4_1``, 1.542 ns slew, two loads) and ``eco2_flag_next`` to ``u_reg_file/status_overflow``: arrival 9.848 ns against 9.800 ns required.
- Two antenna violations stay after the script's two antenna rounds.

The same path on eco2's own database (r15, on the base) has +0.618 ns at the slow corner, with the same single-drive gates and slews up to 1.848 ns. The script places the new cells on the free sites nearest their logic, and eco1's cells take some of those sites, so the wires grow. The script uses the smallest drive of each gate and does not size them, which leaves the path's margin to placement.

Answer
------

The two scripts apply one after the other in the sense that eco2's script runs on eco1's database to a routed GDS, but the combination misses setup and antenna rules and is not signed off. A combined revision would need eco2's gates sized (or repaired after placement) and its own RTL, sign-off configuration and proof.
