Top closure
===========

The top's whole sign-off run on the build of commit fede2cf failed slack,
clocks and ir. We took the misses class by class, each from its report lines
to a cause, and judged each fix on a full build of both levels. The builds
below ran with 6 to 10 threads from the commits named, each with the fixes of
the rows above it. The build of 463fe87, with its ECO and final stages rerun
at 89493ba, closed the top on the slice of that time. The slice then needed
denser straps for its drop, and the top rebuilt on it (section The top on the
slice with 2.7 um straps) is the build of b82a407, which the pending list and
the README quote.

+-----------------------+---------+-----------+-----------+------------+----------+----------------+
| Build                 | Commit  | Route WNS | Route TNS | After ECO  | Hold FF  | Tap spread SS  |
|                       |         | (ps, SS)  | (ns)      | (ps, SS)   | (ps)     | (ps, final)    |
+=======================+=========+===========+===========+============+==========+================+
| before                | fede2cf | -32.1     | -0.79     | -49.0      | -22.7    | 9.5            |
+-----------------------+---------+-----------+-----------+------------+----------+----------------+
| fences, trim, RTL     | b7783c7 | -47.9     | -2.51     | -47.7      | +5.2     | 17.2           |
+-----------------------+---------+-----------+-----------+------------+----------+----------------+
| CPE stage, legs       | de44c5b | -18.5     | -0.56     | -52.9      | +5.1     | 16.5           |
+-----------------------+---------+-----------+-----------+------------+----------+----------------+
| input hold guard 12   | 463fe87 | -4.1      | -0.01     | -11.5      | +4.9     | 8.3            |
+-----------------------+---------+-----------+-----------+------------+----------+----------------+
| ECO margin 15 ps      | 89493ba | (463fe87) | (463fe87) | -11.5      | +4.8     | 8.6            |
+-----------------------+---------+-----------+-----------+------------+----------+----------------+

The figures are the flow's own stage reports (extracted wires, both corners
in one session). The last build reran only the ECO and final stages of the
one before. On it the sign-off command's slack check (``--only slack``,
``-j 5``) passes every item: setup 0.0 ps at SS, hold +3.6 ps at FF, and in
the shift mode +789 ps and +3.6 ps. On the build of 463fe87 its structure,
crossings, grid, electrical, parasitics, macros, routing and ir checks pass,
the top's drop at 1.081%::

    FAIL  slack  setup/func/SS: -0.007972 ns, beam_data[16] to u_spine.u_beam.u_input.data_q[16]; 13 of 17734 endpoints miss
    PASS  ir     2 of 3 items passed (the third, a pending row with nothing under it)

The flow's worst path at SS (-11.5 ps, in the CORDIC) meets in the sign-off
command's timing; its inputs read 13 ps better in the flow than in sign-off,
which the ECO's 15 ps margin covers.

Beam command at the west mouth
------------------------------

The whole run failed hold at FF on 144 endpoints (-21.8 ps), port-register skew
on 23 registers (37.9 ps against 33.9 ps) and removal of ``rst_n`` in the shift
mode (-89.7 ps), all at the beam command's input registers and their reset
synchronizer. They sat in a fence at the west channel mouth, 130 um from the
spine, and their clock came from the spine's west tap along the channel in
leaf wire: early at SS against the other port registers and late at FF.

The input registers and the synchronizer now sit at the spine's west edge in
the centre fence, on the spine's own clock, and the 34 beam nets run the
channel as buffered wires. Only the APB slave stays at the mouth. The first
build after the move missed setup by 52.9 ps on ``beam_valid``: the flow
judged input hold 30 ps early, and its hold buffers on the inputs' shared
wire took the setup budget of 340 ps. The guard is now 12 ps, above the 8 ps
that it was set to cover.

LLR output and the LLR merge region
-----------------------------------

At route the top missed setup by 32.1 ps from the LLR FIFOs' read multiplexers
into ``llr_tdata`` and by 25.6 ps from ``llr_tready`` into the beat register's
clock gate, and global route left 71 gcells over capacity in the LLR merge
region (153 tracks in the flow's own global route). The RTL changes listed in
the specification's RTL freeze section put every LLR output behind a register
pair and cut each FIFO from 16 to 8 entries, as the microarchitecture note
derives from the credit loop. The spine went from 20,418 to 16,103 flops.

After the change no LLR path is among the worst, and the region is clear.
The fresh global route of the grt stage (``make congestion
CONGESTION_STAGE=grt``) went from 71 gcells over capacity to 18, and the
flow's own global route from 153 tracks to 46. The 18 that remained on b7783c7 sat at the
spine's west edge at the height of the north-west slice's interfaces and at
the west channel mouth, where the register bank's ``pclk`` clock gates hang
their root nets with double spacing::

    capacity:26 usage:27 congestion:3   bbox = (139.08, 237.12) - (139.65, 237.69)
    4 net:clknet_2_0__f_u_spine_u_regs_u_commit__0928_
    4 net:clknet_1_0__f_u_spine_u_regs_u_bank__1294_

The pictures are that target's, on the builds of fede2cf (left) and 463fe87
(right); each marks the gcells over capacity. On 463fe87 the fresh global
route leaves 8 gcells, each over by one or two tracks, and the flow's own 2
tracks.

.. image:: ../doc/images/congestion_grt_fede2cf.png
   :width: 45%

.. image:: ../doc/images/congestion_grt_463fe87.png
   :width: 45%

On the build of b82a407, where the pclk tree has no double spacing and the
signals keep off M7, the same target leaves one gcell over capacity, at the
spine's west edge 33 um south of the centre, and the flow's own global route
3 gcell edges over by 4 tracks:

.. image:: ../doc/images/congestion_grt_b82a407.png
   :width: 45%

CPE sums
--------

The worst setup path at SS ran from ``u_spine.g_slice[3].sum_q``, the CPE
input registers beside the south-east slice, into ``hold_q`` at the spine's
centre (-33.2 ps): 145 ps of buffered wire across the spine and a 24-bit add,
with the launching clock 80 ps after the capturing one (the two groups hang
on different legs, and 45 ps of it is the 5% derate on about 450 ps of
unshared tree). The slice's port register into ``sum_q`` had 420 ps in hand.

The input registers now sit in the centre fence with the CPE, so the wire
crosses the spine in the cycle that has the room. The next stage then bound:
the four-term total and its negation missed by 47.9 ps at route, with its
launching group 43 ps after its capturing one. A lower trim target for the
spine's clock groups (190 ps after the taps in place of 220) and a branch of
its own for the spine's middle third each made the spread between the
spine's groups worse after routing (up to 60 ps) and were dropped. The totals
are now formed in two stages, which makes the round trip 19 cycles of its
20; the microarchitecture note's cycle table and the RTL freeze section say
so. The worst path at route went from -47.9 to -18.5 ps, in the CPE's
normalization and the loops' accumulators.

Routed ECO
----------

The ECO stage used to trade setup for limits: on fede2cf it kept -31.9 ps
through round 1 and ended at -48.8 ps once round 3 repaired 1,044 pins over
their limits. It now asks for 5 ps of setup in hand, which hold repair keeps,
and lets the clocks of late registers move::

    fede2cf  Routed: setup -31.924, hold -38.456, limits 1077
             Round 3 kept: setup -48.772, hold -37.508, limits 81
    b7783c7  Routed: setup -47.875, hold -37.201, limits 414
             Round 3 kept: setup -47.723, hold 1.466, limits 1
    de44c5b  Routed: setup -18.475, hold -34.602, limits 389
             Round 2 kept: setup -23.216, hold 1.055, limits 1

Hold and limits are now repaired in the rounds, and setup moves by 0.2 and
4.7 ps where it lost 17 ps.

Cells that the don't-use list bars
----------------------------------

The floorplan's timing repair and the repair after placement ran before any
stage of the stock flow had set the don't-use list, and placed 8,409 and
then 12,525 cells of the barred ``*xp*`` sizes at the top (the slice alike).
Both stages now set the list first, and the routed levels hold no such logic
cell. The fillers of one site (``FILLERxp5``) stay: they are fill, not logic,
and the fill list names them. Hold buffers are now ``BUF`` cells, which took
the top's hold-buffer share from 2.49% to 4.98% of its cell area (limit 7%).

Tap spread
----------

The taps were 9.5 ps apart at SS on fede2cf and 16.4 to 17.2 ps on the next
three builds. Legs leave M7 for 20 to 55 um of M6 near the channel, where the
APB and beam nets enter the spine, and the global router's guides already
hold the detour. Holding the legs to their straight length (in place of
matching their lengths) did not keep them straight. On the build of 463fe87
the spread is 8.3 ps (8.6 ps after the ECO rerun), with the north-west, south-
west and south-east legs 135, 115 and 127 um long against 97 um straight, so
the target is met by the balance of the detours and not by their absence.
Since the top's signals keep off M7 and the pclk tree lost its double spacing
(next section), the legs keep their columns, and the taps are 1.3 to 6.0 ps
apart at SS on the builds that followed.

The top on the slice with 2.7 um straps
---------------------------------------

The slice's drop needed its M5 straps at 2.7 um. The top rebuilt on that slice
with the flow of the closed build missed hold at FF by 25.3 ps, and its ECO
could not mend it. The slice's views moved by only a few picoseconds, so the
miss showed how narrowly the top had closed before. We read the failing paths
of that build and of each rebuild below, found four causes, and fixed each in
the flow. The builds ran from floorplan to GDS on the slice of commit 5cdd992,
each with the changes of the rows above it:

+-------------------------------+----------------+----------------+---------------+------------------------------+
| Build                         | Setup SS after | Hold FF after  | Tap spread SS | Sign-off ``--only slack``    |
|                               | ECO (ps)       | ECO (ps)       | (ps)          |                              |
+===============================+================+================+===============+==============================+
| closed flow, new slice        | -13.9          | -25.3          | 11.1          | -                            |
+-------------------------------+----------------+----------------+---------------+------------------------------+
| scan quadrants kept           | -0.0           | -23.7          | 9.1           | -                            |
+-------------------------------+----------------+----------------+---------------+------------------------------+
| signals off M7, synchronizers | -14.3          | -18.7          | 1.3           | -                            |
| on one tap                    |                |                |               |                              |
+-------------------------------+----------------+----------------+---------------+------------------------------+
| pclk tree without double      | -25.0          | -21.7          | 4.3           | -                            |
| spacing                       |                |                |               |                              |
+-------------------------------+----------------+----------------+---------------+------------------------------+
| second trim on global routes  | -25.5          | -18.1          | 3.5           | -                            |
+-------------------------------+----------------+----------------+---------------+------------------------------+
| RE hold 45 ps early, hold     | -10.5          | +7.7           | 3.7           | setup -10.7 ps (181 ends, RE |
| margin 20 ps                  |                |                |               | inputs), hold met            |
+-------------------------------+----------------+----------------+---------------+------------------------------+
| RE hold 25 ps early           | -27.6          | +8.7           | 4.4           | setup -19.7 ps (81 ends,     |
|                               |                |                |               | beam and RE inputs), hold met|
+-------------------------------+----------------+----------------+---------------+------------------------------+
| RE hold 30 ps early, hold     | -9.6           | +5.1           | 6.0           | setup -6.7 ps (11 ends, in   |
| margin 10 ps (b82a407)        |                |                |               | the loops), hold +1.9 ps     |
+-------------------------------+----------------+----------------+---------------+------------------------------+

The first three columns come from the flow's report sessions, one corner a
session, on the ECO's database; the last from the sign-off command. The
report sessions read the CORDIC's z adder 12 to 17 ps worse than sign-off,
which is why their setup figures run below the sign-off ones.

- Scan chains between two taps. Stitching groups the ungated registers by
  quadrant after global placement, and the H-tree hangs them on a tap by
  quadrant after detailed placement. A register that placement moved across
  the centre line sat on another tap than its chain neighbours, with no
  lockup latch between them. Of 166 hold misses at FF, 24 were such shifts,
  54 ps of skew apart at worst. Stitching now records each register's
  quadrant in the database, and the tree keeps to it (24 such misses to 1).
  The stages of a synchronizer, which are not scanned, go on one tap: the
  beam command's reset synchronizer had its fourth and fifth stages on two
  taps (-23.7 ps).
- Legs off their columns. Global routing spread each H-tree leg over up to
  eight M7 columns, up to 20 um from its own, round the spine's signals on
  M7. We tried global routes alone on one clocked database. A capacity cut of
  0.6 or of nothing along the legs' columns, and dropping the legs' length
  bound, changed nothing. With signals kept to M2 to M6 three legs took one
  column each, with no more overflow than before (3 gcell edges over by 4
  tracks, against 3 by 3). The north-west leg still wandered among the
  register bank's pclk clock nets, which the tree builder routes on M6 and
  M7 at double spacing. Without that rule on the pclk tree (10 ns) it kept to
  two columns, and the global route had 4 edges over by 4 tracks. Moving the
  pclk tree down to M2 to M6 instead left 215 edges over. The routed taps are
  now 1.3 to 6.0 ps apart at SS.
- Groups trimmed on estimates. The spine's clock groups are trimmed after the
  tree on wires estimated from placement, and they moved up to 40 ps apart
  once routed. They are now trimmed again on the global routes, where delay
  cells come out of late groups: 22 to 26 cells a build, and group means
  from 402 to 436 ps to 395 to 420 ps at SS in the global route. Detailed
  routing still spreads them by about 20 ps.
- No room for hold cells. The ECO left hold misses on the RE inputs and in
  the register bank (-18 ps) with "no room was found in the rows for more
  hold cells". The RE inputs' registers hang on gated branches that arrive
  up to 40 ps late at FF against the port budgets' reference register. The
  repair after the tree now judges their hold 30 ps early (the flow only, not
  sign-off), so that their hold cells go in while there is room. The window
  is narrow: the setup of the same inputs at SS, against a capture clock 5%
  early on a branch it shares with nothing, lost 10 to 20 ps when the guard
  was 45 ps and the hold margin 20 ps.

On the last build the sign-off command's slack check passes hold in every
mode and corner (+1.9 ps at FF) and misses setup at SS by 6.7 ps on 11
endpoints, from the loops' Doppler reports on the south-west tap to the
accumulators on the south-east one::

    FAIL  slack  setup/func/SS: -0.006706 ns, u_spine.u_loops.report_doppler[1][1]$_DFF_P_/QN to
                 u_spine.u_loops.g_accumulate[6].added_q[34]$_DFF_P_/D; 11 of 17735 endpoints miss, by 0.03135 ns in all

Two more ECO rounds gained nothing (the fourth was undone), and a setup
margin of 25 ps or a hold margin of 2 ps ended at -12.5 ps in the ECO's view
against -9.6 ps.

The loops on one tap
--------------------

The loops' reports and accumulators fill the south of the centre fence on
both sides of the trunk. Read in a timing session on the ECO's database of
b82a407 (SS, the flow's final parasitics), the worst path ran from a report
register on the south-west tap to an accumulator register on the south-east
tap. Both clocks share the tree only down to the crossing buffer, so the
path got 12.7 ps of reconvergence credit; a path between the same kinds of
register on one tap got 47.7 ps. Of the 27 ends under 0 ps in that session,
20 were such report-to-accumulator paths across the two south taps, and 5
ran between the same registers on one tap::

    -9.6  tap:south_west -> tap:south_east  report_doppler[1][1] -> g_accumulate[6].added_q[34]
    -6.3  tap:south_west -> tap:south_west  report_doppler[1][1] -> g_accumulate[0].added_q[34]

Scan stitching now puts every ungated flop of a unit named in
``SCAN_UNIT_QUADRANTS`` in the quadrant of the unit's mean place, and the
tree hangs it on that quadrant's tap; a chain still changes taps only at a
lockup latch. For the top the list names the loops' reports and
accumulators: 872 flops go to the south-west tap. The top was rebuilt from
its floorplan (commit e4b3ea7):

+--------------------------------+------------+-----------+--------------+----------------------------------+
| Build                          | Route WNS  | After ECO | Hold FF      | Sign-off ``--only slack``        |
|                                | (ps, SS)   | (ps, SS)  | after ECO    |                                  |
+================================+============+===========+==============+==================================+
| b82a407                        | -          | -9.6      | +5.1         | setup -6.7 ps on 11 ends, hold   |
|                                |            |           |              | +1.9 ps                          |
+--------------------------------+------------+-----------+--------------+----------------------------------+
| loops on one tap (e4b3ea7)     | -30.5      | -1.1      | +0.3         | setup -0.12 ps on 1 end, hold    |
|                                |            |           |              | +0.94 ps                         |
+--------------------------------+------------+-----------+--------------+----------------------------------+
| threshold swap (df83d9d)       | -30.5      | -0.0      | +0.3         | setup met, hold +0.94 ps         |
+--------------------------------+------------+-----------+--------------+----------------------------------+

The one end left ran from the loops' ``read_select[5]`` (south-east tap)
into ``g_accumulate[5].sum[35]`` behind its clock gate on the south-east leg.
Its worst path had 61.5 ps of clock skew against it, 419 ps of logic and
45 ps of wire, and every cell on it but the capturing register was already
LVT. Two tries on the ECO did not reach it. With ``-more_rounds`` the repair
ended where it had (-1.14 ps, hold -0.89 ps in its view); with the area
priced lower (the repair had said that a step cost 2.4% of area for 1% of
the period) its second round lost hold and was undone, and it ended at
-9.6 ps. Both were taken back.

The ECO now ends with a threshold swap (``flow/scripts/top_eco_vt.tcl``):
each end under 5 ps at SS gets the RVT cells of its worst path, the
capturing register's too, swapped for the LVT cells of the same footprint,
which need no new wires. A swap is taken back if its end's setup does not
gain, or if the hold of the paths through the swapped cells at FF falls
below both the hold margin and what it was. On the build of df83d9d::

    threshold swap: u_spine.u_loops.g_accumulate[5].sum[35]$_SDFF_PP0_/D, 1 cells, setup -1.07 to 8.34 ps, hold there 24.72 to 22.58 ps, kept
    threshold swap: 7 cells swapped, 0 ends taken back

Its sign-off slack check passes every item (setup met at SS in both modes,
hold +0.94 ps at FF), and electrical passes. The flow's figures of that
build: tap spread 3.2 ps at SS, insertion 399 to 450 ps over both levels,
skew 50.6 ps, hold buffers 3.29% of the cell area, no SLVT cell (``make
targets-top STAGE=final``). Flat timing (``make flat-timing``) passes in
both modes: setup met at SS everywhere, hold at FF met everywhere and by
45 ps on the slice-spine paths.

Buffers at the slice's input pins
---------------------------------

The hand-off's Liberty check failed on the release 1.0 build: the slice
model's setup of ``scan_in[0]`` at 20/80 ps slews lay 3.9 ps from the slice's
own timing (integration notes, section Liberty against the slice's own
timing). Timing that input alone at each pair of slews showed no slew
interaction in the timer, whose figure is the sum of a clock-slew and a
data-slew term; the model's data-slew term was short by 1.9 ps at 20 ps and
3.9 ps at 80 ps. The input's first cell was a hold buffer beside the chain's
first flop, 115 um from the pin, so the port carried 12.8 fF of wire, and the
errors of the other inputs followed their wire: 8.7 fF on ``scan_in[1]``
(1.7 ps), 7.2 fF on ``scan_in[7]`` and ``llr_credit`` (1.4 ps), under 2.7 fF
and 0.8 ps on the rest. The scan inputs are stitched after the ports are
buffered, and the port buffers float in global placement (``llr_credit``'s
stood 47 um from its pin).

After scan stitching the slice now puts each port buffer back at its pin and
gives each scan input one (commit 28c0d12; 236 buffers moved, 8 inserted).
On the rebuilt slice the check passes at every corner, setup within 0.1 ps
and all figures within 0.67 ps. The slice's whole run with ``--record``
passed (setup +7.3 ps at SS, hold +8.7 ps at FF, against +13.4 and +0.9 ps
before). The top, rebuilt from its floorplan on the new views, passed its whole run
with ``--record``: setup met at SS, hold +3.0 ps at FF (+0.9 ps before) and
port-register skew 32.5 ps against 33.9 ps (15.0 ps before, now led by
``g_slice[1].re_ready_q``). Its taps lie 5.9 ps apart at SS (3.2 ps before),
and skew over both levels is 65.7 ps (``make targets-top STAGE=final``).
Flat timing passes in both modes, with slice-spine hold +29.6 ps at FF
(``make flat-timing``).

Global-route overflow, two more tries
-------------------------------------

On the top rebuilt on the new slice, the fresh global route (``make
congestion CONGESTION_STAGE=grt``) left 8 gcells over capacity, each by one
track, all in the centre fence at x 166 to 170 um and y 173 to 179 um, just
south of the channel. Placement density there, in 5 um squares at the grt
stage, was 79 to 88% against 64% over the whole centre fence; the cells were
the loops' (117 of 250 um2 in the window) and logic that timing repair after
placement had rebuilt (68 um2). Two fixes aimed at that crowding, each judged
on a build from the floorplan to the congestion report (the picture is that
build's before either):

.. image:: ../doc/images/congestion_grt_28c0d12.png
   :width: 45%

- The centre fence with a tenth more room than its cells need at the
  placer's target density, so that routability-driven placement could spread
  the crowded place. The centre fence grew from 209.8 to 230.8 um and took
  the band where unfenced cells had stood; the flow's own global route then
  failed (GRT-0116, 6,782 tracks over, tightest at the spine's south end).
- A free site on each side of the loops' 14,416 cells in global placement,
  as room for the repair's growth. The cells moved toward the spine's west
  edge and the slices' interfaces, and 68 gcells stood over capacity there.

Both were dropped. With the two of the section LLR output and the LLR merge
region (FIFO depth and floorplan, 71 to 18 gcells; the pclk tree without
double spacing and signals off M7, 8 to 1), four fixes have been tried. The
count moves between 1 and 8 gcells from build to build with small changes of
the slice's views or of the spine's clocking, each over by one track and each
with free tracks left; detailed routing has ended with no violation on every
build. The target of no overflow stays open in ``signoff/pending``.

What was not checked
--------------------

The builds were judged on the flow's reports, and the sign-off command's
slack check (``--only``) was taken on the last three of the first table, the
build of b82a407 and the two of the table above. The two ECO trials of
b82a407 with other margins and the one with more rounds, and the two ECO
trials of e4b3ea7, were judged on the ECO's own figures only. The routed
taps and groups were not balanced after detailed routing, where the spine's
groups spread from 416 to 449 ps at SS on the build of e4b3ea7. The gcells
over capacity on the builds of e4b3ea7 and 28c0d12 were located but not
mended.
