Checker proof
=============

`checker_formal.sv` instantiates the checker (`cross_checker` in `rtl/cross_checker.sv`) on its own and leaves its inputs free, except for assumptions that describe the two signature units, the video timing and the register file as the checker sees them. The properties are proven by k-induction with `smtbmc` and Yices, at depth 32. The induction step closes after 24 cycles, and the base case covers the first 32 cycles after reset.

The clock gates are modelled in `sg13g2_slgcp_1.sv` as a latch and an AND gate, and `formalff -declockgate` turns every gated register into a register with an enable on `clk`, so the proof runs on one clock. The script stops if a latch is left over. It also removes the two assertions in `rtl/cross_checker.sv`, because the job queue bound is assumed here (see below) and the empty-queue pop check is restated in the wrapper.

Properties
----------

A fault counts as reported when the log takes it as a new entry, or when `fault_overrun` is set while the log is held.

| Property | Checked |
|---|---|
| Watchdog | While checking, a path A record that takes `a_q_count` from below `trail + 3` to `trail + 3` is reported 3 cycles later, if checking stays on, as a pairing fault with path A's line, or with `fault_overrun` when another fault takes the entry in the same cycle. |
| Clear | A fault in the cycle of `fault_clear` is logged in the next cycle, with the entry the checker selected. |
| Empty queue | A path B record that arrives while path A's queue is empty and the checker is idle is reported 2 cycles later as a pairing fault with path B's line. |
| Empty queue, backlog | A path B record that arrives while path A's queue is empty is reported within 21 cycles (four pending records of five cycles each, plus one), as long as path A stores no record and checking stays on in between. |
| Invariants | Job queue indices and count agree, the checker never pops an empty queue, and `POP_A` never pops more records than the queue holds. |

The cover task reaches every reported case (watchdog with the log empty, held and taken by another fault, a fault at a clear, the empty queue) and the `READ` and `POP_A` states within 48 cycles.

Assumptions
-----------

| Input | Assumption |
|---|---|
| `a_q_count`, `a_q_head_seq` | Follow path A's stores and the checker's pops as the signature unit does, with consecutive sequence numbers and the head loaded when a record enters an empty queue. A flush clears both, only while checking has been off for a cycle. |
| `a_rec_done`, `a_rec_dropped` | At least 4 cycles between records. A record is dropped only at a full queue or until the queue has emptied after a drop. A stored record never follows a cycle in which the checker reads the queue. |
| `b_rec_done`, `b_rec_seq` | At least 32 cycles between records, the shortest line of 40 cycles less the few cycles a record can wait behind checker reads. Sequence numbers restart at 0 with checking and count every record. A stored record never follows a cycle in which the checker reads the queue. |
| `a_q_data`, `b_q_data` | Change only 3 cycles after a read, to any value. |
| `checking`, `trail` | `trail` is 1 to 8 and changes only while checking is off. Checking stays off for at least 8 cycles before it restarts. |
| Job queue | Path B never delivers a record when the checker's job queue is full. |
| Reset, test | One reset at the start and `scan_en` = 0. |

What the proof leaves out:

* The job queue bound is assumed, not proven. Proving it needs the relative pacing of path A and path B over many lines.
* A queue that already holds more than `trail + 2` records when checking starts is never reported, because the watchdog matches the bound only when a record arrives. The video timing flushes path A's queue `TRAIL` lines before checking starts, so this cannot happen in the block.
* A fault that arrives while the log is held and `fault_overrun` is already set leaves no trace, so the properties accept a held log with `fault_overrun` set.
* The backlog case of the empty queue is proven by induction only. No cover reaches a record waiting behind another within the cover depth.
* The signature units themselves, the SRAM, the register file and the video timing are not in the proof.

Running
-------

`make formal` runs the proof and the covers, and must pass. `make formal-bad` runs the same proof with the watchdog expected at `trail + 4`, which must fail with a counterexample at the watchdog assertion. Work directories are placed in `build/formal`.
