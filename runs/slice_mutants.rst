Slice mutant survivors
======================

The slice's whole sign-off run (run record *Whole sign-off runs*) caught 26 of
30 mutants drawn over all modules and 17 of 20 drawn in control logic, and
left seven survivors. We took each one in turn. Mutant 17 was killed first by
a new case of the top's testbench. A later testbench of the slice alone kills
mutants 9, 21 and 90, which no port of ``pdcch_top`` shows (section *Bench of
the slice alone*). Mutants 12, 27, 96 and 97 stay survivors in the command's
figure, each with an argument of equivalence below, and the slice bench does
not kill them either.

What was run
------------

We reran the mutant check alone, first on the tree at commit 3d248b5 to get
the survivors and their descriptions, then on a copy of that commit with the
new testbench, generator and cases. The RTL is the same at c421201::

    signoff run signoff/pdcch_slice.toml --only mutants -j 3 --out build/bench_work/slice_mut
    signoff run signoff/pdcch_slice.toml --only mutants -j 3 --out build/bench_work/slice_mut_after

In the copy, the design files' run lists carry the two pairs that the
testbench notes give (``+case=reset_apb,apb_clear`` and
``+case=phase_limits,doppler``), so it still has twelve runs. reset_pulse is
left out, because it fails on the RTL of 3d248b5 until the change to the core
reset synchronizers lands. The draw was the same in both runs.

+------------------------+--------------------+--------------------+---------------------+
| Figure                 | Whole run          | Rerun, tree        | Rerun, new cases    |
+========================+====================+====================+=====================+
| Caught, all modules    | 26 of 30 (86.7%)   | 26 of 30 (86.7%)   | 27 of 30 (90.0%)    |
+------------------------+--------------------+--------------------+---------------------+
| Caught, control logic  | 17 of 20 (85.0%)   | 17 of 20 (85.0%)   | 17 of 20 (85.0%)    |
+------------------------+--------------------+--------------------+---------------------+
| Survivors              | 7                  | 7                  | 6                   |
+------------------------+--------------------+--------------------+---------------------+
| Check time             | -                  | 694 s              | 628 s               |
+------------------------+--------------------+--------------------+---------------------+

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 24 26 34 10

   * - No.
     - Mutant
     - What it changes
     - Test, or why it is equivalent
     - Result
   * - 9
     - ``pdcch_slice``: ``reset_combiner_n`` stuck at 1
     - The combiner is never reset, so its six-stage pipeline keeps what it
       held when the reset came
     - slice_reset, slice bench: the combiner's outputs survive a reset
       (``valid high in reset`` from all ones, ``LLR port not cleared by
       reset`` from zeros). At the top's ports it is equivalent for resets
       of at least 8 cycles (below)
     - caught
   * - 12
     - ``slice_chest_smoother``: ``end_3`` stuck at 1
     - ``noise_done`` is high in every cycle, so the control no longer waits
       for the noise sum and reloads ``noise_q`` in every cycle
     - Equivalent. The noise sum is final 29 cycles before the last LLR
       beat of every pass and holds until the next symbol starts (below)
     - survives
   * - 17
     - ``slice_tracker``: in the Doppler accumulator's prefix adder, the
       group propagate of bits 19:16 stuck at 0 where it meets the carry of
       bits 15:0
     - A carry out of bits 15:0 no longer reaches bit 20, so a beam's
       Doppler sum loses 2^20 each time it crosses a multiple of 2^20
     - doppler: two full-band carriers of slice 0 on beam 0 with fast
       fading, whose Doppler sum passes 2^20 in a pilot pass
     - caught (``read of 0x204: expected 00030006, received 00020006``)
   * - 21
     - ``slice_chest_cpe``: in the adder that joins the product parts of
       ``term_i``, the group propagate of bits 9:8 inverted
     - A carry out of bits 7:0 is dropped or made up past bit 9, which
       moves the CPE term of some REs by one LSB
     - slice_sequence, slice bench: ``partial sum of carrier 0 panel 0,
       tag 1: expected Q 00039b I 002155, received Q 00039b I 002154``
     - caught
   * - 27
     - ``slice_ctrl``: bit 0 of ``cur_active``'s reset value inverted
     - ``cur_active`` is 01 instead of 00 from a reset until the next symbol
       start
     - Equivalent. Every read of ``cur_active`` follows a symbol start,
       which loads it (section *Bench of the slice alone*)
     - survives
   * - 90
     - ``slice_ctrl``: condition of the ``staged_shift`` write inverted
     - ``staged_shift`` takes ``cfg_wdata[4:0]`` in every cycle except that
       of the shift write
     - slice_sequence and slice_reset, slice bench: the bench drives noise on
       ``cfg_wdata`` between writes, and the LLRs then use a wrong shift. In
       the top it is equivalent (below)
     - caught
   * - 96
     - ``slice_reader``: reset held off ``slot_count``
     - ``slot_count`` keeps its value through a reset, also an unused value
       from a random start
     - Equivalent. ``slot_count`` is read only while ``hold_valid`` is high,
       and every take that sets ``hold_valid`` also clears it (below)
     - survives
   * - 97
     - ``slice_chest_smoother``: reset value of ``end_3`` stuck at 1
     - ``noise_done`` pulses in the second cycle after a reset
     - Equivalent. The control is idle then, ``noise_q`` takes the cleared
       noise sum, and the next symbol start clears ``noise_seen`` (below)
     - survives

The Doppler sum
---------------

The tracker sums ``|h - h1|`` over I and Q for every pilot of a beam in a pilot
pass and reports it shifted down by 6 and saturated to 16 bits. In every older
case the sum of a beam stayed below 2^20 (541,359 at most, in workload, where
each beam serves one carrier), so bit 20 was never reached by a carry. The
doppler case puts both carriers of slice 0 on beam 0 and lets the tap gains
drift by 0.3 per slot instead of 0.03, and the sum reaches 1,273,937. We first
tried the mutant in the reference model, as the sum taken modulo 2^20, and
four occasions were the fewest with which a register read changed. In the
rerun the mutant failed doppler at the read of ``BEAM_0``'s second word, whose
class was 2 instead of 3. The case passes on the design in Verilator and in
the four-state simulator.

Mutants that change no port of the top
--------------------------------------

The sign-off proof judges a mutant at the slice's own ports from a start of
zeros, and gave up on these within its time. We argued each one on the
reachable states and backed the argument with simulation checks in copies of
the RTL that were never committed: assertions for mutants 12, 90, 96 and 97 in
a copy of 3d248b5, run through every case, and printed counts for mutants 9
and 12 in a copy of the reset change's RTL as it stood in the tree, run through
reset_pulse, reset_core and five other cases. Each of the four assertions
failed in reset_core and registers in a further copy in which its condition
was broken on purpose. The copies are under ``build/bench_work/shadow``,
``shadow2`` and ``shadow_bad``.

- Mutant 9. The combiner's pipeline runs from ``ch_valid`` through six
  registers to ``llr_valid``, ``llr_sent`` and ``llr_done``, and holds nothing
  else across a REG, because ``index`` comes from the subcarrier and every
  pair register is written before it is shown. Once the chest is in reset,
  ``ch_valid`` is low from the next cycle on. We printed the number of cycles
  without ``ch_valid`` when ``reset_combiner_n`` rose. After the 20-cycle
  reset of reset_core the count was 25, so the 8 cycles that the interface
  specification of 3d248b5 asks for empty the pipeline without its own reset.
  On the reset change's RTL every pulse holds the combiner's reset for 6 to 8
  cycles. The count was 6 after the one-cycle pulses but 5 after the pulses
  shorter than a period in a full pass, so the last stage can still hold a
  beat as the reset ends. The spine drops that beat, because its own reset
  lasts a cycle longer, and a copy of the changed RTL with the mutant passed
  reset_pulse. The reader, which leaves reset in the same cycle as the
  combiner, can however count the stale ``llr_sent`` as a spent credit. That
  delays later beats and changes ``re_ready`` timing without changing any
  beat, and the bench does not judge that timing. The mutant is therefore
  equivalent at the top's ports for the resets that 3d248b5 allows, probably
  not after the reset change, and not for the slice alone, where the slice
  bench kills it.
- Mutant 12. ``noise_done`` and ``llr_done`` both follow the pass end through
  fixed pipelines, and the noise path is the shorter one. ``noise_done`` came
  29 cycles before ``llr_done`` in every symbol of the seven cases that printed
  it, and LLR holds can only delay ``llr_done``. Assertions that the control
  never sees the last LLR beat before ``noise_done`` and that ``noise`` equals
  ``noise_q`` throughout the status words held in every case. The control
  therefore leaves ``S_FULL`` in the same cycle and sends the same words.
- Mutant 90. The spine's repeaters hold ``cfg_addr`` and ``cfg_wdata`` between
  writes, and each broadcast writes addresses 0 to 8 in order, ending with the
  shift. The mutated ``staged_shift`` takes the shift word from the cycle after
  its write, and a symbol start with the apply bit comes only after the
  broadcast has ended. An assertion that compared a copy of the mutated
  register with ``staged_shift`` at every start with the apply bit held in
  every run. The slice bench, which changes ``cfg_wdata`` without ``cfg_wr``,
  kills the mutant (section *Bench of the slice alone*).
- Mutant 96. ``hold_valid`` is cleared by the reset and set only by a take,
  which also clears ``slot_count``, and ``slot_count`` advances only while
  ``hold_valid`` is high. A copy of the register without reset, started at 3,
  matched ``slot_count`` whenever ``hold_valid`` was high, in every run. The
  derotator takes ``rd_data`` and ``rd_slot`` also when ``rd_valid`` is low,
  but it carries the valid flag along, and every unit takes a transfer only
  with its valid high (microarchitecture note, section Lanes and slots).
- Mutant 97. The extra ``noise_done`` comes in the second cycle after the
  control leaves reset, when it is in ``S_IDLE`` with no pending command, and
  the noise sum is still cleared. ``noise_q`` keeps its cleared value, and the
  ``noise_seen`` that it sets is cleared by the next symbol start before the
  control can reach ``S_FULL``. The assertion that no start and no nonzero
  noise come in the first three cycles after reset held in every run.

The CPE term
------------

Mutant 21 sits in the last adder of ``join_parts`` for ``term_i``, which adds
the carry-save words of the top, middle and bottom products. Its second
operand is zero in bits 6:0, so a carry leaves bit 7 only when bit 7 of both
operands is set, and the mutant then moves the sum by 2^10. ``term_i`` keeps
bits 28:13, so at most one LSB of some terms changes, and the CPE sum of a
carrier adds hundreds of terms of several hundred LSB. We estimate that the
phase moves by well under one LSB of the 16-bit correction, and no LLR or
register of any case changed. We found no
argument that it never reaches a port, and no case that shows it. A test would
need few, small pilot terms (a single-group carrier at low amplitude) with
many carries out of bit 7, and a check of the correction itself, which only
the LLRs show. At the slice's own pins no such case is needed, because the
partial sums leave the slice as they are summed, and the slice bench compares
them with the reference model (below).

After the RTL changes
---------------------

On the RTL after the freeze (commit 72dc86c, with reset_pulse in the runs),
the function runs of CI caught 26 of 30 mutants over all modules and 17 of 20
in control logic. Mutant 17 is caught by doppler as above. Mutant 27 (bit 0 of
``cur_active``'s reset value inverted in ``slice_ctrl``) joined the survivors:
the command had proved it equivalent before, and since the reader's slot
index changed its proof runs out of the command's time limit, so it counts as
a survivor. Mutant 27 has neither a test nor an argument here yet::

    PASS  mutants      2 of 2 items passed, 948 s
          note: survivor 27 (all): rtl/slice/slice_ctrl.sv:233: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_ctrl.cur_active

Bench of the slice alone
------------------------

Mutants 9 and 90 change no port of the top (above), and mutant 21 moves the
correction by well under one LSB, so a case of the top's testbench could catch
21 only by chance and the other two not at all. The slice's own ports show all
three. We wrote a second testbench, ``pdcch_slice_tb``, that takes the spine's place at
the slice's ports as the interface specification gives them (sections *Slice
ports* and *Slice sequence per symbol*). It sends the configuration
broadcast, the symbol commands with their apply bit and tag, the beam state
of the previous symbol after each correction and the correction 16 cycles
after the partial sums, and it returns one credit per LLR beat, with random
holds. It compares every LLR beat, partial sum, tracking report and status
word in order, and checks that no output survives a reset. Every data input
carries noise while its valid is low. The expected values come from the
reference model, through ``tb/gen_slice_cases.py``, which writes two new case
folders for slice 0:

- ``slice_sequence``: eleven symbols. Two small carriers with three CORESETs
  run five occasions, then a second commit changes the shift and widens
  carrier 1, a symbol has no active carrier, and a third commit puts both
  carriers across the band for three occasions, so that the partial sums on
  valid history take about 2,000 terms. Each broadcast sends the shift
  first.
- ``slice_reset``: one-cycle resets in a full pass and in a pilot pass and a
  six-cycle reset in a full pass, each followed by the configuration, sent in
  the first cycle in which the slice's units run again, and traffic.

It is listed under ``[[extra_bench]]`` in the slice's sign-off configuration,
so it counts for the mutant and coverage checks but not at a release. Both
runs take under half a second in Verilator, and both also passed in the
four-state simulator, run by hand. We ran the mutant check on the tree at 7469915, whose RTL is
that of the freeze, and then both checks with the new bench in place::

    signoff run signoff/pdcch_slice.toml --only mutants --out build/slice_mut/base -j 3
    signoff run signoff/pdcch_slice.toml --only mutants,coverage --out build/slice_mut/final -j 3

+--------------------------------+--------------------+------------------------+
| Figure                         | slice_mut/base     | slice_mut/final        |
+================================+====================+========================+
| Caught, all modules            | 26 of 30 (86.7%)   | 28 of 30 (93.3%)       |
+--------------------------------+--------------------+------------------------+
| Caught, control logic          | 17 of 20 (85.0%)   | 18 of 20 (90.0%)       |
+--------------------------------+--------------------+------------------------+
| By the top's testbench alone   | 86.7%, 85.0%       | 86.7%, 85.0%           |
+--------------------------------+--------------------+------------------------+
| Survivors                      | 9, 12, 21, 27, 90, | 12, 27, 96, 97         |
|                                | 96, 97             |                        |
+--------------------------------+--------------------+------------------------+
| Lines, branches covered        | not run            | 99.885%, 99.143%       |
+--------------------------------+--------------------+------------------------+
| Check time                     | 409 s              | 509 s, and 195 s for   |
|                                |                    | coverage               |
+--------------------------------+--------------------+------------------------+

The draw was the same in both runs. Coverage did not move: 1,730 of 1,732
lines and 463 of 467 branches, with the same points missed as in the release's
whole run, so the slice bench reaches nothing that the top's testbench
misses. The figure that binds at a release is still that of the top's
testbench alone. The mutant runs start from all ones, and the lines of
``mutants/runs/NUMBER.log`` in slice_mut/final were::

    9   slice_reset     BENCH FAIL at 1.695 ns (clk cycle 3) valid high in reset: llr_valid 1 ...
    21  slice_sequence  BENCH FAIL at 2271.639 ns (clk cycle 3351) partial sum of carrier 0 panel 0, tag 1: expected Q 00039b I 002155, received Q 00039b I 002154
    90  slice_reset     BENCH FAIL at 753.597 ns (clk cycle 1112) LLR beat 0 of segment 1: expected data 7f807f7f7f80807f8080807f7f80807f ..., received data 01ff010101ffff01ffffff0101ffff01 ...
    27  slice_sequence  BENCH PASS

Both runs pass with no mutant on, from all ones (the command's own runs) and
from zeros and random starts (by hand, with the command's binary and
``+verilator+rand+reset+0`` and ``+2``).

- Mutant 9. From all ones, the combiner's registers are never cleared, so
  ``llr_valid`` is high during the power-on reset. From zeros, the mutant
  fails slice_reset at its first reset in a full pass, because ``llr_data``,
  ``llr_keep`` and ``llr_user`` keep the last beat (``LLR port not cleared by
  reset: data ...7f80 keep 0003 last 0 user 2080``). A scratch case with the
  six-cycle reset alone, as long as the one that the slice gets in the top,
  failed in the same way, so the test does not rest on a reset shorter than
  the top gives.
- Mutant 21. The mutated adder sits in the term of lane 0 only, and moves it
  by one LSB for a few pilots. The first sum that shows it is carrier 0's on
  panel 0 in the sixth symbol. A scratch model of the mutated adder, run over
  the pilots of the case, changed three of its forty partial sums (two with
  the first version of the case, which had only the small carriers, and one
  of those was in lane 1), which is why the case got its three full-band
  occasions. slice_reset has too few terms and passes.
- Mutant 90. With noise on ``cfg_wdata`` between writes, the mutated
  ``staged_shift`` holds whatever came last. In slice_sequence the shift is
  sent first, so the next write of the broadcast replaces it, and the first
  LLR beat of the case is wrong. In slice_reset the broadcasts end with the
  shift and the noise that follows replaces it. The first segment passed
  there, and the first beat after the first reset was wrong.

Mutant 27 is not caught, and we found no input that could catch it.
``cur_active`` is read in five places: by ``pilot_go`` with ``sym_start``,
for the status words in ``S_STATUS``, by the reader at a pass start
(``first_carrier``) and at every take (``pass_end``), and by the history
counts one cycle after ``sym_start``. Each of these needs a symbol start after
the reset, and the edge that raises ``sym_start`` also loads ``cur_active``
from ``active_next``. Reset takes priority in every one of these registers,
and the history counts' span register, which has no reset, reads
``cur_active`` only when ``start_d1`` is high, which the reset clears at the
same edge as ``cur_active``. We backed the argument with an assertion in a
scratch copy of ``pdcch_slice``, never committed (under
``/var/cache/boracay/slice_mut/shadow``): from reset until the first
``start_fire``, ``sym_start``, ``pilot_go``, ``take``, ``need_load`` and
``start_d1`` are low and both state machines are idle. It held in the twelve
runs of the top's testbench and the two of the slice bench, and it failed in a
further copy whose flag was cleared one cycle late.

What failed or went unchecked
-----------------------------

- Mutants 12, 27, 96 and 97 stay survivors in the sign-off figure, since
  only the command's own proof replaces a mutant.
- Mutants 9, 21 and 90 are caught by the slice bench only, which does not
  count at a release. The release figure of the slice stays 86.7% and 85.0%.
- The slice bench runs on the RTL only. The netlist simulations of the
  sign-off command use the top's testbench, and the slice bench was not run on
  a netlist.
- The slice bench's cases are not rebuilt by the model's own test.
  ``python3 tb/gen_slice_cases.py --check`` compares them with a fresh build,
  and nothing runs it in CI.
- The figures of the last column rest on the proposed run lists. The mutant
  check was not run with reset_pulse, and not on the reset change's RTL.
- The simulation assertions ran in Verilator only.
