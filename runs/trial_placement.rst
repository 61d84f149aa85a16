Trial placement
===============

Both levels were synthesized at full size and placed on their designed
floorplans with scan flops swapped in and the chains stitched, and the placed
timing was read at SS with the functional SDC (5% derates, 20 ps setup
uncertainty, ideal clocks, parasitics estimated from placement) by
``make timing-slice`` and ``make timing-top``. The target for this trial was a
worst setup slack no worse than -34 ps (5% of 678 ps) at both levels.

First placement
---------------

The first run (commit d8da2f0, ``LANES = 2``) placed the slice at 68.6% on a
137.81 x 179.28 um outline (1.301:1) and the top on a 319.25 x 376.08 um die
with a 40.18 um spine and a 9.84 um channel. Timing was far off::

    pdcch_slice  worst slack max -161.5   tns max -110606.7   worst slack min -7.9
    pdcch_top    worst slack max -936.3   tns max -199683.7   worst slack min 12.3

The slice's misses were spread over the tracker (-161.5 ps), combiner, derotator
and chest: products of 13 x 14 bits followed by a sum in one stage, and wide
selects with high fanout. The top's were the reset synchronizer driving the
ready outputs directly (-519 ps at ``re<n>_ready``), functional-mode paths to
``scan_out`` and into the slices' ``scan_in`` (-751 and -693 ps), and the CPE
sums carried from the slice edges to the spine centre through an adder.

Fixes
-----

- Slice RTL (commits f4477f1 and f676ed2): partial products summed by weight in
  their own stage, rounding and saturation in their own stages, one-hot selects
  registered ahead, the tracker's frequency terms taken from the chest's CPE
  terms. Placed slack barely moved (-165.3 ps) but TNS halved.
- Placement now ends with the flow's own setup repair on the legal placement
  (commit f28da37). That repair first saw 14,194 failing endpoints, almost all
  scan-enable pins: the flow leaves ``scan_en`` free for hold repair of shift
  paths, and its paths to every SE pin were being held to the functional
  clock. The flow's copy of the functional SDC now takes them out of setup
  (sign-off holds ``scan_en`` at 0 in func and times it at 10 ns in shift).
- Spine and top RTL (commit 322d5d0): ready outputs and the LLR output with
  their own reset synchronizers, local reset copies, a registered one-hot grant
  in the LLR merge, one-hot symbol decode, loop reports added before the total,
  enable-free repeaters and a separate stage for the CPE total's magnitude.
  The top's functional SDC bounds the resets only to the synchronizers and
  takes scan paths out of functional setup.
- The spine is 51.84 um wide instead of 40 (commit 4fdbf2b). It synthesizes to
  about 55,000 cells against the plan's 30,000, and its fences needed 476 um of
  height where 362 um were free.

Result
------

Commit 5cec092 gives these figures (the slice without
the tracker's unused I fields, 6 threads)::

    pdcch_slice  worst slack max 17.7     tns max 0.0         worst slack min 10.8
    pdcch_top    worst slack max -29.2    tns max -63.6       worst slack min 12.4

+-------------------------+------------------+------------------+
|                         | Slice            | Top              |
+=========================+==================+==================+
| Synthesized cells       | 58,707           | 56,308           |
+-------------------------+------------------+------------------+
| Flops (all scan)        | 12,550           | 20,418           |
+-------------------------+------------------+------------------+
| Placed cells            | 60,407           | 63,036           |
+-------------------------+------------------+------------------+
| Placed utilization      | 65.9%            | -                |
+-------------------------+------------------+------------------+
| Outline                 | 137.81 x 179.28  | 330.91 x 376.08  |
|                         | um               | um               |
+-------------------------+------------------+------------------+
| Placed WNS / TNS        | +17.7 ps / 0     | -29.2 ps /       |
|                         |                  | -0.06 ns         |
+-------------------------+------------------+------------------+
| Failing endpoints       | 0                | 3                |
+-------------------------+------------------+------------------+
| Worst hold (SS, ideal)  | +10.8 ps         | +12.4 ps         |
+-------------------------+------------------+------------------+

The three failing endpoints at the top are the CPE combiner's CORDIC angle
registers (``z[3]`` and ``z[4]``): the add of an arctangent constant was built
as a chain of majority and full-adder cells that reaches 645 ps::

    u_spine.u_cpe.g_total[1].u_cordic.z[2][1]/QN    79.3
    ... 14 cells (NOR2, OA21, AO22, MAJ, FAx1) ...
    u_spine.u_cpe.g_total[1].u_cordic.z[3][15]/D   644.5   required 615.3   slack -29.2

Both levels are inside the trial's 34 ps. The whole block synthesizes to
4 x 58,707 + 56,308 = 291,136 cells, 0.4% over the planned 290,000.

Not checked here: hold after the clock tree, the shift mode, timing with a
routed slice's views at the top, and SLVT (none is used: repair swaps only
between RVT and LVT). The top's placed slack varied by up to 40 ps between
runs whose only changes lay in the slice or elsewhere in the spine, because
every rerun of synthesis and placement draws the cells anew, so a single run
within 34 ps is only a little inside the target.
