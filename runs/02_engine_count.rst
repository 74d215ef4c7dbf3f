..  ===========================================================================
..  02_engine_count.rst : choice of SYNTH_ENGINES from the first synthesis
..  ===========================================================================

======================================
Run 02: number of synthetic engines
======================================

1  Run
======

The whole RTL was synthesized at 8.510 ns with ``SYNTH_ENGINES`` at 3 (run
01a, ``make synth``) and again at 2 (the same script with the parameter set
on the command line of synthesis). Both counts come from the synthesis
netlist with the unit hierarchy kept for counting, before scan and
placement.

2  Counts
=========

The cells of each unit in the two netlists are given in the table below.

======================  ===========  ===========
Unit                    3 engines    2 engines
======================  ===========  ===========
each engine             3,194-3,246  3,185-3,190
u_regen                 8,346        8,288
u_track                 6,905        6,718
u_estimator             4,850        4,732
u_ring                  3,924        3,684
u_correlator            3,901        3,865
u_combiner              2,646        2,314
u_ingest                584          580
top (port registers)    567          426
u_track_code            285          280
u_clocking              173          173
Total                   41,863       37,435
======================  ===========  ===========

3  Decision
===========

Two engines give 37,435 cells, 6,435 above the planned 31,000, and three
give 41,863, 10,863 above it. Four engines would be further off still.
``SYNTH_ENGINES`` is therefore set to 2: the block has 8 synthetic channels
and seven SRAMs. The excess over the plan lies in the tracking complex, whose
four units are 23,600 cells against a planned 15,000. The regeneration
engine's snapshot store (16 snapshots of 197 bits in flops), the held host
parameters of the tracking engine and the estimator's 18 x 18 multiplier
account for most of it.

4  Not checked
==============

Placement of the two-engine netlist follows in a later run. The counts
include the registers that synthesis is told to keep for the sign-off
register pairing, about 5% of the total.
