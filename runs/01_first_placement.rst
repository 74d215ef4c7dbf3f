..  ===========================================================================
..  01_first_placement.rst : first synthesis and placement of the RTL
..  ===========================================================================

=====================================
Run 01: first synthesis and placement
=====================================

1  Run
======

The whole RTL was synthesized at 8.510 ns and taken through floorplan, scan
swap, power grid, global and detailed placement with ``make place`` at four
threads. Timing is at the slow corner with the functional constraints, 5%
derates and the specified uncertainties, on ideal clocks and wires estimated
from placement. The units were still being edited, so the netlist moved a
little between the runs below. The picture of run 01c is ``runs/place.png``.

2  Cells per unit
=================

Synthesis reported::

  Note: [FLOW-040] 41863 cells, 14805 of them registers, area 1984244.1; the clock of 8.51 ns is met
  with 0.02 ns to spare, by an estimate of the layout

The cells of each unit, before scan and placement, are given in the table
below. Areas are in um2 and leave the memories out.

======================  =======  =======  =========  ======
Unit                    Cells    Flops    Area       SRAMs
======================  =======  =======  =========  ======
g_engine[0].u_engine    3,246    1,361    84,827     1
g_engine[1].u_engine    3,234    1,361    84,862     1
g_engine[2].u_engine    3,194    1,361    84,522     1
u_clocking              173      50       3,616      0
u_combiner              2,646    180      32,801     0
u_correlator            3,901    1,591    100,391    0
u_estimator             4,850    400      61,714     0
u_ingest                584      174      12,212     2
u_regen                 8,346    4,535    257,907    0
u_ring                  3,924    1,250    85,345     2
u_track                 6,905    2,291    156,234    0
u_track_code            285      201      10,588     1
top (port registers)    567      50       6,536      0
Total                   41,855   14,805   981,556    8
======================  =======  =======  =========  ======

The regeneration engine holds a quarter of the logic area. Its snapshot store
of 16 snapshots of 200 bits is built from flops.

The table counts the 8 macros apart, so its total is 8 below the count of
the synthesis note.

3  Outline
==========

In the plan's core of 2,430 x 1,520 um the placed design came out at 60.47%,
above the 55% that the floorplan allows. The netlist is a third larger than
the plan's 31,000 cells, and the scan swap adds about 14.5 um2 to each flop. The core was sized again for 53% at 1.6:1 (the floorplan
document, section 1). The results before and after are given in the table
below.

==========================  ==============  ==============
Figure                      Run 01b         Run 01c
==========================  ==============  ==============
Core (um)                   2,429.76 x      2,599.68 x
                            1,519.56        1,621.62
Placed cells                49,166          51,102
Cell area (um2)             1,229,800       1,267,226
Utilization                 60.47%          53.84%
Placement overflow          0.099           0.100
WNS clk_main (ns)           0.880           0.851
Floorplan check             fails           11 passed
==========================  ==============  ==============

The netlist of run 01c is that of the table in section 2, which had grown
since run 01b. The worst clk_main path moved from the delay
line's read capture to the regeneration engine. Placement added 1,653 tie
cells for the reset pins of flops without a reset, 697 repair buffers and 77
port buffers.

4  Timing
=========

The slack of each clock in run 01c is given in the table below, setup at the
slow corner and hold at the fast corner, both before the clock tree.

========  ===========  ==========  =========
Clock     Setup WNS    Setup TNS   Hold WNS
========  ===========  ==========  =========
clk_main  0.851        0.000       -0.216
clk_half  3.347        0.000       0.174
clk_qtr   5.720        0.000       0.174
clk_ring  7.415        0.000       0.103
========  ===========  ==========  =========

The worst path of each clock pair is given in the table below.

====================  =======  ==================================  ======================================
Launch to capture     Slack    From                                To
====================  =======  ==================================  ======================================
clk_main, clk_main    0.851    u_regen/position1[146]              u_regen/need_address[3][7]
clk_half, clk_main    1.397    u_estimator/result_toggle           u_track/position1[339]
clk_ring, clk_main    2.494    u_ring/request_hold_address[9]      u_ring/response_hold[48]
clk_half, clk_half    3.347    u_estimator/step[2]                 u_estimator/accumulator[38]
clk_main, clk_half    4.553    u_correlator/dump_hold[245]         u_estimator/accumulator[38]
clk_main, clk_qtr     5.720    u_ring/gain[4]                      u_combiner/gain_q[4]
clk_qtr, clk_main     7.251    u_combiner/combined[21]             dac_data[21]
clk_main, clk_ring    7.415    u_ring/response_hold[19]            u_ring/answer_data[1][19]
clk_qtr, clk_qtr      19.543   u_combiner/synth_i_q[16]            u_combiner/combined[17]
clk_ring, clk_ring    22.954   ring_in_data[3]                     u_ring/in_data[3]
====================  =======  ==================================  ======================================

5  Paths for the RTL
====================

The paths in the table below leave too little margin for the clock tree,
global routing and extraction. Each should be split by a register stage in
the RTL.

==================================  ===============================  ==========================================
From                                To                               Seen
==================================  ===============================  ==========================================
u_regen/position1[*]                u_regen/need_address[*]          about 50 cells deep, 0.851 ns after
                                                                     placement
u_estimator/result_toggle           u_track/position1[*]             1.397 ns after placement, in one
                                                                     clk_main period
u_ring/active_bank                  g_engine[2].u_engine/staged[*]   0.002 ns by the synthesis estimate of an
                                                                     earlier netlist
==================================  ===============================  ==========================================

6  Open points
==============

- Hold is not repaired before the clock tree. The worst clk_main hold misses
  are on the data inputs of the delay-line memories
  (``u_ingest/u_delay_ram0/u_macro/A_DIN[27]``, -0.22 ns). The scan inputs
  take each flop's own output until the chains are stitched.
- Routing overflow and router DRC are not known yet.
- The static drop at placement reads 2.08% on VDD and 3.18% on VSS at the
  default activity (37.5 mW), against the limit of 2.5%. The worst points lie
  at ``u_clocking/u_ring_mux`` and ``u_track/u_run_gate``, which drive their
  whole clock nets before the tree is built. The figure is to be taken again
  after clock tree synthesis, with the workload's activity.
- The platform's copies of the single-port memories' Liberty files give
  ``max_capacitance`` in the wrong unit, so the flow reads the kit's copies.
  Sign-off looks in the platform folder first and may report the same
  limits on every ``A_DOUT`` pin.
