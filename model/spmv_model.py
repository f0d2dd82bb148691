# Iloilo-SPMV reference model

from dataclasses import dataclass, field

CANONICAL_NAN = 0x7FC00000
POSITIVE_INF = 0x7F800000
NEGATIVE_INF = 0xFF800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000

LANES = 4
PARTITIONS = 8

# Value kinds after decoding
NAN = 0
INF = 1
ZERO = 2
FINITE = 3


def bf16_decode(bits):
    """Return (kind, sign, mantissa, exponent), value = mantissa * 2**exponent."""
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0xFF:
        if fraction:
            return (NAN, 0, 0, 0)
        return (INF, sign, 0, 0)

    # Flush subnormal inputs to a zero of the same sign
    if exponent == 0:
        return (ZERO, sign, 0, 0)
    return (FINITE, sign, 0x80 | fraction, exponent - 127 - 7)


def fp32_decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return (NAN, 0, 0, 0)
        return (INF, sign, 0, 0)
    if exponent == 0:
        return (ZERO, sign, 0, 0)
    return (FINITE, sign, 0x800000 | fraction, exponent - 127 - 23)


def fp32_pack(sign, mantissa, exponent):
    """Pack sign * mantissa * 2**exponent, with at most 24 significant bits.

    The overflow and flush rules apply here, so the caller rounds first.
    """
    length = mantissa.bit_length()
    top = length - 1 + exponent
    if top >= 128:
        return NEGATIVE_INF if sign else POSITIVE_INF
    if top < -126:
        return NEGATIVE_ZERO if sign else POSITIVE_ZERO
    fraction = (mantissa << (24 - length)) & 0x7FFFFF
    return (sign << 31) | ((top + 127) << 23) | fraction


def round_nearest_even(mantissa, exponent, bits=24):
    """Round a positive integer mantissa to the given significant bits."""
    excess = mantissa.bit_length() - bits
    if excess <= 0:
        return mantissa, exponent
    kept = mantissa >> excess
    rest = mantissa & ((1 << excess) - 1)
    half = 1 << (excess - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1

    # Carry out of the top bit, so drop one bit (always a zero)
    if kept >> bits:
        kept >>= 1
        excess += 1
    return kept, exponent + excess


def multiply(coef_bits, value_bits):
    """Exact BF16 product, then the FP32 overflow and underflow rule."""
    a_kind, a_sign, a_mantissa, a_exponent = bf16_decode(coef_bits)
    b_kind, b_sign, b_mantissa, b_exponent = bf16_decode(value_bits)
    if a_kind == NAN or b_kind == NAN:
        return CANONICAL_NAN
    sign = a_sign ^ b_sign
    if a_kind == INF or b_kind == INF:
        if a_kind == ZERO or b_kind == ZERO:
            return CANONICAL_NAN
        return NEGATIVE_INF if sign else POSITIVE_INF
    if a_kind == ZERO or b_kind == ZERO:
        return NEGATIVE_ZERO if sign else POSITIVE_ZERO

    # 16-bit product fits the FP32 significand, so no rounding
    return fp32_pack(sign, a_mantissa * b_mantissa, a_exponent + b_exponent)


def add(a_bits, b_bits):
    """FP32 sum, round to nearest even, with the flush and signed-zero rules."""
    a_kind, a_sign, a_mantissa, a_exponent = fp32_decode(a_bits)
    b_kind, b_sign, b_mantissa, b_exponent = fp32_decode(b_bits)
    if a_kind == NAN or b_kind == NAN:
        return CANONICAL_NAN
    if a_kind == INF and b_kind == INF:
        if a_sign != b_sign:
            return CANONICAL_NAN
        return a_bits
    if a_kind == INF:
        return a_bits
    if b_kind == INF:
        return b_bits
    if a_kind == ZERO and b_kind == ZERO:
        return NEGATIVE_ZERO if a_sign and b_sign else POSITIVE_ZERO
    if a_kind == ZERO:
        return b_bits
    if b_kind == ZERO:
        return a_bits

    # Align both operands to the smaller exponent and add exactly
    exponent = min(a_exponent, b_exponent)
    a_value = a_mantissa << (a_exponent - exponent)
    b_value = b_mantissa << (b_exponent - exponent)
    if a_sign:
        a_value = -a_value
    if b_sign:
        b_value = -b_value
    total = a_value + b_value
    if total == 0:
        return POSITIVE_ZERO
    sign = 1 if total < 0 else 0
    mantissa, exponent = round_nearest_even(abs(total), exponent)
    return fp32_pack(sign, mantissa, exponent)


def fp32_to_bf16(bits):
    """Round an FP32 value to BF16, nearest even (used to build test vectors)."""
    kind, sign, mantissa, exponent = fp32_decode(bits)
    if kind == NAN:
        return 0x7FC0
    if kind == INF:
        return 0xFF80 if sign else 0x7F80
    if kind == ZERO:
        return sign << 15
    mantissa, exponent = round_nearest_even(mantissa, exponent, 8)
    top = mantissa.bit_length() - 1 + exponent
    if top >= 128:
        return 0xFF80 if sign else 0x7F80
    if top < -126:
        return sign << 15
    return (sign << 15) | ((top + 127) << 7) | (mantissa & 0x7F)


def row_sum(products):
    """((p0 + p1) + p2) + ... in the order of the offset table."""
    total = products[0]
    for product in products[1:]:
        total = add(total, product)
    return total


@dataclass
class Job:
    """One partition job.

    coef[d][r] is the BF16 coefficient of diagonal d for row r, and x maps a
    column to its BF16 value. Columns missing from x are zero.
    """
    groups: int
    offsets: list
    coef: list
    x: dict = field(default_factory=dict)

    @property
    def diagonals(self):
        return len(self.offsets)

    @property
    def rows(self):
        return LANES * self.groups


def check_job(job):
    if job.groups < 1:
        raise ValueError("a job needs at least one row group")
    if job.diagonals < 1:
        raise ValueError("a job needs at least one diagonal")
    if any(b <= a for a, b in zip(job.offsets, job.offsets[1:])):
        raise ValueError("offsets must increase")
    if len(job.coef) != job.diagonals:
        raise ValueError("one coefficient list is needed for each diagonal")
    if any(len(column) != job.rows for column in job.coef):
        raise ValueError("each diagonal needs one coefficient per row")


def band_slots(groups, diagonals):
    """Issue slots of a job in order: (j, d), or None for an empty slot.

    The list ends with the slot of the last word.
    """
    slots = []
    remaining = groups * diagonals
    rotation = 0
    while remaining:
        for slot in range(LANES):
            step = rotation - slot
            entry = None
            if step >= 0:
                group = LANES * (step // diagonals) + slot
                if group < groups:
                    entry = (group, step % diagonals)
                    remaining -= 1
            slots.append(entry)
        rotation += 1
    while slots[-1] is None:
        slots.pop()
    return slots


def band_order(groups, diagonals):
    """Band words of a job in stream order, as (j, d)."""
    return [entry for entry in band_slots(groups, diagonals) if entry is not None]


def vector_word_range(groups, offsets):
    """First and last vector word of a job (inclusive) and the count W."""
    first = offsets[0] // 4
    last = groups - 1 + -(-offsets[-1] // 4)
    return first, last, last - first + 1


def pack_word(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def unpack_word(word, count=4, width=16):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


def band_words(job):
    words = []
    for group, diagonal in band_order(job.groups, job.diagonals):
        base = LANES * group
        words.append(pack_word(job.coef[diagonal][base:base + LANES]))
    return words


def vector_words(job):
    first, last, _ = vector_word_range(job.groups, job.offsets)
    words = []
    for word in range(first, last + 1):
        words.append(pack_word([job.x.get(4 * word + i, 0) for i in range(4)]))
    return words


def row_results(job):
    """FP32 result of every row of a job."""
    check_job(job)
    results = []
    for row in range(job.rows):
        products = []
        for diagonal, offset in enumerate(job.offsets):
            products.append(multiply(job.coef[diagonal][row], job.x.get(row + offset, 0)))
        results.append(row_sum(products))
    return results


def result_beats(results):
    """Two beats a row group: lanes 0 and 1, then lanes 2 and 3."""
    beats = []
    for row in range(0, len(results), 2):
        beats.append(results[row] | (results[row + 1] << 32))
    return beats


@dataclass
class PartitionStreams:
    jobs: list
    band: list
    vector: list
    results: list


def run_partition(jobs):
    """Band, vector and result streams of a partition running jobs back to back."""
    band = []
    vector = []
    results = []
    for job in jobs:
        check_job(job)
        band.extend(band_words(job))
        vector.extend(vector_words(job))
        results.extend(result_beats(row_results(job)))
    return PartitionStreams(jobs, band, vector, results)


def run_cluster(jobs_by_partition):
    """The cluster computes as eight partitions that share nothing."""
    if len(jobs_by_partition) != PARTITIONS:
        raise ValueError("the cluster has exactly eight partitions")
    return [run_partition(jobs) for jobs in jobs_by_partition]


def job_from_streams(groups, offsets, band, vector):
    """Rebuild a job from its band and vector words (the inverse of the streams)."""
    diagonals = len(offsets)
    order = band_order(groups, diagonals)
    if len(band) != len(order):
        raise ValueError(f"expected {len(order)} band words, got {len(band)}")
    coef = [[None] * (LANES * groups) for _ in range(diagonals)]
    for (group, diagonal), word in zip(order, band):
        coef[diagonal][LANES * group:LANES * group + LANES] = unpack_word(word)

    first, _, count = vector_word_range(groups, offsets)
    if len(vector) != count:
        raise ValueError(f"expected {count} vector words, got {len(vector)}")
    x = {}
    for index, word in enumerate(vector):
        for lane, value in enumerate(unpack_word(word)):
            x[4 * (first + index) + lane] = value
    return Job(groups, list(offsets), coef, x)
