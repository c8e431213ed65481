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

=======  ===========  ===========================  ======================  ===========
Release  Commit       Built by                     Sign-off                Status
=======  ===========  ===========================  ======================  ===========
1.0      3c29800      ``make`` (``make gds``)      run 19, SIGNOFF PASS    released
1.1      RELEASE_11   ``make eco1-gds``            RUN_11                  STATUS_11
=======  ===========  ===========================  ======================  ===========

Both releases build from every later commit: ``make gds`` gives 1.0's
layout, which is also the start of 1.1, and ``make eco1-gds`` gives 1.1's.
The views of 1.0 are committed in ``views/`` and those of 1.1 in
``views/release_1_1/``.

2 Release 1.1
=============

2.1 What changed
----------------

Release 1.1 builds one rule of section 6.5 of the specification that 1.0
lacks: a row buffer held by a waiting row of a channel without credit or
channel tokens is given up to a row that finds no free buffer, and the
given-up line is dropped and read again later. With every class of 32
channels filled before the first credit, 1.0 had 27 to 33 of 128 classes
ready at the first credit and 1.1 has all 128 (run 22). No port, register,
field or other rule changes.

The change is a functional ECO on 1.0's released layout. The RTL change is
``eco/rtl.patch``, applied to a copy of 1.0's sources, and the layout
change is a script on 1.0's final database. The outline, the pins, their
layers and order, the macro places and the bump points are those of 1.0,
and no cell of 1.0 moved.

==========================  ============================  =====================
Item                        Release 1.1 against 1.0       Run
==========================  ============================  =====================
Outline, pins, pin order    equal                         ECO_RUN
Abstract (LEF)              ABSTRACT_DIFF                 ECO_RUN
Timing models (Liberty)     ARCS_DIFF                     ECO_RUN
Cells added, removed        CELLS_DIFF                    ECO_RUN
Flops added                 64, in the fetch unit         ECO_RUN
Scan chain CHAIN_N          CHAIN_OLD to CHAIN_NEW flops  ECO_RUN
==========================  ============================  =====================

2.2 What the chip must do
-------------------------

* Take the new GDS, netlist, timing models and SPEF. The abstract keeps
  the pins and outline of 1.0, so the chip floorplan does not change.
* Time the chip again with the new timing models at both corners.
* Update the tester's length of scan chain CHAIN_N to CHAIN_NEW flops.
  Every other chain keeps its length, and the test sequence is unchanged.
* Run the chip's DRC and LVS again with the new GDS.

3 Release 1.0
=============

Release 1.0 is the first release of the block, at commit 3c29800 (RTL
d7ea47b), signed off by run 19 under the release bars. It lacks the rule of
section 2.1: a waiting row is given up by its age alone (8 ticks), so with
many channels out of credit, lines of other channels are dropped and read
again, and classes take longer to become ready when credit returns (run
20). No descriptor is lost.
