..  ===========================================================================
..  interface.rst : Maritime-CMB ports, registers and ring protocol
..  ===========================================================================

=================================
Maritime-CMB interface
=================================

1  Ports
========

Every input and output is registered at the port, except the clocks, the
resets, ``test_mode`` and ``scan_en``. The ports are listed by edge in the
table below. Budgets count from the mean clock arrival at the port registers.

======  ==================  =====  ==========  ===========  ================================
Edge    Port                Dir.   Width       Clock        Budget
======  ==================  =====  ==========  ===========  ================================
West    replay_data         in     16          clk_main     input 3.8 ns
West    replay_valid        in     1           clk_main     input 3.8 ns
East    dac_data            out    24          clk_main     output 3.0 ns
East    dac_valid           out    1           clk_main     output 3.0 ns
South   clk_main            in     1
South   rst_main_n          in     1           async
South   sample_sync         in     1           clk_main     input 4.6 ns
South   test_mode           in     1           static
South   scan_en             in     1           clk_main     40% of the period
South   scan_in             in     8           clk_main     40% of the period
South   scan_out            out    8           clk_main     40% of the period
North   clk_ring            in     1
North   rst_ring_n          in     1           async
North   ring_in_data        in     8           clk_ring     input 25 ns
North   ring_in_valid       in     1           clk_ring     input 25 ns
North   ring_out_data       out    8           clk_ring     output 22.5 ns
North   ring_out_valid      out    1           clk_ring     output 22.5 ns
======  ==================  =====  ==========  ===========  ================================

``replay_data`` carries I in bits 15:8 and Q in bits 7:0. ``dac_data``
carries I in bits 23:12 and Q in bits 11:0. Every input is driven by
sg13g2_buf_4 and every output loads 20 fF. In the shift mode every port is
held to 40% of the 40 ns period.

1.1  Sample ports
-----------------

The playback engine drives one replay strobe per slot. The strobe must keep
one phase to ``sample_sync``: a strobe captured *j* cycles after a sync cycle
is captured *j* + 4 *m* cycles after it for every later slot, with *j* fixed
for the life of the link. After a re-phase the strobe therefore falls in the
same phase of the new grid. ``dac_valid`` is high in phase 1 of every slot.

``sample_sync`` is a one-cycle strobe at each 1 ms epoch, nominally every
29,375 slots. Epochs shorter than 1,024 slots are outside the regeneration
rule of the specification, section 6.3.

2  Ring frames
==============

A frame is twelve bytes, sent on twelve consecutive ``clk_ring`` cycles with
``ring_in_valid`` high. The bytes are given in the table below.

=======  ======================================================================
Byte     Content
=======  ======================================================================
0        hop count, 0 for this node, any other value is decremented and
         forwarded
1        command, with bit 7 the response bit, bit 6 the not-ready bit, bits
         5:3 reserved (0) and bits 2:0 the opcode
2        address, bits 15:8
3        address, bits 7:0
4 to 11  data, bits 63:56 in byte 4 to bits 7:0 in byte 11
=======  ======================================================================

The commands are given in the table below. Bits of an address that a command
does not use must be 0.

======  ===================  ==============================  ==================================
Opcode  Command              Address                         Data
======  ===================  ==============================  ==================================
0       write bank word      word 0 to 63 of standby bank    word to write
1       write code word      bits 12:9 memory, 8:0 word      word to write
2       arm commit           0                               ignored, returned unchanged
3       read bank word       word 0 to 63 of standby bank    returns the word
4       read code word       bits 12:9 memory, 8:0 word      returns the word
5       read status          0 or 1                          returns the status word
6       write host register  0 or 1                          register value
7       read host register   0 or 1                          returns the register
======  ===================  ==============================  ==================================

The code memory number is the engine index for synthetic engines (0 to
``SYNTH_ENGINES`` - 1) and 8 for the tracking code memory. A code command to
another number is answered with the not-ready bit set and not executed.

The answer leaves with byte 0 unchanged (0) and byte 1 with bit 7 set and its
other bits as received. Bytes 2 and 3 are unchanged, and bytes 4 to 11 are
unchanged for writes and the arm command, or hold the word read. A frame that
was not accepted leaves with bits 7 and 6 set and its data bytes unchanged,
and has no other effect, and so does an accepted frame whose request was
dropped before it executed (sections 3.2 and 3.6). An answer with bit 6
clear was executed. A frame that already has bit 7 set passes through
unchanged, including its hop count.

3  Ordering
===========

The node executes host requests one at a time on the ``clk_main`` side, in
the order of their frames. The *execute cycle* of a request is the
``clk_main`` cycle in which it is carried out, and a write is stored at the
edge that ends it. The execute cycle follows the last byte of the frame by
the clock-domain crossing and by the waits given below, so the host cannot
place it within a slot. Where the outcome depends on that place, the rule
that the host must keep is given with it.

Slots, phases, epoch slots and block starts are as in the specification,
section 2.2. *NCH* is the number of channel slots, 12 with two engines. The
*commit start* is the phase 0 cycle of epoch slot 0 at an epoch mark, when
the commit is armed and no copy is running. The *copy* runs from the commit
start to the end of phase 1 of epoch slot NCH, which is 50 ``clk_main``
cycles with two engines.

3.1  Requests
-------------

The order of requests at the node is given in the table below.

==================================  ==========================================================
Case                                Outcome
==================================  ==========================================================
two host requests                   Executed in the order of their frames. Each sees the
                                    effect of every earlier one.
request while two are held          A request that arrives while one request waits in the
                                    crossing and one in the buffer is answered not ready and
                                    is not executed.
status or register read             Not delayed by the commit copy.
==================================  ==========================================================

3.2  Parameter banks and commit
-------------------------------

Requests meet the commit on the parameter banks, the arm and the update
flags. The outcomes are given in the table below.

==================================  ==========================================================
Case                                Outcome
==================================  ==========================================================
bank write, no copy                 Stored in the standby bank. It sets the update flag of its
                                    channel slot.
bank write before commit start      Stored in the bank that becomes active, so it belongs to
                                    this commit.
bank write during the copy          Waits, and is executed in phase 2 of epoch slot NCH, after
                                    the copy has written the word. It belongs to the next
                                    commit. If an epoch mark starts the copy again first, it
                                    is dropped and answered not ready.
bank read before commit start       Returns the standby word as written.
bank read during the copy           Waits as a write does, and returns the copied word. If an
                                    epoch mark starts the copy again first, it is dropped and
                                    answered not ready.
bank access queued behind one that  Dropped and answered not ready if it finds the copy
waited for the copy                 running, rather than wait for a second copy.
arm before commit start             Commits at this epoch mark.
arm during the copy                 Stays set and commits at the next epoch mark.
two arms before a mark              One commit.
epoch mark, not armed               No commit. The banks and the update flags are unchanged.
epoch mark during the copy          No commit, and an arm stays set for the next mark. The
                                    copy starts again at slot 0 of the new epoch. This needs
                                    an epoch shorter than NCH + 1 slots. A bank access that
                                    waits for the copy is dropped.
update flag of slot *c*             Read and cleared by the copy in phase 0 of epoch slot *c*.
                                    A host write never meets it, because bank writes wait for
                                    the end of the copy.
flagged channel slot                All three words of the slot apply, including words that
                                    the host did not rewrite. A synthetic slot applies in
                                    epoch slot *c* + 2, a tracked-satellite slot at the next
                                    block start.
host parameters, estimator result   At one block start the host parameters replace the
                                    estimator's rates and amplitude for that satellite, as in
                                    the specification, section 6.2.
==================================  ==========================================================

To place a set of words in one commit, the host writes the whole set, arms,
and writes no further bank word until status word 1 shows the commit armed
bit clear.

3.3  Code memories
------------------

Each code memory serves one access in a cycle. The outcomes when a host
access meets the engines' fetches are given in the table below.

==================================  ==========================================================
Case                                Outcome
==================================  ==========================================================
synthetic engine, host and fetch    The fetch takes the memory cycle. The host access, raised
                                    in the cycle after its execute cycle, takes the first
                                    cycle without a fetch, idle cycles included, at most 16
                                    cycles later (the specification, section 5.2).
tracking memory, host and fetches   Granted in turn. After a tracking access the order is
                                    regeneration, host, tracking. After a regeneration access
                                    it is host, tracking, regeneration, and after a host
                                    access tracking, regeneration, host. A requester is not
                                    granted again in the two cycles after its grant. The
                                    host's request is raised in the cycle after its execute
                                    cycle and is granted at most 2 cycles later, behind at
                                    most one tracking and one regeneration access.
host write, fetch of that word      Never in one cycle. A fetch granted before the write's
                                    memory cycle returns the old word, and one granted after
                                    it returns the new word. On a synthetic engine a fetch
                                    asked for in the same cycle as the write goes first and
                                    returns the old word.
host write, word in use             Order free. The host must not write a word that an enabled
                                    channel may use in the next 2 slots (the specification,
                                    section 5.2), nor a tracked word while its satellite's
                                    regen pending bit is set (section 6.3).
host code read and fetches          Returns the word as stored in its own memory cycle, after
                                    every earlier host write. Fetches do not change it.
host code access, answer            The data is taken 2 cycles after the host's memory cycle.
==================================  ==========================================================

3.4  Host registers
-------------------

The outcomes of register writes against the units that use the registers are
given in the table below.

==================================  ==========================================================
Case                                Outcome
==================================  ==========================================================
register write                      Executed in the first phase 0 or phase 2 cycle of a
                                    running slot, so idle cycles and phases 1 and 3 are
                                    skipped. An accepted write is stored within 8 slots of
                                    the frame's last byte when no other request is held.
register read                       Executed at once. It returns the value of every earlier
                                    write.
gain *G* stored in slot *n*         DAC samples of slot *n* + 2 onward use the new gain, and
                                    samples up to slot *n* + 1 the old one. I and Q of one
                                    sample always share one gain.
loop gains and dump shift           The estimator takes register 1 at the ``clk_main`` edge
                                    that starts phase 2 of epoch slot 1, in an epoch whose
                                    dump is taken. A value stored up to the end of phase 0 of
                                    epoch slot 1 is used by that epoch's program, and a value
                                    stored later by the next program.
one write to register 1             Its four fields change together, so a program never mixes
                                    old and new values of one write.
==================================  ==========================================================

3.5  Status
-----------

The outcomes of status reads against the updates of the status fields are
given in the table below.

==================================  ==========================================================
Case                                Outcome
==================================  ==========================================================
status read                         The word is taken at the end of the execute cycle from the
                                    fields as they stand in that cycle. An update made at that
                                    same edge is seen by the next read. All fields of one word
                                    come from one cycle.
counter updates                     The re-phase counter changes at the edge that ends the
                                    sync cycle, the strobe counters at the edge that ends
                                    phase 3 of the slot, the dropped-epoch counter at the edge
                                    that ends phase 0 of epoch slot 0, the epoch mark count
                                    at the edge that ends phase 1 of epoch slot 0 and the
                                    saturated-sample count at the edge that starts phase 0 of
                                    the slot whose DAC sample saturated, one cycle before that
                                    sample appears on ``dac_data``.
16-bit counters                     Saturate at 65,535 and hold until ``rst_main_n``.
epoch mark count                    Wraps at 2^32.
snapshot store overflow             Sticky. Set at the block start whose snapshot is lost and
                                    cleared only by ``rst_main_n``.
commit armed                        Set at the end of the arm's execute cycle and cleared at
                                    the edge that ends the commit start cycle. A read after
                                    an arm, in that cycle included, shows it set.
copy in progress, active bank       Copy in progress is set at the edge that ends the commit
                                    start cycle and cleared at the end of phase 1 of epoch
                                    slot NCH. The active bank changes at the edge that ends
                                    the commit start cycle. After an arm during the copy,
                                    commit armed and copy in progress are both set.
regen pending                       Set and cleared as in the specification, section 6.3.
==================================  ==========================================================

3.6  Resets
-----------

The outcomes of host requests against either reset are given in the table
below.

==================================  ==========================================================
Case                                Outcome
==================================  ==========================================================
request during ``rst_main_n``       Answered not ready and not executed. This holds for every
                                    frame whose last byte arrives while the ring side sees the
                                    main side in reset, which is from at most two ``clk_ring``
                                    edges after ``rst_main_n`` falls to at most four edges
                                    after it rises. A frame accepted just before is handled as
                                    in the next row.
accepted request, ``rst_main_n``    Dropped if it has not been executed, in the buffer or in
                                    the crossing. A memory write executed before the reset
                                    stays stored, since SRAM contents are kept. Unless its
                                    answer reached the front end before the reset, it is
                                    answered with the response bit set, the not-ready bit set
                                    and its data bytes unchanged, so a write answered not
                                    ready may have been stored.
request and ``rst_ring_n``          A request already executed, or a code access whose memory
                                    request has been raised, completes on the main side. A
                                    request still waiting, for the copy or in the crossing, is
                                    dropped. Neither is answered.
frames and ``rst_ring_n``           Frames in the forwarding line are dropped and
                                    ``ring_out_valid`` is held at 0. After the release a byte
                                    starts a frame only if ``ring_in_valid`` was low at the
                                    edge before it, from the third edge on. Earlier bytes are
                                    neither forwarded nor decoded (the specification, section
                                    2.4).
==================================  ==========================================================

4  Host registers
=================

The host registers are given in the table below.

=======  ======  =====  ===============  ============================================
Address  Bits    Reset  Name             Function
=======  ======  =====  ===============  ============================================
0        11:0    1024   gain             combiner gain *G*, unsigned
0        63:12   0      reserved
1        17:0    0      carrier gain     Kc, two's complement
1        35:18   0      code gain        Kk, two's complement
1        52:36   0      amplitude gain   Ka, unsigned, where 0 keeps the host amplitude
1        53      0      reserved
1        57:54   0      dump shift       S
1        63:58   0      reserved
=======  ======  =====  ===============  ============================================

Reserved bits of the host registers are not stored and read as 0.

5  Status
=========

The status words are read-only and are cleared only by ``rst_main_n``. The
counters saturate at all ones.

=======  ======  =========================================================
Address  Bits    Field
=======  ======  =========================================================
0        15:0    re-phase events
0        31:16   slots without a replay strobe
0        47:32   slots with two or more replay strobes
0        63:48   dropped epochs (dump dropped while the estimator ran)
1        31:0    epoch marks since reset, wrapping
1        32      commit armed
1        33      commit copy in progress
1        37:34   regen pending, satellites 3 to 0
1        38      snapshot store overflow, sticky
1        39      active bank
1        43:40   number of synthetic engines
1        59:44   saturated DAC samples, from release 1.1
1        63:60   reserved, 0
=======  ======  =========================================================

The saturated-sample count takes each DAC sample in which I, Q or both were
limited by the combiner's 12-bit saturation (specification, section 10.1).
Releases before 1.1 read bits 59:44 as 0.

6  Twelve-channel derivative
============================

The derivative ``maritime_cmb12`` (release 1.2) has the ports, frames,
commands, ordering, host registers and status words of sections 1 to 5, with
three synthetic engines. The values that differ are given in the table
below.

==================================  ================  ==================
Item                                Release 1.0, 1.1  Release 1.2
==================================  ================  ==================
status word 1 bits 43:40            2                 3
code memory numbers                 0, 1 and 8        0, 1, 2 and 8
channel slots (*NCH*)               12, 0 to 11       16, 0 to 15
synthetic channel slots             0 to 7            0 to 11
tracked-satellite slots             8 to 11           12 to 15
bank words used                     0 to 35           0 to 47
commit copy (``clk_main`` cycles)   50                66
==================================  ================  ==================

Code memory 2 is the third engine's memory, and the tracking code memory
stays memory 8. A code command to memories 3 to 7 is answered not ready and
not executed, as for any number without a memory (section 2). Bank words 48
to 63 belong to no channel slot. A write to them sets no update flag, and
the commit does not copy them.

Tracked satellite *s* uses channel slot 12 + *s*, which the copy reads in
epoch slot 12 + *s*. A flagged tracked-satellite slot takes effect at the next
block start, where the host values replace the estimator's results, as in
section 3.2 and the specification, section 6.2.

7  135 MHz speed grade
======================

The speed grade of the twelve-channel block (release 1.3, specification,
section 15) has the ports, frames, commands, ordering, host registers and
status words of section 6 without change. Only the clocks are faster: a
slot of four ``clk_main`` cycles lasts 29.630 ns, so DAC samples leave at
33.75 Msps, and every time that the interface gives in ``clk_main`` cycles
or slots is shorter in the same ratio. The ring runs at 20 MHz, as before.
The port timing budgets in ns are those of section 1.

8  Power recovery
=================

The power recovery of the twelve-channel block (release 1.4,
specification, section 16) has the ports, frames, commands, ordering, host
registers, status words and timing of section 6 without change, at release
1.2's periods. A parameter apply takes effect in the same sample as in
release 1.2, and every DAC sample, answer and status word is release 1.2's
for the same inputs.

9  Release 1.5
==============

Release 1.5 of the twelve-channel block (specification, section 17), with
its spare cell base, has the ports, frames, commands, ordering, host
registers, status words and timing of section 8 without change. It differs
from release 1.4 in one outcome of section 3.2: channel 3 of each engine
follows the commit rule of the specification, section 9.3, after an early
epoch mark that re-phases the sequencer, where releases 1.0 to 1.4 take its
words one slot early, in epoch slot 0.


10  Release 1.6
===============

Release 1.6 of both blocks has the ports, frames, commands, host registers
and status words of the release that it mends. The outcomes of sections 2,
3.2 and 3.6 are release 1.6's: an answer's not-ready bit tells whether the
request was executed, a bank access waiting through a restarted copy is
dropped and answered not ready, a request dropped by ``rst_main_n`` is
answered not ready, and after ``rst_ring_n`` a frame starts only after an
idle cycle. The specification, section 18, lists the outcomes that differ
from releases 1.1, 1.3 and 1.5.
