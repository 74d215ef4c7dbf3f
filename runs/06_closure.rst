..  ===========================================================================
..  06_closure.rst : closure sign-off runs 12 to 14 and release 1.0
..  ===========================================================================

=========================================
Runs 12 to 14: closure and release
=========================================

1  Runs
=======

Each run is ``make signoff THREADS=8`` from a clean checkout with an empty
build folder. It builds the flow to the routed GDS and every hand-off view
(about four minutes at eight threads), runs the whole sign-off in both modes
at the slow, typical and fast corners, and then the project's own checks and
their bad cases. The kit's DRC deck takes most of the 50 minutes of each
sign-off.

=====  =======  ==========================  ==================================
Run    Commit   Flags                       Verdict
=====  =======  ==========================  ==================================
12     ee7d6c8  none                        FAIL: record; open: mutants
13     481eb8b  ``--record``                SIGNOFF PASS, 29 passed
14     39a9dd6  ``--release``               SIGNOFF PASS, 30 passed
=====  =======  ==========================  ==================================

The layout of the three runs is the same. Their flow inputs are equal, and
the routed DEF and the synthesized netlist of runs 12 and 13 have equal
SHA-256 digests. Run 14 gave every figure of run 13's record again (its
record check passed 20 of 20 figures), and its main figures in the table of
section 5 equal run 13's.

2  Run 12
=========

Run 12 was the first whole sign-off with the clock gates, the balanced
chains, the fixed outline and the chip-grid feed points. Every check passed
but two::

  OPEN  mutants      all: 80 % (at least 85), 24 of 30 caught
  FAIL  record       core_area_um2: 3.876e+06, recorded as 3.7846e+06
                     die_area_um2: 3.9643e+06, recorded as 3.8719e+06
                     power_mw: 68.275, recorded as 70.266

The record failed as expected, since the outline had grown to the locked
goal after run 07 was recorded. The clock-gate change had brought a new
mutant into the draw, the ring clock mux's select stuck at 0, which
survived with four of the earlier survivors. The bench's capture run now
keeps ``clk_ring`` at its own period in test mode and resets both pins in
test mode with ``clk_main`` held while a request toggle is 1, which catches
that mutant and the unreset first stage of the request synchronizer. Every
own check passed, the clock report at both corners among them.

3  Run 13
=========

Run 13 started from commit 9e67f06. The first attempt stopped before the
sign-off itself, since ``make signoff`` then refused to start while any
other sign-off run was going on, and the partial run of a CI check was.
The target now waits only for another whole run, and the same checkout was
brought to commit 481eb8b, which changed no flow input, so the built stages
stood and the sign-off ran. It passed every check::

  SIGNOFF PASS maritime_cmb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  mutants      all: 86.667 % (at least 85), 26 of 30 caught
                     control: 85 % (at least 70), 17 of 20 caught
  PASS  drc          3 of 3 items passed, 2780 s

The record was written with ``--record`` and committed as runs/signoff.csv.
Every own check and every bad case passed (runs/signoff/targets.txt), the
clock report at both corners, the hand-off check with 21 items, the scan
shift through all eight chains in 5,083 shifts, the four-state run, the
crossing report and the floorplan check on the routed layout. The clock
and crossing reports of this run were committed to runs/reports/; those of
run 14 have since replaced them, and differ from them only in the line that
names the run and commit.

4  Run 14 and release 1.0
=========================

Run 14 is the release run: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 39a9dd6, which
holds run 13's record, with an empty build folder. The flow to the routed
GDS and the hand-off views took 5 minutes, the sign-off 38 (the kit's DRC
33 of them) and the own checks 5. With the release bars every check passed,
the record check among them, which compares the run's figures with run 13's
record::

  SIGNOFF PASS maritime_cmb: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 1998 s
  PASS  mutants      2 of 2 items passed, 2279 s
  PASS  record       20 of 20 items passed, 0 s

At a release the mutant check counts the design's own bench alone; the
project has no other bench, so its figures are those of run 13, 26 of 30
and 17 of 20. The four checks without anything to judge give these
reasons: the configuration freezes nothing, no rebuilt view is listed, no
macro is a hardened block with a GDS and no netlist, and no fault is listed
for this run. Every own check and every bad case exited 0
(runs/signoff/targets.txt). The clock, crossing and SRAM slack reports of runs/reports/ were written from
this run's build (``make reports RUN=14``, ``make sram_report RUN=14``);
the clock report passes 16 items at the slow corner and 11 at the fast,
the crossing report 18.

Release 1.0 is this run: commit 39a9dd6, SIGNOFF PASS under the release
bars. The routed DEF of the release has the SHA-256 digest
c238286962a89075ec2d84567a3eec247070352172fa4c45d5943f564905e98a and the
synthesized netlist 9719c53a1713f960cd2c74bae294c83045a426ccaa6a4f3db2b97f4b1d4fb6b4.

5  Figures
==========

The main figures of runs 13 and 14, which are equal, are given in the
table below, with run 07 for comparison.

==================================  ==============  ==============
Figure                              Run 07          Runs 13, 14
==================================  ==============  ==============
setup slack, slow corner            +0.930 ns       +0.996 ns
hold slack, every mode and corner   +0.052 ns       +0.054 ns
``clk_main`` registers, slow        2.09-2.39 ns    2.30-2.48 ns
dividers or gates, slow             1.24-1.39 ns    not registers
divided sinks, slow                 2.49-2.54 ns    2.30-2.63 ns
``clk_main`` skew, slow             1.15 ns         0.37 ns
die area                            3,871,877 um2   3,964,257 um2
routed utilization                  54.2%           52.60%
scan chains                         1,582-2,123     1,672-1,673
IR drop                             0.07%, whole    0.13%, chip-grid
                                    straps fed      crossings fed
power                               70.3 mW         68.3 mW
mutants, all and control            25/30, 17/20    26/30, 17/20
coverage, lines and branches        98.8%, 98.2%    99.2%, 99.1%
==================================  ==============  ==============

6  Not run
==========

The mutant check catches 26 of 30 against a bar of 26, so a later draw can
fall below it. The seven survivors and the reason that each stays are
listed in the testbench notes, section on mutants. The IR drop rests on an
assumed chip grid. The fast-corner figures at SRAM pins rest on the kit's
-55 C view.
