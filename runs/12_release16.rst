..  ===========================================================================
..  12_release16.rst : release 1.6, the mends of the three hand-offs
..  ===========================================================================

==========================================
Runs 47 to 50: release 1.6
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
ECO did not set that lead, and the miss stood in signoff/pending until run
50 (section 5):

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
listed as a weakness of the tests that a better case must answer (section
6 says what such a case needs).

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
Neither figure was taken alone. After run 50 had ended, a clean checkout of
commit 276bcc9 ran ``.ci/run`` with an empty home folder and nothing else
heavy on the machine in 26 min 13 s (1,573 s), 61 steps passed: the lanes
took 696 s, and the function groups ended at 1,569 s with the mutant check
of release 1.6 at 117.5 MHz; each group's bench check ended about 1,260 s
after the group's start. The aim of 20 minutes is a listed miss.

5  Whole sign-off of the seven levels (run 50)
==============================================

The speed grade's closure ECO (flow/route_eco.tcl) had resized the
tracking code memory's clock buffer from sg13g2_buf_2 to sg13g2_buf_4 and
added one sg13g2_buf_4 in front, which brought the lead on its estimate
from 0.401 to 0.266 ns, still over the window, and it had no further step.
Commit 276bcc9 gives a pin that is still outside its window after that up
to three more buffers in a chain, each of the size that lands nearest the
window's middle, while one more lands nearer. On the speed grade's routed
layout of run 49 it added a second sg13g2_buf_4 (lead 0.144 ns on the
ECO's estimate), changed 518 cells and rerouted 1,011 nets with no router
violation and no antenna. The clock report then read 0.128 ns over the
earliest and 0.179 ns over the latest of the 192 capture registers, with
the worst read path from that memory at 0.100 ns, and every one of its 75
slow-corner items passed. The other levels' ECOs set every pin inside its
window before the new step, so it leaves them unchanged: release 1.3's
layout was rebuilt at its DEF digest 6bb4dd33... before the run. The
pending row of the clock report was removed.

Run 50 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
CMB12_SIGNOFF_FLAGS= CMB135_SIGNOFF_FLAGS= LP_SIGNOFF_FLAGS= RUN=50`` from
a clean checkout of commit 276bcc9 under the project's work folder, so that
the lock check compared the locked files, with an empty build folder and
sign-off command 1.6d. It built the seven layouts at 8 threads in 35
minutes and signed the levels off two at a time at 7 cores each, in the
order of ``SIGNOFF_LEVELS`` (release 1.6 at 117.5 MHz and at 135 MHz, release
1.6 of ``maritime_cmb``, release 1.4, release 1.0, release 1.3 and release
1.2), in 181 minutes, with a peak of 36,241 MB of the machine's 48,327 MB in
use; 216 minutes in all. The three levels of release 1.6 and release 1.0
ran under the release bars, releases 1.2, 1.3 and 1.4 without them, since
their mutant check is open.

The layouts were rebuilt at the digests (SHA-256, first eight digits) given
in the table below. Only the speed grade's routed DEF of release 1.6
differs from its earlier record, by the ECO step above.

======================  ============  ===========  ==============================
Level                   Routed DEF    Netlist      Recorded in
======================  ============  ===========  ==============================
maritime_cmb            c2382869...   9719c53a...  run 14
maritime_cmb12          0401924f...   017e0bc7...  run 22
maritime_cmb12_135      6bb4dd33...   e4d0903a...  run 33
maritime_cmb12_lp       c3162a0b...   3bf00dcb...  run 38
maritime_cmb-fix        a16fd49e...   b1a8fce0...  run 49
maritime_cmb12_sp-fix   3926b3b5...   8fb89c06...  run 49
maritime_cmb12_135-fix  e8f0c8e9...   07231ff7...  run 50 (DEF), run 49 (netlist)
======================  ============  ===========  ==============================

The verdicts and figures of the sign-off command (setup at the slow corner,
hold over every scene) and the own checks are given in the table below.

======================  ===================================  =========  ========  ===========  ========
Level                   Verdict, run 50                      Setup      Hold      Mutants,     Own
                                                                                  all/control  checks
======================  ===================================  =========  ========  ===========  ========
maritime_cmb            SIGNOFF PASS under the release       +0.996 ns  +0.054    26/30,       12 of 12
                        bars, 30 passed                                 ns        17/20
maritime_cmb12          SIGNOFF OPEN, 29 passed, open:       +1.074 ns  +0.059    25/30,       20 of 20
                        mutants                                         ns        17/20
maritime_cmb12_135      SIGNOFF OPEN, 29 passed, open:       +0.083 ns  +0.066    25/30,       24 of 24
                        mutants                                         ns        18/20
maritime_cmb12_lp       SIGNOFF OPEN, 29 passed, open:       +0.908 ns  +0.071    25/30,       30 of 30
                        mutants                                         ns        17/20
maritime_cmb-fix        SIGNOFF PASS under the release       +0.820 ns  +0.077    26/30,       23 of 23
                        bars, 30 passed                                 ns        16/20
maritime_cmb12_sp-fix   SIGNOFF PASS under the release       +0.732 ns  +0.089    26/30,       34 of 34
                        bars, 30 passed                                 ns        17/20
maritime_cmb12_135-fix  SIGNOFF PASS under the release       +0.040 ns  +0.034    26/30,       28 of 28
                        bars, 30 passed                      at 7.407   ns        17/20
                                                             ns
======================  ===================================  =========  ========  ===========  ========

Every level gave lock, kit DRC, LVS and record passed; frozen, rebuilt,
levels and faults had nothing to judge. The record check compared each
level's main figures with its row in runs/signoff.csv: release 1.6's rows
are run 49's, and the speed grade's figures moved by the ECO step within
the check's 2% (setup +0.040 ns, hold +0.034 against +0.035 ns, 55,565
placed cells against 55,556, power 90.7 mW). The mutant checks of releases
1.2, 1.3 and 1.4 were tried again with sign-off command 1.6d and stay open
at 25 of 30 with the survivors of run 46; its mutant proofs still run under
a CPU limit of 20 s (prlimit --cpu=20 in each survivor's proof command), the
proofs of every survivor of the three levels ended with empty logs,
undecided, and their pending rows keep the reason ``tool:``. The
survivors of release 1.6 are run 49's (section 3). Of the 171 own checks
and bad cases of the seven levels, all passed.

The own reports that the run rewrote (SRAM slacks, the spare report and the
speed grade's clock, crossing, floorplan and hand-off checks) are
committed in runs/reports/ and runs/signoff/, with the routed picture of
the speed grade, runs/fix135/route.png. Their headers say "with
uncommitted changes", since the run's first report changed the checkout
before the later ones were written.

6  Not run
==========

No better case for control
survivors 96, 101 and 103 was written. Such a case needs a bank access that
waits for a copy, a second bank access or a status read queued behind it,
and an armed epoch mark right after that copy ends, so that a second copy
runs when the queued request executes. The arm must then be carried over a
restarted copy, since a frame takes longer than a copy and an arm sent
during the first copy would have to arrive before the access that waits.
The bench's model also forbids a bank access within 64 slots of a commit and
executes each request at its last byte, so it needs a rule of its own for a
request queued behind one that waited before such a case can be judged.

7  Answer bound of the ring node
================================

The specification gave the answer time of a ring request (section 9.2) as
(500 ns + (4 *NCH* + 35) *P*) / 50 ns cycles after the frame's last byte,
rounded down, and said that four engines at 117.5 MHz would give 29 and miss
cycle 28, although section 1 supports them. The formula counted a whole copy
and both crossings from the last byte of a code access queued behind a bank
access that waits for the copy. That access's frame ended at least 12 cycles
before, and a bank access queued behind one that waited is dropped rather
than wait again, so the whole copy cannot start after the queued request's
last byte. The bound was derived again from the ring node's RTL of release
1.6, which is the same in the three levels, and section 9.2 now gives it.
No RTL, bench or layout changed.

A request's toggle leaves the ring side 2 cycles after its last byte, or in
the cycle after the request ahead of it is answered if that is later. The
main side starts the request 4 ``clk_main`` cycles after it samples the
toggle, and the ring side sees the response toggle 4 cycles after the main
side sets it. A request is so answered 4 + *x* / 50 ns cycles (rounded down)
after its toggle, where *x* is at most 6 *P* for an arm command or a status
or register access, 17 *P* for a code access and (4 *NCH* + 10) *P* for a
bank read that waits for a whole copy of 4 *NCH* + 2 cycles. A code access
of release 1.6 waits at most 8 cycles for its memory cycle (the
specification allows 16, section 5.2), because each channel fetches on at
most two visits in a row outside a merge and the merges of an engine's four
channels fall in four successive slots. A frame is accepted only if the request ahead
of it has left the buffer, that is, if that request's toggle left at most 13
cycles after its own last byte. Every whole copy needs an arm command
executed after the commit before it, and a restart of the copy does not use
the arm up.

With 20 slots at 117.5 MHz a waiting read takes 19 cycles and an arm command
5, so each read and arm command queued one behind the other start the next
read 2 cycles later than the one before, until the arm command's toggle would
leave over 13 cycles after its last byte and the frame behind it is refused.
The longest chain ends with a code access (6 cycles) behind a read that waits
for a restarted copy, with the arm command that starts the next copy carried
over the restart, and the read behind the code access is answered in cycle
27. At 135 MHz an arm command takes 4 cycles and a waiting read with 20
slots 17, so only the last step, through a code access, adds a cycle. With
12 and 16 slots no chain adds anything.

The derived cycles were compared with simulation of the ring node alone,
with a harness that is not part of the project and that CI does not run. Its
sequencer starts a copy in the cycle in which a bank access or arm command
starts, or restarts a running copy in the cycle before a bank access starts,
and its code memories give the host a cycle after 0 to 8 cycles (0 to 2 for
the tracking code memory). It sent frames back to back as reads and arm
commands, reads, arm commands and code accesses, chains that end in a code
access, and random kinds. In 3,480 runs the ring node's assertion that an
answer is in before byte 1 leaves never fired. With a 10.5 ns ``clk_main``
period the same chains fired it, which shows that it acts. The longest chain
at 117.5 MHz with four engines read as follows (cycles after each last byte;
op 3 is a bank read, 2 an arm command and 4 a code read)::

  ACK op 3 L 21 D 2 dropped 0 lb 81
  ACK op 2 L 14 D 10 dropped 0 lb 93
  ACK op 3 L 22 D 3 dropped 0 lb 105
  ACK op 2 L 16 D 11 dropped 0 lb 117
  ACK op 3 L 24 D 5 dropped 0 lb 129
  ACK op 4 L 19 D 13 dropped 0 lb 141
  ACK op 3 L 27 D 8 dropped 0 lb 153

Here L is the answer cycle and D the cycle in which the toggle left. The
earlier formula, the derived bound and the longest answer simulated are
given in the table below.

=====  ==========  =============  =======  ==========  ======
Slots  Clock       Earlier        Derived  Simulated   Runs
                   formula                 longest
=====  ==========  =============  =======  ==========  ======
12     117.5 MHz   24             15       15          460
16     117.5 MHz   26             18       18          460
20     117.5 MHz   29             27       27          580
12     135 MHz     22             14       14          460
16     135 MHz     24             16       16          460
20     135 MHz     27             20       20          460
=====  ==========  =============  =======  ==========  ======

Another 600 runs with four engines at periods of 8.480 to 8.535 ns gave
26 and 27. The harness took the code memories' wait of at most 8 cycles as
given and did not simulate the engines, and the project's bench was not
changed or run for this.
