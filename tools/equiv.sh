#!/usr/bin/env bash
# Equivalence of a scan netlist with the RTL
set -euo pipefail

top=$1
work=$2
netlist=$3
shift 3
rtl=("$@")
root=$(pwd)
platform=$FLOW_HOME/platforms/asap7

# Work in the real folder, with the inputs one folder below
# The checker refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/inputs"

# Collect the slow-corner cells and the macros
libraries=()
for vt in LVT SLVT RVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
    done
done
libraries+=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeram_256x128.lib")
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done

# Write the reference without the scan outputs
echo "equiv: reference of $top"
(cd "$root" && $SYNTH ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
    --findings "$work/inputs/findings.txt" -o "$work/inputs/ref.v" "${rtl[@]}") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Copy the netlist with the scan outputs turned into inner wires
python3 - "$netlist" "$work/inputs/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv: scan_out declaration not found in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON

# Take the synthesis stages as hints
if [ -d "${STAGES:-}" ]; then
    cp -r "$STAGES" "$work/inputs/stages"
else
    mkdir -p "$work/inputs/stages"
fi

# Write the job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 2
hints: ['inputs/stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: ${THREADS:-8}
budget_wall_s: 1800
JOB

# Prove
echo "equiv: $top netlist against its RTL"
cd "$work"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: FAIL (exit $status)"
    exit 1
fi
echo "equiv: PASS"
