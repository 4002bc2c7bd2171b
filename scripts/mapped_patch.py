#!/usr/bin/env python3
"""Check a patch mapped onto spare kinds against its rule, for every input.

The gates come from the patch's Tcl list ({name kind anchor {PIN signal ...}}).
The rule is that of tx_desc[39] in the Interface document, section East
output, as the descriptor builder forms it: on a source beat, the block closes
its window and R is 0; on a repair beat, the row is R - 1. Every value of
beat_valid, block_closes_window and the two repair counts and the drain row
is tried.
"""
import argparse
import itertools
import re
import sys

KINDS = {
    'aoi22': lambda p: 1 - ((p['A1'] & p['A2']) | (p['B1'] & p['B2'])),
    'oai22': lambda p: 1 - ((p['A1'] | p['A2']) & (p['B1'] | p['B2'])),
    'nand2': lambda p: 1 - (p['A'] & p['B']),
    'nor2': lambda p: 1 - (p['A'] | p['B']),
    'inv': lambda p: 1 - p['A'],
    'buf': lambda p: p['A'],
}
INPUTS = ('beat_valid', 'block_closes_window', 'beat_repair_count', 'drain_row', 'drain_repair_count')


def last_packet(beat_valid, closes, beat_count, row, drain_count):
    if beat_valid:
        return closes and beat_count == 0
    return row == (drain_count - 1) % 16


def taps(beat_valid, closes, beat_count, row, drain_count):
    """The descriptor builder's signals that the patch reads."""
    previous = (drain_count - 1) % 16
    signals = {'beat_valid_n': 1 - beat_valid, 'closes_window_n': 1 - closes, 'count_zero': int(beat_count == 0)}
    for bit in range(4):
        signals[f"mismatch_{bit}"] = (row >> bit & 1) ^ (previous >> bit & 1)
    return signals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('patch')
    parser.add_argument('--output', default='last_packet')
    arguments = parser.parse_args()

    text = open(arguments.patch).read()
    body = re.search(r'set last_packet_gates \{(.*)\n\}', text, re.S)
    if not body:
        print(f"FAIL no gate list in {arguments.patch}")
        sys.exit(1)
    gates = []
    for line in body.group(1).splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r'\s*\{(\w+)\s+(\w+)\s+(\w+)\s+\{([^}]*)\}\}', line)
        if not match or match.group(2) not in KINDS:
            print(f"FAIL unread gate: {line.strip()}")
            sys.exit(1)
        tokens = match.group(4).split()
        gates.append((match.group(1), match.group(2), list(zip(tokens[0::2], tokens[1::2]))))

    misses = 0
    cases = 0
    for beat_valid, closes, beat_count, row, drain_count in itertools.product((0, 1), (0, 1), range(16), range(16), range(16)):
        cases += 1
        signals = taps(beat_valid, closes, beat_count, row, drain_count)
        for name, kind, pins in gates:
            try:
                signals[name] = KINDS[kind]({pin: signals[signal] for pin, signal in pins})
            except KeyError as error:
                print(f"FAIL gate {name} reads {error}, which no earlier gate or input gives")
                sys.exit(1)
        if arguments.output not in signals:
            print(f"FAIL no gate gives {arguments.output}")
            sys.exit(1)
        if signals[arguments.output] != int(last_packet(beat_valid, closes, beat_count, row, drain_count)):
            misses += 1
    kinds = {}
    for _, kind, _ in gates:
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"gates: {len(gates)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
    if misses:
        print(f"FAIL {arguments.output} differs from the rule in {misses} of {cases} cases")
        sys.exit(1)
    print(f"PASS {arguments.output} equals the rule in all {cases} cases")


if __name__ == '__main__':
    main()
