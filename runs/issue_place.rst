.. ==========================================================================
.. issue_place.rst: the shaped class's shortfall and the bench's random starts
.. ==========================================================================

===================================================================
Run 12: the last issue place, and the bench from many random starts
===================================================================

1 Failure
=========

The whole sign-off of run 11 (RTL c05afa4) failed gatesim on two of its 24
items: test=shaping from the random start of seed 3 (random register values
2) granted the class shaped to one byte a cycle 11,008 bytes in its window of
12,800 cycles, against the model's least 11,136, on the synthesized and on
the routed netlist alike. The RTL bench gave the same 11,008 bytes from that
start.

.. code-block:: text

   [16557788] shaping: shaped case 0: 11008 bytes in 12800 cycles, bounds 11136 to 14208
   BENCH FAIL shaping at 16557788: shaping case 0: 11008 bytes in 12800 cycles, model bounds 11136 to 14208

2 Diagnosis
===========

A monitor bound into a scratch build of the RTL bench (not committed) printed
each evaluation of the shaped queue (channel 3, class 0, queue 48) at P4, its
probes, drops and installs. In test=shaping all other 31 channels keep four
classes busy, the 64 tracker entries stay full and the issue queue in front
of them holds four lines nearly always.

- Picks of some queue reach P4 in nearly every cycle, the shaped queue's once
  in about 256. A freed place of the issue queue went to the next pick that
  wanted one, so the shaped queue found no place at each of its own picks
  (3.2 to 5.2 us: eight picks with no line in flight, room 0 each time) and
  then ran empty.
- An empty queue is probed about every 40 cycles, and its probes found the
  issue queue full in the same way: from 7.6 to 10.5 us, 12 probes found no
  place. Two of its lines were also dropped for want of a row buffer
  (section 6.5 of the specification), each costing another read latency.

3 Attempts
==========

Each was judged by test=shaping from 60 random starts of the RTL bench, and
then by every bench run from zeros, all ones and 20 random starts.

=====================================================  ================================================
Attempt                                                Result
=====================================================  ================================================
Frozen RTL (c05afa4)                                   shaping: 1 of 60 starts missed (seed 3, 11,008
                                                       bytes)
The one queue that found no place holds the next       shaping: 5 of 60 missed (least 9,984 bytes): one
free one for up to 512 cycles                          hold was taken again at once by a busy queue, and
                                                       the shaped queue, marked slow, never held one
Last place kept for the probe of an empty queue        shaping: 200 of 200 passed, least 11,776 bytes;
                                                       every run from 20 starts passed but drr 14 and
                                                       reset_mem 8, which miss on c05afa4 too
Same, and the last two row buffers kept for the        drr 3, drr 8, reset_mem 8 and 13 and workload 14
first line of a restarted queue                        missed: fewer buffers for the other rows gave
                                                       more drops. Rejected
=====================================================  ================================================

4 Fix
=====

RTL (``sch_fetch``): a pick needs two free places of the issue queue, and the
probe that restarts an empty queue one (specification, sections 6.1 and 14).
test=workload, whose tracker is not full, is unchanged: 900.1 M/s in all,
slowest channel 27.8 M/s from zeros.

Bench: the two runs that missed on both RTLs missed because their premise did
not hold, not because of the design.

- test=drr from start 14 (it depends on the $urandom seed only; zeros and all
  ones with seed 14 miss too): the queue case's window began while queue 3 of
  channel 10 had not yet had its first grant and queue 2 had lost its first
  line to a row-buffer drop, so queue 0 took 38,400 bytes against the model's
  33,792 for four backlogged queues. The warm-up of each DRR case now counts
  its grants from the first grant of the last of the four queues or classes.
- test=reset_mem from start 8: the memory model's response gaps are drawn at
  random (95%), and the line that the mem reset must cut ended within 10 ns.
  The rest of that line is now held back until the reset.

5 Figures
=========

``make bench-sweep STARTS=60`` (tests/bench_sweep/run.sh) on the fixed RTL
and bench: 744 of 744 runs passed (12 tests from zeros, all ones and 60
random starts).

=================================  ================  ================
Figure, over the 62 starts         Least             Bound
=================================  ================  ================
test=shaping, shaped case 0        11,776 bytes      11,136 bytes
test=workload, slowest channel     25.1 M/s (seed    24.414 M/s
                                   52, the same on
                                   c05afa4)
test=workload, all channels        900.0 M/s         781 M/s
=================================  ================  ================

The same sweep with 5 random starts on the frozen RTL (c05afa4) and the fixed
bench fails, on shaping from start 3 (11,008 bytes), as the sweep's check
should.

6 Not done
==========

The row-buffer drops of a restarted queue's first line remain (section 3);
the sweep found no miss from them over 60 starts. The gate-level runs of the
fixed RTL are those of the whole sign-off in the run table.
