#!/usr/bin/env python3
"""Join the flow's timing on its own and on sign-off's parasitics with sign-off's figures.

Usage: extraction_split.py FOLDER SIGNOFF LEVEL:MODE:CORNER... > TABLE

FOLDER holds LEVEL_MODE_CORNER_VARIANT.tsv from scripts/extraction_split.tcl for
the variants own (the flow's parasitics), signoff (sign-off's parasitics),
budgets (sign-off's parasitics, link budgets without the layout's margins) and
reference (as budgets, with sign-off's reference registers).
SIGNOFF is sign-off's output folder, with LEVEL/timing/MODE/CORNER/sta.tsv.
Times are in ps; a difference is the later column minus the earlier one.
"""
import re
import statistics
import sys
from pathlib import Path

VARIANTS = ("own", "signoff", "budgets", "reference")
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
FLOW_FIELDS = {"worst": 5, "slack": 5, "link_rx": 5, "link_tx": 5, "sink": 4, "reference": 3, "gated": 3, "end": 1}
SIGNOFF_KINDS = {"slack", "worst", "sink", "reference", "end"}


class Unparsed(Exception):
    pass


def read_flow(path):
    if not path.exists():
        raise Unparsed(f"{path}: missing")
    data = {"worst": {}, "slack": {}, "start": {}, "link": {}, "sink": {}, "reference": {}, "gated": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FLOW_FIELDS or len(fields) != FLOW_FIELDS[kind]:
            raise Unparsed(f"{path}:{number}: {line[:80]}")
        if kind == "end":
            ended = True
        elif kind == "worst":
            data["worst"][fields[1]] = (ps(fields[2]), fields[3])
        elif kind == "slack":
            keep_worst(data["slack"], (fields[1], fields[3]), ps(fields[2]))
            data["start"][(fields[1], fields[3])] = fields[4]
        elif kind in ("link_rx", "link_tx"):
            data["link"][(kind, fields[1])] = (ps(fields[2]), fields[3])
        elif kind == "sink":
            data["sink"][(fields[1], fields[2])] = ps(fields[3])
        elif kind == "reference":
            data["reference"][fields[1]] = fields[2]
        elif kind == "gated":
            data["gated"][fields[2]] = fields[1]
    if not ended or not data["worst"] or not data["sink"]:
        raise Unparsed(f"{path}: cut short")
    return data


def read_signoff(path):
    if not path.exists():
        raise Unparsed(f"{path}: missing")
    data = {"worst": {}, "slack": {}, "link": {}, "sink": {}, "reference": {}}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in SIGNOFF_KINDS:
            continue
        try:
            if kind == "end":
                ended = True
            elif kind == "worst":
                data["worst"][fields[1]] = (ps(fields[2]), "")
            elif kind == "slack":
                side, role, slack, end, start = fields[1], fields[2], ps(fields[4]), fields[5], fields[6]
                keep_worst(data["slack"], (side, end), slack)
                for link, pin in (("link_rx", start), ("link_tx", end)):
                    if pin.startswith(link + "_"):
                        current = data["link"].get((link, side))
                        if current is None or slack < current[0]:
                            data["link"][(link, side)] = (slack, end)
            elif kind == "sink":
                data["sink"][(fields[1], fields[2])] = ps(fields[3])
            elif kind == "reference":
                data["reference"][fields[1]] = (fields[2], ps(fields[3]))
        except (IndexError, ValueError):
            raise Unparsed(f"{path}:{number}: {line[:80]}")
    if not ended or not data["worst"] or not data["sink"]:
        raise Unparsed(f"{path}: cut short")
    for side, (value, _) in data["worst"].items():
        ends = [(slack, end) for (which, end), slack in data["slack"].items() if which == side]
        if ends:
            data["worst"][side] = (value, min(ends)[1])
    return data


def ps(text):
    if text == "-":
        return None
    return float(text) * 1000.0


def keep_worst(table, key, value):
    if value is not None and (key not in table or value < table[key]):
        table[key] = value


def fmt(value, digits=1):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    return f"{value:+.{digits}f}" if digits else f"{value:.0f}"


def span(values):
    if not values:
        return "-"
    return f"{min(values):+.1f} .. {max(values):+.1f} (mean {statistics.fmean(values):+.1f})"


def difference(later, earlier):
    if later is None or earlier is None:
        return None
    return later - earlier


def is_memory(pin):
    return ".u_data" in pin and pin.endswith("/clk") or ".u_header" in pin and pin.endswith("/clk")


def own_registers(sinks, clock):
    """Registers that set the mean: the level's own, without partitions, memories or gates."""
    pins = {}
    for (name, pin), time in sinks.items():
        if name != clock or pin.startswith(("u_port", "scan_lockup")) or pin.endswith("/clk") or "_icg" in pin:
            continue
        pins[pin] = time
    return pins


def block(level, mode, corner, flow, signoff, gates_out):
    columns = [flow[v] for v in VARIANTS] + [signoff]
    rows = []
    spreads = []

    def row(label, values):
        numbers = all(isinstance(v, (float, type(None))) for v in values)
        parts = [difference(values[1], values[0]), difference(values[4], values[1])] if numbers else [None, None]
        rows.append([label] + [fmt(v) for v in values] + [fmt(v) for v in parts])

    def text(label, values):
        rows.append([label] + [shorten(v) for v in values] + ["", ""])

    def spread(label, values, parts):
        spreads.append(f"  {label}: {span([t[parts[1]] - t[parts[0]] for t in values])}")

    for side, label in (("max", "setup WNS"), ("min", "hold WNS")):
        row(label, [c["worst"].get(side, (None, ""))[0] for c in columns])
        text("  end", [c["worst"].get(side, (None, "-"))[1] for c in columns])

    if level.startswith("pob_top"):
        for link, side, label in (("link_rx", "max", "link rx setup"), ("link_rx", "min", "link rx hold"),
                                  ("link_tx", "max", "link tx setup"), ("link_tx", "min", "link tx hold")):
            row(label, [c["link"].get((link, side), (None, ""))[0] for c in columns])

    main = "scan_clk" if mode == "shift" else "core_clk"
    for clock in sorted(c for c in signoff["reference"] if c != "reg_clk"):
        signoff_pin, signoff_time = signoff["reference"][clock]
        chosen = [c["reference"].get(clock) for c in columns[:4]] + [signoff_pin]
        if None in chosen:
            raise Unparsed(f"{level} {mode} {corner}: no {clock} reference in every column")
        text(f"{clock} reference", chosen)
        row("  its arrival", [c["sink"].get((clock, pin)) for c, pin in zip(columns[:4], chosen[:4])] + [signoff_time])
        row("  sign-off's reference", [c["sink"].get((clock, signoff_pin)) for c in columns[:4]] + [signoff_time])
        pins = [pin for pin in own_registers(signoff["sink"], clock) if all((clock, pin) in c["sink"] for c in columns)]
        if not pins:
            raise Unparsed(f"{level} {mode} {corner}: no {clock} register timed in every column")
        row(f"  mean of {len(pins)} registers", [statistics.fmean(c["sink"][(clock, pin)] for pin in pins) for c in columns])

    # gated registers, against sign-off's arrival at the same pin
    gated = flow["own"]["gated"]
    by_gate = {}
    for pin, gate in gated.items():
        times = [c["sink"].get((main, pin)) for c in columns]
        if None not in times:
            by_gate.setdefault(gate, []).append(times)
    if gated and not by_gate:
        raise Unparsed(f"{level} {mode} {corner}: no gated register timed in every column")
    registers = [times for group in by_gate.values() for times in group]
    if registers:
        row(f"gated registers ({len(registers)}, {len(by_gate)} gates)", [statistics.fmean(t[i] for t in registers) for i in range(5)])
        spreads.append(f"gated {main} registers, later in sign-off by")
        spread("sign-off - flow own", registers, (0, 4))
        spread("extraction (so-spef - own)", registers, (0, 1))
        spread("timer (sign-off - so-spef)", registers, (1, 4))
        latest = max(by_gate, key=lambda g: max(t[4] - t[0] for t in by_gate[g]))
        earliest = min(by_gate, key=lambda g: min(t[4] - t[0] for t in by_gate[g]))
        spreads.append(f"  latest gate {latest}, earliest {earliest}")
        for gate, group in sorted(by_gate.items()):
            gates_out.append([level, mode, corner, gate, str(len(group))] +
                             [f"{statistics.fmean(t[i] for t in group):.1f}" for i in (0, 1, 4)] +
                             [f"{min(t[4] - t[0] for t in group):.1f}", f"{max(t[4] - t[0] for t in group):.1f}",
                              f"{statistics.fmean(t[1] - t[0] for t in group):.1f}", f"{statistics.fmean(t[4] - t[1] for t in group):.1f}"])
    free = [[c["sink"].get((main, pin)) for c in columns] for pin in own_registers(signoff["sink"], main) if pin not in gated]
    free = [t for t in free if None not in t]
    if free:
        row(f"ungated registers ({len(free)})", [statistics.fmean(t[i] for t in free) for i in range(5)])
        spreads.append(f"ungated {main} registers, later in sign-off by")
        spread("sign-off - flow own", free, (0, 4))
        spread("extraction (so-spef - own)", free, (0, 1))

    # link receive registers and memory clock pins
    if level.startswith("pob_top"):
        receive = [[c["sink"].get((main, pin)) for c in columns] for (clock, pin) in signoff["sink"]
                   if clock == main and pin.startswith("u_link_rx.")]
        receive = [t for t in receive if None not in t]
        if not receive:
            raise Unparsed(f"{level} {mode} {corner}: no link receive register")
        row(f"link rx registers ({len(receive)})", [statistics.fmean(t[i] for t in receive) for i in range(5)])
        spreads.append(f"link rx registers, later in sign-off by")
        spread("sign-off - flow own", receive, (0, 4))
        spread("extraction (so-spef - own)", receive, (0, 1))
        memories = [[c["sink"].get((main, pin)) for c in columns[:4]] for (clock, pin) in flow["own"]["sink"]
                    if clock == main and is_memory(pin)]
        memories = [t for t in memories if None not in t]
        if not memories:
            raise Unparsed(f"{level} {mode} {corner}: no memory clock pin")
        row(f"memory clock pins ({len(memories)})", [statistics.fmean(t[i] for t in memories) for i in range(4)] + [None])
        spreads.append(f"memory clock pins (not in sign-off's table), later on sign-off's parasitics by")
        spread("extraction (so-spef - own)", memories, (0, 1))
        partitions = [[c["sink"].get((main, pin)) for c in columns[:4]] for (clock, pin) in flow["own"]["sink"]
                      if clock == main and pin.startswith("u_port") and pin.count("/") == 1]
        partitions = [t for t in partitions if None not in t]
        if partitions:
            row(f"partition clock pins ({len(partitions)})", [statistics.fmean(t[i] for t in partitions) for i in range(4)] + [None])
            spreads.append(f"partition clock pins (not in sign-off's table), later on sign-off's parasitics by")
            spread("extraction (so-spef - own)", partitions, (0, 1))

    # ends within 100 ps in every column; an end at a port or fed from one
    # counts from a reference register
    starts = flow["own"]["start"]
    for side, label in (("max", "setup"), ("min", "hold")):
        keys = [key for key in columns[0]["slack"] if key[0] == side and all(key in c["slack"] for c in columns)]
        groups = {"register": [], "partition pin": [], "port": []}
        for key in keys:
            pins = (key[1], starts[key])
            if any("/" not in pin for pin in pins):
                groups["port"].append(key)
            elif any(re.match(r"u_port\d+/[^/]+$", pin) for pin in pins):
                groups["partition pin"].append(key)
            else:
                groups["register"].append(key)
        for kind, chosen in groups.items():
            if kind == "partition pin" and not level.startswith("pob_top"):
                continue
            values = [[c["slack"][key] for c in columns] for key in chosen]
            spreads.append(f"{label} slack of {len(chosen)} {kind} ends under 100 ps, sign-off over flow by")
            if values:
                spread("sign-off - flow own", values, (0, 4))
                spread("extraction (so-spef - own)", values, (0, 1))
                if kind == "port":
                    spread("link margins (bare - so-spef)", values, (1, 2))
                    spread("reference (so-ref - bare)", values, (2, 3))
                spread("timer (sign-off - so-ref)", values, (3, 4))

    header = ["ps", "flow own", "so-spef", "bare", "so-ref", "sign-off", "extraction", "timing"]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    lines = [f"{level} {mode} {CORNER_TAGS[corner]}"]
    for r in [header] + rows:
        lines.append("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                               for i, (cell, width) in enumerate(zip(r, widths))).rstrip())
    return "\n".join(lines + [""] + spreads)


def shorten(name):
    name = name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "")
    return name if len(name) <= 28 else name[:12] + ".." + name[-14:]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    folder, signoff_folder = Path(sys.argv[1]), Path(sys.argv[2])
    gates = []
    blocks = []
    try:
        for session in sys.argv[3:]:
            level, mode, corner = session.split(":")
            flow = {v: read_flow(folder / f"{level}_{mode}_{corner}_{v}.tsv") for v in VARIANTS}
            signoff = read_signoff(signoff_folder / level / "timing" / mode / CORNER_TAGS[corner] / "sta.tsv")
            blocks.append(block(level, mode, corner, flow, signoff, gates))
    except Unparsed as problem:
        sys.exit(f"FAIL extraction split: {problem}")
    print("\n\n".join(blocks))
    with open(folder / "gates.tsv", "w") as out:
        out.write("\t".join(["level", "mode", "corner", "gate", "registers", "own", "so_spef", "signoff",
                             "later_min", "later_max", "extraction_mean", "timer_mean"]) + "\n")
        for line in gates:
            out.write("\t".join(line) + "\n")


if __name__ == "__main__":
    main()
