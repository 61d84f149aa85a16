Release 1.1 tests of four RTL faults
====================================

The release 1.1 RTL had four faults around the common phase timeout, the
commit and the status crossing. We wrote seven testbench cases for them from
the Interface specification and the fault descriptions, and ran them on the
1.1 RTL before its mends (``eco/rtl.patch`` of commit 721c941) and after them
(commit 9b87688, merged as faadd66). Each case fails before and passes after,
in Verilator and in the four-state simulator. The bench and generator changes
are in ``eco/tb.patch`` and ``eco/model.patch``, and the Release 1.1 test cases
note lists the cases and how their expectations are made.

CPE timeout below 3
-------------------

With ``CPE_TIMEOUT`` at 0, 1 or 2 the spine's timer expired in the cycle the
collection opened, before any slice had started the symbol. The correction
went to slices that were not waiting, and every active slice then held its
ready low four beats into the full pass. timeout_short (two carriers, one
symbol each at 2, 1 and 0) and timeout_short_all (eight carriers at G 11)
stop at the watchdog::

    BENCH FAIL at 14055.957 ns (clk cycle 20732) watchdog: no transfer and no step for 20000 cycles,
    at op 8 (opcode 06), LLR beats 0 in segment 0, RE entries next 23 41 1 1

Expiry is now gated by the start of the symbol in every slice, as the count
is. Every active carrier is then late, its sums count as zero, its ``STATUS``
bit is set and the symbols complete with the model's LLRs.

Commit against a stream of empty symbols
----------------------------------------

In a stream of commands whose symbols have no active carrier, the spine
forwarded a command whenever the slices were idle, so the broadcast of a
captured commit never found a gap. commit_stream offers 400 such commands back
to back (``BEAM_STREAM``) and writes a commit 2,000 cycles in. One command
went every 60 cycles, and ``COMMIT.busy`` stayed high::

    BENCH FAIL at 2271.370 ns (clk cycle 3350) 0x004 still reads 00000003 after 20 reads, expected 00000002

The beam unit now holds its forward while a captured commit waits. The commit
completed after 6 reads, with four commands taken meanwhile, against the
case's limit of 20.

Assertions on legal timeout sequences
-------------------------------------

``a_corr_tag`` in the slice controller assumed that a waiting slice never
sees another symbol's correction. corr_tag holds slice 0 at the first beat of
its third burst while a timeout of 400 releases that symbol, and the next
command, of an empty symbol, is released at once, so its correction reaches
slice 0 in the pilot pass. ``a_round_trip`` in the spine ended a collection at
the correction rather than at the release. round_trip sweeps ``CPE_TIMEOUT``
from 76 down to 50 on carriers 0 and 5, and at 55 both slices' sums reach the
spine in the cycle in which the correction reaches slice 0. timeout_stream
releases a symbol by the timeout with slice 0's sums in and opens the next one
in the following cycle, and the check fires 16 cycles later. The port values
were right throughout, and the four-state simulator printed ``BENCH PASS``
after the errors::

    ERROR: build/pdcch_top_eco/src/rtl/spine/pdcch_spine.sv:728: CPE correction later than 15 cycles after the last needed partial sum
           Time: 12853185  Scope: pdcch_tb.dut.u_spine.a_round_trip
    ERROR: build/pdcch_top_eco/src/rtl/slice/slice_ctrl.sv:502: slice_ctrl: another symbol's correction while the slice waits for its own
           Time: 1182771  Scope: pdcch_tb.dut.u_slice0.u_ctrl.a_corr_tag

Verilator stops at the first error, which in corr_tag is ``a_round_trip``, one
cycle before ``a_corr_tag``. timeout_stream also fires ``a_corr_tag`` in the
four-state simulator and then hangs at a timeout of 2, as timeout_short does. Both
assertions were narrowed: ``a_corr_tag`` holds only for a slice that waits
without a correction, and ``a_round_trip`` keeps each collection's own tag and
active set and ends it at the release.

Core reset during the status capture
------------------------------------

The snapshot registers of the core's status unit have no reset and load
whenever the request is low and the acknowledge is not seen. A core reset
cleared the request while the ``pclk`` side had seen it and was about to
capture, and the snapshot reloaded under it. A read cannot show this in RTL
simulation, because the capture takes the reloaded word whole.

A first version of the test was a checker in the bench, bound to
``spine_regs_bank``, with an op that timed the reset from the ``pclk`` edge
that sees the request. It failed the run on the unmended RTL::

    BENCH FAIL at 1145.481 ns (clk cycle 1690) status snapshot changed while the pclk side is about to take it: SYMBOLS 20 to 0

The sign-off command's design check refuses a bench that reaches inside the
design (``bench/inside``), so the check moved into the RTL as the assertion
``a_snapshot_settled`` of the status unit: the crossing bounds the snapshot's
path by one ``clk`` period, so the acknowledge, which rises at the ``pclk``
edge that takes the snapshot, must not rise within one ``clk`` cycle of a
load. snapshot_reset now sweeps the reset instead of timing it from inside:
100 resets of four ``clk`` cycles, each 1 to 100 ``clk`` cycles after a
``pclk`` edge, which spans the handshake of about six ``pclk`` cycles. With
the assertion added to the RTL before the mend (the load without the echo), it
fires eight times in the four-state simulator and the run exits 1::

    ERROR: rtl/spine/spine_regs_status.sv:165: spine_regs_status: the pclk side took the status snapshot within one clk cycle of a load
           Time: 1157007  Scope: pdcch_tb.dut.u_spine.u_regs.u_status.a_snapshot_settled

A load now also waits until the ``pclk`` side's synchronized request, echoed
back to ``clk``, is seen low, and the run passes. On the mended RTL a read right
after a reset may return the count from before it, which the specification
allows until the next snapshot has crossed, so the case reads ``SYMBOLS`` only
200 cycles after the last reset.

Results
-------

+-------------------+---------------------------+----------------------------------------+----------+
| Case              | Tests                     | Before the mends                       | After    |
+===================+===========================+========================================+==========+
| timeout_short     | ``CPE_TIMEOUT`` 2, 1, 0   | watchdog at op 8, RE entries next 23   | pass     |
|                   | on carriers 0 and 2       | 41, clk cycle 20732                    |          |
+-------------------+---------------------------+----------------------------------------+----------+
| timeout_short_all | ``CPE_TIMEOUT`` 2, eight  | watchdog at op 21, RE entries next 401 | pass     |
|                   | carriers at G 11          | on every slice, clk cycle 21836        |          |
+-------------------+---------------------------+----------------------------------------+----------+
| timeout_stream    | release by the timeout,   | ``a_round_trip`` at 830 ns, then       | pass     |
|                   | next open a cycle later   | ``a_corr_tag``; watchdog at timeout 2  |          |
+-------------------+---------------------------+----------------------------------------+----------+
| corr_tag          | next symbol's correction  | ``a_round_trip`` at 1182 ns,           | pass     |
|                   | in a held pilot pass      | ``a_corr_tag`` a cycle later           |          |
+-------------------+---------------------------+----------------------------------------+----------+
| round_trip        | ``CPE_TIMEOUT`` 76 to 50  | ``a_round_trip`` at 12853 ns           | pass     |
|                   | across the sums' arrival  | (timeout 55)                           |          |
+-------------------+---------------------------+----------------------------------------+----------+
| commit_stream     | commit in a stream of 400 | ``0x004 still reads 00000003 after 20  | pass, 6  |
|                   | empty symbols             | reads``                                | reads    |
+-------------------+---------------------------+----------------------------------------+----------+
| snapshot_reset    | core reset as the         | ``a_snapshot_settled``, eight times    | pass     |
|                   | ``pclk`` side captures    | (four-state simulator)                 |          |
+-------------------+---------------------------+----------------------------------------+----------+

Each case was run alone in both simulators. In Verilator the bench was built
from the files of the ECO level's design file and the three memory and clock
gate models, with the options of the Top-level testbench note (section
Running) and ``-Wno-fatal``, because the 1.0 bench gives the same TIMESCALEMOD
and ZERODLY warnings. Each case ran as ``Vpdcch_tb +case=NAME``. The
four-state simulator ran the same files through ``tools/simulate.sh``. The
RTL before the mends was a copy of ``rtl/`` with commit 721c941's
``eco/rtl.patch`` applied, beside the same bench and cases.

The twelve runs of the design file:

+-----------------------------------------+--------------------------------+--------------------------------+
| Command                                 | Before the mends               | After                          |
+=========================================+================================+================================+
| ``Vpdcch_tb +case=RUN``, each run       | 8 pass. The burst_length,      | 12 pass, each in 11 s or less  |
|                                         | withheld, reset_core and       |                                |
|                                         | commit runs fail as above      |                                |
+-----------------------------------------+--------------------------------+--------------------------------+
| ``make eco-four-state ECO_SIM_CPUS=0-3``| 8 pass, the same four fail     | 12 pass in 55 s                |
+-----------------------------------------+--------------------------------+--------------------------------+

The twelve Verilator runs also pass on the mended RTL from random and all-ones
start states (``+verilator+rand+reset+2 +verilator+seed+7`` and
``+verilator+rand+reset+1``). ``make eco-cases-check`` passes on all thirteen
folders of the release 1.1 cases.

Not covered
-----------

- The bench was not run on a gate-level netlist by these runs; the sign-off
  command's gatesim check runs it on the 1.1 top's netlist.
- ``a_snapshot_settled`` counts one ``clk`` cycle as the crossing's bound, as
  the constraints give it at 678 ps. A case that slows ``clk`` makes it
  stricter than the bound.
- round_trip's split between in-time and late sums (70 and above, 69 and
  below) was read from the RTL and given to the generator, so the case checks
  that the release stays where it was, not where it should be.
- No case checks the exact cycle of a release by the timeout. The bench cannot
  see a slice start a symbol, and the spine's ``a_release_in_time`` bounds it
  from above only.
- commit_stream bounds the commit at 20 reads, about ten commands. The
  specification gives no bound, so a mend that needed more would fail the
  case without breaking a stated rule.
