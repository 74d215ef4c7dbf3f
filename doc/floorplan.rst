..  ===========================================================================
..  floorplan.rst : Maritime-CMB outline, memories, pins and power grid
..  ===========================================================================

=================================
Maritime-CMB floorplan
=================================

1  Outline
==========

The block is a rectangle of about 1.6:1 with its long side west to east. Data
flows from the replay pins on the west edge to the DAC pins on the east edge.
The outline is sized for 53% utilization of the placed design, counted as the
area of the cells and memories over the core area, without filler. The clock
tree, timing repair and hold buffers then take it to about 55.5%.

The outline is derived in the table below from a placement of the netlist
with two engines, made in a trial core of the same size.

==============================================  ==============
Item                                            Value
==============================================  ==============
Placed cell area, scan flops and repair         1,147,829 um2
Memory area (section 2)                         852,586 um2
Core area at 53%                                3.774 mm2
Core at 1.6:1                                   2,457 x 1,536 um
Core as set (``CORE_WIDTH``, ``CORE_HEIGHT``)   2,460 x 1,540 um
Core after snapping to sites and rows           2,460.00 x 1,538.46 um
Die (core margins 10.08 um and 11.34 um)        2,480.16 x 1,561.14 um
==============================================  ==============

The core edges lie on the 0.48 um site grid and the 3.78 um row grid, so the
cell pins fall on the routing tracks. This outline served the runs up to the
RTL freeze. The outline of the block since then is the one derived in
section 7 from the area of the first routed pass, a core of 2,488.80 x
1,557.36 um in a die of 2,508.96 x 1,580.04 um, which the limits hold as a
die area of 3,888,000 to 4,034,000 um2.

2  Memories
===========

Every memory is placed in R0 or MX, never rotated, so that its supply bars
stay upright on Metal4 and its pin edge faces north or south. All signal pins
of the three macros lie on the edge that is south in R0. Signals cross the
memories on Metal5 and TopMetal1 only, since the macros block Metal1 to
Metal4.

The macros of the block with two engines are listed in the table below.

================================  ========  ===========  ==========
Macro                             Count     Size (um)    Area (um2)
================================  ========  ===========  ==========
RM_IHPSG13_2P_512x32_c2_bm_bist   2         685.49 x     301,300
                                            219.77
RM_IHPSG13_1P_512x64_c2_bm_bist   3         784.48 x     450,307
                                            191.34
RM_IHPSG13_1P_64x64_c2_bm_bist    2         784.48 x     100,978
                                            64.36
================================  ========  ===========  ==========

The placement of each instance is given in the table below, with the lower
left corner in core coordinates. Each instance is found by its macro and a
pattern on its instance name, and its place is computed from the core and
macro sizes.

=================================  ======  =========  ==================  =================
Instance                           Orient  Pins face  Lower left (um)     Place
=================================  ======  =========  ==================  =================
u_track_code/u_code_ram            MX      north      0, 0                south edge, west
u_ingest/u_delay_ram0              MX      north      1,048.32, 0         south edge
u_ingest/u_delay_ram1              MX      north      1,774.08, 0         south edge, east
g_engine[0].u_engine/u_code_ram    R0      south      0, 1,345.68         north edge, west
g_engine[1].u_engine/u_code_ram    R0      south      1,004.16, 1,345.68  north edge
u_ring/u_bank0                     MX      north      837.60, 786.24      centre, upper
u_ring/u_bank1                     R0      south      837.60, 680.40      centre, lower
=================================  ======  =========  ==================  =================

The two delay-line memories are 40.27 um apart and flush with the east edge.
The east third of the core north of the delay line holds no memory, so the
engines' outputs, the combiner and the DAC port are placed there, next to the
DAC pins. The parameter banks stand back to back, at least 40 um apart
(``BANK_GAP``), with their pins facing the engines above and the tracking
logic below.

The floorplan serves 2 to 4 engines. The code memories of engines 2 and 3
stand flush with the east edge, 330 um (``ENGINE_DROP``) and 660 um lower
than the north row, and the DAC pins then stay south of them. The core is
sized again for such a netlist, which also widens the channel between the
banks and engine 3's memory (14 um in the present core).

Every memory has a halo of 20 um (``MACRO_HALO``) on every side, written to
the database, and the rows are cut around each memory and its halo, so that
no cell is placed there. The bank gap is two halos wide, so that neither bank
stands in the other's halo.

3  Pins
=======

The signal pins are placed in the spans given in the table below. Each span
is measured from the memories' places, inside their halos.

======  ==============================================  ======================  =======
Edge    Ports                                           Span (um, die)          Layer
======  ==============================================  ======================  =======
South   ``clk_main rst_main_n sample_sync test_mode``   814.56 to 1,038.40      Metal2
        ``scan_en scan_in scan_out``
North   ``clk_ring rst_ring_n ring_in_* ring_out_*``    814.56 to 994.24        Metal2
West    ``replay_data replay_valid``                    222.68 to 1,337.02      Metal3
East    ``dac_data dac_valid``                          251.11 to 1,529.80      Metal3
======  ==============================================  ======================  =======

The south span is the 244 um gap between the tracking code memory and the
delay line. It also holds the root of the main clock tree. The north span is
the 220 um gap (``NORTH_GAP``) between the code memories of engines 0 and 1,
where the ring front end is placed.

4  Power grid
=============

The core grid consists of Metal1 rails along the rows, Metal5 straps across
the core and TopMetal1 straps, which are the block's supply pins. TopMetal2
belongs to the chip grid and is not used by the block. The rails join the
TopMetal1 straps through stacked vias at every crossing, and the Metal5 straps
join them above.

The grid layers are given in the table below.

============  ==========  =========  ============  ==================================
Layer         Direction   Width      Pitch         Use
============  ==========  =========  ============  ==================================
Metal1        horizontal  0.44 um    rows          cell rails
Metal5        horizontal  2.0 um     75.6 um       core straps, VDD and VSS 37.8 um
                                                   apart, midway between two rails
Metal5        horizontal  4.0 um     30 um         memory straps, in memory grids
TopMetal1     vertical    4.0 um     75.6 um       block supply pins, VDD and VSS
                                                   37.8 um apart, offset 13.6 um
============  ==========  =========  ============  ==================================

Each core strap runs along the middle of a row, 39.69 um above the core's
lower edge and every 37.8 um (ten rows) above that. A strap that lies over a
rail cuts the stacked vias from that rail to TopMetal1, and the grid tool
then finds the rail unconnected. With the straps centred on row boundaries
every strap covered a VSS rail, and the grid tool stopped with PDN-0179
after it failed to repair a 15.6 um channel around each strap. Half the
pitch must therefore be a whole number of rows, and the grid script refuses
any other pitch. The core straps stop about 1 um short of each memory, where
the memory grid takes over.

The memories' supply pins (``VDD!``, ``VSS!`` and ``VDDARRAY!``) run upright on
Metal4. Most ``VDD!`` bars cover only the periphery next to the pin edge, the
``VDDARRAY!`` bars only the array, and the ``VSS!`` bars the full height. Over
each memory, pairs of Metal5 straps therefore cross the bars in two bands:
where every ``VDD!`` bar runs and where every ``VDDARRAY!`` bar runs. The grid
script reads both bands from the placed macro. The straps keep 2 um from the
ends of the bars. The bands are given in the table below, measured from the
pin edge.

===============================  ==================  ==================
Macro                            ``VDD!`` band (um)  Array band (um)
===============================  ==================  ==================
RM_IHPSG13_2P_512x32_c2_bm_bist  0 to 47.0           53.4 to 219.8
RM_IHPSG13_1P_512x64_c2_bm_bist  0 to 38.8           45.5 to 191.3
RM_IHPSG13_1P_64x64_c2_bm_bist   0 to 38.8           45.5 to 64.4
===============================  ==================  ==================

In a parameter bank the array band is 18.9 um high, and one pair at a 14.9 um
pitch fits it. The Metal5 straps join the Metal4 bars below and the TopMetal1
straps above. ``VDDARRAY!`` is tied to VDD. The memory grids keep a halo of
1 um, because a grid's halo removes a neighbour's straps inside it.

The static drop must stay within 2.5% of the supply.

5  Scan and placement
=====================

After the floorplan every ``sg13g2_dfrbp*`` flop is replaced by its scan twin
``sg13g2_sdfrbp*`` under the same name. The scan enable is taken from
``scan_en``, and each scan input is tied to the flop's own output until the
chains are stitched after global placement.

The stitcher orders the flops by location and cuts the order into eight
chains of equal length, one for each ``scan_in`` and ``scan_out`` pair. The
two stages of a synchronizer stay together and in order, and a chain never
ends on a first stage. Where a chain passes from one clock to another, a
lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_*``) is placed between
the two flops. A run of flops on one divided clock or on ``clk_ring`` that
would cross a cut moves whole to the nearer side, so the chains differ by
at most one flop. The shift clock is ``clk_main`` at 40 ns, and the longest
chain sets the shift length.

Placement aims at a density of 0.60 (``PLACE_DENSITY``). Ports are buffered,
and ``scan_en`` gets its buffer tree in the electrical repair after global
placement, although the functional constraints hold it at 0.

6  Checks
=========

The floorplan check (``make check_floorplan``) reads the placed DEF with its
stitched chains, the settings and the LEF files, and holds them to the rules
in the table below. A missing input or a line that it cannot read fails the
check, and ``make check_floorplan_bad`` shows it refusing a bad floorplan
and one bad chain case for each scan rule (``tests/cases/scan_chain_*``).
The same check runs on the routed DEF in ``make signoff``.

==================  ============================================================
Check               Rule
==================  ============================================================
utilization         cells and memories over the core, 51 to 55%
aspect              core width over height 1.55 to 1.65, width the longer side
outline             core within one site and one row of the settings
macro_orient        every memory in R0 or MX
macro_halo          every memory has a halo of at least ``MACRO_HALO``
keep_out            no row and no cell inside a memory or its halo
macro_arrangement   every memory faces and stands as in section 2
pin_edges           every signal pin on its edge of section 3
routing_layers      signal layers within Metal1 to TopMetal1, up to TopMetal1
pin_layers          no pin or track above TopMetal1, supply pins on TopMetal1
scan_chains         each chain runs from ``scan_in[k]`` to ``scan_out[k]``
scan_cover          every scan flop is on a chain
scan_balance        the longest chain at most 1% longer than the shortest, in
                    flops, lockup latches not counted
scan_sync_order     each synchronizer's first stage is followed by its second
==================  ============================================================

The flow check (``make check_flow``) reads the placed DEF, the libraries and
the functional constraints in the router's own session, and holds them to
the rules in the table below. Every rule is checked on every run, and any
fault, warning or stop fails the target.

==================  ============================================================
Check               Rule
==================  ============================================================
sdc_read            the constraints read without a warning, so no query of
                    theirs matches nothing
constrained         ``check_setup`` finds no unconstrained endpoint, no output
                    without a delay, no unclocked register, no register on two
                    clocks, no loop and no unconnected generated clock
placement           ``check_placement`` finds no fault
macro_orient        every memory in R0 or MX
macro_inside        every memory inside the core
macro_grid          every memory on the site and row grid and the
                    manufacturing grid
macro_halo          every memory has a halo in the database
macro_overlap       no two memories overlap
keep_out            no memory and no cell inside another memory's halo
supply_pins         every supply pin of every instance on a net of its kind
power_grid_VDD      ``check_power_grid`` finds every shape of VDD joined to the
                    block's supply pins
power_grid_VSS      the same for VSS
==================  ============================================================

The bad cases in ``tests/cases/flow_*`` each break one rule, and each names
the check that must refuse it in a line ``# expect:``. A case in SDC replaces
the functional constraints, and a script changes the placed layout before
the checks. ``make check_flow_bad`` fails unless every case is refused by its
named check. The cases are given in the table below.

============================  ==============  ==================================
Case                          Check           Fault
============================  ==============  ==================================
flow_unconstrained.sdc        constrained     ``dac_valid`` without output delay
flow_unmatched.sdc            sdc_read        an exception on a missing register
flow_macro_overlap.tcl        macro_overlap   one bank moved onto the other
flow_macro_off_grid.tcl       macro_grid      a bank moved by half a site
flow_macro_outside.tcl        macro_inside    a memory moved past the core edge
flow_macro_rotated.tcl        macro_orient    a bank turned by 180 degrees
flow_macro_in_halo.tcl        keep_out        a bank 3.68 um below the other
flow_supply_open.tcl          supply_pins     a cell added without supply nets
============================  ==============  ==================================

7  Outline proposed at RTL freeze
=================================

The first routed pass (run 07) has 1,199,170 um2 of cells, without filler,
and 852,586 um2 of memories. The outline proposed at RTL freeze keeps that
area at 53% and 1.6:1, as the table below derives.

==============================================  ==============
Item                                            Value
==============================================  ==============
Cells and memories, routed                      2,051,756 um2
Core area at 53%                                3.871 mm2
Core at 1.6:1                                   2,488.77 x 1,555.48 um
Core on the site and row grid                   2,488.80 x 1,557.36 um
Utilization in that core                        52.94%
Die (core margins 10.08 um and 11.34 um)        2,508.96 x 1,580.04 um
Die area                                        3,964,257 um2
==============================================  ==============

On this outline the memories keep the arrangement and halos of section 2,
and the channels between them and the pin spans of section 3 scale with the
core. The floorplan check passes every rule on the stitched and on the
routed layout of run 11, at 52.60% routed utilization, and global routing
of run 11 ends with no overflow.

8  Twelve-channel derivative
============================

The derivative ``maritime_cmb12`` (specification, section 14) keeps the
arrangement of sections 2 to 6 with an eighth memory, engine 2's code
memory. Its settings are those of the block, with the outline, the memory
count and ``NORTH_ENGINES`` set in flow/maritime_cmb12.mk. Engine 2's code
memory stands in the north-east corner, pins facing south, above the
combiner and the DAC pins and clear of the east pin span. Engine 1's code
memory stands two halos west of it, so the north edge holds three code
memories and the ring pins keep the gap between engines 0 and 1. The south
edge, the parameter banks and the order of the pin spans are unchanged.

The memories of the derivative are placed as given in the table below.

==================================  ======  =========  ======================  =================
Instance                            Orient  Pins face  Corner (um, die)        Place
==================================  ======  =========  ======================  =================
u_track_code/u_code_ram             MX      north      10.08, 11.34            south edge, west
u_ingest/u_delay_ram0               MX      north      1,239.84, 11.34         south edge
u_ingest/u_delay_ram1               MX      north      1,965.60, 11.34         south edge, east
g_engine[0].u_engine/u_code_ram     R0      south      10.08, 1,470.42         north edge, west
g_engine[1].u_engine/u_code_ram     R0      south      1,042.08, 1,470.42      north edge
g_engine[2].u_engine/u_code_ram     R0      south      1,866.72, 1,470.42      north-east corner
u_ring/u_bank0                      MX      north      938.40, 854.28          centre
u_ring/u_bank1                      R0      south      938.40, 748.44          centre
==================================  ======  =========  ======================  =================

The pin spans, measured from the memories' places inside their halos as in
section 3, are given in the table below.

======  ==============================================  ======================  =======
Edge    Ports                                           Span (um, die)          Layer
======  ==============================================  ======================  =======
South   ``clk_main rst_main_n sample_sync test_mode``   814.56 to 1,219.84      Metal2
        ``scan_en scan_in scan_out``
North   ``clk_ring rst_ring_n ring_in_* ring_out_*``    814.56 to 1,022.08      Metal2
West    ``replay_data replay_valid``                    222.68 to 1,450.42      Metal3
East    ``dac_data dac_valid``                          251.11 to 1,450.42      Metal3
======  ==============================================  ======================  =======

The outline was sized from a trial placement at 53% and then checked on
the routed area of the first full pass, as the table below derives. The
trial placement (run 19) had 1,253,874 um2 of placed cells. The release's
cells grew by 4.4% from placement to routing (1,136,562 to 1,186,264 um2),
which gives 1,308,706 um2 routed.

==============================================  ==============
Item                                            Value
==============================================  ==============
Cells, routed estimate from run 19              1,308,706 um2
Memories, eight                                 1,002,688 um2
Core area at 53%                                4.361 mm2
Core at 1.6:1                                   2,641.6 x 1,651.0 um
Core on the site and row grid                   2,641.44 x 1,651.86 um
Die (core margins 10.08 um and 11.34 um)        2,661.60 x 1,674.54 um
Die area                                        4,456,956 um2
Cells of the first full pass (run 20), routed   1,312,561 um2
Utilization of run 20 in that core              53.06%
==============================================  ==============

The first full pass sits at 53.06%, within 0.1 point of 53%, so the outline
was fixed as sized. A core at exactly 53% would be 2.4 um wider. The die
area lies inside the limits' goal of 4,328,000 to 4,663,000 um2. The power
grid is built by the same script, which finds the memories and their
supply bars by query, and the static drop is fed at the crossings of the
same assumed chip grid, one VDD and one VSS TopMetal2 stripe in every 180
um, with the feed points generated from the derivative's routed DEF. The
floorplan check holds the derivative to the rules of section 6 with engine
2's memory in the north-east corner.

9  135 MHz speed grade
======================

The speed grade ``maritime_cmb12_135`` (specification, section 15) keeps
the floorplan of section 8 exactly: outline, core, memory places and
orientations, pin spans, power grid and the feed points of the assumed chip
grid. Its settings, flow/maritime_cmb12_135.mk, include those of the
derivative and set only its constraints, its pin places, the memory clock
windows below, a setup margin for the repair on the global routes and a
closure ECO after routing. The pin placer places the pins within their
spans for the netlist at hand, and it moved 82 of the 83 signal pins of the
speed grade's first routed layout within their spans, so the speed grade
places every signal pin at release 1.2's place instead.
flow/maritime_cmb12_pins.tcl holds those places, generated by
scripts/pin_places.py from release 1.2's routed layout. The own check
``check_footprint`` compares the speed grade's abstract and routed layout
with release 1.2's: the outline and die area, every pin's layer and shapes,
every memory's master, place and orientation, and the supply shapes of the
abstract and the TopMetal1 straps of the layout.

9.1  SRAM read budget
---------------------

At 7.407 ns the SRAM reads bind the grade, since each memory output is
captured by a scan flop at its pins with no logic in between. The budget of
each read at the slow corner is derived in the table below from the kit's
Liberty views at the routed clock edge and output load of run 33, with the
5% OCV derate, the capture register's own cell and 0.222 ns of setup
uncertainty. "Zero skew" is the slack that the read would have if its
memory and its capture register were clocked alike with OCV and pessimism
removal.

======================  ==========  ========  ===========  ================  =======  =========
Read                    Clock edge  Load      Access,      Capture cell      Setup    Zero skew
                        at the pin  (pF)      derated
======================  ==========  ========  ===========  ================  =======  =========
delay line, B_DOUT      0.182 ns    0.006     6.952 ns     sg13g2_sdfrbpq_2  0.322    -0.089
engine code, A_DOUT     0.053 ns    0.007     6.771 ns     sg13g2_sdfrbpq_1  0.322    +0.092
tracking code, A_DOUT   0.055 ns    0.016     6.795 ns     sg13g2_sdfrbpq_1  0.324    +0.066
bank, A_DOUT            0.104 ns    0.006     5.466 ns     sg13g2_sdfrbpq_1  0.497    +0.653
======================  ==========  ========  ===========  ================  =======  =========

The access times equal the plan's estimates (6.94 ns for the delay lines
and 6.80 ns for the code memories with the derate). The scan flop's setup
of 0.32 ns against 0.18 ns for a plain flop is what takes the delay-line
read below zero at zero skew. The bank read's setup is larger because its
data reaches the capture register through the copy path's buffer, which
leaves a slow edge at D, and it still keeps 0.65 ns.

9.2  Memory clock windows
-------------------------

A memory clock pin that is clocked earlier than its capture registers gives
its read the difference, the lead, and takes it from the paths into the
memory's inputs. The clock tree script measures each pin's lead against the
earliest register that its port reads into, so that every read path has at
least that lead. The windows are given in the table below. The clock report
judges them on the routed layout.

==========================================  =================  =================
Pins                                        Routed window      Tree's aim
==========================================  =================  =================
delay lines, ``B_CLK`` (read port)          0.20 to 0.33 ns    0.20 to 0.24 ns
code memories, ``A_CLK``                    0.04 to 0.20 ns    0.08 to 0.12 ns
banks, and the delay lines' write ports     -0.06 to 0.10 ns   -0.05 to -0.01 ns
==========================================  =================  =================

The delay-line window is the plan's. Its least lead of 0.20 ns leaves the
read about +0.09 ns with the clock path's OCV, and its greatest keeps the
memory pins at 2.0 ns or later, above the 1.9 ns floor with the derate. The plan gave
the code memories no lead, since it counted their reads at +0.20 ns with a
plain capture flop. With the scan flop's setup and the OCV of the clock
paths that part below the common tree, three trees with no lead missed
setup on the code reads by 0.06 to 0.09 ns, and 0.07 ns after routing
(runs 25 to 27). The code
memories therefore take the least lead that gives their reads zero skew
with OCV, about 0.06 ns, within a window of 0.04 to 0.20 ns. The banks keep
no lead, so that the copy from one bank's capture registers into the other
bank keeps its skew within 0.6 ns, as the plan's review requires.

A pin with capture registers is hung on a tap of their own clock path, so
that the read shares the most tree with its capture. The routed leads came
out 0.02 ns below to 0.13 ns above the tree's estimate on placement
parasitics (runs 28 to 30), so the tree aims at the lower part of each
window. The closure ECO after routing then measures each lead on the
routes' own parasitics and resizes the pin's clock buffer, from
sg13g2_buf_4 up, or adds one in front, where a lead lies outside its window,
and takes a pin up past its own clock buffer where the lead is short
(run 33: ``u_delay_ram0``'s read clock from 0.191 to 0.241 ns, the tracking
code memory from 0.323 to 0.155 ns). A pin that its buffer's sizing and
one buffer in front leave outside its window gets up to three more buffers
in a chain, each of the size that lands nearest the window's middle, while
one more lands nearer (run 50: release 1.6's tracking code memory from
0.401 ns, over its window, to 0.144 ns on the ECO's estimate with two
sg13g2_buf_4 in front, 0.128 ns in the clock report on the routed layout).

10  Power recovery
==================

The power recovery ``maritime_cmb12_lp`` (specification, section 16)
keeps the floorplan of section 8 exactly, as the speed grade does: outline,
core, memory places and orientations, pin places, power grid and the feed
points of the assumed chip grid. Its settings, flow/maritime_cmb12_lp.mk,
include those of the derivative and set only the pin places of
flow/maritime_cmb12_pins.tcl, the window in which the clock report judges
the memory leads, and the closure ECO after routing. The own check
``check_footprint`` compares its abstract and routed layout with release
1.2's.

The held slots add about 4,000 cells and 32,600 um2 to synthesis (run 36),
mainly the four-way selects of the slots and the slot gates. The
utilization after the clock tree rose from 52.85% to 54.01%, inside the
51 to 55% that the die must keep. A second change that held the tracking
and regeneration engines' state in slots too took it to 55.25% (run 37)
and was not carried.

The tree is built by the rules of release 1.2 (flow/cts.tcl with no memory
aims): each memory clock pin is clocked early by its own insertion delay,
and buffers are put in front of a pin that leads the main registers by more
than 0.3 ns. Each new slot gate is a node of the main tree, with the 176
flops of an engine slot or the 192 of a correlator slot below it. The clock
report names every gate of the block with the insertion window of its
registers, and judges each memory pin's lead over its earliest capture
register in a window of -0.10 to 0.40 ns, release 1.2's routed leads of
0.01 to 0.28 ns with 0.1 ns either side for the routes.

11  Spare cells
===============

The spare cell base ``maritime_cmb12_sp`` (specification, section 17)
keeps the floorplan of section 8 exactly, as the power recovery does, and
adds 50 clusters of spare cells. Its settings, flow/maritime_cmb12_sp.mk,
include those of release 1.4 and set the grid of eight columns and six rows
and the stage that stitching starts from. The stage ``spares``
(flow/spares.tcl) runs after global placement and before scan stitching and
the clock tree. It finds the rows and the macro rows by query, so that the
tree balances the spare flops and the chains take them in.

Each cluster holds the 20 cells given in the table below, 298 um2
from the kit LEF. The kit's fanout limit of 8 holds on tie nets too, so the
28 tied inputs of a cluster share four tie-low cells where the plan had
one.

=================  ======  ===============================================
Cell               Count   Connection in the base
=================  ======  ===============================================
sg13g2_sdfrbp_1    2       clock of the cluster, D tied low, reset tied
                           inactive, scan input and enable from the chains
sg13g2_inv_1       2       inputs tied low, output open
sg13g2_nand2_1     2       inputs tied low, output open
sg13g2_nor2_1      2       inputs tied low, output open
sg13g2_and2_1      1       inputs tied low, output open
sg13g2_or2_1       1       inputs tied low, output open
sg13g2_mux2_1      1       inputs tied low, output open
sg13g2_xor2_1      1       inputs tied low, output open
sg13g2_a21oi_1     1       inputs tied low, output open
sg13g2_o21ai_1     1       inputs tied low, output open
sg13g2_buf_4       1       input tied low, output open
sg13g2_tiehi       1       reset inputs of the two flops
sg13g2_tielo       4       every other tied input, at most 8 each
=================  ======  ===============================================

The 48 grid points are spread evenly over the core's width and over the
height between the south and north macro rows and their halos, about
330 um apart west to east and 200 um north to south. Two points, r2c3 and
r2c4, fall in the halo of bank 1's SRAM and move 26 um south to the nearest
free rows. One more cluster stands in each pin gap of the macro rows: the
north one beside the ring front end and the ``clk_ring`` pin, the south one
beside the clock root and the ``sample_sync`` capture. The cells of a
cluster are placed around its point and legalized, after which they are
fixed. The logic spares are dont_touch. The floorplan check's keep-out rule
holds for them as for every other cell.

The spare flops are clocked like the design's flops of their clock, on an
ungated branch: ``clk_main`` in 46 clusters, ``clk_ring`` after the ring's
test clock select in the north cluster, ``clk_half`` after its divider
gate in r1c4, the cluster nearest the estimator, and ``clk_qtr`` in r3c6,
the cluster nearest the combiner. The 100 flops lengthen the eight chains
from 1,847 and 1,848 flops to 1,859 and 1,860.

The spares add 14,878 um2 to the cells, and the routed utilization is
54.81% in run 42's sign-off, under the 55% ceiling. The spare report
(integration notes, section 12) gives each cluster's place and the reach of
the grid.

