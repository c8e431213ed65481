.. ==========================================================================
.. release_notes.rst: releases of copperhead_sch for the chip
.. ==========================================================================

===============================
Copperhead-SCH release notes
===============================

1 Releases
==========

A release is named by the commit of the repository from which ``make``
builds it and by the run that signed it off. The table gives each release.

=======  ===========  ==========================  ==========================  ==============
Release  Commit       Built by                    Sign-off                    Status
=======  ===========  ==========================  ==========================  ==============
1.0      3c29800      ``make gds`` at 3c29800     run 19, SIGNOFF PASS        released
1.1      none         ``make eco1-gds`` at        run 32 on 8711a53,          not released,
                      475c5c4                     SIGNOFF FAIL (clock slew    replaced by 1.2
                                                  at TT)
1.2      b04f499      ``make gds`` at b04f499     run 50, SIGNOFF PASS        released
none     5d0515f      ``make gds`` at 5d0515f     run 53, SIGNOFF PASS        release run to
                                                  without the release bars    come (section 5)
none     a5f0b00      ``make gds`` at a5f0b00     not run                     sign-off to come
                                                                              (section 6)
=======  ===========  ==========================  ==========================  ==============

Release 1.2's views are those of ``views/`` at commit b04f499; those of 1.1
stay in ``views/release_1_1/``, and 1.0's are those of ``views/`` at commit
3c29800.

2 Release 1.2
=============

2.1 What changed
----------------

Release 1.2 holds the rule of release 1.1 (a row buffer held by a waiting
row of a channel without credit or channel tokens is given up to a row that
finds no free buffer) and mends five faults of 1.0 and 1.1. It is laid out
again from synthesis in 1.0's outline, with every pin in 1.0's place and the
macros in their places. The table gives each change and the interface
specification's section that states it.

==========================================================  ===========
Change                                                      Section
==========================================================  ===========
A waiting row of a stalled channel is given up to a row     14.8
that finds no free buffer (release 1.1's rule)
A fab reset during a class-rate access no longer lets its   12
late acknowledge complete the next access
The AHB outputs change only at ``clk_fab`` edges after      9, 11
``rst_fab_n``, and every transfer sampled after the pin
rises is served; no transfer gets ERROR for the fab reset
The read-ahead of lines is cut while the row buffers fill,  14.4, 14.8
so replies of 20 to 400 ns in any order hold 900 M/s
A slow queue is marked by the wait of the first row of a    14.4, 14.6
line alone, and a class whose rows come with little to
spare is held at its reach, so queues served at
12 to 20 M/s no longer run dry at their line ends
A notification for a state bank whose write queue is full   4, 14.1
waits in one of four shared slots, so notifications of
the other banks still pass
==========================================================  ===========

No port, register or field changes. The path from ``rst_fab_n`` to
``ahb_hreadyout`` and ``ahb_hresp`` is now bounded in func and capture
(integration notes, section 5.3).

2.2 What the chip must do
-------------------------

* Take the new GDS, netlist, timing models, SPEF and SDC views. The
  abstract keeps 1.0's pins and outline, so the chip floorplan does not
  change.
* Time the chip again with the new timing models at both corners.
* Set the tester's chain lengths to those of the integration notes,
  section 14, since the layout is new.
* Run the chip's DRC and LVS again with the new GDS.
* Drop the advice of releases 1.0 and 1.1 not to reset the fab domain alone
  while software accesses the block.

Release 1.2 is signed off by run 50, the whole sign-off of commit b04f499
with the release bars (SIGNOFF PASS with nothing open).

3 Release 1.1
=============

Release 1.1 built the row-buffer rule as a functional ECO of 1.0's layout
(``eco/``, built by ``make eco1-gds`` at commit 475c5c4). Its whole sign-off
(run 32) failed one check, the clock slew at TT at 13 clock pins of new
flops, so it was not released. Release 1.2 replaces it.

4 Release 1.0
=============

Release 1.0 is the first release of the block, at commit 3c29800 (RTL
d7ea47b), signed off by run 19 under the release bars. It lacks the rule of
release 1.1: a waiting row is given up by its age alone (8 ticks), so with
many channels out of credit, lines of other channels are dropped and read
again, and classes take longer to become ready when credit returns (run
20). No descriptor is lost. It has the faults that release 1.2 mends. Its
layout is shown in ``doc/images/layout_release_1_0.png``.

5 After release 1.2: commit 5d0515f
====================================

Commit 5d0515f mends a fault of release 1.2: classes, and queues of one
class, of a credit-paced channel left the DRR bound while other channels
were busy (interface specification, section 10). Both give-up rules of the
row buffers took the rows of the paced channel's contenders, and a queue
with a dropped line read nothing until it was idle, so a backlogged
contender ran dry. The table gives each change and the interface
specification's section that states it.

==========================================================  ===========
Change                                                      Section
==========================================================  ===========
A row whose queue has been granted since it arrived, the    14.6, 14.8
last time within 4 ticks, is given up by neither rule
A queue with a dropped line that tracks no line restarts    14.4, 14.8
at a grant that leaves it at most four cached descriptors,
from the first slot after them
==========================================================  ===========

No port, register or field changes. The block is laid out again from
synthesis in 1.0's outline, with every pin and macro in 1.0's place and the
abstract equal to 1.0's, so the chip must take the new GDS, netlist, SPEF,
SDC views and timing models, time the chip again at both corners, and set
the tester's chain lengths to those of the integration notes, section 15.

Commit 5d0515f is signed off without the release bars by run 53, the whole
sign-off with the record (SIGNOFF PASS). Its release run under the release
bars is still to be made, so it is not yet a release, and release 1.2 stays
the released one. In run 53, setup at SS was +18.0 ps at worst (capture,
on ``clk_mem``), hold at FF +13.3 ps, the drop 2.23% on VDD and 2.21% on
VSS, and the power 125.0 mW on the workload at TT.

6 After commit 5d0515f: commit a5f0b00
======================================

Commit a5f0b00 mends a fault of 5d0515f: beside busy channels, a fast queue
of a class whose rarely granted queues marked it slower, and a class picked
in bursts at its channel's pace, read their next line five picks ahead and
ran dry at the end of each line, and the shares left the DRR bound
(interface specification, section 10). The slower reach is now the slow
reach (interface specification, section 14.8, rule 1): a slow queue reads
line k+2 at the seventh pick of line k whatever its class's mark. No port,
register or field changes. Rows of queues well below 7.5 M/s now wait
longer in the row buffers, and more lines are read again beside busy
channels.

The block is laid out again from synthesis (run 55) with the abstract
equal to 1.0's; its timing models are new. It has not been signed off, so
it is not a release; release 1.2 stays the released one.

