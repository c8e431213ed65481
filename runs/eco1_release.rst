.. ==========================================================================
.. eco1_release.rst: whole sign-off of release 1.1 with the release bars
.. ==========================================================================

================================================================
Run 26: the whole sign-off of release 1.1 under the release bars
================================================================

1 What ran
==========

Run 26 is ``make eco1-signoff SIGNOFF_FLAGS=--release THREADS=8`` (sign-off
on 10 jobs) on a clean clone of commit 060e4ae, with an empty HOME, started
at 05:49 UTC. The clone rebuilt release 1.0 from synthesis through its ECO
stage, with the same final DEF as the repository's build, and then release
1.1 on it: the patched copy, its synthesis, the netlist change, the splice
and the repair of each mode, with the same figures as attempt 11 of run 25.
``make eco1-views`` then built 1.1's views, and sign-off of
``signoff/copperhead_sch_eco1.toml`` ran beside the project's own checks of
1.1. CI of commit 3422b0c ran on the same machine from 06:18 UTC at the
lowest priority, and at about 06:39 UTC the kernel stopped sign-off for
want of memory (17 GB in its main process beside CI's runs), after nine
checks had passed. Sign-off alone was started again at 07:26 UTC on the same build
(``make eco1-signoff-run SIGNOFF_FLAGS=--release``), and nothing heavy ran
beside it. The own checks of the first start ran to their end, except the
listed miss, which started before the sweep had built its bench and was
run by hand in the same clone afterwards. At 08:35 UTC, with 24 checks
reported and the three timing audits of 1.1 about two hours from their
end, the run was stopped: its verdict was already a fail, and its layout
had the naming fault of section 2, which had to be mended and checked on
a new layout before the session ended. The audits, routing, power's
figures, clocks, goals, faults, levels and record of run 26 were not
reported.
``--release`` applies the release bars, under which an open item fails.

2 Verdict
=========

The table gives every check that reported. The verdict would have been
SIGNOFF FAIL.

===========  ======  =====================================================
Check        Status  Result
===========  ======  =====================================================
lock         pass    the locked limits equal
rebuilt      pass    1.1's committed LEF and Liberty equal the built ones
antenna      n/a     the kit has no antenna rules
size         pass
placement    pass
design       pass
bench        pass    18 of 18 items, 900 M/s
structure    pass
grid         pass
crossings    pass    13 of 13 items
frozen       pass    489 removed cells excused; 2,626 added, none moved or
                     resized
equiv        pass    every register, output, clock, reset and macro input
rtl          pass    6 of 6 items
coverage     pass    3 of 3 items
lvs          pass    7 of 7 items
macros       pass    11 of 11 items
gatesim      pass    24 of 24 items
corners      pass    14 of 14 items
drc          pass    3 of 3 items, 150 of 748 windows
mutants      pass    30 of 30 and 20 of 20 caught
parasitics   fail    354 of 165,779 loaded nets have no or partial
                     parasitics at SS, TT and FF
electrical   fail    slew over 0.32 ns at 38 scan-enable pins of fetch
                     flops in every mode at SS (worst 0.385 ns)
slack        fail    setup at SS -30.9 ps in func and capture (pending
                     row)
power, ir    error   the parasitics do not fit the layout (a net of a new
                     flop not found)
===========  ======  =====================================================

The failing parasitics, power and drop checks come from one fault of the
layout script. The new cells were created in the database under the names
of the netlist change, whose brackets were not escaped, while every start
cell's name holds escaped brackets. The DEF then gives the new flops'
names unescaped, and a reader of the DEF and the extracted SPEF does not
pair their pins, so the nets at the new flops lose part of their
parasitics. The project's own read-back of the views shows the same
fault: read from the DEF, the scan path from ``channel_stalled[15]`` to
``channel_stalled[12]`` had no wire and hold of 13.0 ps at SS, where the
views' netlist gave 33.2 ps. ``eco/layout.tcl`` now escapes the names.
Whether the slew misses at the scan-enable pins come from the same fault
was not known when the run was stopped.

3 Timing
========

Sign-off's timing sessions give setup at SS of -30.9 ps in func and
capture, with 99 of 58,448 endpoints missing by 0.897 ns in all, and +332.2
ps in shift. Hold at FF is +3.8 ps in func and capture and +14.5 ps in
shift. These figures rest on the parasitics of section 2, which miss parts
of the nets at the new flops. The worst path of each mode at SS and at FF
is given below, cut to its ends and totals.

func, setup at SS:

.. code-block:: text

   Startpoint: u_core.u_fetch.select_id[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_fetch.entry_discard[26]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
                                           1.3915   data arrival time
                                -0.0334    1.3485   clock uncertainty
                                 0.0247    1.3732   clock reconvergence pessimism
                                -0.0126    1.3606   library setup time
                                           1.3606   data required time
                                          -1.3915   data arrival time
                                          -0.0309   slack (VIOLATED)

func, hold at FF:

.. code-block:: text

   Startpoint: u_core.u_fetch.second_queue[7]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_fetch.second_queue[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min
                                           0.2116   data arrival time
                                 0.0080    0.2228   clock uncertainty
                                -0.0235    0.1993   clock reconvergence pessimism
                                 0.0085    0.2078   library hold time
                                           0.2078   data required time
                                          -0.2116   data arrival time
                                           0.0038   slack (MET)

shift, setup at SS:

.. code-block:: text

   Startpoint: u_occ_core.u_test_mode_sync.u_second
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_occ_core.scan_select$_DFF_N_
             (falling edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
                                           0.5010   data arrival time
                                -0.0334    0.8092   clock uncertainty
                                 0.0272    0.8365   clock reconvergence pessimism
                                -0.0033    0.8332   library setup time
                                           0.8332   data required time
                                          -0.5010   data arrival time
                                           0.3322   slack (MET)

shift, hold at FF:

.. code-block:: text

   Startpoint: u_occ_core.u_scan_en_sync.u_first
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_occ_core.u_scan_en_sync.u_second
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min
                                           0.2205   data arrival time
                                 0.0080    0.2209   clock uncertainty
                                -0.0242    0.1967   clock reconvergence pessimism
                                 0.0093    0.2060   library hold time
                                           0.2060   data required time
                                          -0.2205   data arrival time
                                           0.0145   slack (MET)

capture, setup at SS:

.. code-block:: text

   Startpoint: u_core.u_fetch.select_id[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_fetch.entry_discard[26]$_SDFFE_PP0P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max
                                           1.3915   data arrival time
                                -0.0334    1.3477   clock uncertainty
                                 0.0254    1.3732   clock reconvergence pessimism
                                -0.0126    1.3606   library setup time
                                           1.3606   data required time
                                          -1.3915   data arrival time
                                          -0.0309   slack (VIOLATED)

capture, hold at FF:

.. code-block:: text

   Startpoint: u_core.u_fetch.second_queue[7]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_core.u_fetch.second_queue[1]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min
                                           0.2109   data arrival time
                                 0.0080    0.2228   clock uncertainty
                                -0.0242    0.1986   clock reconvergence pessimism
                                 0.0085    0.2071   library hold time
                                           0.2071   data required time
                                          -0.2109   data arrival time
                                           0.0038   slack (MET)



4 Own checks
============

The own checks ran on the layout of run 26 beside sign-off.

==========================  ======  ==================================================
Check                       Status  Result
==========================  ======  ==================================================
Scan flush, 16 chains       pass    95 to 2,162 flops, no mismatch (chain 7: 2,162)
OCC pulses, zero delay      pass    two pulses a capture, no runt, every domain
OCC pulses, SDF             pass    the same with the layout's delays
Clock check, every mode     pass    skew at most 39.2 ps, insertion at most 311.7 ps
Layout figures              pass    SLVT 11.8% of 163,646 cells, utilization 53.4%
Reset run, four states      pass    1,458 core samples
Bench sweep                 pass    264 of 264 runs from zeros, ones and 20 starts
Listed miss fab_reset_read  pass    still fails, as listed (run by hand)
Abstract against 1.0        pass    pins and outline equal; a moved pin is found
Views read-back             fail    hold of clk_core 13.0 ps from the DEF, 33.2 ps
                                    from the views' netlist, in every mode
==========================  ======  ==================================================
