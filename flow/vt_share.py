import re
import sys

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(def_path):
    flavors = {"R": 0, "L": 0, "SL": 0}
    others = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            if len(fields) < 3:
                raise ValueError(f"unparsed component line: {line.strip()}")
            master = fields[2]
            if PHYSICAL.match(master):
                continue
            match = FLAVOR.search(master)
            if match:
                flavors[match.group(1)] += 1
            else:
                others += 1
    return flavors, others


def main():
    if len(sys.argv) != 4:
        print("usage: vt_share.py LEVEL DEF MAX_PCT")
        return 2
    level, def_path, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        flavors, others = count(def_path)
    except (OSError, ValueError) as error:
        print(f"FAIL slvt {level}: {error}")
        return 1
    cells = sum(flavors.values())
    if cells == 0:
        print(f"FAIL slvt {level}: no standard cells in {def_path}")
        return 1
    share = 100.0 * flavors["SL"] / cells
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} slvt {level}: {flavors['SL']} of {cells} logic cells are SLVT ({share:.1f}%, at most "
          f"{limit:.0f}%); LVT {flavors['L']}, RVT {flavors['R']}, other instances {others}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
