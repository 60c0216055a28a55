import argparse
import collections
import hashlib
import json
import re
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

CLASSES = ["cell", "abutment", "fill", "memory", "partition", "elsewhere"]
HEADINGS = {"cell": "in one cell", "abutment": "at an abutment", "fill": "in fill or decap",
            "memory": "over a memory", "partition": "over a partition", "elsewhere": "elsewhere"}
BUCKET_UM = 2.0
# the kit's cell boundary layer
BOUNDARY = 100


class Unreadable(Exception):
    pass


def numbers(text, where):
    try:
        return [float(word) for word in text]
    except ValueError:
        raise Unreadable(f"{where}: '{' '.join(text)}' is not a list of numbers") from None


# deck: layers, derived layers and the rules that write markers

def read_deck(path):
    inputs, derived, rules, categories = {}, {}, {}, {}
    output = re.compile(r'\.output\(\s*"([^"]*)"\s*(,?)\s*"([^"]*)"\s*\)')
    word = re.compile(r"(?<![\w.:$@#])([a-z_]\w*)")
    for line in path.read_text().splitlines():
        if line.lstrip().startswith("#"):
            continue
        if found := output.search(line):
            first, comma, second = found.groups()
            # a missing comma joins both strings into the category's name, and
            # a blank name leaves the rule to the start of the description
            category = first if comma else first + second
            rule = first.strip() or second.split(" :")[0].strip()
            description = " ".join(second.split(" : ", 1)[-1].split())
            entry = rules.setdefault(rule, {"layers": set(), "descriptions": []})
            entry["layers"] |= set(word.findall(line[:found.start()]))
            if description not in entry["descriptions"]:
                entry["descriptions"].append(description)
            categories[category] = rule
        elif found := re.match(r"\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", line):
            inputs[found[1]] = (int(found[2]), int(found[3]))
        elif found := re.match(r"\s*\(?\s*(\w+(?:\s*,\s*\w+)*)\s*\)?\s*=(?!=)(.*)$", line):
            for name in re.split(r"\s*,\s*", found[1]):
                derived[name] = set(word.findall(found[2]))

    def resolve(names, seen=()):
        layers = set()
        for name in names:
            if name in inputs:
                layers.add(name)
            elif name in derived and name not in seen:
                layers |= resolve(derived[name], (*seen, name))
        return layers

    for rule, entry in rules.items():
        entry["layers"] = resolve(entry["layers"])
    return inputs, rules, categories


# instance outlines from the LEF sizes and the DEF placements

def read_lefs(paths):
    macros, name = {}, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if found := re.match(r"MACRO\s+(\S+)\s*$", line):
                name = found[1]
                macros[name] = {"class": None, "size": None}
            elif name and (found := re.match(r"\s*CLASS\s+([^;]+?)\s*;", line)) and macros[name]["class"] is None:
                macros[name]["class"] = found[1]
            elif name and (found := re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)):
                macros[name]["size"] = tuple(numbers(found.groups(), f"{path}: SIZE of {name}"))
            elif name and re.match(rf"END\s+{re.escape(name)}\s*$", line):
                name = None
    return macros


def read_def(path, macros):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise Unreadable(f"{path} has no UNITS or COMPONENTS section")
    scale = int(units[1])
    place = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    instances = []
    for statement in section[1].split(";"):
        if not statement.strip():
            continue
        found = place.search(statement)
        if not found:
            raise Unreadable(f"{path}: component '{' '.join(statement.split())[:120]}' has no placement")
        name, master, x, y, orientation = found.groups()
        if master not in macros or not macros[master]["size"] or not macros[master]["class"]:
            raise Unreadable(f"{path}: {name} is a {master}, which no LEF gives a class and size")
        width, height = macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        instances.append((name, master, (left, bottom, left + width, bottom + height)))
    return instances


def kind(master, macros):
    group = macros[master]["class"].split()
    if group[0] == "BLOCK":
        return "memory" if master.startswith("fakeram") else "partition"
    return "fill" if group[:2] == ["CORE", "SPACER"] else "cell"


def overlaps(marker, outline):
    # a marker of no width or height counts on the outline's edge too
    for low, high, start, end in ((marker[0], marker[2], outline[0], outline[2]), (marker[1], marker[3], outline[1], outline[3])):
        if (high > low and not (low < end and high > start)) or (high == low and not start <= low <= end):
            return False
    return True


class Places:
    def __init__(self, instances, macros):
        self.blocks, self.cells, self.buckets = [], [], collections.defaultdict(list)
        for name, master, outline in instances:
            group = kind(master, macros)
            if group in ("memory", "partition"):
                self.blocks.append((group, outline))
                continue
            self.cells.append((group, outline, master))
            for key in self.keys(outline):
                self.buckets[key].append(len(self.cells) - 1)

    @staticmethod
    def keys(box):
        columns = range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1)
        lines = range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1)
        return [(column, line) for column in columns for line in lines]

    def classify(self, marker, cell_rule):
        # the class, and the masters of the cells that the marker lies on
        for group, outline in self.blocks:
            if group == "memory" and overlaps(marker, outline):
                return "memory", ()
        for group, outline in self.blocks:
            if group == "partition" and overlaps(marker, outline):
                return "partition", ()
        if not cell_rule:
            return "elsewhere", ()
        found = {index for key in self.keys(marker) for index in self.buckets.get(key, ())
                 if overlaps(marker, self.cells[index][1])}
        masters = tuple(sorted({self.cells[index][2] for index in found}))
        if not found:
            return "elsewhere", ()
        if {self.cells[index][0] for index in found} == {"fill"}:
            return "fill", masters
        return ("cell" if len(found) == 1 else "abutment"), masters


# layers drawn by the kit's cell layouts, for the masters that the level places

def cell_layers(paths, masters, inputs, macros):
    numbers_to_names = {number: name for name, number in inputs.items()}
    layout = db.Layout()
    for path in paths:
        layout.read(str(path))
    drawn = set()
    for master in sorted(masters):
        cell = layout.cell(master)
        if cell is None:
            raise Unreadable(f"no cell layout holds {master}")

        # the outlines are taken from the LEF, which must match the layout's boundary
        boundary = cell.dbbox_per_layer(layout.layer(BOUNDARY, 0))
        if (boundary.left, boundary.bottom) != (0, 0) or (round(boundary.width(), 4), round(boundary.height(), 4)) != macros[master]["size"]:
            raise Unreadable(f"the layout of {master} has the boundary {boundary}, its LEF the size {macros[master]['size']}")
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in numbers_to_names and not cell.bbox_per_layer(index).empty():
                drawn.add(numbers_to_names[info.layer, info.datatype])
    return drawn


# the sign-off run's report on one level

def read_markers(path, rules):
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5:
            raise Unreadable(f"{path} line {number}: '{line}' is not a rule and four coordinates")
        box = tuple(numbers(words[1:], f"{path} line {number}"))
        if box[0] > box[2] or box[1] > box[3]:
            raise Unreadable(f"{path} line {number}: '{line}' is no box")
        if words[0] not in rules:
            raise Unreadable(f"{path} line {number}: the deck has no rule {words[0]}")
        markers.append((words[0], box))
    if len(set(markers)) != len(markers):
        raise Unreadable(f"{path} repeats {len(markers) - len(set(markers))} markers")
    return markers


def read_windows(folder, top, categories):
    point = re.compile(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")
    owners, items, repeats = collections.defaultdict(int), 0, 0
    files = sorted(folder.glob("window*.lyrdb"), key=lambda file: int(re.sub(r"\D", "", file.stem) or -1))
    for file in files:
        try:
            root = ElementTree.parse(file).getroot()
        except ElementTree.ParseError as error:
            raise Unreadable(f"{file}: {error}") from None
        if root.findtext("top-cell") != top or root.find("items") is None:
            raise Unreadable(f"{file} is no report on {top}")
        seen = set()
        for item in root.iterfind("items/item"):
            category = (item.findtext("category") or "").strip("'\"")
            if category not in categories:
                raise Unreadable(f"{file}: the deck writes no category '{category}'")
            shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
            points = [numbers(pair, file) for pair in point.findall(shapes)]
            if not points:
                raise Unreadable(f"{file}: a marker of {category} has no coordinates ('{shapes[:80]}')")
            xs, ys = zip(*points)
            marker = (categories[category], (min(xs), min(ys), max(xs), max(ys)))
            items += 1
            if marker in seen:
                repeats += 1
                continue
            seen.add(marker)
            owners[marker] += 1
    return files, owners, items, repeats


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def held_to_run(path, inputs, listed=True):
    # a view of the build must be the one that the sign-off run read
    tail = f"{path.parent.name}/{path.name}"
    names = [name for name in inputs if name.endswith("/" + tail)]
    if not names and not listed:
        return
    if len(names) != 1:
        raise Unreadable(f"the sign-off run lists no single input ending in {tail}")
    if sha256(path) != inputs[names[0]]:
        raise Unreadable(f"{path} is not the {names[0]} that the sign-off run read")


def read_level(level, signoff, layout, lefs, cell_layouts):
    folder = signoff / level / "drc"
    if not (folder / "violations.txt").is_file() or not (signoff / level / "report.json").is_file():
        raise Unreadable(f"{folder} holds no violations.txt, or {signoff / level} no report.json")
    report = json.loads((signoff / level / "report.json").read_text())
    check = report.get("checks", {}).get("drc")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{signoff / level}/report.json has no finished drc check")
    figures = {name: value["value"] for name, value in check.get("figures", {}).items()}
    if "drc_stock_markers" not in figures or "drc_violations" not in figures:
        raise Unreadable(f"{signoff / level}/report.json gives no drc_stock_markers or drc_violations")
    judged = {item["name"].split("/", 1)[1] for item in check.get("items", []) if item["name"].startswith("rule/")}

    inputs, rules, categories = read_deck(folder / "deck.drc")
    markers = read_markers(folder / "violations.txt", rules)
    stock = sum(rule not in judged for rule, _ in markers)
    if stock != figures["drc_stock_markers"] or len(markers) - stock != figures["drc_violations"]:
        raise Unreadable(f"{folder}/violations.txt holds {stock} stock and {len(markers) - stock} judged markers, "
                         f"the run's figures {figures['drc_stock_markers']} and {figures['drc_violations']}")

    files, owners, items, repeats = read_windows(folder, report["top"], categories)
    lost = [marker for marker in markers if marker not in owners]
    if lost:
        raise Unreadable(f"{len(lost)} markers of violations.txt are in no window report, first {lost[0]}")
    notes = " ".join(check.get("notes", []))
    drawn = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    windows = (int(drawn[1]), int(drawn[2])) if drawn else (len(files), len(files))
    if windows[0] != len(files):
        raise Unreadable(f"{folder} holds {len(files)} window reports, the run's note {windows[0]}")

    def_file = layout / level / "final.def"
    held_to_run(def_file, report.get("inputs", {}))
    for lef in lefs:
        held_to_run(Path(lef), report.get("inputs", {}), listed=False)
    macros = read_lefs(lefs)
    instances = read_def(def_file, macros)
    places = Places(instances, macros)
    masters = {master for _, master, _ in instances if kind(master, macros) in ("cell", "fill")}
    drawn_layers = cell_layers(cell_layouts, masters, inputs, macros)
    for rule in {rule for rule, _ in owners}:
        if not rules[rule]["layers"]:
            raise Unreadable(f"the deck's statement for {rule} reads no layer")

    def tally(found):
        table, cells = collections.defaultdict(collections.Counter), collections.Counter()
        for rule, box in found:
            group, masters = places.classify(box, bool(rules[rule]["layers"] & drawn_layers))
            table[rule][group] += 1
            if masters:
                cells[rule, group, masters] += 1
        return table, cells

    table, cells = tally(markers)
    beyond, _ = tally(set(owners) - set(markers))
    return {"level": level, "windows": windows, "items": items, "repeats": repeats, "distinct": len(owners),
            "shared": sum(count > 1 for count in owners.values()), "markers": len(markers),
            "stock": stock, "judged": judged, "rules": rules, "drawn": drawn_layers,
            "table": table, "cells": cells, "beyond": sum(beyond.values(), collections.Counter()),
            "instances": collections.Counter(kind(master, macros) for _, master, _ in instances)}


# the record

def escape(text):
    return re.sub(r"([*`|\\]|_(?!\w))", r"\\\1", text)


def table(caption, rows, rules, judged):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", "   :widths: 14 40 9 " + " ".join(["8"] * len(CLASSES)), "",
             "   * - rule", "     - description (from the deck)", "     - markers"]
    lines += [f"     - {HEADINGS[group]}" for group in CLASSES]
    total = collections.Counter()
    for rule, counts in sorted(rows.items(), key=lambda row: (-sum(row[1].values()), row[0])):
        mark = " (judged)" if rule in judged else ""
        lines += [f"   * - ``{rule}``{mark}", f"     - {escape(' or '.join(rules[rule]['descriptions']))}",
                  f"     - {sum(counts.values()):,}"]
        lines += [f"     - {counts[group]:,}" for group in CLASSES]
        total += counts
    lines += ["   * - total", "     -", f"     - {sum(total.values()):,}"] + [f"     - {total[group]:,}" for group in CLASSES]
    return lines + [""]


def cell_table(level):
    lines = [f".. list-table:: Markers of {level['level']} on standard cells, by cell", "   :header-rows: 1",
             "   :widths: 14 14 50 10", "", "   * - rule", "     - place", "     - cells", "     - markers"]
    for (rule, group, masters), count in sorted(level["cells"].items(), key=lambda row: (-row[1], row[0])):
        lines += [f"   * - ``{rule}``", f"     - {HEADINGS[group]}", "     - " + " and ".join(f"``{master}``" for master in masters), f"     - {count:,}"]
    return lines + [""]


def record(levels, run, command):
    title = f"DRC markers of the stock-block rules, run {run}"
    judged = sum(level["markers"] - level["stock"] for level in levels)
    verdict = ("Neither level has a judged marker in this run." if not judged else
               f"The run has {judged:,} judged markers, which the tables mark as judged.")
    text = [f".. Generated by {command} (scripts/drc_breakdown.py) from the DRC reports",
            f"   of run {run}. Edit the generator, not this file.", "",
            title, "=" * len(title), "",
            "The sign-off command checks each level's GDS with the flow's KLayout deck, on",
            "windows of about 10 um drawn from the die. It judges only the rules that stock",
            "blocks do not break, and counts the markers of the others without judging them.",
            f"{verdict} The tables below give every marker of the run's list",
            "(drc/violations.txt) by rule and by where it lies, so that chip integration can",
            "trace each one to the kit's cells, the memories, the partitions or the wiring.",
            "The record is read from the run's reports and from the routed DEF that the run",
            "read. It runs no DRC, and it waives and judges nothing.", "",
            ".. list-table:: Windows and markers of each level", "   :header-rows: 1", "",
            "   * - level", "     - windows checked", "     - windows of the die",
            "     - distinct markers in the window reports", "     - markers in the run's list", "     - judged"]
    for level in levels:
        text += [f"   * - ``{level['level']}``", f"     - {level['windows'][0]:,}", f"     - {level['windows'][1]:,}",
                 f"     - {level['distinct']:,}", f"     - {level['markers']:,}", f"     - {level['markers'] - level['stock']:,}"]
    text += ["", "Windows", "-------", "",
             "The windows tile the die without overlapping, and the window reports give",
             "absolute coordinates. Each window is cut from the GDS with a margin of 0.6 um,",
             "and every shape that reaches into the margin is kept whole. A marker near the",
             "edge of a window can therefore be found by the neighbouring window too, and a",
             "shape that the GDS draws twice gives the same marker twice in one window. The",
             "run's list keeps each marker once, and only where it touches the square of a",
             "window that found it. This record counts the lines of that list. It fails where",
             "a line repeats, or where a line is not a marker of some window report with the",
             "same rule and box.", ""]
    for level in levels:
        line = (f"* ``{level['level']}``: {level['repeats']:,} items repeat a marker of their own window, and "
                f"{level['shared']:,} markers are found by two or more windows.")
        if level["beyond"]:
            split = ", ".join(f"{count:,} {HEADINGS[group]}" for group in CLASSES if (count := level["beyond"][group]))
            line += (f" The window reports hold {sum(level['beyond'].values()):,} more distinct markers ({split}) "
                     "that the run's list leaves out and this record does not count. They lie only in a window's "
                     "margin, outside the square that it judges")
            line += (", or on a memory's pins on the pins' own layer, which the sign-off takes as the memory's own."
                     if level["instances"]["memory"] else ".")
        text.append(line)
    layers = ", ".join(sorted(set().union(*(level["drawn"] for level in levels))))
    text += ["", "Where the markers lie", "---------------------", "",
             "A marker is placed by its bounding box against the outlines of the level's",
             "instances, which are the LEF sizes at the DEF's placements. The outlines equal",
             "the cell boundary layer of the kit's layouts, whose drawn shapes reach past it",
             "into the neighbouring rows, so the layouts' bounding boxes would put nearly",
             "every marker at an abutment. A marker that overlaps a memory (fakeram) is",
             "counted over the memory. Otherwise one that overlaps a partition at the top is",
             "counted over the partition, whatever it lies on inside it. The rest are placed",
             "by the standard cells that they overlap, fill, decap and taps included, but only",
             "for a rule that reads a layer which the placed cells' layouts draw",
             f"({layers}). A marker on one cell only is counted in that",
             "cell, and one on two or more cells at an abutment. Fill and decap cells alone",
             "count as fill or decap. A marker on no cell, and every marker of a rule on the",
             "upper wiring and grid layers alone, counts as elsewhere. A marker of no width",
             "counts on every outline that it touches.", ""]
    for level in levels:
        heading = f"Level ``{level['level']}``"
        counts = level["instances"]
        text += [heading, "-" * len(heading), "",
                 f"The level places {counts['cell']:,} standard cells and taps, {counts['fill']:,} fill and decap cells, "
                 f"{counts['memory']:,} memories and {counts['partition']:,} partitions. "
                 f"Its {level['markers']:,} markers lie in {len(level['table'])} rules.", ""]
        text += table(f"Markers of {level['level']} by rule and place, largest first", level["table"], level["rules"], level["judged"])
        if level["cells"]:
            text += cell_table(level)
    return "\n".join(text).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-layouts", nargs="+", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--command", default="make drc-breakdown")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("levels", nargs="+")
    options = parser.parse_args()

    try:
        levels = [read_level(level, options.signoff, options.layout, options.lef, options.cell_layouts) for level in options.levels]
    except (Unreadable, OSError, json.JSONDecodeError, KeyError) as error:
        sys.exit(f"FAIL drc-breakdown: {error}")
    options.output.write_text(record(levels, options.run, options.command))
    for level in levels:
        totals = collections.Counter()
        for counts in level["table"].values():
            totals += counts
        print(f"{level['level']}: {level['markers']} markers in {len(level['table'])} rules, "
              + ", ".join(f"{HEADINGS[group]} {totals[group]}" for group in CLASSES))
    print(f"written to {options.output}")


if __name__ == "__main__":
    main()
