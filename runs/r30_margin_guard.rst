r30: the base revision with the margin rounds' guard
====================================================

Run r30 rebuilds the base revision's repair and final stages in ``build/flow`` at 7 threads, with the files of commit b6a8728, on r28's routed database: synthesis to detailed routing are unchanged from r28, so their stamps stood. The record run below is ``signoff run signoff/scanout_lockstep.toml -D rev=base -j 5 --record`` on this database.

Cause
-----

On r28, the project's pin margin report (``make margin``) failed at the slow corner on one pin, the SRAM output ``u_lanes_b/u_palette_tt_0/u_macro/A_DOUT[7]``, at 55.41 fF of 64 fF (86.6%), which the repair's margin rounds had not buffered. Their child session had read it at 54.6 fF on the flow's own extraction, a sub-fF overshoot of the scaled 54.4 fF that ``report_check_types -violators`` left out.

A session of its own on r28's final database and sign-off's slow extraction, with ``func.sdc``, gave this net (``report_net``): wire 49.85 fF, pins 3.32 to 5.56 fF, total 53.17 to 55.41 fF. Its loads are an ``sg13g2_antennanp`` at 0.22 to 1.89 fF and an ``sg13g2_buf_4`` input at 3.10 to 3.79 fF. OpenSTA's capacitance check takes the upper end, as the margin report does; sign-off's 54.56 fF lies between the two ends. So the flow's figure and the margin report's differ by a little over one point of the limit, which a margin round that stops exactly at 85% does not cover.

Fix
---

- ``REPAIR_MARGIN_GUARD`` = 3 (``flow/config.mk``): the margin rounds look for pins within 15 + 3 = 18 points of their limits, that is beyond 82%, about twice the difference above.
- The ECO scripts run the same search on their routed result, and buffer what they find (run r31).

The run
-------

From ``5_4_repair.log``. Up to the margin rounds the stage repeats r28's figures.

::

   repair        setup +0.372 ns (slow), hold +0.008 ns (fast) before it; 17 SRAM outputs over
                 56 fF, 23 pins over a limit buffered, 16 hold buffers, 348 nets rerouted,
                 4 held clock nets laid again, 1 antenna round (4 diodes);
                 after it setup +0.383 ns, hold +0.051 ns
   margin 0      25 pins found beyond 82%: the four o21ai_1 of u_lanes_a and their register
                 inputs (2.15 to 2.36 of 2.507 ns), seven buffer inputs in u_fetch_a (2.07 to
                 2.08 ns, no buffer of their own: their net was already taken by one of
                 the round's buffers), u_fetch_b/u_index_fifo/u_macro/A_ADDR[4] (0.490 of 0.595 ns),
                 fanout31784/X (9 loads, 0.263 pF), fanout31789/X (0.326 pF), input13018/X
                 (0.271 pF), u_fetch_a/base_data[37] (0.254 pF), and five SRAM outputs:
                 u_signature_a/u_queue A_DOUT[42] 59.2 fF, u_lanes_b/u_palette_tt_0 A_DOUT[3]
                 57.3, A_DOUT[7] 54.5, A_DOUT[4] 53.6, u_signature_b/u_queue A_DOUT[38] 54.0 fF;
                 14 buffers, 101 nets rerouted, 2 held clock wires laid back, 1 antenna round
                 (13 diodes); setup +0.390 ns
   margin 1      3 pins: fanout31784/X with 10 loads, the round's buffer on the u_fetch_a net
                 with 15 (the antenna round's diodes), u_lanes_b/tt_write (0.249 pF);
                 3 buffers, 8 nets rerouted, no antenna round; setup +0.392 ns, hold +0.051 ns
   margin 2      nothing found; the rounds stop
   after         no pin beyond 82% of a limit or over its fanout limit on the flow's extraction
   final, GDS    77,553 placed cells (sign-off's count; r28: 77,545)

Results
-------

``signoff run signoff/scanout_lockstep.toml -D rev=base -j 5 --record``:

::

   PASS  electrical   19 of 19 items passed
         capacitance/func/slow   worst u_signature_b/u_queue/u_macro/A_DOUT[34] 52.99 fF (at most 64)
         slew/func/slow          worst u_lanes_b/u_palette_tt_0/u_macro/A_DIN[1] 0.4853 ns (at most 0.5952)
         fanout/func/slow        worst clkbuf_0_u_fetch_a/ar_clk/X 8 (at most 8)
   PASS  slack        39 of 39 items passed   (setup +0.392 ns, hold +0.051 ns)
   PASS  clocks       16 of 16 items passed   (port registers 0.117 ns of 0.5 at slow; clock pin slew 102 ps)
   PASS  goals        5 of 5 items passed     (clock_power_mw 24.351, at most 28)
   PASS  ir           drop 0.107%
   PASS  lock, design, size, bench, structure, equiv, crossings, coverage, placement, grid,
         antenna, parasitics, corners, power, lvs, macros, gatesim, drc, routing, constrained,
         exceptions, sdc, mutants, rtl
   SIGNOFF PASS scanout_lockstep-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Total power on the workload 65.83 mW, as r28.

``scripts/clock_report.tcl`` on sign-off's extraction of each corner: 52 passed, 0 failed; ``clk_core`` insertion 2.410 ns and skew 0.409 ns at the slow corner (0.302 typical, 0.245 fast), ``clk_reg`` skew 0.086 ns, 22 of 22 SRAM clock pins in their window.

``make margin`` (``scripts/margin_report/run.py``) on sign-off's extraction:

::

   PASS slow: every pin within 85% of its slew and capacitance limits
   PASS typ: every pin within 85% of its slew and capacitance limits
   PASS fast: every pin within 85% of its slew and capacitance limits
   margin: 3 passed, 0 failed

The worst pins are now 82.8% of the capacitance limit (52.99 of 64 fF) and 81.5% of the slew limit (0.4853 of 0.5952 ns), both at SRAM pins, both at the slow corner.

What was not checked
--------------------

- Why ``report_check_types -violators`` leaves out a pin whose capacitance is a fraction of a fF over its limit was not found; the guard makes the rounds independent of it.
- Run outside the record on this database (commit cdc60c4): ``scripts/scan_shift/run.py`` 25 passed, 0 failed; ``scripts/reset_x/run.py`` on the routed netlist 28 passed, 0 failed; ``make views-base`` ended without error. The reset simulation of the RTL, the proofs and the chip grid were not run on it; the release run runs them all.

.. figure:: pictures/r30_final.png

   r30's layout.
