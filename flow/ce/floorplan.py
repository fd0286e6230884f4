#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan.py
# Outline, macro slots, pin spans and grid offsets
# ------------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
import tomllib

GRID = 0.005


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap(value, step):
    return round(round(value / step) * step, 3)


def macro_size(path, name):
    text = open(path).read()
    block = re.search(r"MACRO\s+" + re.escape(name) + r"\b(.*?)END\s+" + re.escape(name), text, re.S)
    if not block:
        sys.exit(f"floorplan.py: no MACRO {name} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        sys.exit(f"floorplan.py: MACRO {name} in {path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def supply_span(path, name):
    """Lowest and highest y of the macro's supply pins."""
    text = open(path).read()
    block = re.search(r"MACRO\s+" + re.escape(name) + r"\b(.*?)END\s+" + re.escape(name), text, re.S).group(1)
    ys = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", block, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(2)):
                ys.extend((float(rect[1]), float(rect[3])))
    return (min(ys), max(ys)) if ys else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--sram-lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    with open(args.settings, "rb") as handle:
        settings = tomllib.load(handle)
    plan_settings = settings["floorplan"]
    macro_settings = settings["macros"]
    pin_settings = settings["pins"]
    power = settings["power"]

    site = plan_settings["site_width_um"]
    row = plan_settings["row_height_um"]

    # Lane row and band
    lane_width, lane_height = macro_size(args.lane_lef, macro_settings["lane_master"])
    # The pitch holds a whole number of band straps, each on the site grid
    straps_per_lane = max(1, round((lane_width + plan_settings["lane_channel_um"]) / power["band_pitch_um"]))
    lane_pitch = snap_down(lane_width + plan_settings["lane_channel_um"], straps_per_lane * site)
    if lane_pitch < lane_width:
        sys.exit("floorplan.py: lane pitch below the lane width")
    band_top = snap_up(plan_settings["band_height_um"], row)
    lanes = [{"pattern": f"u_lane{i}", "x": round(i * lane_pitch, 3), "y": band_top,
              "orientation": macro_settings["lane_orientation"]} for i in range(4)]
    notch_left = snap(lanes[-1]["x"] + lane_width + plan_settings["notch_gap_um"], GRID)

    # Notch as tall as a lane plus clearance, wide enough for its share of the box
    notch_height = lane_height + plan_settings["lane_clearance_um"]
    die_top = snap_up(band_top + notch_height, GRID)
    share = plan_settings["notch_share"]
    notch_width = share * notch_left * die_top / (notch_height - share * die_top)
    notch_width = snap_up(notch_width, site)
    die_right = round(notch_left + notch_width, 3)
    notch_share = notch_width * (die_top - band_top) / (die_right * die_top)

    die = [(0.0, 0.0), (die_right, 0.0), (die_right, band_top), (notch_left, band_top),
           (notch_left, die_top), (0.0, die_top)]

    # SRAM row: ingress pair left of the host pins, egress pair right of them, tweak SRAMs under the notch
    sizes = {}
    for path in args.sram_lef:
        for name in re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M):
            sizes[name] = macro_size(path, name)
    big = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
    small = "RM_IHPSG13_1P_512x32_c2_bm_bist"
    for name in (big, small):
        if name not in sizes:
            sys.exit(f"floorplan.py: no LEF for {name}")
    gap = macro_settings["sram_spacing_um"]
    bottom = macro_settings["sram_bottom_um"]
    centre = snap(die_right / 2, site)
    host_left = centre - macro_settings["host_gap_um"] / 2
    host_right = centre + macro_settings["host_gap_um"] / 2
    big_width = sizes[big][0]
    small_width = sizes[small][0]
    srams = []
    x = host_left - 2 * big_width - gap
    for name in ("u_ingress_sram0", "u_ingress_sram1"):
        srams.append({"pattern": f"*{name}*", "master": big, "x": snap_down(x, site), "y": bottom})
        x += big_width + gap
    x = host_right
    for name in ("u_egress_sram0", "u_egress_sram1"):
        srams.append({"pattern": f"*{name}*", "master": big, "x": snap_up(x, site), "y": bottom})
        x += big_width + gap
    tweak_start = max(x, notch_left + gap)
    tweak_end = tweak_start + 3 * small_width + 2 * gap
    if tweak_end > die_right - gap:
        sys.exit(f"floorplan.py: tweak SRAMs end at {tweak_end:.1f} um, past the die ({die_right} um)")
    x = tweak_start
    for index in range(3):
        srams.append({"pattern": f"*u_tweak_sram{index}*", "master": small, "x": snap_up(x, site), "y": bottom})
        x += small_width + gap
    if srams[0]["x"] < macro_settings["ring_strip_um"]:
        sys.exit("floorplan.py: ingress SRAMs reach into the ring slice strip")
    for sram in srams:
        sram["orientation"] = macro_settings["sram_orientation"]

    # Pin spans by interface
    inset = pin_settings["notch_inset_um"]
    host_pitch = pin_settings["host_pitch_um"]
    notch_pitch = pin_settings["notch_pitch_um"]
    left_pitch = pin_settings["left_pitch_um"]
    tweak_centre = (tweak_start + tweak_end) / 2
    # Groups start where their first pin goes; the streams (72 and 73 pins) flank clk and rst_n, the key
    # port (40 pins) is centred over the tweak SRAMs, and the ring (36 pins) ends 10 um below the band's top.
    pins = [
        {"name": "clock", "ports": ["clk", "rst_n"], "edge": "bottom", "start": centre - host_pitch,
         "pitch": 2 * host_pitch},
        {"name": "host_input", "ports": ["s_axis_*"], "edge": "bottom",
         "start": centre - 4 * host_pitch - 72 * host_pitch, "pitch": host_pitch},
        {"name": "host_output", "ports": ["m_axis_*"], "edge": "bottom",
         "start": centre + 4 * host_pitch, "pitch": host_pitch},
        {"name": "key", "ports": ["key_*"], "edge": "notch_bottom", "start": tweak_centre - 20 * notch_pitch,
         "pitch": notch_pitch},
        {"name": "seed", "ports": ["seed_*", "alarm"], "edge": "notch_left", "start": band_top + 8.0,
         "pitch": notch_pitch},
        {"name": "test", "ports": ["test_mode", "scan_en", "scan_in*", "scan_out*"], "edge": "left",
         "start": 10.0, "pitch": left_pitch},
        {"name": "ring", "ports": ["ring_*"], "edge": "left", "start": band_top - 10.0 - 36 * left_pitch,
         "pitch": left_pitch},
    ]

    # Pins on the notch's edges keep the layer's spacing to it, which the router checks against the die
    edges = {
        "bottom": {"coordinate": 0.0, "layer": pin_settings["vertical_layer"]},
        "left": {"coordinate": 0.0, "layer": pin_settings["horizontal_layer"]},
        "notch_bottom": {"coordinate": round(band_top - inset, 3), "layer": pin_settings["vertical_layer"]},
        "notch_left": {"coordinate": round(notch_left - inset, 3), "layer": pin_settings["horizontal_layer"]},
    }

    # Core: the L less a row at the bottom and two sites at the sides, so that rails stay inside the die
    margin_x = 2 * site
    core = [(margin_x, row), (die_right - margin_x, row), (die_right - margin_x, band_top), (notch_left, band_top),
            (notch_left, die_top), (margin_x, die_top)]

    # TopMetal2 straps: pdngen offsets count to a strap's centre. The offset keeps the band's top edge,
    # the die's top edge and the ends of the lanes' supply pins in gaps between straps, as far off as it can.
    mesh_width = power["mesh_width_um"]
    mesh_half = power["mesh_pitch_um"] / 2
    if power["mesh_spacing_um"] != mesh_half - mesh_width:
        sys.exit("floorplan.py: TopMetal2 spacing must leave the two nets evenly spread")

    # The lanes' supply pins ending under a strap only cost its vias there, so they weigh less
    hard_edges = [band_top, die_top]
    span = supply_span(args.lane_lef, macro_settings["lane_master"])
    soft_edges = [band_top + value for value in span] if span else []

    def clearance(offset, edges):
        worst = mesh_half
        for edge in edges:
            phase = (edge - offset) % mesh_half
            worst = min(worst, phase - mesh_width / 2, mesh_half - mesh_width / 2 - phase)
        return worst

    offsets = [round(step * 0.01, 2) for step in range(int(mesh_half * 100))]
    offsets = [offset for offset in offsets if clearance(offset, hard_edges) >= 2.0]
    if not offsets:
        sys.exit("floorplan.py: no TopMetal2 offset keeps 2 um from the band's and the die's top edges")
    mesh_offset = max(offsets, key=lambda offset: (min(clearance(offset, hard_edges), 5.0),
                                                   clearance(offset, hard_edges + soft_edges)))

    # TopMetal1 straps: a pair in every channel and beside the notch, to join the arm to the band
    band_width = power["band_width_um"]
    band_spacing = power["band_spacing_um"]
    band_pitch = round(lane_pitch / straps_per_lane, 3)
    channel_centre = lane_width + (lane_pitch - lane_width) / 2
    band_offset = round((channel_centre - (band_width + band_spacing) / 2) % band_pitch, 3)
    openings = [(lanes[i]["x"] + lane_width, lanes[i + 1]["x"]) for i in range(3)]
    openings.append((lanes[-1]["x"] + lane_width, notch_left))
    for low, high in openings:
        first = band_offset + math.ceil((low - band_offset) / band_pitch) * band_pitch
        if first - band_width / 2 < low + 2.0 or first + band_width + band_spacing + band_width / 2 > high - 2.0:
            sys.exit(f"floorplan.py: no TopMetal1 pair fits between {low} and {high} um")

    plan = {
        "die": die, "core": core, "band_top": band_top, "notch_left": notch_left, "die_top": die_top, "die_right": die_right,
        "notch_share": round(notch_share, 4), "lane_size": [lane_width, lane_height], "lane_pitch": lane_pitch,
        "channel": round(lane_pitch - lane_width, 3), "notch_gap": round(notch_left - lanes[-1]["x"] - lane_width, 3),
        "lanes": lanes, "srams": srams, "pins": pins, "edges": edges,
        "mesh_offset": mesh_offset, "band_offset": band_offset, "band_pitch": band_pitch,
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=2)

    def points(polygon):
        return " ".join(f"{x:g} {y:g}" for x, y in polygon)

    lines = [
        "# Generated by flow/ce/floorplan.py",
        f"set plan_site            {plan_settings['site']}",
        f"set plan_die             {{{points(die)}}}",
        f"set plan_core            {{{points(core)}}}",
        f"set plan_row_height      {row}",
        f"set plan_band_top        {band_top}",
        f"set plan_notch_left      {notch_left}",
        f"set plan_die_right       {die_right}",
        f"set plan_die_top         {die_top}",
        f"set plan_rail_width      {power['rail_width_um']}",
        f"set plan_band_layer      {power['band_layer']}",
        f"set plan_band_width      {band_width}",
        f"set plan_band_spacing    {band_spacing}",
        f"set plan_band_pitch      {band_pitch}",
        f"set plan_band_offset     {band_offset}",
        f"set plan_mesh_layer      {power['mesh_layer']}",
        f"set plan_mesh_width      {mesh_width}",
        f"set plan_mesh_spacing    {power['mesh_spacing_um']}",
        f"set plan_mesh_pitch      {power['mesh_pitch_um']}",
        f"set plan_mesh_offset     {mesh_offset}",
        f"set plan_sram_layer      {power['sram_strap_layer']}",
        f"set plan_sram_width      {power['sram_strap_width_um']}",
        f"set plan_sram_spacing    {power['sram_strap_spacing_um']}",
        f"set plan_sram_pitch      {power['sram_strap_pitch_um']}",
        f"set plan_sram_halo       {macro_settings['sram_halo_um']}",
        f"set plan_density         {settings['placement']['density']}",
        f"set plan_lane_chains     {settings['scan']['lane_chains']}",
        f"set plan_lane_suffix_chain {settings['scan']['lane_suffix_chain']}",
        f"set plan_signal_layers   {settings['routing']['bottom_layer']}-{settings['routing']['top_layer']}",
        f"set plan_cts_cluster_size     {settings['clock_tree']['cluster_size']}",
        f"set plan_cts_max_skew         {settings['clock_tree']['max_skew_ns']}",
        f"set plan_clock_fanout         {settings['clock_tree']['fanout_limit']}",
        f"set plan_lane_clock_buffer    {settings['clock_tree']['lane_buffer']}",
        f"set plan_lane_clock_buffers   {settings['clock_tree']['lane_buffers_max']}",
        f"set plan_lane_clock_tolerance {settings['clock_tree']['lane_tolerance_ns']}",
        f"set plan_sram_clock_early     {settings['clock_tree']['sram_early_ns']}",
        f"set plan_sram_clock_buffer    {settings['clock_tree']['sram_buffer']}",
        f"set plan_setup_margin         {settings['repair']['setup_margin_ns']}",
        f"set plan_hold_margin          {settings['repair']['hold_margin_ns']}",
        f"set plan_electrical_margin    {settings['repair']['electrical_margin_pct']}",
        f"set plan_port_buffer          {settings['repair']['port_buffer']}",
        f"set plan_flow_max_slew        {settings['repair']['flow_max_slew_ns']}",
        f"set plan_route_setup_margin   {settings['repair']['route_setup_margin_ns']}",
        f"set plan_antenna_master       {settings['antennas']['master']}",
        f"set plan_antenna_margin       {settings['antennas']['ratio_margin_pct']}",
        "set plan_layer_adjustments {",
        *[f"    {{{layer} {value}}}" for layer, value in settings['routing']['adjustments'].items()],
        "}",
        f"set plan_fill_cells           {{{' '.join(settings['fill']['cells'])}}}",
        "set plan_macros {",
    ]
    for slot in lanes:
        lines.append(f"    {{{slot['pattern']} {macro_settings['lane_master']} {slot['x']} {slot['y']} {slot['orientation']}}}")
    for slot in srams:
        lines.append(f"    {{{slot['pattern']} {slot['master']} {slot['x']} {slot['y']} {slot['orientation']}}}")
    lines.append("}")
    lines.append("set plan_pins {")
    for group in pins:
        edge = edges[group["edge"]]
        lines.append(f"    {{{group['name']} {{{' '.join(group['ports'])}}} {group['edge']} {edge['layer']} "
                     f"{edge['coordinate']} {round(group['start'], 3)} {group['pitch']}}}")
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"floorplan.py: die {die_right} x {die_top} um, band {band_top} um, notch from x {notch_left} um "
          f"({notch_share:.1%} of the box), channels {plan['channel']} um, beside the notch {plan['notch_gap']} um")


if __name__ == "__main__":
    main()
