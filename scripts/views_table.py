#!/usr/bin/env python3
# ==============================================================================
# views_table.py    Port figures of the timing model beside STA
# ==============================================================================

import argparse
import re
import sys

INTERFACES = [
    ("miss", "miss request and response"),
    ("l2", "L2 request and return"),
    ("inv", "invalidation bus"),
    ("reg", "register port"),
]

LOAD_FF = 10.0
CONSTRAINT_TOLERANCE_PS = 1.0
OUTPUT_TOLERANCE = 0.02


class TableError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def group_body(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise TableError("unbalanced braces after offset %d" % start)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.replace('"', "").strip()) if value]


def table_at_load(body, name):
    match = re.search(r"\b%s\s*\(\s*[\w]*\s*\)\s*\{" % name, body)
    if not match:
        return None
    table = group_body(body, match.end() - 1)
    values = re.search(r"values\s*\(([^)]*)\)", table)
    if not values:
        raise TableError("%s without values" % name)
    values = numbers(values.group(1))
    index = re.search(r"index_1\s*\(([^)]*)\)", table)
    if not index:
        if len(values) != 1:
            raise TableError("%s has %d values and no index" % (name, len(values)))
        return values[0]
    index = numbers(index.group(1))
    if len(index) != len(values) or len(index) < 2:
        raise TableError("%s is not a one-dimensional load table" % name)
    # Linear between the two load points around 10 fF, or beyond the nearest two
    upper = next((position for position, load in enumerate(index) if load >= LOAD_FF), len(index) - 1)
    upper = max(upper, 1)
    lower = upper - 1
    fraction = (LOAD_FF - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def constraint(body, name):
    match = re.search(r"\b%s\s*\(\s*[\w]*\s*\)\s*\{" % name, body)
    if not match:
        return None
    values = re.search(r"values\s*\(([^)]*)\)", group_body(body, match.end() - 1))
    if not values:
        raise TableError("%s without values" % name)
    return max(numbers(values.group(1)))


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        raise TableError("%s: time unit is not 1ps" % path)
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)", text):
        raise TableError("%s: capacitance unit is not 1fF" % path)
    library = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", text)
    if not library:
        raise TableError("%s: no library group" % path)

    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end() - 1)
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = {"setup": None, "hold": None, "clock_to_output": None, "tree_min": None, "tree_max": None}
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc = group_body(body, timing.end() - 1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            kind = kind.group(1) if kind else "combinational"
            if kind in ("setup_rising", "hold_rising"):
                worst = [constraint(arc, name) for name in ("rise_constraint", "fall_constraint")]
                key = "setup" if kind == "setup_rising" else "hold"
            elif kind == "rising_edge":
                worst = [table_at_load(arc, name) for name in ("cell_rise", "cell_fall")]
                key = "clock_to_output"
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                worst = [table_at_load(arc, "cell_rise")]
                key = "tree_" + kind[:3]
            else:
                continue
            worst = [value for value in worst if value is not None]
            if not worst:
                raise TableError("%s: pin %s has a %s arc without values" % (path, match.group(1), kind))
            arcs[key] = max(worst + ([arcs[key]] if arcs[key] is not None else []))
        pins[match.group(1)] = (direction.group(1) if direction else "", arcs)
    if not pins:
        raise TableError("%s: no pin" % path)
    return library.group(1), pins


# ------------------------------------------------------------------------------
# STA report of flow/views.tcl
# ------------------------------------------------------------------------------

def read_ports(path):
    corner = None
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "corner":
                corner = fields[1]
                continue
            if len(fields) != 9:
                raise TableError("%s: line not understood: %s" % (path, line.strip()))
            name, interface, clock, direction, period = fields[:5]
            slacks = [None if value == "-" else float(value) for value in fields[5:]]
            ports[name] = (interface, clock, direction, float(period), slacks)
    if corner is None or not ports:
        raise TableError("%s: no corner line or no port" % path)
    return corner, ports


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def worst(values):
    values = [value for value in values if value is not None]
    return max(values) if values else None


def least(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def compare(name, what, model, sta, tolerance):
    if model is None and sta is None:
        return None, None
    if model is None or sta is None:
        return "%s: %s %s in the model, %s in STA" % (
            name, "a" if model is not None else "no", what, "timed" if sta is not None else "untimed"), None
    difference = model - sta
    if abs(difference) > tolerance:
        return "%s: %s %.1f ps in the model, %.1f ps in STA" % (name, what, model, sta), difference
    return None, difference


def build_rows(pins, ports):
    rows = []
    problems = []
    differences = {"input": [], "output": []}
    for interface, label in INTERFACES:
        members = {name: entry for name, entry in ports.items() if entry[0] == interface}
        if not members:
            raise TableError("no port of interface %s in the STA report" % interface)
        model_setup, sta_setup, model_output, sta_output = [], [], [], []
        input_slack, output_slack = [], []
        for name, (_, _, direction, period, slacks) in sorted(members.items()):
            if name not in pins:
                raise TableError("port %s is missing from the Liberty model" % name)
            arcs = pins[name][1]
            slack_max, slack_min, budget_max, _ = slacks
            if direction == "input":
                setup = None if slack_max is None else period - slack_max
                hold = None if slack_min is None else -slack_min
                checks = [("setup", arcs["setup"], setup, CONSTRAINT_TOLERANCE_PS),
                          ("hold", arcs["hold"], hold, CONSTRAINT_TOLERANCE_PS)]
                model_setup.append(arcs["setup"])
                sta_setup.append(setup)
                input_slack.append(budget_max)
            else:
                output = None if slack_max is None else period - slack_max
                tolerance = OUTPUT_TOLERANCE * abs(output) if output is not None else 0.0
                checks = [("clock to output", arcs["clock_to_output"], output, tolerance)]
                model_output.append(arcs["clock_to_output"])
                sta_output.append(output)
                output_slack.append(budget_max)
            for what, model, sta, tolerance in checks:
                problem, difference = compare(name, what, model, sta, tolerance)
                if problem:
                    problems.append(problem)
                if difference is not None:
                    differences[direction].append(difference)
        row = [label, worst(model_setup), worst(sta_setup), worst(model_output), worst(sta_output),
               least(input_slack), least(output_slack)]
        if None in row:
            raise TableError("interface %s lacks a figure: %s" % (interface, row))
        rows.append(row)
    return rows, problems, differences


def clock_rows(pins):
    rows = []
    for name, (_, arcs) in sorted(pins.items()):
        if arcs["tree_min"] is not None or arcs["tree_max"] is not None:
            if arcs["tree_min"] is None or arcs["tree_max"] is None:
                raise TableError("clock %s lacks its earliest or latest clock tree path" % name)
            rows.append([name, arcs["tree_min"], arcs["tree_max"], arcs["tree_max"] - arcs["tree_min"]])
    if len(rows) != 2:
        raise TableError("%d clock pins with clock tree paths, not 2" % len(rows))
    return rows


def format_table(header, rows):
    cells = [header] + [[row[0]] + ["%.1f" % value for value in row[1:]] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst port setup and clock to output per interface, "
                                     "from a Liberty model of the block and the port report of flow/views.tcl")
    parser.add_argument("--lib", required=True, help="kirkoswald_mmu.CORNER.lib")
    parser.add_argument("--ports", required=True, help="kirkoswald_mmu.CORNER.ports.txt of the same corner")
    arguments = parser.parse_args()

    try:
        library, pins = read_liberty(arguments.lib)
        corner, ports = read_ports(arguments.ports)
        if not library.endswith("_" + corner):
            raise TableError("the model is %s and the STA report is at %s" % (library, corner))
        rows, problems, differences = build_rows(pins, ports)
        clocks = clock_rows(pins)
    except (OSError, TableError) as error:
        print("views_table: FAIL %s" % error, file=sys.stderr)
        return 1

    arcs = {key: sum(1 for _, found in pins.values() if found[key] is not None)
            for key in ("setup", "hold", "clock_to_output")}
    print(".. %s at %s: %d setup, %d hold and %d clock-to-output arcs. Model against STA: setup and hold"
          % (library, corner, arcs["setup"], arcs["hold"], arcs["clock_to_output"]))
    print("   within %.2f ps over %d arcs, clock to output within %.1f to %+.1f ps over %d outputs at %.0f fF."
          % (max(abs(value) for value in differences["input"]), len(differences["input"]),
             min(differences["output"]), max(differences["output"]), len(differences["output"]), LOAD_FF))
    print()
    print(format_table(["Interface", "Setup, model", "Setup, STA", "Clock to output, model",
                        "Clock to output, STA", "Input slack", "Output slack"], rows))
    print()
    print(format_table(["Clock", "Earliest", "Latest", "Spread"], clocks))
    if problems:
        for problem in problems:
            print("views_table: %s" % problem, file=sys.stderr)
        print("views_table: FAIL %d arcs differ from STA (setup and hold by more than %.0f ps, clock to output"
              " by more than %.0f%%) or exist on one side only"
              % (len(problems), CONSTRAINT_TOLERANCE_PS, 100 * OUTPUT_TOLERANCE), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
