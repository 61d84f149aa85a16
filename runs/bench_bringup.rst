Testbench bring-up
==================

We ran the eleven testbench cases against the first complete RTL of both
levels, in Verilator through the sign-off command
(``signoff run signoff/pdcch_top.toml --only lock,design,bench``) and in the
four-state simulator. Three faults came out, one in the specification, one in a
case and one in the RTL's assertions.

Deadlock in durations and edges
-------------------------------

Both cases stopped with ``beam_ready`` low (durations at op 39 after 240 LLR
beats, edges at op 43 after 192). Slices 0 and 1 had finished the round trip of
symbol 1 while slice 2 was still in the full pass of symbol 0 with command 1
pending. The loop update of symbol 1 then went to every slice and replaced the
beam state of symbol 0 that slice 2 needs to start symbol 1, so slice 2 never
started it and the spine never forwarded command 2.

The spine now holds the loop update until every slice has started the released
symbol, and the interface specification says so (section Slice sequence per
symbol). The same review moved the start of the round-trip timeout to the
moment every slice has started the symbol, because in sustained traffic a
command is forwarded a whole full pass before the slices start it.

Withheld case
-------------

The case held slice 3 with ``RE_HOLD`` after waiting for symbol 0's LLRs. By then
every slice had taken the first beats of burst 1 into its skid buffer, which the
interface allows, so the hold landed on burst 2 and carrier 2 differed at beat 72
(by one LSB in a few LLRs). The generator now issues the hold while burst 0 is
still in its full pass. A first attempt, issuing it right after command 0, held
burst 0 instead and ran into the watchdog at op 38.

Assertions during reset
-----------------------

In the four-state simulator every run printed BENCH PASS but exited 1, because
``a_no_collision`` in the delay-line memory wrapper fired at 339 ps and 1,017 ps,
before reset had reached the slices. The spine now gates each slice's reset with
its synchronizer output, so the slices see a known reset from the first clock
edge.

Result
------

+----------------------+----------------+------------------------+
| Tree                 | Verilator      | Four-state simulator   |
+======================+================+========================+
| first complete RTL   | 8 of 11 pass   | 11 print BENCH PASS,   |
|                      |                | every run exits 1      |
+----------------------+----------------+------------------------+
| commit a3449a6       | 11 of 11 pass  | not run                |
+----------------------+----------------+------------------------+
| commit b10bd4e       | 11 of 11 pass  | 11 of 11 pass          |
+----------------------+----------------+------------------------+

The workload prints ``FIGURE symbol_cycles 4058`` at two lanes (commit
f4477f1), 2,029 when normalized to four lanes, against the limit of 2,100. The
eleven Verilator runs take about 7 s together.
