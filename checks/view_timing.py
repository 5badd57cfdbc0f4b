#!/usr/bin/env python3
"""Timing view against sign-off's timing of the same port paths."""

import argparse
import bisect
import re
import sys
from pathlib import Path

TAG = "views"
PIN_LINE = re.compile(r"^\s*(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$")
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+)$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Liberty: groups, simple and complex attributes, nothing more
def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    pattern = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position, tokens = 0, []
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"cannot parse {path} near {text[position:position + 40]!r}")
            break
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            tokens.append(("word", quoted[1:-1]))
        elif mark is not None:
            tokens.append((mark, mark))
        elif word is not None:
            tokens.append(("word", word))
    return tokens


def parse_statements(tokens, at, path):
    statements = []
    while at < len(tokens) and tokens[at][0] != "}":
        kind, name = tokens[at]
        if kind != "word":
            fail(f"cannot parse {path}: {name!r} where a name belongs")
        at += 1
        if tokens[at][0] == ":":
            values = []
            at += 1
            while tokens[at][0] != ";":
                values.append(tokens[at][1])
                at += 1
            statements.append((name, " ".join(values), None))
            at += 1
        elif tokens[at][0] == "(":
            arguments = []
            at += 1
            while tokens[at][0] != ")":
                if tokens[at][0] == "word":
                    arguments.append(tokens[at][1])
                at += 1
            at += 1
            if at < len(tokens) and tokens[at][0] == "{":
                body, at = parse_statements(tokens, at + 1, path)
                statements.append((name, arguments, body))
                at += 1
            else:
                statements.append((name, arguments, None))
                if at < len(tokens) and tokens[at][0] == ";":
                    at += 1
        else:
            fail(f"cannot parse {path} after {name!r}")
    return statements, at


def numbers(texts):
    return [float(value) for text in texts for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, axes, values):
        self.axes = axes
        self.values = values

    # Interpolate, and extrapolate linearly past the last index, as timers do
    def at(self, point):
        if len(self.axes) == 0:
            return self.values[0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0][1], self.values, point[self.axes[0][0]])
        rows, columns = self.axes[0][1], self.axes[1][1]
        width = len(columns)
        row_values = [interpolate(columns, self.values[i * width:(i + 1) * width], point[self.axes[1][0]])
                      for i in range(len(rows))]
        return interpolate(rows, row_values, point[self.axes[0][0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[i], index[i + 1]
    return values[i] + (values[i + 1] - values[i]) * (x - x0) / (x1 - x0)


AXIS_NAMES = {"related_pin_transition": "clock", "input_net_transition": "clock",
              "constrained_pin_transition": "data", "total_output_net_capacitance": "load"}


def read_liberty(path):
    tokens = tokenize(read_text(path), path)
    statements, _ = parse_statements(tokens, 0, path)
    library = next((body for name, _, body in statements if name == "library" and body), None)
    if library is None:
        fail(f"{path} holds no library group")
    templates = {}
    for name, arguments, body in library:
        if name == "lu_table_template" and body:
            template = dict((key, value) for key, value, sub in body if sub is None and not isinstance(value, list))
            indices = {key: numbers(value) for key, value, sub in body if sub is None and isinstance(value, list)}
            axes = []
            for number in (1, 2, 3):
                variable = template.get(f"variable_{number}")
                if variable is None:
                    break
                if variable not in AXIS_NAMES:
                    fail(f"{path}: template {arguments[0]} has an axis {variable} that the comparison does not know")
                axes.append((AXIS_NAMES[variable], indices[f"index_{number}"]))
            templates[arguments[0]] = axes
    cells = [body for name, _, body in library if name == "cell" and body]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pin_groups = []
    for name, arguments, body in cells[0]:
        if name == "bus" and body:
            pin_groups += [(arguments, sub) for kind, arguments, sub in body if kind == "pin" and sub]
        elif name == "pin" and body:
            pin_groups.append((arguments, body))
    arcs, capacitances = {}, {}
    for arguments, body in pin_groups:
        pin_attributes = {key: value for key, value, sub in body if sub is None and not isinstance(value, list)}
        plain = float(pin_attributes.get("capacitance", 0.0))
        capacitances[arguments[0]] = {edge: float(pin_attributes.get(f"{edge}_capacitance", plain)) for edge in ("rise", "fall")}
        for group, _, timing in body:
            if group != "timing" or not timing:
                continue
            attributes = {key: value for key, value, sub in timing if sub is None and not isinstance(value, list)}
            for key, template_name, table_body in timing:
                if table_body is None:
                    continue
                axes = templates.get(template_name[0], []) if template_name and template_name[0] != "scalar" else []
                own = {k: numbers(v) for k, v, s in table_body if s is None and isinstance(v, list) and k.startswith("index_")}
                axes = [(axis, own.get(f"index_{number + 1}", index)) for number, (axis, index) in enumerate(axes)]
                values = [numbers(v) for k, v, s in table_body if k == "values" and s is None]
                if len(values) != 1:
                    fail(f"{path}: pin {arguments[0]} has a {key} table without values")
                size = 1
                for _, index in axes:
                    size *= len(index)
                if len(values[0]) != size:
                    fail(f"{path}: pin {arguments[0]} has a {key} table of {len(values[0])} values, not {size}")
                early = "sdf_cond" in attributes
                arcs.setdefault((arguments[0], attributes.get("related_pin"), attributes.get("timing_type"), early), {})[key] = \
                    Table(axes, values[0])
    return arcs, capacitances


# Paths: one block for each port, edge and side, as the router's timer reports them
class Path_:
    pass


def parse_path(text, where):
    path = Path_()
    lines = text.splitlines()
    header = {}
    for line in lines:
        match = re.match(r"^(Startpoint|Endpoint|Path Type): (\S+)", line)
        if match:
            header[match.group(1)] = match.group(2)
    if not header:
        if "No paths found" in text:
            return None
        fail(f"{where}: no path in the report")
    sections, current, totals = [], [], {}
    for line in lines:
        pin = PIN_LINE.match(line)
        total = TOTAL_LINE.match(line)
        value = VALUE_LINE.match(line)
        if pin:
            current.append(("pin", pin.group(6), pin.group(7), float(pin.group(2)), float(pin.group(4)), pin.group(5)))
        elif total:
            totals.setdefault(total.group(2).split(" (")[0], float(total.group(1)))
            if total.group(2) == "data arrival time" and current:
                sections.append(current)
                current = []
        elif value:
            current.append(("value", value.group(3).strip(), float(value.group(1)), float(value.group(2))))
    if current:
        sections.append(current)
    if len(sections) != 2 or set(totals) != {"data arrival time", "data required time", "slack"}:
        fail(f"{where}: cannot read the launch and capture parts of the path")
    path.start, path.end, path.side = header.get("Startpoint"), header.get("Endpoint"), header.get("Path Type")
    path.launch, path.capture = sections
    path.arrival, path.slack = totals["data arrival time"], totals["slack"]
    return path


def pins(section):
    return [entry for entry in section if entry[0] == "pin"]


def value(section, label, where):
    found = [entry[2] for entry in section if entry[0] == "value" and entry[1] == label]
    if len(found) != 1:
        fail(f"{where}: the path has {len(found)} lines '{label}'")
    return found[0]


def read_paths(path):
    paths = {}
    for block in re.split(r"^==== ", read_text(path), flags=re.M)[1:]:
        title, _, body = block.partition("\n")
        fields = title.split()
        if len(fields) != 3:
            fail(f"{path}: cannot read the title {title!r}")
        paths[tuple(fields)] = parse_path(body, f"{path}, {title}")
    if not paths:
        fail(f"{path} holds no paths")
    return paths


# Sign-off's slack of every endpoint, with its startpoint, the ports' loads and the design's derates
def read_signoff(path):
    slacks, loads, derates = {}, {}, {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 7:
            slacks[(fields[1], fields[5])] = (float(fields[4]), fields[6])
        elif fields[:2] == ["sdc", "set_load"] and fields[2] == "-pin_load" and fields[4].startswith("ports:"):
            loads[fields[4][6:]] = float(fields[3]) / 1000.0
        elif fields[:2] == ["sdc", "set_timing_derate"] and len(fields) == 4:
            derates[{"-early": "min", "-late": "max"}[fields[2]]] = float(fields[3])
    if not slacks:
        fail(f"{path} holds no slack lines")
    if set(derates) != {"min", "max"}:
        fail(f"{path} records no early and late derate of the whole design")
    return slacks, loads, derates


def compare(corner, liberty, paths, signoff, tolerance, limit):
    arcs, capacitances = read_liberty(liberty)
    slacks, loads, derates = read_signoff(signoff)
    rows, failures = [], 0
    for port in dict.fromkeys(key[0] for key in paths):
        for side in ("max", "min"):
            found = {edge: paths.get((port, edge, side)) for edge in ("rise", "fall")}
            timed = {edge: path for edge, path in found.items() if path}
            if not timed:
                fail(f"{corner}: no {side} path through {port}")

            # Show that this session times the path as sign-off does
            worst = min(timed.values(), key=lambda path: path.slack)
            output = worst.end == port
            endpoint = port if output else pins(worst.launch)[-1][1]
            if (side, endpoint) not in slacks:
                fail(f"{corner}: sign-off has no {side} slack at {endpoint}")
            reference, start = slacks[(side, endpoint)]
            if (output or start == port) and abs(reference - worst.slack) > tolerance:
                fail(f"{corner}: {port} {side} slack {worst.slack:+.4f} ns here, {reference:+.4f} ns at sign-off")
            if worst.slack < reference - tolerance:
                fail(f"{corner}: {port} {side} slack {worst.slack:+.4f} ns here, below sign-off's {reference:+.4f} ns")

            for edge, path in timed.items():
                where = f"{corner} {port} {edge} {side}"
                if output:
                    clock_pin = pins(path.launch)[0]
                    port_pin = pins(path.launch)[-1]
                    if port_pin[1] != port or clock_pin[2] != "in":
                        fail(f"{where}: the path does not run from a clock port to {port}")
                    measured = port_pin[4] - clock_pin[4]
                    if port not in loads:
                        fail(f"{where}: sign-off records no load on {port}")
                    # A timer at the top adds the view's own pin capacitance, the block's port wire, to the load
                    point = {"clock": clock_pin[3], "load": loads[port] + capacitances.get(port, {}).get(edge, 0.0)}
                    figure = "clock to output " + ("late" if side == "max" else "early")
                    arc = arcs.get((port, clock_pin[1], "rising_edge", side == "min"))
                    table_name = "cell_rise" if edge == "rise" else "cell_fall"
                else:
                    port_pin = next(entry for entry in pins(path.launch) if entry[1] == port)
                    clock_pin, register_pin = pins(path.capture)[0], pins(path.capture)[-1]
                    data = path.arrival - port_pin[4]
                    latency = register_pin[4] - clock_pin[4]
                    if side == "max":
                        measured = data - latency - value(path.capture, "library setup time", where)
                        figure, timing_type = "setup", "setup_rising"
                    else:
                        measured = latency + value(path.capture, "library hold time", where) - data
                        figure, timing_type = "hold", "hold_rising"
                    point = {"clock": clock_pin[3], "data": port_pin[3]}
                    arc = arcs.get((port, clock_pin[1], timing_type, False))
                    table_name = "rise_constraint" if edge == "rise" else "fall_constraint"
                if arc is None or table_name not in arc:
                    fail(f"{where}: the view has no {figure} arc {table_name} on {port}")
                nominal = arc[table_name].at(point)

                # The view's delay arcs are nominal, and a top with the block's own derates scales them as it does every cell
                derate = derates[side] if output else 1.0
                viewed = nominal * derate
                difference = viewed - measured

                # The view is optimistic where it asks less of the chip than sign-off does
                optimism = -difference if figure in ("setup", "hold", "clock to output late") else difference
                verdict = "pass" if optimism <= limit else "FAIL"
                failures += verdict == "FAIL"
                rows.append((corner, port, edge, figure, nominal, viewed, measured, difference, verdict))
                derated = f" ({viewed:.3f} ns derated by {derate:.2f})" if output else ""
                print(f"{TAG}: {corner} {port} {edge} {figure}: view {nominal:.3f} ns{derated}, sign-off {measured:.3f} ns, "
                      f"difference {difference:+.3f} ns, {verdict}")
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, help="CORNER:LIBERTY:PATHS:SIGNOFF_TSV")
    parser.add_argument("--tolerance", type=float, required=True, help="ns between this session's slack and sign-off's")
    parser.add_argument("--limit", type=float, required=True, help="ns that the view may be optimistic by")
    parser.add_argument("--table", help="CSV of every comparison")
    args = parser.parse_args()

    rows, failures = [], 0
    for entry in args.corner:
        fields = entry.split(":")
        if len(fields) != 4:
            fail(f"cannot read the corner entry {entry!r}")
        corner, liberty, paths, signoff = fields
        corner_rows, corner_failures = compare(corner, liberty, read_paths(paths), signoff, args.tolerance, args.limit)
        rows += corner_rows
        failures += corner_failures

    if args.table:
        with open(args.table, "w") as table:
            table.write("corner,port,edge,figure,view_ns,view_derated_ns,signoff_ns,difference_ns,result\n")
            for row in rows:
                table.write(",".join(str(value) if not isinstance(value, float) else f"{value:.4f}" for value in row) + "\n")

    # Summarize by corner and figure
    for corner in dict.fromkeys(row[0] for row in rows):
        for figure in dict.fromkeys(row[3] for row in rows):
            found = [row[7] for row in rows if row[0] == corner and row[3] == figure]
            if found:
                print(f"{TAG}: {corner} {figure}: {len(found)} arcs, difference {min(found):+.3f} to {max(found):+.3f} ns")
    if failures:
        fail(f"{failures} of {len(rows)} arcs are optimistic by more than {args.limit} ns")
    print(f"{TAG}: {len(rows)} arcs within {args.limit} ns of sign-off's timing")


if __name__ == "__main__":
    main()
