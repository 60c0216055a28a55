#!/usr/bin/env python3
"""Capacitance and resistance per um of routed wire by layer, and per via, in two SPEFs of one layout.

Usage: extraction_layers.py DEF FLOW_SPEF SIGNOFF_SPEF

Each net's total capacitance and summed resistance are fitted by least squares
to its routed length on each layer of the DEF (and its via count for the
resistance), once for each SPEF. Nets of the two groups by upper-layer share
are summed directly.
"""
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
WIRE = re.compile(r"^(?:\+ ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE \S+|\s+STYLE \S+)?\s*(.*)$")


class Unparsed(Exception):
    pass


def routed_lengths(path):
    """{net: ({layer: um}, vias)} of the regular nets."""
    nets = {}
    units = None
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                nets[name] = ({}, 0)
                last = None
                continue
            match = WIRE.match(text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            lengths, vias = nets[name]
            last = None
            for x, y in POINT.findall(rest):
                if last is None:
                    last = (float(x), float(y))
                    continue
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                lengths[layer] = lengths.get(layer, 0.0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
            vias += len([word for word in POINT.sub(" ", rest).split() if word not in (";", "+")])
            nets[name] = (lengths, vias)
    if units is None or not nets:
        raise Unparsed(f"{path}: no units or no nets")
    return {net: ({layer: value / units for layer, value in lengths.items()}, vias)
            for net, (lengths, vias) in nets.items()}


def parasitics(path):
    """{net: (capacitance fF, resistance ohm)}"""
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [float(words[2]) * 1000.0, 0.0]
                section = None
            elif net is None:
                if line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*PORTS"):
                    section = None
                elif section == "names" and line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3])
    if not nets:
        raise Unparsed(f"{path}: no nets")
    return nets


def least_squares(rows, values):
    size = len(rows[0])
    normal = [[0.0] * (size + 1) for _ in range(size)]
    for row, value in zip(rows, values):
        for i in range(size):
            for j in range(size):
                normal[i][j] += row[i] * row[j]
            normal[i][size] += row[i] * value
    for i in range(size):
        pivot = max(range(i, size), key=lambda k: abs(normal[k][i]))
        normal[i], normal[pivot] = normal[pivot], normal[i]
        if normal[i][i] == 0.0:
            raise Unparsed("a layer without wire")
        for k in range(size):
            if k != i:
                factor = normal[k][i] / normal[i][i]
                normal[k] = [a - factor * b for a, b in zip(normal[k], normal[i])]
    return [normal[i][size] / normal[i][i] for i in range(size)]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    try:
        routes = routed_lengths(sys.argv[1])
        flow = parasitics(sys.argv[2])
        signoff = parasitics(sys.argv[3])
    except (Unparsed, OSError, ValueError, IndexError) as problem:
        sys.exit(f"FAIL extraction layers: {problem}")
    names = [net for net, (lengths, _) in routes.items() if lengths and net in flow and net in signoff]
    layers = sorted({layer for net in names for layer in routes[net][0]}, key=lambda layer: int(layer[1:]))
    layers = [layer for layer in layers if sum(routes[net][0].get(layer, 0.0) for net in names) > 1000.0]
    if len(names) < 100:
        sys.exit(f"FAIL extraction layers: only {len(names)} nets in both")
    rows = [[routes[net][0].get(layer, 0.0) for layer in layers] for net in names]
    via_rows = [row + [routes[net][1]] for row, net in zip(rows, names)]
    fits = [least_squares(rows, [side[net][0] for net in names]) for side in (flow, signoff)]
    resistance = [least_squares(via_rows, [side[net][1] for net in names]) for side in (flow, signoff)]

    print(f"{len(names)} routed nets")
    print(f"{'layer':8} {'flow fF/um':>11} {'sign-off':>9} {'ratio':>6} {'flow ohm/um':>12} {'sign-off':>9} {'ratio':>6}")
    for i, layer in enumerate(layers):
        print(f"{layer:8} {fits[0][i]:11.4f} {fits[1][i]:9.4f} {fits[1][i] / fits[0][i]:6.3f} "
              f"{resistance[0][i]:12.3f} {resistance[1][i]:9.3f} {resistance[1][i] / resistance[0][i]:6.3f}")
    print(f"{'via':8} {'':11} {'':9} {'':6} {resistance[0][-1]:12.3f} {resistance[1][-1]:9.3f} "
          f"{resistance[1][-1] / resistance[0][-1]:6.3f}")
    top = layers[-2:]
    print(f"nets by share of their length on {' and '.join(top)} (longer than 20 um)")
    for low, high in ((0.0, 0.1), (0.1, 0.5), (0.5, 0.9), (0.9, 1.01)):
        group = []
        for net, row in zip(names, rows):
            total = sum(row)
            share = sum(routes[net][0].get(layer, 0.0) for layer in top) / total
            if total > 20.0 and low <= share < high:
                group.append(net)
        if group:
            capacitance = sum(signoff[net][0] for net in group) / sum(flow[net][0] for net in group)
            ohms = sum(signoff[net][1] for net in group) / sum(flow[net][1] for net in group)
            print(f"  {low:.1f} to {min(high, 1.0):.1f}: {len(group):6d} nets, sign-off/flow capacitance {capacitance:.3f}, "
                  f"resistance {ohms:.3f}")


if __name__ == "__main__":
    main()
