..  ===========================================================================
..  07_eco.rst : release 1.1, the saturated-sample count as an ECO
..  ===========================================================================

=========================================
Runs 15 to 17: release 1.1 ECO
=========================================

1  Change and derivation
========================

Release 1.1 adds a 16-bit count of the DAC samples in which I, Q or both
saturated, read in status word 1, bits 59:44 (specification, section 10.1).
The released RTL, bench and design description stay as they were at
39a9dd6. The change is the RTL patch eco/01_saturation_count_rtl.patch and
the bench patch eco/02_saturation_count_tb.patch, and make applies both to
a copy in build/eco/source.

The change was derived from the RTL patch and from the synthesis of the
patched copy (``make eco_synth``). The patch adds the registers
``u_combiner.clip_count[15:0]`` on ``clk_qtr`` and changes the next state
of ``u_ring.response_hold[59:44]`` on ``clk_main``, whose old value for a
read of status word 1 was 0. No other register changes. Synthesis of the
patched copy gives 37,140 cells against the release's 37,274, with the
combiner at 2,393 cells and 164 flops (2,379 and 148 before), so synthesis
moves cells in every unit and its netlist cannot be copied in whole. The
ECO is therefore built by hand from released nets, and equivalence with
that synthesis proves it.

A simulation of the released netlist against the specification's sat12
found the nets that decide the combiner's saturation: one net each for I
and Q above and below the range, inverted (``u_combiner/_2205_``,
``_2201_``, ``_2100_``, ``_2095_``). The ring node's execute condition is
the net ``u_ring/_0221_``. The derived change is given in the table below.

==============================  =====  =========================================
Cells                           Count  Use
==============================  =====  =========================================
sg13g2_nand4_1                  1      saturation of I or Q, from the four nets
sg13g2_buf_2                    1      that signal to the counter
sg13g2_sdfrbpq_1                16     the count, scan flops
sg13g2_xor2_1, sg13g2_and2_1    31     increment and its carry chain
sg13g2_and4_1                   5      all ones, which holds the count
sg13g2_nor2b_1                  1      step when saturated and not all ones
sg13g2_buf_2                    4      reset and scan enable, one each for
                                       eight registers
sg13g2_buf_2                    16     count bits to the ring node
sg13g2_and4_1, sg13g2_nor2b_1   3      status read of word 1, two selects
sg13g2_a21o_1                   16     count ORed into response_hold[59:44]
sg13g2_dllrq_1, sg13g2_tiehi    4      two lockup latches
total                           98     estimate, goal at most 196
==============================  =====  =========================================

The new registers hang on the ``clk_qtr`` leaves of the gain registers
that have room under the fanout limit of 8: six on leaf 1, six on leaf 3,
three on leaf 2, and the last register with the exit lockup latch on leaf
4. Their reset and scan enable come from free loads of the gain registers'
own nets. Eight join the combiner's chain (chain 2) between two gain
registers, and eight join the shortest chain (chain 6) between lockup
latches, since that chain is on ``clk_main`` there. The chains then hold
1,672 to 1,681 flops, 0.54% apart. Besides the 98 new nets, 34 released
nets change their pins: the four saturation nets, the execute condition,
three opcode bits and one address bit, the sixteen D nets of
``response_hold[59:44]`` and one more in the same cone, five clock leaves,
the reset and scan enable sources and two chain links.

2  ECO stage
============

``make eco_route`` runs flow/eco.tcl on the released routed database
build/route/maritime_cmb.odb. It removes the fill, starts an incremental
global route, adds the cells and connections, locks every released cell
while the new ones are legalised into the free sites nearest their targets,
destroys the wires of every changed net, routes those again (incremental
global route, then detailed route), repairs antennas, puts the fill back
and writes the database, the changed nets and the new scan chain report.
The release's flow and constraints are unchanged, so make rebuilds the
release 1.0 database with its routed DEF and synthesized netlist at the
digests of run 14 (c2382869... and 9719c53a...). The stage takes under a
minute at eight threads.

3  What failed on the way
=========================

These runs were made in a development build before run 16.

- The first runs stopped on errors of the script itself, a register name
  with the wrong suffix and two Tcl slips.
- The first complete run placed the six registers of leaf 1 beside the
  leaf's northern sink, above both parameter-bank SRAMs. The counter's nets
  then crossed the banks on Metal5 and TopMetal1, and the router left 217
  violations after four rounds ("more nets than tracks" at x = 1,335 um,
  y = 808 to 832 um). Each register now goes beside the sink of its leaf
  nearest the counter, and one router call leaves no violation and no
  antenna fault.
- The first partial sign-off of the ECO passed equivalence with the
  patched synthesis in 97 s. Its frozen table excepted the fill cells,
  which the check does not count, and the unused entry failed. It was
  removed.
- The first layout sign-off of run 15 found 116 rerouted nets with partial
  parasitics at every corner, and was stopped. The new cells and nets had plain names, while the released
  netlist stores the hierarchy divider and the bus brackets escaped, so the
  DEF, netlist and parasitics were read differently. With the same escaping
  the check passed.
- The mutant check of the patched RTL caught 25 of 30 against a bar of 26.
  The new survivor 9 flips a bit of the rounded product that the saturation
  range test never reads, so no test can catch it (testbench notes, section
  5). A bench check of the engines' clock gates catches survivors 4 and
  109, but it reads the gates inside the design. The sign-off command
  refused it in the bench (design item ``bench/inside``), and as an extra
  bench its mutant harness could not build it. It runs as the own check
  ``engine_gate``, and the miss stands in signoff/pending.

4  Runs
=======

Run 15 is the ECO's sign-off in partial runs on the development build,
whose routed ECO DEF and netlist have the SHA-256 digests of run 16's
(03bd1b6d... and 8fc2e1c1...). Its own checks, the engine gate bench among
them, ran on that build with their bad cases, and passed
(runs/signoff/eco/). Run 16 is ``make signoff THREADS=8
ECO_SIGNOFF_FLAGS=--record`` from a clean checkout of b3b650b with an empty
build folder. Its flow rebuilt the release 1.0 database at the digests of
run 14 and the ECO layout at the digests above, in about nine minutes, and
release 1.0 passed its whole sign-off again with run 14's figures
(runs/signoff/). Its ECO level was stopped in the kit's DRC deck. Run 17
is the same command from a clean checkout of 15bb435 with an empty build
folder. It rebuilt both layouts with the same digests (release 1.0 DEF
c2382869... and netlist 9719c53a..., ECO DEF 03bd1b6d... and netlist
8fc2e1c1...), and ran both levels to the end with every own check and bad
case of each. The excerpts in runs/signoff/ and runs/signoff/eco/ and the
ECO's rows in runs/signoff.csv are run 17's.

=====  =======  ============================================  ====================================
Run    Commit   Checks                                        Verdict
=====  =======  ============================================  ====================================
15     7c1261e  every check but bench, coverage and mutants,  all 26 run passed; goals lacked the
                ``--record``                                  bench figures
15     3060883  lock, design, bench, coverage, mutants        SIGNOFF PARTIAL, open: mutants
                                                              (25 of 30), the rest passed
16     b3b650b  whole sign-off of release 1.0, then of the    release 1.0: SIGNOFF PASS, 30
                ECO, and every own check of both              passed, every own check passed;
                                                              ECO: every check but drc passed,
                                                              mutants open (25 of 30); drc and
                                                              the own checks had not ended when
                                                              the session stopped
17     15bb435  whole sign-off of release 1.0, then of the    release 1.0: SIGNOFF PASS, 30
                ECO with ``--record``, and every own check    passed; ECO: SIGNOFF OPEN, 29
                of both                                       passed, open: mutants (25 of 30);
                                                              every own check and bad case of
                                                              both passed (exit 0)
=====  =======  ============================================  ====================================

In run 17 the kit's DRC deck was the ECO level's last check, ending at
3,200 s (862 rules, 0 violations). Its figures equal run 15's: setup +0.990
ns, hold +0.054 ns, 98 cells added, 0 moved, 0 removed, 296 nets rerouted,
IR drop 0.13%, 68.3 mW, coverage 99.2% of lines and 99.1% of branches.

The first partial run of run 15 used the first version of the bench patch,
so its four-state netlist runs had the bench without the engine gate
stimulus. Its record of 14 figures was not kept, since a whole run was to
write the ECO's record; run 17 wrote it.

5  Before and after
===================

The figures of release 1.0 are those of run 14, and those of release 1.1
come from run 15 on the same layout as run 16. Slacks are the sign-off
command's, with 5% OCV, in ns. Insertion delays, skews and chains are from
the project's clock report and scan run.

==================================  ================  ================
Figure                              1.0, run 14       1.1, run 15
==================================  ================  ================
placed cells                        48,726            48,825
cells added, moved, removed         -                 98, 0, 0
nets rerouted                       -                 296
setup, func, slow                   +0.996            +0.990
setup, func, fast                   +2.927            +2.836
setup, shift, slow                  +14.739           +14.730
setup, shift, fast                  +18.001           +18.002
hold, func, slow                    +0.246            +0.243
hold, func, fast                    +0.061            +0.062
hold, shift, slow                   +0.246            +0.243
hold, shift, fast                   +0.054            +0.054
clk_main registers, slow            2.30 to 2.48      2.30 to 2.48
clk_half registers, slow            2.30 to 2.33      2.30 to 2.33
clk_qtr registers, slow             2.60 to 2.63      2.60 to 2.66
clk_ring registers, slow            0.94 to 0.97      0.94 to 0.97
skew clk_main, clk_qtr, slow        0.37, 0.03        0.37, 0.06
scan chains, flops                  1,672 to 1,673    1,672 to 1,681
lockup latches                      6                 8
utilization                         52.60%            52.65%
static IR drop                      0.13%             0.13%
power, workload                     68.3 mW           68.3 mW
router DRC, kit DRC, LVS            0, 0, 0           0, 0, 0
mutants, all and control            26/30, 17/20      25/30, 17/20
==================================  ================  ================

The clk_qtr skew rose by 0.03 ns, since leaf 3 now drives eight sinks; the
new registers lie within the released window. The worst ``clk_qtr`` setup
slack at the slow corner fell from 2.547 to 2.310 ns, on the counter's
increment after the saturation decision, against a period of 34.04 ns.

6  Open
=======

- The mutant check of release 1.1 is one below its bar (signoff/pending),
  so release 1.1 is not signed off, and no ``--release`` run was made.
- Survivor 9 is proved to change nothing: ``make survivor_proof`` proves
  ``clips()`` with bit 15 of the rounded product inverted equal to
  ``clips()`` as written, and ``make survivor_proof_bad`` shows the proof
  finding the difference for bit 23. Both were run on the development
  build after run 17 and run in CI; the proof is the project's, and the
  sign-off command still counts the mutant as a survivor, since its own
  proof of the whole design ends undecided.
- The ECO's whole sign-off in one run (run 17) is SIGNOFF OPEN with the
  mutant check as its only open item; every other check passed, the kit's
  DRC and LVS among them.
- The engine gate bench runs as an own check only, since the sign-off
  command's benches may not read inside the design.
- The layout picture with the new cells marked is runs/eco_route.png, and
  runs/eco_detail.png shows the area around the change.
