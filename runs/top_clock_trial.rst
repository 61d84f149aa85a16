Top clock tree and global route
===============================

We took the top from placement through its own H-tree and the clock tree
stage to global route, as a first trial (own build tree, 4 threads). The top
netlist held the spine RTL of commit 322d5d0 with the edits later committed as
4fdbf2b; the flow scripts are those of commit 5cec092. The slice came from the
same tree, routed (setup +14.4 ps and hold +23.3 ps at SS, hold +8.2 ps at FF,
skew 38 ps, no DRC violation), and its views carry its propagated insertion of
216 to 248 ps.

Channel congestion (DR-13)
--------------------------

The congestion report (``make congestion``) counts the tracks used across the
middle of each channel after global route. With the register bank at the west
channel mouth, its connections to the shadow registers at the spine centre
crossed the channel: 548 nets used 124% of its free tracks, and global route
left 12,392 gcells over capacity. With the bank moved into the centre fence,
131 nets used 23%, and 327 gcells stayed over capacity, at the corners where
the channel meets the spine and along the spine's edges, where routes to the
slices' pins are pushed over the slices. After the spine RTL of commit 4fdbf2b
the count rose to 4,935 gcells (131 nets, 25% of the channel). The channel
itself now meets the plan's intent; the overflow at the spine's edges does not
meet the no-overflow target yet.

H-tree
------

The H-tree script builds an M7 trunk from ``clk`` down the spine's centre line,
an M6 crossing and two M7 legs at the spine's edges, with double width and
spacing, to tap buffers beside the four slice clock pins; its buffers are held
in place. The spine's clock gates take the clock from the legs, and the rest of
its registers go through delay chains at the taps. A trim after the tree adds
delay behind register groups that arrive early of the tap plus 220 ps.

+-----------------------+-------------+--------------+------------+-------------+-----------+----------+
| Stage                 | Setup SS /  | Hold SS /    | Tap spread | Insertion,  | Skew, both| Overflow |
|                       | FF (ps)     | FF (ps)      | SS / FF    | both levels | levels    | (gcells) |
+=======================+=============+==============+============+=============+===========+==========+
| after the clock tree  | -30.4 /     | -41.7 /      | 0.2 / 0.1  | 359-473     | 114 / 81  | -        |
|                       | +161        | -27.2        |            |             |           |          |
+-----------------------+-------------+--------------+------------+-------------+-----------+----------+
| after global route    | -85.6 /     | -63.8 /      | 11.6 / 25.8| 407-585     | 195 / 156 | 13,433   |
|                       | +143.5      | -65.7        |            |             |           |          |
+-----------------------+-------------+--------------+------------+-------------+-----------+----------+

After the tree the taps met their 10 ps spread and the skew its 120 ps, but
after global route the router zig-zags the legs on M6 and M7 through the
crowded spine edges and the east leg touches the slice edge, which costs 11.6
ps of tap spread at SS and 195 ps of skew. The stock repair after global route
added 14,832 buffers against crosstalk and then failed global route
(GRT-0232), so the top sets ``SKIP_INCREMENTAL_REPAIR``. Hold buffers came to
9.2% of the top's cell area, over the 7% limit, mostly on scan links between
groups with different clock arrivals (6,320 end at a scan input).

Open
----

- Keep the H-tree wires straight by pre-routing them.
- Zero overflow at the spine's edges and corners.
- Hold buffers on scan links: order the spine's chains by clock group.
- Detailed routing of the top with M8 and M9 for power, its DRC and GDS, were
  not run.
