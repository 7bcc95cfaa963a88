import argparse
import json
import re
import sys
from pathlib import Path

UNITS = [
    ("decode", "decode"),
    ("walker", "walker"),
    ("merge", "acknowledgment merge"),
    ("pool", "pool"),
    ("queue", "extent queue"),
    ("writer", "table writer"),
    ("contexts", "context table"),
    ("flit_buffer", "flit buffer"),
    ("collar", "BIST collar"),
]
TOP_UNITS = [
    ("mbist", "MBIST controller"),
    ("ingress", "top ingress"),
    ("egress", "top egress merge"),
    ("config", "top configuration"),
]
PORT_GROUPS = [
    (r"^cts_", "top I/O, clear-to-send"),
    (r"^ack_", "top I/O, acknowledgments"),
    (r"^desc_", "top I/O, descriptors"),
    (r"^cpl_", "top I/O, completions"),
    (r"^rst_n", "reset"),
]


def fail(message):
    print(f"FAIL period_classes: {message}")
    sys.exit(1)


def split(name):
    match = re.match(r"^(u_engine[0-3])/(.*)$", name)
    return (match.group(1), match.group(2)) if match else (None, name)


def unit_of(name, units):
    for key, label in units:
        if re.match(rf"^(u_{key}\b|u_{key}[./_])", name):
            return label
    return None


MACROS = r"^u_(e0|e1|c|a|b)\."


def classify(level, row):
    end_place, end = split(row["endpoint"])
    start_place, start = split(row["startpoint"])
    start_cell = row["start_cell"]

    if start_cell == "port" or "/" not in row["endpoint"]:
        if level == "engine":
            return "partition edges (budgets)"
        port = row["startpoint"] if start_cell == "port" else row["endpoint"]
        for pattern, label in PORT_GROUPS:
            if re.match(pattern, port):
                return label
        return "top I/O, other"
    if start_cell.startswith("fakeregfile"):
        return "out of macros"
    if re.match(MACROS, end) and (re.search(r"u_macro/", end) or re.search(r"_gate\.u_icg/ENA$", end)):
        return "into macros"
    crosses = (start_place is None) != (end_place is None)
    if level == "top":
        crosses = re.match(r"^u_engine[0-3]/[^/]+$", row["endpoint"]) is not None or start_cell == "rte_engine"
    if crosses:
        if start_place is None and start_cell != "rte_engine" and unit_of(start, TOP_UNITS) == "top ingress":
            return "spine climbs"
        return "partition edges"
    if level == "engine" or end_place is not None:
        return unit_of(end, UNITS) or unit_of(start, UNITS) or "partition, other"
    return unit_of(end, TOP_UNITS) or unit_of(start, TOP_UNITS) or "top, other"


def failing(level, row):
    limit = 60.0 if classify(level, row) in ("out of macros", "into macros") else 0.0
    return row["slack"] < limit


def row_of(check):
    points = check.get("source_path") or []
    if not points:
        fail(f"no data path to {check.get('endpoint')}")
    clock = check.get("source_clock_path") or []
    first = points[0]
    from_port = first.get("instance", "") == ""
    clock_to_output = 0.0
    if not from_port and clock and clock[-1].get("instance") == first.get("instance"):
        clock_to_output = first["arrival"] - clock[-1]["arrival"]
    cells = 0
    levels = 0
    cell_delay = 0.0
    wire_delay = 0.0
    for previous, point in zip(points, points[1:]):
        delay = point["arrival"] - previous["arrival"]
        if point.get("instance") and point.get("instance") == previous.get("instance"):
            cells += 1
            cell_delay += delay
            if not re.match(r"^(BUF|INV|HB)", point.get("cell", "")):
                levels += 1
        else:
            wire_delay += delay
    return {
        "slack": check["slack"] * 1e12,
        "endpoint": check["endpoint"],
        "startpoint": check["startpoint"],
        "start_cell": "port" if from_port else first.get("cell", ""),
        "cells": cells,
        "levels": levels,
        "cell_ps": cell_delay * 1e12,
        "wire_ps": wire_delay * 1e12,
        "clock_to_output_ps": clock_to_output * 1e12,
        "launch_ps": (clock[-1]["arrival"] if clock else 0.0) * 1e12,
    }


def read(folder):
    path = Path(folder) / "endpoints.json"
    if not path.is_file():
        fail(f"{path} can't be read")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    if "checks" not in report:
        fail(f"{path} has no checks")
    return [row_of(check) for check in report["checks"]]


def table(label, level, rows, every=False):
    if not every:
        rows = [row for row in rows if failing(level, row)]
    classes = {}
    for row in rows:
        classes.setdefault(classify(level, row), []).append(row)
    print(label)
    print("~" * len(label))
    print()
    if not rows:
        print("No failing endpoint.")
        print()
        return
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Class")
    print("     - Worst slack (ps)")
    print("     - Endpoints")
    print("     - Cells (logic)")
    print("     - Cell / wire / clock-to-output (ps)")
    print("     - Worst endpoint")
    for name, members in sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1])):
        worst = min(members, key=lambda row: row["slack"])
        print(f"   * - {name}")
        print(f"     - {worst['slack']:.1f}")
        print(f"     - {len(members)}")
        print(f"     - {worst['cells']} ({worst['levels']})")
        print(f"     - {worst['cell_ps']:.0f} / {worst['wire_ps']:.0f} / {worst['clock_to_output_ps']:.0f}")
        print(f"     - ``{worst['endpoint']}`` from ``{worst['startpoint']}``")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--all", action="store_true", help="every endpoint read, not only the failing ones")
    arguments = parser.parse_args()
    for run in arguments.runs:
        if "=" not in run:
            fail(f"{run} is not LABEL=FOLDER")
        label, folder = run.split("=", 1)
        level = label.split()[0]
        if level not in ("engine", "top", "flat"):
            fail(f"{label} does not start with engine, top or flat")
        table(label, level, read(folder), arguments.all)


main()
