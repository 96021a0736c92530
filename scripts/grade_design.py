import json
import sys

source, period, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
with open(source) as file:
    design = json.load(file)

clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"{source}: expected one clock on port clk, found {len(clocks)}")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period

with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
