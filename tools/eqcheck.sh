#!/bin/sh
# Equivalence of a flow netlist with the RTL: eqcheck.sh NETLIST FOLDER
# eqcheck refuses paths through links and inputs beside its job, so it runs in the
# real folder with its inputs one level down.
set -eu

netlist=$1
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/ref" "$work/net" "$work/st"
mkdir -p "$work/ref" "$work/net"
cp -r "$(dirname "$netlist")/1_synth_stages" "$work/st"

libs=""
for lib in $LIB_SLOW; do
  libs="$libs --lib $lib"
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$TOP" $libs --remove-port scan_out --threads "$THREADS" \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $RTL > "$work/ref.log" 2>&1

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/net/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r"\s*scan_out\s*,", "", head)
head = re.sub(r",\s*scan_out\s*\)", ")", head)
body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body)
open(sys.argv[2], "w").write(head + ";" + body)
PY

lib_list=$(printf "'%s', " $LIB_SLOW)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
hints: ['st']
budget_wall_s: ${EQCHECK_WALL}
threads: ${THREADS}
report_json: 'report.json'
YAML

cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1 || {
  status=$?
  tail -20 eqcheck.log
  echo "eqcheck: exit $status, not proved equal"
  exit 1
}
tail -5 eqcheck.log
