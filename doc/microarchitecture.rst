Slice and spine microarchitecture
=================================

This note fixes the signals between the units, so that each unit can be built
and tested on its own. The bundle types (``re_ctx_t``, ``sym_cmd_t``,
``beam_state_t``, ``carrier_setup_t``) are in ``pdcch_pkg``.

Lanes and slots
---------------

The datapath has ``LANES`` lanes. A beat is processed in ``SLOTS = 4/LANES``
consecutive transfers, and lane l of slot s carries port ``p = s*LANES + l``.
Every stream below carries ``LANES`` lanes and a slot number; at four lanes the
slot is always 0. Per-port state (smoother windows, previous pilots) is indexed
by port. Units never stall: a transfer is taken in the cycle its valid is high.

Slice units
-----------

``slice_ctrl`` holds the symbol sequencer, the staging and active configuration,
the two beam-state banks, the pending symbol command and the CPE port registers.

+----------------------+-----+------------------------------------------------------------+
| Signal               | Dir | Meaning                                                    |
+======================+=====+============================================================+
| sym_start            | out | one-cycle pulse when a symbol starts                       |
+----------------------+-----+------------------------------------------------------------+
| cur_cmd              | out | sym_cmd_t of the running symbol, stable until the next     |
|                      |     | sym_start                                                  |
+----------------------+-----+------------------------------------------------------------+
| cur_setup[1:0]       | out | carrier_setup_t of both carriers, active copy              |
+----------------------+-----+------------------------------------------------------------+
| cur_active[1:0]      | out | carrier active in the running symbol                       |
+----------------------+-----+------------------------------------------------------------+
| enable_changed[1:0]  | out | per carrier, three bits: CORESET enable changed by the     |
|                      |     | commit that took effect at sym_start (valid with it)       |
+----------------------+-----+------------------------------------------------------------+
| cur_beam[7:0]        | out | beam_state_t per beam, stable during a symbol              |
+----------------------+-----+------------------------------------------------------------+
| phi[1:0]             | out | correction phase per panel, loaded between the passes      |
+----------------------+-----+------------------------------------------------------------+
| llr_shift            | out | 5 bits                                                     |
+----------------------+-----+------------------------------------------------------------+
| pilot_go, full_go    | out | the reader may take the pilot pass or the full pass        |
+----------------------+-----+------------------------------------------------------------+
| next_valid, next_cmd | out | the pending command, and the NID of both carriers that     |
| next_nid[1:0]        |     | will be active for it, for the DMRS set-up                 |
+----------------------+-----+------------------------------------------------------------+
| dmrs_ready           | in  | the DMRS generator is set up for next_cmd                  |
+----------------------+-----+------------------------------------------------------------+
| pilot_done,          | in  | from the reader: every beat of the pass taken              |
| full_done            |     |                                                            |
+----------------------+-----+------------------------------------------------------------+
| sums_done, sums      | in  | from the chest: final partial sums, 4 x 48 bits            |
+----------------------+-----+------------------------------------------------------------+
| noise_done, noise    | in  | from the chest: noise per carrier at the end of the pass   |
+----------------------+-----+------------------------------------------------------------+
| report_go            | out | the tracker sends its eight reports from the next cycle    |
+----------------------+-----+------------------------------------------------------------+
| tracker_done         | in  | the tracker's sums are final                               |
+----------------------+-----+------------------------------------------------------------+
| llr_done             | in  | from the combiner: the full pass has left the slice        |
+----------------------+-----+------------------------------------------------------------+
| mismatch             | in  | from the reader: length mismatch in this symbol            |
+----------------------+-----+------------------------------------------------------------+

``slice_reader`` takes the RE stream through a skid buffer, counts passes and
beats, maps every beat to its RB, group, owner, beam, panel and REG, completes a
short pass with zero beats and drops the beats of a long one. It holds the LLR
credit count: a full-pass beat at sc 0 of an owned RB is taken only when two
credits are free, and takes them.

+-----------------------+-----+-----------------------------------------------------------+
| Signal                | Dir | Meaning                                                   |
+=======================+=====+===========================================================+
| rd_valid, rd_slot     | out | one transfer per cycle at most                            |
+-----------------------+-----+-----------------------------------------------------------+
| rd_ctx                | out | re_ctx_t                                                  |
+-----------------------+-----+-----------------------------------------------------------+
| rd_data[LANES-1:0]    | out | 24 bits per lane, I in 11:0, Q in 23:12                   |
+-----------------------+-----+-----------------------------------------------------------+
| llr_sent              | in  | from the combiner: a beat left on llr_valid               |
+-----------------------+-----+-----------------------------------------------------------+

The reader holds each beat for ``SLOTS`` cycles and counts the slots in the
two-bit ``slot_count``, which ``rd_slot`` shows. ``rd_data`` takes the ports of
slot ``slot_count mod SLOTS``, so the values that the count never reaches at two
lanes (2 and 3) still select a defined port. An assertion in the reader
(``a_slot_range``) fails if the count ever reaches ``SLOTS``.

``slice_derot`` computes the phase, sine and cosine and the complex product per
lane (``dr_valid``, ``dr_slot``, ``dr_ctx``, ``dr_data[LANES-1:0]`` of 26 bits,
I in 12:0 and Q in 25:13).

``slice_chest`` holds the DMRS generator, LS, the delay lines, the smoother,
the history memories and their counts, the time filter, the interpolation, the
CPE accumulators and the noise sum. Towards the combiner it passes every
full-pass beat in order (``ch_valid``, ``ch_slot``, ``ch_ctx``, ``ch_d`` 26 bits
per lane, ``ch_h`` 28 bits per lane with the interpolated estimate, I in 13:0).
Towards the tracker it passes every pilot-pass pilot (``tk_valid``, ``tk_slot``,
``tk_ctx``, ``tk_h`` and ``tk_h1`` of 28 bits per lane, ``tk_count`` of 2 bits,
and ``tk_freq``, the Q half of its CPE term per lane, so that the tracker needs
no multipliers of its own for the frequency figure).

The history memory of carrier c and port p holds at address ``66*j + rb`` the
word of CORESET j and RB rb: H1 I in 15:0, H1 Q in 31:16, H2 I in 47:32, H2 Q in
63:48, each sign-extended from 14 bits. A value read from an occasion that is not
counted valid is replaced by zero before use, so unwritten words never reach the
arithmetic.

``slice_combiner`` combines the two ports of the owner's panel for every data
RE, forms the LLRs, packs each REG into two beats and drives the ``llr_`` ports.
It pulses ``llr_sent`` for every beat and ``llr_done`` after the pass's last beat.

``slice_tracker`` accumulates the four tracking figures per beam in the pilot
pass and sends the eight reports after ``report_go``.

Spine units
-----------

``spine_beam`` holds the beam command input register and forwards commands as
``sym_`` to the four slices, with the apply bit and the tag. ``spine_regs`` holds
the APB slave, the four-phase commit and status crossings, the core shadow copy
and the configuration broadcast. ``spine_cpe`` collects sums, applies the
timeout and returns the correction. ``spine_loops`` adds the reports and runs the
loop filters. ``spine_llr`` holds one FIFO per slice with credit return,
merges the four streams round-robin by beat and drives the AXI4-Stream output.

LLR merge
---------

Each slice sends LLR beats only against credits. The reader takes two credits
at sc 0 of every owned RB of the full pass, one for each beat of the REG, and
the spine returns a credit whenever a beat leaves that slice's FIFO. A FIFO
therefore never holds more beats than its slice has credits, and its depth is
the credit count after reset (``LLR_CREDITS`` in ``pdcch_pkg``).

The round-robin grant is registered and formed a cycle ahead from the next
FIFO occupancy. Each FIFO's read pointer is one-hot, so the granted beat is an
AND-OR of registered selects. It moves into an output pair of two registers,
which are written and read in turn. A beat moves whenever the pair has a free
entry at the start of the cycle, so the FIFO pops and the clock gates of the
pair never depend on ``llr_tready``.

``llr_tready`` reaches 18 one-bit flops and nothing else: ``beat_valid``,
``pair_full`` and sixteen copies of the read select. Each output port is one of
the two entries behind a 2:1 multiplexer, and each copy of the select drives
the multiplexers of about ten ports, so no buffer tree sits between the select
and the pins. With three copies, synthesis estimated the select-to-port paths
125 to 134 ps late and gave up on the clock for the whole top. The keep field is
stored as 16 bits in each entry for the same reason. ``llr_tvalid`` is
``beat_valid`` gated by the port's own reset synchronizer.

With ``llr_tready`` held high the pair holds one beat and passes one a cycle.
When ``llr_tready`` falls, the second entry takes the beat that was already on
its way, and after the stall the pair sends on without a gap.

FIFO depth
~~~~~~~~~~

The depth must keep the reader from ever waiting for credits while
``llr_tready`` is high, which is what full throughput asks. Three figures set
it:

- ``P``, the shortest time between two reservations of one slice. An owned RB
  is twelve beats and the reader takes one beat every ``SLOTS`` cycles, so
  ``P = 12 x SLOTS``.
- ``L``, the credit loop, from the reservation to the cycle that the REG's
  second credit reaches the reader. A reservation made ``k`` periods earlier
  still holds its two credits when ``k x P <= L``.
- two credits for the reservation itself.

The depth is therefore ``2 x (floor(L / P) + 1)``. The loop has three parts:

- The slice. The reader takes sc 11 of the RB ``11 x SLOTS`` cycles after the
  reservation when the beats come without gaps (a gap delays the next
  reservation by as much). The datapath from the reader to the REG's second
  beat on ``llr_valid`` never stalls. The testbench's workload run gives 45, 56
  and 78 cycles of datapath at four, two and one lanes, so 56, 78 and 122 in
  all.
- The spine, 6 cycles without contention: the input register beside the
  slice, the push register, the FIFO entry, the credit register, the credit
  repeater beside the slice and the slice's port register.
- The round-robin wait. At worst all four slices finish a REG together. Their
  eight beats leave one a cycle, and the last second beat, which arrived
  ``SLOTS`` cycles after the first beats, leaves 7 cycles after them, so it
  waits ``7 - SLOTS`` cycles. The previous REG's beats have left long before,
  because ``P`` is at least 12 cycles.

+-------+--------+-------+-------+------+-----+------------------+-------+----------------------+
| LANES | P      | Slice | Spine | Wait | L   | Reservations     | Depth | Largest L in the     |
|       |        |       |       |      |     | held, floor(L/P) |       | testbench            |
+=======+========+=======+=======+======+=====+==================+=======+======================+
| 4     | 12     | 56    | 6     | 6    | 68  | 5                | 12    | 65                   |
+-------+--------+-------+-------+------+-----+------------------+-------+----------------------+
| 2     | 24     | 78    | 6     | 5    | 89  | 3                | 8     | 87                   |
+-------+--------+-------+-------+------+-----+------------------+-------+----------------------+
| 1     | 48     | 122   | 6     | 3    | 131 | 2                | 6     | 131                  |
+-------+--------+-------+-------+------+-----+------------------+-------+----------------------+

At the built two lanes the depth is 8, where it was 16. The loop of 89 cycles
leaves 7 cycles before a fourth reservation would be held, which is the
latency that the slice's datapath can still gain without a deeper FIFO. The
four FIFOs hold 4 x 8 x 141 = 4,512 flops instead of 9,024, and the spine
synthesizes to 45,325 cells and 16,103 flops instead of 51,995 and 20,418.

Nothing else needs depth. The four slices together produce at most eight beats
in ``P`` cycles, a third of the output's one beat a cycle at two lanes and two
thirds at four. While ``llr_tready`` is low the output pair and the FIFOs fill
up to the credits, or two beats short for a slice whose last reserved REG needs
the first pilot of the next RB (6 of 8 at two lanes, 10 of 12 at four), because
its reader holds that pilot back until credits return. Each reader then holds
``re_ready`` low at sc 0 of its next owned RB. That stall needs only the two credits of one REG.

Core reset
----------

``rst_n`` is asserted asynchronously into four ``reset_sync`` instances on
``clk``: the core synchronizer (``u_core_reset_sync``) and one beside each group
of ready ports (``re<n>_ready``, ``beam_ready``, ``llr_tvalid``). Each has
``CORE_RESET_STAGES = 5`` stages, all cleared at once, so its output stays low
for at least five ``clk`` edges after any assertion of ``rst_n``, however short.
The core synchronizer feeds a pipeline of plain registers, and every reset in
the core is synchronous behind it. The slices get the reset one stage earlier
than the spine's units, so they leave reset first.

The table gives the cycles in which each reset is low after a pulse that
clears the synchronizers in cycle 0 and is gone before the next edge. A longer
pulse stretches every row by the same number of cycles.

+-----------------------------------------------+-----------------+------------------------+
| Signal                                        | Low in cycles   | Flops reset at edges   |
+===============================================+=================+========================+
| synchronizer outputs, ready gates             | 0 to 4          |                        |
+-----------------------------------------------+-----------------+------------------------+
| ``reset_pipe_n[0]``, ``reset_pipe_n[2]``      | 1 to 5, 3 to 7  |                        |
+-----------------------------------------------+-----------------+------------------------+
| slice ``rst_n`` pin                           | 1 to 6          |                        |
+-----------------------------------------------+-----------------+------------------------+
| slice unit resets                             | 2 to 7          | 3 to 8                 |
+-----------------------------------------------+-----------------+------------------------+
| spine unit resets (``reset_beam_n`` and the   | 4 to 8          | 5 to 9                 |
| others)                                       |                 |                        |
+-----------------------------------------------+-----------------+------------------------+

The ready gates open in cycle 5, after edge 5 has cleared every ready register
behind them (``ready_q`` of the beam input, ``re_ready_q`` of each RE skid
buffer and ``beat_valid`` of the LLR output). Those registers stay low until
the automatic commit has reached the spine and the slices, as after a long
reset. With two stages the gates opened in cycle 2, and a pulse of one or two
cycles let ``beam_ready`` rise before the beam input had been reset. The
synchronizers are not scanned, and ``test_mode`` passes ``rst_n`` straight
through them.

Round-trip cycle budget
-----------------------

+-------+-----------+------------------------------------------------------------+
| Cycle | Place     | Register                                                   |
+=======+===========+============================================================+
| 0     | slice     | final partial sum in the CPE port register                 |
+-------+-----------+------------------------------------------------------------+
| 1     | spine     | input register beside the slice                            |
+-------+-----------+------------------------------------------------------------+
| 2     | spine     | registers at spine_cpe, each slice's two carriers added    |
+-------+-----------+------------------------------------------------------------+
| 3     | spine     | sums of slices 0 and 1 and of slices 2 and 3, per panel,   |
|       |           | and their negations                                        |
+-------+-----------+------------------------------------------------------------+
| 4     | spine     | total per panel and its negation                           |
+-------+-----------+------------------------------------------------------------+
| 5     | spine     | magnitude, leading one and normalizing shift               |
+-------+-----------+------------------------------------------------------------+
| 6     | spine     | octant fold                                                |
+-------+-----------+------------------------------------------------------------+
| 7-15  | spine     | nine CORDIC iterations                                     |
+-------+-----------+------------------------------------------------------------+
| 16    | spine     | repeater register beside each slice                        |
+-------+-----------+------------------------------------------------------------+
| 17    | slice     | correction port register                                   |
+-------+-----------+------------------------------------------------------------+
| 18    | slice     | distribution register                                      |
+-------+-----------+------------------------------------------------------------+
| 19    | slice     | phase register in each lane of slice_derot                 |
+-------+-----------+------------------------------------------------------------+

The plan's 17 cycles became 18 when placement showed that the normalization
and the fold do not fit one stage at SS, and 19 when the routed top missed
setup by 40 ps at SS on the four-term total, whose launching and capturing
clock groups in the spine came out 43 ps apart. That leaves one cycle of
margin.

Assertions in the RTL hold each part: in the slice, at most one cycle from the
accumulators' final value to ``cpe_sum_valid`` and at most three from
``cpe_corr_valid`` to the lanes' phase registers; in the spine, at most fifteen
(all fifteen are used) from the arrival of the last needed sum at its input register to
``cpe_corr_valid`` at the slices.
