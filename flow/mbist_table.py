import argparse
import re
import sys

MACROS = [("E0", "128x64"), ("E1", "128x64"), ("C", "128x64"), ("A", "64x64"), ("B", "64x64")]
ENGINES = 4
STATUS = {0x00: "OK", 0x02: "MBIST_FAILED", 0x03: "MBIST_REFUSED"}
RESPONSE = re.compile(r"MBIST response cycles (\d+) status ([0-9a-fA-F]+) data ([0-9a-fA-F]+) cpl_data ([0-9a-fA-F]+)")
FAULT = re.compile(r"mbist_fault: macro (\S+), flag (\d+)")


def responses(path):
    found = []
    fault = None
    with open(path) as handle:
        for line in handle:
            match = RESPONSE.search(line)
            if match:
                found.append(tuple(int(match.group(i), 16) if i > 1 else int(match.group(i)) for i in range(1, 5)))
            match = FAULT.search(line)
            if match:
                fault = (match.group(1), int(match.group(2)))
    return found, fault


def judge(role, path, misses):
    try:
        found, fault = responses(path)
    except OSError as error:
        misses.append(f"{role}: {error}")
        return None
    if not found:
        misses.append(f"{role}: no MBIST response in {path}")
        return None
    cycles, status, data, word = found[0]
    if role.endswith("fault"):
        if fault is None:
            misses.append(f"{role}: no injected fault named in {path}")
            return None
        expected = 1 << fault[1]
        if status != 0x02 or data != expected:
            misses.append(f"{role}: status {status:02x} data {data:08x}, expected MBIST_FAILED with only bit {fault[1]}")
    elif status != 0x00 or data != 0:
        misses.append(f"{role}: status {status:02x} data {data:08x}, expected OK with no flag")
    return cycles, status, data, word, fault


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], metavar="ROLE=LOG")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    misses = []
    results = {}
    for entry in args.run:
        role, _, path = entry.partition("=")
        results[role] = judge(role, path, misses)
    for role in ("rtl", "gate", "rtl_fault", "gate_fault"):
        if role not in results:
            misses.append(f"{role}: no log given")
    lines = []
    roles = [role for role in ("rtl", "gate", "rtl_fault", "gate_fault") if results.get(role)]
    lines.append(".. list-table:: MBIST result per macro")
    lines.append("   :header-rows: 1")
    lines.append("")
    columns = ["Engine", "Macro", "Size"] + [{"rtl": "MBIST, RTL", "gate": "MBIST, netlist",
                                             "rtl_fault": "fault run, RTL", "gate_fault": "fault run, netlist"}[r]
                                            for r in roles]
    lines.append("   * - " + columns[0])
    lines.extend(f"     - {column}" for column in columns[1:])
    for engine in range(ENGINES):
        for number, (name, size) in enumerate(MACROS):
            bit = 5 * engine + number
            cells = [str(engine), name, size]
            for role in roles:
                cells.append("fail" if (results[role][2] >> bit) & 1 else "pass")
            lines.append("   * - " + cells[0])
            lines.extend(f"     - {cell}" for cell in cells[1:])
    lines.append("")
    for role in roles:
        cycles, status, data, word, fault = results[role]
        note = f", fault injected in {fault[0]}" if fault else ""
        lines.append(f"{role}: {cycles} cycles from start to response, status {STATUS.get(status, hex(status))}, "
                     f"data 0x{data:08x}, cpl_data 0x{word:016x}{note}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-len(roles):]))
    if misses:
        for miss in misses:
            print(f"FAIL mbist: {miss}")
        return 1
    print("PASS mbist: every macro passes, and the fault run flags exactly the macro with the fault")
    return 0


if __name__ == "__main__":
    sys.exit(main())
