Boracay-PDCCH specification
===========================

Boracay-PDCCH demodulates the 5G NR physical downlink control channel (PDCCH)
in a mmWave handset modem. It reads the CORESET symbols of up to eight 100 MHz
carriers at 120 kHz subcarrier spacing from the front end's symbol memory,
removes the timing, frequency and common phase errors of up to eight TCI beams,
estimates the channel and hands QPSK LLRs of each CORESET to the PDCCH decoder.
Beam management tells it once per symbol which receive panel serves each beam,
and software configures it over APB.

The block is built in ASAP7 and runs at 1474.56 MHz (678 ps), twelve times the
carrier sample rate.

.. |um2| replace:: um\ :sup:`2`
.. |mm2| replace:: mm\ :sup:`2`

+------------------------------+------------------------------------------------+
| Item                         | Value                                          |
+==============================+================================================+
| Carriers                     | 8, two per slice                               |
+------------------------------+------------------------------------------------+
| Receive ports per carrier    | 4 (two panels, two polarizations each)         |
+------------------------------+------------------------------------------------+
| TCI beams                    | 8                                              |
+------------------------------+------------------------------------------------+
| CORESETs per carrier         | 3, each on a separate beam                     |
+------------------------------+------------------------------------------------+
| Core clock ``clk``           | 1474.56 MHz                                    |
+------------------------------+------------------------------------------------+
| APB clock ``pclk``           | 100 MHz, asynchronous to the core              |
+------------------------------+------------------------------------------------+
| Memories                     | 40, ten per slice                              |
+------------------------------+------------------------------------------------+
| Interfaces                   | four RE streams (one per slice), beam command, |
|                              | AXI4-Stream LLR output, APB3                   |
+------------------------------+------------------------------------------------+
| Cells                        | about 290,000 (estimate)                       |
+------------------------------+------------------------------------------------+

Architecture
------------

The design has two levels. The top ``pdcch_top`` contains four instances of the
hardened partition ``pdcch_slice`` and the spine ``pdcch_spine`` (``u_spine``),
which is soft and placed flat in the top. Slice s owns carriers 2s and 2s+1 and
turns their CORESET symbols into LLRs. The spine runs the beam tracking loops,
combines the common phase error (CPE) across carriers, merges the four LLR
streams and holds the registers.

+--------------+------------+-----------+----------+---------+
| Instance     | Position   | Placement | Carriers | RE port |
+==============+============+===========+==========+=========+
| ``u_slice0`` | north-west | MY        | 0, 1     | ``re0`` |
+--------------+------------+-----------+----------+---------+
| ``u_slice1`` | north-east | R0        | 2, 3     | ``re1`` |
+--------------+------------+-----------+----------+---------+
| ``u_slice2`` | south-west | MY        | 4, 5     | ``re2`` |
+--------------+------------+-----------+----------+---------+
| ``u_slice3`` | south-east | R0        | 6, 7     | ``re3`` |
+--------------+------------+-----------+----------+---------+

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Role
   * - ``slice_reader``
     - Takes the RE stream through a skid buffer, counts passes and beats, maps
       each beat to its RB, group, CORESET, beam, panel and REG, checks the burst
       length and holds the LLR credits.
   * - ``slice_derot``
     - Derotates each RE, per lane, by the beam's timing ramp and frequency
       offset and, in the full pass, by the panel's CPE.
   * - ``slice_chest``
     - Generates the DMRS, forms least-squares estimates, smooths them over the
       delay line, filters them in time against the history, interpolates to
       the data REs and accumulates the CPE and noise sums.
   * - ``slice_combiner``
     - Combines the two ports of the serving panel, forms 8-bit QPSK LLRs and
       packs each REG into two beats.
   * - ``slice_tracker``
     - Accumulates timing, frequency and Doppler statistics per beam.
   * - ``slice_ctrl``
     - Sequences the symbol and holds the staged and active configuration, the
       two beam-state banks, the pending symbol command and the CPE port
       registers.

Spine units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Role
   * - ``spine_beam``
     - Holds the beam command input register and forwards each command to the
       slices as the symbol command, with its tag and apply bit.
   * - ``spine_cpe``
     - Collects the partial sums, applies the timeout, adds the sums per panel,
       converts each total to a phase by CORDIC vectoring and returns the
       correction.
   * - ``spine_loops``
     - Runs the timing, frequency and Doppler loop filters of the eight beams,
       once per symbol.
   * - ``spine_llr``
     - Keeps one FIFO per slice with credit return and merges the four streams
       round-robin by beat onto the AXI4-Stream output.
   * - ``spine_regs``
     - Contains the APB3 slave in the ``pclk`` domain, the commit and status
       crossings, the core shadow copy and the configuration broadcast.

Each slice has eight history memories (``sram_sp_256x64`` around
fakeram_256x64, one per carrier and port) and two delay-line memories
(``sram_1r1w_64x64`` around fakeregfile_64x64, one per panel). The spine has
none. The memory wrappers carry their own simulation models, because the kit's
model ORs each write into the stored word and has no write mask. Clock gates
and synchronizers are used only through ``clock_gate``, ``sync_2ff`` and
``reset_sync``.

Operation per symbol
~~~~~~~~~~~~~~~~~~~~

1. A beam command gives the slot, the symbol and the panel serving each beam.
   The spine forwards it to the four slices as the symbol command once every
   slice has started the previous symbol and the previous round trip has been
   released.
2. In the pilot pass each slice takes the DMRS subcarriers of its active
   carriers, derotates them with each beam's last state and forms
   least-squares estimates. It accumulates CPE partial sums per carrier and
   panel and tracking statistics per beam.
3. The slice then sends its sums and reports to the spine and idles. The spine
   adds the sums of the active carriers per panel, converts each total to a
   phase and returns both phases to all slices. This round trip must take at
   most 20 cycles, from the last partial sum of the last slice to the phase in
   each lane's derotator.
4. In the full pass the slice derotates all REs with the CPE removed,
   estimates the channel, combines the serving panel's two ports and sends two
   LLR beats per REG to the spine. History is written in the CORESET's last
   symbol only.
5. While the full pass runs, the spine updates the loops of the eight beams
   from the reports and sends the new state, which the slices take at their
   next symbol.

Sums, reports, corrections and beam state carry a 2-bit symbol tag, so that a
slice that falls behind cannot mix two symbols. The order rules between
commands, bursts, commits and LLRs are given in the interface specification.
The arithmetic of each step is in the fixed-point algorithm note, and the unit
signals and the cycle budget of the round trip are in the microarchitecture
note.

Throughput
~~~~~~~~~~

A full-band symbol of two carriers of 66 RBs is 396 pilot beats and 1,584
full-pass beats per slice. At four lanes a slice takes one beat per cycle, so
the passes alone take 1,980 cycles. We plan on at most 2,100 cycles per symbol,
which leaves 120 cycles for the round trip and the pipeline latency of both
passes. Both latencies count, because a slice sends its sums only after its
last pilot beat has been processed and starts the next symbol only after the
previous one has left its pipeline. With the round trip at its 20-cycle limit,
the two latencies together must stay under about 100 cycles.

The workload run of the testbench prints ``FIGURE symbol_cycles N`` (mean cycles
between consecutive pilot-pass starts in sustained full-band traffic) and
``FIGURE lanes N``. The specification's limit is
symbol_cycles x lanes / 4 <= 2,100.

Sizing parameter LANES
~~~~~~~~~~~~~~~~~~~~~~

``LANES`` in ``pdcch_pkg`` is the number of combining lanes, that is, receive
ports handled per cycle. It may be 1, 2 or 4 and is planned at 4. Elaboration
refuses any other value, because three lanes cannot share four ports evenly.
Integer division would drop port 3, and rounding up would stretch a symbol to
about 3,990 cycles.

With fewer lanes each lane time-shares 4/LANES ports, the slice accepts one beat
every 4/LANES cycles and a symbol takes 4/LANES times as long. At one lane the
block has 39% fewer cells than at four (section Size). LANES is set from the
first synthesis to the value that comes nearest 290,000 cells, which is 2. The
sign-off command fits about 110,000 synthesized cells in one level, well above
a slice.

Floorplan
---------

Slice
~~~~~

The slice outline follows from its cell area at 66% utilization and a height
of 1.3 times its width. The planned counts give this estimate.

+------------------------------------+--------+------------+-------------+
| Part                               | Count  | Each |um2| | Area |um2|  |
+====================================+========+============+=============+
| Scan flops (SDFHx1, 1.35 x 0.27)   | 16,000 | 0.3645     | 5,830       |
+------------------------------------+--------+------------+-------------+
| Other cells                        | 49,000 | 0.08       | 3,920       |
+------------------------------------+--------+------------+-------------+
| Standard cells                     | 65,000 |            | 9,750       |
+------------------------------------+--------+------------+-------------+
| fakeram_256x64 (16.72 x 42)        | 8      | 702        | 5,620       |
+------------------------------------+--------+------------+-------------+
| fakeregfile_64x64 (8.36 x 28)      | 2      | 234        | 470         |
+------------------------------------+--------+------------+-------------+
| Macros                             | 10     |            | 6,090       |
+------------------------------------+--------+------------+-------------+

Utilization counts the macros, and the core is (9,750 + 6,090) / 0.66, about
24,000 |um2|, or 136 um wide and 177 um tall. The outline is fixed at RTL
freeze from the trial layout. Its width is a multiple of 0.432 um (eight 54 nm
sites, twelve 36 nm tracks or nine 48 nm tracks), so a mirrored slice keeps its
shapes on the top's vertical tracks. Its height is a whole number of 0.27 um
rows, and slice origins sit on a common multiple of the row height and the M4
and M6 pitches.

The macros and regions are placed as follows (R0 view, spine on the west):

- The eight history memories stand in two rows of four at the east end, flush
  with the north and south edges. Carrier 0 is in the north row and carrier 1
  in the south row. Column p holds port p, and column 0 is nearest the spine.
- Each history memory has its pins on its west side, where a channel of about
  8 um holds its interface registers. A column is therefore about 24.7 um wide,
  and the four columns take about 99 um of the width.
- Lane p's datapath fills column p between the two rows, a region of about
  24.7 x 93 um (2,300 |um2|). A lane's cells come to about
  1,040 |um2| (estimate).
- Each panel's delay-line memory sits at mid-height on the border between the
  columns of its two ports (0 and 1, 2 and 3). Both lanes reach it, and neither
  gives up its whole region to it.
- The remaining 37 um at the west end hold the reader at the north by the RE
  pins, the combiner and LLR packer at the south by the LLR pins, and control
  with the CPE accumulators in the middle beside the clock pin.

Each region has a separate density budget, which the floorplan check holds on
the trial placement.

Every slice port sits on the spine-facing (west) edge, on M4 and M6. RE pins are
at the north end, LLR pins at the south end and the others between them, with
the clock pin at mid-height. The slice ports of the interface specification
come to 760 pins. The 177 um edge has about 3,690 M4 and 2,770 M6 tracks, so
each group can be spread along its stretch of the edge next to the port
registers that take it.

Top
~~~

The top places the four slices in a 2x2 arrangement around a vertical spine,
planned at about 40 um and placed at 51.84 um because the spine came out near
55,000 cells (section Size). The east slices are placed R0 and the west slices
MY, which turns the pins of all four towards the spine. The channel between the
north and south slices is at most 10 um (9.858 um placed). The die is two slice
widths and the spine across, two slice heights and the channel down, and a few
microns at the edges: 324.864 x 367.998 um with the frozen slice outline.

+----------------------------------------+-------------------------------------+-------+------------------------------+
| Pins                                   | Edge                                | Count | Room                         |
+========================================+=====================================+=======+==============================+
| ``clk``                                | north, centre, above the spine      | 1     |                              |
+----------------------------------------+-------------------------------------+-------+------------------------------+
| ``re<n>_*``                            | north, within the spine's span      | 396   | about 1,460 M5 and M7 tracks |
+----------------------------------------+-------------------------------------+-------+------------------------------+
| ``llr_*``                              | south, within the spine's span      | 163   | about 1,460 M5 and M7 tracks |
+----------------------------------------+-------------------------------------+-------+------------------------------+
| ``scan_en``, ``test_mode``, scan ports | south                               | 74    |                              |
+----------------------------------------+-------------------------------------+-------+------------------------------+
| ``beam_*``, ``pclk``, ``presetn``,     | west, at the channel mouth          | 117   | about 360 M4 and M6 tracks   |
| ``apb_*``                              |                                     |       | in 10 um                     |
+----------------------------------------+-------------------------------------+-------+------------------------------+
| ``rst_n``                              | west                                | 1     |                              |
+----------------------------------------+-------------------------------------+-------+------------------------------+

The spine's units are placed along the data flow:

- the RE input registers at the north end, by the RE pins
- ``spine_cpe``, ``spine_loops``, the configuration shadow registers and the
  symbol broadcast at the centre, nearest to all four slices
- ``spine_llr`` at the south end, by the LLR pins
- the APB slave's ``pclk`` registers and the beam command input register at the
  west channel mouth, by their pins
- the input and repeater registers of each slice-spine signal beside the slice
  that they serve

Only the APB bus (83 nets) and the beam bus (34 nets) then pass through the
channel, about a third of its M4 and M6 tracks. The slices' ``cfg_`` and
``sym_`` fan-out stays inside the spine. The longest slice-spine wires are the
RE streams of the south slices and the LLR streams of the north slices, which
run about 185 um along the spine between the die edge and the slice. Like the
other slice-spine wires they run from register to register.

Clocking
--------

The top's clock is an H-tree drawn outside the slices:

- from the ``clk`` pin at the north edge down the spine's centre line on M7 to
  the die centre
- across the spine on M6 to two vertical M7 legs at the spine's edges
- along the legs north and south to four taps beside the slices' clock pins at
  their mid-height

Every segment uses double width and double spacing. A path from the pin to a
tap is about 300 um long (185 um of trunk, 20 um across and about 95 um of leg).
The taps must arrive within 10 ps of each other at SS.

+-------------------------------+--------+-------------------------------------------------+
| Figure                        | Limit  | Plan                                            |
+===============================+========+=================================================+
| Tap arrival spread at SS      | 10 ps  | balanced H-tree                                 |
+-------------------------------+--------+-------------------------------------------------+
| Insertion, pin to any flop    | 650 ps | about 200 ps to the taps and about 300 ps in    |
|                               |        | the slice, 500 ps in all                        |
+-------------------------------+--------+-------------------------------------------------+
| Skew within a slice           | 60 ps  | the slice's tree                                |
+-------------------------------+--------+-------------------------------------------------+
| Skew across the hierarchy     | 120 ps | 10 ps between taps, 60 ps in a slice and 50 ps  |
|                               |        | for a spine branch against its slice's tree     |
+-------------------------------+--------+-------------------------------------------------+

That leaves 150 ps of the insertion limit as margin.

Every spine register is clocked from buffers at the tap of the slice beside it,
delayed to match that slice's insertion. A slice-spine path therefore has a
common clock path down to the tap and differs only in the last 300 ps or so.
Under 5% OCV those last 300 ps on each side still cost about 30 ps of hold
margin. These paths are the main hold risk of the design, and their hold is
closed at FF.

The memories need 50 ps of hold on their inputs. Their clock pins hang on the
register tree so that they are clocked earlier than the registers that drive
them, and this hold is met without long chains of hold buffers. The advance is
taken from the setup of the input paths, and the output paths gain it because
each memory output goes straight into a register. The advance is a setting of
the clock tree stage, chosen on the trial layout.

Clock gates are ``clock_gate`` instances (an ICGx1-class cell) with their test
enable driven by ``scan_en``. ``pclk`` has a small tree of its own at the channel
mouth for the APB slave and the ``pclk`` side of the crossings.

Timing
------

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, in both modes,
with 5% OCV, 20 ps of setup uncertainty and 10 ps of hold uncertainty. A stage
is budgeted as follows.

+------------------------------------------------------+-----------+
| Part                                                 | ps        |
+======================================================+===========+
| Period                                               | 678       |
+------------------------------------------------------+-----------+
| Clock to output of a scan flop at SS                 | -100      |
+------------------------------------------------------+-----------+
| Setup of the capturing scan flop                     | -33       |
+------------------------------------------------------+-----------+
| Setup uncertainty                                    | -20       |
+------------------------------------------------------+-----------+
| OCV                                                  | about -55 |
+------------------------------------------------------+-----------+
| Logic and wire                                       | about 470 |
+------------------------------------------------------+-----------+

The OCV line is 5% of about 570 ps of launch path (clock to output and logic)
and 5% of about 270 ps of clock on each side that the two flops do not share.
The budget gives these rules:

- multipliers of 12 bits or more take two stages
- each memory output goes straight into a register
- each slice-spine wire runs from register to register
- SLVT cells are used only on named paths and stay within 25% of the cells
- hold buffers stay under 7% of the cell area

In practice a 13 x 14 product and the sum after it did not fit one stage at SS,
so products are summed by weight in one stage and joined in the next, and
rounding, saturation and wide selects get stages of their own. Placement ends
with the flow's setup repair (sizing, Vt swap between RVT and LVT, buffering)
on the legal placement, and the placed timing is judged after it. The flow
leaves ``scan_en`` free so that shift paths get hold repair, and its copy of the
functional SDC takes the scan-enable paths out of setup, because sign-off holds
``scan_en`` at 0 in the functional mode and times it at 10 ns in the shift mode.

Top ports
~~~~~~~~~

Each external delay applies to both directions of its interface and is counted
from the mean clock arrival at the registers. The inside figures below take off
the uncertainty and the setup (inputs) or the clock to output (outputs) of a
scan flop, before OCV.

+------------------------------+----------+---------------+----------------+----------------------------------+
| Interface                    | External | Inside, input | Inside, output | Placement that follows           |
+==============================+==========+===============+================+==================================+
| RE input ``re<n>_*``         | 300 ps   | 325 ps        | 258 ps         | registers at the spine's north   |
|                              |          |               |                | end                              |
+------------------------------+----------+---------------+----------------+----------------------------------+
| Beam command ``beam_*``      | 340 ps   | 285 ps        | 218 ps         | input register at the channel    |
|                              |          |               |                | mouth                            |
+------------------------------+----------+---------------+----------------+----------------------------------+
| LLR output ``llr_*``         | 270 ps   | 355 ps        | 288 ps         | output registers at the spine's  |
|                              |          |               |                | south end                        |
+------------------------------+----------+---------------+----------------+----------------------------------+
| APB ``apb_*``                | 5 ns     | about 4.9 ns  | about 4.9 ns   | at the channel mouth             |
+------------------------------+----------+---------------+----------------+----------------------------------+

Note that ``re<n>_ready`` and ``beam_ready`` are gated by the reset synchronizer
output after their register, and that gate comes out of the output figure.

Slice ports
~~~~~~~~~~~

Each slice port is registered on both sides. A boundary path is therefore a
register in one level, the wire and a register in the other. The slice constraints start
each port group with 40% of the period (271 ps) inside the slice and set the
other 60% (407 ps) as external delay, counted like the top's from the mean clock
arrival. The slice side holds only the short wire between a pin and its port
register, and the spine side holds the wire to the register beside the slice.

Once the top has been routed, we re-derive the budgets from flat timing of both
levels. Each port group's budget is set from the slice-side part of its worst
flat path, and the slice is closed again against the new figures. Flat timing
of both levels with extracted parasitics, in both modes and at both corners, is
the final check of the boundary paths.

Power
-----

+-------+---------------+----------------------------------------------------------+
| Level | Layers        | Use                                                      |
+=======+===============+==========================================================+
| Slice | M1, M2        | rails                                                    |
+-------+---------------+----------------------------------------------------------+
| Slice | M5            | straps, also over the memories' M4 supply pins           |
+-------+---------------+----------------------------------------------------------+
| Slice | M6            | straps, which are the slice's supply pins                |
+-------+---------------+----------------------------------------------------------+
| Top   | M1, M2, M5,   | rails and straps of the spine's rows, as in the slice    |
|       | M6            |                                                          |
+-------+---------------+----------------------------------------------------------+
| Top   | M7            | straps at 5.4 um over the slices and 10.8 um over the    |
|       |               | spine and channels, clear of the H-tree                  |
+-------+---------------+----------------------------------------------------------+
| Top   | M8, M9        | meshes at 5.4 um fed from the bump array                 |
+-------+---------------+----------------------------------------------------------+

The static drop limit of 3% per rail is split between the levels, because
their drops add. The slice gets 1.0%, from its M6 pins to any cell. The top gets
2.0%, from the bumps to the slice pins and to the spine's cells.

The plan's estimate was 80 mW per slice. The slice's whole sign-off run, with
the workload run's activity, gave 109.7 mW per slice on the build of fede2cf
and gives 111.2 mW on the slice with 2.7 um straps (commit 29de2c5). The top's
whole sign-off run on the build of fede2cf gave 455.4 mW for the block, of
which 16.5 mW was in the spine, 461.8 mW on the build of b82a407, and
462.0 mW on the build of df83d9d, of which 17.1 mW is in the spine, and
461.0 mW on the build of 28c0d12, with 111.1 mW a slice (the runs are in the
run record Whole sign-off runs). The memories count at
their estimated 2.0 mW (256x64) and 1.5 mW (64x64) on top of their Liberty
power, so these figures are estimates too. The block draws about 0.65 A at
0.7 V over 0.120 |mm2|, near 3.8 W/|mm2|.

At this density the bump pitch is derived from the drop analysis. We run the
top's static IR analysis with the M9 mesh fed from a regular array of VDD and
VSS bumps and the current of each slice and of the spine spread over their
areas. At a 21.6 um bump pitch with 12 um pads, the M6-M7 vias, the M7 straps
over the slices and the M8 and M9 meshes were made denser until the top's worst
drop fell to 1.08% (run record Top static drop).

Test
----

The design is fully scanned, with clock gating. All flops are on chains except
those of the synchronizers (``reset_sync`` and ``sync_2ff``). Shift runs at
100 MHz on both clocks with ``scan_en`` and ``test_mode`` high, and ``rst_n``
and ``presetn`` held high.

The top has 36 chains. Each of the 32 slice chains leaves its slice at the
slice's scan output and continues through a share of the spine's ``clk``
flops near that slice before it reaches the top's scan output of the same
index. The rest of the spine's ``clk`` flops form three chains of their own,
and the ``pclk`` flops one.

+------------+--------------------------------------------+----------+----------------------+
| Top chains | Contents                                   | Clock    | Length (placed top)  |
+============+============================================+==========+======================+
| 8s to 8s+7 | chains 0 to 7 of slice s, then spine flops | ``clk``  | 1,979 or 1,980 flops |
+------------+--------------------------------------------+----------+----------------------+
| 32 to 34   | spine flops                                | ``clk``  | 1,976 or 1,977 flops |
+------------+--------------------------------------------+----------+----------------------+
| 35         | spine flops                                | ``pclk`` | 1,315 flops          |
+------------+--------------------------------------------+----------+----------------------+

A slice chain holds 1,568 or 1,569 flops and the spine 19,081 ``clk`` flops,
so the 35 ``clk`` chains average 1,979.5 flops. Each slice chain takes 411
spine flops, and a full shift takes 1,980 cycles, 19.8 us at 100 MHz, where the
spine's own chains took 6,361.

The chains follow these rules:

- A chain holds flops of one clock only.
- Slice chains start and end at the slice's scan ports. The top continues
  each one in the spine and never joins two slice chains.
- Inside a slice a chain runs under one tap and needs no lockup latch. Its
  shift paths are repaired for hold like functional paths.
- In the spine the flops of a chain follow each other by clock group: the
  flops behind one clock gate, or the ungated flops of one tap.
- A lockup latch (DLLx1, transparent while its clock is low) is placed
  wherever a chain passes from one clock tree to another. The latch after a
  slice's scan output is clocked from that slice's tap, and a latch between two
  spine clock groups is clocked like the flop before it. It holds the bit for
  half a shift period, so the link needs no hold buffers.
- No chain ends on a synchronizer's first stage. Synchronizer flops are not
  scanned.

Clock gates take their test enable from ``scan_en``. They are open throughout
shift and follow their functional enable in capture, where their enable logic
is tested too. ``test_mode`` makes each ``reset_sync`` pass its reset input
straight through, and the tester then controls the reset of the scanned flops.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Each is asserted
asynchronously and released through ``reset_sync`` on its clock. All other
flops reset synchronously from the synchronized reset, because ASAP7's scan
flops have no asynchronous reset. A core reset still needs no running clock,
because the synchronizers hold it for five edges once ``clk`` runs. The one
limit is the order at power-up: ``presetn`` is released only after ``clk`` has
run ten edges with ``rst_n`` low.

- The slices take ``rst_n`` from the spine's synchronizer through a pipeline,
  so it is synchronous at the slice. The spine's pipeline is one stage longer,
  and the slices leave reset first.
- Each ready output is gated by its domain's synchronizer output and falls in
  the cycle that reset asserts. No port accepts a transfer while the logic
  behind it is in reset.
- A core reset alone clears the core and is followed by an automatic full
  commit of the APB registers. ``beam_ready`` and every ``re<n>_ready`` stay
  low until that commit has reached the spine and all slices.
- An APB reset alone clears the APB registers and leaves the core running on
  its shadow copy. A commit whose broadcast has not started is cancelled.

The interface specification (section Resets) holds the full rules.

Size
----

The plan estimated 65,000 cells a slice at four lanes and 30,000 for the spine
and the top's own logic, 290,000 in all. The first synthesis (run record *Lane
counts*, and the run table) came out larger, mostly in the per-lane CORDIC of
the derotator, the eight-beam tracking accumulators and the spine's LLR FIFOs.

+-------------------------+---------------+---------------+---------------+
| Level                   | LANES = 1     | LANES = 2     | LANES = 4     |
+=========================+===============+===============+===============+
| Slice (cells)           | 41,294        | 62,925        | 76,587        |
+-------------------------+---------------+---------------+---------------+
| Spine and top (cells)   | 55,586        | 55,586        | 55,586        |
+-------------------------+---------------+---------------+---------------+
| Whole block (cells)     | 220,762       | 307,286       | 361,934       |
+-------------------------+---------------+---------------+---------------+
| Against 290,000         | -24%          | +6%           | +25%          |
+-------------------------+---------------+---------------+---------------+

We set ``LANES = 2``, which comes nearest 290,000. At two lanes a symbol takes
4,067 cycles in the top's sign-off run of release 1.0, 2,034 when normalized to
four lanes, within the limit of 2,100.
The spine was synthesized once at four lanes; only the depth of its LLR FIFOs
depends on ``LANES``. All counts include the memories and clock gates and come from
synthesis before scan insertion.

Timing work since then pipelined the slice further and removed the tracking
reports' unused I components. At commit 5cec092 (run record *Trial placement*)
the slice synthesizes to 58,707 cells with 12,550 flops and the spine and top
to 56,308 cells with 20,418 flops, so the whole block has 291,136 cells, 0.4%
over the planned 290,000, and the planned size stands. The spine is near twice
the plan's 30,000 cells, mostly in the LLR FIFOs (about 9,200 flops) and the
status snapshots, so it is 51.84 um wide instead of 40 and the die is
324.864 x 367.998 um.

+------------------------------+------------------------------------------------------+
| Item                         | Planned (estimate)                                   |
+==============================+======================================================+
| Slice standard-cell area     | 9,750 |um2| at four lanes                            |
+------------------------------+------------------------------------------------------+
| Slice macros                 | 10, 6,090 |um2|                                      |
+------------------------------+------------------------------------------------------+
| Slice core                   | 136 x 177 um at 66% utilization (first estimate)     |
+------------------------------+------------------------------------------------------+
| Top die                      | about 316 x 370 um (324.864 x 367.998 um placed)     |
+------------------------------+------------------------------------------------------+

RTL freeze
----------

The RTL is frozen at commit 28edf27, the last change to ``rtl/``. Its last two
changes came from the first full pass: the testbench holds the design's
assertions off until the power-on reset has acted (gate-level runs from random
starts), and the spine's RE input clock gates open without ``re_valid``
(setup of the routed top). The slice outline is frozen with it: 134.784 um
wide and 175.230 um high (23,618.2 |um2|), the outline that the slice's cell
and macro area gives at 66% utilization, 1.3:1. The slice routes at 68.0%
(run record *Whole sign-off runs*). A later change to the RTL is made only for
a report, a review finding or a failing test, and is followed by the bench, the
four-state runs, mutants, coverage and an equivalence proof of the new
netlist.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Each change below names the report or review that asked for it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Reason
     - Asked for by
   * - The LLR output is a pair of registers written and read in turn
       (``spine_llr``). Every LLR output leaves a register through a 2:1
       multiplexer on a registered select, and ``llr_tready`` reaches 18
       one-bit flops and no clock gate.
     - Setup at SS of the routed top: -32.1 ps from the LLR FIFOs' read
       multiplexers into ``llr_tdata`` and -25.6 ps from ``llr_tready`` into
       the clock-gate enable of the LLR beat register.
     - Run record *Top through routing*, section Open: "the LLR output
       register an enable that does not come from ``llr_tready``".
   * - Each spine LLR FIFO and the slice's credits after reset are cut from 16
       to 8 at two lanes (``LLR_CREDITS``, 12 at four lanes and 6 at one), as
       section FIFO depth of the microarchitecture note derives. The slice
       changes with the spine through ``pdcch_pkg``.
     - Global route of the routed top overflows by 71 gcells in the LLR merge
       region, whose FIFOs held about 9,200 flops.
     - Design review DR-13 (no overflow), and run record *Top through
       routing*, section Open: "Overflow-free global route (DR-13): 153
       tracks remain in the LLR region".
   * - Every ``clk``-domain reset synchronizer has five stages, so any
       ``rst_n`` pulse resets the core as a long one does.
     - A short ``rst_n`` pulse could raise ``beam_ready`` before the
       automatic commit, because the port's synchronizer released before the
       reset reached the beam input register. Pulses of one and two cycles did
       so in simulation of the frozen RTL.
     - Interface specification, section Resets, which demanded ``rst_n`` low
       for at least 8 ``clk`` cycles (the demand is dropped), and the
       testbench case reset_pulse, which fails on the frozen RTL with
       "ready high 0 pclk edges after the core reset".
   * - The reader takes the ports of slot ``slot_count mod SLOTS``, and an
       assertion holds ``slot_count`` below ``SLOTS`` (``slice_reader``).
     - With two lanes the unused ``slot_count`` values 2 and 3 indexed past
       ``hold_data``, the RTL gave x there, and the slice's equivalence proof
       let those bits take any value.
     - The tool notes, section Equivalence, which set the slice's unknown
       reference bits to don't care for this index.
   * - The CPE's panel totals are formed in two stages, pair sums of the
       slices' terms and then the total, which makes the round trip 19
       cycles of its 20 (``spine_cpe``).
     - Setup at SS of the routed top: -47.9 ps from the CPE's hold registers
       into the negated totals, whose launching and capturing clock groups
       in the spine came out 43 ps apart.
     - Run record *Top closure*, section CPE sums.
