Integration notes
=================

``pdcch_top`` is delivered to chip integration as a hard block of
324.864 x 367.998 um in ASAP7. It demodulates the PDCCH of up to eight
carriers and is placed between the front end's symbol memory (north), beam management and the
APB fabric (west) and the PDCCH decoder (south). It has one core clock at
1474.56 MHz, an APB clock at 100 MHz and a single supply (VDD and VSS). Inside
it are four hardened slices and a soft spine, as described in the
specification.

Outline and pins
----------------

Figures in this section and the next come from the final databases of the
build of commit fede2cf (``make analysis-pins`` and ``make analysis-clock``).
Coordinates are in um from the lower-left corner of each level.

+-----------------+--------------------+----------------+-------------------+
| Level           | Outline (um)       | Routing layers | Supply pins       |
+=================+====================+================+===================+
| ``pdcch_slice`` | 134.784 x 175.230  | M1 to M6       | VDD and VSS, M6   |
|                 |                    |                | straps            |
+-----------------+--------------------+----------------+-------------------+
| ``pdcch_top``   | 324.864 x 367.998  | M1 to M6, M7   | VDD and VSS, M8   |
|                 |                    | for clocks, M8 | and M9 meshes     |
|                 |                    | and M9 for     |                   |
|                 |                    | power          |                   |
+-----------------+--------------------+----------------+-------------------+

The slices are placed at (1.728, 188.928) MY, (188.352, 188.928) R0,
(1.728, 3.840) MY and (188.352, 3.840) R0, for ``u_slice0`` to ``u_slice3``.
The spine lies between x = 136.512 and 188.352 um, and the channel between
the north and south slices between y = 179.070 and 188.928 um.

Every signal pin of the slice is on its spine-facing edge (west in the R0
view), from south to north in this order:

+-------------------------------+------+-------------------+-------------+
| Interface                     | Pins | Along the edge    | Layers      |
|                               |      | (um)              |             |
+===============================+======+===================+=============+
| ``llr_``                      | 163  | 2.08 to 30.20     | M4 95, M6 68|
+-------------------------------+------+-------------------+-------------+
| ``trk_``                      | 70   | 30.35 to 42.35    | M4 40, M6 30|
+-------------------------------+------+-------------------+-------------+
| ``cpe_``                      | 230  | 42.51 to 82.24    | M4 135,     |
|                               |      |                   | M6 95       |
+-------------------------------+------+-------------------+-------------+
| ``scan_en``, ``test_mode``,   | 18   | 82.38 to 85.36    | M4 9, M6 9  |
| ``scan_in``, ``scan_out``     |      |                   |             |
+-------------------------------+------+-------------------+-------------+
| ``rst_n``                     | 1    | 85.52             | M6          |
+-------------------------------+------+-------------------+-------------+
| ``clk``                       | 1    | 87.63             | M6          |
+-------------------------------+------+-------------------+-------------+
| ``cfg_``                      | 72   | 89.77 to 114.01   | M4 43, M6 29|
+-------------------------------+------+-------------------+-------------+
| ``sym_``                      | 34   | 114.35 to 125.65  | M4 19, M6 15|
+-------------------------------+------+-------------------+-------------+
| ``beam_``                     | 40   | 125.96 to 139.28  | M4 22, M6 18|
+-------------------------------+------+-------------------+-------------+
| ``re_``                       | 99   | 139.60 to 173.05  | M4 60, M6 39|
+-------------------------------+------+-------------------+-------------+

Every data input of the slice drives one buffer beside its pin, so that
each input presents at most 1.36 fF in the slice's Liberty model at SS
(``re_valid``; build of 28c0d12).

The top's pins:

+-------------------------------+-------+------+-------------------+-------------+
| Interface                     | Edge  | Pins | Along the edge    | Layers      |
|                               |       |      | (um)              |             |
+===============================+=======+======+===================+=============+
| ``re<n>_*``                   | north | 396  | 136.59 to 188.27  | M3 198,     |
|                               |       |      |                   | M5 198      |
+-------------------------------+-------+------+-------------------+-------------+
| ``clk``                       | north | 1    | 162.45            | M7          |
+-------------------------------+-------+------+-------------------+-------------+
| ``llr_*``                     | south | 163  | 149.55 to 175.33  | M3 82, M5 81|
+-------------------------------+-------+------+-------------------+-------------+
| ``scan_en``, ``test_mode``,   | south | 74   | 136.70 to 188.17  | M3 37, M5 37|
| ``scan_in``, ``scan_out``     |       |      |                   |             |
+-------------------------------+-------+------+-------------------+-------------+
| ``apb_*``, ``pclk``,          | west  | 83   | 179.10 to 188.80  | M4 42, M6 41|
| ``presetn``                   |       |      |                   |             |
+-------------------------------+-------+------+-------------------+-------------+
| ``beam_*``                    | west  | 34   | 185.87 to 188.65  | M4 17, M6 17|
+-------------------------------+-------+------+-------------------+-------------+
| ``rst_n``                     | west  | 1    | 188.88            | M6          |
+-------------------------------+-------+------+-------------------+-------------+

The east edge has no pins. The north and south data pins alternate between M3
and M5, because an M7 pin beside the M7 straps, which reach the die's edge,
breaks the spacing rule.

Ports and clocks
----------------

+--------------------+---------------------------------------------+----------------------+-----------------------------+
| Interface          | Ports                                       | Clock                | Edge                        |
+====================+=============================================+======================+=============================+
| Core clock         | ``clk``                                     |                      | north, centre               |
+--------------------+---------------------------------------------+----------------------+-----------------------------+
| Core reset         | ``rst_n``                                   | asserted             | west                        |
|                    |                                             | asynchronously,      |                             |
|                    |                                             | released on ``clk``  |                             |
+--------------------+---------------------------------------------+----------------------+-----------------------------+
| RE input, n = 0    | ``re<n>_valid``, ``re<n>_ready``,           | ``clk``              | north, within the spine's   |
| to 3               | ``re<n>_data[95:0]``, ``re<n>_last``        |                      | span                        |
+--------------------+---------------------------------------------+----------------------+-----------------------------+
| Beam command       | ``beam_valid``, ``beam_ready``,             | ``clk``              | west, at the channel mouth  |
|                    | ``beam_data[31:0]``                         |                      |                             |
+--------------------+---------------------------------------------+----------------------+-----------------------------+
| LLR output         | ``llr_tvalid``, ``llr_tready``,             | ``clk``              | south, within the spine's   |
| (AXI4-Stream)      | ``llr_tdata[127:0]``, ``llr_tkeep[15:0]``,  |                      | span                        |
|                    | ``llr_tlast``, ``llr_tuser[15:0]``          |                      |                             |
+--------------------+---------------------------------------------+----------------------+-----------------------------+
| APB3               | ``pclk``, ``presetn``, ``apb_paddr[11:0]``, | ``pclk``             | west, at the channel mouth  |
|                    | ``apb_psel``, ``apb_penable``,              |                      |                             |
|                    | ``apb_pwrite``, ``apb_pwdata[31:0]``,       |                      |                             |
|                    | ``apb_prdata[31:0]``, ``apb_pready``,       |                      |                             |
|                    | ``apb_pslverr``                             |                      |                             |
+--------------------+---------------------------------------------+----------------------+-----------------------------+
| Test               | ``scan_en``, ``test_mode``,                 | ``clk`` and ``pclk`` | south                       |
|                    | ``scan_in[35:0]``, ``scan_out[35:0]``       | in shift             |                             |
+--------------------+---------------------------------------------+----------------------+-----------------------------+

``re<n>`` feeds slice n, which owns carriers 2n and 2n+1. The fields and the
handshake rules of the ports are given in the interface specification. The
external delays of each interface are those of the specification (section
Timing), applied to both directions and counted from the mean clock arrival at
the block's registers.

Every top port is constrained with a BUFx4_ASAP7_75t_R driver and a 4 fF load.
The chip must drive and load the ports no worse than that, or the block's
timing must be run again with the chip's figures.

Constraints per mode
--------------------

Each level has one SDC per mode. Both modes are timed with 5% OCV, 20 ps of
setup uncertainty and 10 ps of hold uncertainty, setup at SS and hold at SS and
FF.

+-------------------+---------------------------------------+---------------------------------------+
|                   | ``func``                              | ``shift``                             |
+===================+=======================================+=======================================+
| ``clk``           | 678 ps                                | 10 ns                                 |
+-------------------+---------------------------------------+---------------------------------------+
| ``pclk``          | 10 ns, asynchronous to ``clk``        | 10 ns, asynchronous to ``clk``        |
+-------------------+---------------------------------------+---------------------------------------+
| ``scan_en``       | case value 0                          | case value 1                          |
+-------------------+---------------------------------------+---------------------------------------+
| ``test_mode``     | case value 0                          | case value 1                          |
+-------------------+---------------------------------------+---------------------------------------+
| Port delays       | per interface, as in the              | 5 ns on ``scan_in`` and ``scan_out``  |
|                   | specification                         |                                       |
+-------------------+---------------------------------------+---------------------------------------+

The case values mean the following:

- ``scan_en`` = 1 makes the scan flops take their scan input and opens the
  clock gates, whose test enable it drives.
- ``test_mode`` = 1 makes each reset synchronizer pass its reset input straight
  through, which gives the tester control of the resets.
- With both at 0 the design is in functional operation, and the chip must hold
  both low outside test.

The paths between ``clk`` and ``pclk`` pass only through the synchronizers and
the commit and status handshakes, whose data are held stable while the request
is high. Each timing exception on them is written in the SDC with its reason,
and no other timing exception is allowed.

Clock
-----

``clk`` enters at the centre of the north edge. The top's H-tree runs from
there down the spine's centre line on M7, across the spine on M6 and along
two M7 legs at the spine's edges to a tap buffer beside each slice's clock
pin. The tap buffers are at (137.6, 276.5), (186.2, 276.5), (137.6, 91.3) and
(186.2, 91.3) for ``u_slice0`` to ``u_slice3``. The spine's registers are
clocked from the same legs, through buffers beside each tap.

+--------+------------------+----------------+------------------+-----------------+
| Corner | Tap arrival (ps) | In the slice   | Any flop, both   | Skew, both      |
|        |                  | (ps)           | levels (ps)      | levels (ps)     |
+========+==================+================+==================+=================+
| SS     | 225.1 to 234.1   | 205.2 to 239.5 | 430.3 to 513.8   | 83.5            |
+--------+------------------+----------------+------------------+-----------------+
| TT     | 175.6 to 184.1   | 146.7 to 175.3 | 322.3 to 399.2   | 76.9            |
+--------+------------------+----------------+------------------+-----------------+
| FF     | 146.5 to 154.3   | 114.5 to 142.3 | 260.2 to 335.3   | 75.2            |
+--------+------------------+----------------+------------------+-----------------+

Arrivals are late arrivals with 5% OCV, on the sign-off run's parasitics.
The chip sees one clock pin with a fixed insertion of about 430 to 515 ps at
SS. It balances its own tree to the block's mean register arrival, which is
also the reference of the external delays.

``pclk`` has a small tree of its own at the channel mouth. The memories are
clocked 32 to 56 ps early of the slice's mean register arrival at SS (the
slice's final stage report), so that their 50 ps input hold is met without
long hold chains.

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and in any order. Each is
asserted asynchronously and released through a synchronizer on its clock, and
the flops behind it reset synchronously.

+-------------------+----------------------------------------------------------------------+
| Reset             | Requirement and effect when asserted alone                           |
+===================+======================================================================+
| ``rst_n``         | Any low pulse resets the core, even one shorter than a cycle, and    |
|                   | ``clk`` need not run while it is low. The core's synchronizers hold  |
|                   | reset for at least five ``clk`` edges, counted once ``clk`` runs. It |
|                   | clears the core of the spine and the slices, and                     |
|                   | the APB registers keep their contents. After release the core        |
|                   | commits them again on its own, and ``beam_ready`` and every          |
|                   | ``re<n>_ready`` stay low until that commit has reached the spine and |
|                   | all slices.                                                          |
+-------------------+----------------------------------------------------------------------+
| ``presetn``       | Must be held low for at least two ``pclk`` cycles. It clears the APB |
|                   | registers, the core keeps running on its shadow copy, a commit whose |
|                   | broadcast has not started is cancelled, and ``apb_pready`` is low    |
|                   | until the reset is released.                                         |
+-------------------+----------------------------------------------------------------------+

The slices leave reset one cycle before the spine. No port accepts a transfer
while the logic behind it is in reset. The interface specification (section
Resets) gives the full rules. At power-up we assert both resets, start both
clocks and release them. Software then waits until the configured bit of
``COMMIT`` reads 1 before it programs the block.

Programming sequence
--------------------

1. Configure. Write the carrier and CORESET registers of the carriers in use,
   and ``LLR_SHIFT``, ``LOOP_GAIN`` and ``CPE_TIMEOUT``. Each CORESET must lie
   inside its carrier and inside the slot.
2. Commit. Write 1 to ``COMMIT`` and poll until its busy bit reads 0.
3. Run. Beam management sends one beam command per symbol on ``beam_*``. For
   every slice that has an active carrier in the symbol, the front end sends one
   burst on ``re<n>``: the pilot pass and then the full pass, each ended by
   ``re<n>_last``. Commands and bursts of successive symbols are sent in the
   same order, and a burst may start before its command.
4. Take the LLRs from ``llr_t*``. Order within a carrier is kept, and carriers
   may interleave.
5. Change the configuration during traffic by the rule of the interface
   specification (section Ordering rules where requests meet), which says
   when a commit takes effect.

``CPE_TIMEOUT`` is counted from the moment every slice has started the
symbol, so it covers one pilot pass and the wait for a late burst. A pilot pass
of two full-band carriers takes 396 beats at four lanes and 4/LANES times as
many below (792 cycles at the chosen two lanes), so the reset value of 1,024
cycles leaves room for short gaps in the bursts. At one lane it must be raised
above about 1,600.

Every burst must be sent, late if need be. A late burst is still processed, but
a burst that never comes holds its slice in the pilot pass, and only a core
reset frees it.

Scan
----

The block has 36 chains, which shift at 100 MHz with ``scan_en`` and
``test_mode`` high and both resets held high.

+-------------------------+---------+----------------------------------------+
| Scan bits               | Level   | Chains                                 |
+=========================+=========+========================================+
| 8s+7 to 8s, s = 0 to 3  | slice s | 8 on ``clk``                           |
+-------------------------+---------+----------------------------------------+
| 35 to 32                | spine   | 3 on ``clk`` and 1 on ``pclk``         |
+-------------------------+---------+----------------------------------------+

The scan stitching step reports the index, clock and length of each chain.
The spine's chains are expected to be longer than the slices' (see the
specification, section Test).

Power and drop
--------------

The block has one supply (VDD and VSS). The slice's supply pins are its M6
straps, which the top's M7 straps connect. The top's grid ends in M8 and M9
meshes, which the chip feeds from bumps at the pitch that the top's drop
analysis derives, or closer.

The static drop limit of 3% per rail, from the bumps, is shared between the
levels, because their drops add:

+-----------------+--------------+
| Level           | Share        |
+=================+==============+
| ``pdcch_slice`` | 1.0%         |
+-----------------+--------------+
| ``pdcch_top``   | 2.0%         |
+-----------------+--------------+

Drop in the package and in the chip's supply above the bumps is not part of
it.

Keep-outs and routing
---------------------

- Nothing of the chip may be placed or routed over the block. The block uses
  every layer up to M9.
- Inside the slice the memories keep standard cells 0.5 um away at their
  sides and 0.54 um above and below.
- The top keeps standard cells out of both channels between the north and
  south slices with soft blockages, except for the fence at the west mouth
  that holds the APB slave. The beam command's input registers sit at the
  spine's west edge. The spine's
  units are held in fences at its north end, centre and south end.
- The H-tree uses M6 and M7 with double width and spacing, outside the
  slices. Signal routing at the top uses M2 to M6, and M7 carries only the
  clock trees and the straps, so that the H-tree's legs keep their columns.
  Inside the slices signals use M2 to M6.

Timing views and corners
------------------------

+--------+---------------------+-----------------------------------------------+
| Corner | Conditions          | Use                                           |
+========+=====================+===============================================+
| SS     | 0.63 V, 100 C       | setup and hold, both modes                    |
+--------+---------------------+-----------------------------------------------+
| FF     | fast                | hold, both modes                              |
+--------+---------------------+-----------------------------------------------+
| TT     | typical             | power, and the memories' only view            |
+--------+---------------------+-----------------------------------------------+

The slice's Liberty model exists at each corner and was written from the
routed slice with its own clock tree, so its arcs include the slice's
insertion. Each level has one SPEF, because the kit's extraction rules hold
one process corner. The list of views is in the section Hand-off views.

Budgets
-------

The slice is closed against port budgets, which set the share of each
slice-spine path that lies inside the slice. They stand in the slice's budget
constraints, which its functional SDC reads, and are derived from flat timing
of both routed levels, as the run record "Slice port budgets from flat timing"
describes. A chip that moves a slice or changes the spine's registers must
derive them again from the flat timing.

Estimates
---------

These figures rest on estimates and are marked so wherever they are given:

- The memories have a typical view only. The slice's Liberty model and every
  timing figure through a memory use that view, derated by 10% either way.
- The drop analysis takes 2.0 mW for each 256x64 memory and 1.5 mW for each
  64x64 memory.
- Cell counts of the specification are planning estimates.

Until the block is signed off, the README says so and the pending list in
``signoff/`` gives each open miss with its figure.

What must not change
--------------------

- The slice outline, its pins and its orientations (R0 east, MY west).
- The position of each pin of the top, and the clock pin at the centre of the
  north edge.
- The H-tree, its taps and the buffers that clock the spine from the taps.
- The early clock of the memories and the hold buffers.
- The power straps and meshes. The block uses all layers up to M9, and no chip
  signal may be routed over it.
- The case values of ``scan_en`` and ``test_mode`` in each mode.
- The scan chain order, unless the stitching is run again.
- ``LANES``, unless the block is built again from synthesis.

Hand-off views
--------------

``make handoff`` writes every view into one folder a level under
``build/handoff`` (``HANDOFF_DIR``). Each view is written from the level's
final database in a session of its own, so a view never carries settings of
another corner or mode. The target depends on the final databases, which make
builds from a clean checkout, and it fails when a view, a check or a flat
timing report is missing.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 26 26

   * - View
     - Level
     - Corners or modes
     - Written from
     - Checked by
   * - LEF abstract
     - ``pdcch_slice``
     -
     - final database, abstract writer with every used layer blocked
     - ``check-handoff-abstract``
   * - Liberty timing model
     - ``pdcch_slice``
     - SS, TT and FF
     - the flow's slice views of the final database, one corner a session,
       from the functional SDC without drivers
     - ``check-handoff-liberty``
   * - Netlist
     - both
     -
     - final database, without taps, fillers and decaps
     - sign-off equivalence of the same database
   * - SPEF
     - both
     - one extraction corner
     - final database, the kit's extraction rules
     - sign-off parasitics of the same database
   * - SDC
     - both
     - ``func`` and ``shift``
     - the mode's SDC read on the final database at SS with the built tree,
       written out resolved
     - sign-off timing of the same SDC
   * - Port budgets
     - ``pdcch_slice``
     - ``func``
     - the budget file of the constraints, which the slice's functional SDC
       sources
     - flat timing
   * - GDS
     - both
     -
     - final stage, slices merged into the top's
     - ``check-handoff-gds``
   * - Flat timing report
     - both
     - both modes, SS and FF
     - ``make flat-timing``, copied with its interface tables
     - the flat timing script's own checks

ASAP7's extraction rules hold a single process corner, so one SPEF a level
serves SS, TT and FF. The resolved SDC counts port delays from the register
whose arrival is nearest the tree's mean at SS, and it needs no sign-off
helper to be read. The Liberty views are the ones that the top was built with
and that its sign-off run read.

``manifest.csv`` lists every file with its size, sha256, the database or file
it came from, the commit of the checkout, and the sign-off run that judged it
with that run's verdict. A run judged a file when it read the file itself, or
read the DEF written from the database that the view came from. Sign-off does
not judge flat timing or our own checks, so those files are always listed as
not judged.

On a clean checkout of commit a6f0617 (release 1.0), ``make handoff`` wrote
32 files after the release runs; 14 views of the two levels are listed
as judged by those runs, with their verdict PASS (run record *Whole sign-off
runs*).

Liberty against the slice's own timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each corner the slice alone is timed from its final database with the
hand-off SPEF and the same SDC as its views, and every port figure is
compared with the model. The port delays count from the clock edge at the
slice's clock port, so no reconvergence credit enters, and the uncertainty is
set to 0 because the top adds its own.

- Setup and hold constraints of each input, rise and fall, with the SDC's
  derates, against ``setup_rising`` and ``hold_rising``.
- Clock to output of each output, late and early, with every derate at 1,
  against the two ``rising_edge`` groups (the early one carries
  ``sdf_cond``). The model's arcs hold no derate, because the top's timer
  derates them like its own cells (by exactly 1.05 late). The load axis
  counts the output pin's own capacitance, so 4 fF of SDC load is read at
  4 fF plus that capacitance.
- The minimum period of the clock, which alone keeps the setup uncertainty.

Each figure is compared at four pairs of clock and data slew: 0/0, 20/20,
10/40 and 20/80 ps. The first two lie on the model's grid, and the others
between its points.

The tolerance covers what the model's format loses:

- The model's tables are printed to 0.01 ps.
- Its clock-to-output arcs lie up to 0.6 ps from the timer on its grid, and
  linear interpolation in load adds up to 0.3 ps at 4 fF.
- Its constraint tables are the sum of a clock-slew term and a data-slew
  term. On an input whose first cell stands far from its pin, the data-slew
  term also misses the timer's: before every data input got a buffer at its
  pin, the first scan input (12.8 fF of wire to a hold buffer 115 um away)
  was 1.9 ps off at 20/20 ps and 3.9 ps at 20/80 ps, and the inputs with 7 to
  9 fF of wire up to 1.7 ps.

We allow 3 ps, derived when the worst constraint error on the scan inputs
was 1.9 ps, just above the sum of about 2.5 ps. The top's routed ECO keeps
5 ps of hold margin, so a model error under 3 ps cannot by itself turn a
repaired top-level hold path into a miss.

The slice now puts a buffer at the pin of every data input
(``flow/scripts/slice_port_buffers.tcl``): the stock flow buffers the ports
before global placement, which then moves those buffers toward their loads,
and the scan inputs are stitched after it with no buffer. After stitching,
each port buffer goes back to its pin and each scan input gets one; detailed
placement legalises them. Results on the slice database of the build of
commit 28c0d12, 11,444 figures a corner (``make check-handoff-liberty``):

+---------+---------------------+--------------------------------------------+
| Corner  | Worst difference    | Where                                      |
+=========+=====================+============================================+
| SS      | 0.673 ps            | clock to output of ``cpe_sum[38]`` fall,   |
|         |                     | late, 0/0 ps                               |
+---------+---------------------+--------------------------------------------+
| TT      | 0.581 ps            | clock to output of ``cpe_sum[125]`` fall,  |
|         |                     | late, 0/0 ps                               |
+---------+---------------------+--------------------------------------------+
| FF      | 0.282 ps            | clock to output of ``cpe_sum[152]`` fall,  |
|         |                     | late, 10/40 ps                             |
+---------+---------------------+--------------------------------------------+

Setup constraints now agree within 0.1 ps and hold constraints within
0.005 ps at every corner, and the minimum period within 0.04 ps.

Earlier builds: on the slice database of fede2cf the worst differences were
1.889, 1.904 and 1.921 ps (setup of ``scan_in[1]`` at 20/80 ps), and on
463fe87 2.663, 2.676 and 2.692 ps. On the slice with 2.7 um M5 straps
(builds of b82a407 and df83d9d, the release 1.0 build) the check failed: the
setup of ``scan_in[0]`` at 20/80 ps differed by 3.912, 3.927 and 3.953 ps at
SS, TT and FF, so ``make handoff`` did not reach its manifest there. That
input's first cell was the hold buffer 115 um from its pin; the port buffers
above are the fix.

Abstract against the DEF
~~~~~~~~~~~~~~~~~~~~~~~~

Every port of the slice's final DEF, signal and supply, must have a pin in the
LEF with the same layers and rectangles, within one DEF unit. The spine-facing
edge is taken from the top's DEF as the slice edge that borders the gap between
the two columns in every orientation, and every signal pin must touch it. The
obstructions must cover M1 to M6 and nothing above, VDD and VSS must be
supply pins, and the four slices must sit in a 2x2 grid inside the die
without overlap, with the LEF's size and a channel between the rows of at
most the specification's 10 um.

On the final databases all 730 ports match. The spine-facing edge is the west
edge (R0), all signal pins are on it, and the channel is 9.858 um. The
obstructions reach 0.023 um beyond the outline at the south and north edges,
which the check reports and does not fail.

Top GDS
~~~~~~~

The slice cell in the top's GDS must equal the slice's own GDS, layer by layer
after merging, for the slice cell and all 225 cells below it, and must be
placed four times where the top's DEF places the slices. It is. The merge
draws the shapes of 217 shared library cells twice, which changes no
geometry. The two memory cells are empty in both files, as in the kit.

Estimates
~~~~~~~~~

The check lists, per corner, the ports whose model figure comes from a path
that starts or ends at a memory, and the manifest marks those views as
estimates. On the final slice database there are none, and the period path
runs between registers. The flat timing report is marked as an estimate,
because its paths through the memories rest on their typical view.

Each check has a self-test (``handoff-selftest``) that must see it fail: the
slow model against the fast corner's timing, a setup constraint moved by
5 ps, a cut Liberty file, missing timer figures, a pin moved by 2 nm, a pin on
another layer, a missing M3 obstruction, a slice moved by 1 um in the top's
DEF, and the slice's GDS given as the top.
