.. ==========================================================================
.. integration.rst: chip integration notes for copperhead_sch
.. ==========================================================================

==================================
Copperhead-SCH integration notes
==================================

1 The block
===========

``copperhead_sch`` is one flat level in ASAP7, with nine SRAM macros inside and
signals on M1 to M7. Its outline is a rectangle 1.6 times as wide as it is
tall. The size is fixed at RTL freeze, and the first estimate of the core is
about 255 x 160 um. The design is given in the Copperhead-SCH specification,
and the ports, fields and registers in the Copperhead-SCH interface
specification. These notes give what the chip must provide and constrain.

2 Clocks
========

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

``clk_core`` and ``clk_mem`` pass an on-block clock controller (OCC), and
``clk_fab`` a glitch-free test clock switch. Inside the block, skew is at most
80 ps per domain and the insertion delay is at most 420 ps from the clock pin
to every flop, in every mode. The Liberty views carry the insertion delay. The
port budgets of section 6 are taken against the mean clock arrival at the
block's flops, so the chip balances its clock tree to those flops, not to the
clock pin.

3 Resets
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
* A reset input is not timed as a synchronous signal. The block holds the path
  from each reset pin to its synchronizer within 1.0 ns.

After ``rst_core_n`` is released, ``enq_ready`` stays low for at most 160
``clk_core`` cycles while the state banks are cleared, and software must write
``CONTROL.enable`` again before grants start. Until the release has reached the
AHB slave, an access to the core registers gets the ERROR response. After
``rst_mem_n``, the block reads its tracked lines again by itself. No port
accepts a transfer while the logic behind it is in reset, and every crossing
comes up by itself once the reset-done handshake has completed.

4 CXL controller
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

5 Test
======

The block has three modes: func (``test_mode`` and ``scan_en`` low), shift and
at-speed capture. In test mode, each OCC gives exactly two pulses at the full
rate of its own clock per capture trigger, and the ``clk_fab`` flops capture on
one ``clk_scan`` pulse. The 16 scan chains run from ``scan_in[15:0]`` to
``scan_out[15:0]``, each within one clock domain.

The chip's test controller must follow the tester sequence of the
specification (section 9.4). In short, ``test_mode`` and ``scan_en`` rise
together with ``clk_scan`` low, ``clk_scan`` is low around every edge of
``scan_en``, the falling edge of ``scan_en`` triggers the capture, and the
resets are held high while the chains shift. In the functional mode
``test_mode``, ``scan_en`` and ``clk_scan`` are held low.

6 Pins and port budgets
=======================

Every port belongs to one interface, which fixes its edge and its budget. The
external delays that the block assumes are given below, against the clock of
the interface. The chip keeps each neighbor's part of the path within them.

=================  ======  ========  ==========  ===========  =====
Interface          Edge    Clock     Input       Output       Pins
=================  ======  ========  ==========  ===========  =====
pass-through in    west    core      555 ps      (none)       576
pass-through out   east    core      (none)      555 ps       576
enqueue            north   core      500 ps      500 ps       50
grant              north   core      444 ps      444 ps       98
credits            north   core      444 ps      444 ps       15
CXL.mem request    south   mem       500 ps      450 ps       130
CXL.mem response   south   mem       500 ps      450 ps       137
AHB-Lite           south   fab       1,000 ps    1,000 ps     86
test ports         south   scan      3,000 ps    3,000 ps     34
clocks, resets     south   (none)    (none)      (none)       7
=================  ======  ========  ==========  ===========  =====

The pass-through bus takes exactly two ``clk_core`` cycles from ``pt_in`` to
``pt_out``, as the ingress writer and the buffer both assume. Every port is
timed with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. The positions and
layers of the pins are given in the LEF view.

7 Hand-off views
================

``make views`` builds every view from a clean checkout and the installed tools,
into ``build/flow/views``. The views are listed below.

==================  ============================================================
View                Contents
==================  ============================================================
GDS                 the routed block with the cells' layouts merged; the macros
                    stay empty cells, since the kit has no layout for them
LEF                 the abstract: outline, pins, obstructions and supply pins
Liberty             timing models at SS (0.63 V, 100 C) and FF, each written in
                    a session that loads its own corner alone
netlist             the routed Verilog netlist, with scan, without fill and taps
SPEF                parasitics from the kit's one set of extraction rules,
                    which serves both corners
SDC                 one file per mode (func, shift, capture), as read by the
                    timer on the routed block, with the port budgets resolved
==================  ============================================================

The timing models leave the port budget's driving cell out of every arc,
since the parent drives the ports with its own cells.

The macros' own Liberty views have one typical corner only, so every arc of
the block's Liberty views that passes through a macro is an estimate. The
views come from the signed-off database. Until the block is signed off, the
README names the database that they come from and the targets still open.

8 What the chip must constrain
==============================

The chip-level constraints must cover the points below.

* The four clocks, with their periods, as asynchronous clock groups, and
  ``clk_scan`` only in shift and capture.
* ``test_mode`` and ``scan_en`` held low in the functional mode, and set for
  shift and capture as in the block's SDC of each mode.
* The external delays of section 6 at every neighbor, with the pass-through
  taking exactly two cycles.
* Hold at SS and FF on every path into and out of the block.
* The clock tree balanced to the block's flops through its insertion delay.
* The reset sources, which are asynchronous, with the minimum lengths of
  section 3.
* No chip routing over the block on M1 to M9, other than the supply bumps
  of section 9.2 landing on their pads.
* The drop of the chip grid to the block's supply pins. The block's own static
  IR drop is at most 3% per rail, measured from those pins, and the two drops
  add, so the chip grid's share is budgeted separately.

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

9.2 Supply pins and feed points
-------------------------------

The block assumes that the chip feeds it through micro-bumps on a 40 um
square pitch, a usual pitch for the bump field of a chiplet. Over the block
every bump is a supply bump, and VDD and VSS alternate as a checkerboard, so
each rail has one bump per 3,200 um2, with bumps of one rail 57 um apart on
the diagonal. The first bump, a VDD bump, stands 25 um and 24 um from the
block's origin, and the array holds 8 columns and 5 rows, 20 bumps of each
rail on the 330 x 207 um die. The chip must place the block so that its bump
grid falls on these points. At the block's estimated 124 mW, macros
included, each VDD bump carries about 8.9 mA.

Each bump's pad opening is 16 um wide. The M9 straps are laid out so that
every pad lies centered over four of them, and covers two straps of its own
net (2 um and 6 um from the pad's center) along 16 um of their length. These
pieces of M9 strap are the block's supply pins in the DEF and LEF views, and
nothing else of the grid is a pin. The chip's pad-to-M9 vias land on them
only.

The static drop is computed from these pins. Sign-off feeds each rail at
three points along each strap under each pad (at the pad's center and 6 um
above and below it), 120 points for each rail, which stand for the via array
under the pad. A single point for each bump would add the spreading
resistance of the thin M9 straps, which the pad does not have.

9.3 Drop budget
---------------

The block's own static IR drop is at most 3% of the supply on each rail,
measured from the pins of section 9.2. For the analysis each 256x256 macro
draws 5 mW and each 128x64 macro 2 mW, 30 mW for the nine macros. The cell
power comes from the sustained workload's activity on the final netlist,
taken over its measurement window, and is given in the power and IR run
record with the drop that it causes.
