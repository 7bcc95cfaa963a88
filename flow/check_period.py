"""The functional clock period of every file that sets it, against the speed grade's limit.

usage: check_period.py --limit PS [--synth MAKEFILE] [--flat TCL] [--root DIR] SDC...

Reads the create_clock period of each SDC, the SDCs that flat timing's script names (its 'set sdc' line, with
$mode as func and as mbist, from DIR, the folder that flat timing runs in) and CLOCK_PERIOD_PS of the synthesis
makefile. The kit is ASAP7, so every period is in ps. Prints one line per file with its periods, and exits 1 if
a period is above the limit, or a file can't be read, has no create_clock, or has one whose period it can't
parse.
"""

import argparse
import os
import re
import sys

NUMBER = re.compile(r"^[0-9]+(\.[0-9]+)?$")
# a period under this many ps is taken for one written in ns, which the kit's ps would read as a fast clock
LEAST_PS = 100.0
FLAT_MODES = ("func", "mbist")


class Unread(Exception):
    pass


def commands(text):
    """Tcl commands of an SDC, with continued lines joined and comments dropped."""
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        for command in line.split(";"):
            command = command.strip()
            if command.startswith("#"):
                break
            if command:
                yield command


def number(word, what):
    if not NUMBER.match(word):
        raise Unread(f"{what} '{word}' is not a number")
    value = float(word)
    if value < LEAST_PS:
        raise Unread(f"{what} {word} is below {LEAST_PS:g} ps, so not a period in ps")
    return value


def sdc_periods(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unread(f"can't be read ({error.strerror})")
    periods = []
    for command in commands(text):
        words = command.split()
        if words[0] != "create_clock":
            continue
        name = words[words.index("-name") + 1] if "-name" in words[:-1] else "(unnamed)"
        if "-period" not in words[:-1]:
            raise Unread(f"create_clock of {name} has no -period: {command}")
        periods.append((name, number(words[words.index("-period") + 1], f"create_clock {name} -period")))
    if not periods:
        raise Unread("has no create_clock")
    return periods


def synth_period(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unread(f"can't be read ({error.strerror})")
    for line in lines:
        match = re.match(r"^\s*CLOCK_PERIOD_PS\s*[:?]?=\s*(\S*)", line)
        if match:
            return [("CLOCK_PERIOD_PS", number(match.group(1), "CLOCK_PERIOD_PS"))]
    raise Unread("sets no CLOCK_PERIOD_PS")


def flat_sdcs(path, root):
    """The SDCs that flat timing reads in func and mbist, from its script's 'set sdc' line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unread(f"can't be read ({error.strerror})")
    for line in lines:
        match = re.match(r"^\s*set\s+sdc\s+(\S+)\s*$", line)
        if match:
            pattern = match.group(1)
            if re.search(r"\$|\[", pattern.replace("$mode", "").replace("${mode}", "")):
                raise Unread(f"names its SDC as {pattern}, which this check can't follow")
            return [(mode, os.path.join(root, pattern.replace("${mode}", mode).replace("$mode", mode)))
                    for mode in FLAT_MODES]
    raise Unread("has no 'set sdc' line")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, required=True, help="longest period allowed, in ps")
    parser.add_argument("--synth", help="makefile that sets CLOCK_PERIOD_PS")
    parser.add_argument("--flat", help="flat timing's script, whose 'set sdc' line names the SDC of each mode")
    parser.add_argument("--root", default=".", help="folder that flat timing runs in (default: .)")
    parser.add_argument("sdcs", nargs="*", metavar="SDC")
    arguments = parser.parse_args()

    # each file once, with what reads it
    files = {}
    order = []

    def add(path, kind, role):
        key = os.path.normpath(path)
        if key not in files:
            files[key] = (kind, path, [])
            order.append(key)
        if role:
            files[key][2].append(role)

    failures = []
    judged = 0
    for path in arguments.sdcs:
        add(path, "sdc", None)
    if arguments.flat:
        try:
            for mode, path in flat_sdcs(arguments.flat, arguments.root):
                add(path, "sdc", f"flat timing {mode}")
        except Unread as error:
            print(f"FAIL period: {arguments.flat}: {error}")
            failures.append(arguments.flat)
            judged += 1
    if arguments.synth:
        add(arguments.synth, "synth", "synthesis")
    if not order:
        print("FAIL period: no file to read")
        return 1

    judged += len(order)
    limit = f"{arguments.limit:g} ps"
    for key in order:
        kind, path, roles = files[key]
        label = path + (f" ({', '.join(roles)})" if roles else "")
        try:
            periods = sdc_periods(path) if kind == "sdc" else synth_period(path)
        except Unread as error:
            print(f"FAIL period: {label}: {error}")
            failures.append(path)
            continue
        text = ", ".join(f"{name} {value:g} ps" for name, value in periods)
        over = [name for name, value in periods if value > arguments.limit]
        if over:
            print(f"FAIL period: {label}: {text}, above {limit}")
            failures.append(path)
        else:
            print(f"period: {label}: {text}")

    if failures:
        print(f"FAIL period: {len(failures)} of {judged} files fail the limit of {limit} or can't be judged: "
              + " ".join(failures))
        return 1
    print(f"PASS period: {len(order)} files, every period at most {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
