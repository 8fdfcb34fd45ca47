Signature queue proof
=====================

`queue_formal.sv` instantiates both signature units (`signature_a` in `rtl/signature_a.sv`, `signature_b` in `rtl/signature_b.sv`) with free inputs, and proves what becomes of a line record that arrives while the unit's queue holds 64 records, with and without a pop by the checker in the same cycle, and how path A's unit keeps the frame and line of its oldest record. A record arrives in the cycle in which the unit captures it (`capture`), which is the cycle after `sig_line_end`. The queue's SRAM is replaced by a model that reads 0, because its data reaches neither the count, the tags nor the drop. The clock gates are modelled by `tests/formal/sg13g2_slgcp_1.sv` and removed by `formalff -declockgate`, as in the checker proof.

Properties
----------

Each is proven by PDR (`abc pdr`) with no depth bound. The first three are checked in the cycle after the record arrives, in both units. A pop of path A's queue is the checker's pop or the unit's own discard.

| Property | Checked |
|---|---|
| Full queue | A record that arrives at 64 records raises `rec_done` and `rec_dropped`, leaves no word waiting for the queue port, and starts the unit's dropping state. `q_count` is 63 after a pop in the arrival cycle and 64 without one. |
| Never written | No word of a dropped record waits for the queue port until the next record arrives or the queue is flushed. |
| Slot after a pop | A record that arrives at 63 records, with no drop since the queue last emptied, keeps `rec_dropped` low and waits for the port with its four words. |
| Consecutive records | While a record picked by the solver is in path A's queue, no record is stored after a drop. Records side by side in the queue are therefore consecutive captures. |
| Head tag | A record stored into an empty queue, or with the last record popped in the same cycle, becomes the head with its own frame and line. After a pop that leaves a record, the head is the next line of the same frame, or line 0 of the next frame when the new head's slot is flagged. Without a pop the head keeps its tag. |
| Frame flags | A stored record's slot is flagged exactly when its line is 0. |
| Discard | The unit's discard pops the head only when the checker asked in the cycle before and the head is older than the tag the checker gave then, and it does pop such a head. |

With the capture rule below, the last four give an exact tag for every stored record: the head starts exact, and each later record is the next capture, whose tag the flag of its slot gives.

Task `reach` asserts that four cases never happen, so that PDR has to give a trace of each from reset: in each unit, a record that arrives at 64 records in the cycle of a pop, and one that arrives at 63 records in the cycle after a pop from 64. A queue needs at least 320 cycles to fill, at one record in five cycles, so the traces are several hundred cycles long. This task and `bad` tie off the discard and leave out the tag properties, because the discard makes the count depend on the tags and PDR then no longer finds such deep traces within the time limit.

Assumptions
-----------

| Input | Assumption |
|---|---|
| `q_pop` | Only while `q_count` is not 0, as the checker pops, and never while path A's unit holds a discard request. |
| `sig_line_end` | No record arrives while the one before it still waits for the queue port. Lines are at least 40 cycles long. |
| `frame`, `sig_line` of path A | Each captured record is the next line of the frame before it, or line 0 of the next frame, except the first after a reset or a flush. |
| Reset, test | One reset at the start, and `scan_en` = 0. |

The first two are the assertions of each unit, which the script removes and which the wrapper restates as assumptions.

What the proof leaves out:

* The flag. The register file of revision eco2 sets `Q_OVERFLOW` one cycle after `rec_dropped`, and eco2's bench run `queue_flag` checks the flag and `fault_irq` at the pins.
* Path B's tags. Path B's unit keeps none beside its queue, because the checker takes every record that path B stores as a job with its tag.
* The checker. Whether the pins can bring a pop into the cycle in which a record arrives at 64 records is not proven here. The checker reads path A's queue only after path B's record of the same line is stored, and no bench run reaches that cycle.

Running
-------

`make queue-formal` runs `prove`, which must pass, and `reach`, which must end with exactly four failed assertions (the traces are in `build/queue_formal/queue_reach/engine_0`). `make queue-formal-bad` runs the proof with `POP_FREES_SLOT=1`, which expects a pop in the arrival cycle to free the slot for the record, and must end in a counterexample.
