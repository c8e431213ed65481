.. ==========================================================================
.. route_rtl_942000d.rst: flow to GDS on the RTL with sixteen row buffers
.. ==========================================================================

=========================================
Run 5: routed layout of RTL 942000d
=========================================

``make gds`` rebuilt the layout from synthesis to GDS on RTL 942000d
(``TRACKER_ENTRIES`` = 64, sixteen row buffers), eight threads, with the
floorplan that stands the head-cache pairs 15.12 um apart.

Synthesis gave 136,633 cells, 28,246 of them registers (cell area 31,533 um2,
SLVT 10.3%), against 129,405 for RTL 0033952. The eight extra row buffers
account for most of the rise. The synthesis estimate missed clk_core by 117 ps
before placement.

The flow's timing after each stage is listed below (SS for setup, FF for hold,
scan flops and clock gates in, 5% OCV and uncertainty).

===================  ==============  ==============  ===========  ===========
Stage                clk_core setup  clk_mem setup   core hold    mem hold
===================  ==============  ==============  ===========  ===========
Placement            +81.5 ps        --              --           --
Clock tree           +20.8 ps        +12.8 ps        +10.0 ps     +10.1 ps
Global routing       +20.3 ps        +19.1 ps        +10.1 ps     +11.6 ps
===================  ==============  ==============  ===========  ===========

The clock tree stage inserted 1,340 hold buffers. The tightest setup paths
after global routing end at the OCC clock switches (the falling-edge select
flops to the switch cell, +16.8 ps on clk_core and +17.8 ps on clk_mem).
Global routing ended 993 tracks over the adjusted capacity on 974 gcell edges,
none short of real tracks, and detailed routing ended with no violation. The
GDS holds the two macros as empty cells, since the kit has no layout for them.

Not run on this layout: the whole sign-off, the scan flush, the clock check
and the layout figures. Their last figures come from the layout of RTL
0033952 (``signoff_first.rst``).
