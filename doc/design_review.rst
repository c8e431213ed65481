.. ==========================================================================
.. design_review.rst: faults found in the plan, fixes and tests
.. ==========================================================================

==============================
Copperhead-SCH design review
==============================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had no part in it and
had only the statement of work and the plan. They worked concrete cases through
it by reading alone and recomputed its budgets. R1 to R9 are the faults they
showed. R10 to R15 came from a second reading of the revised plan, also by
reading alone. Every fault has a fix in the specification, and none was left
without one.

The table gives each fault with its failing case, severity and fix, and the
test or run that covers it. The tests are named by what they do. A result is
entered only from a run that is kept in the run records.

+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| ID   | Severity | Failing case                         | Fix, or reason for none          | Covering test or run             | Result   |
+======+==========+======================================+==================================+==================================+==========+
| R1   | high     | A queue holds a full line in two     | The refill writes the length of  | Directed test: one queue drained | not yet  |
|      |          | rows. Granting descriptor 3 reads    | each row's first descriptor into | through both rows and two        | run      |
|      |          | row 0 only, so the length of         | a field of its own. P5 takes the | refills, the scoreboard checking |          |
|      |          | descriptor 4 is unknown and the      | next length from the row read at | every descriptor granted once    |          |
|      |          | queue turns ineligible. No refill    | P4 or from that field.           | and in order.                    |          |
|      |          | starts, because the cache is not     |                                  |                                  |          |
|      |          | empty, and descriptors 4 to 7 are    |                                  |                                  |          |
|      |          | never granted.                       |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R2   | high     | Channel 7 has one credit and four    | Credit and tokens are reserved   | Directed test with one credit    | not yet  |
|      |          | ready classes. The debit lands at    | at P0 against the picks in       | and four ready classes, and an   | run      |
|      |          | P5, so P0 picks the channel in four  | flight, with registered "at      | assertion that a channel's       |          |
|      |          | consecutive cycles and four bursts   | least one" and "at least two"    | grants never exceed the credits  |          |
|      |          | leave on one credit. An unsigned     | flags. A void pick returns its   | returned to it, at every cycle.  |          |
|      |          | counter then wraps. Channel and      | reservation at P5. Counters      |                                  |          |
|      |          | class tokens overshoot in the same   | saturate.                        |                                  |          |
|      |          | way.                                 |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R3   | high     | Each class has one backlogged queue  | The state read port serves P2    | Sustained workload at one        | not yet  |
|      |          | and one notification arrives per     | alone. The notification carries  | notification per burst,          | run      |
|      |          | burst. Enqueue and refill reads take | the new tail, and enqueue and    | measuring the grant rate.        |          |
|      |          | the state read port and void a       | refill write only the fields     | Directed test of enqueue, refill |          |
|      |          | quarter of the picks, 702 M/s.       | they own. Each bank has a write  | and grant on one queue and one   |          |
|      |          | Occupancy has two read-modify-write  | queue, P5 first, coalesced by    | bank in the same cycles.         |          |
|      |          | writers, so a racing enqueue and     | row and forwarded to P2.         |                                  |          |
|      |          | refill lose an update, and two       |                                  |                                  |          |
|      |          | writes to one bank in a cycle have   |                                  |                                  |          |
|      |          | no arbiter.                          |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R4   | high     | Every class uses queue index 0, so   | Queue j of class (c, k) uses     | Workload with one active queue   | not yet  |
|      |          | all traffic falls on bank 0. The     | state bank (j + c + k) mod 4,    | index in every class, measuring  | run      |
|      |          | head-cache bank needs 10 accesses    | and row h of its line uses       | the grant rate against 781 M/s.  |          |
|      |          | per 8 grants, a 720 M/s cap, and one | head-cache bank (j + c + k + h)  |                                  |          |
|      |          | state bank takes every update.       | mod 4.                           |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R5   | high     | 32 channels have one backlogged      | Up to two lines in flight per    | Sustained workload with one      | not yet  |
|      |          | queue each. A queue refilled only    | queue. A row that returns before | backlogged queue per channel at  | run      |
|      |          | when empty gets one line per 400 ns  | its row drains waits in a row    | 400 ns CXL latency, measuring    |          |
|      |          | plus its drain time, 17.7 M/s        | buffer, or the line is read      | per-channel and total grant      |          |
|      |          | against 24.4 M/s per channel, 565    | again.                           | rates.                           |          |
|      |          | M/s in all, with most tracker        |                                  |                                  |          |
|      |          | entries idle.                        |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R6   | high     | At one grant per cycle, P5 debits of | The refill walk alone uses the   | Shaper test at full grant rate,  | not yet  |
|      |          | the class buckets as                 | bank. Debits are kept in flops   | checking each class's granted    | run      |
|      |          | read-modify-writes keep both ports   | that the walk folds in, now the  | bytes against its rate over a    |          |
|      |          | of the class-bucket bank busy. The   | signed balance of R14.           | long window.                     |          |
|      |          | refill walk never runs, the buckets  |                                  |                                  |          |
|      |          | drain and grants stop.               |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R7   | high     | rst_mem_n alone with both FIFO       | A reset clears both halves of    | Each reset alone in mid-traffic  | not yet  |
|      |          | pointers at 13: the mem side         | every crossing, with a           | with a read outstanding, and an  | run      |
|      |          | restarts at 0 and the core side      | reset-done handshake, and each   | access in the first cycle after  |          |
|      |          | reads three stale beats. After       | reset has a derived minimum      | release. Resets at their minimum |          |
|      |          | rst_core_n alone, tag 0 is reused    | length. The mem side records     | length, alone and together, from |          |
|      |          | while the old tag 0 is outstanding.  | tags outstanding at a core reset | a random start state and in each |          |
|      |          | A synchronous reset leaves enq_ready | and drops their responses.       | cycle of a crossing transfer.    |          |
|      |          | high until the first clock edge.     | Half-assembled lines are         |                                  |          |
|      |          |                                      | discarded. Port valid and ready  |                                  |          |
|      |          |                                      | are gated by the raw reset.      |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R8   | medium   | Entering shift from func, scan_en    | The switch select changes only   | Gate-level OCC simulation over   | not yet  |
|      |          | rises 300 ps into a 555 ps high      | after the ICG has been shut for  | random phase offsets: exactly    | run      |
|      |          | phase of clk_core while the ICG is   | a full source cycle, and the     | two full-rate pulses per         |          |
|      |          | open, and the switch cuts a runt.    | clk_fab switch is gated in the   | trigger, and no pulse shorter    |          |
|      |          | The clk_fab test switch changes a    | same way. The tester sequence    | than half the source period on   |          |
|      |          | free-running clock with no gate.     | keeps clk_scan low around every  | entering or leaving shift.       |          |
|      |          |                                      | scan_en edge.                    |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R9   | medium   | The stage budget of about 1,020 ps   | Budgets are restated per kind of | Placed timing at SS with scan,   | not yet  |
|      |          | ignores skew, clock OCV,             | stage. Registers that drive      | clock gates, OCV and             | run      |
|      |          | clock-to-output and setup. About 800 | macro inputs sit beside the      | uncertainty, within about 5% of  |          |
|      |          | ps remain, 670 ps after a macro      | pins. The macro clocks are       | the period. FF hold after the    |          |
|      |          | read. The macros' 50 ps hold exceeds | placed early or the hold cells   | clock tree, with the hold cells  |          |
|      |          | a flop's clock-to-output at FF, so   | are counted.                     | counted in the run record.       |          |
|      |          | 1,784 macro inputs need delay cells  |                                  |                                  |          |
|      |          | that the estimate left out.          |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R10  | high     | An idle queue is notified with tail  | Each tracked line records its    | Directed test: one descriptor    | not yet  |
|      |          | 1, and line 0 is read while slots 1  | valid count from the tail at     | notified to an idle queue, the   | run      |
|      |          | to 7 hold old contents. The writer   | issue, and only those            | ring rewritten after the read    |          |
|      |          | then adds descriptor 1. With the     | descriptors are granted. If the  | issues, then the next notified.  |          |
|      |          | fetch index at 8, descriptor 1 comes | tail moves inside the line, it   | The scoreboard checks every      |          |
|      |          | from the stale slot or never. At 1,  | is read again and granting       | descriptor once with its new     |          |
|      |          | descriptor 0 can be granted twice. A | resumes at the first descriptor  | contents.                        |          |
|      |          | bench that fills the rings first     | not yet granted.                 |                                  |          |
|      |          | cannot see it.                       |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R11  | high     | An idle queue with fetch index 10 is | Refill inserts a read-only probe | Directed test: 100 idle queues   | not yet  |
|      |          | notified with tail 14, but the       | slot into the pick pipeline      | with advanced fetch indexes      | run      |
|      |          | notification lacks the fetch index   | after a bounded wait and takes   | notified in successive cycles.   |          |
|      |          | and only picks read the state bank.  | both indexes from its P2 word.   | Every descriptor is granted      |          |
|      |          | With 100 idle queues notified in a   | Per-queue flags keep the work    | once, from the right index.      |          |
|      |          | row, 64 reads fill the tracker and   | pending while the tracker is     |                                  |          |
|      |          | 36 queues are left with a flag       | full.                            |                                  |          |
|      |          | alone. A backlogged queue whose read |                                  |                                  |          |
|      |          | meets a full tracker has the same    |                                  |                                  |          |
|      |          | fault.                               |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R12  | high     | rst_mem_n alone while the controller | Interface rule: rst_mem_n also   | Directed test with a controller  | not yet  |
|      |          | owes tag 5. The block reads the line | resets the CXL controller's read | model that follows the rule:     | run      |
|      |          | again with tag 5, the old response   | port, which discards every       | rst_mem_n with a read            |          |
|      |          | completes it, tag 5 goes to another  | outstanding read and remaining   | outstanding and after each beat  |          |
|      |          | queue, and the second response fills | beat. The integration notes      | of a response. Every descriptor  |          |
|      |          | that queue with the wrong line. A    | state it.                        | is granted once and in order.    |          |
|      |          | reset after two of four beats        |                                  |                                  |          |
|      |          | misaligns later lines, since the     |                                  |                                  |          |
|      |          | port has no beat number.             |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R13  | high     | Four channels lose credit while      | A drop frees its tracker entry,  | Workload: four channels without  | not yet  |
|      |          | their 64 queues each have a partly   | and the line is read again only  | credit, each queue with a partly | run      |
|      |          | drained line. Returned rows cannot   | after the queue's current line   | drained line, and 28 active      |          |
|      |          | be written, and dropped lines are    | has drained. Rows of blocked     | channels, whose rate is measured |          |
|      |          | read again until credit returns. If  | channels give up their row       | against 683 M/s.                 |          |
|      |          | a re-read keeps its entry, these     | buffers.                         |                                  |          |
|      |          | queues hold all 64 entries and 28    |                                  |                                  |          |
|      |          | channels stop. Shared fairly, the 28 |                                  |                                  |          |
|      |          | active queues get 370 M/s against    |                                  |                                  |          |
|      |          | 683 M/s.                             |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R14  | high     | A class shaped to 1 Gb/s with four   | Each class keeps a signed        | Shaper test: one class at 1 Gb/s | not yet  |
|      |          | backlogged queues earns one burst    | balance in flops, loaded by the  | with four backlogged queues on   | run      |
|      |          | per 29 walks. Found ready at a       | walk, debited at the pick before | an otherwise idle channel.       |          |
|      |          | visit, it can be picked every six    | busy clears, and gating          | Granted bytes stay within rate   |          |
|      |          | cycles, 21 bursts, before the next   | readiness. Debt is carried back  | times time plus the burst and    |          |
|      |          | visit, whose debit saturates at zero | to the bucket.                   | one maximum length.              |          |
|      |          | and forgets 20. Repeated, the class  |                                  |                                  |          |
|      |          | runs near 21 Gb/s.                   |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
| R15  | high     | With line k+1 read at the first pick | A starting queue reads its first | Sustained workload as for R5,    | not yet  |
|      |          | of line k, one queue never has two   | two lines, line k+2 is read at   | checking each queue's rate       | run      |
|      |          | reads outstanding. At 422 ns a line, | the first pick of line k, and    | against 24.4 M/s.                |          |
|      |          | a queue gets 19 M/s against 24.4     | lines are installed in index     |                                  |          |
|      |          | M/s, and the block 606 M/s against   | order.                           |                                  |          |
|      |          | 781 M/s, with tracker entries free.  |                                  |                                  |          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+----------+
