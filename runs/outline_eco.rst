.. ==========================================================================
.. outline_eco.rst: the outline at 52% and the ECO stage
.. ==========================================================================

======================================================
Run 15: the outline at 52% and the ECO stage
======================================================

1 What ran
==========

The core was moved from 330.048 x 205.20 um to 330.912 x 206.82 um (766 macro
steps of 0.432 um across, 766 rows up), 1.600:1, in a die of 335.232 x
211.14 um (70,780 um2), which is the outline of RTL freeze in the
specification, section 14. Macro, pin, tap and grid positions follow from
the core by query, and the bump pattern and feed points are unchanged. An
ECO stage (``flow/eco.tcl``) was added after detailed routing: one session a
mode (func, shift, capture in turn) extracts the routed wires, repairs setup
at SS with 5 ps of margin, hold at FF with 12 ps, slew, capacitance and
fanout, places only new and resized cells, and routes again the nets whose
pins changed. The GDS, sign-off and the own checks take its database.

The flow ran twice from synthesis to GDS: on commit 29dfbea (RTL 68b7294,
eight threads), and on commit fc7ea48 (RTL with the row-buffer age limit of
run 14, six threads). Sign-off's timing sessions of the first layout come
from the audit run of run 16; IR drop and DRC of the second from a sign-off
run of those two checks alone.

2 Figures
=========

The table compares run 13 (old outline, no ECO stage) with the two layouts
of this run. Setup and hold are sign-off's where the row says so, and the
flow's own after the ECO stage otherwise.

=================================  ==============  ==============  ==============
Figure                             Run 13          29dfbea         fc7ea48
=================================  ==============  ==============  ==============
Synthesized cells                  137,048         137,048         137,527
Core                               330.05 x        330.91 x        330.91 x
                                   205.20 um       206.82 um       206.82 um
Placed utilization                 52.5%           51.9%           52.2%
Routed utilization                 53.2%           52.8%           53.0%
SLVT share of routed cells         6.3%            4.8%            11.8%
Global-route overflow (tracks)     944             834             176
Flow setup after routing, SS       +35.8 ps        +1.7 ps         +57.9 ps
Flow hold after routing, FF        +7.6 ps         +10.0 ps        +7.2 ps
Flow setup after ECO, func SS      --              +10.4 ps        +56.9 ps
Flow hold after ECO, FF            --              +14.8 ps        +14.2 ps
Cells added by the ECO stage       --              1,283           1,870
Sign-off setup, SS (worst mode)    +31.3 ps        +13.4 ps        --
Sign-off hold, FF (every mode)     +6.6 ps         +14.2 ps        --
Router violations                  0               0               0
=================================  ==============  ==============  ==============

3 Cause and fix
===============

On the first layout the worst setup path after routing ran from the input
``cxl_req_ready`` (clk_mem) to ``u_cxl_port.request_pending``, through seven
hold buffers that repair had put in for the port's hold budget. The ECO stage
raised it from +1.7 to +10.4 ps, and sign-off read +13.9 ps in func and
+13.4 ps in capture. Hold rose at every corner because the stage repairs on
the extracted wires, where the flow's earlier repairs had worked on
estimates: on the first layout it added 935 hold buffers in func (69 cells
resized) and 118 cells in capture, and left shift as it was. On the second
layout it added 1,471 cells in func and 399 in shift, and left capture as it
was. Each round's detailed routing ended with no violation.

4 IR drop and DRC
=================

Sign-off ran its ir and drc checks alone on the layout of fc7ea48
(``signoff run ... --only ir,drc`` with two jobs). Both passed. The grid is
fed at the same 120 points a rail under the bump pads as in run 13.

=========  ==========  ==========  ==========  ==========
Rail       Run 13      fc7ea48     Worst       Limit
=========  ==========  ==========  ==========  ==========
VDD        2.59%       2.29%       16.0 mV     3%
VSS        1.83%       2.36%       16.5 mV     3%
=========  ==========  ==========  ==========  ==========

The drop on VSS rose with the new placement, and that on VDD fell. The deck
ran on 150 of the die's 748 windows and found no violation outside the 15
rules that stock blocks break too (109,049 markers there, not judged).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2035 s
   PASS  drc          3 of 3 items passed, 3994 s

LVS, routing and the timing of this layout at sign-off were not run here;
the whole run of the final commit gives them.
