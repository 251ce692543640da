#!/usr/bin/env bash
# Netlist against RTL equivalence, or netlist against an earlier netlist
# (EQUIV_GOLDEN)
set -euo pipefail

top=dewberry
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Find each view in the platform first and in the kit second, as layout does
view() {
    local folder
    for folder in "$FLOW_HOME/platforms/ihp-sg13g2" "$kit/sg13g2_stdcell" "$kit/sg13g2_sram"; do
        if [ -e "$folder/$1" ]; then
            echo "$folder/$1"
            return
        fi
    done
    echo "equiv: no view $1 in the platform or the kit" >&2
    exit 1
}
libs=(
    "$(view lib/sg13g2_stdcell_slow_1p08V_125C.lib)"
    "$(view lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib)"
    "$(view lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib)"
    "$(view lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib)"
)
netlist=$(realpath "$EQUIV_NETLIST")

# Work in the real folder with the inputs one level below, as eqcheck refuses
# links and inputs in its own folder
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: proving $netlist in $work"

# Copy a netlist with scan_out turned into an inner wire
strip_scan_out() {
    python3 - "$1" "$2" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"^module\s+dewberry\b", text, re.M)
if not start:
    sys.exit("equiv: no module dewberry in " + sys.argv[1])
head_end = text.index(");", start.end())
head = text[:head_end]
body = text[head_end:]
head, removed = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
if removed != 1 or declared != 1:
    sys.exit("equiv: scan_out is not a port of " + sys.argv[1])
open(sys.argv[2], "w").write(head + body)
PYTHON
}

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
if [ -n "${EQUIV_GOLDEN:-}" ]; then
    # Golden: an earlier netlist of the flow, whose scan outputs the chains
    # drive in one netlist and ties drive in the other
    golden=$(realpath "$EQUIV_GOLDEN")
    echo "equiv: golden is the netlist $golden"
    strip_scan_out "$golden" "$work/in/golden.v"
    reference="['in/golden.v']"
    candidate="['in/netlist.v']"
    cells=""
else
    # Golden: the RTL, written without the scan outputs, which it only ties off
    echo "equiv: writing the reference"
    gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out \
        -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES 2> "$work/ref.log" \
        || { cat "$work/ref.log"; exit 1; }
    if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
        echo "equiv: the reference leaves the values above open, and every one must still match"
    fi
    reference="['in/ref.v', 'in/ref.v.boxes']"
    candidate="['in/netlist.v', 'in/ref.v.boxes']"
    cells="coarse_cells: true"
fi

echo "equiv: copying the netlist without scan_out"
strip_scan_out "$netlist" "$work/in/netlist.v"

# Take the synthesis stages as hints where they exist
# The job takes one folder of stages. A second folder names the same middle
# netlists, which the job refuses, so earlier syntheses are not offered.
hints=""
if [ -n "${EQUIV_GOLDEN:-}" ]; then
    echo "equiv: two netlists, so the proof runs without hints"
elif [ -d "$SYNTH_STAGES" ]; then
    cp -r "$SYNTH_STAGES" "$work/in/stages"
    hints="'in/stages'"
else
    echo "equiv: no synthesis stages in $SYNTH_STAGES, so the proof runs without hints"
fi
[ -n "$hints" ] && hints="hints: [$hints]"

# Write the job. Two clocks need control_rule off, which leaves glitches on
# clocks and resets unchecked. scan_en is held at 0, where the scan flops
# take their functional data.
{
    echo "input_paths:"
    echo "  - $reference"
    echo "  - $candidate"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    [ -n "$cells" ] && echo "$cells"
    echo "clock: ['clk', 'axil_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    [ -n "$hints" ] && echo "$hints"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL_S"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Prove
echo "equiv: proving with $EQUIV_THREADS threads, at most $EQUIV_WALL_S s"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict:" "$work/run.log" | sed 's/^.*\] //' || true
if [ $status -ne 0 ]; then
    tail -n 20 "$work/run.log"
    echo "equiv: FAILED with exit $status (1 differs, 2 no answer, 3 to 5 refused or could not run)"
    exit 1
fi
echo "equiv: proved"
