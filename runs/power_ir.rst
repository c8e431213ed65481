.. ==========================================================================
.. power_ir.rst: power grid, feed points, drop and layout checks
.. ==========================================================================

=============================================
Run 7: power grid, IR drop and layout checks
=============================================

1 Layouts
=========

Two layouts were built by ``make gds`` with four threads on RTL 942000d and
the scripts of run 5, differing only in the grid. Synthesis gave the same
136,633 cells, and detailed routing ended with no violation on both. Their
grids are given below.

======  =======  =========================================================
Layout  Commit   Grid
======  =======  =========================================================
A       81bf71c  M1 and M2 rails, M5 and M6 stripes at 5.4 um, M7 straps
                 at 21.6 um, and 1.6 um M8 and M9 straps at 8 um, with the
                 supply pins on the M9 straps under 20 VDD and 20 VSS bump
                 pads in a 40 um checkerboard
B       5a400be  as A, and over each register file M5 at 1.08 um, M6 at
                 2.16 um and M7 at 4.32 um
======  =======  =========================================================

The integration notes (section 9, Power) give the grid, the bump array and
its derivation. The floorplan stage writes each pad's pins into the DEF and
prints their feed points, three on each strap under each pad, which the
sign-off configuration lists as the sources of each rail. After global
routing clk_core had +17.4 ps (A) and +19.4 ps (B) of setup slack at SS.

.. code-block:: text

   power grid: VDD 20 bump pads
   power grid: VSS 20 bump pads
   power grid: source VDD ["M9", 27.000, 24.000]

2 Sign-off with the workload
============================

``signoff run signoff/copperhead_sch.toml --only grid,power,ir --out
build/so_ir -j 2`` ran on layout A. The grid passed, with every supply pin
on its net, both nets in one piece and each fed. Power and drop gave no
figure. Sign-off simulates the workload on the final netlist, and the run
fails there as it fails on the RTL (pending row
``bench:run/test=workload``), so no activity was written.

.. code-block:: text

   PASS  grid         7 of 7 items passed, 206 s
   ERROR power        0 of 1 items passed, 896 s
         error run: the workload test=workload fails on the final netlist:
         BENCH FAIL workload at 13321445: a channel reached only 22.3 M/s,
         below 24.414
   ERROR ir           0 of 1 items passed, 896 s

The configuration names that run and its measurement window, 3.4 to 13.3 us
(the 3 us warm-up from the start of traffic at 0.32 us, then the 10 us over
which the rate is measured), so the check runs unchanged once the run
passes.

3 Sign-off with another run's activity
======================================

To see sign-off's drop before the workload passes, the same groups ran once
on each layout with ``workload = "test=random"`` and no window, in a copy
of the configuration that was not committed (``build/so_ir_random`` and
``build/so_ir_random2``). Power at TT came to 121.1 mW, of which the
macros take 65.1 mW: sign-off adds the configured 5 mW and 2 mW to the
macros' Liberty power (2.6 mW for each 256x256 bank and 5.0 mW for each
register file), instead of replacing it.

.. code-block:: text

   PASS  power        6 of 6 items passed, 2750 s
   FAIL  ir           0 of 2 items passed, 2998 s
         fail drop/VDD: 3.2233 % (at most 3), 22.6 mV at
         u_core.u_queue_state.g_bank[0].u_state_bank.u_macro (122.548, 187.584)
         fail drop/VSS: 3.2443 % (at most 3), 22.7 mV at
         u_core.u_queue_state.g_bank[3].u_state_bank.u_macro (208.084, 187.2)

The drop on layout A was worst at the register files. Each is 8.4 um wide,
so the 5.4 um M5 stripes cross it once a net and the 21.6 um M7 straps often
not at all, and its 7 mW enters through a few V4 and V5 cuts. The 256x256
banks dropped only 6 mV. Layout B gives each register file its own dense
grid up to M7.

On layout B the same run passed, at 120.6 mW. The worst point of both rails
moved from the register files to the north edge of the core, 18 um beyond
the last row of bumps. Sign-off's figures on both layouts are given below.

======  ==========  =====================  =====================  ======
Layout  Power       VDD drop               VSS drop               Result
======  ==========  =====================  =====================  ======
A       121.1 mW    22.6 mV, 3.22%         22.7 mV, 3.24%         fail
B       120.6 mW    12.1 mV, 1.73%         12.8 mV, 1.83%         pass
======  ==========  =====================  =====================  ======

.. code-block:: text

   PASS  power        6 of 6 items passed, 1544 s
   PASS  ir           2 of 2 items passed, 1811 s
         note: static, with ideal supplies: VDD at the 120 points of
         power.sources; VSS at the 120 points of power.sources
   drop/VDD pass 1.7329 % (at most 3), 12.1 mV at clkbuf_leaf_741__029523_ (189.702, 202.23)
   drop/VSS pass 1.833 % (at most 3), 12.8 mV at clkbuf_leaf_742__029523_ (189.702, 201.96)

Power on layout B splits into 32.0 mW sequential, 9.7 mW combinational,
13.8 mW clock and 65.1 mW macros (internal 72.0, switching 17.2 and leakage
1.4 mW), over the run's 29.7 us.

4 Flow estimate with the workload
=================================

The flow's own analysis was run in a scratch session on each layout, with
the workload's activity. The routed netlist ran the workload in the
simulator with the kit's cell models, writing each net's activity from
3.4 us until the run was stopped at 13.3 us, before the failing check. The
activity was put on every cell pin of its net, power was reported at TT on
parasitics extracted with the platform's rules, and the drop was computed
with the macros at sign-off's power (7.56 mW and 6.98 mW) from the same 120
points a rail. These figures are the flow's estimate, not sign-off's. Of
163,307 nets of layout A, 55,229 toggled in the window, and each of the
1,144 clock nets more than 1,000 times.

The cell power at TT on layout A is given below.

=================  ===========  ==========================================
Group              Power        Note
=================  ===========  ==========================================
Sequential         32.3 mW      flops and clock gates
Combinational      12.3 mW
Clock              14.8 mW      tree buffers and inverters
Cells              59.4 mW      sum of the three above
Macros             65.1 mW      Liberty and configured power, as sign-off
Total              124.5 mW
=================  ===========  ==========================================

.. code-block:: text

   Annotated 684503 pin activities.
   Sequential             3.15e-02   7.62e-04   1.85e-05   3.23e-02  34.2%
   Combinational          2.64e-03   9.46e-03   1.98e-04   1.23e-02  13.0%
   Clock                  5.18e-03   9.60e-03   4.87e-07   1.48e-02  15.6%

The drop on each rail is given below for the grid cut back to M7 (layout A
without its M8 and M9 straps, fed at the same pads), and for layouts A and
B. The first two rows take the macros at 5 mW and 2 mW alone, 89.4 mW in
all, as the estimate first did; the others take sign-off's macro power.

=================================  =========  ==========  ==========  =====
Grid and feed                      Power      VDD         VSS         Limit
=================================  =========  ==========  ==========  =====
Up to M7, 16 um pads               89.4 mW    3.09%       3.70%       3%
A, 16 um pads                      89.4 mW    1.43%       1.25%       3%
A, sign-off's 120 points           124.5 mW   3.71%       3.77%       3%
B, sign-off's 120 points           124.0 mW   1.69%       1.80%       3%
=================================  =========  ==========  ==========  =====

On layout B, whose own workload run gave 58.9 mW of cell power, the register
files drop 10.8 mV at most, and the worst point of both rails lies at the
north edge of the core (y = 202 um), 18 um beyond the last row of bumps. The
denser grid over the register files took the drop from 3.7% to 1.7% and
1.8%, which leaves room for about 1.6 times the estimated power. The
estimate lies within 0.05 points of sign-off's figure for the random run on
the same layout, at about the same power.

.. code-block:: text

   Net              : VDD
   Total power      : 1.24e-01 W
   Worstcase IR drop: 1.18e-02 V
   Percentage drop  : 1.69 %

5 Layout checks
===============

``signoff run signoff/copperhead_sch.toml --only
routing,antenna,drc,lvs,macros,placement --out build/so_layout -j 2`` ran on
layout A and its GDS. The results are given below.

==========  ======  ========================================================
Check       Result  Figures
==========  ======  ========================================================
placement   pass    4 of 4, utilization 54.2%, 157,581 placed cells
macros      pass    11 of 11
lvs         pass    7 of 7, macros as black boxes, no devices extracted,
                    1,711 ports labelled, 160,163 nets without open or short
routing     pass    5 of 5, no router marker, open or short, nothing above
                    M7, 1.594 m of signal wire and 1,864,005 vias
antenna     N/A     the kit has no antenna rules
drc         fail    3 of 4: the GDS holds every wire, via, pin and cell of
                    the database, and 56 markers of rule V1.S.2 remain in
                    the 143 of 714 windows checked
==========  ======  ========================================================

The grid, the pins and the GDS merge left no marker of their own. The M8 and
M9 straps, the spread cuts between M6 and M7 and between M8 and M9, and the
pin shapes on M9 all match the database in the GDS (``gds/wires``), and no
rule on V5 to V8 or M5 to M9 outside the stock list was broken. The 98,995
markers of the 16 rules that stock blocks also break (via arrays under wide
straps, cell abutment) are not judged.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3949 s
         fail rule/V1.S.2: 56 of 'Min. corner-to-corner spacing between two
         V1 instances--both with a 5 nm M2 end-cap : 23nm' at (285.67, 83.33)
         in copperhead_sch, (285.69, 83.33) in copperhead_sch, (285.89, 83.87)
         in copperhead_sch and 53 more; stock blocks have none

Every V1.S.2 marker lies on a full adder (32 on ``FAx1_ASAP7_75t_R``, 16 on
``_L`` and 8 on ``_SL``). The cell's inputs A and B are M1 bars 18 nm apart,
and the router drops a V1 on each, offset by 8 nm, so that the two cuts
stand 18 nm apart corner to corner. The technology LEF does not carry the
rule, so the router's own check passes. The netlist holds 386 full adders,
and the whole die can be expected to hold about five times the sampled
count. The fault lies in synthesis or detailed routing, not in the grid,
fill or GDS steps. Taking ``FAx1*`` out of the cells that synthesis may use,
or keeping the router from a second cut on the pair, would clear it.

On layout B, the kit's KLayout deck was run by hand on a 28 x 43 um cut of
the GDS around one register file and its grid (x 112 to 140 um, y 164 to
207 um), which is not sign-off's check. Away from the cut's edges it found
only four V1.S.2 markers at full adders and the stock rules' markers.

6 Not run
=========

Sign-off's power and ir checks gave no figure with the workload, which
fails on the final netlist. Sign-off's layout checks ran on layout A only:
the denser grid over the register files of layout B has not been through
sign-off's drc, lvs, macros or routing. Current density was not judged, and the bumps' own
resistance and the chip grid's drop lie outside this analysis.
