#!/usr/bin/env python3
# ===========================================================================
# integration_tables.py : integration datasheet tables from one run
# ===========================================================================

import argparse
import hashlib
import os
import re
import sys
import textwrap
import tomllib

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANES = 4
EDGES = ("rise", "fall")
CORNERS = ("ss", "ff")
SIDES = ("west", "north", "east", "south")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def shown(path):
    path = os.path.abspath(path)
    if path == PROJECT or path.startswith(PROJECT + os.sep):
        return os.path.relpath(path, PROJECT)
    return path


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {shown(path)}")
    with open(path) as handle:
        return handle.read()


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def stated(value):
    text = f"{value:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def bus_name(base, bits):
    if bits is None:
        return base
    if len(bits) == 1:
        return f"{base}[{bits[0]}]"
    return f"{base}[{max(bits)}:{min(bits)}]"


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def compress(names):
    groups = {}
    order = []
    for name in names:
        base, bit = split_name(name)
        if base not in groups:
            groups[base] = []
            order.append(base)
        if bit is not None:
            groups[base].append(bit)
    parts = []
    for base in order:
        bits = sorted(groups[base])
        if not bits:
            parts.append(base)
            continue
        start = bits[0]
        for index, bit in enumerate(bits):
            if index + 1 == len(bits) or bits[index + 1] != bit + 1:
                parts.append(bus_name(base, list(range(start, bit + 1))))
                if index + 1 < len(bits):
                    start = bits[index + 1]
    return parts


def table(headers, rows):
    cells = [[str(cell) for cell in headers]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# ===========================================================================
# Layout pins
# ===========================================================================
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        fail(f"{where}: expected a point at '{' '.join(tokens[index:index + 4])}'")
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        fail(f"{where}: unparsed point '{' '.join(tokens[index:index + 4])}'")


def def_pin(tokens, units, where):
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{where}: unparsed pin statement '{' '.join(tokens[:6])}'")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif word == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first = def_point(tokens, index, where)
            second = def_point(tokens, index + 4, where)
            pending.append((layer, first, second))
            index += 8
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y = def_point(tokens, index + 1, where)
            orient = tokens[index + 5]
            if orient not in ORIENT:
                fail(f"{where}: pin {pin['name']} has orientation {orient}")
            for layer, first, second in pending:
                corners = [ORIENT[orient](*first), ORIENT[orient](*second)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
            pending = []
            index += 6
        elif word in ("NET", "SPECIAL", "PORT", "+", ";"):
            index += 2 if word == "NET" else 1
        else:
            fail(f"{where}: unexpected '{word}' in pin {pin['name']}")
    if pending:
        fail(f"{where}: pin {pin['name']} has shapes without a placement")
    if pin["direction"] is None or not pin["shapes"]:
        fail(f"{where}: pin {pin['name']} has no direction or no placed shape")
    return pin


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing {shown(path)}")
    units = die = None
    pins = []
    declared = None
    statement = []
    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            if declared is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = re.findall(r"-?\d+", line)
                    if len(values) != 4:
                        fail(f"{shown(path)}:{line_number}: unparsed DIEAREA")
                    die = [int(value) for value in values]
                elif line.startswith("PINS "):
                    if units is None or die is None:
                        fail(f"{shown(path)}: PINS before UNITS or DIEAREA")
                    declared = int(line.split()[1])
                continue
            if line.startswith("END PINS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                pins.append(def_pin(statement, units, f"{shown(path)}:{line_number}"))
                statement = []
        else:
            fail(f"{shown(path)}: no PINS section" if declared is None else f"{shown(path)}: no END PINS")
    if len(pins) != declared:
        fail(f"{shown(path)}: {len(pins)} pins read, {declared} declared")
    return [value / units for value in die], pins


def pin_side(shape, die, name):
    _, x0, y0, x1, y1 = shape
    touched = [side for side, hit in (("west", x0 <= die[0]), ("north", y1 >= die[3]),
                                      ("east", x1 >= die[2]), ("south", y0 <= die[1])) if hit]
    if len(touched) != 1:
        fail(f"pin {name} touches {len(touched)} die edges")
    return touched[0]


def signal_pins(die, pins):
    found = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        side = pin_side(shape, die, pin["name"])
        x = (shape[1] + shape[3]) / 2
        y = (shape[2] + shape[4]) / 2
        along = y if side in ("west", "east") else x
        found.append({"name": pin["name"], "direction": pin["direction"].lower(), "layer": shape[0],
                      "side": side, "x": x, "y": y, "along": along})
    if not found:
        fail("the layout has no signal pins")
    found.sort(key=lambda pin: (SIDES.index(pin["side"]), pin["along"]))
    for index, pin in enumerate(found):
        pin["index"] = index
    return found


def supply_straps(die, pins):
    straps = {}
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if x0 <= die[0] and x1 >= die[2]:
                straps.setdefault(pin["name"], {}).setdefault(layer, set()).add((round((y0 + y1) / 2, 3), round(y1 - y0, 3)))
    if not straps:
        fail("the layout has no supply pin across the die")
    return straps


# ===========================================================================
# Constraints
# ===========================================================================
# The SDC runs in a Tcl interpreter whose timing commands only record their
# words, so that expressions, variables and port patterns resolve as in the
# timer. A command that the stubs do not know fails.
SDC_STUBS = r"""
set ::record {}
set ::clock_tree_built 1
foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
                 set_driving_cell set_load set_timing_derate set_max_transition set_input_delay
                 set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command args "lappend ::record \[linsert \$args 0 $command\]"
}
proc get_ports {args} {
    set found {}
    foreach pattern [lindex $args end] {
        set matched [lsearch -all -inline -glob $::port_names [string map {[ \\[ ] \\]} $pattern]]
        if {![llength $matched]} { error "get_ports $pattern matches no pin of the layout" }
        lappend found {*}$matched
    }
    return $found
}
proc get_clocks {args} { return [lindex $args end] }
proc get_pins {args} { return [lindex $args end] }
proc get_lib_cells {args} { return {} }
proc all_outputs {} { return $::output_names }
proc all_inputs {} { return $::input_names }
proc current_design {args} { return finial_cmv }
proc source {path} {
    if {[file tail $path] ne "sdc.tcl"} { error "the SDC sources $path" }
    proc at_mean_arrival {clock} { list -clock $clock -mean_arrival }
}
proc unknown {command args} { error "unknown SDC command $command" }
"""

DELAY_FLAGS = {"-max", "-min", "-clock_fall", "-add_delay", "-mean_arrival", "-rise", "-fall",
               "-network_latency_included", "-source_latency_included"}


def plain(word):
    # A list built from get_ports results (write_sdc's [list [get_ports a] ...])
    # comes back as nested tuples, which are flattened to names.
    if isinstance(word, tuple):
        flat = []
        for item in word:
            item = plain(item)
            flat.extend(item if isinstance(item, tuple) else [item])
        return flat[0] if len(flat) == 1 else tuple(flat)
    return str(word)


def evaluate_sdc(path, pins):
    try:
        import tkinter
    except ImportError:
        fail("Python has no tkinter, which the SDC reader needs")
    text = read_text(path)
    interpreter = tkinter.Tcl()
    interpreter.setvar("port_names", tuple(pin["name"] for pin in pins))
    interpreter.setvar("input_names", tuple(pin["name"] for pin in pins if pin["direction"] == "input"))
    interpreter.setvar("output_names", tuple(pin["name"] for pin in pins if pin["direction"] == "output"))
    interpreter.eval(SDC_STUBS)
    interpreter.setvar("sdc_text", text)
    try:
        interpreter.eval("eval $sdc_text")
    except tkinter.TclError as error:
        fail(f"{shown(path)}: {error}")
    split = interpreter.splitlist
    records = [[plain(word) for word in split(entry)] for entry in split(interpreter.getvar("record"))]
    return records, lambda value: [str(item) for item in split(value)]


def sdc_words(words, valued, flags, where):
    options = {}
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        if not isinstance(word, str):
            positional.append(word)
            index += 1
        elif word in valued:
            options[word] = words[index + 1]
            index += 2
        elif word in flags:
            options[word] = True
            index += 1
        elif word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d*)?", word):
            fail(f"{where}: {words[0]} option {word} is not read")
        else:
            positional.append(word)
            index += 1
    return options, positional


def read_constraints(path, pins):
    where = shown(path)
    records, items = evaluate_sdc(path, pins)
    names = {pin["name"] for pin in pins}
    mode = {"clocks": {}, "ports": {name: {} for name in names}}
    for words in records:
        command = words[0]
        if command == "create_clock":
            options, positional = sdc_words(words, {"-name", "-period", "-waveform"}, {"-add"}, where)
            sources = [port for group in positional for port in items(group)]
            mode["clocks"][options["-name"]] = {"period": float(options["-period"]), "sources": sources}
            for port in sources:
                mode["ports"][port]["clock"] = options["-name"]
        elif command == "set_case_analysis":
            value, objects = words[1], items(words[2])
            for port in objects:
                mode["ports"][port]["case"] = value
        elif command in ("set_input_delay", "set_output_delay"):
            options, positional = sdc_words(words, {"-clock", "-reference_pin"}, DELAY_FLAGS, where)
            if len(positional) != 2 or "-clock" not in options:
                fail(f"{where}: unparsed {command} {' '.join(words[1:])}")
            value = float(positional[0])
            edge = "fall" if "-clock_fall" in options else "rise"
            sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
            kind = "input" if command == "set_input_delay" else "output"
            for port in items(positional[1]):
                entry = mode["ports"][port].setdefault(kind, {"clock": options["-clock"], "edges": set(), "mean": False})
                if entry["clock"] != options["-clock"]:
                    fail(f"{where}: {port} is timed against {entry['clock']} and {options['-clock']}")
                entry["edges"].add(edge)
                entry["mean"] = entry["mean"] or "-mean_arrival" in options or "-reference_pin" in options
                for side in sides:
                    if entry.get(side, value) != value:
                        fail(f"{where}: {port} has two {side} {kind} delays")
                    entry[side] = value
        elif command == "set_max_delay":
            options, positional = sdc_words(words, {"-from", "-to", "-through"}, {"-ignore_clock_latency"}, where)
            value = float(positional[0])
            for key in ("-from", "-to"):
                for port in items(options.get(key, "")):
                    if port in names:
                        mode["ports"][port]["max_delay"] = value
        elif command == "set_false_path":
            options, _ = sdc_words(words, {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                                   {"-setup", "-hold"}, where)
            if "-hold" in options and "-setup" not in options:
                for key in ("-from", "-to"):
                    for port in items(options.get(key, "")):
                        if port in names:
                            mode["ports"][port]["no_hold"] = True
    return mode


def port_budget(port, constraints):
    entry = constraints["ports"][port]
    clocks = constraints["clocks"]
    if "clock" in entry:
        return entry["clock"], f"period {stated(clocks[entry['clock']]['period'])}"
    if "case" in entry:
        return "none", f"held at {entry['case']}"
    for kind in ("input", "output"):
        if kind not in entry:
            continue
        delay = entry[kind]
        if "max" not in delay or "min" not in delay:
            fail(f"{port} has no {kind} delay for both max and min")
        if delay["clock"] not in clocks:
            fail(f"{port} is timed against {delay['clock']}, which the SDC does not create")
        clock = delay["clock"]
        if len(delay["edges"]) == 2:
            clock += ", both edges"
        elif "fall" in delay["edges"]:
            clock += ", falling edge"
        if delay["mean"]:
            clock += ", mean arrival"
        budget = f"{kind} {stated(delay['max'])} / {stated(delay['min'])}"
        if not clocks[delay["clock"]]["sources"] and len(delay["edges"]) == 2:
            before = clocks[delay["clock"]]["period"] / 2 - delay["max"]
            budget += f", valid {stated(before)} before and {stated(delay['min'])} after each edge"
        return clock, budget
    if "max_delay" in entry:
        hold = ", no hold" if entry.get("no_hold") else ""
        return "none", f"max delay {stated(entry['max_delay'])}{hold}"
    return None


# ===========================================================================
# Capture report
# ===========================================================================
FLOAT = r"(-?\d+\.\d+)"


def read_capture(path, corner, build, signoff):
    where = shown(path)
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{where}: empty")
    header = re.fullmatch(r"Corner (\w+), database (\S+), parasitics (.+)\. Times in ns\.", lines[0])
    if not header:
        fail(f"{where}:1: unparsed header")
    if header.group(1) != corner:
        fail(f"{where}: corner {header.group(1)}, expected {corner}")
    database, parasitics = header.group(2), header.group(3)
    rows = {}
    spreads = {}
    insertion = {}
    verdict = None
    for line_number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if not text or re.fullmatch(r"lane\s+edge\s+setup\s+hold\s+data\s+clock\s+data-clk\s+flop", text) \
                or re.fullmatch(r"clock\s+sinks\s+min\s+mean\s+max", text) or text.startswith("FAIL "):
            continue
        match = re.fullmatch(rf"(\d+)\s+(rise|fall)\s+{FLOAT}\s+{FLOAT}\s+{FLOAT}\s+{FLOAT}\s+{FLOAT}\s+(\S+)", text)
        if match:
            key = (int(match.group(1)), match.group(2))
            if key in rows:
                fail(f"{where}:{line_number}: lane {key[0]} {key[1]} twice")
            rows[key] = dict(zip(("setup", "hold", "data", "clock", "difference"), map(float, match.groups()[2:7])))
            continue
        match = re.fullmatch(rf"data-clk spread (rise|fall|all)\s+{FLOAT} over (\d+) paths \(limit (\d+(?:\.\d+)?)\)", text)
        if match:
            spreads[match.group(1)] = (float(match.group(2)), int(match.group(3)), float(match.group(4)))
            continue
        match = re.fullmatch(rf"(fe_clk|core_clk)\s+(\d+)\s+{FLOAT}\s+{FLOAT}\s+{FLOAT}", text)
        if match:
            insertion[match.group(1)] = {"sinks": int(match.group(2)), "min": float(match.group(3)),
                                         "mean": float(match.group(4)), "max": float(match.group(5))}
            continue
        match = re.fullmatch(rf"capture_report {corner}: (PASS|FAIL)\b.*", text)
        if match:
            verdict = match.group(1)
            continue
        fail(f"{where}:{line_number}: unparsed line '{text}'")

    if verdict != "PASS":
        fail(f"{where}: capture report at {corner} " + ("has no verdict" if verdict is None else "failed"))
    expected = {(lane, edge) for lane in range(LANES) for edge in EDGES}
    if set(rows) != expected:
        fail(f"{where}: {len(rows)} capture paths, expected lanes 0 to {LANES - 1} on both edges")
    for group in ("rise", "fall", "all"):
        if group not in spreads:
            fail(f"{where}: no data-clk spread line for {group}")
    for clock in ("fe_clk", "core_clk"):
        if clock not in insertion:
            fail(f"{where}: no insertion line for {clock}")
    check_sources(where, database, parasitics, corner, build, signoff)
    return {"rows": rows, "spreads": spreads, "insertion": insertion, "path": path}


def check_sources(where, database, parasitics, corner, build, signoff):
    if os.path.realpath(database) != os.path.realpath(os.path.join(build, "final.odb")):
        fail(f"{where}: made on {database}, not on the final layout of {shown(build)}")
    match = re.fullmatch(r"SPEF (\S+)", parasitics)
    if not match:
        fail(f"{where}: parasitics '{parasitics}', not the sign-off extraction")
    spef = match.group(1)
    if os.path.dirname(os.path.realpath(spef)) != os.path.realpath(os.path.join(signoff, "parasitics")) \
            or not os.path.basename(spef).startswith(corner + "_"):
        fail(f"{where}: parasitics {spef}, not the {corner} extraction of {shown(signoff)}")


# ===========================================================================
# Clock report
# ===========================================================================
def read_clock(path, corner, mode, build, signoff):
    where = shown(path)
    lines = read_text(path).splitlines()
    if len(lines) < 2:
        fail(f"{where}: too short")
    header = re.fullmatch(r"corner (\w+), mode (\w+), database (\S+)", lines[0])
    if not header or (header.group(1), header.group(2)) != (corner, mode):
        fail(f"{where}:1: expected 'corner {corner}, mode {mode}, database ...'")
    parasitics = re.fullmatch(r"parasitics (.+)", lines[1])
    if not parasitics:
        fail(f"{where}:2: unparsed parasitics line")
    check_sources(where, header.group(3), parasitics.group(1), corner, build, signoff)

    clocks = {}
    current = None
    section = None
    failures = []
    for line_number, line in enumerate(lines[2:], 3):
        text = line.strip()
        if not text:
            continue
        if text.startswith("annotation Found ") or text == "latencies and slews in ns, limits after the slash":
            continue
        if text.startswith("FAIL "):
            failures.append(text)
            continue
        if re.fullmatch(r"clock\s+sinks\s+early_min\s+late_min\s+late_max\s+insertion\s+skew\s+slew\s+verdict", text):
            section = "summary"
            continue
        if section == "summary":
            match = re.fullmatch(rf"(\S+)\s+(\d+)\s+{FLOAT}\s+{FLOAT}\s+{FLOAT}\s+\S+/\S+\s+{FLOAT}/\S+\s+\S+/\S+\s+(PASS|FAIL)", text)
            if match:
                clocks[match.group(1)] = {"sinks": int(match.group(2)), "late_min": float(match.group(4)),
                                          "late_max": float(match.group(5)), "skew": float(match.group(6)),
                                          "verdict": match.group(7)}
                continue
        if not line.startswith(" ") and text in clocks:
            current, section = text, "clock"
            continue
        if current is None:
            fail(f"{where}:{line_number}: unparsed line '{text}'")
        match = re.fullmatch(r"(earliest|latest) sink\s+(\S+)", text)
        if match:
            clocks[current][match.group(1)] = match.group(2)
            continue
        if re.fullmatch(r"clock nets\s+\d+, drivers without parasitics \S+", text):
            continue
        if re.fullmatch(r"load\s+pins\s+slew\s+worst_pin", text):
            section = "loads"
            continue
        if re.fullmatch(r"unit\s+late_max", text):
            section = "units"
            continue
        if section == "loads" and re.fullmatch(rf"(register|SRAM clk0|clock gate|tree cell)\s+\d+\s+{FLOAT}\s+\S+", text):
            continue
        if section == "units" and re.fullmatch(rf"\S+\s+{FLOAT}", text):
            continue
        fail(f"{where}:{line_number}: unparsed line '{text}'")

    if failures:
        fail(f"{where}: clock report failed ({failures[0]})")
    for clock, entry in clocks.items():
        if entry["verdict"] != "PASS":
            fail(f"{where}: {clock} failed")
        if "earliest" not in entry or "latest" not in entry:
            fail(f"{where}: no earliest or latest sink of {clock}")
    return clocks


# ===========================================================================
# Scan chains
# ===========================================================================
def read_scan(folder):
    chains_path = os.path.join(folder, "chains.txt")
    chains = {}
    for line_number, line in enumerate(read_text(chains_path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+) (\d+) \d+ (\d+) \S+ \S+", line.strip())
        if not match:
            fail(f"{shown(chains_path)}:{line_number}: unparsed line '{line.strip()}'")
        chains[int(match.group(1))] = {"length": int(match.group(2)), "cycles": int(match.group(3))}
    if not chains:
        fail(f"{shown(chains_path)}: no chains")

    log_path = os.path.join(folder, "shift.log")
    shifted = {}
    verdict = bits = None
    for line in read_text(log_path).splitlines():
        text = line.strip()
        match = re.fullmatch(r"(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)(\s+.*)?", text)
        if match:
            shifted[int(match.group(1))] = (int(match.group(4)), int(match.group(6)))
            bits = int(match.group(5))
            continue
        match = re.fullmatch(r"scan_shift: (PASS|FAIL)\b.*", text)
        if match:
            verdict = match.group(1)
    if verdict != "PASS":
        fail(f"{shown(log_path)}: scan shift " + ("has no verdict" if verdict is None else "failed"))
    for chain, entry in chains.items():
        if shifted.get(chain) != (entry["cycles"], 0):
            fail(f"{shown(log_path)}: chain {chain} did not shift its {entry['length']} flops in "
                 f"{entry['cycles']} cycles without error")
    return chains, bits, chains_path


# ===========================================================================
# Sign-off folder
# ===========================================================================
def read_ir(signoff, net):
    path = os.path.join(signoff, "ir", f"{net}.log")
    text = read_text(path)
    if "SCRIPT FINISHED" not in text.splitlines():
        fail(f"{shown(path)}: the IR analysis of {net} did not finish")
    fields = {}
    for line in text.splitlines():
        match = re.fullmatch(r"(Net|Total power|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)(?: [%VW])?", line.strip())
        if match:
            fields[match.group(1)] = match.group(2)
    for key in ("Net", "Total power", "Worstcase IR drop", "Percentage drop"):
        if key not in fields:
            fail(f"{shown(path)}: no '{key}' line")
    if fields["Net"] != net:
        fail(f"{shown(path)}: report of net {fields['Net']}")
    figures = [fields["Total power"], fields["Worstcase IR drop"], fields["Percentage drop"]]
    if not all(re.fullmatch(r"\d+(\.\d+)?(e[-+]\d+)?", figure) for figure in figures):
        fail(f"{shown(path)}: unparsed figure among {', '.join(figures)}")

    # The log gives power to a few digits, so a comparison allows one unit
    # of its last digit.
    power = re.fullmatch(r"\d\.(\d+)e([-+]\d+)", fields["Total power"])
    if not power:
        fail(f"{shown(path)}: power {fields['Total power']} is not in the log's exponent form")
    return {"drop_mv": float(fields["Worstcase IR drop"]) * 1e3, "percent": float(fields["Percentage drop"]),
            "power_mw": float(fields["Total power"]) * 1e3,
            "power_unit_mw": 10 ** (int(power.group(2)) - len(power.group(1))) * 1e3}


def read_power(signoff, master, macro_mw):
    log = os.path.join(signoff, "power", "power.log")
    if "SCRIPT FINISHED" not in read_text(log).splitlines():
        fail(f"{shown(log)}: the power analysis did not finish")
    path = os.path.join(signoff, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{shown(path)}: unexpected header")
    count = 0
    macro_watts = other_watts = 0.0
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = float(fields[5])
        except (IndexError, ValueError):
            fail(f"{shown(path)}:{line_number}: unparsed line")
        if fields[1] == master:
            count += 1
            macro_watts += watts
        else:
            other_watts += watts
    if not count:
        fail(f"{shown(path)}: no instance of {master}")
    liberty = macro_watts * 1e3
    return {"count": count, "liberty": liberty, "stated": count * macro_mw, "each": macro_mw,
            "cells": other_watts * 1e3, "total": other_watts * 1e3 + liberty + count * macro_mw}


def read_config():
    path = os.path.join(PROJECT, "signoff", "finial_cmv.toml")
    try:
        config = tomllib.loads(read_text(path))
        limits_path = os.path.join(PROJECT, config["include"])
        limits = tomllib.loads(read_text(limits_path))
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{shown(path)}: {error}")
    sources = config.get("power", {}).get("sources")
    if not sources:
        fail(f"{shown(path)}: no [power.sources]")
    try:
        limit = float(limits["limits"]["ir_drop_pct"])
        macros = limits["power"]["macro_mw"]
    except KeyError as error:
        fail(f"{shown(limits_path)}: no {error}")
    if len(macros) != 1:
        fail(f"{shown(limits_path)}: power stated for {len(macros)} macros, the block has one kind")
    return sources, limit, next(iter(macros.items()))


def digest(path):
    if not os.path.isfile(path):
        fail(f"missing {shown(path)}")
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def mismatches(build, signoff, reports):
    notes = []
    if digest(os.path.join(build, "final.odb")) != digest(os.path.join(signoff, "layout", "final.odb")):
        notes.append(f"The sign-off folder holds another layout than {shown(build)}/final.odb.")

    layout = os.path.getmtime(os.path.join(build, "final.def"))
    extraction = os.path.join(signoff, "parasitics")
    extracted = max((os.path.getmtime(os.path.join(extraction, name)) for name in os.listdir(extraction)
                     if name.endswith(".spef")), default=None) if os.path.isdir(extraction) else None
    if extracted is None:
        fail(f"no SPEF in {shown(extraction)}")
    older = {"layout": [], "sign-off extraction": []}
    for path in reports:
        if os.path.getmtime(path) < layout:
            older["layout"].append(path)
        elif os.path.getmtime(path) < extracted:
            older["sign-off extraction"].append(path)
    for what, paths in older.items():
        if paths:
            folder = os.path.commonpath([os.path.dirname(path) for path in paths])
            names = ", ".join(os.path.relpath(path, folder) for path in paths)
            notes.append(f"The reports {names} in {shown(folder)} are older than the {what}, so they were made on "
                         f"an earlier one.")
    return notes


# ===========================================================================
# Tables
# ===========================================================================
def pin_runs(pins, func, shift):
    runs = []
    for pin in pins:
        budget = port_budget(pin["name"], func)
        if budget is None:
            budget = port_budget(pin["name"], shift)
            if budget is None:
                fail(f"{pin['name']} has no constraint in either mode")
            budget = (budget[0], budget[1] + " (shift mode)")
        base, bit = split_name(pin["name"])
        key = (base, pin["direction"], pin["side"], pin["layer"], budget)
        last = runs[-1] if runs else None
        if last and bit is not None and last["key"] == key and last["pins"][-1]["index"] + 1 == pin["index"]:
            step = bit - last["bits"][-1]
            if abs(step) == 1 and (len(last["bits"]) == 1 or step == last["bits"][1] - last["bits"][0]):
                last["pins"].append(pin)
                last["bits"].append(bit)
                continue
        runs.append({"key": key, "pins": [pin], "bits": [bit]})
    return runs


def pins_part(run, pins, func, shift):
    rows = []
    for group in pin_runs(pins, func, shift):
        base, direction, side, layer, (clock, budget) = group["key"]
        members = sorted(zip(group["bits"], group["pins"]), key=lambda member: member[0] or 0)
        coordinates = []
        for axis in ("x", "y"):
            low, high = members[0][1][axis], members[-1][1][axis]
            coordinates.append(number(low, 2) if abs(low - high) < 0.005 else f"{number(low, 2)} to {number(high, 2)}")
        bits = None if group["bits"][0] is None else group["bits"]
        rows.append([bus_name(base, bits), direction, side, layer, *coordinates, clock, budget])

    shift_groups = {}
    for pin in pins:
        budget = port_budget(pin["name"], shift)
        if budget is None or budget[1].startswith(("held", "period")):
            continue
        shift_groups.setdefault(budget, []).append(pin["name"])
    shift_rows = [[", ".join(compress(names)), clock, budget] for (clock, budget), names in shift_groups.items()]

    return "\n\n".join([
        f"The pins of the final layout of run {run} are listed below along each edge, west edge from south to "
        "north and north and south edges from west to east. A position is that of the pin's centre in um from "
        "the lower-left corner of the die, and for a bus it runs from the lowest bit to the highest. Delays are "
        "in ns, for the functional mode.",
        table(["Pin", "Dir", "Side", "Layer", "x (um)", "y (um)", "Clock", "Budget (ns, max / min)"], rows),
        "In the scan shift mode the tester drives and strobes the ports below against ``scan_clk``.",
        table(["Pins", "Clock", "Budget (ns, max / min)"], shift_rows),
    ])


def capture_part(run, capture):
    rows = []
    for lane in range(LANES):
        for edge in EDGES:
            cells = [lane, edge]
            for corner in CORNERS:
                row = capture[corner]["rows"][(lane, edge)]
                cells += [number(row["setup"]), number(row["hold"]), number(row["difference"])]
            rows.append(cells)
    spread_rows = []
    for group, label in (("rise", "rising edge, 4 paths"), ("fall", "falling edge, 4 paths"), ("all", "all 8 paths")):
        spread_rows.append([label, number(capture["ss"]["spreads"][group][0]), number(capture["ff"]["spreads"][group][0]),
                            number(capture["ss"]["spreads"][group][2], 1)])
    return "\n\n".join([
        f"The capture paths from each ``fe_data`` pin to its capture flop in run {run} are listed below, with "
        "setup and hold slack and the data arrival less the clock arrival at the flop, in ns, at ss and ff.",
        table(["Lane", "Edge", "Setup ss", "Hold ss", "Data-clock ss", "Setup ff", "Hold ff", "Data-clock ff"], rows),
        f"The spread of data-minus-clock arrival in run {run} is given below per edge and over all eight paths.",
        table(["Paths", "Spread ss (ns)", "Spread ff (ns)", "Limit (ns)"], spread_rows),
    ])


def insertion_part(run, clocks, capture):
    rows = []
    for clock in ("core_clk", "fe_clk"):
        for corner in CORNERS:
            entry = clocks[(corner, "func")].get(clock)
            if entry is None:
                fail(f"the {corner} func clock report has no {clock}")
            mean = capture[corner]["insertion"][clock]
            for side, value in (("min", entry["late_min"]), ("max", entry["late_max"])):
                if abs(mean[side] - value) > 0.0025:
                    fail(f"{clock} at {corner}: capture report {side} {mean[side]:.3f} ns, clock report {value:.3f} ns")
            rows.append([clock, corner, f"{entry['sinks']:,}", number(entry["late_min"]), number(mean["mean"]),
                         number(entry["late_max"]), number(entry["skew"])])
    return "\n\n".join([
        f"The insertion delays from the clock pin to the register and SRAM clock pins in run {run} are given "
        "below, as late arrivals in ns at the earliest and the latest sink, with the mean over all sinks.",
        table(["Clock", "Corner", "Sinks", "Earliest", "Mean", "Latest", "Skew"], rows),
    ])


def scan_part(run, chains, bits, clocks, func, shift):
    rows = []
    for chain in sorted(chains):
        clock = port_budget(f"scan_in[{chain}]", func)
        if clock is None:
            fail(f"scan_in[{chain}] has no constraint in the func mode")
        rows.append([chain, f"{chains[chain]['length']:,}", f"{chains[chain]['cycles']:,}", clock[0].split(",")[0],
                     f"scan_in[{chain}]", f"scan_out[{chain}]"])
    scan_clock = shift["clocks"].get("scan_clk")
    if scan_clock is None:
        fail("the shift SDC creates no scan_clk")
    insertion = []
    for corner in CORNERS:
        entry = clocks[(corner, "shift")].get("scan_clk")
        if entry is None:
            fail(f"the {corner} shift clock report has no scan_clk")
        insertion.append(f"{number(entry['late_max'])} ns at {corner}")
    holds = []
    for port in ("scan_mode", "scan_en"):
        values = [func["ports"][port].get("case"), shift["ports"][port].get("case")]
        if None in values:
            fail(f"{port} is not held by case analysis in both modes")
        holds.append([port, *values])
    lengths = [entry["length"] for entry in chains.values()]
    return "\n\n".join([
        f"The scan chains of the final layout of run {run} are listed below with the functional clock of their "
        f"flops. The scan shift simulation of the run shifted {bits} bits through each chain without error.",
        table(["Chain", "Flops", "Shift cycles", "Functional clock", "Input", "Output"], rows),
        f"The chains hold {sum(lengths):,} flops in all. ``scan_clk`` has a period of "
        f"{stated(scan_clock['period'])} ns ({1000 / scan_clock['period']:g} MHz) and reaches its latest sink "
        f"after {' and '.join(insertion)} in run {run}.",
        "The mode ports are held by the constraints as follows.",
        table(["Port", "Functional mode", "Scan shift mode"], holds),
    ])


def power_part(run, die, straps, sources, limit, drops, power):
    rows = []
    unfed = []
    for net in ("VDD", "VSS"):
        if net not in straps:
            fail(f"the layout has no {net} strap across the die")
        if net not in sources:
            fail(f"[power.sources] has no {net}")
        layers = straps[net]
        if len(layers) != 1:
            fail(f"{net} has straps on {', '.join(sorted(layers))}")
        layer, found = next(iter(layers.items()))
        centres = sorted(centre for centre, _ in found)
        widths = sorted({width for _, width in found})
        pitches = sorted({round(high - low, 3) for low, high in zip(centres, centres[1:])})
        feeds = {}
        for entry in sources[net]:
            if len(entry) != 3 or entry[0] != layer:
                fail(f"[power.sources] entry {entry} of {net} is not a {layer} point")
            feeds.setdefault(round(entry[2], 3), set()).add(round(entry[1], 2))
        stray = sorted(set(feeds) - set(centres))
        if stray:
            fail(f"[power.sources] {net} point at y = {stray[0]} lies on no {net} strap")
        fed = [centre for centre in centres if len(feeds.get(centre, ())) == 2]
        unfed += [f"{net} strap at y = {number(centre, 2)} um" for centre in centres if centre not in fed]
        rows.append([net, layer, len(centres), "/".join(number(width, 2) for width in widths),
                     number(centres[0], 2), number(centres[-1], 2),
                     "/".join(number(pitch, 2) for pitch in pitches) or "n/a", len(fed)])
    edges = sorted({round(entry[1], 2) for net in ("VDD", "VSS") for entry in sources[net]})

    drop_rows = []
    for net in ("VDD", "VSS"):
        drop = drops[net]
        drop_rows.append([net, number(drop["drop_mv"], 2), f"{drop['percent']:.2f}", f"{limit:g}",
                          f"{100 * drop['percent'] / limit:.1f}%"])
    power_rows = [
        ["Block, workload at tt", number(power["total"], 1)],
        [f"{power['count']} SRAMs, typical Liberty", number(power["liberty"], 1)],
        [f"{power['count']} SRAMs, {power['each']:g} mW each as stated", number(power["stated"], 1)],
        ["Standard cells", number(power["cells"], 1)],
    ]
    feed_text = f"The sign-off analysis feeds the straps at x = {' and '.join(number(edge, 2) for edge in edges)} um."
    if len(unfed) == 1:
        feed_text += f" The {unfed[0]} has no feed point in the analysis."
    elif unfed:
        feed_text += f" The straps {', '.join(unfed)} have no feed point in the analysis."
    return "\n\n".join([
        f"The met5 straps of the final layout of run {run} are listed below, with their centres in um. Each is a "
        f"supply pin over the full width of the die, from x = {number(die[0], 2)} to {number(die[2], 2)} um.",
        table(["Net", "Layer", "Straps", "Width", "First y", "Last y", "Pitch", "Fed at both ends"], rows),
        feed_text,
        f"The static drop of each net in run {run} is given below, in mV and in percent of the supply, with the "
        "share of the limit that the block takes. All of it is an estimate.",
        table(["Net", "Drop (mV)", "Drop (%)", "Limit (%)", "Share of limit"], drop_rows),
        f"The power behind that drop in run {run} is broken down below, in mW. All of it is an estimate.",
        table(["Part", "Power (mW)"], power_rows),
    ])


def run_part(run, build, signoff, notes):
    text = (f"The figures of this datasheet come from run {run}, the final layout in ``{shown(build)}`` and the "
            f"sign-off folder ``{shown(signoff)}``.")
    if notes:
        text += " These outputs do not all come from one layout. " + " ".join(notes)
    return text


# ===========================================================================
# Main
# ===========================================================================
def generate(build, signoff, run, allow_stale):
    die, all_pins = read_def(os.path.join(build, "final.def"))
    pins = signal_pins(die, all_pins)
    straps = supply_straps(die, all_pins)
    func = read_constraints(os.path.join(build, "views", "finial_cmv_func.sdc"), pins)
    shift = read_constraints(os.path.join(build, "views", "finial_cmv_shift.sdc"), pins)

    checks = os.path.join(build, "checks")
    capture = {corner: read_capture(os.path.join(checks, "capture_report", f"capture_{corner}.rpt"), corner, build, signoff)
               for corner in CORNERS}
    clocks = {}
    clock_paths = []
    for corner in CORNERS:
        for mode in ("func", "shift"):
            path = os.path.join(checks, "final_clock_report", f"clock_{corner}_{mode}.rpt")
            clocks[(corner, mode)] = read_clock(path, corner, mode, build, signoff)
            clock_paths.append(path)
    chains, bits, chains_path = read_scan(os.path.join(checks, "scan_shift"))

    drops = {net: read_ir(signoff, net) for net in ("VDD", "VSS")}
    sources, limit, (master, macro_mw) = read_config()
    power = read_power(signoff, master, macro_mw)
    for net, drop in drops.items():
        if abs(drop["power_mw"] - power["total"]) > drop["power_unit_mw"]:
            fail(f"the {net} IR analysis used {drop['power_mw']:.1f} mW, the power analysis gives {power['total']:.1f} mW")

    notes = mismatches(build, signoff, [capture[corner]["path"] for corner in CORNERS] + clock_paths + [chains_path])
    if notes and not allow_stale:
        fail(" ".join(notes) + " With --stale the tables are written all the same and say so.")

    parts = {
        "run": run_part(run, build, signoff, notes),
        "pins": pins_part(run, pins, func, shift),
        "capture": capture_part(run, capture),
        "insertion": insertion_part(run, clocks, capture),
        "power": power_part(run, die, straps, sources, limit, drops, power),
        "scan": scan_part(run, chains, bits, clocks, func, shift),
    }
    script = shown(os.path.abspath(__file__))
    lines = [
        ".. " + "=" * 75,
        f".. integration_tables.rst : tables of run {run}, from {script}",
        ".. " + "=" * 75,
        "",
        f".. Generated by {script} from run {run}, build folder {shown(build)} and",
        f".. sign-off folder {shown(signoff)}. Run the script again rather than edit it.",
        "",
    ]
    for name, text in parts.items():
        paragraphs = [block if block.startswith("=") else textwrap.fill(block, 100) for block in text.split("\n\n")]
        lines += [f".. {name}-start", "", "\n\n".join(paragraphs), "", f".. {name}-end", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the integration tables of one run.")
    parser.add_argument("build", help="build folder of the run (final.def, views/, checks/)")
    parser.add_argument("signoff", help="sign-off folder of the run (layout/, parasitics/, ir/, power/)")
    parser.add_argument("run", help="run name, as in the run table")
    parser.add_argument("-o", "--output", default=os.path.join(PROJECT, "doc", "integration_tables.rst"))
    parser.add_argument("--stale", action="store_true",
                        help="write the tables from outputs of different layouts, and say so in them")
    arguments = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", arguments.run):
        sys.exit(f"integration_tables: FAIL, run name '{arguments.run}' is not a plain name")
    for folder in (arguments.build, arguments.signoff):
        if not os.path.isdir(folder):
            sys.exit(f"integration_tables: FAIL, no folder {folder}")
    try:
        text = generate(arguments.build, arguments.signoff, arguments.run, arguments.stale)
    except InputError as error:
        sys.exit(f"integration_tables: FAIL, {error}")

    # The file is replaced only once every table is complete.
    partial = arguments.output + ".partial"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, arguments.output)
    print(f"integration_tables: wrote {shown(arguments.output)} from run {arguments.run}")


if __name__ == "__main__":
    main()
