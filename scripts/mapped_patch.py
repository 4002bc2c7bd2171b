#!/usr/bin/env python3
"""Check a patch mapped onto spare kinds against its rule, for every input.

The gates come from the patch's Tcl list ({name kind anchor {PIN signal ...}}),
and every case of the rule's inputs is simulated at once, one bit a case.

last_packet: the rule of tx_desc[39] in the Interface document, section East
output, as the descriptor builder forms it: on a source beat, the block
closes its window and R is 0; on a repair beat, the row is R - 1. Every value
of beat_valid, block_closes_window, the two repair counts and the drain row is
tried.

inactive_drop: the enable of the loss averages from release 4.2 (Interface,
sections Loss reports and Clock gating), the west reset or a report whose
path is active, from the reset, report_valid, the path and the mask, each
from its register's QN. Every value of the four is tried.
"""
import argparse
import itertools
import re
import sys

KINDS = {
    'aoi22': lambda p, full: full & ~((p['A1'] & p['A2']) | (p['B1'] & p['B2'])),
    'oai22': lambda p, full: full & ~((p['A1'] | p['A2']) & (p['B1'] | p['B2'])),
    'nand2': lambda p, full: full & ~(p['A'] & p['B']),
    'nor2': lambda p, full: full & ~(p['A'] | p['B']),
    'inv': lambda p, full: full & ~p['A'],
    'buf': lambda p, full: p['A'],
}


def vectors(cases):
    """Signals as bit vectors over the cases, from each case's values."""
    signals = {}
    for index, values in enumerate(cases):
        for name, value in values.items():
            if value:
                signals[name] = signals.get(name, 0) | 1 << index
            else:
                signals.setdefault(name, 0)
    return signals


def last_packet_cases():
    taps, wanted = [], []
    for beat_valid, closes, beat_count, row, drain_count in itertools.product((0, 1), (0, 1), range(16), range(16),
                                                                              range(16)):
        previous = (drain_count - 1) % 16
        signals = {'beat_valid_n': 1 - beat_valid, 'closes_window_n': 1 - closes,
                   'count_zero': int(beat_count == 0)}
        for bit in range(4):
            signals[f"mismatch_{bit}"] = (row >> bit & 1) ^ (previous >> bit & 1)
        taps.append(signals)
        if beat_valid:
            wanted.append(int(closes and beat_count == 0))
        else:
            wanted.append(int(row == previous))
    return len(taps), vectors(taps), sum(value << index for index, value in enumerate(wanted))


def inactive_drop_cases():
    # Case c = (mask << 6) | (path << 2) | (valid << 1) | reset_n, so each
    # input is a pattern of the case number's bits.
    count = 1 << 22
    full = (1 << count) - 1
    signals = {}

    def pattern(bit):
        period = 1 << bit
        word = ((1 << period) - 1) << period
        width = 2 * period
        while width < count:
            word |= word << width
            width *= 2
        return word & full

    reset_n = pattern(0)
    valid = pattern(1)
    signals['reset_n'] = reset_n
    signals['valid_n'] = full & ~valid
    path = [pattern(2 + bit) for bit in range(4)]
    mask = [pattern(6 + bit) for bit in range(16)]
    for bit in range(4):
        signals[f"path_q_{bit}"] = full & ~path[bit]
    for bit in range(16):
        signals[f"mask_q_{bit}"] = full & ~mask[bit]
    active = 0
    for number in range(16):
        selected = full
        for bit in range(4):
            selected &= path[bit] if number >> bit & 1 else full & ~path[bit]
        active |= selected & mask[number]
    return count, signals, (full & ~reset_n) | (valid & active)


RULES = {
    'last_packet': (last_packet_cases, 'last_packet'),
    'inactive_drop': (inactive_drop_cases, 'enable'),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('patch')
    parser.add_argument('--rule', choices=sorted(RULES), default='last_packet')
    parser.add_argument('--output', help='the gate whose output the rule gives')
    arguments = parser.parse_args()
    cases_of, output = RULES[arguments.rule]
    output = arguments.output or output

    text = open(arguments.patch).read()
    body = re.search(rf'set {arguments.rule}_gates \{{(.*)\n\}}', text, re.S)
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

    count, signals, wanted = cases_of()
    full = (1 << count) - 1
    for name, kind, pins in gates:
        try:
            signals[name] = KINDS[kind]({pin: signals[signal] for pin, signal in pins}, full)
        except KeyError as error:
            print(f"FAIL gate {name} reads {error}, which no earlier gate or input gives")
            sys.exit(1)
    if output not in signals:
        print(f"FAIL no gate gives {output}")
        sys.exit(1)
    misses = bin(signals[output] ^ wanted).count('1')
    kinds = {}
    for _, kind, _ in gates:
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"gates: {len(gates)} ({', '.join(f'{kind} {number}' for kind, number in sorted(kinds.items()))})")
    if misses:
        print(f"FAIL {output} differs from the rule in {misses} of {count} cases")
        sys.exit(1)
    print(f"PASS {output} equals the rule in all {count} cases")


if __name__ == '__main__':
    main()
