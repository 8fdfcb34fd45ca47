r09: the repair as a stage of the flow
======================================

The repair that ``make eco`` ran on a finished layout is now the stage ``make repair`` (``flow/repair.tcl``) between ``route`` and ``final``. It reads the router's own result ``5_3_fillcell.odb``, extracts it with the platform's rules, repairs it with every corner loaded, routes the changed nets again and writes ``5_route.odb`` and ``5_route.sdc``, which the finish stage then streams. The base revision's ``6_final.odb`` and ``6_final.gds`` are therefore the repaired ones, and no earlier sign-off run is needed. The stage was run on a copy of r07's routed database in ``build/repair_dev`` with 4 threads, with the route stage taken as done (``-o route``, since the stamps of r07 no longer match the clock tree files being changed):

::

   make -o route final FLOW_WORK=/work/main/build/repair_dev FLOW_THREADS=4

and judged with a copy of the sign-off configuration whose files name those results:

::

   signoff run build/repair_dev/scanout_lockstep.toml \
     --only placement,antenna,electrical,parasitics,slack,clocks,routing -j 4 --out build/repair_dev/signoff

Extraction against sign-off
---------------------------

On r07's database the flow's extraction (``6_final.spef``, the final report's, with the platform's ``rcx_patterns.rules``) holds the same resistances and capacitances as sign-off's typical SPEF, net for net. Sign-off's slow and fast SPEF are that same file with its capacitance unit set to 1.12 and 0.88 pF. The final report reads its one SPEF for every corner, so at the slow corner the flow saw 12% less capacitance than sign-off, and at the fast corner 12% more. Worst slack on r07, with the flow's SDC and each SPEF, one corner a session:

========== ================= ================= =========================================
Corner     Setup, flow/sign  Hold, flow/sign   Hold on sign-off's 23 endpoints, flow minus sign-off
========== ================= ================= =========================================
slow       0.689 / 0.304     -0.178 / -0.167   -0.051 to +0.019 ns
typical    2.662 / 2.662     -0.092 / -0.092   0
fast       2.990 / 3.051     -0.091 / -0.082   -0.018 to +0.027 ns
========== ================= ================= =========================================

The endpoints are the 22 hold misses of r07 at the fast corner with the slow and typical ones, and the 10 of r08 (23 pins in all). The stage scales the nominal extraction's capacitance unit by ``REPAIR_CAP_SCALE`` (1.12, 1, 0.88) and reads each file with ``read_spef -corner``, which closes the gap: its figures on the unrepaired database were exactly sign-off's (below). The margins of 0.05 ns for setup and hold are kept for what changes after the repair, since the new nets are timed on estimated wire until they are routed; in r08 the endpoints that the hold repair had brought to 0.05 ns came out at 0.048 ns or more at sign-off.

Extraction rewrites every wire and drops the router's patches (on r07's ``5_3_fillcell.odb``, 113,198 rect ops before and none after), so the stage extracts each database in a child session and only reads its SPEF.

Hold at the AXI read ports
--------------------------

The 10 misses of r08 at the fast corner (``axi_a_rdata`` into ``u_fetch_a/beat_data``) were never seen by its hold step. Input delays count from the register nearest the mean clock arrival (``-reference_pin``). The flow's SDC keeps the register that the tree hook chose on the placement estimate (``u_fetch_a/base_data[18]``), while sign-off reads ``constraints/func.sdc`` again on the routed parasitics and finds another register at each corner (``u_lanes_b/toward[13]`` slow, ``u_signature_b/record[134]`` typical, ``u_fetch_a/queue_entry[36][0]`` fast). On r07 with sign-off's SPEF, ``beat_data[33]`` has +0.277 ns of hold slack at the fast corner under the flow's SDC and -0.015 ns under sign-off's, a difference of 0.29 ns (0.37 typical, 0.53 slow). Endpoints that start at registers agree to 0.0001 ns. The port's driving cell and the -min delay are the same in both SDC, and the 0.05 ns margin was applied at both loaded corners, so neither was the cause.

The stage reads ``constraints/flow.sdc`` again after the parasitics, with ``::clock_tree_built`` set, so the budgets count from a register of the routed tree (``u_fetch_a/g_layer[0].lines_left[1]`` for ``clk_core``, chosen over all three corners). The typical corner is loaded beside the slow and fast ones (``REPAIR_CORNERS``), so hold is repaired where sign-off checks it.

Two faults of the script
------------------------

The antenna loop read ``repair_antennas``' result as work done, and that command answers true after a round that found no violation, so the router ran once more than needed (r08 try e). The stage now stops on the count that ``check_antennas`` returns, at most ``MAX_REPAIR_ANTENNAS_ITER_DRT`` rounds.

The ``wrong # args`` for ``foreach`` of r08 try d was not raised by ``design_is_routed``. That command is OpenROAD's own (not ORFS's ``util.tcl``) and calls only ``sta::parse_key_args`` and ``dbBlock::designIsRouted``, neither of which uses ``foreach``. OpenROAD reports a script error at the last line of the top-level command that raised it (a proc that fails when called from the second line of a six-line loop is reported at the sixth), so the line number names a command's end, not the failing call. Try d's log has no antenna check lines, which every other try printed right after the last routing pass, so the error came between that pass and ``check_antennas``: in the loop that wrote the trunk wires back as ROUTED, or in code of try d that was not kept. Try d's script was not committed, so the failing statement cannot be named. The wire round trip itself (FIXED and back to ROUTED) passed on every trunk net of r07's routed database. The stage carries none of try d's lift code, and it ran through the same loop and the routing check here.

Result
------

The stage's own lines (``5_4_repair.log``):

::

   repair before slow: setup 0.304 ns, hold -0.167 ns
   repair before typ: setup 2.629 ns, hold -0.092 ns
   repair before fast: setup 2.952 ns, hold -0.082 ns
   2955 clock cells held in place; 2 register clock pins over 0.150 ns of slew got a buffer
   repair_design 17 slew, 4 fanout, 29 capacitance violations; 5 buffers, 2 resized;
   21 pins over their slew or capacitance limit after repair each got a buffer
   155 endpoints with hold violations; 152 hold buffers; 866 nets rerouted; 6 trunk nets kept
   detailed route 1,498 violations after the first pass, 0 after the fifth; antenna round 1:
   5 nets, 11 diodes, 0 violations after three passes; round 2: 1 net, 1 diode, 0 after one pass;
   the check then found 0 net and 0 pin violations and the loop ended
   repair after slow: setup 0.280 ns, hold 0.139 ns
   repair after typ: setup 2.629 ns, hold 0.089 ns
   repair after fast: setup 2.952 ns, hold 0.048 ns

The figures before the repair are sign-off's of r07 to the picosecond. The figures after it come from the stage's extraction of the written ``5_route.odb``. Its closing report still lists two drivers over the fanout limit of 8 (``place28668/X`` and ``u_fetch_b/fanout32172/X``, 12 pins each); four of the pins on ``place28668``'s net are antenna diodes, which sign-off leaves aside. The stage took 82 minutes on 4 threads and the finish stage with the GDS 11 minutes.

Sign-off on the result (``build/repair_dev/signoff``):

::

   PASS  antenna, placement, parasitics, routing
   FAIL  electrical  only the pending rows for capacitance and slow-corner slew, under which nothing fails now
   FAIL  slack       only the pending rows for hold at the three corners, under which nothing fails now
   FAIL  clocks      the pending row for clock pin slew, under which nothing fails now;
                     port_skew/func/slow_1p08V_125C/clk_core: 0.50875 ns (at most 0.5),
                     pix_data[12] at 2.743 ns, mean 2.235; 18 of 411 port registers over
   figures: setup_slack_ns=0.27965 hold_slack_ns=0.048052 clock_slew_ps=86.745 wire_length_um=4.2736e+06

Sign-off's worst slack equals the stage's own after the repair at every corner (setup 0.280 ns at the slow corner, hold 0.139, 0.089 and 0.048 ns), so the flow and sign-off now agree to the picosecond on this layout. Every hold, slew, capacitance and clock pin slew miss of r07 is closed. The rows of ``signoff/pending`` for those items have nothing under them and must go. The port registers' spread is left, as in r08.

====================================== ================== ================== ==================
Item                                   r07 (sign-off)     r08 ``eco``        r09 stage
====================================== ================== ================== ==================
Setup, slow corner                     +0.304 ns          +0.283 ns          +0.280 ns
Hold, slow                             -0.167 ns          +0.081 ns          +0.139 ns
Hold, typical                          -0.092 ns          +0.024 ns          +0.089 ns
Hold, fast                             -0.082 ns (22)     -0.017 ns (10)     +0.048 ns
Slew and capacitance, slow             2 and 8 pins over  met                met
Clock pin slew, typical                353 ps             met                87 ps
Port registers about their mean        0.534 ns (22)      0.507 ns (18)      0.509 ns (18)
Router violations, open nets           none               none               none
Antenna rounds after the repair        no repair          2, one not needed  2
====================================== ================== ================== ==================

Not checked
-----------

The stage ran on a copy of r07's routed database with the route stage taken as done, not in a flow from synthesis, so ``make signoff`` from a clean checkout was not run with it. Only the groups named above were judged: the function, layout deck, power and IR checks were not run on this layout. The log line that names the chosen register (FLW-0971) was reworded after the run, so the committed script differs from the one that ran by that line. The port registers' spread is not touched by the stage.
