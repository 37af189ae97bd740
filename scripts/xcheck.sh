#!/usr/bin/env bash
# ============================================================================
# xcheck.sh: four-state simulation of the top after reset
# ============================================================================
# Usage: scripts/xcheck.sh [rtl|selftest|gate]
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-rtl}
out=build/xcheck/$mode
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sim_timeout=300

fail() {
    echo "FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -d "$stdcell" ] || fail "cell models not found in $stdcell"

# Older Icarus releases reject parts of the bench and the RTL
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p' | head -n 1)
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later needed, found '${version:-none}'"

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
rtl=$(python3 -c 'import json; print("\n".join(json.load(open("designs/atc_top.json"))["files"]))') ||
    fail "cannot read designs/atc_top.json"
package=rtl/common/atc_pkg.sv

case "$mode" in
rtl)
    design="$rtl"
    cells="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    ;;

selftest)
    # The lookup ready flag loses its reset in a copy of the ingress
    original=rtl/top/atc_ingress.sv
    mutant=$out/atc_ingress.sv
    grep -v "^            ready_q <= 1'b0;$" "$original" >"$mutant"
    if cmp -s "$original" "$mutant"; then
        fail "self-test mutation not applied to $original"
    fi
    diff "$original" "$mutant" >"$out/mutation.diff"
    design=$(echo "$rtl" | sed "s|^$original\$|$mutant|")
    cells="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    ;;

gate)
    bank_netlist=${BANK_NETLIST:-build/atc_bank/final.v}
    top_netlist=${TOP_NETLIST:-build/atc_top/final.v}
    for netlist in "$bank_netlist" "$top_netlist"; do
        [ -f "$netlist" ] || fail "$netlist not found"
    done
    design=$(printf '%s\n' "$package" "$bank_netlist" "$top_netlist")
    python3 tb/xcheck/cell_wrappers.py "$stdcell" "$out/cell_wrappers.v" ||
        fail "cell wrappers for the LVT and SLVT cells"
    cells=$(ls "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v" "$out/cell_wrappers.v")
    sim_timeout=1200
    ;;

*)
    fail "unknown mode $mode (rtl, selftest or gate)"
    ;;
esac

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
{
    echo "+timescale+1ps/1ps"
    echo "$design"
    echo tb/xcheck/atc_xcheck_tb.sv
    ls tb/macros/*.v
    echo "$cells"
} >"$out/files.f"

start=$(date +%s)
if ! iverilog -g2012 -s atc_xcheck_tb -o "$out/xcheck.vvp" -c "$out/files.f" >"$out/compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$out/compile.log" | tail -n 20
    fail "compile of the $mode bench, see $out/compile.log"
fi

# ----------------------------------------------------------------------------
# Runs, one for each order of reset release
# ----------------------------------------------------------------------------
# Each run has its own mgmt_clk phase, and neither phase puts a mgmt_clk edge
# on a clk edge
declare -A phase=([core_first]=1370 [mgmt_first]=2630)

status=0
for order in core_first mgmt_first; do
    log=$out/$order.log
    timeout "$sim_timeout" vvp -n "$out/xcheck.vvp" +order="$order" +mgmt_phase="${phase[$order]}" >"$log" 2>&1
    code=$?
    result=$(grep -E '^(PASS|FAIL)' "$log" | head -n 1)
    [ -n "$result" ] || result="FAIL: no result (exit $code), see $log"
    [ "$code" -eq 0 ] || [[ "$result" == FAIL* ]] || result="FAIL: exit $code, see $log"
    echo "$mode $order: $result"

    if [ "$mode" = selftest ]; then
        if [[ "$result" == "FAIL: lkup_ready"*unknown* ]]; then
            echo "$mode $order: failed as expected"
        else
            echo "FAIL: self-test $order was not caught"
            status=1
        fi
    elif [[ "$result" != PASS* ]]; then
        status=1
    fi
done

elapsed=$(( $(date +%s) - start ))
if [ "$status" -eq 0 ]; then
    echo "PASS: $mode in $elapsed s"
else
    echo "FAIL: $mode in $elapsed s"
fi
exit $status
