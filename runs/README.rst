Run table
=========

One row per run that decided something. Slack is setup at SS with the
functional SDC (5% derates, 20 ps uncertainty), in ps; TNS in ns; hold is the
worst hold slack at SS. Synthesis figures are the synthesis estimate (wires by
fanout, before repair); placed figures use parasitics estimated from placement
with scan flops swapped in and ideal clocks. A dash means the stage was not
reached or the figure not taken. From the top's route trial on, hold is the
worst hold slack at FF, and the slice's sign-off row gives the sign-off
command's own figures. The top's trials ran on edits that commit 88368f4
holds, each with the ones before it.

+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| Run                  | Commit  | Level  | Stage       | WNS     | TNS     | Hold   | Overflow | DRC | Cells / area (um2)   |
+======================+=========+========+=============+=========+=========+========+==========+=====+======================+
| lanes, LANES = 4     | ebd171a | slice  | synthesis   | -87     | -       | -      | -        | -   | 76,587 / 16,642      |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| lanes, LANES = 2     | ebd171a | slice  | synthesis   | -65     | -       | -      | -        | -   | 62,925 / 14,871      |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| lanes, LANES = 1     | ebd171a | slice  | synthesis   | -47     | -       | -      | -        | -   | 41,294 / 12,001      |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| first top synthesis  | ebd171a | top    | synthesis   | -166    | -52.8   | -      | -        | -   | 55,586 / 9,235       |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| slice timing, round 1| f4477f1 | slice  | synthesis   | -119    | -       | -      | -        | -   | 64,631 / -           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| trial placement 1    | d8da2f0 | slice  | placement   | -161.5  | -110.6  | -7.9   | -        | -   | 64,631 / -           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| trial placement 1    | d8da2f0 | top    | placement   | -936.3  | -199.7  | 12.3   | -        | -   | 55,081 / -           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| CPE combiner         | b10bd4e | unit   | synthesis   | -117.1  | -3.1    | -      | -        | -   | 8,257 / 1,140        |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| slice timing, round 2| f676ed2 | slice  | placement   | -165.3  | -56.3   | -      | -        | -   | 64,551 / 15,335      |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| placement with repair| f28da37 | slice  | placement   | +20.1   | 0       | +12.0  | -        | -   | 64,551 / -           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, spine 51.84 um  | 4fdbf2b | top    | placement   | -29.3   | -0.09   | +12.4  | -        | -   | 56,186 / -           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| no tracking I fields | 431b0ca | slice  | placement   | +18.9   | 0       | +10.1  | -        | -   | 58,707 / 14,521      |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| trial placement      | 5cec092 | slice  | placement   | +17.7   | 0       | +10.8  | -        | -   | 58,707 / -           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| trial placement      | 5cec092 | top    | placement   | -29.2   | -0.06   | +12.4  | -        | -   | 56,308 / -           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| slice route trial    | 204e28e | slice  | GDS         | +8.0    | 0       | +24.6  | 0        | 0   | 64,135 / 10,606      |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| slice on tracks      | 9b59d17 | slice  | GDS         | +9.3    | 0       | +26.2  | 0        | 0   | 58,707 / -           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top clock trial      | 5cec092 | top    | grt         | -85.6   | -       | -63.8  | 13,433   | -   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, scan by group   | 88368f4 | top    | cts         | -16.8   | -0.03   | +27.9  | -        | -   | - / 12,381           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, keep-outs       | 88368f4 | top    | grt         | -138.5  | -19.68  | -12.1  | 441      | -   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top route trial      | 88368f4 | top    | route       | -66.9   | -11.89  | -23.5  | -        | 11  | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top final build      | fede2cf | top    | route       | -32.1   | -0.79   | -23.7  | 153      | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top final build      | fede2cf | top    | eco, GDS    | -49.0   | -1.82   | -22.7  | -        | 0   | 69,582 / 12,347      |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| slice sign-off       | fede2cf | slice  | sign-off    | +7.9    | 0       | +6.5   | -        | 0   | 64,708 / 9,850       |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| slice budgets, rd 2  | 3d248b5 | slice  | GDS         | -1.2    | -0.001  | +7.0   | -        | 0   | - / 9,889            |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top closure fixes    | b7783c7 | top    | route       | -47.9   | -2.51   | -      | 46       | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top closure fixes    | b7783c7 | top    | eco, GDS    | -47.7   | -       | +5.2   | -        | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, CPE stage       | de44c5b | top    | route       | -18.5   | -0.56   | -      | 18       | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, hold guard 12   | 463fe87 | top    | route       | -4.1    | -0.01   | -9.2   | 2        | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, ECO margin 15   | 89493ba | top    | eco, GDS    | -11.5   | -0.02   | +4.8   | -        | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top slack check      | 89493ba | top    | sign-off    | 0.0     | 0       | +3.6   | -        | -   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| slice, M5 at 2.7 um  | 29de2c5 | slice  | sign-off    | +13.4   | 0       | +0.9   | -        | 0   | 58,887 / 10,302      |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, closed flow     | 5cdd992 | top    | eco, GDS    | -13.9   | -0.21   | -25.3  | -        | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, RE hold guard 30| b82a407 | top    | eco, GDS    | -9.6    | -0.09   | +5.1   | 1        | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top slack check      | b82a407 | top    | sign-off    | -6.7    | -0.03   | +1.9   | -        | -   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, loops on one tap| e4b3ea7 | top    | eco, GDS    | -1.1    | -0.001  | +0.3   | 3        | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top slack check      | e4b3ea7 | top    | sign-off    | -0.1    | -0.0001 | +0.9   | -        | -   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, threshold swap  | df83d9d | top    | eco, GDS    | -0.0    | 0       | +0.3   | 3        | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top whole run        | df83d9d | top    | sign-off    | 0.0     | 0       | +0.9   | -        | 0   | - / 11,050           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| slice, pin buffers   | 28c0d12 | slice  | sign-off    | +7.3    | 0       | +8.7   | -        | 0   | 58,614 / 10,227      |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top, pin buffers     | 28c0d12 | top    | eco, GDS    | -0.0    | 0       | +5.0   | 8        | 0   | -                    |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top whole run        | 28c0d12 | top    | sign-off    | 0.0     | 0       | +3.0   | -        | 0   | - / 10,810           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top 1.1, laid out    | b4ed740 | top 1.1| route       | -43.7   | -1.12   | -18.0  | -        | -   | 53,256 / -           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+
| top 1.1, laid out    | b4ed740 | top 1.1| eco, GDS    | -0.0    | 0       | +4.9   | -        | 0   | - / 11,293           |
+----------------------+---------+--------+-------------+---------+---------+--------+----------+-----+----------------------+

Records
-------

- *Lane counts*: the first synthesis at one, two and four
  lanes, the throughput of each and the choice of two lanes.
- *Testbench bring-up*: the deadlock between the loop
  update and a slow slice, the withheld case and the assertions during reset.
- *CPE combiner at SS*: slack per round-trip stage.
- *Review cases against the testbench*: each second-review rule removed in a
  copy of the design, and the runs that catch it.
- *Trial placement*: both levels placed at full size, from -161.5 and -936.3 ps
  to +17.7 and -29.2 ps.
- *Slice through routing*: the slice's clock tree, routing and GDS.
- *Top clock tree and global route*: the H-tree, tap spread and the channel
  congestion of DR-13.
- *Early sign-off of the placed levels*: excerpts of the sign-off command's
  early check on both placed levels.
- *Top through routing*: channel keep-outs, scan chains by clock group, the
  H-tree's legs and routes, the routed ECO and the top's GDS.
- *Whole sign-off runs*: the sign-off command's whole runs on both levels.
- *Top closure*: the beam command's registers moved into the spine, the LLR
  output and FIFO depth, the CPE sums and the CPE totals' stage, the routed
  ECO's setup margin, the don't-use fix and the tap spread, with the builds
  from fede2cf to 89493ba, and the top rebuilt on the slice with 2.7 um
  straps (scan quadrants, signals off M7, the pclk tree's spacing, the second
  trim and the RE inputs' hold guard) up to b82a407, and the loops on one tap
  and the ECO's threshold swap that closed it at df83d9d; the buffers at
  the slice's input pins (28c0d12) and two more tries at the global-route
  overflow.
- *Slice port budgets from flat timing*: the budgets per interface from two
  rounds of flat timing, and the slice closed to them.
- *Top static drop*: where the top's drop accrued layer by layer, and the
  denser vias and meshes that took it from 2.158% to 1.081%.
- *Scan chain balance*: the slice chains continued through the spine with
  lockup latches, from 6,361 to 1,980 flops in the longest chain.
- *Slice mutant survivors*: each of the slice's surviving mutants, the test
  that kills it or the reason it cannot be told apart.
- *Clock, boundary hold, round trip and density of the final layouts*: the
  H-tree, hold across the slice boundaries, the CPE round trip per stage and
  the slice's density, on the build of fede2cf.
- *Release 1.1 ECO*: the configuration check put into the routed 1.0 top by a
  layout ECO, its derivation, its repair tries and its sign-off run; replaced
  by the next record.
- *Release 1.1 fixes and layout*: the four RTL faults and the shift-mode
  check of ``scan_en``, their mends, and the 1.1 top laid out again.
- *Release 1.1 tests of four RTL faults*: the testbench cases of those
  faults, before and after the mends.
