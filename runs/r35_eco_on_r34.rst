r35: eco1, eco2 and eco12 of the mended RTL on r34's base
=========================================================

Run r35 is the revision part of the ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=5`` run of r34 (clone of commit 8b73d1b with the ECO tap of commit 5ea4423): ``make eco1`` and ``make eco2`` on r34's base beside the base's sign-off, ``make eco12`` on eco1, then each revision's sign-off with ``--record`` and its own steps. The run was stopped during eco12's sign-off, once eco2's sign-off had failed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
     - eco12
   * - Build (ECO script)
     - 175 cells added, 17 removed, 324 nets routed again; after one round after routing no pin within the margin or over its fanout with the diodes counted
     - 134 added, 0 removed, 99 nets routed again; after two rounds nothing left (release 2.0 left two drivers at 9 loads of 8)
     - built with eco2's faulty script, not judged
   * - ``eco_cells_changed`` (at most 300)
     - 126
     - 46
     - not judged
   * - Sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 28 passed; ``equiv`` and ``rtl`` failed on ``u_signature_a.rec_dropped``
     - stopped
   * - Setup, hold
     - +0.227 ns, +0.051 ns
     - +0.233 ns, +0.053 ns
     -
   * - Clock network power, power
     - 23.08 mW, 64.41 mW
     - not recorded as a pass
     -
   * - Clock report, margin report
     - 52 of 52 (insertion 2.295 ns, skew 0.393 ns at slow), 3 of 3
     - 52 of 52, 3 of 3, on the faulty build
     -
   * - Scan shift, reset simulations, views, planted faults
     - 25 of 25, 28 and 28 of 28, built, 2 of 2
     - 25 of 25, 28 and 28 of 28, built, 2 of 2, on the faulty build
     -

eco1's rows of ``runs/signoff.csv`` are r35's. eco2's and eco12's rows are still those of release 2.0 (r31), since neither revision of the mended RTL passed sign-off.

Cause of eco2's failure
-----------------------

::

   FAIL  equiv   fail registers: 1 of 11649 registers' next states differ from the synthesised
                 netlist: u_signature_a.rec_dropped
   FAIL  rtl     fail registers: 1 of 11667 registers' next states differ from the RTL:
                 u_signature_a.rec_dropped

The mended base has no flop for path A's dropped-record pulse, so eco2's script builds it again. It took the full queue from bit 6 of ``q_count`` alone. That equals the RTL's ``q_count == 64`` for every count that can occur, but not for counts of 65 to 127, which the proofs also see, since they take each register value as free. The script now builds the exact compare with two more cells (commit 1eba085). eco2 and eco12 have not been built again with it.
