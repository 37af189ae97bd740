#!/usr/bin/env bash
# ============================================================================
# lint.sh: Verilator lint of both levels
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/atc_top.json"))["files"]))')

for top in atc_bank atc_top; do
    echo "lint $top"
    verilator --lint-only -Wall -Wno-fatal -Wno-TIMESCALEMOD --top-module "$top" \
        $rtl tb/macros/*.v -v "$cells" 2>&1 | tee build/lint_$top.log |
        grep -E '^%(Error|Warning)' | grep -v 'Warning-[A-Z]*: *[^ ]*asap7sc7p5t' || true
    if grep -q '^%Error' build/lint_$top.log; then
        echo "lint $top: errors"
        exit 1
    fi
done
