from dataclasses import dataclass, field, replace

# GRID
CARRIERS = 8
SLICES = 4
PORTS = 4
BEAMS = 8
CORESETS = 3
MAX_GROUPS = 11
PILOT_SC = (1, 5, 9)
DATA_SC = (0, 2, 3, 4, 6, 7, 8, 10, 11)
ZERO_BEAT = ((0, 0),) * PORTS

# REGISTER MAP
ADDR_ID = 0x000
ADDR_COMMIT = 0x004
ADDR_STATUS = 0x008
ADDR_CPE_TIMEOUT = 0x00C
ADDR_LLR_SHIFT = 0x010
ADDR_LOOP_GAIN = 0x014
ADDR_SYMBOLS = 0x018
ID_VALUE = 0x50444343
STATUS_MASK = 0x0000FF0F


def addr_carrier(c):
    return 0x100 + 16 * c


def addr_coreset(c, j):
    return 0x104 + 16 * c + 4 * j


def addr_noise(c):
    return 0x180 + 4 * c


def addr_beam(b):
    return 0x200 + 8 * b


RW_MASKS = {ADDR_CPE_TIMEOUT: 0xFFFF, ADDR_LLR_SHIFT: 0x1F, ADDR_LOOP_GAIN: 0xFFFF}
for _c in range(CARRIERS):
    RW_MASKS[addr_carrier(_c)] = 0xFFFF00F1
    for _j in range(CORESETS):
        RW_MASKS[addr_coreset(_c, _j)] = 0x0003FFFF

RW_RESET = {addr: 0 for addr in RW_MASKS}
RW_RESET[ADDR_CPE_TIMEOUT] = 1024
RW_RESET[ADDR_LLR_SHIFT] = 12
RW_RESET[ADDR_LOOP_GAIN] = 0x2312


# INTEGER HELPERS
def rnd(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if x > high else low if x < low else x


def wrap16(x):
    return x & 0xFFFF


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def sign(x):
    return (x > 0) - (x < 0)


def cmulc(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


# DEROTATION
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def cordic_sincos(theta):
    # z starts from Theta[13:0] as a value of 0 to 16383 (0 to 90 degrees) held in a
    # signed register. The iterations converge over about 100 degrees either way.
    x = 1243
    y = 0
    z = theta & 0x3FFF
    for i in range(12):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    quadrant = (theta >> 14) & 3
    if quadrant == 0:
        return x, y
    if quadrant == 1:
        return -y, x
    if quadrant == 2:
        return -x, -y
    return y, -x


_SINCOS = []


def sincos(theta):
    if not _SINCOS:
        _SINCOS.extend(cordic_sincos(t) for t in range(65536))
    return _SINCOS[theta & 0xFFFF]


def derotate(sample, cos_value, sin_value):
    y_i, y_q = sample
    return (sat(rnd(y_i * cos_value + y_q * sin_value, 11), 13),
            sat(rnd(y_q * cos_value - y_i * sin_value, 11), 13))


def derotation_phase(theta, tau, k, phi):
    return wrap16(theta + k * signed16(tau) + phi)


# DMRS SEQUENCE
def dmrs_cinit(nid, slot, symbol):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid) % (1 << 31)


_DMRS_CACHE = {}


def dmrs_bits(nid, slot, symbol, count):
    key = (nid, slot, symbol)
    bits = _DMRS_CACHE.get(key)
    if bits is None or len(bits) < count:
        x1 = 1
        x2 = dmrs_cinit(nid, slot, symbol)
        bits = []
        for n in range(1600 + max(count, 396)):
            if n >= 1600:
                bits.append((x1 ^ x2) & 1)
            x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
            x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
        _DMRS_CACHE[key] = bits
    return bits[:count]


def pilot_symbol(bits, m):
    return 1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]


# CHANNEL ESTIMATION
def ls(d, s_i, s_q):
    return (s_i * d[0] + s_q * d[1], s_i * d[1] - s_q * d[0])


def smooth_group(h):
    size = len(h)
    padded = [h[0], h[0]] + list(h) + [h[size - 1], h[size - 1]]
    out = []
    for j in range(size):
        a, b, c, d, e = padded[j:j + 5]
        out.append(((a[0] + 2 * b[0] + 2 * c[0] + 2 * d[0] + e[0] + 4) >> 3,
                    (a[1] + 2 * b[1] + 2 * c[1] + 2 * d[1] + e[1] + 4) >> 3))
    return out


def rb_history_value(hs, r):
    a, b, c = hs[3 * r], hs[3 * r + 1], hs[3 * r + 2]
    return ((a[0] + 2 * b[0] + c[0] + 2) >> 2, (a[1] + 2 * b[1] + c[1] + 2) >> 2)


TIME_WEIGHTS = (
    ((64, 0, 0), (24, 40, 0), (16, 28, 20)),
    ((64, 0, 0), (32, 32, 0), (24, 24, 16)),
    ((64, 0, 0), (44, 20, 0), (40, 16, 8)),
    ((64, 0, 0), (64, 0, 0), (64, 0, 0)),
)


def time_filter(hs, h1, h2, cls, count):
    w0, w1, w2 = TIME_WEIGHTS[cls][min(count, 2)]
    return (sat((w0 * hs[0] + w1 * h1[0] + w2 * h2[0] + 32) >> 6, 14),
            sat((w0 * hs[1] + w1 * h1[1] + w2 * h2[1] + 32) >> 6, 14))


def _blend(a, b, wa, wb):
    return ((wa * a[0] + wb * b[0] + 2) >> 2, (wa * a[1] + wb * b[1] + 2) >> 2)


def interpolate(sc, ht1, ht5, ht9, previous9=None, next1=None):
    if sc == 0:
        return ht1 if previous9 is None else _blend(previous9, ht1, 1, 3)
    if sc in (2, 3, 4):
        return _blend(ht1, ht5, 5 - sc, sc - 1)
    if sc in (6, 7, 8):
        return _blend(ht5, ht9, 9 - sc, sc - 5)
    if sc in (10, 11):
        return ht9 if next1 is None else _blend(ht9, next1, 13 - sc, sc - 9)
    raise ValueError("subcarrier %d is a pilot" % sc)


def combine_llr(d_pair, h_pair, shift):
    z0 = cmulc(d_pair[0], h_pair[0])
    z1 = cmulc(d_pair[1], h_pair[1])
    return sat(rnd(z0[0] + z1[0], shift), 8), sat(rnd(z0[1] + z1[1], shift), 8)


# COMMON PHASE ERROR
def cpe_term(h, h1):
    z = cmulc(h, h1)
    return z[0] >> 13, z[1] >> 13


def cpe_phase(sum_i, sum_q):
    if sum_i == 0 and sum_q == 0:
        return 0
    shift = max(0, max(abs(sum_i), abs(sum_q)).bit_length() - 11)
    x = sum_i >> shift
    y = sum_q >> shift
    o2 = x < 0
    if o2:
        x, y = -x, -y
    o1 = y < 0
    if o1:
        x, y = -y, x
    o0 = y > x
    if o0:
        x, y = y, x
    z = 0
    for i in range(9):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return wrap16(32768 * o2 - 16384 * o1 + (16384 - z if o0 else z))


# TRACKING
def timing_term(h, previous):
    z = cmulc(h, previous)
    return z[0] >> 12, z[1] >> 12


def doppler_term(h, h1):
    return abs(h[0] - h1[0]) + abs(h[1] - h1[1])


def energy_term(h):
    return abs(h[0]) + abs(h[1])


def tracker_report(acc):
    timing_i, timing_q, freq_i, freq_q, doppler, energy = acc
    return (sat(timing_i >> 8, 16), sat(timing_q >> 8, 16),
            sat(freq_i >> 6, 16), sat(freq_q >> 6, 16),
            sat(doppler >> 6, 16), sat(energy >> 6, 16))


@dataclass
class BeamState:
    theta: int = 0
    tau: int = 0
    cls: int = 0
    nu: int = 0
    dm: int = 0
    em: int = 0


def loop_update(state, report, gains):
    kt, kf1, kf2, kd = gains
    timing_i, timing_q, freq_i, freq_q, doppler, energy = report
    et = sign(timing_q)
    ef = sign(freq_q)
    tau = wrap16(state.tau + et * (1 << kt))
    nu = sat(state.nu + ef * (1 << kf1), 16)
    theta = wrap16(state.theta + nu + ef * (1 << kf2))
    dm, em = state.dm, state.em
    if energy > 0:
        dm = dm + ((doppler - dm) >> kd)
        em = em + ((energy - em) >> kd)
    if 8 * dm < em:
        cls = 0
    elif 4 * dm < em:
        cls = 1
    elif 2 * dm < em:
        cls = 2
    else:
        cls = 3
    return BeamState(theta=theta, tau=tau, cls=cls, nu=nu, dm=dm, em=em)


# CONFIGURATION
@dataclass(frozen=True)
class CoresetSetup:
    enable: int
    start: int
    groups: int
    duration: int
    first: int
    beam: int

    @property
    def enabled(self):
        return self.enable == 1 and self.duration != 0

    def covers(self, symbol):
        return self.enabled and self.first <= symbol < self.first + self.duration


@dataclass(frozen=True)
class CarrierSetup:
    enable: int
    groups: int
    nid: int
    coresets: tuple

    @property
    def enabled(self):
        return self.enable == 1 and 1 <= self.groups <= MAX_GROUPS

    @property
    def rbs(self):
        return 6 * self.groups


@dataclass(frozen=True)
class Config:
    carriers: tuple
    cpe_timeout: int
    llr_shift: int
    gains: tuple


def decode_coreset(value):
    return CoresetSetup(enable=value & 1, start=(value >> 1) & 15, groups=(value >> 5) & 15,
                        duration=(value >> 9) & 3, first=(value >> 11) & 15, beam=(value >> 15) & 7)


def encode_coreset(start, groups, duration, first, beam, enable=1):
    return enable | start << 1 | groups << 5 | duration << 9 | first << 11 | beam << 15


def encode_carrier(groups, nid, enable=1):
    return enable | groups << 4 | nid << 16


def decode_config(regs):
    carriers = []
    for c in range(CARRIERS):
        value = regs[addr_carrier(c)]
        coresets = tuple(decode_coreset(regs[addr_coreset(c, j)]) for j in range(CORESETS))
        carriers.append(CarrierSetup(enable=value & 1, groups=(value >> 4) & 15,
                                     nid=(value >> 16) & 0xFFFF, coresets=coresets))
    gain = regs[ADDR_LOOP_GAIN]
    return Config(carriers=tuple(carriers), cpe_timeout=regs[ADDR_CPE_TIMEOUT] & 0xFFFF,
                  llr_shift=regs[ADDR_LLR_SHIFT] & 0x1F,
                  gains=(gain & 15, (gain >> 4) & 15, (gain >> 8) & 15, (gain >> 12) & 15))


CLEARED_CONFIG = decode_config({addr: 0 for addr in RW_MASKS})


def group_owners(setup, symbol):
    owners = [None] * MAX_GROUPS
    if not setup.enabled:
        return owners
    for g in range(setup.groups):
        for j, coreset in enumerate(setup.coresets):
            if coreset.covers(symbol) and coreset.start <= g < coreset.start + coreset.groups:
                owners[g] = j
                break
    return owners


def carrier_active(setup, symbol):
    return setup.enabled and any(cs.covers(symbol) for cs in setup.coresets)


def pilot_subcarrier(m):
    return 12 * (m // 3) + 1 + 4 * (m % 3)


# BURSTS
def take_pass(beats, index, count):
    taken = []
    last = False
    while len(taken) < count:
        sample, last = beats[index]
        index += 1
        taken.append(sample)
        if last:
            break
    mismatch = False
    if len(taken) < count:
        mismatch = True
        taken.extend([ZERO_BEAT] * (count - len(taken)))
    elif not last:
        mismatch = True
        while True:
            sample, last = beats[index]
            index += 1
            if last:
                break
    return taken, index, mismatch


def split_burst(beats, pilot_count, full_count):
    pilot, index, pilot_bad = take_pass(beats, 0, pilot_count)
    full, index, full_bad = take_pass(beats, index, full_count)
    if index != len(beats):
        raise ValueError("burst has %d beats after its full pass" % (len(beats) - index))
    return pilot, full, pilot_bad or full_bad


# LLR BEATS
@dataclass(frozen=True)
class LlrBeat:
    data: int
    keep: int
    user: int
    last: int


def pack_reg(carrier, coreset, reg, llrs, last):
    first = 0
    for i in range(16):
        first |= (llrs[i] & 0xFF) << (8 * i)
    second = (llrs[16] & 0xFF) | (llrs[17] & 0xFF) << 8
    user = (carrier & 7) | coreset << 3 | (reg & 0xFF) << 5
    return [LlrBeat(first, 0xFFFF, user, 0),
            LlrBeat(second, 0x0003, user | 1 << 13, 1 if last else 0)]


# SYMBOL PLAN
@dataclass
class SymbolPlan:
    panel: int
    symbol: int
    slot: int
    config: Config
    active: list
    owners: list
    counts: dict = field(default_factory=dict)

    def panel_of(self, beam):
        return (self.panel >> beam) & 1

    def slice_carriers(self, s):
        return [c for c in (2 * s, 2 * s + 1) if self.active[c]]

    def pass_lengths(self, s):
        carriers = self.slice_carriers(s)
        rbs = [self.config.carriers[c].rbs for c in carriers]
        return 3 * sum(rbs), 12 * sum(rbs)


@dataclass
class SymbolResult:
    beats: dict
    llrs: dict
    phi: tuple
    carrier_sums: dict
    sums: tuple
    reports: dict
    noise: dict
    mismatch: list
    timed_out: list


class PdcchModel:

    def __init__(self):
        self.regs = dict(RW_RESET)
        self.status = 0
        self.pending_request = None
        self.core_reset()

    # RESETS
    def core_reset(self):
        self.active_config = CLEARED_CONFIG
        self.staged = self.snapshot()
        self.beams = [BeamState() for _ in range(BEAMS)]
        self.history = {}
        self.counts = {(c, j): 0 for c in range(CARRIERS) for j in range(CORESETS)}
        self.tags = {(c, j): None for c in range(CARRIERS) for j in range(CORESETS)}
        self.noise = [0] * CARRIERS
        self.symbols = 0

    def apb_reset(self):
        self.regs = dict(RW_RESET)
        self.status = 0
        self.pending_request = None

    # APB
    def snapshot(self):
        return decode_config(self.regs)

    def apb_write(self, addr, data):
        if addr in RW_MASKS:
            self.regs[addr] = data & RW_MASKS[addr]
        elif addr == ADDR_STATUS:
            self.status &= ~data & STATUS_MASK
        elif addr == ADDR_COMMIT and data & 1:
            self.commit()

    def apb_read(self, addr):
        if addr in RW_MASKS:
            return self.regs[addr]
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_COMMIT:
            return 0x2
        if addr == ADDR_STATUS:
            return self.status
        if addr == ADDR_SYMBOLS:
            return self.symbols & 0xFFFFFFFF
        for c in range(CARRIERS):
            if addr == addr_noise(c):
                return self.noise[c]
        for b in range(BEAMS):
            state = self.beams[b]
            if addr == addr_beam(b):
                return state.theta | state.tau << 16
            if addr == addr_beam(b) + 4:
                return (state.nu & 0xFFFF) | state.cls << 16
        return 0

    def commit(self):
        self.staged = self.snapshot()

    def commit_nowait(self):
        # Held until an APB reset cancels it. A command before that would make the
        # outcome depend on timing, so take_command refuses it.
        self.pending_request = self.snapshot()

    # SYMBOL START
    def take_command(self, panel, symbol, slot):
        if self.pending_request is not None:
            raise RuntimeError("a commit without completion must be cancelled before a command")
        if self.staged is not None:
            new = self.staged
            for c in range(CARRIERS):
                for j in range(CORESETS):
                    if new.carriers[c].coresets[j].enable != self.active_config.carriers[c].coresets[j].enable:
                        self.counts[(c, j)] = 0
            self.active_config = new
            self.staged = None
        config = self.active_config
        active = [carrier_active(config.carriers[c], symbol) for c in range(CARRIERS)]
        owners = [group_owners(config.carriers[c], symbol) if active[c] else [None] * MAX_GROUPS
                  for c in range(CARRIERS)]
        plan = SymbolPlan(panel=panel, symbol=symbol, slot=slot, config=config,
                          active=active, owners=owners)

        # history tag check
        for c in range(CARRIERS):
            for j in set(g for g in owners[c] if g is not None):
                coreset = config.carriers[c].coresets[j]
                tag = (coreset.beam, plan.panel_of(coreset.beam), coreset.start, coreset.groups)
                if tag != self.tags[(c, j)]:
                    self.counts[(c, j)] = 0
                    self.tags[(c, j)] = tag
                plan.counts[(c, j)] = self.counts[(c, j)]
        return plan

    # HISTORY
    def history_read(self, c, j, p, rb):
        count = self.counts[(c, j)]
        h1, h2 = self.history.get((c, j, p, rb), ((0, 0), (0, 0)))
        return (h1 if count >= 1 else (0, 0)), (h2 if count >= 2 else (0, 0))

    # PILOT PASS OF ONE CARRIER
    def pilot_pass(self, plan, c, beats, sums, tracks):
        setup = plan.config.carriers[c]
        bits = dmrs_bits(setup.nid, plan.slot, plan.symbol, 6 * setup.rbs)
        for g in range(setup.groups):
            j = plan.owners[c][g]
            if j is None:
                continue
            coreset = setup.coresets[j]
            beam = coreset.beam
            panel = plan.panel_of(beam)
            count = self.counts[(c, j)]
            state = self.beams[beam]
            acc = tracks[beam]
            previous = {}
            for jp in range(18):
                m = 18 * g + jp
                k = pilot_subcarrier(m)
                rb = m // 3
                cos_value, sin_value = sincos(derotation_phase(state.theta, state.tau, k, 0))
                s_i, s_q = pilot_symbol(bits, m)
                for p in (2 * panel, 2 * panel + 1):
                    h = ls(derotate(beats[m][p], cos_value, sin_value), s_i, s_q)
                    if jp >= 1:
                        term = timing_term(h, previous[p])
                        acc[0] += term[0]
                        acc[1] += term[1]
                    previous[p] = h
                    if count >= 1:
                        h1, _ = self.history_read(c, j, p, rb)
                        term = cpe_term(h, h1)
                        sums[panel][0] += term[0]
                        sums[panel][1] += term[1]
                        acc[2] += term[0]
                        acc[3] += term[1]
                        acc[4] += doppler_term(h, h1)
                        acc[5] += energy_term(h)

    # FULL PASS OF ONE CARRIER
    def full_pass(self, plan, c, beats, phi, writes):
        setup = plan.config.carriers[c]
        bits = dmrs_bits(setup.nid, plan.slot, plan.symbol, 6 * setup.rbs)
        shift = plan.config.llr_shift
        owned = [g for g in range(setup.groups) if plan.owners[c][g] is not None]
        beats_out = []
        llrs_out = {}
        noise = 0
        for g in owned:
            j = plan.owners[c][g]
            coreset = setup.coresets[j]
            beam = coreset.beam
            panel = plan.panel_of(beam)
            count = self.counts[(c, j)]
            state = self.beams[beam]
            ports = (2 * panel, 2 * panel + 1)
            derotated = {p: [] for p in ports}
            for k in range(72 * g, 72 * g + 72):
                cos_value, sin_value = sincos(derotation_phase(state.theta, state.tau, k, phi[panel]))
                for p in ports:
                    derotated[p].append(derotate(beats[k][p], cos_value, sin_value))
            filtered = {}
            for p in ports:
                h = []
                for jp in range(18):
                    m = 18 * g + jp
                    offset = pilot_subcarrier(m) - 72 * g
                    s_i, s_q = pilot_symbol(bits, m)
                    h.append(ls(derotated[p][offset], s_i, s_q))
                hs = smooth_group(h)
                for jp in range(18):
                    noise += abs(h[jp][0] - hs[jp][0]) + abs(h[jp][1] - hs[jp][1])
                for r in range(6):
                    writes.setdefault((c, j), {})[(p, 6 * g + r)] = rb_history_value(hs, r)
                ht = []
                for jp in range(18):
                    h1, h2 = self.history_read(c, j, p, 6 * g + jp // 3)
                    ht.append(time_filter(hs[jp], h1, h2, state.cls, count))
                filtered[p] = ht
            for r in range(6):
                rb = 6 * g + r
                llrs = []
                for sc in DATA_SC:
                    h_pair = []
                    for p in ports:
                        ht = filtered[p]
                        previous9 = ht[3 * r - 1] if r > 0 else None
                        next1 = ht[3 * r + 3] if r < 5 else None
                        h_pair.append(interpolate(sc, ht[3 * r], ht[3 * r + 1], ht[3 * r + 2],
                                                  previous9, next1))
                    d_pair = [derotated[p][12 * r + sc] for p in ports]
                    llrs.extend(combine_llr(d_pair, h_pair, shift))
                reg = (rb - 6 * coreset.start) * coreset.duration + (plan.symbol - coreset.first)
                last = g == owned[-1] and r == 5
                beats_out.extend(pack_reg(c, j, reg, llrs, last))
                llrs_out[rb] = llrs
        return beats_out, llrs_out, noise

    # ONE SYMBOL
    def run_symbol(self, plan, bursts, late=()):
        config = plan.config
        pilot = {}
        full = {}
        mismatch = [False] * SLICES
        for s in range(SLICES):
            carriers = plan.slice_carriers(s)
            burst = bursts.get(s, [])
            if not carriers:
                if burst:
                    raise ValueError("slice %d has a burst but no active carrier" % s)
                continue
            pilot_count, full_count = plan.pass_lengths(s)
            pilot_beats, full_beats, mismatch[s] = split_burst(burst, pilot_count, full_count)
            for c in carriers:
                rbs = config.carriers[c].rbs
                pilot[c] = pilot_beats[:3 * rbs]
                pilot_beats = pilot_beats[3 * rbs:]
                full[c] = full_beats[:12 * rbs]
                full_beats = full_beats[12 * rbs:]

        # pilot pass
        slice_sums = {}
        reports = {}
        for s in range(SLICES):
            carriers = plan.slice_carriers(s)
            if not carriers:
                continue
            tracks = [[0] * 6 for _ in range(BEAMS)]
            for c in carriers:
                sums = [[0, 0], [0, 0]]
                self.pilot_pass(plan, c, pilot[c], sums, tracks)
                slice_sums[c] = [(sat(v[0], 24), sat(v[1], 24)) for v in sums]
            reports[s] = [tracker_report(acc) for acc in tracks]

        # common phase round trip
        in_time = [s for s in reports if s not in late]
        total = [[0, 0], [0, 0]]
        for s in in_time:
            for c in plan.slice_carriers(s):
                for panel in (0, 1):
                    total[panel][0] += slice_sums[c][panel][0]
                    total[panel][1] += slice_sums[c][panel][1]
        phi = (cpe_phase(*total[0]), cpe_phase(*total[1]))
        timed_out = []
        for s in late:
            for c in plan.slice_carriers(s):
                timed_out.append(c)
                self.status |= 1 << (8 + c)
        self.symbols += 1

        # loop update from the slices that reported in time
        new_beams = []
        for b in range(BEAMS):
            report = [0] * 6
            for s in in_time:
                report = [x + y for x, y in zip(report, reports[s][b])]
            new_beams.append(loop_update(self.beams[b], report, config.gains))

        # full pass
        beats = {}
        llrs = {}
        noise = {}
        writes = {}
        for c in range(CARRIERS):
            if plan.active[c]:
                beats[c], llrs[c], value = self.full_pass(plan, c, full[c], phi, writes)
                noise[c] = sat(value, 24)
                self.noise[c] = noise[c] & 0xFFFFFF

        # history update in the CORESET's last symbol
        for c in range(CARRIERS):
            setup = config.carriers[c]
            for j in sorted(set(g for g in plan.owners[c] if g is not None)):
                coreset = setup.coresets[j]
                if plan.symbol != coreset.first + coreset.duration - 1:
                    continue
                for (p, rb), value in sorted(writes[(c, j)].items()):
                    previous, _ = self.history.get((c, j, p, rb), ((0, 0), (0, 0)))
                    self.history[(c, j, p, rb)] = (value, previous)
                self.counts[(c, j)] = min(self.counts[(c, j)] + 1, 2)

        for s in range(SLICES):
            if mismatch[s]:
                self.status |= 1 << s
        self.beams = new_beams
        return SymbolResult(beats=beats, llrs=llrs, phi=phi, carrier_sums=slice_sums,
                            sums=tuple(map(tuple, total)), reports=reports, noise=noise,
                            mismatch=mismatch, timed_out=timed_out)
