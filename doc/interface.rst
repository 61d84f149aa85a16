Interface specification
=======================

This note gives what is seen at every port and register of ``pdcch_top`` and of
``pdcch_slice``, fully enough to verify from. The arithmetic behind the values is
in the fixed-point algorithm note. Every transfer on a valid and ready pair takes
place on a rising ``clk`` edge with both high; APB follows AMBA 3 APB on
``pclk``.

Release 1.1 adds the configuration error bits of ``STATUS`` and the ``VERSION``
register. Each change is marked "(release 1.1)" where it stands; all else is as
in release 1.0.

Top-level ports
---------------

+---------------------+-----+------+------------------------------------------------------------+
| Port                | Dir | Bits | Meaning                                                    |
+=====================+=====+======+============================================================+
| clk                 | in  | 1    | core clock, 678 ps                                         |
+---------------------+-----+------+------------------------------------------------------------+
| rst_n               | in  | 1    | core reset, asserted low asynchronously, released on clk   |
+---------------------+-----+------+------------------------------------------------------------+
| re<n>_valid         | in  | 1    | RE beat for slice n (n = 0 to 3)                           |
+---------------------+-----+------+------------------------------------------------------------+
| re<n>_ready         | out | 1    |                                                            |
+---------------------+-----+------+------------------------------------------------------------+
| re<n>_data          | in  | 96   | port p: I in 24p+11:24p, Q in 24p+23:24p+12                |
+---------------------+-----+------+------------------------------------------------------------+
| re<n>_last          | in  | 1    | last beat of a pass                                        |
+---------------------+-----+------+------------------------------------------------------------+
| beam_valid          | in  | 1    | beam command, one per symbol                               |
+---------------------+-----+------+------------------------------------------------------------+
| beam_ready          | out | 1    |                                                            |
+---------------------+-----+------+------------------------------------------------------------+
| beam_data           | in  | 32   | see below                                                  |
+---------------------+-----+------+------------------------------------------------------------+
| llr_tvalid          | out | 1    | AXI4-Stream LLR beat                                       |
+---------------------+-----+------+------------------------------------------------------------+
| llr_tready          | in  | 1    |                                                            |
+---------------------+-----+------+------------------------------------------------------------+
| llr_tdata           | out | 128  | LLR i in bits 8i+7:8i                                      |
+---------------------+-----+------+------------------------------------------------------------+
| llr_tkeep           | out | 16   | 0xFFFF on the first beat of a REG, 0x0003 on the second    |
+---------------------+-----+------+------------------------------------------------------------+
| llr_tlast           | out | 1    | second beat of a carrier's last REG in the symbol          |
+---------------------+-----+------+------------------------------------------------------------+
| llr_tuser           | out | 16   | see below                                                  |
+---------------------+-----+------+------------------------------------------------------------+
| pclk, presetn       | in  | 1    | APB clock and reset (reset asserted low asynchronously)    |
+---------------------+-----+------+------------------------------------------------------------+
| apb_*               |     |      | APB3 slave, 12-bit byte address, 32-bit data               |
+---------------------+-----+------+------------------------------------------------------------+
| scan_en, test_mode  | in  | 1    | scan shift enable, test mode                               |
+---------------------+-----+------+------------------------------------------------------------+
| scan_in, scan_out   |     | 36   | scan chains                                                |
+---------------------+-----+------+------------------------------------------------------------+

Beam command (``beam_data``):

+-------+---------+-----------------------------------------------+
| Bits  | Field   | Meaning                                       |
+=======+=========+===============================================+
| 7:0   | panel   | bit b is the panel (0 or 1) serving beam b    |
+-------+---------+-----------------------------------------------+
| 11:8  | symbol  | OFDM symbol l in the slot, 0 to 13            |
+-------+---------+-----------------------------------------------+
| 18:12 | slot    | slot n_s in the frame, 0 to 79                |
+-------+---------+-----------------------------------------------+
| 31:19 |         | ignored                                       |
+-------+---------+-----------------------------------------------+

LLR user field (``llr_tuser``):

+-------+-----------+----------------------------------------------+
| Bits  | Field     | Meaning                                      |
+=======+===========+==============================================+
| 2:0   | carrier   | 0 to 7                                       |
+-------+-----------+----------------------------------------------+
| 4:3   | coreset   | 0 to 2                                       |
+-------+-----------+----------------------------------------------+
| 12:5  | reg       | REG index in the CORESET, time first         |
+-------+-----------+----------------------------------------------+
| 13    | half      | 0 on the first beat of the REG, 1 on second  |
+-------+-----------+----------------------------------------------+
| 15:14 |           | zero                                         |
+-------+-----------+----------------------------------------------+

Normal operation
----------------

Software writes the carrier and CORESET registers and requests a commit. The
beam manager then sends one beam command per symbol, and the front end sends,
for every slice that has an active carrier in the symbol, one burst on
``re<n>``: the pilot pass followed by the full pass, each ended by
``re<n>_last``. The commands and bursts of successive symbols are sent in the
same order. A burst for symbol n may start before the command for n is
accepted; its beats wait on ``re<n>_ready``.

Each active carrier yields two beats per REG of every CORESET that owns a group
in the symbol, in REG order of increasing subcarrier. Beats of one carrier keep
that order, and the two beats of a REG come in order, though beats of other
carriers may come between them. The order between carriers is free. The
pilot pass yields no LLRs.

Inside a burst the design holds ``re<n>_ready`` low only while the common
phase round trip runs (between the passes), at sc 0 of an owned RB in the full
pass until two LLR credits are free (which happens only when ``llr_tready`` holds
the output), and, with fewer than four lanes, for ``4/LANES - 1`` cycles after
every beat. The spine's input register and skid entry and the slice's port
register and three-entry skid buffer hold up to six beats, so each of these
stalls reaches the pins up to six beats after its point, and beats are taken
back to back until those registers are full.

LLR output
----------

The LLR output follows AXI4-Stream. ``llr_tvalid`` never depends on
``llr_tready``, and while ``llr_tvalid`` is high and ``llr_tready`` low every
output keeps its value. With ``llr_tready`` held high the output carries up to
one beat a cycle, three times the peak rate of the four slices at two lanes, so
no slice waits for credits. Every output is driven by a register through at
most a 2:1 multiplexer whose select is a register. ``llr_tready`` reaches 18
one-bit flops and no clock gate.

While ``llr_tready`` is low the spine takes up to 8 beats of each slice (6 from
a slice whose last reserved REG needs the first pilot of the next RB, because
its reader holds that pilot back until credits return) and two more in its
output registers. A slice then holds ``re<n>_ready`` low at sc 0
of its next owned RB of the full pass. ``llr_tvalid`` is low while ``rst_n`` is
low, and ``llr_tdata``, ``llr_tkeep``, ``llr_tlast`` and ``llr_tuser`` are zero
from the fifth ``clk`` edge after ``rst_n`` falls until the first beat.

Ordering rules where requests meet
----------------------------------

- LLR order between carriers is free, and order within a carrier is kept.
- Beam command against an open burst. The spine holds one command in its input
  register and forwards it to every slice once every slice has started the
  previous symbol and the previous symbol's common phase round trip has been
  released. Each slice keeps a forwarded command pending until it starts that
  symbol, after its current symbol has left its pipeline. ``beam_ready`` is
  low while the input register is full, so a command never changes the panel
  map of a symbol already started.
- Configuration commit against a running symbol. A commit captures the APB
  registers at once, and is broadcast to the slices only while no slice holds a
  pending command. It takes effect from the first symbol command that the spine
  forwards after the broadcast, and never inside a symbol. ``COMMIT.busy`` falls
  when the broadcast is complete. (release 1.1) A captured commit holds back the
  next forward, so its broadcast starts at the next symbol boundary even while
  beam commands keep coming. To make a commit take effect at symbol N,
  software completes it after command N-1 has left the input register
  (``beam_ready`` high again) and before it sends command N. The loop update
  that follows a symbol's release uses the gains that the symbol ran with.
- APB read of a status register while it updates. Status is copied to the
  ``pclk`` domain as one snapshot, so a read returns either the old or the new
  value of the whole register. A write of 1 to a ``STATUS`` bit in the same
  ``pclk`` cycle as a new event on that bit leaves the bit set.
- Two commits in a row. The second request is taken only after the first has
  completed its handshake. If both are written before a symbol boundary, the
  later one wins.

Resets
------

The core registers reset synchronously behind the reset synchronizers and a
pipeline. Any low pulse on ``rst_n`` resets the core as a long one does, even a
pulse shorter than a ``clk`` cycle. Each core synchronizer holds its output low
for at least five ``clk`` edges after ``rst_n`` falls, and the reset then runs
through the pipeline while every ready output stays low. The clock need not run
while ``rst_n`` is low, and the five edges follow once it runs. ``presetn`` must
be held low for at least 2 ``pclk`` cycles. At power-up, ``presetn`` is released
only after ``clk`` has run ten edges with ``rst_n`` low.

``rst_n`` alone clears every core register of the spine and the slices: history
counts, beam state, loop filters, shadow configuration, FIFOs and status. The
APB registers keep their contents and ``STATUS`` keeps its bits. After the core leaves reset it requests a full
commit through the ``pclk`` domain. ``beam_ready`` and every ``re<n>_ready`` stay
low until that commit has reached the spine and all four slices. ``llr_tvalid``
is low throughout.

``presetn`` alone clears the APB registers and the ``pclk`` side of both
crossings. The request falls at once and the configuration registers clear four
``pclk`` cycles later, so that a capture under way still sees the old values.
The core keeps running on its shadow copy. The first read of ``SYMBOLS``,
``NOISE_c`` or ``BEAM_b`` after it returns the core's value. A commit whose broadcast to the slices
has not started when the request falls is cancelled, and one whose broadcast has
started completes. An APB reset therefore never commits reset values. ``apb_pready`` is low while the ``pclk`` domain is in
reset, so no APB transfer completes.

(release 1.1) With no commit under way, the configuration error bits of
``STATUS`` are set at the second ``pclk`` edge after the edge that completes
the ``COMMIT`` write, from the registers as they stand just before that edge. A
W1C write that completes at that edge leaves them set, and one that completes
an edge later clears them. ``presetn`` clears them with the other ``STATUS`` bits.
If ``presetn`` asserts before that edge, the request falls and the commit is
not checked; if it asserts after it, the bits that were set are cleared. Either
way a commit whose handshake ``presetn`` cuts reports nothing, even when its
broadcast completes. ``rst_n`` alone keeps the bits. A core reset while the
request is high withdraws the request, and the commit that is then raised again
is checked again.

The spine's reset pipeline is one stage longer than the slices', so the slices
leave reset first. Each ready output is gated by its own domain's synchronized
reset, so it falls in the cycle that reset asserts. No port accepts a transfer
while the logic behind it is in reset.

Registers
---------

Byte addresses. Unlisted addresses read zero and answer with ``apb_pslverr``
high. Writes to read-only fields are ignored.

+-----------------+-------------+------+-------------------------------------------------------------+
| Address         | Name        | Type | Fields (reset value)                                        |
+=================+=============+======+=============================================================+
| 0x000           | ID          | RO   | 0x50444343                                                  |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x004           | COMMIT      | RW   | write 1 to bit 0 requests a commit; read: bit 0 busy,       |
|                 |             |      | bit 1 core configured (the core holds a committed copy)     |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x008           | STATUS      | W1C  | 3:0 length mismatch of slice n; 15:8 CPE timeout of         |
|                 |             |      | carrier c; 23:16 configuration error of carrier c (release  |
|                 |             |      | 1.1) (0)                                                    |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x00C           | CPE_TIMEOUT | RW   | 15:0 cycles from the start of a symbol in every slice to    |
|                 |             |      | the release of its common phase round trip (1024)           |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x010           | LLR_SHIFT   | RW   | 4:0 shift S (12)                                            |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x014           | LOOP_GAIN   | RW   | 3:0 KT (2), 7:4 KF1 (1), 11:8 KF2 (3), 15:12 KD (2)         |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x018           | SYMBOLS     | RO   | symbols released since core reset (0)                       |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x01C           | VERSION     | RO   | (release 1.1) 31:16 major, 15:0 minor: 0x00010001. Release  |
|                 |             |      | 1.0 answers this address as an unlisted one: zero, with     |
|                 |             |      | ``apb_pslverr`` high                                        |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x100 + 16c     | CARRIER_c   | RW   | 0 enable, 7:4 groups G (1 to 11; 0 disables), 31:16 NID (0) |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x104 + 16c     | CORESET_c_j | RW   | j = 0 to 2 at +4j: 0 enable, 4:1 start group, 8:5 groups,   |
| + 4j            |             |      | 10:9 duration (0 disables), 14:11 first symbol, 17:15 beam  |
|                 |             |      | (0)                                                         |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x180 + 4c      | NOISE_c     | RO   | 23:0 noise sum of the last symbol in which carrier c was    |
|                 |             |      | active (0)                                                  |
+-----------------+-------------+------+-------------------------------------------------------------+
| 0x200 + 8b      | BEAM_b      | RO   | +0: 15:0 theta, 31:16 tau; +4: 15:0 nu, 17:16 class (0)     |
+-----------------+-------------+------+-------------------------------------------------------------+

Software keeps a CORESET inside its carrier (``start + groups <= G``) and inside
the slot (``first + duration <= 14``), and gives the CORESETs of a carrier
separate groups. Where two CORESETs of a carrier overlap in groups and symbols
anyway, the lower-numbered one owns the shared groups, and the history of the
other one's RBs in those groups is undefined until that CORESET has written it,
so its LLRs there are undefined too.

Configuration check (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every commit is checked against the three rules above, the commit that the core
requests after its own reset included. The check only reports: the commit goes
ahead, and the CORESETs behave, exactly as release 1.0 specifies.

- Carrier c is enabled when its enable bit is 1 and its G is 1 to 11, as for
  its function in release 1.0. G = 0 (or above 11) disables it, whatever its
  CORESETs hold, and a disabled carrier is not checked.
- CORESET j of an enabled carrier is enabled when its enable bit is 1 and its
  duration is not 0, again as for its function. Duration 0 disables it. Groups
  0 leaves it enabled (the carrier is active in its symbols) but owning no
  group, so it overlaps nothing; it still breaks the carrier rule if its start
  is above G.
- An enabled CORESET breaks the carrier rule when ``start + groups > G`` and the
  slot rule when ``first + duration > 14``, with the sums taken in full (start
  15 and groups 15 give 30).
- Two enabled CORESETs of one carrier overlap when their groups
  ``[start, start + groups)`` share at least one group and their symbols
  ``[first, first + duration)`` share at least one symbol. Shared groups in
  different symbols, or shared symbols in different groups, are no error.

A commit sets ``STATUS`` bit 16 + c when carrier c is enabled in the
configuration that the commit captures and at least one of its enabled CORESETs
breaks a rule or overlaps another. The bits are set before ``COMMIT.busy``
falls (the Resets section gives the edge), stay set until software writes 1 to
them or ``presetn`` asserts, and are never cleared by a later clean commit. A
write of 1 to a bit in the same ``pclk`` cycle in which a commit sets it leaves
it set, as for the other ``STATUS`` bits.

Slice ports
-----------

Every slice port is registered inside the slice, and the spine registers the
other side. ``pdcch_slice`` sees carriers 2s and 2s+1 as its carriers 0 and 1; the
spine adds the slice number.

+------------------+-----+------+------------------------------------------------------------------+
| Port             | Dir | Bits | Meaning                                                          |
+==================+=====+======+==================================================================+
| clk, rst_n       | in  | 1    | core clock; reset, synchronous at the slice                      |
+------------------+-----+------+------------------------------------------------------------------+
| scan_en          | in  | 1    |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| test_mode        | in  | 1    |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| scan_in/out      |     | 8    | scan chains                                                      |
+------------------+-----+------+------------------------------------------------------------------+
| re_valid/ready   |     | 1    | RE stream, as re<n> at the top                                   |
+------------------+-----+------+------------------------------------------------------------------+
| re_data, re_last | in  | 97   |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| llr_valid        | out | 1    | LLR beat, no ready: the slice sends only against credit          |
+------------------+-----+------+------------------------------------------------------------------+
| llr_data         | out | 128  |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| llr_keep         | out | 16   |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| llr_last         | out | 1    |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| llr_user         | out | 16   | as llr_tuser, with carrier bits 2:1 zero                         |
+------------------+-----+------+------------------------------------------------------------------+
| llr_credit       | in  | 1    | one FIFO entry freed in the spine (8 credits after reset)        |
+------------------+-----+------+------------------------------------------------------------------+
| sym_valid        | in  | 1    | symbol command, one-cycle pulse                                  |
+------------------+-----+------+------------------------------------------------------------------+
| sym_data         | in  | 32   | sym_cmd_t: 7:0 panel, 11:8 symbol, 18:12 slot, 19 apply,         |
|                  |     |      | 21:20 tag                                                        |
+------------------+-----+------+------------------------------------------------------------------+
| sym_ready        | out | 1    | no command pending in the slice                                  |
+------------------+-----+------+------------------------------------------------------------------+
| beam_valid       | in  | 1    | one beam's new state                                             |
+------------------+-----+------+------------------------------------------------------------------+
| beam_tag         | in  | 2    | tag of the symbol whose reports produced it                      |
+------------------+-----+------+------------------------------------------------------------------+
| beam_index       | in  | 3    |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| beam_state       | in  | 34   | beam_state_t: 15:0 theta, 31:16 tau, 33:32 class                 |
+------------------+-----+------+------------------------------------------------------------------+
| trk_valid        | out | 1    | one beam's tracking report                                       |
+------------------+-----+------+------------------------------------------------------------------+
| trk_tag          | out | 2    |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| trk_beam         | out | 3    |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| trk_data         | out | 64   | 15:0 timing Q, 31:16 freq Q, 47:32 doppler, 63:48 energy         |
+------------------+-----+------+------------------------------------------------------------------+
| cpe_sum_valid    | out | 1    | partial sums of the pilot pass                                   |
+------------------+-----+------+------------------------------------------------------------------+
| cpe_sum_tag      | out | 2    |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| cpe_sum          | out | 192  | 48 bits per carrier c and panel P at 96c+48P: I in the low 24    |
+------------------+-----+------+------------------------------------------------------------------+
| cpe_corr_valid   | in  | 1    | correction, one-cycle pulse                                      |
+------------------+-----+------+------------------------------------------------------------------+
| cpe_corr_tag     | in  | 2    |                                                                  |
+------------------+-----+------+------------------------------------------------------------------+
| cpe_corr_phase   | in  | 32   | 15:0 panel 0, 31:16 panel 1                                      |
+------------------+-----+------+------------------------------------------------------------------+
| cfg_wr           | in  | 1    | configuration write into the slice's staging copy                |
+------------------+-----+------+------------------------------------------------------------------+
| cfg_addr         | in  | 4    | 0 carrier 0, 1 to 3 its CORESETs, 4 carrier 1, 5 to 7 its        |
|                  |     |      | CORESETs, 8 LLR shift                                            |
+------------------+-----+------+------------------------------------------------------------------+
| cfg_wdata        | in  | 32   | register layout as at the top                                    |
+------------------+-----+------+------------------------------------------------------------------+
| cfg_stat_valid   | out | 1    | status word at the end of a symbol                               |
+------------------+-----+------+------------------------------------------------------------------+
| cfg_stat_addr    | out | 2    | 0 noise of carrier 0, 1 noise of carrier 1, 2 flags              |
+------------------+-----+------+------------------------------------------------------------------+
| cfg_stat_data    | out | 32   | noise in 23:0; flags: 0 length mismatch                          |
+------------------+-----+------+------------------------------------------------------------------+

Slice sequence per symbol
-------------------------

A slice starts a symbol when it holds a pending command, its previous symbol
has left the pipeline, its received beam state carries the previous symbol's
tag (after core reset the beam state is zero and carries tag 3, and the
first command has tag 0), and its DMRS generator is set up for the command. At the start it takes the
staged configuration if the command's apply bit is set, switches to the new beam
state and fixes the symbol's mapping. A slice with no active carrier then ends
the symbol at once and sends nothing.

The pilot pass is taken next. When its last beat has been processed the slice
sends all eight tracking reports (beams 0 to 7 on consecutive cycles) and, on the
first of those cycles, its partial sums. It then waits for the correction with
its own tag. A correction that arrives while the pilot pass is still running is
kept and used when the pass ends. Corrections with another tag are ignored.
The full pass follows. When its last LLR beat has left, the slice sends its
status words (noise of each active carrier, then the flags) and the symbol ends.

The spine releases the round trip of a symbol when every active carrier's sums
have arrived, or when ``CPE_TIMEOUT`` cycles have passed since every slice
started the symbol. The spine sees a slice start a symbol when its ``sym_ready``
rises again after the command was forwarded. Because the timer starts only once
every slice has started, a release by the timeout never sends a correction to a
slice that has not started its symbol. A release by arrival can reach a slice
that has no active carrier in the symbol, or has not started it yet; such a
slice is not waiting and ignores the correction. Sums and reports with a tag other than the open symbol's are dropped.
The loop update starts eight cycles after the later of the release and the
moment every slice has started the released symbol, so that a slice still in the
previous symbol keeps the beam state it waits for. The new beam state goes to all
slices, one beam a cycle, with the symbol's tag.
