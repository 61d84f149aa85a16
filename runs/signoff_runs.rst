Whole sign-off runs
===================

The sign-off command ran in full (every mode, corner and group) on each level,
the slice first, on the build of the project's own tree, with ``-j 6``. The
slice's second run used the RTL and testbench of commit 28edf27 and a slice
built with the flow that commit fede2cf holds (no later commit changes the
slice); its figures were recorded in ``runs/signoff.csv`` with ``--record``.

Slice
-----

The first whole run failed three checks. ``gatesim`` failed every run from
random and all-ones starts at time zero with ``a_keep_by_half``: the units'
resets come through a register pipeline, so their state is undefined until the
power-on reset reaches them, and the RTL assertions judged it before that. The
testbench now holds assertions off until the power-on release. ``structure``
found eleven unread inputs, the symbol command's ten reserved bits and
``test_mode``, now listed with their reasons. ``record`` had no row yet.

The second run passed (48 min 31 s)::

    PASS  structure    7 of 7 items passed, 135 s
            note: unread inputs that are listed: 11
    PASS  electrical   13 of 13 items passed, 607 s
    PASS  slack        36 of 36 items passed, 612 s
    PASS  routing      6 of 6 items passed, 1528 s
    PASS  coverage     3 of 3 items passed, 1950 s
    PASS  gatesim      24 of 24 items passed, 2484 s
    PASS  rtl          7 of 7 items passed, 2501 s
            note: not a full proof: 1361 of 39002 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 2518 s
    PASS  drc          3 of 3 items passed, 2674 s
            note: the deck ran on 51 of the die's 252 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2891 s
    SIGNOFF PASS pdcch_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

+----------------------------------+-----------------+
| Figure                           | Slice           |
+==================================+=================+
| Setup slack, SS (func)           | +7.9 ps         |
+----------------------------------+-----------------+
| Hold slack, FF (func)            | +6.5 ps         |
+----------------------------------+-----------------+
| Clock skew                       | 31.0 ps         |
+----------------------------------+-----------------+
| Utilization                      | 68.0%           |
+----------------------------------+-----------------+
| Power (workload)                 | 109.7 mW        |
+----------------------------------+-----------------+
| Static IR drop                   | 0.959% (6.7 mV) |
+----------------------------------+-----------------+
| Lines, branches covered          | 99.7%, 98.9%    |
+----------------------------------+-----------------+
| Mutants caught                   | 86.7%, 85.0%    |
+----------------------------------+-----------------+

Seven mutants survive (the run's notes): the combiner's reset copy and the
smoother's ``end_3`` flag stuck at 1, two terms of the tracker's and the CPE
accumulator's carry networks, the condition of the ``staged_shift`` write in
``slice_ctrl`` inverted, and the reader's reset held off ``slot_count``. None
has a better test yet. The memories' power and timing are estimates, since
their views are typical only.

Top
---

The top's first whole run (``-j 6``, 139 min) was on the build of commit
fede2cf, with the slice's views, GDS and whole run above. It failed five
checks::

    FAIL  structure    4 of 6 items passed, 85 s
            fail constant_output: 2 constant outputs not listed under [[allow]]: llr_tuser[14], llr_tuser[15]
            fail unread_input: 13 unread inputs not listed under [[allow]]: beam_data[19], ... and 8 more
    FAIL  crossings    1 of 2 items passed, 255 s
            fail unlisted/func: 2174 crossings with no [[crossing]] entry
    PASS  electrical   13 of 13 items passed, 1406 s
    FAIL  slack        32 of 45 items passed, 1422 s
            fail setup/func/SS: -0.033157 ns, u_spine.g_slice[3].sum_q[176] to
                 u_spine.u_cpe.g_slice[3].g_panel[1].hold_q[19]; 59 of 21490 endpoints miss
            fail hold/func/FF: -0.021757 ns, beam_valid to u_spine.u_beam.u_input.valid_q;
                 144 of 41912 endpoints miss
            fail output_setup/shift/SS: -1.0264 ns, presetn to apb_pslverr; 8 of 235 endpoints miss
            fail removal/shift/SS: -0.089682 ns, rst_n to u_spine.u_beam.u_input.u_port_reset_sync.stage[0]
    PASS  rtl          6 of 6 items passed, 2378 s
    PASS  routing      6 of 6 items passed, 2467 s
    PASS  power        4 of 4 items passed, 2695 s
            note: each pdcch_slice counts with the 109.7 mW of its own run
    FAIL  ir           1 of 2 items passed, 2964 s
            fail drop/VDD: 2.1579 % (at most 2), 15.1 mV at u_slice2 (43.827, 92.937)
    FAIL  clocks       15 of 16 items passed, 3008 s
            fail port_skew/func/SS/clk: 0.03793 ns (at most 0.0339), u_spine.u_beam.u_input.data_q[17]/CLK
    PASS  gatesim      24 of 24 items passed, 3186 s
    PASS  mutants      2 of 2 items passed, 6011 s
    PASS  drc          3 of 3 items passed, 8344 s
            note: the deck ran on 245 of the die's 1221 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pdcch_top (not signed off): 24 passed; failed: structure, crossings, ir, slack, clocks, record

What followed, checked with ``--only`` runs rather than a second whole run:

- The reserved port bits went under ``[[allow]]`` and every crossing under
  ``[[crossing]]`` with its reason (resets, the handshake synchronizers with
  the APB reset that drops the commit request, the held configuration and
  status words, the reset assertion through the synchronizers' clears, the
  scan inputs): ``--only crossings,structure`` passes (10 of 10, 7 of 7).
- In the shift mode the resets bypass their synchronizers and reach the ready
  and APB outputs, and 5 ns outside at each end of the 10 ns period left
  nothing for that path. Ports other than scan now take 4 ns at each end:
  ``--only slack,sdc`` passes the shift outputs and sdc (21 of 21), and the
  slack check is OPEN, every remaining item on ``signoff/pending``.
- The other misses stand in ``signoff/pending`` with their figures. No
  whole run of the top has been recorded in ``runs/signoff.csv`` yet.

+----------------------------------+----------------------------+
| Figure                           | Top                        |
+==================================+============================+
| Setup slack, SS (func)           | -33.2 ps, 59 endpoints     |
+----------------------------------+----------------------------+
| Hold slack, FF (func)            | -21.8 ps, 144 endpoints    |
+----------------------------------+----------------------------+
| Static IR drop                   | 2.158% (15.1 mV)           |
+----------------------------------+----------------------------+
| Mutants caught                   | 90.0%, 85.0%               |
+----------------------------------+----------------------------+

The slack figures here and the flow's own report differ (setup -33.2 against
-49.0 ps at SS): sign-off times the slices by their Liberty views and reads
its own extraction.


Runs after the closure
----------------------

The slice was rebuilt with its M5 straps at 2.7 um (commit 5cdd992), because
its drop had grown to 1.083% once its repairs used the stronger cells. Its
first whole run (``-j 6``, 30 min) failed only ir, and only because the two
pending rows for the drop had nothing left under them. With the rows gone,
the second run (commit 3e4e794, 30 min, ``--record``) passed::

    PASS  slack        36 of 36 items passed, 1024 s
    PASS  coverage     3 of 3 items passed, 963 s
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed, 1621 s
    PASS  mutants      2 of 2 items passed, 1791 s
    SIGNOFF PASS pdcch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

+----------------------------------+-------------------------------+
| Figure                           | Slice, 2.7 um straps          |
+==================================+===============================+
| Setup slack, SS (func)           | +13.4 ps                      |
+----------------------------------+-------------------------------+
| Hold slack, FF (func)            | +0.9 ps                       |
+----------------------------------+-------------------------------+
| Clock skew, port-register skew   | 32.5 ps, 13.2 ps              |
+----------------------------------+-------------------------------+
| Utilization                      | 69.9%                         |
+----------------------------------+-------------------------------+
| Power (workload)                 | 111.2 mW                      |
+----------------------------------+-------------------------------+
| Static IR drop                   | 0.960% (6.7 mV), VSS          |
+----------------------------------+-------------------------------+
| Lines, branches covered          | 99.9%, 99.1%                  |
+----------------------------------+-------------------------------+
| Mutants caught                   | 86.7%, 85.0%                  |
+----------------------------------+-------------------------------+

The slice's hold at FF is thin (+0.9 ps). The flat timing of the top on this
slice still leaves at least 43.7 ps on every slice-spine path at FF.

The top's second whole run (commit b82a407, ``-j 6``, 137 min, ``--record``)
was on the top rebuilt on that slice (run record *Top closure*), with the
slice's run above. It ended open, with every other check passed::

    PASS  crossings    10 of 10 items passed, 225 s
    OPEN  slack        44 of 45 items passed, 430 s
            fail setup/func/SS: -0.006706 ns (at least 0), u_spine.u_loops.report_doppler[1][1]$_DFF_P_/QN
                 to u_spine.u_loops.g_accumulate[6].added_q[34]$_DFF_P_/D; 11 of 17735 endpoints miss,
                 by 0.03135 ns in all [open: ...]
    PASS  clocks       16 of 16 items passed, 2126 s
    PASS  power        4 of 4 items passed, 2722 s
    PASS  ir           2 of 2 items passed, 3178 s
    PASS  gatesim      24 of 24 items passed, 3465 s
    PASS  mutants      2 of 2 items passed, 6392 s
    PASS  drc          3 of 3 items passed, 8193 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN pdcch_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

+----------------------------------+-------------------------------+
| Figure                           | Top                           |
+==================================+===============================+
| Setup slack, SS (func)           | -6.7 ps, 11 endpoints         |
+----------------------------------+-------------------------------+
| Hold slack, FF (func)            | +1.9 ps                       |
+----------------------------------+-------------------------------+
| Port-register skew, func SS      | 18.3 ps (limit 33.9 ps)       |
+----------------------------------+-------------------------------+
| Power (workload, whole block)    | 461.8 mW                      |
+----------------------------------+-------------------------------+
| Static IR drop                   | 1.096% (7.67 mV), VSS         |
+----------------------------------+-------------------------------+
| Lines, branches covered          | 99.8%, 99.0%                  |
+----------------------------------+-------------------------------+
| Mutants caught                   | 90.0%, 85.0%                  |
+----------------------------------+-------------------------------+
| Cells, all levels                | 285,615                       |
+----------------------------------+-------------------------------+

The project's own drop split on these two runs gives 0.960% for the slice,
1.096% for the top and 2.056% in all, against 1.0%, 2.0% and 3.0%.

The runs of release 1.0
-----------------------

The top was rebuilt with the loops' reports and accumulators on one tap and
the ECO's threshold swap (run record *Top closure*, commits e4b3ea7 and
df83d9d); the slice is unchanged, its final DEF byte for byte that of the
build of b82a407. The runs below were made on that build, on a machine with
15 cores, with the command's default thread count, one at a time.

The slice's run with ``--release`` (12 min) compared its figures with the
record of its earlier run and passed every bar::

    PASS  slack        36 of 36 items passed, 139 s
    PASS  ir           2 of 2 items passed, 728 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdcch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first whole run on this build (28 min) passed every check but
levels, which found no run of the slice's own on this machine to judge the
slice's GDS (``no run of its own has judged this GDS``); its figures were not
kept. After the slice's run above, the top's second whole run (commit
df83d9d, 26 min, ``--record``) passed::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed, 804 s
    PASS  ir           2 of 2 items passed, 838 s
    PASS  mutants      2 of 2 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pdcch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

+----------------------------------+-------------------------------+
| Figure                           | Top                           |
+==================================+===============================+
| Setup slack, SS (func)           | 0.0 ps: no endpoint misses;   |
|                                  | the worst ends are the lockup |
|                                  | latches after the slices'     |
|                                  | scan outputs, which borrow    |
+----------------------------------+-------------------------------+
| Setup slack, SS (shift)          | +865 ps                       |
+----------------------------------+-------------------------------+
| Hold slack, FF (both modes)      | +0.9 ps                       |
+----------------------------------+-------------------------------+
| Port-register skew, func SS      | 15.0 ps (limit 33.9 ps)       |
+----------------------------------+-------------------------------+
| Power (workload, whole block)    | 462.0 mW                      |
+----------------------------------+-------------------------------+
| Static IR drop                   | 1.096% (7.68 mV), VSS         |
+----------------------------------+-------------------------------+
| Lines, branches covered          | 99.8%, 99.0%                  |
+----------------------------------+-------------------------------+
| Mutants caught                   | 90.0%, 85.0%                  |
+----------------------------------+-------------------------------+
| Cells, all levels                | 285,615                       |
+----------------------------------+-------------------------------+

The top's run with ``--release`` (29 min), after the recorded run above,
compared its figures with that record and passed every bar::

    PASS  slack        45 of 45 items passed, 213 s
    PASS  drc          3 of 3 items passed, 1751 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdcch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own drop split on the two release runs gives 0.960% for the
slice, 1.096% for the top and 2.056% in all (``make ir-split``), against
1.0%, 2.0% and 3.0%.

These runs judged the build in this machine's build folder, made from the
commits named; they were not made by ``make signoff`` from a clean checkout.
A clean clone's CI run rebuilds both levels, and the README's CI paragraph
says whether its final DEFs were those judged here.

The runs of the build of 28c0d12
--------------------------------

Every data input of the slice now drives a buffer at its pin (run record
*Top closure*, section Buffers at the slice's input pins), so both levels
were rebuilt from the floorplan. The whole runs below, each with
``--record``, were made on the build of commit 28c0d12 in this machine's
build folder, one at a time, with the command's default thread count.

The slice (13 min)::

    PASS  slack        36 of 36 items passed, 151 s
    PASS  routing      6 of 6 items passed, 387 s
    PASS  power        3 of 3 items passed, 647 s
    SIGNOFF PASS pdcch_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top (27 min)::

    PASS  slack        45 of 45 items passed, 179 s
    PASS  clocks       16 of 16 items passed, 780 s
    PASS  ir           2 of 2 items passed, 905 s
    PASS  mutants      2 of 2 items passed, 1291 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pdcch_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

+----------------------------------+----------------------------+-------------------------------+
| Figure                           | Slice                      | Top                           |
+==================================+============================+===============================+
| Setup slack, SS (func)           | +7.3 ps, ``re_valid`` into | 0.0 ps: no endpoint misses;   |
|                                  | its port register          | the worst ends are the lockup |
|                                  |                            | latches after the slices'     |
|                                  |                            | scan outputs, which borrow    |
+----------------------------------+----------------------------+-------------------------------+
| Setup slack, SS (shift)          | +3,698 ps                  | +858 ps                       |
+----------------------------------+----------------------------+-------------------------------+
| Hold slack, FF (both modes)      | +8.7 ps                    | +3.0 ps                       |
+----------------------------------+----------------------------+-------------------------------+
| Port-register skew, func SS      | 12.0 ps (limit 33.9 ps)    | 32.5 ps (limit 33.9 ps)       |
+----------------------------------+----------------------------+-------------------------------+
| Power (workload)                 | 111.1 mW a slice           | 461.0 mW, whole block         |
+----------------------------------+----------------------------+-------------------------------+
| Static IR drop                   | 0.960% (6.72 mV), VSS      | 1.095% (7.66 mV), VSS         |
+----------------------------------+----------------------------+-------------------------------+
| Lines, branches covered          | 99.9%, 99.1%               | 99.8%, 99.0%                  |
+----------------------------------+----------------------------+-------------------------------+
| Mutants caught                   | 86.7%, 85.0%               | 90.0%, 85.0%                  |
+----------------------------------+----------------------------+-------------------------------+
| Cells, all levels                | 58,614 a slice             | 285,615                       |
+----------------------------------+----------------------------+-------------------------------+

The slice's hold at FF went from +0.9 to +8.7 ps and the top's from +0.9 to
+3.0 ps; the top's port-register skew rose from 15.0 to 32.5 ps, within its
limit by 1.4 ps.

``make signoff`` from a clean checkout
--------------------------------------

A clean clone of commit a6f0617, which holds the records above, ran ``make
THREADS=8 signoff`` with an empty build folder (86 min). It built both levels
from the RTL; the two final DEFs were byte for byte those of the build that
the recorded runs judged (md5 41de8d5b... for the slice, c01a8598... for the
top). The sign-off command's whole runs (``-j 6``) compared their figures
with the record and passed::

    PASS  slack        36 of 36 items passed, 312 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdcch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        45 of 45 items passed, 480 s
    PASS  clocks       16 of 16 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 3342 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdcch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own scripts that ``make signoff`` runs after them all passed:
floorplan (no misplaced slice or pin, 4 top chains of 1,315 to 1,874
flops), chain structure (8 and 36 chains, none broken), scan shift (8 of 8
and 36 of 36 chains, no mismatch), no unknown control output, targets of
both levels, flat timing in both modes at SS and FF, equivalence of both
netlists (EQUIVALENT, no difference and nothing undecided), and the drop
split (0.960% + 1.095% = 2.054%).

On the same checkout, after ``make signoff``, the runs with ``--release``
(default thread count, one at a time) compared their figures with the
record and passed every bar, the slice's in 12 min and the top's in 27::

    PASS  slack        36 of 36 items passed, 126 s
    PASS  ir           2 of 2 items passed, 698 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pdcch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  slack        45 of 45 items passed, 195 s
    PASS  ir           2 of 2 items passed, 825 s
    PASS  drc          3 of 3 items passed, 1638 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pdcch_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Then ``make THREADS=8 handoff`` built every view from that checkout's final
databases, and its checks passed, with the manifest written::

    build/handoff/checks/liberty_slow.txt:worst_ps 0.673
    build/handoff/checks/liberty_typical.txt:worst_ps 0.581
    build/handoff/checks/liberty_fast.txt:worst_ps 0.282
    build/handoff/checks/abstract.txt:passed
    build/handoff/checks/gds.txt:passed
    run build/signoff/pdcch_slice verdict PASS
    run build/signoff/pdcch_top verdict PASS
    files 32
    commit a6f061706f38

The manifest lists 14 views of the two levels as judged by those
release runs (PASS) and the budgets, the flat timing files and the checks'
own reports as not judged, since the sign-off command does not read them.

Setup at SS by endpoint class on the release build
--------------------------------------------------

The whole runs give the top's setup at SS in the functional mode as 0.0 ps.
That figure is the worst over every setup end, and the worst ends are the
lockup latches after the slices' scan outputs, which borrow and so always
read 0. It says nothing about the flops and the output ports behind them.

We timed the top as the sign-off command saw it in its whole run on the
build of 28c0d12 (section *The runs of the build of 28c0d12*), the run in
``build/signoff/pdcch_top`` whose inputs are the release build's final DEF
(md5 c01a85987a12752ec4ad31669f3f00c9) and the slice's views of the release
build. ``make ANALYSIS_DIR=build/handoff_fix/analysis analysis-setup`` runs
one session a mode at SS in the router's timer, one thread each (6 s), on
that run's netlist (``layout/final.v``) and SS parasitics, the mode's SDC and
the slice's slow view, and sorts the worst path to every constrained end by
the kind of check at its end. Every loaded driver had parasitics.

The sign-off run keeps its own slack of every end in its timing facts
(``timing/MODE/SS/sta.tsv``), and its endpoint counts per class agree with
the session's exactly. Its figures are given in parentheses.

+------------------------------+--------------------------+--------------------------+
| Ends at SS (func / shift)    | ``func``                 | ``shift``                |
+==============================+==========================+==========================+
| Flops (17,790 / 34,294)      | +4.2 ps (+4.4)           | +4,167.1 ps (+4,171.7)   |
+------------------------------+--------------------------+--------------------------+
| Slice input pins (940 / 972) | +19.1 ps (+19.3)         | +4,095.7 ps (+4,096.3)   |
+------------------------------+--------------------------+--------------------------+
| Clock gate enables (121)     | +25.9 ps (+25.9)         | +4,302.5 ps (+4,307.1)   |
+------------------------------+--------------------------+--------------------------+
| Output ports (199 / 235)     | +26.1 ps (+79.6)         | +807.4 ps (+857.8)       |
+------------------------------+--------------------------+--------------------------+
| Worst of the above           | +4.2 ps                  | +807.4 ps                |
+------------------------------+--------------------------+--------------------------+
| Lockup latches (157)         | 0.0 ps, 24 borrow, at    | +4,633.0 ps (+4,642.8),  |
|                              | most 28.0 ps (18.2)      | none borrows             |
+------------------------------+--------------------------+--------------------------+

The lines of the session's reports::

    setup_flop_ps 4.2 u_spine.u_beam.u_input.data_q[15]$_SDFFE_PP0P_/D beam_valid
    setup_output_ps 26.1 beam_ready u_spine.u_beam.u_input.u_port_reset_sync.stage[4]$_DFF_PN0_/QN
    latches_borrowing 24
    latch_borrow_max_ps 28.0 scan_lockup_17_block
    setup_from_latches_ps none
    setup_output_ps 807.4 apb_pslverr presetn        (shift)

- In ``func`` the worst flop is a beam command data register, from
  ``beam_valid`` (the run's own worst is its neighbour ``data_q[17]``,
  0.2 ps apart). In ``shift`` the output ports are the worst class, on the
  path from ``presetn`` through the bypassed synchronizer to
  ``apb_pslverr``.
- The output ports differ by 53.5 ps in ``func`` and 50.4 ps in ``shift``.
  Both timers count the output delay from the register that the SDC's
  helper picks nearest the mean clock arrival. The router's timer captures
  at that register's early arrival with reconvergence credit, and the
  sign-off's timer at its late arrival without credit. A session of the open
  timer on the run's own database with the same SDC gave +79.6 ps and a
  capture at 1117.0 ps, and a session of the router's timer forced to the
  run's reference register still gave +25.9 ps, so the choice of register is
  not the cause.
- The latches see the same data arrival in both timers (611.9 ps at
  ``scan_lockup_17_block``). The borrow differs by the reconvergence credit
  between the rising launch and the falling open edge (19.5 ps in the
  router's timer, 29.3 ps in the sign-off's). No path in ``func`` starts at
  a latch, because setup to ``scan_out`` and to every chain link's scan
  input is a false path there, so the borrowed time is taken from nothing.

So the top meets setup at SS over its flops and output ports in both modes,
by +4.2 ps in ``func`` and +807.4 ps in ``shift``. The 0.0 ps of the earlier
tables is the latches' figure and no margin.

``make analysis-setup-selftest`` saw the session fail on a missing SPEF
(``analysis: no .../missing.spef``) and on the slice's SPEF given for the
top (``67063 loaded drivers have no parasitics``). Not covered here: TT and
FF, hold, and a latch report that the session cannot parse, which it stops
on but which no test has produced. The sign-off run reads copies of the
kit's sequential libraries without the conditions on the clock gates'
falling arcs, and the session reads the kit's own. The open timer's session
above read the kit's own as well and matched the run's output figure.
