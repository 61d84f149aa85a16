Lane counts
===========

The slice has ``LANES`` combining lanes (``pdcch_pkg``), planned at four and
allowed at one and two. With fewer lanes each lane time-shares the four receive
ports and a slice accepts one beat every 4/LANES cycles, so a symbol should take
4/LANES times as long. The specification's throughput limit (Boracay-PDCCH
specification, section Throughput) is symbol_cycles x lanes / 4 <= 2,100.

We ran ``make lanes`` and synthesized the slice at one, two and four lanes. All
figures come from the working tree after commit ebd171a, with uncommitted
changes in ten RTL files of the slice and the spine. The tree was copied once,
and the bench and synthesis both ran on that copy.

What was run
------------

- ``tests/lanes/run_lanes.sh`` (``make lanes THREADS=4``) copies the package
  into ``build/lanes/L<N>/`` with ``LANES`` changed, builds the top-level
  testbench from the design's file list with the copy in place of the package,
  and runs every case of the bench. A case passes when its log ends with
  ``BENCH PASS``. The workload case must print ``FIGURE lanes N`` equal to the
  lane count, and its symbol_cycles must stay within the limit.
- The same script elaborates ``pdcch_slice`` with ``LANES = 3``. This must fail,
  and on an error at the slice's own ``LANES`` check.
- Synthesis of ``pdcch_slice`` ran by hand into ``build/lanes/synth_L<N>/``,
  with the project's synthesis script and settings, the SDC
  ``constraints/pdcch_slice_func.sdc`` and 4 threads. Cells and flops are
  counted from the netlist (instance path prefix per unit) and agree with the
  synthesis cell report.

Results
-------

The script printed::

    lanes_1_cases_passed 11
    lanes_1_symbol_cycles 8029
    lanes_1_normalized_cycles 2007.25
    lanes_2_cases_passed 11
    lanes_2_symbol_cycles 4047
    lanes_2_normalized_cycles 2023.5
    lanes_4_cases_passed 11
    lanes_4_symbol_cycles 2057
    lanes_4_normalized_cycles 2057
    lanes_3_refused 1

=====  =============  ==========  ======  ======  ======  =========  ===============  ===========
LANES  symbol_cycles  Normalized  Cases   Slice   Flops   Cell area  Estimated worst  Worst slack
                                  passed  cells           (um2)      slack (ps)       before
                                                                                      repair (ps)
=====  =============  ==========  ======  ======  ======  =========  ===============  ===========
1      8,029          2,007.25    11/11   41,294  8,813   12,001     -47              -889
2      4,047          2,023.5     11/11   62,925  11,028  14,871     -65              -279
4      2,057          2,057       11/11   76,587  12,746  16,642     -87              -315
=====  =============  ==========  ======  ======  ======  =========  ===============  ===========

Slice cells include the ten memories and 66 clock gates. The estimated slack
is synthesis's estimate of the layout (wires, clock tree and port buffers) at
SS. The slack before repair is taken with ideal clocks and fan-out wires, and no
buffering. Normalized cycles fall with the lane count, because only the passes
take 4/LANES times as long. The rest of a symbol (round trip and pipeline
latency) is 77 cycles at four lanes and 109 at one.

One lane has 46% fewer slice cells than four, and two lanes 18% fewer.

====================  ==============  ===============  ===============
Unit (cells / flops)  1 lane          2 lanes          4 lanes
====================  ==============  ===============  ===============
``u_reader``          1,880 / 572     1,902 / 572      1,942 / 572
``u_derot``           6,560 / 1,343   11,850 / 2,092   22,224 / 3,590
``u_chest``           14,798 / 2,879  20,901 / 3,595   21,482 / 3,815
``u_combiner``        3,817 / 551     6,888 / 819      7,429 / 819
``u_tracker``         10,504 / 2,007  17,567 / 2,489   19,781 / 2,489
``u_ctrl``            3,226 / 1,226   3,236 / 1,226    3,233 / 1,226
slice level           509 / 235       581 / 235        496 / 235
Total                 41,294 / 8,813  62,925 / 11,028  76,587 / 12,746
====================  ==============  ===============  ===============

The derotator scales with the lanes. The channel estimator and the combiner
hardly shrink from four lanes to two (3% and 7%), and the tracker keeps its two
correlator units down to two lanes.

Worst paths
-----------

=====  ========================================  ================================================
LANES  Estimated worst path from                 to
=====  ========================================  ================================================
1      ``u_chest/u_delay.pilot_select[3]``       ``u_chest/u_delay.ch_h[27]``
2      ``u_chest/tk_slot[0]``                    ``u_tracker/g_unit[1].s1_hp_qi_high[19]``
4      ``u_chest/tk_ctx[42]``                    ``u_tracker/g_unit[0].s1_hr_qi_high[19]``
=====  ========================================  ================================================

At one lane the worst path before repair runs from ``u_derot/slot_pipe[20]``
through an inverter and one NOR2x1 to 38 write-mask pins (``wmask_in``) of the
delay-line memory ``u_chest/u_delay.g_dline[0].u_dline.u_ram``.

==================  ==========  ============  ======  =========  =========
Stage               Delay (ps)  Arrival (ps)  Fanout  Load (fF)  Slew (ps)
==================  ==========  ============  ======  =========  =========
Flop, clock to QN   73          73            1       0.9        31
INVx1               49          121           7       6.6        69
NOR2x1              1,375       1,497         38      202        2,798
==================  ==========  ============  ======  =========  =========

The memory requires the mask at 608 ps, so the slack is -889 ps.

The mask in ``slice_chest_delay`` is a decode of ``dr_slot``, which is constant
at four lanes and a live net below it. Synthesis leaves such a net for layout to
buffer. Whether repair closes it was not checked.

Synthesis also warns at two lanes that the slot read of ``hold_data`` in
``slice_reader`` can index past bit 95. ``slot_count`` wraps at ``SLOTS - 1``,
so the out-of-range slots are never reached.

Three lanes
-----------

Elaboration of the slice at ``LANES = 3`` stops with the slice's own message
``pdcch_slice: LANES must be 1, 2 or 4, not 3``. Synthesis stops on the same
check.

Check seen to fail
------------------

With the limit set to 2,000 and the refused value set to 2, the script printed
the figures and then::

    lanes_2_refused 0
    missed lanes_1_normalized_cycles lanes_2_normalized_cycles lanes_4_normalized_cycles lanes_2_refused

and exited with status 1. Both values were then set back.

Not checked
-----------

- The bench ran on RTL only, in two states. There was no four-state run, no
  netlist simulation, no coverage and no mutants at one or two lanes.
- The top level was not synthesized at one or two lanes, so the block's cell
  count (spine included) against the 40% estimate of the requirements is open.
- No floorplan, placement or timing after repair at one or two lanes. The slack
  figures are synthesis estimates.
- The refusal at three lanes was elaborated for the slice alone, not for the
  top level.

Choice of LANES
---------------

With the spine and top synthesized at 55,586 cells (four lanes, commit ebd171a),
the whole block comes to 220,762 cells at one lane, 307,286 at two and 361,934
at four. Two lanes come nearest the planned 290,000 (6% over), so the package
sets ``LANES = 2`` from here on. Normalized throughput at two lanes is 2,024
cycles against the limit of 2,100.
