#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh: flat timing of both levels at each corner and mode
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# Defaults
top=build/signoff/atc_top
bank=build/signoff/atc_bank
out=build/flat
corners="SS FF"
modes="func shift"
placed=0
top_odb=build/atc_top/placed.odb
bank_odb=build/atc_bank/placed.odb
no_parasitics=0
ideal_clocks=0
period_scale=1.0
threads=4

usage() {
    echo "usage: $0 [--top DIR] [--bank DIR] [--out DIR] [--corners 'SS FF'] [--modes 'func shift']"
    echo "       [--placed [--top-odb ODB] [--bank-odb ODB]] [--no-parasitics] [--ideal-clocks]"
    echo "       [--period-scale FACTOR] [--threads N]"
    exit 2
}

# Options
while [ $# -gt 0 ]; do
    case $1 in
        --top)           top=$2; shift 2 ;;
        --bank)          bank=$2; shift 2 ;;
        --out)           out=$2; shift 2 ;;
        --corners)       corners=$2; shift 2 ;;
        --modes)         modes=$2; shift 2 ;;
        --placed)        placed=1; shift ;;
        --top-odb)       top_odb=$2; shift 2 ;;
        --bank-odb)      bank_odb=$2; shift 2 ;;
        --no-parasitics) no_parasitics=1; shift ;;
        --ideal-clocks)  ideal_clocks=1; shift ;;
        --period-scale)  period_scale=$2; shift 2 ;;
        --threads)       threads=$2; shift 2 ;;
        *)               usage ;;
    esac
done

# Thread limit
if [ "$threads" -gt 4 ]; then
    echo "FAIL: at most 4 threads"
    exit 2
fi

mkdir -p "$out"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# ------------------------------------------------------------------------------
# Netlists from the placed databases
# ------------------------------------------------------------------------------
# Cells without signal pins (taps, fill) have no timing view and are left out
if [ "$placed" = 1 ]; then
    for level in atc_bank atc_top; do
        odb=$bank_odb
        [ "$level" = atc_top ] && odb=$top_odb
        if [ ! -r "$odb" ]; then
            echo "FAIL: missing file $odb"
            exit 1
        fi
        mkdir -p "$out/placed/$level/layout"
        PLACED_ODB=$odb PLACED_V=$out/placed/$level/layout/final.v \
            openroad -no_init -no_splash -exit -threads 1 /dev/stdin <<'EOF' > "$out/placed/$level.log" 2>&1 || {
read_db $::env(PLACED_ODB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    set signals 0
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
        incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(PLACED_V)
EOF
            echo "FAIL: netlist of $odb not written ($out/placed/$level.log)"
            exit 1
        }
    done
    top=$out/placed/atc_top
    bank=$out/placed/atc_bank
fi

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# Any other tool message fails the check, because an unread netlist, SPEF or
# constraint shows only as a warning
expected='^Warning 1212'

# The top keeps each return column as a module, and the layout names its
# cells and nets g_column[c].u_column/NAME. The timer reads that slash as a
# hierarchy divider and found none of those nets of the SPEF (316,504
# warnings), so run-time copies of the top's netlist and SPEFs name them
# g_column[c].u_column.NAME instead.
mkdir -p "$out/renamed"
sed 's#\(u_column\)/#\1.#g' "$top/layout/final.v" > "$out/renamed/atc_top.v"
for corner in $corners; do
    if [ ! -r "$top/parasitics/$corner.spef" ]; then
        echo "FAIL: missing file $top/parasitics/$corner.spef"
        exit 1
    fi
    sed 's#\(u_column\)/#\1\\.#g' "$top/parasitics/$corner.spef" > "$out/renamed/atc_top.$corner.spef"
done

status=0
summary=()
for corner in $corners; do
    for mode in $modes; do
        log=$out/$corner.$mode.log
        measure=0
        [ "$mode" = func ] && measure=1
        echo "== $corner $mode: $log"
        set +e
        FLAT_CORNER=$corner FLAT_MODE=$mode \
        FLAT_TOP_NETLIST=$out/renamed/atc_top.v FLAT_BANK_NETLIST=$bank/layout/final.v \
        FLAT_TOP_SPEF=$out/renamed/atc_top.$corner.spef FLAT_BANK_SPEF=$bank/parasitics/$corner.spef \
        FLAT_SDC=constraints/atc_top.$mode.sdc FLAT_SCRATCH=$out \
        FLAT_NO_PARASITICS=$no_parasitics FLAT_IDEAL_CLOCKS=$ideal_clocks \
        FLAT_PERIOD_SCALE=$period_scale FLAT_MEASURE_CLOCKS=$measure \
            /usr/bin/time -f '%e %M' -o "$out/$corner.$mode.time" \
            sta -no_init -exit -threads "$threads" scripts/flat_timing.tcl > "$log" 2>&1
        code=$?
        set -e
        grep -v -E '^(Warning 1212|OpenSTA|License|This (is|program)|under certain|exempt: )' "$log" || true

        if [ "$code" != 0 ]; then
            status=1
            if ! grep -q '^FLAT TIMING FAIL' "$log"; then
                echo "FAIL: sta stopped with exit code $code at $corner $mode"
            fi
        fi
        unexpected=$(grep -E '^(Error|Warning|\[ERROR|\[WARNING)' "$log" | grep -v -E "$expected" || true)
        if [ -n "$unexpected" ]; then
            status=1
            echo "FAIL: unexpected tool messages at $corner $mode:"
            echo "$unexpected" | head -20
        fi
        if ! grep -q "^FLAT TIMING PASS: $corner $mode" "$log"; then
            status=1
        fi

        # time(1) puts a line about the exit status ahead of its figures
        read -r seconds kilobytes < <(tail -n 1 "$out/$corner.$mode.time") || seconds=-
        summary+=("$(printf '%-4s %-6s %8s s %8s MB  exit %s' "$corner" "$mode" \
            "$seconds" "$(( ${kilobytes:-0} / 1024 ))" "$code")")
    done
done

echo
echo "Sessions"
printf '  %s\n' "${summary[@]}"
if [ "$status" != 0 ]; then
    echo "FLAT TIMING FAIL"
    exit 1
fi
echo "FLAT TIMING PASS"
