Release 1.1 fixes and layout
============================

Release 1.1 first added the configuration check and ``VERSION`` to the
register bank by a layout ECO on the routed 1.0 top (run record *Release 1.1
ECO*). Four faults of the spine's ``clk`` logic and its assertions, and a
shift-mode check that the constraints claimed and did not make, were then
mended in the same release. The RTL mends change logic outside the register
bank, so the 1.1 top is now laid out again from the patched RTL by the 1.0
top's own flow, and the layout ECO is no longer run.

The faults and their mends
--------------------------

All RTL mends are in ``eco/rtl.patch``. The testbench cases that show each
fault are described in the run record *Release 1.1 tests of four RTL faults*.

- ``CPE_TIMEOUT`` of 0 to 2. The round trip's expiry compared the count with
  2 without regard to ``slices_started``, so a count loaded at 2 or less
  released the symbol before any slice had started it. The correction reached
  no waiting slice and every active slice stopped in its full pass. Expiry is
  now gated by ``slices_started``, like the count itself.
- Commit starved by empty symbols. A symbol with no active carrier is released
  at once, so the slices were idle only in cycles in which the next command was
  forwarded, and a captured commit waited for the end of the stream. The beam
  unit now holds the forward while a captured commit waits
  (``commit_waiting``), so the broadcast starts at the next symbol boundary.
- ``a_corr_tag``. Once the timeout has released a slice's symbol during its
  pilot pass, the next symbol's correction can arrive before the pass ends. The
  assertion now covers only a slice that waits without a correction.
- ``a_round_trip``. The checker ended a collection at the correction and judged
  it against whatever ``open_active`` stood. It now keeps each collection's
  active set and tag from its own open and ends it at the release.
- Torn status snapshot. A core reset dropped the status request while the
  ``pclk`` side could still be about to capture, and the snapshot, gated by
  ``load`` alone, reloaded under it. A load now also waits until the ``pclk``
  side's synchronized request, echoed back through a two-flop synchronizer, is
  seen low. The echo is listed with the other synchronizer crossings.
- ``scan_en`` timed in no mode. Both shift SDCs held it at 1. The shift mode now
  leaves it free, so its paths to every SE pin (scan flops and clock gates) are
  timed with its input delay, and every flop is timed on both of its inputs at
  the 10 ns shift clock. At the top it is timed against ``pclk`` as well, since
  hold is void between the two clocks and the first flat run left the 1,348 SE
  pins of the ``pclk`` chain without a hold check.

Two reset crossings of the shift mode had to be listed once ``scan_en`` was
free: the drop of the commit request by ``presetn`` and by its synchronizer,
which the crossing check now searches through the request synchronizer's data
input.

Shift-mode timing of ``scan_en``
--------------------------------

Flat timing now counts the SE pins and the setup and hold paths that reach
them from ``scan_en``, and fails unless each pin has both with slack of at
least 0. On the 1.0 top's final database with the slice's (``make
flat-timing``):

================================  ==================  ==================
Shift SDC                         SE pins timed       Worst slack, ns
                                  (setup / hold)      (setup SS / hold FF)
================================  ==================  ==================
release 1.0 (``scan_en`` at 1)    0 / 0 of 67,097     fails, untimed
``clk`` reference only            67,097 / 65,749     +0.782 / +0.016
``clk`` and ``pclk`` references   67,097 / 67,097     +0.782 / +0.016
================================  ==================  ==================

The slice's slack check with the new SDC passed in every mode and corner, and
its worst shift-mode setup is now from ``scan_en`` to an SE pin, +1.53 ns at SS
(``signoff run signoff/pdcch_slice.toml --only slack``). Its crossings, sdc,
constrained and exceptions checks passed as well. The 1.0 top's slack and
crossings checks with the new SDC passed too: its worst shift-mode setup is
from ``scan_en`` to an SE pin in the loops, +1.92 ns at SS, and its shift-mode
hold at FF is +3.0 ps, on a functional path that the free ``scan_en`` now
times in the shift mode as well.

The 1.1 layout
--------------

``make eco`` runs the 1.0 top's flow, scripts and settings in an inner make
with the build folder ``build/pdcch_top_eco/layout``, whose design file lists
the patched sources and whose slice folder is the main build's, read as built.
Synthesis of the patched RTL gives 53,256 cells and 16,549 flops (1.0: 51,399
and 16,538). The eleven new flops are the nine of the configuration check and
the two of the echo's synchronizer.

The route stage ended at -43.7 ps setup at SS and -18.0 ps hold at FF (1.0
at this stage: -14.4 and -7.7), and the routed repair closed both, as it does
for 1.0. From the final stage reports:

===============================  ==============  ==============
Figure                           1.0 top         1.1 top
===============================  ==============  ==============
Setup at SS (flops), ps          0.0             0.0
Hold at FF, ps                   +5.0            +4.9
Skew at SS, both levels, ps      65.7            56.7
Tap spread at SS, ps             5.9             3.6
Insertion at SS, ps              399.7 to 465.5  407.6 to 461.7
Hold buffers, share of area      3.56%           4.13%
Cell area, um2                   10,808.9        11,292.6
===============================  ==============  ==============

The release 1.0 DEFs on this machine are unchanged (top c01a8598..., slice
41de8d5b...), and the 1.1 top's final DEF is ec043b5c....

Flat timing of the 1.1 top (``make flat-timing-eco``) passes all four runs:
setup 0.0 ps at SS and hold +5 ps at FF in the functional mode (slice-spine
paths 0.0 ps and +35 ps), and in the shift mode 67,106 of 67,106 SE pins are
timed with setup +0.438 ns at SS and hold +0.040 ns at FF.

Sign-off
--------

A first whole run of the 1.1 level, before the new cases, stopped on the
crossing check: with ``scan_en`` free in the shift mode it searched the commit
request synchronizer's data input there too and found the APB reset's drop of
the request, from ``presetn`` and from its synchronizer. Both are now listed for
the shift mode at both top levels. That run also showed that the pending rows
for the layout ECO's slack and slew no longer held, and they were removed. A
design check with the new cases then refused the bench's first snapshot
checker (run record *Release 1.1 tests of four RTL faults*).

The whole run on the final inputs (``signoff run signoff/pdcch_top_eco.toml -j
6 --record``, 5,051 s to its last check, DRC) gave::

    PASS  slack        45 of 45 items passed, 719 s
    PASS  electrical   13 of 13 items passed, 694 s
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 5051 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail pdcch_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL pdcch_top_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The slice had no whole run of its own on this machine, which the levels check
needs, and without it the power check counted the spine alone (17.2 mW on the
workload at TT, against 461.0 mW for the 1.0 top with its slices). The figures
that ``--record`` wrote were not kept, since the run did not pass.

==================================  ==================  ================
Figure                              1.0 top             1.1 top
==================================  ==================  ================
Setup at SS (lockup latch), ps      0.0                 0.0
Hold at FF, ps                      +3.0                +2.5
Port-register skew, clk at SS, ps   32.5 (limit 33.9)   14.6
Shift setup at SS, ps               -                   +2,480 (scan_en)
IR drop, VDD                        1.095%              1.103%
Mutants caught, all / control       -                   27/30, 17/20
Line / branch coverage              -                   99.77% / 98.99%
==================================  ==================  ================

The six surviving mutants (1, 8, 15, 94, 103 and 111) are those of the
layout ECO's runs, none in the release 1.1 change, and have no test yet.

The slice's whole run with its new shift SDC (``signoff run
signoff/pdcch_slice.toml -j 2 --record``) then gave SIGNOFF PASS with 28
checks, and its record in ``runs/signoff.csv`` now counts 65,504 timed
endpoints (52,886 before, when the shift mode held ``scan_en`` at 1) and 3
exceptions. A run of the 1.1 level's levels and power checks alone after it
(``--only levels,power``) passed both::

    PASS  power        4 of 4 items passed, 415 s
            note: each pdcch_slice counts with the 111.1 mW of its own run
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=461.47

The whole run of the 1.1 level was not repeated after the slice's run, so the
level has no whole run with SIGNOFF PASS and no row in ``runs/signoff.csv``.

``doc/images/pdcch_top_1_1_final.png`` is the 1.1 top's final DEF drawn by
``make eco-picture``.
