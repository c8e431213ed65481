.. ==========================================================================
.. timing_audits.rst: the timing audits on the routed layout
.. ==========================================================================

======================================================
Run 16: the timing audits on the routed layout
======================================================

1 What ran
==========

The checks clocks, sdc, constrained and exceptions read a timing audit of
each mode at SS, and had no figure on the routed layout so far: in run 13
the audits of func and capture stopped at their 120-minute time-outs. This
run is those four checks alone on the first layout of the 52% outline with
the ECO stage (commit 29dfbea, RTL 68b7294, run 15), with patience 5:

.. code-block:: text

   signoff run signoff/copperhead_sch.toml --only clocks,sdc,constrained,exceptions --out build/so_audit -j 8

It started at 07:53 UTC, early in a session, with other work on the machine
(a layout flow, two sign-off runs of other checks and the bench runs of
other changes, at loads of 10 to 22 on 15 cores).

2 Where the time goes
=====================

The audit of a mode reads the layout and its parasitics once, and then
searches the timing graph from each input port bit and to each output port
bit, once with the path exceptions held back and once with them in. With
1,709 port bits, 4 of them clocks, that is 3,398 searches a mode.

A scratch session on the routed layout of run 13 (capture at SS, one thread,
not committed) timed one port in every 40. The results are given below.

==========================  ========  ===============  =========================
Search                      Ports     Time each        Endpoints reached
==========================  ========  ===============  =========================
From an input port bit      23        2.5 to 4.2 s,    1 or 2 each
                                      3.2 s mean
To an output port bit       20        0 to 24 ms       --
==========================  ========  ===============  =========================

A search from an input costs the same whether it reaches one register or
many, so its cost grows with the size of the whole design, not with the
port's cone. The 1,700 searches from inputs make up nearly all of an audit.

3 The audits
============

The nine timing sessions (three modes at SS, TT and FF) ran four at a time,
each taking two of the eight jobs, and ended at 08:27. The three audits at
SS started then, side by side, each on one core and with 4.6 GB. The table
gives their progress, counted from the ports written to each audit's facts.

=======  =============  ==============  ==========  ===========================
Mode     Searches done  Of              Time        Time per input search
=======  =============  ==============  ==========  ===========================
shift    3,396          3,396           101 min     3.6 s
func     2,370          3,398           stopped     5.0 s over the first half
capture  2,316          3,398           stopped     5.0 s over the first half
=======  =============  ==============  ==========  ===========================

The audit of shift ended its searches at 10:09. Those of func and capture
had ended their first half (every port with the exceptions held back) at
about 09:38, and were stopped at 10:12, about 45 minutes short of their
ends, to give the machine's memory to the whole run of the final commit
(run 18), which repeats them on the final layout. None of the three reached
a time-out: at patience 5 the limit is 300 minutes. Searches were slower in
func and capture than in shift because the load on the machine was higher
while they ran.

4 What the audits found
=======================

The audits write what they find before the searches, so their findings are
complete. No endpoint, output or clock was unconstrained in any mode. In func
and capture the three reset inputs (``rst_core_n``, ``rst_mem_n`` and
``rst_fab_n``) have no input delay, as the constraints intend: they are
asynchronous, and each is released through its reset synchronizer. The same
three rows stand in the audit of CI's early run, in which constrained
passes. No loop was cut by the timer, and no input was blocked by case
analysis. Nothing was therefore changed in the constraints.

The timing sessions of this run gave the clock arrivals at every register.
At SS and FF, in every mode, each register of each clock lies within 29 ps
of that clock's mean arrival, against 5% of the period (56 ps for clk_core)
for the registers on port paths.

5 Plan for the whole run
========================

``make signoff`` gives the sign-off run ten jobs, so that five timing
sessions can run at once and the audits start after about 35 minutes, and
runs the own checks beside it. From the figures above, the three audits
then take two to two and a half hours side by side, within the machine's
47 GB beside the other checks. The whole run of the final commit (run 18)
was started once this run had been stopped, with no other run beside it.
