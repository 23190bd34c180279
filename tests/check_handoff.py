#!/usr/bin/env python3
"""Sanity check of the hand-off views against the final DEF."""

import hashlib
import os
import re
import sys

failures = 0


def verdict(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
    if not ok:
        failures += 1


def read_def(path):
    """Die and pins of the final DEF, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry).group(1)
        use = re.search(r"USE (\w+)", entry).group(1)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \) (\w+)", entry)
        if place is None or place.group(3) != "N":
            raise SystemExit(f"FAIL  def: pin {name} is unplaced or not in orientation N")
        x, y = int(place.group(1)), int(place.group(2))
        boxes = []
        for layer, *corners in re.findall(r"LAYER (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            x1, y1, x2, y2 = (int(v) for v in corners)
            boxes.append((layer, round((x + x1) / units, 3), round((y + y1) / units, 3),
                          round((x + x2) / units, 3), round((y + y2) / units, 3)))
        pins[name] = {"direction": direction, "use": use, "boxes": sorted(boxes)}
    return die, pins


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise SystemExit("FAIL  lef: no MACRO")
    body = macro.group(2)
    size = [float(v) for v in re.search(r"SIZE (\S+) BY (\S+) ;", body).groups()]
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        boxes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                boxes.append((layer, *(round(float(v), 3) for v in words[1:5])))
        direction = re.search(r"DIRECTION (\w+)", pin_body).group(1)
        pins[name] = {"direction": direction, "boxes": sorted(boxes)}
    obstructions = sorted(set(re.findall(r"LAYER (\w+) ;", body.split("  OBS", 1)[1]))) if "  OBS" in body else []
    return macro.group(1), re.search(r"CLASS (\w+)", body).group(1), size, pins, obstructions


def edge_of(box, die):
    _, x1, y1, x2, y2 = box
    if x1 <= die[0]:
        return "west"
    if x2 >= die[2]:
        return "east"
    if y1 <= die[1]:
        return "south"
    if y2 >= die[3]:
        return "north"
    return "inside"


def read_liberty(path):
    """Pins of the one cell, with their directions, clock flags and arcs."""
    pins = {}
    current = None
    arc = None
    name = None
    cells = []
    with open(path) as text:
        for line in text:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cells.append(match.group(1))
            match = re.match(r'\s*library\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                name = match.group(1)
            if re.match(r"\s*bus\s*\(", line):
                current = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                current = pins.setdefault(match.group(1), {"direction": None, "clock": False, "arcs": []})
                continue
            if current is None:
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match:
                current["direction"] = match.group(1)
            if re.match(r"\s*clock\s*:\s*true", line):
                current["clock"] = True
            if re.match(r"\s*timing\s*\(\s*\)", line):
                arc = {"related": None, "type": None, "values": []}
                current["arcs"].append(arc)
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if match and arc is not None:
                arc["related"] = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match and arc is not None:
                arc["type"] = match.group(1)
            if arc is not None and arc["type"] == "rising_edge" and "values" in line:
                arc["values"] += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values", 1)[1])]
    return name, cells, pins


TIMING_SECTIONS = ("Summary", "Clock pairs", "Port groups", "Pipeline stages", "Clock trees")


def read_timing_report(path):
    """Lines of the timing report by section, the lines before the first heading under 'header'."""
    sections = {"header": []}
    current = "header"
    for line in open(path):
        line = line.rstrip("\n")
        if line in TIMING_SECTIONS:
            current = line
            sections[current] = []
        elif line.strip():
            sections[current].append(line.split())
    return sections


def timing_report(path):
    """Each section of the hand-off timing report with every row it should have."""
    sections = read_timing_report(path)
    header = {words[0]: words[1:] for words in sections["header"] if words}
    commit = (header.get("commit") or [""])[0]
    verdict("timing:header", "run" in header and re.fullmatch(r"[0-9a-f]{40}", commit) is not None,
            f"run {' '.join(header.get('run', ['missing']))}, commit {' '.join(header.get('commit', ['missing']))}")
    modes, checks, clocks = ("func", "shift"), ("setup", "hold"), ("clk_core", "clk_reg")

    def rows(section, width):
        return {tuple(words[:width]) for words in sections.get(section, []) if words[0] in modes}

    wanted = {(mode, check) for mode in modes for check in checks}
    found = rows("Summary", 2)
    verdict("timing:summary", found == wanted, f"{len(found)} of {len(wanted)} mode and check rows")
    wanted = {(mode, check, launch, capture, kind) for mode in modes for check in checks
              for launch in clocks for capture in clocks for kind in ("all", "in", "out")}
    found = rows("Clock pairs", 5)
    verdict("timing:clock_pairs", found == wanted,
            f"{len(found & wanted)} of {len(wanted)} rows, missing {sorted(wanted - found)[:3]}")
    ways = {("smp", "in"), ("llr", "in"), ("llr", "out"), ("mtx", "in"), ("mtx", "out"), ("axi", "in"), ("axi", "out"),
            ("scan", "in"), ("scan", "out"), ("rst", "in")}
    wanted = {(mode, check, group, way) for mode in modes for check in checks for group, way in ways}
    found = rows("Port groups", 4)
    verdict("timing:port_groups", found == wanted,
            f"{len(found & wanted)} of {len(wanted)} groups, missing {sorted(wanted - found)[:3]}")
    stages = {"rd", "mq", "al", "ss", "id", "nz", "pr", "ds", "ac", "solver", "macro"}
    found = {words[0] for words in sections.get("Pipeline stages", [])
             if len(words) > 3 and re.fullmatch(r"-?\d+\.\d", words[3])}
    verdict("timing:stages", stages <= found, f"stages missing {sorted(stages - found)}")
    trees = [words for words in sections.get("Clock trees", []) if words[0] in ("SS", "FF")]
    found = {(words[0], words[1]) for words in trees if len(words) > 7}
    memories = sum(1 for words in trees if len(words) == 4 and words[2].endswith("/clk"))
    wanted = {(corner, clock) for corner in ("SS", "FF") for clock in clocks}
    # each memory clock pin at both corners; MACRO_COUNT gives a level's own
    pins = 2 * int(os.environ.get("MACRO_COUNT", "6"))
    verdict("timing:clock_trees", found == wanted and memories == pins,
            f"{len(found)} of 4 clock rows, {memories} of {pins} memory clock pins")


def port_names(netlist, top):
    text = open(netlist).read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL  netlist: no module {top}")
    names = set()
    for kind, width, items in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for item in items.split(","):
            item = item.strip()
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                names.update(f"{item}[{i}]" for i in range(min(high, low), max(high, low) + 1))
            else:
                names.add(item)
    return names


def main():
    def_file, folder, top = sys.argv[1:4]
    final = os.path.dirname(def_file)
    die, def_pins = read_def(def_file)
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}

    # files
    files = [f"{top}.gds", f"{top}.lef", f"{top}_ss.lib", f"{top}_ff.lib", f"{top}.v", f"{top}.spef",
             "func.sdc", "shift.sdc", "func_views.sdc", f"{top}_timing.rpt"]
    for name in files:
        path = os.path.join(folder, name)
        size = os.path.getsize(path) if os.path.exists(path) else 0
        verdict(f"file:{name}", size > 0, f"{size:,} bytes")
    if failures:
        return

    # GDS and netlist: copies of the final ones
    stem = os.path.splitext(os.path.basename(def_file))[0]
    for name, source in ((f"{top}.gds", f"{stem}.gds"), (f"{top}.v", f"{stem}.v"), (f"{top}.spef", f"{stem}.spef")):
        same = hashlib.sha256(open(os.path.join(folder, name), "rb").read()).digest() == \
            hashlib.sha256(open(os.path.join(final, source), "rb").read()).digest()
        verdict(f"copy:{name}", same, f"same as {source}")
    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(os.path.join(folder, f"{top}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cell().dbbox()
        inside = box.left >= die[0] - 0.001 and box.bottom >= die[1] - 0.001 \
            and box.right <= die[2] + 0.001 and box.top <= die[3] + 0.001
        verdict("gds:top", tops == [top] and inside,
                f"top cells {tops}, extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    except ImportError:
        verdict("gds:top", False, "klayout module missing")

    # abstract
    name, kind, size, lef_pins, obstructions = read_lef(os.path.join(folder, f"{top}.lef"))
    width, height = die[2] - die[0], die[3] - die[1]
    verdict("lef:macro", name == top and kind == "BLOCK", f"MACRO {name} CLASS {kind}")
    verdict("lef:size", abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
            f"SIZE {size[0]} BY {size[1]}, die {width:.3f} by {height:.3f} um")
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    verdict("lef:pins", not missing and not extra,
            f"{len(lef_pins)} PINs for {len(def_pins)} DEF pins, missing {missing[:5]}, extra {extra[:5]}")
    wrong = []
    edges = {}
    for pin, entry in signals.items():
        lef = lef_pins.get(pin)
        if lef is None:
            continue
        direction = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}[entry["direction"]]
        if lef["boxes"] != entry["boxes"] or lef["direction"] != direction:
            wrong.append(pin)
        edge = edge_of(entry["boxes"][0], die)
        layer = entry["boxes"][0][0]
        edges.setdefault((edge, layer), 0)
        edges[(edge, layer)] += 1
    verdict("lef:pin_shapes", not wrong, f"{len(wrong)} signal pins off their DEF shape or direction {wrong[:5]}")
    verdict("lef:pin_edges", not any(edge == "inside" for edge, _ in edges),
            ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(edges.items())))
    for pin, entry in supplies.items():
        lef = lef_pins.get(pin, {"boxes": []})
        verdict(f"lef:supply:{pin}", lef["boxes"] == entry["boxes"] and {b[0] for b in lef["boxes"]} == {"M9"},
                f"{len(lef['boxes'])} straps on {sorted({b[0] for b in lef['boxes']})}")
    routing = [f"M{level}" for level in range(1, 10)]
    verdict("lef:obstructions", all(layer in obstructions for layer in routing), f"OBS on {obstructions}")

    # timing views
    clock_tree = {}
    clock_to_out = {}
    for corner in ("ss", "ff"):
        library, cells, lib_pins = read_liberty(os.path.join(folder, f"{top}_{corner}.lib"))
        verdict(f"lib_{corner}:cell", library == f"{top}_{corner}" and cells == [top], f"library {library}, cells {cells}")
        missing = sorted(set(signals) - set(lib_pins))
        verdict(f"lib_{corner}:pins", not missing and len(lib_pins) == len(signals),
                f"{len(lib_pins)} pins for {len(signals)} signal ports, missing {missing[:5]}")
        wrong = [pin for pin in signals if pin in lib_pins
                 and lib_pins[pin]["direction"] != signals[pin]["direction"].lower()]
        verdict(f"lib_{corner}:directions", not wrong, f"{len(wrong)} wrong {wrong[:5]}")
        for clock in ("clk_core", "clk_reg"):
            pin = lib_pins.get(clock, {"clock": False, "arcs": []})
            types = {arc["type"] for arc in pin["arcs"]}
            related = sum(1 for other in lib_pins.values() for arc in other["arcs"] if arc["related"] == clock
                          and arc["type"] in ("setup_rising", "hold_rising", "rising_edge"))
            verdict(f"lib_{corner}:clock:{clock}", pin["clock"] and {"min_clock_tree_path", "max_clock_tree_path"} <= types
                    and related > 0, f"clock {pin['clock']}, tree arcs {sorted(types)}, {related} arcs from it")
        # Inputs need both checks, outputs a clock-to-output arc. The byte
        # offsets of the AXI addresses are not read, and scan_en is held.
        unread = {"s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "scan_en"}
        unchecked = []
        for pin, entry in signals.items():
            if pin in ("clk_core", "clk_reg") or pin in unread or pin not in lib_pins:
                continue
            types = {arc["type"] for arc in lib_pins[pin]["arcs"]}
            need = {"setup_rising", "hold_rising"} if entry["direction"] == "INPUT" else {"rising_edge"}
            if not need <= types:
                unchecked.append(pin)
        verdict(f"lib_{corner}:port_arcs", not unchecked,
                f"{len(signals) - 2 - len(unread) - len(unchecked)} ports with arcs, without: {unchecked[:6]}")
        values = [v for pin in lib_pins.values() for arc in pin["arcs"] for v in arc["values"]]
        clock_to_out[corner] = sum(values) / len(values) if values else 0
        clock_tree[corner] = lib_pins.get("clk_core", {"arcs": []})
    verdict("lib:corners", 0 < clock_to_out["ff"] < clock_to_out["ss"],
            f"mean clock-to-output {clock_to_out['ss']:.1f} ps at SS, {clock_to_out['ff']:.1f} ps at FF")

    # netlist and SPEF
    ports = port_names(os.path.join(folder, f"{top}.v"), top)
    verdict("netlist:ports", ports == set(signals), f"{len(ports)} ports, {len(signals)} signal pins in the DEF")
    spef = open(os.path.join(folder, f"{top}.spef")).read(200_000_000)
    design = re.search(r'^\*DESIGN "([^"]+)"', spef, re.M)
    section = spef.split("*PORTS", 1)[1].split("*D_NET", 1)[0] if "*PORTS" in spef else ""
    verdict("spef:header", design and design.group(1) == top and len(section.split("\n")) > len(signals),
            f"design {design.group(1) if design else None}, {len([l for l in section.splitlines() if l.strip()])} ports")

    # constraints
    func = open(os.path.join(folder, "func.sdc")).read().splitlines()
    views = open(os.path.join(folder, "func_views.sdc")).read().splitlines()
    dropped = [line for line in func if line not in views]
    verdict("sdc:views", len(func) - len(views) == 1 and len(dropped) == 1 and dropped[0].startswith("set_driving_cell"),
            f"the views' copy drops {dropped}")

    # timing report
    timing_report(os.path.join(folder, f"{top}_timing.rpt"))


if __name__ == "__main__":
    main()
    print(f"{failures} failed")
    sys.exit(1 if failures else 0)
