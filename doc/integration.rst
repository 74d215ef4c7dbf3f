..  ===========================================================================
..  integration.rst : notes for chip integration of Maritime-CMB
..  ===========================================================================

=================================
Maritime-CMB integration notes
=================================

Maritime-CMB is the signal combiner of one RF band of a GNSS
record-and-playback simulator. It is delivered as one flat hard block,
``maritime_cmb``, on IHP SG13G2, with two synthetic engines and seven kit
SRAMs. Replay samples enter on the west edge and DAC samples leave on the
east edge at 29.375 Msps, one per slot of four ``clk_main`` cycles at
117.5 MHz. A host reaches the block's registers and memories over the 20 MHz
control ring on the north edge. Function and timing are given in the
specification, and ports, registers and the ring protocol in the interface
specification.

1  Hand-off views
=================

Release 1.1 is the current hand-off of ``maritime_cmb``. It is released
with one listed miss of the sign-off, the mutant check, and is not signed
off. Release 1.0 is the last signed-off release of the block. The
twelve-channel block ``maritime_cmb12`` is handed off as release 1.2 at
117.5 MHz and as release 1.3, its 135 MHz speed grade, each with the same
listed miss (sections 9 and 10). A chip takes one of the two in the same
place. Release 1.1 is the release 1.0 layout with
the saturated-sample count added by an ECO (run record "Runs 15 to 17"), so
its outline, pins, abstract and port timing budgets are those of release
1.0, and every released cell keeps its place. ``make eco_handoff`` writes
the views of release 1.1 into build/eco/finish/, with the same file names
and targets as ``make handoff`` writes those of release 1.0 into
build/finish/. The only change at the ports is status word 1, bits 59:44
(interface specification, section 5).

``make handoff`` runs the flow to the routed layout and writes every view
into build/finish/. Each view can also be built with the target given in the
table below.

================  ======================  ============  ============================================
View              File                    Target        Contents
================  ======================  ============  ============================================
GDS               maritime_cmb.gds        ``gds``       routed layout with the cells' and the seven
                                                        SRAMs' layouts merged
LEF abstract      maritime_cmb.lef        ``finish``    outline, signal pins, VDD and VSS on
                                                        TopMetal1, obstructions on Metal1 to
                                                        TopMetal1
Liberty, slow     maritime_cmb_slow.lib   ``views``     1.08 V, 125 C, functional mode
Liberty, fast     maritime_cmb_fast.lib   ``views``     1.32 V, -40 C, functional mode
Verilog netlist   maritime_cmb.v          ``finish``    routed netlist with the scan chains and
                                                        lockup latches, without filler cells and
                                                        supply pins
SPEF              maritime_cmb.spef       ``finish``    parasitics extracted from the routed layout
SDC, func         maritime_cmb_func.sdc   ``handoff``   functional mode, plain commands with numbers
SDC, shift        maritime_cmb_shift.sdc  ``handoff``   shift mode, plain commands with numbers
================  ======================  ============  ============================================

The GDS is merged from the routed DEF with the kit's layouts of the cells
and of the SRAMs, so it holds the whole block. The LEF blocks Metal1 to
TopMetal1 over the whole outline, apart from the pins. The signal pins lie
on Metal2 on the north and south edges and on Metal3 on the west and east
edges, in the spans of the floorplan, section 3. TopMetal2 is left free for
the chip's grid and routing.

The Liberty views are written from the routed database with the parasitics
of the SPEF, one corner at a time, in the functional mode. The clocks are
propagated, so the block's own clock trees lie inside every arc that starts
or ends at a clock pin, and the chip's timing adds no latency for them. The
fast view uses the cells at -40 C and the SRAMs at -55 C (section 6). The
port drivers are left out of the views' constraints
(maritime_cmb_views.sdc), so that no arc includes the slow library's driver.
Every port is registered inside the block, so no port arc starts or ends at
an SRAM. Where the chip is timed flat, the netlist and the SPEF take the
place of the Liberty views.

The two SDC files are written from the routed database and its parasitics,
one session for each mode, and each file is also a make target of its own.
They hold the clocks, uncertainty, derates, port drivers and loads and port
budgets of their mode, and the functional file also the reset and crossing
bounds and the multicycle path into the loop estimator. Port budgets refer
to the clock arrival at one register of the block (``-reference_pin``), the
one nearest the mean arrival of its clock. The port drivers name no library,
so each file reads at either corner. ``make handoff_check`` reads each SDC
file alone on the routed netlist, Liberty and parasitics and holds its slack
to that of the project's own constraints.

2  Clocks
=========

The clocks and the insertion delay allowed for their sinks are given in the
table below. Insertion delay is counted from the clock pin at the slow
corner, as in the specification, section 2.6.

==========  ==================  ============  ============================  ================
Clock       Source              Frequency     Sinks                         Insertion window
==========  ==================  ============  ============================  ================
clk_main    pin, south          117.5 MHz     registers, SRAM clock pins    1.9 to 2.7 ns
clk_half    gate on clk_main    58.75 MHz     loop estimator                1.9 to 3.0 ns
clk_qtr     gate on clk_main    29.375 MHz    combiner                      1.9 to 3.0 ns
clk_ring    pin, north          20 MHz        ring front end                under 2.7 ns
==========  ==================  ============  ============================  ================

``clk_main`` comes from the chip's clock tree and ``clk_ring`` from the
control ring, and the two are asynchronous. ``clk_half`` and ``clk_qtr`` are
made inside the block by two kit clock gates (sg13g2_slgcp_1) on
``clk_main``, whose enables come from the slot sequencer. The gates pass the
``clk_main`` pulse that starts phase 0 of each slot (both gates) and phase 2
(``clk_half``), so every divided rising edge is a ``clk_main`` rising edge.
Neither gate pulses in the idle cycles of a re-phase. The gates' test enable
is ``test_mode``, so in the shift mode both pass ``clk_main``. No divided
clock enters or leaves the block.

The port budgets of section 3 assume that the neighbouring blocks' port
registers see ``clk_main`` 2.3 ns after their own clock pin, inside this
block's window. The chip's clock tree should therefore reach ``clk_main`` of
this block and of its neighbours with matched delay. Inside the block every
``clk_main`` sink must lie in one band of 0.6 ns, and every divided sink
within 0.6 ns of the ``clk_main`` registers that it exchanges data with.

The measured insertion delays are given in the table below.

.. run 16 figures

Figures of release 1.1 from run 16's build, from the project's clock report on its
routed layout (runs/reports/clock_report.txt). Release 1.0 (run 14) has one
``clk_main`` sink fewer, 151 ``clk_qtr`` registers and its latest
``clk_qtr`` register at 2.63 ns slow.

==========================  ========  ==============  ==============
Sinks                       Count     Slow (ns)       Fast (ns)
==========================  ========  ==============  ==============
clk_main registers          12,045    2.30 to 2.48    1.00 to 1.09
clk_main SRAM clock pins    9         2.11 to 2.22    0.91 to 0.96
clk_half registers          403       2.30 to 2.33    0.99 to 1.01
clk_qtr registers           168       2.60 to 2.66    1.13 to 1.16
clk_ring registers          790       0.94 to 0.97    0.40 to 0.41
==========================  ========  ==============  ==============

3  Port timing
==============

Every signal port is registered inside the block, except the clocks, the
resets, ``test_mode`` and ``scan_en``. The budgets are given by interface in
the table below. An input budget is the delay outside the block from the
clock edge to the pin, and an output budget is the delay outside the block
from the pin to the capturing register, setup included. Both count from the
mean clock arrival at the block's registers, and the least delay outside is
0 ns on every port. In the shift mode every port has 40% of the 40 ns
period.

======================  ======  ==================================  =========  ================
Interface               Edge    Ports                               Clock      Budget
======================  ======  ==================================  =========  ================
replay input            west    replay_data[15:0], replay_valid     clk_main   input 3.8 ns
epoch strobe            south   sample_sync                         clk_main   input 4.6 ns
DAC output              east    dac_data[23:0], dac_valid           clk_main   output 3.0 ns
ring input              north   ring_in_data[7:0], ring_in_valid    clk_ring   input 25 ns
ring output             north   ring_out_data[7:0], ring_out_valid  clk_ring   output 22.5 ns
scan, func mode         south   scan_en, scan_in[7:0],              clk_main   3.404 ns, 40%
                                scan_out[7:0]
every port, shift mode  all     every signal port                   clk_main   16 ns, 40%
======================  ======  ==================================  =========  ================

Every input is driven by sg13g2_buf_4 and every output loads 20 fF. Cell and
net delays are derated by 5% (0.95 early, 1.05 late). ``test_mode`` is
static in operation and is not timed in the functional mode.

The playback engine must send one replay strobe per slot, with a fixed phase
to ``sample_sync``, and ``sample_sync`` must be a one-cycle strobe (the
interface specification, section 1.1). The DAC interface takes one sample
per slot, with ``dac_valid`` high in phase 1. The replay-to-DAC latency is
2,052 slots, whatever the input.

4  Resets
=========

Both resets are active low and asynchronous, and may be asserted at any
time. Each is released through two-flop synchronizers inside the block, so
the chip needs no synchronizer of its own. The resets are given in the table
below.

===========  ======  ============================  =========  ==================================
Reset        Edge    Synchronized in               Low time   Cleared
===========  ======  ============================  =========  ==================================
rst_main_n   south   clk_main, clk_half, clk_qtr   250 ns     sample path, host registers, ring
                                                              node back end
rst_ring_n   north   clk_ring                      250 ns     ring front end, request buffer
===========  ======  ============================  =========  ==================================

A reset of one side alone leaves the other side running. While
``rst_main_n`` is low the sample path stops, ``dac_valid`` is held at 0 and
the replay and ``sample_sync`` port registers are held in reset, so no
sample is taken. The ring front end goes on forwarding frames for other
nodes and answers frames for this node with the not-ready bit set. A request
accepted just before the reset is answered not ready unless its answer had
reached the ring side before the reset, and a write answered so may still
have been stored (the interface specification, section 3.6). SRAM contents
are kept, and a memory write in progress at the assertion is done whole or
not at all, since the memories' controls take the reset at ``clk_main``
edges.
After ``rst_main_n`` rises, slot 0 begins in phase 0 at the third
``clk_main`` edge, or the fourth if the release falls close to an edge,
together with the first edges of both divided clocks.

While ``rst_ring_n`` is low, ``ring_in_valid`` is ignored, frames in the
forwarding line are dropped, including frames for other nodes, and
``ring_out_valid`` is held at 0. The sample path runs on. After
``rst_ring_n`` rises, the front end starts a frame only at a byte whose
``clk_ring`` edge follows an edge with ``ring_in_valid`` low, from the third
edge after the release on (the fourth when the release falls close to an
edge), and drops the bytes before it. The first frame
after the reset must therefore follow an idle cycle of the ring, and a frame
whose byte 0 arrives at the third edge is taken.

No port takes a transfer while the logic behind it is in reset. In
``test_mode`` the synchronizers are bypassed and the reset pins drive the
flops directly.

5  Test mode
============

The test pins are given in the table below. All lie on the south edge.

==========  ====  ======  ================================================================
Pin         Dir.  Width   Use
==========  ====  ======  ================================================================
test_mode   in    1       0 in operation, 1 for scan. Opens the divided clocks' gates,
                          selects clk_main at the clk_ring mux and bypasses the reset
                          synchronizers.
scan_en     in    1       1 while the chains shift. Selects the scan inputs and opens the
                          clock gates inside the units.
scan_in     in    8       chain inputs, bit *k* for chain *k*
scan_out    out   8       chain outputs, each from a port register on clk_main
==========  ====  ======  ================================================================

With ``test_mode`` high every flop is clocked by ``clk_main``. The chains
shift at 25 MHz (40 ns) with ``scan_en`` high, and every port is timed at
40% of the period in the shift mode. A chain that passes from one clock tree
to another does so through a lockup latch (sg13g2_dllrq_1), which is open
while its launching clock is low and holds the bit for half a shift cycle.
The constraints cover the modes func and shift only. No capture mode is
constrained, so capture is expected at the shift period. No test patterns
and no fault coverage figure come with the block.

The chains and their lengths are given in the table below. The stitcher
balanced the chains of release 1.0 to within one flop, and the ECO of
release 1.1 added eight flops to each of two chains, so the longest chain
sets 1,681 shift cycles.

.. run 16 chain lengths

Figures of release 1.1 from run 15. Release 1.0 (run 14) had 1,673 flops
in chain 2 and 1,672 in chain 6, with no lockup latch in chain 6, and its
longest chain set 1,673 shift cycles.

======  ========  ================
Chain   Flops     Lockup latches
======  ========  ================
0       1,673     0
1       1,673     2
2       1,681     4
3       1,673     0
4       1,673     0
5       1,673     0
6       1,680     2
7       1,672     0
total   13,398    8
======  ========  ================

6  Memories
===========

The block holds seven kit SRAMs: two RM_IHPSG13_2P_512x32_c2_bm_bist for the
delay line, three RM_IHPSG13_1P_512x64_c2_bm_bist for the codes and two
RM_IHPSG13_1P_64x64_c2_bm_bist for the parameter banks. Their test and BIST
pins are tied inside the block as given in the table below.

==========================  =========  ========================================================
Pins                        Tie        Where
==========================  =========  ========================================================
A_DLY, B_DLY                1          every port, as the kit's datasheet recommends
A_BM                        all ones   every port A, so each write stores the whole word
A_REN                       0          two-port macros, whose port A only writes and whose
                                       A_DOUT is left open
B_WEN, B_DIN, B_BM          0          two-port macros, whose port B only reads
A_BIST_EN, B_BIST_EN        0          every port, which keeps the functional pins selected
other A_BIST_*, B_BIST_*    0          every port, clock, enables, address, data and mask
VDDARRAY!                   VDD        every macro
==========================  =========  ========================================================

No BIST pin reaches the block's boundary, so a chip BIST controller cannot
test the memories. The code memories can be written and read back over the
ring, and so can each parameter bank in its turn as the standby bank. The
single-port macros never see ``A_WEN`` and ``A_REN`` high together, so
write-through is not used. The delay-line memories can be observed only
through the replay-to-DAC path.

Inside the block, the timing of every path that starts or ends at an SRAM
rests on the kit's Liberty views, and the macros themselves are not
extracted. The kit has views at the slow and fast corners, so no figure
rests on a typical-only view. It has no view at -40 C, so the fast-corner
figures at SRAM pins, which use the -55 C view, are estimates. The SRAM read
paths are among the longest of ``clk_main``, with the slow view's
clock-to-output of up to 6.6 ns in a period of 8.51 ns. The least slacks of
these paths are given in the table below, from the routed netlist and
parasitics of each release with its handed-off functional
constraints, one OpenSTA session for each corner (``make sram_report``,
runs/reports/sram_slacks.txt, which names each path's ends).

.. run 16 figures

Figures of release 1.1 from the routed netlist and parasitics of run 16's
build, with release 1.0 from run 14 beside them.

==============================  ============================  ==========  ==========  ============
Slack or figure                 Basis                         1.0, 14     1.1, 16     Standing
==============================  ============================  ==========  ==========  ============
setup, SRAM read to capture     slow view, 1.08 V, 125 C      +1.03 ns    +1.14 ns    kit figure
setup, into SRAM pins           slow view, 1.08 V, 125 C      +4.03 ns    +4.53 ns    kit figure
hold, into SRAM pins            fast view, 1.32 V, -55 C      +0.17 ns    +0.17 ns    estimate
hold, SRAM read to capture      fast view, 1.32 V, -55 C      +1.67 ns    +1.68 ns    estimate
SRAM clock pin insertion        pin loads of the views        section 2   section 2   kit figure
==============================  ============================  ==========  ==========  ============

7  Supply
=========

The block's supply pins are given in the table below. The values are the
flow settings named in the first row.

================  ========================================================================
Item              Value
================  ========================================================================
supply pins       VDD and VSS, straps on TopMetal1 (``TM1_WIDTH``, ``TM1_PITCH``,
                  ``TM1_OFFSET``)
direction         south to north, over the full core height
width             4.0 um
pitch             75.6 um for each net, VDD 37.8 um east of VSS
first strap       VSS, centred 13.6 um from the core's west edge
below the pins    Metal5 straps 2.0 um wide at 75.6 um and Metal1 rails 0.44 um wide,
                  joined by stacked vias
memories          Metal5 straps over each macro onto its Metal4 bars, VDDARRAY! tied to
                  VDD
left free         TopMetal2, for the chip grid
================  ========================================================================

The static drop inside the block must stay within 2.5% of the supply, the
block's share of the chip's drop budget.

7.1  Assumed chip grid
----------------------

The block's static drop is computed with the chip's TopMetal2 grid assumed
as below, since the chip grid is not yet drawn. The stripes run west to
east over the whole block, one VDD and one VSS stripe in each 180 um, and
land on every TopMetal1 strap of their net that they cross. Each such
crossing is one feed point of the sign-off configuration's power sources,
listed by scripts/power_sources.py from the routed DEF.

========================  ==========================================
Item                      Assumption
========================  ==========================================
stripe layer, direction   TopMetal2, west to east
pitch for each net        180 um
VDD stripe centres        y = 45 um + n x 180 um from the die's south
                          edge
VSS stripe centres        y = 135 um + n x 180 um
feed points               297 on VDD, 264 on VSS
========================  ==========================================

.. supply figures

A chip grid with a wider pitch or fewer stripes over the block feeds fewer
points and gives a larger drop than the figure below. With the sign-off
run's workload power, the static drop is given in the table below against
the specification's 2.5% per rail.

==========  ============  ===========  ==========
Run         Power         Worst drop   Limit
==========  ============  ===========  ==========
13          68.3 mW       0.13%        2.5%
14          68.3 mW       0.13%        2.5%
16, 1.1     68.3 mW       0.13%        2.5%
22, 1.2     78.9 mW       0.10%        2.5%
==========  ============  ===========  ==========

8  Host software rules
======================

The host software must keep to the following rules.

1. Load a code into a code memory before enabling a channel that uses it,
   and never write the words of a code that an enabled channel may still
   use. After a tracked satellite is changed, the words of its old code
   become free when the satellite's regen pending bit in status word 1
   clears.
2. Write parameters into the standby bank and arm the commit. They take
   effect at the epoch mark after the arm. A write to any word of a channel
   slot applies all three words of that slot, so write all three with the
   values wanted, and set the load-phases bit only where the phases are to
   be loaded. For a tracked satellite the written rates replace the
   estimator's.
3. Write a whole set of words before arming, and write no further bank word
   until status word 1 shows the commit armed bit clear. A bank write during
   the copy waits and belongs to the next commit.
4. Expect an accepted host register write to be stored within 8 slots of
   the frame's last byte when no other request is held. The loop gains and
   the dump shift are taken in epoch slot 1, so a write whose last byte
   arrives within 8 slots before that slot may reach that epoch's program
   or the next.
5. Send a frame that was answered not ready again. At most two requests to
   the node can be held at once.
6. After ``rst_main_n`` every channel is disabled and the host registers hold
   their reset values, while the code memories and both banks keep their
   contents. Requests sent around a main-side reset are answered not ready
   unless they executed, so send them again. A bank write answered not ready
   may have been stored, which sending it again does not change.
7. Read status counters as differences, and take a counter at 65,535 as
   saturated. The epoch mark count wraps.

The exact order of host requests against the block's own use of each
resource is given in the interface specification, section 3.

9  Twelve-channel derivative
============================

The derivative ``maritime_cmb12`` (release 1.2) is a second flat block, so
that an 8-channel and a 12-channel combiner can stand on one chip, one for
each RF band. Its ports, port timing budgets, clocks, resets, test mode,
SRAM ties, supply pins and host rules are those of sections 2 to 8, and its
function is release 1.1's with three synthetic engines (specification,
section 14). ``make cmb12_handoff`` writes its views into
build/cmb12/finish/, with the file names of section 1 under the top cell
name ``maritime_cmb12``. Each view has the target of section 1 with the
prefix ``cmb12_``, and ``make cmb12_handoff_check`` reads its SDC files alone
as in section 1.

The block's outline and pin spans are given in the table below. The spans
are measured from the memories' places (floorplan description, section 8).

========================  ==============================================
Item                      Value
========================  ==============================================
die                       2,661.60 x 1,674.54 um (4,456,956 um2)
core                      2,641.44 x 1,651.86 um, margins 10.08 and 11.34 um
south pins, Metal2        814.56 to 1,219.84 um: ``clk_main rst_main_n
                          sample_sync test_mode scan_en scan_in scan_out``
north pins, Metal2        814.56 to 1,022.08 um: ``clk_ring rst_ring_n
                          ring_in_* ring_out_*``
west pins, Metal3         222.68 to 1,450.42 um: ``replay_data
                          replay_valid``
east pins, Metal3         251.11 to 1,450.42 um: ``dac_data dac_valid``
supply pins               VDD and VSS straps on TopMetal1, as in section 7
========================  ==============================================

The block holds eight SRAMs, the seven of section 6 and engine 2's
RM_IHPSG13_1P_512x64_c2_bm_bist, whose pins are tied as in section 6. The
host reaches the engines' code memories as memories 0, 1 and 2 and the
tracking code memory as memory 8, and status word 1 reports three engines in
bits 43:40 (interface specification, section 6). Each code memory holds
32,768 chips, four codes of up to 8,192 chips or three of 10,230
(specification, section 3.3).

The clock windows of section 2 hold unchanged. The insertion delays of the
derivative's first full pass (run 20), from the project's clock report
(runs/reports/cmb12/clock_report.txt), are given in the table below. The
ten SRAM clock pins are those of the eight memories, two on each delay-line
memory.

==========================  ========  ==============  ==============
Sinks                       Count     Slow (ns)       Fast (ns)
==========================  ========  ==============  ==============
clk_main registers          13,396    2.30 to 2.49    0.98 to 1.08
clk_main SRAM clock pins    10        2.08 to 2.34    0.90 to 1.01
clk_half registers          403       2.62 to 2.64    1.11 to 1.12
clk_qtr registers           199       2.57 to 2.59    1.14 to 1.16
clk_ring registers          790       0.94 to 0.96    0.40 to 0.41
==========================  ========  ==============  ==============

The scan chains of the derivative hold 1,847 to 1,848 flops each, with six
lockup latches, and the shift mode's ports and timing are those of section
5. The static drop is fed at the same assumed chip grid as in section 7.1,
at 315 points on VDD and 315 on VSS of the derivative's wider outline.
In run 22 its static drop was 0.10% at the workload's 78.9 mW (section 7.1).

10  135 MHz speed grade
=======================

The speed grade (release 1.3) is the twelve-channel block of section 9
closed at a 135 MHz main clock, for a chip whose RF band needs 33.75 Msps.
It keeps the cell name ``maritime_cmb12``, so that it takes release 1.2's
place in a chip floorplan unchanged. ``make cmb135_handoff`` writes its
views into build/cmb135/finish/, with the file names and targets of section
1 under the prefix ``cmb135_``, and ``make cmb135_handoff_check`` reads its
SDC files alone as in section 1.

The following are the same as in release 1.2: the ports and their layers
and places, the die and core, the eight SRAMs with their places and pin
ties, the supply straps and the assumed chip grid's feed points, the modes,
resets, scan chains and host rules, and the function, with 2,052 samples of
latency at 4 ``clk_main`` cycles a sample. ``make cmb135_check_footprint``
compares the abstract and routed layout with release 1.2's.

The periods of the speed grade and the share that the neighbours' port
budgets now take of them are given in the table below.

==================  ============  =================  ====================
Clock or ports      Release 1.2   Release 1.3        Budget, share
==================  ============  =================  ====================
``clk_main``        8.510 ns      7.407 ns           setup uncertainty
                                                     0.222 ns
``clk_half``        17.020 ns     14.815 ns          0.444 ns
``clk_qtr``         34.040 ns     29.630 ns          0.889 ns
``clk_ring``        50 ns         50 ns              1.5 ns
``replay_*`` in     45%           51%                3.8 ns
``sample_sync`` in  54%           62%                4.6 ns
``dac_*`` out       35%           41%                3.0 ns
``ring_in_*``       50%           50%                25 ns
``ring_out_*``      45%           45%                22.5 ns
==================  ============  =================  ====================

The clock windows of section 2 hold. The main tree leads the two delay-line
read clocks (``B_CLK``) against their capture registers and the four code
memories a little, and clocks the banks with their registers (floorplan
description, section 9.2). The insertion delays and leads of the speed
grade's routed layout (run 33), from the project's clock report
(runs/reports/cmb135/clock_report.txt), are given in the table below.

==========================  ========  ==============  ==============
Sinks                       Count     Slow (ns)       Fast (ns)
==========================  ========  ==============  ==============
clk_main registers          13,396    2.23 to 2.47    0.95 to 1.06
clk_main SRAM clock pins    10        2.01 to 2.39    0.86 to 1.03
clk_half registers          403       2.58 to 2.63    1.10 to 1.13
clk_qtr registers           199       2.59 to 2.64    1.14 to 1.16
clk_ring registers          790       0.82 to 0.84    0.35 to 0.36
==========================  ========  ==============  ==============

The leads of the SRAM read clocks at the slow corner over the earliest of
their capture registers are given in the table below.

====================================  ===========  ==============
Pin                                   Lead         Window
====================================  ===========  ==============
``u_ingest/u_delay_ram0`` ``B_CLK``   0.271 ns     0.20 to 0.33 ns
``u_ingest/u_delay_ram1`` ``B_CLK``   0.263 ns     0.20 to 0.33 ns
engine code memories ``A_CLK``        0.074 to     0.04 to 0.20 ns
                                      0.131 ns
tracking code memory ``A_CLK``        0.159 ns     0.04 to 0.20 ns
banks ``A_CLK``                       0.007 and    -0.06 to 0.10 ns
                                      0.038 ns
====================================  ===========  ==============

A chip that takes the speed grade in release 1.2's place must time its
neighbours' paths at the new periods. The ports' budgets are unchanged in
ns, so a neighbour that met them at 117.5 MHz meets them at 135 MHz only if
its own logic fits the shorter period.

The speed grade's margins are thin, and the table below gives them with
what a chip-level change would do to them (run 34, slow corner, 5% OCV
derate).

================================  ==========  ====================================
Margin                            Figure      Effect of a chip-level change
================================  ==========  ====================================
Setup, worst ``clk_main`` path    +0.083 ns   More setup uncertainty than 0.305
                                              ns (0.222 ns given), or about 1.2%
                                              more derate on its 7 ns of data and
                                              clock path, fails it.
Earliest SRAM clock pin           2.005 ns    With the 5% derate the pin reads
                                              1.905 ns, 5 ps above the 1.9 ns
                                              floor. A derate above 5.2%, or a
                                              tree input slew that shortens the
                                              insertion delay by more than 5 ps,
                                              puts it below the floor.
================================  ==========  ====================================

The insertion delays are counted from the block's ``clk_main`` port, so a
uniform shift of the chip's clock arrival at that port moves neither
figure. It moves the ports' timing instead, since the neighbours' budgets
are absolute (section 3). A chip that needs more margin takes release 1.2
at 117.5 MHz, which keeps +1.074 ns of setup.

11  Power recovery
==================

The power recovery (release 1.4) is the twelve-channel block of section 9
with less power on the sustained workload, for a chip that takes it in
release 1.2's place. It keeps the cell name ``maritime_cmb12``. ``make
lp_handoff`` writes its views into build/lp/finish/, with the file names
and targets of section 1 under the prefix ``lp_``, and ``make
lp_handoff_check`` reads its SDC files alone as in section 1.

The following are the same as in release 1.2: the ports and their layers
and places, the die and core, the eight SRAMs with their places and pin
ties, the supply straps and the assumed chip grid's feed points, the
periods, port budgets, modes, resets, scan chains and host rules, and the
function at the ports cycle for cycle, with exactly 2,052 samples of
latency at 4 ``clk_main`` cycles a sample. ``make lp_check_footprint``
compares the abstract and routed layout with release 1.2's. Only the inside
of the channel engines and the correlator differs (specification, section
16).

The workload power by unit before and after is given in the table below,
release 1.2 from its layout as run 34 rebuilt it and release 1.4 from run
38, both from the sign-off's power check (run record "Runs 35 to 39").

=====================  ===========  ===========  ========
Unit                   Release 1.2  Release 1.4  Change
=====================  ===========  ===========  ========
channel engines (3)    27.30 mW     16.68 mW     -10.62
correlator             11.02 mW     5.47 mW      -5.55
tracking engine        14.70 mW     14.19 mW     -0.51
regeneration engine    14.37 mW     14.33 mW     -0.05
ring node              4.86 mW      4.73 mW      -0.13
other units and ports  6.70 mW      7.71 mW      +1.01
total                  78.95 mW     63.11 mW     -15.84
=====================  ===========  ===========  ========

The static drop on the assumed chip grid of section 7.1 is 0.16% in run 38.

The clock windows of section 2 hold. Each engine has four new clock gates,
one for each channel slot with its 176 flops, and the correlator four, one
for each satellite's 192 flops of sums. Each is a node of the main tree,
like the existing gates, and takes its unit's gate bypass (scan enable or
reset) as its test enable, so every new gate is open in the shift mode and
during reset. The project's clock report lists each of the block's 67 clock
gates with the insertion window of its registers. The insertion delays of
run 38's layout are given in the table below.

==========================  ========  ==============  ==============
Sinks                       Count     Slow (ns)       Fast (ns)
==========================  ========  ==============  ==============
clk_main registers          13,393    2.22 to 2.52    0.97 to 1.10
clk_main SRAM clock pins    10        2.09 to 2.32    0.91 to 1.01
engine slot flops           2,112     2.40 to 2.52    1.04 to 1.10
correlator slot flops       768       2.33 to 2.41    1.02 to 1.05
clk_half registers          403       2.22 to 2.28    0.94 to 0.99
clk_qtr registers           199       2.66 to 2.68    1.16 to 1.17
clk_ring registers          790       0.72 to 0.75    0.31 to 0.33
==========================  ========  ==============  ==============

The memory clock pins keep release 1.2's tree rule, and their leads over
their earliest capture registers at the slow corner are -0.03 to 0.29 ns
(release 1.2: 0.01 to 0.28 ns).

The hand-off of each block up to release 1.5 is given in the table below;
section 12.4 gives the current one.

====================  ========  ==============================================
Block                 Release   Views
====================  ========  ==============================================
``maritime_cmb``      1.1       build/eco/finish/, ``make eco_handoff``
``maritime_cmb12``    1.4       build/lp/finish/, ``make lp_handoff``, at
                                117.5 MHz in place of release 1.2
``maritime_cmb12``    1.3       build/cmb135/finish/, ``make cmb135_handoff``,
                                for a band that needs 135 MHz
====================  ========  ==============================================

Releases 1.1, 1.3 and 1.4 are released with their listed mutant miss and
are not signed off. Release 1.0 stays the last signed-off release of
``maritime_cmb``, and release 1.2 stays buildable at its digests for a chip
that is already calibrated to it.

12  Spare cells and release 1.5
===============================

Release 1.5 is the twelve-channel block of section 11 with spare cells in
its layout and the channel 3 apply fix made on them by metal alone
(specification, section 17). It keeps the cell name ``maritime_cmb12``. It
is built in two levels. The spare cell base ``maritime_cmb12_sp`` is
release 1.4's RTL laid out with 50 clusters of spare cells, in build/sp/
under the prefix ``sp_``. Release 1.5 itself, ``maritime_cmb12_sp-eco``, is
that layout with spares rewired and only the changed nets routed, in
build/spe/ under the prefix ``spe_``. ``make spe_handoff`` writes its views
into build/spe/finish/, with the file names of section 1, and ``make
spe_handoff_check`` reads its SDC files alone.

12.1  Same as release 1.4
-------------------------

The following are release 1.4's: the ports and their layers and places,
the die and core, the eight SRAMs with their places and pin ties, the
supply straps and the feed points of section 7.1, the periods, port
budgets, modes, resets and host rules, and the latency of exactly 2,052
samples at 4 ``clk_main`` cycles a sample. ``make sp_check_footprint`` and
``make spe_check_footprint`` compare the abstract and routed layout of each
level with release 1.2's. The base's function at the ports is release
1.4's cycle for cycle. Release 1.5 differs only in the channel 3 case of
the specification, section 9.3: after an early epoch mark that re-phases
the sequencer, a flagged channel 3 slot (slots 3, 7 and 11) takes its words
in epoch slot 1 of the new epoch, as channels 0 to 2 do, where release 1.4
takes them in epoch slot 0. Host software that arms a commit with an epoch
of NCH slots or fewer sees the change. Every other
sequence gives the same samples as release 1.4.

The scan chains hold 1,859 and 1,860 flops each, the 100 spare flops
included, where release 1.4's hold 1,847 and 1,848. A chip's scan patterns
must be generated from the release's own netlist.

The workload power is 66.9 mW on both levels (runs 42 and 43), against
release 1.4's 63.1 mW and the limit of 71.0 mW, most of the rise in the
clock cells (run record "Runs 40 to 46", section 1). Setup is +0.920 ns
and hold +0.075 ns in every mode and corner, and the static drop on the
grid of section 7.1 is 0.10%.

12.2  Spare clusters
--------------------

Each cluster holds two scan flops with reset (sg13g2_sdfrbp_1), two INV,
two NAND2, two NOR2, one each of AND2, OR2, MUX2, XOR2, A21OI and O21AI, one
BUF_4, a tie-high and four tie-low cells. 48 clusters stand on an 8 x 6
grid over the standard-cell area, about 330 um apart west to east and
200 um north to south, and one in each pin gap of the macro rows (floorplan,
section 11). Every logic input of a spare is on one of its cluster's
tie-low cells and every logic output is open. The flops have D on a
tie-low, RESET_B on the tie-high, and their scan input and enable in the
chains. The clusters and their flop clocks are given in the table below.

=========  ===================  ==================  ==========================================
Clusters   Point                Flop clock          Insertion delay, slow and fast (run 42)
=========  ===================  ==================  ==========================================
46 grid    r0c0 to r5c7         ``clk_main``        2.28 to 2.45 ns, 1.01 to 1.08 ns
r1c4       1,505.5, 553.8 um    ``clk_half``        2.71 ns, 1.16 ns
r3c6       2,164.8, 952.6 um    ``clk_qtr``         2.71 ns, 1.22 ns
north      927.4, 1,568.7 um    ``clk_ring``        0.94 ns, 0.40 ns
south      1,023.6, 119.1 um    ``clk_main``        2.37 ns, 1.02 ns
=========  ===================  ==================  ==========================================

Each spare flop lies inside the insertion window of its clock's design
registers at both corners. ``make sp_spare_report`` writes the spare
report (runs/reports/sp/spare_report.txt): each cluster's point, cells and
flop clocks, the reach of the grid and the spares in use. The farthest
logic cell of the block is 299 um in Manhattan distance from a cluster, a
clock tap at the south edge. A detour of that length out to a spare NAND2
and back adds 0.86 ns to a rising signal at the slow corner, from the
kit's Liberty, so a fix on a path with less slack than that needs a nearer
cluster. The clock report (runs/reports/sp/clock_report.txt) counts the
spare flops among the registers of their clocks.

12.3  Using the spares
----------------------

A later fix on release 1.5's layout is made by the stage ``spare_eco``
(flow/spare_eco.tcl and its routing and check steps, Makefile), on the
routed database of the level before it, with the fix's RTL patch in a folder
of its own. The stage takes the spares nearest each site, moves their
inputs from the ties to the fix's signals and gives their outputs loads. A
spare flop's RESET_B moves to the nearest net of the reset tree of the
register that it stands for, and its clock, scan input and scan enable
stay, so the flop keeps its balanced clock and its place in the chain. The
changed nets are then routed with every other wire held. Only Metal1 to
TopMetal1 wiring and vias change. Every cell, fill and decap included,
keeps its place. A spare whose pin the base's wiring leaves without an
access point is passed over and the choice is made again. At any site a
fix may take at most a quarter of the logic spares and flops of the two
clusters nearest it, six logic cells and one flop, so that later fixes
still find spares there. The spare report of the revision lists the spares
in use by site and cluster with their distances and judges that budget.

Release 1.5 uses 12 spares at three sites, one at each engine, given in
the table below (runs/reports/spe/spare_report.txt).

=====  ==============================================  =============  ===========
Site   Spares                                          Logic, flops   Budget
=====  ==============================================  =============  ===========
1      r3c4 AND2, r4c4 NOR2 pair and flop_0            3, 1           6, 1
2      r4c4 MUX2, r3c5 NOR2 pair and flop_0            3, 1           6, 1
3      r4c4 AND2, r4c5 NOR2 pair and flop_0            3, 1           6, 1
=====  ==============================================  =============  ===========

Sites 1 to 3 are engines 0, 2 and 1. The flop holds the idle apply of
section 17 of the specification, the NOR2 pair computes its next state and
the AND2 or MUX2 holds the staged words back while it is set.

12.4  Hand-off
--------------

The hand-offs of run 46 are given in the table below. Release 1.6 takes
their place (section 13).

====================  ========  ==============================================
Block                 Release   Views
====================  ========  ==============================================
``maritime_cmb``      1.1       build/eco/finish/, ``make eco_handoff``
``maritime_cmb12``    1.5       build/spe/finish/, ``make spe_handoff``, at
                                117.5 MHz in place of releases 1.2 and 1.4,
                                with spares for later metal fixes
``maritime_cmb12``    1.3       build/cmb135/finish/, ``make cmb135_handoff``,
                                for a band that needs 135 MHz
====================  ========  ==============================================

Releases 1.1, 1.3 and 1.5 were released with their listed mutant miss and
are not signed off; release 1.0 stays the last signed-off release of
``maritime_cmb``.

``maritime_cmb`` (releases 1.0 and 1.1) and the speed grade (release 1.3)
share the channel 3 apply weakness of the specification, section 9.3: the
apply probe finds the same 12 early cases on their engines (``make
release_apply_probes``, testbench notes, section 10.1). They get no spares
and no fix in this release, and host software that drives them must not
rely on the commit rule of that section for a copy cut by an early epoch
mark that re-phases the sequencer. Release 1.4
stays buildable for a chip that must keep its exact function.

13  Release 1.6
===============

Release 1.6 mends seven faults of the RTL of releases 1.1, 1.3 and 1.5
(specification, section 18). Each of the three is laid out anew with its
ports, pin places, outline, memories, periods, grid and feed points, and the
level of 117.5 MHz keeps the spare clusters of section 12.2 for later metal
fixes. A chip takes each in the place of the release that it mends, with
the new views. The hand-off of each block is given in the table below. It
replaces the table of section 12.4.

====================  ========  ================================================
Block                 Release   Views
====================  ========  ================================================
``maritime_cmb``      1.6       build/fix/finish/, ``make fix_handoff``, in
                                place of release 1.1
``maritime_cmb12``    1.6       build/fixsp/finish/, ``make fixsp_handoff``, at
                                117.5 MHz with spares, in place of release 1.5
``maritime_cmb12``    1.6       build/fix135/finish/, ``make fix135_handoff``,
                                at 135 MHz, in place of release 1.3
====================  ========  ================================================

Host software sees the rules of the specification, section 18. A bank
access that waits for the commit copy can be answered not ready when an
epoch mark starts the copy again, and must then be sent again (host rule
5). A request dropped by ``rst_main_n`` is answered not ready (host rule 6).
After ``rst_ring_n`` the first frame must follow an idle cycle of the ring
(section 4). The release is signed off: in run 50, the whole sign-off of
the levels that ``make signoff`` builds, each of its three levels gave
SIGNOFF PASS under the release bars (README).

