#!/usr/bin/env python3
# ============================================================================
# bus_plan_tables.py: bus plan and partition budget tables
# ============================================================================
"""A missing report, section, group or line that cannot be read is a failure,
so that a table never shows a figure that was not measured."""
import argparse
import fnmatch
import re
import sys
import textwrap
from pathlib import Path

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
BANKS = 8
COLUMNS = BANKS // 2
PREFIXES = ("req_", "fil_", "rsp_", "crd_", "evt_", "scan_")

# Bus groups of the cut report, in the order of the plan
CUT_GROUPS = (
    ("request", "Link request buses"),
    ("return", "Bank return buses"),
    ("merged", "Return path"),
    ("fill", "Fill and walk bus"),
    ("credit", "Bank credit bundles"),
    ("release", "Link credit release"),
    ("event", "Error events"),
    ("register", "Register port"),
    ("scan", "Scan"),
    ("reset", "Reset"),
    ("east", "East ports"),
    ("west", "West ports"),
)

# Partition buses by pin prefix, and the top's own buses by flat timing group
PARTITION_BUSES = (
    ("req_", "Link request buses"),
    ("rsp_", "Bank return buses"),
    ("fil_", "Fill and walk bus"),
    ("crd_", "Bank credit bundles"),
    ("evt_", "Error events"),
    ("scan_", "Scan, partition pins"),
)
TOP_BUSES = (
    ("release", "Link credit release"),
    ("register", "Register port"),
    ("scan", "Scan, ports and partition pins"),
    ("reset", "Reset, ports and partition pins"),
)

# Representative pins of each prefix, matched against the SDC's port patterns
BANK_PINS = {
    "req_": (("input", "req_valid"),),
    "fil_": (("input", "fil_valid"),),
    "rsp_": (("output", "rsp_valid"),),
    "crd_": (("output", "crd_pop"),),
    "evt_": (("output", "evt_corrected"),),
    "scan_": (("input", "scan_in"), ("output", "scan_out")),
}


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cut report
# ----------------------------------------------------------------------------
def cut_section(lines, title, source):
    """Rows of the table under a title line, as lists of cells."""
    try:
        start = lines.index(title)
    except ValueError:
        raise ReportError(f"{source}: no section '{title}'")
    if start + 2 >= len(lines) or lines[start + 1] != "":
        raise ReportError(f"{source}: section '{title}' has no table")
    header = re.split(r"\s{2,}", lines[start + 2].strip())
    rows = []
    for line in lines[start + 3:]:
        if line == "":
            break
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) != len(header):
            raise ReportError(f"{source}: line not understood in '{title}': {line}")
        rows.append(cells)
    if not rows:
        raise ReportError(f"{source}: section '{title}' is empty")
    return header, rows


def by_group(header, rows, title, source):
    table = {}
    for cells in rows:
        table[cells[0]] = cells
    for group, _ in CUT_GROUPS:
        if group not in table:
            raise ReportError(f"{source}: group {group} missing from '{title}'")
    return table


def number(text, source, what):
    if not re.fullmatch(r"-?\d+(\.\d+)?", text):
        raise ReportError(f"{source}: {what} is not a number: '{text}'")
    return text


def read_cut(path):
    source = str(path)
    if not path.is_file():
        raise ReportError(f"{source}: not found (run scripts/bus_cut.tcl on the routed top)")
    lines = path.read_text().splitlines()
    for line in lines:
        if line.startswith("BUS CUT FAILED"):
            raise ReportError(f"{source}: {line}")
    if "Routed database: counts are wire segments crossing each cut, by layer." not in lines:
        raise ReportError(f"{source}: not the report of a routed database")
    database = next((line for line in lines if line.startswith("Database ")), None)
    if database is None:
        raise ReportError(f"{source}: no database line")

    cones_title = "Groups, pins and cones"
    worst_title = "Worst cut of each group"
    layers_title = "Layers at the worst spine cut of each group, and spine tracks per layer"
    cells_title = "Cells on each group's nets, by region (spine/channel/margin/partition)"
    ends_title = "Seeds and far ends of each group's cones, x in um (far-end registers)"
    feed_title = "Feedthroughs: nets passing over a partition's area"

    cones = by_group(*cut_section(lines, cones_title, source), cones_title, source)
    worst = by_group(*cut_section(lines, worst_title, source), worst_title, source)
    layer_header, layer_rows = cut_section(lines, layers_title, source)
    layers = by_group(layer_header, layer_rows, layers_title, source)
    cells = by_group(*cut_section(lines, cells_title, source), cells_title, source)
    ends = by_group(*cut_section(lines, ends_title, source), ends_title, source)
    feed = by_group(*cut_section(lines, feed_title, source), feed_title, source)

    result = {}
    for group, _ in CUT_GROUPS:
        row = cones[group]
        nets = number(row[5], source, f"{group} nets")
        unrouted = number(row[7], source, f"{group} unrouted nets")

        spine = worst[group][1]
        match = re.fullmatch(r"(\d+) \((.+)\)", spine)
        if not match:
            raise ReportError(f"{source}: worst cut of {group} not understood: '{spine}'")
        crossings, cut = match.groups()
        into = [number(worst[group][4], source, f"{group} into row 0"),
                number(worst[group][5], source, f"{group} into row 1")]

        layer_row = layers[group]
        if layer_row[1] != cut and crossings != "0":
            raise ReportError(f"{source}: {group} layers given at {layer_row[1]}, worst cut {cut}")
        by_layer = []
        for layer, count in zip(layer_header[2:], layer_row[2:]):
            number(count, source, f"{group} crossings on {layer}")
            if count != "0":
                by_layer.append(f"{layer} {count}")

        cell_row = cells[group]
        if len(cell_row) != 7:
            raise ReportError(f"{source}: cells of {group} not understood")
        regions = []
        for index in (2, 4, 6):
            if not re.fullmatch(r"\d+/\d+/\d+/\d+", cell_row[index]):
                raise ReportError(f"{source}: regions of {group} not understood: '{cell_row[index]}'")
            regions.append(cell_row[index])

        end_row = ends[group]
        far = "none"
        if end_row[4] != "0":
            far = f"{end_row[5]} to {end_row[7]}"

        feed_row = feed[group]
        result[group] = {
            "nets": nets,
            "unrouted": unrouted,
            "crossings": crossings,
            "cut": cut,
            "layers": ", ".join(by_layer) if by_layer else "none",
            "into": into,
            "repeaters": (number(cell_row[1], source, f"{group} repeaters"), regions[0]),
            "inverters": number(cell_row[3], source, f"{group} inverters"),
            "logic": number(cell_row[5], source, f"{group} logic"),
            "far": far,
            "feed": number(feed_row[1], source, f"{group} feedthroughs"),
            "feed_banks": feed_row[2],
        }
    return database.split()[1].rstrip(","), result


# ----------------------------------------------------------------------------
# Flat timing logs
# ----------------------------------------------------------------------------
def slack(text, source, what):
    if text == "-" or re.fullmatch(r"-?\d+\.\d", text):
        return text
    raise ReportError(f"{source}: slack of {what} not understood: '{text}'")


def flat_section(lines, heading, pattern, source):
    starts = [index for index, line in enumerate(lines) if line.startswith(heading)]
    if len(starts) != 1:
        raise ReportError(f"{source}: no single section '{heading}'")
    start = starts[0]
    if start + 1 >= len(lines) or not lines[start + 1].startswith("  "):
        raise ReportError(f"{source}: section '{heading}' has no header")
    rows = []
    for line in lines[start + 2:]:
        if not line.startswith("  "):
            break
        match = re.fullmatch(pattern, line)
        if not match:
            raise ReportError(f"{source}: line not understood in '{heading}': {line}")
        rows.append(match.groups())
    if not rows:
        raise ReportError(f"{source}: section '{heading}' is empty")
    return rows


# Drivers without a load are exempt from annotation, each listed with its
# reason by flat_timing.tcl
EXEMPTIONS = ("input port without a load", "input port not connected",
              "output not connected", "net without a load")


def read_annotation(lines, source):
    summary = [line for line in lines if line.startswith("parasitics: ")]
    if len(summary) != 1:
        raise ReportError(f"{source}: no single annotation summary")
    match = re.fullmatch(r"parasitics: (\d+) unannotated and (\d+) partially annotated "
                         r"drivers with loads, (\d+) exempt \(.+\)", summary[0])
    if not match:
        raise ReportError(f"{source}: annotation summary not understood: {summary[0]}")
    unannotated, partial, exempt = (int(count) for count in match.groups())
    if unannotated or partial:
        raise ReportError(f"{source}: parasitics not fully annotated")
    listed = 0
    for line in lines:
        if not line.startswith("exempt: "):
            continue
        match = re.fullmatch(r"exempt: (\S+): (.+?)( \(\S+\))?", line)
        if not match or match.group(2) not in EXEMPTIONS:
            raise ReportError(f"{source}: exemption not understood: {line}")
        if (match.group(2) == "net without a load") != (match.group(3) is not None):
            raise ReportError(f"{source}: exemption not understood: {line}")
        listed += 1
    if listed != exempt:
        raise ReportError(f"{source}: {exempt} exempt drivers stated, {listed} listed")


def read_flat(folder, corner, mode):
    path = folder / f"{corner}.{mode}.log"
    source = str(path)
    if not path.is_file():
        raise ReportError(f"{source}: not found (run make flat-timing)")
    lines = path.read_text().splitlines()
    if f"corner {corner}  mode {mode}" not in lines:
        raise ReportError(f"{source}: not a log of {corner} {mode}")
    for line in lines:
        if re.match(r"(NO PARASITICS|IDEAL CLOCKS|PERIOD SCALE)", line):
            raise ReportError(f"{source}: {line}")
    if not any(line.startswith("FLAT TIMING ") for line in lines):
        raise ReportError(f"{source}: the session did not finish")
    read_annotation(lines, source)

    groups = {}
    for name, pins, _, setup, hold in flat_section(
            lines, f"Bus groups, {corner} {mode}:",
            r"  (.+?)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)", source):
        if pins == "0":
            raise ReportError(f"{source}: bus group {name} has no pin")
        groups[name] = (slack(setup, source, name), slack(hold, source, name))

    ports = {}
    for instance, prefix, pins, _, setup, hold in flat_section(
            lines, f"Partition port groups, {corner} {mode}:",
            r"  (\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)", source):
        match = re.fullmatch(r"g_bank\[(\d+)\]\.u_bank", instance)
        if not match or prefix not in PREFIXES or pins == "0":
            raise ReportError(f"{source}: partition group {instance} {prefix} not understood")
        what = f"{instance} {prefix}"
        ports[(int(match.group(1)), prefix)] = (slack(setup, source, what), slack(hold, source, what))
    for bank in range(BANKS):
        for prefix in PREFIXES:
            if (bank, prefix) not in ports:
                raise ReportError(f"{source}: no figure for g_bank[{bank}] {prefix}")

    columns = {}
    for column, pins, setup, hold in flat_section(
            lines, f"Return path by column, {corner} {mode}:",
            r"  (\d+)\s+(\d+)\s+(\S+)\s+(\S+)", source):
        if pins == "0":
            raise ReportError(f"{source}: column {column} has no return register")
        columns[int(column)] = (slack(setup, source, f"column {column}"),
                                slack(hold, source, f"column {column}"))
    if sorted(columns) != list(range(COLUMNS)):
        raise ReportError(f"{source}: return path not given for every column")

    return {"groups": groups, "ports": ports, "columns": columns}


# ----------------------------------------------------------------------------
# Budgets from the bank's constraints
# ----------------------------------------------------------------------------
def read_budgets(path):
    """Maximum and minimum delay outside the bank for each prefix."""
    source = str(path)
    if not path.is_file():
        raise ReportError(f"{source}: not found")
    variables = {}
    budgets = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        match = re.fullmatch(r"set (\w+)\s+\[get_ports \{([^}]*)\}\]", line)
        if match:
            variables[match.group(1)] = match.group(2).split()
            continue
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.fullmatch(
            r"set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\d+)\s+"
            r"(?:\[get_ports \{?([^}\]]*)\}?\]|\$(\w+))", line)
        if not match:
            raise ReportError(f"{source}: line not understood: {line}")
        direction, side, value, ports, variable = match.groups()
        if variable is not None:
            if variable not in variables:
                raise ReportError(f"{source}: unknown port list ${variable}")
            patterns = variables[variable]
        else:
            patterns = ports.split()
        for prefix, pins in BANK_PINS.items():
            for pin_direction, name in pins:
                if pin_direction != direction:
                    continue
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                    budgets.setdefault(prefix, {})[(name, side)] = int(value)
    result = {}
    for prefix, pins in BANK_PINS.items():
        values = budgets.get(prefix, {})
        maxima = {values.get((name, "max")) for _, name in pins}
        minima = {values.get((name, "min")) for _, name in pins}
        if None in maxima or None in minima or len(maxima) != 1 or len(minima) != 1:
            raise ReportError(f"{source}: no single budget for {prefix}*")
        result[prefix] = (maxima.pop(), minima.pop())
    return result


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Figures are right-aligned; the first column never is, since a blank start
# there marks a continuation line
def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells, body):
        parts = []
        for index, (cell, width) in enumerate(zip(cells, widths)):
            figure = body and index > 0 and re.fullmatch(r"-|-?[\d,.]+( ps)?", str(cell))
            parts.append(str(cell).rjust(width) if figure else str(cell).ljust(width))
        return " ".join(parts).rstrip()

    lines = [rule, line(header, False), rule]
    lines += [line(row, True) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, width=79) + "\n\n"


def worst_of(values):
    numbers = [float(value) for value in values if value != "-"]
    if not numbers:
        return "-"
    return f"{min(numbers):.1f}"


def banner(arguments):
    lines = textwrap.wrap(f"Generated by scripts/bus_plan_tables.py from {arguments}. "
                          "Edit the script or rerun it, not this file.", width=76)
    return ".. " + "\n   ".join(lines) + "\n\n"


def write(folder, name, text):
    (folder / name).write_text(text + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cut", required=True, type=Path)
    parser.add_argument("--flat", required=True, type=Path)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--bank-run", required=True)
    parser.add_argument("--func-sdc", type=Path, default=Path("constraints/atc_bank.func.sdc"))
    parser.add_argument("--shift-sdc", type=Path, default=Path("constraints/atc_bank.shift.sdc"))
    parser.add_argument("--out", type=Path, default=Path("doc/generated"))
    args = parser.parse_args()

    for run in (args.top_run, args.bank_run):
        if not re.fullmatch(r"atc_(top|bank)-[a-z]+-\d+", run):
            print(f"FAIL: '{run}' is not a run name such as atc_top-route-10")
            return 1

    try:
        database, cut = read_cut(args.cut)
        flat = {(corner, mode): read_flat(args.flat, corner, mode)
                for corner in CORNERS for mode in MODES}
        budgets = {"func": read_budgets(args.func_sdc), "shift": read_budgets(args.shift_sdc)}
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    runs = f"{args.top_run} with {args.bank_run}"

    # Routes and layers
    rows = []
    for group, title in CUT_GROUPS:
        entry = cut[group]
        rows.append([title, entry["nets"], f"{entry['crossings']} at {entry['cut']}",
                     entry["layers"], " / ".join(entry["into"]), entry["far"], entry["unrouted"]])
    text = banner(f"the report of scripts/bus_cut.tcl on {database}")
    text += paragraph(f"The routed database of {args.top_run} gives each bus's wires at its "
                      "busiest spine cut, the wires that enter each row, and the x range of the "
                      "registers at the far end of its cones.")
    text += rst_table(["Bus", "Nets", "Worst spine cut", "Layers there",
                       "Into row 0 / 1", "Far ends, x (um)", "Unrouted"], rows)
    write(args.out, "bus_routes.rst", text)

    # Repeaters and feedthroughs
    rows = []
    for group, title in CUT_GROUPS:
        entry = cut[group]
        count, regions = entry["repeaters"]
        rows.append([title, f"{count} ({regions})", entry["inverters"], entry["logic"],
                     entry["feed"], entry["feed_banks"]])
    text = banner(f"the report of scripts/bus_cut.tcl on {database}")
    text += paragraph(f"The same database of {args.top_run} gives the cells on each bus's nets, "
                      "with the repeaters split by spine, channel, margin and partition, and "
                      "the nets that have a wire over a partition, by partition number.")
    text += rst_table(["Bus", "Repeaters", "Inverters", "Other logic", "Feedthroughs",
                       "By partition"], rows)
    write(args.out, "bus_repeaters.rst", text)

    # Slack of the partition buses in each placement
    sources = (f"the logs of scripts/flat_timing.sh in {args.flat} "
               f"({', '.join(f'{c}.{m}.log' for c in CORNERS for m in MODES)})")
    text = banner(sources)
    text += paragraph(f"Flat timing of {runs} on extracted parasitics gives the worst slack "
                      "in ps at each partition's pins, the worse of the two modes, for each "
                      "of the eight placements. A dash marks a group with no timed path.")
    for check, index in (("Setup", 0), ("Hold", 1)):
        rows = []
        for prefix, title in PARTITION_BUSES:
            for corner in CORNERS:
                row = [title, corner]
                for bank in range(BANKS):
                    row.append(worst_of(flat[(corner, mode)]["ports"][(bank, prefix)][index]
                                        for mode in MODES))
                rows.append(row)
        text += f"{check} slack by placement:\n\n"
        text += rst_table(["Bus", "Corner"] + [f"Bank {bank}" for bank in range(BANKS)], rows)
        text += "\n\n"

    rows = []
    for corner in CORNERS:
        for check, index in (("setup", 0), ("hold", 1)):
            row = [corner, check]
            for column in range(COLUMNS):
                row.append(worst_of(flat[(corner, mode)]["columns"][column][index] for mode in MODES))
            rows.append(row)
    text += paragraph("The return path is timed from the registers of each column's return "
                      "buffers and ATS slots, which serve banks c and c + 4:")
    text += rst_table(["Corner", "Check"] + [f"Column {column}" for column in range(COLUMNS)], rows)
    text += "\n\n"

    rows = []
    for group, title in TOP_BUSES:
        row = [title]
        for corner in CORNERS:
            for index in (0, 1):
                row.append(worst_of(flat[(corner, mode)]["groups"][group][index] for mode in MODES))
        rows.append(row)
    text += paragraph("The buses of the top alone, and scan and reset over every placement, "
                      "give:")
    text += rst_table(["Bus", "SS setup", "SS hold", "FF setup", "FF hold"], rows)
    write(args.out, "bus_slack.rst", text.rstrip("\n"))

    # Partition budgets against flat timing
    text = banner(f"{sources}, constraints/atc_bank.func.sdc and constraints/atc_bank.shift.sdc")
    text += paragraph(f"Each partition port group's budget outside the bank, read from the "
                      f"bank's constraints, is set beside the worst slack in ps that flat "
                      f"timing of {runs} gives at that group's pins in each placement. A "
                      "budget is confirmed where every placement has a timed path with a "
                      "slack of zero or more. A dash marks a group with no timed path, such "
                      "as scan data in the functional mode, where its setup is a false path.")
    unconfirmed = 0
    for corner in CORNERS:
        for mode in MODES:
            rows = []
            for prefix, _ in PARTITION_BUSES:
                maximum, minimum = budgets[mode][prefix]
                for check, index, budget in (("setup", 0, maximum), ("hold", 1, minimum)):
                    values = [flat[(corner, mode)]["ports"][(bank, prefix)][index]
                              for bank in range(BANKS)]
                    timed = [float(value) for value in values if value != "-"]
                    if not timed:
                        verdict = "not timed"
                    elif len(timed) == BANKS and min(timed) >= 0:
                        verdict = "yes"
                    else:
                        verdict = "**no**"
                        unconfirmed += 1
                    rows.append([f"``{prefix}*``", check, f"{budget} ps", *values, verdict])
            text += f"{corner}, ``{mode}``:\n\n"
            text += rst_table(["Group", "Check", "Budget"] + [f"Bank {bank}" for bank in range(BANKS)]
                              + ["Confirmed"], rows)
            text += "\n\n"
    write(args.out, "partition_budgets.rst", text.rstrip("\n"))

    print(f"tables written to {args.out} for {runs}; {unconfirmed} budget rows not confirmed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
