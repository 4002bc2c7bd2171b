#!/usr/bin/env python3
import argparse
import random
import sys
import time

import numpy as np

import fec_model as fec

failures = []


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")
    return condition


def slow_multiply(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a & 0x100:
            a ^= fec.POLYNOMIAL
    return result


def slow_inverse(a):
    return next(candidate for candidate in range(1, 256) if slow_multiply(a, candidate) == 1)


def random_blocks(rng, count):
    return np.frombuffer(rng.randbytes(count * fec.BEATS * fec.BEAT_BYTES), dtype=np.uint8).reshape(
        count, fec.BEATS, fec.BEAT_BYTES
    )


def check_field():
    mismatches = sum(
        1 for a in range(256) for b in range(256) if fec.multiply(a, b) != slow_multiply(a, b)
    )
    expect(mismatches == 0, f"product table differs from shift-and-add in {mismatches} of 65536 products")

    # hand-checked products
    for a, b, product in [
        (0x02, 0x80, 0x1D),
        (0x80, 0x02, 0x1D),
        (0x10, 0x10, 0x1D),
        (0x20, 0x20, 0x74),
        (0x03, 0x03, 0x05),
        (0x02, 0x8E, 0x01),
        (0x01, 0xA5, 0xA5),
        (0x00, 0x57, 0x00),
    ]:
        expect(fec.multiply(a, b) == product, f"0x{a:02X} * 0x{b:02X} = 0x{fec.multiply(a, b):02X}, expected 0x{product:02X}")

    powers = [1]
    while True:
        value = slow_multiply(powers[-1], 2)
        if value == 1:
            break
        powers.append(value)
    expect(len(powers) == 255, f"2 has order {len(powers)} under 0x11D, expected 255")
    expect(sorted(powers) == list(range(1, 256)), "powers of 2 do not cover the 255 nonzero elements")

    wrong = [a for a in range(1, 256) if fec.multiply(a, fec.inverse(a)) != 1]
    expect(not wrong, f"a * inv(a) != 1 for {len(wrong)} elements, first 0x{wrong[0] if wrong else 0:02X}")
    try:
        fec.inverse(0)
        expect(False, "inverse of 0 did not raise")
    except ZeroDivisionError:
        pass


def check_coefficients():
    for row in range(fec.MAX_ROWS):
        for block in range(fec.MAX_BLOCKS):
            value = int(fec.COEFFICIENT[row, block])
            expected = slow_inverse((32 + row) ^ block)
            expect(value == expected, f"c({row}, {block}) = 0x{value:02X}, expected 0x{expected:02X}")


def check_reference_repair(rng):
    blocks = random_blocks(rng, fec.MAX_BLOCKS)
    repairs = fec.repair_packets(blocks, fec.MAX_ROWS)
    coefficients = [[slow_inverse((32 + row) ^ block) for block in range(fec.MAX_BLOCKS)] for row in range(fec.MAX_ROWS)]
    wrong = 0
    for beat in (0, rng.randrange(1, fec.BEATS - 1), fec.BEATS - 1):
        for row in range(fec.MAX_ROWS):
            for byte in range(fec.BEAT_BYTES):
                expected = 0
                for block in range(fec.MAX_BLOCKS):
                    expected ^= slow_multiply(coefficients[row][block], int(blocks[block, beat, byte]))
                wrong += int(repairs[row, beat, byte]) != expected
    expect(wrong == 0, f"{wrong} repair bytes differ from the shift-and-add sum")


def check_descriptor():
    packets = fec.window_packets(np.zeros((20, fec.BEATS, fec.BEAT_BYTES), np.uint8), 2, window=0x1234, tags=list(range(20)))
    repair = packets[20].descriptor
    source = packets[19].descriptor
    expect(repair & 0x3 == 1, "repair kind is not 1 in tx_desc[1:0]")
    expect((repair >> 34) & 0x1F == 19, "repair tx_desc[38:34] does not hold 20 - 1")
    expect((repair >> 22) & 0x1F == 0, "first repair packet is not row 0 in tx_desc[26:22]")
    expect((repair >> 27) & 0xF == 2, "tx_desc[30:27] does not hold R")
    expect((repair >> 6) & 0xFFFF == 0x1234, "tx_desc[21:6] does not hold the window number")
    expect(source & 0x3 == 0, "source kind is not 0")
    expect((source >> 22) & 0x1F == 19, "source tx_desc[26:22] does not hold the block index")
    expect((source >> 33) & 1 == 1, "last block of a message has no end of message in tx_desc[33]")
    expect((source >> 34) & 0x1F == 0, "source tx_desc[38:34] is not 0")
    expect(source >> 40 == 19, "source tx_desc[63:40] does not hold the tag")
    expect((packets[18].descriptor >> 33) & 1 == 0, "end of message set on a block before the last")


def decodes(packets, blocks, label):
    try:
        rebuilt = fec.decode_window(packets)
    except (fec.NotDecodable, ValueError) as error:
        return expect(False, f"{label}: {error}")
    if not expect(rebuilt.shape == blocks.shape, f"{label}: rebuilt {len(rebuilt)} blocks, expected {len(blocks)}"):
        return False
    wrong = int(np.count_nonzero(rebuilt != blocks))
    return expect(wrong == 0, f"{label}: {wrong} rebuilt bytes wrong")


def refused(packets, label):
    try:
        fec.decode_window(packets)
    except fec.NotDecodable:
        return True
    except ValueError as error:
        return expect(False, f"{label}: {error}")
    return expect(False, f"{label}: decoded although more than R packets are lost")


def check_last_block_loss(rng):
    # 20 blocks with block 19 lost against 21 blocks with blocks 19 and 20 lost
    for rows in (1, 2, 3):
        short = random_blocks(rng, 20)
        packets = fec.window_packets(short, rows)
        received = [packet for packet in packets if packet is not packets[19]]
        decodes(received, short, f"20 blocks, R = {rows}, block 19 lost")

        long = random_blocks(rng, 21)
        packets = fec.window_packets(long, rows)
        received = packets[:19] + packets[21:]
        if rows >= 2:
            decodes(received, long, f"21 blocks, R = {rows}, blocks 19 and 20 lost")
        else:
            refused(received, f"21 blocks, R = {rows}, blocks 19 and 20 lost")

    # without any repair packet the count is unknown
    short = random_blocks(rng, 20)
    packets = fec.window_packets(short, 2)
    refused(packets[:19], "20 blocks, block 19 and both repairs lost")


def check_random_windows(rng, trials):
    for trial in range(trials):
        count = rng.randint(1, fec.MAX_BLOCKS)
        rows = rng.randint(0, fec.MAX_ROWS)
        blocks = random_blocks(rng, count)
        end_of_message = count < fec.MAX_BLOCKS or rng.random() < 0.5
        packets = fec.window_packets(
            blocks,
            rows,
            window=rng.randrange(1 << 16),
            last_path=rng.randrange(16),
            end_of_message=end_of_message,
            tags=[rng.randrange(1 << 24) for _ in range(count)],
        )
        total = count + rows

        # losses up to R, half the trials on source blocks first
        lost_count = rng.randint(0, rows)
        if rng.random() < 0.5:
            lost = rng.sample(range(count), min(lost_count, count))
            lost += rng.sample(range(count, total), lost_count - len(lost))
        else:
            lost = rng.sample(range(total), lost_count)
        received = [packets[i] for i in range(total) if i not in lost]
        rng.shuffle(received)
        label = f"trial {trial}: B = {count}, R = {rows}, lost {sorted(lost)}"
        decodes(received, blocks, label)

        lost = rng.sample(range(total), rows + 1)
        received = [packets[i] for i in range(total) if i not in lost]
        rng.shuffle(received)
        refused(received, f"trial {trial}: B = {count}, R = {rows}, lost {sorted(lost)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=3000)
    parser.add_argument("--break", dest="corrupt", action="store_true", help="corrupt c(3, 7) to see the check fail")
    arguments = parser.parse_args()

    if arguments.corrupt:
        fec.COEFFICIENT[3, 7] ^= 0x01

    rng = random.Random(arguments.seed)
    start = time.monotonic()
    for name, step in [
        ("field", check_field),
        ("coefficients", check_coefficients),
        ("reference repair", lambda: check_reference_repair(rng)),
        ("descriptor", check_descriptor),
        ("last block loss", lambda: check_last_block_loss(rng)),
        ("random windows", lambda: check_random_windows(rng, arguments.trials)),
    ]:
        before = len(failures)
        step()
        print(f"{'PASS' if len(failures) == before else 'FAIL'} {name}")

    elapsed = time.monotonic() - start
    if failures:
        print(f"model check FAILED: {len(failures)} failures, {elapsed:.1f} s")
        return 1
    print(f"model check passed: {arguments.trials} random windows, seed {arguments.seed}, {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
