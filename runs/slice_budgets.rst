Slice port budgets from flat timing
===================================

The slice was closed against port budgets that give every interface 406.8 ps
outside the slice and a ``-min`` of 0. We timed the top flat with its four slices
(``make flat-timing``, 2 sessions of 2 threads, extracted parasitics on both
levels, clocks propagated through the top's H-tree) on the final databases of
the build of commit fede2cf, then re-derived the budgets from those runs
(``make budgets``), rebuilt the slice with them from commit 3d248b5 in its own
build tree (4 threads, synthesis to GDS) and timed it flat again against the
same top database. We did this twice.

Slice-spine misses
------------------

The first flat run failed the slice-spine checks in the functional and the
shift mode alike::

    setup_ss_func_slice_spine_ns -0.015     boundary_setup_violations 3
    hold_ff_func_slice_spine_ns -0.004      boundary_hold_violations 47
    hold_ff_shift_slice_spine_ns -0.004     boundary_hold_violations 47

- **Hold at FF, slice to spine.** All 47 paths run from ``u_ctrl.cpe_sum`` in
  ``u_slice2`` and ``u_slice3`` into the spine's ``sum_q`` registers. Those
  registers sit behind the sum clock gate and three trim buffers, and are
  clocked 37 ps after the slice's mean register arrival at FF
  (282.8 against 245.8 ps in ``u_slice2``). The slice's own analysis asked only
  for 10 ps of hold after its mean, so its output buffer (``output654``, an
  ``HB1xp67``) was enough alone but not flat (slack -4.4 ps).
- **Setup at SS, spine to slice.** ``re_main_q`` in the spine's RE registers
  for ``u_slice2`` is clocked at 446 ps through its gate and five trim buffers,
  and its data reaches the slice 445 ps after the slice's mean arrival, against
  a budget of 406.8 ps. Inside the slice ``re_last`` then passes an input buffer
  and four hold buffers (176 ps) to ``re_last_q`` (slack -15.4 ps).

Derivation
----------

For every port the flat run gives the spine side of its worst path, counted
from the slice's own mean register arrival in that run: the latest arrival at
an input's first load, and for an output the latest and earliest time that its
driver must meet. This is the figure that the slice's ``set_input_delay`` or
``set_output_delay`` must state for the slice's own check to see the flat
path. The time at an output's driver includes the clock reconvergence credit
of the flat path (286.5 ps at the driver of ``cpe_sum[103]`` against 287.1 ps
required at ``sum_q[103]``, 0.6 ps of wire).

- Each group of the budget file (one interface, one direction) takes its worst
  port over the four slices.
- ``-max`` is the latest figure at SS in the functional mode plus a margin.
- ``-min`` is the earliest figure at FF, in the functional and the shift mode,
  less 6 ps for hold inside a hardened block, which flat timing finds 4 to 6 ps
  worse than the block's own analysis, and less 4 ps of margin. It never goes
  above 0, the slice's sign-off range.
- SS hold figures are not taken. One ``-min`` serves both corners, and the
  spine's lateness in picoseconds nearly doubles from FF to SS (-66.2 against
  -34.1 ps for ``cpe_sum``), so an SS figure would ask the slice at FF for about
  30 ps of hold delay that no path needs. Delay added for FF grows at SS, and
  the next flat run checks SS.

Round 1 used a setup margin of 30 ps and kept every ``-max`` at 406.8 ps or
above, so that the slice's sign-off configuration would stand. That left the
CPE sum and tracking outputs with a window that the slice could not meet: a
``-min`` of -44.1 ps against a ``-max`` of 406.8 ps, on registers clocked 47 to
58 ps after the budgets' reference register at SS (setup -8.1 ps at route).
Round 2 takes every ``-max`` from its flat figure with a 20 ps margin, and
gives most interfaces more room than before. Round 1 showed that margin to be
enough, since its worst slice-spine path kept 29 of its 30 ps in flat timing.

Budgets
-------

Flat figures in ps from the slice's mean arrival; "first" is the run on the
signed-off slice, "round 1" the run on the slice built with the round 1
budgets. Round 2 is the budget file now in the constraints.

+---------------------------+-----------+------+-----------+-------+---------+---------+---------+
| Interface                 | Direction | Side | Committed | Flat, | Round 1 | Flat,   | Round 2 |
|                           |           |      |           | first |         | round 1 |         |
+===========================+===========+======+===========+=======+=========+=========+=========+
| RE stream                 | input     | max  | 406.8     | 444.8 | 474.8   | 448.0   | 468     |
|                           |           | min  | 0         | 36.9  | 0       | 38.6    | 0       |
|                           | output    | max  | 406.8     | 429.4 | 459.4   | 427.5   | 447.5   |
|                           |           | min  | 0         | 8.7   | -1.4    | 8.2     | -1.9    |
+---------------------------+-----------+------+-----------+-------+---------+---------+---------+
| LLR beats and credits     | input     | max  | 406.8     | 297.9 | 406.8   | 301.3   | 321.3   |
|                           |           | min  | 0         | 51.1  | 0       | 52.4    | 0       |
|                           | output    | max  | 406.8     | 311.5 | 406.8   | 305.3   | 325.4   |
|                           |           | min  | 0         | -23.0 | -33     | -25.3   | -35.4   |
+---------------------------+-----------+------+-----------+-------+---------+---------+---------+
| Symbol command            | input     | max  | 406.8     | 255.5 | 406.8   | 295.0   | 315     |
|                           |           | min  | 0         | 31.6  | 0       | 35.7    | 0       |
|                           | output    | max  | 406.8     | 138.6 | 406.8   | 136.1   | 156.2   |
|                           |           | min  | 0         | 6.1   | -3.9    | 5.5     | -4.5    |
+---------------------------+-----------+------+-----------+-------+---------+---------+---------+
| Beam state                | input     | max  | 406.8     | 367.7 | 406.8   | 370.3   | 390.3   |
|                           |           | min  | 0         | 32.8  | 0       | 34.3    | 0       |
+---------------------------+-----------+------+-----------+-------+---------+---------+---------+
| Tracking reports          | output    | max  | 406.8     | 384.7 | 414.7   | 374.0   | 394     |
|                           |           | min  | 0         | -29.7 | -39.7   | -31.2   | -41.2   |
+---------------------------+-----------+------+-----------+-------+---------+---------+---------+
| CPE sums and correction   | input     | max  | 406.8     | 367.6 | 406.8   | 371.9   | 392     |
|                           |           | min  | 0         | 35.9  | 0       | 37.2    | 0       |
|                           | output    | max  | 406.8     | 322.1 | 406.8   | 319.2   | 339.2   |
|                           |           | min  | 0         | -34.1 | -44.1   | -35.6   | -45.7   |
+---------------------------+-----------+------+-----------+-------+---------+---------+---------+
| Configuration and status  | input     | max  | 406.8     | 376.4 | 406.8   | 380.0   | 400.1   |
|                           |           | min  | 0         | 32.9  | 0       | 31.3    | 0       |
|                           | output    | max  | 406.8     | 276.6 | 406.8   | 265.3   | 285.4   |
|                           |           | min  | 0         | -16.9 | -26.9   | -22.5   | -32.5   |
+---------------------------+-----------+------+-----------+-------+---------+---------+---------+
| Reset and scan            | input     | max  | 406.8     | 241.5 | 406.8   | 250.0   | 270     |
|                           |           | min  | 0         | 26.5  | 0       | 27.0    | 0       |
|                           | output    | max  | 406.8     | -     | 406.8   | -       | 406.8   |
|                           |           | min  | 0         | 38.3  | 0       | 47.5    | 0       |
+---------------------------+-----------+------+-----------+-------+---------+---------+---------+

``scan_out`` has no setup path in the functional mode and keeps its ``-max``.
Every input's earliest arrival is 26 ps or more after the slice's mean, so no
input ``-min`` moves.

Slice
-----

The slice's own report after the final stage (the flow's figures, one corner a
session, extracted wires), with the sign-off command's figures in the last row:

+-----------------------------+----------------+------------------+----------------+
| Figure                      | Signed-off     | Round 1          | Round 2        |
|                             | slice          |                  |                |
+=============================+================+==================+================+
| Setup SS (TNS)              | +9.3 ps (0)    | -8.1 ps          | -1.2 ps        |
|                             |                | (-336.6 ps)      | (-1.2 ps)      |
+-----------------------------+----------------+------------------+----------------+
| Hold SS                     | +26.2 ps       | +27.2 ps         | +22.2 ps       |
+-----------------------------+----------------+------------------+----------------+
| Hold FF                     | +2.4 ps        | +5.7 ps          | +7.0 ps        |
+-----------------------------+----------------+------------------+----------------+
| Skew SS                     | 34.3 ps        | 38.9 ps          | 34.1 ps        |
+-----------------------------+----------------+------------------+----------------+
| Hold buffers                | 3,542 (2.99%)  | 3,829 (3.16%)    | 4,224 (3.37%)  |
+-----------------------------+----------------+------------------+----------------+
| Cell area                   | 9,847.1 um2    | 9,890.9 um2      | 9,889.0 um2    |
+-----------------------------+----------------+------------------+----------------+
| Sign-off setup SS / hold FF | +7.9 / +6.5 ps | not run          | +6.3 / +8.2 ps |
+-----------------------------+----------------+------------------+----------------+

Round 1 missed setup on the CPE sum outputs (``cpe_sum[71]``, -8.1 ps), whose
hold buffers for the new ``-min`` did not fit under a ``-max`` of 406.8 ps.
Round 2 misses by 1.2 ps on one path, ``re_data[70]`` into its port register
under the RE input ``-max`` of 468 ps, and flat timing gives that path more
than 28 ps.

The sign-off command's slack check alone (``--only slack``, ``-j 4``) on the
round 2 slice, with a copy of the slice's configuration that points at its
build tree, passed all 36 items (414 s)::

    PASS  slack        36 of 36 items passed, 414 s
    figures: period_ns=0.678 setup_slack_ns=0.006288 hold_slack_ns=0.008204

Setup is +6.3 ps at SS and hold +8.2 ps at FF and +21.5 ps at SS in both
modes, against +7.9 and +6.5 ps for the signed-off slice. Paths through the
memories are estimates, since their views are typical only.

Flat timing
-----------

Worst slack in ps over all paths and over the slice-spine paths, each run
against the top's final database of the build of commit fede2cf:

+-------------+---------------------+---------------------+---------------------+
| Run         | Signed-off slice    | Round 1 slice       | Round 2 slice       |
|             | all / slice-spine   | all / slice-spine   | all / slice-spine   |
+=============+=====================+=====================+=====================+
| setup SS,   | -49 / -15 (3)       | -49 / +29           | -49 / +28           |
| func        |                     |                     |                     |
+-------------+---------------------+---------------------+---------------------+
| hold FF,    | -21 / -4 (47)       | -22 / +5            | -21 / +12           |
| func        |                     |                     |                     |
+-------------+---------------------+---------------------+---------------------+
| hold SS,    | -15 / +11           | -16 / +26           | -15 / +38           |
| func        |                     |                     |                     |
+-------------+---------------------+---------------------+---------------------+
| setup SS,   | +903 / +9,307       | +903 / +9,351       | +903 / +9,350       |
| shift       |                     |                     |                     |
+-------------+---------------------+---------------------+---------------------+
| hold FF,    | -68 / -4 (47)       | -69 / +5            | -68 / +12           |
| shift       |                     |                     |                     |
+-------------+---------------------+---------------------+---------------------+
| hold SS,    | -108 / +11          | -109 / +26          | -108 / +38          |
| shift       |                     |                     |                     |
+-------------+---------------------+---------------------+---------------------+

Setup at FF is positive in every run (+157 ps overall, +315 ps or more on
slice-spine paths). The shift mode's setup is now positive with the 4 ns port
budgets at each end of the top (the last flat run before them gave -1,097 ps).
The misses that remain lie inside the top, under checks that its pending list
already carries: the CPE sums into the spine's hold registers
(setup, -49 ps), ``beam_valid`` into the beam input registers (hold at both
corners), the LLR FIFO entries (hold, -7 ps at FF) and ``rst_n`` into the
beam input's reset synchronizer in the shift mode (-108 ps).

The flat report now holds a table of each interface for each slice and
direction, and the clock arrival at each slice's ``clk`` pin. In the functional
mode with the round 2 slice (setup at SS / hold at FF, ps):

+---------------------------+----------------+----------------+----------------+----------------+----------------+
| Interface                 | Direction      | ``u_slice0``   | ``u_slice1``   | ``u_slice2``   | ``u_slice3``   |
+===========================+================+================+================+================+================+
| RE stream                 | slice to spine | 183.4 / 38.4   | 184.6 / 42.5   | 78.1 / 116.4   | 95.6 / 119.7   |
|                           | spine to slice | 225.9 / 65.7   | 231.3 / 66.6   | 28.2 / 149.0   | 51.1 / 152.0   |
+---------------------------+----------------+----------------+----------------+----------------+----------------+
| LLR beats and credits     | slice to spine | 206.1 / 33.7   | 235.3 / 31.5   | 187.0 / 28.0   | 150.2 / 28.3   |
|                           | spine to slice | 153.1 / 144.5  | 190.9 / 118.8  | 178.0 / 120.5  | 146.6 / 135.7  |
+---------------------------+----------------+----------------+----------------+----------------+----------------+
| Symbol command            | slice to spine | 366.1 / 48.2   | 339.0 / 72.2   | 332.1 / 45.3   | 318.2 / 54.4   |
|                           | spine to slice | 200.2 / 87.1   | 251.1 / 64.4   | 249.2 / 79.2   | 217.7 / 82.2   |
+---------------------------+----------------+----------------+----------------+----------------+----------------+
| Beam state                | spine to slice | 184.9 / 101.8  | 240.3 / 72.3   | 85.8 / 80.4    | 109.7 / 91.2   |
+---------------------------+----------------+----------------+----------------+----------------+----------------+
| Tracking reports          | slice to spine | 209.5 / 12.7   | 222.1 / 11.7   | 49.2 / 66.5    | 74.9 / 56.7    |
+---------------------------+----------------+----------------+----------------+----------------+----------------+
| CPE sums and correction   | slice to spine | 100.6 / 31.4   | 117.5 / 29.6   | 72.7 / 22.9    | 78.8 / 20.9    |
|                           | spine to slice | 198.8 / 104.3  | 221.4 / 81.2   | 143.8 / 83.1   | 92.1 / 93.6    |
+---------------------------+----------------+----------------+----------------+----------------+----------------+
| Configuration and status  | slice to spine | 239.2 / 32.3   | 169.9 / 59.3   | 154.9 / 61.2   | 156.6 / 61.4   |
|                           | spine to slice | 165.6 / 91.5   | 107.3 / 71.3   | 139.8 / 76.5   | 100.8 / 83.5   |
+---------------------------+----------------+----------------+----------------+----------------+----------------+
| Reset and scan            | spine to slice | 139.8 / 109.5  | 158.5 / 93.6   | 176.5 / 92.2   | 150.6 / 104.7  |
+---------------------------+----------------+----------------+----------------+----------------+----------------+
| Tap arrival (late SS /    |                | 215.9 / 121.9  | 225.4 / 128.5  | 217.3 / 123.6  | 217.0 / 122.2  |
| early FF)                 |                |                |                |                |                |
+---------------------------+----------------+----------------+----------------+----------------+----------------+

The taps spread by 9.5 ps at SS, ``u_slice1`` latest. The table is a report
only, and the pass or fail of flat timing still rests on its slack figures.

Open
----

- The slice's sign-off configuration holds every port to a ``-max`` of at
  least 406.8 ps and a ``-min`` of at most 0. The round 2 budgets fall below
  that ``-max`` on most interfaces, so its port entries must follow the budget
  file before the slice is signed off again.
- The slice is not signed off with the new budgets: only the slack check ran
  on it, and its views, the top and the top's whole run were not redone. The
  flat figures above pair the rebuilt slice with the top that was built on the
  signed-off slice's views.
- The flow's own report of the round 2 slice misses setup by 1.2 ps at SS on
  ``re_data[70]``, which sign-off passes. A third round was not run. The RE
  input ``-max`` is set by ``re_last`` of ``u_slice2`` alone. Clocking the
  spine's RE registers for ``u_slice2`` and ``u_slice3`` earlier would give
  the slice that room back.
- The hold on CPE sum and tracking outputs is bought with hold buffers in the
  slice (682 more than the signed-off slice). The spine's sum registers are
  clocked 37 ps after the slice's mean at FF through trim buffers, so a hold
  margin on slice-spine paths in the top's own repair would serve as well, and
  would leave the slice's budgets alone when the top moves its clock.
