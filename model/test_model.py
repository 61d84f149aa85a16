#!/usr/bin/env python3
import filecmp
import math
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import gen_cases as gc  # noqa: E402
import pdcch_model as pm  # noqa: E402

CASES_DIR = os.path.join(HERE, "..", "tests", "cases")
_BUILT = {}


def built(name):
    if name not in _BUILT:
        _BUILT[name] = gc.build(name)
    return _BUILT[name]


# The documented CORDIC floors every shift and has no guard bits. Its worst error
# against the ideal values is 7 LSB, with 73% of phases within 2 LSB. Three guard
# bits would bring every phase within 2 LSB.
CORDIC_LIMIT = 7


def test_cordic_sincos():
    worst = 0
    for theta in range(65536):
        angle = 2 * math.pi * theta / 65536
        c, s = pm.cordic_sincos(theta)
        error = max(abs(c - round(2047 * math.cos(angle))), abs(s - round(2047 * math.sin(angle))))
        worst = max(worst, error)
        assert error <= CORDIC_LIMIT, "phase %d: (%d, %d) is %d LSB off" % (theta, c, s, error)
    print("  CORDIC worst error %d LSB" % worst)


def test_cpe_phase():
    assert pm.cpe_phase(0, 0) == 0, "cpe_phase(0, 0) is %d" % pm.cpe_phase(0, 0)
    rng = random.Random(7)
    vectors = []
    for step in range(0, 65536, 37):
        for magnitude in (2 ** 10, 3000, 2 ** 16 + 5, 2 ** 22, 2 ** 26 + 12345):
            angle = 2 * math.pi * step / 65536
            vectors.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    for _ in range(20000):
        magnitude = 2 ** rng.uniform(10, 27)
        angle = rng.uniform(0, 2 * math.pi)
        vectors.append((round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))))
    worst = 0.0
    for sum_i, sum_q in vectors:
        expected = math.degrees(math.atan2(sum_q, sum_i))
        got = pm.cpe_phase(sum_i, sum_q) * 360.0 / 65536
        error = abs((got - expected + 180) % 360 - 180)
        worst = max(worst, error)
        assert error <= 0.5, "(%d, %d): %.3f against %.3f degrees" % (sum_i, sum_q, got, expected)
    print("  cpe_phase worst error %.3f degrees over %d vectors" % (worst, len(vectors)))


def gold_sequence(cinit, length):
    nc = 1600
    x1 = [0] * (nc + length + 31)
    x2 = [0] * (nc + length + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (cinit >> i) & 1
    for n in range(nc + length):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(length)]


def test_dmrs_bits():
    rng = random.Random(11)
    for _ in range(12):
        nid = rng.getrandbits(16)
        slot = rng.randrange(80)
        symbol = rng.randrange(14)
        cinit = (2 ** 17 * (14 * slot + symbol + 1) * (2 * nid + 1) + 2 * nid) % 2 ** 31
        assert pm.dmrs_bits(nid, slot, symbol, 396) == gold_sequence(cinit, 396), (nid, slot, symbol)


def test_workload_ber():
    case = built("workload")
    errors = 0
    total = 0
    for index, plan, result, sent in case.records:
        if index == 0:
            continue
        for c, by_rb in result.llrs.items():
            for rb, llrs in by_rb.items():
                for llr, bit in zip(llrs, sent[c][rb]):
                    total += 1
                    if llr == 0 or (llr > 0) != (bit == 0):
                        errors += 1
    assert total > 0, "the workload produced no LLRs"
    rate = errors / total
    print("  workload BER %.4f%% (%d of %d bits)" % (100 * rate, errors, total))
    assert rate < 0.01, "BER %.4f is not under 1%%" % rate


def test_coresets3_counts():
    case = built("coresets3")
    expected = [(0, 0, 0), (1, 1, 1), (2, 0, 2), (2, 1, 0), (0, 2, 1), (1, 2, 2)]
    seen = [tuple(plan.counts[(0, j)] for j in range(3)) for _, plan, _, _ in case.records]
    assert seen == expected, "counts per symbol %s, expected %s" % (seen, expected)


def test_cases_up_to_date():
    assert os.path.isdir(CASES_DIR), "no case folder at %s" % CASES_DIR
    with tempfile.TemporaryDirectory() as scratch:
        for builder in gc.BUILDERS:
            name = builder.__name__[len("build_"):]
            built(name).write_files(scratch)
            reference = os.path.join(CASES_DIR, name)
            fresh = os.path.join(scratch, name)
            assert os.path.isdir(reference), "case %s is missing" % name
            files = sorted(os.listdir(fresh))
            assert sorted(os.listdir(reference)) == files, "case %s has other files" % name
            _, mismatch, errors = filecmp.cmpfiles(reference, fresh, files, shallow=False)
            assert not mismatch and not errors, "case %s differs in %s" % (name, mismatch + errors)


def main():
    tests = [(name, func) for name, func in sorted(globals().items())
             if name.startswith("test_") and callable(func)]
    failed = 0
    for name, func in tests:
        try:
            func()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
    print("%d of %d checks failed" % (failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
