Fixed-point algorithm
=====================

This note defines every arithmetic step of Boracay-PDCCH exactly enough for a
bit-exact model. The reference model in ``model/`` follows it line by line, and
the RTL must give the same LLR and status streams. Where a step is given as
arithmetic on integers, the RTL may use any width that cannot overflow for the
stated input ranges. Latency is free everywhere. Only values and the order
rules of the interface specification are fixed.

Notation
--------

- ``x >>> n`` is an arithmetic right shift (floor division by 2^n).
- ``rnd(x, n)`` is ``(x + 2^(n-1)) >>> n`` for n >= 1, and ``x`` for n = 0.
- ``satN(x)`` clamps x to the N-bit two's complement range.
- ``wrap16(x)`` is ``x mod 2^16``, read as unsigned unless stated.
- Complex values are written ``(I, Q)``. ``conj`` negates Q.
- ``cmul(a, b) = (aI*bI - aQ*bQ, aI*bQ + aQ*bI)`` on integers.
- ``cmulc(a, b) = a * conj(b) = (aI*bI + aQ*bQ, aQ*bI - aI*bQ)``.
- A phase is an unsigned 16-bit fraction of a turn (65536 = 360 degrees).

Resource grid and passes
------------------------

A carrier has ``G`` 6-RB groups (1 to 11, set in its carrier register), so
``N_RB = 6*G`` resource blocks and ``12*N_RB`` subcarriers. Subcarrier ``k`` of a
carrier lies in RB ``rb = k / 12`` at position ``sc = k % 12``, and in group
``g = rb / 6``. The DMRS subcarriers are ``sc`` = 1, 5 and 9. Pilot ``m`` of a
carrier lies at ``k = 12*(m/3) + 1 + 4*(m%3)``, and pilot ``j`` of a group
(0 to 17) is pilot ``m = 18*g + j``.

A carrier is *active* in a symbol when at least one of its enabled CORESETs
covers that symbol (``first <= l < first + duration``). A slice's burst holds
its active carriers in order (carrier 2s, then 2s+1). The pilot pass carries
``3*N_RB`` beats per active carrier (pilots in order of m), the full pass
``12*N_RB`` beats (subcarriers in order of k). A beat holds one RE of each
of the four ports.

Group ownership. Group g of a carrier belongs, in symbol l, to the
lowest-numbered enabled CORESET ``c`` of that carrier that covers symbol l and
whose range ``start <= g < start + groups`` contains g. A group with no owner
produces no LLRs, adds nothing to any sum and is not read from or written to
history. Its REs are still taken from the burst and derotated with beam 0's
state, and their results are dropped.

The owner's beam ``b`` (its TCI field) selects the beam state, and the symbol
command's panel map gives its panel ``P = panel[b]``. The panel's ports are
``2P`` and ``2P+1``.

Beam state
----------

Each of the eight beams has a start phase ``theta[b]`` (16-bit phase), a
ramp ``tau[b]`` (16-bit phase per subcarrier, signed) and a Doppler class
``cls[b]`` (0 to 3). All are zero after core reset. The slices use, for every
RE of symbol n, the state that the loops computed from symbol n-1 (for the
first symbol after reset, the reset state).

Derotation
----------

For RE k of a carrier, in a group owned by a CORESET with beam b and panel P:

::

    Theta = wrap16(theta[b] + k*tau[b] + phi[P])

``phi[P]`` is 0 in the pilot pass and the correction returned for panel P in
the full pass. ``k*tau[b]`` is taken modulo 2^16 with tau as a signed value.

Sine and cosine come from a 12-iteration CORDIC in rotation mode:

::

    x = 1243 ; y = 0 ; z = Theta[13:0]            (0 to 16383, in a signed register)
    for i in 0 .. 11:
        if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
        else:      x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
    q = Theta[15:14]
    (c, s) = (x, y)    if q == 0
             (-y, x)   if q == 1
             (-x, -y)  if q == 2
             (y, -x)   if q == 3

``ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]``, which is
``round(65536 * atan(2^-i) / (2*pi))``. x and y stay within 13 bits signed. With
no guard bits the result lies within 7 LSB of ``round(2047*cos)`` and
``round(2047*sin)``, which the reference model checks over all phases.

The derotated sample of port p multiplies the received sample by
``exp(-j*Theta)``:

::

    d = (sat13(rnd(yI*c + yQ*s, 11)), sat13(rnd(yQ*c - yI*s, 11)))

with ``(yI, yQ)`` the 12-bit input of that port.

DMRS sequence
-------------

The sequence of 38.211 section 7.4.1.3.1 is generated from the carrier's
scrambling identity ``NID`` (16 bits, carrier register), the slot ``ns``
(0 to 79) and the symbol ``l`` (0 to 13) of the symbol command:

::

    cinit = (2^17 * (14*ns + l + 1) * (2*NID + 1) + 2*NID) mod 2^31

``x1(0) = 1``, ``x1(1..30) = 0``, ``x2(i) = bit i of cinit``, and for n >= 0
``x1(n+31) = x1(n+3) ^ x1(n)``,
``x2(n+31) = x2(n+3) ^ x2(n+2) ^ x2(n+1) ^ x2(n)``,
``c(n) = x1(n+1600) ^ x2(n+1600)``. Pilot m of the carrier uses
``sI = 1 - 2*c(2m)`` and ``sQ = 1 - 2*c(2m+1)``. The sequence counts from the
carrier's first RB, so pilot m always takes bits 2m and 2m+1.

Least squares
-------------

At a pilot RE with derotated sample d of port p:

::

    h = (sI*dI + sQ*dQ, sI*dQ - sQ*dI)              (14 bits signed)

This is ``d * conj(s)`` without the 1/sqrt(2) of the QPSK symbol.

History and valid occasions
---------------------------

Each carrier, CORESET and port has a history entry per RB of the CORESET,
holding two past occasions ``H1`` (most recent) and ``H2`` as 14-bit complex
values. Each carrier and CORESET has a count ``n`` of valid past occasions
(0 to 2) and a tag of the beam, panel, start group and group count that it
was last received with.

At every symbol in which a CORESET owns at least one group, before any RE of
the symbol is processed: if its current beam, panel, start or group count
differs from the tag, n becomes 0 and the tag takes the current values. n is
also 0 after core reset and after a configuration commit that changes the
CORESET's enable bit.

After the full pass of the CORESET's last symbol (``l == first + duration - 1``),
every RB of the CORESET that it owned gets ``H2 = H1`` and ``H1 = Hrb`` (below),
and n becomes ``min(n + 1, 2)``. Other symbols only read history. An RB whose
group went to a lower-numbered CORESET is not written.

Frequency smoothing
-------------------

In the full pass, the LS estimates of one port within one owned group
(18 pilots, ``h[0..17]``) are smoothed with five taps, clamping the index at
the group's edges:

::

    hs[j] = (h[j-2] + 2*h[j-1] + 2*h[j] + 2*h[j+1] + h[j+2] + 4) >>> 3
    h[-2] = h[-1] = h[0] ; h[18] = h[19] = h[17]

The RB value written to history is ``Hrb = (hs[3r] + 2*hs[3r+1] + hs[3r+2] + 2) >>> 2``
for RB r of the group (r = 0 to 5), each component separately.

Time filter
-----------

Each smoothed pilot is filtered against the RB's history with weights chosen by
the beam's Doppler class and the count n:

::

    ht = sat14((w0*hs + w1*H1 + w2*H2 + 32) >>> 6)

+-------+----------------+----------------+----------------+
| class | n = 0          | n = 1          | n = 2          |
+=======+================+================+================+
| 0     | 64, 0, 0       | 24, 40, 0      | 16, 28, 20     |
+-------+----------------+----------------+----------------+
| 1     | 64, 0, 0       | 32, 32, 0      | 24, 24, 16     |
+-------+----------------+----------------+----------------+
| 2     | 64, 0, 0       | 44, 20, 0      | 40, 16, 8      |
+-------+----------------+----------------+----------------+
| 3     | 64, 0, 0       | 64, 0, 0       | 64, 0, 0       |
+-------+----------------+----------------+----------------+

The entries are ``w0, w1, w2``. H1 and H2 are the values read before this
symbol's write.

Interpolation
-------------

Each data subcarrier (sc = 0, 2, 3, 4, 6, 7, 8, 10, 11) of an owned RB takes a
linear interpolation between its two neighbouring pilots of the same group:

::

    hi = (wa*ht[a] + wb*ht[b] + 2) >>> 2

+----------+--------------------------+--------+--------+
| sc       | pilots a, b              | wa     | wb     |
+==========+==========================+========+========+
| 0        | sc 9 of RB rb-1, sc 1    | 1      | 3      |
+----------+--------------------------+--------+--------+
| 2, 3, 4  | sc 1, sc 5               | 4-d    | d      |
+----------+--------------------------+--------+--------+
| 6, 7, 8  | sc 5, sc 9               | 4-d    | d      |
+----------+--------------------------+--------+--------+
| 10, 11   | sc 9, sc 1 of RB rb+1    | 4-d    | d      |
+----------+--------------------------+--------+--------+

d is the distance from pilot a in subcarriers (1, 2 or 3). Where the
neighbouring RB lies outside the group, the nearer pilot of the RB is used
alone: ``hi = ht[sc 1]`` for sc 0, and ``hi = ht[sc 9]`` for sc 10 and 11.

Combining and LLRs
------------------

A data RE of an owned RB is combined over the two ports of the owner's panel,
with d the RE's full-pass derotated sample:

::

    z = cmulc(d[2P], hi[2P]) + cmulc(d[2P+1], hi[2P+1])
    llr0 = sat8(rnd(zI, S)) ; llr1 = sat8(rnd(zQ, S))

S is the LLR shift register (0 to 31). llr0 belongs to the first bit of the QPSK
symbol and llr1 to the second; a positive LLR favours bit 0.

The REG of RB rb in symbol l has index
``reg = (rb - 6*start)*duration + (l - first)``, time first as in 38.211. Its nine
data REs in order of sc give 18 LLRs. LLR 2i is llr0 of data RE i and LLR 2i+1
its llr1. The first beat carries LLRs 0 to 15 (byte i in bits 8i+7:8i, keep
0xFFFF, half 0), the second LLRs 16 and 17 in bytes 0 and 1 (keep 0x0003, half
1, other bytes zero). tlast is set on the second beat of a carrier's last REG of
the symbol.

CPE partial sums
----------------

In the pilot pass, every pilot of an owned group whose CORESET has n >= 1 adds,
for each port p of the panel, the term

::

    t = (cmulc(h, H1)I >>> 13, cmulc(h, H1)Q >>> 13)

to the sum of its carrier and panel. h is the pilot pass's LS estimate (with
phi = 0) and H1 the RB's most recent occasion. Each sum starts at zero in every
symbol and is sent as ``sat24`` of each component. A carrier that is not active
sends nothing, and a panel with no terms sends zero.

The spine adds the sums of the active carriers per panel and converts each total
``(SI, SQ)`` to a phase:

::

    if SI == 0 and SQ == 0: phi = 0
    else:
        shift = max(0, bitlen(max(|SI|, |SQ|)) - 11)
        x = SI >>> shift ; y = SQ >>> shift
        o2 = x < 0 ;  if o2: x, y = -x, -y
        o1 = y < 0 ;  if o1: x, y = -y, x
        o0 = y > x ;  if o0: x, y = y, x
        z = 0
        for i in 0 .. 8:
            if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
            else:      x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
        phi = wrap16(32768*o2 - 16384*o1 + (16384 - z if o0 else z))

``bitlen(v)`` is the number of bits of the unsigned value v. A carrier that was
released by the timeout counts as a zero sum. The same two phases go to every
slice.

Noise estimate
--------------

In the full pass, every pilot of an owned group adds, for each port of the
owner's panel, ``|hI - hsI| + |hQ - hsQ|`` to its carrier's noise sum. The sum
starts at zero in each symbol and is reported as ``sat24`` at the end of the
symbol in which the carrier was active.

Tracking statistics
-------------------

In the pilot pass, each beam b collects, over the pilots of groups owned by a
CORESET with beam b and over both ports of that CORESET's panel:

+----------+--------------------------------------------------+---------------+------------------------+
| Figure   | Term                                             | When          | Reported               |
+==========+==================================================+===============+========================+
| timing   | ``cmulc(h[j], h[j-1])Q >>> 12``                  | j >= 1 in the | ``sat16(acc >>> 8)``   |
|          |                                                  | group         |                        |
+----------+--------------------------------------------------+---------------+------------------------+
| freq     | Q of the CPE term t                              | n >= 1        | ``sat16(acc >>> 6)``   |
+----------+--------------------------------------------------+---------------+------------------------+
| doppler  | ``|hI - H1I| + |hQ - H1Q|``                      | n >= 1        | ``sat16(acc >>> 6)``   |
+----------+--------------------------------------------------+---------------+------------------------+
| energy   | ``|hI| + |hQ|``                                  | n >= 1        | ``sat16(acc >>> 6)``   |
+----------+--------------------------------------------------+---------------+------------------------+

Timing and frequency are collected and reported as their Q component only,
because the loop filters use nothing but its sign. The accumulators start at
zero in each symbol and are wide enough not to wrap.
h[j-1] is the previous pilot of the same group and port. A slice reports all
eight beams at the end of every pilot pass, with zeros for beams it did not see.

Loop filters
------------

Once per symbol, after the CPE release, the spine adds each beam's reports over
the slices that reported in time (``T``) and updates the beam:

::

    et = sign(T.timing.Q) ; ef = sign(T.freq.Q)              (-1, 0 or 1)
    tau   = wrap16(tau + et * 2^KT)
    nu    = sat16(nu + ef * 2^KF1)
    theta = wrap16(theta + nu + ef * 2^KF2)                  (nu after its update)
    if T.energy > 0:
        Dm = Dm + ((T.doppler - Dm) >>> KD)
        Em = Em + ((T.energy - Em) >>> KD)
    cls = 0 if 8*Dm < Em else 1 if 4*Dm < Em else 2 if 2*Dm < Em else 3

nu, Dm and Em are zero after core reset, and the gains KT, KF1, KF2 and KD come
from the loop gain register. The new theta, tau and cls are sent to every slice
and take effect from the next symbol.

Burst length
------------

A pass expects its beat count. If ``re_last`` comes early, the pass ends there
and its missing beats are taken as zero samples. If the count is reached without
``re_last``, the following beats up to and including the one with ``re_last``
are accepted and dropped. Either case sets the slice's length-mismatch status
bit. The LLRs of a pass that was completed with zeros are still produced.
