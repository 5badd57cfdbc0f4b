#!/usr/bin/env python3
"""Floorplan, scan and spare check of a layout."""

import argparse
import csv
import fnmatch
import io
import math
import re
import sys

CHANNEL_UM = 60.0
UTILIZATION_TARGET = 46.0
UTILIZATION_TOLERANCE = 2.0
PLACED_UTILIZATION_MAX = 68.0
GRID_UM = 6.9
GRID_OFFSET_UM = 0.8
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_PIN_LAYERS = {"met4", "met5"}
CHAIN_CLOCKS = ["core_clk"] * 8 + ["apb_pclk", "fe_clk"]
SYNCHRONIZER = "*u_sync*"
TAP_MASTER = "sky130_fd_sc_hd__tapvpwrvgnd_1"
SAMPLE_MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
PATH_MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
# Pins that carry a clock from input to output, to trace flops to their clock port
CLOCK_THROUGH = {"CLK": "GCLK", "A": ("X", "Y")}
REPAIR = re.compile(r"^(rebuffer|load_slew|input|output|split|wire|max_length|place|gain|fanout|clone|hold|tie)")
TREE_MASTER = re.compile(r"__clk(buf|inv|dlybuf)")
SPARE_SPAN_UM = 60.0

# Leave out of the spares' reach the tree and later repair cells by name, and physical cells and ties by master
ADDED = re.compile(r"^(clock_|clkbuf_|max_cap|antbuf|antload)")
NO_LOGIC = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|conb)_")

# Spares that are no logic gate: ties, diodes, flops, clock gates, buffers and delay cells
NO_SPARE_GATE = re.compile(r"__(conb|diode|sdf|df|sdlclkp|dlclkp|buf|clkbuf|dlygate|dlymetal)")
CHANGE_COLUMNS = ["instance", "cell", "pin", "from_net", "to_net", "reason"]

misses = []


def say(text):
    print(f"check_floorplan: {text}", flush=True)


def miss(text):
    misses.append(text)
    print(f"check_floorplan: MISS {text}", flush=True)


def fail_input(text):
    print(f"check_floorplan: ERROR {text}", flush=True)
    sys.exit(2)


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail_input(f"cannot read {path}: {error}")


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        fail_input(f"no {name} section")
    return found.group(1)


def parse_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail_input(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale, "die": [int(v) / scale for v in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        fail_input(f"{path}: no ROW lines")
    x0 = min(int(r[0]) for r in rows) / scale
    y0 = min(int(r[1]) for r in rows) / scale
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / scale
    y1 = max(int(r[1]) for r in rows) / scale + 2.72
    design["core"] = [x0, y0, x1, y1]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for entry in section(text, "PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, net, rest = found.groups()
        shapes = []
        for port in re.split(r"\+ PORT", rest):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and place:
                lx0, ly0, lx1, ly1 = (int(v) for v in layer.groups()[1:])
                px, py = int(place.group(1)), int(place.group(2))
                shapes.append((layer.group(1), (px + lx0) / scale, (py + ly0) / scale, (px + lx1) / scale, (py + ly1) / scale))
        use = re.search(r"\+ USE (\S+)", rest)
        pins[name.replace("\\", "")] = {"net": net.replace("\\", ""), "shapes": shapes, "use": use.group(1) if use else "SIGNAL"}
    design["pins"] = pins

    nets = {}
    net_layers = {}
    for entry in section(text, "NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        name = name.replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        nets[name] = connections
        net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))
    design["nets"] = nets
    design["net_layers"] = net_layers

    special = {}
    if re.search(r"^SPECIALNETS", text, re.M):
        for entry in section(text, "SPECIALNETS").split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if found:
                special[found.group(1)] = set(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", found.group(2)))
    design["special"] = special
    return design


def parse_lef_sizes(paths):
    sizes = {}
    pins = {}
    kinds = {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                fail_input(f"{path}: MACRO {name} has no SIZE")
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins[name] = {}
            kinds[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
                rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin_body)
                if rect:
                    pins[name][pin] = tuple(float(v) for v in rect.groups())
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                kinds[name][pin] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
    return sizes, pins, kinds


def pin_edge(rect, width, height, orient):
    # Edge of the placed macro that a LEF pin lies on
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    distances = {"W": x, "E": width - x, "S": y, "N": height - y}
    edge = min(distances, key=distances.get)
    if orient == "FS":
        edge = {"N": "S", "S": "N"}.get(edge, edge)
    elif orient == "FN":
        edge = {"E": "W", "W": "E"}.get(edge, edge)
    elif orient == "S":
        edge = {"N": "S", "S": "N", "E": "W", "W": "E"}[edge]
    elif orient != "N":
        edge = "?"
    return edge


def pin_order(path, ports):
    order = []
    for line in read(path).splitlines():
        line = line.split("#")[0].strip()
        if not line or line.startswith("group"):
            continue
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        if bus:
            order += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
        elif line in ports:
            order.append(line)
        else:
            bits = sorted(int(m.group(1)) for p in ports for m in [re.match(rf"^{re.escape(line)}\[(\d+)\]$", p)] if m)
            if not bits:
                fail_input(f"{path}: '{line}' names no port")
            order += [f"{line}[{bit}]" for bit in bits]
    return order


def macro_boxes(components, sizes):
    macros = {n: c for n, c in components.items() if c["master"] in (SAMPLE_MACRO, PATH_MACRO)}
    boxes = {}
    for name, comp in macros.items():
        w, h = sizes[comp["master"]]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)
    return macros, boxes


def center(comp, sizes):
    w, h = sizes[comp["master"]]
    return comp["x"] + w / 2, comp["y"] + h / 2


def channel_boxes(boxes):
    return [(b[0] - CHANNEL_UM, b[1] - CHANNEL_UM, b[2] + CHANNEL_UM, b[3] + CHANNEL_UM) for b in boxes.values()]


def in_channel(point, channels):
    return any(c[0] < point[0] < c[2] and c[1] < point[1] < c[3] for c in channels)


def setting(path, pattern, what):
    found = re.search(pattern, read(path), re.M)
    if not found:
        fail_input(f"{path}: no {what}")
    return found.group(1)


def check_utilization(args, design, sizes):
    say("utilization")
    components = design["components"]
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    log = read(args.floorplan_log)
    found = re.search(r"starting utilization ([\d.]+)%", log)
    if not found:
        fail_input(f"{args.floorplan_log}: no starting utilization")
    start = float(found.group(1))
    plan = parse_def(args.floorplan_def)
    plan_core = plan["core"]
    plan_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in plan["components"].values()
                    if c["master"] in sizes and c["master"] != TAP_MASTER)
    plan_util = 100 * plan_area / ((plan_core[2] - plan_core[0]) * (plan_core[3] - plan_core[1]))
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values())
    placed_util = 100 * placed_area / core_area
    say(f"starting utilization {start:.2f}% by the floorplan, {plan_util:.2f}% from its DEF; placed {placed_util:.2f}% with taps")
    if abs(start - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE or abs(plan_util - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        miss(f"starting utilization {start:.2f}% / {plan_util:.2f}% is not {UTILIZATION_TARGET} +- {UTILIZATION_TOLERANCE}%")
    if placed_util > PLACED_UTILIZATION_MAX:
        miss(f"placed utilization {placed_util:.2f}% is over {PLACED_UTILIZATION_MAX}%")
    width, height = core[2] - core[0], core[3] - core[1]
    say(f"core {width:.1f} x {height:.1f} um, aspect {width / height:.3f}")
    if abs(width / height - 1.6) > 0.02:
        miss(f"core aspect {width / height:.3f} is not 1.6")


# Macros: rows, orientation, grid, channels and the edges of their read ports
def check_macros(design, sizes, macro_pins, macros, boxes):
    say("macros")
    core = design["core"]
    energy = [n for n in macros if macros[n]["master"] == SAMPLE_MACRO and re.search(r"energy|(^|[./])u_ep[./]", n)]
    samples = sorted(n for n in macros if macros[n]["master"] == SAMPLE_MACRO and n not in energy)
    paths = sorted(n for n in macros if macros[n]["master"] == PATH_MACRO)
    if len(samples) != 4 or len(energy) != 1 or len(paths) != 2:
        miss(f"macros: {len(samples)} sample buffers, {len(energy)} energy profile, {len(paths)} path stores")
    else:
        rows = {"top": ([samples[0], samples[1], energy[0]], "FS", "S"),
                "lower": ([samples[2], samples[3], paths[0], paths[1]], "N", "N")}
        top_bottom = min(boxes[n][1] for n in rows["top"][0])
        lower_top = max(boxes[n][3] for n in rows["lower"][0])
        if top_bottom <= lower_top:
            miss("the top macro row is not above the lower row")
        for row, (names, orient, read_edge) in rows.items():
            xs = [boxes[n][0] for n in names]
            if xs != sorted(xs):
                miss(f"{row} row is not in the order {', '.join(names)} from west to east")
            bottoms = [boxes[n][1] for n in names]
            if max(bottoms) - min(bottoms) > GRID_UM + 0.01:
                miss(f"{row} row macros are not in one row (bottoms {min(bottoms):.2f} to {max(bottoms):.2f})")
            for name in names:
                comp = macros[name]
                top = boxes[name][3]
                offset = (top - GRID_OFFSET_UM) / GRID_UM
                say(f"{name} {comp['master']} {comp['orient']} at ({boxes[name][0]:.2f}, {boxes[name][1]:.2f}), top edge {top:.2f}")
                if comp["orient"] != orient:
                    miss(f"{name} is {comp['orient']}, the {row} row is {orient}")
                if abs(offset - round(offset)) * GRID_UM > 0.05:
                    miss(f"{name} top edge {top:.2f} is not {GRID_OFFSET_UM} um above a multiple of {GRID_UM} um")
                w, h = sizes[comp["master"]]
                edges = {pin_edge(r, w, h, comp["orient"]) for p, r in macro_pins[comp["master"]].items() if p.startswith("dout1")}
                if edges != {read_edge}:
                    miss(f"{name} read port (dout1) faces {sorted(edges)}, not {read_edge} toward the lane band")
    for name, box in boxes.items():
        for edge, gap in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                          ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            if gap < CHANNEL_UM - 0.01:
                miss(f"{name} is {gap:.2f} um from the core's {edge} edge")
        for other, obox in boxes.items():
            if other <= name:
                continue
            gap_x = max(obox[0] - box[2], box[0] - obox[2])
            gap_y = max(obox[1] - box[3], box[1] - obox[3])
            if max(gap_x, gap_y) < CHANNEL_UM - 0.01:
                miss(f"{name} and {other} are {max(gap_x, gap_y):.2f} um apart")


# Keep-outs: the channels' soft blockages keep global placement out, but legalization may push a few cells to
# their edges, so at most 0.1% of the placed cells may be netlist logic there; taps and repair buffers may stand there
def check_channels(design, sizes, macros, boxes, spare):
    say("channels")
    components = design["components"]
    channels = channel_boxes(boxes)
    inside = []
    for name, comp in components.items():
        if name in macros or comp["master"] == TAP_MASTER or comp["x"] is None:
            continue
        if in_channel(center(comp, sizes), channels):
            inside.append(name)
    macro_nets = {net for net, connections in design["nets"].items() if any(inst in macros for inst, _ in connections)}
    on_macro = {inst for net in macro_nets for inst, _ in design["nets"][net]}

    # Leave spares out of the allowance, because they are placed on purpose and the spare check allows none here
    spares_inside = [n for n in inside if spare(n)]
    logic = [n for n in inside if not REPAIR.match(n) and n not in on_macro and not spare(n)]
    placed = sum(1 for name, comp in components.items()
                 if name not in macros and comp["master"] != TAP_MASTER and comp["x"] is not None and not spare(name))
    allowed = int(0.001 * placed)
    say(f"{len(inside)} cells in the channels, {len(logic)} of them netlist logic not wired to a macro pin "
        f"(at most {allowed}, 0.1% of {placed} placed cells), and {len(spares_inside)} spare cells")
    if len(logic) > allowed:
        miss(f"{len(logic)} netlist cells stand in the macro channels, such as {', '.join(sorted(logic)[:3])}")


# Pins: all signals on the south edge, in the pin file's order; supplies only on the ring
def check_pins(args, design):
    say("pins")
    pins = design["pins"]
    die = design["die"]
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    order = pin_order(args.pin_order, set(signal_pins))
    if sorted(order) != sorted(signal_pins):
        missing = sorted(set(signal_pins) - set(order))
        extra = sorted(set(order) - set(signal_pins))
        miss(f"pin file and ports differ: missing {missing[:5]}, extra {extra[:5]}")
    xs = []
    for name in order:
        shapes = pins.get(name, {}).get("shapes")
        if not shapes:
            miss(f"pin {name} is not placed")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        if y0 > die[1] + 0.01:
            miss(f"pin {name} is not on the south edge (y {y0:.2f})")
        if layer not in SIGNAL_LAYERS:
            miss(f"pin {name} is on {layer}")
        xs.append((x0 + x1) / 2)
    if xs != sorted(xs):
        first = next(i for i in range(1, len(xs)) if xs[i] < xs[i - 1])
        miss(f"pins are not in the file's order west to east, first at {order[first]}")
    say(f"{len(xs)} signal pins on the south edge")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {s[0] for s in pin["shapes"]}
            if not pin["shapes"] or not layers <= SUPPLY_PIN_LAYERS or len(pin["shapes"]) > 4:
                miss(f"supply pin {name} is not the met4/met5 ring alone ({len(pin['shapes'])} shapes on {sorted(layers)})")


# Routing layers: the flow's settings and the layout
def check_layers(args, design):
    say("routing layers")
    setting_found = re.search(r"set flow\(routing_layers\) \{-signal (\S+)-(\S+) -clock (\S+)-(\S+)\}", read(args.settings))
    if not setting_found:
        fail_input(f"{args.settings}: no routing layers")
    if not set(setting_found.groups()) <= SIGNAL_LAYERS:
        miss(f"routing layers {setting_found.group(0)} reach beyond met1 to met4")
    for net, layers in design["net_layers"].items():
        if layers - SIGNAL_LAYERS - {"li1"}:
            miss(f"signal net {net} uses {sorted(layers - SIGNAL_LAYERS)}")
    for net, layers in design["special"].items():
        if "met5" in layers and net not in ("VDD", "VSS"):
            miss(f"special net {net} uses met5")


def check_scan(design, pin_net, spare):
    say("scan chains")
    components = design["components"]
    pins = design["pins"]
    nets = design["nets"]
    drivers = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if pin in ("Q", "X", "Y", "GCLK", "Q_N", "HI", "LO"):
                drivers[net] = (inst, pin)

    def clock_of(net, seen=0):
        if seen > 64:
            return None
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                return pin
        driver = drivers.get(net)
        if not driver:
            return None
        for input_pin in ("CLK", "A"):
            if (driver[0], input_pin) in pin_net:
                return clock_of(pin_net[(driver[0], input_pin)], seen + 1)
        return None

    scan_flops = {n for n, c in components.items() if c["master"].startswith("sky130_fd_sc_hd__sdf")}
    spare_flops = {n for n in scan_flops if spare(n)}
    flops = scan_flops - spare_flops
    buffers = {n for n, c in components.items() if re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)", c["master"])}

    # Scan inputs of the flops that a net reaches, directly or through buffers
    def scan_loads(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if pin == "SCD":
                    found.append(inst)
                elif inst in buffers and pin == "A":
                    queue.append(pin_net.get((inst, "X")))
        return found, seen
    chained = set()
    for index, expected in enumerate(CHAIN_CLOCKS):
        net = pins.get(f"scan_in[{index}]", {}).get("net")
        chain = []
        reached = set()
        while net is not None:
            nxt, reached = scan_loads(net)
            if len(nxt) != 1:
                break
            chain.append(nxt[0])
            net = pin_net.get((nxt[0], "Q"))
            if net is None or len(chain) > len(scan_flops):
                break
        if net is not None:
            reached = scan_loads(net)[1]
        out_net = pins.get(f"scan_out[{index}]", {}).get("net")
        clocks = {clock_of(pin_net.get((inst, "CLK"))) for inst in chain}
        say(f"chain {index}: {len(chain)} flops, clocks {sorted(c or '?' for c in clocks)}")
        if not chain or out_net not in reached:
            miss(f"chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        if clocks != {expected}:
            miss(f"chain {index} is clocked by {sorted(c or '?' for c in clocks)}, not {expected} alone")
        if chain:
            last = chain[-1]
            # A stage that feeds the next stage on its own clock is a first stage. A last stage
            # may also launch the next crossing (a reset notice's echo), which is no first stage.
            last_clock = clock_of(pin_net.get((last, "CLK")))
            feeds = [inst for inst, pin in nets.get(pin_net.get((last, "Q")), []) if pin == "D"
                     and clock_of(pin_net.get((inst, "CLK"))) == last_clock]
            if fnmatch.fnmatch(last, SYNCHRONIZER) and any(fnmatch.fnmatch(f, SYNCHRONIZER) for f in feeds):
                miss(f"chain {index} ends on the first stage of a synchronizer, {last}")
        chained |= set(chain)
    say(f"{len(flops)} scan flops, {len(spare_flops)} spare flops")
    if flops - chained:
        miss(f"{len(flops - chained)} scan flops are on no chain, such as {sorted(flops - chained)[:3]}")

    # Keep spare flops off the chains, so that a change that takes one into use leaves the chains as they are
    if spare_flops & chained:
        miss(f"{len(spare_flops & chained)} spare flops on a chain, such as {sorted(spare_flops & chained)[:3]}")
    plain = [n for n, c in components.items() if re.match(r"sky130_fd_sc_hd__df", c["master"])]
    if plain:
        miss(f"{len(plain)} flops have no scan twin, such as {plain[:3]}")


def read_change_table(path, base, kinds):
    lines = list(csv.reader(io.StringIO(read(path))))
    if not lines or [field.strip() for field in lines[0]] != CHANGE_COLUMNS:
        fail_input(f"{path}: the header is not {','.join(CHANGE_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        if len(line) != len(CHANGE_COLUMNS):
            fail_input(f"{path}:{number}: {len(line)} fields, not {len(CHANGE_COLUMNS)}")
        row = dict(zip(CHANGE_COLUMNS, (field.strip() for field in line)))
        inst, cell, pin = row["instance"], row["cell"], row["pin"]
        master = base["components"].get(inst, {}).get("master")
        if master is None:
            fail_input(f"{path}:{number}: {inst} is not in the base")
        if master != cell:
            fail_input(f"{path}:{number}: {inst} is {master} in the base, not {cell}")
        if kinds.get(cell, {}).get(pin, (None, "POWER"))[1] in ("POWER", "GROUND"):
            fail_input(f"{path}:{number}: {cell} has no signal pin {pin}")
        if (inst, pin) in rows:
            fail_input(f"{path}:{number}: {inst}/{pin} is listed twice")
        if row["from_net"] == row["to_net"]:
            fail_input(f"{path}:{number}: {inst}/{pin} does not change")
        rows[(inst, pin)] = row
    return rows


def instance_pins(design, wanted):
    pins = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if wanted(inst):
                pins.setdefault(inst, {})[pin] = net
    return pins


def sample(items):
    return ", ".join(items[:3])


# Hold a changed layout to its table and its base. Every pin that the table lists must be on its to_net, and every
# other spare pin on its net in the base. A free gate is a spare gate (not a tie, diode, flop, clock gate, buffer or
# delay cell) that the table does not name and whose every pin is on its net in the base.
def check_change(args, design, base, kinds, group_of):
    say(f"spare change {args.change_table} on {args.base_def}")
    rows = read_change_table(args.change_table, base, kinds)
    components = design["components"]
    nets = design["nets"]
    listed = {inst for inst, _ in rows}
    named = {inst for inst in listed if group_of(inst)}

    def wanted(inst):
        return inst in listed or group_of(inst) is not None

    before = instance_pins(base, wanted)
    after = instance_pins(design, wanted)
    say(f"{len(rows)} table rows on {len(named)} spares and {len(listed - named)} logic cells")

    # Check the table against the base
    stale = [f"{inst}/{pin} on {before.get(inst, {}).get(pin) or 'no net'}, not {row['from_net'] or 'open'}"
             for (inst, pin), row in sorted(rows.items()) if before.get(inst, {}).get(pin, "") != row["from_net"]]
    if stale:
        miss(f"{len(stale)} table rows whose from_net is not the base's net, such as {sample(stale)}")

    # Find every table pin on its to_net, an output as the net's one driver
    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT"
        if inst not in components:
            fail_input(f"{args.def_path}: a net reaches {inst}, which is no component")
        return kinds[components[inst]["master"]].get(pin, ("",))[0]

    unmet = []
    for (inst, pin), row in sorted(rows.items()):
        net = after.get(inst, {}).get(pin)
        if inst not in components:
            unmet.append(f"{inst} not in the layout")
        elif (net or "") != row["to_net"]:
            unmet.append(f"{inst}/{pin} on {net or 'no net'}, not {row['to_net'] or 'open'}")
        elif net and direction(inst, pin) == "OUTPUT":
            drivers = [f"{i}/{p}" for i, p in nets[net] if (i, p) != (inst, pin) and direction(i, p) == "OUTPUT"]
            if drivers:
                unmet.append(f"{inst}/{pin} drives {net} with {drivers[0]}")
    say(f"{len(rows) - len(unmet)} of {len(rows)} table pins on their to_net")
    if unmet:
        miss(f"{len(unmet)} table pins not on their to_net, such as {sample(unmet)}")

    # Compare every other spare pin with the base
    rewired = []
    unlisted = []
    spares = {n for n in components if group_of(n)} | {n for n in base["components"] if group_of(n)}
    for name in sorted(spares):
        found = rewired if name not in named else unlisted
        if name not in components or name not in base["components"]:
            found.append(f"{name} {'added' if name in components else 'removed'}")
            continue
        old, new = before.get(name, {}), after.get(name, {})
        for pin in sorted(set(old) | set(new)):
            if old.get(pin) != new.get(pin) and (name, pin) not in rows:
                found.append(f"{name}/{pin} on {new.get(pin) or 'no net'}, {old.get(pin) or 'no net'} in the base")
    say(f"{len(spares) - len(named)} spares off the table and the unlisted pins of {len(named)} compared with the base")
    if rewired:
        miss(f"{len(rewired)} pins of spares off the table changed from the base, such as {sample(rewired)}")
    if unlisted:
        miss(f"{len(unlisted)} unlisted pins of the table's spares changed from the base, such as {sample(unlisted)}")

    free = {}
    for name in sorted(spares - named):
        if (name in components and name in base["components"] and not NO_SPARE_GATE.search(components[name]["master"])
                and before.get(name) == after.get(name)):
            free.setdefault(group_of(name), []).append(name)
    return {"rows": rows, "named": named, "free": free}


def check_spares(args, design, sizes, kinds, macros, boxes, pin_net, group_of, change=None):
    say("spares")
    components = design["components"]
    nets = design["nets"]
    reach = float(setting(args.spare_settings, r"^set spare\(reach\) ([\d.]+)", "spare(reach)"))
    clock = setting(args.spare_settings, r"^set spare\(clock\) (\S+)", "spare(clock)")
    high_pins = setting(args.spare_settings, r"^set spare\(high_pins\) \{([^}]*)\}", "spare(high_pins)").split()

    # Count the groups, cells and area
    groups = {}
    for name in components:
        if group_of(name):
            groups.setdefault(group_of(name), []).append(name)
    if not groups:
        fail_input(f"{args.def_path}: no spare cells")
    area = sum(sizes[components[n]["master"]][0] * sizes[components[n]["master"]][1] for cells in groups.values() for n in cells)
    count = sum(len(cells) for cells in groups.values())
    say(f"{len(groups)} spare groups, {count} cells, {area:.1f} um2 (budget {args.spare_area_budget:.1f} um2)")
    if area > args.spare_area_budget:
        miss(f"spare area {area:.1f} um2 is over the budget of {args.spare_area_budget:.1f} um2")

    # Find each group's centroid and span
    centroids = {}
    spread = []
    widest = 0.0
    for group, cells in sorted(groups.items()):
        points = [center(components[n], sizes) for n in cells]
        centroids[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        span = max(math.dist(a, b) for a in points for b in points)
        widest = max(widest, span)
        if span > SPARE_SPAN_UM:
            spread.append(f"{group} {span:.1f} um")
    say(f"widest group spans {widest:.1f} um (at most {SPARE_SPAN_UM})")
    if spread:
        miss(f"{len(spread)} spare groups spread over {SPARE_SPAN_UM} um: {', '.join(spread[:3])}")

    # Keep every spare out of the channels, which the grid leaves to taps and the tree's buffers
    if not boxes:
        fail_input(f"{args.def_path}: no macros to find the channels by")
    channels = channel_boxes(boxes)
    inside = sorted(n for cells in groups.values() for n in cells if in_channel(center(components[n], sizes), channels))
    if inside:
        miss(f"{len(inside)} spare cells in the macro channels, such as {', '.join(inside[:3])}")

    # Hold every logic cell within reach of a group. Logic is the netlist's own gates and flops, which a change
    # rewires. Taps, fill, decap, diodes, macros, spares and the cells of the clock trees and repair are left out,
    # and so are tie cells, which hold constants (the top macro row's ties stand at the core's north edge, about
    # 600 um from any group).
    # Count only the groups that keep a free gate after a change
    reaching = centroids
    if change:
        reaching = {g: c for g, c in centroids.items() if change["free"].get(g)}
        taken = sorted({group_of(n) for n in change["named"]})
        say(f"{len(reaching)} of {len(groups)} groups keep a free gate; free gates left in "
            + ", ".join(f"{g} {len(change['free'].get(g, []))}" for g in taken))
    farthest = (0.0, None, None)
    unreached = []
    logic = 0
    for name, comp in components.items():
        master = comp["master"]
        if (name in macros or group_of(name) or REPAIR.match(name) or ADDED.match(name) or NO_LOGIC.search(master)
                or comp["x"] is None):
            continue
        logic += 1
        point = center(comp, sizes)
        group, distance = min(((g, math.dist(point, c)) for g, c in reaching.items()), key=lambda item: item[1],
                              default=(None, math.inf))
        if distance > farthest[0]:
            farthest = (distance, name, group)
        if distance > reach:
            unreached.append(f"{name} {distance:.1f} um from {group}")
    say(f"{logic} logic cells, the farthest {farthest[1]} {farthest[0]:.1f} um from {farthest[2]} (at most {reach})")
    if unreached and change:
        miss(f"{len(unreached)} logic cells have no group with a free gate within {reach} um, such as {sample(unreached)}")
    elif unreached:
        miss(f"{len(unreached)} logic cells have no spare group within {reach} um, such as {', '.join(unreached[:3])}")

    # Check that inputs are on their group's ties, gate and clock, and that every other output is open. A change's
    # spares answer to its table instead, and a tie may also drive the pins that the table puts on its net.
    def pin_direction(inst, pin):
        if inst not in components:
            fail_input(f"{args.def_path}: a net reaches {inst}, which is no component")
        return kinds[components[inst]["master"]].get(pin, ("",))[0]

    def sources(net):
        return [(inst, pin) for inst, pin in nets.get(net, []) if inst == "PIN" or pin_direction(inst, pin) == "OUTPUT"]

    def on_tree(net):
        for _ in range(64):
            if ("PIN", clock) in nets.get(net, []):
                return True
            driver = sources(net)
            if len(driver) != 1 or driver[0][0] == "PIN" or not TREE_MASTER.search(components[driver[0][0]]["master"]):
                return False
            net = pin_net.get((driver[0][0], "A"))
        return False

    named = change["named"] if change else set()
    moved = {key: row["to_net"] for key, row in change["rows"].items()} if change else {}
    faults = {"floating spare inputs": [], "spare inputs not on a tie net of their group": [],
              "spare flop clocks not on the gate of their group": [], f"spare gate clocks not on the {clock} tree": [],
              "spare outputs wired": [], "spare tie outputs beyond the spare inputs of their group": [],
              "spare gate outputs beyond the flop clocks of their group": []}
    for group, cells in sorted(groups.items()):
        for name in sorted(cells):
            pins = kinds[components[name]["master"]]
            gate = "GCLK" in pins
            for pin, (direction, use) in sorted(pins.items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = pin_net.get((name, pin))
                if direction == "OUTPUT" and pin in ("HI", "LO") and net is not None:
                    loads = [(inst, load) for inst, load in nets[net] if (inst, load) != (name, pin)]
                    beyond = [f"{inst}/{load}" for inst, load in loads if moved.get((inst, load)) != net and (
                              inst == "PIN" or group_of(inst) != group or pin_direction(inst, load) != "INPUT")]
                    if beyond:
                        faults["spare tie outputs beyond the spare inputs of their group"].append(f"{name}/{pin} to {beyond[0]}")
                elif name in named:
                    continue
                elif direction == "INPUT" and net is None:
                    faults["floating spare inputs"].append(f"{name}/{pin}")
                elif direction == "INPUT" and pin == "CLK" and gate:
                    if not on_tree(net):
                        faults[f"spare gate clocks not on the {clock} tree"].append(f"{name}/{pin} on {net}")
                elif direction == "INPUT" and pin == "CLK":
                    driver = sources(net)
                    if len(driver) != 1 or group_of(driver[0][0]) != group or driver[0][1] != "GCLK":
                        faults["spare flop clocks not on the gate of their group"].append(f"{name}/{pin} on {net}")
                elif direction == "INPUT":
                    driver = sources(net)
                    tie = "HI" if pin in high_pins else "LO"
                    if len(driver) != 1 or group_of(driver[0][0]) != group or driver[0][1] != tie:
                        faults["spare inputs not on a tie net of their group"].append(f"{name}/{pin} on {net}")
                elif direction == "OUTPUT" and net is not None:
                    loads = [(inst, load) for inst, load in nets[net] if (inst, load) != (name, pin)]
                    if pin == "GCLK":
                        beyond = [f"{inst}/{load}" for inst, load in loads if inst == "PIN" or group_of(inst) != group
                                  or load != "CLK" or "GCLK" in kinds[components[inst]["master"]]]
                        if beyond:
                            faults["spare gate outputs beyond the flop clocks of their group"].append(f"{name}/{pin} to {beyond[0]}")
                    else:
                        faults["spare outputs wired"].append(f"{name}/{pin} on {net}")
    inputs = sum(1 for cells in groups.values() for n in cells if n not in named
                 for d, u in kinds[components[n]["master"]].values() if d == "INPUT" and u not in ("POWER", "GROUND"))
    say(f"{inputs} spare inputs checked against their group's ties, gate and the {clock} tree")
    for fault, found in faults.items():
        if found:
            miss(f"{len(found)} {fault}, such as {', '.join(found[:3])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--floorplan-log")
    parser.add_argument("--pin-order")
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--settings", default="blocks/eliasite_srch/setup.tcl", help="the block's flow settings")
    parser.add_argument("--spare-settings", default="blocks/eliasite_srch/spares.tcl", help="the block's spare settings")
    parser.add_argument("--spare-area-budget", type=float, required=True, help="um2")
    parser.add_argument("--spares-only", action="store_true", help="check the spares alone, as on a routed DEF")
    parser.add_argument("--change-table", help="a metal-only change's spare table (CSV), to judge --def against --base-def")
    parser.add_argument("--base-def", help="the layout that the change starts from")
    args = parser.parse_args()
    if (args.change_table is None) != (args.base_def is None):
        parser.error("--change-table and --base-def go together")
    if not args.spares_only:
        missing = [option for option in ("floorplan_def", "floorplan_log", "pin_order", "tech_lef") if getattr(args, option) is None]
        if missing:
            parser.error(f"the whole check needs --{', --'.join(m.replace('_', '-') for m in missing)}")

    say(f"reading {args.def_path}")
    design = parse_def(args.def_path)
    sizes, macro_pins, kinds = parse_lef_sizes(args.macro_lefs + [args.cell_lef])
    components = design["components"]
    for name, comp in components.items():
        if comp["master"] not in sizes:
            fail_input(f"no LEF size for {comp['master']} ({name})")
        if comp["x"] is None:
            miss(f"{name} is not placed")

    # Find the spare groups by the block's prefix
    prefix = setting(args.settings, r"^set flow\(spare_prefix\) (\S+)", "flow(spare_prefix)")
    spare_name = re.compile(rf"^({re.escape(prefix)}\d+)_")

    def group_of(name):
        found = spare_name.match(name)
        return found.group(1) if found else None

    # Map every instance pin to its net
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    macros, boxes = macro_boxes(components, sizes)

    if not args.spares_only:
        read(args.tech_lef)
        check_utilization(args, design, sizes)
        check_macros(design, sizes, macro_pins, macros, boxes)
        check_channels(design, sizes, macros, boxes, group_of)
        check_pins(args, design)
        check_layers(args, design)
        check_scan(design, pin_net, group_of)
    change = None
    if args.change_table:
        say(f"reading the base {args.base_def}")
        change = check_change(args, design, parse_def(args.base_def), kinds, group_of)
    check_spares(args, design, sizes, kinds, macros, boxes, pin_net, group_of, change)

    if misses:
        say(f"FAIL: {len(misses)} misses")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
