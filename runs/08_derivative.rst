..  ===========================================================================
..  08_derivative.rst : release 1.2, the twelve-channel derivative
..  ===========================================================================

=========================================
Runs 18 to 22: twelve-channel derivative
=========================================

1  Trial synthesis (run 18)
===========================

Release 1.2 is ``maritime_cmb12``, release 1.1's function with three
synthetic engines, as a second flat block (specification, section 14). Its
sources are the released RTL and bench with the patches of release 1.1 in
eco/ and the derivative's own in cmb12/, which make applies to a copy in
build/cmb12/source (``make cmb12_source``). ``make cmb12_synth`` synthesized
that copy at 8.510 ns with the script and settings of release 1.0. The cells
of each unit are given in the table below against the synthesis of release
1.1 (``make eco_synth``, two engines) and run 01a, the first synthesis of
the whole RTL with three engines, made before the RTL freeze.

======================  ===========  ===========  ==========  ===========
Unit                    1.2, run 18  1.1          difference  run 01a
======================  ===========  ===========  ==========  ===========
g_engine[0].u_engine    3,168        3,196        -28         3,194 to
g_engine[1].u_engine    3,184        3,185        -1          3,246 each
g_engine[2].u_engine    3,172        -            +3,172
u_regen                 7,995        7,994        +1          8,346
u_track                 6,542        6,646        -104        6,905
u_estimator             4,686        4,723        -37         4,850
u_ring                  3,915        3,758        +157        3,924
u_correlator            3,830        3,830        0           3,901
u_combiner              2,713        2,393        +320        2,646
u_ingest                577          565          +12         584
top (port registers)    501          400          +101        567
u_track_code            279          282          -3          285
u_clocking              172          168          +4          173
Total                   40,734       37,140       +3,594      41,863
======================  ===========  ===========  ==========  ===========

The third engine brings 3,172 cells. The combiner's adder tree takes a third
pair of sums (+320), the ring node a third engine select and code port
(+157) and the top level the third engine's sum registers (+101). The other
units move by -104 to +12 cells, as synthesis moves logic between runs. The
total is 1,129 cells below run 01a, since the RTL was reworked after run 01a
and before the freeze (run records "Run 02" to "Runs 04 to 07"). The limits'
ceiling of 62,000 cells is twice the planned 31,000, and the sign-off size
check passes at 40,734.

2  Trial placement and outline (runs 19 and 20)
===============================================

Run 19 placed the netlist in a trial core of 2,640 x 1,650 um, the
estimate of the plan scaled by the synthesis area. Every memory stood as
planned, engine 2's code memory in the north-east corner, and placement
reached 51.86% with +0.880 ns of setup slack on ``clk_main`` at the slow
corner, ideal clocks, against +0.894 ns for release 1.0 at the same stage.
The worst ``clk_main`` path at placement was the delay line's SRAM read into
its capture register (``u_ingest/u_delay_ram0`` B_DOUT to ``read_capture``),
the path that binds release 1.0 too, and no path of engine 2 or of the
combiner's third sum pair was among the worst of any clock pair. The
layout picture showed the three code memories on the north edge with the
ring pins between engines 0 and 1, and the channel between engines 1 and 2
two halos wide, so that it holds no rows.
The outline derived from it, 2,641.44 x 1,651.86 um of core (floorplan
description, section 8), was taken through the whole flow in run 20 at
eight threads (``make cmb12_handoff``), in about six minutes.

The router's results of run 20 are given in the table below, with release
1.0's routed run 14 for comparison.

==================================  ================  ================
Figure                              1.0, run 14       1.2, run 20
==================================  ================  ================
setup ``clk_main``, slow, router    +1.029            +1.102
hold ``clk_main``, fast, router     +0.066            +0.065
global route overflow, last pass    0                 0
router DRC, antenna                 0, 0              0, 0
utilization, routed                 52.60%            53.06%
==================================  ================  ================

Global routing of run 20 ended its first pass with no overflow. After timing
repair two gcell edges stood two tracks over the router's adjusted
capacity, with free tracks on both, and detailed routing left no violation.

Run 20 sits at 53.06%, so the outline was kept as sized (floorplan
description, section 8). The floorplan check passed every rule on the
stitched and on the routed layout: eight chains of 1,847 to 1,848 flops
(0.05% apart) with six lockup latches, every memory in its place and the
pins in their spans. The picture is runs/cmb12/route.png.

3  Checks on the first full pass
================================

The first full pass met every layout check without a further closure run,
so run 20's layout is the derivative's release layout. The project's own
checks on it all passed with their bad cases: the scan-shift run through
all eight chains, the four-state run, the clock report, the crossing
report, the SRAM slack report, the floorplan check and the hand-off check.
The clock report of the slow corner is given in the table below
(runs/reports/cmb12/clock_report.txt).

==================================  ================  ================
Item                                Window            1.2, run 20
==================================  ================  ================
clk_main registers                  1.9 to 2.7 ns     2.30 to 2.49 ns
clk_main SRAM clock pins (eight)    1.9 to 2.7 ns     2.08 to 2.34 ns
clk_half registers                  1.9 to 3.0 ns     2.62 to 2.64 ns
clk_qtr registers                   1.9 to 3.0 ns     2.57 to 2.59 ns
clk_ring registers                  under 2.7 ns      0.94 to 0.96 ns
skew within clk_main                0.6 ns            0.42 ns
launch-capture, clk_half to main    0.6 ns            0.34 ns
==================================  ================  ================

The divided clocks are the clock gates of release 1.0 inside the main tree,
and their sinks lie 0.34 ns at most from the main registers that they
exchange data with. The crossing report gives the nine launch and capture
pairs of the three synchronous clocks with their worst setup and hold at
both corners, 30 items passed (runs/reports/cmb12/crossing_report.txt).

4  Sign-off runs (runs 21 and 22)
=================================

Run 21 is the derivative's sign-off in partial runs on run 20's layout
(commit abf1c2c with the bench patch of f407b71 for the function group):
every layout, logic and timing check but the bench figures' goals, the
kit's DRC and LVS, and the function group (bench, coverage, mutants). The
results are given in the table below.

========================================  ====================================
Checks                                    Result
========================================  ====================================
size, placement, structure, antenna,      all passed; setup +1.074 ns, hold
grid, equiv, crossings, parasitics,       +0.059 ns, IR drop 0.10% at 78.9 mW
electrical, corners, slack, constrained,  with the release 1.1 workload
sdc, exceptions, clocks, macros, power,
routing, gatesim, ir, rtl
goals                                     not judged, the bench was not in
                                          this run
drc, lvs                                  passed, the kit's DRC deck in 3,002 s
                                          at three cores
bench, coverage                           passed, 99.2% of lines and 99.1% of
                                          branches
mutants                                   25 of 30 (bar 26), control 17 of 20
========================================  ====================================

The mutant draw is release 1.1's, placed in the derivative's instances, with
the same five survivors (testbench notes, section 6.5). Four of them are
not reachable by a test through the ports, and survivor 9 is proved by the
project to change nothing. The sign-off command's proofs of survivors 4 and
9 stop at its fixed CPU limit of 20 s and end undecided, so its rule that
replaces a mutant proved to change no output does not reach them. The miss
is listed in signoff/pending with a reason that starts with ``tool:``.

Run 22 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS= CMB12_SIGNOFF_FLAGS=--record RUN=22`` from a clean
checkout of commit 863b8f7 with an empty build folder. It built the three
layouts at eight threads in about 13 minutes and then signed the three
levels off side by side at five cores each, with every own check of each
level, in 67 minutes in all. The kit's DRC deck ended last, at 3,378 s on
the derivative. Every layout came out at its recorded SHA-256 digests, given
in the table below.

==================  ==================  ==================
Level               Routed DEF          Synthesized netlist
==================  ==================  ==================
release 1.0         c2382869...         9719c53a...
release 1.1 (ECO)   03bd1b6d...         (patched synthesis)
release 1.2         0401924f...         017e0bc7...
==================  ==================  ==================

The verdicts are given in the table below.

==========  ===============================================================
Level       Verdict
==========  ===============================================================
1.0         SIGNOFF PASS under the release bars, 30 passed; every own
            check and bad case passed (exit 0)
1.1         SIGNOFF OPEN, 30 passed (record among them), open: mutants at
            25 of 30; every own check and bad case passed, the engine gate
            bench and the survivor proof among them
1.2         SIGNOFF OPEN, 28 passed, open: mutants at 25 of 30; every own
            check and bad case passed: scan shift, four-state, clock,
            crossing, floorplan, hand-off, SRAM slack report, engine gate
            bench with three gates, bench engine count and survivor proof
==========  ===============================================================

The derivative's run wrote its first rows to runs/signoff.csv (``--record``,
so its record check was not judged). No ``--release`` run of release 1.1 or
1.2 was made, since an open item fails the release bars. The excerpts are
in runs/signoff/, runs/signoff/eco/ and runs/signoff/cmb12/, and the
derivative's clock, crossing and SRAM slack reports of the run in
runs/reports/cmb12/. Their header names the commit "with uncommitted
changes", which are the run's own record rows and excerpts.

In run 22 the survivor proof printed the equivalence checker's verdict line
as its last line, a tool message that the excerpts may not carry. The
Makefile now prints a line of its own, and the two survivor proofs and
their bad cases of releases 1.1 and 1.2 were run again on run 22's build
with that Makefile, each with exit 0, before the excerpts of those two
levels were written again. Nothing else of the run was repeated.

5  Figures of the three releases
================================

The figures of the three releases are given in the table below, release
1.0 and 1.1 from run 22 (equal to runs 14 and 17) and release 1.2 from run
22. Slacks are the sign-off command's, with 5% OCV, in ns.

==================================  ================  ================  ================
Figure                              1.0               1.1               1.2
==================================  ================  ================  ================
synthesized cells                   37,274            37,140            40,734
placed cells                        48,726            48,825            53,153
die                                 2,508.96 x        2,508.96 x        2,661.60 x
                                    1,580.04 um       1,580.04 um       1,674.54 um
utilization, routed                 52.60%            52.65%            53.06%
setup, func, slow                   +0.996            +0.990            +1.074
setup, func, fast                   +2.927            +2.836            +2.977
setup, shift, slow                  +14.739           +14.730           +14.526
hold, func, fast                    +0.061            +0.062            +0.061
hold, shift, fast                   +0.054            +0.054            +0.059
power, workload                     68.3 mW           68.3 mW           78.9 mW
static IR drop                      0.13%             0.13%             0.10%
scan chains, flops                  1,672 to 1,673    1,672 to 1,681    1,847 to 1,848
coverage, lines and branches        99.2%, 99.1%      99.2%, 99.1%      99.2%, 99.1%
mutants, all and control            26/30, 17/20      25/30, 17/20      25/30, 17/20
router DRC, kit DRC, LVS            0, 0, 0           0, 0, 0           0, 0, 0
==================================  ================  ================  ================

The derivative's power is 10.6 mW above release 1.1's, since its workload
runs every channel of the third engine as well. Its static drop is lower,
since its wider outline has 630 feed points against 561.

6  Not checked
==============

- The derivative's bench ran two- and four-engine builds with the simulator
  only, outside the sign-off (testbench notes, section 6.1).
- The code run uses about 1,500 to 6,300 chips of each code, so the middle
  words of the largest code sets are written but neither used nor read back
  (testbench notes, section 6.6).
- The IR drop rests on the assumed chip grid, and the fast-corner figures at
  the SRAM pins on the kit's -55 C views, as for release 1.0.
- No timing view of the derivative was checked against a chip-level flat
  run, since no chip exists yet.
