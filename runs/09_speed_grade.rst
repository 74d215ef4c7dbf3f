..  ===========================================================================
..  09_speed_grade.rst : release 1.3, the 135 MHz speed grade
..  ===========================================================================

======================================
Runs 23 to 34: 135 MHz speed grade
======================================

1  Trial synthesis (run 23)
===========================

Release 1.3 is ``maritime_cmb12`` at a 135 MHz main clock, the level
``maritime_cmb12_135`` (specification, section 15). Its sources are release
1.2's, copied into build/cmb135/source with the patches in eco/ and cmb12/
and then the speed grade's own in cmb135/. ``make cmb135_synth`` synthesized
them with the constraints constraints/func_135.sdc, whose periods come from
constraints/periods_135.tcl. The cells of each unit are given in the table
below against release 1.2's synthesis at 8.510 ns (run 18).

======================  ===========  ===========  ==========
Unit                    1.3, run 23  1.2, run 18  difference
======================  ===========  ===========  ==========
g_engine[0].u_engine    3,232        3,168        +64
g_engine[1].u_engine    3,244        3,184        +60
g_engine[2].u_engine    3,234        3,172        +62
u_regen                 8,076        7,995        +81
u_track                 6,812        6,542        +270
u_estimator             4,713        4,686        +27
u_ring                  3,933        3,915        +18
u_correlator            3,854        3,830        +24
u_combiner              2,689        2,713        -24
u_ingest                582          577          +5
top (port registers)    542          501          +41
u_track_code            282          279          +3
u_clocking              170          172          -2
Total                   41,363       40,734       +629
======================  ===========  ===========  ==========

The shorter period costs 629 cells (1.5%), most of them in the tracking
engine's carry chains and the regeneration engine's phase adders. The
speed grade's patch changes only a simulation check of the clocking unit,
and the patched and released copies synthesized to identical netlists.

2  Trial placement (run 24)
===========================

``make cmb135_place`` placed the netlist in release 1.2's floorplan at 51.95%
(50,514 cells, 1,264,187 um2). The worst paths of each group at the slow
corner, with scan flops, clock gates, 5% OCV and the setup uncertainty in
and the clocks still ideal, are given in the table below beside the plan's
estimates, which scale release 1.2's routed slacks of run 22
(``make cmb135_path_groups``).

======================  ==========  ================  ===============================================
Group                   Run 24      Plan's estimate   Worst path
======================  ==========  ================  ===============================================
delay-line reads        -0.173      about +0.06       ``u_delay_ram0`` B_DOUT[0] to read_capture[0][0]
code reads              -0.034      about +0.06       tracking code A_DOUT[38] to regen_data[38]
bank reads              +1.039      -                 ``u_bank1`` A_DOUT[19] to bank_capture_data
SRAM inputs             +1.618      about +3.3        done[2] to a code memory's A_MEN
logic inside clk_main   +0.485      about +0.005      position1[140] to need_count[0][2]
ports                   +1.743      -                 sample_sync to sync_capture
dump registers          +3.136      about +0.94       dump_hold[575] to accumulator[39]
clk_half                +2.179      about +1.21       step[1] to accumulator[39]
clk_qtr pairs           +4.473      about +1.11       gain[10] to gain_q[10]
======================  ==========  ================  ===============================================

The worst placed path, the delay-line read at -0.173 ns, lies within 5% of
the period (0.370 ns), and every other group meets setup. No placed report
named a logic path that synthesis and placement could not fix, so the RTL
was not changed. With ideal clocks the reads have no lead, and section 3
gives them the clock plan's.

3  Clock tree and routing (runs 25 to 33)
=========================================

The tree of release 1.2 clocks every memory early by its own insertion
delay. The speed grade's tree script aims each SRAM clock pin at a window of
lead over its capture registers (flow/cts.tcl, MEMORY_AIMS), with the
delay lines' ``B_CLK`` at 0.20 to 0.33 ns and, as planned, no lead at the
code and bank memories. The runs are given in the table below. Setup is the
worst ``clk_main`` slack at the slow corner and hold the worst at the fast
corner of either mode.

===  =========================================  =============  ===========  ==========================================
Run  Change                                     Setup          Hold         Result
===  =========================================  =============  ===========  ==========================================
25   code and bank pins aimed at the mean of    -0.090 tree    -            tracking code read to host_read_data: the
     their capture registers                                                memory 0.28 ns behind a gated capture
26   aimed at the earliest capture register     -0.062 tree    +0.017       routed: tracking engine need_count -0.30,
                                                -0.299 route                engine code reads -0.07
27   pins hung on their capture registers'      -0.060 tree    -            engine 1 code read; the clock paths below
     own clock path                                                         the common tree still part by 0.7 ns
28   code memories lead 0.10 to 0.16 ns, setup  +0.165 route   +0.048       delay lines' leads 0.344 and 0.372 ns,
     margin 0.3 ns on the global routes                                     outside their window
29   tree aims set below each window            +0.058 route   -0.035       shift-mode hold into an SRAM's A_DIN;
                                                                            ``u_delay_ram0`` lead 0.198 ns
30   hold margin 0.06 ns on the global routes   -0.058 route   +0.058       bank read, through a repair buffer of
                                                                            1.08 ns; withdrawn
31   closure ECO on the routed layout           +0.096         +0.070       tracking code clock buffer sized to
                                                                            sg13g2_buf_1, a 0.325 ns clock edge
32   closure ECO sizes from sg13g2_buf_4 up     +0.096         +0.070       every lead inside its window, but 82 pins
                                                                            moved from release 1.2's places
33   pins at release 1.2's places; the ECO      +0.088         +0.083       every lead inside its window, footprint
     takes a short pin up past its buffer                                   equal to release 1.2's
===  =========================================  =============  ===========  ==========================================

Runs 25 to 27 kept the code memories at no lead and missed setup on their
reads. The reads end on scan flops with 0.32 ns of setup, against the 0.18
ns of the plan's estimate, and the clock paths of memory and capture
register part about 0.7 ns above the registers, where the 5% OCV takes
about 0.1 ns. Run 25 also showed that a mean over the capture registers
hides a gated group that is clocked 0.3 ns earlier than the rest, so the
aim counts from the earliest one. The code memories therefore lead their
capture registers by the least that gives their reads zero skew with OCV,
0.04 to 0.20 ns, while the banks keep no lead (floorplan description,
section 9.2). The code read of run 26's tree, for example, reads as
follows.

::

   2.65 ^ g_engine[0].u_engine/u_code_ram/u_macro/A_CLK
   6.77   9.42 ^ g_engine[0].u_engine/u_code_ram/u_macro/A_DOUT[46]
   9.80 ^ g_engine[0].u_engine/capture[46]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
  -0.22    9.57   clock uncertainty
   0.15    9.73   clock reconvergence pessimism
  -0.32    9.40   library setup time
          -0.02   slack (VIOLATED)

Run 26 routed at -0.299 ns on the tracking engine's 30-level path from
position1 to need_count, which the global routes had estimated at about
zero. From run 28 on, the repair on the global routes keeps 0.3 ns of setup
in hand (ROUTE_SETUP_MARGIN), and that path routes at +0.25 ns.

The routed leads differed from the tree's estimate on placement parasitics
by -0.02 to +0.13 ns, more than the width of the windows (runs 28 to 30),
and a hold margin on the global routes gave a bank read a 1.08 ns repair
buffer (run 30). The last step is therefore a closure ECO on the routed
database, flow/route_eco.tcl, the stage route_eco that the speed grade's
finish takes. On the routes' own parasitics it resizes the clock buffer of
each memory pin whose lead lies outside its window, adds one in front where
that comes nearer, repairs the ends that then fail and reroutes the changed
nets. In run 32 it resized the clock buffers of ``u_delay_ram0`` (lead
0.338 to 0.279 ns) and of the tracking code memory (0.320 to 0.113 ns, with
one sg13g2_buf_16 added), changed 90 cells and rerouted 157 nets with no
router violation and no antenna. Run 31 had sized the tracking code
memory's buffer to sg13g2_buf_1, whose 0.325 ns edge exceeds the 0.15 ns
that the sign-off allows at a clock pin, so run 32 sizes from sg13g2_buf_4
up.

The footprint check of run 32 then found 82 of the 83 signal pins moved
within their spans from release 1.2's places, since the pin placer places
them for the netlist at hand. Run 33 places them at release 1.2's places
(floorplan description, section 9). Its routed tree left ``u_delay_ram0``'s
read clock at a lead of 0.191 ns, below its window, which no buffer in front
can raise, so the ECO now also takes a pin up past its own clock buffer onto
that buffer's input net (0.191 to 0.241 ns). The rerouted nets' extraction
had left one shift-mode hold end at -0.001 ns, so the ECO repairs hold to
0.05 ns throughout, which changed 830 cells and rerouted 1,621 nets with no
router violation and no antenna.

4  Routed layout (run 33)
=========================

The worst path of each group of the routed layout at the slow corner is
given in the table below beside release 1.2's routed layout of run 22,
from ``make cmb135_path_groups PATH_STAGE=routed`` and the same report of
release 1.2.

======================  ============  ============
Group                   1.3, run 33   1.2, run 22
======================  ============  ============
delay-line reads        +0.128        +1.130
code reads              +0.088        +1.129
bank reads              +0.660        +1.478
SRAM inputs             +1.672        +2.708
logic inside clk_main   +0.435        +1.102
ports                   +1.408        +2.173
dump registers          +2.825        +4.465
clk_half                +1.912        +3.447
clk_qtr pairs           +4.411        +5.590
======================  ============  ============

The SRAM inputs pay the reads' leads from their margin and keep 1.7 ns. The
logic after the delay-line capture registers keeps +0.43 ns or more, and
hold at the fast corner, with the leads in place, is +0.083 ns in both
modes. The delay-line read paths at the slow corner are given in the table
below, from the project's clock report.

=============================  =========  ==============  =======  =======  =========  =======
Memory                         ``B_CLK``  Capture clocks  Lead     Skew     Capture    Slack
                               (ns)       (ns)            (ns)     (ns)     cell
=============================  =========  ==============  =======  =======  =========  =======
``u_ingest/u_delay_ram0``      2.005      2.276 to 2.470  0.271    -0.217   sdfrbpq_2  +0.128
``u_ingest/u_delay_ram1``      2.031      2.294 to 2.377  0.263    -0.218   sdfrbpq_1  +0.141
=============================  =========  ==============  =======  =======  =========  =======

The lead is counted over the earliest capture register, and the skew is that
of the worst read path as the timing analysis gives it with OCV and
pessimism removal, the memory's late arrival less the capture register's
early one and the reconvergence credit. The clock report passes every item
at the slow corner (24) and at the fast one (11): ``clk_main`` registers
2.23 to 2.47 ns, SRAM clock pins 2.01 to 2.39 ns, divided clocks 2.58 to
2.64 ns, ``clk_ring`` 0.82 to 0.84 ns, a ``clk_main`` skew of 0.466 ns and a
worst launch-capture pair of 0.466 ns, both from ``u_delay_ram0``'s read
clock to the latest main register. The earliest sink, that read clock at
2.005 ns, is 1.905 ns with the 5% derate, just above the 1.9 ns floor. The
crossing report gives the nine pairs at both corners beside release 1.2's
slacks and passes its 30 items.

The footprint check finds the outline, the 83 signal pins, the eight
memories and the supply shapes equal to release 1.2's, and every other own
check of the level passes with its bad case.

5  Sign-off (runs 33 and 34)
============================

Run 33 is ``signoff run signoff/maritime_cmb12_135.toml --record`` on run
33's layout at commit c3920d1, at seven cores beside the own checks and a CI
run, in 64 minutes. It passed 28 checks and failed only the mutant check, at
25 of 30 against a bar of 26, with release 1.2's survivors of that draw. The kit's
DRC deck took 3,806 s. The sign-off command's proofs of survivors 4, 9 and
109 ran again under its fixed ``--cpu=20`` limit and ended with empty logs,
so the miss was listed in signoff/pending with a reason that starts with
``tool:``. The run wrote the speed grade's 18 recorded figures to
runs/signoff.csv. Its main figures are given in the table below beside
release 1.2's of run 22.

==============================  ================  ================
Figure                          1.2, run 22       1.3, run 33
==============================  ================  ================
period                          8.510 ns          7.407 ns
setup, slow corner              +1.074 ns         +0.083 ns
hold, fast corner               +0.059 ns         +0.066 ns
cells, synthesis and placed     40,734, 53,153    41,363, 55,589
utilization, routed             53.06%            53.52%
power, workload                 78.9 mW           90.1 mW
static IR drop                  0.10%             0.11%
lines and branches covered      99.2%, 99.1%      99.2%, 99.1%
mutants, all and control        25/30, 17/20      25/30, 18/20
router and kit DRC, LVS         0                 0
==============================  ================  ================

Power rose by 14%, as the 15% faster clock predicts with the same
workload, and the static drop with it. The plan's estimates of about 91 mW
and 0.12% hold.

Run 34 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS= CMB12_SIGNOFF_FLAGS= CMB135_SIGNOFF_FLAGS= RUN=34`` from a
clean checkout of commit 18dc41b with an empty build folder, in 131 minutes.
It built the four layouts at eight threads in 16 minutes, each at its
recorded digest, the speed grade's at DEF 6bb4dd33... and netlist
e4d0903a..., and then signed off the speed grade beside release 1.0 and
release 1.1 beside release 1.2, at seven cores each. The verdicts are given
in the table below. No level judged its figures by ``--record``, so the
check of the recorded figures ran on all four.

==========  ===============================================================
Level       Verdict
==========  ===============================================================
1.0         SIGNOFF PASS under the release bars, 30 passed
1.1         SIGNOFF OPEN, 30 passed, open: mutants
1.2         SIGNOFF OPEN, 29 passed, open: mutants
1.3         SIGNOFF OPEN, 29 passed, open: mutants (25 of 30)
==========  ===============================================================

Every own check of every level and every bad case exited 0. The speed
grade's kit DRC took 3,370 s. The excerpts stand in runs/signoff/cmb135/,
and the clock, crossing and SRAM slack reports of the build in
runs/reports/cmb135/, written by ``make cmb135_reports RUN=34`` and the
level's own checks after the run. A clean checkout of the same commit
passed CI (32 steps) beside the run's first wave.
