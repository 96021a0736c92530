import collections
import re
import sys

# Endpoints grouped by unit and by register, with the register that starts the worst path.
# Bit indices, lane and bank numbers and the names' cell suffixes are dropped.
def register(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$[^/]*$", "", name)
    name = re.sub(r"/(D|SI|SE|ENA|CLK|QN|Q)$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"u_lane\d", "u_lane*", name)
    return re.sub(r"u_work\d", "u_work*", name)


def unit(name):
    match = re.match(r"(u_core/u_[a-z_]+?)\d*/", name) or re.match(r"(u_aon/u_\w+?)/", name) or re.match(r"(u_aon)/", name)
    return match.group(1) if match else register(name)


listing, shown = sys.argv[1], int(sys.argv[2])
groups = collections.defaultdict(list)
with open(listing) as file:
    for line in file:
        slack, start, end = line.split()
        groups[(unit(end), register(end))].append((float(slack), register(start)))

units = collections.defaultdict(list)
for (name, end), paths in groups.items():
    failing = sum(1 for slack, _ in paths if slack < 0)
    units[name].append((min(paths)[0], end, failing, len(paths), min(paths)[1]))

for name in sorted(units, key=lambda name: min(units[name])[0]):
    rows = sorted(units[name])
    print(f"{name}: worst {rows[0][0]:.1f} ps, {sum(row[2] for row in rows)} endpoints failing")
    for slack, end, failing, count, start in rows[:shown]:
        print(f"    {slack:7.1f}  {failing:4d} of {count:<4d}  {start} -> {end}")
