#!/usr/bin/env python3
"""Kit setup for the flow, generated from the installed sky130A kit."""

import argparse
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / os.environ.get("PDK", "sky130A")
CELLS = KIT / "libs.ref" / "sky130_fd_sc_hd"
SRAMS = KIT / "libs.ref" / "sky130_sram_macros"
OPENLANE = KIT / "libs.tech" / "openlane"

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95", "tt_025C_1v80"]
RC_RULES = {"ss_100C_1v60": "max", "ff_n40C_1v95": "min", "tt_025C_1v80": "nom"}
MACRO_ANTENNA_GATE_AREA = 0.06

# Routing layers in the order of the extraction rules (rule layer 1 is li1)
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIAS = ["mcon", "via", "via2", "via3", "via4"]

SITE = "unithd"
TAP_CELL = "sky130_fd_sc_hd__tapvpwrvgnd_1"
TIE_CELL = "sky130_fd_sc_hd__conb_1"
DIODE_CELL = "sky130_fd_sc_hd__diode_2"
FILL_CELLS = ["sky130_fd_sc_hd__fill_1", "sky130_fd_sc_hd__fill_2",
              "sky130_fd_sc_hd__fill_4", "sky130_fd_sc_hd__fill_8"]
CLOCK_ROOT = "sky130_fd_sc_hd__clkbuf_16"
CLOCK_BUFFERS = ["sky130_fd_sc_hd__clkbuf_2", "sky130_fd_sc_hd__clkbuf_4",
                 "sky130_fd_sc_hd__clkbuf_8", "sky130_fd_sc_hd__clkbuf_16"]
CLOCK_INVERTERS = ["sky130_fd_sc_hd__clkinv_1", "sky130_fd_sc_hd__clkinv_2",
                   "sky130_fd_sc_hd__clkinv_4", "sky130_fd_sc_hd__clkinv_8",
                   "sky130_fd_sc_hd__clkinv_16"]

# Cells that only synthesis leaves alone: clock-tree cells, delay cells for hold
# repair, latches and clock gates it could infer on its own, and enable flops,
# whose scan twin (sedfxtp) costs a mux delay on every path through it.
SYNTH_ONLY_DONT_USE = [
    "sky130_fd_sc_hd__clkbuf_*", "sky130_fd_sc_hd__clkinv_*", "sky130_fd_sc_hd__clkinvlp_*",
    "sky130_fd_sc_hd__clkdlybuf4s*", "sky130_fd_sc_hd__dlygate4sd*", "sky130_fd_sc_hd__dlymetal6s*",
    "sky130_fd_sc_hd__dlclkp_*", "sky130_fd_sc_hd__dlx*", "sky130_fd_sc_hd__dlr*",
    "sky130_fd_sc_hd__edfx*", "sky130_fd_sc_hd__sdf*", "sky130_fd_sc_hd__sedf*",
]


def say(text):
    print(f"kit_setup: {text}", flush=True)


def need(path):
    if not path.exists():
        sys.exit(f"kit_setup: missing kit file {path}")
    return path


def read_list(path):
    return [line.split("#")[0].strip() for line in need(path).read_text().splitlines()
            if line.split("#")[0].strip()]


def copy_macro_lef(name, out):
    # Add a gate area to every input pin, so that antenna repair protects the nets into the macro
    text = need(SRAMS / "lef" / f"{name}.lef").read_text()
    pattern = re.compile(r"(\n(\s*)DIRECTION INPUT ;)")
    count = len(pattern.findall(text))
    text = pattern.sub(lambda m: f"{m.group(1)}\n{m.group(2)}ANTENNAGATEAREA {MACRO_ANTENNA_GATE_AREA} ;", text)
    if count == 0:
        sys.exit(f"kit_setup: no input pins found in {name}.lef")
    target = out / "lef" / f"{name}.lef"
    target.write_text(text)
    say(f"{target.name}: ANTENNAGATEAREA {MACRO_ANTENNA_GATE_AREA} on {count} input pins")
    return target


def copy_cell_lef(out):
    # Take the gate area off the diode's pin, which the kit's LEF also gives it. Counted as
    # gate, it lowers every ratio on a net with a diode, and the flow's antenna check then
    # passes nets that break the rule by sign-off's reading of the diode as diffusion alone.
    source = need(CELLS / "lef" / "sky130_fd_sc_hd.lef")
    text = source.read_text()
    cell = re.escape(DIODE_CELL)
    pattern = re.compile(rf"(\nMACRO {cell}\n.*?\n\s*PIN DIODE\n.*?)\n\s*ANTENNAGATEAREA [\d.]+ ;(.*?\nEND {cell}\n)", re.S)
    text, count = pattern.subn(r"\1\2", text)
    if count != 1:
        sys.exit(f"kit_setup: no gate area found on the pin of {DIODE_CELL} in {source.name}")
    target = out / "lef" / source.name
    target.write_text(text)
    say(f"{target.name}: gate area taken off {DIODE_CELL}/DIODE")
    return target


def copy_macro_lib(name, out):
    # Drop the 0.04 ns pin transition limit, which no cell can meet and which stops
    # the flow's design repair; the SDC sets the limit that sign-off holds these pins to
    source = need(SRAMS / "lib" / f"{name}_TT_1p8V_25C.lib")
    text = source.read_text()
    pattern = re.compile(r"\n\s*max_transition\s*:\s*0\.04\s*;")
    count = len(pattern.findall(text))
    if count == 0:
        sys.exit(f"kit_setup: no 0.04 ns limit found in {source.name}")
    text = pattern.sub("", text)
    target = out / "lib" / source.name
    target.write_text(text)
    say(f"{target.name}: removed {count} pin transition limits of 0.04 ns")
    return target


def read_rc_rules(path):
    lines = need(path).read_text().splitlines()
    tables = {}
    index = 0
    while index < len(lines):
        head = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)\s+(\d+)\s*$", lines[index])
        if head:
            dist = re.match(r"DIST count (\d+) width ([\d.]+)", lines[index + 1])
            count = int(dist.group(1))
            rows = [list(map(float, line.split())) for line in lines[index + 2:index + 2 + count]]
            tables[(int(head.group(1)), head.group(2), int(head.group(3)))] = (float(dist.group(2)), rows)
            index += 2 + count
        else:
            index += 1
    return tables


def layer_rc(tables, level, pitch):
    # Whole-wire resistance from the RESOVER table, since the other tables give half a wire's
    width, rows = tables[(level, "RESOVER", 0)]
    resistance = rows[0][3]

    # Capacitance over the layer below: the mean of a wire with one neighbour at a track's
    # spacing and of a lone wire (fringe on both edges, no coupling).
    # Global routes overstate short nets 2.3 times and long nets 1.1 times. The lone wire
    # then overprices the short nets and the one-neighbour wire underprices the long ones,
    # and each put endpoints past the correlation limit on one layout, so the estimate
    # takes the mean of the two.
    below = max(key[2] for key in tables if key[0] == level and key[1] == "OVER")
    width, rows = tables[(level, "OVER", below)]
    spacing = pitch - width
    row = min(rows, key=lambda r: abs(r[0] - spacing))
    capacitance = (row[1] + row[2] + 2 * rows[-1][2]) / 2
    return resistance, capacitance


def via_resistances(tech_lef):
    text = tech_lef.read_text()
    found = {}
    for via in VIAS:
        block = re.search(rf"\nLAYER {via}\s*\n(.*?)\nEND {via}", text, re.S)
        value = re.search(r"RESISTANCE\s+([\d.]+)\s*;", block.group(1)) if block else None
        if not value:
            sys.exit(f"kit_setup: no resistance for {via} in {tech_lef}")
        found[via] = float(value.group(1)) / 1000.0
    return found


def read_tracks(path):
    tracks = {}
    for line in read_list(path):
        layer, axis, offset, pitch = line.split()
        tracks.setdefault(layer, {})[axis] = (float(offset), float(pitch))
    return tracks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--macros", nargs="+", required=True, help="the block's SRAM macros")
    args = parser.parse_args()
    out = Path(args.out)
    for folder in ("lef", "lib"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    # Technology and cell views
    tech_lef = need(CELLS / "techlef" / "sky130_fd_sc_hd__nom.tlef")
    cell_lefs = [os.path.abspath(copy_cell_lef(out)), need(CELLS / "lef" / "sky130_ef_sc_hd.lef")]
    macro_lefs = [copy_macro_lef(name, out) for name in args.macros]
    macro_libs = [copy_macro_lib(name, out) for name in args.macros]
    cell_gds = need(CELLS / "gds" / "sky130_fd_sc_hd.gds")
    macro_gds = [need(SRAMS / "gds" / f"{name}.gds") for name in args.macros]
    layer_map = need(KIT / "libs.tech" / "klayout" / "tech" / "sky130A.map")
    corner_libs = {corner: [need(CELLS / "lib" / f"sky130_fd_sc_hd__{corner}.lib")] + macro_libs
                   for corner in CORNERS}

    # Cells kept out of every step, and those kept out of synthesis only
    dont_use = sorted(set(read_list(OPENLANE / "sky130_fd_sc_hd" / "drc_exclude.cells")
                          + ["sky130_fd_sc_hd__probe_p_8", "sky130_fd_sc_hd__probec_p_8",
                             "sky130_fd_sc_hd__lpflow_*"]))
    (out / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    synth_dont_use = dont_use + SYNTH_ONLY_DONT_USE
    (out / "synth_dont_use.txt").write_text("\n".join(synth_dont_use) + "\n")
    clock_cells = CLOCK_BUFFERS + CLOCK_INVERTERS
    (out / "clock_cells.txt").write_text("\n".join(clock_cells) + "\n")
    say(f"{len(dont_use)} don't-use patterns, {len(synth_dont_use)} in synthesis, {len(clock_cells)} clock cells")

    # Routing tracks
    tracks = read_tracks(OPENLANE / "sky130_fd_sc_hd" / "tracks.info")
    with open(out / "tracks.tcl", "w") as file:
        for layer in LAYERS:
            x_offset, x_pitch = tracks[layer]["X"]
            y_offset, y_pitch = tracks[layer]["Y"]
            file.write(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch}"
                       f" -y_offset {y_offset} -y_pitch {y_pitch}\n")

    # Per-layer RC from the extraction rules, one file for each corner
    vias = via_resistances(tech_lef)
    for corner, rules in RC_RULES.items():
        tables = read_rc_rules(OPENLANE / f"rules.openrcx.sky130A.{rules}.calibre")
        with open(out / f"rc_{corner}.tcl", "w") as file:
            file.write(f"# From rules.openrcx.sky130A.{rules}.calibre; kohm and pF per um\n")
            for level, layer in enumerate(LAYERS, start=1):
                pitch = min(tracks[layer]["X"][1], tracks[layer]["Y"][1])
                resistance, capacitance = layer_rc(tables, level, pitch)
                file.write(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n")
            for via, resistance in vias.items():
                file.write(f"set_layer_rc -via {via} -resistance {resistance:.6g}\n")
            file.write("set_wire_rc -signal -layers {met1 met2 met3 met4}\n")
            file.write("set_wire_rc -clock -layers {met3 met4}\n")
        say(f"rc_{corner}.tcl from the {rules} rules")

    # Settings for Tcl and make
    def tcl_list(items):
        return "{" + " ".join(str(item) for item in items) + "}"

    with open(out / "kit.tcl", "w") as file:
        file.write(f"set kit(tech_lef) {tech_lef}\n")
        file.write(f"set kit(cell_lefs) {tcl_list(cell_lefs)}\n")
        file.write(f"set kit(macro_lefs) {tcl_list(os.path.abspath(p) for p in macro_lefs)}\n")
        for corner, libs in corner_libs.items():
            file.write(f"set kit(libs,{corner}) {tcl_list(os.path.abspath(p) for p in libs)}\n")
            file.write(f"set kit(rc,{corner}) {os.path.abspath(out / f'rc_{corner}.tcl')}\n")
            file.write(f"set kit(rules,{corner}) {OPENLANE / f'rules.openrcx.sky130A.{RC_RULES[corner]}.calibre'}\n")
        file.write(f"set kit(tracks) {os.path.abspath(out / 'tracks.tcl')}\n")
        file.write(f"set kit(dont_use) {tcl_list(dont_use)}\n")
        file.write(f"set kit(clock_buffers) {tcl_list(CLOCK_BUFFERS)}\n")
        file.write(f"set kit(clock_root) {CLOCK_ROOT}\n")
        file.write(f"set kit(site) {SITE}\n")
        file.write(f"set kit(tap_cell) {TAP_CELL}\n")
        file.write(f"set kit(tie_cell) {TIE_CELL}\n")
        file.write(f"set kit(diode_cell) {DIODE_CELL}\n")
        file.write(f"set kit(fill_cells) {tcl_list(FILL_CELLS)}\n")
        file.write(f"set kit(macros) {tcl_list(args.macros)}\n")

    with open(out / "kit.mk", "w") as file:
        file.write(f"KIT_TECH_LEF := {tech_lef}\n")
        file.write(f"KIT_CELL_LEFS := {' '.join(map(str, cell_lefs))}\n")
        file.write(f"KIT_MACRO_LEFS := {' '.join(os.path.abspath(p) for p in macro_lefs)}\n")
        for corner, libs in corner_libs.items():
            file.write(f"KIT_LIBS_{corner} := {' '.join(os.path.abspath(p) for p in libs)}\n")
        file.write(f"KIT_SYNTH_DONT_USE := {os.path.abspath(out / 'synth_dont_use.txt')}\n")
        file.write(f"KIT_CELL_GDS := {cell_gds}\n")
        file.write(f"KIT_MACRO_GDS := {' '.join(map(str, macro_gds))}\n")
        file.write(f"KIT_LAYER_MAP := {layer_map}\n")
    say(f"wrote {out}/kit.tcl and {out}/kit.mk")


if __name__ == "__main__":
    main()
