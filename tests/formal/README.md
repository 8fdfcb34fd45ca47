Checker proof
=============

`checker_formal.sv` instantiates the checker (`cross_checker` in `rtl/cross_checker.sv`) on its own and leaves its inputs free, except for assumptions that describe the two signature units, the video timing and the register file as the checker sees them. The properties are proven by k-induction with `smtbmc` and Yices, at depth 32, and the base case covers the first 32 cycles after reset.

The clock gates are modelled in `sg13g2_slgcp_1.sv` as a latch and an AND gate, and `formalff -declockgate` turns every gated register into a register with an enable on `clk`, so the proof runs on one clock. The script stops if a latch is left over. It also removes the assertions in `rtl/cross_checker.sv`, because the job queue bound is assumed here (see below) and the pop checks are restated in the wrapper.

Properties
----------

A fault counts as reported when the log takes it as a new entry, or when `fault_overrun` is set while the log is held. A tag is a record's frame (two bits, compared modulo four) and line.

| Property | Checked |
|---|---|
| Pair | A compared pair pops both queues together, and path A's head then carries the tag of path B's oldest record. |
| Discard | The checker asks path A's queue to discard only when path A's head is older than path B's oldest record, with a pairing fault for path A's head line in the same cycle. While the queue discards, the tag it keeps from is path B's oldest record. |
| Path B alone | A path B record removed without a path A record has no partner at path A's head (the queue is empty or its head carries another tag), and a pairing fault names path B's line. |
| Watchdog | While checking, a path A record, stored or dropped, of line `trail + 2` or later of the frame after path A's head, or of any later frame, is reported 2 cycles later as a pairing fault with path A's line, or with `fault_overrun` when another fault takes the entry in the same cycle. It is reported once until path B stores its next record, and never without this cause. |
| Clear | A fault in the cycle of `fault_clear` is logged in the next cycle, with the entry the checker selected. |
| Empty queue | A path B record that arrives while path A's queue is empty and the checker is idle is reported 2 cycles later as a pairing fault with path B's line. |
| Empty queue, backlog | A path B record that arrives while path A's queue is empty is reported within 26 cycles (the record in progress, then four pending records of five cycles each, plus one), as long as path A stores no record and checking stays on in between. |
| Invariants | Job queue indices and count agree with the wrapper's copy of path B's queue, the checker never pops an empty queue, and the discard request is high exactly in `POP_A`. |

The cover task reaches every reported case (watchdog with the log empty and held, the watchdog two frames ahead, a fault at a clear, the empty queue), a compared pair, a discard of two records in a row, path B's record removed with path A's queue not empty, and the end of a discard with records left, within 48 cycles.

Assumptions
-----------

| Input | Assumption |
|---|---|
| `a_q_count`, `a_q_head_frame`, `a_q_head_line` | Follow path A's stores, the checker's pops and the discard as the signature unit makes them: the head takes a record's tag when the record enters an empty queue, and after a pop the next line of the same frame or line 0 of the next frame (chosen freely). The discard takes the request and tag of the cycle before, and pops the head while it is older and the queue holds a record. A flush clears the count, only while checking has been off for a cycle. |
| `a_rec_done`, `a_rec_dropped`, `a_rec_frame`, `a_rec_line` | At least 4 cycles between records, each the next line of the same frame or line 0 of the next frame. A record is dropped only at a full queue or until the queue has emptied after a drop. A stored record never follows a cycle in which the checker reads the queue. A stored record never carries the tag of a path B record that waits for the checker, because path A writes each line's record `TRAIL` lines before path B does. |
| `b_rec_done`, `b_rec_frame`, `b_rec_line` | At least 32 cycles between records, the shortest line of 40 cycles less the few cycles a record can wait behind checker reads. Each stored record while checking is the next line or line 0 of the next frame. A stored record never follows a cycle in which the checker reads the queue. |
| `a_q_data`, `b_q_data` | Change only 3 cycles after a read, to any value. |
| `checking`, `trail` | `trail` is 1 to 8 and changes only while checking is off. Checking stays off for at least 8 cycles before it restarts. |
| Job queue | Path B never delivers a record when the checker's job queue is full. |
| Reset, test | One reset at the start and `scan_en` = 0. |

What the proof leaves out:

* The job queue bound is assumed, not proven. Proving it needs the relative pacing of path A and path B over many lines.
* The frame distance between path A's head and path B's records is not bounded here. The rules are proven in the modulo-four order that the checker uses, which equals the true order while the two are less than two frames apart, as they are while path B writes at least one record per frame.
* A fault that arrives while the log is held and `fault_overrun` is already set leaves no trace, so the properties accept a held log with `fault_overrun` set.
* The backlog case of the empty queue is proven by induction only. No cover reaches a record waiting behind another within the cover depth.
* The exactness of path A's head tag is proven by the signature queue proof, not here. The signature units themselves, the SRAM, the register file and the video timing are not in this proof.

Running
-------

`make formal` runs the proof and the covers, and must pass. `make formal-bad` runs the same proof with the watchdog expected from line `trail + 3`, which must fail with a counterexample at the watchdog assertion. Work directories are placed in `build/formal`.
