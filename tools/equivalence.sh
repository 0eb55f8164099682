#!/usr/bin/env bash
# Proves a netlist of seamark_dhc equal to the RTL with eqcheck, register by
# register (paired, one to one by name), with scan held off.
# Usage: tools/equivalence.sh NETLIST WORKDIR
set -euo pipefail

netlist=$(realpath "$1")
work=$2
root=$(pwd)
mkdir -p "$work/in"
work=$(realpath "$work")

# Reference: the RTL as word-level cells, without the scan outputs
gatesyn ref --top "$DESIGN" -G GRAY_BINS="$GRAY_BINS" $(printf -- '--lib %s ' $SLOW_LIBS) \
  --remove-port scan_out --findings "$work/findings.txt" -o "$work/in/ref.v" $RTL_SOURCES

# Candidate: the netlist with scan_out made an inner net, as in the reference,
# and without the free spare cells, whose outputs drive nothing; a spare that
# a stepping uses drives a net and stays
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
free = re.compile(r"^ *sg13g2_\w+ (spare_\d+_\w+) \(([^;]*)\);\n", re.M)
driving = re.compile(r"\.(Q|Y|X|L_HI|L_LO)\(")
removed = [match.group(1) for match in free.finditer(body) if not driving.search(match.group(2))]
body = free.sub(lambda match: match.group(0) if driving.search(match.group(2)) else "", body)
print(f"free spares left out of the candidate: {len(removed)}")
open(sys.argv[2], "w").write(head + sep + body)
PY

cp "$root/$SYNTH_DIR/stages" -r "$work/in/stages" 2>/dev/null || true
libs=$(printf "'%s', " $SLOW_LIBS)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${libs%, }]
registers: paired
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
