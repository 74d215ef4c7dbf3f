..  ===========================================================================
..  design_review.rst : review findings on the Maritime-CMB plan
..  ===========================================================================

=================================
Maritime-CMB design review
=================================

1  Scope
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it: ordinary operation, limits, errors and
mode changes, and the timing, area and power budgets. A second review of the
plan added cases C1 to C6, the change of the divided clocks after the first
routed pass added D1 to D4, and the review of the twelve-channel derivative
added R13 to R17. Each finding below gives the failing case, its
severity, the fix now in the specification or the reason for none, and the
testbench run or layout run that covers it.

2  Findings
===========

The findings of the first review are given in the table below.

====  ========  ==========================================  ==========================================  ==============================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
R1    high      A misaligned ``sample_sync`` in phase 1     Re-phase by stretching: the slot runs to    bench run ``rephase``
                forced phase 0 next: phases 2 and 3 were    phase 3, one to three idle cycles hold
                skipped, eight channels and two             the dividers, the epoch starts on the new
                satellites missed an NCO update and the     grid. Pipelines carry their phase.
                latency grew to 2,058.
R2    high      After reset every engine's clock gate was   Parameters, enables, code memory and its    bench run ``code``
                closed, so the commit that enables a        port run on the free clock; windows free
                channel and any code write found no clock.  the port for host accesses with a bounded
                With four channels enabled the code port    wait.
                was busy in every cycle.
R3    high      Tracked satellites changed after the        Changes only at block starts, host values   bench run ``tracking``
                block-0 snapshot, so regeneration replayed  first; snapshots hold the values entering
                about 1,010 samples with old values; the    the NCOs plus base, length, enable and
                estimator overwrote a new aid.              amplitude; three words per channel slot.
R4    medium    The copy reads one word a cycle, so no      Stage each slot's words and apply them at   bench run ``code``
                channel could take its new set at once;     slot k + 2; copy each word into the other
                the standby bank held values from two       bank; host writes wait for the copy.
                commits back.
R5    medium    Dump registers enabled in phase 0 left      Dump registers change only where            RTL assertions in every bench
                8.51 ns, not 17.02 ns; ``-setup 2`` alone   ``clk_half`` rises and are never read at    run; exception reason in the
                defaults to ``-end``; a flop-generated      that edge; ``-setup 2 -start`` and          constraints
                clock races same-edge data in simulation.   ``-hold 1 -start`` from them only.
R6    high      Divider flops on an early tap lay outside   Each divider on a main leaf at about        clock report on the routed
                the insertion window and 1.95 ns from the   2.05 ns inside its domain, no gate in the   database
                ``sample_sync`` register.                   divided trees.
R7    medium    An asynchronous copy of ``rst_ring_n``      Cross-side reset indications are            bench run ``ring_reset``
                cleared the request registers inside an     synchronized and clear only handshake
                SRAM write's setup window.                  state, after an issued access completes.
R8    medium    A ``sample_sync`` under 1,024 slots after   Fixed program length; dumps held while it   bench run ``estimator``
                the last reloaded the dump registers        runs; an epoch mark inside it is counted
                mid-program.                                and dropped.
R9    medium    An answered frame left with hop count 0     Answered frames carry a response bit and    bench run ``ring``
                and the next node executed it again.        pass unchanged.
R10   medium    Rotated code SRAMs had their Metal4 bars    No rotated macros; Metal5 stripes placed    sign-off grid and drop checks;
                parallel to the Metal5 stripes.             by query across each macro's supply bars.   floorplan check in CI
R11   medium    Tree, repair and hold padding take a 53%    Plan at 20% growth; outline fixed from the  utilization report of the
                plan to about 55.5%.                        routed area of the first full pass.         first routed pass
R12   medium    The cell limit allows twice the size; no    Latency spread is a goal; cells stay at     first synthesis; clock report
                goal bounds insertion delay or skew.        twice the estimate; the project's clock
                                                            report bounds insertion and skew.
====  ========  ==========================================  ==========================================  ==============================

The cases of the second review are given in the table below.

====  ========  ==========================================  ==========================================  ==============================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
C1    high      A commit that changes only synthetic        An update flag per channel slot, set by a   bench run ``tracking``
                channel 0 also reapplied the stale aiding   host write to the standby bank; only
                values of every tracked satellite.          flagged slots apply.
C2    medium    A second ring write arriving while the      A one-frame request buffer; the 40-cycle    bench run ``ring``
                first waits for the commit copy was lost.   forwarding delay covers a read queued
                                                            behind a blocked write.
C3    medium    A reset of the ring side alone could look   Toggles delayed two cycles past the reset   bench runs ``ring_reset``,
                like a new request and write a memory.      indication and ignored while it is active;  ``main_reset`` and ``capture``
                                                            crossing data registers unreset; minimum
                                                            reset lengths stated.
C4    medium    A gated engine kept adding its last sum     The gate stays open until zero sums have    bench run ``code``
                after its channels were disabled.           passed the pipeline and output register.
C5    medium    Re-phasing lost one engine result and       Every sample pipeline holds in idle         bench run ``rephase``
                repeated another.                           cycles, SRAM captures included.
C6    medium    The host could overwrite a code that        Rule in the specification and a regen       bench run ``tracking``
                regeneration still needed.                  pending status bit.
====  ========  ==========================================  ==========================================  ==============================

3  Review of the divided-clock change
=====================================

After the first routed pass the divided clocks were changed from divider
flops with shift-mode clock muxes to clock gates on ``clk_main``
(specification, sections 2.1 and 2.6). The change was reviewed against the
specification alone, by working each case through a simulation of the
clocking unit with a model of the gate cell and a timing run on a small
netlist. The findings are given in the table below.

====  ========  ==========================================  ==========================================  ==============================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
D1    high      The ``clk_qtr`` gate's enable was high      The enable is high only before phase 0.     assertions in the clocking
                before phases 0 and 1, so ``clk_qtr`` rose  Assertions bound each divided period and    unit, on in every bench run;
                twice per slot, 8.51 ns apart, and a host   tie ``clk_qtr`` edges to ``clk_half``       clock report of run 09
                register change in phase 1 met a            edges.
                ``clk_qtr`` edge. The bench did not see
                it.
D2    medium    Section 2.2 still gave the divider flops'   Section 2.2 states the rising edges and     specification
                high phases, which contradicts the gates'   the one-half-cycle pulses.
                pulses.
D3    low       The specification called the gate's         The setup check of the gate's enable is     clock report and sign-off
                insertion delay free; the setup check of    named as its only bound.                    slack of run 12
                its enable still bounds it.
D4    low       The rule of section 12 was written against  Rule kept; its reason restated for netlist  sign-off gate simulation
                a simulator race that the gates remove in   simulation without delays.
                RTL simulation, but a netlist simulation
                without delays still shows it.
====  ========  ==========================================  ==========================================  ==============================

The review found that the edges of ``clk_half``, the reset behaviour, glitch
freedom of the latched enables, the generated clocks and the multicycle of
the dump registers, shift and capture clocking, and the tree script hold.

4  Findings on release 1.1
==========================

The saturated-sample count of release 1.1 was checked against the
specification while its bench and the engine gate check were written, and
its mutant draw was read survivor by survivor. The findings are given in
the table below.

====  ========  ==========================================  ==========================================  ==============================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
E1    low       Section 12 did not list the count's         Row added: one ``clk_main`` period from     sign-off slack and the clock
                transfer from ``clk_qtr`` to the status     the ``clk_qtr`` register to the response    report's clk_qtr to clk_main
                read on ``clk_main``.                       register.                                   pair, run 16
E2    low       The specification did not say how the       Section 10.1 states that in test mode the   none, test mode is not
                count behaves in test mode, where           count can rise in every ``clk_main``        compared by the bench
                ``clk_qtr`` runs with ``clk_main``.         cycle.
E3    medium    The engines' clock gates were described     Section 5.1 gives the quiet slots, and the  own check engine_gate and its
                only in the design notes, and no bench      engine gate bench checks them. It runs as   bad case, run 16
                checked them, so mutants that hold a gate   an own check, since the sign-off command's
                open survive.                               benches may not read inside the design.
E4    low       Section 5.1 did not say whether the slot    The slot before the apply, in which the     own check engine_gate
                of an apply or the slot before it ends a    words are staged, is not quiet.
                run of quiet slots.
====  ========  ==========================================  ==========================================  ==============================

5  Review of the twelve-channel derivative
==========================================

The plan of the twelve-channel derivative, ``maritime_cmb12`` (specification,
section 14), was reviewed in the same way before its work began. Its findings
continue the numbering of the first review and are given in the table below.

====  ========  ==========================================  ==========================================  ==============================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
R13   high      The derivative was described with the       The derivative keeps the clock gates of     clock report of the
                divider flops and ungated divided trees of  release 1.0 inside the main tree, with      derivative's routed layout
                the first routed pass, while only its       their enables forced open in shift mode     (``make cmb12_clock_report``):
                engine count and top cell name were to      (D1 to D4).                                 divided sinks within 1.9 to
                change. Their 1.2 ns path puts the divided                                              3.0 ns and within 0.6 ns of
                sinks at 3.25 ns, past 3.0 ns and 0.65 to                                               the main registers that they
                0.85 ns behind main registers at 2.4 to                                                 exchange data with
                2.6 ns.
R14   high      A code memory holds 32,768 chips. Four      Specification, section 3.3: four codes of   the derivative's code run
                codes of 10,230 chips need 640 words, so    up to 8,192 chips or three of 10,230 fit    (``+test=code``, seed 6):
                one engine cannot hold four, and the three  in a memory, channels may share one code's  the largest code set allowed,
                engine memories hold 1,536 of the 1,920     words, and the word address wraps modulo    with a code ending at word
                words that 12 such channels need. Nothing   512.                                        511, compared with the model
                stated what the host may load or what a
                code running past word 511 gives.
R15   medium    With 16 slots, the tracked satellites'      No change. Tracked-satellite parameters     the derivative's tracking run
                slots 12 to 15 applied in epoch slot c + 2  take effect at the next block start, host   (seed 7): new parameters
                would change in epoch slots 14 to 17,       values first (R3). Specification, section   committed to slots 12 to 15 in
                never a block start, and regeneration       14, states it for slots 12 to 15.           an armed epoch, the regenerated
                would replay about 1,010 samples with old                                               replica compared with the
                values.                                                                                 tracking replica sample by
                                                                                                        sample
R16   medium    The bench took the engine count from        Each level's runs give the bench the        bad case
                status word 1. A derivative built with two  engine count of their build, and the bench  ``cmb12_bench_count_bad``: the
                engines would report 2 and pass, with       fails when status word 1 reports another.   derivative's bench fails
                engine 2, code memory 2 and bank words 36   The workload enables channels on all three  against a two-engine build.
                to 47 untested, and the workload's power    engines.                                    The workload's power figure
                would leave out engine 2.                                                               includes engine 2.
R17   medium    The parts of the 4,428 cells that the       Figures corrected. The remaining 500 or so  the derivative's trial
                third engine added in run 01a summed to     cells lie in the tracking complex and the   synthesis record, cells per
                3,907 to 3,959 cells. A ceiling of 84,000   other engines, between which synthesis      unit; the sign-off size check
                cells was twice the 41,863 of run 01a,      moves them. The ceiling is 62,000 cells,
                although the planned 31,000 cells had been  twice the planned size, as for release
                estimated for exactly three engines.        1.0. The derivative's trial synthesis
                                                            replaces the run 01a figures.
====  ========  ==========================================  ==========================================  ==============================

6  Review of the 135 MHz speed grade
====================================

The plan of the speed grade, ``maritime_cmb12_135`` (specification, section
15), was reviewed before its work began. Its findings continue the
numbering and are given in the table below.

====  ========  ==========================================  ==========================================  ==============================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
R18   high      The first clock plan led every SRAM clock   Only the two delay-line read clocks         clock report of the speed
                pin (about 1.95 to 2.10 ns) against         (``B_CLK``) lead, by 0.20 to 0.33 ns,       grade's routed layout
                capture registers at about 2.35 to 2.55     inside release 1.2's main band; the banks   (``make cmb135_clock_report``):
                ns. On the bank copy, a capture register    get no lead. The code memories take the     the lead of every SRAM clock
                at 2.55 ns launches into the other bank's   least lead that their scan capture flops    pin against its window, the
                clock pin at 1.95 ns, more than 0.6 ns      need, 0.04 to 0.20 ns (floorplan            read paths' skew with OCV and
                apart with OCV after pessimism removal,     description, section 9.2).                  pessimism removal, the
                and the derated pin lies below the 1.9 ns                                               clk_main windows and pair
                floor.                                                                                  skews
R19   medium    The plan's SRAM access times were the       The read budget is derived from the         floorplan description, section
                first entries of the Liberty tables, at 8   Liberty views at the routed clock edge and  9.1, from run 33; the run
                ps of clock edge and 0.8 fF. At the routed  load, with the capture register's own       record's read paths with their
                edge and load the delay-line read is 6.95   cell.                                       capture cells, clock arrivals
                ns derated, and with a scan capture flop                                                and slack
                it is below zero at zero skew.
R20   high      At 7.407 ns the resets run (seed 2) fails   The speed grade's patch lets the check      ``make cmb135_reset_run``
                the clocking unit's check that no divided   count only edges after the reset            passes; its bad case
                period is short, although none is: the      synchronizer releases. The bench stays as   ``make cmb135_reset_run_bad``
                check reaches a ``clk_qtr`` edge from       it is. The weakness of releases 1.0 to      fails the released check at
                before a held-clock reset.                  1.2 is listed in the testbench notes.       rtl/cmb_clocking.sv:211;
                                                                                                        ``make reset_hold_probe``
====  ========  ==========================================  ==========================================  ==============================

R18's fix departs from the plan for the code memories, whose reads missed
setup with no lead in runs 25 to 27 (run record "Runs 23 to 34").

7  Review of the power recovery
===============================

The plan of the power recovery, ``maritime_cmb12_lp`` (specification,
section 16), was reviewed before its work began. Its findings continue the
numbering and are given in the table below.

====  ========  ==========================================  ==========================================  ==============================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
R21   high      Held channel slots written in their         Slot *c* is written in phase *c* + 1,       the locked bench's twelve runs
                channel's head cycle take an apply that     where the ring advanced and merged it,      on the patched RTL and the
                reaches the engines in phase 0 of epoch     from a four-way select of that slot;        netlists (sign-off bench and
                slot *c* + 1 into slots 0, 4 and 8 one      readers of fixed ring positions read by     gate simulation); ``make
                sample late, and the workload, code and     select.                                     lp_apply_probe``, 174 cases of
                tracking runs fail.                                                                     applies to every slot in every
                                                                                                        epoch position against the
                                                                                                        bench's model and release
                                                                                                        1.2's engine; its bad case
                                                                                                        ``make lp_apply_probe_bad``
                                                                                                        fails a head-cycle write
R22   high      A new slot gate closed during reset leaves  Every new gate takes its unit's             the random-start and capture
                a slot with a random enable and amplitude,  ``gate_bypass`` (scan enable or reset) as   runs and the sign-off's gate
                which adds to every engine sum until the    its test enable.                            simulation from random starts;
                first commit.                                                                           the four-state run on the
                                                                                                        routed netlist; ``make
                                                                                                        lp_slot_gates``, which also
                                                                                                        reads each gate open while its
                                                                                                        unit's bypass is high
R23   high      The plan's per-flop estimate summed to all  The split of run 22's layout was measured   run record "Runs 35 to 39",
                of run 22's 78.9 mW with nothing for        before the first change (run 35) and rules  sections 1 and 2; the own
                logic.                                      over the estimate. It found 5.1 uW for a    check ``power_split`` with its
                                                            quiet flop clocked every cycle and the      bad case on every sign-off of
                                                            correlator's ring, which the plan had left  the level; the sign-off power
                                                            out. The goal stays 71.0 mW.                figure
R24   medium    A tree rebuilt without release 1.2's        The memory clock pins keep release 1.2's    clock report of the routed
                memory leads leaves less read slack and     tree rule (flow/cts.tcl, no aims). The      layout (``make
                adds hold buffers at the SRAM inputs.       clock report judges each lead against a     lp_clock_report``) and the
                                                            window of release 1.2's routed leads with   SRAM slack report (``make
                                                            0.1 ns either side, -0.10 to 0.40 ns.       lp_sram_report``)
R25   medium    A gate enable stuck at 1 over registers     No new gate lies over such registers. An    the mutant check on the
                whose extra loads do no harm changes no     enable of an engine slot or a correlator    patched RTL; ``make
                output, and the sign-off command's proof    slot held at 1 writes other channels'       lp_slot_gates``, which reads
                ends undecided under its 20 s limit.        state into the slot, and the workload and   every new gate, with its bad
                                                            tracking runs fail. Survivors of the        case ``make
                                                            existing wake gate keep their own check     lp_slot_gates_bad``; ``make
                                                            ``engine_gate`` and their pending row.      lp_engine_gate``
====  ========  ==========================================  ==========================================  ==============================

R25's finding that the bench catches a stuck new enable is shown on copies
of the patched RTL with every engine slot gate enable, or every correlator
sums gate enable, held at 1: the workload and tracking runs fail at the DAC
sample check. ``make slot_gates_held`` makes and runs the copies, with its
bad case ``make slot_gates_held_bad`` (a copy with no enable held, which
the check must refuse), and both are own checks of releases 1.4 and 1.5.

8  Review of release 1.5
========================

The plan of release 1.5, the spare cell base ``maritime_cmb12_sp`` and the
channel 3 apply fix as a metal-only ECO on it (specification, section 17),
was reviewed before its work began. Its findings continue the numbering
and are given in the table below.

====  ========  ==========================================  ==========================================  ==============================
No.   Severity  Failing case                                Fix                                         Covered by
====  ========  ==========================================  ==========================================  ==============================
R26   high      The fix was to be checked with the locked   The apply probe judges all four channels    ``make ownspe_apply_probe``,
                bench, which never cuts an epoch during a   of each engine against the model in the     the probe on the revision's
                copy and so passes on release 1.4's         cut cases. It is the check of the fix on    RTL, 174 cases with none
                engine too. The apply probe compared its    the patched RTL, and release 1.4's engine   failed; its bad case ``make
                cut cases with release 1.2's engine, so a   is its bad case, which must fail exactly    ownspe_apply_probe_bad`` on
                correct fix would fail 12 cases and the     those 12 cases. Equivalence carries the     release 1.4's engine, which
                unfixed engine passes them.                 result to the ECO's netlist.                fails exactly the 12 listed
                                                                                                        cases as early applies; the
                                                                                                        sign-off's equiv check of the
                                                                                                        ECO netlist against the
                                                                                                        synthesized patched RTL
R27   medium    The 8 x 6 grid leaves the pin gaps out of   A cluster in each pin gap, the north one's  the spare report (``make
                reach, puts two points in bank 1's halo,    flops on ``clk_ring``; flops on             sp_spare_report``) with its
                gives the ``clk_ring`` registers no spare   ``clk_half`` and ``clk_qtr`` in the         bad cases (``make
                flop of their clock, and counts about       clusters nearest the estimator and the      sp_spare_report_bad``), which
                0.1 ns for reach where a detour through a   combiner; halo points moved to legal rows;  gives every cluster's place,
                spare gate costs about 0.6 ns at the slow   reach stated as the detour delay from the   the clock and insertion delay
                corner.                                     kit's Liberty.                              of its flops and the reach as
                                                                                                        a Liberty delay; the floorplan
                                                                                                        check's keep-out rule; the
                                                                                                        clock report with the spare
                                                                                                        flops among the registers
R28   medium    A quarter of the spares within 200 um of a  The rule counts the two nearest clusters    the spare report of the
                site is 4 cells and half a flop where one   of a site: at most 8 cells and one flop.    revision (``make
                cluster is in reach, while the fix takes                                                ownspe_spare_report``), which
                four to six cells at each engine.                                                       lists the spares used by site
                                                                                                        and cluster with their
                                                                                                        distances and judges each site
                                                                                                        against its budget
====  ========  ==========================================  ==========================================  ==============================

R28's budget is counted from the clusters as built: each holds 13 logic
spares and two flops, so a quarter of two clusters is six logic cells and
one flop. The plan's figure of 8 cells counted the tie cells too. The ECO
stage and the spare report both hold each site to six and one, and each
of release 1.5's three sites uses three and one (run record "Runs 40 to
43", section 2). R27's pin-gap flop on ``clk_ring`` takes its clock after
the ring's test clock select, since a flop on the port net is not clocked
in the shift mode (run 40).

