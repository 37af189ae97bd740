#!/usr/bin/env python3
# ============================================================================
# ir_split.py: static drop of the bank and the top against the rail budget
# ============================================================================
"""Usage: ir_split.py BANK_SIGNOFF_DIR TOP_SIGNOFF_DIR [--budget PCT]

A bank's cells see the drop of its own grid on top of the drop of the top's
grid at the bank's supply pins, so the two levels' worst drops add. Each level's
share is judged by the sign-off command; this script judges their sum against
the budget per rail. A missing report or figure is a failure.
"""
import argparse
import json
import sys
from pathlib import Path


def worst_drop(folder):
    report = Path(folder) / "report.json"
    if not report.is_file():
        raise ValueError(f"{report} not found")
    data = json.loads(report.read_text())
    figure = data.get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = max(figure.values()) if figure else None
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{report} has no ir_drop_pct figure")
    return float(figure), data.get("checks", {}).get("ir", {}).get("status", "missing")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bank")
    parser.add_argument("top")
    parser.add_argument("--budget", type=float, default=3.0)
    args = parser.parse_args()

    try:
        bank, bank_status = worst_drop(args.bank)
        top, top_status = worst_drop(args.top)
    except (ValueError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        return 1

    total = bank + top
    print(f"{'Level':<10} {'Worst drop':>10}  Sign-off ir check")
    print(f"{'atc_bank':<10} {bank:>9.2f}%  {bank_status}")
    print(f"{'atc_top':<10} {top:>9.2f}%  {top_status}")
    print(f"{'sum':<10} {total:>9.2f}%  budget {args.budget:.1f}%")
    if total > args.budget:
        print(f"FAIL: the levels' drops add to {total:.2f}%, over {args.budget:.1f}%")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
