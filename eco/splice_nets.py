import re
import sys

# The changed nets' wiring from the ECO's routing session, put into the patched layout in
# place of their unrouted entries; every other line of the patched layout is kept.
patched_path, routed_path, names_path, output_path = sys.argv[1:5]
names = [line.strip() for line in open(names_path) if line.strip()]


def net_entries(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = {}
    index = start + 1
    while index < end:
        found = re.match(r"\s*- (\S+)", lines[index])
        if not found:
            raise SystemExit(f"splice: unexpected line {index + 1}: {lines[index]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        entries[found.group(1)] = (first, index + 1)
        index += 1
    return entries


def pins(text):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", text.split("+ ROUTED")[0]))


patched = open(patched_path).read().split("\n")
routed = open(routed_path).read().split("\n")
patched_entries = net_entries(patched)
routed_entries = net_entries(routed)

replacements = {}
for name in names:
    if name not in patched_entries or name not in routed_entries:
        raise SystemExit(f"splice: net {name} is missing from one of the layouts")
    first, last = routed_entries[name]
    new = routed[first:last]
    old_first, old_last = patched_entries[name]
    if pins("\n".join(new)) != pins("\n".join(patched[old_first:old_last])):
        raise SystemExit(f"splice: net {name} has other pins in the routed layout")
    if "ROUTED" not in "\n".join(new):
        raise SystemExit(f"splice: net {name} has no wiring in the routed layout")
    replacements[old_first] = (old_last, new)

output = []
index = 0
while index < len(patched):
    if index in replacements:
        last, new = replacements[index]
        output.extend(new)
        index = last
    else:
        output.append(patched[index])
        index += 1
open(output_path, "w").write("\n".join(output))
print(f"splice: {len(replacements)} nets rewired into {output_path}")
