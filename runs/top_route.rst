Top through routing
===================

We took the top from placement through the H-tree, global and detailed
routing, a routed ECO and GDS, on slice views written from the routed slice
(one corner a session). Trials ran in their own build trees at 7 or 8
threads; the last run is the build of commit fede2cf in the project's own
tree. Figures come from the per-stage report, one corner a session, in
the functional mode: wires estimated from placement at cts, from a global
route at grt, extracted at route, eco and final.

Problems and fixes
------------------

- **Spine cells in the channels.** Global route after the tree left 1,558
  to 1,834 tracks of overflow, almost all in the last 8 um of each channel
  beside the spine (west and east, where no net crosses). The placer had
  spread spine cells 8 to 16 um into both channels at 43 to 50% density, and
  those cells can only be wired along the channel between the slices'
  obstructions. Soft blockages now keep standard cells out of both channels,
  except the APB and beam fence at the west mouth
  (``flow/scripts/top_blockages.tcl``). The channel-mouth overflow went, and
  the remaining overflow moved into the spine's LLR region (441 tracks, 109%
  at the worst gcell).
- **Hold buffers on scan links.** The spine's chains ran through rows across
  the spine, so almost every link joined two leaf trees of different taps or
  gates; 14,802 hold buffers (9.15% of cell area) were added, 6,320 of them at
  scan inputs. The chains now follow clock groups (flops behind one gate, and
  the ungated flops of each quadrant), with ``SCAN_ORDER = clock_group`` at the
  top only: 4,977 hold buffers (3.26%) after the tree.
- **Input hold at FF.** The flow repairs both corners in one session, and the
  register that sets the port budgets' reference there is not the one that a
  single-corner analysis picks; inputs kept up to 8 ps of hold miss at FF. In
  the flow only, input hold is judged 30 ps early
  (``FLOW_PORT_HOLD_GUARD``).
- **Skew across the levels.** The spine's gated registers, whose gates hang
  on the legs, came out latest (the status snapshot gate's 636 registers at
  463 to 480 ps) and the slices' flops earliest (358 ps): 122 ps of skew. One
  delay stage ahead of each tap moves the slices and the chained spine
  registers later: 41 ps after the tree.
- **M7 pins beside straps.** The first detailed route left 11 spacing
  violations, each an RE pin on M7 at the north edge beside an M7 strap,
  which reaches the die's edge. The north and south data pins now alternate
  between M3 and M5.
- **Tap spread after routing.** Routed with one leg net a side, the legs came
  out 295 and 265 um long and the taps 240 to 263 ps at SS (23 ps of spread).
  Each quadrant now has its own leg buffer at the crossing, the trunk and legs
  are held to M7 and the crossing to M6, and the four legs to one length
  (``flow/scripts/top_clock_route.tcl``, sourced again before each routing
  step).
- **RE valid into clock gates.** ``re<n>_valid`` reached the RE skid and main
  clock gates 67 ps late at SS: the gates are clocked about 240 ps ahead of
  the registers' mean arrival. The gates now open without ``re_valid``
  (commit 28edf27).

Results
-------

The last run, stage by stage (setup and hold in ps, TNS in ns; tap spread,
insertion and skew at SS across both levels):

+-------+---------------+---------------+-------+----------+-----------+-------+-----------+
| Stage | Setup SS      | Hold FF       | Hold  | Tap      | Insertion | Skew  | Hold      |
|       | (TNS)         | (TNS)         | SS    | spread   | max       |       | buffers   |
+=======+===============+===============+=======+==========+===========+=======+===========+
| cts   | -26.0 (-0.23) | -2.7 (-0.00)  | +18.9 | 1.3      | 433.8     | 50.6  | 1.57%     |
+-------+---------------+---------------+-------+----------+-----------+-------+-----------+
| grt   | -111.3        | -41.3         | -38.2 | 13.0     | 554.6     | 128.0 | 1.57%     |
|       | (-10.23)      | (-27.65)      |       |          |           |       |           |
+-------+---------------+---------------+-------+----------+-----------+-------+-----------+
| route | -32.1 (-0.79) | -23.7 (-0.76) | +0.2  | 9.5      | 494.7     | 74.3  | 1.57%     |
+-------+---------------+---------------+-------+----------+-----------+-------+-----------+
| eco   | -49.0 (-1.82) | -22.7 (-0.25) | +11.2 | 9.5      | 507.2     | 86.8  | 2.49%     |
+-------+---------------+---------------+-------+----------+-----------+-------+-----------+

Global route left 153 tracks of overflow on 145 gcell edges, 0.9% of the die
above 100% (108% at the worst gcell, in the LLR merge region); detailed
routing then ended with no violation. The grt row reads a fresh global route
of the report's own session, whose detours the detailed route did not keep.
The final stage (fill and GDS) leaves the eco figures as they are. The GDS
merges the slice's GDS; the memories stay empty cells.

The routed ECO (``flow/scripts/top_eco.tcl``, three rounds of the router's
routed repair at both corners) fixed limits (1,044 pins at or over a slew or
load limit after its first round, 81 after its third) and cut the hold TNS at
FF by two thirds, but lost 17 ps of setup at SS. Its worst paths:

- ``beam_valid`` and ``beam_data`` into the beam input registers at the west
  mouth: those registers are clocked 46 ps early of the reference at SS and
  70 ps late at FF, because most of their clock path is the wire along the
  channel, which does not scale with the corners as cells do. Setup at SS and
  hold at FF squeeze the same paths (-27.8 and -23.7 ps at route).
- The LLR FIFOs' read multiplexers into ``llr_tdata`` (-32.1 ps at route), in
  the region that global route overfills.
- ``llr_tready`` into the LLR beat register's clock gate (-25.6 ps at route),
  the same structure as the RE gates before commit 28edf27.


Open
----

- Setup at SS and hold at FF, with the three causes above; the beam input
  registers need a clock path that tracks the spine's, and the LLR output
  register an enable that does not come from ``llr_tready``.
- Overflow-free global route (DR-13): 153 tracks remain in the LLR region.
- A spine 60.48 um wide (fences at 52%) was tried once to ease the LLR
  region; its global route overflowed by 38,292 tracks in early rounds, and
  the run was stopped without finding why.

