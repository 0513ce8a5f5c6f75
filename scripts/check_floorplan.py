#!/usr/bin/env python3
"""Floorplan and scan check of acr."""
import argparse
import math
import re
import sys
from pathlib import Path

# Targets of the floorplan and scan plan
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
MIN_HALO = 40.0
CHANNEL_RANGE = (80.0, 100.0)
MACRO_COUNT = 12
ORIENTATIONS = {"N": "R0", "FS": "MX"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FORBIDDEN_SUPPLY_LAYERS = ["TopMetal2"]
CHAIN_CLOCKS = ["clk_core"] * 8 + ["clk_smp", "clk_ring"]
CHAIN_BALANCE = 0.10
GRID_DBU = 5
# Cells that a chain passes from input A to output X: buffers, delay cells and the scan_mode gates
PASSING_CELLS = r"sg13g2_(buf|dlygate|and2)"
ROW_HEIGHT = 3.78
# Free space kept between a cell row and a macro's top or bottom edge, for Metal1 and N-well spacing
MIN_ROW_MARGIN = 2.0
# Macros that face each other closer than this share a pin channel, as the flow's pin_channels finds them
CHANNEL_GAP_MAX = 150.0

# Spare cell masters, group mixes and placement bounds in um
SPARE_MASTERS = {
    "flop": "sg13g2_sdfrbpq_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "o21ai": "sg13g2_o21ai_1",
    "a21oi": "sg13g2_a21oi_1", "xor2": "sg13g2_xor2_1", "xnor2": "sg13g2_xnor2_1", "mux2": "sg13g2_mux2_1",
    "inv": "sg13g2_inv_1", "buf4": "sg13g2_buf_4", "buf8": "sg13g2_buf_8", "diode": "sg13g2_antennanp",
    "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi",
}
SPARE_GROUP_KINDS = {"g": "grid", "d": "dense", "c": "channel"}
SPARE_MIXES = {
    "grid": {"flop": 2, "nand2": 4, "nor2": 2, "o21ai": 2, "a21oi": 2, "xor2": 1, "xnor2": 1, "mux2": 2, "inv": 4,
             "buf4": 1, "buf8": 1, "diode": 4, "tielo": 7, "tiehi": 1},
    "dense": {"flop": 1, "nand2": 2, "nor2": 1, "o21ai": 1, "a21oi": 1, "xnor2": 1, "mux2": 1, "inv": 2, "buf4": 1,
              "diode": 2, "tielo": 4, "tiehi": 1},
    "channel": {"flop": 1, "mux2": 1, "nand2": 2, "diode": 2, "tielo": 2, "tiehi": 1},
}
TIE_LOADS_MAX = 8
SPARE_KEEPOUT_BEYOND_HALO = 5.0
GROUP_SPREAD = 30.0
CHANNEL_END_REACH = 60.0
REGISTER_REACH = 100.0
CELL_REACH = 400.0
# Units that the late changes touch
CHANGE_UNITS = ["u_mixer", "u_search", "u_top8", "u_regs", "u_ring_port"]
# Cells that pass a clock from A to X or Y, and the clock gates, which pass it from CLK to GCLK
CLOCK_PASSING_CELLS = r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)"
CLOCK_GATES = r"sg13g2_\w*lgcp"

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def passed(message):
    print(f"  ok   {message}")


def fail_each(messages, summary, shown=10):
    for message in messages[:shown]:
        fail(message)
    if len(messages) > shown:
        fail(f"{len(messages)} {summary} in all")


# Settings and library views

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, key):
    if key not in settings:
        raise SystemExit(f"check_floorplan.py: {key} is not in the settings")
    return float(settings[key])


def read_lef(paths):
    """{macro: {"size": (w, h), "class": str, "pins": {name: direction}, "pin_y": [y...]}}"""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_y": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "RECT" and pin is not None and "!" not in pin:
                macro["pin_y"].append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return macros


# DEF reading

def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"check_floorplan.py: {path} has no UNITS or DIEAREA")
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        entry = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)), orient=place.group(4))
        components[words[1]] = entry
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[words[1]] = {"layer": layer.group(1) if layer else None,
                          "x": int(place.group(2)) if place else None,
                          "y": int(place.group(3)) if place else None}
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
    design["nets"] = nets

    design["supply_layers"] = set()
    for statement in def_statements(text, "SPECIALNETS"):
        design["supply_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design["routed_layers"] = set()
    for statement in def_statements(text, "NETS"):
        design["routed_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))

    design["rows"] = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    design["blockages"] = [tuple(int(value) for value in match) for match in
                           re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return design


# Geometry

def box_of(component, library, dbu):
    width, height = library[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / dbu, component["y"] / dbu
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def core_box(design, settings):
    dbu = design["dbu"]
    left, bottom, right, top = (value / dbu for value in design["die"])
    margin_x = float(settings["CORE_MARGIN_X"])
    margin_y = float(settings["CORE_MARGIN_Y"])
    return (left + margin_x, bottom + margin_y, right - margin_x, top - margin_y)


def pin_side(master, orient, library):
    """Edge of the placed macro that holds its signal pins."""
    if orient in ("E", "W", "FE", "FW"):
        return "side"
    ys = library[master]["pin_y"]
    height = library[master]["size"][1]
    low = sum(ys) / len(ys) < height / 2
    if orient in ("FS", "S"):
        low = not low
    return "south" if low else "north"


def macros_of(design, library):
    return {name: component for name, component in design["components"].items()
            if library.get(component["master"], {}).get("class") == "BLOCK"}


# Checks

def check_settings(settings):
    print("Flow settings")
    layers = [settings.get(key) for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER",
                                             "PIN_LAYER_EDGE_WEST_EAST", "PIN_LAYER_EDGE_NORTH_SOUTH")]
    bad = [layer for layer in layers if layer not in SIGNAL_LAYERS]
    if bad:
        fail(f"signal layers {bad} lie outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    else:
        passed(f"signal layers {layers[0]} to {layers[1]}, pins on {layers[2]} and {layers[3]}")
    if abs(float(settings["CORE_UTILIZATION"]) - UTILIZATION) > 1e-9:
        fail(f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, the plan asks for {UTILIZATION}")
    if abs(float(settings["CORE_ASPECT"]) - ASPECT) > 1e-9:
        fail(f"CORE_ASPECT is {settings['CORE_ASPECT']}, the plan asks for {ASPECT}")
    if float(settings["MACRO_HALO"]) < MIN_HALO:
        fail(f"MACRO_HALO is {settings['MACRO_HALO']} um, under {MIN_HALO}")
    if not CHANNEL_RANGE[0] <= float(settings["PIN_CHANNEL"]) <= CHANNEL_RANGE[1]:
        fail(f"PIN_CHANNEL is {settings['PIN_CHANNEL']} um, outside {CHANNEL_RANGE}")
    if float(settings["MACRO_ROW_MARGIN"]) < MIN_ROW_MARGIN:
        fail(f"MACRO_ROW_MARGIN is {settings['MACRO_ROW_MARGIN']} um, under {MIN_ROW_MARGIN}")
    if int(settings["SCAN_CHAINS_CORE"]) != CHAIN_CLOCKS.count("clk_core"):
        fail(f"SCAN_CHAINS_CORE is {settings['SCAN_CHAINS_CORE']}")
    if float(settings["SCAN_BALANCE"]) > CHAIN_BALANCE:
        fail(f"SCAN_BALANCE is {settings['SCAN_BALANCE']}, over {CHAIN_BALANCE}")


def check_outline(design, settings, library):
    print(f"Outline of {design['path']}")
    core = core_box(design, settings)
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    missing = set()
    for component in design["components"].values():
        if component["master"] not in library:
            missing.add(component["master"])
            continue
        cell_width, cell_height = library[component["master"]]["size"]
        area += cell_width * cell_height
    if missing:
        fail(f"no LEF view for {sorted(missing)}")
    aspect = width / height
    utilization = area / (width * height)
    message = f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, utilization {100 * utilization:.2f}%"
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE or abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"{message}, the plan asks for {ASPECT} and {100 * UTILIZATION:.0f}%")
    else:
        passed(message)

    # Hold the core to the pinned outline
    pinned = setting(settings, "CORE_WIDTH"), setting(settings, "CORE_HEIGHT")
    if abs(width - pinned[0]) > 0.005 or abs(height - pinned[1]) > 0.005:
        fail(f"core {width:.2f} x {height:.2f} um, the pinned outline is {pinned[0]:.2f} x {pinned[1]:.2f} um")
    else:
        passed(f"core on the pinned outline of {pinned[0]:.2f} x {pinned[1]:.2f} um")


def check_macros(design, settings, library):
    print(f"Macros of {design['path']}")
    dbu = design["dbu"]
    core = core_box(design, settings)
    halo = float(settings["MACRO_HALO"])
    macros = macros_of(design, library)
    if len(macros) != MACRO_COUNT:
        fail(f"{len(macros)} macros, the plan has {MACRO_COUNT}")
    boxes = {}
    for name, macro in sorted(macros.items()):
        if macro["status"] not in ("FIXED", "FIRM", "PLACED"):
            fail(f"{name} is not placed")
            continue
        if macro["orient"] not in ORIENTATIONS:
            fail(f"{name} is placed in {macro['orient']}, only R0 (N) and MX (FS) keep its pins on Metal2 upright")
        if macro["x"] % GRID_DBU or macro["y"] % GRID_DBU:
            fail(f"{name} at ({macro['x']}, {macro['y']}) is off the {GRID_DBU / dbu} um manufacturing grid")
        box = box_of(macro, library, dbu)
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail(f"{name} reaches outside the core")
        for side, distance in (("west", box[0] - core[0]), ("south", box[1] - core[1]),
                               ("east", core[2] - box[2]), ("north", core[3] - box[3])):
            if ROW_HEIGHT < distance < halo:
                fail(f"{name} leaves {distance:.2f} um to the {side} core edge, neither flush nor a halo")
        boxes[name] = box
    # Judge each macro against its nearest neighbour above and to the east
    for name, box in sorted(boxes.items()):
        for other, box2 in boxes.items():
            if other != name and overlap(box, box2):
                if name < other:
                    fail(f"{name} overlaps {other}")
        above = [(box2[1] - box[3], other) for other, box2 in boxes.items()
                 if other != name and box[0] < box2[2] and box2[0] < box[2] and box2[1] >= box[3]]
        if above:
            gap, upper = min(above)
            facing = (pin_side(macros[name]["master"], macros[name]["orient"], library) == "north" and
                      pin_side(macros[upper]["master"], macros[upper]["orient"], library) == "south")
            if facing and not CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1]:
                fail(f"{name} and {upper} share a pin channel of {gap:.2f} um, outside {CHANNEL_RANGE}")
            elif not facing and gap < halo:
                fail(f"{name} and {upper} are {gap:.2f} um apart, under the {halo} um halo")
        beside = [(box2[0] - box[2], other) for other, box2 in boxes.items()
                  if other != name and box[1] < box2[3] and box2[1] < box[3] and box2[0] >= box[2]]
        if beside:
            gap, right = min(beside)
            if gap < halo:
                fail(f"{name} and {right} are {gap:.2f} um apart, under the {halo} um halo")
    if boxes and not any(message.startswith(tuple(boxes)) for message in failures):
        passed(f"{len(boxes)} macros in R0 or MX, on the grid, inside the core, with channels and halos")
    return boxes


def keepout_bands(design, settings, library, boxes):
    """Bands beside each macro side that shares no pin channel."""
    core = core_box(design, settings)
    halo = float(settings["MACRO_HALO"])
    macros = macros_of(design, library)
    bands = []
    for name, box in boxes.items():
        side_of_pins = pin_side(macros[name]["master"], macros[name]["orient"], library)
        for side in ("west", "east", "south", "north"):
            if side == side_of_pins:
                partner = [other for other, box2 in boxes.items() if other != name
                           and box[0] < box2[2] and box2[0] < box[2]
                           and ((side == "south" and 0 <= box[1] - box2[3] <= CHANNEL_RANGE[1])
                                or (side == "north" and 0 <= box2[1] - box[3] <= CHANNEL_RANGE[1]))]
                if partner:
                    continue
            band = {"west": (box[0] - halo, box[1], box[0], box[3]),
                    "east": (box[2], box[1], box[2] + halo, box[3]),
                    "south": (box[0], box[1] - halo, box[2], box[1]),
                    "north": (box[0], box[3], box[2], box[3] + halo)}[side]
            band = (max(band[0], core[0]), max(band[1], core[1]), min(band[2], core[2]), min(band[3], core[3]))
            if band[2] > band[0] and band[3] > band[1]:
                bands.append((name, side, band))
    return bands


def check_keepouts(design, settings, library, boxes):
    print(f"Keep-outs of {design['path']}")
    dbu = design["dbu"]
    bands = keepout_bands(design, settings, library, boxes)
    intruders = 0
    for name, component in design["components"].items():
        if component["status"] is None or library.get(component["master"], {}).get("class") == "BLOCK":
            continue
        box = box_of(component, library, dbu)
        for macro, side, band in bands:
            if overlap(box, band):
                intruders += 1
                if intruders <= 10:
                    fail(f"{name} lies in the {side} halo of {macro}")
    if intruders > 10:
        fail(f"{intruders} cells lie in macro halos in all")
    if not intruders:
        passed(f"no cell in the {len(bands)} halo bands beside the macros")


def check_rows(design, settings, boxes):
    print(f"Rows of {design['path']}")
    dbu = design["dbu"]
    margin = float(settings["MACRO_ROW_MARGIN"])
    if not design["rows"]:
        fail("no ROW statement found")
        return
    close = 0
    for x, y, count, step in design["rows"]:
        row = (x / dbu, y / dbu, (x + count * step) / dbu, y / dbu + ROW_HEIGHT)
        for name, box in boxes.items():
            if row[0] < box[2] and box[0] < row[2] and row[3] > box[1] - margin and row[1] < box[3] + margin:
                close += 1
                if close <= 10:
                    fail(f"row at y {row[1]:.2f} comes within {margin} um of {name} ({box[1]:.2f} to {box[3]:.2f})")
    if close > 10:
        fail(f"{close} rows come within {margin} um of a macro in all")
    if not close:
        passed(f"{len(design['rows'])} rows, none within {margin} um of a macro")


def bus_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def expand(patterns, names):
    found = []
    for pattern in patterns.split():
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*"))
        matched = sorted((name for name in names if expression.fullmatch(name)), key=bus_order)
        if not matched:
            fail(f"pin pattern {pattern} matches no port")
        found += matched
    return found


def check_pins(design, settings, library, boxes):
    print(f"Pins of {design['path']}")
    dbu = design["dbu"]
    left, bottom, right, top = (value / dbu for value in design["die"])
    expected = {}
    for side in ("west", "east", "north", "south"):
        for name in expand(settings[f"PINS_{side.upper()}"], design["pins"]):
            if name in expected:
                fail(f"port {name} is assigned to the {expected[name]} and the {side} edge")
            expected[name] = side
    wrong = 0
    for name, pin in sorted(design["pins"].items()):
        if name not in expected:
            fail(f"port {name} has no edge in the settings")
            continue
        if pin["x"] is None:
            fail(f"port {name} is not placed")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        side = min(distances, key=distances.get)
        if side != expected[name] or distances[side] > 2.0:
            wrong += 1
            fail(f"port {name} is on the {side} edge, the plan puts it on the {expected[name]} edge")
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(f"port {name} is on {pin['layer']}")
    context = [box for name, box in boxes.items() if "u_context_ram" in name]
    xprod = [box for name, box in boxes.items() if "u_xprod_ram" in name]
    clock = design["pins"].get("clk_core")
    if context and xprod and clock and clock["x"] is not None:
        x = clock["x"] / dbu
        if not context[0][2] <= x <= xprod[0][0]:
            fail(f"clk_core at x = {x:.2f} um is not between the context RAM and the cross-product RAM")
        else:
            passed(f"clk_core enters at x = {x:.2f} um, between the context and cross-product RAMs")
    elif boxes:
        fail("clk_core, the context RAM or the cross-product RAM is missing")
    if not wrong:
        passed(f"{len(design['pins'])} ports on their planned edges")


def check_layers(design):
    print(f"Layers of {design['path']}")
    bad = sorted(design["supply_layers"] & set(FORBIDDEN_SUPPLY_LAYERS))
    if bad:
        fail(f"the supply grid uses {bad}, which belongs to the chip")
    outside = sorted(design["routed_layers"] - set(SIGNAL_LAYERS) - {"Via1", "Via2", "Via3", "Via4"})
    if outside:
        fail(f"signal wiring on {outside}")
    if not bad and not outside:
        passed(f"supply layers {sorted(design['supply_layers'])}, signal wiring only on Metal1 to Metal5")


def connectivity(design, library):
    """Driver, loads and port of each net, and the net of each pin."""
    components = design["components"]
    drivers, loads, ports, net_of = {}, {}, {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                ports[net] = pin
                continue
            direction = library.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return drivers, loads, ports, net_of


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def pin_channels(design, settings, library, boxes):
    """Rectangle between each two macros whose pins face, and the point beyond its open end."""
    core = core_box(design, settings)
    reach = setting(settings, "MACRO_HALO") + 6
    macros = macros_of(design, library)
    channels = []
    for lower, below in sorted(boxes.items()):
        for upper, above in sorted(boxes.items()):
            left, right = max(below[0], above[0]), min(below[2], above[2])
            gap = above[1] - below[3]
            if right <= left or not 0 < gap <= CHANNEL_GAP_MAX:
                continue
            if (pin_side(macros[lower]["master"], macros[lower]["orient"], library) != "north"
                    or pin_side(macros[upper]["master"], macros[upper]["orient"], library) != "south"):
                continue
            # Take the open end at mid height, MACRO_HALO + 6 um beyond the open edge, where the flow puts the
            # channel's buffers, ties and spare group. Macros flush with the west core edge open to the east.
            middle = (below[3] + above[1]) / 2
            mouth = (right + reach, middle) if left <= core[0] + 1e-6 else (left - reach, middle)
            channels.append({"name": f"{short_name(lower)}/{short_name(upper)}",
                             "box": (left, below[3], right, above[1]), "mouth": mouth})
    return channels


def short_name(macro):
    return re.sub(r"\.u_sram$", "", macro).split(".")[-1]


def channel_at(x, y, channels):
    """Index of the channel that holds a point, with 2 um beyond its top and bottom."""
    for index, channel in enumerate(channels):
        left, bottom, right, top = channel["box"]
        if left <= x < right and bottom - 2.0 <= y < top + 2.0:
            return index
    return -1


def is_register(component, library):
    view = library.get(component["master"], {})
    return ("CLK" in view.get("pins", {}) and view.get("class") != "BLOCK"
            and not re.match(CLOCK_GATES, component["master"]))


def spare_groups(components):
    """Spare cells by group as {group: {name: kind}}, and the names that do not parse."""
    groups, unparsed = {}, []
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        match = re.fullmatch(r"spare_([gdc]\d\d)_([a-z0-9]+)_(\d+)", name)
        if not match or match.group(2) not in SPARE_MASTERS:
            unparsed.append(name)
            continue
        groups.setdefault(match.group(1), {})[name] = match.group(2)
    return groups, unparsed


def check_spares(design, settings, library, boxes):
    print(f"Spare cells of {design['path']}")
    count_before = len(failures)
    dbu = design["dbu"]
    components = design["components"]
    groups, unparsed = spare_groups(components)
    fail_each([f"{name} does not read as spare_<group>_<kind>_<index>" for name in unparsed], "unparsed spare names")
    if not groups:
        fail("no spare cells")
        return

    # Check masters and the mix of each group
    wrong_master, unplaced, area = [], [], 0.0
    for group, cells in sorted(groups.items()):
        for name, kind in cells.items():
            component = components[name]
            if component["master"] != SPARE_MASTERS[kind]:
                wrong_master.append(f"{name} is a {component['master']}, not a {SPARE_MASTERS[kind]}")
            if component["status"] is None:
                unplaced.append(f"{name} is not placed")
            width, height = library.get(component["master"], {}).get("size", (0.0, 0.0))
            area += width * height
        mix = SPARE_MIXES[SPARE_GROUP_KINDS[group[0]]]
        counts = {kind: list(cells.values()).count(kind) for kind in sorted(set(cells.values()) | set(mix))}
        wrong = {kind: count for kind, count in counts.items() if count != mix.get(kind, 0)}
        if wrong:
            found = ", ".join(f"{kind} {count} (not {mix.get(kind, 0)})" for kind, count in wrong.items())
            fail(f"group {group} has the wrong {SPARE_GROUP_KINDS[group[0]]} mix: {found}")
    fail_each(wrong_master, "spares of the wrong master")
    fail_each(unplaced, "unplaced spares")
    total = sum(len(cells) for cells in groups.values())
    kinds = [SPARE_GROUP_KINDS[group[0]] for group in groups]
    standard = [component for component in components.values()
                if library.get(component["master"], {}).get("class") != "BLOCK"]
    print(f"  {total} spare cells in {len(groups)} groups ({kinds.count('grid')} grid, {kinds.count('dense')} dense, "
          f"{kinds.count('channel')} channel), {area:.1f} um2, {100 * total / max(1, len(standard)):.2f}% of "
          f"{len(standard)} standard cells")

    # Check the ties and the open outputs
    drivers, loads, _, net_of = connectivity(design, library)
    problems = []
    for group, cells in sorted(groups.items()):
        for name, kind in sorted(cells.items()):
            pins = library.get(components[name]["master"], {}).get("pins", {})
            for pin, direction in sorted(pins.items()):
                net = net_of.get((name, pin))
                if direction == "INPUT":
                    driver = drivers.get(net, ("", ""))[0]
                    if net is None:
                        problems.append(f"input {name}/{pin} is open")
                    elif cells.get(driver) != "tielo":
                        problems.append(f"input {name}/{pin} is on {net}, not on a low tie of group {group}")
                elif direction == "OUTPUT" and kind == "tielo" and net is not None:
                    tied = loads.get(net, [])
                    if len(tied) > TIE_LOADS_MAX:
                        problems.append(f"tie {name} drives {len(tied)} pins, over {TIE_LOADS_MAX}")
                    outside = [f"{inst}/{load}" for inst, load in tied if cells.get(inst) in (None, "tielo", "tiehi")]
                    if outside:
                        problems.append(f"tie {name} of group {group} drives {outside[0]}, outside its group's spares")
                elif direction == "OUTPUT" and kind == "tiehi" and net != f"spare_{group}_high_0":
                    problems.append(f"high tie {name} is on {net or 'no net'}, not on spare_{group}_high_0 of its own")
                elif direction == "OUTPUT" and net is not None and loads.get(net):
                    problems.append(f"output {name}/{pin} drives {net}, a spare output stays open in the base")
    fail_each(problems, "tie and output problems")
    if not problems:
        passed("every spare input on a low tie of its group, at most 8 pins a tie, each high tie on a net of "
               "its own that nothing reads, other spare outputs open")

    # Check the keep-out round the macros and the pin channels
    keepout = setting(settings, "MACRO_HALO") + SPARE_KEEPOUT_BEYOND_HALO
    channels = pin_channels(design, settings, library, boxes)
    cell_boxes = {name: box_of(components[name], library, dbu) for cells in groups.values() for name in cells
                  if components[name]["status"] is not None and components[name]["master"] in library}
    closest, problems = (float("inf"), ""), []
    for name, box in sorted(cell_boxes.items()):
        for macro, macro_box in boxes.items():
            gap = max(macro_box[0] - box[2], box[0] - macro_box[2], macro_box[1] - box[3], box[1] - macro_box[3])
            closest = min(closest, (gap, f"{name} to {macro}"))
            if gap < keepout:
                problems.append(f"{name} lies {gap:.1f} um from {macro}, inside the {keepout:.0f} um keep-out")
        for channel in channels:
            if overlap(box, channel["box"]):
                problems.append(f"{name} lies inside the pin channel {channel['name']}")
    fail_each(problems, "spares in keep-outs or pin channels")
    if not problems:
        passed(f"no spare within {keepout:.0f} um of a macro or in the {len(channels)} pin channels, "
               f"closest {closest[0]:.1f} um ({closest[1]})")

    # Check the spread of each group round its centroid
    centroids, spread = {}, []
    for group, cells in sorted(groups.items()):
        centres = [centre(cell_boxes[name]) for name in cells if name in cell_boxes]
        if not centres:
            continue
        x = sum(point[0] for point in centres) / len(centres)
        y = sum(point[1] for point in centres) / len(centres)
        centroids[group] = (x, y)
        for name in cells:
            if name in cell_boxes:
                cx, cy = centre(cell_boxes[name])
                spread.append((max(abs(cx - x), abs(cy - y)), abs(cx - x), abs(cy - y), name, group))
    if not spread:
        fail("no spare is placed")
        return
    worst = max(spread)
    too_far = [f"{name} lies {dx:.1f} um in x and {dy:.1f} um in y from the centroid of {group}, "
               f"over {GROUP_SPREAD:.0f} um"
               for _, dx, dy, name, group in sorted(spread, reverse=True) if max(dx, dy) > GROUP_SPREAD]
    fail_each(too_far, "spares far from their group")
    print(f"  worst spread {worst[0]:.1f} um, {worst[3]} ({worst[1]:.1f} um in x, {worst[2]:.1f} um in y)")
    if not too_far:
        passed(f"every spare within {GROUP_SPREAD:.0f} um in x and y of its group's centroid")

    # Check one channel group at the open end of each pin channel
    at_channel = {index: [] for index in range(len(channels))}
    for group, (x, y) in sorted(centroids.items()):
        if group[0] != "c":
            continue
        if not channels:
            fail(f"channel group {group} has no pin channel")
            continue
        distance, index = min((math.hypot(x - channel["mouth"][0], y - channel["mouth"][1]), index)
                              for index, channel in enumerate(channels))
        at_channel[index].append((distance, group))
    problems, farthest = [], (0.0, "")
    for index, found in at_channel.items():
        name = channels[index]["name"]
        if len(found) != 1:
            groups_found = [group for _, group in found]
            problems.append(f"pin channel {name} has {len(found)} channel groups {groups_found}, not 1")
        for distance, group in found:
            farthest = max(farthest, (distance, f"{group} at {name}"))
            if distance > CHANNEL_END_REACH:
                problems.append(f"channel group {group} lies {distance:.1f} um from the open end of {name}, "
                                f"over {CHANNEL_END_REACH:.0f} um")
    fail_each(problems, "channel group problems")
    if not problems:
        passed(f"one channel group at each of the {len(channels)} pin channels, farthest {farthest[0]:.1f} um "
               f"from the open end ({farthest[1]})")

    # Check a group near each register of the changed units and near every cell
    points = list(centroids.items())

    def nearest(x, y):
        return min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in points)

    registers, far_registers, worst_register = 0, [], (0.0, "", "")
    worst_cell, far_cells = (0.0, "", ""), []
    for name, component in sorted(components.items()):
        if (name.startswith("spare_") or component["status"] is None or component["master"] not in library
                or library[component["master"]].get("class") == "BLOCK"):
            continue
        x, y = centre(box_of(component, library, dbu))
        distance, group = nearest(x, y)
        in_channel = channel_at(component["x"] / dbu, component["y"] / dbu, channels) >= 0

        # Cells in a pin channel are served by the group at its open end, which the channel check holds
        if not in_channel:
            worst_cell = max(worst_cell, (distance, name, group))
        if distance > CELL_REACH and not in_channel:
            far_cells.append(f"{name} lies {distance:.1f} um from the nearest spare group {group}, "
                             f"over {CELL_REACH:.0f} um")
        if name.split(".")[0] not in CHANGE_UNITS or not is_register(component, library) or in_channel:
            continue
        registers += 1
        worst_register = max(worst_register, (distance, name, group))
        if distance > REGISTER_REACH:
            far_registers.append(f"register {name} lies {distance:.1f} um from the nearest spare group {group}, "
                                 f"over {REGISTER_REACH:.0f} um")
    fail_each(far_registers, "registers far from a spare group")
    print(f"  worst register {worst_register[1]}, {worst_register[0]:.1f} um from {worst_register[2]}")
    if not registers:
        fail(f"no register of {', '.join(CHANGE_UNITS)} outside the pin channels")
    elif not far_registers:
        passed(f"{registers} registers of {', '.join(CHANGE_UNITS)} outside the pin channels, "
               f"each within {REGISTER_REACH:.0f} um of a group")
    fail_each(far_cells, "cells far from a spare group")
    print(f"  worst cell {worst_cell[1]}, {worst_cell[0]:.1f} um from {worst_cell[2]}")
    if not far_cells:
        passed(f"every placed standard cell outside the pin channels within {CELL_REACH:.0f} um of a group")
    if len(failures) == count_before:
        passed(f"{total} spares in {len(groups)} groups as planned")


def check_chains(design, settings, library):
    print(f"Scan chains of {design['path']}")
    count_before = len(failures)
    components = design["components"]
    drivers, loads, port_of, net_of = connectivity(design, library)
    pin_nets = {pin: net for net, pin in port_of.items()}
    output_net = net_of

    def master(inst):
        return components[inst]["master"]

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in port_of:
                return port_of[net]
            if net not in drivers:
                return None
            driver, _ = drivers[net]
            net = net_of.get((driver, "CLK" if "gcp" in master(driver) else "A"))
        return None

    scan_flops = {name for name, component in components.items()
                  if "SCD" in library.get(component["master"], {}).get("pins", {})}
    spare_flops = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spare_flops
    other_flops = {name for name, component in components.items()
                   if re.match(r"sg13g2_(dfrbp|dfrbpq|dlhq|dllr)", component["master"])}
    for name in sorted(other_flops):
        if "sync_stage" not in name:
            fail(f"flop {name} is neither a scan flop nor a synchronizer stage")

    def scan_loads(net):
        """Scan data pins that the net reaches through passing cells."""
        found, todo = [], [net]
        for _ in range(256):
            if not todo:
                break
            current = todo.pop()
            for inst, pin in loads.get(current, []):
                if pin == "SCD":
                    found.append(inst)
                elif pin == "A" and re.match(PASSING_CELLS, master(inst)):
                    todo.append(output_net.get((inst, "X")))
        return found

    def reaches_port(net, port):
        todo = [net]
        for _ in range(64):
            if not todo:
                return False
            current = todo.pop()
            if port_of.get(current) == port:
                return True
            for inst, pin in loads.get(current, []):
                if pin == "A" and re.match(PASSING_CELLS, master(inst)):
                    todo.append(output_net.get((inst, "X")))
        return False

    # Follow each chain through buffers from its scan input to its scan output
    seen, stitched = set(), set()
    lengths = []
    clock_names = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        net = pin_nets.get(f"scan_in[{index}]")
        chain, through = [], set()
        while net is not None and len(chain) <= len(scan_flops):
            if reaches_port(net, f"scan_out[{index}]"):
                break
            step = scan_loads(net)
            for spare in sorted(set(step) & spare_flops - stitched):
                fail(f"chain {index} passes through the spare flop {spare}, whose SCD is on net {net}")
                stitched.add(spare)
            # Follow the chain on through a spare flop to find all of them, unless it loops
            if len(step) == 1 and step[0] in spare_flops and step[0] not in through:
                through.add(step[0])
                net = output_net.get((step[0], "Q"))
                continue
            step = [inst for inst in step if inst not in spare_flops]
            if len(step) != 1:
                fail(f"chain {index} forks or ends at net {net} ({len(step)} scan data loads)")
                net = None
                break
            chain.append(step[0])
            net = output_net.get((step[0], "Q"))
        if net is None or not chain:
            fail(f"chain {index} does not reach scan_out[{index}]")
            lengths.append(len(chain))
            continue
        lengths.append(len(chain))
        repeated = seen & set(chain)
        if repeated:
            fail(f"chain {index} repeats {len(repeated)} flops of other chains")
        seen |= set(chain)
        clocks = {clock_of(inst) for inst in chain[:: max(1, len(chain) // 50)] + [chain[-1]]}
        clock_names[index] = clocks
        if clocks != {clock}:
            fail(f"chain {index} has flops on {sorted(map(str, clocks))}, the plan puts it on {clock}")
    for spare in sorted(spare_flops - stitched):
        net = output_net.get((spare, "Q"))
        fed = scan_loads(net) if net else []
        ports = [f"scan_out[{index}]" for index in range(len(CHAIN_CLOCKS))
                 if net and reaches_port(net, f"scan_out[{index}]")]
        if fed or ports:
            fail(f"the spare flop {spare} feeds a chain at {(fed + ports)[0]}")
    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[:3]}")
    core = [length for length, clock in zip(lengths, CHAIN_CLOCKS) if clock == "clk_core"]
    if core and max(core) and (max(core) - min(core)) / max(core) > CHAIN_BALANCE:
        fail(f"core chains of {min(core)} to {max(core)} flops differ by more than {100 * CHAIN_BALANCE:.0f}%")
    print(f"  chains of {lengths} flops")
    if len(failures) == count_before:
        passed(f"{len(CHAIN_CLOCKS)} chains hold all {len(scan_flops)} scan flops, core chains within "
               f"{100 * CHAIN_BALANCE:.0f}%, none of the {len(spare_flops)} spare flops")


def check_leaves(design, settings, library):
    print(f"Clock leaves of {design['path']}")
    limit = int(setting(settings, "LEAF_SINKS_MAX"))
    components = design["components"]
    drivers, loads, _, net_of = connectivity(design, library)

    def master(inst):
        return components.get(inst, {}).get("master", "")

    def output(inst):
        pins = library.get(master(inst), {}).get("pins", {})
        return next((net_of.get((inst, pin)) for pin, direction in pins.items() if direction == "OUTPUT"), None)

    def passes_clock(inst, pin):
        return (pin == "A" and re.match(CLOCK_PASSING_CELLS, master(inst))) or (
            pin == "CLK" and re.match(CLOCK_GATES, master(inst)))

    # Trace the trees from the clock ports through buffers and clock gates
    clock_ports = [port for port in sorted(set(CHAIN_CLOCKS)) if ("PIN", port) in net_of]
    if not clock_ports:
        fail(f"none of the clock ports {sorted(set(CHAIN_CLOCKS))} drives a net")
    tree, todo = set(), [net_of[("PIN", port)] for port in clock_ports]
    while todo:
        net = todo.pop()
        if net in tree:
            continue
        tree.add(net)
        for inst, pin in loads.get(net, []):
            if passes_clock(inst, pin) and output(inst) is not None:
                todo.append(output(inst))

    # Find the leaves, nets from a clock buffer with no clock buffer among their loads
    # A buffer whose output drives nothing, as the tree builder's clkload cells, is a dummy load.
    def is_buffer_load(inst, pin):
        out = output(inst)
        return (pin == "A" and re.match(CLOCK_PASSING_CELLS, master(inst)) and not inst.startswith("clkload")
                and out is not None and bool(loads.get(out)))

    def register_pins(net):
        return [inst for inst, pin in loads.get(net, []) if pin == "CLK" and inst in components
                and is_register(components[inst], library)]

    reached = set()
    leaves, inner, off_buffers = [], 0, 0
    for net in sorted(tree):
        registers = register_pins(net)
        reached |= set(registers)
        changed = sum(1 for inst in registers if inst.split(".")[0] in CHANGE_UNITS)
        driver = drivers.get(net, ("", ""))[0]
        if any(is_buffer_load(inst, pin) for inst, pin in loads.get(net, [])):
            inner += changed
        elif not re.match(CLOCK_PASSING_CELLS, master(driver)):
            off_buffers += changed
        else:
            leaves.append((len(registers), net, driver, changed > 0))

    # Check that the trees reach every register of the changed units
    unreached = sorted(name for name, component in components.items() if name.split(".")[0] in CHANGE_UNITS
                       and is_register(component, library) and name not in reached)
    fail_each([f"register {name} is not reached from {', '.join(clock_ports)} through buffers and gates"
               for name in unreached], "registers off the clock trees")
    judged = [leaf for leaf in leaves if leaf[3]]
    if not judged:
        fail(f"no clock leaf drives a register of {', '.join(CHANGE_UNITS)}")
        return
    sizes = [leaf[0] for leaf in judged]
    print(f"  {len(leaves)} leaves in {len(tree)} clock nets, {len(judged)} of them clock registers of "
          f"{', '.join(CHANGE_UNITS)}")
    print("  register clock pins a leaf: " + ", ".join(f"{size}: {sizes.count(size)}" for size in sorted(set(sizes))))
    if inner or off_buffers:
        print(f"  registers of those units off the leaves: {inner} on inner tree nets, {off_buffers} on nets "
              f"that a port or clock gate drives")
    worst = max(judged)
    print(f"  worst leaf {worst[1]}, driven by {worst[2]} ({master(worst[2])}), {worst[0]} register clock pins")
    over = [f"leaf {net} from {driver} carries {size} register clock pins, over LEAF_SINKS_MAX = {limit}"
            for size, net, driver, _ in sorted(judged, reverse=True) if size > limit]
    fail_each(over, "leaves over the limit")
    if not over and not unreached:
        passed(f"{len(judged)} leaves near {', '.join(CHANGE_UNITS)} carry at most {limit} register clock pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", help="DEF of the floorplan, before placement")
    parser.add_argument("--placed", help="DEF of the placed design, or 5_2_spares.def with --only spares")
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains in the placed DEF")
    parser.add_argument("--routed", help="DEF of the routed design, for the clock leaves")
    parser.add_argument("--only", choices=["settings", "outline", "macros", "rows", "keepouts", "pins", "layers",
                                           "chains", "spares", "leaves"],
                        nargs="+", help="run only these checks")
    arguments = parser.parse_args()

    def wanted(name):
        return arguments.only is None or name in arguments.only

    settings = read_settings(arguments.settings)
    library = read_lef(arguments.lef)
    if wanted("settings"):
        check_settings(settings)
    designs = [read_def(path) for path in (arguments.floorplan, arguments.placed) if path]
    if not designs and not arguments.routed:
        fail("no DEF given")
    for design in designs:
        if wanted("outline") and design is designs[0] and arguments.floorplan:
            check_outline(design, settings, library)
        boxes = check_macros(design, settings, library) if wanted("macros") else {
            name: box_of(component, library, design["dbu"]) for name, component in macros_of(design, library).items()}
        if wanted("rows") and design is designs[0] and arguments.floorplan:
            check_rows(design, settings, boxes)
        if wanted("pins"):
            check_pins(design, settings, library, boxes)
        if wanted("layers"):
            check_layers(design)
    if arguments.placed and wanted("keepouts"):
        check_keepouts(designs[-1], settings, library, boxes)
    if arguments.chains and wanted("chains"):
        check_chains(designs[-1], settings, library)
    if arguments.placed and wanted("spares"):
        check_spares(designs[-1], settings, library, boxes)
    if arguments.routed and wanted("leaves"):
        check_leaves(read_def(arguments.routed), settings, library)

    if failures:
        print(f"check_floorplan.py: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_floorplan.py: PASS")


if __name__ == "__main__":
    main()
