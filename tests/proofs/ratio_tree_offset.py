#!/usr/bin/env python3
"""Exhaustive check that dropping one bit from a sum XOR of the binning's ratio tree never moves a bin.

The ratio P = mN * y1 is summed by dvt_csa_tree (16 rows, 32 bits) and only P[31:15] is compared
with the bin edges. For every pair of normalized operands (both in [2^15, 2^16)) we form P as the
tree does, once as drawn and once with bit BIT of row a of the given level and group left out of
its sum XOR, and compare the bin offsets. The run fails if any offset differs.

usage: ratio_tree_offset.py [BIT] [LEVEL] [GROUP] [PROCESSES]   (default 6 5 0 6)
"""

import sys
from multiprocessing import Pool

import numpy as np

WIDTH = 32
ROWS = 16
MASK = np.uint64((1 << WIDTH) - 1)
LOW = np.uint64((1 << (WIDTH - 1)) - 1)
FIRST_EDGE = 40000
HALF_OCTAVE_EDGE = 56569


def rows_at(level):
    count = ROWS
    for _ in range(level):
        count = (count // 3) * 2 + count % 3
    return count


LEVELS = 0
while rows_at(LEVELS) > 2:
    LEVELS += 1


def tree_sum(rows, dropped):
    previous = rows
    for level in range(1, LEVELS + 1):
        in_count = rows_at(level - 1)
        groups = in_count // 3
        rows_out = [None] * rows_at(level)
        for group in range(groups):
            a, b, c = previous[3 * group:3 * group + 3]
            majority = ((a & b) | (c & (a | b))) & LOW
            if dropped and (level, group) == dropped[:2]:
                a = a & (MASK ^ np.uint64(1 << dropped[2]))
            rows_out[2 * group] = a ^ b ^ c
            rows_out[2 * group + 1] = (majority << np.uint64(1)) & MASK
        for row in range(3 * groups, in_count):
            rows_out[row - groups] = previous[row]
        previous = rows_out
    return (previous[0] + previous[1]) & MASK


def bin_offset(product):
    top = product >> np.uint64(31)
    mantissa = np.where(top == 1, product >> np.uint64(16), (product >> np.uint64(15)) & np.uint64(0xFFFF))
    return 2 * top + (mantissa >= FIRST_EDGE) + (mantissa >= HALF_OCTAVE_EDGE)


def check_block(task):
    dropped, first, last = task
    mantissa = np.arange(1 << 15, 1 << 16, dtype=np.uint64)
    product_changes = 0
    offset_changes = []
    for reciprocal in range(first, last):
        rows = [(mantissa << np.uint64(j)) & MASK if (reciprocal >> j) & 1 else np.zeros_like(mantissa)
                for j in range(ROWS)]
        drawn = tree_sum(rows, None)
        if not np.array_equal(drawn, mantissa * np.uint64(reciprocal)):
            raise SystemExit(f"FAIL: the tree copy is not a multiplier at y1 = {reciprocal}")
        mutated = tree_sum(rows, dropped)
        product_changes += int(np.count_nonzero(drawn != mutated))
        for index in np.nonzero(bin_offset(drawn) != bin_offset(mutated))[0]:
            offset_changes.append((int(mantissa[index]), reciprocal, int(drawn[index]), int(mutated[index])))
    return product_changes, offset_changes


def main():
    bit, level, group, processes = (int(value) for value in (sys.argv[1:] + ["6", "5", "0", "6"][len(sys.argv) - 1:]))
    if not 1 <= level <= LEVELS or group >= rows_at(level - 1) // 3:
        raise SystemExit(f"FAIL: the tree has no group {group} at level {level}")
    dropped = (level, group, bit)
    tasks = [(dropped, first, min(first + 256, 1 << 16)) for first in range(1 << 15, 1 << 16, 256)]
    product_changes = 0
    offset_changes = []
    with Pool(processes) as pool:
        for changes, offsets in pool.imap_unordered(check_block, tasks):
            product_changes += changes
            offset_changes += offsets
    print(f"level {level} group {group} bit {bit}: 2^30 operand pairs, P changed in {product_changes}, "
          f"bin offset changed in {len(offset_changes)}")
    for mantissa, reciprocal, drawn, mutated in sorted(offset_changes)[:10]:
        print(f"  mN {mantissa} y1 {reciprocal}: P {drawn:#010x} against {mutated:#010x}")
    if product_changes == 0:
        raise SystemExit("FAIL: the dropped bit never changed P, so the check saw nothing")
    if offset_changes:
        raise SystemExit("FAIL: a bin offset changed")
    print("PASS")


if __name__ == "__main__":
    main()
