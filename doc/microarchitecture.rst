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
loop filters. ``spine_llr`` holds one 16-entry FIFO per slice with credit return
and merges the four streams round-robin by beat.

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
| 3     | spine     | total per panel and its negation                           |
+-------+-----------+------------------------------------------------------------+
| 4     | spine     | magnitude, leading one and normalizing shift               |
+-------+-----------+------------------------------------------------------------+
| 5     | spine     | octant fold                                                |
+-------+-----------+------------------------------------------------------------+
| 6-14  | spine     | nine CORDIC iterations                                     |
+-------+-----------+------------------------------------------------------------+
| 15    | spine     | repeater register beside each slice                        |
+-------+-----------+------------------------------------------------------------+
| 16    | slice     | correction port register                                   |
+-------+-----------+------------------------------------------------------------+
| 17    | slice     | distribution register                                      |
+-------+-----------+------------------------------------------------------------+
| 18    | slice     | phase register in each lane of slice_derot                 |
+-------+-----------+------------------------------------------------------------+

The plan's 17 cycles became 18 when placement showed that the normalization
and the fold do not fit one stage at SS, which leaves two cycles of margin.

Assertions in the RTL hold each part: in the slice, at most one cycle from the
accumulators' final value to ``cpe_sum_valid`` and at most three from
``cpe_corr_valid`` to the lanes' phase registers; in the spine, at most fifteen
(fourteen are used) from the arrival of the last needed sum at its input register to
``cpe_corr_valid`` at the slices.
