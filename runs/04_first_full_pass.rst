..  ===========================================================================
..  04_first_full_pass.rst : first routed passes and whole sign-off runs
..  ===========================================================================

=========================================
Runs 04 to 07: first routed passes
=========================================

1  Runs
=======

Each run took the two-engine RTL of its commit through ``make gds views``
at eight threads (about three minutes) and then the whole sign-off,
``signoff run signoff/maritime_cmb.toml -D build=build/runNN``, in both
modes at the slow, typical and fast corners (about 38 minutes, of which the
kit's DRC deck takes 21).

2  Run 04
=========

The first whole sign-off passed 25 checks, DRC and LVS among them, and
failed five. The report lines were::

  ERROR mutants      Yosys cannot read the RTL: ... simple if-else pattern expected
  FAIL  antenna      net10894 on Metal4 at u_track_code/u_code_ram/u_macro/A_ADDR[3]
                     (ratio 235.27, at most 200.00)
  FAIL  clocks       port_skew/shift/slow_1p08V_125C/clk_main: 1.3696 ns (at most 1.2),
                     u_clocking/qtr_divider$_DFF_PP0_/CLK at 1.216, mean 2.586
  FAIL  rtl          77 of 13377 registers' next states differ from the RTL:
                     u_ring.answer_mark[10] ...
  ERROR record       runs/signoff.csv has no row for maritime_cmb

The causes and fixes were:

- The flags that start the RTL assertions at the first reset had an
  asynchronous edge and no else branch, which the mutation reader refuses.
  They now hold their value in the else branch.
- The router's antenna repair used a 10% margin. It now uses 30%.
- In the shift mode every flop is a register on the reset port's path, and
  the dividers sat 1.37 ns ahead of the mean clock arrival. They now lead by
  1.0 ns at most when the tree is built.
- The ring node's ``answer_mark`` was an unpacked array whose first index
  was not 0, and synthesis numbered its bits from 0. It is now a packed
  vector.
- The estimator kept a clock gate in the ``clk_half`` tree, which put the
  ``clk_half`` sinks at 2.95 ns in run 04 and 3.11 ns on the next netlist,
  against the 3.0 ns window. The gate was removed; its registers already
  load only under the program's enables.

3  Run 05
=========

Antenna, clocks and every other layout and timing check passed. Two checks
still failed::

  FAIL  rtl          39 of 13406 registers' next states differ from the RTL:
                     u_ring.line_valid[10] ...
  FAIL  mutants      all: 83.333 % (at least 85), 25 of 30 caught

The forwarding line had the same unpacked-array naming fault as
``answer_mark`` and was packed in the same way. The five mutants that
survive change nothing that the specification fixes at an output (engine
wake, the code arbiter's grant order, an unreset first synchronizer stage,
the correlator's valid stuck at 1, and the test-mode select of the main
side's ring-reset indication). They stand in signoff/pending.

4  Run 06
=========

The RTL change moved placement, setup repair after the tree ran, and its
gate cloning copied the ``clk_ring`` mux with the copies' test inputs left
undriven::

  FAIL  structure    4 undriven nets and pins ...: clone_1_u_clocking_u_ring_mux_u_cell.A1 ...
  FAIL  equiv        650 of 13384 registers' clocks and edges differ ...

Timing repair now runs with gate cloning off. The run was stopped after
these two results.

5  Comparison
=============

The figures of the routed layouts are given in the table below, from the
flow's own reports at the slow corner (setup) and fast corner (hold).

=================================  =========  =========  =========
Figure                             Run 04     Run 05     Run 06
=================================  =========  =========  =========
clk_main setup WNS (ns)            0.962      1.063      0.979
clk_main hold WNS (ns)             0.061      -0.054     0.050
clk_main register latency (ns)     2.33-2.65  2.33-2.52  2.10-2.34
clk_half register latency (ns)     2.91-2.96  2.70-2.72  2.50-2.54
clk_qtr register latency (ns)      2.46-2.49  2.67-2.69  2.50-2.55
divider clock pins (ns)            1.16-1.18  1.44-1.57  1.24-1.39
global route overflow              0          0          0
router DRC                         0          0          0
utilization after the tree (%)     --         53.91      53.99
=================================  =========  =========  =========

The hold figure of run 05 includes the flow's own 0.1 ns margin into the
SRAMs; sign-off's slack check, which holds to the constraints' 0.05 ns,
passed on run 05.

6  Run 07
=========

Run 06 again with the tree builder told to keep gates single (its own
option, wrapped in tools/). The whole sign-off, run with ``--record``, gave::

  SIGNOFF OPEN maritime_cmb (not signed off): 28 passed; open: mutants

Setup slack is +0.930 ns and hold slack +0.052 ns over both modes and all
corners, DRC, LVS, antenna and routing are clean, and the static drop is
0.07% with ideal supplies on every TopMetal1 pin. runs/signoff/ holds
excerpts of this run and of the project's own checks on the same layout.
The project's clock report failed three slow-corner items, all from the
divider flops at 1.24 to 1.39 ns (window 1.9 to 2.7 ns): ``clk_main``
insertion of the dividers, ``clk_main`` skew 1.15 ns, and the same-clock
launch-capture pair into the dividers 0.96 ns. Every cross-clock pair is
within 0.38 ns. The dividers lead by about 1 ns because their own trees take
about 1.2 ns from the divider clock pin; placing them at the planned 2.05 ns
needs shorter divided trees, which is the next layout work.

The hold column of runs/runs.csv is the flow's own report, which adds a
0.1 ns margin into the SRAMs; sign-off holds to the constraints' 0.05 ns.
