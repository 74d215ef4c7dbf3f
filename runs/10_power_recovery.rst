..  ===========================================================================
..  10_power_recovery.rst : release 1.4, power recovery of maritime_cmb12
..  ===========================================================================

======================================
Runs 35 to 39: power recovery
======================================

1  Split of release 1.2 (run 35)
================================

Release 1.4 is ``maritime_cmb12`` at 117.5 MHz with its workload power cut
from release 1.2's 78.9 mW to at most 71.0 mW, the level
``maritime_cmb12_lp`` (specification, section 16). Before any change, the
power check's figures of release 1.2's layout as run 34 rebuilt it at its
recorded digests (DEF 0401924f..., 78.95 mW) were split by
scripts/power_split.py (``make power_split``), which groups the power
check's per-instance table by unit and cell class and reads the workload's
activity for the clock and data pins of every flop. The split by class is
given in the table below.

==============  ========  =====
Class           mW        Share
==============  ========  =====
clock           16.561    21.0%
sequential      55.212    69.9%
combinational   7.003     8.9%
macro           0.173     0.2%
leakage         0.019     0.0%
internal        62.582    79.3%
switching       16.348    20.7%
total           78.949
==============  ========  =====

The split by unit and cell class is given in the table below. Clock cells
are the buffers and gates that drive register and memory clock pins. A
tree buffer at the top level is charged to the unit that holds most of the
flops below it.

=====================  ======  ======  =============  ========  ======
Unit                   Clock   Flops   Combinational  Memories  Total
=====================  ======  ======  =============  ========  ======
channel engine 0       1.807   6.609   0.679          0.002     9.098
channel engine 1       1.900   6.711   0.689          0.002     9.302
channel engine 2       1.809   6.448   0.646          0.002     8.904
tracking engine        2.954   10.581  1.161          0         14.697
regeneration engine    3.074   10.399  0.901          0         14.373
tracking code          0.033   0.070   0.001          0.005     0.108
correlator             1.564   8.421   1.035          0         11.020
ingest                 0.592   0.854   0.043          0.161     1.651
loop estimator         0.658   0.979   0.003          0         1.640
combiner               0.245   0.386   0.223          0         0.854
ring node              1.664   3.174   0.019          0.002     4.858
clocking               0.062   0.217   0.042          0         0.321
top (port registers)   0.199   0.362   1.562          0         2.123
total                  16.561  55.212  7.003          0.173     78.949
=====================  ======  ======  =============  ========  ======

Of 14,788 flops and latches, 4,639 are clocked on every ``clk_main`` edge.
The rest sit behind clock gates, among them the engines' rings, whose gate
is open in 95.3% of the cycles on the workload. The registers clocked every
cycle whose bits change in at most a quarter of the cycles are the
candidates for gating by their load condition. Their count by unit is
given in the table below, with the rotating state beside them. The
activity gives changes of a flop's output, so a load of an equal value is
not seen, and the rate is a lower bound of the load rate.

=====================  ==================================  ==========================
Unit                   Candidates: registers, bits, mW     Rotating: bits, mW
=====================  ==================================  ==========================
channel engines (3)    27, 219, 0.94                       45, 0.34
tracking engine        26, 104, 0.52                       1,248, 9.10
regeneration engine    46, 260, 1.24                       1,132, 8.29
correlator             3, 19, 0.10                         768, 5.88
ring node              30, 464, 2.36                       none
ingest                 9, 156, 0.75                        none
clocking               10, 40, 0.19                        2, 0.02
tracking code, top     7, 35, 0.18                         24, 0.21
=====================  ==================================  ==========================

The largest candidates are the ring node's apply words, bank captures and
response hold (64 bits each, 0.31 to 0.36 mW, output never changing on the
workload) and the three engines' code captures (0.26 to 0.27 mW, changing
in 0.6% of the cycles). All candidates together take 6.3 mW.

The engines' rings (2,112 flops, 15.45 mW of flops) are gated but open in
95% of the cycles, so the split lists them under neither heading. Their
flops cost 7.2 to 7.7 uW each.

2  The split against the plan
=============================

The plan's estimates (design review, R23) are set beside the split in the
table below. The split rules where they differ.

====================================  ===============================  ===================================
Item                                  Plan's estimate                  Split of run 35
====================================  ===============================  ===================================
flop clocked every cycle, quiet       0.025 pJ a cycle, 2.9 uW         5.1 uW (0.043 pJ), for example
                                                                       ``u_ring/epoch_count``
flop of a rotating ring               -                                7.2 to 8.5 uW
flop behind a closed gate, data       -                                2.8 uW (``dump_hold``)
changing at D
registers behind closed gates         about 5,800                      10,149 not clocked every cycle
channel engines' rings                about 6 mW to save               15.45 mW of flops
tracking engine's ring                2.5 to 3 mW to save              9.10 mW of flops
regeneration engine's ring            2 to 2.5 mW to save              8.29 mW of flops
correlator's sums ring                not listed                       5.88 mW of flops
memory strobes quiet in idle cycles   memories take no clock power     0.17 mW for eight SRAMs, confirmed
leakage                               falls only with size and count   0.02 mW
====================================  ===============================  ===================================

The plan's per-flop figure was wrong: a scan flop clocked every cycle with
a quiet output costs 5.1 uW at 117.5 MHz, not 2.9 uW, and a flop whose D
pin changes costs about 2.8 uW more even with its clock stopped, since the
scan flop's input stage takes 0.02 pJ for each change at D. The plan also
left the correlator's ring out. The rings are therefore the largest share
by far, 38.7 mW of flops with their trees on top, and leakage is too small
for cell sizing to matter.

3  Attempt 1: held slots in the channel engines and the correlator (run 36)
============================================================================

The change goes after the largest share in the plan's order, the channel
engines' rings (27.3 mW with their trees), and after the correlator's ring
(11.0 mW for the unit), since the split shows it as the third largest ring
and its slots are as simple as an engine's. Estimated gain: the ring flops
from about 7.3 uW to about 3.9 uW (a quarter of the clock, a quarter of the
output changes, the same changes at D), about 10 mW over 2,880 flops, and
about 1.5 mW of the subtrees under the old ring gates, less about 1 mW for
the selects. lp/01_held_slots.patch holds each channel's state in a slot of
its own, written in phase *c* + 1 from a four-way select (R21), and each
satellite's sums likewise; each slot has its own gate with the unit's gate
bypass as its test enable (R22). All twelve runs of the locked bench passed
on the patched RTL in the simulator before synthesis.

The flow ran through routing at 8 threads (``make lp_route``). The change
was judged after the clock tree by the project's placed power estimate
(``make lp_power_estimate``), a gate-level run of the whole workload on the
tree stage's netlist with the parasitics estimated from the placement,
which reads 80.43 mW on release 1.2's tree stage, 1.9% above the sign-off's
figure. Since routing took under a minute, the sign-off command's power
check also ran on the routed layout before the closure ECO (``signoff run
signoff/maritime_cmb12_lp.toml --only power``).

========================  =============  ===========  ================
Figure                    Release 1.2    Attempt 1    Change
========================  =============  ===========  ================
synthesis cells           40,734         44,776       +4,042
synthesis cell area       974,058 um2    1,006,650    +32,592 um2
utilization after tree    52.85%         54.01%       +1.16 points
setup, clk_main, tree     +1.099 ns      +0.719 ns    -0.380 ns
setup, clk_main, routed   +1.102 ns      +0.946 ns    -0.156 ns
power, placed estimate    80.43 mW       64.67 mW     -15.76 mW
power, workload           78.949 mW      63.082 mW    -15.867 mW
========================  =============  ===========  ================

The power by unit before and after is given in the table below.

=====================  ===========  ===========  ========
Unit                   Release 1.2  Attempt 1    Change
=====================  ===========  ===========  ========
channel engines (3)    27.304       16.682       -10.622
correlator             11.020       5.465        -5.555
tracking engine        14.697       14.189       -0.508
regeneration engine    14.373       14.325       -0.048
ring node              4.858        4.729        -0.129
loop estimator         1.640        1.438        -0.202
top (port registers)   2.123        3.295        +1.172
other units            2.934        2.960        +0.026
total                  78.949       63.082       -15.867
=====================  ===========  ===========  ========

By class, clock power fell from 16.56 to 12.49 mW and flops from 55.21 to
40.52 mW, while combinational power rose from 7.00 to 9.90 mW with the
selects and the buffers that repair placed in front of them (charged to
the top where the repair left them there). The engines' slot flops cost
3.0 uW each against 7.3 uW for the ring flops, and the correlator's 3.3 uW
against 7.7 uW. The correlator's dump registers, whose D pins now change
only when a slot is written, fell from 2.8 to 0.28 uW each. The change costs 0.38 ns of setup after the tree and 0.16
ns on the routes, where the worst ``clk_main`` path is the code read of
engine 0, not a path through the selects. It pays, and it was carried into
closure.

4  Attempt 2: held slots in the tracking and regeneration engines (run 37)
==========================================================================

The tracking and regeneration engines are the largest single units (14.7
and 14.4 mW). Their rings have a second stage, a pipeline register of the
satellite in the cycle after its head, which the slots cannot replace, so
the change (a patch on top of attempt 1, not committed) keeps that register
and replaces the three other positions by four slots. Estimated gain about
2 mW for each engine, since four slots hold one satellite's state more than
the three positions did (560 flops). It ran as attempt 1 did, in a build
folder of its own.

========================  ===========  ===========  ===========
Figure                    Attempt 1    Attempt 2    Change
========================  ===========  ===========  ===========
synthesis cells           44,776       46,334       +1,558
flops                     14,779       15,339       +560
utilization after tree    54.01%       55.25%       +1.24 points
tracking engine           14.189 mW    11.651 mW    -2.538 mW
regeneration engine       14.325 mW    11.475 mW    -2.850 mW
top (port registers)      3.295 mW     5.638 mW     +2.343 mW
setup, clk_main, tree     +0.719 ns    +1.059 ns    +0.340 ns
power, placed estimate    64.67 mW     62.37 mW     -2.30 mW
power, workload           63.082 mW    60.887 mW    -2.195 mW
========================  ===========  ===========  ===========

The engines saved 5.4 mW, of which the selects and their repair buffers
took back 2.3 mW. The utilization after the tree is 55.25%, above the 55%
ceiling of the die, which the power recovery must keep. Attempt 2 was not
carried. Attempt 1 already meets the goal with 7.9 mW to spare, so no third
attempt was made.

The plan's second and third measures were not taken either. The candidates
for gating by their load condition (section 1) take 6.3 mW together, and
each gate over registers whose extra loads do no harm would add a mutant
survivor that the bench cannot catch (R25). Leakage is 0.02 mW, so cell
sizing would save switching power on a few nets only.

5  Closure and sign-off of the level (run 38)
==============================================

The routed layout of attempt 1 missed hold in the shift mode at the fast
corner by 0.017 ns at four scan ends (the flow's extraction, total -0.037
ns), and met every other figure. The closure ECO of the speed grade
(flow/route_eco.tcl, stage ``route_eco``) ran on it unchanged: every memory
lead lay inside its window of -0.10 to 0.40 ns and was kept, and the hold
repair to 0.05 ns changed 242 cells and rerouted 434 nets with no
violation. The flow's slacks before and after it are given in the table
below.

=====================  ===========  ===========
Figure                 Routed       After ECO
=====================  ===========  ===========
setup, func, slow      +0.946 ns    +0.946 ns
hold, func, fast       +0.065 ns    +0.105 ns
hold, shift, fast      -0.017 ns    +0.105 ns
=====================  ===========  ===========

Run 38 is ``signoff run signoff/maritime_cmb12_lp.toml --record`` on that
layout, 55 minutes at 8 threads. Every check passed but the mutant check
(testbench notes, section 9.2), which failed before its pending row was
written: 28 passed,
and the kit's DRC and LVS found nothing. Its main figures are given in the
table below.

=====================================  ==================  ==============
Figure                                 Limit               Run 38
=====================================  ==================  ==============
setup, slow corner with 5% OCV         0 ns at 8.510 ns    +0.908 ns
hold, every mode and corner            0 ns                +0.071 ns
power, workload                        at most 71.0 mW     63.107 mW
throughput, latency, spread            4.0, 2,052, 0       4.0, 2,052, 0
cells, synthesis (synth_cells)         at most 62,000      44,776
cells, placed                          -                   59,232
utilization                            51 to 55%           54.26%
static IR drop                         2.5%                0.16%
router DRC, antenna, kit DRC, LVS      0                   0
coverage, lines and branches           90%                 99.2%, 99.1%
=====================================  ==================  ==============

The power split of run 38 by class is clock 12.49 mW, flops 40.52 mW,
combinational logic 9.92 mW and memories 0.17 mW, against 16.56, 55.21,
7.00 and 0.17 mW for release 1.2.

A gate enable held at 1 must fail the bench where the gate writes a held
slot (R25). Copies of the patched RTL with the enable of every engine slot
gate, or of every correlator slot gate, held at 1 were run by hand in the
simulator: the engine copy failed the workload run at DAC slot 1,694 and
the tracking run at DAC slot 1,765, the correlator copy at DAC slots 35,841
and 15,157. These copies are not a make target.

The own checks of the level, each with its bad case, all passed on run
38's layout, as ``make ownlp_CHECK`` at 2 threads: scan shift (chains of
1,847 to 1,848 flops), four-state, clock report, crossing report, SRAM
slack report, floorplan and scan check, footprint comparison with release
1.2, hand-off check, engine gate bench, slot gate check, apply probe, bench
count check and survivor proof. The bad case of the engine gate bench
first failed to apply, since its patch named the ring, and the level now
takes its own copy (tests/cases/lp/engine_gate_stuck.patch).

The worst setup path of each group on the routed layout (``make
lp_path_groups PATH_STAGE=routed``) is given in the table below. The gate
enables are a group of their own.

==================  ========  ===================================================================
Group               Slack     Worst path
==================  ========  ===================================================================
code reads          +0.946    engine 0's code memory A_DOUT[4] to ``capture[4]``
clk_main logic      +0.977    ``u_track/position1[143]`` to ``need_count[3][2]``
delay-line reads    +1.069    ``u_delay_ram0`` B_DOUT[9] to ``read_capture[0][9]``
gate enables        +1.359    ``u_clocking/run`` to the ``clk_qtr`` gate
bank reads          +1.811    ``u_bank1`` A_DOUT[33] to ``bank_capture_data[1][33]``
ports               +2.406    ``sample_sync`` to ``sync_capture``
clk_half            +2.685    estimator ``step[1]`` to ``accumulator[39]``
SRAM inputs         +3.244    tracking code ``done[2]`` to A_MEN
dumps to clk_half   +3.909    ``dump_hold[287]`` to the estimator
clk_qtr pairs       +5.802    combiner ``clip_count[2]`` to ``response_hold[46]``
==================  ========  ===================================================================

The memory leads over the earliest capture register at the slow corner are
-0.030 to 0.289 ns (release 1.2: 0.008 to 0.281 ns), and the least read
slack at an SRAM pin is +0.946 ns (release 1.2: +1.129 ns), on engine 0's
code memory, whose lead went from 0.008 to -0.030 ns. The least hold at an
SRAM input at the fast corner is +0.216 ns (release 1.2: +0.165 ns).

6  Whole sign-off of the five levels (run 39)
=============================================

Run 39 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS= CMB12_SIGNOFF_FLAGS= CMB135_SIGNOFF_FLAGS=
LP_SIGNOFF_FLAGS= RUN=39`` from a clean checkout of commit beeafc7 with an
empty build folder. It built the five layouts at 8 threads and then signed
the levels off two at a time at 7 threads each, release 1.4 and release
1.0 first, in 184 minutes. The layouts were rebuilt at their
recorded digests, as given in the table below.

============  ==================  ===================  ============================
Release       Routed DEF          Synthesized netlist  Recorded in
============  ==================  ===================  ============================
1.0           c2382869...         9719c53a...          run 14
1.1 (ECO)     03bd1b6d...         -                    run 16
1.2           0401924f...         017e0bc7...          run 22
1.3           6bb4dd33...         e4d0903a...          run 33
1.4           c3162a0b...         3bf00dcb...          run 38
============  ==================  ===================  ============================

The verdicts are given in the table below. The record check compared the
main figures of every level with runs/signoff.csv and passed on each.

========  ==================  ===================================================  ==============
Release   Level               Verdict                                              Own checks
========  ==================  ===================================================  ==============
1.0       maritime_cmb        SIGNOFF PASS under the release bars, 30 passed       12 of 12
1.1       maritime_cmb-eco    SIGNOFF OPEN, 30 passed, open: mutants               16 of 16
1.2       maritime_cmb12      SIGNOFF OPEN, 29 passed, open: mutants               20 of 20
1.3       maritime_cmb12_135  SIGNOFF OPEN, 29 passed, open: mutants               24 of 24
1.4       maritime_cmb12_lp   SIGNOFF OPEN, 29 passed, open: mutants               28 of 28
========  ==================  ===================================================  ==============

The own checks count the bad cases, each of which failed as it must. The
open mutant check of each level is listed in signoff/pending with a reason
that starts with ``tool:``. A clean checkout of commit 0ba8ff8 ran
``.ci/run`` with an empty home folder in 16 min 47 s beside the sign-off's
first levels: 39 steps passed, the power recovery's seven among them.

7  Not checked
==============

The placed power estimate runs the workload in four states from X, where
the sign-off runs it in two, and counts no glitch power, as the sign-off
does not. The copies with a slot gate enable held at 1 were run by hand and
are no make target. The apply probe runs the engines alone, not the block,
and its reference for epochs cut during the copy is release 1.2's engine,
since the model does not cover that case.
