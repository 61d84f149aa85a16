CPE combiner at SS
==================

The round trip of the common phase correction is budgeted at 17 of its 20
cycles (microarchitecture note, section Round-trip cycle budget), so the
combiner in the spine must fit one stage per cycle at SS. We synthesized
``spine_cpe`` alone with ``make synth-cpe`` (commit b10bd4e, 2 threads), with the
project's synthesis script at SS, 20 ps setup uncertainty, 5% derates and 150 ps
at every port for the registers of ``pdcch_spine`` beside it
(``constraints/spine_cpe_unit.sdc``).

The unit has 8,257 cells and 1,373 registers. The synthesis estimate of slack
per stage (ideal clocks, wires by fanout, before any repair) was::

    stage_slack_ps   -117.1  2 sum registers
    stage_slack_ps    -44.0  3 carry-save total
    stage_slack_ps     11.4  4 normalization and fold
    stage_slack_ps     -3.6  5 vectoring iteration 0
    stage_slack_ps     10.3  6 vectoring iteration 1
    stage_slack_ps      6.0  7 vectoring iteration 2
    stage_slack_ps      4.8  8 vectoring iteration 3
    stage_slack_ps     10.2  9 vectoring iteration 4
    stage_slack_ps      8.0  10 vectoring iteration 5
    stage_slack_ps     10.2  11 vectoring iteration 6
    stage_slack_ps     10.5  12 vectoring iteration 7
    stage_slack_ps     32.6  13 phase register

The nine iterations fit one a cycle with a few picoseconds to spare, so two a
cycle, which the plan allows only if they fit, are out of the question. The
misses at stages 2 and 3 are the timeout counter (``remaining_q``, loaded from the
``open_valid`` port, -117 ps) and the magnitude of the per-panel total
(``magnitude_q``, -44 ps). Both are taken up with the spine's placed timing
(run record *Trial placement*).

The testbench's round-trip assertions measured 12 cycles from the last needed
sum at the combiner's input to its correction, and 13 from the spine's input
registers to the repeaters, within the budget.
