Top static drop
===============

The top's whole sign-off run (routed build of commit fede2cf) failed its IR
check on VDD and came close on VSS:

.. code-block:: text

    FAIL  ir           1 of 2 items passed, 2964 s
            fail drop/VDD: 2.1579 % (at most 2), 15.1 mV at u_slice2 (43.827, 92.937)
            pass drop/VSS: 1.9556 % (at most 2), 13.7 mV at u_slice0 (43.827, 277.866)

With the slice's own 0.959% that is 3.117% on VDD against 3.0% per rail. The
block draws 455.4 mW in that run, 438.9 mW of it in the four slices at their
own run's 109.7 mW each, so the top's drop is almost all slice current.

Where the drop accrues
----------------------

The sign-off check writes only pin voltages, so we rebuilt its network in
OpenROAD's drop analysis on the same database: its layer resistances, the
instance power of that run's power report, and the same feed points on M9. It
gave the same worst figures (15.1 mV at ``u_slice2`` on VDD, 13.7 mV at
``u_slice0`` on VSS). We then wrote the network out, solved it with ngspice
for every node, and took the current-weighted voltage on each side of each via
layer over each slice.

The analysis draws a slice's current from one node that joins each of its M6
supply-pin shapes at the shape's centre and at the short stub at its end. The
top's share therefore runs from the bumps down to M6 and then along each M6
strap (0.288 um, 1.3 ohm/um) from the nearest M6-M7 via to those points.

+------------------------------+-----------+-----------+-----------+-----------+
| Segment (mV)                 | VDD       | VDD       | VSS       | VSS       |
|                              | before    | after     | before    | after     |
+==============================+===========+===========+===========+===========+
| bumps to M8 vias, on M9      | 1.49      | 0.38      | 1.25      | 0.51      |
+------------------------------+-----------+-----------+-----------+-----------+
| M9 to M8 vias                | 0.21      | 0.17      | 0.18      | 0.14      |
+------------------------------+-----------+-----------+-----------+-----------+
| along M8                     | 3.62      | 1.03      | 3.06      | 1.56      |
+------------------------------+-----------+-----------+-----------+-----------+
| M8 to M7 vias                | 0.19      | 0.20      | 0.20      | 0.14      |
+------------------------------+-----------+-----------+-----------+-----------+
| along M7                     | 1.94      | 0.16      | 1.74      | 0.66      |
+------------------------------+-----------+-----------+-----------+-----------+
| M7 to M6 vias                | 1.54      | 0.53      | 1.48      | 0.40      |
+------------------------------+-----------+-----------+-----------+-----------+
| along the slice's M6 pins    | 6.11      | 3.14      | 5.77      | 3.26      |
+------------------------------+-----------+-----------+-----------+-----------+
| total                        | 15.11     | 5.62      | 13.69     | 6.67      |
+------------------------------+-----------+-----------+-----------+-----------+

VDD is ``u_slice2`` and VSS is ``u_slice0``, the worst slice of each rail
before the change. The after columns come from the same rebuilt network on the
new grid, whose slice voltages equal those of the sign-off run below. Before
the change:

- The M6 run was largest. M7 straps crossed each slice every 10.8 um per net,
  so the pin's centre and end points lay up to 3 um of M6 away from a via.
- Each M6-M7 crossing had 6 cuts (3 x 2 at a 0.34 um pitch across the strap),
  1.4 ohm a crossing.
- M8 carried 3.6 mV on the west slices and 1.0 to 1.1 mV on the east ones.
  The west slices' pin ends lie at the die's west edge, 16 um from the nearest
  VDD bump column, and M8 at 10.8 um per net carried that current sideways.
- M9 straps 10.8 um apart per net put one strap of its own net under each
  12 um pad, fed at 6 points.

Change
------

In ``flow/scripts/top_pdn.tcl``:

- M6-M7 vias at a 78 nm cut pitch, in both grids. The cuts stand 46 nm apart
  (the deck's V6 rule is 45 nm) and a crossing of an M7 and an M6 strap takes
  4 x 7 cuts.
- M7 straps over the slices at 5.4 um, the pitch of the slices' own M6
  straps. M7 outside the slices keeps its 10.8 um straps at the same x
  positions, so the H-tree's legs keep their tracks.
- M8 and M9 straps at a 5.4 um pitch (1.6 um wide, 1.0 um apart, which wide
  M8 needs by the deck's spacing rule). Each 12 um bump now covers two straps
  of its own net, 12 feed points a pad.
- M8 starts at 1.77 um. At 4.0 um an M8 strap lay across the south slices'
  edge at the channel, which drew their M7 straps 1.1 um into the channel, and
  the flow squeezed a 40 nm M8 strap in at the die's top edge, under the width
  rule for its length. At 1.77 um neither happens.

The bump pitch (21.6 um) and pad (12 um) are unchanged. In the rebuilt
network, with the denser M7 and vias but the old M8 and M9, a 16 um pad took
the drop only from 1.83% to 1.81%.

``make bumps`` now reads the floorplan's DEF, and ``scripts/bump_array.py``
picks the lattice with the most pads before the one with the most even
margins. On one trial offset of M8, two starts of the row lattice had margins
that differed by a rounding error, and the one with 16 rows won over the one
with 17. On the old grid the script writes the committed list unchanged. The
new list has 15 x 17 pads, with 1,536 points on VDD and 1,524 on VSS.

Verification
------------

We ran the floorplan of the top with the new grid in a build of its own on
commit 03bd4b9 and wrote its DEF. The IR check needs the workload's power,
which needs an extracted, routed layout, so it cannot judge a floorplan or a
placed DEF. We therefore put the floorplan's grid (its vias, supply pins and
special nets) into the routed DEF of the fede2cf build. With the old grid this
gives back the very DEF that the whole run judged (sha256 9b0f2193), so the
before figures are that run's. The after figures come from ``signoff run
--only ir`` on the DEF with the new grid (sha256 494a964b), with the slices at
109.7 mW each (given as ``power.macro_mw``, since the slice's own report is no
longer on disk). The same missing report kept us from running ``make
ir-split``, so the sums below are added by hand.

+----------------------------------+-----------------------+-----------------------+
| Figure                           | Before (fede2cf)      | After                 |
+==================================+=======================+=======================+
| drop on VDD                      | 2.158% (15.1 mV) at   | 0.956% (6.7 mV) at    |
|                                  | ``u_slice2``          | a clock buffer of the |
|                                  |                       | north-west tap        |
+----------------------------------+-----------------------+-----------------------+
| drop on VSS                      | 1.956% (13.7 mV) at   | 1.081% (7.6 mV) at    |
|                                  | ``u_slice0``          | ``u_slice3``          |
+----------------------------------+-----------------------+-----------------------+
| sum with the slice's 0.959%      | 3.117%                | 2.040%                |
+----------------------------------+-----------------------+-----------------------+
| VDD at ``u_slice0`` to           | 13.7, 9.9, 15.1, 11.5 | 6.6, 6.5, 5.6, 5.6    |
| ``u_slice3`` (mV)                |                       |                       |
+----------------------------------+-----------------------+-----------------------+
| VSS at ``u_slice0`` to           | 13.7, 12.9, 12.8,     | 6.7, 6.9, 7.3, 7.6    |
| ``u_slice3`` (mV)                | 11.8                  |                       |
+----------------------------------+-----------------------+-----------------------+

The after run's only failure is the pending row for VDD, under which nothing
fails any more:

.. code-block:: text

    FAIL  ir           2 of 3 items passed, 1674 s
            pass drop/VDD: 0.95643 % (at most 2), 6.7 mV at clkbuf_1_0_0_clock_delay_north_west_2 (137.646, 238.41)
            pass drop/VSS: 1.0814 % (at most 2), 7.57 mV at u_slice3 (281.036, 92.778)
            fail pending/drop/VDD: nothing fails under the pending row pdcch_top:ir:drop/VDD: remove the row

On VDD the worst node is now in the spine, at the clock buffer of the H-tree's
north-west tap, just ahead of ``u_slice0`` (6.6 mV). Of the buffer's drop,
5.6 mV lies between the spine's nearest M5 strap, 3.3 um away, and the cell,
most of it on the M1 and M2 rails. That part of the spine's grid was not
changed.

The via arrays of the new grid were checked in its DEF against the deck's
cut spacing: within each array (V6 and V7 46 nm, V8 74 nm) and between
neighbouring arrays (at least 183, 103 and 1,525 nm), against 45, 45 and
57 nm. V6 keeps 11 nm of M6 on both sides across the strap.

Not checked
-----------

- The top has not been placed and routed with the new grid. The router's DRC
  and the deck's DRC of the new vias and straps, the routing check and timing
  come with the next full build.
- M7 over the slices now leaves about 70% of its tracks free, against 85%
  before. No routed signal of the fede2cf build used M7 over the slices.
- In the channels and the spine the core grid's M7 pieces keep their x
  positions but end at different M8 straps, up to 2.6 um longer.
