#!/usr/bin/env python3
# Top floorplan generator
import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005
# place_macro puts a macro's origin on the horizontal routing tracks
TRACK_Y = 0.42

# Core inset from the die edge, on the site and row grid
MARGIN_X = 10.08
MARGIN_Y = 11.34
# Channel between stacked engines
ENGINE_CHANNEL = 30.0
# Shared channel between the turned reorder SRAMs, which holds the merger's
# registers at both SRAMs' pins (about 290 signal pins each along 784 um)
ROB_CHANNEL = 100.0
# Strip between the east reorder SRAM and the engines, which carries the
# north engine's dispatch and result buses to its west edge. Without it the
# SRAM shadows that engine's ports, and every bus to it squeezes through the
# channel or over the SRAMs on TopMetal1.
ENGINE_STRIP = 80.0
# Highest utilization of the spine's rows
UTILIZATION_MAX = 0.52
# Growth from synthesis to a placed and repaired netlist: scan flops, then
# repair and the clock tree
SCAN_GROWTH = 0.09
REPAIR_GROWTH = 0.18
# Free strip between the spine and the engines' west edge
ENGINE_HALO = 10.08
# Logic band between the reorder SRAMs and the north edge
NORTH_BAND = 40.32


def snap(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def lef_size(path, macro):
    text = Path(path).read_text()
    found = re.search(r"MACRO\s+" + re.escape(macro) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        sys.exit(f"top_floorplan: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def standard_cell_area(path):
    """Standard-cell area from the synthesis statistics, macros left out."""
    area = 0.0
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(\d+)\s+([\d.E+]+)\s+sg13g2_\w+\s*$", line)
        if found:
            area += float(found.group(2))
    if area == 0.0:
        sys.exit(f"top_floorplan: no standard cells in {path}")
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--desc-lef", required=True)
    parser.add_argument("--rob-lef", required=True)
    parser.add_argument("--synth-stat", required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    engine_width, engine_height = lef_size(args.engine_lef, "cfar_engine")
    desc_width, desc_height = lef_size(args.desc_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist")
    rob_width, rob_height = lef_size(args.rob_lef, "RM_IHPSG13_1P_256x64_c2_bm_bist")
    column_height = 4 * engine_height + 3 * ENGINE_CHANNEL

    # Spine width: the larger of the reorder pair with its channel and the
    # width whose rows hold the placed cells at the highest utilization
    synth_area = standard_cell_area(args.synth_stat)
    placed_area = synth_area * (1 + SCAN_GROWTH) * (1 + REPAIR_GROWTH)
    keepouts = (desc_width + 2 * args.halo) * (desc_height + 2 * args.halo) \
        + 2 * (rob_width + 2 * args.halo) * (rob_height + 2 * args.halo)
    area_width = (placed_area / UTILIZATION_MAX + keepouts) / column_height
    pair_width = 2 * rob_height + ROB_CHANNEL + ENGINE_STRIP
    spine_width = snap_up(max(area_width, pair_width), SITE_WIDTH)
    rows = spine_width * column_height - keepouts
    print(f"cells: {synth_area:.0f} um2 synthesized, about {placed_area:.0f} um2 placed "
          f"(+{SCAN_GROWTH:.0%} scan, +{REPAIR_GROWTH:.0%} repair and tree)")
    print(f"spine: {area_width:.1f} um for {UTILIZATION_MAX:.0%} over {column_height:.1f} um "
          f"less {keepouts:.0f} um2 of macro keep-outs; reorder pair {2 * rob_height:.1f} um "
          f"+ {ROB_CHANNEL:.1f} um channel + {ENGINE_STRIP:.1f} um strip = {pair_width:.1f} um")
    print(f"spine: {spine_width:.2f} um, {rows:.0f} um2 of rows, about "
          f"{100 * placed_area / rows:.0f}% placed")

    # Outline from the engine column and the spine
    core_width = snap_up(spine_width + ENGINE_HALO + engine_width, SITE_WIDTH)
    core_height = snap_up(column_height, ROW_HEIGHT)
    die_width = round(core_width + 2 * MARGIN_X, 3)
    die_height = round(core_height + 2 * MARGIN_Y, 3)
    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + core_width, 3), round(MARGIN_Y + core_height, 3))
    spine_right = core[0] + spine_width

    # Engines flush with the core's east edge, engine 0 at the south
    engine_x = snap(core[2] - engine_width, SITE_WIDTH)
    # The pitch is rounded down to the tracks, so that no channel grows past
    # its width when place_macro puts the engines on them
    engine_pitch = snap(engine_height + ENGINE_CHANNEL, TRACK_Y)
    engine_y0 = snap_up(core[1], TRACK_Y)
    engines = [(engine_x, round(engine_y0 + index * engine_pitch, 3)) for index in range(4)]

    # Descriptor SRAM turned R90 in the southwest corner, pins facing east
    desc_turned = (desc_height, desc_width)
    desc = (core[0], core[1])

    # Reorder SRAMs at the north end, pins facing their shared channel
    rob_turned = (rob_height, rob_width)
    rob_top = core[3] - NORTH_BAND
    rob0 = (core[0], snap(rob_top - rob_turned[1], GRID))
    rob1 = (snap(rob0[0] + rob_turned[0] + ROB_CHANNEL, GRID), rob0[1])
    rob_channel = rob1[0] - (rob0[0] + rob_turned[0])

    print(f"engine {engine_width:.2f} x {engine_height:.2f} um, column of four with "
          f"{ENGINE_CHANNEL:.0f} um channels {column_height:.2f} um tall")
    print(f"die {die_width:.2f} x {die_height:.2f} um, core {core_width:.2f} x {core_height:.2f} um")
    print(f"spine {spine_width:.2f} um wide, engine channel {engine_pitch - engine_height:.2f} um")
    print(f"u_desc_mem R90 {desc_turned[0]:.2f} x {desc_turned[1]:.2f} um at {desc[0]:.2f} {desc[1]:.2f}")
    print(f"u_rob0 R90 and u_rob1 R270 {rob1[0] + rob_turned[0] - rob0[0]:.2f} x {rob_turned[1] + NORTH_BAND:.2f} um "
          f"with a {rob_channel:.2f} um channel, {spine_right - rob1[0] - rob_turned[0]:.2f} um strip to the engines")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"# Generated by flow/floorplan/top_floorplan.py; do not edit\n"

    (out / "floorplan.mk").write_text(
        header
        + f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        + f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")

    # Macro placement by query
    macros = [header, f"""
proc find_macro {{master pattern}} {{
    set found {{}}
    foreach inst [[ord::get_db_block] getInsts] {{
        if {{[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]}} {{
            lappend found [$inst getName]
        }}
    }}
    if {{[llength $found] != 1}} {{
        error "floorplan: [llength $found] instances of $master match $pattern"
    }}
    return [lindex $found 0]
}}

# Engines, engine 0 at the south
for {{set index 0}} {{$index < 4}} {{incr index}} {{
    set name [find_macro cfar_engine "u_engine$index\\$"]
    set location [lindex {{{' '.join(f'{{{x} {y}}}' for x, y in engines)}}} $index]
    puts "floorplan: $name at $location"
    place_macro -macro_name $name -location $location -orientation R0
}}

# Descriptor SRAM
place_macro -macro_name [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist u_desc_mem] \\
    -location {{{desc[0]} {desc[1]}}} -orientation R90

# Reorder SRAMs
place_macro -macro_name [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist u_rob0] \\
    -location {{{rob0[0]} {rob0[1]}}} -orientation R90
place_macro -macro_name [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist u_rob1] \\
    -location {{{rob1[0]} {rob1[1]}}} -orientation R270
"""]
    (out / "macros.tcl").write_text("".join(macros))

    # Pin regions by interface and edge
    desc_top = desc[1] + desc_turned[1]
    north_low, north_mid, north_high = core[0], core[0] + spine_width * 0.45, spine_right
    south_clock = (desc[0] + desc_turned[0] + 10, desc[0] + desc_turned[0] + 40)
    pins = [header, f"""
# Ports of one interface in bit order
proc interface_ports {{args}} {{
    set names {{}}
    foreach pattern $args {{
        set ports [get_ports -quiet $pattern]
        if {{![llength $ports]}} {{
            error "floorplan: no port matches $pattern"
        }}
        set group {{}}
        foreach port $ports {{
            lappend group [get_name $port]
        }}
        lappend names {{*}}[lsort -dictionary $group]
    }}
    return $names
}}

proc pin_region {{names region}} {{
    puts "floorplan: [llength $names] pins on $region"
    set_io_pin_constraint -pin_names $names -region $region
}}

# Descriptor input, west edge above the descriptor SRAM
pin_region [interface_ports desc_valid desc_data* desc_ready] left:{desc_top + 20:.2f}-{desc_top + 260:.2f}

# Gather request and read data, west edge
pin_region [interface_ports gth_req_* gth_rd_*] left:{desc_top + 280:.2f}-{desc_top + 900:.2f}

# Target output, north edge over the merger
pin_region [interface_ports tgt_*] top:{north_low:.2f}-{north_mid:.2f}

# AHB slave with its clock and reset, north edge
pin_region [interface_ports fclk frst_n ahb_*] top:{north_mid + 5:.2f}-{north_high:.2f}

# Clock root and core reset in the southwest corner, beside the descriptor SRAM
pin_region [interface_ports clk rst_n] bottom:{south_clock[0]:.2f}-{south_clock[1]:.2f}

# Scan, south edge of the spine
pin_region [interface_ports scan_en test_mode scan_in* scan_out*] bottom:{south_clock[1] + 5:.2f}-{spine_right:.2f}

place_pins -hor_layers Metal3 -ver_layers Metal2
"""]
    (out / "pins.tcl").write_text("".join(pins))


if __name__ == "__main__":
    main()
