..  ===========================================================================
..  05_clock_gates.rst : divided clocks by clock gates, runs 08 to 11
..  ===========================================================================

=========================================
Runs 08 to 11: divided clocks by gates
=========================================

1  Cause
========

The project's clock report on run 07 failed three slow-corner items::

  FAIL  insertion clk_main dividers   1.241 to 1.394 ns, window 1.9 to 2.7
  FAIL  skew clk_main                 1.151 ns, limit 0.6
  FAIL  pair clk_main to clk_main     0.957 ns over 120636 register pairs, limit 0.6

The stage delays of the clock path to the latest ``clk_half`` sink of run
07 were read from the routed layout at the slow corner. From the divider's
clock pin, its clock-to-output took 0.313 ns, the shift-mode mux 0.215 ns
and the divided tree of four levels 0.555 ns. A divided sink within 0.6 ns
of the main registers therefore needed the divider about 1.1 ns ahead of
them, and a divider is itself a ``clk_main`` sink that must stay in the main
band. The tree script had hung the dividers 1.0 ns early for that reason.

2  Fix
======

Each divided clock is now a kit clock gate on ``clk_main`` (specification,
sections 2.1 and 2.6). The gate's enable is the sequencer's next state and
its test enable is ``test_mode``. A gate is not a register, so the tree
script takes it off ``clk_main`` before the tree is built and hangs it on
the tap that puts its registers 0.25 ns after the main registers' mean.
The generated clocks are declared by their edges on the gate outputs. The
change was reviewed against the specification alone (design review, D1 to
D4).

3  Runs
=======

Each run took its commit through ``make gds`` at eight threads, about three
minutes, and then ``make clock_report``. The figures are from the routed
layout at the slow corner.

====  =======  ==================  ===============  ================  ================  ========
Run   Commit   clk_main registers  SRAM clock pins  clk_half          clk_qtr           Report
====  =======  ==================  ===============  ================  ================  ========
07    dd480ef  2.09 to 2.39 ns     1.93 to 2.14 ns  2.50 to 2.53 ns   2.49 to 2.54 ns   3 fail
08    a7a8fed  2.35 to 2.65 ns     2.20 to 2.36 ns  2.72 to 2.76 ns   2.60 to 2.62 ns   pass
09    ba67b6e  2.62 to 2.80 ns     2.44 to 2.52 ns  2.34 to 2.37 ns   2.50 to 2.53 ns   1 fail
10    note     2.20 to 2.36 ns     2.02 to 2.10 ns  2.26 to 2.29 ns   2.51 to 2.54 ns   pass
11    588fc23  2.30 to 2.48 ns     2.11 to 2.22 ns  2.30 to 2.33 ns   2.60 to 2.63 ns   pass
====  =======  ==================  ===============  ================  ================  ========

Run 08 passed every item of the clock report at both corners, and a
sign-off run of the timing, layout, power and IR checks on it passed all of
them (setup +1.15 ns, hold +0.054 ns, IR drop 0.13% at the feed points of
the assumed chip grid). The review then found that the ``clk_qtr`` gate of
run 08 opened before phases 0 and 1, so ``clk_qtr`` rose twice per slot.
The bench had passed with it. Run 09 has the corrected enable and the
balanced scan chains.

In run 09 the main registers rose to 2.80 ns. The gates and the ring mux's
test input had been hung on the first root buffer, with their buffers
beside the far pins, so the root drove 0.39 pF and took 0.30 ns where the
other root buffers took 0.10 ns. Every main register moved with it, after
the divided aim had been set against the earlier mean. The first buffer of
a hang now stands beside its tap, and the divided aim reads the main mean
afresh. Run 10 repeated run 09's clock tree stage on the same placement with
that script, before its commit, and then routed. Its main registers lie
2.20 to 2.36 ns and the memories 2.02 to 2.10 ns, so the root target was
raised from 2.25 to 2.35 ns to keep the memories clear of 1.9 ns. Run 11 is
the whole flow of that commit, 588fc23, and passes every item of the clock
report at both corners, with ``clk_main`` skew 0.37 ns and the memories
0.21 ns above the window's floor.

The divided path of run 08, from the gate's clock pin, took 0.169 ns in the
gate and 0.910 ns in a divided tree of six levels, about as long as before,
but the gate itself now sits at 1.55 ns with no window of its own.

4  Not run
==========

Runs 09 to 11 had no sign-off run. Run 10 was built in a scratch folder
from run 09's placement and is not rebuilt from a commit of its own. The
build folders of runs 08 to 10 were later overwritten by run 11, so only
the figures above remain of them.
