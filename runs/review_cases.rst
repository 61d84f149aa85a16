Review cases against the testbench
==================================

The second reading of the plan added six rules to the design (rows R2-1 to
R2-6 of the design review), and each row names a directed testbench run that
passes on the design. We checked that each run fails once its rule is gone.
For every edit we unpacked commit b8b8ace into its own folder under
``build/rc/`` (``git archive HEAD``), removed the rule in that copy's RTL with
the smallest edit we could find, and ran the bench check of the sign-off
command on the copy::

    signoff run signoff/pdcch_top.toml --only bench -j 2 --out build/rc_<copy>

The check builds the testbench in Verilator and runs all eleven cases at
``LANES`` = 2. A copy takes about 70 s, and we ran at most three at a time. An
unchanged copy passed all eleven runs. Where a row's fix holds more than one
rule, each rule was removed in a copy of its own. The tree itself was not
changed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 9 36 15 40

   * - Row
     - Edit in the copy
     - Runs that failed
     - First failure
   * - R2-1
     - ``slice_chest_counts``: beam field of the history tag tied to 0
     - coresets3, commit
     - coresets3: carrier 0 beat 291 at clk cycle 7842, tdata ``...7275``
       expected, ``...7175`` received (tuser 0x2020). commit: carrier 0
       beat 144 at cycle 4706
   * - R2-2, late sums
     - ``spine_cpe``: tag comparison left out of the sum accept
     - none
     - none
   * - R2-2, early correction
     - ``slice_ctrl``: correction accepted in ``S_WAIT`` only
     - withheld
     - watchdog at cycle 25693, op 43 (WAIT_LLR), 504 LLR beats
   * - R2-2, correction tag
     - ``slice_ctrl``: tag comparison left out of ``corr_accept``
     - none
     - none
   * - R2-2, report tag
     - ``spine_loops``: tag comparison left out of the report accept
     - none
     - none
   * - R2-3, long pass
     - ``slice_reader``: pass complete at its beat count without waiting
       for ``re_last``
     - burst_length
     - carrier 2 beat 24 at cycle 2663, all-zero tdata received
   * - R2-3, short pass
     - ``slice_reader``: zero fill after an early ``re_last`` removed
     - burst_length, registers
     - burst_length: carrier 2 beat 26 at cycle 2686, one LSB off.
       registers: watchdog at op 46
   * - R2-4, pending command
     - ``pdcch_slice``: reader's panel map taken from the pending command
       (``next_cmd``) instead of the running one (``cur_cmd``)
     - commit, coresets3
     - commit: carrier 6 beat 84 at cycle 6027. coresets3: carrier 0 beat 96
       at cycle 4030
   * - R2-4, forwarding
     - ``spine_beam``: ``slices_idle`` left out of ``forward``
     - durations, edges
     - ``a_one_pending`` in ``u_slice2.u_ctrl`` at 2,211 ns (durations). With
       that assertion also removed, watchdog at op 40 (durations) and op 44
       (edges), both on BEAM
   * - R2-5, cancel
     - ``spine_regs_commit``: a held commit no longer dropped when its
       request falls (cancel branch and the request term of ``start``
       removed)
     - reset_apb
     - carrier 0 beat 240 at cycle 10110
   * - R2-5, delayed clear
     - ``spine_regs``: configuration registers cleared by the synchronized
       ``presetn`` directly, not three ``pclk`` cycles later
     - none
     - none
   * - R2-6, beam_ready
     - ``spine_beam_input``: ``configured`` left out of the ready
     - all eleven
     - ``ready high 1 pclk edges after the core reset, before the automatic
       commit can have passed: re_ready 0000 beam_ready 1`` at cycle 144
   * - R2-6, beam path
     - ``pdcch_spine``: ``configured`` of ``spine_beam`` tied high
     - all eleven
     - the same line at cycle 144
   * - R2-6, re_ready
     - ``pdcch_spine``: ``configured`` left out of ``re_ready_q``
     - none
     - none

Every run named in the design review failed on at least one edit of its row.
Five edits passed every run, and a sixth failed only in runs other than the
one the design review names.

Late sums and reports (R2-2)
----------------------------

We added print statements at the three tag comparisons in one more copy and
ran the bench again. In withheld, slice 3's late sums of symbol 1 reach the
spine after that collection has closed (``open_q`` low), and its late reports
find the loop queue empty. Command 2 is sent only after every LLR of symbol 1
has arrived, so nothing is open that the late data could land in, and the tag
comparisons never decide.

We propose that withheld offers command 2 while slice 3 is still held: in
``build_withheld``, ``case.symbol(2, 0, panel)`` and a 100-cycle IDLE go ahead
of ``case.re_release(3)``, and the ``wait_llr`` between them is dropped. The
collection and the loop queue of symbol 2 are then open when the late sums
and reports arrive. We tried this in copies only. The generator changed
``ops.hex`` and nothing else, and the results were:

+--------------------------+----------------------------------------------------------+
| Copy                     | withheld with command 2 ahead of the release             |
+==========================+==========================================================+
| unchanged design         | pass                                                     |
+--------------------------+----------------------------------------------------------+
| late sums edit           | carrier 2 beat 72 at cycle 6026, LLRs off by one LSB     |
+--------------------------+----------------------------------------------------------+
| report tag edit          | read of 0x238: expected fffcfff6, received fffc000a      |
+--------------------------+----------------------------------------------------------+
| early correction edit    | watchdog at op 45                                        |
+--------------------------+----------------------------------------------------------+
| correction tag edit      | pass                                                     |
+--------------------------+----------------------------------------------------------+

What failed or went unchecked
-----------------------------

- Correction tag (R2-2). No run brings a correction with another tag to a
  slice in ``S_PILOT`` or ``S_WAIT``. The printed corrections with another tag
  all found the slice in ``S_IDLE`` or ``S_FULL``. A correction reaches the
  slices about 13 cycles after its release. A slice cannot start the next
  symbol before the last beam state of this one, and the loop update starts
  only eight cycles after the release, with one beam a cycle after that. We
  found no order of events that breaks this, so no bench can fail on the
  comparison today. We propose an RTL assertion in ``slice_ctrl`` that no
  correction with another tag arrives in ``S_PILOT`` or ``S_WAIT`` while
  ``corr_taken`` is low, to catch a later cut in the loop latency.
- Delayed configuration clear (R2-5). The clear matters only when the core
  captures the registers after ``presetn`` asserts, that is, within about
  three ``clk`` cycles (2 ns) of the request's rise. The request rises on a
  ``pclk`` edge and the next one comes 10 ns later, so at the specified clocks
  no port sequence tells a clear at the first ``pclk`` edge after ``presetn``
  from one at the fourth. The apb_clear case reaches the window by slowing
  ``clk`` to between 3.7 and 5.3 ns around four commits that repeat the
  core's values, with ``presetn`` falling two ``clk`` cycles and a half after
  the request rises. On a copy of commit 3d248b5 with the R2-5 edit above,
  apb_clear stopped at the watchdog at op 28, where no LLR of the symbol after
  the first reset came, and three of the four resets failed the same way when
  run alone. The unchanged
  design passes in Verilator and in the four-state simulator. The case does
  not tell the fourth edge from the second or third, since the capture comes
  within about 14 ns of the request's rise at these periods.
- ``re_ready`` gate (R2-6). The spine's ``configured`` term is redundant. A
  slice raises its own ``re_ready`` only after it starts a symbol, and that
  needs a forwarded command, which the spine holds back until ``configured``
  is set. Removing the term changes no port, so no run can fail on it. The
  testbench's own check of the rule covers only the first two ``pclk`` edges
  after the release, and a ready that rose after them but before the commit
  would pass. We propose an assertion at the top that ``beam_ready`` and every
  ``re<n>_ready`` are low while ``configured`` is low.
- Forwarding (R2-4). The commit run never offers a command while a slice
  still holds one, so it passed without ``slices_idle``. durations and edges
  caught the edit, first through the slice's assertion ``a_one_pending`` and
  then, with that assertion removed, through the watchdog. The design review
  names only commit for this row.
- The printed corrections also showed that a correction can reach a slice that
  has not started its symbol. In durations and edges this happened for slices
  with no active carrier in the symbol, which the spine does not wait for, and
  for a symbol with no active carrier, which is released at once. These slices
  ignore the correction, so the LLRs are right. The sentence in the interface
  specification (section Slice sequence per symbol) that a correction never
  reaches a slice before that slice has started its symbol holds only for a
  release by timeout.

The copies, their logs and the copy with the print statements stay under
``build/rc/`` and ``build/rc_<copy>/``. We ran neither the four-state
simulator nor the mutant check on the copies.

Since this record
-----------------

- The withheld case now sends command 2 while slice 3 is still held (commit
  1c59fe9). In copies made for this record, that version failed with the tag
  check on sums removed (carrier 2, beat 72) and with the tag check on reports
  removed (a BEAM register read differing), while the unchanged design passed.
  The case was later shrunk to single-group carriers and a 600-cycle timeout
  (commit 0b9e816), and those two copies were not run again on it.
- The interface specification now says which releases can reach a slice that
  is not waiting, and the design review names durations and edges for R2-4.
- Two of the three rules that no run caught now have RTL assertions, each seen
  to fail on a copy with a bad input: ``a_corr_tag`` in the slice's control
  (failed in workload and durations when slice 1 was sent corrections with the
  tag plus one) and ``a_ready_after_commit`` in the spine (failed in every run
  when the beam input's ready no longer waited for the commit). The delayed
  clear after an APB reset is now covered by the apb_clear case (R2-5 above).
- Two assertions for rows of the first review were added with them and seen
  to fail the same way: ``a_release_in_time`` in the CPE combiner (DR-03)
  failed in withheld when the timeout never expired, and ``a_beam_state_age``
  in the slice's control (DR-07) failed in every run when the beam-state bank
  ignored its tag and started from tag 2 after reset.
