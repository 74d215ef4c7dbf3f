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
South   clk_main            in     1           --           --
South   rst_main_n          in     1           async        --
South   sample_sync         in     1           clk_main     input 4.6 ns
South   test_mode           in     1           static       --
South   scan_en             in     1           clk_main     40% of the period
South   scan_in             in     8           clk_main     40% of the period
South   scan_out            out    8           clk_main     40% of the period
North   clk_ring            in     1           --           --
North   rst_ring_n          in     1           async        --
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

====  ======================================================================
Byte  Content
====  ======================================================================
0     hop count: 0 addresses this node; other values are decremented and
      forwarded
1     command: bit 7 response, bit 6 not ready, bits 5:3 reserved (0),
      bits 2:0 opcode
2     address, bits 15:8
3     address, bits 7:0
4-11  data, bits 63:56 in byte 4 to bits 7:0 in byte 11
====  ======================================================================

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

The answer leaves with byte 0 unchanged (0), byte 1 with bit 7 set (its other
bits as received), bytes 2
and 3 unchanged, and bytes 4 to 11 unchanged for writes and the arm command,
or holding the word read. A frame that was not accepted leaves with bits 7
and 6 set and its data bytes unchanged, and has no other effect. A frame that
already has bit 7 set passes through unchanged, including its hop count.

3  Ordering
===========

Where two requests meet on one address or resource the outcome is given in
the table below.

============================================  ==========================================================
Case                                          Outcome
============================================  ==========================================================
two host requests                             served in the order of their frames
host bank write and the commit copy           the host write waits for the end of the copy and lands
                                              after it; it belongs to the next commit
host bank read and the commit copy            the read waits for the end of the copy and returns the
                                              copied word, or a later host write
arm during the copy                           applies to the next epoch mark
two arms before an epoch mark                 one commit
host code write and a channel fetch           order free; the host must keep to the rule of the
of one word                                   specification, sections 5.2 and 6.3
host register write and its use               takes effect within 4 slots of the request
host request during ``rst_main_n``            answered not ready, not executed
host request accepted, then ``rst_main_n``    dropped; answered with the response bit set,
                                              not-ready clear and the data bytes unchanged
host request and ``rst_ring_n``               a request already issued completes on the main side;
                                              it is not answered
============================================  ==========================================================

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
1        52:36   0      amplitude gain   Ka, unsigned; 0 keeps the host amplitude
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
1        63:44   reserved, 0
=======  ======  =========================================================
