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

=======  ===========  ===========================  ==========================  ==============
Release  Commit       Built by                     Sign-off                    Status
=======  ===========  ===========================  ==========================  ==============
1.0      3c29800      ``make gds``                 run 19, SIGNOFF PASS        released
1.1      none yet     ``make eco1-gds``            run 31 on 8711a53,          not signed off
                                                   stopped for want of a
                                                   record; run 32 wrote it
=======  ===========  ===========================  ==========================  ==============

Both releases build from every later commit: ``make gds`` gives 1.0's
layout, which is also the start of 1.1, and ``make eco1-gds`` gives 1.1's.
Release 1.1 gets a commit in this table once its whole sign-off with the
release bars ends in SIGNOFF PASS. The figures of 1.1 below come from
runs 30 to 32 on commit 8711a53, where the table names them, and from
runs 25 and 26 on commit 060e4ae otherwise.
The views of 1.0 are committed in ``views/`` and those of 1.1 in
``views/release_1_1/``.

2 Release 1.1
=============

2.1 What changed
----------------

Release 1.1 builds one rule of section 6.5 of the specification that 1.0
lacks: a row buffer held by a waiting row of a channel without credit or
channel tokens is given up to a row that finds no free buffer, and the
given-up line is dropped and read again later. The two lowest such rows
are picked a cycle ahead, and the first that still qualifies is taken
(interface specification, section 14.8, rule 6). With every class of 32
channels filled before the first credit, 1.0 had 27 to 33 of 128 classes
ready at the first credit and 1.1 has all 128 (runs 22 and 25). No port,
register, field or other rule changes.

The change is a functional ECO on 1.0's released layout. The RTL change is
``eco/rtl.patch``, applied to a copy of 1.0's sources, and the layout
change is a script on 1.0's final database. The outline, the pins, their
layers and order, the macro places and the bump points are those of 1.0,
and no cell of 1.0 moved.

==========================  ============================  =====================
Item                        Release 1.1 against 1.0       Run
==========================  ============================  =====================
Outline, pins, pin order    equal                         30, 31
Abstract (LEF)              equal byte for byte           30, 31
Timing models (Liberty)     arcs rebuilt from the layout  30, 31
Cells added, removed        2,356 added by the change     25, 30
                            and 1,071 buffers by layout
                            and repair, 489 removed
Flops added                 136, in the fetch unit        25
Scan chain 7                2,026 to 2,162 flops          25
==========================  ============================  =====================

2.2 What the chip must do
-------------------------

* Take the new GDS, netlist, timing models and SPEF. The abstract keeps
  the pins and outline of 1.0, so the chip floorplan does not change.
* Time the chip again with the new timing models at both corners.
* Update the tester's length of scan chain 7 to 2,162 flops.
  Every other chain keeps its length, and the test sequence is unchanged.
* Run the chip's DRC and LVS again with the new GDS.

Release 1.1 must not be taken before it is signed off. Its layout meets
setup at SS by 22.7 ps and hold at FF by 14.2 ps in sign-off's timing (run
31), but no whole sign-off with the release bars has yet ended in SIGNOFF
PASS, and run 32 found the clock slew at TT over sign-off's 60 ps limit at
13 clock pins of new flops (63.2 ps).

2.3 Known faults
----------------

A fab reset (``rst_fab_n``) during a read of a class rate, once its request
has crossed to the core, makes the next register access complete with the
old read's data (section 10.2 of the specification; run 22). Both releases
have it. The chip should not reset the fab domain alone while software
accesses the block, or should repeat the first access after such a reset.

3 Release 1.0
=============

Release 1.0 is the first release of the block, at commit 3c29800 (RTL
d7ea47b), signed off by run 19 under the release bars. It lacks the rule of
section 2.1: a waiting row is given up by its age alone (8 ticks), so with
many channels out of credit, lines of other channels are dropped and read
again, and classes take longer to become ready when credit returns (run
20). No descriptor is lost. Its layout is shown in
``doc/images/layout_release_1_0.png``.
