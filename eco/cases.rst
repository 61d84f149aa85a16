Release 1.1 test cases
======================

Release 1.1 adds the configuration error bits (``STATUS`` 23:16) and the
``VERSION`` register (0x01C). The ECO level runs its own copy of the testbench
and model, made by ``eco/tb.patch`` and ``eco/model.patch``. The copy's
generator writes every case again into ``build/pdcch_top_eco/src/tests/cases``,
so the 1.0 cases run there with the 1.1 model's register reads, and it adds the
thirteen cases below. Their folders in ``tests/cases`` are that generator's
output, which ``make eco-cases-check`` holds them to. The 1.0 level never runs
them, and the 1.0 model's own check still passes with them present.

Bench and model
---------------

The patched bench differs from the 1.0 one in these ways:

- It reads its cases from the ECO copy.
- ``apb_pslverr`` must be low at 0x01C.
- ``CORE_RESET`` takes the argument of ``APB_RESET``. Bits 6:0 assert ``rst_n``
  that many ``clk`` cycles and a half after the edge on which a commit written
  just before raises its request, and bit 7 sets up the next op's access for
  the first rising ``pclk`` edge after the release.
- Two ops are added. ``APB_GAP`` (0x12) leaves the bus idle for a number of
  ``pclk`` cycles after an access, and ``POLL`` (0x13) reads an address until
  it returns the given value, failing the run after the number of reads in its
  argument when that is not 0.
- ``BEAM_STREAM`` (0x15) offers the ``BEAM`` ops that follow it back to back,
  with ``beam_valid`` held high, while the later ops run.

The model checks every commit against the carrier, slot and overlap rules as
the Interface specification's "Configuration check (release 1.1)" section gives
them, and reads ``VERSION`` as 0x00010001. The cases place accesses on exact
``pclk`` edges, counted from the edge E0 that takes the ``COMMIT`` write.

+------+----------------------------------------------------------------------+
| Edge | Event                                                                |
+======+======================================================================+
| E1   | the commit request rises                                             |
+------+----------------------------------------------------------------------+
| E2   | the check sets its bits; a write straight after ``COMMIT_NOWAIT`` is |
|      | taken here and loses to them                                         |
+------+----------------------------------------------------------------------+
| E3   | a write after ``APB_GAP`` of 1 is taken here and clears them         |
+------+----------------------------------------------------------------------+

We never generate a read at E2, because the specification does not say which
value it returns. After a core reset, the access in the first ``pclk`` cycle
is taken before the automatic commit's check, which needs at least two more
``pclk`` edges to cross from the core. Every new case also states the value
that each of its ``STATUS`` reads must return, and the generator stops when the
model gives another, so the model's rules and the cases' intent check each
other.

Cases
-----

+-------------------+-----------------------------------------------------------+
| Case              | What it checks                                            |
+===================+===========================================================+
| config_bounds     | The carrier rule (G 4 with start 1 and 3 or 4 groups, G   |
|                   | 11 with 11 or 12 groups, G 6 with no groups at start 6 or |
|                   | 7) and the slot rule (13 + 1, 12 + 2 and 11 + 3 against   |
|                   | one symbol more), at the limit and one over, for CORESETs |
|                   | 0, 1 and 2 of carriers 0 and 7. In each commit one        |
|                   | carrier sits at the limit and the other one over, then    |
|                   | the two swap. Sums of 16 and 30, which four-bit adders    |
|                   | would wrap. Carriers with the enable bit low or G of 0,   |
|                   | 12 and 15, and CORESETs with the enable bit low or        |
|                   | duration 0, all unchecked, then the same CORESETs         |
|                   | enabled. Three commits whose bad carriers follow the bits |
|                   | of the carrier number, which places every carrier's bit   |
+-------------------+-----------------------------------------------------------+
| config_overlap    | For CORESET pairs 0 and 1, 0 and 2, 1 and 2 on carriers 0 |
|                   | and 7: groups one apart and one shared in shared symbols, |
|                   | symbols one apart (shared groups and no shared symbol, no |
|                   | error) and one shared, with the second CORESET above and  |
|                   | below the first. A CORESET without groups whose start     |
|                   | lies inside another or at G (no error). CORESETs of       |
|                   | duration 0 and with the enable bit low on top of an       |
|                   | enabled one, then enabled. One CORESET inside another,    |
|                   | three on a carrier of which only 0 and 2 overlap, and     |
|                   | three that share groups or symbols but never both         |
+-------------------+-----------------------------------------------------------+
| config_clear      | A write of 1 to bit 16 at E2 leaves it set, and one at E3 |
|                   | clears it. A write of bits 16 and 23 at E2, when the      |
|                   | check sets only 16, clears 23. A clean commit leaves the  |
|                   | bit set. A CORESET written at E2 is not seen by that      |
|                   | check, whether it makes the configuration bad or good     |
+-------------------+-----------------------------------------------------------+
| config_reset_apb  | A commit breaking the carrier rule on carrier 0 and the   |
|                   | overlap rule on carrier 7, then the same commit cut by    |
|                   | ``presetn`` 7 ``clk`` cycles after its request rises      |
|                   | (before E2) and 16 cycles after (after E2). Each time     |
|                   | ``STATUS`` reads 0 in the first ``pclk`` cycle after the  |
|                   | release and 100 ``clk`` cycles later, when the cut        |
|                   | commit's broadcast may have completed. A CORESET written  |
|                   | in the first ``pclk`` cycle after an APB reset is checked |
|                   | by the next commit                                        |
+-------------------+-----------------------------------------------------------+
| config_reset_core | ``rst_n`` for 20 cycles from 7 ``clk`` cycles after a bad |
|                   | commit's request rises: the read in the first ``pclk``    |
|                   | cycle after the release returns bit 16, set at E2 and     |
|                   | kept. ``rst_n`` from 16 cycles after the request: a write |
|                   | of 1 to bits 16 and 23 in the first ``pclk`` cycle clears |
|                   | both, and the automatic commit's check sets 23 again.     |
|                   | Registers written without a commit and a core reset: the  |
|                   | automatic commit alone sets bit 16                        |
+-------------------+-----------------------------------------------------------+
| version           | ``VERSION`` reads 0x00010001 with ``apb_pslverr`` low and |
|                   | ignores writes. 0x020 stays unlisted. ``VERSION`` in the  |
|                   | first ``pclk`` cycle after an APB reset and after a core  |
|                   | reset                                                     |
+-------------------+-----------------------------------------------------------+
| timeout_short     | ``CPE_TIMEOUT`` of 2, 1 and 0, one symbol each, on        |
|                   | carrier 0 (G 1, slice 0) and carrier 2 (G 2, slice 1),    |
|                   | bursts offered from one cycle. Both slices are timed out, |
|                   | their sums count as zero, ``STATUS`` bits 8 and 10 are    |
|                   | set and the LLRs follow                                   |
+-------------------+-----------------------------------------------------------+
| timeout_short_all | ``CPE_TIMEOUT`` of 2 with all eight carriers at G 11, so  |
|                   | every slice is timed out and ``STATUS`` reads 0xFF00      |
+-------------------+-----------------------------------------------------------+
| timeout_stream    | ``CPE_TIMEOUT`` from 12 down to 0, each over three        |
|                   | streamed symbols. Symbol 1 is released by the timeout     |
|                   | with slice 0's sums in and slice 2's missing, and symbol  |
|                   | 2, of slice 0 alone, opens in the next cycle              |
+-------------------+-----------------------------------------------------------+
| round_trip        | ``CPE_TIMEOUT`` swept from 76 down to 50, one symbol each |
|                   | from idle, on carriers 0 and 5 with two occasions of      |
|                   | history, across the arrival of both slices' sums and on   |
|                   | to where they reach the spine as the correction reaches   |
|                   | slice 0 (55 here)                                         |
+-------------------+-----------------------------------------------------------+
| corr_tag          | Slice 0 held at the first beat of its third burst for     |
|                   | 1,500 cycles against a ``CPE_TIMEOUT`` of 400. The next   |
|                   | command has no active carrier and is released at once, so |
|                   | its correction reaches slice 0 in the pilot pass, which   |
|                   | must ignore it                                            |
+-------------------+-----------------------------------------------------------+
| commit_stream     | 400 commands of empty symbols (1 to 13) streamed back to  |
|                   | back, a commit written 2,000 cycles in, which must        |
|                   | complete within 20 reads of ``COMMIT``, and a symbol 0    |
|                   | after the stream on the committed ``LLR_SHIFT``           |
+-------------------+-----------------------------------------------------------+
| snapshot_reset    | 20 empty symbols, then 100 resets of ``rst_n`` for four   |
|                   | ``clk`` cycles, each from 1 to 100 ``clk`` cycles after a |
|                   | ``pclk`` edge, across the status handshake. The RTL       |
|                   | assertion ``a_snapshot_settled`` fails the run if the     |
|                   | ``pclk`` side takes the snapshot within a ``clk`` cycle   |
|                   | of a load. ``SYMBOLS`` reads 20 before the resets and 0   |
|                   | once 200 cycles have passed after them                    |
+-------------------+-----------------------------------------------------------+

Expectations of the timeout cases
---------------------------------

A release by ``CPE_TIMEOUT`` takes the sums that have reached the spine by
then, and the model does not hold the cycles. Each case therefore either leaves
the outcome beyond doubt or tells the model what it is:

- timeout_short and timeout_short_all. A timeout of 2 or less ends before any
  pilot pass can (18 beats, 36 cycles at two lanes), so every active slice is
  late and every active carrier sets its bit.
- corr_tag. Slice 1's sums reach the spine about 130 cycles after the command
  is forwarded, and the timeout of 400 counts from later still. Slice 0 is
  held for 1,500 cycles.
- timeout_stream. Slice 0 sends the sums of symbol 1 about 300 cycles before
  slice 2 starts that symbol, and slice 2's pilot pass is 72 cycles long
  against a timeout of 12 or less. Slice 0 sends the sums of symbol 2 before
  slice 2 starts it, so symbol 2 is released by their arrival.
- round_trip. Both slices' sums reach the spine in one cycle, 130 cycles after
  the open. The generator is told that the release takes them at a timeout of
  70 and above and misses both below (``ROUND_TRIP_IN_TIME``), as the RTL
  gave it. The ``STATUS`` read after each symbol checks the bits of carriers 0
  and 5 against that, so a release one cycle earlier or later than the RTL
  showed fails there.

Each symbol's ``STATUS`` read checks the timeout bits that follow. The cases
do not check the cycle of a release by the timeout. The bench cannot see a
slice start a symbol, and the spine's assertion ``a_release_in_time`` only
bounds the release from above. A release before the slices have started is
caught by timeout_short, because the slices then wait for a correction that
has passed.

Regenerated with the 1.1 model, two files of the 1.0 cases change: the
registers case reads 0x00010001 at 0x01C, and the edges case reads ``STATUS``
as 0x00FF0000 at its end (an overlap on carrier 5 first, then every CORESET
beyond its carrier).

Runs
----

The new cases share runs with 1.0 cases of the same kind, so the bench keeps
its twelve runs.

+-------------------------------------------------------------------+-------------------+
| Run                                                               | New cases         |
+===================================================================+===================+
| ``+case=durations,config_bounds``                                 | config_bounds     |
+-------------------------------------------------------------------+-------------------+
| ``+case=edges,config_overlap``                                    | config_overlap    |
+-------------------------------------------------------------------+-------------------+
| ``+case=commit,config_clear,commit_stream``                       | config_clear,     |
|                                                                   | commit_stream     |
+-------------------------------------------------------------------+-------------------+
| ``+case=reset_apb,apb_clear,config_reset_apb``                    | config_reset_apb  |
+-------------------------------------------------------------------+-------------------+
| ``+case=reset_core,reset_pulse,config_reset_core,snapshot_reset`` | config_reset_core,|
|                                                                   | snapshot_reset    |
+-------------------------------------------------------------------+-------------------+
| ``+case=registers,version``                                       | version           |
+-------------------------------------------------------------------+-------------------+
| ``+case=withheld,timeout_short,timeout_short_all,timeout_stream`` | timeout_short,    |
|                                                                   | timeout_short_all,|
|                                                                   | timeout_stream    |
+-------------------------------------------------------------------+-------------------+
| ``+case=burst_length,corr_tag,round_trip``                        | corr_tag,         |
|                                                                   | round_trip        |
+-------------------------------------------------------------------+-------------------+

``make eco-four-state`` runs the same twelve in the four-state simulator, from
a folder whose design file is the ECO level's.

Seen failing
------------

We ran every new check once on an input that must fail it, and it failed there:

- With the patched bench and cases on the 1.0 RTL, config_bounds,
  config_overlap, config_clear and config_reset_apb stop at their first
  ``STATUS`` read (0 where a bit is expected), version and the regenerated
  registers case stop at ``apb_pslverr`` high on 0x01C, and the regenerated
  edges case reads 0 where 0x00FF0000 is expected.
- In scratch copies of the cases, each of these expectations was turned into
  the outcome of the fault named, and the run failed at that read: the clear at
  E2 winning, the clear at E3 losing, the clear of bit 23 at E2 lost, the check
  seeing a CORESET written at E2, ``rst_n`` clearing the bits or cutting the
  check, the clear in the first ``pclk`` cycle after a core reset lost, the
  automatic commit left unchecked, a commit cut by ``presetn`` reporting after
  the release (before and after E2), a wrong ``VERSION``, and one boundary of
  each rule case read the other way.
- A ``POLL`` whose value never comes ends at the watchdog, an ``APB_GAP`` that
  follows no access and a ``CORE_RESET`` that hands the bus to an op other than
  an APB access stop with their own messages.
- Fifteen faults were put into a scratch copy of the patched register bank, one
  at a time: ``>=`` for ``>`` in the carrier rule, 15 for 14 in the slot rule,
  four-bit sums, ``<=`` for ``<`` in the overlap test, symbols left out of it,
  pair 0 and 2 left out, the clear winning over a new error, the check one
  ``pclk`` cycle early and one late, the bits kept through ``presetn``, the
  carrier bits in reverse order, G above 11 and duration 0 taken as enabled,
  and the automatic commit left unchecked. The six new cases caught every one
  of them.
- The seven cases of the CPE timeout, the commit stream and the status
  crossing fail on the 1.1 RTL before its four mends, in both simulators, and
  pass after them. The run record "Release 1.1 tests of four RTL faults" gives
  the lines.

Misses found and mended
-----------------------

The first runs of these cases on the patched design failed two runs, and both
causes were mended in ``eco/rtl.patch``:

- ``+case=edges,config_overlap`` (both simulators). A CORESET with no groups
  whose start lay inside an enabled CORESET's groups, in shared symbols, set
  its carrier's bit (0x00010000 read, 0 expected), although the specification
  says that such a CORESET overlaps nothing. The bank's interval test was true
  for an empty range whose start lies inside the other range. The overlap test
  now also needs both CORESETs to own groups.
- ``+case=reset_core,reset_pulse,config_reset_core`` (the bench's simulator
  only). ``rst_n`` asserted while a commit's broadcast runs failed the commit
  unit's assertion ``a_broadcast_alone``, which the 1.0 RTL fails the same way.
  The slices enter reset and drop ``sym_ready`` one ``clk`` edge before the
  unit's own reset, which the assertion's ``disable iff`` waits for. The
  four-state simulator evaluates the ``disable iff`` after that edge's updates
  and passed the run. The patched assertion allows a slice to leave idle during
  a broadcast only in the edge before the unit's reset.

With both mended, ``signoff run signoff/pdcch_top_eco.toml --only design,bench``
passed all 16 items. The whole run of the ECO level gives coverage and mutants
on the patched design.
