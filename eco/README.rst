.. ==========================================================================
.. README.rst: functional ECO of release 1.1
.. ==========================================================================

===========================
Release 1.1, functional ECO
===========================

Release 1.1 changes release 1.0's signed-off layout by a functional ECO.
It was never signed off, and release 1.2 replaces it: 1.2 holds 1.1's rule
in the RTL itself and is laid out from synthesis. This folder is no longer
built or run by CI. Its targets run at commit 475c5c4, where the Makefile
includes ``eco1.mk`` and ``make gds`` builds 1.0's layout as the start of
1.1. The files of this folder hold everything that 1.1 added.

=========================  =====================================================
File                       Contents
=========================  =====================================================
``rtl.patch``              the RTL change (section 6.5 of the specification)
``bench.patch``            the new bench tests and assertions
``faults/``                planted faults that the new tests must catch
``eco1.mk``                the make targets of 1.1, included by the Makefile
``design_json.py``         the design description of the patched copy
``mark_rtl.py``            RTL copies with the changed signals kept as nets
``change_netlist.py``      the netlist change, found at internal nets and proved
``frozen_except.py``       the removed cells in the frozen table of sign-off
``layout.tcl``             the change spliced into 1.0's final database
``repair.tcl``             repair of each mode with every start cell held
``compare_abstract.py``    pins and outline of 1.1's abstract against 1.0's
=========================  =====================================================

1 Steps
=======

The steps run in this order, each on the results of the one before.

====================  ==============================================================
Target                Step
====================  ==============================================================
``eco1-src``          copies the sources to ``build/eco1/src`` and applies both
                      patches
``eco1-synth``        synthesizes the copy with 1.0's synthesis script, which gives
                      the equivalence reference of 1.1
``eco1-change``       finds the change between 1.0's final netlist and 1.1's
                      synthesis, proves the changed netlist equal to the latter,
                      and reports the cells added and removed
``eco1``              removes and adds the cells on 1.0's final database, places
                      the new ones near their pins with every start cell held,
                      joins the new flops to their neighbours' clock leaves and to
                      a scan chain, routes the touched nets and repairs each mode
``eco1-gds``          writes the GDS
``eco1-views``        writes the hand-off views of 1.1
``eco1-own-checks``   the project's own checks on 1.1
``eco1-signoff``      the views, the sign-off of ``signoff/copperhead_sch_eco1.toml``
                      and the own checks
====================  ==============================================================

2 Finding the change
====================

Combinational cells have generated names, so 1.0's final netlist and 1.1's
synthesis cannot be paired cell by cell, and replacing the logic cone of
every register whose next state changes would replace thousands of cells.
The change is therefore found at internal nets. Both RTLs are synthesized
once more with the signals whose expressions 1.1 alters kept as named nets
(``mark_rtl.py``). In 1.1's copy the open of each row buffer is also split
into its 1.0 part and the added term, so that the new logic reuses 1.0's
nets, and the queue to drop and the lines to discard are chosen last by the
dropped flag of the arriving row's queue, which settles last in the cycle.
That copy is mapped for a 700 ps clock, since only its cells can be sized
freely once they are in the placed block. All four netlists are joined in
one and-inverter graph, and SAT sweeping of it proves which nets are equal
or complementary, with the scan enable held low and test mode free, as
sign-off's equivalence compares them. The
nets of 1.0's final netlist that carry a changed signal are found by its
1.0 function, and the roots of their buffer and inverter trees are driven
by its 1.1 function instead. Registers whose next state still differs are
fixed at their data pins. The new logic is taken from 1.1's marked netlist,
cut at nets proved equal to existing ones, where it reads the root of each
buffer tree of 1.0 and not a leaf, and cells left without a load are
removed. The changed netlist is then proved equal to 1.1's synthesis,
sink by sink, and the step fails otherwise.

3 Layout
========

The new cells take the names of the change, with brackets escaped as in
the start cells' names, so that a reader of the DEF pairs their pins with
the SPEF. They start at the mean place of the cells on their nets and are
spread by the global placer at a density of 0.6 while every start cell is
locked, then legalized with a site free on each side. The new logic reads
the roots of 1.0's buffer trees, often far from its cells: a start net
whose new loads lie over 30 um from its driver, or that gains eight or
more, feeds them through a buffer of its own beside the driver, and more
than 16 new loads are split by place into groups, each behind a buffer at
its centre (87 buffers on 62 nets in attempt 16). New flops take the
clock and scan-enable nets of the nearest fetch flop, below the core OCC
switch, and join the clk_core chain that passes nearest to them, ahead of
the next flop's scan input. Every chain's length is printed after the
stitch, for the scan flush. The nets whose pins changed are routed again
incrementally. The repair of each mode holds 1.0's start cells from its
first step, so that only new cells move, takes out no buffer and rebuilds
no logic cone, and runs up to five rounds while setup gains. Each round
routes again only the nets whose pins changed; a cell swapped to another
threshold voltage keeps its wires, since the three flavors of a cell
differ only in their implant layers. Its design
repair runs with scan_en free, since every mode holds it constant and the
new flops join existing scan-enable nets. It prints how many start cells
moved, which must be none.
