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

The plan's first estimate is derived in the table below.

==============================================  ==============
Item                                            Value
==============================================  ==============
Cells after scan insertion                      31,000
Mean cell area                                  25 um2
Cell area                                       775,000 um2
Tree, repair and hold padding (20%)             155,000 um2
Memory area (section 2)                         1,002,688 um2
Core area at 53%                                3.647 mm2
Core at 1.6:1                                   2,416 x 1,510 um
First core                                      2,430 x 1,520 um
==============================================  ==============

The first placement of the whole RTL came out at 60.5% in that core. The
netlist has 40,164 cells, 14,362 of them flops, where the plan counted on
31,000 cells in all, and scan and placement repair raise the cell area to
1,229,800 um2. The outline was sized again from that placement, as the table
below shows.

==============================================  ==============
Item                                            Value
==============================================  ==============
Placed cell area, first placement               1,229,800 um2
Memory area                                     1,002,688 um2
Core area at 53%                                4.212 mm2
Core at 1.6:1                                   2,596 x 1,623 um
Core as set (``CORE_WIDTH``, ``CORE_HEIGHT``)   2,600 x 1,625 um
Core after snapping to sites and rows           2,599.68 x 1,621.62 um
Die (core margins 10.08 um and 11.34 um)        2,619.84 x 1,644.30 um
==============================================  ==============

The core edges lie on the 0.48 um site grid and the 3.78 um row grid, so the
cell pins fall on the routing tracks. The outline is fixed again from the
area of the first routed pass.

2  Memories
===========

Every memory is placed in R0 or MX, never rotated, so that its supply bars
stay upright on Metal4 and its pin edge faces north or south. All signal pins
of the three macros lie on the edge that is south in R0. Signals cross the
memories on Metal5 and TopMetal1 only, since the macros block Metal1 to
Metal4.

The macros are listed in the table below.

================================  ========  ===========  ==========
Macro                             Count     Size (um)    Area (um2)
================================  ========  ===========  ==========
RM_IHPSG13_2P_512x32_c2_bm_bist   2         685.49 x     301,300
                                            219.77
RM_IHPSG13_1P_512x64_c2_bm_bist   4         784.48 x     600,410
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
u_ingest/u_delay_ram0              MX      north      1,188.48, 0         south edge
u_ingest/u_delay_ram1              MX      north      1,913.76, 0         south edge, east
g_engine[0].u_engine/u_code_ram    R0      south      0, 1,428.84         north edge, west
g_engine[1].u_engine/u_code_ram    R0      south      1,004.16, 1,428.84  north edge
g_engine[2].u_engine/u_code_ram    R0      south      1,814.88, 1,099.98  east half, inside
u_ring/u_bank0                     MX      north      907.20, 812.70      centre, upper
u_ring/u_bank1                     R0      south      907.20, 740.88      centre, lower
=================================  ======  =========  ==================  =================

The two delay-line memories are 40 um apart and flush with the east edge.
Engine 2's code memory is 330 um (``ENGINE2_DROP``) below the north edge, so
that its engine, the combiner and the DAC port lie between it and the delay
line, next to the DAC pins. The parameter banks stand back to back, 10 um
apart (``BANK_GAP``) before the snap to the rows, which leaves 7.46 um, with
their pins facing the engines above and the tracking logic below.

Every memory has a halo of 20 um (``MACRO_HALO``), written to the database,
and the rows are cut around each memory and its halo, so that no cell is
placed there.

3  Pins
=======

The signal pins are placed in the spans given in the table below. Each span
is measured from the memories' places, inside their halos.

======  ==============================================  ======================  =======
Edge    Ports                                           Span (um, die)          Layer
======  ==============================================  ======================  =======
South   ``clk_main rst_main_n sample_sync test_mode``   814.56 to 1,178.56      Metal2
        ``scan_en scan_in scan_out``
North   ``clk_ring rst_ring_n ring_in_* ring_out_*``    814.56 to 994.24        Metal2
West    ``replay_data replay_valid``                    222.68 to 1,420.18      Metal3
East    ``dac_data dac_valid``                          251.11 to 1,091.32      Metal3
======  ==============================================  ======================  =======

The south span is the 404 um gap between the tracking code memory and the
delay line. It also holds the root of the main clock tree. The north span is
the 220 um gap (``NORTH_GAP``) between the code memories of engines 0 and 1,
where the ring front end is placed.

4  Power grid
=============

The core grid consists of Metal1 rails along the rows and TopMetal1 straps,
which are the block's supply pins. TopMetal2 belongs to the chip grid and is
not used by the block. The rails join the straps through stacked vias at
every crossing.

The grid layers are given in the table below.

============  ==========  =========  ============  ==================================
Layer         Direction   Width      Pitch         Use
============  ==========  =========  ============  ==================================
Metal1        horizontal  0.44 um    rows          cell rails
Metal5        horizontal  4.0 um     30 um         memory straps, in memory grids
TopMetal1     vertical    4.0 um     75.6 um       block supply pins, VDD and VSS
                                                   37.8 um apart, offset 13.6 um
============  ==========  =========  ============  ==================================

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
1 um, because a grid's halo removes a neighbour's straps inside it, and the
two banks stand closer together than the 20 um placement halo.

The static drop must stay within 2.5% of the supply.

5  Scan and placement
=====================

After the floorplan every ``sg13g2_dfrbp*`` flop is replaced by its scan twin
``sg13g2_sdfrbp*`` under the same name. The scan enable is taken from
``scan_en``, and each scan input is tied to the flop's own output until the
chains are stitched by place after global placement.

Placement aims at a density of 0.60 (``PLACE_DENSITY``). Ports are buffered,
and ``scan_en`` gets its buffer tree in the electrical repair after global
placement, although the functional constraints hold it at 0.

6  Checks
=========

The floorplan check (``make check_floorplan``) reads the placed DEF, the
settings and the LEF files, and holds them to the rules in the table below.
A missing input or a line that it cannot read fails the check, and
``make check_floorplan_bad`` shows it refusing a bad case.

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
==================  ============================================================
