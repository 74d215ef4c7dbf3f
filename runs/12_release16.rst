..  ===========================================================================
..  12_release16.rst : release 1.6, the mends of the three hand-offs
..  ===========================================================================

==========================================
Runs 47 to 49: release 1.6
==========================================

1  Mends and tests
==================

Release 1.6 mends seven faults in the RTL of the hand-offs, release 1.1 of
``maritime_cmb`` and releases 1.3 and 1.5 of ``maritime_cmb12``
(specification, section 18). The mends are patches in fixes/, applied after
each release's own patches: five common to all three releases, the released
channel engine's part in fixes/engine/ (releases 1.1 and 1.3, with the
channel 3 fix of release 1.5 carried over) and the held-slot engine's part in
fixes/engine_lp/ (release 1.5). Release 1.1's level also takes the clocking
patch of release 1.3 (cmb135/01_reset_assertion.patch). The tests are two
patches of the bench in fixes/bench/, which serve the two-engine and the
three-engine bench alike (testbench notes, section 11).

Every test was run on the released RTL of the three releases and on the
mended copies. ``make fix_tests_released`` holds each run that gained a
case to its first failure on the released RTL
(tests/cases/fixes/released_runs.txt, 20 runs), and the memory control
bench and the resets run have bad cases of their own. On the mended copies
all twelve runs of each level passed in the simulator and in the sign-off
command's bench.

The change in cells, from the synthesis of release 1.3's copy with and
without the tracking mends, was 179 cells and 5 registers in the tracking
engine. The memory control mend adds 13 flops to ``maritime_cmb`` and 15 to
``maritime_cmb12``, and the channel 3 mend one flop in each engine.

2  Layouts (runs 47 and 48)
===========================

Each level is laid out anew at 8 threads from synthesis to the hand-off
views, with the settings of the release that it mends (flow/maritime_cmb_fix.mk,
flow/maritime_cmb12_135_fix.mk and flow/maritime_cmb12_sp_fix.mk).

Run 47 laid out the speed grade with the tracking, memory control and
channel 3 mends only, as a trial of its closure at 135 MHz. The routing
closure ECO estimated +0.026 ns, but the sign-off command's timing found
one path 0.170 ns short at the slow corner, from the sequencer's ``run`` to
address bit 6 of engine 1's code memory, with seven hold buffers on it:

    fail setup/func/slow_1p08V_125C: -0.17009 ns (at least 0),
      u_clocking/run$_DFF_PP0_/Q to g_engine[1].u_engine/u_code_ram/u_macro/A_ADDR[6]

Run 48 laid out the three levels with every mend. The ring node's new
register that tells the front end whether a request executed was named
``response_dropped``, outside the pattern ``u_ring/response_hold*`` of the
response crossing's constraints and of the sign-off configuration's
crossing table. The speed grade's timing then read it as a clk_main to
clk_ring path, 3.37 ns short at the typical corner and 4.48 ns in all:

    fail setup/func/typ_1p20V_25C: -3.3724 ns (at least 0),
      u_ring/response_dropped$_DFFE_PP_/Q to u_ring/answer_filled[2]$_DFFE_PP0P_/D

The register is one of the response words, held while the response toggle
crosses, so it was renamed ``response_hold_dropped`` and takes the
crossing's bound and reason unchanged.

3  Layouts and sign-off of the three levels (run 49)
====================================================

Run 49 laid out the three levels at commit be02231 and signed them off
with ``make signoff_levels SIGNOFF_LEVELS="fixsp fix fix135"`` and
``--record`` on each, two levels at a time at 7 cores.
The layouts' digests are given in the table below, with the figures of the
sign-off command (slow corner for setup, every scene for hold) and the own
checks.

==========================  ===================  ===================  ===================
Figure                      maritime_cmb-fix     maritime_cmb12_sp-   maritime_cmb12_135-
                                                 fix                  fix
==========================  ===================  ===================  ===================
routed DEF, sha256          a16fd49e...          3926b3b5...          cde0e02e...
synthesized netlist         b1a8fce0...          8fb89c06...          07231ff7...
setup, clk_main             +0.820 ns            +0.732 ns            +0.040 ns at
                                                                      7.407 ns
hold                        +0.077 ns            +0.089 ns            +0.035 ns
cells, synthesis / placed   38,228 / 50,342      45,013 / 59,977      41,895 / 55,556
utilization, routed         53.28%               54.69%               53.57%     
power, workload             70.7 mW              66.4 mW              90.7 mW     
static IR drop              0.07%                0.10%                0.15%    
mutants, all and control    26/30, 16/20         26/30, 17/20         26/30, 17/20     
coverage, lines / branches  99.6% / 98.8%        99.6% / 98.8%        99.6% / 98.8%  
verdict                     SIGNOFF PASS, 29     SIGNOFF PASS, 29     SIGNOFF PASS, 29
                            passed               passed               passed
own checks and bad cases    23 of 23             34 of 34             27 of 28  
==========================  ===================  ===================  ===================

The own check that failed is the speed grade's clock report: the tracking
code memory's clock leads its capture registers by 0.256 ns, over the
window of 0.04 to 0.20 ns that the floorplan description, section 9, gives
the code memories at 135 MHz, while the sign-off command's timing passed
with its worst read path from that memory at 0.235 ns. The routing closure
ECO did not set that lead, and the miss stands in signoff/pending:

    FAIL  lead u_track_code/u_code_ram/u_macro/A_CLK  0.256 ns over the earliest
      and 0.307 over the latest of 192 capture registers, window 0.04 to 0.20

The record check was not applicable in these ``--record`` runs, which wrote
each level's row into runs/signoff.csv. The mutant check passed on every
level with four survivors of the whole draw: 2 and 4 of the earlier
releases, 9 (10 at 117.5 MHz), the rounded product's bit 15, and 27, the
ring node's ``test_mode`` select of the ring reset indication inverted,
which no run in the functional mode reaches. Of the control draw, 96 and
101 survive on every level, 103 on ``maritime_cmb`` and at 135 MHz and 104
(the tracking fetch arbiter's grant held) on ``maritime_cmb`` and at 117.5
MHz. Survivors 96, 101 and 103 lie in the new rule that drops a bank access
queued behind one that waited for the copy (``host_barred``), which the
bench meets too seldom to tell from none. They pass the bars, and they stay
listed as a weakness of the tests that a better case must answer.

In run 49 the resets run's bad case of ``maritime_cmb-fix`` failed: the
copy without the clocking patch still passed, since the mended sequencer
takes the reset only at a ``clk_main`` edge and the released check then no
longer sees the held edge. The bad case now runs the released RTL with the
two ring mends, which the run's earlier checks need, and fails at the
released check (rtl/cmb_clocking.sv:211) alone. It was run again on its own
and passed, and the speed grade's takes the same form.

4  Continuous integration
=========================

A clean checkout of commit 40e5e7e, with the function groups moved to
releases 1.1, 1.3 and 1.5, ran ``.ci/run`` with an empty home folder in 25
min 54 s, 51 steps passed, beside other simulation work. A clean checkout
of commit 33009be, with the function groups on the three levels of release
1.6 and their lanes, ran it in 54 min 52 s, 61 steps passed (lanes 3,291
s), beside run 49's sign-off of two levels on the same 15 cores. Each
function group builds the bench three times in the simulator (bench,
coverage and mutants), and those builds are the longest chain of a run.
Neither figure was taken alone, and the aim of 20 minutes is a listed miss.

5  Not run
==========

The whole sign-off of the seven levels that ``make signoff`` now builds
(releases 1.0, 1.2, 1.3, 1.4 and the three levels of release 1.6) was not
run. Releases 1.0, 1.2, 1.3 and 1.4 rebuild from unchanged inputs, and
their last verdicts are those of run 46.
