#!/usr/bin/env python3
"""Outline comparison record"""

import argparse
import hashlib
import json
import os
import re
import sys
import textwrap

OUTLINES = ("base", "reduced")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PLANNED_PARTITION_CELLS = 23000
PLANNED_SPINE_CELLS = 13000
PLANNED_PLACED_CELLS = 197000
PARTITIONS = 8

# Figures that a level may lack; every other figure must be in its report
OPTIONAL = {"power_mw", "ir_drop_pct", "ir_drop_mv"}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(\s.*)?;\s*$")
COMPONENT_PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
NETLIST_INSTANCE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\(\s*$")

# Rotation of a pin's shape by its orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


def say(text):
    print(f"compare_outlines: {text}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(need_file(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off reports

class Run:
    def __init__(self, folder, expected_name):
        self.folder = folder
        path = need_file(os.path.join(folder, "report.json"))
        say(f"reading {path}")
        try:
            with open(path) as handle:
                self.report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path} is not JSON: {error}")
        self.path = path
        for key in ("name", "verdict", "figures", "checks", "inputs"):
            if key not in self.report:
                raise Failure(f"{path} has no {key}")
        self.name = self.report["name"]
        if self.name != expected_name:
            raise Failure(f"{path} is the run of {self.name}, expected {expected_name}")
        self.figures = self.report["figures"]
        self.checks = self.report["checks"]

    def figure(self, key):
        value = self.figures.get(key)
        if value is None:
            if key in OPTIONAL:
                return None
            raise Failure(f"{self.path} has no figure {key}")
        if not isinstance(value, (int, float)):
            raise Failure(f"{self.path}: figure {key} is {value!r}, not a number")
        return value

    def check(self, name):
        if name not in self.checks:
            raise Failure(f"{self.path} has no check {name}")
        return self.checks[name]

    def item(self, check, item):
        for entry in self.check(check).get("items", []):
            if entry.get("name") == item:
                return entry
        raise Failure(f"{self.path}: check {check} has no item {item}")

    def item_value(self, check, item, unit):
        text = self.item(check, item).get("text", "")
        match = re.match(r"\s*(-?[\d.]+)\s*" + re.escape(unit), text)
        if not match:
            raise Failure(f"{self.path}: item {check} {item} gives no value in {unit}: {text!r}")
        return float(match.group(1))

    def input_hash(self, suffix):
        keys = [key for key in self.report["inputs"] if key.endswith(suffix)]
        if len(keys) != 1:
            raise Failure(f"{self.path} records {len(keys)} inputs ending in {suffix}, expected one")
        return keys[0], self.report["inputs"][keys[0]]

    def open_checks(self):
        return [name for name, check in self.checks.items() if check.get("status") not in ("pass", "n/a")]


def required_figures(level):
    keys = ["die_width_um", "die_height_um", "die_area_um2", "utilisation_pct", "clock_skew_ns", "wire_length_um",
            "vias", "router_violations", "drc_violations", "logic_cells", "registers", "placed_cells",
            "cell_area_um2"]
    if level == "pipe":
        keys += ["core_width_um", "core_height_um"]
    else:
        keys += ["all_levels_cells"]
    for mode in MODES:
        for check in ("setup", "hold"):
            keys += [f"{check}_slack_{mode}_{corner}_ns" for corner in CORNERS]
    for clock in ["clk_core"] + (["clk_reg"] if level == "top" else []):
        keys += [f"clock_arrival_{clock}_func_{corner}_ns" for corner in CORNERS]
    return keys


# Layout files

def read_def(path, partition_master=None):
    """Counts of a DEF's components by master, its logic instances, partition places and signal pins."""
    say(f"reading {need_file(path)}")
    units = None
    die = None
    masters = {}
    instances = {}
    places = []
    pins = {}
    section = None
    pin = None
    done = set()
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                elif units is None and UNITS.match(line):
                    units = int(UNITS.match(line).group(1))
                elif die is None and DIE.match(line):
                    die = tuple(int(value) for value in DIE.match(line).groups())
                continue
            if line.startswith("END "):
                done.add(section)
                section = None
                if {"components", "pins"} <= done:
                    break
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if not match:
                    raise Failure(f"{path}: unparsed line in COMPONENTS: {line.strip()}")
                name, master = match.group(1).replace("\\", ""), match.group(2)
                masters[master] = masters.get(master, 0) + 1
                if master == partition_master:
                    place = COMPONENT_PLACE.search(line)
                    if not place:
                        raise Failure(f"{path}: partition {name} is not placed")
                    places.append((int(place.group(2)), int(place.group(3))))
                if kind_of(master) not in ("fill", "tap"):
                    instances[name] = master
            else:
                start = PIN_START.match(line)
                if start:
                    pin = {"name": start.group(1).replace("\\", ""), "signal": "USE POWER" not in line
                           and "USE GROUND" not in line, "layer": None, "place": None}
                    continue
                if pin is None:
                    continue
                if "USE POWER" in line or "USE GROUND" in line:
                    pin["signal"] = False
                layer = PIN_LAYER.search(line)
                if layer and pin["layer"] is None:
                    pin["layer"] = layer.group(1)
                    pin["box"] = tuple(int(value) for value in layer.groups()[1:])
                place = PIN_PLACE.search(line)
                if place:
                    pin["place"] = (int(place.group(2)), int(place.group(3)), place.group(4))
                if line.rstrip().endswith(";"):
                    if pin["signal"]:
                        pins[pin["name"]] = pin_centre(path, pin)
                    pin = None
    missing = {"components", "pins"} - done
    if missing or units is None or die is None:
        raise Failure(f"{path} has no complete {', '.join(sorted(missing)) or 'header'}")
    return {"units": units, "die": die, "masters": masters, "instances": instances, "places": places, "pins": pins}


def pin_centre(path, pin):
    if pin["layer"] is None or pin["place"] is None:
        raise Failure(f"{path}: pin {pin['name']} has no shape or place")
    x, y, orient = pin["place"]
    if orient not in ORIENT:
        raise Failure(f"{path}: pin {pin['name']} has orientation {orient}")
    x1, y1, x2, y2 = pin["box"]
    corners = [ORIENT[orient](px, py) for px, py in ((x1, y1), (x2, y2))]
    low_x, high_x = sorted(corner[0] for corner in corners)
    low_y, high_y = sorted(corner[1] for corner in corners)
    return {"layer": pin["layer"], "x": x + (low_x + high_x) // 2, "y": y + (low_y + high_y) // 2,
            "box": (x + low_x, y + low_y, x + high_x, y + high_y)}


def kind_of(master):
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("fakeram", "srh_pipe")):
        return "macro"
    if re.match(r"^(S?DFF|SDF|DHL|DLL)", master):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    return "logic"


def kinds(masters):
    counts = {}
    for master, count in masters.items():
        kind = kind_of(master)
        counts[kind] = counts.get(kind, 0) + count
    return counts


def read_netlist(path):
    say(f"reading {need_file(path)}")
    instances = {}
    with open(path) as handle:
        for line in handle:
            match = NETLIST_INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    if not instances:
        raise Failure(f"{path} holds no cell instances")
    return instances


def read_floorplan_log(path):
    with open(need_file(path)) as handle:
        for line in handle:
            match = re.match(r"^flow: core ([\d.]+) x ([\d.]+) um at ([\d.]+)%", line)
            if match:
                return float(match.group(3))
    raise Failure(f"{path} gives no floorplan utilization (flow: core ... at ...%)")


def read_overflow(path):
    areas = {}
    with open(need_file(path)) as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s+(\d+)\s+(\d+)\s*$", line)
            if match:
                areas[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for area in ("west_strip", "spine", "east_strip", "rows"):
        if area not in areas:
            raise Failure(f"{path} has no overflow row for {area}")
    return areas


def read_lines(path, patterns):
    """The first line matching each pattern, in order; a pattern that never matches fails."""
    with open(need_file(path)) as handle:
        lines = [line.rstrip() for line in handle]
    found = []
    position = 0
    for pattern in patterns:
        for index in range(position, len(lines)):
            if re.search(pattern, lines[index]):
                found.append(lines[index])
                position = index + 1
                break
        else:
            raise Failure(f"{path} has no line matching {pattern!r} where expected")
    return found


# Geometry of the top

def floorplan(layout, width_um, height_um):
    units = layout["units"]
    places = layout["places"]
    if len(places) != PARTITIONS:
        raise Failure(f"the top's DEF places {len(places)} partitions, expected {PARTITIONS}")
    width = round(width_um * units)
    height = round(height_um * units)
    columns = sorted({x for x, _ in places})
    rows = sorted({y for _, y in places})
    if len(columns) != 4 or len(rows) != 2:
        raise Failure(f"partitions stand in {len(columns)} columns and {len(rows)} rows, expected 4 and 2")
    x1, y1, x2, y2 = layout["die"]
    channels = [(columns[index + 1] - columns[index] - width) / units for index in range(3)]
    return {
        "channels": channels,
        "west_strip": (columns[0] - x1) / units,
        "east_strip": (x2 - columns[-1] - width) / units,
        "spine": (rows[1] - rows[0] - height) / units,
    }


def compare_pins(base, reduced):
    """Pins per edge of the base layout, and how many keep their place (north: their order)."""
    units = base["units"]
    width, height = base["die"][2], base["die"][3]
    edges = {}
    moved = []
    for name, pin in base["pins"].items():
        x1, y1, x2, y2 = pin["box"]
        edge = "west" if x1 <= 0 else "east" if x2 >= width else "south" if y1 <= 0 else "north" if y2 >= height else "none"
        counts = edges.setdefault(edge, [0, 0])
        counts[0] += 1
        other = reduced["pins"].get(name)
        if other is None:
            moved.append(f"{name} missing")
            continue
        if edge == "north":
            if other["box"][3] < reduced["die"][3]:
                moved.append(f"{name} off the north edge")
            else:
                counts[1] += 1
        elif (other["x"], other["y"], other["layer"]) == (pin["x"], pin["y"], pin["layer"]):
            counts[1] += 1
        else:
            moved.append(f"{name} at {other['x'] / units:.3f} {other['y'] / units:.3f} {other['layer']}, "
                         f"was {pin['x'] / units:.3f} {pin['y'] / units:.3f} {pin['layer']}")
    extra = sorted(set(reduced["pins"]) - set(base["pins"]))
    moved += [f"{name} only in the reduced outline" for name in extra]
    north = [name for name in base["pins"] if name in reduced["pins"]
             and base["pins"][name]["box"][3] >= base["die"][3]]
    order_base = sorted(north, key=lambda name: base["pins"][name]["x"])
    order_reduced = sorted(north, key=lambda name: reduced["pins"][name]["x"])
    if "none" in edges:
        moved.append(f"{edges['none'][0]} base pins on no edge")
    return edges, order_base == order_reduced, moved


def compare_instances(synthesized, base, reduced):
    same = resized = 0
    gone = {outline: 0 for outline in OUTLINES}
    gone_kinds = {outline: {} for outline in OUTLINES}
    for name, master in synthesized.items():
        here = {"base": base["instances"].get(name), "reduced": reduced["instances"].get(name)}
        for outline in OUTLINES:
            if here[outline] is None:
                gone[outline] += 1
                kind = kind_of(master)
                gone_kinds[outline][kind] = gone_kinds[outline].get(kind, 0) + 1
        if here["base"] is None or here["reduced"] is None:
            continue
        if here["base"] == here["reduced"]:
            same += 1
        else:
            resized += 1
    return {"synthesized": len(synthesized), "same": same, "resized": resized, "gone": gone, "gone_kinds": gone_kinds}


# Table formatting

def number(value, digits=0, sign=False):
    text = f"{value:{'+' if sign else ''},.{digits}f}"
    return "0" if sign and float(text.replace(",", "")) == 0 else text


def row(label, base, reduced, digits=0, sign=False, scale=1.0, change=True):
    """A table row from one number or a list of numbers an outline."""
    base_values = base if isinstance(base, (list, tuple)) else [base]
    reduced_values = reduced if isinstance(reduced, (list, tuple)) else [reduced]
    if any(value is None for value in base_values + reduced_values):
        return row_text(label, *(" / ".join("not measured" if value is None else number(value * scale, digits, sign)
                                            for value in values) for values in (base_values, reduced_values)), "not compared")
    cells = [" / ".join(number(value * scale, digits, sign) for value in values)
             for values in (base_values, reduced_values)]
    difference = ""
    if change:
        deltas = [(there - here) * scale for here, there in zip(base_values, reduced_values)]
        difference = "same" if all(round(delta, digits) == 0 for delta in deltas) else \
            " / ".join(number(delta, digits, True) for delta in deltas)
    return [label] + cells + [difference]


def row_text(label, base, reduced, change=""):
    return [label, base, reduced, change]


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        if not str(line[0]).strip():
            raise Failure(f"table row without a label: {line}")
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Record

def level_rows(runs, layouts, level):
    """Figures of one level in both outlines, in the order of the record's tables."""
    base, reduced = runs["base"], runs["reduced"]
    rows = []

    def both(key):
        return base.figure(key), reduced.figure(key)

    def corners(run, pattern):
        return [run.figure(pattern.format(corner=corner)) for corner in CORNERS]

    rows.append(row("die width x height (um)", [base.figure("die_width_um"), base.figure("die_height_um")],
                    [reduced.figure("die_width_um"), reduced.figure("die_height_um")], 2))
    rows[-1][1] = rows[-1][1].replace(" / ", " x ")
    rows[-1][2] = rows[-1][2].replace(" / ", " x ")
    rows[-1][3] = rows[-1][3].replace(" / ", " x ")
    rows.append(row("die area (um2)", *both("die_area_um2")))
    if level == "pipe":
        rows.append(row("core width x height (um)", [base.figure("core_width_um"), base.figure("core_height_um")],
                        [reduced.figure("core_width_um"), reduced.figure("core_height_um")], 2))
        for cell in range(1, 4):
            rows[-1][cell] = rows[-1][cell].replace(" / ", " x ")
        rows.append(row("utilization at the floorplan (%)", layouts["base"]["floorplan_pct"],
                        layouts["reduced"]["floorplan_pct"], 1))
        rows.append(row("utilization routed (%)", *both("utilisation_pct"), 1))
    else:
        rows.append(row("utilization routed, partitions as macros (%)", *both("utilisation_pct"), 1))
        plans = layouts["base"]["floorplan"], layouts["reduced"]["floorplan"]
        rows.append(row("channels between partitions (um)", plans[0]["channels"], plans[1]["channels"], 2))
        rows.append(row("spine height (um)", plans[0]["spine"], plans[1]["spine"], 2))
        rows.append(row("west and east strips (um)", [plans[0]["west_strip"], plans[0]["east_strip"]],
                        [plans[1]["west_strip"], plans[1]["east_strip"]], 2))

    for mode in MODES:
        for check in ("setup", "hold"):
            pattern = f"{check}_slack_{mode}_{{corner}}_ns"
            rows.append(row(f"{check} slack, {mode}, SS / TT / FF (ps)", corners(base, pattern),
                            corners(reduced, pattern), 1, True, 1000.0))
    clocks = ["clk_core"] + (["clk_reg"] if level == "top" else [])
    for clock in clocks:
        skews = [[run.item_value("clocks", f"port_skew/func/{corner}/{clock}", "ns") for corner in CORNERS]
                 for run in (base, reduced)]
        rows.append(row(f"port-register skew, {clock}, SS / TT / FF (ps)", *skews, 1, False, 1000.0))
    for clock in clocks:
        pattern = f"clock_arrival_{clock}_func_{{corner}}_ns"
        rows.append(row(f"insertion delay, {clock}, SS / TT / FF (ps)", corners(base, pattern),
                        corners(reduced, pattern), 1, False, 1000.0))
    rows.append(row("clock skew at SS (ps)", *both("clock_skew_ns"), 1, False, 1000.0))

    rows.append(row("power at the workload (mW)", *both("power_mw"), 1))
    rows.append(row("IR drop, worst rail (%)", *both("ir_drop_pct"), 2))

    rows.append(row("wire length (um)", *both("wire_length_um")))
    rows.append(row("vias", *both("vias")))
    if level == "pipe":
        rows.append(row("global-route overflow (tracks)", layouts["base"]["overflow"], layouts["reduced"]["overflow"]))
    else:
        totals = [sum(sum(pair) for pair in layouts[outline]["overflow"].values()) for outline in OUTLINES]
        rows.append(row("global-route overflow (tracks)", *totals))
        for area, label in (("spine", "spine"), ("east_strip", "east strip"), ("west_strip", "west strip"),
                            ("rows", "partition rows")):
            rows.append(row(f"overflow in the {label}, H / V (tracks)", list(layouts["base"]["overflow"][area]),
                            list(layouts["reduced"]["overflow"][area])))
    rows.append(row("router violations", *both("router_violations")))
    rows.append(row("DRC violations", *both("drc_violations")))

    rows.append(row("synthesized cells, buffers and ties aside", *both("logic_cells")))
    rows.append(row("registers", *both("registers")))
    rows.append(row("placed cells, no fill or tap", *both("placed_cells")))
    counted = [kinds(layouts[outline]["def"]["masters"]) for outline in OUTLINES]
    for kind in ("buffer", "inverter", "register", "clock gate", "logic", "tap", "fill", "macro"):
        label = {"buffer": "buffers and delay cells", "inverter": "inverters", "register": "registers placed",
                 "clock gate": "clock gates", "logic": "other logic cells", "tap": "tap cells",
                 "fill": "fill cells", "macro": "macros" if level == "pipe" else "macros (partitions)"}[kind]
        rows.append(row(f"{label} in the DEF", counted[0].get(kind, 0), counted[1].get(kind, 0)))
    rows.append(row("cell area, no fill or tap (um2)", *both("cell_area_um2")))
    return rows


def prose(*sentences):
    return textwrap.fill(" ".join(sentences), width=79, break_on_hyphens=False)


def literal(lines):
    here = os.getcwd() + os.sep
    return ["    " + line.replace(here, "") for line in lines]


def write_record(runs, layouts, netlists, pins, checks_text, cells):
    pipe, top = runs["pipe"], runs["top"]
    out = []
    title = "Outline change: base and reduced outlines"
    out += [title, "=" * len(title), ""]
    out += [prose(
        "Portlaw-SRH is delivered in two outlines from one RTL. The reduced outline gives up a strip along the",
        "north edge of the block. Each partition is shorter and the spine moves down by one partition's loss,",
        "while west, south and east pins stay where they were and north pins keep their order on the new edge.",
        "This record compares the two outlines figure by figure. It is generated by",
        "``scripts/compare_outlines.py`` through ``make outline-record`` from the sign-off runs and layout",
        "folders below, so you should rerun the target rather than edit this file."), ""]

    out += ["Runs", "----", ""]
    rows = []
    for level, label in (("pipe", "srh_pipe"), ("top", "srh_top")):
        for outline in OUTLINES:
            run = runs[level][outline]
            left = run.open_checks()
            rows.append([f"{label}, {outline}", f"``{run.folder}``", run.report["verdict"],
                         ", ".join(left) if left else "none"])
    out += [table(["level and outline", "sign-off run", "verdict", "checks not passed"], rows), ""]
    out += [prose(
        "The routed DEFs and synthesized netlists read here are the files that each run recorded as its",
        "inputs, by their hashes. Slacks, skews and power rest on the SRAMs' typical-only timing view and",
        "are estimates."), ""]

    out += ["Partition", "---------", ""]
    out += [table(["figure", "base", "reduced", "change"], level_rows(pipe, layouts["pipe"], "pipe")), ""]
    out += [prose(
        "The floorplan utilization is the one that the floorplan stage sized the core for",
        "(``logs/floorplan.log``). The routed figure is sign-off's, over standard cells, taps and macros.",
        "Overflow is the total of the router's final congestion table in the global-route stage's log",
        "(``logs/grt.log``)."), ""]

    out += ["Top", "---", ""]
    out += [table(["figure", "base", "reduced", "change"], level_rows(top, layouts["top"], "top")), ""]
    out += [prose(
        "Channels, spine and strips are measured between the partitions' placements in the top's routed",
        "DEF. Overflow is read from the global-route stage's ``reports/8_global_route.overflow.rpt``, and the",
        "ECO's own routes are not counted. The top's IR drop is sign-off's static drop from the bumps, and",
        "each partition's own drop, from its own run, comes on top of it."), ""]

    out += ["Netlists", "--------", ""]
    out += [prose(
        "The RTL does not change with the outline, and both outlines are built from the same synthesized",
        "netlists. The hashes below are those recorded by each sign-off run, and the files in the layout",
        "folders still have them."), ""]
    rows = []
    for label, entry in netlists["synthesized"]:
        rows.append([label, f"``{entry['path']}``", f"``{entry['hash'][:16]}``"])
    out += [table(["netlist", "file", "sha256 (first 16 digits)"], rows), ""]
    out += [prose(netlists["summary"]), ""]
    out += [prose(
        "Layout then changes the netlist in each outline on its own. Scan flops replace the registers, the",
        "clock tree adds buffers and inverters, and repair resizes cells and adds buffers for slew,",
        "capacitance, setup and hold. The synthesized instances are compared by name between the two",
        "outlines' routed DEFs:"), ""]
    rows = []
    for label, level in (("srh_pipe", "pipe"), ("srh_top", "top")):
        compared = netlists["instances"][level]
        rows.append([label, number(compared["synthesized"]), number(compared["same"]), number(compared["resized"]),
                     f"{number(compared['gone']['base'])} / {number(compared['gone']['reduced'])}"])
    out += [table(["level", "synthesized instances", "same cell in both", "other cell in one outline",
                   "removed, base / reduced"], rows), ""]
    removed = []
    for outline in OUTLINES:
        counts = netlists["instances"]["pipe"]["gone_kinds"][outline]
        plural = {"inverter": "inverters", "logic": "logic cells", "buffer": "buffers", "register": "registers",
                  "clock gate": "clock gates", "macro": "macros"}
        kinds_text = " and ".join(f"{number(count)} {plural.get(kind, kind)}"
                                  for kind, count in sorted(counts.items())) or "none"
        removed.append(f"{kinds_text} in the {outline} outline")
    out += [prose(
        "A cell of another drive strength or threshold voltage counts as another cell. The instances",
        f"that the partition's repair removed or merged are {removed[0]}, and {removed[1]}."), ""]
    out += [prose(
        "Every routed netlist is proved equal to its synthesized netlist (equiv) and to the RTL (rtl) by the",
        "sign-off run of its own outline, with ``scan_en`` at 0:"), ""]
    rows = []
    for level, label in (("pipe", "srh_pipe"), ("top", "srh_top")):
        for outline in OUTLINES:
            run = runs[level][outline]
            for check in ("equiv", "rtl"):
                rows.append([f"{label}, {outline}", check, run.check(check).get("status"),
                             run.item(check, "outputs").get("text", ""), run.item(check, "registers").get("text", "")])
    out += [table(["run", "check", "status", "outputs", "registers"], rows), ""]

    out += ["Kept edges", "----------", ""]
    edges, in_order, moved = pins
    rows = []
    total = [0, 0]
    for edge in ("west", "south", "east", "north"):
        count, kept = edges.get(edge, [0, 0])
        total[0] += count
        total[1] += kept
        rule = "same place and layer" if edge != "north" else "order kept" if in_order else "order changed"
        rows.append([edge, number(count), number(kept), rule])
    rows.append(["all", number(total[0]), number(total[1]), ""])
    out += [prose(
        "The signal pins of the two top layouts were compared pin by pin, from the PINS of each run's routed",
        "DEF. A west, south or east pin is kept when its centre and layer are exactly those of the base",
        "outline, and a north pin when it lies on the reduced north edge in the base outline's order from",
        "west to east."), "", table(["edge", "pins", "kept", "rule"], rows), ""]
    if moved:
        out += [prose(f"{len(moved)} pins were not kept, for example {'; '.join(moved[:3])}."), ""]
    out += ["``make top-check-outlines`` checks the same on the pin stage's databases::", ""]
    out += literal(checks_text["top"]) + [""]
    out += ["``make pipe-check-outline PIPE_OUTLINE=reduced`` compares the routed partitions::", ""]
    out += literal(checks_text["pipe"]) + [""]

    out += ["Cell count", "----------", ""]
    out += [prose(
        "The specification estimates about 197,000 placed cells, from eight partitions of 23,000 cells and",
        "a spine of 13,000. The placed counts below are the routed layouts' own without fill and tap cells",
        "(sign-off's placed_cells, which the DEFs above confirm), next to the synthesized counts",
        "(logic_cells, buffers and ties aside). The 64 SRAMs are counted in neither."), ""]
    rows = []
    for outline in OUTLINES:
        counts = cells[outline]
        rows.append([outline, number(counts["pipe_synth"]), number(counts["top_synth"]),
                     number(counts["synth_total"]), number(counts["pipe_placed"]), number(counts["top_placed"]),
                     number(counts["placed_total"])])
    rows.append(["estimate", number(PLANNED_PARTITION_CELLS), number(PLANNED_SPINE_CELLS),
                 number(PARTITIONS * PLANNED_PARTITION_CELLS + PLANNED_SPINE_CELLS), "", "",
                 f"about {number(PLANNED_PLACED_CELLS)}"])
    out += [table(["outline", "partition, synth", "spine, synth", "all levels, synth", "partition, placed",
                   "top, placed", "all levels, placed"], rows), ""]
    base, reduced = cells["base"], cells["reduced"]
    out += [prose(
        "Each total is eight times the partition plus the top. Sign-off's all_levels_cells figure reads",
        f"{number(base['all_levels'])} in the base top's run and {number(reduced['all_levels'])} in the reduced",
        f"one. It counts the synthesized cells of every level, not the placed ones. {cells['all_levels_note']}"),
        ""]
    out += [prose(
        "The first synthesis counted 10,481 cells a partition at the planned two binding-SID stages and",
        "6,892 at one (``pipe-synth-01``). The partition is under half its estimate because its tables are",
        "held in the eight SRAMs and its logic maps to few cells. Of the 10,481, 2,750 are registers and",
        "2,972 are inverters, most of them on a register's output, because the kit's flop has only an",
        "inverted one. The selects and the two merge crossbars map to wide AND-OR cells of up to eight inputs",
        "(2,921 of AO221, AO32, AO332 and OA332), each of which does the work of several two-input gates. By",
        "the synthesis cell reports of both counts, each binding-SID stage adds 3,589 cells: 869 registers,",
        "992 inverters and about 1,530 AND-OR cells, most of them its crossbar. Nothing was added or removed",
        "to meet the estimate, and the specification's floorplan was sized from the measured count."), ""]
    out += [prose(
        f"The spine synthesizes to {number(base['top_synth'])} cells, close to its estimate. Its layout holds",
        f"{number(base['top_placed'])} in the base outline and {number(reduced['top_placed'])} in the reduced one,",
        "because the clock tree, repair and hold fixing add buffers, delay cells and inverters along the bits",
        "that cross the die from edge to edge (the top table gives them by kind). The partition's layout adds",
        f"{number(base['pipe_placed'] - base['pipe_synth'])} cells in the base outline and",
        f"{number(reduced['pipe_placed'] - reduced['pipe_synth'])} in the reduced one. In the base outline the",
        f"placed total is {base['placed_total'] / PLANNED_PLACED_CELLS:.0%} of the estimate and the synthesized",
        f"total {base['synth_total'] / PLANNED_PLACED_CELLS:.0%}."), ""]
    if moved or not in_order:
        out += ["Not kept", "--------", "", prose(
            f"{len(moved)} pins moved or are missing, so the outline change is not delivered as it stands."), ""]
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare the base and reduced outlines")
    for level in ("pipe", "top"):
        for outline in OUTLINES:
            parser.add_argument(f"--{level}-{outline}-run", required=True)
            parser.add_argument(f"--{level}-{outline}-build", required=True)
        parser.add_argument(f"--{level}-check-log", required=True)
    for outline in OUTLINES:
        parser.add_argument(f"--pipe-{outline}-overflow", required=True)
    parser.add_argument("--top-synth", required=True)
    # The top's layout folder under its build: entry for release 1.1, eco for release 1.0. The top's run also
    # records the frozen check's start, release 1.0's ECO DEF, which the layout's folder tells apart.
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    options = vars(args)

    try:
        names = {("pipe", "base"): "srh_pipe", ("pipe", "reduced"): "srh_pipe_reduced",
                 ("top", "base"): "srh_top", ("top", "reduced"): "srh_top_reduced"}
        runs = {level: {outline: Run(options[f"{level}_{outline}_run"], names[(level, outline)])
                        for outline in OUTLINES} for level in ("pipe", "top")}
        for level in runs:
            for outline in OUTLINES:
                for key in required_figures(level):
                    runs[level][outline].figure(key)

        # Read each run's layout, after checking it against the hash that the run recorded
        layouts = {"pipe": {}, "top": {}}
        for level in ("pipe", "top"):
            for outline in OUTLINES:
                run = runs[level][outline]
                build = options[f"{level}_{outline}_build"]
                suffix = f"/{options['top_layout']}/final.def" if level == "top" else "final.def"
                key, recorded = run.input_hash(suffix)
                path = os.path.join(build, key.split("/", 2)[2])
                say(f"hashing {path}")
                if sha256(path) != recorded:
                    raise Failure(f"{path} is not the layout that {run.path} judged ({key})")
                master = "srh_pipe" if level == "top" else None
                layouts[level][outline] = {"def": read_def(path, master), "build": build}
        for outline in OUTLINES:
            pipe_layout = layouts["pipe"][outline]
            pipe_layout["floorplan_pct"] = read_floorplan_log(os.path.join(pipe_layout["build"], "logs", "floorplan.log"))
            # The partition's overflow comes as a number, which make reads from its global-route log.
            value = options[f"pipe_{outline}_overflow"].strip()
            if not re.fullmatch(r"\d+", value):
                raise Failure(f"partition overflow in the {outline} outline is {value!r}, not a count of tracks")
            pipe_layout["overflow"] = int(value)
            top_layout = layouts["top"][outline]
            top_layout["overflow"] = read_overflow(os.path.join(top_layout["build"], "reports", "8_global_route.overflow.rpt"))
            pipe_run = runs["pipe"][outline]
            top_layout["floorplan"] = floorplan(top_layout["def"], pipe_run.figure("die_width_um"),
                                                pipe_run.figure("die_height_um"))

        # Compare the synthesized netlists
        netlists = {"synthesized": [], "instances": {}}
        pipe_paths = {}
        for outline in OUTLINES:
            run = runs["pipe"][outline]
            key, recorded = run.input_hash("1_synth.v")
            path = os.path.join(options[f"pipe_{outline}_build"], "1_synth.v")
            if sha256(path) != recorded:
                raise Failure(f"{path} is not the netlist that {run.path} judged ({key})")
            pipe_paths[outline] = path
            netlists["synthesized"].append((f"srh_pipe, {outline}", {"path": key, "hash": recorded}))
        top_hashes = {outline: runs["top"][outline].input_hash("1_synth.v") for outline in OUTLINES}
        if sha256(args.top_synth) != top_hashes["base"][1]:
            raise Failure(f"{args.top_synth} is not the netlist that {runs['top']['base'].path} judged")
        netlists["synthesized"].append(("srh_top, both", {"path": top_hashes["base"][0], "hash": top_hashes["base"][1]}))
        same_pipe = netlists["synthesized"][0][1]["hash"] == netlists["synthesized"][1][1]["hash"]
        same_top = top_hashes["base"] == top_hashes["reduced"]
        rtl = [{key: value for key, value in runs[level][outline].report["inputs"].items() if key.startswith("rtl/")}
               for level in ("pipe", "top") for outline in OUTLINES]
        same_rtl = rtl[0] == rtl[1] and rtl[2] == rtl[3] and all(
            rtl[2].get(key) == value for key, value in rtl[0].items())
        parts = []
        parts.append("The two outlines' partition netlists are the same file content"
                     if same_pipe else "The two outlines' partition netlists differ")
        parts.append("both top runs read the one top netlist" if same_top else "the two top runs read different netlists")
        parts.append(f"and every run read the same {len(rtl[2])} RTL files" if same_rtl
                     else "and the runs read different RTL")
        netlists["summary"] = f"{parts[0]}, {parts[1]}, {parts[2]}."
        if not (same_pipe and same_top and same_rtl):
            raise Failure(netlists["summary"])
        synthesized_pipe = read_netlist(pipe_paths["base"])
        synthesized_top = read_netlist(args.top_synth)
        netlists["instances"]["pipe"] = compare_instances(synthesized_pipe, layouts["pipe"]["base"]["def"],
                                                          layouts["pipe"]["reduced"]["def"])
        netlists["instances"]["top"] = compare_instances(synthesized_top, layouts["top"]["base"]["def"],
                                                         layouts["top"]["reduced"]["def"])

        # Compare the kept edges
        pins = compare_pins(layouts["top"]["base"]["def"], layouts["top"]["reduced"]["def"])
        checks_text = {
            "top": read_lines(args.top_check_log, [
                r"^check_pins: ok\s+\d+ pins on their edges", r"^check_pins: passed",
                r"^check_pins: ok\s+\d+ pins on their edges",
                r"^check_pins: ok\s+west, south and east pins at the same place",
                r"^check_pins: ok\s+\d+ north pins in the same order", r"^check_pins: passed",
                r"check_pins caught moved pins"]),
            "pipe": read_lines(args.pipe_check_log, [
                r"^check_floorplan: comparing", r"^check_floorplan: width:", r"^check_floorplan: height:",
                r"^check_floorplan: macro row:", r"^check_floorplan: south pins:", r"^check_floorplan: PASS"]),
        }

        # Count the cells of all levels
        cells = {}
        for outline in OUTLINES:
            pipe_run, top_run = runs["pipe"][outline], runs["top"][outline]
            counts = {
                "pipe_synth": pipe_run.figure("logic_cells"), "top_synth": top_run.figure("logic_cells"),
                "pipe_placed": pipe_run.figure("placed_cells"), "top_placed": top_run.figure("placed_cells"),
                "all_levels": top_run.figure("all_levels_cells"),
            }
            counts["synth_total"] = PARTITIONS * counts["pipe_synth"] + counts["top_synth"]
            counts["placed_total"] = PARTITIONS * counts["pipe_placed"] + counts["top_placed"]
            for level, key in (("pipe", "pipe_placed"), ("top", "top_placed")):
                layout = kinds(layouts[level][outline]["def"]["masters"])
                own = sum(count for kind, count in layout.items() if kind not in ("fill", "tap", "macro"))
                if own != counts[key]:
                    raise Failure(f"the {outline} {level} DEF holds {own} cells without fill, taps and macros, "
                                  f"sign-off counts {counts[key]}")
            cells[outline] = counts
        matches = all(cells[outline]["all_levels"] == cells[outline]["synth_total"] for outline in OUTLINES)
        cells["all_levels_note"] = ("It equals eight partitions' synthesized count plus the spine's."
                                    if matches else "It differs from eight partitions' synthesized count plus the spine's.")
        for outline in OUTLINES:
            say(f"{outline}: {cells[outline]['placed_total']} placed cells in all levels, "
                f"{cells[outline]['synth_total']} synthesized")

        text = write_record(runs, layouts, netlists, pins, checks_text, cells)
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    except OSError as error:
        say(f"FAIL {error}")
        return 1

    temporary = args.output + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.output)
    say(f"wrote {args.output}")
    edges, in_order, moved = pins
    if moved or not in_order:
        say(f"FAIL {len(moved)} pins not kept, north order {'kept' if in_order else 'changed'}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
