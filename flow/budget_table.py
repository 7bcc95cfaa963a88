# the margin table of the integration notes: one row a port group, one column a placement, setup at SS and hold
# at FF, read from the budget lines of make port-budgets (python3 flow/budget_table.py MODE LOG...)
import re, sys
rows = {}
pat = re.compile(r"^budget (\w+) (SS|FF) (u_engine\d) (\w+) .*?setup (?:latest|leaves) ([+-][\d.]+) \((?:max|needs) ([\d.]+), margin ([-\d.]+) at ([^)]+)\), hold (?:earliest|requires) ([+-][\d.]+) \((?:min|at most) ([-\d.]+), margin ([-\d.]+) at ([^)]+)\).*: (PASS|FAIL)$")
wanted = sys.argv[1]
for path in sys.argv[2:]:
    for line in open(path):
        m = pat.match(line.strip())
        if m:
            mode, corner, inst, group = m.group(1), m.group(2), m.group(3), m.group(4)
            if mode != wanted:
                continue
            rows[(group, inst, corner)] = (float(m.group(7)), m.group(8), float(m.group(11)), m.group(12))
groups = ['south', 'north', 'east_in', 'east_out', 'bist_in', 'bist_out', 'test', 'scan_out']
names = {'south': 'south, in', 'north': 'north, out', 'east_in': 'east, in', 'east_out': 'east, out', 'bist_in': 'BIST, in', 'bist_out': 'BIST, out', 'test': 'reset, test and scan in', 'scan_out': 'scan out'}
missing = [key for key in [(g, f'u_engine{k}', c) for g in groups for k in range(4) for c in ('SS', 'FF')] if key not in rows]
if missing:
    sys.exit(f'budget table: no line for {missing[0]}')
out = []
out.append(f'.. list-table:: Margin of each placement against the budget, ``{wanted}`` (ps; setup at SS / hold at FF, negative is a miss)')
out.append('   :header-rows: 1')
out.append('')
out.append('   * - Group')
for k in range(4):
    out.append(f'     - ``u_engine{k}``')
for g in groups:
    out.append(f'   * - {names[g]}')
    for k in range(4):
        ss = rows.get((g, f'u_engine{k}', 'SS'))
        ff = rows.get((g, f'u_engine{k}', 'FF'))
        a = f"{ss[0]:+.1f}" if ss else 'not run'
        b = f"{ff[2]:+.1f}" if ff else 'not run'
        out.append(f'     - {a} / {b}')
print('\n'.join(out))
