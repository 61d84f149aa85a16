Design review
=============

The plan was worked through with concrete cases before design work began
(DR-01 to DR-13), and the fixed plan was read a second time (R2-1 to R2-6).
The plan of release 1.1's ECO had a review of its own (E-1 to E-5).
Each row gives the case that failed in the plan as it stood, its severity, the
fix now in the specification and what covers it. Testbench runs are named by
their plusargs.

.. |um2| replace:: um\ :sup:`2`

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - The spine left core reset before the slices, whose reset runs through a
       longer pipeline. A beam command taken in the first cycle after reset was
       broadcast into slices still in reset and lost. A registered ready stayed
       high for one edge after reset asserted, so one transfer was accepted and
       dropped.
     - serious
     - The spine's reset pipeline is one stage longer than the slices'. Each
       ready output is gated by its domain's synchronizer output.
     - ``+case=reset_core`` and ``+case=reset_apb``, with a beam, RE and APB
       transfer in the first cycle after each reset ends. The testbench fails
       any handshake while a reset is asserted.
   * - DR-02
     - A toggle commit misfired on a reset of one domain. ``presetn`` alone
       cleared the ``pclk`` toggle and the core loaded reset values in
       mid-traffic. ``rst_n`` alone cleared the reference, and the core's state
       then depended on the parity of earlier commits. A commit landing between
       the passes changed the beam map inside a symbol.
     - serious
     - Four-phase request and acknowledge, acting only on a rising request. The
       core requests a full commit after its own reset. Shadow values take
       effect between symbols only.
     - ``+case=reset_core`` (one and then two commits before a core reset in
       mid-burst), ``+case=reset_apb``, ``+case=commit`` (a commit made during
       a symbol), each against the model.
   * - DR-03
     - The CPE wait never ended when a slice with enabled carriers had no
       CORESET in the symbol (no burst and no sums), when a burst was lost, or
       when a pilot pass came one beat short. LLR output then stopped until
       reset.
     - serious
     - The spine waits only for carriers with a CORESET in the commanded symbol.
       A pass ends at ``re_last`` or at its beat count, with a status bit on a
       mismatch. A programmable timeout releases the wait with zero sums and a
       status bit.
     - ``+case=edges`` (slices with no active carrier), ``+case=durations``,
       ``+case=withheld``, ``+case=burst_length``. The testbench watchdog fails
       a run that stops, and the RTL assertion ``a_release_in_time`` that a
       collection is released within its timeout.
   * - DR-04
     - The first occasion after reset read history that was never written. The
       kit's model gave X, and zeros drove the CORDIC at (0, 0) to about
       100 degrees, which spoiled the CPE of all carriers and the loops. Moving a
       CORESET or its beam's panel did the same. The kit's model also ORed each
       write into the stored word and had no write mask.
     - serious
     - A count of valid past occasions (0 to 2) per carrier and CORESET,
       cleared by reset and by a change of position or panel. Count 0 adds
       nothing to the sums, and an empty sum gives zero phase. The memory
       wrappers carry their own models.
     - ``+case=workload`` from reset and ``+case=coresets3`` against the model,
       also run in the four-state simulator. The model checks
       (``model/test_model.py``) include the CORDIC at (0, 0).
   * - DR-05
     - A REG has 18 LLRs and a beat holds 16, so most beats carried parts of
       two REGs under one TUSER label, and the 16-bit TUSER had no room for the
       offset.
     - serious
     - Each REG goes out as two beats, the second with ``llr_tkeep`` = 0x0003,
       and TUSER carries a half bit.
     - The testbench scoreboard, which places each kept LLR by its own beat's
       TUSER. ``+case=durations`` with CORESETs of 6, 24 and 66 RBs and
       durations 1 to 3.
   * - DR-06
     - History was shifted in each symbol. A 2- or 3-symbol CORESET overwrote
       its past occasions with estimates of the same occasion, and the time
       filter and the CPE prediction used the wrong ages.
     - serious
     - One history write per RB per occasion, in the CORESET's last symbol.
       Other symbols only read.
     - ``+case=durations`` (2- and 3-symbol CORESETs over three occasions)
       against the model. An RTL assertion of one write per CORESET and RB per
       occasion in each memory.
   * - DR-07
     - The loops were updated after the symbol, so the next pilot pass started
       on stale beam state. At least 13 cycles of loop latency were not
       budgeted.
     - moderate
     - The loops update from the pilot-pass reports during the full pass. The
       slices keep a second beam-state bank and switch at the next pilot pass.
     - ``+case=workload`` (a frequency-offset step on one beam) against the
       model, with ``FIGURE symbol_cycles`` held to its limit. The RTL
       assertion ``a_beam_state_age`` that every symbol starts on the beam
       state of the symbol before it.
   * - DR-08
     - Three lanes cannot share four ports. Integer division dropped port 3,
       and rounding up gave about 3,990 cycles per symbol against about 2,670.
     - moderate
     - ``LANES`` is 1, 2 or 4, and elaboration refuses other values.
     - The ``LANES`` elaboration check, seen to fail at 3. ``+case=workload``
       at ``LANES`` 1, 2 and 4 against the throughput limit.
   * - DR-09
     - The slice's cell area was planned at 7,100 |um2|, but 16,000 scan flops
       alone take 5,830 |um2|. With 0.08 |um2| for each other cell the slice
       would run at 79% in the planned outline.
     - serious
     - Cell area re-derived as about 9,750 |um2|, core about 24,000 |um2|
       (136 x 177 um), die about 316 x 370 um. The final outline comes from the
       trial layout.
     - Trial synthesis and placement of the slice at ``LANES`` = 4, with area,
       flop count and utilization entered in the run table.
   * - DR-10
     - A 550 ps stage misses at SS. Clock to output of about 100 ps, 33 ps of
       setup, 20 ps of uncertainty and OCV leave about 470 ps of logic.
     - serious
     - Stages are budgeted at about 470 ps. SLVT is kept to named paths, within
       25% of the cells.
     - Timing of the slice at SS after placement with scan flops, OCV and
       uncertainty. The SLVT count.
   * - DR-11
     - Two 24-bit CORDIC iterations per cycle take about 680 ps at SS. At one
       per cycle the round trip reached 22 cycles.
     - serious
     - Accumulators at the slice edge, a carry-save sum over carriers,
       normalization to 12 bits with an octant fold, and nine iterations at
       one per cycle. The round trip takes 19 cycles, with the normalization
       and the fold in separate stages and the four slices' terms added in
       two stages.
     - Synthesis of ``spine_cpe`` at SS with the slack of each stage. RTL
       assertions on the slice and spine parts of the round trip.
   * - DR-12
     - With both delay-line memories in the east lane column, lane 3 had about
       1,000 |um2| of room for about 1,040 |um2| of cells.
     - moderate
     - Each panel's delay-line memory sits between its two lane columns, and
       each region has its own density budget.
     - Density per region from the trial placement, held by the floorplan
       check.
   * - DR-13
     - With the register block at the west channel mouth, the slices'
       ``cfg_`` and ``sym_`` fan-out (432 nets) and the APB and beam buses took
       93% of the 10 um channel's tracks.
     - moderate
     - Only the APB slave's ``pclk`` registers sit at the mouth; the beam
       command's input registers moved into the spine (run record *Top
       closure*). The shadow registers and the broadcasts sit at the spine's
       centre, and the LLR FIFOs hold 8 entries instead of 16.
     - Global route of the top with the channel's congestion (``make
       congestion``): the channel carries 110 nets on 20% of its tracks, and
       the LLR region no longer overflows. The 8 gcells at the register
       bank's clock roots beside the north-west slice went once the pclk tree
       lost its double spacing (build of b82a407, which left one gcell at
       the spine's west edge). On the build of df83d9d, with the loops'
       registers on one tap, three gcells stand over capacity on M3 by at
       most one track: two at the centre fence's west edge and one on the
       south-east H-tree leg. On the build of 28c0d12, with buffers at the
       slice's input pins, eight gcells stand over by one track in the
       centre fence beside the loops; a larger centre fence and padding on
       the loops' cells each made it worse. The target of no overflow is
       open (``signoff/pending``); detailed routing ends with no violation
       (run record *Top closure*).
   * - R2-1
     - History stayed counted when a CORESET moved to another beam on the same
       panel at the same position. The time filter and the CPE then mixed the
       channels of two beams.
     - serious
     - The count also clears when the CORESET's beam number changes.
     - ``+case=coresets3``.
   * - R2-2
     - After a CPE timeout a late slice stayed one symbol behind, because
       neither sums nor corrections carried a symbol number.
     - serious
     - Sums, reports, corrections and beam state carry a 2-bit symbol tag.
       Late sums are dropped, and an early correction is kept until the slice's
       pilot pass ends. The spine forwards no further symbol until every slice
       has started the previous one and the previous round trip has been
       released.
     - ``+case=withheld``, and the RTL assertion ``a_corr_tag`` that a waiting
       slice never sees another symbol's correction.
   * - R2-3
     - One extra RE beat shifted all later bursts by one symbol.
     - serious
     - When the beat count is reached without ``re_last``, the beats up to and
       including ``re_last`` are taken and dropped. A short pass is completed
       with zero beats.
     - ``+case=burst_length``.
   * - R2-4
     - The next beam command could change the panel map during the current
       full pass.
     - serious
     - Each slice holds one pending command and switches at its next pilot
       pass. ``beam_ready`` stays low until every slice has taken the pending
       command.
     - ``+case=commit`` (an early command with a changed panel map);
       ``+case=durations`` and ``+case=edges`` with the RTL assertion
       ``a_one_pending`` (a slice is never sent a second pending command).
   * - R2-5
     - An APB reset during a waiting commit loaded reset values into the core.
     - serious
     - The request falls first and the registers clear four ``pclk`` cycles
       later. A commit whose broadcast has not started is cancelled.
     - ``+case=reset_apb``, with APB resets 1 to 3 ``clk`` cycles after a
       commit request and a write in the first ``pclk`` cycle after the
       release, and the testbench assertion that ``apb_pready`` stays low for
       two ``pclk`` edges after ``presetn`` rises. ``+case=apb_clear``
       tells a clear at the first ``pclk`` edge from one at the fourth, with
       ``clk`` slowed so that the core's capture comes after the first edge.
   * - R2-6
     - After a core reset alone, traffic was accepted before the configuration
       had been restored.
     - moderate
     - ``beam_ready`` and every ``re<n>_ready`` stay low until the automatic
       full commit has reached the spine and all slices.
     - ``+case=reset_core``, and the RTL assertion ``a_ready_after_commit``
       that no ready is high before the automatic commit.
   * - E-1
     - The 1.0 cases hold the model's exact register reads: registers reads
       0x01C and expects 0, and edges commits CORESETs outside their carrier
       and an overlap on carrier 5 and then expects ``STATUS`` 0. Regenerated
       with the 1.1 model they fail the 1.0 top's bench; left alone they fail
       the model's own check.
     - serious
     - The 1.0 level keeps its model and cases. The model change and the
       regenerated expectations are part of the ECO's patch and are made in the
       ECO level's copy, where the 1.0 stimulus runs with the 1.1 model's reads
       (registers reads 0x00010001, edges reads 0x00FF0000).
     - The bench of both levels in one ``make signoff``: the 1.0 top's on its
       own cases, the ECO level's on the regenerated ones (run record
       *Release 1.1 ECO*).
   * - E-2
     - ``presetn`` for two ``pclk`` cycles while a bad commit's broadcast is
       under way: the broadcast completes without an acknowledge, the bad
       configuration is live, and after the reset ``COMMIT.busy`` and the new
       bits both read 0. "Every commit is checked", "cleared by ``presetn``"
       and "set by the time busy falls" cannot all hold.
     - moderate
     - ``presetn`` clears the bits, also for a commit whose handshake it cuts,
       which then reports nothing. The Resets section gives the edge at which
       the bits are set, counted from the edge that completes the ``COMMIT``
       write.
     - ``+case=reset_apb,apb_clear,config_reset_apb``: ``presetn`` before and
       after that edge, with an APB access in the first ``pclk`` cycle after
       the reset; ``+case=reset_core,reset_pulse,config_reset_core`` for
       ``rst_n`` alone.
   * - E-3
     - The 1.0 routed top is filled: around the register bank lie 21,857
       logic cells, 10,255 fillers and 10,694 decaps, and the 1.0 timing ECO
       removes and replaces the fillers of the whole die. A derivation from
       free sites finds none, and bounds on cells added and removed that
       ignore spacers fail.
     - moderate
     - Release 1.1 also changes the spine's ``clk`` logic, so its top is laid
       out again by the 1.0 top's flow, which fills the die as a whole. It
       keeps the 1.0 top's pins, their order, the outline and the M8 and M9
       mesh. The layout ECO with its spacer derivation, which this replaced, is
       in the run record *Release 1.1 ECO*.
     - The release 1.1 level's ``[frozen]`` check against the 1.0 top in its
       whole run (run record *Release 1.1 fixes and layout*).
   * - E-4
     - With only function and early checks in CI for the ECO level, a landing
       with an unrouted ECO net or a negative-slack path in the new logic
       passes CI.
     - moderate
     - CI treats the ECO level as a level: flow through routing, routed
       checks that fail on unlisted violations or negative slack, and the
       equivalence proof of its last netlist.
     - CI on a clean clone, with its measured time in the README.
   * - E-5
     - ``STATUS`` 23:16 needs at least eight new ``pclk`` flops after scan
       insertion and stitching: as plain flops the chain check reports eight
       unscanned flops, as unstitched scan flops eight unchained ones.
     - moderate
     - The nine new flops (``config_error_q`` and ``check_q``) are scan flops
       on ``scan_en``, stitched into the ``pclk`` chain by the flow with the
       bank's other flops.
     - ``make check-chains-eco`` and ``scan-shift-top-eco`` on the 1.1 top,
       and shift-mode hold at FF in its whole run.
