#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_xcheck.sh  Four-state reset simulation of one RTL folder
# ---------------------------------------------------------------------------
# Usage: scripts/reset_xcheck.sh RTL_DIR [NAME]
# Output goes to build/xcheck/NAME (NAME defaults to RTL_DIR with / as _).

set -uo pipefail

fail() {
    echo "reset_xcheck: FAIL $*" >&2
    exit 1
}

cd "$(dirname "$0")/.." || fail "cannot enter the repository root"

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

rtl_dir=${1:-}
[[ -n $rtl_dir ]] || fail "usage: scripts/reset_xcheck.sh RTL_DIR [NAME]"
[[ -d $rtl_dir ]] || fail "RTL folder $rtl_dir is missing"
name=${2:-${rtl_dir//\//_}}
out=build/xcheck/$name

flow_home=${FLOW_HOME:-/opt/orfs/flow}
jobs=${XCHECK_JOBS:-2}
run_limit=${XCHECK_SECONDS:-900}
power_ups=(together core_first apb_first overlap)

# The kit's sequential cell models supply the clock gate behind pau_clock_gate
cell_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tb/pau_reset_xcheck.sv
sram_model=model/fakeram_256x64.v

for tool in iverilog vvp timeout python3; do
    command -v "$tool" > /dev/null || fail "tool $tool is not installed"
done
for file in "$cell_model" "$bench" "$sram_model" design.json; do
    [[ -f $file ]] || fail "file $file is missing"
done

# RTL files in the order of design.json, taken from the given folder
mapfile -t rtl_files < <(python3 -c '
import json, os, sys
for path in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(path)))
' "$rtl_dir") || fail "cannot read the file list of design.json"
[[ ${#rtl_files[@]} -gt 0 ]] || fail "design.json lists no RTL files"
for file in "${rtl_files[@]}"; do
    [[ -f $file ]] || fail "file $file is missing"
done

# ---------------------------------------------------------------------------
# Compile
# ---------------------------------------------------------------------------

rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

iverilog -g2012 -s pau_reset_xcheck -o "$out/sim" \
    "$bench" "$sram_model" "$cell_model" "${rtl_files[@]}" > "$out/compile.log" 2>&1
compile_status=$?

# The kit's models carry specify paths that Icarus does not support. They
# only hold delays, so those lines alone are accepted.
unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' "$out/compile.log")
if [[ $compile_status -ne 0 || -n $unexpected ]]; then
    cat "$out/compile.log" >&2
    fail "$name: compile of $rtl_dir failed or warned (see $out/compile.log)"
fi

# ---------------------------------------------------------------------------
# Simulate, one run per power-up order
# ---------------------------------------------------------------------------

declare -A run_pid
declare -A run_status
seed=1
running=()
for power_up in "${power_ups[@]}"; do
    if [[ ${#running[@]} -ge $jobs ]]; then
        wait "${run_pid[${running[0]}]}"
        run_status[${running[0]}]=$?
        running=("${running[@]:1}")
    fi
    timeout "$run_limit" vvp -n "$out/sim" "+power_up=$power_up" "+seed=$seed" > "$out/$power_up.log" 2>&1 &
    run_pid[$power_up]=$!
    running+=("$power_up")
    seed=$((seed + 1))
done
for power_up in "${running[@]}"; do
    wait "${run_pid[$power_up]}"
    run_status[$power_up]=$?
done

# ---------------------------------------------------------------------------
# Judge
# ---------------------------------------------------------------------------

failures=0
for power_up in "${power_ups[@]}"; do
    log=$out/$power_up.log
    status=${run_status[$power_up]}
    while IFS= read -r line; do
        echo "[$name $power_up] ${line#reset_xcheck: }"
    done < <(grep '^reset_xcheck:' "$log")

    verdict=""
    failed=$(sed -n 's/^reset_xcheck: RESULT FAIL //p' "$log")
    if [[ $status -eq 124 ]]; then
        verdict="wall-clock time-out after $run_limit s"
    elif [[ -n $failed ]]; then
        verdict="$failed"
    elif [[ $status -ne 0 ]]; then
        verdict="simulator exit status $status"
    fi
    result=$(grep -c '^reset_xcheck: RESULT PASS' "$log")
    cases=$(sed -n 's/^reset_xcheck: RESULT PASS \([0-9]*\) cases.*/\1/p' "$log")
    passed=$(grep -c '^reset_xcheck: PASS ' "$log")
    bad=$(grep -c -E '^reset_xcheck: (FAIL|X|ERROR) ' "$log")
    other=$(grep -v -E '^reset_xcheck: |\$finish called at' "$log" | grep -c .)
    if [[ -z $verdict ]]; then
        if [[ $result -ne 1 ]]; then
            verdict="no RESULT PASS line"
        elif [[ $bad -ne 0 ]]; then
            verdict="$bad failing lines"
        elif [[ $passed -ne $cases || $cases -eq 0 ]]; then
            verdict="$passed case lines for $cases cases"
        elif [[ $other -ne 0 ]]; then
            verdict="$other unexpected simulator lines"
        fi
    fi
    if [[ -n $verdict ]]; then
        echo "reset_xcheck: FAIL $name $power_up: $verdict (see $log)"
        failures=$((failures + 1))
    else
        echo "reset_xcheck: PASS $name $power_up: $cases cases"
    fi
done

if [[ $failures -ne 0 ]]; then
    echo "reset_xcheck: FAIL $name: $failures of ${#power_ups[@]} runs failed" >&2
    exit 1
fi
echo "reset_xcheck: PASS $name: ${#power_ups[@]} runs from $rtl_dir"
