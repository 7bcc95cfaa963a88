import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "period_ns"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
APPLY = "foreach {objects setter}"
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLOP = re.compile(r"^(ASYNC_)?S?DF[FHL]")
GATE = re.compile(r"^ICG")
TREE_NAME = re.compile(r"^(clkbuf|clkload|clock_)")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")
COLUMN_DRIVER = re.compile(r"^[^.]*_(west|east)_driver$")
CLIMB = re.compile(r"^[^.]*_(repeater|receiver)$")
ENABLES = {"rclk": "ren_in", "wclk": "wen_in"}
CAP_UNITS = {"ff": 1e-15, "pf": 1e-12}
VOLT_UNITS = {"1V": 1.0, "1mV": 1e-3}

CLASSES = [
    ("macro_clock", "memory macros, clock pins (view energy x toggle rate)"),
    ("macro_rest", "memory macros, rest of their rows"),
    ("macro_stated", "memory macros, stated power of the limits"),
    ("partition", "partition copies, at the partition run's power"),
    ("macro_gate", "macro clock gates"),
    ("other_gate", "other clock gates"),
    ("tree", "clock tree buffers"),
    ("flop_free", "flops on the free-running clock"),
    ("flop_gated", "flops behind a clock gate"),
    ("hold", "hold buffers"),
    ("spare", "spare cells"),
    ("column_driver", "column drivers of the broadcast (``*_west_driver``, ``*_east_driver``)"),
    ("climb", "climb repeaters and receivers"),
    ("physical", "fill, tap and decap cells"),
    ("data", "data path (the rest)"),
]


class Failure(Exception):
    pass


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number")
    if not math.isfinite(value) or value < 0:
        raise Failure(f"{where}: '{text}' is not a finite, non-negative number")
    return value


def read_report(folder):
    path = folder / "report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    missing = [key for key in KINDS if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return report.get("name", folder.name), figures


def read_rows(folder):
    path = folder / "power" / "instances.tsv"
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    rows = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path} line 1: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path} line {number}"
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise Failure(f"{where}: unparsed line, {len(fields)} fields: {line.strip()[:100]}")
            internal, switching, leakage, total = (finite(text, where) for text in fields[2:])
            if not math.isclose(total, internal + switching + leakage, rel_tol=1e-6, abs_tol=1e-15):
                raise Failure(f"{where}: total_w {total} is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{where}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    activity = {}
    applied = False
    with handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            where = f"{path} line {number}"
            if applied:
                if line.startswith("set "):
                    raise Failure(f"{where}: activity set after the loop that applies it")
                continue
            if line.startswith(APPLY):
                applied = True
                continue
            if not line.strip():
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise Failure(f"{where}: unparsed line: {line[:100]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (finite(match.group(2), where), finite(match.group(3), where))
    if not applied:
        raise Failure(f"{path}: the loop that applies the activity is missing, so the file is cut short")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def pin_activity(activity, name, folder):
    if name not in activity:
        raise Failure(f"{folder / 'activity' / 'activity.tcl'}: no activity for pin {name}")
    return activity[name]


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def groups(text, keyword):
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise Failure(f"unbalanced group {keyword}({match.group(1)})")
        yield match.group(1), text[match.end():index - 1]


def table_energy(body, where):
    numbers = []
    for values in re.findall(r"values\s*\(([^)]*)\)", body):
        numbers.extend(float(item) for item in re.findall(r"[-+0-9.eE]+", values.replace("\\", " ")))
    if not numbers:
        raise Failure(f"{where}: no values")
    if max(numbers) - min(numbers) > 1e-9 * max(1.0, abs(max(numbers))):
        raise Failure(f"{where}: energy depends on slew ({min(numbers)} to {max(numbers)}), which is not modelled")
    return numbers[0]


def clock_energies(path, cell, text):
    cap = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r"voltage_unit\s*:\s*\"?(\w+)\"?", text)
    if not cap or cap.group(1).lower() not in CAP_UNITS or not volt or volt.group(1) not in VOLT_UNITS:
        raise Failure(f"{path}: no capacitive_load_unit or voltage_unit that gives the energy unit")
    unit = CAP_UNITS[cap.group(1).lower()] * VOLT_UNITS[volt.group(1)] ** 2
    energies = {}
    for name, body in groups(text, "pin"):
        if not re.search(r"\bclock\s*:\s*true\b", body):
            continue
        powers = list(groups(body, "internal_power"))
        if len(powers) != 1:
            raise Failure(f"{path}: pin {name} of {cell} has {len(powers)} internal_power groups, not one")
        rise = [text for _, text in groups(powers[0][1], "rise_power")]
        fall = [text for _, text in groups(powers[0][1], "fall_power")]
        if len(rise) != 1 or len(fall) != 1:
            raise Failure(f"{path}: pin {name} of {cell} lacks a single rise_power and fall_power")
        where = f"{path}: pin {name} of {cell}"
        energies[name] = (table_energy(rise[0], where) + table_energy(fall[0], where)) / 2 * unit
    if set(energies) != set(ENABLES):
        raise Failure(f"{path}: clock pins of {cell} are {sorted(energies)}, expected {sorted(ENABLES)}")
    return energies


def read_views(folder, partition):
    paths = sorted((folder / "power").glob("macro*.lib"))
    if not paths:
        raise Failure(f"{folder / 'power'}: no macro*.lib views")
    views = {}
    for path in paths:
        try:
            text = strip_comments(path.read_text())
        except OSError as error:
            raise Failure(f"{path}: {error.strerror}")
        cells = list(groups(text, "cell"))
        if not cells:
            raise Failure(f"{path}: no cell")
        for cell, body in cells:
            views[cell] = None if cell == partition else clock_energies(path, cell, text)
    return views


def read_stated(path, cells):
    if not cells:
        return {}
    if path is None:
        raise Failure(f"memory macros {', '.join(sorted(cells))} need --limits for their stated power")
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: not TOML ({error})")
    stated = limits.get("power", {}).get("macro_mw", {})
    missing = sorted(cell for cell in cells if not isinstance(stated.get(cell), (int, float)))
    if missing:
        raise Failure(f"{path}: no [power] macro_mw for {', '.join(missing)}")
    return {cell: float(stated[cell]) for cell in cells}


def stated_of(folder, limits):
    rows = read_rows(folder)
    views = read_views(folder, None)
    cells = [row[0] for row in rows.values() if row[0] in views]
    stated = read_stated(limits, set(cells))
    return sum(stated[cell] for cell in cells)


def unit_of(name, own):
    return name.split(".", 1)[0] if "." in name else own


def close(value, reference):
    return abs(value - reference) <= 1e-3 + 1e-6 * abs(reference)


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.1f} %" if total else "n/a"


def list_table(title, header, body, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def breakdown(args):
    folder = Path(args.folder)
    source = f"{args.folder}, {args.run}" if args.run else args.folder
    name, figures = read_report(folder)
    rows = read_rows(folder)
    activity = read_activity(folder)

    partition_name = None
    partition_mw = 0.0
    if args.level == "top":
        if not args.partition:
            raise Failure("--level top needs --partition, the partition's sign-off folder")
        partition_name, partition_figures = read_report(Path(args.partition))
        partition_mw = partition_figures["power_mw"]
    views = read_views(folder, partition_name)
    macros = {instance: row[0] for instance, row in rows.items() if row[0] in views and views[row[0]] is not None}
    partitions = sorted(instance for instance, row in rows.items() if row[0] == partition_name)
    if args.level == "top" and not partitions:
        raise Failure(f"{folder}: no instance of the partition {partition_name}")
    stated = read_stated(args.limits, set(macros.values()))
    stated_mw = sum(stated[cell] for cell in macros.values())
    partitions_mw = partition_mw * len(partitions)

    # rows against the report
    sums = [1e3 * sum(row[index] for row in rows.values()) for index in range(1, 5)]
    internal, switching, leakage, rows_mw = sums
    expected = rows_mw + stated_mw + partitions_mw
    if not close(expected, figures["power_mw"]):
        raise Failure(f"{folder}: rows {rows_mw:.4f} mW + stated macro {stated_mw:.4f} mW + partitions "
                      f"{partitions_mw:.4f} mW = {expected:.4f} mW, but power_mw is {figures['power_mw']:.4f}")
    for label, value, key in (("internal", internal, "internal_power_mw"),
                              ("switching", switching, "switching_power_mw"),
                              ("leakage", leakage, "leakage_power_mw")):
        if not close(value, figures[key]):
            raise Failure(f"{folder}: rows give {label} {value:.4f} mW, but {key} is {figures[key]:.4f}")
    groups_mw = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                             "macro_power_mw"))
    if not close(groups_mw, figures["power_mw"]):
        raise Failure(f"{folder}: clock, sequential, combinational and macro add to {groups_mw:.4f} mW, "
                      f"not power_mw {figures['power_mw']:.4f}")
    total_mw = figures["power_mw"]

    cycle_rate = 1e9 / figures["period_ns"]
    free_rate = 2 * cycle_rate
    own = f"{name}'s own cells"
    macro_units = {unit_of(instance, own) for instance in macros}

    # classes and units
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    flops = defaultdict(lambda: {"free": 0, "gated": 0, "free_mw": 0.0, "gated_mw": 0.0, "changes": 0.0,
                                 "saving_mw": 0.0})
    macro_lines = []
    for instance, (cell, int_w, sw_w, leak_w, tot_w) in sorted(rows.items()):
        unit = unit_of(instance, own)
        physical = bool(PHYSICAL.match(cell))
        if not physical:
            entry = by_unit[unit]
            entry[0] += 1
            for index, value in enumerate((int_w, sw_w, leak_w, tot_w), start=1):
                entry[index] += 1e3 * value
        if physical:
            kind = "physical"
        elif cell == partition_name:
            kind = "partition"
        elif instance in macros:
            pins = {}
            for clock, enable in ENABLES.items():
                rate = pin_activity(activity, f"{instance}.{clock}", folder)[0]
                duty = pin_activity(activity, f"{instance}.{enable}", folder)[1]
                pins[clock] = (rate, duty, 1e3 * views[cell][clock] * rate)
            clock_mw = sum(pin[2] for pin in pins.values())
            by_class["macro_clock"][0] += 1
            by_class["macro_clock"][1] += clock_mw
            by_class["macro_rest"][1] += 1e3 * tot_w - clock_mw
            by_class["macro_stated"][1] += stated[cell]
            macro_lines.append((instance, cell, pins, clock_mw, 1e3 * tot_w))
            continue
        elif instance.startswith("spare_"):
            kind = "spare"
        elif GATE.match(cell):
            kind = "macro_gate" if unit in macro_units else "other_gate"
        elif FLOP.match(cell):
            rate = pin_activity(activity, f"{instance}.CLK", folder)[0]
            outputs = [pin for pin in ("QN", "Q") if f"{instance}.{pin}" in activity]
            if not outputs:
                raise Failure(f"{folder / 'activity' / 'activity.tcl'}: no activity for the output of flop {instance}")
            changes = min(1.0, activity[f"{instance}.{outputs[0]}"][0] / cycle_rate)
            record = flops[unit]
            if rate >= 0.999 * free_rate:
                kind = "flop_free"
                record["free"] += 1
                record["free_mw"] += 1e3 * tot_w
                record["changes"] += changes
                record["saving_mw"] += 1e3 * int_w * (1.0 - changes)
            else:
                kind = "flop_gated"
                record["gated"] += 1
                record["gated_mw"] += 1e3 * tot_w
        elif TREE_NAME.match(instance) or (BUFFER.match(cell) and
                                           activity.get(f"{instance}.A", (0.0, 0.0))[0] >= 0.999 * free_rate):
            kind = "tree"
        elif instance.startswith("hold"):
            kind = "hold"
        elif args.level == "top" and COLUMN_DRIVER.match(instance):
            kind = "column_driver"
        elif args.level == "top" and CLIMB.match(instance):
            kind = "climb"
        else:
            kind = "data"
        by_class[kind][0] += 1
        by_class[kind][1] += 1e3 * tot_w
    if partitions:
        by_class["partition"][1] = partitions_mw
        for instance in partitions:
            by_unit[instance][4] = partition_mw

    lines = []

    # by kind
    body = [["internal", mw(figures["internal_power_mw"]), share(figures["internal_power_mw"], total_mw)],
            ["switching", mw(figures["switching_power_mw"]), share(figures["switching_power_mw"], total_mw)],
            ["leakage", mw(figures["leakage_power_mw"]), share(figures["leakage_power_mw"], total_mw)]]
    if macros:
        body.append(["stated macro power of the limits", mw(stated_mw), share(stated_mw, total_mw)])
    if partitions:
        body.append([f"partition copies ({len(partitions)} x {partition_mw:.3f})", mw(partitions_mw),
                     share(partitions_mw, total_mw)])
    body.append(["power_mw", mw(total_mw), "100.0 %"])
    lines += list_table(f"Power by kind, {name} (mW, read from {source})", ["Kind", "mW", "Share"], body)
    body = [[key.replace("_power_mw", ""), mw(figures[key]), share(figures[key], total_mw)]
            for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")]
    body.append(["power_mw", mw(total_mw), "100.0 %"])
    lines += list_table(f"Power by group as the report gives it, {name} (mW, read from {source})",
                        ["Group", "mW", "Share"], body)
    parts = [f"{len(rows)} instance rows {rows_mw:.3f} mW"]
    if macros:
        parts.append(f"stated macro power {stated_mw:.3f} mW")
    if partitions:
        parts.append(f"{len(partitions)} partition copies {partitions_mw:.3f} mW")
    lines += [f"Check: {' + '.join(parts)} = {expected:.3f} mW, against power_mw {total_mw:.3f} mW (agree).", ""]

    # the stated macro power is a figure for the clock of the limits, which sign-off adds at any period
    factor = args.stated_period_ns / figures["period_ns"]
    partition_stated_mw = 0.0
    if partitions:
        if not args.partition_limits:
            raise Failure("--level top needs --partition-limits, for the partition's stated macro power")
        partition_stated_mw = stated_of(Path(args.partition), args.partition_limits)
    all_stated_mw = stated_mw + partition_stated_mw * len(partitions)
    if all_stated_mw and abs(factor - 1.0) > 1e-9:
        extra_mw = all_stated_mw * (factor - 1.0)
        lines += [f"The stated macro power, {all_stated_mw:.3f} mW in all, is set for a {args.stated_period_ns:g} ns "
                  f"clock and added as it stands at {figures['period_ns']:g} ns. Scaled by the clock rate "
                  f"(x {factor:.4f}) it is {all_stated_mw * factor:.3f} mW, and the level's power "
                  f"{total_mw + extra_mw:.3f} mW, an estimate beside the {total_mw:.3f} mW that sign-off gives.", ""]

    # by unit
    order = sorted(by_unit, key=lambda unit: -by_unit[unit][4])
    body = []
    for unit in order:
        count, int_mw, sw_mw, leak_mw, tot_mw = by_unit[unit]
        if unit in partitions:
            body.append([unit, "partition", "", "", "", mw(tot_mw), share(tot_mw, total_mw)])
        else:
            body.append([unit, str(count), mw(int_mw), mw(sw_mw), mw(leak_mw), mw(tot_mw), share(tot_mw, total_mw)])
    if macros:
        body.append(["stated macro power of the limits", "", "", "", "", mw(stated_mw), share(stated_mw, total_mw)])
    body.append(["total", str(sum(by_unit[unit][0] for unit in order)), "", "", "", mw(total_mw), "100.0 %"])
    lines += list_table(f"Power by unit, {name} (mW, cells without fill, tap and decap, read from {source})",
                        ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share"], body)

    # by cell class
    body = []
    for key, label in CLASSES:
        if key.startswith("macro_") and key not in ("macro_gate",) and not macros:
            continue
        if key == "partition" and not partitions:
            continue
        if key in ("column_driver", "climb") and args.level != "top":
            continue
        count, value = by_class[key]
        cells = str(len(partitions)) if key == "partition" else ("" if key in ("macro_rest", "macro_stated") else
                                                                   str(count))
        body.append([label, cells, mw(value), share(value, total_mw)])
    class_mw = sum(value for _, value in by_class.values())
    if not close(class_mw, total_mw):
        raise Failure(f"{folder}: classes add to {class_mw:.4f} mW, not power_mw {total_mw:.4f}")
    body.append(["total", "", mw(total_mw), "100.0 %"])
    lines += list_table(f"Power by cell class, {name} (mW, read from {source})", ["Class", "Cells", "mW", "Share"],
                        body)
    notes = [f"Clock tree buffers are cells named ``clkbuf*``, ``clkload*`` or ``clock_*``, and buffers or "
             f"inverters whose input toggles at the free-running rate of {free_rate:.3g} per second. A flop is "
             f"free-running when its CLK pin toggles at that rate."]
    if args.level == "top":
        notes.append("The buffers of the spine broadcast that repair added (``load_slew*``, ``rebuffer*``, "
                     "``max_length*``) can't be told from other repair buffers by name, so they stay in the data path.")
    notes.append("The BIST multiplexers of the macro wrappers are not identified: synthesis merged them into "
                 "numbered cells, which stay in the data path.")
    lines += [" ".join(notes), ""]

    # macros
    if macro_lines:
        body = []
        totals = [0.0, 0.0, 0.0, 0.0, 0.0]
        for instance, cell, pins, clock_mw, row_mw in macro_lines:
            read_saving = (1.0 - pins["rclk"][1]) * pins["rclk"][2]
            write_saving = (1.0 - pins["wclk"][1]) * pins["wclk"][2]
            totals = [total + value for total, value in zip(totals, (pins["rclk"][2], pins["wclk"][2], row_mw,
                                                                      read_saving, write_saving))]
            body.append([instance, cell, f"{pins['rclk'][0]:.3g}", f"{pins['wclk'][0]:.3g}", f"{pins['rclk'][1]:.3f}",
                         f"{pins['wclk'][1]:.3f}", mw(pins["rclk"][2]), mw(pins["wclk"][2]), mw(row_mw),
                         mw(read_saving), mw(write_saving)])
        body.append(["total", "", "", "", "", ""] + [mw(total) for total in totals])
        energy = ", ".join(f"{cell} {1e12 * views[cell]['rclk']:.3f} pJ" for cell in sorted(set(macros.values())))
        lines += list_table(f"Macro enables and clock pins, {name} (read from {source}; clock pin energy per "
                            f"edge from the view: {energy}; saving of gating a port's clock by its enable = "
                            f"(1 - duty) x pin power)",
                            ["Macro", "Cell", "rclk toggles/s", "wclk toggles/s", "ren duty", "wen duty", "rclk mW",
                             "wclk mW", "Row mW", "Read gate saves mW", "Write gate saves mW"], body)
    else:
        lines += [f"No memory macro stands in the rows of {name} (read from {source}).", ""]

    # flops per unit
    body = []
    sums = [0, 0, 0.0, 0.0, 0.0]
    for unit in sorted(flops, key=lambda unit: -flops[unit]["free_mw"]):
        record = flops[unit]
        mean = record["changes"] / record["free"] if record["free"] else 0.0
        body.append([unit, str(record["free"]), str(record["gated"]), mw(record["free_mw"]), mw(record["gated_mw"]),
                     f"{mean:.3f}" if record["free"] else "", mw(record["saving_mw"])])
        sums = [total + value for total, value in zip(sums, (record["free"], record["gated"], record["free_mw"],
                                                              record["gated_mw"], record["saving_mw"]))]
    body.append(["total", str(sums[0]), str(sums[1]), mw(sums[2]), mw(sums[3]), "", mw(sums[4])])
    lines += list_table(f"Flops per unit, {name} (read from {source}; spare flops left out; saving of gating the "
                        f"free-running flops = internal power x (1 - fraction of cycles in which the output "
                        f"changes))",
                        ["Unit", "Free-running", "Gated", "Free-running mW", "Gated mW", "Output change duty",
                         "Gating saves mW"], body)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder")
    parser.add_argument("--level", choices=["engine", "top"], required=True)
    parser.add_argument("--limits", help="limits file with [power] macro_mw, for a level with memory macros")
    parser.add_argument("--partition", help="the partition's sign-off folder, for --level top")
    parser.add_argument("--run", help="name of the run, added to each table's title")
    parser.add_argument("--partition-limits", help="the partition's limits file, for its stated macro power")
    parser.add_argument("--stated-period-ns", type=float, default=1.25,
                        help="the clock period for which the stated macro power is set")
    args = parser.parse_args()
    try:
        lines = breakdown(args)
    except Failure as error:
        print(f"FAIL power_breakdown: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
