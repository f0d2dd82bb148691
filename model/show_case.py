#!/usr/bin/env python3
# Case viewer

import argparse
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spmv_model as model


def read_hex(path, digits):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if len(line) != digits or line != line.lower():
            raise ValueError(f"{path}:{number}: expected {digits} lower-case hex digits")
        words.append(int(line, 16))
    return words


def signed(word):
    return word - (1 << 32) if word >> 31 else word


def fp32_text(bits):
    value = struct.unpack("<f", struct.pack("<I", bits))[0]
    return f"{bits:08x} ({value:.8g})"


def load_partition(folder):
    """Read one partition's files and rebuild its jobs from the streams."""
    sizes = read_hex(folder / "sizes.hex", 8)
    table = read_hex(folder / "jobs.hex", 8)
    band = read_hex(folder / "band.hex", 16)
    vector = read_hex(folder / "vec.hex", 16)
    results = read_hex(folder / "result.hex", 16)
    if len(sizes) != 4:
        raise ValueError(f"{folder}/sizes.hex: expected 4 words")
    if sizes[1:] != [len(band), len(vector), len(results)]:
        raise ValueError(f"{folder}: sizes.hex {sizes[1:]} does not match the files "
                         f"{[len(band), len(vector), len(results)]}")

    # Split the streams job by job
    jobs = []
    position = 0
    band_start = 0
    vector_start = 0
    for _ in range(sizes[0]):
        groups, diagonals = table[position], table[position + 1]
        offsets = [signed(word) for word in table[position + 2:position + 2 + diagonals]]
        position += 2 + diagonals
        band_count = groups * diagonals
        _, _, vector_count = model.vector_word_range(groups, offsets)
        jobs.append(model.job_from_streams(groups, offsets,
                                           band[band_start:band_start + band_count],
                                           vector[vector_start:vector_start + vector_count]))
        band_start += band_count
        vector_start += vector_count
    if position != len(table) or band_start != len(band) or vector_start != len(vector):
        raise ValueError(f"{folder}: jobs.hex does not account for every word")
    return jobs, results


def show_row(job, row):
    print(f"    row {row}:")
    total = None
    for diagonal, offset in enumerate(job.offsets):
        coefficient = job.coef[diagonal][row]
        value = job.x.get(row + offset, 0)
        product = model.multiply(coefficient, value)
        total = product if total is None else model.add(total, product)
        print(f"      d{diagonal} offset {offset:5d} column {row + offset:6d}: "
              f"coef {coefficient:04x} x {value:04x} product {fp32_text(product)} "
              f"sum {fp32_text(total)}")


def show_partition(folder, beats, job_number, rows):
    jobs, results = load_partition(folder)
    print(f"{folder}: {len(jobs)} jobs")
    expected = model.run_partition(jobs).results
    beat_start = 0
    for number, job in enumerate(jobs):
        first, last, count = model.vector_word_range(job.groups, job.offsets)
        slots = len(model.band_slots(job.groups, job.diagonals))
        print(f"  job {number}: G {job.groups} D {job.diagonals} "
              f"offsets {' '.join(str(offset) for offset in job.offsets)}")
        print(f"    band words {job.groups * job.diagonals}, issue slots {slots}, "
              f"W {count} (words {first} to {last}), result beats {2 * job.groups}")
        for index in range(min(beats, 2 * job.groups)):
            beat = results[beat_start + index]
            print(f"    beat {index:4d} group {index // 2:4d}: "
                  f"{fp32_text(beat & 0xFFFFFFFF)} {fp32_text(beat >> 32)}")
        if job_number == number:
            for row in rows:
                show_row(job, row)
        beat_start += 2 * job.groups

    # Check the result file against the model
    if len(expected) != len(results):
        print(f"  MISMATCH: {len(results)} result beats, the model gives {len(expected)}")
        return False
    wrong = [index for index, (got, want) in enumerate(zip(results, expected)) if got != want]
    for index in wrong[:8]:
        print(f"  MISMATCH beat {index}: file {results[index]:016x} model {expected[index]:016x}")
    if wrong:
        print(f"  MISMATCH: {len(wrong)} of {len(results)} beats differ from the model")
        return False
    print(f"  result.hex matches the model ({len(results)} beats)")
    return True


def main():
    parser = argparse.ArgumentParser(description="Print a case's job figures and check its results.")
    parser.add_argument("folder", type=Path, help="tests/cases/NAME, or NAME/pN of a cluster case")
    parser.add_argument("--beats", type=int, default=4, help="result beats to print per job")
    parser.add_argument("--job", type=int, default=0, help="job for --row")
    parser.add_argument("--row", type=int, action="append", default=[],
                        help="print the products and partial sums of this row")
    arguments = parser.parse_args()

    folders = [arguments.folder]
    if not (arguments.folder / "sizes.hex").exists():
        folders = sorted(arguments.folder.glob("p[0-9]"))
        if not folders:
            print(f"{arguments.folder}: no sizes.hex and no partition folders")
            return 1
    passed = True
    for folder in folders:
        try:
            passed &= show_partition(folder, arguments.beats, arguments.job, arguments.row)
        except (OSError, ValueError) as error:
            print(f"{folder}: cannot read the case: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
