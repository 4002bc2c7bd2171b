#!/usr/bin/env python3
"""Hold a routed layout's wiring while a few nets are routed again.

above:  lists the nets of the released DEF with wiring outside the layers
        that may change, which the change must not give a new load.
hold:   writes a copy of a DEF in which every net but the changed ones is a
        special net with its wiring as special wires, so that the router
        routes the changed nets around the others and moves none of them.
splice: puts the changed nets' new wiring into the DEF that holds the
        change, and checks that every other net is as in the start DEF and
        that new wiring stays on the allowed layers.
"""
import argparse
import re
import sys

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


def section(text, name):
    start = re.search(rf'^{name} (\d+) ;\n', text, re.M)
    end = text.find(f'\nEND {name}\n')
    if not start or end < 0:
        fail(f"no {name} section")
    return start.start(), start.end(), end + 1, int(start.group(1))


def net_entries(text, name='NETS'):
    """Net name to its full entry, in file order."""
    _, body_start, body_end, count = section(text, name)
    entries = {}
    for entry in re.split(r'\n(?=    - )', text[body_start:body_end].rstrip('\n')):
        if not entry.strip():
            continue
        match = re.match(r'\s*- (\S+)', entry)
        if not match or not entry.rstrip().endswith(';'):
            fail(f"unread {name} entry: {entry[:80]}")
        entries[match.group(1)] = entry.rstrip('\n')
    if len(entries) != count:
        fail(f"{name} holds {len(entries)} nets, its header says {count}")
    return entries


def split_entry(entry):
    """Head (name, pins, properties) and wiring statements of a net."""
    position = entry.find('+ ROUTED')
    if position < 0:
        return entry.rstrip(' ;\n'), []
    head = entry[:position].rstrip()
    wiring = entry[position:].rstrip().rstrip(';').rstrip()
    statements = re.split(r'\s+(?=NEW )', wiring[len('+ ROUTED'):].strip())
    return head, [s.strip()[4:] if s.startswith('NEW ') else s.strip() for s in statements]


def via_layers(name, vias):
    match = re.match(r'(?i)VIA(\d)(\d)', name)
    if match:
        return {f"M{match.group(1)}", f"V{match.group(1)}", f"M{match.group(2)}"}
    if name in vias:
        return vias[name]
    fail(f"via {name} is neither a LEF via nor in the VIAS section")


def def_vias(text):
    vias = {}
    _, body_start, body_end, _ = section(text, 'VIAS')
    for entry in re.split(r'\n(?=    - )', text[body_start:body_end]):
        match = re.match(r'\s*- (\S+)', entry)
        if match:
            vias[match.group(1)] = set(re.findall(r'\b(M\d|V\d)\b', entry))
    return vias


def statement_layers(statement, vias):
    tokens = statement.split()
    layers = {tokens[0]}
    for token in tokens[1:]:
        if re.match(r'(?i)via|VIA', token):
            layers |= via_layers(token, vias)
    return layers


def special_wiring(statement, widths, rule_widths):
    """One regular wiring statement as special wires and rectangles."""
    tokens = re.findall(r'\([^)]*\)|\S+', statement)
    layer = tokens.pop(0)
    taper = False
    if tokens and tokens[0] == 'TAPER':
        taper = True
        tokens.pop(0)
    if tokens and tokens[0] == 'TAPERRULE':
        fail(f"TAPERRULE is not read: {statement}")
    wires, rects = [], []
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
        if token.startswith('('):
            match = POINT.match(token)
            if not match or match.group(3):
                fail(f"unread point {token}")
            x = previous[0] if match.group(1) == '*' else int(match.group(1))
            y = previous[1] if match.group(2) == '*' else int(match.group(2))
            if previous is not None and previous[2] == layer and (x, y) != previous[:2]:
                half = width // 2
                wires.append(f"NEW {layer} {width} ( {previous[0]} {previous[1]} {half} ) ( {x} {y} {half} )")
            previous = (x, y, layer)
        elif token == 'RECT':
            numbers = [int(value) for value in tokens[index + 1].strip('()').split()]
            if len(numbers) != 4 or previous is None:
                fail(f"unread patch in {statement}")
            x, y = previous[:2]
            rects.append(f"+ RECT {layer} ( {x + numbers[0]} {y + numbers[1]} ) ( {x + numbers[2]} {y + numbers[3]} )")
            index += 1
        elif token in ('VIRTUAL', 'MASK', 'STYLE'):
            fail(f"{token} is not read: {statement}")
        else:
            if previous is None:
                fail(f"via before a point: {statement}")
            wires.append(f"NEW {layer} 0 ( {previous[0]} {previous[1]} ) {token}")
            bottom, top = via_pair(token, layer)
            layer = top if layer == bottom else bottom
            previous = (previous[0], previous[1], layer)
        index += 1
    return wires, rects


VIA_PAIRS = {}


def via_pair(name, layer):
    layers = sorted(l for l in via_layers(name, VIA_PAIRS) if l.startswith('M'))
    if len(layers) != 2 or layer not in layers:
        fail(f"via {name} does not land on {layer}")
    return layers[0], layers[1]


def rule_widths_of(text):
    rules = {}
    match = re.search(r'^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES', text, re.M | re.S)
    if match:
        for rule in re.split(r'\n(?=    - )', match.group(1)):
            name = re.match(r'\s*- (\S+)', rule)
            if name:
                rules[name.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', rule)}
    return rules


def touched_names(path):
    """Changed nets, and whether each keeps its wiring (it only gains a load)."""
    names = {}
    for line in open(path):
        fields = line.split()
        if fields:
            names[fields[0]] = len(fields) > 1 and fields[1] == 'input'
    if not names:
        fail(f"no changed nets in {path}")
    return names


def hold(arguments):
    text = read(arguments.def_file)
    start = read(arguments.start)
    touched = touched_names(arguments.touched)
    allowed = set(arguments.allow)
    VIA_PAIRS.update(def_vias(text))
    widths = {f"M{index}": int(width) for index, width in enumerate(arguments.widths, start=1)}
    rules = rule_widths_of(text)

    # the changed nets' released wiring must lie on the layers that may change
    start_nets = net_entries(start)
    for name in sorted(touched):
        if name not in start_nets or touched[name]:
            continue
        for statement in split_entry(start_nets[name])[1]:
            outside = statement_layers(statement, VIA_PAIRS) - allowed
            if outside:
                fail(f"net {name} has released wiring on {' '.join(sorted(outside))}")

    nets = net_entries(text)
    missing = set(touched) - set(nets)
    if missing:
        fail(f"changed nets not in the DEF: {' '.join(sorted(missing))}")
    kept, held = [], []
    for name, entry in nets.items():
        if name in touched:
            head, wiring = split_entry(entry)
            if wiring and not touched[name]:
                fail(f"changed net {name} still has wiring")
            kept.append(entry)
            continue
        head, wiring = split_entry(entry)
        rule = re.search(r'\+ NONDEFAULTRULE (\S+)', head)
        rule_widths = rules[rule.group(1)] if rule else {}
        head = re.sub(r'\s*\+ NONDEFAULTRULE \S+', '', head)
        wires, rects = [], []
        for statement in wiring:
            more_wires, more_rects = special_wiring(statement, widths, rule_widths)
            wires += more_wires
            rects += more_rects
        lines = [head]
        if wires:
            lines.append('      + ROUTED ' + wires[0][4:])
            lines += ['      ' + wire for wire in wires[1:]]
        lines += ['      ' + rect for rect in rects]
        held.append('\n'.join(lines) + ' ;')

    special_start, special_body, special_end, special_count = section(text, 'SPECIALNETS')
    net_start, _, net_end, _ = section(text, 'NETS')
    specials = text[special_body:special_end].rstrip('\n')
    out = (text[:special_start] + f"SPECIALNETS {special_count + len(held)} ;\n" + specials + '\n'
           + '\n'.join(held) + '\n' + text[special_end:net_start]
           + f"NETS {len(kept)} ;\n" + '\n'.join(kept) + '\n' + text[net_end:])
    with open(arguments.output, 'w') as handle:
        handle.write(out)
    print(f"held nets: {len(held)}, nets to route: {len(kept)}")


def section_text(text, name):
    begin, _, end, _ = section(text, name)
    return text[begin:end]


def splice(arguments):
    text = read(arguments.def_file)
    routed_text = read(arguments.routed)
    start_text = read(arguments.start)
    routed = net_entries(routed_text)
    start = net_entries(start_text)
    touched = touched_names(arguments.touched)
    allowed = set(arguments.allow)
    VIA_PAIRS.update(def_vias(text))
    VIA_PAIRS.update(def_vias(routed_text))

    # cells, pins and supplies as released
    for name in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
        if section_text(text, name) != section_text(start_text, name):
            fail(f"{name} differs from the start DEF")

    nets = net_entries(text)
    for name, entry in nets.items():
        if name not in touched and start.get(name) != entry:
            fail(f"net {name} differs from the start DEF")

    # new wiring on the allowed layers, released wiring above them kept
    rerouted = 0
    for name in touched:
        if name not in routed:
            fail(f"changed net {name} is not in the routed DEF")
        if split_entry(nets[name])[0] != split_entry(routed[name])[0]:
            fail(f"changed net {name} has other pins in the routed DEF")
        wiring = split_entry(routed[name])[1]
        if not wiring and len(re.findall(r'\( \S+ \S+ \)', split_entry(nets[name])[0])) > 1:
            fail(f"changed net {name} is not routed")
        released = split_entry(start[name])[1] if name in start else []
        above = sorted(s for s in released if statement_layers(s, VIA_PAIRS) - allowed)
        above_now = sorted(s for s in wiring if statement_layers(s, VIA_PAIRS) - allowed)
        if above != above_now:
            fail(f"net {name} changed its wiring outside {' '.join(sorted(allowed))}")
        nets[name] = routed[name]
        rerouted += 1

    # vias that the router made
    vias = def_vias(text)
    extra = []
    _, body_start, body_end, _ = section(routed_text, 'VIAS')
    for entry in re.split(r'\n(?=    - )', routed_text[body_start:body_end].rstrip('\n')):
        match = re.match(r'\s*- (\S+)', entry)
        if match and match.group(1) not in vias:
            extra.append(entry)
    if extra:
        via_start, via_body, via_end, via_count = section(text, 'VIAS')
        text = (text[:via_start] + f"VIAS {via_count + len(extra)} ;\n" + text[via_body:via_end].rstrip('\n')
                + '\n' + '\n'.join(extra) + '\n' + text[via_end:])

    net_start, _, net_end, _ = section(text, 'NETS')
    out = text[:net_start] + f"NETS {len(nets)} ;\n" + '\n'.join(nets.values()) + '\n' + text[net_end:]
    with open(arguments.output, 'w') as handle:
        handle.write(out)
    print(f"nets routed again: {rerouted}, nets as in the start DEF: {len(nets) - rerouted}, new vias: {len(extra)}")


def above(arguments):
    text = read(arguments.start)
    allowed = set(arguments.allow)
    VIA_PAIRS.update(def_vias(text))
    names = []
    for name, entry in net_entries(text).items():
        if any(statement_layers(statement, VIA_PAIRS) - allowed for statement in split_entry(entry)[1]):
            names.append(name)
    with open(arguments.output, 'w') as handle:
        handle.write(''.join(f"{name}\n" for name in names))
    print(f"nets with wiring outside {' '.join(sorted(allowed))}: {len(names)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('step', choices=['above', 'hold', 'splice'])
    parser.add_argument('--def', dest='def_file', help='DEF that holds the change')
    parser.add_argument('--start', required=True, help='released DEF')
    parser.add_argument('--touched', help='changed nets, one a line')
    parser.add_argument('--routed', help='DEF with the changed nets routed (splice)')
    parser.add_argument('--allow', nargs='+', required=True, help='layers that may change')
    parser.add_argument('--widths', nargs='+', type=int, help='default wire width of M1 upwards, in DEF units')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()
    if arguments.step == 'above':
        above(arguments)
        return
    if not arguments.def_file or not arguments.touched:
        parser.error(f'{arguments.step} needs --def and --touched')
    if arguments.step == 'hold':
        if not arguments.widths:
            parser.error('hold needs --widths')
        hold(arguments)
    else:
        if not arguments.routed:
            parser.error('splice needs --routed')
        splice(arguments)


if __name__ == '__main__':
    main()
