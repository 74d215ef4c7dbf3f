..  ===========================================================================
..  specification.rst : Maritime-CMB block specification
..  ===========================================================================

=================================
Maritime-CMB signal combiner
=================================

1  Description
==============

Maritime-CMB is the signal combiner of a GNSS record-and-playback simulator.
One instance serves each RF band. The block delays a recorded 8-bit I/Q
stream by 2,048 samples, tracks up to four recorded satellites on the live
stream, regenerates their prompt replicas in step with the delayed stream,
subtracts them, adds synthetic channels and drives 12-bit I/Q to the DAC
interface at 29.375 Msps.

The block is hardened flat as one level, ``maritime_cmb``, on IHP SG13G2 with
kit SRAMs. The sizing parameter ``SYNTH_ENGINES`` sets the number of
synthetic channel engines, each with four channels and its own code memory,
and 2 to 4 are supported. The block is built with two engines (8 synthetic
channels), the value whose first synthesis came nearest the planned 31,000
cells. Two engines give seven SRAMs, where the planned three give eight.
Ports, registers and the ring protocol are given in the interface
specification.

The planned size was about 31,000 cells and is corrected to about 37,000 at
two engines. Synthesis of the RTL at freeze gave 37,158 cells in run 07.
The tracking complex (tracking engine, correlators, loop estimator and
regeneration engine) takes about 23,300 cells against the 15,000 first estimated, while each synthetic engine is
about 3,200 as planned. The tracking complex is larger because the snapshot
store holds 16 snapshots of 197 flops each, the host parameters are held in
registers while the estimator runs, and the 18x18 multiply-accumulate with
its operand selection is larger than a plain multiplier.

The cells per unit are given in the table below.

==========================  ===========
Unit                        Cells
==========================  ===========
regeneration engine         8,006
tracking engine             6,655
loop estimator              4,744
correlators                 3,850
ring node                   3,725
synthetic engine 0          3,200
synthetic engine 1          3,225
combiner                    2,327
ingest                      579
tracking code memory port   283
clocking                    175
top level                   389
total                       37,158
==========================  ===========

In this document a *slot* is one sample period of four ``clk_main`` cycles,
*NCH* is the number of channel slots, ``4 * SYNTH_ENGINES + 4``, and *TS* is
the first tracked-satellite channel slot, ``4 * SYNTH_ENGINES``.

2  Clocking
===========

2.1  Clocks
-----------

The block has two clock pins. The divided clocks are made by two clock gates
(sg13g2_slgcp_1) on ``clk_main``, whose enables come from the slot sequencer
and whose test enable is ``test_mode``.

The clocks are listed in the table below.

=========  ====================  ===========  ===============  ================================
Clock      Source                Period (ns)  Setup uncert.    Contents
=========  ====================  ===========  ===============  ================================
clk_main   pin ``clk_main``      8.510        0.256            ingest, engines, tracking,
                                                               correlators, regeneration,
                                                               ring back end, DAC port
clk_half   gate, divide by 2     17.020       0.511            loop estimator
clk_qtr    gate, divide by 4     34.040       1.022            combiner
clk_ring   pin ``clk_ring``      50.0         1.5              ring front end
=========  ====================  ===========  ===============  ================================

Hold uncertainty is 0.05 ns on every clock. ``clk_half`` and ``clk_qtr`` are
generated clocks of ``clk_main`` with aligned rising edges. Each of their
pulses is one high phase of ``clk_main``, so ``clk_half`` is high for a
quarter of its period and ``clk_qtr`` for an eighth. The three are timed
together on every path. ``clk_ring`` is asynchronous to the others.

A gate's enable is the sequencer's next state: it is high in the cycle before
each ``clk_main`` edge that starts phase 0 (both gates) or phase 2
(``clk_half``). The gate's latch holds the enable while ``clk_main`` is high.
Each gate sits inside the main clock tree and roots its divided tree. The
clock gate replaced a divider flop and a shift-mode clock mux for each
divided clock after the first routed pass: the flop's clock-to-output, the
mux and the divided tree took 1.2 ns from the flop's clock pin, so the
divided sinks could not land within 0.6 ns of the main registers with the
flop itself inside the main clock's window. The gate is no register, so its
insertion delay is bound only by the setup check of its enable (section 2.6).

2.2  Slot sequencer
-------------------

Each ``clk_main`` cycle of a slot carries a slot phase, 0 to 3. Phase 0 is the
cycle that begins with a rising edge of ``clk_qtr``. ``clk_half`` rises at the
start of phases 0 and 2 and ``clk_qtr`` at the start of phase 0. Each is high
for the first half of that cycle.

Every slot has a slot number within its epoch, counted from 0 by a 15-bit
counter that wraps at 32,768. A *block start* is a slot whose number is a
multiple of 1,024. Slot 0 of every epoch is therefore a block start, and the
last block of a nominal epoch of 29,375 slots is 703 slots long. When the
counter wraps without a ``sample_sync`` the new slot 0 is a block start but
not an epoch start.

When ``rst_main_n`` is released the sequencer begins slot 0 of an epoch in
phase 0. This reset epoch is not an epoch mark: the correlators do not dump
and the loop estimator does not run at its start.

2.3  Epoch marks and re-phasing
-------------------------------

``sample_sync`` is captured by a port register at every rising edge of
``clk_main``. A cycle in which the captured value is 1 is a *sync cycle*.
The first slot that begins after a sync cycle is slot 0 of a new epoch, and
that epoch start is an *epoch mark*.

A sync cycle in phase 3 is aligned with the slot grid: the next cycle is
phase 0 of the new epoch's slot 0. A sync cycle in phase *p* of 0, 1 or 2
re-phases the sequencer. The slot in progress runs to phase 3, then *p* + 1
idle cycles follow, and the new epoch's slot 0 begins in the fifth cycle after
the sync cycle. No slot loses a phase and no divided period is shortened.

In an idle cycle no unit starts work, both divided clocks stay low, and every ``clk_main`` sample pipeline holds its state, including the
phases that it carries and its SRAM output captures. Host accesses go on. A
sync cycle that falls in an idle cycle is ignored. Where a slot holds two
sync cycles, the last one decides: each misaligned one counts as a re-phase,
and a sync cycle in phase 3 starts the new epoch in the next cycle. Each
re-phase increments the re-phase counter in status.

2.4  Resets
-----------

Both reset pins are active low, asserted asynchronously and released through
a two-flop synchronizer in each clock that they reset.

``rst_main_n`` resets every register on ``clk_main``, ``clk_half`` and
``clk_qtr``. The gates' enables are held at 0 until the ``clk_main`` reset
synchronizer releases, so the divided clocks stop low while the reset is
asserted and give their first edge together with slot 0. SRAM contents are kept. After release the
sequencer starts as in section 2.2, every channel is disabled, the active
parameter bank is bank 0, the commit is unarmed, every counter is zero and
the host registers hold their reset values. While ``rst_main_n`` is asserted
the ring front end keeps forwarding frames for other nodes and answers frames
addressed to this node with the not-ready bit set, without executing them.
The front end learns of the reset through its two-flop indication, so a
frame whose last byte arrives in the first two ``clk_ring`` cycles after
``rst_main_n`` falls is still accepted. Such a request, like any request that
the reset finds accepted, is dropped and answered with the response bit set,
the not-ready bit set and its data bytes unchanged (section 9.2).

With ``test_mode`` low, the registers that drive the enables, write
enables, addresses and write data of the parameter banks and code
memories, and the slot sequencer, which addresses the banks, take the
assertion of ``rst_main_n`` at a ``clk_main`` edge, from a flop without a
clear. Their controls so change only at clock edges, and a memory write in
progress at the assertion is done whole or not at all. When ``clk_main`` is
stopped through the reset, the first edge after it starts again completes
the access set up before it stopped, and the memories are idle from the
next edge.

``rst_ring_n`` resets the ring front end. Frames in progress are dropped and
``ring_out_valid`` is held at 0. The sample path is not affected.

Each side receives a synchronized indication of the other side's reset. The
indication clears only that side's half of the request and acknowledge
handshake, at a clock edge, after any SRAM access already issued has
completed. The request in flight is dropped and is not answered. The toggle
signals of the handshake are delayed by two destination cycles more than the
reset indication, and are ignored while the indication is active, so that a
reset of one side alone can never be taken as a new request. The data
registers of the crossing have no reset.

The minimum low time of each reset is given in the table below. It covers
the two-flop synchronizers of both sides, the toggle delay and an SRAM access
in progress.

===========  ================  ======================================
Reset        Minimum low time  Cleared state
===========  ================  ======================================
rst_main_n   250 ns            sample path, host registers, back end
rst_ring_n   250 ns            ring front end, request buffer
===========  ================  ======================================

After ``rst_ring_n`` rises, the ring front end takes a byte as byte 0 of a
frame only when ``ring_in_valid`` was low at the ``clk_ring`` edge before it,
from the third rising edge after the release on, or the fourth when the
release falls close to an edge. The bytes before that
frame are dropped, neither forwarded nor decoded, so no byte of a frame that
the reset cut leaves the node, and frames that follow it back to back are
dropped until ``ring_in_valid`` is low for a cycle. A frame whose byte 0
arrives at the third edge, with ``ring_in_valid`` low at the second, is the
first that can be taken. A frame that this node answers is executed only if
its last byte arrives after the indication of ``rst_main_n`` has cleared on
the ring side, which is at most four rising edges of ``clk_ring`` after
``rst_main_n`` rises.

In ``test_mode`` the synchronizers are bypassed and the reset pins drive the
flops directly.

2.5  Modes
----------

The two modes are listed in the table below.

=====  =========  =======  ===================================================
Mode   test_mode  scan_en  Clocking
=====  =========  =======  ===================================================
func   0          0        as in section 2.1
shift  1          1        ``clk_main`` at 40.0 ns clocks every flop; the
                           divided clock gates stay open and ``clk_ring``
                           is replaced by ``clk_main`` at a clock mux
=====  =========  =======  ===================================================

2.6  Clock trees
----------------

Insertion delay is measured from the clock pin at the slow corner. Every
``clk_main`` sink, SRAM clock pins included, must lie in one 0.6 ns band
inside 1.9 to 2.7 ns, every divided sink inside 1.9 to 3.0 ns and within
0.6 ns of each main register that it exchanges data with, and every
``clk_ring`` sink under 2.7 ns.

The divided trees are built behind their gates and join the main tree at a
tap chosen for them. With the main registers at about 2.3 to 2.5 ns (run 13),
the divided sinks are aimed 0.25 ns after the main registers' mean, so the path
from the tap to the divided sinks may take as long as the main tree below
the same tap allows. The stage delays of the path to the latest ``clk_half``
sink are given in the table below for the divider flop of the first routed
pass and for the clock gate, both on the routed layout at the slow corner.

==================================  ======================  ======================
Stage                               Divider flop (run 07)   Clock gate (run 08)
==================================  ======================  ======================
clock pin of divider or gate        1.324 ns                1.546 ns
clock-to-output                     0.313 ns                0.169 ns
shift-mode clock mux                0.215 ns                none
divided tree                        0.555 ns, 4 levels      0.910 ns, 6 levels
latest ``clk_half`` sink            2.407 ns                2.624 ns
``clk_main`` registers              2.09 to 2.39 ns         2.35 to 2.65 ns
==================================  ======================  ======================

In both cases the path from the clock pin of the divider or gate to the
divided sinks takes about 1.1 ns. A divider flop is a ``clk_main`` register,
so it must itself lie in the main band, and its divided sinks then come
about 1.1 ns after the band's early edge, past the 0.6 ns allowed. The gate
is not a register, so it is clocked from an earlier tap. Its insertion delay
is bound only by the setup check of its enable, which starts at the
sequencer's registers and has most of a ``clk_main`` period to spare.

3  Number formats
=================

3.1  Samples
------------

Replay samples are 8-bit two's complement I and Q. A slot without a replay
strobe takes the sample (0, 0). DAC samples are 12-bit two's complement.

3.2  Carrier table
------------------

A carrier phase is a 32-bit unsigned fraction of a cycle. Its top four bits
index the table below. ``cos[k]`` is round(31 cos(2 pi k / 16)) and
``sin[k]`` is ``cos[(k - 4) mod 16]``.

==  ===  ===  ==  ===  ===
k   cos  sin  k   cos  sin
==  ===  ===  ==  ===  ===
0   31   0    8   -31  0
1   29   12   9   -29  -12
2   22   22   10  -22  -22
3   12   29   11  -12  -29
4   0    31   12  0    -31
5   -12  29   13  12   -29
6   -22  22   14  22   -22
7   -29  12   15  29   -12
==  ===  ===  ==  ===  ===

3.3  Codes and chips
--------------------

A code of length *N* chips (2 to 16,383) starts at word *B* of a code memory.
Chip *i* is bit ``i mod 64`` of word ``(B + i / 64) mod 512`` (integer
division). A chip
bit of 0 is the value +1 and a bit of 1 is -1.

A code starts at bit 0 of its first word and takes *N* / 64 words, rounded
up. The word address wraps modulo 512, so a code whose base and length run
past word 511 continues from word 0. For example, a code of 10,230 chips at
*B* = 400 takes words 400 to 511 and 0 to 47.

A 512 x 64 code memory holds 32,768 chips, in ``maritime_cmb`` and
``maritime_cmb12`` alike. Four codes of up to 8,192 chips (128 words) fit in
one memory, but codes of 10,230 chips (160 words) fit only three to a memory.
A host that needs four such codes on one engine enables fewer channels of
that engine, or lets channels share one code's words with the same base and
length and their own phases. The tracking code memory likewise holds distinct
codes of 10,230 chips for at most three tracked satellites.

A code phase has a chip index *i* (14 bits, 0 to *N* - 1) and a fraction *f*
(32 bits). A code rate is a 32-bit unsigned number of chips per sample times
2^32, so every rate is below one chip per sample.

For BOC(1,1) the subcarrier bit is the top bit of the fraction, and the value
sent is the chip bit XOR the subcarrier bit. For BPSK the subcarrier bit is 0.

3.4  Channel parameters
-----------------------

Each channel slot has three 64-bit parameter words, held in the ring node's
parameter banks at word addresses 3c, 3c + 1 and 3c + 2 for channel slot c.
Slots 0 to TS - 1 are synthetic channels. Slot TS + s is tracked satellite s
(0 to 3).

The word layout is given in the table below. Reserved bits are written as 0
and read back as written.

======  =======  ============================================================
Word    Bits     Field
======  =======  ============================================================
0       63:32    carrier rate, two's complement, cycles per sample x 2^32
0       31:0     code rate, unsigned
1       63:32    carrier phase
1       31:18    code chip index
1       17:0     code fraction, bits 31:14 (bits 13:0 load as 0)
2       8:0      code base word *B*
2       22:9     code length *N*
2       30:23    amplitude, unsigned
2       31       enable
2       32       BOC(1,1) when 1, BPSK when 0
2       33       load phases: word 1 replaces the running phases
2       63:34    reserved
======  =======  ============================================================

4  Numerically controlled oscillators
=====================================

Every channel, synthetic or tracked, has a carrier NCO and a code NCO. The
state of a channel in slot *n* is its carrier phase *theta(n)*, chip index
*i(n)* and fraction *f(n)*. Its rates in slot *n* are *rc(n)* (carrier) and
*rk(n)* (code). The output of slot *n* uses the state of slot *n*. The next
state is:

- theta(n + 1) = theta(n) + rc(n), modulo 2^32.
- f(n + 1) = f(n) + rk(n), modulo 2^32. On a carry, the chip index advances
  by one and wraps from *N* - 1 to 0.

When new parameters apply in slot *n*, the rates, code base, length,
amplitude, enable and BOC bit take their new values in slot *n*. If the load
phases bit is set, *theta(n)*, *i(n)* and *f(n)* are taken from word 1
instead of from the recurrence.

After ``rst_main_n`` every channel is disabled, with all phases, rates,
lengths, bases and amplitudes zero. A chip index that is not below the
channel's length gives undefined chips until the host loads valid phases.

5  Synthetic channel engines
============================

5.1  Channel output
-------------------

Engine *e* serves channel slots 4e to 4e + 3, one per ``clk_main`` cycle. In
slot *n* an enabled channel contributes

- I = v x A x cos[k], Q = v x A x sin[k]

where *v* is the chip value (+1 or -1) of chip *i(n)*, modulated as in
section 3.3, *A* is the amplitude and *k* is bits 31:28 of *theta(n)*. A
disabled channel contributes 0. The engine sum of slot *n* is the sum of its
four channels, a 16-bit two's complement I and Q.

A disabled channel contributes 0 from the slot in which it is disabled, and
an engine whose channels are all disabled contributes 0 in every slot.

An engine is *quiet* in a slot in which every one of its channels is
disabled with a carrier and code rate of 0, and no channel's words are
staged for an apply, as they are in the slot before it. From the third consecutive quiet slot on, a clock gate stops the
engine's NCOs and sample pipeline for whole slots, so the zero sums of the
first two reach its output first and every channel keeps its phase. The gate
runs again in the first slot that is not quiet.

5.2  Code memory
----------------

Each engine has one 512 x 64 code memory. A channel keeps a window of code
words and fetches the next word ahead of need. A host write to a word that
an enabled channel of that engine may use in the next 2 slots gives undefined
chips for that channel. A host write or read of a code memory waits at most
16 ``clk_main`` cycles for a free memory cycle.

6  Tracking and regeneration
============================

6.1  Tracking engine
--------------------

The tracking engine serves tracked satellites 0 to 3, one per ``clk_main``
cycle. The NCO of satellite *s* in slot *n* belongs to the live replay sample
of slot *n*. Three chips are made from the code phase (*i*, *f*):

=========  ============================================  ======================
Replica    Chip index                                    Subcarrier bit (BOC)
=========  ============================================  ======================
early      *i* + 1 if f[31] = 1, else *i* (wrapping)     NOT f[31]
prompt     *i*                                           f[31]
late       *i* if f[31] = 1, else *i* - 1 (wrapping)     NOT f[31]
=========  ============================================  ======================

For BPSK the subcarrier bit is 0 for all three.

6.2  Block timing
-----------------

Every change to a tracked satellite takes effect only at a block start. At
each block start the following apply in order:

1. Results of the loop estimator that finished since the last block start
   (section 8) replace the carrier rate, code rate and, where estimated, the
   amplitude of each satellite that they cover. A result does not cover a
   satellite to which host parameters applied at a block start after its
   program read the rates (section 8.2).
2. Host parameters committed since the last block start (section 9.3) replace
   the satellite's parameters as in section 4, also when the copy of their
   slot ended in the cycle before the block start. They cancel the
   estimator's result for that satellite, and mark the satellite so that the
   estimator skips it when it processes the dump of the current epoch.
3. The tracking engine takes each satellite's snapshot: the phases of that
   slot and the rates, code base, length, enable, BOC bit and amplitude in
   force in it.

Host parameters need at least 24 slots between their apply slot and the
block start at which they take effect, so that the code words of the new
phase are fetched in time. A block start sooner than that gives undefined
chips for that satellite until the following block start. In a nominal epoch
the gap is over 1,000 slots.

6.3  Regeneration
-----------------

The delayed stream in slot *n* carries the live sample of slot *n* - 2,048.
The regeneration engine makes the prompt replica of each satellite for the
delayed stream. When the delayed stream reaches a block start it restarts
each satellite from that block start's snapshot, and between block starts it
runs the same NCO recurrence with the snapshot's rates. Its replica of live
slot *m* therefore equals the tracking engine's prompt replica of slot *m*:

- repI = sum over enabled satellites of v_P x A x cos[k]
- repQ = sum over enabled satellites of v_P x A x sin[k]

The snapshot store holds four snapshots per satellite. Block starts must be
such that at most four fall within any 2,049 consecutive slots, which holds
for any sequence of epochs of 1,024 slots or more. A snapshot is lost when
four stored snapshots already lie in the 2,048 slots before it: the sticky
overflow bit in status is set, a host change that it carried does not set
its regen pending bit, and the replica is undefined until 2,049 slots after
the next snapshot that is stored. A satellite that stays disabled throughout
adds 0 to it. The replica of a live slot before the first slot after
``rst_main_n`` is zero.

The regeneration engine shares the tracking code memory. A tracked
satellite's code words stay in use by regeneration for 2,048 slots after a
change stops using them. The status bit *regen pending* of a satellite is set
when host parameters apply to it at a block start, and cleared when
regeneration has restarted from the snapshot of the last block start at
which host parameters applied to it. While it is set
the host must not write the code words that the satellite used before the
change. The same rule as section 5.2 holds for the words in use.

7  Correlators
==============

The correlators hold 24 accumulators: early, prompt and late, I and Q, for
each satellite. For the live sample (rI, rQ) of slot *n* and an enabled
satellite, with *k* from the tracking carrier phase and *v_x* the chip value
of replica *x*:

- I_x += v_x x (rI x cos[k] + rQ x sin[k])
- Q_x += v_x x (rQ x cos[k] - rI x sin[k])

A disabled satellite adds 0. The accumulators are 32-bit two's complement and
wrap. Every epoch start clears them, so each holds the sum over the slots of
one epoch.

At each epoch mark the accumulated sums of the epoch that ended are copied to
the dump registers, unless the loop estimator's program is running, in which
case the dump is dropped and the dropped-epoch counter in status increments.
The dump registers change only on a ``clk_main`` edge on which ``clk_half``
rises, and are never read by the estimator on the edge at which they change.

8  Loop estimator
=================

8.1  Program
------------

The loop estimator runs on ``clk_half`` with one 18 x 18 signed multiplier
and a 40-bit accumulator. After each dump it runs a fixed program that
occupies epoch slots 1 to 64 of the epoch whose start caused the dump. It
reads, at its start, the dump registers, the host loop gains, and each
satellite's enable and rates. An epoch mark that falls in slots 1 to 64 of a
program has its dump dropped.

For a dump register *x*, the operand is op(x) = sat18(x >>> S), where *S* is
the host's dump shift, >>> is the arithmetic shift right and sat18 saturates
to -131,072 to 131,071. For each satellite that was enabled at the start and
is not marked by section 6.2, the program computes:

- a = op(PQ) x Kc, negated if op(PI) < 0.
  New carrier rate = carrier rate + (a >>> 16), modulo 2^32.
- b = op(EI)^2 + op(EQ)^2 - op(LI)^2 - op(LQ)^2, d = sat18(b >>> 18),
  c = d x Kk. New code rate = code rate + (c >>> 16), modulo 2^32.
- If Ka is not zero: new amplitude = min(255, (min(\|op(PI)\|, 131,071) x
  Ka) >>> 16). If Ka is zero the amplitude is not changed.

Kc and Kk are 18-bit two's complement and Ka is a 17-bit unsigned gain
(section 9.5). All products and sums are exact. The gains and the dump shift
are read in epoch slot 1, so a host register write less than two slots before
or after an epoch mark may take effect in that epoch's program or in the
next one.

8.2  Result
-----------

The results load at the first block start after slot 64 of the program, which
is block 1 of a nominal epoch (section 6.2). The marks of section 6.2 are taken
with the dump: a satellite whose host parameters applied in the epoch that
ended is skipped. A satellite whose host parameters apply at a block start
while the program runs, which is an epoch mark in slots 1 to 64 of the
program, gets no result from it, since the program read its old rates. The
other satellites of that result load as before.

9  Ring node and parameter banks
================================

9.1  Ring forwarding
--------------------

The ring carries 12-byte frames on ``clk_ring``. The bytes of a frame arrive
on consecutive cycles with ``ring_in_valid`` high, and frames may follow
each other without a gap. A byte leaves on ``ring_out_data`` exactly 40
``clk_ring`` cycles after it was captured. The frame format and commands are
given in the interface specification.

A frame whose response bit is set is forwarded unchanged. A burst of fewer
than twelve bytes is forwarded as received, with its first byte decremented
when it is non-zero and the second byte does not carry the response bit, and
is never answered. A burst of one byte is forwarded unchanged. A frame with a
non-zero hop count is forwarded with the hop count decremented. A frame with
hop count 0 and the response bit clear is addressed to this node. It leaves
with the response bit set, the not-ready bit set if it was not accepted, and
for an accepted read the read data in its data bytes.

9.2  Requests
-------------

A frame addressed to this node becomes a request when its last byte arrives.
The front end holds one request in the crossing and one more in a request
buffer, and serves them in order. A request that finds both full, or arrives
while the main side is in reset, is not accepted. Status and host-register
reads do not wait for the copy.

A bank read or write that waits for the commit copy (section 9.3) is
dropped, not executed, when an epoch mark starts the copy again. A bank
access queued behind one that waited for the copy is dropped as well if it
would have to wait. The answer of a frame carries the not-ready bit set when
the frame was not accepted or its request was not executed, and an answer
with the bit clear carries, for a read, the word read in its data bytes.
While the main side runs, the answer of every accepted request reaches the
front end before byte 1 of the frame leaves the node, 30 ``clk_ring``
cycles after the frame's last byte, which needs it by cycle 28. Counted from
the cycle of the last byte, the answer arrives by cycle 15, 18 and 27 with
*NCH* = 12, 16 and 20 at 117.5 MHz, and by cycle 14, 16 and 20 at 135 MHz.
A bank read with no request ahead of it that waits for a whole copy is
answered by cycle 6 + (4 *NCH* + 10) *P* / 50 ns, rounded down, with *P* the
``clk_main`` period, and this sets the bound with 12 and 16 slots. A request
queued behind another starts only when that one is answered, so a bank
access queued behind an arm command or a code access that was itself held
up by a bank access waiting for a copy starts its own wait later. Frames end
at least 12 cycles apart, and a frame that ends while a request still waits
in the buffer is not accepted, which limits such chains. With 20 slots they
add up to 6 cycles at 117.5 MHz and 1 cycle at 135 MHz.

A request accepted while the main side runs and then dropped by
``rst_main_n``, in the buffer or in the crossing, is answered with the
response bit set, the not-ready bit set and its data bytes unchanged. So is
a request that executed just before the reset if its answer had not
reached the front end. When
``rst_ring_n`` is asserted, a code access whose memory request has been
raised completes on the main side, while a bank access still waiting for the
copy is dropped.

9.3  Commit
-----------

The host writes channel parameters into the standby bank and arms the commit.
Each write sets the update flag of its channel slot. At the next epoch mark
the banks swap. In epoch slot *c*, for *c* = 0 to NCH - 1, the commit
sequencer reads the three words of channel slot *c* from the new active bank,
writes word 0 into the other bank in phase 3 of epoch slot *c* and words 1
and 2 in phases 0 and 1 of slot *c* + 1, and holds them in a staging
register. The standby bank so starts as a copy of the active set.

A synthetic channel slot whose update flag was set applies its words in epoch
slot *c* + 2. A tracked-satellite slot whose update flag was set applies them
at the next block start. Slots whose flag was clear keep their running
parameters. The update flags are cleared as the sequencer reads each slot and
by ``rst_main_n``.

Host writes and reads of the standby bank wait until the copy has finished.
The copy starts in the cycle that swaps the banks. This order is fixed: a
host write during the copy lands after the copy and is part of the next
commit. An arm command that arrives during the copy, or in the cycle that
starts it, applies to the next epoch mark.

An epoch mark that comes while the copy still runs, which needs an epoch of
NCH slots or fewer, swaps nothing. The commit stays armed and the copy
starts again from slot 0 of the new epoch.

A flagged synthetic slot whose copy was the last before an early epoch mark
still applies in the second slot after its copy. The slot count carries on
across the mark, and idle cycles between the copy and the first slot of the
new epoch are not counted, so the words take effect in epoch slot 1 of the
new epoch. In releases 1.0 to 1.4, after an epoch mark that re-phases the
sequencer (a sync cycle in phase 0, 1 or 2, section 2.3), channel 3 of each
engine (slots 3, 7 and 11) takes them one slot earlier, in epoch slot 0.
After an aligned mark (the sync cycle in phase 3) all four channels follow
the rule in those releases, and in releases 1.5 and 1.6 they follow it
after every mark.

9.4  Code memory access
-----------------------

A code write or read names one of the engines' code memories or the tracking
code memory. It waits for a free memory cycle (section 5.2). The order of a
host write and a channel fetch of the same word is free.

9.5  Host registers
-------------------

The host registers are written and read by ring commands. They change only on
``clk_main`` edges at which neither divided clock rises. An accepted write
is stored within 8 slots of the frame's last byte when no other request is
held. The registers are listed in the
interface specification.

10  Combiner and latency
========================

10.1  Combiner
--------------

For the DAC sample of slot *t*, with *r* the replay sample of slot
*t* - 2,052, *rep* the regeneration replica of live slot *t* - 2,052 and *syn*
the sum of every engine's sum of slot *t* - 3:

- x = 64 r - rep + syn, a 19-bit two's complement value.
- y = sat12((x x G + 2,048) >>> 12), with *G* the 12-bit unsigned gain and
  sat12 saturating to -2,048 to 2,047.

I and Q are computed alike. The replay sample of a slot before the first slot
after ``rst_main_n`` is 0, and so is an engine sum of such a slot.

From release 1.1, a 16-bit counter in status word 1 (bits 59:44) counts the
DAC samples in which I, Q or both saturated, that is, in which
(x x G + 2,048) >>> 12 lies outside -2,048 to 2,047. It holds at 65,535 and
is cleared only by ``rst_main_n``. It gives the host's gain control the
clipping that ``dac_data`` alone cannot show. The counter runs on
``clk_qtr`` in the combiner, and the ring node reads it on ``clk_main``.
In test mode ``clk_qtr`` runs with ``clk_main``, so the count can then rise
in every ``clk_main`` cycle.

10.2  Latency and throughput
----------------------------

One sample enters and one leaves in every slot: 29.375 Msps at 117.5 MHz. The
replay-to-DAC latency is 2,052 slots. The delay line advances in every slot
whether or not a strobe came, so the latency does not depend on the input.
``dac_valid`` is high in phase 1 of every slot from slot 0 after
``rst_main_n``, and ``dac_data`` holds the sample of that slot from phase 1
to phase 0 of the next slot.

10.3  Replay capture
--------------------

The capture window of a slot runs from the cycle after the previous slot's
phase 3 to its own phase 3, so idle cycles belong to the next slot. The
replay sample of a slot is the last ``replay_data`` captured with
``replay_valid`` high in its window. A window with no strobe gives (0, 0) and
increments the missing-strobe counter. A window with two or more strobes
keeps the last and increments the double-strobe counter.

11  Memories
============

The SRAMs are listed in the table below (one code memory per engine). No memory has more requests
than ports in any cycle. Every SRAM output is captured by a register at its
pins with no logic in between, and used one cycle later. ``A_DLY`` and
``B_DLY`` are tied to 1 and the BIST inputs are inactive.

=====================================  =================================  ====================================
Instance                               Macro                              Use
=====================================  =================================  ====================================
u_ingest/u_delay_ram0, u_delay_ram1    RM_IHPSG13_2P_512x32_c2_bm_bist    delay line, 1,024 words of two
                                                                          samples; port A writes, port B reads
u_engine[e]/u_code_ram                 RM_IHPSG13_1P_512x64_c2_bm_bist    synthetic codes of engine e
u_track_code/u_code_ram                RM_IHPSG13_1P_512x64_c2_bm_bist    tracked codes, shared by tracking
                                                                          and regeneration
u_ring/u_bank0, u_bank1                RM_IHPSG13_1P_64x64_c2_bm_bist     ping-pong parameter banks
=====================================  =================================  ====================================

In the delay line a word is read at least one cycle before it is
overwritten, and the two ports never address one word in the same cycle.

12  Clock-domain transfers
==========================

The transfers between the synchronous clocks are single-cycle register
transfers, except the dump registers. A ``clk_main`` register that feeds a
divided domain changes only on edges at which that domain's clock does not
rise. In a netlist simulation without delays the divided clock reaches its
registers through more buffers than the main clock, so a register that
changed on the shared edge would be seen with its new value, which the
hardware never does.

==============================  ==========================  ==========================================
From                            To                          Timing
==============================  ==========================  ==========================================
engines, regeneration,          combiner (clk_qtr)          one clk_main period
delay-line read (clk_main)
combiner (clk_qtr)              DAC port register           one clk_main period
saturated-sample count          status read, ring node      one clk_main period
(clk_qtr)                       (clk_main)
correlator dump registers       estimator (clk_half)        two clk_main periods, from the dump
                                                            registers only
estimator results (clk_half)    tracking (clk_main)         one clk_main period, loaded at a
                                                            block start
ring request (clk_ring)         back end (clk_main)         toggle through a two-flop synchronizer,
                                                            data held until acknowledged
back end response (clk_main)    front end (clk_ring)        toggle through a two-flop synchronizer,
                                                            data held
==============================  ==========================  ==========================================

13  RTL freeze
==============

The RTL is frozen as of commit a917251, after the first routed pass and
its whole sign-off run. From then on an RTL change needs a reason from a
sign-off or layout report, a review finding or a failing test, and each such
change is recorded in runs/ with its cause.

The changes after the freeze are given in the table below.

==============================  ===============================  ==================================
Change                          Reason                           Record
==============================  ===============================  ==================================
divided clocks by clock gates   clock report of run 07: the      run record "Runs 08 to 11";
in place of divider flops and   divider flops outside the        design review, D1 to D4
shift-mode muxes                ``clk_main`` window
``clk_qtr`` gate enable before  review finding D1                run record "Runs 08 to 11"
phase 0 only, assertions on
the divided periods
release 1.6 mends (fixes/),     failing tests of the testbench   run record "Runs 47 to 50";
section 18                      notes, section 11, on the        testbench notes, section 11
                                released RTL
==============================  ===============================  ==================================

14  Twelve-channel derivative
=============================

Release 1.2 is a second block, ``maritime_cmb12``, so that an 8-channel and a
12-channel combiner can be placed on one chip, one for each RF band. It is
the block of release 1.1, the saturated-sample count included, built with
``SYNTH_ENGINES`` = 3 under its own top cell name. These two are its only
changes to the sources. Sections 2 to 12 hold for it with *NCH* = 16 and
*TS* = 12. Its ports, clocks, modes, resets, throughput and latency are those
of ``maritime_cmb``.

The values that differ are given in the table below.

==================================  ================  ==================
Item                                Release 1.0, 1.1  Release 1.2
==================================  ================  ==================
top cell                            maritime_cmb      maritime_cmb12
``SYNTH_ENGINES``                   2                 3
synthetic channels, slots           8, 0 to 7         12, 0 to 11
tracked-satellite slots             8 to 11           12 to 15
channel slots *NCH*                 12                16
parameter bank words used           0 to 35           0 to 47
SRAMs                               7                 8
engine code memories                2                 3
engine count, status word 1         2                 3
==================================  ================  ==================

The third engine (``g_engine[2].u_engine``) serves channel slots 8 to 11 and has its
own 512 x 64 code memory, which the host reaches as code memory 2. The
tracking code memory stays memory 8. Tracked satellite *s* has channel slot
12 + *s* and bank words 36 + 3 *s* to 38 + 3 *s*. Its committed parameters
take effect at the next block start and replace the estimator's results
there, as in sections 6.2 and 9.3. The commit copy reads channel slots 0 to
15 and ends in phase 1 of epoch slot 16. The interface of the derivative is
given in the interface specification, section 6.

The cell count, core and die of ``maritime_cmb12`` are derived in the
floorplan description, section 8.

15  135 MHz speed grade
=======================

Release 1.3 is ``maritime_cmb12`` closed at a 135 MHz main clock, for a chip
whose RF band needs 33.75 Msps. It is the sign-off level
``maritime_cmb12_135`` and keeps the cell name ``maritime_cmb12``, so that it
takes release 1.2's place on a chip. Its function, ports, modes, resets,
memories and footprint are release 1.2's, and sections 2 to 12 and 14 hold
for it at the periods of the table below. A sample still takes four
``clk_main`` cycles, and the latency from a replay sample to its DAC sample
is 2,052 samples, as in release 1.2.

The clock periods and their setup uncertainty of 3% are given in the table
below. They stand in constraints/periods_135.tcl, which the speed grade's
constraints read and from which its design description takes the
``clk_main`` period.

==============================  ===================  ===================  ===========
Clock                           Release 1.2          Release 1.3          Uncertainty
==============================  ===================  ===================  ===========
``clk_main``                    8.510 ns, 117.5 MHz  7.407 ns, 135 MHz    0.222 ns
``clk_half``                    17.020 ns            14.815 ns            0.444 ns
``clk_qtr``, sample rate        34.040 ns            29.630 ns            0.889 ns
``clk_ring``                    50 ns                50 ns                1.5 ns
``clk_main``, scan shift        40 ns                40 ns                1.2 ns
==============================  ===================  ===================  ===========

The neighbouring blocks' budgets at the ports are absolute, so they stay in
ns and take a larger share of the period, as the table below gives.

==================  ===============  ========================
Ports               Budget           Share of the period
==================  ===============  ========================
``replay_*``        input 3.8 ns     51% of ``clk_main``
``sample_sync``     input 4.6 ns     62% of ``clk_main``
``dac_*``           output 3.0 ns    41% of ``clk_main``
``ring_in_*``       input 25 ns      50% of ``clk_ring``
``ring_out_*``      output 22.5 ns   45% of ``clk_ring``
``scan_*``          40%              2.963 ns in func, 16 ns in shift
==================  ===============  ========================

The only change to the sources is in the clocking unit's check that no
divided period is shorter than nominal, a simulation assertion that
synthesis does not build. As released, its terms look back three
``clk_main`` edges, and when the clock is held through a reset that falls
on a ``clk_qtr`` edge they reach that edge from before the reset. The speed
grade's check counts only edges after the reset synchronizer releases. The
testbench notes, section 8, give the case and the same weakness of
releases 1.0 to 1.2.

16  Power recovery
==================

Release 1.4 is ``maritime_cmb12`` with less power on the sustained
workload, for a chip that takes it in release 1.2's place. It is the
sign-off level ``maritime_cmb12_lp`` and keeps the cell name
``maritime_cmb12``. Its ports, clocks and periods, modes, resets, memories,
footprint and function at the ports are release 1.2's, cycle for cycle, so
sections 2 to 12 and 14 hold for it as written. A sample takes four
``clk_main`` cycles, and the latency from a replay sample to its DAC sample
is exactly 2,052 samples, the figure to which a chip that used release 1.2
is calibrated. It carries the speed grade's corrected clocking check of
section 15.

The workload's power must be at most 71.0 mW, 10% below release 1.2's 78.9
mW, measured on the final netlist with extracted parasitics at the typical
corner and 8.510 ns.

Only state that rotated through every ``clk_main`` cycle is changed, as
given in the table below. Every other register is release 1.2's.

========================  ============================  ====================================
Unit                      Release 1.2                   Release 1.4
========================  ============================  ====================================
channel engines           four-slot ring of channel     four held slots, slot *c* written in
                          state, shifted every running  phase *c* + 1 through its own clock
                          cycle                         gate; the head cycle and the code
                                                        fetch read the slots by select
correlator                four-satellite ring of        four held slots, the sums of
                          early, prompt and late sums   satellite *s* written in phase *s* + 1
                                                        through their own clock gate; the
                                                        dump copies the slots
========================  ============================  ====================================

Slot *c* is written in the cycle in which the ring advanced and merged it
before, so a staged apply is merged at the same edge as in release 1.2. A
slot written in its channel's head cycle instead would take an apply that
reaches the engines in phase 0 of epoch slot *c* + 1 into channels 0, 4 and 8
one sample late. The new clock gates take their unit's gate bypass, scan
enable or reset, as their test enable, so they are open in the shift mode
and while reset is asserted, as every other gate of the block.

17  Spare cells and the channel 3 apply fix
===========================================

Release 1.5 is ``maritime_cmb12`` with spare cells in its layout and the
commit rule of section 9.3 made to hold for channel 3. It is signed off in
two levels. The base ``maritime_cmb12_sp`` is release 1.4's RTL and
function, cycle for cycle, in release 1.2's footprint, laid out with 50
spare cell clusters. Release 1.5 itself, ``maritime_cmb12_sp-eco``, is the
fix made on that base's layout by metal alone.

The ports, clocks and periods, modes, resets, memories, footprint, latency
of exactly 2,052 samples and the power goal of at most 71.0 mW are release
1.4's. The function at the ports differs from release 1.4 only in the case of
section 9.3 in which releases 1.0 to 1.4 apply channel 3's words in epoch
slot 0.

Each channel engine gains one register. An apply that reaches an engine in
an idle cycle, when the sequencer has stopped at a re-phasing early mark,
sets it, and it is cleared in the first running cycle. While it is set the
staged
words are not merged, so channel 3 merges them one slot later than it
would, in epoch slot 1 of the new epoch, as channels 0 to 2 do. An apply
that reaches the engine while it runs is merged as before.

The layout of the spares is given in the floorplan (section 11) and their
use in the integration notes (section 12).


18  Release 1.6
===============

Release 1.6 mends seven faults in the hand-offs: release 1.1 of
``maritime_cmb`` and releases 1.3 (135 MHz) and 1.5 (117.5 MHz) of
``maritime_cmb12``. Each is laid out anew as a level of its own,
``maritime_cmb-fix``, ``maritime_cmb12_135-fix`` and
``maritime_cmb12_sp-fix``, with the outline, pins, memories, periods and
limits of the release that it mends, and the latter with release 1.5's spare
clusters. The sections above state the rules that release 1.6 follows. The
outcomes at the ports that differ from the releases before it are given in
the table below.

==================================  ==========================================  ===============
Case                                Release 1.6                                 Section
==================================  ==========================================  ===============
tracked slot whose copy ends in     Its words apply at that block start and     6.2, 6.3
the cycle before a block start      set regen pending there. Before, they
                                    applied 1,024 slots later.
loop result of a program that       Not loaded for a satellite whose host       6.2, 8.2
read the rates before host          parameters applied at an epoch mark in
parameters applied                  slots 1 to 64 of the program. Before, it
                                    replaced them.
bank access waiting through a       Dropped and answered not ready. Before, it  9.2
restarted copy                      waited, and a read could be answered
                                    with its own data bytes as the word.
request dropped by ``rst_main_n``   Answered not ready. Before, the not-ready   2.4, 9.2
                                    bit was clear.
bytes after the release of          A frame starts only after an idle cycle,    2.4
``rst_ring_n``                      and earlier bytes are dropped. Before,
                                    the count of twelve bytes started at the
                                    first valid byte.
channel 3 after a re-phasing        Applies in epoch slot 1, as in release      9.3
early mark (``maritime_cmb`` and    1.5. Before, in epoch slot 0.
135 MHz)
==================================  ==========================================  ===============

Two mends change no outcome at the ports. The controls of the banks and
code memories take the assertion of ``rst_main_n`` at ``clk_main`` edges
(section 2.4), and the clocking unit's ``clk_qtr`` period check of
``maritime_cmb`` counts only edges after the reset synchronizer releases,
as in releases 1.3 to 1.5 (section 15).
