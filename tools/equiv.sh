#!/bin/bash
# Usage: tools/equiv.sh NETLIST OUT_DIR RTL_FILES..
set -euo pipefail
netlist=$1
out_dir=$2
shift 2
top=vercelli_sqrd
synth_dir=$(dirname "$(dirname "$netlist")")/synth

# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$out_dir")
rm -rf "$work"
mkdir -p "$work/in"

libs=$(tclsh <<'TCL'
source flow/settings/common.tcl
puts [join $slow_libs " "]
TCL
)

# REFERENCE
# The RTL as word-level cells, without the scan outputs that only the layout drives.
gatesyn ref --top $top $(printf -- '--lib %s ' $libs) --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# CANDIDATE
# A copy of the netlist with scan_out turned into a wire.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s*(\[[^]]*\])?\s*scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + " scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY
cp -r "$synth_dir/stages" "$work/in/stages"

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0, hresetn: 0}"
    echo "reset_cycles: 8"
    echo "hints: ['in/stages']"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
    echo "threads: 4"
    echo "budget_wall_s: 1500"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
tail -3 run.log
