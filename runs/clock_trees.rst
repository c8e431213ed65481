.. ==========================================================================
.. clock_trees.rst: clock trees that close func, shift and capture
.. ==========================================================================

=========================================
Run 6: clock trees for every mode
=========================================

1 Trees
=======

Each of the three clock switches (the AO22 cells of ``u_occ_core``,
``u_occ_mem`` and ``u_fab_clock_switch``) roots one tree: core (about 26,300
flops and the nine macros), mem (about 1,800 flops) and fab (about 100
flops). In func the source clocks reach the trees through their clock
gates, and in capture those of core and mem do, while the fab flops take
clk_scan. In shift one clk_scan reaches all three trees through the
switches' scan inputs, so paths between the trees are timed there, and the
fab flops drive the AHB outputs against budgets counted from the mean
clk_scan arrival, which the core tree sets.

The trees are now built under the shift constraints. The tree builder then
sees one clock behind three gates and balances the three trees against each
other. It pads the fab branch of clk_scan ahead of the fab switch, so the
func fab tree stays short. clk_scan gets a tree of clock buffers from its
port to the three switches, which is marked to be left alone, since in func,
where clk_scan is held low, repair would treat it as a data net. The source
clocks reach only the OCC control flops and the clock gates beside the ports,
about 50 ps from the port. Before, the control flops were balanced to the
leaves, 427 ps from the port, which left the select paths into the switches
16.8 ps of setup slack.

The buffers are SLVT BUFx12f, BUFx16f and BUFx24, on the M5 wire estimate.
The core tree has six levels behind its switch, against seven to nine of RVT
BUFx4 to BUFx12 before.

2 Repair by mode
================

Each stage runs one session per mode: the trees under shift, then
electrical, setup and hold repair under func, then hold under shift. Global
routing repeats the func and shift sessions on its own wires, and detailed
routing ends with func timing on the extracted wires, read back from SPEF.

Every mode holds scan_en and test_mode constant. The flow's timer gives the
nets behind a constant no slew, while sign-off checks them, so no repair saw
the scan enable tree or the switch selects. The first routed layout of this
run met timing in func and shift but broke the slew limit at 66 scan enable
pins in both at SS (up to 441 ps against 320 ps). The electrical repair now runs with both ports
free, and found 7 slew misses and 34 narrow nets on the global routes.

Hold is repaired to 10 ps in each session. The hold cells of the final
layout split as follows.

===========================  ==========  ==========  ===================
Session                      Mode        Hold cells  Before macro inputs
===========================  ==========  ==========  ===================
Clock trees                  func        957         53
Clock trees                  shift       145         1
Global routing               func        725         44
Global routing               shift       609         4
===========================  ==========  ==========  ===================

The sessions count the cells that each repair added. The routed DEF holds
2,515 cells named as hold cells, 1,130 of them from the clock-tree stage.

The nine macros hang on the core tree, each of their 14 clock pins on a leaf
buffer of its own, and need 50 ps of hold at every input. Finding R9 of the design review asks
for the hold cells there to be counted: hold repair put 102 in front of
macro inputs, against the 1,784 inputs that the review expected to need
them. In all, 134 buffers stand between macro inputs and their drivers, 8 of
them from placement.

3 What ran
==========

All runs are on RTL 942000d with the synthesis, floorplan and placement of
run 5 (``route_rtl_942000d.rst``), four threads. Tree settings were first
tried on that placement at the clock-tree stage, judged by the flow's own
latencies on placement estimates, without on-chip variation.

==========================================  ===========  ===========  ===========
Core tree at SS, placement estimate (ps)    func         shift        fab, shift
==========================================  ===========  ===========  ===========
RVT BUFx4 to BUFx12, under func (run 5)     460 to 493   485 to 516   167 to 177
RVT BUFx8 to BUFx16f, under func            444 to 486   386 to 423   126 to 135
SLVT BUFx12f to BUFx24, under func          308 to 343   264 to 296   104 to 110
SLVT BUFx12f to BUFx24, under shift         297 to 330   282 to 314   287 to 304
==========================================  ===========  ===========  ===========

The second and third rows also ignored the insertion delay behind the clock
gates. The last setting was routed twice: once with the electrical repair
under func constants (run 6a), and once with scan_en and test_mode free
(run 6b, the committed flow). Each took ``make route`` from placement
(under 10 minutes), ``make clock-check``, and sign-off with the groups
slack, clocks, electrical, sdc, constrained, exceptions, corners and
parasitics at two jobs. The sign-off of run 6a was stopped once shift had
been timed at FF, so that run 6b could be built within the memory share.

4 Results
=========

The table compares run 5 with run 6b. Flow figures are the flow's own (setup
at SS, hold at FF, 5% OCV and uncertainty in). Run 5 was not timed by
sign-off, so its sign-off figures come from the first whole sign-off (RTL
0033952, ``signoff_first.rst``).

=================================  =====================  =====================
Figure                             Run 5                  Run 6b
=================================  =====================  =====================
Clock buffers                      1,156                  583
Core insertion SS, func            434 to 486 ps          277 to 315 ps
Core insertion SS, shift           431 to 486 ps          263 to 301 ps
Mem insertion SS, shift            378 to 410 ps          271 to 298 ps
Fab insertion SS, shift            152 to 163 ps          280 to 296 ps
Largest skew, any tree and corner  55.4 ps                39.2 ps
OCC select to switch, setup        +16.8 ps (global)      +136.8 ps (routed)
clk_core setup, global routing     +20.3 ps               +20.1 ps
clk_mem setup, global routing      +19.1 ps               +68.1 ps
clk_core setup, routed (SPEF)      --                     +26.2 ps
Hold cells after clock trees       1,346                  1,130
Hold cells, routed                 2,654                  2,515
=================================  =====================  =====================

The clock check passed in every mode on run 6b:

.. code-block:: text

   clock check: func     core SS clk_core skew   38.4 ps  insertion  277.0 to  315.4 ps  pass
   clock check: shift    core SS clk_scan skew   37.5 ps  insertion  263.4 to  300.9 ps  pass
   clock check: shift    mem  SS clk_scan skew   27.7 ps  insertion  270.6 to  298.3 ps  pass
   clock check: shift    fab  SS clk_scan skew   16.1 ps  insertion  279.5 to  295.6 ps  pass
   clock check: capture  core SS clk_core skew   39.2 ps  insertion  276.2 to  315.4 ps  pass

Sign-off timed run 6b in every mode at SS, TT and FF. slack, electrical,
corners and parasitics reported, and no item of theirs failed on the layout.
The only failures were the four rows of shift hold and output hold and the
electrical row of the pending list, under which nothing fails now. The
groups clocks, sdc, constrained and exceptions had not reported after 85
minutes, when the run was stopped. The worst figures per mode and corner are given below. Output hold
counts against the mean clock arrival, and the AHB outputs (``ahb_hreadyout``
in every row) are those of the fab flops.

=============  =========  =========  ===========  ===========  ===========
Mode, corner   Setup      Hold       Output hold  AHB outputs  Slew misses
=============  =========  =========  ===========  ===========  ===========
func SS        +35.8 ps   +26.1 ps   +123.1 ps    +172.0 ps    0
func TT        +167.6 ps  +16.5 ps   +79.0 ps     +113.3 ps    0
func FF        +225.8 ps  +7.5 ps    +53.8 ps     +79.6 ps     0
shift SS       +262.5 ps  +26.1 ps   +122.9 ps    +178.7 ps    0
shift TT       +316.6 ps  +16.5 ps   +78.8 ps     +111.8 ps    0
shift FF       +345.4 ps  +8.4 ps    +54.1 ps     +74.8 ps     0
capture SS     +35.8 ps   +26.1 ps   +122.7 ps    +174.4 ps    0
capture TT     +166.9 ps  +15.3 ps   +79.0 ps     +114.7 ps    0
capture FF     +225.1 ps  +3.0 ps    +53.8 ps     +80.5 ps     0
=============  =========  =========  ===========  ===========  ===========

The worst shift path of the first whole sign-off, from
``u_register_bridge.request`` to ``u_register_bridge.u_request_sync.u_first``,
now meets hold by 193.7 ps at SS and 65.1 ps at FF. The worst macro input
meets hold by 13.6 ps at FF (``wmask_in[47]`` of the class-bucket bank). The
tightest func setup path ends at ``u_core.u_shaper.bank_write_data[33]``
(+35.8 ps at SS), and the tightest output is ``pt_out[103]`` (+22.6 ps).

Run 6a, with the scan enable tree unrepaired, gave +53.9 ps of setup at func
SS, +3.9 ps of hold at func FF and +5.4 ps at shift FF, and 66 slew misses
at func and shift SS.

5 Open and unchecked
====================

Timed straight after extraction in the detailed-routing session, func hold
on run 6a read -46.0 ps and setup +99.7 ps, against +1.7 ps and +31.0 ps
from the same extraction read back from SPEF, as the clock check reads it.
The stage now writes the SPEF and reads it back before its report.

Hold is thin at FF: +3.0 ps in capture (``u_ahb_slave.state[1]``) and
+7.5 ps in func. Each repair aims at 10 ps on its own wire estimates, and
routing took up to 7 ps off that.

The trees are built without the func constraints, so the tree builder
spends no skew on func paths. Func setup at SS stays +35.8 ps at sign-off.
Capture has no repair session of its own. Its fab flops sit on the same
balanced clk_scan branch as in shift, and sign-off met it.

The electrical repair sets scan_en and test_mode back to 0 after it, which
repeats the values of the functional constraints in the flow.

``make layout-figures`` on run 6b gave 4.7% SLVT of 156,713 logic cells
(limit 35%) and a utilization of 54.1%. Not run on run 6b: the scan flush,
the equivalence proof of the routed netlist and the sign-off groups beyond those named in
section 3. Run 6a's sign-off was stopped before capture mode.
