"""Boundary cells of the top's ports that run straight into a partition.

The sign-off command's electrical check wants a buffer at each port of a
level that switches, and sees a hardened partition only by its abstract.
Where a port of the top meets nothing but one partition pin, this check looks
through that pin into the partition's routed netlist, as the partition's own
sign-off does at its pins: an input must meet only buffers, inverters, delay
cells or register inputs there (none: the bit is unread and switches
nothing), and an output must be driven by one such cell's output. A port that
meets logic, a second partition pin or no driver fails.

usage: port_cells.py TOP_NETLIST PARTITION_NETLIST PARTITION_CELL [PORT_PATTERN ...]
Ports that match a pattern (shell style) are left out: the clocks, whose
trees the clock checks judge. Prints PASS, FAIL and NOTE lines and a count,
and exits with 1 on any failure, 2 on a netlist that it can't read.
"""
import fnmatch
import re
import sys


def fail_read(path, why):
    print(f"FAIL read: {path}: {why}")
    sys.exit(2)


def identifiers(text):
    """Split a connection expression into its bit names, most significant first."""
    names = []
    position = 0
    while position < len(text):
        char = text[position]
        if char in " \t\n,{}":
            position += 1
        elif char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            names.append(text[position + 1:end])
            position = end
        else:
            match = re.match(r"[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+", text[position:])
            if not match:
                raise ValueError(f"can't read {text[position:position + 40]!r}")
            names.append(match.group(0))
            position += match.end()
    return names


def parse(path):
    """Ports {name: (direction, bits)}, and instances [(master, name, {pin: [bits]})]."""
    try:
        text = open(path).read()
    except OSError as error:
        fail_read(path, error)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        fail_read(path, "no module")
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body, re.M):
        bits = [name] if msb == "" else [f"{name}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
        ports[name] = (direction, bits)
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);\s*$", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "module", "assign"):
            continue
        pins = {}
        position = 0
        while True:
            dot = connections.find(".", position)
            if dot < 0:
                break
            pin_match = re.match(r"\.(\w+)\s*\(", connections[dot:])
            if not pin_match:
                position = dot + 1
                continue
            start = dot + pin_match.end()
            depth = 1
            end = start
            while depth:
                if end >= len(connections):
                    fail_read(path, f"unbalanced connection at {name}")
                if connections[end] == "\\":
                    while not connections[end].isspace():
                        end += 1
                    continue
                depth += {"(": 1, ")": -1}.get(connections[end], 0)
                end += 1
            try:
                pins[pin_match.group(1)] = identifiers(connections[start:end - 1])
            except ValueError as error:
                fail_read(path, f"{name}: {error}")
            position = end
        instances.append((master, name.lstrip("\\"), pins))
    if not ports or not instances:
        fail_read(path, "no ports or no instances")
    return ports, instances


def loads_by_net(instances, skip_master=None):
    nets = {}
    for master, name, pins in instances:
        if master == skip_master:
            continue
        for pin, bits in pins.items():
            for bit in bits:
                nets.setdefault(bit, []).append((master, name, pin))
    return nets


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
BOUNDARY_MASTERS = re.compile(r"^(BUF|INV|HB|CKINV|SDF|DFF|DHL|DLL)")
REGISTER_INPUTS = {"D", "SI"}


def boundary(cell):
    """A buffer, inverter or delay cell on any pin, or a register on its data or output pin."""
    master, _, pin = cell
    if re.match(r"^(BUF|INV|HB|CKINV)", master):
        return True
    return bool(BOUNDARY_MASTERS.match(master)) and (pin in REGISTER_INPUTS or pin in OUTPUT_PINS)


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    top_path, partition_path, partition_cell = sys.argv[1:4]
    skipped = sys.argv[4:]
    top_ports, top_instances = parse(top_path)
    part_ports, part_instances = parse(partition_path)
    part_nets = loads_by_net(part_instances)
    part_direction = {bit: direction for direction, bits in part_ports.values() for bit in bits}

    # the partition's pins that the top wires, bit by bit
    top_nets = {}
    for master, name, pins in top_instances:
        for pin, bits in pins.items():
            if master == partition_cell:
                width = len(part_ports.get(pin, ("", []))[1])
                if width != len(bits):
                    fail_read(top_path, f"{name}.{pin}: {len(bits)} bits against {width}")
                for bit, inner in zip(bits, part_ports[pin][1]):
                    top_nets.setdefault(bit, []).append((master, name, inner))
            else:
                for bit in bits:
                    top_nets.setdefault(bit, []).append((master, name, pin))

    checked = failed = unread = shared = 0
    for port, (direction, bits) in sorted(top_ports.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped):
            continue
        for bit in bits:
            users = top_nets.get(bit, [])
            partitions = [user for user in users if user[0] == partition_cell]
            if not partitions:
                continue
            checked += 1
            if len(users) != 1:
                failed += 1
                others = ", ".join(f"{name}/{pin}" for _, name, pin in users)
                print(f"FAIL port_cells:{bit}: meets {len(users)} pins at the top ({others})")
                continue
            _, instance, inner = partitions[0]
            cells = part_nets.get(inner, [])
            inner_direction = part_direction.get(inner)
            if inner_direction != direction:
                failed += 1
                print(f"FAIL port_cells:{bit}: {instance}/{inner} is an {inner_direction} of the partition")
                continue
            drivers = [cell for cell in cells if cell[2] in OUTPUT_PINS]
            loads = [cell for cell in cells if cell[2] not in OUTPUT_PINS]
            if direction == "input":
                logic = [cell for cell in loads if not boundary(cell)]
                if drivers or logic:
                    failed += 1
                    names = ", ".join(f"{name}/{pin} ({master})" for master, name, pin in drivers + logic)
                    print(f"FAIL port_cells:{bit}: {instance}/{inner} meets logic inside the partition: {names}")
                elif not loads:
                    unread += 1
            else:
                if len(drivers) != 1 or not boundary(drivers[0]):
                    failed += 1
                    names = ", ".join(f"{name}/{pin} ({master})" for master, name, pin in drivers) or "no driver"
                    print(f"FAIL port_cells:{bit}: {instance}/{inner} is driven by {names}")
                elif loads:
                    shared += 1
                    names = ", ".join(f"{name}/{pin} ({master})" for master, name, pin in loads)
                    print(f"NOTE port_cells:{bit}: {instance}/{inner}, driven by {drivers[0][1]} ({drivers[0][0]}), "
                          f"also feeds {names} inside the partition")
    if checked == 0:
        print("FAIL port_cells: no port of the top runs straight to a partition pin, so nothing was checked")
        failed += 1
    print(f"NOTE port_cells: {unread} input bits meet no cell inside the partition and switch nothing; "
          f"{shared} output bits also feed logic behind their driver")
    print(f"port cells check: {checked - failed if checked else 0} passed, {failed} failed "
          f"({checked} top port bits that meet only a partition pin, read through to the partition's boundary cells)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
