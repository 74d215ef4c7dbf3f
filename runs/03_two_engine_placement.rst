..  ===========================================================================
..  03_two_engine_placement.rst : floorplan and placement with two engines
..  ===========================================================================

==================================================
Run 03: floorplan and placement with two engines
==================================================

1  Run
======

The RTL with two engines was synthesized at 8.510 ns and taken through
floorplan, scan swap, power grid, global and detailed placement by
``make ci`` at eight threads, from an empty build folder. The units were
still being edited, so the netlist is a little smaller than that of run 02.
Timing is at the slow corner with the functional constraints, 5% derates and
the specified uncertainties, on ideal clocks and wires estimated from
placement. The pictures are ``runs/place.png`` and ``runs/place_large.png``.

2  Cells per unit
=================

Synthesis reported::

  Note: [FLOW-040] 37082 cells, 13384 of them registers, area 1735236.9; the clock of 8.51 ns is met
  with 0.03 ns to spare, by an estimate of the layout

The cells of each unit, before scan and placement, are given in the table
below. Areas are in um2 and leave the memories out.

======================  =======  =======  =========  ======
Unit                    Cells    Flops    Area       SRAMs
======================  =======  =======  =========  ======
g_engine[0].u_engine    3,184    1,347    84,143     1
g_engine[1].u_engine    3,188    1,347    83,947     1
u_clocking              176      50       3,609      0
u_combiner              2,351    148      28,820     0
u_correlator            3,833    1,591    99,902     0
u_estimator             4,698    400      60,496     0
u_ingest                573      174      12,138     2
u_regen                 8,013    4,539    255,610    0
u_ring                  3,745    1,246    84,196     2
u_track                 6,636    2,291    153,933    0
u_track_code            281      201      10,554     1
top (port registers)    397      50       5,304      0
Total                   37,075   13,384   882,651    7
======================  =======  =======  =========  ======

3  Floorplan
============

Engine 2's code memory is gone, so the outline was derived again from a
trial placement of the two-engine netlist (the floorplan document,
section 1), and the east third of the core now holds the combiner and the
DAC port. The parameter banks moved from 7.5 um to 41.5 um apart, because
every memory now stands outside the others' 20 um halos. The results before
and after are given in the table below.

==========================  ==============  ==============
Figure                      Run 01c         Run 03
==========================  ==============  ==============
Engines                     3               2
Core (um)                   2,599.68 x      2,460.00 x
                            1,621.62        1,538.46
Placed cells                51,102          45,155
Cell area (um2)             1,267,226       1,136,660
Utilization                 53.84%          52.56%
Placement overflow          0.100           0.099
WNS clk_main (ns)           0.851           0.763
Hold WNS clk_main (ns)      -0.216          -0.210
Static drop VDD, VSS        2.08%, 3.18%    1.15%, 1.13%
Floorplan check             11 passed       11 passed
Flow check                  not run         12 passed
==========================  ==============  ==============

Placement added 1,541 tie cells, 462 repair buffers and 77 port buffers, and
swapped 13,384 flops to their scan twins.

4  Metal5 straps
================

The first pass had no core straps on Metal5. A trial with 2.0 um straps at a
75.6 um pitch, centred on row boundaries, stopped in the grid tool::

  [WARNING PDN-0178] Remaining channel (10.0800, 268.1600) - (2470.0800, 283.7200) on Metal1 for nets: VSS
  [ERROR PDN-0179] Unable to repair all channels.

The tool reported 50 such channels, one 15.6 um band around every strap.
Every strap lay over a VSS rail, and the rail's stacked vias to TopMetal1
would have had to pass through it. Those rails had no connection above, and
the grid tool could not repair them. The macro grids and halos
played no part. The straps now run midway between two rails, which the grid
script computes from the row height, and the grid builds with one warning
(PDN-0110, no via where a TopMetal1 strap ends 0.44 um over the end of a
Metal5 strap beside engine 1's code memory). The straps over each memory's
supply bars are unchanged.

5  Timing
=========

The slack of each clock is given in the table below, setup at the slow
corner and hold at the fast corner, both before the clock tree.

========  ===========  ==========  =========
Clock     Setup WNS    Setup TNS   Hold WNS
========  ===========  ==========  =========
clk_main  0.763        0.000       -0.210
clk_half  2.926        0.000       0.174
clk_qtr   5.512        0.000       0.173
clk_ring  7.352        0.000       0.116
========  ===========  ==========  =========

The worst path of each clock pair is given in the table below.

====================  =======  ==================================  ======================================
Launch to capture     Slack    From                                To
====================  =======  ==================================  ======================================
clk_main, clk_main    0.763    u_clocking/phase[1]                 u_track/position1[341]
clk_ring, clk_main    1.823    u_ring/request_hold_address[12]     u_ring/response_hold[6]
clk_half, clk_main    2.479    u_estimator/result_mask[0]          u_track/position1[341]
clk_half, clk_half    2.926    u_estimator/step[1]                 u_estimator/accumulator[38]
clk_main, clk_half    3.829    u_correlator/dump_hold[305]         u_estimator/accumulator[38]
clk_main, clk_qtr     5.512    u_ring/gain[9]                      u_combiner/gain_q[9]
clk_qtr, clk_main     7.184    u_combiner/combined[3]              dac_data[3]
clk_main, clk_ring    7.352    u_ring/response_hold[47]            u_ring/answer_data[1][47]
clk_qtr, clk_qtr      19.077   u_combiner/synth_q_q[0]             u_combiner/combined[9]
clk_ring, clk_ring    22.912   ring_in_data[7]                     u_ring/in_data[7]
====================  =======  ==================================  ======================================

The clk_ring to clk_main path is bounded by the crossing's maximum delay of
one clk_main period. The memory read paths come next to the worst path: the
delay line's captures have 0.894 ns, the tracking code memory's three
captures 1.002 ns and the engines' captures 1.052 ns.

6  Paths for the RTL
====================

The paths in the table below leave too little margin for the clock tree,
global routing and extraction. The memory read paths are left out, since
each already ends at a capture register at the macro pins.

==================================  ===============================  ==========================================
From                                To                               Seen
==================================  ===============================  ==========================================
u_clocking/phase[*]                 u_track/position1[*]             0.763 ns, 16 endpoints
u_clocking/phase[*]                 u_track/g_rate[*].carrier[*]     0.821 ns
u_regen/position1[*]                u_regen/word_needed[*]           0.966 ns
u_regen/position1[*]                u_regen/position2[*]             1.189 ns, 32 endpoints
u_track/position1[*]                u_track/need_count[*][*],        1.272 ns, 24 endpoints
                                    u_track/need_valid[*]
g_engine[*].u_engine/ring[*][*]     g_engine[*].u_engine/ring[*][*]  1.301 ns, 30 endpoints
==================================  ===============================  ==========================================

The phase register drives the whole tracking engine, so a copy of it, or of
its decode one cycle ahead, inside the engine would shorten both of the first
two paths. The worst path from the loop estimator into
``u_track/position1``, which run 01 reported at 1.397 ns, now has 2.479 ns.

7  CI
=====

``make ci THREADS=8`` ran with an empty build folder in 4 min 15 s, within
the aim of 20 minutes. The testbench step of sign-off took 149 s of it and
the early sign-off 42 s. Synthesis, the layout stages, the
flow check and the equivalence check took under two minutes together. The
equivalence check proved the placed netlist equal to the RTL with
``scan_en`` held at 0 in 12 s.

8  Open points
==============

- Hold is not repaired before the clock tree. The worst clk_main hold misses
  are on the data inputs of the delay-line memories
  (``u_ingest/u_delay_ram0/u_macro/A_DIN[24]``, -0.21 ns, 51 endpoints).
- Routing overflow and router DRC are not known yet.
- The static drop is taken at the default activity, while single cells
  (``u_regen/u_run_gate``, ``u_track/u_run_gate``) still drive whole clock
  nets. It moved between 1.1% and 2.8% on VSS with small changes of the
  placement, and is to be taken again after clock tree synthesis with the
  workload's activity.
- The floorplan for three and four engines was not placed. Only the code
  memory arrangement of the floorplan script and the floorplan check follow
  the engine count.
