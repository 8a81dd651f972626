#!/usr/bin/env python3
"""Cells, flops and standard-cell area by unit from a synthesized netlist."""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

NO_UNIT = "(no unit)"
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"


class SizeError(Exception):
    pass


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def read_liberty(paths):
    cells = {}
    header = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        if not starts:
            raise SizeError(f"{path}: no cells")
        ends = [start for start, _ in starts[1:]] + [len(text)]
        for (start, name), end in zip(starts, ends):
            body = text[start:end]
            area = re.search(r"^\s*area\s*:\s*([0-9.eE+-]+)", body, re.M)
            if area is None:
                raise SizeError(f"{path}: cell {name} has no area")
            cells[name] = {
                "area": float(area.group(1)),
                "flop": re.search(r"^\s*ff\s*\(", body, re.M) is not None,
                "latch": re.search(r"^\s*latch\s*\(", body, re.M) is not None,
                "macro": re.search(r"^\s*memory\s*\(", body, re.M) is not None
                or re.search(r"is_macro_cell\s*:\s*true", body) is not None,
            }
    return cells


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+" + IDENTIFIER + r"(.*?)\bendmodule\b", text, re.S):
        name = match.group(1).lstrip("\\")
        statements = match.group(2).split(";")[1:]
        instances = []
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in KEYWORDS:
                continue
            found = re.match(IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\(", statement)
            if found is None:
                raise SizeError(f"{path}: module {name}: cannot read '{statement[:80]}'")
            instances.append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
        modules[name] = instances
    if not modules:
        raise SizeError(f"{path}: no modules")
    return modules


def leaf_cells(modules, module, path):
    for cell_type, name in modules[module]:
        if cell_type in modules:
            yield from leaf_cells(modules, cell_type, path + [name])
        else:
            yield cell_type, path, name


def unit_of(path, name, macro, hierarchical, depth):
    # A flat netlist keeps the instance path only in the names of registers and
    # macros, as a dotted prefix; the mapper's own cells are numbered (_123_).
    if path:
        return ".".join(path[:depth])
    if macro and "." not in name:
        return name
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])*", name.split("$")[0])
    if len(parts) > 1:
        return ".".join(parts[:min(depth, len(parts) - 1)])
    if hierarchical or not re.fullmatch(r"_\d+_", name):
        return NO_UNIT
    return None


def count(modules, liberty, top, depth, groups, registers_only):
    if top not in modules:
        raise SizeError(f"top module {top} is not in the netlist")
    hierarchical = any(cell_type in modules for cell_type, _ in modules[top])

    rows = defaultdict(lambda: {"cells": 0, "flops": 0, "area": 0.0, "macros": 0})
    missing = defaultdict(int)
    unattributed = defaultdict(int)
    for cell_type, path, name in leaf_cells(modules, top, []):
        view = liberty.get(cell_type)
        if view is None:
            missing[cell_type] += 1
            continue
        if registers_only and not (view["flop"] or view["latch"] or view["macro"]):
            continue
        unit = unit_of(path, name, view["macro"], hierarchical, depth)
        if unit is None:
            unattributed[cell_type] += 1
            continue
        for pattern, label in groups:
            if fnmatch.fnmatchcase(unit, pattern):
                unit = label
                break
        row = rows[unit]
        if view["macro"]:
            row["macros"] += 1
        else:
            row["cells"] += 1
            row["area"] += view["area"]
            row["flops"] += view["flop"]

    problems = []
    if missing:
        listed = ", ".join(f"{name} ({number})" for name, number in sorted(missing.items()))
        problems.append(f"no Liberty area for {sum(missing.values())} cells: {listed}")
    if unattributed:
        listed = ", ".join(f"{name} ({number})" for name, number in sorted(unattributed.items())[:8])
        problems.append(f"{sum(unattributed.values())} cells of a flat netlist carry no instance path: {listed}")
    if problems:
        raise SizeError("; ".join(problems))
    if not rows:
        raise SizeError("no cells counted")
    return rows


def check_stat(rows, stat_path):
    # The last "cells" line of a Yosys stat report is the whole design,
    # macros included.
    totals = re.findall(r"^\s+(\d+)\s+\S+\s+cells\s*$", read_text(stat_path), re.M)
    if not totals:
        raise SizeError(f"{stat_path}: no cell total")
    expected = int(totals[-1])
    counted = sum(row["cells"] + row["macros"] for row in rows.values())
    if counted != expected:
        raise SizeError(f"{counted} cells counted against {expected} in {stat_path}")


def table(rows):
    def order(item):
        unit, row = item
        return (unit == NO_UNIT, -row["area"], unit)

    lines = [("Unit", "Cells", "Flops", "Area (um2)", "Macros")]
    for unit, row in sorted(rows.items(), key=order):
        lines.append((f"``{unit}``" if unit != NO_UNIT else "cells of no unit",
                      f"{row['cells']:,}", f"{row['flops']:,}", f"{row['area']:,.1f}",
                      str(row["macros"]) if row["macros"] else ""))
    lines.append(("Total",
                  f"{sum(row['cells'] for row in rows.values()):,}",
                  f"{sum(row['flops'] for row in rows.values()):,}",
                  f"{sum(row['area'] for row in rows.values()):,.1f}",
                  str(sum(row["macros"] for row in rows.values()))))

    widths = [max(len(line[column]) for line in lines) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)

    def format_line(line):
        cells = [line[0].ljust(widths[0])] + [line[column].rjust(widths[column]) for column in range(1, 5)]
        return "  ".join(cells).rstrip()

    output = [rule, format_line(lines[0]), rule]
    output += [format_line(line) for line in lines[1:]]
    output.append(rule)
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=1, help="instance levels that name a unit")
    parser.add_argument("--group", action="append", default=[], metavar="PATTERN=LABEL",
                        help="report the units that match PATTERN on one row")
    parser.add_argument("--stat", help="Yosys stat report whose cell total must match")
    parser.add_argument("--registers-only", action="store_true",
                        help="count only flops, latches and macros, which keep their names in a flat netlist")
    arguments = parser.parse_args()
    if arguments.stat and arguments.registers_only:
        parser.error("--stat counts every cell, so it cannot go with --registers-only")

    groups = []
    for entry in arguments.group:
        pattern, separator, label = entry.partition("=")
        if not separator or not label:
            parser.error(f"--group {entry}: expected PATTERN=LABEL")
        groups.append((pattern, label))

    try:
        liberty = read_liberty(arguments.liberty)
        modules = read_netlist(arguments.netlist)
        rows = count(modules, liberty, arguments.top, arguments.depth, groups,
                     arguments.registers_only)
        if arguments.stat:
            check_stat(rows, arguments.stat)
    except (SizeError, OSError) as error:
        print(f"unit_size: {error}", file=sys.stderr)
        return 1

    print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
