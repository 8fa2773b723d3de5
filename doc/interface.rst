Interface of FOLIGNO-SRCH
=========================

FOLIGNO-SRCH takes two receive antennas from the digital front end, searches them for the NR primary
synchronization signal over 16 frequency hypotheses and three PSS roots, and returns a sorted list of
the 16 strongest window positions to the modem DSP. This note gives everything that can be seen at the
ports of ``srch_top`` and of the hardened slice ``srch_slice``: the ports, the register port and its
registers, the word formats and their order, and the outcome wherever two requests meet on one register
or resource. Arithmetic and the search phases are defined in the specification (FOLIGNO-SRCH
specification, sections "Signal processing" and "Search phases").

Ports of srch_top
-----------------

All ports are on the south edge of the die. Inputs are sampled and outputs change on the rising edge of
their clock.

=================  =====  ======  =========  ==============================================================
Port               Dir    Width   Clock      Function
=================  =====  ======  =========  ==============================================================
``clk``            in     1                  main clock, 1,228.80 MHz (160 x 7.68 MHz), 1,105.92 MHz up to release 1.3
``rst_n``          in     1       async      main reset, active low
``ctl_clk``        in     1                  control clock, 245.76 MHz, asynchronous to ``clk``
``ctl_rst_n``      in     1       async      control reset, active low
``dfe_valid``      in     1       clk        a sample pair is present
``dfe_ssb``        in     1       clk        this sample starts an SSB period (read only with ``dfe_valid``)
``dfe_ant0_i``     in     12      clk        antenna 0, in-phase, two's complement
``dfe_ant0_q``     in     12      clk        antenna 0, quadrature
``dfe_ant1_i``     in     12      clk        antenna 1, in-phase
``dfe_ant1_q``     in     12      clk        antenna 1, quadrature
``cand_valid``     out    1       clk        a list word is present
``cand_data``      out    64      clk        list word
``cand_ready``     in     1       clk        the DSP takes the word
``ctl_req``        in     1       ctl_clk    register request
``ctl_we``         in     1       ctl_clk    1 for a write, 0 for a read
``ctl_addr``       in     12      ctl_clk    register address (one 32-bit register per address)
``ctl_wdata``      in     32      ctl_clk    write data
``ctl_ack``        out    1       ctl_clk    one-cycle acknowledge
``ctl_rdata``      out    32      ctl_clk    read data, valid with ``ctl_ack``
``scan_en``        in     1       both       scan shift enable, 0 in functional operation
``test_mode``      in     1       both       test mode, 0 in functional operation
``scan_in``        in     36      both       scan chain inputs (chains 4s+k run through slice s)
``scan_out``       out    36      both       scan chain outputs
=================  =====  ======  =========  ==============================================================

Ports of one interface share a clock, so their pins sit together and in the order of the table, buses
least significant bit first (see the integration notes for the pin order along the edge).

Front end port
--------------

The front end presents one sample pair per ``dfe_valid`` cycle. The design takes at most one sample every
144 ``clk`` cycles. A sample whose ``dfe_valid`` comes fewer than 144 cycles after the previous accepted
sample is dropped and sets ``SAMPLE_OVERRUN``; its ``dfe_ssb`` is lost with it. The first sample after a
main reset is accepted whatever the spacing. There is no back-pressure.

A sample with ``dfe_ssb`` high is a strobe. How a strobe starts a period of the search is given under
"Search".

Candidate port
--------------

``cand_valid`` and ``cand_data`` come from registers. A word moves on a rising edge of ``clk`` at which
``cand_valid`` and ``cand_ready`` are both high. Once raised, ``cand_valid`` and ``cand_data`` hold until the
word moves. ``cand_ready`` may be held low for any time.

At the end of each search the port sends the list: the entries in order of rank (best first), then one
status word with the last flag. The status word is sent even when the list is empty, and its transfer
ends the search.

Entry word:

=======  ========================================================================
Bits     Field
=======  ========================================================================
63       0 (entry)
62:58    0
57:54    hypothesis (0 to 15)
53:52    root (0 to 2, the PSS root N_ID_2)
51:42    window position (0 to 1,023)
41:21    normalized metric, unsigned, 11 integer and 10 fraction bits
20:0     accumulated power of the position
=======  ========================================================================

Status word:

=======  ========================================================================
Bits     Field
=======  ========================================================================
63       1 (last word of the list)
62:6     0
5        an accumulator saturated during the search
4:0      number of entries sent before this word (0 to 16)
=======  ========================================================================

Register port
-------------

The register port runs on ``ctl_clk``. The DSP raises ``ctl_req`` with ``ctl_we``, ``ctl_addr`` and
``ctl_wdata`` and holds all four until ``ctl_ack``. The port answers with ``ctl_ack`` high for exactly one
cycle; for a read ``ctl_rdata`` is valid in that cycle and holds until the next read is acknowledged. In
the cycle after ``ctl_ack`` the DSP either lowers ``ctl_req`` or presents its next request with ``ctl_req``
still high. A request is taken when the port's handshake with the main domain has returned to idle, so
back-to-back requests are spaced by the crossing (about six ``ctl_clk`` cycles each). Every request is
acknowledged once, including writes that are refused.

Each register is 32 bits at its own address. Reads of unused addresses return 0 and writes to them are
acknowledged and ignored. Bits not listed read 0 and ignore writes.

=======  ================  ======  ============  ================================================
Address  Name              Access  Reset         Contents
=======  ================  ======  ============  ================================================
0x000    ``ID``            R       0x53524348    identification ("SRCH")
0x001    ``CTRL``          W       0             bit 0: write 1 to start a search; reads 0
0x002    ``STATUS``        R/W1C   0             status, see below
0x003    ``WIN_OFFSET``    R/W     0             [15:0] samples from the strobe to window position 0
0x004    ``WIN_LEN_M1``    R/W     1023          [9:0] window length minus one (1 to 1,024 positions)
0x005    ``PERIODS_M1``    R/W     0             [5:0] SSB periods minus one (1 to 64)
0x006    ``THRESHOLD``     R/W     4095          [20:0] coarse threshold on accumulated power
0x007    ``FREQ_BASE``     R/W     0xFEC00000    [31:0] NCO increment of hypothesis 0, two's complement
0x008    ``FREQ_STEP``     R/W     0x002AAAAB    [31:0] NCO increment between hypotheses
0x009    ``REPLICA_PTR``   R/W     0             [7:6] root (3: no root), [5:0] tap group
0x00A    ``REPLICA_DATA``  W       reads 0       [23:0] four replica taps, see below
=======  ================  ======  ============  ================================================

NCO increments are fractions of a turn per sample in units of 2\ :sup:`-32`. The reset values place the 16
hypotheses at -37.5 kHz to +37.5 kHz in steps of 5 kHz (5,000 / 7.68e6 x 2\ :sup:`32` = 2,796,202.67,
rounded to 0x002AAAAB).

``STATUS`` shows the effect of a sample to every read whose request reaches the pins 24 ``clk`` cycles or
more after that sample. ``PHASE`` is 1 from an accepted start until the last in-window sample of the
last period has been broadcast, 2 until the eighth end word has reached the list, and 3 until the status
word moves; ``BUSY`` and ``PHASE`` fall one cycle after that transfer. ``SATURATED`` and ``LIST_COUNT`` are
written when the status word moves. ``LIST_TRUNCATED`` follows its own rule, given below the table.

``STATUS``:

=======  ==================  ======  ========================================================================
Bits     Name                Access  Meaning
=======  ==================  ======  ========================================================================
0        ``BUSY``            R       a search is running (from an accepted start until its status word moves)
2:1      ``PHASE``           R       0 idle, 1 accumulate, 2 readout, 3 list
4        ``START_REFUSED``   W1C     a start was written while busy
5        ``CFG_REFUSED``     W1C     a configuration write was refused because a search was busy
6        ``SAMPLE_OVERRUN``  W1C     a sample came too early and was dropped
7        ``STROBE_IGNORED``  W1C     a strobe in the accumulate phase did not start a period
8        ``SATURATED``       R       an accumulator saturated in the last completed search
13:9     ``LIST_COUNT``      R       entries in the last completed list
14       ``LIST_TRUNCATED``  R       a candidate was offered to the full list since the last accepted start
21:16    ``PERIOD``          R       index of the current or last period of the search
=======  ==================  ======  ========================================================================

``LIST_TRUNCATED`` was added in release 1.3, which built it in metal alone from spare cells. From release
2.0 it is in the RTL. Release 1.2 reads 0 in bit 14.

The list holds 16 entries. Every position above ``THRESHOLD`` is offered to it in the readout phase, and
``LIST_TRUNCATED`` is set by an offer made while the list already holds 16 entries, whether or not the
candidate then ranks into the list. The bit stays set until the next accepted start or main reset, which
clear it. A search with exactly 16 positions above ``THRESHOLD`` leaves it clear and one with 17 sets it,
so a list that ends with the bit clear holds every position above the threshold. A refused start leaves
the bit as it is, and writes to it are ignored.

An offer cannot come in the cycle of an accepted start. Offers are made only in the readout phase, and a
start is refused while ``BUSY`` is 1, which it is from the readout until the status word has moved.

``STATUS`` shows an offer to the full list to every read whose request reaches the pins 0 ``clk`` cycles or
more after the offer, that is in the cycle of the offer or later. The bit is set at the rising edge of
``clk`` that ends the cycle of the offer. The register port takes a request at a ``ctl_clk`` edge, the
request passes the two stages of the main domain's synchronizer, and the access loads ``STATUS`` into the
held read data at the next ``clk`` edge. That load comes at the third ``clk`` edge after the request reaches
the pins or later, so a request made in the cycle of the offer is loaded two edges or more after the bit
is set, one edge later than it needs. The extra bench ``status_read_tb`` confirms the rule with reads
requested 2 and 1 cycles before the offer, in its cycle and 1 cycle after it, each taken by a ``ctl_clk``
edge in the same ``clk`` cycle (FOLIGNO-SRCH verification, section "Release 2.0"). Every read from 1
cycle before the offer on shows the bit, and the read 2 cycles before it does not.

In the readout of a search with more than 16 candidates a read may show either value, because the cycle
of the 17th offer is not fixed at the ports. Every offer is made before the eighth end word reaches the
list, so a read that shows ``PHASE`` 3, and every read after the status word, shows the value of the whole
search.

Replica taps
~~~~~~~~~~~~

Each of the three roots has a 256-tap replica of 3-bit I and 3-bit Q, two's complement (-4 to 3). The DSP
writes ``REPLICA_PTR`` once and then ``REPLICA_DATA`` 64 times per root. Each ``REPLICA_DATA`` write stores
taps 4g to 4g+3 of root ``REPLICA_PTR[7:6]``, with g = ``REPLICA_PTR[5:0]``, and then adds one to
``REPLICA_PTR`` (wrapping from 255 to 0, so the next root follows on). Tap 4g+k sits in bits 6k+5 to 6k:
bits 6k+2 to 6k are I and bits 6k+5 to 6k+3 are Q. With root 3 the write changes no replica but still
moves the pointer. The replica store is not cleared by any reset; its contents are undefined from power-up
until written. A ``REPLICA_DATA`` write acknowledged fewer than 16 ``clk`` cycles before a main reset may
be cut off inside the slices, and the replica word then keeps its old taps, so the DSP loads the replicas
again after a main reset before it starts a search.

Collisions and order
~~~~~~~~~~~~~~~~~~~~

- Configuration writes (``WIN_OFFSET``, ``WIN_LEN_M1``, ``PERIODS_M1``, ``THRESHOLD``, ``FREQ_BASE``,
  ``FREQ_STEP``, ``REPLICA_PTR``, ``REPLICA_DATA``) while ``BUSY`` is 1 are refused: they change nothing,
  set ``CFG_REFUSED`` and are acknowledged. A search therefore always runs with the settings and replicas
  that stood when it started.
- A start while ``BUSY`` is 1 is refused and sets ``START_REFUSED``. A start while idle clears the list,
  ``SATURATED``, ``LIST_COUNT``, ``LIST_TRUNCATED`` and ``PERIOD``, and sets ``BUSY``. It applies to every
  sample that reaches the pins after its ``ctl_ack``; a sample that arrives while the start is crossing may
  or may not see it.
- Writes to ``ID``, and writes to ``CTRL`` with bit 0 clear, change nothing and set no flag, busy or not.
- A write of 1 to a W1C bit in the same cycle as the event that sets it leaves it set.
- Writes reach the slices as broadcast words in the order they were acknowledged. A write to
  ``FREQ_BASE`` or ``FREQ_STEP`` takes effect for every sample that reaches the pins after its
  ``ctl_ack``; a sample that arrives while the write is crossing may use the old or the new setting.
- After a write to ``FREQ_BASE`` or ``FREQ_STEP`` all NCOs restart at phase 0 with the next sample, and
  strobes are ignored until 255 samples have been taken at the new setting, so that every correlation of a
  search uses samples derotated at one frequency.

Search
------

A start arms the search. A strobe then starts period 0 when the 255 samples before it were all derotated
with the current frequency settings (always true unless ``FREQ_BASE`` or ``FREQ_STEP`` was written less
than 255 samples earlier). The window of a period is the ``WIN_LEN_M1`` + 1 samples from the strobe
sample plus ``WIN_OFFSET`` on; window position p is the sample p after the first. Only accepted samples
count. A dropped sample takes no place in the offset or the window. Strobes that come before
the window of the current period has ended (a strobe on its last sample included), and strobes refused by
the frequency rule, are ignored and set ``STROBE_IGNORED``. The next strobe after a window ends starts the next period. After the last period the
design reads out, ranks and sends the list as described above, and ``BUSY`` falls when the status word
moves. The first list word comes at most 2 L + n + floor(2 n / 3) + 115 ``clk`` cycles after the top
launches the readout command, where L is ``WIN_LEN_M1`` + 1 and n the number of candidate words of all
slices (section "Result links"). A strobe while idle, in readout or in the list phase has no effect.

Resets
------

=============  ==============================  ===================================================================
Reset          Minimum length                  What it does
=============  ==============================  ===================================================================
``rst_n``      32 ``clk`` cycles, clk running  resets the main domain: registers to their reset values, the search
                                               and the list are dropped, every slice's window store reads as zero
                                               history, the NCOs restart at phase 0, and the strobe hold-off of
                                               an earlier ``FREQ_BASE`` or ``FREQ_STEP`` write ends. The replica
                                               store keeps its contents. ``cand_valid`` is low after the first
                                               edge that samples ``rst_n`` low.
``ctl_rst_n``  8 ``ctl_clk`` cycles,           resets the control side of the register port only. The search
               ctl_clk running                 and every register are unaffected.
=============  ==============================  ===================================================================

Each reset is asserted asynchronously and released through a two-stage synchronizer and a reset
register. Let E0 be the first rising edge of ``clk`` at which ``rst_n`` is sampled high. The main domain
leaves reset at E2, and the first sample it accepts is one presented at E3 or later. Likewise the control
side takes a request presented at the third ``ctl_clk`` edge after the first edge that samples
``ctl_rst_n`` high, or later. No port accepts a transfer while the logic
behind it is in reset: samples during the main reset are dropped (a sample at E2 included, which sets no
flag), ``cand_valid`` stays low, and no request is performed while either reset is asserted. An
acknowledge that is already in the control side's synchronizer when the main reset is asserted is still
delivered, because its request was performed before the reset.

A register transfer that meets a reset ends as follows. The held address, write data and read data are not
reset, so whatever completes uses the request's own values.

- Main reset while a request is pending or in flight: the request is performed after the main reset ends,
  against the reset state, and acknowledged once. If its acknowledge had already reached the control side,
  it is not performed again.
- Control reset while a request is in flight: no acknowledge is given for it. The request has been
  performed once or not at all, and a write that is performed uses its own address and data. The next
  request after the control reset is served normally. A request still high after the release is a new
  request and is performed again, so the DSP lowers ``ctl_req`` while ``ctl_rst_n`` is low.

Slice interface
---------------

``srch_slice`` is hardened once and placed eight times. Its ports, and what passes between the top and
the slices, are part of this interface because integration and the slice's budgets depend on them.

==================  =====  ======  ======  ================================================================
Port                Dir    Width   Edge    Function
==================  =====  ======  ======  ================================================================
``clk``             in     1       south   main clock
``rst_n``           in     1       south   synchronous reset, active low, from the top's reset register
``slice_id``        in     3       south   slice index s, tied in the top; the slice handles hypotheses 2s and 2s+1
``bc_in_valid``     in     1       south   broadcast word valid
``bc_in_data``      in     64      south   broadcast word
``bc_out_valid``    out    1       north   buffered copy of ``bc_in_valid``
``bc_out_data``     out    64      north   buffered copy of ``bc_in_data``, each bit above its input
``res_out_valid``   out    4       south   result lanes: lane 0 is the own link, lane k+1 is ``res_in`` lane k
``res_out_data``    out    256     south   lane k in bits 64k+63 to 64k
``res_out_ready``   in     4       south   ready of each south lane
``res_in_valid``    in     3       north   result lanes from the slice above
``res_in_data``     in     192     north   lane k in bits 64k+63 to 64k
``res_in_ready``    out    3       north   buffered copy of ``res_out_ready[k+1]``
``scan_en``         in     1       south   scan shift enable
``test_mode``       in     1       south   test mode
``scan_in``         in     4       south   scan chain inputs
``scan_out``        out    4       south   scan chain outputs
==================  =====  ======  ======  ================================================================

Broadcast words
~~~~~~~~~~~~~~~

Every word with ``bc_in_valid`` high is acted on. Bits 63:62 give the kind.

=============  ========  ====================================================================================
Kind           63:62     Fields
=============  ========  ====================================================================================
sample         00        [11:0] ant0 I, [23:12] ant0 Q, [35:24] ant1 I, [47:36] ant1 Q, [57:48] window
                         position, [58] in window, [59] first period, [60] last period
command        01        [61:58] opcode: 1 readout, with [9:0] window length minus one; other codes ignored
configuration  10        [61:58] target: 0 ``THRESHOLD`` [20:0], 1 ``FREQ_BASE`` [31:0], 2 ``FREQ_STEP``
                         [31:0], 3 replica taps [23:0] at pointer [39:32]; other targets ignored
=============  ========  ====================================================================================

Unused bits are 0. Kind 11 is ignored. The top sends at most one configuration word every 16 cycles, never
a command or configuration word in the cycle of a sample word, and the readout command at least 160 cycles
after the last in-window sample word of the search.

Result links
~~~~~~~~~~~~

Each slice sends its results on its own link (``res_out`` lane 0), which passes through the slices below it
without registers and reaches its receiver in the top on lane r, where r is the slice's row. A link moves
one 64-bit word per cycle under a ready with a latency of two cycles: ``valid`` may be high in cycle n only
if ``ready`` was high in cycle n-2, and every word with ``valid`` high is taken. Both ends drive ``valid``
and ``ready`` from registers, so the whole path from a slice to the top is one cycle of wire and buffers.

=========  ======  ============================================================================
Word       63:62   Fields
=========  ======  ============================================================================
sum        00      [61:58] hypothesis, [57:56] root, [30:0] window sum
candidate  01      [61:58] hypothesis, [57:56] root, [55:46] window position, [20:0] power
end        10      [61:58] hypothesis 2s, [0] an accumulator of this slice saturated
=========  ======  ============================================================================

Unused bits are 0. After the readout command each slice sends, in this order: six sum words (hypothesis
2s roots 0, 1, 2, then hypothesis 2s+1 roots 0, 1, 2); a candidate word for every hypothesis, position and
root whose accumulated power exceeds ``THRESHOLD``, ordered by hypothesis, then position, then root; and one
end word.

In the top, row 3's ``res_in`` inputs are tied idle (valid and data 0) and ``res_out_ready[3]`` is tied high
at rows 1 to 3, whose south lane 3 has no partner. Row r's ``res_out`` lanes 0 to 2 connect to row r-1's
``res_in`` lanes 0 to 2.
