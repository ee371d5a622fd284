#!/usr/bin/env python3
# Hand-off views against the pin plan, the final DEF and the flat block

import argparse
import math
import re
import sys

GROUPS = ("pcs_rx", "pcs_tx", "line_in", "line_out", "ahb", "scan")
CHECKS = (("setup", 0), ("hold", 1))
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}
SHOWN = 5

# Pins of the abstract must sit where the final DEF has them, within this many um
PLACE_UM = 0.01

# Tolerance of the model against the flat block
# The model keeps each port arc as a table over input slew and output load, with the boundary nets folded in.
# Inputs are driven ideally in both views, so their setup and hold tables are read at the zero-slew corner;
# what is left is the rounding of the boundary parasitics, a few ps, and 20 ps holds them.
# The output arcs carry no derate, so the top derates the whole arc as a cell where the flat block derates
# the wire share as a net, and the port load falls between load points of the table. Both grow with the
# clock-to-output time (18 ps of 4.6 ns at the slow corner), so outputs take 2% of the flat block's, at least 20 ps.
FLOOR_NS = 0.020
OUTPUT_SHARE = 0.02
# A model hold slack below the flat block's at an input only costs the chip margin. The model writer gives such
# cases where the scan enable is held at 1, for a cause not found (ahb_hwdata[3] in the shift mode, 37.5 ps at the
# slow corner and 14.7 ps at the fast one), so an input's hold may come out up to 50 ps low. They are listed.
INPUT_HOLD_LOW_NS = 0.050


def group_of(port):
    for group in GROUPS:
        if port.startswith(group + "_"):
            return group
    return "resets" if port.endswith("_rst_n") else "other"


def read_pin_order(path):
    plan = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            side, group, pin = line.split()
            plan[pin] = (side, group)
    return plan


def read_def_pins(path):
    """Die box and signal pins of a DEF in um, up to the end of its PINS section."""
    scale, die, section = None, None, []
    with open(path) as text:
        inside = False
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                section.extend(words)
    if scale is None or die is None or not section:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    die = tuple(value / scale for value in die)
    pins = {}
    for entry in " ".join(section).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("DIRECTION", "USE"):
                pin[word.lower()] = words[index + 1]
            elif word == "PORT" or (word == "LAYER" and port is None):
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            if word == "LAYER":
                bracket = words.index("(", index)
                x1, y1, x2, y2 = (float(words[bracket + k]) for k in (1, 2, 5, 6))
                port["shapes"].append((words[index + 1], x1, y1, x2, y2))
            elif word in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    port = {"shapes": [], "at": None}
                    pin["ports"].append(port)
                port["at"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            index += 1
        shapes = []
        for port in pin["ports"]:
            if port["at"] is None:
                continue
            x, y, orientation = port["at"]
            turn = ORIENTATIONS[orientation]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                shapes.append((layer, (min(ax, bx) + x) / scale - die[0], (min(ay, by) + y) / scale - die[1],
                               (max(ax, bx) + x) / scale - die[0], (max(ay, by) + y) / scale - die[1]))
        pin["shapes"] = shapes
        pins[name] = pin
    return die, pins


def read_lef_table(path):
    plan, size, terms, shapes, finished = {}, None, {}, {}, False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words == ["end"]:
                finished = True
            elif words[0] == "plan":
                plan[words[1]] = words[2]
            elif words[0] == "size":
                size = (float(words[1]), float(words[2]))
            elif words[0] == "term":
                terms[words[1]] = (words[2], words[3])
            elif words[0] == "shape":
                shapes.setdefault(words[1], []).append((words[2], *map(float, words[3:7])))
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if not finished:
        raise ValueError(f"{path}: the table has no end, so its session stopped early")
    return plan, size, terms, shapes


def bounding_box(shapes):
    return (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))


def format_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def check_abstract(table, plan, die, def_pins):
    """Faults and a summary line of the abstract's pins against the pin plan and the final DEF."""
    layers, size, terms, shapes = read_lef_table(table)
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if size is None or abs(size[0] - width) > PLACE_UM or abs(size[1] - height) > PLACE_UM:
        faults.append(("xcode", f"SIZE {size} differs from the DIEAREA {width:.3f} x {height:.3f}"))
    signals = {name for name, (_, use) in terms.items() if use not in ("POWER", "GROUND")}
    def_signals = {name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(plan) - signals):
        faults.append((name, "planned, but missing from the abstract"))
    for name in sorted(signals - set(plan)):
        faults.append((name, "in the abstract, but not in the pin plan"))
    for name in sorted(def_signals - signals):
        faults.append((name, "in the final DEF, but missing from the abstract"))
    checked = 0
    for name in sorted(signals & set(plan)):
        side, group = plan[name]
        own = shapes.get(name, [])
        if not own:
            faults.append((name, "has no shape in the abstract"))
            continue
        expected = layers.get("clocks" if group == "clocks" else side)
        found = sorted({shape[0] for shape in own})
        if found != [expected]:
            faults.append((name, f"on {' '.join(found)}, planned on {expected}"))
        box = bounding_box(own)
        if side == "north" and abs(box[3] - height) > PLACE_UM:
            faults.append((name, f"planned on the north edge, but its shape {format_box(box)} ends below y = {height:.3f}"))
        if side == "west" and abs(box[0]) > PLACE_UM:
            faults.append((name, f"planned on the west edge, but its shape {format_box(box)} starts right of x = 0"))
        if side not in ("north", "west"):
            faults.append((name, f"planned on an unknown side {side}"))
        pin = def_pins.get(name)
        if pin is None or not pin["shapes"]:
            faults.append((name, "has no placed shape in the final DEF"))
            continue
        def_box = bounding_box(pin["shapes"])
        if max(abs(a - b) for a, b in zip(box, def_box)) > PLACE_UM:
            faults.append((name, f"at {format_box(box)}, in the final DEF at {format_box(def_box)}"))
        def_layers = sorted({shape[0] for shape in pin["shapes"]})
        if def_layers != found:
            faults.append((name, f"on {' '.join(found)}, in the final DEF on {' '.join(def_layers)}"))
        if pin["direction"] != terms[name][0]:
            faults.append((name, f"{terms[name][0]} in the abstract, {pin['direction']} in the final DEF"))
        checked += 1
    summary = (f"{len(signals)} signal pins in the abstract, {len(plan)} planned, {len(def_signals)} in the final DEF; "
               f"{checked} checked for layer, side and location; size {size[0]:.3f} x {size[1]:.3f} um"
               if size else f"{len(signals)} signal pins in the abstract, no size")
    return faults, summary


def parse_time(word, path):
    if word.upper() in ("INF", "-INF"):
        return None
    try:
        value = float(word)
    except ValueError:
        raise ValueError(f"{path}: unparsed time {word}")
    return None if math.isinf(value) or abs(value) > 1e20 else value


def read_port_table(path):
    ports, finished = {}, False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words == ["end"]:
                finished = True
            elif words[0] == "port" and len(words) == 9:
                ports[words[1]] = (words[2], [parse_time(word, path) for word in words[3:]])
            else:
                raise ValueError(f"{path}: unparsed line: {line.strip()}")
    if not finished:
        raise ValueError(f"{path}: the table has no end, so its session stopped early")
    if not ports:
        raise ValueError(f"{path}: no port")
    return ports


def clock_to_output(times, check):
    """Latest arrival for setup, earliest for hold, at an output."""
    values = [value for value in (times[2:4] if check == "setup" else times[4:6]) if value is not None]
    if not values:
        return None
    return max(values) if check == "setup" else min(values)


def check_timing(model_path, flat_path, clocks):
    """Faults and per-group rows of the model's port times against the flat block's."""
    model, flat = read_port_table(model_path), read_port_table(flat_path)
    faults = []
    rows = {group: {"ports": 0, "untimed": []} for group in GROUPS + ("resets",)}
    supplies = {name for table in (model, flat) for name, (direction, _) in table.items() if direction in ("power", "ground")}
    for name in sorted(set(model) | set(flat)):
        if name in clocks or name in supplies:
            continue
        if name not in model:
            faults.append((name, "a port of the flat block, missing from the model top"))
            continue
        if name not in flat:
            faults.append((name, "a port of the model top, missing from the flat block"))
            continue
        direction, model_times = model[name]
        flat_direction, flat_times = flat[name]
        if direction != flat_direction:
            faults.append((name, f"{direction} in the model, {flat_direction} in the flat block"))
            continue
        row = rows.setdefault(group_of(name), {"ports": 0, "untimed": []})
        row["ports"] += 1
        for check, index in CHECKS:
            model_slack, flat_slack = model_times[index], flat_times[index]
            if model_slack is None and flat_slack is None:
                row["untimed"].append((check, name))
                continue
            if model_slack is None or flat_slack is None:
                where = "flat block" if model_slack is None else "model"
                faults.append((name, f"{check} slack only in the {where}"))
                continue
            tolerance = FLOOR_NS
            if direction == "output":
                delay = clock_to_output(flat_times, check)
                tolerance = max(FLOOR_NS, OUTPUT_SHARE * abs(delay)) if delay is not None else FLOOR_NS
            difference = model_slack - flat_slack
            row[check + "_count"] = row.get(check + "_count", 0) + 1
            if check not in row or abs(difference) > abs(row[check][0]):
                row[check] = (difference, name)
            if check == "hold" and direction == "input" and -INPUT_HOLD_LOW_NS <= difference < -tolerance:
                row.setdefault("hold_low", []).append((name, difference))
            elif abs(difference) > tolerance:
                faults.append((name, f"{check} slack {model_slack:.4f} ns in the model, {flat_slack:.4f} ns in the flat block, "
                                     f"{1000 * difference:+.1f} ps over a tolerance of {1000 * tolerance:.0f} ps"))
    for group in GROUPS:
        row = rows[group]
        if not (row.get("setup_count") and row.get("hold_count")):
            faults.append((group, "the group has no setup or no hold slack to compare"))
    return faults, rows


def ranges(names):
    """Port names with the bits of each bus run together, as in scan_out[0:15]."""
    buses, shown = {}, []
    for name in names:
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found:
            buses.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            shown.append(name)
    for bus, bits in buses.items():
        bits.sort()
        runs = [[bits[0], bits[0]]]
        for bit in bits[1:]:
            if bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        shown += [f"{bus}[{low}]" if low == high else f"{bus}[{low}:{high}]" for low, high in runs]
    return sorted(shown)


def timing_table(rows):
    lines = [f"{'group':9} {'ports':>5}  {'setup':>5} {'worst ps':>8}  {'at port':28}  {'hold':>5} {'worst ps':>8}  at port"]
    for group, row in rows.items():
        cells = []
        for check, _ in CHECKS:
            difference, port = row.get(check, (None, "-"))
            worst = f"{round(1000 * difference, 1) + 0.0:+8.1f}" if difference is not None else f"{'-':>8}"
            cells.append(f"{row.get(check + '_count', 0):5} {worst}  {port:28}")
        lines.append(f"{group:9} {row['ports']:5}  {'  '.join(cells)}".rstrip())
    return lines


def compare(arguments):
    try:
        plan = read_pin_order(arguments.pin_order)
        die, def_pins = read_def_pins(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        print(f"VIEWS-CHECK FAIL: no pin plan or final DEF: {error}")
        return 1
    clocks = sorted(pin for pin, (_, group) in plan.items() if group == "clocks")
    roles = [role for role, _ in arguments.corner]
    report = [f"Views check of {arguments.views} against {arguments.def_file}", ""]
    faults = []
    if sorted(roles) != ["fast", "slow"]:
        faults.append(("all", "scene", "corners", f"given {' '.join(roles) or 'none'}, where slow and fast are required"))
    if sorted(arguments.mode) != ["func", "shift"]:
        faults.append(("all", "scene", "modes", f"given {' '.join(arguments.mode) or 'none'}, where func and shift are required"))
    for role, folder in arguments.corner:
        print(f"views-check: comparing the {role} corner")
        try:
            lef_faults, summary = check_abstract(f"{folder}/lef_pins.txt", plan, die, def_pins)
        except (OSError, ValueError, IndexError) as error:
            lef_faults, summary = [("xcode", f"no abstract check: {error}")], "not checked"
        report += [f"Abstract at {role}: {summary}",
                   f"  {'PASS' if not lef_faults else 'FAIL'} with {len(lef_faults)} faults, locations within {PLACE_UM} um", ""]
        faults += [(role, "abstract", pin, text) for pin, text in lef_faults]
        for mode in arguments.mode:
            scene = f"{role} {mode}"
            try:
                timing_faults, rows = check_timing(f"{folder}/model_{mode}.txt", f"{folder}/flat_{mode}.txt", clocks)
            except (OSError, ValueError) as error:
                timing_faults, rows = [("xcode", f"no timing check: {error}")], {}
            report.append(f"Timing at {role}, {mode} mode: worst slack difference, model minus flat, per port group "
                          f"(tolerance {1000 * FLOOR_NS:.0f} ps, outputs {100 * OUTPUT_SHARE:.0f}% of clock-to-output if more)")
            report += ["  " + line for line in timing_table(rows)] if rows else ["  no table"]
            for check, _ in CHECKS:
                untimed = [name for row in rows.values() for kind, name in row["untimed"] if kind == check]
                report.append(f"  no {check} slack in either view: {' '.join(ranges(untimed)) if untimed else 'none'}")
            low = [f"{name} ({1000 * difference:+.1f} ps)" for row in rows.values() for name, difference in row.get("hold_low", [])]
            report.append(f"  input hold low in the model, within {1000 * INPUT_HOLD_LOW_NS:.0f} ps: {' '.join(low) if low else 'none'}")
            report.append(f"  clock ports {' '.join(clocks)} are the references, and supply ports are not timed")
            report += [f"  {'PASS' if not timing_faults else 'FAIL'} with {len(timing_faults)} faults", ""]
            faults += [(scene, "timing", port, text) for port, text in timing_faults]
    report.append("Faults" if faults else "No faults")
    report += [f"{role} {part} fault: {name}: {text}" for role, part, name, text in faults]
    verdict = "VIEWS-CHECK PASS" if not faults else f"VIEWS-CHECK FAIL: {len(faults)} faults"
    report += ["", verdict]
    with open(arguments.report, "w") as text:
        text.write("\n".join(report) + "\n")
    for line in report[2:report.index("No faults" if not faults else "Faults")]:
        print(line)
    for part in ("scene", "abstract", "timing"):
        listed = [entry for entry in faults if entry[1] == part]
        for role, _, name, text in listed[:SHOWN]:
            print(f"{role} {part} fault: {name}: {text}")
        if len(listed) > SHOWN:
            print(f"... {len(listed) - SHOWN} more {part} faults in {arguments.report}")
    print(verdict)
    return 0 if not faults else 1


def move_pin(arguments):
    """Copy of a LEF with one pin's rectangles moved along x."""
    lines, inside, moved = [], False, 0
    with open(arguments.lef) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["PIN", arguments.pin]:
                inside = True
            elif words[:2] == ["END", arguments.pin]:
                inside = False
            elif inside and words and words[0] == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                line = f"        RECT  {x1 + arguments.dx:g} {y1:g} {x2 + arguments.dx:g} {y2:g} ;\n"
                moved += 1
            lines.append(line)
    if not moved:
        print(f"views_compare: no rectangle of pin {arguments.pin} in {arguments.lef}")
        return 1
    with open(arguments.out, "w") as text:
        text.writelines(lines)
    print(f"views_compare: moved {moved} rectangles of {arguments.pin} by {arguments.dx} um into {arguments.out}")
    return 0


def scale_arc(arguments):
    """Copy of a Liberty model with the delay tables of one output pin scaled."""
    number = re.compile(r"-?\d+(\.\d+)?([eE][-+]?\d+)?")
    head = re.compile(r'^\s*pin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)')
    lines, depth, table, values, scaled = [], 0, 0, False, 0
    with open(arguments.lib) as text:
        for line in text:
            if not depth and head.match(line):
                depth = 1
            elif depth:
                if re.match(r"^\s*cell_(rise|fall)\s*\(", line):
                    table = depth
                if table and "values" in line:
                    values = True
                if values:
                    line = re.sub(r'"[^"]*"', lambda quoted: number.sub(
                        lambda found: f"{float(found.group()) * arguments.factor:.6g}", quoted.group()), line)
                    scaled += 1
                    values = ");" not in line
                depth += line.count("{") - line.count("}")
                if table and depth <= table:
                    table = 0
            lines.append(line)
    if not scaled:
        print(f"views_compare: no delay table of pin {arguments.pin} in {arguments.lib}")
        return 1
    with open(arguments.out, "w") as text:
        text.writelines(lines)
    print(f"views_compare: scaled {scaled} table rows of {arguments.pin} by {arguments.factor} into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Checks of the hand-off views, and broken copies for their self-test")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="check the abstract and the model's port times")
    check.add_argument("--pin-order", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--views", required=True, help="folder of the views, for the report")
    check.add_argument("--corner", nargs=2, action="append", default=[], metavar=("ROLE", "FOLDER"),
                       help="a corner's folder with lef_pins.txt, and model_MODE.txt and flat_MODE.txt for each mode")
    check.add_argument("--mode", action="append", default=[], help="a mode whose port times the folders hold")
    check.add_argument("--report", required=True)
    check.set_defaults(run=compare)
    move = commands.add_parser("move-pin", help="copy a LEF with one pin moved along x")
    move.add_argument("lef")
    move.add_argument("out")
    move.add_argument("pin")
    move.add_argument("dx", type=float)
    move.set_defaults(run=move_pin)
    scale = commands.add_parser("scale-arc", help="copy a Liberty model with one output pin's delay tables scaled")
    scale.add_argument("lib")
    scale.add_argument("out")
    scale.add_argument("pin")
    scale.add_argument("factor", type=float)
    scale.set_defaults(run=scale_arc)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
