..  ===========================================================================
..  11_spare_eco.rst : release 1.5, spare cells and a metal-only ECO
..  ===========================================================================

==========================================
Runs 40 to 46: spare cells and ECO
==========================================

1  Spare cell base (runs 40 and 42)
===================================

Release 1.5 is ``maritime_cmb12`` with spare cells in release 1.4's layout
and the channel 3 apply fix made on them by metal alone (specification,
section 17). The base ``maritime_cmb12_sp`` runs release 1.4's sources
through the whole flow at 8 threads with the stage ``spares``
(flow/spares.tcl) between placement and scan stitching. The stage finds
the two macro rows and the halos by query, places 48 clusters on an 8 x 6
grid between them and one in each pin gap, legalizes and fixes them, and
writes the cluster table and the points it moved. Points r2c3 and r2c4
fell in the halo of bank 1's SRAM and moved 26 um south. The kit's fanout
limit of 8 on tie nets gave each cluster four tie-low cells in place of the
plan's one (floorplan, section 11). The whole flow of the level takes
about 5 minutes.

In run 40 the two flops of the north cluster took ``clk_ring`` from the
port net, ahead of the ring's test clock select. They timed and balanced on
``clk_ring`` in the functional mode, and the spare report passed them, but
in the shift mode the select feeds ``clk_main`` to the ring's registers and
the port is not clocked. The scan-shift run of the routed netlist failed
chain 3, which holds those flops, with ``scan_out[3]`` unknown in all 3,784
compared cycles. Run 42 takes their clock from the select's output
(``u_clocking/u_ring_mux/u_cell/X``), like the ring's registers, and every
chain shifts. The spare report now follows a clock tree through a test
clock select from its functional input, so the north flops trace to the
``clk_ring`` port in both runs' reports. It judges the clocks in the
functional mode only, and the scan-shift run is the check of the shift
mode.

The flow's figures of the two layouts are given in the table below.

==========================  ===========  ===========
Figure                      Run 40       Run 42
==========================  ===========  ===========
setup, clk_main, slow       +0.908 ns    +0.923 ns
hold, every scene, fast     +0.093 ns    +0.097 ns
setup, clk_ring, slow       +5.079 ns    +5.819 ns
scan chains                 1,859-1,860  1,859-1,860
scan shift, chain 3         fails        passes
==========================  ===========  ===========

Run 42's sign-off (``signoff run signoff/maritime_cmb12_sp.toml``, 63
minutes at 7 cores) passed 28 checks, among them bench, coverage,
equivalence, gate simulation, power, IR, timing, clocks, DRC and LVS. It
failed the mutant check, 25 of 30 with release 1.4's five survivors, whose
proofs end undecided under the sign-off command's CPU limit as in release
1.4, and the record check, since the level had no recorded row yet. The
main figures against release 1.4's run 38 are given in the table below.

=====================================  ==================  ==============  ==============
Figure                                 Limit               Run 38, 1.4     Run 42
=====================================  ==================  ==============  ==============
setup, slow corner with 5% OCV         0 ns at 8.510 ns    +0.908 ns       +0.920 ns
hold, every mode and corner            0 ns                +0.071 ns       +0.075 ns
power, workload                        at most 71.0 mW     63.107 mW       66.881 mW
throughput, latency, spread            4.0, 2,052, 0       4.0, 2,052, 0   4.0, 2,052, 0
cells, synthesis (synth_cells)         at most 62,000      44,776          44,776
cells, placed                          -                   59,232          59,928
cell area                              -                   1,364,792       1,388,778
                                                           um2             um2
utilization                            51 to 55%           54.26%          54.81%
static IR drop                         2.5%                0.16%           0.10%
clock skew, clk_main                   0.6 ns              0.45 ns         0.43 ns
router DRC, antenna, kit DRC, LVS      0                   0               0
coverage, lines and branches           90%                 99.2%, 99.1%    99.2%, 99.1%
mutants, all and control               85%, 70%            25/30, 17/20    25/30, 17/20
=====================================  ==================  ==============  ==============

The spares are 1,000 cells of 14,878 um2. The placed cell count rose by
696 and the cell area by 23,986 um2, since the repair buffers of the new
layout differ from run 38's too. The workload power rose by 3.8 mW, where the plan
expected about 0.6 mW. ``make power_split`` on run 42's folder gives clock
15.33 mW, flops 40.99 mW and combinational logic 10.39 mW, against 12.49,
40.52 and 9.92 mW for run 38, so most of the rise is in the clock cells.
By unit, the top level, which holds the spare flops and ties, takes 4.60
mW against 3.30 mW, and the engines, the tracking and regeneration engines
and the ring node each take 0.25 to 0.45 mW more. The power split gives no
per-branch figure of the tree, so which part of the clock rise comes from
the 50 spare branches and which from the tree's other changes was not
found. The figure stays inside the limit of 71.0 mW.

2  Metal-only ECO (runs 41 and 43)
==================================

The fix (sp_eco/01_channel3_apply.patch) adds one register to each
engine: ``idle_apply <= !run && (idle_apply || apply_here)``, with the
staged words merged only while it is clear. The stage ``spare_eco`` makes
it on the base's routed database. For each engine it finds the staged
valid flop, the staging gate's enable (the apply) and the merge decode
pins, takes a NOR2 pair and a flop from the nearest ``clk_main`` cluster
within the budget, and an AND2 (with the flop's QN) or a MUX2 (selecting
its tied-low input while the flop is set) for the decode. The flop's
RESET_B moves from the tie-high to the nearest net of the staged flop's
reset tree, and the run input comes from the nearest net of the run tree
with fewer than seven loads. The changed nets lose their wiring and are
routed in a second session from the patched DEF, in which every other net
is held as special wiring that the router only avoids. Their wiring is
spliced into the patched DEF (scripts/splice_routes.py), which a third
session reads back, checks for placement, antenna and routing rules,
extracts and times.

Run 41, on run 40's base, routed the changed nets with no violation, but
the router refused to write them: ``[ERROR ODB-0465] A special wire of net
scan_en is odd in both directions``. The held wiring includes patches
narrower than a special wire may be. The route step now removes the held
wiring again before it writes the changed nets, and run 41 then completed
with 12 spares and 36 changed nets. Its netlist passed the sign-off's
equivalence check against the synthesized patched RTL. Its frozen check
failed on every metal layer, since the configuration listed the metal
layers as those that may change, where the check reads them as those that
must not. The configuration now freezes every layer from Metal1 to
TopMetal2 and excepts by name the nets that the stage lists as changed.

Run 43, on run 42's base, stopped at its first routing try with ``[ERROR
DRT-0073] No access point for spare_r3c4_nor2_1/Y``: the base's wiring
covers that spare's open output. The stage now passes over such a spare
and chooses again (passed_over.txt), and its second try routed. Engine 0
then took its NOR2 pair and flop from r4c4 in place of r3c4. The use of
the spares is given in the table below, from the spare report of the
revision.

=======  ======================================  ==========  ===========  ========
Engine   Spares                                  Distance    Logic, flop  Budget
=======  ======================================  ==========  ===========  ========
0        r3c4 AND2, r4c4 NOR2 pair and flop_0    163-181 um  3, 1         6, 1
1        r4c4 AND2, r4c5 NOR2 pair and flop_0    184-330 um  3, 1         6, 1
2        r4c4 MUX2, r3c5 NOR2 pair and flop_0    192-338 um  3, 1         6, 1
=======  ======================================  ==========  ===========  ========

The distance is from the engine's staging logic to each cluster. The
budget is a quarter of the logic spares and flops of the two clusters
nearest each site, r4c4 and r3c4 for all three. The plan's figure of 8
cells counted the tie cells too, and the stricter 6 was used. Across the
three sites 5 logic spares and one flop of r3c4 and r4c4 are in use.

The revision changes 35 nets and no cell: 11 new nets of the spares, the
ties, the apply, run and reset nets that gained a load and the three
``staged_valid`` nets that lost the decode pins. ``flow/spare_eco_check.tcl``
found no placement, antenna or router rule violation, and the worst paths
through the new nets are given in the table below (eco_paths.txt).

=============================  ============  ============
Paths through the ECO's nets   Slow corner   Fast corner
=============================  ============  ============
setup, worst                   +1.811 ns     +5.611 ns
hold, worst                    +0.663 ns     +0.243 ns
=============================  ============  ============

No hold repair was needed, so no spare buffer serves as a delay. The
block's worst slacks are the base's (setup +0.923 ns, hold +0.097 ns in
the flow's extraction). The ECO's own checks passed on the revision: scan
shift through every chain, the four-state run, the clock and crossing
reports, the SRAM slack report, the floorplan and scan check, the hand-off
check, the engine gate bench, the slot gate checks, the bench count check,
the survivor proof and the fixed apply probe, each with its bad case.

3  Sign-off of the revision (run 43)
====================================

Run 43's sign-off (``signoff run signoff/maritime_cmb12_sp-eco.toml
--record``, 61 minutes at 7 cores) passed 29 checks and failed only the
mutant check, whose draw and outcomes are the base's mutant for mutant (25
of 30, survivors 2, 4, 10, 11 and 25; no mutant of the draw falls in the
fix). Its pending row was written during the run, so the verdict read
SIGNOFF FAIL where a run with the row gives SIGNOFF OPEN. The checks of
the ECO are given in the table below.

======================================  ==========================================
Check                                   Result, run 43
======================================  ==========================================
equiv, ECO netlist against the          6 of 6 items passed
synthesized patched RTL (44,250 cells)
frozen against the base's routed DEF    21 of 21 passed: ports, placement, base
                                        layers, pins, pin order, outline, clock
                                        tree, and every layer from Metal1 to
                                        TopMetal2 but the 35 changed nets
goals                                   0 cells added, removed, resized and
                                        moved; 35 nets rerouted
bench, gate simulation, rtl             passed, 4.0 cycles a sample, latency
                                        2,052, no spread
drc, lvs, antenna, routing              passed
setup, slow corner with 5% OCV          +0.920 ns
hold, every mode and corner             +0.075 ns
power, workload                         66.887 mW (at most 71.0 mW)
utilization                             54.81%
static IR drop                          0.10%
coverage, lines and branches            99.2%, 99.1%
======================================  ==========================================

The revision's figures equal the base's to the third decimal but for the
power, 7 uW more with the three engines' new logic.

4  Pictures
===========

runs/sp/spares.png marks the 50 clusters on the routed base, the grid in
white and the two pin-gap clusters in yellow. runs/spe/eco_nets.png and
runs/spe/eco_detail.png draw the 35 changed nets of the revision in white
and box the 12 spares in use in orange (``make sp_spare_picture``, ``make
spe_eco_nets_picture``).

.. image:: sp/spares.png
   :width: 800
   :alt: spare clusters of the spare cell base

.. image:: spe/eco_detail.png
   :width: 800
   :alt: changed nets and used spares of release 1.5

5  Recorded figures (runs 44 and 45)
====================================

Run 44 is ``signoff run signoff/maritime_cmb12_sp.toml --record`` on run
42's layout at commit 3d41215, 56 minutes at 7 cores, which wrote the
base's row of runs/signoff.csv. It gave SIGNOFF OPEN with 28 checks passed
and the mutant check open on its pending row, and the same figures as run
42 (setup +0.920 ns, hold +0.075 ns, 66.881 mW, 54.81%). Run 43 wrote
release 1.5's row. The own checks of both levels, 32 each with the bad
cases, passed on runs 42 and 43's layouts, and their excerpts are in
runs/signoff/sp/ and runs/signoff/spe/ with the sign-off summaries of runs
44 and 45.

Run 45 repeats release 1.5's sign-off at commit fa86f80, 60 minutes at 7
cores, with its pending row in place: SIGNOFF OPEN, 30 checks passed, the
record check against run 43's row among them, and only the mutant check
open, with the same figures as run 43. runs/signoff/spe/ holds its
summary.

6  Whole sign-off of the seven levels (run 46)
==============================================

Run 46 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS= CMB12_SIGNOFF_FLAGS= CMB135_SIGNOFF_FLAGS=
LP_SIGNOFF_FLAGS= SP_SIGNOFF_FLAGS= SPE_SIGNOFF_FLAGS= RUN=46`` from a
clean checkout of commit 61f96b1 with an empty build folder, sign-off
command 1.6d. It built the seven layouts at 8 threads in 29 minutes and
then signed the levels off two at a time at 7 cores each, in the order
release 1.4, the base, release 1.5, release 1.0, release 1.3, release 1.1
and release 1.2, in 222 minutes in all, with a peak of 40,805 MB of the
machine's 48,327 MB in use. Every level but release 1.0 ran without
``--release``, so that the record check compared its main figures with
runs/signoff.csv; release 1.0 ran under the release bars.

The layouts were rebuilt at their recorded digests (SHA-256, first eight
digits), as given in the table below.

============  ==================  ===================  ============================
Release       Routed DEF          Synthesized netlist  Recorded in
============  ==================  ===================  ============================
1.0           c2382869...         9719c53a...          run 14
1.1 (ECO)     03bd1b6d...         -                    run 16
1.2           0401924f...         017e0bc7...          run 22
1.3           6bb4dd33...         e4d0903a...          run 33
1.4           c3162a0b...         3bf00dcb...          run 38
1.5 base      a175496f...         3bf00dcb...          run 44
1.5           241397a2...         1e09225a...          run 43
============  ==================  ===================  ============================

The base's synthesized netlist is release 1.4's, since its sources are.
No earlier record gives the digest of release 1.5's synthesized netlist,
so that digest is first given here; its DEF's is the one that commit
7758acf gives.
The verdicts are given in the table below.

========  =====================  ======================================================  ==============
Release   Level                  Verdict, run 46                                         Own checks
========  =====================  ======================================================  ==============
1.0       maritime_cmb           SIGNOFF PASS under the release bars, 29 passed          12 of 12
1.1       maritime_cmb-eco       SIGNOFF OPEN, 29 passed, open: mutants 25 of 30         16 of 16
1.2       maritime_cmb12         SIGNOFF OPEN, 28 passed, open: mutants 25 of 30         20 of 20
1.3       maritime_cmb12_135     SIGNOFF OPEN, 28 passed, open: mutants 25 of 30         24 of 24
1.4       maritime_cmb12_lp      SIGNOFF OPEN, 28 passed, open: mutants 25 of 30         30 of 30
1.5 base  maritime_cmb12_sp      SIGNOFF OPEN, 28 passed, open: mutants 25 of 30         32 of 32
1.5       maritime_cmb12_sp-eco  SIGNOFF OPEN, 29 passed, open: mutants 25 of 30         32 of 32
========  =====================  ======================================================  ==============

Each level but the base has one check fewer passed than in runs 39 and
45, and the base as many as in its ``--record`` run 44, whose record check
wrote its row and judged nothing: in run 46 the lock check had nothing to
compare (``not applicable``) on any level, since the clean
checkout stood in a folder where the sign-off command finds no locked
files beside it. The lock was compared apart, from a second clean
checkout of the same commit: ``signoff lock`` and ``signoff run ...
--only lock`` of each of the seven levels passed (runs/signoff/lock.txt).
The record check passed on the six levels that ran without
``--release``, and the figures equal those of runs 39, 44 and 45 to the
last digit given. The mutant check reads 25 of 30 on releases 1.1 to 1.5
with the survivors of their pending rows, whose proofs ended undecided
under the sign-off command's 20 s CPU limit once more; release 1.0 reads
26 of 30 and passes. Release 1.5's frozen check passed 21 of 21 items,
with 35 nets rerouted, and its goals 12 of 12. The own checks and bad
cases of all seven levels passed, 166 in all, and their excerpts and each
level's sign-off summary are in runs/signoff/ and its folders. The
SRAM slack and spare reports that run 46 wrote into runs/reports/ read
"commit 61f96b1 with uncommitted changes": the changes are the reports and
excerpts that the run itself had written into the checkout by then, and
the checkout's files were otherwise those of the commit.

================  =========  =========  =========  ========  ============  ========
Release           Setup      Hold       Power      Cells     Utilization   IR drop
================  =========  =========  =========  ========  ============  ========
1.0               +0.996 ns  +0.054 ns  68.3 mW    48,726    52.60%        0.13%
1.1 (ECO)         +0.990 ns  +0.054 ns  68.3 mW    48,825    52.65%        0.13%
1.2               +1.074 ns  +0.059 ns  78.9 mW    53,153    53.06%        0.10%
1.3 (7.407 ns)    +0.083 ns  +0.066 ns  90.1 mW    55,589    53.52%        0.11%
1.4               +0.908 ns  +0.071 ns  63.1 mW    59,232    54.26%        0.16%
1.5 base          +0.920 ns  +0.075 ns  66.9 mW    59,928    54.81%        0.10%
1.5               +0.920 ns  +0.075 ns  66.9 mW    59,928    54.81%        0.10%
================  =========  =========  =========  ========  ============  ========

Setup is at the slow corner with 5% OCV and hold the least of every mode
and corner; cells are the placed cells of the routed layout.

7  Not run
==========

No ``--release`` run was made of releases 1.1 to 1.5, since their open
mutant item fails the release bars.
The cause of the base's extra 3.8 mW of clock and flop power was not split
further than by unit and class (section 1). The spare report judges the
spare flops' clocks in the functional mode only; the scan-shift run is
the check of the shift mode. No hold repair, antenna repair or spare
buffer delay was needed on the revision, so those parts of the stage have
not run on a real case.
