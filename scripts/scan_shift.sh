#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh  Shift simulation of every scan chain of a layout
# ---------------------------------------------------------------------------
# Usage: scripts/scan_shift.sh ODB [OUT_DIR]
#        scripts/scan_shift.sh --netlist NETLIST OUT_DIR
# OUT_DIR defaults to build/scan/VARIANT/STAGE for build/.../VARIANT/STAGE.odb.

set -uo pipefail

fail() {
    echo "scan_shift: FAIL $*" >&2
    exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

odb=""
netlist_in=""
if [[ ${1:-} == --netlist ]]; then
    [[ $# -eq 3 ]] || fail "usage: scripts/scan_shift.sh --netlist NETLIST OUT_DIR"
    netlist_in=$(realpath -m "$2")
    out_arg=$3
else
    [[ $# -ge 1 && $# -le 2 ]] || fail "usage: scripts/scan_shift.sh ODB [OUT_DIR]"
    odb=$(realpath -m "$1")
    out_arg=${2:-}
fi
root=$(realpath -s "$(dirname "$0")/..")
[[ -n $out_arg ]] && out_arg=$(realpath -s -m --relative-base="$root" "$out_arg")

cd "$root" || fail "cannot enter the repository root"

if [[ -n $odb ]]; then
    [[ -f $odb ]] || fail "database $odb is missing"
    stage=$(basename "$odb" .odb)
    variant=$(basename "$(dirname "$odb")")
    out=${out_arg:-build/scan/$variant/$stage}
else
    [[ -f $netlist_in ]] || fail "netlist $netlist_in is missing"
    out=$out_arg
fi

flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
run_limit=${SCAN_SECONDS:-1800}
seed=${SCAN_SEED:-1}

tools=(yosys python3 iverilog vvp timeout)
[[ -n $odb ]] && tools+=(openroad)
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || fail "tool $tool is not installed"
done

# The flow's slow-corner Liberty files of the three threshold voltages
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done
models=(model/ICGx1_ASAP7_75t_R.v model/ICGx4_ASAP7_75t_R.v model/fakeram_256x64.v)
bench=tb/scan_shift_tb.sv
for file in "${libraries[@]}" "${models[@]}" "$bench" scripts/scan_netlist.tcl scripts/scan_chains.py; do
    [[ -f $file ]] || fail "file $file is missing"
done

[[ $out == build/scan/* ]] || fail "output folder $out is not under build/scan"
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
started=$SECONDS
mark=$SECONDS

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

netlist=$out/netlist.v
gate_list=()
if [[ -n $odb ]]; then
    ODB_FILE=$odb NETLIST_FILE=$netlist GATE_FILE=$out/gates.txt timeout 600 \
        openroad -no_init -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1
    status=$?
    gate_list=(--gates "$out/gates.txt")
    if [[ $status -ne 0 || ! -s $netlist || ! -f $out/gates.txt ]] || grep -q '^\[ERROR' "$out/netlist.log"; then
        tail -20 "$out/netlist.log" >&2
        fail "netlist of $odb not written (status $status, see $out/netlist.log)"
    fi
else
    cp "$netlist_in" "$netlist" || fail "cannot copy $netlist_in"
fi
times="netlist $((SECONDS - mark)) s"
mark=$SECONDS

# ---------------------------------------------------------------------------
# Cell models from Liberty
# ---------------------------------------------------------------------------

# Yosys models the combinational cells and flip-flops. Its clock gate
# modules, if any, are dropped in favour of the repository's own model.
script=""
for library in "${libraries[@]}"; do
    script+="read_liberty -ignore_miss_func $library; "
done
script+="delete ICG*; write_verilog -noattr $out/cells.v"
timeout 600 yosys -q -l "$out/cells.log" -p "$script" > /dev/null 2>&1
status=$?
[[ $status -eq 0 && -s $out/cells.v ]] || fail "cell models not built (status $status, see $out/cells.log)"

# The finish stage's threshold-voltage ECO may give a clock gate its LVT or
# SLVT twin, which has the RVT cell's function. Each clock gate model is
# copied under the twins' names into the output folder (generated here, not
# kept in the repository).
twins=$out/clock_gate_twins.v
: > "$twins"
for model in model/ICG*_ASAP7_75t_R.v; do
    for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" >> "$twins" || fail "cannot write $twins"
    done
done
grep -q "^module ICGx1_ASAP7_75t_SL\b" "$twins" || fail "no SLVT twin of the clock gate model in $twins"
models+=("$twins")

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

timeout 600 python3 scripts/scan_chains.py trace \
    --netlist "$netlist" \
    --cells "$out/cells.v" \
    --models "${models[@]}" \
    --clock 15=pclk \
    --table "$out/chains.hex" \
    --summary "$out/chains.tsv" \
    "${gate_list[@]}" \
    --force "$out/clock_gates.svh" | tee "$out/trace.log"
trace_status=$?
times+=", models and trace $((SECONDS - mark)) s"
mark=$SECONDS
if [[ ! -s $out/chains.tsv || ! -s $out/chains.hex || ! -f $out/clock_gates.svh ]]; then
    python3 scripts/scan_chains.py report --summary "$out/chains.tsv" | tee "$out/report.log"
    fail "chain trace wrote no table (see $out/trace.log)"
fi

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

sim_status=0
timeout 900 iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/sim" \
    "$bench" "$netlist" "$out/cells.v" "${models[@]}" > "$out/compile.log" 2>&1
status=$?
if [[ $status -ne 0 || -s $out/compile.log ]]; then
    head -20 "$out/compile.log" >&2
    echo "scan_shift: compile failed or warned (status $status, see $out/compile.log)" >&2
    sim_status=1
else
    timeout "$run_limit" vvp -n "$out/sim" +chains="$out/chains.hex" +seed="$seed" > "$out/sim.log" 2>&1
    status=$?
    if [[ $status -eq 124 ]]; then
        echo "scan_shift: simulation timed out after $run_limit s" >&2
        sim_status=1
    elif [[ $status -ne 0 ]] || grep -q '^SHIFT ERROR' "$out/sim.log"; then
        grep '^SHIFT ERROR' "$out/sim.log" >&2
        echo "scan_shift: simulation failed (status $status, see $out/sim.log)" >&2
        sim_status=1
    fi
fi
times+=", compile and simulation $((SECONDS - mark)) s"

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

python3 scripts/scan_chains.py report --summary "$out/chains.tsv" --log "$out/sim.log" \
    --force "$out/clock_gates.svh" | tee "$out/report.log"
report_status=$?
echo "scan_shift: $out, $((SECONDS - started)) s ($times)"

if [[ $trace_status -ne 0 || $sim_status -ne 0 || $report_status -ne 0 ]]; then
    fail "scan shift of $(basename "$out") failed"
fi
echo "scan_shift: PASS"
