.. ==========================================================================
.. integration.rst: chip integration notes for copperhead_sch
.. ==========================================================================

==================================
Copperhead-SCH integration notes
==================================

1 The block
===========

``copperhead_sch`` is one flat level in ASAP7, with nine SRAM macros inside,
signals on M1 to M7 and its supply pins on M9. The design is given in the
Copperhead-SCH specification, and the ports, fields and registers in the
Copperhead-SCH interface specification. These notes give what the chip must
provide and constrain, and what the hand-off views hold.

**These notes describe release 1.0 (commit 3c29800, RTL d7ea47b), which is
signed off.** Release 1.2 (commit b04f499), laid out again from synthesis
with its mends, is signed off too (run 50), and section 14 gives what it
changes for the chip. Commit 5d0515f, after release 1.2, mends one more
fault and is laid out again; section 15 gives what it changes and how far
it is signed off. Commit a5f0b00 mends another and is laid out again (run
55), with the same abstract and new timing models, but is not signed off.
Release 1.0's release run (run 19) ended in SIGNOFF PASS under the release
bars, on the layout of runs 15 and 18 (the same routed DEF), from
which the outline, the pins and the hand-off views come. Every figure of
run 19 equals that of run 18, whose figures the sections below give. In run
18, setup at SS was +39.8 ps at worst (capture), hold at FF +14.0 ps in
every mode, the drop 2.29% on VDD and 2.36% on VSS, and the clock check
gave 39.3 ps of skew and 311.5 ps of insertion at most. Where a section
below still gives a figure of runs 13 or 17 (the earlier outline), it says
so. Each figure names its run, and the runs are listed in the run table
(``runs/``).

1.1 Outline
-----------

The outline is a rectangle 1.6 times as wide as it is tall, with the core
2.16 um inside the die on every side. It is the outline fixed at RTL freeze,
which sizes the core for 52% utilization (Copperhead-SCH specification,
section 14). The placed design of run 15 fills 52.2% of the core. The
outline below is read by ``scripts/pin_table.py`` from the abstract and the
DEF of run 15 (commit fc7ea48, after the ECO stage).

==========  =========================  =====
Item        Value                      Run
==========  =========================  =====
Die         335.232 x 211.140 um       15
Core        330.912 x 206.820 um,      15
            from (2.160, 2.160) um
==========  =========================  =====

2 Pins
======

2.1 Edges and layers
--------------------

Every port belongs to one interface, which fixes its edge. Pins on the west
and east edges are on M4, and pins on the north and south edges on M5. Each
pin is a 0.024 x 0.084 um shape at the die edge. Pins stand at least two
tracks (0.096 um) apart and at least 4 um from a corner. The south edge is
split by the floorplan script into three regions, each given as a share of the
core width and measured from the die's west edge. The placement is given
below.

=============  ===================================  ======  =====  ========================
Edge           Interfaces                           Layer   Pins   Span in run 15
=============  ===================================  ======  =====  ========================
West           pass-through in                      M4      576    y 4.04 to 207.08 um
East           pass-through out                     M4      576    y 4.04 to 207.08 um
North          enqueue, grant, credits              M5      163    x 138.35 to 286.76 um
South, west    CXL.mem request and response         M5      267    x 0 to 0.42 of the core
                                                                   width (19.12 to 112.04)
South, middle  clocks, resets, ``test_mode``,       M5      41     x 0.42 to 0.62 of the
               ``scan_en``, scan chains                            core width (139.02 to
                                                                   205.16)
South, east    AHB-Lite                             M5      86     x 0.62 of the core width
                                                                   to the corner (205.26 to
                                                                   268.81)
=============  ===================================  ======  =====  ========================

The spans are the centers of the first and last pin of each region in run
15, measured from the die's origin.

2.2 Order
---------

Within its region, each pin is placed where its wire to the logic is
shortest, not in bit order. In run 15 only ``ahb_htrans`` (two bits) and
``ahb_hsize`` (three bits) lie in ascending bit order along their edge, and
every wider bus is in mixed order. The positions of each bit are therefore
taken from the abstract, and the chip routes each bus to them. The ranges of
the larger buses in run 15 are given below, from ``scripts/pin_table.py``.

=================  ======  ======  =====  ==========================
Port               Dir     Edge    Bits   Range along the edge (um)
=================  ======  ======  =====  ==========================
``pt_in``          in      west    576    4.04 to 207.08
``pt_out``         out     east    576    4.04 to 207.08
``enq_data``       in      north   48     168.59 to 266.03
``gnt_data``       out     north   96     138.35 to 237.04
``crd_count``      in      north   8      283.31 to 286.76
``crd_channel``    in      north   5      281.20 to 282.35
``cxl_rsp_data``   in      south   128    19.12 to 41.58
``cxl_req_data``   out     south   128    43.69 to 112.04
``cxl_rsp_tag``    in      south   7      39.37 to 41.20
``scan_in``        in      south   16     139.60 to 205.07
``scan_out``       out     south   16     200.46 to 203.82
``ahb_haddr``      in      south   12     251.34 to 265.55
``ahb_hrdata``     out     south   32     207.47 to 263.15
``ahb_hwdata``     in      south   32     205.26 to 268.81
=================  ======  ======  =====  ==========================

The clock pins of run 15 stand together in the middle of the south edge at
the least spacing (``clk_core`` 139.02, ``clk_fab`` 139.12, ``clk_mem``
139.21 and ``clk_scan`` 139.31 um), next to the OCCs and the fab clock
switch.

3 Clocks
========

3.1 Sources
-----------

The four clocks are asynchronous to each other, and the chip must treat them
as separate clock groups. Their sources are given below.

=============  =========  ============================  ==============================
Port           Period     Source at the chip            Use in the block
=============  =========  ============================  ==============================
``clk_core``   1.111 ns   chip PLL                      scheduler, enqueue, grant,
                                                        credits, pass-through, registers
``clk_mem``    1.000 ns   clock of the CXL controller   CXL.mem ports
``clk_fab``    2.500 ns   fabric clock                  AHB-Lite slave
``clk_scan``   10.000 ns  tester                        shift, and slow capture of the
                                                        ``clk_fab`` flops
=============  =========  ============================  ==============================

3.2 OCCs and the fab clock switch
---------------------------------

``clk_core`` and ``clk_mem`` each pass an on-block clock controller (OCC),
which is a clock gate on the source clock followed by a glitch-free switch to
``clk_scan``. ``clk_fab`` passes a test clock switch of the same form, which
gives no pulses of its own in capture. In the functional mode each passes its
source clock, and in shift every flop runs on ``clk_scan``. In capture each
OCC gives exactly two pulses of its source clock at the full rate, four
source cycles after the falling edge of ``scan_en`` has been synchronized,
and the ``clk_fab`` flops capture on one ``clk_scan`` pulse. The control flops of the OCCs and the
switch run on the raw source clocks in every mode, so the chip keeps
``clk_core``, ``clk_mem`` and ``clk_fab`` running whenever ``test_mode`` or
``scan_en`` changes. Runs 8 and 13 checked the pulses on the routed netlist,
without delays and with the slow-corner delays of the layout.

3.3 Tester sequence
-------------------

The chip's test controller must drive the sequence of the specification
(section 9.4). A switch settles within five source cycles after ``scan_en``
rises, 12.5 ns for ``clk_fab``, and a capture ends within nine source cycles
after ``scan_en`` falls, 10.0 ns for ``clk_core``. The steps are given below.

====  ==================================================  ========================
Step  Action                                              Wait after it
====  ==================================================  ========================
1     raise ``test_mode`` and ``scan_en`` together,       12.5 ns
      with ``clk_scan`` low
2     shift one bit per ``clk_scan`` pulse, with the      until ``clk_scan`` is low
      three resets held high
3     lower ``scan_en`` with ``clk_scan`` low, and each   10.0 ns
      OCC gives its two pulses
4     pulse ``clk_scan`` once for the ``clk_fab`` flops   until ``clk_scan`` is low
5     raise ``scan_en`` with ``clk_scan`` low             12.5 ns, then step 2
6     leave test mode: with ``scan_en`` high and          12.5 ns, then assert all
      ``clk_scan`` low, lower ``test_mode`` and           three resets
      ``scan_en`` together
====  ==================================================  ========================

``clk_scan`` is low around every edge of ``scan_en``. In the functional mode
``test_mode``, ``scan_en`` and ``clk_scan`` are held low. The 16 scan chains
run from ``scan_in[15:0]`` to ``scan_out[15:0]``: chains 0 to 12 hold
``clk_core`` flops, 13 and 14 ``clk_mem`` flops and 15 the ``clk_fab`` flops.
In release 1.2 they hold 95 to 2,094 flops each (section 14). In test mode
the reset synchronizers are bypassed, and the reset pins reach the logic
directly.

3.4 Insertion delay
-------------------

Inside the block, skew is at most 80 ps per domain and the insertion delay at
most 420 ps from the clock pin to every flop, in every mode. The port budgets
of section 5 are taken against the mean clock arrival at the block's flops, so
the chip balances its clock tree to those flops, not to the clock pin. The
insertion delays below are those of the committed timing models
(``views/copperhead_sch_slow.lib`` and ``_fast.lib``, built from the layout of
run 15 and proved equal to the views of run 18): the ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of each clock pin, rising edge, at the first
point of their slew index (0 ps). At the last point of that index (319 ps)
rising edges are 15 to 33 ps longer. At a slew of 0 ps, falling edges are
8 to 34 ps longer at SS, and -1 to +13 ps at FF.

=============  ===================  ===================
Clock          SS, early to late    FF, early to late
=============  ===================  ===================
``clk_core``   258.0 to 299.7 ps    175.6 to 207.3 ps
``clk_mem``    194.1 to 226.1 ps    132.1 to 154.6 ps
``clk_fab``    115.2 to 134.3 ps    76.1 to 91.7 ps
=============  ===================  ===================

The clock check of run 18 measured 273.0 to 311.5 ps from ``clk_core`` to its
flops at SS, with 39.3 ps of skew at most in any domain.

4 Resets
========

The three resets are active low. Each may come from any source, is asserted
asynchronously, and is released through a two-stage synchronizer inside the
block. The minimum lengths are given below. The specification derives them
from the synchronizers and the reset-done handshakes that each reset must
clear.

==============  =========  ========================================================
Reset           Minimum    Clocks that must run through the reset and handshake
==============  =========  ========================================================
``rst_core_n``  13.2 ns    ``clk_core``, ``clk_mem``, ``clk_fab``
``rst_mem_n``   7.5 ns     ``clk_mem``, ``clk_core``
``rst_fab_n``   9.0 ns     ``clk_fab``, ``clk_core``
==============  =========  ========================================================

The chip must follow these rules:

* Every reset is held for at least its minimum. The clocks listed run at their
  stated periods until the reset-done handshake has completed. A longer reset
  is always allowed.
* The resets may be asserted and released alone or together, in any order.
* All three resets are asserted after power-up and after leaving test mode,
  since scan leaves every flop in an arbitrary state.
* The resets are held high while the chains shift.
* A reset input is not timed as a synchronous signal. The block holds the path
  from each reset pin to its synchronizer and to the gates on each port's
  valid and ready within 1.0 ns, and the chip's path from its reset source to
  the pin is not timed against any clock.

After ``rst_core_n`` is released, ``enq_ready`` stays low for at most 160
``clk_core`` cycles while the state banks are cleared, and software must write
``CONTROL.enable`` again before grants start. Until the release has reached the
AHB slave, an access to the core registers gets the ERROR response. After
``rst_fab_n``, the AHB outputs change only at ``clk_fab`` edges, and every
transfer sampled after the pin rises is served. After ``rst_mem_n``, the block reads its tracked lines again by itself. No port
accepts a transfer while the logic behind it is in reset, and every crossing
comes up by itself once the reset-done handshake has completed.

5 Port budgets
==============

5.1 Func and capture
--------------------

The external delays that the block assumes in the functional mode are given
below, against the clock of the interface. Each is the neighbor's share of
the cycle: its clock-to-output and wire for an input, and its wire and setup
for an output. Every minimum external delay is 0. An input may therefore
change as soon as the clock edge has reached the block's flops, and the
block's outputs change no earlier than that edge, which is all that the
neighbor's hold may rely on.

===================  ======  ========  ==========  ===========  =====
Interface            Edge    Clock     Input       Output       Pins
===================  ======  ========  ==========  ===========  =====
pass-through in      west    core      555 ps      (none)       576
pass-through out     east    core      (none)      555 ps       576
enqueue              north   core      500 ps      500 ps       50
grant                north   core      444 ps      444 ps       98
credits              north   core      444 ps      444 ps       15
CXL.mem request      south   mem       500 ps      450 ps       130
CXL.mem response     south   mem       500 ps      450 ps       137
AHB-Lite             south   fab       1,000 ps    1,000 ps     86
scan, chains 0-12    south   core      333.3 ps    333.3 ps     26
scan, chains 13, 14  south   mem       300 ps      300 ps       4
scan, chain 15       south   fab       750 ps      750 ps       2
===================  ======  ========  ==========  ===========  =====

The scan ports take 30% of their chain's clock, the tester's budget. In
capture the budgets are the same, except that the AHB ports and chain 15 are
timed against ``clk_scan``, which then clocks the ``clk_fab`` flops: 1,000 ps
for the AHB ports and 3,000 ps for chain 15. The pass-through bus takes
exactly two ``clk_core`` cycles from ``pt_in`` to ``pt_out``, as the ingress
writer and the buffer both assume.

5.2 Shift
---------

In shift, ``test_mode`` and ``scan_en`` are high and the resets are held
high. Every input and output takes 3,000 ps against ``clk_scan``, 30% of its
period, and ``clk_core``, ``clk_mem`` and ``clk_fab`` clock only the control
flops of the OCCs and the fab clock switch.

5.3 Every mode
--------------

Every port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load, with
5% on-chip variation on cells and wires (10% on the macros), 8 ps of hold
uncertainty and a setup uncertainty of 3% of each period (33.4 ps on
``clk_core``, 30 ps on ``clk_mem``, 75 ps on ``clk_fab`` and 300 ps on
``clk_scan``). The reset pins are bounded to 1.0 ns and have no hold check.
Since ``ahb_hreadyout`` and ``ahb_hresp`` take the whole 1.0 ns as output
delay, the path from ``rst_fab_n`` to them is bounded to 1.0 ns at the input
of each one's last gate, and only that gate and its wire to the pin are
outside the bound. The SDC of each mode (``constraints/``) holds these budgets, and the SDC views of
section 11 hold them as read on the routed block.

6 CXL controller
================

The CXL.mem ports run on ``clk_mem`` and connect to the chiplet's CXL
controller. The controller must keep the rules given below.

=============================================  ===========================================
Rule                                           Reason
=============================================  ===========================================
``rst_mem_n`` also resets the controller's     the block forgets its reads at
read port, which discards every outstanding    ``rst_mem_n`` and reuses their tags, so an
read and every beat not yet transferred        old response would fill the wrong queue
The controller's read port is never reset      after ``rst_core_n`` alone the block waits
without ``rst_mem_n``                          for the responses of its outstanding reads
                                               before it reuses their tags
A read returns four beats, in order, not       the port has no beat number and no last
interleaved with another read's beats          flag
A response carries its request's tag, and      tags index the block's tracker
tags stay below ``TRACKER_ENTRIES``
Beats are held while ``cxl_rsp_ready`` is low  the block holds back beats while its row
                                               buffers are full
=============================================  ===========================================

Reads may complete in any order. The sustained rate of 781 M/s is derived for a
read latency of about 400 ns. A longer latency lowers both the tracker limit
and the per-queue limit in proportion, as the specification's sustained-rate
derivation shows.

7 Test
======

The block has three modes, which the table gives.

=========  ==============  ===========  ====================================
Mode       ``test_mode``   ``scan_en``  Flops clocked by
=========  ==============  ===========  ====================================
func       0               0            their own clocks
shift      1               1            ``clk_scan``
capture    1               0            two source pulses from each OCC, one
                                        ``clk_scan`` pulse for the fab flops
=========  ==============  ===========  ====================================

The sequence between them is that of section 3.3. Clock gates take their test
enable from ``scan_en``. No chain ends on a synchronizer's first stage.

8 What the chip must constrain
==============================

The chip-level constraints must cover the points below.

* The four clocks, with their periods, as asynchronous clock groups, and
  ``clk_scan`` only in shift and capture.
* ``test_mode`` and ``scan_en`` held low in the functional mode, and set for
  shift and capture as in the block's SDC of each mode.
* The external delays of section 5 at every neighbor, with the pass-through
  taking exactly two cycles.
* Hold at SS and FF on every path into and out of the block.
* The clock tree balanced to the block's flops through its insertion delay.
* The reset sources, which are asynchronous, with the minimum lengths of
  section 4.
* No chip routing over the block on M1 to M9, other than the supply bumps
  of section 9.2 landing on their pads.
* The drop of the chip grid to the block's supply pins, budgeted apart from
  the block's own 3% (section 9.3).

9 Power
=======

9.1 Grid
--------

The block has one supply and one ground, with no power gating or retention.
Its grid is given below, and every layer is the same for VDD and VSS.

=====  ==========  ==========  =========  ==========================================
Layer  Direction   Width       Pitch      Use
=====  ==========  ==========  =========  ==========================================
M1     horizontal  0.018 um    row        rails in the cell rows
M2     horizontal  0.018 um    row        rails in the cell rows
M5     vertical    0.12 um     5.4 um     stripes, also over the macros' M4 pins
M6     horizontal  0.288 um    5.4 um     stripes
M7     vertical    0.544 um    21.6 um    straps
M8     horizontal  1.6 um      8.0 um     straps
M9     vertical    1.6 um      8.0 um     straps under the bump pads
=====  ==========  ==========  =========  ==========================================

The M7 straps are kept sparse because M7 carries signals, while M8 and M9
carry only the grid. In the M9 straps, VDD and VSS alternate 4 um apart.
Over each 128x64 register file and its 2.16 um halo the grid is denser, with
M5 stripes at a 1.08 um pitch, M6 stripes at 2.16 um and M7 straps at
4.32 um, since each of these macros draws its current through a footprint
only 8.4 um wide.

9.2 Bumps, supply pins and feed points
--------------------------------------

The block assumes that the chip feeds it through micro-bumps on a 40 um
square pitch, with VDD and VSS alternating as a checkerboard. The first bump,
a VDD bump, stands 25 um and 24 um from the block's origin, and the array
holds 8 columns and 5 rows, 20 bumps of each rail. On the outline of run 15
the core ends at x 333.07 and y 208.98 um, before the ninth column and the
sixth row. The chip must place the block so that its bump grid falls on these
points. At the block's 124.0 mW of run 18 (macros included, at the power
corner TT, 0.7 V), each VDD bump carries about 8.9 mA.

Each bump's pad opening is 16 um wide. The M9 straps are laid out so that
every pad lies centered over four of them, and covers two straps of its own
net (2 um and 6 um from the pad's center) along 16 um of their length. These
pieces of M9 strap are the block's supply pins in the DEF and LEF views (40
shapes for each rail), and nothing else of the grid is a pin. The chip's
pad-to-M9 vias land on them only.

Sign-off feeds each rail at three points along each strap under each pad (at
the pad's center and 6 um above and below it), 120 points for each rail,
which stand for the via array under the pad (``[power]`` in the sign-off
configuration). A single point for each bump would add the spreading
resistance of the thin M9 straps, which the pad does not have.

9.3 Drop budget
---------------

The block's own static IR drop is at most 3% of the supply on each rail,
measured from the pins of section 9.2. The drop of the chip's grid from its
supply to those pins comes on top, and is budgeted by the chip. For the
analysis each 256x256 macro draws 5 mW and each 128x64 macro 2 mW, 30 mW for
the nine macros, and the cell power comes from the sustained workload's
activity on the routed netlist. The figures of run 18 are given below.

=========  ==========  ==========  ===========  =====
Rail       Drop        Worst       Limit        Run
=========  ==========  ==========  ===========  =====
VDD        2.29%       16.0 mV     3%           18
VSS        2.36%       16.5 mV     3%           18
=========  ==========  ==========  ===========  =====

The worst VDD point lies at a clock leaf buffer beside the register files on
the north edge (x 135 um, y 207 um), and the worst VSS point at a clock
buffer of ``clk_core`` north of the head-cache banks (x 200 um, y 193 um),
both in run 18.

10 Estimates resting on the SRAM views
======================================

The nine SRAM macros have timing views at one typical corner only, and no
layout. The figures below therefore rest on those views and are estimates.

* Every path into or out of a macro, at SS and at FF alike. The block's SDC
  derates the macros' delays by 10% early and late to cover the missing
  corners, and the timing models of the block carry that derate wherever a
  port's arc or the minimum period passes a macro.
* The macros' power (5 mW for each 256x256 and 2 mW for each 128x64 macro)
  and the static drop near them.
* DRC and LVS, which take the macros as black boxes.
* The GDS view, in which the macros are empty cells. The chip's GDS merge has
  no layout to put in them.

11 Hand-off views
=================

11.1 The views
--------------

``make views`` builds every view into ``build/flow/views`` from the layout
of the last stage that changes it (``VIEW_STAGE``, ``eco`` by default). The
abstract and the two timing models are also committed in ``views/``. Those
now committed were written by ``make views`` from the layout of run 15
(commit fc7ea48) after the ECO stage. The views are listed below with the
mode and corner that each holds.

=========================================  ======================================  =====================
View                                       Contents                                Mode, corner
=========================================  ======================================  =====================
``copperhead_sch.gds``                     the routed block with the cells'        every mode
                                           layouts merged, macros as empty cells
``copperhead_sch.lef`` (committed)         abstract: outline, pins, supply pins,   every mode
                                           obstructions on every layer
``copperhead_sch_slow.lib`` (committed)    timing model                            func, SS (0.63 V,
                                                                                   100 C)
``copperhead_sch_fast.lib`` (committed)    timing model                            func, FF (0.77 V,
                                                                                   0 C)
``copperhead_sch.v``                       routed netlist with scan, without       every mode
                                           fill, decap and taps
``copperhead_sch_physical.v``              routed netlist with every instance      every mode
                                           and the supply nets, for LVS
``copperhead_sch.spef``                    parasitics from the kit's one set of    SS and FF
                                           extraction rules
``copperhead_sch_func.sdc``, ``_shift``,   constraints of each mode as read on     one mode each, both
``_capture``                               the routed block                        corners
=========================================  ======================================  =====================

Each timing model is written in a session that loads its own corner alone,
since with both corners loaded the fast model took the slow clock-to-output
delays. The SDC views hold the port budgets with their reference to the mean
clock arrival resolved to one register clock pin, and the port drivers
without a library name, so that they serve at SS and at FF. The abstract's
obstructions cover the whole outline on every layer, M9 included, in keeping
with section 8.

11.2 What the timing models hold
--------------------------------

Each timing model holds setup and hold arcs of every input and clock-to-output
arcs of every output against the clock of its interface in the functional
mode, with the block's clock insertion delay inside every arc and in its
clock-tree groups. The models leave the port budget's driving cell out of
every arc, so that the chip's own driver at each port, the clock pins
included, is not counted twice. Early delays stand in the groups marked with
an ``sdf_cond`` and late delays in the others.

Beside the clocked arcs, the models hold combinational arcs from each reset
pin to the outputs that it gates: ``enq_ready``, ``gnt_valid`` and
``crd_ready`` from ``rst_core_n``, ``cxl_req_valid`` and ``cxl_rsp_ready``
from ``rst_mem_n``, and ``ahb_hreadyout`` and ``ahb_hresp`` from
``rst_fab_n``.

The models differ from the block's own timing in two ways. They hold the
functional mode only, so shift and capture at the chip are timed flat, with
the netlist, SPEF and SDC view of the mode. They leave out the exceptions
that name an end point, so the path from ``rst_fab_n`` to ``ahb_hreadyout``
and ``ahb_hresp``, which the block does not time, is a timed arc in the
models and is tighter there than in the block.

11.3 Read-back
--------------

``make views-check`` reads every view back in a session of its own, as the
chip reads it, and fails on a missing view or a figure out of tolerance. It
reads the GDS into KLayout and compares its outline and pin labels with the
abstract. It reads the abstract and each timing model with the SDC view of
func into the open timer (OpenROAD) and compares 32 port arcs at each corner
with the routed block's own timing under the same constraints, with a
tolerance of 2 ps. It reads both netlists, the SPEF and the SDC view of each
mode into the open timer at SS, and compares the instance counts and each
clock's worst slack with the layout's DEF in the same timer, within 1 ps.
Run 17 read back the views of run 13's layout, on the earlier outline. The
same check was then run on the views of run 15, from which the committed
files come. Every view was present both times, with the results given below.

==================================  ==============================  ==============================
Read-back                           Views of run 13 (run 17)        Views of run 15
==================================  ==============================  ==============================
GDS against the abstract            one top cell, 334.368 x         one top cell, 335.232 x
                                    209.520 um, 1,711 pin labels    211.140 um, 1,711 pin labels
                                    on their shapes                 on their shapes
port arcs, SS and FF, 64 in all     largest difference 0.84 ps      largest difference 0.73 ps
netlist instances                   158,494 logical, 372,651        161,518 logical, 384,746
                                    physical, as the layout         physical, as the layout
worst slack per clock and mode, SS  equal on netlist and layout,    equal on netlist and layout,
                                    func clk_core +33.84 ps setup   func clk_core +60.18 ps setup
==================================  ==============================  ==============================

The slacks of the last row are the open timer's on the SPEF view, not
sign-off's. The run record of run 17 gives every arc and slack compared, and
the slacks of the second read-back in a section of its own.

12 Integration order
====================

Release 1.0's views, at commit 3c29800, come from the layout of run 15 after
the ECO stage, on the outline fixed at RTL freeze, so the outline and pin
positions of section 2 are those that the chip floorplans to. They pass the
read-back of section 11.3, and run 19, the release run of release 1.0, proved
with its check ``rebuilt`` that the committed abstract and models equal those
that ``make views`` built from its checkout. They are the views for hand-off.
The views now committed in ``views/`` are release 1.2's, with the same outline
and pins. Run 50, the release run of release 1.2 (commit b04f499), proved
with the same check that they equal those that ``make views`` built from
its checkout, and they are the views for hand-off of 1.2.

13 Open items
=============

The open items that concern the chip are listed below. The README lists
every open item of the block.

* The SRAM macros have typical-only views and no layout (section 10).
* The block holds 144,779 standard cells at synthesis (commit a5f0b00;
  146,811 at 5d0515f, 142,795 in release 1.2), 2.9 times the plan's
  50,000, within the bar of 150,000.

14 Release 1.2
==============

Release 1.2 holds release 1.1's row-buffer rule and the mends of 1.0 and
1.1 that the release notes list (section 2.1), and is laid out again from synthesis. No
port, register or field changes. The table gives what changes for the chip.

=================================  ==============================================
Item                               Release 1.2
=================================  ==============================================
Outline, pins, layers, pin order   as 1.0 (every pin placed from 1.0's abstract)
Macro places, supply pins, bumps   as 1.0
Netlist, GDS, SPEF                 new
Timing models, SDC views           rebuilt from 1.2's layout
Scan chains 0 to 3                 2,093 flops each
Scan chains 4 to 12                2,094 flops each
Scan chains 13 and 14              890 flops each (``clk_mem``)
Scan chain 15                      95 flops (``clk_fab``)
=================================  ==============================================

The chip must take the new GDS, netlist, SPEF, SDC views and timing models,
time the chip again at both corners, and set the tester's chain lengths to
those above. The test sequence of section 3.3 is unchanged, and the floorplan
of the chip does not change. Release 1.2 is commit b04f499, signed off by
run 50 under the release bars. In that run, setup at SS was +58.8 ps at
worst (func and capture), hold at FF +9.5 ps at worst (shift), the drop
2.29% on VDD and 2.18% on VSS, and the own clock check gave 35.8 ps of skew
and 325.3 ps of insertion at most (capture, SS).

15 After release 1.2: commit 5d0515f
=====================================

Commit 5d0515f mends the row-buffer give-ups of release 1.2 for contenders
of a credit-paced channel beside busy channels (release notes, section 5),
and is laid out again from synthesis (run 52 of the run records). No port,
register or field changes. The table gives what changes for the chip.

=================================  ==============================================
Item                               Commit 5d0515f
=================================  ==============================================
Outline, pins, layers, pin order   as 1.0 (the abstract equals 1.0's)
Macro places, supply pins, bumps   as 1.0
Netlist, GDS, SPEF                 new
Timing models, SDC views           rebuilt from this layout
Scan chain 0                       2,098 flops
Scan chains 1 to 12                2,099 flops each
Scan chains 13 and 14              890 flops each (``clk_mem``)
Scan chain 15                      95 flops (``clk_fab``)
=================================  ==============================================

The chip must take the new GDS, netlist, SPEF, SDC views and timing models,
time the chip again at both corners, and set the tester's chain lengths to
those above (run 53's scan flush). The test sequence of section 3.3 is
unchanged, and the floorplan of the chip does not change.

Commit 5d0515f is signed off without the release bars by run 53 (SIGNOFF
PASS); its release run is still to be made, and release 1.2 stays the one
for hand-off until it passes. In run 53, setup at SS was +18.0 ps at worst
(capture, from ``cxl_req_ready``), hold at FF +13.3 ps, the drop 2.23% on
VDD and 2.21% on VSS, and the own clock check gave 43.8 ps of skew and
332.4 ps of insertion at most (capture, SS).
