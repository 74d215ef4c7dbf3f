..  ===========================================================================
..  integration.rst : notes for chip integration of Maritime-CMB
..  ===========================================================================

=================================
Maritime-CMB integration notes
=================================

1  Hand-off views
=================

The block is delivered as one flat level, ``maritime_cmb``, with the views
below. Each is built by ``make`` from the repository.

=========================  ==================================================
View                       Use
=========================  ==================================================
GDS                        the block's layout with the seven SRAMs merged
LEF                        abstract for the chip's placement and routing
Liberty, slow and fast     timing model at 1.08 V 125 C and 1.32 V -40 C
Verilog netlist            the routed netlist, with scan
SPEF                       parasitics of the routed block
SDC                        constraints for the modes ``func`` and ``shift``
=========================  ==================================================

2  Clocks and resets
====================

``clk_main`` comes from the chip's pad clock at 117.5 MHz and ``clk_ring``
from the control ring at 20 MHz. The block divides ``clk_main`` by two and
four itself, so no divided clock is supplied from outside. Insertion delay
from the clock pin to the port registers is built to match the neighbouring
blocks' port registers at 2.3 ns: ``clk_main`` sinks lie between 1.9 and
2.7 ns and ``clk_ring`` sinks below 2.7 ns.

The two resets are asynchronous and may be asserted at any time. Each must be
held low for at least 250 ns. A reset of one side alone leaves the other side
running, as the specification, section 2.4 describes.

3  Sample interface
===================

The playback engine must send one replay strobe per slot with a fixed phase
to ``sample_sync``, and ``sample_sync`` must be a one-cycle strobe. The DAC
interface block takes one sample per slot with ``dac_valid``. The replay to
DAC latency is exactly 2,052 sample periods, independent of the input, and is
the figure to which the simulator's time reference is calibrated.

4  Host software rules
======================

The host must load a code into a code memory before it enables a channel that
uses it, and must not overwrite the words of a code that a channel or
regeneration may still use. After a tracked satellite is changed, the words
of its old code become free when the satellite's regen pending bit in status
word 1 clears. Parameter changes are written to the standby bank and take
effect at the epoch mark after the arm command.

5  Power and supply
===================

The supply pins are the TopMetal1 stripes, to be joined by the chip's
TopMetal2 grid. The static drop inside the block stays within 2.5% of the
supply, which is the block's share of the chip's drop budget.
