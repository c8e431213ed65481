.. ==========================================================================
.. sizing.rst: cell count against TRACKER_ENTRIES
.. ==========================================================================

=========================================
Run 2: sizing by TRACKER_ENTRIES
=========================================

The plan sizes the block at about 50,000 cells and leaves ``TRACKER_ENTRIES``
free between 48 and 128 to come nearest that figure. The same RTL (the working
tree after 0033952) was synthesized at three values, with the flow's synthesis
script, libraries and constraints, on four threads each.

====================  =========  ==========  ==============  ======================
TRACKER_ENTRIES       Cells      Registers   Area (um2)      Clock estimate, core
====================  =========  ==========  ==============  ======================
48                    123,872    25,307      29,761          missed by 67 ps
64                    129,405    25,995      30,390          missed by 46 ps
128                   139,342    28,770      31,981          missed by 424 ps
====================  =========  ==========  ==============  ======================

No value in the range comes near 50,000 cells. Each tracker entry costs about
87 cells, so the parameter moves the count by 15,000 across its whole range,
against a gap of more than 70,000. The gap lies in state that the plan keeps
in flops (per-queue flags and counts for 512 queues, class deficits and
balances for 128 classes, row buffers and FIFOs) and in the inverters that keep
register polarity for the equivalence check and scan swap. The count stays
within the limits' bar of 1.5 times 100,000 cells. No function was padded or
cut to move it.

The clock estimates are the synthesis tool's, before placement. The 128-entry
build misses by far more because the tracker search and release grow with it.

The parameter stays at 64. At 48, with sixteen row buffers (RTL 942000d),
the bench's sustained workload gave 826.8 M/s in all with the slowest channel
at 20.0 M/s, against 900.0 M/s and 23.7 M/s at 64; the blocked-channel case
gave 789.9 M/s against 886.8 M/s. The cell count would fall by about 4%, while
the per-channel rate of the workload would fall further below the 24.4 M/s of
a 100 Gb/s channel. The workload figures come from the bench built as
sign-off builds it, default seed.
