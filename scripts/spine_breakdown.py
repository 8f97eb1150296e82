#!/usr/bin/env python3
"""Spine breakdown tables"""

import argparse
import csv
import hashlib
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

OUTLINES = ("base", "reduced")
KINDS = ("buffer", "delay", "inverter", "register", "clock gate", "logic")
CLASSES = ("descriptor", "result", "broadcast", "register port", "scan", "reset", "other")
LANES = ("0", "1", "2", "3", "4", "5", "6", "7", "several", "none")
STAGE_NAMES = {
    "2_floorplan": "synthesis", "4_scan": "scan swap", "5_global_place": "global placement",
    "5_stitch": "scan stitch", "6_detail_place": "detailed placement", "7_cts": "clock tree",
    "8_global_route": "global route", "9_route": "detailed route", "final": "fill",
    "eco/final": "ECO", "entry/final": "entry-line ECO",
}
STAGES = tuple(STAGE_NAMES)
HOLD_BINS = (10, 20, 40, 80)
SETUP_BINS = (0, 20, 50, 100)

# Hold margin of the flow's repair, which a removed cell must leave in hand
HOLD_MARGIN_PS = 10.0

# Outline record rows that the layout's own counts must match
RECORD_ROWS = {
    "placed cells, no fill or tap": "cells",
    "buffers and delay cells in the DEF": "buffers and delay cells",
    "inverters in the DEF": "inverter",
    "registers placed in the DEF": "register",
    "clock gates in the DEF": "clock gate",
    "other logic cells in the DEF": "logic",
    "cell area, no fill or tap (um2)": "area",
}


class Failure(Exception):
    pass


def say(text):
    print(f"spine_breakdown: {text}", flush=True)


def read_table(folder, name):
    path = os.path.join(folder, f"{name}.tsv")
    if not os.path.isfile(path):
        raise Failure(f"missing table {path}; run the router steps of this outline first")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Failure(f"{path} holds no rows")
    return rows


def number(value, digits=0):
    if value is None:
        return "n/a"
    return f"{value:,.{digits}f}"


def both(base, reduced, digits=0):
    return f"{number(base, digits)} / {number(reduced, digits)}"


def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bin_label(bins, index):
    if index == 0:
        return f"below {bins[0]}"
    if index == len(bins):
        return f"{bins[-1]} and over"
    return f"{bins[index - 1]} to {bins[index]}"


def bin_of(bins, value):
    index = 0
    while index < len(bins) and value >= bins[index]:
        index += 1
    return index


def read_record(path):
    """Top figures of the outline record, by outline"""
    if not os.path.isfile(path):
        raise Failure(f"missing outline record {path}")
    figures = {outline: {} for outline in OUTLINES}
    section = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"-+", lines[index + 1]) and line.strip():
            section = line.strip()
        if section != "Top":
            continue
        for label, key in RECORD_ROWS.items():
            if line.startswith(label + " "):
                values = re.findall(r"[\d,]+(?:\.\d+)?", line[len(label):])
                if len(values) < 2:
                    raise Failure(f"can't read the row '{label}' of {path}")
                for outline, value in zip(OUTLINES, values[:2]):
                    figures[outline][key] = float(value.replace(",", ""))
    for outline in OUTLINES:
        missing = [key for key in RECORD_ROWS.values() if key not in figures[outline]]
        if missing:
            raise Failure(f"{path} lacks the top's {', '.join(missing)} for the {outline} outline")
    return figures


def cell_tables(cells):
    out = {}
    for outline, rows in cells.items():
        groups = defaultdict(lambda: {"cells": 0, "area": 0.0, **{kind: 0 for kind in KINDS}})
        kinds = Counter()
        area = 0.0
        for row in rows:
            key = (row["stage"], row["rule"])
            groups[key]["cells"] += 1
            groups[key]["area"] += float(row["area_um2"])
            groups[key][row["kind"]] += 1
            kinds[row["kind"]] += 1
            area += float(row["area_um2"])
        out[outline] = {"groups": groups, "kinds": kinds, "area": area, "cells": len(rows)}
    return out


def check_totals(summary, record):
    for outline in OUTLINES:
        own = summary[outline]
        kinds = own["kinds"]
        measured = {
            "cells": own["cells"],
            "buffers and delay cells": kinds["buffer"] + kinds["delay"],
            "inverter": kinds["inverter"],
            "register": kinds["register"],
            "clock gate": kinds["clock gate"],
            "logic": kinds["logic"],
            "area": own["area"],
        }
        for key, value in measured.items():
            expected = record[outline][key]
            tolerance = 0.5 if key == "area" else 0
            if abs(value - expected) > tolerance:
                raise Failure(f"{outline} outline: {key} add up to {value:,.2f}, the outline record gives {expected:,.2f}")
            say(f"{outline}: {key} {value:,.2f} as in the outline record")


def stage_rows(summary):
    keys = []
    for stage in STAGES:
        for outline in OUTLINES:
            for key in summary[outline]["groups"]:
                if key[0] == stage and key not in keys:
                    keys.append(key)
    rows = []
    for stage, rule in keys:
        values = [summary[outline]["groups"].get((stage, rule)) for outline in OUTLINES]
        counts = [value["cells"] if value else 0 for value in values]
        areas = [value["area"] if value else 0.0 for value in values]
        kinds = Counter()
        for value in values:
            if value:
                kinds.update({kind: value[kind] for kind in KINDS if value[kind]})
        rows.append([f"{STAGE_NAMES[stage]} (``{stage}``)", rule, ", ".join(sorted(kinds)),
                     number(counts[0]), number(areas[0], 1), number(counts[1]), number(areas[1], 1),
                     f"{counts[1] - counts[0]:+,}"])
    totals = [summary[outline]["cells"] for outline in OUTLINES]
    area = [summary[outline]["area"] for outline in OUTLINES]
    rows.append(["total", "", "", number(totals[0]), number(area[0], 1), number(totals[1]), number(area[1], 1),
                 f"{totals[1] - totals[0]:+,}"])
    return table(["stage", "rule", "kinds", "base", "base um2", "reduced", "reduced um2", "change"], rows)


def kind_rows(summary, cells):
    rows = []
    for kind in KINDS:
        counts = [summary[outline]["kinds"][kind] for outline in OUTLINES]
        areas = [sum(float(row["area_um2"]) for row in cells[outline] if row["kind"] == kind) for outline in OUTLINES]
        rows.append([kind, number(counts[0]), number(areas[0], 1), number(counts[1]), number(areas[1], 1),
                     f"{counts[1] - counts[0]:+,}"])
    return table(["kind", "base", "base um2", "reduced", "reduced um2", "change"], rows)


def kind_stage_rows(cells):
    rows = []
    for stage in STAGES:
        counts = {outline: Counter(row["kind"] for row in cells[outline] if row["stage"] == stage) for outline in OUTLINES}
        if not any(counts[outline] for outline in OUTLINES):
            continue
        rows.append([STAGE_NAMES[stage]] + [both(counts["base"][kind], counts["reduced"][kind]) for kind in KINDS])
    return table(["stage"] + list(KINDS), rows)


def repeater_rows(cells):
    matrix = {outline: Counter((row["lane"], row["class"]) for row in cells[outline] if row["class"] != "-")
              for outline in OUTLINES}
    rows = []
    for lane in LANES + ("all",):
        line = [lane if lane in ("several", "none", "all") else f"lane {lane}"]
        for net_class in CLASSES + ("all",):
            values = []
            for outline in OUTLINES:
                values.append(sum(count for (row_lane, row_class), count in matrix[outline].items()
                                  if lane in ("all", row_lane) and net_class in ("all", row_class)))
            line.append(both(*values))
        rows.append(line)
    return table(["lane"] + list(CLASSES) + ["all"], rows)


def repeater_stage_rows(cells):
    rows = []
    for stage in STAGES:
        counts = {outline: Counter(row["class"] for row in cells[outline] if row["class"] != "-" and row["stage"] == stage)
                  for outline in OUTLINES}
        if not any(counts[outline] for outline in OUTLINES):
            continue
        rows.append([STAGE_NAMES[stage]] + [both(counts["base"][net_class], counts["reduced"][net_class])
                                            for net_class in CLASSES])
    return table(["stage"] + list(CLASSES), rows)


def to_float(value):
    return None if value in ("NA", "") else float(value)


def hold_analysis(folder, cells):
    stage_of = {row["cell"]: row["stage"] for row in cells}
    fast = {row["cell"]: row for row in read_table(folder, "hold_cells_fast")}
    slow = {row["cell"]: row for row in read_table(folder, "hold_cells_slow")}
    if set(fast) != set(slow):
        raise Failure(f"{folder}: the fast and slow steps found different hold cells")
    hold = {row["endpoint"]: (row["kind"], to_float(row["slack_min_ps"])) for row in read_table(folder, "hold_endpoints_fast")}
    setup = {row["endpoint"]: to_float(row["slack_max_ps"]) for row in read_table(folder, "hold_endpoints_slow")}
    if set(hold) != set(setup):
        raise Failure(f"{folder}: the fast and slow steps found different endpoints behind the hold cells")
    feeds = defaultdict(list)
    behind = defaultdict(list)
    for row in read_table(folder, "hold_links"):
        feeds[row["cell"]].append(row["endpoint"])
        behind[row["endpoint"]].append(row["cell"])

    result = {"cells": len(fast), "endpoints": len(hold), "by_stage": Counter(), "hold_bins": Counter(),
              "setup_bins": Counter(), "joint": defaultdict(lambda: {"endpoints": 0, "cells": set(), "setup": []})}
    worst = {}
    for cell, row in fast.items():
        slacks = [hold[endpoint][1] for endpoint in feeds[cell] if hold[endpoint][1] is not None]
        if not slacks:
            continue
        endpoint = min((endpoint for endpoint in feeds[cell] if hold[endpoint][1] is not None),
                       key=lambda name: hold[name][1])
        worst[cell] = (hold[endpoint][1], hold[endpoint][0])
        kind = hold[endpoint][0]
        kind = {"port": "output port", "partition": "partition input"}.get(kind, kind)
        result["by_stage"][(stage_of[cell], kind)] += 1
    result["untimed_cells"] = len(fast) - len(worst)
    for endpoint, (kind, slack) in hold.items():
        if slack is None:
            continue
        index = bin_of(HOLD_BINS, slack)
        result["hold_bins"][index] += 1
        joint = result["joint"][index]
        joint["endpoints"] += 1
        joint["cells"].update(behind[endpoint])
        if setup[endpoint] is not None:
            joint["setup"].append(setup[endpoint])
            result["setup_bins"][bin_of(SETUP_BINS, setup[endpoint])] += 1

    # A cell can go alone when its endpoints keep the margin without its delay
    alone = [cell for cell, (slack, kind) in worst.items()
             if to_float(fast[cell]["delay_min_ps"]) is not None and slack - float(fast[cell]["delay_min_ps"]) >= HOLD_MARGIN_PS]
    result["alone"] = len(alone)

    # Take cells out together, shortest first, while every endpoint behind each keeps the margin
    budget = {endpoint: slack - HOLD_MARGIN_PS for endpoint, (kind, slack) in hold.items() if slack is not None}
    removed = []
    order = sorted((cell for cell in worst if to_float(fast[cell]["delay_min_ps"]) is not None),
                   key=lambda cell: float(fast[cell]["delay_min_ps"]))
    for cell in order:
        delay = float(fast[cell]["delay_min_ps"])
        targets = [endpoint for endpoint in feeds[cell] if endpoint in budget]
        if targets and all(budget[endpoint] >= delay for endpoint in targets):
            for endpoint in targets:
                budget[endpoint] -= delay
            removed.append(cell)
    area = {row["cell"]: float(row["area_um2"]) for row in cells}
    result["together"] = len(removed)
    result["together_area"] = sum(area[cell] for cell in removed)
    result["together_stage"] = Counter(stage_of[cell] for cell in removed)
    result["all_area"] = sum(area[cell] for cell in fast)
    setups = [setup[endpoint] for endpoint in hold if setup[endpoint] is not None]
    result["worst_setup"] = min(setups) if setups else None

    # Endpoints by kind, with the cells behind them
    kinds = defaultdict(lambda: {"endpoints": 0, "cells": set(), "hold": [], "setup": []})
    for endpoint, (kind, slack) in hold.items():
        entry = kinds[{"port": "output port", "partition": "partition input"}.get(kind, kind)]
        entry["endpoints"] += 1
        entry["cells"].update(behind[endpoint])
        if slack is not None:
            entry["hold"].append(slack)
        if setup[endpoint] is not None:
            entry["setup"].append(setup[endpoint])
    result["kinds"] = kinds
    return result


def hold_tables(holds):
    kinds = sorted({kind for outline in OUTLINES for (stage, kind) in holds[outline]["by_stage"]})
    rows = []
    for stage in STAGES:
        values = {outline: {kind: holds[outline]["by_stage"][(stage, kind)] for kind in kinds} for outline in OUTLINES}
        if not any(sum(values[outline].values()) for outline in OUTLINES):
            continue
        rows.append([STAGE_NAMES[stage]] + [both(values["base"][kind], values["reduced"][kind]) for kind in kinds]
                    + [both(sum(values["base"].values()), sum(values["reduced"].values()))])
    by_stage = table(["stage"] + kinds + ["all"], rows)

    rows = []
    for index in range(len(HOLD_BINS) + 1):
        line = [bin_label(HOLD_BINS, index)]
        for outline in OUTLINES:
            joint = holds[outline]["joint"][index]
            line += [number(joint["endpoints"]), number(len(joint["cells"])),
                     number(min(joint["setup"]), 1) if joint["setup"] else "n/a",
                     number(statistics.mean(joint["setup"]), 1) if joint["setup"] else "n/a"]
        rows.append(line)
    histogram = table(["hold slack at FF (ps)", "base endpoints", "base cells", "base worst setup at SS",
                       "base mean setup", "reduced endpoints", "reduced cells", "reduced worst setup at SS",
                       "reduced mean setup"], rows)

    rows = []
    for index in range(len(SETUP_BINS) + 1):
        rows.append([bin_label(SETUP_BINS, index)] + [number(holds[outline]["setup_bins"][index]) for outline in OUTLINES])
    setup = table(["setup slack at SS (ps)", "base endpoints", "reduced endpoints"], rows)

    base, reduced = holds["base"], holds["reduced"]
    rows = [
        ["hold cells (delay cells and hold repair's buffers)", both(base["cells"], reduced["cells"])],
        ["endpoints behind them", both(base["endpoints"], reduced["endpoints"])],
        [f"cells whose endpoints keep {HOLD_MARGIN_PS:.0f} ps without them, each alone", both(base["alone"], reduced["alone"])],
        [f"cells that can go together, keeping {HOLD_MARGIN_PS:.0f} ps at every endpoint",
         both(base["together"], reduced["together"])],
        ["of them from global route", both(base["together_stage"]["8_global_route"], reduced["together_stage"]["8_global_route"])],
        ["area of those cells (um2)", both(base["together_area"], reduced["together_area"], 1)],
        ["area of all hold cells (um2)", both(base["all_area"], reduced["all_area"], 1)],
        ["worst setup slack at SS of the endpoints (ps)", both(base["worst_setup"], reduced["worst_setup"], 1)],
    ]
    summary = table(["hold padding", "base / reduced"], rows)

    rows = []
    for kind in sorted({kind for outline in OUTLINES for kind in holds[outline]["kinds"]}):
        line = [kind]
        for outline in OUTLINES:
            entry = holds[outline]["kinds"].get(kind)
            if not entry:
                line += ["0", "0", "n/a", "n/a"]
                continue
            line += [number(entry["endpoints"]), number(len(entry["cells"])),
                     f"{min(entry['hold']):.1f} / {statistics.median(entry['hold']):.1f}" if entry["hold"] else "n/a",
                     number(min(entry["setup"]), 1) if entry["setup"] else "n/a"]
        rows.append(line)
    kinds = table(["endpoint", "base endpoints", "base cells", "base hold at FF, worst / median",
                   "base worst setup at SS", "reduced endpoints", "reduced cells",
                   "reduced hold at FF, worst / median", "reduced worst setup at SS"], rows)
    return by_stage, histogram, setup, summary, kinds


def reference_rows(folders):
    readings = {}
    for outline in OUTLINES:
        for corner in ("fast", "slow"):
            for row in read_table(folders[outline], f"references_{corner}"):
                readings.setdefault(row["reading"], {})[(outline, corner)] = row
    rows = []
    for reading, entries in readings.items():
        line = [reading]
        for outline in OUTLINES:
            fast = entries.get((outline, "fast"))
            slow = entries.get((outline, "slow"))
            name = (fast or slow)["register"] if (fast or slow) else "n/a"
            line += [f"``{name}``", f"{float(fast['offset_ps']):+.1f}" if fast else "n/a",
                     f"{float(slow['offset_ps']):+.1f}" if slow else "n/a"]
        rows.append(line)
    return table(["constraints read", "base register", "FF (ps)", "SS (ps)", "reduced register", "FF (ps)", "SS (ps)"], rows)


def tree_level_rows(folders):
    levels = {}
    for outline in OUTLINES:
        for row in read_table(folders[outline], "tree_levels"):
            if row["clock"] != "clk_core":
                continue
            family = re.match(r"^([A-Z]+)", row["master"]).group(1)
            levels.setdefault(int(row["level"]), {}).setdefault(outline, Counter())[family] += int(row["cells"])
    rows = []
    for level in sorted(levels):
        line = [str(level)]
        for outline in OUTLINES:
            families = levels[level].get(outline, Counter())
            line += [number(sum(families.values())), ", ".join(f"{count} {family}" for family, count in sorted(families.items()))]
        rows.append(line)
    return table(["level", "base cells", "base masters", "reduced cells", "reduced masters"], rows)


def tree_sink_rows(folders):
    partitions = {outline: {row["partition"]: row for row in read_table(folders[outline], "tree_partitions")}
                  for outline in OUTLINES}
    rows = []
    for name in sorted(partitions["base"]):
        line = [f"``{name}``"]
        for outline in OUTLINES:
            row = partitions[outline][name]
            line += [f"{float(row['late_ps']):.1f}", f"{float(row['registers_ps']):.1f}"]
        rows.append(line)
    for outline in OUTLINES:
        pins = [float(row["late_ps"]) for row in partitions[outline].values()]
        partitions[outline]["spread"] = max(pins) - min(pins)
    rows.append(["spread of the pins", f"{partitions['base']['spread']:.1f}", "", f"{partitions['reduced']['spread']:.1f}", ""])
    registers = {outline: [float(row["late_ps"]) for row in read_table(folders[outline], "tree_registers")] for outline in OUTLINES}
    for label, pick in (("spine registers, earliest", min), ("spine registers, mean", statistics.mean),
                        ("spine registers, latest", max)):
        rows.append([label, f"{pick(registers['base']):.1f}", "", f"{pick(registers['reduced']):.1f}", ""])
    rows.append(["spine registers, spread", f"{max(registers['base']) - min(registers['base']):.1f}", "",
                 f"{max(registers['reduced']) - min(registers['reduced']):.1f}", ""])
    return table(["sink", "base clock pin (ps)", "base registers (ps)", "reduced clock pin (ps)", "reduced registers (ps)"], rows)


def tree_groups(folder):
    """Spine registers grouped by their clock gate, or by their leaf buffer where none gates them"""
    groups = defaultdict(list)
    for row in read_table(folder, "tree_registers"):
        key = row["gate"] if row["gate"] != "-" else f"ungated, {row['leaf']}"
        groups[key].append(row)
    out = []
    for key, rows in groups.items():
        lates = [float(row["late_ps"]) for row in rows]
        path = [cell.split(":") for cell in rows[0]["path"].split()]
        names = [cell[0] for cell in path]
        entry = {"group": key, "registers": len(rows), "mean": statistics.mean(lates), "latest": max(lates),
                 "earliest": min(lates), "gate_in": None, "gate_out": None, "below": None, "levels": None,
                 "example": max(rows, key=lambda row: float(row["late_ps"]))["register"]}
        if rows[0]["gate"] != "-":
            at = names.index(rows[0]["gate"])
            entry["gate_in"] = float(path[at - 1][3])
            entry["gate_out"] = float(path[at][3])
            entry["below"] = entry["mean"] - entry["gate_out"]
            entry["levels"] = Counter(len(row["path"].split()) - at - 1 for row in rows).most_common(1)[0][0]
            entry["master"] = path[at][1].split("_")[0]
        out.append(entry)
    return sorted(out, key=lambda entry: entry["mean"])


def skew_rows(folders):
    rows = []
    for outline in OUTLINES:
        groups = tree_groups(folders[outline])
        for label, picks in (("earliest", groups[:3]), ("latest", groups[-3:])):
            for entry in picks:
                name = entry["group"].replace(".u_cell", "")
                example = re.sub(r"\$.*$", "", entry["example"])
                rows.append([outline, label, f"``{name}``", f"``{example}``", number(entry["registers"]),
                             entry.get("master", ""),
                             number(entry["gate_in"], 1), number(entry["gate_out"], 1),
                             number(entry["levels"]) if entry["levels"] else "", number(entry["below"], 1),
                             number(entry["mean"], 1), number(entry["latest"], 1)])
    return table(["outline", "end", "group", "latest register", "registers", "gate", "gate input (ps)", "gate output (ps)",
                  "levels below", "below the gate (ps)", "mean (ps)", "latest (ps)"], rows)


def skew_summary(folders):
    rows = []
    figures = {}
    for outline in OUTLINES:
        groups = tree_groups(folders[outline])
        gated = [entry for entry in groups if entry["gate_in"] is not None]
        two = [entry["below"] for entry in gated if entry["levels"] == 2]
        deep = [entry["below"] for entry in gated if entry["levels"] and entry["levels"] > 2]
        figures[outline] = {
            "gate inputs, earliest to latest (ps)": f"{min(e['gate_in'] for e in gated):.1f} to {max(e['gate_in'] for e in gated):.1f}",
            "gate outputs, earliest to latest (ps)": f"{min(e['gate_out'] for e in gated):.1f} to {max(e['gate_out'] for e in gated):.1f}",
            "gates with two levels below, mean delay below (ps)": f"{len(two)}, {statistics.mean(two):.1f}" if two else "none",
            "gates with three or more levels below, mean delay below (ps)": f"{len(deep)}, {statistics.mean(deep):.1f}" if deep else "none",
            "gate groups, earliest to latest mean (ps)": f"{gated[0]['mean']:.1f} to {gated[-1]['mean']:.1f}",
            "ungated registers, earliest to latest (ps)": "{:.1f} to {:.1f}".format(
                min(e["earliest"] for e in groups if e["gate_in"] is None),
                max(e["latest"] for e in groups if e["gate_in"] is None)),
        }
    for label in figures["base"]:
        rows.append([label, figures["base"][label], figures["reduced"][label]])
    return table(["clk_core tree at SS", "base", "reduced"], rows)


def power_rows(power_dirs, cells):
    rows = []
    groups = ("clock", "sequential", "combinational", "partitions")
    sums = {}
    for outline in OUTLINES:
        folder = power_dirs.get(outline)
        tsv = os.path.join(folder, "power", "instances.tsv") if folder else None
        if not tsv or not os.path.isfile(tsv) or not os.path.isfile(os.path.join(folder, "report.json")):
            return None
        clock = {row["cell"].replace("\\", "") for row in cells[outline] if row["clock"] == "1"}
        kind = {row["cell"].replace("\\", ""): row["kind"] for row in cells[outline]}
        stage = {row["cell"].replace("\\", ""): row["stage"] for row in cells[outline]}
        hold = {row["cell"].replace("\\", "") for row in cells[outline] if row["rule"] == "hold repair"
                or (row["kind"] == "delay" and row["clock"] != "1")}
        total = defaultdict(lambda: [0.0, 0.0, 0.0])
        with open(tsv) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                name = row["instance"]
                values = [float(row["internal_w"]), float(row["switching_w"]), float(row["leakage_w"])]
                if name.startswith("u_pipe") and row["cell"] == "srh_pipe":
                    group = "partitions"
                elif name in clock:
                    group = "clock"
                elif name not in kind:
                    if any(values):
                        raise Failure(f"{tsv}: {name} ({row['cell']}) draws power but is no spine cell of the layout")
                    continue
                elif kind[name] in ("register",):
                    group = "sequential"
                else:
                    group = "combinational"
                for index, value in enumerate(values):
                    total[group][index] += value
                if name in hold:
                    for index, value in enumerate(values):
                        total["of which hold cells"][index] += value
                if name in kind and stage[name] != "2_floorplan" and kind[name] in ("buffer", "delay", "inverter") \
                        and name not in clock:
                    for index, value in enumerate(values):
                        total["of which repeaters added in layout"][index] += value
        sums[outline] = total
    for group in groups + ("of which hold cells", "of which repeaters added in layout"):
        line = [group]
        for outline in OUTLINES:
            values = [value * 1e3 for value in sums[outline][group]]
            line += [f"{values[1]:.2f}", f"{values[0]:.2f}", f"{values[2]:.3f}", f"{sum(values):.2f}"]
        rows.append(line)
    line = ["all"]
    for outline in OUTLINES:
        values = [sum(sums[outline][group][index] for group in groups) * 1e3 for index in range(3)]
        line += [f"{values[1]:.2f}", f"{values[0]:.2f}", f"{values[2]:.3f}", f"{sum(values):.2f}"]
    rows.append(line)
    return table(["group (mW)", "base switching", "base internal", "base leakage", "base total",
                  "reduced switching", "reduced internal", "reduced leakage", "reduced total"], rows)


def main():
    parser = argparse.ArgumentParser(description="Tables of the spine breakdown of both outlines")
    for outline in OUTLINES:
        parser.add_argument(f"--{outline}", required=True, help="the outline's breakdown folder")
        parser.add_argument(f"--{outline}-build", required=True, help="the outline's layout folder")
        parser.add_argument(f"--{outline}-power", help="the outline's power run of sign-off, if there is one")
    parser.add_argument("--record", required=True, help="the outline record")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    options = vars(args)
    folders = {outline: options[outline] for outline in OUTLINES}

    try:
        record = read_record(args.record)
        hashes = {}
        for outline in OUTLINES:
            path = os.path.join(options[f"{outline}_build"], "entry", "final.def")
            if not os.path.isfile(path):
                raise Failure(f"missing layout {path}")
            hashes[outline] = sha256(path)
            say(f"{outline}: {path} sha256 {hashes[outline][:8]}")
        cells = {outline: read_table(folders[outline], "cells") for outline in OUTLINES}
        summary = cell_tables(cells)
        check_totals(summary, record)
        holds = {outline: hold_analysis(folders[outline], cells[outline]) for outline in OUTLINES}
        by_stage, histogram, setup, padding, endpoint_kinds = hold_tables(holds)
        power = power_rows({outline: options[f"{outline}_power"] for outline in OUTLINES}, cells)

        parts = [
            f"Layouts: base ``entry/final.def`` sha256 ``{hashes['base'][:8]}``, reduced ``{hashes['reduced'][:8]}``.\n",
            "Cells by stage and rule\n", stage_rows(summary),
            "Cells by kind\n", kind_rows(summary, cells),
            "Kinds by stage (base / reduced)\n", kind_stage_rows(cells),
            "Repeaters by lane and net class (base / reduced)\n", repeater_rows(cells),
            "Repeaters by stage and net class (base / reduced)\n", repeater_stage_rows(cells),
            "Hold cells by stage and the kind of their worst endpoint (base / reduced)\n", by_stage,
            "Endpoints behind hold cells by kind (ps)\n", endpoint_kinds,
            "Endpoints behind hold cells by hold slack at FF\n", histogram,
            "Endpoints behind hold cells by setup slack at SS\n", setup,
            "Hold padding\n", padding,
            "Reference register of the port budgets, offset from the mean clock arrival\n", reference_rows(folders),
            "clk_core tree levels\n", tree_level_rows(folders),
            "Insertion delay at SS, late arrival\n", tree_sink_rows(folders),
            "Earliest and latest register groups at SS\n", skew_rows(folders),
            "Skew by part of the tree\n", skew_summary(folders),
        ]
        if power:
            parts += ["Power at the workload, TT\n", power]
        else:
            say("no power run for both outlines; the power table is left out")
        with open(args.output, "w") as handle:
            handle.write("\n".join(parts))
        say(f"wrote {args.output}")
    except Failure as failure:
        say(f"FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
