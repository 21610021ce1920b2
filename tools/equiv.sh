#!/bin/bash
# ----------------------------------------------------------------------
# equiv.sh   Synthesized netlist against the RTL with eqcheck
# ----------------------------------------------------------------------
# Usage: tools/equiv.sh LEVEL_DIR TOP "CLOCKS" "BLACKBOXES" "LIBERTY" SOURCES...
# EQUIV_NETLIST names a routed netlist in place of synth.v; its scan
# outputs (EQUIV_SCAN_OUTPUTS) leave both sides and scan_en is held at 0.
set -euo pipefail

level_dir=$(realpath "$1")
top=$2
clocks=$3
boxes=$4
libraries=$(realpath $5)
shift 5

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
netlist=${EQUIV_NETLIST:-$level_dir/synth.v}
scan_outputs=${EQUIV_SCAN_OUTPUTS:-}
work=$level_dir/equiv
if [ -n "${EQUIV_NETLIST:-}" ]; then
    work=$level_dir/equiv_final
fi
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
remove_options=()
for port in $scan_outputs; do
    remove_options+=(--remove-port "$port")
done
gatesyn ref --top "$top" "${macro_libs[@]}" "${box_options[@]}" "${remove_options[@]}" --threads 8 \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1
if [ -n "$scan_outputs" ]; then
    python3 scripts/remove_ports.py "$netlist" "$work/in/net.v" "$top" $scan_outputs
else
    cp "$netlist" "$work/in/net.v"
fi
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
    if [ -n "$scan_outputs" ]; then
        echo "constants: {scan_en: 0}"
    fi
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
