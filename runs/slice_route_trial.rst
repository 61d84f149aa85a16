Slice through routing
=====================

We took the slice from placement through the clock tree, global route,
detailed route, fill and GDS, as the first trial of those stages (4 threads,
own build tree). The netlist was synthesized from commit b10bd4e with the
combiner and derotator edits of commit f676ed2 (64,135 cells, 12,423
registers); placement and the SDC follow commit f28da37, and the flow scripts
are those of commit 204e28e. Figures come from the per-stage report, one
corner a session, in the functional mode: wires estimated from placement at
cts, from global route at grt, extracted at route.

+-------+------------+---------+-----------+-----------+----------+-----------------+----------------+-------------+------------+
| Stage | Setup SS   | Setup   | Hold SS   | Hold FF   | Skew SS  | Insertion SS    | Memory lead SS | Hold        | Overflow / |
|       | (ps)       | FF (ps) | (ps)      | (ps)      | / FF     | min/mean/max    | (FF)           | buffers     | DRC        |
+=======+============+=========+===========+===========+==========+=================+================+=============+============+
| cts   | +14.3      | +109.9  | +22.7     | +6.0      | 43.9 /   | 223 / 235 / 267 | 25-55 (4-27)   | 2,416, 1.8% | -          |
|       |            |         |           |           | 26.1     |                 |                |             |            |
+-------+------------+---------+-----------+-----------+----------+-----------------+----------------+-------------+------------+
| grt   | +7.5       | +119.1  | +26.4     | +4.8      | 40.5 /   | 220 / 234 / 261 | 29-53 (6-29)   | 3,676, 2.8% | 0 / -      |
|       |            |         |           |           | 23.9     |                 |                |             |            |
+-------+------------+---------+-----------+-----------+----------+-----------------+----------------+-------------+------------+
| route | +8.0       | +134.1  | +24.6     | +5.7      | 34.7 /   | 207 / 219 / 241 | 34-52 (11-27)  | 3,676, 2.8% | - / 0      |
|       |            |         |           |           | 21.5     |                 |                |             |            |
+-------+------------+---------+-----------+-----------+----------+-----------------+----------------+-------------+------------+

TNS was 0 at every stage and corner. Port registers sat within 13 ps of the
mean clock arrival at SS. The chain from floorplan to GDS took 5 min 42 s at 4
threads, and a repeat at 2 threads gave identical reports.

Problems and fixes
------------------

- The clock tree stopped with ORD-0007 (no ``3_place.odb``): the floorplan step
  clears the flow's results, but placement was not redone with it. The placement
  stamp now includes the floorplan's.
- Hung straight on tree nets, the memories' clock pins came out 181 to 265 ps
  against a 183 ps target, and a BUFx4f per memory left some clocked after the
  registers. One BUFx12f per memory, on the best of five measured nets, gives a
  lead of 34 to 52 ps at SS. At FF the lead is 11 to 27 ps while the memories'
  50 ps input hold stays, so their hold relies on hold buffers.
- Detailed route stopped with DRT-0073 on 54 port pins on M6 under the supply
  straps. Every M6 port pin within 0.1 um of a strap now moves to M4 at the same
  place.
- The routed report first showed no wire delays, because timing sees the
  router's extraction only through a written and re-read SPEF.

Sign-off cross-check
--------------------

A sign-off run on the final DEF (a scratch configuration, not committed) passed
slack (setup +11.8 ps at SS, hold +8.9 ps at FF, in both modes), clocks (skew
32.7 ps, mean latency 201 ps, port skew 11.5 ps, clock slew 29.6 ps at TT),
routing and placement. It failed electrical: ``scan_out[2]`` and ``scan_out[3]``
have no port buffer, because the last flop of those chains also drives logic.
That run took only placement, electrical, slack, routing, clocks and antenna
(not applicable: the kit has no antenna rules); the function, logic, grid,
power, IR drop, DRC, LVS and level checks were not run on it. Paths through the
memories rest on their typical-only timing views and are estimates.

Repeat on the smaller slice
---------------------------

A clean run of the CI script, from a fresh clone, stopped at the slice's global
route with DRT-0073: the outline follows the synthesized area, and the
memories placed with ``place_macro -exact`` at positions computed from it had
923 pins off their layers' tracks. Without ``-exact`` the placer moves each
memory onto the track grid (commit 9b59d17). The slice without the tracking
reports' I fields then ran from synthesis to GDS in its own build tree (4
threads):

+----------------------------+----------------+----------------+
|                            | SS             | FF             |
+============================+================+================+
| Setup WNS / TNS            | +9.3 ps / 0    | +130.2 ps / 0  |
+----------------------------+----------------+----------------+
| Hold WNS / TNS             | +26.2 ps / 0   | +2.4 ps / 0    |
+----------------------------+----------------+----------------+
| Insertion min / mean / max | 205 / 223 / 240| 115 / 129 / 142|
+----------------------------+----------------+----------------+
| Skew                       | 34.3 ps        | 27.8 ps        |
+----------------------------+----------------+----------------+
| Memory lead                | 32-56 ps       | 16-30 ps       |
+----------------------------+----------------+----------------+
| Hold buffers               | 3,542, 2.99% of cell area       |
+----------------------------+---------------------------------+

Hold at FF has only 2.4 ps left. The sign-off command's closing notes (asap7,
at 20,000 cells and more) report hold inside a block 4 to 6 ps worse in flat
timing than alone, so the slice should keep more hold margin before its views
are handed to the top.
