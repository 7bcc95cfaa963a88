#!/usr/bin/env python3
"""Budget view of the partition: its timing view at one corner with the boundary timing set to the port budgets.

The top's layout flow reads this view in place of the partition's real one, so that its repair closes the top's
own part of each interface to the budget of the partition's constraints, and not to whatever the partition
happens to leave. Sign-off, flat timing and the port budget check keep the real views and netlists.

Each port budget is counted from the mean clock arrival at the partition's registers (MEAN, written by the
session that wrote the view). A table of the view is moved by a constant, so that its value at the reference
point of the view's own session (clock and data transition 0 ps, the constraints' output load on top of the
pin's own capacitance) becomes the budget; its dependence on transition and load stays the partition's own. In the top's flow:

  output, slow view:  clock to output >= (MEAN + period - output max delay) / late cell derate of the top
  output, fast view:  clock to output <= (MEAN - output min delay) / early cell derate of the top
  input, setup arc:   setup >= period - top's setup uncertainty - MEAN - input max delay
  input, hold arc:    hold >= MEAN + input min delay - top's hold uncertainty

so that a top path that meets its constraints with this view leaves the partition exactly its budget. A table
that already lies beyond its budget keeps its own values, so for the check that each table serves (setup in the
slow view, hold in the fast one) the view is never more optimistic than the real one. The one table of an
output serves both: the slow view's later outputs make the flow's hold at SS, and the fast view's earlier
outputs its setup at FF, more optimistic than the real views; sign-off times the top with those.

A port that the partition's functional constraints (FUNC_SDC) hold constant, such as scan_en and test_mode, is
timed only in scan shift, whose period is four times the flow's; its budget in the flow's constraints is never
in force, and its tables stay the partition's own.

usage: budget_view.py SIDE VIEW MEAN ENGINE_SDC FUNC_SDC TOP_SDC OUT REPORT
  SIDE is slow (outputs at their setup budget) or fast (outputs at their hold budget)
"""
import re
import sys


def fail(message):
    print(f"budget view: FAIL {message}")
    sys.exit(1)


def number(text, what):
    try:
        return float(text)
    except ValueError:
        fail(f"{what}: '{text}' is not a number")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path} can't be read: {error}")


# ---- constraints ------------------------------------------------------------------------------------------

def sdc_commands(text):
    """Commands of an SDC file, comments dropped and continued lines joined."""
    commands = []
    current = ""
    for line in text.splitlines():
        if not current and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            commands.append(current.strip())
        current = ""
    if current.strip():
        fail("the SDC ends inside a continued line")
    return commands


def port_pattern(word):
    """A get_ports pattern as a regular expression: * is any text, brackets are literal."""
    return re.compile("^" + re.escape(word).replace(r"\*", ".*") + "$")


def engine_budgets(path, pins):
    """Period, output load and the max and min port delay of every pin but the clock's, from the partition's SDC."""
    period = None
    clock_ports = []
    load = None
    budgets = {}
    delay = re.compile(r'^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[0-9.]+) '
                       r'\[get_ports (\{[^}]*\}|\S+)( -filter "direction == (input|output)")?\]$')
    for command in sdc_commands(read(path)):
        word = command.split()[0]
        if word == "create_clock":
            match = re.match(r'^create_clock -name (\S+) -period ([0-9.]+) \[get_ports (\S+)\]$', command)
            if not match:
                fail(f"{path}: create_clock not read: {command}")
            if period is not None:
                fail(f"{path}: more than one clock")
            period = number(match.group(2), "period")
            clock_ports.append(match.group(3))
        elif word == "set_load":
            match = re.match(r'^set_load ([0-9.]+) \[all_outputs\]$', command)
            if not match:
                fail(f"{path}: set_load not read: {command}")
            load = number(match.group(1), "output load")
        elif word in ("set_input_delay", "set_output_delay"):
            match = delay.match(command)
            if not match:
                fail(f"{path}: port delay not read: {command}")
            direction, side, value, names, _, only = match.groups()
            if only and only != direction:
                fail(f"{path}: {command} filters for {only} ports")
            found = 0
            for name in names.strip("{}").split():
                pattern = port_pattern(name)
                for pin, pin_direction in pins.items():
                    if pin_direction == direction and pattern.match(pin):
                        budgets.setdefault(pin, {})[side] = number(value, command)
                        found += 1
            if not found:
                fail(f"{path}: {command} matches no {direction} pin of the view")
    if period is None or load is None:
        fail(f"{path}: no clock period or no output load")
    for pin in pins:
        if pin in clock_ports:
            continue
        for side in ("max", "min"):
            if side not in budgets.get(pin, {}):
                fail(f"{path} gives pin {pin} no {side} delay")
    return period, load, clock_ports, budgets


def held_ports(path, pins):
    """Ports that the functional constraints hold constant."""
    held = set()
    for command in sdc_commands(read(path)):
        match = re.match(r'^set_case_analysis ([01]) \[get_ports (\{[^}]*\}|\S+)\]$', command)
        if not match:
            continue
        for name in match.group(2).strip("{}").split():
            pattern = port_pattern(name)
            found = [pin for pin in pins if pattern.match(pin)]
            if not found:
                fail(f"{path}: {command} matches no pin of the view")
            held.update(found)
    return held


def top_terms(path):
    """Setup and hold uncertainty and the design-wide cell derates of the top's flow constraints."""
    terms = {}
    for command in sdc_commands(read(path)):
        match = re.match(r'^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks \S+\]$', command)
        if match:
            terms[match.group(1)] = number(match.group(2), command)
        match = re.match(r'^set_timing_derate -(early|late) -cell_delay ([0-9.]+)$', command)
        if match:
            terms[match.group(1)] = number(match.group(2), command)
    for term in ("setup", "hold", "early", "late"):
        if term not in terms:
            fail(f"{path} gives no {term} {'uncertainty' if term in ('setup', 'hold') else 'cell derate'}")
    return terms


# ---- the view ---------------------------------------------------------------------------------------------

def templates(text):
    found = {}
    for match in re.finditer(r'lu_table_template\((\w+)\) \{(.*?)\n  \}', text, re.S):
        body = match.group(2)
        variables = dict(re.findall(r'variable_(\d) : (\w+);', body))
        indices = {key: [number(value, f"index of {match.group(1)}") for value in values.split(",")]
                   for key, values in re.findall(r'index_(\d)\("([^"]+)"\)', body)}
        found[match.group(1)] = [(variables[key], indices.get(key)) for key in sorted(variables)]
    return found


def interpolate(axis, values, point):
    """Linear interpolation on one axis, extrapolated from the end segments."""
    if len(axis) == 1:
        return values[0]
    for i in range(len(axis) - 1):
        if point <= axis[i + 1] or i == len(axis) - 2:
            low, high = axis[i], axis[i + 1]
            return values[i] + (values[i + 1] - values[i]) * (point - low) / (high - low)


def table_value(template, rows, reference):
    """Value of a table at the reference point of its variables."""
    if len(template) == 1:
        variable, axis = template[0]
        return interpolate(axis, rows[0], reference[variable])
    (first, first_axis), (second, second_axis) = template
    column = [interpolate(second_axis, row, reference[second]) for row in rows]
    return interpolate(first_axis, column, reference[first])


def parse_rows(lines, start, where):
    """The values of a table whose values( line is lines[start]; returns the rows and the index after them."""
    rows = []
    index = start
    while True:
        line = lines[index].strip()
        match = re.match(r'^(?:values\()?"([^"]+)"(,\\|\);)$', line)
        if not match or (index == start) != line.startswith("values("):
            fail(f"{where}: table line {index + 1} not read: {line}")
        rows.append([number(value, where) for value in match.group(1).split(",")])
        index += 1
        if match.group(2) == ");":
            return rows, index


def format_rows(rows):
    lines = []
    for i, row in enumerate(rows):
        text = '"' + ",".join(f"{value:.2f}".rstrip("0").rstrip(".") for value in row) + '"'
        text = (" values(" if i == 0 else " ") + text + (");" if i == len(rows) - 1 else ",\\")
        lines.append(text)
    return lines


TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}


def walk(lines):
    """Yield (index, pin, direction, timing_type, table, template) for each delay and constraint table."""
    pin = None
    direction = {}
    timing_type = None
    for index, line in enumerate(lines):
        match = re.match(r'^    pin\("([^"]+)"\) \{$', line)
        if match:
            pin = match.group(1)
            timing_type = None
            continue
        match = re.match(r'^      direction : (\w+);$', line)
        if match and pin:
            direction[pin] = match.group(1)
            continue
        if re.match(r'^      timing\(\) \{$', line):
            timing_type = None
            continue
        match = re.match(r'^        timing_type : (\w+);$', line)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r'^        (\w+)\((\w+)\) \{$', line)
        if match and match.group(1) in TABLES:
            yield index, pin, direction.get(pin), timing_type, match.group(1), match.group(2)


def pins_of(lines):
    """Direction and capacitance of each pin."""
    pins = {}
    capacitance = {}
    pin = None
    for line in lines:
        match = re.match(r'^    (\w+)\("?([^"]*)"?\) \{$', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
        match = re.match(r'^      direction : (\w+);$', line)
        if match and pin:
            pins[pin] = match.group(1)
        match = re.match(r'^      capacitance : ([0-9.]+);$', line)
        if match and pin:
            capacitance[pin] = number(match.group(1), f"capacitance of {pin}")
    for pin in pins:
        if pin not in capacitance:
            fail(f"pin {pin} has no capacitance")
    return pins, capacitance


def main():
    if len(sys.argv) != 9:
        fail("usage: budget_view.py SIDE VIEW MEAN ENGINE_SDC FUNC_SDC TOP_SDC OUT REPORT")
    side, view, mean_file, engine_sdc, func_sdc, top_sdc, out, report_file = sys.argv[1:]
    if side not in ("slow", "fast"):
        fail(f"SIDE is slow or fast, not {side}")
    text = read(view)
    mean_text = read(mean_file).strip()
    mean = number(mean_text, f"mean clock arrival in {mean_file}")
    if not 0 < mean < 1000:
        fail(f"mean clock arrival {mean} ps out of range")
    lines = text.split("\n")
    pins, capacitance = pins_of(lines)
    if not pins:
        fail(f"{view} has no pins")
    period, load, clock_ports, budgets = engine_budgets(engine_sdc, pins)
    held = held_ports(func_sdc, pins)
    terms = top_terms(top_sdc)
    shapes = templates(text)
    # the view's session drove the clock and the inputs with a 0 ps transition and loaded each output with the
    # constraints' load, which its tables count on top of the pin's own capacitance
    def reference(pin):
        return {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                "total_output_net_capacitance": capacitance[pin] + load}

    def target(pin, direction, timing_type):
        budget = budgets[pin]
        if direction == "output" and timing_type == "rising_edge":
            if side == "slow":
                return "raise", (mean + period - budget["max"]) / terms["late"]
            return "lower", (mean - budget["min"]) / terms["early"]
        if direction == "input" and timing_type == "setup_rising":
            return "raise", period - terms["setup"] - mean - budget["max"]
        if direction == "input" and timing_type == "hold_rising":
            return "raise", mean + budget["min"] - terms["hold"]
        return None, None

    report = [f"budget view ({side}) of {view}: mean clock arrival {mean:.1f} ps, period {period:g} ps, "
              f"output load {load:g} fF, top's uncertainty {terms['setup']:g}/{terms['hold']:g} ps, "
              f"cell derates {terms['early']:g}/{terms['late']:g}",
              f"  held constant in the functional mode, tables kept: {' '.join(sorted(held)) or 'none'}"]
    output = list(lines)
    changed = {}
    counted = {}
    for index, pin, direction, timing_type, table, template in walk(lines):
        if pin in clock_ports or pin in held:
            continue
        if pin not in budgets:
            fail(f"{view}: table at line {index + 1} belongs to no budgeted pin")
        action, goal = target(pin, direction, timing_type)
        if action is None:
            fail(f"{view}: pin {pin} ({direction}) has a {timing_type} table, which no budget covers")
        if template not in shapes:
            fail(f"{view}: template {template} at line {index + 1} not found")
        shape = shapes[template]
        if any(variable not in reference(pin) or axis is None for variable, axis in shape):
            fail(f"{view}: template {template} has variables this view does not set: {shape}")
        rows, end = parse_rows(lines, index + 1, f"{view} line {index + 1}")
        if len(shape) == 1 and len(rows) != 1:
            fail(f"{view}: one-dimensional table at line {index + 1} has {len(rows)} rows")
        value = table_value(shape, rows, reference(pin))
        shift = max(0.0, goal - value) if action == "raise" else min(0.0, goal - value)
        new_rows = [[entry + shift for entry in row] for row in rows]
        output[index + 1:end] = format_rows(new_rows)
        key = (pin, timing_type, table)
        counted[key] = counted.get(key, 0) + 1
        entry = changed.setdefault((direction, timing_type), {"tables": 0, "moved": 0, "largest": 0.0,
                                                              "pin": "", "goal": goal, "pins": set()})
        entry["tables"] += 1
        entry["pins"].add(pin)
        if shift:
            entry["moved"] += 1
            if abs(shift) > abs(entry["largest"]):
                entry["largest"], entry["pin"], entry["goal"] = shift, pin, goal
        report.append(f"  {pin} {timing_type} {table}: {value:.1f} ps at reference, budget {goal:.1f} ps, "
                      f"moved {shift:+.1f} ps")
    arcs = {pin for pin, _, _ in counted}
    for pin, direction in pins.items():
        if pin not in clock_ports and pin not in held and pin not in arcs:
            report.append(f"  {pin} ({direction}): no arc in the view, nothing to move")
    summary = []
    for (direction, timing_type), entry in sorted(changed.items()):
        line = (f"budget view {side}: {direction} {timing_type}: {len(entry['pins'])} pins, {entry['tables']} "
                f"tables, {entry['moved']} moved")
        if entry["moved"]:
            line += f", at most {entry['largest']:+.1f} ps ({entry['pin']}, budget {entry['goal']:.1f} ps)"
        summary.append(line)
    if not changed:
        fail(f"{view}: no table of a budgeted pin found")

    result = [re.sub(r'^library \((\w+)\) \{$', r'library (\1_budget) {', line) for line in output]
    if sum(line.startswith("library (") and line.endswith("_budget) {") for line in result) != 1:
        fail(f"{view}: no single library line to rename")

    # the written view is read again: every table of a budgeted pin must now be at or beyond its budget
    for index, pin, direction, timing_type, table, template in walk(result):
        if pin in clock_ports or pin in held:
            continue
        action, goal = target(pin, direction, timing_type)
        rows, _ = parse_rows(result, index + 1, f"{out} line {index + 1}")
        value = table_value(shapes[template], rows, reference(pin))
        if (action == "raise" and value < goal - 0.02) or (action == "lower" and value > goal + 0.02):
            fail(f"{out}: {pin} {timing_type} {table} is {value:.2f} ps at reference, budget {goal:.2f} ps")

    with open(out, "w") as handle:
        handle.write("\n".join(result))
    with open(report_file, "w") as handle:
        handle.write("\n".join(report + summary) + "\n")
    print(f"budget view {side}: held constant in the functional mode, tables kept: {' '.join(sorted(held)) or 'none'}")
    for line in summary:
        print(line)


if __name__ == "__main__":
    main()
