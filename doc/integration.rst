Integration notes
=================

``pdcch_top`` is delivered to chip integration as a hard block of
324.864 x 367.998 um in ASAP7. It demodulates the PDCCH of up to eight
carriers and is placed between the front end's symbol memory (north), beam management and the
APB fabric (west) and the PDCCH decoder (south). It has one core clock at
1474.56 MHz, an APB clock at 100 MHz and a single supply (VDD and VSS). Inside
it are four hardened slices and a soft spine, as described in the
specification.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - View
     - Level
     - Corners or modes
     - Use
   * - GDS
     - ``pdcch_slice``
     -
     - merged into the top GDS
   * - LEF abstract
     - ``pdcch_slice``
     -
     - placement and routing of the top
   * - Liberty timing model
     - ``pdcch_slice``
     - SS and FF
     - top timing with the slice as a block
   * - GDS
     - ``pdcch_top``, slices merged
     -
     - chip assembly
   * - Netlists
     - ``pdcch_slice``, ``pdcch_top``
     -
     - gate-level simulation, equivalence and timing
   * - SPEF
     - ``pdcch_slice``, ``pdcch_top``
     - per extraction corner
     - flat timing across both levels
   * - SDC
     - ``pdcch_slice``, ``pdcch_top``
     - ``func`` and ``shift``
     - timing of each level
   * - Slice port budgets
     - ``pdcch_slice``
     - ``func``
     - the slice's share of each boundary path
   * - Flat timing report
     - both levels with SPEF
     - both modes, SS and FF
     - the check of the slice-spine paths

The memories have a typical view only. The slice's Liberty model and every
timing figure through a memory rest on that view, derated by 10% either way,
and are estimates. Until the block is signed off, the README says so and the
pending list in ``signoff/`` gives each open miss with its figure.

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

Resets
------

``rst_n`` and ``presetn`` may be asserted at any time and in any order. Each is
asserted asynchronously and released through a synchronizer on its clock.
The flops behind them reset synchronously, and ``clk`` and ``pclk`` must run
while their reset is low and when it is released.

+-------------------+----------------------------------------------------------------------+
| Reset             | Effect when asserted alone                                           |
+===================+======================================================================+
| ``rst_n``         | Clears the core of the spine and the slices. The APB registers keep  |
|                   | their contents. After release the core commits them again on its     |
|                   | own, and ``beam_ready`` and every ``re<n>_ready`` stay low until     |
|                   | that commit has reached the spine and all slices.                    |
+-------------------+----------------------------------------------------------------------+
| ``presetn``       | Clears the APB registers. The core keeps running on its shadow copy. |
|                   | A commit whose broadcast has not started is cancelled, and           |
|                   | ``apb_pready`` is low until the reset is released.                   |
+-------------------+----------------------------------------------------------------------+

No port accepts a transfer while the logic behind it is in reset. The interface
specification (section Resets) gives the full rules. At power-up we assert
both resets, start both clocks and release them. Software then waits until
the configured bit of ``COMMIT`` reads 1 before it programs the block.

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

Power
-----

The block's grid ends in M8 and M9 meshes. The slice's supply pins are its
M6 straps, which the top's M7 straps connect. The chip supplies VDD and VSS to
the M9 mesh from bumps placed at the pitch derived from the block's drop
analysis, or closer. The pitch is entered in the run table once the top's drop
analysis has run.

The block's static drop limit is 3% per rail, measured from the bumps. Drop in
the package and in the chip's supply above the bumps is not part of it.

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
