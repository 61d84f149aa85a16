Early sign-off of the placed levels
===================================

CI runs the sign-off command's early check on each level's placed DEF
(``signoff run signoff/<level>.toml --early build/<level>/place.def``), which
judges the constraints and the taps before routing, with ideal clocks and no
parasitics. The lines below come from a clean run of the CI script at commit
f879fed (the lock check is not applicable outside the project's own checkout,
where the locked limits are not beside it)::

    pdcch_slice
    PASS  placement    2 of 2 items passed, 14 s
    PASS  exceptions   3 of 3 items passed, 160 s
    PASS  constrained  19 of 19 items passed, 161 s
    PASS  sdc          20 of 20 items passed, 162 s
    SIGNOFF PARTIAL pdcch_slice (not signed off): 4 passed

    pdcch_top
    PASS  placement    2 of 2 items passed, 22 s
    PASS  constrained  19 of 19 items passed, 354 s
    PASS  exceptions   3 of 3 items passed, 354 s
            note: not proved here, and so in need of the project's proof or
            assertion: the multicycle paths, or false paths inside one clock,
            at constraints/pdcch_top_func.sdc:114
    PASS  sdc          21 of 21 items passed, 355 s
    SIGNOFF PARTIAL pdcch_top (not signed off): 4 passed

The note points at the top's functional false path to the chains' SI pins. A
scan flop takes SI only while its SE pin is high, SE is ``scan_en``, which the
functional mode holds at 0 by case analysis, and since commit 777c0e7 the
testbench asserts ``scan_en`` and ``test_mode`` low in every run (seen to fail
with ``scan_en`` driven high).

The same run's mutant checks passed at both levels (top 27 of 30 and 17 of 20
in control, slice 26 of 30 and 17 of 20), and its placed timing repeated the
trial placement's figures exactly (slice +17.7 ps, top -29.2 ps). It stopped
at the floorplan check, which still held the spine to the plan's 40 um and
the memories to within 0.01 um of the edges; commit deafd17 fixed both.
