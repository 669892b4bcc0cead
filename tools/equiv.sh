#!/usr/bin/env bash
# Proves a gate netlist of npa equal to the RTL, or to an earlier gate netlist, with eqcheck.
# usage: tools/equiv.sh NETLIST OUT_DIR [GOLDEN_NETLIST]
# Environment: TOP, RTL_FILES, STD_LIBS, MACRO_LIBS, THREADS, HINTS (stages folder of the synthesis)
set -euo pipefail

netlist=$1
out=$2
golden=${3:-}

# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with inputs one below
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in"
mkdir -p "$out/in"

# Scan outputs are not part of the function: they leave both sides of a gate-to-gate proof
without_scan_out() {
    awk '/^ *output .*scan_out/ { next } { gsub(/scan_out *,/, ""); gsub(/, *scan_out\)/, ")"); print }' "$1" |
        sed -E 's/\.([A-Za-z0-9_]+)\(scan_out\[[0-9]+\]\)/.\1()/g'
}

lib_list=$(printf "'%s', " $STD_LIBS $MACRO_LIBS)

if [ -z "$golden" ]; then
    # Against the RTL, by way of the synthesis stages
    libs=()
    for lib in $STD_LIBS $MACRO_LIBS; do
        libs+=(--lib "$lib")
    done
    gatesyn ref --top "$TOP" "${libs[@]}" --threads "$THREADS" \
        --findings "$out/in/findings.txt" -o "$out/in/ref.v" $RTL_FILES > "$out/ref.log" 2>&1
    cp "$netlist" "$out/in/npa.v"
    hints=
    if [ -n "${HINTS:-}" ] && [ -d "$HINTS" ]; then
        cp -r "$HINTS" "$out/in/stages"
        hints="hints: ['in/stages']"
    fi
    golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$out/in/findings.txt"; then
        golden_x=dont_care
        echo "equiv: the reference holds x or undriven values (see in/findings.txt), which may take any value"
    fi
    cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/npa.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
$hints
threads: $THREADS
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
else
    # Against the synthesized netlist, register by register, with scan held off.
    # Spare flops have no partner there: each free one becomes the wire it is with scan_en low.
    without_scan_out "$golden" > "$out/in/golden.v"
    python3 scripts/spare_flops.py "$netlist" "$out/spare_free.v" ${USED_SPARES:+"$USED_SPARES" "$golden"}
    without_scan_out "$out/spare_free.v" > "$out/in/npa.v"
    cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/npa.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
fi

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h -m 1 "Verdict" run.log || tail -n 5 run.log
exit $status
