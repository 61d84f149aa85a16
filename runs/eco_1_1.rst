Release 1.1 ECO
===============

Release 1.1 adds the configuration check (``STATUS`` 23:16) and ``VERSION``
to the register bank as a functional ECO on the routed 1.0 top (build of
a6f0617, final DEF md5 c01a85987a12752ec4ad31669f3f00c9). The 1.0 RTL, model,
cases, constraints and layout scripts are unchanged, and ``make final`` still
gives the two release 1.0 DEFs. The change is ``eco/rtl.patch`` on a copy of
the RTL, the layout ECO is ``flow/scripts/eco_status.tcl`` (``make eco``), and
the ECO level's sign-off configuration is ``signoff/pdcch_top_eco.toml``.

The four RTL faults mended later in release 1.1 change the spine's ``clk``
logic, so the 1.1 top is now laid out again by the 1.0 top's flow (run record
*Release 1.1 fixes and layout*). The layout ECO below is no longer built. Its
scripts (``flow/scripts/eco_status.tcl``, ``scripts/eco_netlist.py``,
``scripts/eco_spacer_wires.py`` and ``eco/layout``) stay in the tree and run
as ``make eco`` at commit 2f4ac11.

The ECO logic
-------------

``eco/layout/spine_regs_eco.sv`` holds only what the 1.0 netlist lacks, in
terms of 1.0 registers and pins: the check of every carrier, its nine flops
(``config_error_q[7:0]`` and ``check_q``), the decode of the APB write of
``STATUS`` and of the reads of ``STATUS`` and ``VERSION``. The read-back
registers ``prdata_q[0]``, ``prdata_q[23:16]`` and ``pslverr_q`` keep their
1.0 next-state logic, and the ECO ORs the new read data into their D pins (and
masks the error at 0x01C). It is synthesized alone with the top's libraries
and rules, without the gates of eight or nine inputs, whose pins stand closer
than the bank's free tracks reach (a first route left its violations over
them): 1,180 cells, 9 of them flops. The patched RTL's own synthesis
(52,620 cells) is what the ECO'd netlist is proved against.

Where the cells go
------------------

The register bank sits in the centre fence. Its 600 configuration flops,
which the check reads through 400 of their outputs, lie at x 141 to 166 um
and y 201 to 269 um, interleaved with the 600 flops of the core's capture
buffer. The APB slave, whose registers take the read data, sits at the west
channel mouth (x 0 to 5 um, y 180 to 204 um). The 1.0 top is filled: in the
bank's window (x 140 to 185 um, y 195 to 275 um) spacers hold 89,945 sites
beside 157,528 sites of logic, so the ECO's 9,704 sites fit in a tenth of the
spacer sites there.

- The ECO's cells fall in two groups. 32 take only APB pins, the APB slave's
  registers and the reset, or feed only the read-back registers: they go
  beside the APB slave. The other 1,148, with the flops, go beside the
  configuration registers that they read.
- Each cell starts at the mean of the 1.0 pins on its side that drive or take
  its nets and moves to the mean of its neighbours until the places settle
  (nets of more than eight pins do not pull).
- It then takes the nearest run of spacer sites that can hold it, counting
  only spacers under which signal wires use at most 30% of the M2 tracks, in
  a tile of 20 sites by 2 rows whose cells stay at or under 75% of its sites.
  The cells sit 10.0 um from their targets on average (24.4 um at most).
- The spacers that the new cells cover are removed (1,266 of the 1.0 top's
  85,960) and the gaps are filled again (992 spacers, every one inside the
  sites of the removed ones). The 1.0 logic cells keep their places.
- The new flops are scan flops (``SDFHx1``) on ``scan_en`` and on the clock
  leaf of ``mismatch_q[0]``. They join the ``pclk`` chain just ahead of
  ``mismatch_q[0]``, after ``gain_q[5]``, nearest first, so the chain grows
  from 1,315 to 1,324 flops and no other chain changes.

Routing
-------

Every try below placed the same cells and ran the router's incremental global
route; they differed in what kept its detailed wires.

+---------------------------------------------+--------------------------+
| Detailed wires given up                     | Route                    |
+=============================================+==========================+
| only the 1,722 nets whose pins changed      | 5,000 to 9,000 violations|
|                                             | left after eight rounds  |
+---------------------------------------------+--------------------------+
| also every signal net with a pin within     | 200 to 1,500 left        |
| 2 to 5 um of a new cell, or in the bank     |                          |
+---------------------------------------------+--------------------------+
| every signal net with a pin in the centre   | closes: 0 violations     |
| fence or within 2 um of a new cell (46,791) |                          |
+---------------------------------------------+--------------------------+

The violations left in the first two always sat over the configuration
registers and the read mux (x 140 to 165 um, y 200 to 225 um), where the
router reported more nets than tracks: the 1.0 wires there use 60 to 75% of
the vertical M3 and M5 tracks, and the new branches of the 400 register
outputs need them. A detailed route weighted by slack stalled at 800 to 1,500
violations; without the weighting, and with the global route still weighted,
it closed. Clock nets keep their wires throughout.

Timing
-------

The ECO times the routed top at both corners after the route and gives the
setup ends still under 5 ps at SS the LVT twins of their worst path's RVT
cells, as the 1.0 timing ECO does (``flow/scripts/top_eco_vt.tcl``). The
swap took four clock gates as well; they go back to their 1.0 cells, so that
the clock tree stays.

+------------------------------------+-----------------+--------------------+
| Figure                             | 1.0 top         | ECO'd top          |
+====================================+=================+====================+
| ECO's report, setup at SS          | -0.0 ps         | -26.7 ps (TNS      |
| (latches borrow at 0)              |                 | -142 ps)           |
+------------------------------------+-----------------+--------------------+
| ECO's report, hold at FF           | +5.0 ps         | +4.3 ps            |
+------------------------------------+-----------------+--------------------+
| Sign-off, setup at SS              | met (+4.2 ps at | -10.0 ps, 11 of    |
|                                    | flops)          | 17,744 ends        |
+------------------------------------+-----------------+--------------------+
| Sign-off, hold at FF               | +3.0 ps         | met (item passed)  |
+------------------------------------+-----------------+--------------------+
| Sign-off, slew at SS               | no pin over     | 781 pins over      |
+------------------------------------+-----------------+--------------------+
| Threshold swap                     | -               | 353 cells to LVT   |
+------------------------------------+-----------------+--------------------+

The 1.0 figures are the release build's stage report and whole sign-off run
(build of 28c0d12); the ECO'd top's are ``make eco`` on the build of the
current commit and its whole sign-off run (``signoff run
signoff/pdcch_top_eco.toml -j 5``). The sign-off run's worst setup path runs
from ``u_slice3/re_ready`` to the enable of ``u_spine.g_slice[3].u_re_main_gate``,
a net of the centre fence that was routed again; the ECO's own worst lies in
the loops. The slew misses sit on the ECO logic's own nets (worst
``u_spine.u_regs.u_bank.eco_2205/A2``, 1.10 ns against 0.32 ns): the ECO
logic was synthesized for short wires and its nets were not repaired after
placement, which would need buffers and room for them.

Sign-off
--------

A whole run of the ECO level to its end (``signoff run
signoff/pdcch_top_eco.toml -j 6``, on the build of b029506, whose ECO'd DEF is
that of 4c32de7, md5 51e2d5f1...; 61 minutes) gave SIGNOFF FAIL with 28
checks passed: lock, design, bench (16 of 16), coverage, mutants, power,
gatesim, size, structure, crossings, placement, grid, frozen, parasitics,
corners, macros, LVS, IR (0.95% on VDD, 1.09% on VSS), DRC, routing, clocks,
sdc, constrained, exceptions, equiv, rtl, levels and goals. Slack and
electrical are open on their pending rows, and record failed, as no run with
``--record`` wrote the ECO level's row into ``runs/signoff.csv``.

+-----------------------------------+-----------------+-----------------+
| Figure (whole sign-off runs)      | 1.0 top         | ECO'd top       |
+===================================+=================+=================+
| Hold at FF                        | +3.0 ps         | +1.5 ps         |
+-----------------------------------+-----------------+-----------------+
| Port-register skew, ``clk`` at SS | 32.5 ps (limit  | 33.3 ps         |
|                                   | 33.9)           |                 |
+-----------------------------------+-----------------+-----------------+
| Setup at SS                       | met             | -10.0 ps        |
+-----------------------------------+-----------------+-----------------+
| Power (workload)                  | 461.0 mW        | 461.1 mW        |
+-----------------------------------+-----------------+-----------------+
| IR drop, top's share              | 1.095%          | 1.095%          |
+-----------------------------------+-----------------+-----------------+

The project's own checks on the ECO'd top:

- passed: chains (pclk chain 1,315 to 1,324, no other changed), scan shift
  (36 of 36 chains), no-x, targets (tap spread 5.5 ps, hold buffers 3.52%),
  equivalence, drop split (0.960% + 1.095% = 2.054%, ``make ir-split-eco``
  on the whole run above);
- floorplan: its one miss, the north fence at 84.0% against 80%, is listed in
  ``signoff/pending``; the 1.0 top's final database reads 84.0% too
  (``ECO_CHECKS_TOP=release``), the 80% bound is the placement stage's, and
  the ECO takes the centre fence from 64.1 to 65.6% and the mouth from 64.1
  to 68.2%;
- flat timing (``make flat-timing-eco``) fails: setup at SS in functional
  mode -27 ps on 7 slice-spine paths. Hold at FF passes (+4 ps, slice-spine
  +30 ps against 1.0's +29.6 ps), and both shift-mode corners pass.

``doc/images/pdcch_top_eco_final.png`` is the ECO'd top's DEF drawn by
``make eco-picture``.

Repair tries
------------

The slew misses sit on 140 nets. 97 are driven by the ECO logic's full adders
(``FAx1``, fanout 6 to 7, 18 to 70 um of half-perimeter), 22 are 1.0
configuration register outputs (``SDFHx1``, 6 to 17 loads, most of them new,
over 25 to 61 um), and the rest are the synchronized APB reset (17 loads, from
the bank to the APB slave, 210 um) and a few control nets of the check (up to
208 um). Figures from the sign-off run's slew report, read against the ECO'd
database.

Each try below changed one thing against ``make eco`` and ran the ECO stage
with the router on six threads; its setting is an option of ``make eco``
(``make/eco.mk``), off by default. "Left" is what the route left when the
router stopped, for want of progress.

+----------------------------------------------+--------------+--------------+
| Try                                          | Buffers      | Route        |
+==============================================+==============+==============+
| ``make eco`` as committed                    | none         | 0 left;      |
|                                              |              | 781 slew pins|
+----------------------------------------------+--------------+--------------+
| design repair of the nets that new cells     | 130 on 128   | 1,479 left   |
| touch, after placement                       | nets         |              |
| (``ECO_REPAIR_ROUNDS=3``), buffers where the |              |              |
| repair put them, at the nearest spacer run   |              |              |
+----------------------------------------------+--------------+--------------+
| the same, buffers outside x 140 to 170, y 195| 130          | 1,214 after 7|
| to 232 um (``ECO_BUFFER_AVOID``)             |              | iterations,  |
|                                              |              | stopped      |
+----------------------------------------------+--------------+--------------+
| the same, new cells at 65% of a tile's sites | 159          | 2,883 left   |
| (``ECO_TILE_SHARE=0.65``)                    |              |              |
+----------------------------------------------+--------------+--------------+
| the same at 75%, new cells outside x 145 to  | 176          | 1,852 left,  |
| 165, y 205 to 228 um (``ECO_BANK_AVOID``)    |              | moved south  |
|                                              |              | with the     |
|                                              |              | cells        |
+----------------------------------------------+--------------+--------------+
| ECO logic without full and half adders       | none         | 4,707 left   |
| (``ECO_LOGIC_DONT_USE`` plus ``FAx1*``,      |              |              |
| ``HAxp5*``): 1,548 cells, 11,241 sites       |              |              |
+----------------------------------------------+--------------+--------------+
| the same with the design repair              | about 160    | 4,917 left   |
+----------------------------------------------+--------------+--------------+
| design repair, with the 1.0 wires of the     | 166          | 1,562 left;  |
| nets on setup paths within 80 ps kept        |              | 2,686 with   |
| (``ECO_KEEP_SLACK=80``, 12,744 nets)         |              | the buffers  |
|                                              |              | kept out     |
+----------------------------------------------+--------------+--------------+
| no repair, 1.0 wires kept on the paths       | none         | 55 left; a   |
| within 10 ps (403 nets)                      |              | further call |
|                                              |              | of the router|
|                                              |              | left 55      |
+----------------------------------------------+--------------+--------------+
| the router's routed repair on the ECO'd      | 732 on 711   | 6,470 left;  |
| database, every cell held in place and size, | nets         | the repair   |
| spacers out of the centre box                |              | undid its    |
|                                              |              | rounds       |
+----------------------------------------------+--------------+--------------+

In every try the violations sat where the new cells and wires are densest,
over the configuration registers and the read mux (x 140 to 170 um, y 190 to
230 um), and the router's own diagnosis was the same: too little room there.
The committed ECO routes clean with no margin: any further wire in the bank,
buffers or kept nets, leaves the route short. The design repair's estimate
cleared every slew miss on the placed database, so the buffers themselves
would mend the slews if they could be routed.

Setup: two more rounds of the threshold swap (``ECO_VT_ROUNDS=3``) swapped 9
more cells and left the ECO's worst end at -26.7 ps. Its worst ends are the
enables of slice 3's RE clock gates, whose only RVT cell is the gate itself,
which goes back to its 1.0 cell so that the clock tree stays.

What these leave for a next step: fewer cells and wires in the bank, so that
the buffers fit. A check that takes one carrier a ``pclk`` cycle would read
each configuration register through one multiplexer input instead of six to
seventeen gate inputs, with the eight carriers' comparators replaced by
one; it would need the
specification's point in the handshake at which the bits are set to move
later, and ``COMMIT.busy`` to stay up until the last carrier is checked.

What failed or went unchecked
-----------------------------

- Setup at SS and slew on the ECO logic's nets miss, as above; both stand in
  ``signoff/pending``.
- The routing gives up the detailed wires of 46,791 signal nets of the centre
  fence rather than routing the changed nets alone, because no incremental
  route closed. Clock nets, the H-tree, the slices and the pins are untouched
  (frozen check).
- ``make signoff`` from a clean checkout with the ECO level, the ECO level's
  ``--release`` run and the 1.1 hand-off views were not run.
- The ECO's flat timing misses setup at SS by 27 ps on slice-spine paths.
- The ECO spends 1.5 ps of the top's hold margin at FF and 0.8 ps of the
  port-register skew margin; both still pass.
- The ECO level's record check fails until a run with ``--record`` writes its
  row; none was made while the level misses.
- Mutants of the ECO level's whole run: 27 of 30 caught (90%) and 17 of 20
  control mutants (85%), above the limits. Six survive, none in the ECO's
  change, and none has a better test or an argument yet: the loops'
  accumulator sum (mutant 1), a CORDIC iteration (8), the smoother's
  ``noise_done`` (15), the reader's ``full_pass`` (94), the loops' report
  reset (103) and the slice control's status address (111).
