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
test or run that covers it. Bench runs are named by their plusargs
(test=NAME). Since commit eb52025 a run may name a second test after a comma
(test=credits,in_flight), and the rows name the test. A result is entered
only from a run that is kept in the run records. Run 18, the whole sign-off
of commit 51e83b5 (RTL d7ea47b), ran every bench run, gate-level run and
layout check that the rows name again, and it ended in SIGNOFF PASS; the
figures in the rows are those of the runs that they name.

+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| ID   | Severity | Failing case                         | Fix, or reason for none          | Covering test or run             | Result                         |
+======+==========+======================================+==================================+==================================+================================+
| R1   | high     | A queue holds a full line in two     | As built, the state word holds   | Bench run test=fetch: one queue  | pass: every descriptor granted |
|      |          | rows. Granting descriptor 3 reads    | no length. A queue is eligible   | drained through both rows and    | once and in order. RTL         |
|      |          | row 0 only, so the length of         | while its head cache holds a     | two refills (one-line ring, then | 68b7294, sign-off bench run of |
|      |          | descriptor 4 is unknown and the      | descriptor, and the length read  | the model's 56-descriptor        | run 13                         |
|      |          | queue turns ineligible. No refill    | at P4 is charged to the deficit  | order), the scoreboard checking  |                                |
|      |          | starts, because the cache is not     | at P5, so no length from an      | every descriptor once and in     |                                |
|      |          | empty, and descriptors 4 to 7 are    | unread row is needed.            | order.                           |                                |
|      |          | never granted.                       |                                  |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R2   | high     | Channel 7 has one credit and four    | Credit and tokens are reserved   | Bench run test=credits: one      | pass: the assertion holds in   |
|      |          | ready classes. The debit lands at    | at P0 against the picks in       | credit and four ready classes on | all twelve runs, and           |
|      |          | P5, so P0 picks the channel in four  | flight, with registered "at      | channel 7; an assertion in every | CHANNEL_CREDIT reads the       |
|      |          | consecutive cycles and four bursts   | least one" and "at least two"    | run that a channel's grants      | returned count once the        |
|      |          | leave on one credit. An unsigned     | flags. A void pick returns its   | never exceed the credits         | returns have settled. RTL      |
|      |          | counter then wraps. Channel and      | reservation at P5. Counters      | returned.                        | 68b7294, sign-off bench run of |
|      |          | class tokens overshoot in the same   | saturate.                        |                                  | run 13                         |
|      |          | way.                                 |                                  |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R3   | high     | Each class has one backlogged queue  | The state read port serves P2    | Bench run test=workload (one     | pass: 900.1 M/s, and the same- |
|      |          | and one notification arrives per     | alone. The notification carries  | notification per burst); bench   | bank part passes. RTL 68b7294, |
|      |          | burst. Enqueue and refill reads take | the new tail, and enqueue and    | run test=fetch, part same bank:  | sign-off bench run of run 13   |
|      |          | the state read port and void a       | refill write only the fields     | one queue and its three bank     |                                |
|      |          | quarter of the picks, 702 M/s.       | they own. Each bank has a write  | mates notified every cycle while |                                |
|      |          | Occupancy has two read-modify-write  | queue, P5 first, coalesced by    | granted.                         |                                |
|      |          | writers, so a racing enqueue and     | row and forwarded to P2.         |                                  |                                |
|      |          | refill lose an update, and two       |                                  |                                  |                                |
|      |          | writes to one bank in a cycle have   |                                  |                                  |                                |
|      |          | no arbiter.                          |                                  |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R4   | high     | Every class uses queue index 0, so   | Queue j of class (c, k) uses     | Bench run test=banks: queue      | pass, 804.8 M/s. RTL 68b7294,  |
|      |          | all traffic falls on bank 0. The     | state bank (j + c + k) mod 4,    | index 0 in all 128 classes at    | sign-off bench run of run 13   |
|      |          | head-cache bank needs 10 accesses    | and row h of its line uses head- | 400 ns.                          |                                |
|      |          | per 8 grants, a 720 M/s cap, and one | cache bank (j + c + k + h) mod   |                                  |                                |
|      |          | state bank takes every update.       | 4.                               |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R5   | high     | 32 channels have one backlogged      | Up to two lines in flight per    | Bench run test=workload: one     | pass: 900.1 M/s in all,        |
|      |          | queue each. A queue refilled only    | queue. A row that returns before | backlogged queue per channel at  | slowest channel 27.8 M/s. RTL  |
|      |          | when empty gets one line per 400 ns  | its row drains waits in a row    | 400 ns, per-channel and total    | 68b7294, sign-off bench run of |
|      |          | plus its drain time, 17.7 M/s        | buffer, or the line is read      | rates.                           | run 13                         |
|      |          | against 24.4 M/s per channel, 565    | again.                           |                                  |                                |
|      |          | M/s in all, with most tracker        |                                  |                                  |                                |
|      |          | entries idle.                        |                                  |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R6   | high     | At one grant per cycle, P5 debits of | The refill walk alone uses the   | Bench run test=shaping: three    | pass: 12,800, 6,144 and 25,600 |
|      |          | the class buckets as read-modify-    | bank. Debits are kept in flops   | shaped cases at full grant rate, | bytes in 12,800 cycles, within |
|      |          | writes keep both ports of the class- | that the walk folds in, now the  | totals and sliding windows       | bounds. RTL 68b7294, sign-off  |
|      |          | bucket bank busy. The refill walk    | signed balance of R14.           | against the model's bounds.      | bench run of run 13. From 62   |
|      |          | never runs, the buckets drain and    |                                  |                                  | starts each (zeros, all ones,  |
|      |          | grants stop.                         |                                  |                                  | 60 random), 744 of 744 bench   |
|      |          |                                      |                                  |                                  | runs pass and the first case   |
|      |          |                                      |                                  |                                  | grants at least 11,776 bytes   |
|      |          |                                      |                                  |                                  | (run 12); the frozen RTL       |
|      |          |                                      |                                  |                                  | granted 11,008 from one start  |
|      |          |                                      |                                  |                                  | (run 11)                       |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R7   | high     | rst_mem_n alone with both FIFO       | A reset clears both halves of    | Bench runs test=reset_core,      | pass. RTL 68b7294, sign-off    |
|      |          | pointers at 13: the mem side         | every crossing, with a reset-    | test=reset_mem,                  | bench run of run 13; reset run |
|      |          | restarts at 0 and the core side      | done handshake, and each reset   | test=reset_mixed; four-state     | pass                           |
|      |          | reads three stale beats. After       | has a derived minimum length.    | reset run of the control outputs |                                |
|      |          | rst_core_n alone, tag 0 is reused    | The mem side records tags        | (make reset-xcheck).             |                                |
|      |          | while the old tag 0 is outstanding.  | outstanding at a core reset and  |                                  |                                |
|      |          | A synchronous reset leaves enq_ready | drops their responses. Half-     |                                  |                                |
|      |          | high until the first clock edge.     | assembled lines are discarded.   |                                  |                                |
|      |          |                                      | Port valid and ready are gated   |                                  |                                |
|      |          |                                      | by the raw reset.                |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R8   | medium   | Entering shift from func, scan_en    | The switch select changes only   | Gate-level OCC simulation of the | pass on the routed netlist of  |
|      |          | rises 300 ps into a 555 ps high      | after the ICG has been shut for  | routed netlist (make occ-sim,    | run 13 (own check, run on a    |
|      |          | phase of clk_core while the ICG is   | a full source cycle, and the     | zero delay, and make occ-sim-    | copy of the same build):       |
|      |          | open, and the switch cuts a runt.    | clk_fab switch is gated in the   | timed, slow-corner SDF of the    | exactly two pulses per trigger |
|      |          | The clk_fab test switch changes a    | same way. The tester sequence    | extracted layout): 250 trials of | at each OCC, one clk_scan      |
|      |          | free-running clock with no gate.     | keeps clk_scan low around every  | random phase offsets per         | pulse at the fab switch, no    |
|      |          |                                      | scan_en edge.                    | scenario for entering shift,     | phase shorter than half the    |
|      |          |                                      |                                  | capture, repeated capture and    | period, in both runs           |
|      |          |                                      |                                  | leaving shift.                   |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R9   | medium   | The stage budget of about 1,020 ps   | Budgets are restated per kind of | Placed and routed timing at SS   | pass at sign-off in run 13:    |
|      |          | ignores skew, clock OCV, clock-to-   | stage. Registers that drive      | with scan, clock gates, OCV and  | setup +31.3 ps at SS           |
|      |          | output and setup. About 800 ps       | macro inputs sit beside the      | uncertainty; hold at FF after    | (capture), hold +6.6 ps at FF  |
|      |          | remain, 670 ps after a macro read.   | pins. The macro clocks are       | the clock tree (run records).    | in every mode. Hold repair put |
|      |          | The macros' 50 ps hold exceeds a     | placed early or the hold cells   |                                  | 123 cells before macro inputs, |
|      |          | flop's clock-to-output at FF, so     | are counted.                     |                                  | and 142 buffers stand there in |
|      |          | 1,784 macro inputs need delay cells  |                                  |                                  | all, not 1,784 (3,541 hold     |
|      |          | that the estimate left out.          |                                  |                                  | cells in the block)            |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R10  | high     | An idle queue is notified with tail  | Each tracked line records its    | Bench run test=fetch, part       | pass. RTL 68b7294, sign-off    |
|      |          | 1, and line 0 is read while slots 1  | valid count from the tail at     | partial line: one descriptor     | bench run of run 13            |
|      |          | to 7 hold old contents. The writer   | issue, and only those            | notified to an idle queue, the   |                                |
|      |          | then adds descriptor 1. With the     | descriptors are granted. If the  | ring slot rewritten after the    |                                |
|      |          | fetch index at 8, descriptor 1 comes | tail moves inside the line, it   | read, then the next notified.    |                                |
|      |          | from the stale slot or never. At 1,  | is read again and granting       |                                  |                                |
|      |          | descriptor 0 can be granted twice. A | resumes at the first descriptor  |                                  |                                |
|      |          | bench that fills the rings first     | not yet granted.                 |                                  |                                |
|      |          | cannot see it.                       |                                  |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R11  | high     | An idle queue with fetch index 10 is | Refill inserts a read-only probe | Bench run test=fetch, part many  | pass. RTL 68b7294, sign-off    |
|      |          | notified with tail 14, but the       | slot into the pick pipeline      | idle: 200 idle queues notified   | bench run of run 13            |
|      |          | notification lacks the fetch index   | after a bounded wait and takes   | back to back at 400 ns.          |                                |
|      |          | and only picks read the state bank.  | both indexes from its P2 word.   |                                  |                                |
|      |          | With 100 idle queues notified in a   | Per-queue flags keep the work    |                                  |                                |
|      |          | row, 64 reads fill the tracker and   | pending while the tracker is     |                                  |                                |
|      |          | 36 queues are left with a flag       | full.                            |                                  |                                |
|      |          | alone. A backlogged queue whose read |                                  |                                  |                                |
|      |          | meets a full tracker has the same    |                                  |                                  |                                |
|      |          | fault.                               |                                  |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R12  | high     | rst_mem_n alone while the controller | Interface rule: rst_mem_n also   | Bench run test=reset_mem:        | pass. RTL 68b7294, sign-off    |
|      |          | owes tag 5. The block reads the line | resets the CXL controller's read | rst_mem_n with a read            | bench run of run 13            |
|      |          | again with tag 5, the old response   | port, which discards every       | outstanding and after one, two   |                                |
|      |          | completes it, tag 5 goes to another  | outstanding read and remaining   | and three beats, with a memory   |                                |
|      |          | queue, and the second response fills | beat. The integration notes      | model that follows the interface |                                |
|      |          | that queue with the wrong line. A    | state it.                        | rule.                            |                                |
|      |          | reset after two of four beats        |                                  |                                  |                                |
|      |          | misaligns later lines, since the     |                                  |                                  |                                |
|      |          | port has no beat number.             |                                  |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R13  | high     | Four channels lose credit while      | A drop frees its tracker entry,  | Bench run test=blocked: four     | pass, 876.9 M/s, slowest       |
|      |          | their 64 queues each have a partly   | and the line is read again only  | channels with partly drained     | channel 27.3 M/s. RTL 68b7294, |
|      |          | drained line. Returned rows cannot   | after the queue's current line   | lines and no credit, 28 active   | sign-off bench run of run 13.  |
|      |          | be written, and dropped lines are    | has drained. Sixteen row buffers | channels measured against 683.6  | Filled runs on 1.1: every      |
|      |          | read again until credit returns. If  | hold waiting rows, and a row     | M/s. Bench runs                  | class ready (runs 22 and 25,   |
|      |          | a re-read keeps its entry, these     | that has waited 8 ticks is given | test=blocked,filled_8,           | the latter with the pick       |
|      |          | queues hold all 64 entries and 28    | up. Release 1.1 also gives up a  | banks,filled_16 and              | registered a cycle early); on  |
|      |          | channels stop. Shared fairly, the 28 | waiting row of a channel without | reset_mem,filled_32: classes 0   | 1.0: 24 of 32, 26 of 64 and 33 |
|      |          | active queues get 370 M/s against    | credit or channel tokens to a    | to 3 of 8, 16 and 32 channels    | of 128, which fails (run 22).  |
|      |          | 683 M/s.                             | row that finds no free buffer    | filled before the first credit,  |                                |
|      |          |                                      | (specification, section 6.5).    | all ready at it.                 |                                |
|      |          |                                      | Release 1.0 lacks this (run 20). |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R14  | high     | A class shaped to 1 Gb/s with four   | Each class keeps a signed        | Bench run test=shaping, case 1:  | pass, 6,144 bytes within 4,288 |
|      |          | backlogged queues earns one burst    | balance in flops, loaded by the  | one shaped class with four       | to 8,000. RTL 68b7294, sign-   |
|      |          | per 29 walks. Found ready at a       | walk, debited at the pick before | backlogged queues on an          | off bench run of run 13        |
|      |          | visit, it can be picked every six    | busy clears, and gating          | otherwise idle channel, against  |                                |
|      |          | cycles, 21 bursts, before the next   | readiness. Debt is carried back  | rate times time plus burst and   |                                |
|      |          | visit, whose debit saturates at zero | to the bucket.                   | one maximum length.              |                                |
|      |          | and forgets 20. Repeated, the class  |                                  |                                  |                                |
|      |          | runs near 21 Gb/s.                   |                                  |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| R15  | high     | With line k+1 read at the first pick | A starting queue reads its first | Bench run test=workload,         | pass: 900.1 M/s in all,        |
|      |          | of line k, one queue never has two   | two lines, line k+2 is read at   | checking each channel's rate     | slowest channel 27.8 M/s. RTL  |
|      |          | reads outstanding. At 422 ns a line, | the third pick of line k, and    | against 24.4 M/s.                | 68b7294, sign-off bench run of |
|      |          | a queue gets 19 M/s against 24.4     | lines are installed in index     |                                  | run 13                         |
|      |          | M/s, and the block 606 M/s against   | order. Sixteen row buffers hold  |                                  |                                |
|      |          | 781 M/s, with tracker entries free.  | rows that arrive before their    |                                  |                                |
|      |          |                                      | row drains, and the last issue-  |                                  |                                |
|      |          |                                      | queue place is kept for a queue  |                                  |                                |
|      |          |                                      | with no line in flight.          |                                  |                                |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+

2 Review of the functional ECO
==============================

Section 13 of the plan, the functional ECO that makes release 1.1, was
reviewed by reading alone against the released RTL, flow and run records.
E1 to E5 are the faults that the review showed. Each was fixed in the plan,
and the table gives the fix as built and the test or run that covers it.

+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| ID   | Severity | Failing case                         | Fix, or reason for none          | Covering test or run             | Result                         |
+======+==========+======================================+==================================+==================================+================================+
| E1   | high     | All 16 row buffers are full. A line  | beat_no_room keeps its 1.0       | Bench assertions (every run      | pass: no assertion fired in    |
|      |          | of queue B arrives and buffer 3      | meaning (no free buffer), and    | built with RTL_PROBES): at most  | the sweep of 264 runs from 20  |
|      |          | (queue A, stalled, waiting)          | the age give-up, which yields to | one drop per cycle, and no       | starts on the RTL of run 25    |
|      |          | qualifies for give-up, while the     | it, so yields to an intake give- | tracker entry discarded without  | (run 26), and 5 to 9 clashes a |
|      |          | install engine finds buffer 9 (queue | up in the same cycle. At most    | its queue marked dropped and     | run in run 22. The planted     |
|      |          | C) at its age limit. Both give-ups   | one drop is reported per cycle.  | pending. Bench run               | fault fails the run with       |
|      |          | want the one drop port, and one      |                                  | test=registers,give_up_clash: an | probes (two drops in one       |
|      |          | queue's line is discarded without    |                                  | intake give-up beside an expired | cycle) and without them (40    |
|      |          | its dropped and pending flags, so a  |                                  | row, then a drain checked by the | descriptors never granted),    |
|      |          | later line is installed at the lost  |                                  | scoreboard. Planted fault        | run 22, and sign-off's faults  |
|      |          | line's addresses.                    |                                  | eco/faults/give_up_clash.patch.  | check catches it at            |
|      |          |                                      |                                  |                                  | test=drr,grant_order (run 29,  |
|      |          |                                      |                                  |                                  | not a release run).            |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| E2   | high     | Registers are paired by name but     | The netlist change is found at   | make eco1-change: cells added    | pass: 2,356 cells added (136   |
|      |          | combinational cells have generated   | internal nets matched by         | and removed, pins moved and nets | flops), 489 removed and 323    |
|      |          | names, so replacing whole register   | equivalence between 1.0's final  | substituted, and the proof that  | pins moved, where whole cones  |
|      |          | cones would replace about 5,700      | netlist and the patched          | the changed netlist equals the   | would have replaced the next-  |
|      |          | cells in the densest part of the     | synthesized one, and only the    | patched one.                     | state logic of 3,654 sinks.    |
|      |          | floor.                               | changed nets are re-driven       |                                  | The changed netlist was proved |
|      |          |                                      | (eco/change_netlist.py). The     |                                  | equal to 1.1's synthesis at    |
|      |          |                                      | cells added and removed are      |                                  | all 28,850 sinks with test     |
|      |          |                                      | counted before any layout step.  |                                  | mode free, and sign-off's      |
|      |          |                                      |                                  |                                  | equiv check proves the layout  |
|      |          |                                      |                                  |                                  | equal to it (run 25).          |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| E3   | high     | The frozen check fails on any start  | The cells that the change        | Sign-off check frozen of 1.1     | pass: frozen against 1.0's     |
|      |          | cell moved or removed, and 1.0's ECO | removes are named under the      | against 1.0's final DEF, with    | final DEF, ports, pins, pin    |
|      |          | stage repairs with buffer removal    | frozen table's except, with the  | its figures.                     | order, outline and placement   |
|      |          | allowed.                             | reason. The repair of 1.1 runs   |                                  | without change, the 489        |
|      |          |                                      | without buffer removal, every    |                                  | removed cells excused, none    |
|      |          |                                      | start cell is held from its      |                                  | moved or resized, 3,427 added  |
|      |          |                                      | first step, so that only new     |                                  | and 6,719 nets routed again    |
|      |          |                                      | cells move, and the repair       |                                  | (run 30). Repair without held  |
|      |          |                                      | prints how many start cells      |                                  | start cells had moved 126 of   |
|      |          |                                      | moved.                           |                                  | them (run 23).                 |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| E4   | medium   | Fetch sits near the OCCs, where the  | Each new flop takes the clock    | make eco1-layout-checks: clock   | open: the own clock check      |
|      |          | raw clk_core reaches only the OCC    | net of the nearest fetch flop, a | check in every mode at SS and    | passes, skew at most 40.2 ps   |
|      |          | control flops and clock gates. A new | leaf below the core OCC switch,  | FF, the scan flush, and sign-    | and insertion at most 312.9 ps |
|      |          | flop on that raw net would get no    | and its scan enable net too      | off's clocks check.              | in func, shift and capture at  |
|      |          | clk_scan in shift and a free-running | (eco/layout.tcl).                |                                  | SS and FF, and the scan flush  |
|      |          | clock in capture.                    |                                  |                                  | of every chain passes with the |
|      |          |                                      |                                  |                                  | new flops on their neighbours' |
|      |          |                                      |                                  |                                  | leaves (run 32). Sign-off's    |
|      |          |                                      |                                  |                                  | clocks check fails: the clock  |
|      |          |                                      |                                  |                                  | slew at TT is 63.2 ps, over 60 |
|      |          |                                      |                                  |                                  | ps, at 13 clock pins of new    |
|      |          |                                      |                                  |                                  | flops on one leaf (run 32;     |
|      |          |                                      |                                  |                                  | pending).                      |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
| E5   | medium   | The scan flush takes each chain's    | The ECO layout step traces all   | Scan flush of 1.1's netlist      | pass: all 16 chains flushed,   |
|      |          | length from 1.0's placement log, so  | 16 chains after stitching and    | through all 16 chains (make      | chain 7 with 2,162 flops, no   |
|      |          | the chain that gains the new flops   | prints their lengths, and the    | eco1-layout-checks).             | mismatch (run 26). Flushed     |
|      |          | is flushed short by their number.    | flush of 1.1 reads that record.  |                                  | with 1.0's lengths, the chain  |
|      |          |                                      |                                  |                                  | 6 of run 23's layout gave 127  |
|      |          |                                      |                                  |                                  | mismatches of 257 bits (run    |
|      |          |                                      |                                  |                                  | 24).                           |
+------+----------+--------------------------------------+----------------------------------+----------------------------------+--------------------------------+
