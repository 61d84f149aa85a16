Scan chain balance
==================

The top has 36 scan ports. Until now the 32 slice chains went straight from
the top's scan inputs through the slices to the top's scan outputs, and the
spine's 19,081 ``clk`` flops filled three chains of their own. Those held
6,360 or 6,361 flops against 1,568 or 1,569 in a slice chain, so they set the
shift time at 6,361 cycles.

Change
------

Stitching now carries each slice chain on from the slice's scan output
through 411 spine ``clk`` flops before it reaches the top's scan output of
the same index. The slice is unchanged. The remaining spine ``clk`` flops form
chains 32 to 34, and the ``pclk`` chain 35 stays as it was.

- The share follows from the mean length of the 35 ``clk`` chains and the
  slice chain length, which the top's settings give as
  ``SCAN_BLOCK_CHAIN_FLOPS``. Each slice takes its shares from the outer end
  of its quadrant of the spine, so the top's own chains keep the flops near
  the die's centre.
- Quadrants are counted as the clock groups count them, by the clock gate's
  position, and they are far from equal. The south-east quadrant held 928
  ``clk`` flops against the 3,288 that its slice's chains need, so a quadrant
  that falls short borrows from the other quadrant of its half.
- Inside the spine part of a chain the flops still follow each other by clock
  group. A DLLx1 lockup latch is placed at every change of group and after
  every slice output: 187 latches, of which 32 follow the slices, 121 lie
  between ``clk`` groups and 34 between ``pclk`` groups.
- A latch between spine groups takes the clock net of the flop before it. The
  latch after a slice is placed beside the slice's scan output, and the H-tree
  script puts it on that slice's tap, about 220 ps ahead of the slice's own
  flops.

Runs
----

We built the top of commit 0cd2ece twice in our own build tree at 4 threads,
through placement, the clock tree and global route: once as committed
(before) and once with these changes (after). Both took the synthesized
netlist of that commit and the slice's signed-off views. An earlier pass on
commit 3d248b5 through the clock tree gave the same chain lengths and latch
count.

The stitching reported::

    scan stitching: SE block chains take 2360 flops from SW
    scan stitching: NE block chains take 142 flops from NW
    scan chain 0 on clk: u_slice0 chain 0, then 411 flops and 5 lockup latches
    scan chain 32 on clk: 1976 flops and 8 lockup latches
    scan stitching: 187 lockup latches

+-----------------------------------+------------------+------------------+
| Figure                            | Before           | After            |
+===================================+==================+==================+
| Longest ``clk`` chain (flops)     | 6,361            | 1,980            |
+-----------------------------------+------------------+------------------+
| Mean of the 35 ``clk`` chains     | 1,979.5          | 1,979.5          |
+-----------------------------------+------------------+------------------+
| Shortest ``clk`` chain            | 1,568            | 1,976            |
+-----------------------------------+------------------+------------------+
| ``pclk`` chain                    | 1,315            | 1,315            |
+-----------------------------------+------------------+------------------+
| Shift cycles for a full load      | 6,361            | 1,980            |
+-----------------------------------+------------------+------------------+
| Lockup latches                    | 0                | 187              |
+-----------------------------------+------------------+------------------+

Checks
------

+-------------------------------+--------------------------------------------------+
| Check                         | Result                                           |
+===============================+==================================================+
| ``check-chains``, placed and  | 36 chains, none broken, no domain crossing, no   |
| after the clock tree          | chain ends on a synchronizer, 187 lockup latches |
+-------------------------------+--------------------------------------------------+
| ``check-chains-selftest``     | fails the edited database on every listed key    |
+-------------------------------+--------------------------------------------------+
| ``scan-shift-top``, placed    | 36 of 36 chains pass, 1,980 shift cycles         |
| and after the clock tree      |                                                  |
+-------------------------------+--------------------------------------------------+
| ``scan-shift-top-selftest``   | chain 12, cut in its spine part, fails (35 of 36 |
|                               | pass) and is seen one cycle short                |
+-------------------------------+--------------------------------------------------+
| ``scan-shift-selftest``       | slice chain 3 fails, as before                   |
+-------------------------------+--------------------------------------------------+

Shift timing
------------

The stage reports time the functional mode only, so we timed the shift mode
by hand with the shift SDC, one corner at a time: placed with ideal clocks and
wires estimated from placement, and after the clock tree with propagated
clocks. Slacks are in ps.

+------------------------------------+-----------------+-----------------+-----------------+-----------------+
| Path                               | Placed SS       | Placed FF       | Tree SS         | Tree FF         |
|                                    | before / after  | before / after  | before / after  | before / after  |
+====================================+=================+=================+=================+=================+
| Setup, all paths                   | 1,011 / 1,204   | 1,498 / 1,600   | 873 / 865       | 1,437 / 1,436   |
+------------------------------------+-----------------+-----------------+-----------------+-----------------+
| Hold, all paths                    | 39.3 / 39.9     | 13.7 / 14.2     | -13.9 / 31.0    | -14.0 / 10.1    |
+------------------------------------+-----------------+-----------------+-----------------+-----------------+
| Hold into latches after the slices | - / 131.5       | - / 59.8        | - / 263.6       | - / 142.7       |
+------------------------------------+-----------------+-----------------+-----------------+-----------------+
| Hold into latches in the spine     | - / 64.2        | - / 23.1        | - / 71.8        | - / 17.2        |
+------------------------------------+-----------------+-----------------+-----------------+-----------------+
| Hold out of the latches            | - / 5,045       | - / 5,014       | - / 4,820       | - / 4,879       |
+------------------------------------+-----------------+-----------------+-----------------+-----------------+

Before the change the tree stage left 12 scan inputs with hold misses at FF
(worst -14.0 ps). After it none is left. The latch after a slice holds its
bit until the tap's next rising edge, which comes about 220 ps before the
slice's flops launch, so its margin grows from placement to the tree. Out of
a latch the next flop has half a shift period.

In the functional mode the latches add setup paths to their data pins, with
153.9 ps of slack at SS when placed. The flow's placed report gives setup
+5.2 ps (before -25.8) and hold 39.9 ps at SS, and the tree stage's report
setup -4.1 ps (before -28.1) and hold 31.0 ps at SS and 10.1 ps at FF (before
-13.9 and -14.0), with 1.3 ps of tap spread in both.

Hold buffers
------------

After the tree 4,164 hold buffers (2.84% of cell area) stand against 3,546
(2.43%) before, most of them on functional paths. The top's scan outputs 0 to
31 are now driven by spine flops, which meet the ports' functional hold budget
through 102 buffers (77 before). Hold buffer chains into scan inputs rose from
19 to 102, because the repair before the change stopped with 12 scan inputs
still failing. 14 of those links join ungated flops that the tree hangs on
different taps: the stitching groups them by their global placement, and
detailed placement moved them across the quadrant boundary.

Global route
------------

Global route failed in both builds with congestion (GRT-0116), 3,907 tracks
over capacity before and 3,755 after, almost all within 46 um of the south
edge beside the spine. Wire length rose by 0.6% (1,092,774 to 1,099,053 um).
The balance does not cause the congestion, and shift hold after global route
was not measured.

Not done
--------

- Routing, the routed ECO and sign-off were not run, and no make target times
  the shift mode at a stage.
- The chain check counts the lockup latches but does not require one at each
  change of clock tree. Shift hold is the only guard there.
- Without the H-tree script's rule for them, the latches after the slices
  would go to the spine's ungated tree, and their hold would be that of any
  slice to spine path.
