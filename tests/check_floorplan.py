#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Floorplan and scan targets of a placed level
# ------------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_FLOPS = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PLAIN_FLOPS = re.compile(r"^sg13g2_dfrbpq?_\d+$")
PASS_CELLS = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
AND_GATES = re.compile(r"^sg13g2_and2_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
FIRST_STAGE = re.compile(r"_sync\.meta(\$|\[|$)")
TOLERANCE_UM = 0.01
PIN_REACH_UM = 0.5

# Targets of the specification, by level
TARGETS = {
    "echidna_ce": {
        "signal_top": "TopMetal1",
        "supply_top": "TopMetal2",
        "lanes": 4,
        "channel_um": 30.0,
        "notch_gap_um": 40.0,
        "notch_share": 0.30,
        "sram_pins": "up",
        "chains": {24: "clk", 25: "clk", 26: "clk", 27: "clk", 28: "ring_clk"},
        "lane_chains": 6,
        "max_flops": 1200,
        "pins": [
            ("host input", r"s_axis_.*", ["bottom"]),
            ("host output", r"m_axis_.*", ["bottom"]),
            ("core clock and reset", r"clk|rst_n", ["bottom_middle"]),
            ("key port", r"key_.*", ["notch_bottom"]),
            ("seed port", r"seed_.*", ["notch_left"]),
            ("alarm", r"alarm", ["notch_left"]),
            ("ring", r"ring_.*", ["left"]),
            ("test", r"test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", ["left"]),
        ],
    },
    "echidna_lane": {
        "signal_top": "Metal5",
        "supply_top": "TopMetal1",
        "utilization_pct": 52.0,
        "utilization_band_pct": 2.0,
        "sram_pins": "down",
        "chains": {bit: "clk" for bit in range(6)},
        "max_flops": 1200,
        "pins": [("lane signals", r".*", ["bottom"])],
    },
}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path, masters):
    text = open(path).read()
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not size:
            raise Unreadable(f"{path}: MACRO {name} has no SIZE")
        kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            pin_name, pin_body = pin.groups()
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            use = re.search(r"USE\s+(\w+)", pin_body)
            rects = [tuple(map(float, r)) for r in
                     re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin_body)]
            pins[pin_name] = {"direction": direction.group(1) if direction else "INPUT",
                              "use": use.group(1) if use else "SIGNAL", "rects": rects}
        masters[name] = {"size": (float(size.group(1)), float(size.group(2))),
                         "class": kind.group(1) if kind else "", "pins": pins}


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match.group(1) if match else ""


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not design or not units or not die:
        raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA statement")
    dbu = int(units.group(1))
    layout = {"design": design.group(1), "dbu": dbu}
    layout["die"] = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    layout["rows"] = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        layout["rows"].append((x / dbu, y / dbu, count_x, count_y, step_x / dbu, step_y / dbu))

    layout["components"] = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unreadable component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        layout["components"][name] = {
            "master": master,
            "placed": bool(place),
            "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "orientation": place.group(4) if place else None,
        }

    layout["pins"] = {}
    for statement in statements(section(text, "PINS")):
        match = re.match(r"-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unreadable pin: {statement[:80]}")
        name, net, rest = match.groups()
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", rest)
        use = re.search(r"\+\s*USE\s+(\w+)", rest)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", rest)[1:] or [rest]:
            layers = re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if layers and place:
                if place.group(4) != "N":
                    raise Unreadable(f"{path}: pin {name} has orientation {place.group(4)}, which this check does not read")
                px, py = int(place.group(2)) / dbu, int(place.group(3)) / dbu
                for layer, *corners in layers:
                    x1, y1, x2, y2 = (int(value) / dbu for value in corners)
                    shapes.append((layer, (px + min(x1, x2), py + min(y1, y2), px + max(x1, x2), py + max(y1, y2))))
        layout["pins"][name] = {"net": net, "direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    layout["nets"] = {}
    layout["wires"] = []
    for statement in statements(section(text, "NETS")):
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unreadable net: {statement[:80]}")
        name, rest = match.groups()
        head = re.split(r"\+", rest, maxsplit=1)[0]
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["nets"][name] = members
        layout["wires"].extend((name, False) + wire for wire in routed_wires(rest, dbu))

    for statement in statements(section(text, "SPECIALNETS")):
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unreadable special net: {statement[:80]}")
        name, rest = match.groups()
        layout["wires"].extend((name, True) + wire for wire in routed_wires(rest, dbu))
    return layout


def routed_wires(rest, dbu):
    """(layer, points) of each routed path or via; a via is a path of one point."""
    wires = []
    for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\s+|\bNEW\s+", rest)[1:]:
        words = piece.split()
        if not words or words[0] not in LAYERS:
            continue
        rect = re.search(r"\+\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", piece)
        if rect:
            x1, y1, x2, y2 = (int(value) / dbu for value in rect.groups())
            wires.append((words[0], [(x1, y1), (x2, y2)]))
            continue
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", piece.split(" RECT ")[0]):
            if not points and "*" in (x, y):
                continue
            px = points[-1][0] if x == "*" else int(x) / dbu
            py = points[-1][1] if y == "*" else int(y) / dbu
            points.append((px, py))
        if points:
            wires.append((words[0], points))
    return wires


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE_UM and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE_UM


def l_shape(die):
    """The notch of an L-shaped die, as a box, and the corner it leaves."""
    if len(die) != 6:
        return None
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    inner = [(x, y) for x, y in die if box[0] < x < box[2] and box[1] < y < box[3]]
    if len(inner) != 1 or (box[2], box[3]) in die:
        return None
    corner = inner[0]
    return box, (corner[0], corner[1], box[2], box[3])


def pin_side(master, orientation):
    """Which edge a macro's signal pins face once placed."""
    height = master["size"][1]
    ys = [(rect[1] + rect[3]) / 2 for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not ys:
        return "none"
    low = sum(ys) / len(ys) < height / 2
    flipped = orientation in ("S", "FS")
    return "down" if low != flipped else "up"


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        for net, members in layout["nets"].items():
            for inst, pin in members:
                if inst == "PIN":
                    direction = layout["pins"].get(pin, {}).get("direction", "")
                    kind = "driver" if direction == "INPUT" else "load"
                    key = ("PIN", pin)
                else:
                    component = layout["components"].get(inst)
                    if component is None:
                        raise Unreadable(f"net {net} names the unknown instance {inst}")
                    master = masters.get(component["master"])
                    if master is None or pin not in master["pins"]:
                        raise Unreadable(f"net {net} names pin {pin} that {component['master']} lacks")
                    kind = "driver" if master["pins"][pin]["direction"] == "OUTPUT" else "load"
                    key = (inst, pin)
                self.net_of[key] = net
                if kind == "driver":
                    self.driver[net] = key
                else:
                    self.loads.setdefault(net, []).append(key)

    def master(self, inst):
        return self.layout["components"][inst]["master"]

    def through(self, net, wanted, limit=4096):
        """Loads that match wanted, reached from net through buffers and inverters."""
        found = []
        queue = [net]
        seen = set()
        while queue and len(seen) < limit:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for key in self.loads.get(current, []):
                if wanted(key):
                    found.append(key)
                elif key[0] != "PIN" and (PASS_CELLS.match(self.master(key[0])) and key[1] == "A"
                                          or self.scan_gate(key)):
                    output = [pin for pin, data in self.masters[self.master(key[0])]["pins"].items()
                              if data["direction"] == "OUTPUT"]
                    for pin in output:
                        if (key[0], pin) in self.net_of:
                            queue.append(self.net_of[(key[0], pin)])
        return found

    def scan_gate(self, key):
        """An AND gate whose other input is the scan enable passes a chain in shift mode."""
        inst, pin = key
        if not AND_GATES.match(self.master(inst)) or pin not in ("A", "B"):
            return False
        other = self.net_of.get((inst, "B" if pin == "A" else "A"))
        return other is not None and self.source_port(other) == "scan_en"

    def source_port(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            if not PASS_CELLS.match(self.master(source[0])):
                return None
            net = self.net_of.get((source[0], "A"))
        return None

    def clock(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            if master == CLOCK_GATE:
                net = self.net_of.get((source[0], "CLK"))
            elif PASS_CELLS.match(master):
                net = self.net_of.get((source[0], "A"))
            else:
                return None
        return None


def walk_chain(netlist, start_net, end, misses, label):
    """Scan flops from a net to the end key, a pin of the design or of a lane."""
    flops = []
    net = start_net
    seen = set()
    while True:
        def wanted(key):
            if key == end:
                return True
            return key[0] != "PIN" and key[1] == "SCD" and SCAN_FLOPS.match(netlist.master(key[0])) is not None
        ahead = netlist.through(net, wanted)
        if end in ahead:
            return flops
        scan = [key for key in ahead if key[1] == "SCD"]
        if len(scan) != 1:
            misses.append(f"{label} breaks after {len(flops)} flops: {len(scan)} scan inputs follow net {net}")
            return None
        inst = scan[0][0]
        if inst in seen:
            misses.append(f"{label} loops back to {inst}")
            return None
        seen.add(inst)
        flops.append(inst)
        net = netlist.net_of.get((inst, "Q"))
        if net is None:
            misses.append(f"{label} ends at {inst}, whose Q drives nothing")
            return None


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(layout, masters, settings, misses, notes, start=None, lane_lengths=None):
    level = layout["design"]
    if level not in TARGETS:
        raise Unreadable(f"design {level} is neither echidna_ce nor echidna_lane")
    target = TARGETS[level]
    components = layout["components"]
    for name, component in components.items():
        if component["master"] not in masters:
            raise Unreadable(f"no LEF gives {component['master']} of {name}")
        if not component["placed"]:
            misses.append(f"{name} is not placed")
    boxes = {name: placed_box(component, masters) for name, component in components.items() if component["placed"]}

    die = layout["die"]
    if len(die) == 2:
        die_box = (die[0][0], die[0][1], die[1][0], die[1][1])
        notch = None
    else:
        shape = l_shape(die)
        if shape is None:
            raise Unreadable(f"the die polygon {die} is no L with its notch at the upper right")
        die_box, notch = shape
    width = die_box[2] - die_box[0]
    height = die_box[3] - die_box[1]

    # Outline and notch
    if level == "echidna_ce":
        if notch is None:
            misses.append("the die is a rectangle, not the L with its notch")
        else:
            share = (notch[2] - notch[0]) * (notch[3] - notch[1]) / (width * height)
            notes.append(f"notch {notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um, {share:.1%} of the box")
            if share < target["notch_share"] - 1e-4:
                misses.append(f"the notch is {share:.2%} of the bounding box, under {target['notch_share']:.0%}")
            for name, box in boxes.items():
                if overlap(box, notch):
                    misses.append(f"instance {name} lies in the notch")
            for name, pin in layout["pins"].items():
                for layer, box in pin["shapes"]:
                    if overlap(box, notch) or not (die_box[0] - TOLERANCE_UM <= box[0] and box[2] <= die_box[2] + TOLERANCE_UM
                                                   and die_box[1] - TOLERANCE_UM <= box[1] and box[3] <= die_box[3] + TOLERANCE_UM):
                        misses.append(f"pin {name} lies in the notch or outside the die")
            inside = 0
            for net, special, layer, points in layout["wires"]:
                if any(notch[0] + TOLERANCE_UM < x < notch[2] - TOLERANCE_UM and notch[1] + TOLERANCE_UM < y < notch[3] - TOLERANCE_UM
                       for x, y in points) or any(overlap(segment_box(a, b), notch) for a, b in zip(points, points[1:])):
                    inside += 1
                    if inside <= 5:
                        misses.append(f"{'supply' if special else 'signal'} wire of {net} on {layer} enters the notch")
            if inside > 5:
                misses.append(f"{inside - 5} more wires enter the notch")

    # Lanes, side by side, each on the band
    if level == "echidna_ce":
        lanes = sorted((box, name) for name, box in boxes.items() if components[name]["master"] == "echidna_lane")
        if len(lanes) != target["lanes"]:
            misses.append(f"{len(lanes)} lanes, not {target['lanes']}")
        for box, name in lanes:
            if components[name]["orientation"] != "N":
                misses.append(f"lane {name} has orientation {components[name]['orientation']}, not N")
            if notch is not None and abs(box[1] - notch[1]) > TOLERANCE_UM:
                misses.append(f"lane {name} starts at y {box[1]:.2f} um, off the band's top edge at {notch[1]:.2f} um")
            if notch is not None and box[2] > notch[0] + TOLERANCE_UM:
                misses.append(f"lane {name} reaches past the notch's left edge")
        srams = [box for name, box in boxes.items() if components[name]["master"].startswith("RM_IHPSG13")]
        for (left, name), (right, other) in zip(lanes, lanes[1:]):
            gap = right[0] - left[2]
            beside_sram = any(sram[0] < right[0] and sram[2] > left[2] and sram[3] > max(left[1], right[1]) for sram in srams)
            notes.append(f"channel {name} to {other}: {gap:.2f} um")
            if gap > target["channel_um"] + TOLERANCE_UM and not beside_sram:
                misses.append(f"channel between {name} and {other} is {gap:.2f} um, over {target['channel_um']:g} um")
            if gap < -TOLERANCE_UM:
                misses.append(f"lanes {name} and {other} overlap")
        if lanes and notch is not None:
            gap = notch[0] - lanes[-1][0][2]
            notes.append(f"lane {lanes[-1][1]} to the notch: {gap:.2f} um")
            if gap > target["notch_gap_um"] + TOLERANCE_UM:
                misses.append(f"lane {lanes[-1][1]} stands {gap:.2f} um from the notch, over {target['notch_gap_um']:g} um")

    # Utilization of the lane, from the scan-swapped floorplan where one is given
    if level == "echidna_lane":
        measured = start if start is not None else layout
        if not measured["rows"]:
            misses.append("the DEF has no rows")
        else:
            core = (min(row[0] for row in measured["rows"]), min(row[1] for row in measured["rows"]),
                    max(row[0] + row[2] * row[4] for row in measured["rows"]),
                    max(row[1] + row[3] * row[5] + row_height(masters) for row in measured["rows"]))
            area = 0.0
            for name, component in measured["components"].items():
                master = masters[component["master"]]
                if re.match(r"sg13g2_(fill|decap|antenna)", component["master"]):
                    continue
                area += master["size"][0] * master["size"][1]
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            percent = 100 * area / core_area
            notes.append(f"utilization {percent:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core")
            if abs(percent - target["utilization_pct"]) > target["utilization_band_pct"]:
                misses.append(f"utilization {percent:.1f}%, off the {target['utilization_pct']:g}% start by over "
                              f"{target['utilization_band_pct']:g} points")

    # SRAMs
    for name, component in components.items():
        master = component["master"]
        if not master.startswith("RM_IHPSG13") or not component["placed"]:
            continue
        side = pin_side(masters[master], component["orientation"])
        if side != target["sram_pins"]:
            misses.append(f"SRAM {name} ({component['orientation']}) has its pins facing {side}, not {target['sram_pins']}")
    if level == "echidna_ce" and notch is not None:
        big = [boxes[name] for name in boxes if components[name]["master"].startswith("RM_IHPSG13_1P_1024x32")]
        small = [boxes[name] for name in boxes if components[name]["master"].startswith("RM_IHPSG13_1P_512x32")]
        if len(big) != 4 or len({round(box[1], 2) for box in big}) != 1 or any(box[3] > notch[1] for box in big):
            misses.append("the four 1024x32 SRAMs do not stand in one row in the band")
        if len(small) != 3 or any(box[0] < notch[0] - TOLERANCE_UM for box in small):
            misses.append("the three 512x32 SRAMs do not all stand under the notch")

    # Pins by edge
    corner_x = notch[0] if notch else die_box[2]
    corner_y = notch[1] if notch else die_box[3]
    for label, pattern, edges in target["pins"]:
        names = [name for name, pin in layout["pins"].items()
                 if re.fullmatch(pattern, name) and pin["use"] not in ("POWER", "GROUND")]
        if not names:
            misses.append(f"no pin of the {label}")
        for name in names:
            shapes = [box for layer, box in layout["pins"][name]["shapes"]]
            if not shapes:
                misses.append(f"pin {name} has no placed shape")
                continue
            if not any(on_edge(box, edge, die_box, corner_x, corner_y) for box in shapes for edge in edges):
                misses.append(f"pin {name} of the {label} is not on the {' or '.join(edges)} edge")

    # Layers
    top = LAYERS.index(target["signal_top"])
    supply_top = LAYERS.index(target["supply_top"])
    for net, special, layer, points in layout["wires"]:
        index = LAYERS.index(layer)
        if special and index > supply_top:
            misses.append(f"supply net {net} uses {layer}, above {target['supply_top']}")
        if not special and index > top:
            misses.append(f"signal net {net} uses {layer}, above {target['signal_top']}")
    for name, pin in layout["pins"].items():
        for layer, box in pin["shapes"]:
            limit = supply_top if pin["use"] in ("POWER", "GROUND") else top
            if layer not in LAYERS or LAYERS.index(layer) > limit:
                misses.append(f"pin {name} is on {layer}")

    # Scan chains
    netlist = Netlist(layout, masters)
    plain = [name for name, component in components.items() if PLAIN_FLOPS.match(component["master"])]
    if plain:
        misses.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    chained = {}
    for bit, clock in target["chains"].items():
        start = layout["pins"].get(f"scan_in[{bit}]")
        if start is None or f"scan_out[{bit}]" not in layout["pins"]:
            misses.append(f"no scan_in[{bit}] or scan_out[{bit}] port")
            continue
        flops = walk_chain(netlist, start["net"], ("PIN", f"scan_out[{bit}]"), misses, f"chain {bit}")
        if flops is None:
            continue
        clocks = {netlist.clock(inst) for inst in flops}
        notes.append(f"chain {bit}: {len(flops)} flops on {', '.join(sorted(str(c) for c in clocks))}")
        if not flops:
            misses.append(f"chain {bit} holds no flop")
        if len(flops) > target["max_flops"]:
            misses.append(f"chain {bit} holds {len(flops)} flops, over {target['max_flops']}")
        if clocks != {clock}:
            misses.append(f"chain {bit} has flops on {sorted(str(c) for c in clocks)}, not on {clock} alone")
        if flops and FIRST_STAGE.search(flops[-1]):
            misses.append(f"chain {bit} ends on the synchronizer stage {flops[-1]}")
        for inst in flops:
            if inst in chained:
                misses.append(f"{inst} is on chains {chained[inst]} and {bit}")
            chained[inst] = bit
    # A lane's chain may take top flops behind it, which count with the
    # lane's own flops against the limit.
    if level == "echidna_ce":
        if lane_lengths is None:
            misses.append("the lengths of the lane chains are unknown without the lane's DEF (--lane-def)")
            lane_lengths = [0] * target["lane_chains"]
        for name, component in components.items():
            number = re.fullmatch(r"u_lane(\d)", name)
            if component["master"] != "echidna_lane" or not number:
                continue
            for chain in range(target["lane_chains"]):
                bit = int(number.group(1)) * target["lane_chains"] + chain
                into = netlist.through(layout["pins"].get(f"scan_in[{bit}]", {}).get("net"),
                                       lambda key: key == (name, f"scan_in[{chain}]"))
                behind = walk_chain(netlist, netlist.net_of.get((name, f"scan_out[{chain}]")),
                                    ("PIN", f"scan_out[{bit}]"), misses, f"chain {bit} out of {name}")
                if not into or behind is None:
                    misses.append(f"chain {chain} of {name} does not pass through to scan_in and scan_out[{bit}]")
                    continue
                total = len(behind) + lane_lengths[chain]
                if behind:
                    notes.append(f"chain {bit}: {len(behind)} top flops behind {name}, {total} in all")
                if total > target["max_flops"]:
                    misses.append(f"chain {bit} holds {total} flops with {name}'s own, over {target['max_flops']}")
                clocks = {netlist.clock(inst) for inst in behind}
                if behind and clocks != {"clk"}:
                    misses.append(f"chain {bit} has top flops on {sorted(str(c) for c in clocks)} behind {name}")
                if behind and FIRST_STAGE.search(behind[-1]):
                    misses.append(f"chain {bit} ends on the synchronizer stage {behind[-1]}")
                for inst in behind:
                    if inst in chained:
                        misses.append(f"{inst} is on chains {chained[inst]} and {bit}")
                    chained[inst] = bit
    loose = [name for name, component in components.items()
             if SCAN_FLOPS.match(component["master"]) and name not in chained]
    if loose:
        misses.append(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")

    # Flow settings
    if settings is not None:
        check_settings(settings, target, misses)
    elif level == "echidna_ce":
        misses.append("the top's flow settings were not given (--settings)")


def row_height(masters):
    heights = {master["size"][1] for master in masters.values() if master["class"] == "CORE"}
    return min(heights) if heights else 0.0


def segment_box(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def on_edge(box, edge, die, corner_x, corner_y):
    reach = PIN_REACH_UM
    if edge in ("bottom", "bottom_middle"):
        hit = box[1] <= die[1] + reach
        if edge == "bottom_middle":
            middle = (die[0] + die[2]) / 2
            hit = hit and abs((box[0] + box[2]) / 2 - middle) <= 0.1 * (die[2] - die[0])
        return hit
    if edge == "left":
        return box[0] <= die[0] + reach
    if edge == "notch_bottom":
        return abs(box[3] - corner_y) <= reach and box[0] >= corner_x - TOLERANCE_UM
    if edge == "notch_left":
        return abs(box[2] - corner_x) <= reach and box[1] >= corner_y - TOLERANCE_UM
    raise ValueError(edge)


def check_settings(settings, target, misses):
    def value(table, key):
        try:
            return settings[table][key]
        except KeyError:
            raise Unreadable(f"the settings have no {table}.{key}")

    if value("routing", "top_layer") != target["signal_top"]:
        misses.append(f"settings route signals up to {value('routing', 'top_layer')}, not {target['signal_top']}")
    if value("routing", "supply_top_layer") != target["supply_top"]:
        misses.append(f"settings put supplies up to {value('routing', 'supply_top_layer')}, not {target['supply_top']}")
    if value("scan", "max_flops") > target["max_flops"]:
        misses.append(f"settings allow chains of {value('scan', 'max_flops')} flops")
    bits = [value("scan", "clk_first_bit") + index for index in range(value("scan", "clk_chains"))]
    if {bit: "clk" for bit in bits} | {value("scan", "ring_bit"): "ring_clk"} != target["chains"]:
        misses.append("settings place the top's chains on other scan bits than 24 to 27 (clk) and 28 (ring_clk)")
    if value("scan", "lane_chains") != target["lane_chains"]:
        misses.append(f"settings give each lane {value('scan', 'lane_chains')} chains")
    if value("floorplan", "lane_channel_um") > target["channel_um"]:
        misses.append(f"settings ask for channels of {value('floorplan', 'lane_channel_um')} um")
    if value("floorplan", "notch_gap_um") > target["notch_gap_um"]:
        misses.append(f"settings leave {value('floorplan', 'notch_gap_um')} um beside the notch")
    if value("floorplan", "notch_share") < target["notch_share"]:
        misses.append(f"settings ask for a notch of {value('floorplan', 'notch_share')} of the box")
    if value("macros", "lane_orientation") != "R0":
        misses.append(f"settings turn the lanes to {value('macros', 'lane_orientation')}")
    if value("macros", "sram_orientation") != "MX":
        misses.append(f"settings turn the SRAMs to {value('macros', 'sram_orientation')}, whose pins do not face up")


def lane_chain_lengths(lane, masters):
    """Flops on each chain of the lane's own layout, which must be complete."""
    netlist = Netlist(lane, masters)
    lengths = []
    for chain in range(TARGETS["echidna_ce"]["lane_chains"]):
        start = lane["pins"].get(f"scan_in[{chain}]")
        if start is None:
            raise Unreadable(f"the lane's DEF has no scan_in[{chain}]")
        problems = []
        flops = walk_chain(netlist, start["net"], ("PIN", f"scan_out[{chain}]"), problems, f"lane chain {chain}")
        if flops is None:
            raise Unreadable(f"the lane's chain {chain} can't be traced: {problems[0]}")
        lengths.append(len(flops))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF of echidna_ce or echidna_lane")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--settings", help="flow settings of the top (TOML)")
    parser.add_argument("--start-def", help="scan-swapped floorplan DEF of the lane, for its starting utilization")
    parser.add_argument("--lane-def", help="routed DEF of the lane, for the lengths of its chains at the top")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    misses = []
    notes = []
    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        settings = None
        if args.settings:
            with open(args.settings, "rb") as handle:
                settings = tomllib.load(handle)
        layout = read_def(args.def_file)
        start = read_def(args.start_def) if args.start_def else None
        lane_lengths = lane_chain_lengths(read_def(args.lane_def), masters) if args.lane_def else None
        check(layout, masters, settings, misses, notes, start, lane_lengths)
    except (OSError, Unreadable, tomllib.TOMLDecodeError, ValueError) as error:
        print(f"check_floorplan.py: cannot check {args.def_file}: {error}")
        sys.exit(2)

    if args.verbose or misses:
        for note in notes:
            print(f"check_floorplan.py: {note}")
    for miss in misses:
        print(f"check_floorplan.py: MISS {miss}")
    if misses:
        print(f"check_floorplan.py: {len(misses)} misses in {args.def_file}")
        sys.exit(1)
    print(f"check_floorplan.py: {layout['design']} in {args.def_file} meets its floorplan and scan targets")


if __name__ == "__main__":
    main()
