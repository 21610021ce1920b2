#!/bin/bash
# ----------------------------------------------------------------------
# equiv.sh   Synthesized netlist against the RTL with eqcheck
# ----------------------------------------------------------------------
# Usage: tools/equiv.sh LEVEL_DIR TOP "CLOCKS" "BLACKBOXES" "LIBERTY" SOURCES...
set -euo pipefail

level_dir=$(realpath "$1")
top=$2
clocks=$3
boxes=$4
libraries=$(realpath $5)
shift 5

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=$level_dir/equiv
rm -rf "$work"
mkdir -p "$work/in"

box_options=()
for box in $boxes; do
    box_options+=(--blackbox "$box")
done
macro_libs=()
for library in $libraries; do
    case $(basename "$library") in
        asap7sc7p5t_*) ;;
        *) macro_libs+=(--lib "$library") ;;
    esac
done
gatesyn ref --top "$top" "${macro_libs[@]}" "${box_options[@]}" --threads 8 \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1
cp "$level_dir/synth.v" "$work/in/net.v"
cp -r "$level_dir/stages" "$work/in/stages"

quoted() {
    local out=""
    for word in "$@"; do
        out+="'$word', "
    done
    echo "[${out%, }]"
}

clock_count=$(wc -w <<< "$clocks")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted $libraries)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quoted $clocks)"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 1200"
    # Several clocks: glitches and crossings are left to the crossing check
    if [ "$clock_count" -gt 1 ]; then
        echo "control_rule: off"
    fi
} > "$work/job.yaml"

cd "$work"
taskset -c 0-7 eqcheck --config job.yaml > eqcheck.log 2>&1 || {
    status=$?
    grep -h "Verdict" eqcheck.log || tail -5 eqcheck.log
    exit $status
}
grep -h "Verdict" eqcheck.log
