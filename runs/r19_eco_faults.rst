r19: faults planted in the late changes
=======================================

Run r16 showed that sign-off's mutant draw puts none of its 50 mutants in the logic that either late change alters, so the mutants figure of each revision says nothing about the change. Commit e3ad086 lists two faults in each revision's sign-off configuration (``[[fault]]`` in ``signoff/eco1.toml`` and ``signoff/eco2.toml``). Each fault is a one-line edit of the revision's RTL patch, kept in ``tests/cases/faults/``. The ``faults`` check applies it to a copy of the project, makes the patched sources again with ``make -f eco/eco.mk eco-src``, and must see the revision's bench fail where it passes without the fault. The check ran alone on each revision::

   signoff run signoff/scanout_lockstep.toml -D rev=eco1 -j 2 --only faults --out build/signoff/faults_eco1
   signoff run signoff/scanout_lockstep.toml -D rev=eco2 -j 2 --only faults --out build/signoff/faults_eco2

Result
------

::

   PASS  faults       2 of 2 items passed, 68 s
   SIGNOFF PARTIAL scanout_lockstep-eco1 (not signed off): 1 passed; not run: ...
   PASS  faults       2 of 2 items passed, 78 s
   SIGNOFF PARTIAL scanout_lockstep-eco2 (not signed off): 1 passed; not run: ...

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing bench run and its line
   * - ``eco1_path_a_alpha``: path A's lane 1 counts telltale pixels whatever their alpha
     - ``test=workload``: ``ERROR cycle 48865: unexpected fault: pair 0 layer 2 lane 1 line 0``
   * - ``eco1_path_b_hold``: path B's telltale lanes both step when either has a visible pixel
     - ``test=workload``: ``ERROR cycle 48865: unexpected fault: pair 0 layer 2 lane 0 line 0``
   * - ``eco2_not_sticky``: ``Q_OVERFLOW`` holds for one cycle only
     - ``test=overflow``: ``register 002 reads 00030000, expected 00030100``
   * - ``eco2_irq_unmasked``: ``Q_OVERFLOW`` raises ``fault_irq`` without its enable
     - ``test=queue_flag``: ``fault_irq rose with Q_OVERFLOW set and IRQ_EN bit 8 clear``

Both eco1 faults are caught by the checker itself: a path that counts an invisible pixel gives a telltale signature that the other path does not, and the bench reports the unexpected fault. The eco2 faults are caught by the bench's register reads and its watch on ``fault_irq``.

What was not planted
--------------------

No fault was planted in path B's input to the flag (``b_rec_dropped``). Path B's queue drops no record in operation, because the checker removes every record that path B stores (``doc/interface.rst``, Overflow flag), so no bench can set the flag from path B and such a fault would stand. Four faults are a sample of the change, not a measure of it, and no fault was planted in the ECO scripts' netlist edits, which the equivalence check and the gate-level bench cover.
