Clock, boundary hold, round trip and density of the final layouts
=================================================================

We measured the top's H-tree, the hold across the slice boundaries, the
stages of the CPE round trip and the slice's local placement density on the
final databases in ``build/pdcch_top`` and ``build/pdcch_slice``. Both were
built from the flow of commit fede2cf. Their stage stamps date from 14:11 to
14:59 on the day of that commit (committed at 15:09), and the ECO stage's
content stamp is reproduced exactly from fede2cf's ECO script, constraints and
settings, and not from the ECO settings changed since. The flat timing's export
stamps match both final databases as they are now.

Every figure below comes from one make target (``make analysis``, in
``make/analysis.mk``), which writes key-value text into ``build/analysis``.
Timing runs in the router's timer, one level and one corner a session:

- The top is timed with the slices' Liberty views of the same corner and the
  sign-off run's top SPEF. Its SS, TT and FF files are one extraction, so only
  the cells change between corners.
- The slice is timed alone, on wires extracted in the session and with the
  port budgets committed at fede2cf.
- Arrivals are late and early rising arrivals under the SDC's 5% derates,
  as in the stage report. Figures through a memory rest on its typical-only
  view and are estimates.

H-tree
------

The tree is built as planned: a root buffer under ``clk``, an M7 trunk down
the spine's centre line to a centre buffer, an M6 crossing to four leg
buffers, one for each quadrant, and M7 legs to a lead stage and a tap buffer
beside each slice's clock pin. Each quadrant also has a gate buffer on its
leg, which feeds the spine's clock gates, and a three-stage delay chain behind
its tap, which feeds the spine's other registers. The tree builder then adds
leaf trees, and the trim adds 288 delay cells behind early register groups.

+-------------------------+---------------------+----------------------------+
| Cells                   | Cell                | Place (um)                 |
+=========================+=====================+============================+
| root                    | BUFx12f_ASAP7_75t_L | 161.9, 366.9               |
+-------------------------+---------------------+----------------------------+
| centre                  | BUFx12f_ASAP7_75t_L | 161.9, 183.9               |
+-------------------------+---------------------+----------------------------+
| legs (4)                | BUFx12f_ASAP7_75t_L | 137.1 and 186.8, at 182.8  |
|                         |                     | (south) and 184.9 (north)  |
+-------------------------+---------------------+----------------------------+
| lead stages (4)         | BUFx2_ASAP7_75t_R   | 137.4 and 187.2, at 91.3   |
|                         |                     | and 276.5                  |
+-------------------------+---------------------+----------------------------+
| taps (4)                | BUFx12f_ASAP7_75t_L | 137.6 and 186.2, at 91.3   |
|                         |                     | and 276.5                  |
+-------------------------+---------------------+----------------------------+
| gate buffers (4)        | BUFx12f_ASAP7_75t_L | 138.5 and 185.4            |
+-------------------------+---------------------+----------------------------+
| delay chains (4 x 3)    | BUFx2_ASAP7_75t_R   | beside each tap            |
+-------------------------+---------------------+----------------------------+
| trims (288)             | BUFx2_ASAP7_75t_R   | behind spine register      |
|                         |                     | groups                     |
+-------------------------+---------------------+----------------------------+

Routed lengths of the tree's nets (``htree_wires.txt``):

+------------------------+-------------+-----------------------------------+
| Net                    | Length (um) | Layers (um)                       |
+========================+=============+===================================+
| ``clock_root`` (trunk) | 184.6       | M7 183.4, M6 0.8                  |
+------------------------+-------------+-----------------------------------+
| ``clock_centre``       | 56.5        | M6 50.2, M5 5.9                   |
| (crossing)             |             |                                   |
+------------------------+-------------+-----------------------------------+
| leg, north-west        | 94.3        | M7 92.4, M6 1.2                   |
+------------------------+-------------+-----------------------------------+
| leg, north-east        | 143.5       | M7 93.2, M6 50.0                  |
+------------------------+-------------+-----------------------------------+
| leg, south-west        | 97.0        | M7 90.9, M6 4.5                   |
+------------------------+-------------+-----------------------------------+
| leg, south-east        | 95.9        | M7 91.3, M6 2.4                   |
+------------------------+-------------+-----------------------------------+
| lead and tap nets      | 2.7 to 4.0  | M2 to M6                          |
+------------------------+-------------+-----------------------------------+

The north-east leg is not straight. It leaves its buffer eastwards, turns back
25 um into the spine on M6, runs north on M7 at x = 166 to 168 um instead of
along the spine's east edge, and returns east at the tap. Its tap still
arrives 1.6 ps before the north-west one, because the extra 50 um are on a
wide wire driven by a BUFx12f, so the detour costs little delay but should be
removed when the legs are next pre-routed.

Taps and insertion
~~~~~~~~~~~~~~~~~~

Tap arrivals in ps (late and early under OCV), and the spread of the late
arrivals:

+--------+---------------+---------------+---------------+---------------+--------+
| Corner | North-west    | North-east    | South-west    | South-east    | Spread |
+========+===============+===============+===============+===============+========+
| SS     | 234.1 / 202.8 | 232.5 / 201.0 | 226.1 / 195.2 | 225.1 / 194.7 | 9.0    |
+--------+---------------+---------------+---------------+---------------+--------+
| TT     | 184.1 / 160.6 | 182.7 / 159.0 | 177.2 / 154.1 | 175.6 / 152.8 | 8.6    |
+--------+---------------+---------------+---------------+---------------+--------+
| FF     | 154.3 / 135.3 | 153.1 / 133.9 | 148.4 / 129.8 | 146.5 / 128.2 | 7.8    |
+--------+---------------+---------------+---------------+---------------+--------+

The taps meet the 10 ps spread at SS (8.6 ps without derates). The spread is
between north and south, not between mirrored and upright slices.

The slice's flops are the tap arrival plus the slice's own insertion, from its
session at the same corner (SS 205.2 to 239.5 ps, as its final stage report
gives). The spine's flops are timed directly.

+--------+--------------------+--------------------+----------------+------------+
| Corner | Slice flops (ps)   | Spine flops (ps)   | Skew in slice  | Skew, both |
|        |                    |                    |                | levels     |
+========+====================+====================+================+============+
| SS     | 430.3 to 473.6     | 435.7 to 513.8     | 34.3           | 83.5       |
+--------+--------------------+--------------------+----------------+------------+
| TT     | 322.3 to 359.4     | 323.1 to 399.2     | 28.6           | 76.9       |
+--------+--------------------+--------------------+----------------+------------+
| FF     | 260.2 to 296.6     | 260.2 to 335.3     | 27.8           | 75.2       |
+--------+--------------------+--------------------+----------------+------------+

Insertion stays under 650 ps and skew under 120 ps and 60 ps. The latest
flops are in the spine's south-west quadrant (513.8 ps), behind its clock
gates, their leaf trees and the trims.

Mirrored against upright taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At SS the west (mirrored) taps arrive at 230.1 ps late and 199.0 ps early on
average, and the east ones at 228.8 and 197.9 ps: 1.3 ps apart, well inside
the north-south difference. What OCV does not share on a slice-spine path is
the clock after the leg buffer. From the leg buffer's output (133 ps at SS)
the slice side runs about 100 ps to the tap and 205 to 240 ps inside the
slice, and the spine side about 330 ps to the mean register of the quadrant
(gate buffer, leaf tree, clock gate, trims, leaf tree, or the delay chain).
The late minus early gap from the leg buffer is 13.0 to 14.2 ps at the taps
and 48.1 to 51.1 ps at the mean spine register, at SS (7.5 to 8.4 and 26.3 to
29.7 ps at FF). The west and east quadrants differ by at most 3 ps in these
gaps.

Hold across the slice boundaries
--------------------------------

The top is timed with the slices' views, worst hold slack per slice and
direction, in ps, with the number of endpoints under 10 ps:

+---------------+----------------------+----------------------+--------------------+
| Slice         | Slice to spine, FF   | Spine to slice, FF   | Slice to spine, SS |
+===============+======================+======================+====================+
| ``u_slice0``  | +4.5 (103)           | +75.1 (0)            | +14.0              |
| NW            |                      |                      |                    |
+---------------+----------------------+----------------------+--------------------+
| ``u_slice1``  | +5.0 (98)            | +66.5 (0)            | +21.5              |
| NE            |                      |                      |                    |
+---------------+----------------------+----------------------+--------------------+
| ``u_slice2``  | -3.7 (127)           | +71.6 (0)            | +19.3              |
| SW            |                      |                      |                    |
+---------------+----------------------+----------------------+--------------------+
| ``u_slice3``  | -4.2 (145)           | +78.5 (0)            | +12.2              |
| SE            |                      |                      |                    |
+---------------+----------------------+----------------------+--------------------+

Spine to slice at SS is +180.1 ps or more. The flat timing report of the same
databases (both levels' netlists and parasitics) agrees: slice to spine at FF
+5.0, +5.4, -4.4 and -4.3 ps, with 96, 94, 134 and 138 boundary pins under
10 ps, and spine to slice +68.7 ps or more.

The worst paths end at the spine's input registers of the tracking reports and
the CPE sums. For ``u_slice1`` at FF, the data leaves the slice's pin at
299.0 ps, while the capture clock runs through the gate buffer, a leaf tree,
the ``u_sum_gate`` clock gate and its leaf tree. The slack is +5.0 ps after
10.8 ps of common-path credit, which ends at the leg buffer in every slice.
This is the known risk of the design: the slice's tap and tree and the
spine's own gated branch diverge after the leg buffer, and OCV takes the
difference on both sides. It is open at FF in both south slices by about
4 ps. The mirrored taps track the east ones within 1.3 ps, so mirroring is not
the cause here.

A port-to-slice class also shows up, in which ``scan_in`` reaches the slices'
``scan_in`` pins with up to -268 ps of hold. These paths exist only in shift,
and the views cannot see the functional case values, so they are not counted
here. The shift mode's own timing judges them.

CPE round trip
--------------

Worst setup slack at SS into each stage's registers, on the build of 463fe87
with the ECO rerun at 89493ba (``make analysis-round-trip`` with
``ANALYSIS_TOP_SPEF`` empty, so that the top is extracted in the session, four
threads). The slice's stages come from its own timing, the spine's and the
slice pins from the routed top.

+-------+--------------------------------------------+------------+------------+
| Cycle | Registers                                  | Registers  | Slack (ps) |
+=======+============================================+============+============+
| 0     | slice CPE port registers (from the         | 195        | +186.2     |
|       | accumulators, +41.5)                       |            |            |
+-------+--------------------------------------------+------------+------------+
| 1     | spine input registers beside each slice    | 780        | +135.7     |
+-------+--------------------------------------------+------------+------------+
| 2     | per-slice sums at ``spine_cpe``            | 400        | +5.1       |
+-------+--------------------------------------------+------------+------------+
| 3     | pair sums of slices 0 and 1 and of slices  | 432        | +24.0      |
|       | 2 and 3, and their negations               |            |            |
+-------+--------------------------------------------+------------+------------+
| 4     | total per panel and its negation           | 216        | +13.2      |
+-------+--------------------------------------------+------------+------------+
| 5     | normalization                              | 52         | +10.6      |
+-------+--------------------------------------------+------------+------------+
| 6     | octant fold                                | 54         | +63.4      |
+-------+--------------------------------------------+------------+------------+
| 7     | CORDIC iteration 0                         | 58         | +16.8      |
+-------+--------------------------------------------+------------+------------+
| 8     | iteration 1                                | 92         | +17.9      |
+-------+--------------------------------------------+------------+------------+
| 9     | iteration 2                                | 86         | -11.5      |
+-------+--------------------------------------------+------------+------------+
| 10    | iteration 3                                | 86         | +17.8      |
+-------+--------------------------------------------+------------+------------+
| 11    | iteration 4                                | 86         | +12.5      |
+-------+--------------------------------------------+------------+------------+
| 12    | iteration 5                                | 86         | +14.0      |
+-------+--------------------------------------------+------------+------------+
| 13    | iteration 6                                | 72         | +36.1      |
+-------+--------------------------------------------+------------+------------+
| 14    | iteration 7                                | 38         | +19.4      |
+-------+--------------------------------------------+------------+------------+
| 15    | iteration 8 into the phase register        | 30         | +22.0      |
+-------+--------------------------------------------+------------+------------+
| 16    | repeaters beside each slice                | 148        | +34.1      |
+-------+--------------------------------------------+------------+------------+
| 17    | slice correction port registers, at the    | 35 a slice | +31.8      |
|       | slice pins                                 |            |            |
+-------+--------------------------------------------+------------+------------+
| 18    | slice distribution registers               | 32         | +139.4     |
+-------+--------------------------------------------+------------+------------+
| 19    | phase registers in the derotator lanes     | 64         | +445.9     |
+-------+--------------------------------------------+------------+------------+

The netlists hold all 20 register stages, so the round trip takes 19 cycles
against the limit of 20. The stages take the data registers. The valid and
tag registers beside cycles 2 to 15 and the clock gates of cycles 2 to 4 are
not in the table.

- Cycle 9, the z adder of iteration 2 in panel 1, is the only miss
  (-11.5 ps). It meets in the sign-off command's timing of the same build.
- The split total leaves 24.0 ps into the pair sums and 13.2 ps into the
  totals.
- The per-slice sums leave 5.1 ps from ``u_slice0`` and 13.5 to 17.7 ps from
  the other slices.
- On the way back the tightest slice is ``u_slice2`` (south-west), with
  +34.1 ps into its repeater and +31.8 ps at its pins.

The ECO of 463fe87 before the rerun reads the same 19 cycles and register
counts, with less slack at cycles 2, 4 and 5 (+2.5, +6.4 and +5.9 ps).

On the build of fede2cf, before the pair-sum stage, the same target read 18
cycles. The per-slice sums from ``u_slice3`` missed by 34.9 ps there, because
the wire to the spine's centre took two repeaters and the launch clock came
79.5 ps after the capture clock, and iteration 2 missed by 16.9 ps.

Each session fails when a stage matches no register or no path reaches its
registers, and the summary fails when a cycle between 0 and the last has no
registers, so a renamed stage cannot shorten the count. ``make
analysis-round-trip-selftest`` shows both failures, on stage reports in which
cycle 3 matched nothing and on the top with its pair-sum registers renamed in
the session.

Slice density beside the memories
---------------------------------

The slice's final placement in 5 um bins, with the memories' keep-outs
(0.5 um sideways, 0.54 um above and below) taken out of each bin's area, and
bins less than a fifth free left out (733 of 972 judged):

+----------------------------------------+-------------------+
| Figure                                 | Value             |
+========================================+===================+
| Utilization, memories counted          | 67.5%             |
+----------------------------------------+-------------------+
| Standard cells over free area          | 57.7%             |
+----------------------------------------+-------------------+
| Median bin                             | 68.9%             |
+----------------------------------------+-------------------+
| 95th percentile bin                    | 82.6%             |
+----------------------------------------+-------------------+
| Worst bin                              | 95.6%, at 0, 155  |
+----------------------------------------+-------------------+
| Bins over 90%, over 100%               | 5, 0              |
+----------------------------------------+-------------------+
| Worst bin beside a history memory      | 82.1%             |
+----------------------------------------+-------------------+
| Worst bin beside a delay-line memory   | 92.8%             |
+----------------------------------------+-------------------+

+-------------+---------------------------+-------+------------+
| Lane column | Box (um)                  | Mean  | Worst bin  |
+=============+===========================+=======+============+
| 0           | 35.9 to 60.6, 42 to 133.2 | 64.0% | 92.8%      |
+-------------+---------------------------+-------+------------+
| 1           | 60.6 to 85.3              | 68.5% | 87.0%      |
+-------------+---------------------------+-------+------------+
| 2           | 85.3 to 110.1             | 69.5% | 80.8%      |
+-------------+---------------------------+-------+------------+
| 3           | 110.1 to 134.8            | 45.8% | 82.6%      |
+-------------+---------------------------+-------+------------+

The multiplier columns hold their density within the 75% placement target on
average. The densest bins beside a macro sit on the spine-side edge of panel
0's delay line (92.8% at 50, 70 um), where both lanes of the panel meet its
ports, and the worst bin of the slice is at the RE pins in the north-west
corner, not beside a memory. No bin is over 100%.

Pictures
--------

The floorplan pictures in ``doc/images`` are drawn from the final DEFs by the
``floorplan-pictures`` target: outlines, memories with their keep-outs, the
spine's fences and the channel blockages, cell density in 5 um bins (light
under 20%, dark red over 100%), the pins and the H-tree's M6 and M7 wires.
The slices in the top's picture carry the slice's own memories and density,
mirrored for the west slices. The open viewer's pictures (``make pictures``)
now drop the power wires from the session before drawing.

On the closed build
-------------------

We ran the same targets on the build of commit 463fe87 with its ECO and final
stages rerun at 89493ba (``make analysis`` with ``ANALYSIS_TOP_SPEF`` empty,
so that the top is extracted in each session, two threads a session)::

    tap_spread_ps_ocv 8.6           tap_spread_ps_nominal 8.2
    levels_insertion_ps_ocv 425.1 494.7
    levels_skew_ps_ocv 69.6         slice_skew_ps 39.2
    ocv_gap_tap_north_west_ps 14.1  ocv_gap_spine_north_west_ps 49.0
    hold_u_slice0_slice_to_spine_ps 16.0 (FF)
    hold_u_slice0_spine_to_slice_ps 59.0 (FF)

- The taps and the spine's registers open the same gaps under OCV as before:
  13 to 14 ps at the taps and 48 to 49 ps at the spine's registers.
- Hold at FF leaves at least 16.0 ps on every slice-to-spine path (the
  tracking data of ``u_slice0``) and 59.0 ps on every spine-to-slice path,
  against -3.7 and -4.2 ps in the south slices before. The ``scan_in``
  paths into the slices still read negative in the functional mode, where
  only the shift mode makes them real.
- The round trip reads 19 cycles, with the stages given in the CPE round
  trip section above.

On the top rebuilt on the slice with 2.7 um straps
--------------------------------------------------

The same targets on the build of commit b82a407 (``make analysis`` with
``ANALYSIS_TOP_SPEF`` empty, four threads), where the H-tree's legs keep
their M7 columns (run record *Top closure*)::

    tap_spread_ps_ocv 6.0 (SS)      tap_spread_ps_nominal 5.7 (SS)
    levels_insertion_ps_ocv 401.8 452.8
    levels_skew_ps_ocv 51.0         slice_skew_ps 35.3
    ocv_gap_tap_north_west_ps 12.2  ocv_gap_spine_north_west_ps 43.9
    hold_u_slice1_slice_to_spine_ps 43.7 (FF)
    hold_u_slice0_spine_to_slice_ps 43.6 (FF)
    cycles 19                       stage_cycle_9_iteration_2_setup_ps -2.2

- The taps spread by 6.0 ps at SS and 5.0 ps at FF, and the OCV gaps shrank
  to 11.6 to 12.2 ps at the taps and 43.9 to 46.6 ps at the spine's
  registers, since the legs no longer take detours.
- Hold at FF leaves at least 43.6 ps on every path between the slices and
  the spine in either direction.
- The round trip still takes 19 cycles. Its worst stage is the CORDIC's z
  adder in iteration 2, at -2.2 ps in the session's own extraction; the
  sign-off command's timing meets it.

On the release build
--------------------

The same targets on the build of commit 28c0d12, which release 1.0 holds
unchanged (``make analysis``, four threads, the top timed with the top
SPEF of its whole sign-off run)::

    tap_spread_ps_ocv 1.7 (SS)      tap_spread_ps_nominal 1.6 (SS)
    levels_insertion_ps_ocv 415.9 478.7 (SS)
    levels_skew_ps_ocv 62.8 (SS)    slice_skew_ps 34.4 (SS)
    ocv_gap_tap_north_west_ps 12.6  ocv_gap_spine_north_west_ps 46.0
    hold_u_slice1_slice_to_spine_ps 28.9 (FF)
    hold_u_slice0_spine_to_slice_ps 50.7 (FF)
    cycles 19                       stage_cycle_9_iteration_2_setup_ps 7.9

- The taps spread by 1.7 ps at SS and 1.8 ps at FF under OCV in this
  session; the flow's report of the final stage, on its own extraction,
  reads 5.9 ps at SS. The OCV gaps are 12.0 to 12.6 ps at the taps and 45.3
  to 46.9 ps at the spine's registers at SS.
- Hold at FF leaves at least 28.9 ps on every slice-to-spine path (the
  tracking data of ``u_slice1``) and 50.7 ps on every spine-to-slice path.
  The ``scan_in`` paths into the slices still read negative in the
  functional mode, where only the shift mode makes them real.
- The round trip takes 19 cycles; its worst stage is the CORDIC's z adder in
  iteration 2 at +7.9 ps at SS.
- The slice's standard cells fill 59.9% of the area that the memories and
  their halos leave free (``analysis-density``).

The integration notes' tables
-----------------------------

The outline, pin and clock tables of the integration notes are written by
``make integration-tables-update`` from ``make analysis-pins``,
``make analysis-outline`` and ``make analysis-clock`` on the release build,
whose final DEFs have md5 41de8d5b69ef2c32832ac5aaffe5aff9 (slice) and
c01a85987a12752ec4ad31669f3f00c9 (top). ``make integration-tables`` fails
where the notes differ from what the analyses give. We ran them with
``ANALYSIS_DIR=build/handoff_fix/analysis``, four sessions at a time of one
thread each (18 s). The clock and pin reports came out identical to the
files that the section on the release build above was read from.

Every clock figure of the notes against this record:

- SS: taps 215.1 to 216.8 ps (the 1.7 ps spread above), any flop of both
  levels 415.9 to 478.7 ps and skew 62.8 ps, as above. Inside the slice
  201.8 to 236.2 ps, which is the 34.4 ps slice skew above.
- FF: taps 139.3 to 141.1 ps, the 1.8 ps spread above. The FF and TT
  insertion and skew rows come from the same sessions (``clock_FF.txt`` and
  ``clock_TT.txt``), which this record did not quote before.
- The README's figures for the top (400 to 466 ps, skew 65.7 ps, spread
  5.9 ps) come from ``make targets-top``, which extracts the top's wires in
  its own session. The notes' come from the sign-off run's parasitics, as
  this record's figures of the top do.

Against the notes' earlier table (build of fede2cf), the taps now arrive 10
to 17 ps earlier at SS, the latest flop 35 ps earlier, and the skew of both
levels fell from 83.5 to 62.8 ps. The pin tables, the slices' places, the
spine and the channel (9.858 um, as the hand-off abstract check gives) are
unchanged from fede2cf.

The outline table now lists the layers that carry wires of each kind in the
final DEFs, which shows two things that the earlier table did not:

- At the top, six signal nets have a short piece on M7, 1.7 um in all. The
  other M7 wires are the clock trees (8,440 um) and the straps.
- The top's supply pins in its DEF lie on M1, M2, M6, M8 and M9, not only on
  the M8 and M9 meshes.

Not checked
-----------

- Hold and the round trip in the shift mode, and the TT corner for hold.
- The slice's flops at the top are the slice's own late arrivals added to the
  tap's, not read through the view, and the earliest slice flop is taken late
  too, as in the stage report.
- Port budgets at the slice's own ports were not judged, because they need
  the sign-off command's reference register.
- The analyses were seen to fail on a placed top database, which has no tree,
  on a slice DEF without placed cells, and on a DEF without the H-tree's nets.
