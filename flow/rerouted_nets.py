"""Nets whose routing differs between two DEF files of one design, with the reason for each."""
import argparse
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL rerouted: {path} has no NETS section")
    routing = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        body = entry[match.end():]
        wiring = body.find("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[:wiring] if wiring >= 0 else body)
        routing[name] = (sorted(pins), " ".join(body[wiring:].split()) if wiring >= 0 else "")
    return routing


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
arguments = parser.parse_args()
base = nets(arguments.base)
changed = nets(arguments.changed)
if not base or not changed:
    sys.exit("FAIL rerouted: a DEF holds no net")

rows = []
for name in sorted(set(base) | set(changed)):
    if name not in base:
        rows.append((name, "new net"))
    elif name not in changed:
        rows.append((name, "removed"))
    elif base[name][0] != changed[name][0]:
        rows.append((name, "pins and wires" if base[name][1] != changed[name][1] else "pins"))
    elif base[name][1] != changed[name][1]:
        rows.append((name, "wires only"))
for name, reason in rows:
    print(f"rerouted {name}: {reason}")
print(f"rerouted: {len(rows)} nets of {len(changed)} differ")
