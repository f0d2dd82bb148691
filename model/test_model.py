#!/usr/bin/env python3
# Reference model self-test

import argparse
import random
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases
import spmv_model as model

passed = 0
failed = 0


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
        return
    failed += 1
    if isinstance(expected, int) and isinstance(got, int):
        print(f"  FAIL {name}: got {got:#x}, expected {expected:#x}")
    else:
        print(f"  FAIL {name}: got {got}, expected {expected}")


def section(title):
    print(f"{title} ({passed} passed, {failed} failed so far)", flush=True)


def test_products(fault):
    section("products")

    # 1.5 (3fc0) * 3.0 (4040) = 4.5 = 1.125 * 2^2, exponent field 129, fraction 0x100000
    check("1.5 * 3.0", model.multiply(0x3FC0, 0x4040), 0x40900001 if fault else 0x40900000)

    # -(1 + 2^-7)^2 = -(1 + 2^-6 + 2^-14), fraction bits 17 and 9 = 0x020200
    check("-1.0078125 * 1.0078125", model.multiply(0xBF81, 0x3F81), 0xBF820200)

    # 2^64 (5f80) * 2^64 = 2^128, not below 2^128, so infinity
    check("2^64 * 2^64 overflows", model.multiply(0x5F80, 0x5F80), 0x7F800000)
    check("-2^64 * 2^64 overflows", model.multiply(0xDF80, 0x5F80), 0xFF800000)

    # 2^63 (5f00) * 2^64 = 2^127, exponent field 254
    check("2^63 * 2^64", model.multiply(0x5F00, 0x5F80), 0x7F000000)
    check("largest BF16 * 1.0", model.multiply(0x7F7F, 0x3F80), 0x7F7F0000)

    # 2^-63 (2000) * 2^-64 (1f80) = 2^-127, below 2^-126, so a zero of the product's sign
    check("2^-63 * 2^-64 underflows", model.multiply(0x2000, 0x1F80), 0x00000000)
    check("-2^-63 * 2^-64 underflows", model.multiply(0xA000, 0x1F80), 0x80000000)
    check("2^-63 * 2^-63 = 2^-126", model.multiply(0x2000, 0x2000), 0x00800000)

    # Exponent field 0 reads as a zero of the same sign
    check("subnormal * 1.0", model.multiply(0x0001, 0x3F80), 0x00000000)
    check("-subnormal * 1.0", model.multiply(0x8040, 0x3F80), 0x80000000)
    check("-subnormal * -1.0", model.multiply(0x8040, 0xBF80), 0x00000000)
    check("-0 * 5.0", model.multiply(0x8000, 0x40A0), 0x80000000)

    # Infinity and NaN
    check("inf * 0", model.multiply(0x7F80, 0x0000), 0x7FC00000)
    check("inf * subnormal", model.multiply(0x7F80, 0x0005), 0x7FC00000)
    check("-0 * -inf", model.multiply(0x8000, 0xFF80), 0x7FC00000)
    check("inf * -2", model.multiply(0x7F80, 0xC000), 0xFF800000)
    check("-inf * -inf", model.multiply(0xFF80, 0xFF80), 0x7F800000)
    check("negative NaN * 1", model.multiply(0xFFC1, 0x3F80), 0x7FC00000)
    check("signalling NaN * 0", model.multiply(0x7F81, 0x0000), 0x7FC00000)


def test_sums():
    section("sums")

    # 3 + 5 = 8 = 2^3, exponent field 130
    check("3 + 5", model.add(0x40400000, 0x40A00000), 0x41000000)

    # 1 + 2^-24 (33800000) lies halfway between 1 and 1 + 2^-23, so it stays at the even 1
    check("1 + 2^-24 tie to even", model.add(0x3F800000, 0x33800000), 0x3F800000)

    # (1 + 2^-23) + 2^-24: halfway again, the odd neighbour rounds up to 1 + 2^-22
    check("odd + tie rounds up", model.add(0x3F800001, 0x33800000), 0x3F800002)
    check("negative tie", model.add(0xBF800001, 0xB3800000), 0xBF800002)

    # 1 + 1.5 * 2^-24 is above the half ulp
    check("above half rounds up", model.add(0x3F800000, 0x33C00000), 0x3F800001)
    check("below half rounds down", model.add(0x3F800000, 0x33000000), 0x3F800000)

    # 3 - 4 needs no rounding, 1 + 2^-23 - 1 = 2^-23 (exponent field 104)
    check("3 - 4", model.add(0x40400000, 0xC0800000), 0xBF800000)
    check("(1 + 2^-23) - 1", model.add(0x3F800001, 0xBF800000), 0x34000000)

    # Exact zero sums
    check("1 - 1 = +0", model.add(0x3F800000, 0xBF800000), 0x00000000)
    check("-1 + 1 = +0", model.add(0xBF800000, 0x3F800000), 0x00000000)
    check("-0 + -0 = -0", model.add(0x80000000, 0x80000000), 0x80000000)
    check("+0 + -0 = +0", model.add(0x00000000, 0x80000000), 0x00000000)
    check("-0 + +0 = +0", model.add(0x80000000, 0x00000000), 0x00000000)
    check("x + -0 = x", model.add(0xC1200000, 0x80000000), 0xC1200000)
    check("-0 + x = x", model.add(0x80000000, 0x3F800000), 0x3F800000)

    # Largest finite (2 - 2^-23) * 2^127 plus 2^103 (73000000) is a tie on an odd value,
    # so it rounds up to 2^128 and becomes infinity
    check("max + 2^103 rounds to inf", model.add(0x7F7FFFFF, 0x73000000), 0x7F800000)
    check("max + under half stays", model.add(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
    check("2^127 + 2^127 overflows", model.add(0x7F000000, 0x7F000000), 0x7F800000)
    check("-2^127 - 2^127 overflows", model.add(0xFF000000, 0xFF000000), 0xFF800000)

    # 1.5 * 2^-126 - 2^-126 = 2^-127, a nonzero result below 2^-126
    check("flush to +0", model.add(0x00C00000, 0x80800000), 0x00000000)
    check("flush to -0", model.add(0x80C00000, 0x00800000), 0x80000000)
    check("2^-125 - 2^-126 stays", model.add(0x01000000, 0x80800000), 0x00800000)

    # 2^127 + 2^-126 loses the small operand entirely
    check("wide exponent gap", model.add(0x7F000000, 0x00800000), 0x7F000000)

    # Infinities and NaN
    check("inf - inf", model.add(0x7F800000, 0xFF800000), 0x7FC00000)
    check("inf + 1", model.add(0x7F800000, 0x3F800000), 0x7F800000)
    check("-inf + -inf", model.add(0xFF800000, 0xFF800000), 0xFF800000)
    check("1 + -inf", model.add(0x3F800000, 0xFF800000), 0xFF800000)
    check("NaN + inf", model.add(0x7FC00000, 0x7F800000), 0x7FC00000)
    check("negative NaN + 1", model.add(0xFFFFFFFF, 0x3F800000), 0x7FC00000)

    # Row order matters: (1 + 2^-24) + 2^-24 = 1, but 1 + (2^-24 + 2^-24) = 1 + 2^-23
    check("row sum in table order", model.row_sum([0x3F800000, 0x33800000, 0x33800000]), 0x3F800000)
    check("row sum of one product", model.row_sum([0x80000000]), 0x80000000)


def test_bf16_rounding():
    section("FP32 to BF16 rounding")

    # 1 + 2^-8 is halfway between 1 and 1 + 2^-7: even gives 1, 1 + 3 * 2^-8 gives 1 + 2^-6
    check("bf16 tie to even", model.fp32_to_bf16(0x3F808000), 0x3F80)
    check("bf16 tie up", model.fp32_to_bf16(0x3F818000), 0x3F82)
    check("bf16 above half", model.fp32_to_bf16(0x3F808001), 0x3F81)
    check("bf16 carry", model.fp32_to_bf16(0x3FFF8000), 0x4000)
    check("bf16 -0", model.fp32_to_bf16(0x80000000), 0x8000)


def float32_bits(value):
    return int(numpy.array([value], dtype=numpy.float32).view(numpy.uint32)[0])


def bits_float32(bits):
    return numpy.array([bits], dtype=numpy.uint32).view(numpy.float32)[0]


def flush_input(bits):
    """Read an FP32 pattern as the design does: exponent field 0 is a signed zero."""
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def reference(value):
    """Map an IEEE binary32 result onto the design's rules: flush and one NaN."""
    bits = float32_bits(value)
    if numpy.isnan(value):
        return model.CANONICAL_NAN
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def test_against_float32(count):
    """Compare with IEEE binary32 arithmetic over the whole input range.

    A BF16 product is exact in binary32 unless it is subnormal or too large,
    and a subnormal binary32 sum is exact, so flushing the IEEE result gives
    the design's figure.
    """
    section(f"random comparison with IEEE binary32 ({count} products and sums)")
    source = random.Random(1)
    product_misses = []
    sum_misses = []
    with numpy.errstate(all="ignore"):
        for _ in range(count):
            a = source.getrandbits(16)
            b = source.getrandbits(16)
            expected = reference(bits_float32(flush_input(a << 16)) * bits_float32(flush_input(b << 16)))
            if model.multiply(a, b) != expected:
                product_misses.append((a, b))

            # Operands within 30 binades of each other, so cancellation and ties occur
            exponent = source.getrandbits(8)
            partner = min(255, max(0, exponent + source.getrandbits(6) - 32))
            x = source.getrandbits(1) << 31 | exponent << 23 | source.getrandbits(23)
            y = source.getrandbits(1) << 31 | partner << 23 | source.getrandbits(23)
            if source.getrandbits(2) == 0:
                y = (x ^ 0x80000000) + source.getrandbits(3) - 4 & 0xFFFFFFFF
            x = flush_input(x)
            y = flush_input(y)
            expected = reference(bits_float32(x) + bits_float32(y))
            if model.add(x, y) != expected:
                sum_misses.append((x, y))
    for a, b in product_misses[:5]:
        print(f"  product {a:04x} * {b:04x}: model {model.multiply(a, b):08x}")
    for x, y in sum_misses[:5]:
        print(f"  sum {x:08x} + {y:08x}: model {model.add(x, y):08x}")
    check("random products that differ", len(product_misses), 0)
    check("random sums that differ", len(sum_misses), 0)


def test_band_order():
    section("band order")

    # Rotation 0 slot 0 is (j0,d0); rotation 1 gives (j0,d1) (j1,d0); rotation 2 adds (j2,d0)
    # and rotation 3 (j3,d0) in slot 3
    check("first words for D = 5", model.band_order(64, 5)[:10],
          [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (0, 3), (1, 2), (2, 1), (3, 0)])

    # Rotation 5, slot 0: u = 5, k = 1, d = 0, so group 4 starts after group 0's five words
    check("group 4 follows group 0 in slot 0", model.band_slots(64, 5)[20], (4, 0))
    check("empty slots of rotation 0", model.band_slots(64, 5)[1:4], [None, None, None])

    # G = 2: slot 0 carries group 0 in rotations 0 to 4, slot 1 group 1 in rotations 1 to 5,
    # and the job ends at rotation 5 slot 1 (22 slots)
    slots = model.band_slots(2, 5)
    check("G = 2 slot count", len(slots), 22)
    check("G = 2 last word", slots[-1], (1, 4))
    check("band words G * D", len(model.band_order(960, 27)), 25920)

    for groups, diagonals in [(1, 5), (7, 5), (40, 7), (64, 27), (9, 32)]:
        order = model.band_order(groups, diagonals)
        expected = [(j, d) for j in range(groups) for d in range(diagonals)]
        check(f"every word once, G {groups} D {diagonals}", sorted(order), expected)
        per_group = {}
        for group, diagonal in order:
            per_group.setdefault(group, []).append(diagonal)
        check(f"diagonals in table order, G {groups} D {diagonals}",
              all(value == list(range(diagonals)) for value in per_group.values()), True)

    # Groups finish in increasing j, at least five slots apart
    finish = {}
    for cycle, entry in enumerate(model.band_slots(64, 5)):
        if entry is not None and entry[1] == 4:
            finish[entry[0]] = cycle
    gaps = [finish[j + 1] - finish[j] for j in range(63)]
    check("groups finish in order, 5 or more apart", min(gaps) >= 5, True)


def test_vector_range():
    section("vector word range")

    # floor(-40/4) = -10, last = 63 + ceil(40/4) = 73, W = 84
    check("W for -40..40, G 64", model.vector_word_range(64, [-40, -1, 0, 1, 40]), (-10, 73, 84))

    # floor(-9/4) = -3, last = 39 + ceil(11/4) = 42, W = 46
    check("W for -9..11, G 40", model.vector_word_range(40, [-9, -5, -1, 0, 2, 6, 11]), (-3, 42, 46))

    # Last column 4159 + 2000 = 6159, word 1539, and 6156 is a multiple of four so no word 1540
    check("W for -8..2000, G 1040", model.vector_word_range(1040, [-8, -1, 0, 1, 2000]), (-2, 1539, 1542))

    # floor(-1961/4) = -491, last = 959 + 491 = 1450, W = 1942
    check("W for the stencil, G 960", model.vector_word_range(960, gen_cases.STENCIL_OFFSETS), (-491, 1450, 1942))
    check("W for -2000..2000, G 528", model.vector_word_range(528, [-2000, -1, 0, 1, 2000]), (-500, 1027, 1528))
    check("W for -3..5, G 1", model.vector_word_range(1, [-3, 0, 1, 2, 5]), (-1, 2, 4))


def test_small_job():
    section("small job by hand")

    # Coefficients 1.0, x = 1, 2, 3, 4 at columns 0 to 3, offsets -4 -1 0 1 4.
    # y0 = x[0] + x[1] = 3, y1 = x[0] + x[1] + x[2] = 6, y2 = x[1] + x[2] + x[3] = 9,
    # y3 = x[2] + x[3] = 7
    job = model.Job(1, [-4, -1, 0, 1, 4], [[0x3F80] * 4 for _ in range(5)],
                    {0: 0x3F80, 1: 0x4000, 2: 0x4040, 3: 0x4080})
    results = model.row_results(job)
    check("row results", results, [0x40400000, 0x40C00000, 0x41100000, 0x40E00000])
    check("result beats", model.result_beats(results), [0x40C0000040400000, 0x40E0000041100000])
    check("vector words -1 to 1", model.vector_words(job), [0, 0x4080404040003F80, 0])
    check("band words", model.band_words(job), [0x3F803F803F803F80] * 5)

    # Round trip through the streams
    streams = model.run_partition([job])
    rebuilt = model.job_from_streams(1, job.offsets, streams.band, streams.vector)
    check("rebuilt coefficients", rebuilt.coef, job.coef)
    check("rebuilt results", model.row_results(rebuilt), results)


def test_cluster():
    section("cluster")
    jobs = [[gen_cases.random_job(f"self-test/p{part}", 8, [-9, -5, -1, 0, 2, 6, 11])]
            for part in range(model.PARTITIONS)]
    cluster = model.run_cluster(jobs)
    for part in range(model.PARTITIONS):
        alone = model.run_partition(jobs[part])
        check(f"partition {part} alone", cluster[part].results, alone.results)
    check("partitions differ", cluster[0].results != cluster[1].results, True)


def test_special_rows():
    section("directed rows of p_special")
    job = gen_cases.special_job("p_special")
    results = model.row_results(job)
    for row, (name, _, expected) in enumerate(gen_cases.SPECIAL_ROWS):
        check(f"row {row} {name}", results[row], expected)


def main():
    parser = argparse.ArgumentParser(description="Self-test of the reference model.")
    parser.add_argument("--inject-fault", action="store_true",
                        help="expect a wrong product once, to show that the test fails")
    parser.add_argument("--random", type=int, default=20000, help="random comparisons")
    arguments = parser.parse_args()

    test_products(arguments.inject_fault)
    test_sums()
    test_bf16_rounding()
    test_against_float32(arguments.random)
    test_band_order()
    test_vector_range()
    test_small_job()
    test_cluster()
    test_special_rows()

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
