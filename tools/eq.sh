#!/usr/bin/env bash
set -euo pipefail

level=$1
netlist=$2
stages=$3
work=$4
scan=$5
shift 5

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder with its inputs one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# REFERENCE
ref_options=(--top "$level" --ignore-assertions -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$lib")
done
if [ "$level" = shimla_sdt ]; then
    ref_options+=(--blackbox sdt_head)
fi
if [ "$scan" = yes ]; then
    ref_options+=(--remove-port scan_out)
fi
gatesyn ref "${ref_options[@]}" "$@" > "$work/ref.log" 2>&1

# CANDIDATE
# With the chains stitched, scan_out is no longer the RTL's constant, so the
# copy under proof keeps it as an inner wire.
cp "$netlist" "$work/in/netlist.v"
if [ "$scan" = yes ]; then
    python3 - "$work/in/netlist.v" <<'SCRIPT'
import re
import sys

path = sys.argv[1]
text = open(path).read()
end = text.index(");", re.search(r"^\s*module\s", text, re.M).start())
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:end], count=1)
rest = re.sub(r"^(\s*)output(\s+\[\d+:0\])?\s+scan_out;", r"\1wire\2 scan_out;", text[end:], count=1, flags=re.M)
open(path, "w").write(head + rest)
SCRIPT
fi
hints=()
if [ "$stages" != - ]; then
    cp -r "$stages" "$work/in/stages"
    hints=("in/stages")
fi

# JOB
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi
clocks="['clk']"
if [ "$level" = shimla_sdt ]; then
    clocks="['clk', 'hclk', 'tck']"
fi
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]::${#libs[@]}-1}"
    printf "'%s']\n" "${libs[-1]}"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $clocks"
    # The kit has no flip-flop with a set pin, so a register that resets to 1 is
    # stored complemented behind a clear, which the control rule can't pair
    # (control-hazard). The top has three clocks as well. Glitches on clocks and
    # clears are therefore not looked for here.
    echo "control_rule: off"
    if [ "$scan" = yes ]; then
        echo "constants: {scan_en: 0}"
    fi
    if [ ${#hints[@]} -gt 0 ]; then
        echo "hints: ['${hints[0]}']"
        # Synthesis names the keys that its hints need, such as clock gates taken as enables.
        sed -n -E 's/^# the job needs (.*)$/\1/p' "$work/in/stages/hints.lec" | tr ',' '\n' | sed -E 's/^ +//'
    fi
    echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
    echo "threads: ${EQUIV_THREADS:-4}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eq.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -m1 "Verdict" eq.log || tail -5 run.log
exit "$status"
