#!/usr/bin/env python3
"""Engine floorplan: writes the macro and port placement Tcl for cfar_engine."""

import argparse
import os
import re
import sys

# Macros by master name, along the die edge where the data flow wants them.
# The two-port sums memory sits along the north edge and the spectrum banks
# side by side along the south edge, so the logic between them faces both.
MACROS = [
    {"master": "RM_IHPSG13_2P_256x32_c2_bm_bist", "count": 1, "edge": "north"},
    {"master": "RM_IHPSG13_1P_256x32_c2_bm_bist", "count": 2, "edge": "south"},
]

# Port groups on the west edge, south to north. The clock pin sits at the
# middle of the edge, where the top's clock branch arrives. Write data enters
# south of it, nearest the spectrum banks, results leave north of it, and scan
# comes last.
PORT_EDGE = "west"
CLOCK_PORT = "clk"
SOUTH_GROUPS = [
    ("dispatch data", ["disp_wr_en", "disp_wr_addr*", "disp_wr_data*"]),
    ("dispatch control", ["disp_start", "disp_tag*", "disp_range*", "disp_doppler*",
                          "disp_guard*", "disp_train*", "disp_scale*", "disp_ready"]),
]
NORTH_GROUPS = [
    ("reset", ["rst_n"]),
    ("results", ["res_valid", "res_ready", "res_data*", "res_tag*", "res_count*", "res_last"]),
    ("scan", ["scan_en", "test_mode", "scan_in*", "scan_out*"]),
]
PORT_LAYER = "Metal3"
PORT_SIZE = (0.80, 0.20)
TRACK_PITCH = 0.42
GROUP_GAP_TRACKS = 12

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
FACING = {"north": "south", "south": "north"}


def read_macro(path, master):
    """Size and the edge that the signal pins sit on, from the LEF."""
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (master, master), text, re.S)
    if not body:
        sys.exit("engine_floorplan: %s not in %s" % (master, path))
    body = body.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    edges = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2)):
            x0, y0, x1, y1 = map(float, rect.groups())
            if y0 <= 0.01:
                edges["south"] += 1
            elif y1 >= height - 0.01:
                edges["north"] += 1
            elif x0 <= 0.01:
                edges["west"] += 1
            elif x1 >= width - 0.01:
                edges["east"] += 1
    pin_edge = max(edges, key=edges.get)
    if edges[pin_edge] == 0:
        sys.exit("engine_floorplan: %s has no signal pin on its outline" % master)
    return width, height, pin_edge, edges


def orientation(pin_edge, facing):
    """Orientation that turns the macro's pin edge to the given side."""
    table = {
        ("south", "south"): "R0", ("south", "north"): "MX",
        ("north", "north"): "R0", ("north", "south"): "MX",
    }
    if (pin_edge, facing) not in table:
        sys.exit("engine_floorplan: pins on the %s edge can't face %s by a flip" % (pin_edge, facing))
    return table[(pin_edge, facing)]


def snap_down(value, origin, pitch):
    return origin + int((value - origin) / pitch + 1e-6) * pitch


def snap_up(value, origin, pitch):
    steps = (value - origin) / pitch
    return origin + (int(steps) + (1 if steps - int(steps) > 1e-6 else 0)) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", default=os.environ.get("DIE_AREA"))
    parser.add_argument("--core", default=os.environ.get("CORE_AREA"))
    parser.add_argument("--halo", default=os.environ.get("MACRO_PLACE_HALO"))
    parser.add_argument("--lef", nargs="+", default=os.environ.get("ADDITIONAL_LEFS", "").split())
    parser.add_argument("--out", required=True, help="folder for engine_macros.tcl and engine_pins.tcl")
    args = parser.parse_args()

    die = [float(v) for v in args.die.split()]
    core = [float(v) for v in args.core.split()]
    # Trim the core to whole sites and rows, as the floorplan does
    core[2] = snap_down(core[2], core[0], SITE_WIDTH)
    core[3] = snap_down(core[3], core[1], ROW_HEIGHT)
    halo_x, halo_y = (float(v) for v in args.halo.split())
    os.makedirs(args.out, exist_ok=True)

    # Read the macros' views
    print("engine_floorplan: die %s, core %s, halo %.1f x %.1f um" % (die, core, halo_x, halo_y))
    placements = []
    for entry in MACROS:
        lef = [path for path in args.lef if os.path.basename(path) == entry["master"] + ".lef"]
        if not lef:
            sys.exit("engine_floorplan: no LEF for %s among %s" % (entry["master"], args.lef))
        width, height, pin_edge, edges = read_macro(lef[0], entry["master"])
        facing = FACING[entry["edge"]]
        orient = orientation(pin_edge, facing)
        print("engine_floorplan: %s %.2f x %.2f um, signal pins on its %s edge %s, %s along the %s edge "
              "so they face %s" % (entry["master"], width, height, pin_edge, edges, orient,
                                   entry["edge"], facing))

        # Set the row of macros flush with the east edge of the core
        if entry["edge"] == "north":
            y = snap_down(core[3] - height, core[1], ROW_HEIGHT)
        else:
            y = core[1]
        right = core[2]
        slots = []
        for _ in range(entry["count"]):
            x = snap_down(right - width, core[0], SITE_WIDTH)
            slots.append((x, y))
            right = x - 2 * halo_x
        slots.reverse()
        if slots[0][0] < core[0]:
            sys.exit("engine_floorplan: %d x %s don't fit in the core" % (entry["count"], entry["master"]))
        placements.append((entry, orient, slots, width, height))

    # Write the macro placement
    macro_tcl = os.path.join(args.out, "engine_macros.tcl")
    with open(macro_tcl, "w") as out:
        out.write("# Generated by flow/floorplan/engine_floorplan.py; edit the generator, not this file\n\n")
        out.write("set block [ord::get_db_block]\n\n")
        for entry, orient, slots, width, height in placements:
            out.write("# Place %s along the %s edge, %s, signal pins facing %s\n"
                      % (entry["master"], entry["edge"], orient, FACING[entry["edge"]]))
            out.write("set found {}\n")
            out.write("foreach inst [$block getInsts] {\n")
            out.write("  if { [[$inst getMaster] getName] eq \"%s\" } {\n" % entry["master"])
            out.write("    lappend found [$inst getName]\n  }\n}\n")
            out.write("set found [lsort $found]\n")
            out.write("if { [llength $found] != %d } {\n" % entry["count"])
            out.write("  error \"engine floorplan: expected %d x %s, found $found\"\n}\n"
                      % (entry["count"], entry["master"]))
            for index, (x, y) in enumerate(slots):
                out.write("place_macro -macro_name [lindex $found %d] -location {%.3f %.3f} -orientation %s -exact\n"
                          % (index, x, y, orient))
            out.write("\n")
        out.write("# Keep the macros where they are\n")
        out.write("foreach inst [$block getInsts] {\n")
        out.write("  if { [[$inst getMaster] isBlock] } {\n")
        out.write("    $inst setPlacementStatus FIRM\n  }\n}\n")
    print("engine_floorplan: wrote %s" % macro_tcl)

    # Write the port placement
    pin_tcl = os.path.join(args.out, "engine_pins.tcl")
    middle = round((die[1] + die[3]) / 2 / TRACK_PITCH)
    print("engine_floorplan: %s at (%.3f, %.3f) um, the middle of the %s edge"
          % (CLOCK_PORT, die[0] + PORT_SIZE[0] / 2, middle * TRACK_PITCH, PORT_EDGE))
    with open(pin_tcl, "w") as out:
        out.write("# Generated by flow/floorplan/engine_floorplan.py; edit the generator, not this file\n\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set ports {}\n")
        out.write("foreach bterm [$block getBTerms] {\n")
        out.write("  if { [$bterm getSigType] in {POWER GROUND} } { continue }\n")
        out.write("  lappend ports [$bterm getName]\n}\n")
        out.write("set placed {}\n\n")
        out.write("proc port_key { name } {\n")
        out.write("  if { [regexp {^(.*)\\[(\\d+)\\]$} $name -> base bit] } { return [list $base $bit] }\n")
        out.write("  return [list $name -1]\n}\n\n")
        out.write("# Spread port groups over a range of %s tracks, buses by bit, groups apart\n" % PORT_LAYER)
        out.write("proc place_groups { groups first last } {\n")
        out.write("  upvar ports ports placed placed\n")
        out.write("  set ordered {}\n")
        out.write("  foreach {group patterns} $groups {\n")
        out.write("    set members {}\n")
        out.write("    foreach pattern $patterns {\n")
        out.write("      set matched {}\n")
        out.write("      foreach port $ports {\n")
        out.write("        if { [string match $pattern [lindex [port_key $port] 0]] && $port ni $placed\n")
        out.write("             && $port ni $members } {\n")
        out.write("          lappend matched [port_key $port]\n        }\n      }\n")
        out.write("      if { ![llength $matched] } { error \"engine floorplan: no port matches $pattern\" }\n")
        out.write("      foreach key [lsort -index 1 -integer [lsort -index 0 $matched]] {\n")
        out.write("        lassign $key base bit\n")
        out.write("        lappend members [expr { $bit < 0 ? $base : \"$base\\[$bit\\]\" }]\n      }\n    }\n")
        out.write("    lappend placed {*}$members\n")
        out.write("    lappend ordered {*}$members |\n  }\n")
        out.write("  set ordered [lrange $ordered 0 end-1]\n")
        out.write("  set gaps [llength [lsearch -all -exact $ordered |]]\n")
        out.write("  set pins [expr { [llength $ordered] - $gaps }]\n")
        out.write("  set step [expr { ($last - $first) / ($pins + $gaps * %d) }]\n" % GROUP_GAP_TRACKS)
        out.write("  if { $step < 1 } { error \"engine floorplan: $pins ports don't fit tracks $first to $last\" }\n")
        out.write("  set track [expr { $first + $step / 2 }]\n")
        out.write("  foreach port $ordered {\n")
        out.write("    if { $port eq \"|\" } {\n")
        out.write("      incr track [expr { %d * $step }]\n      continue\n    }\n" % GROUP_GAP_TRACKS)
        out.write("    place_pin -pin_name $port -layer %s -location [list %.3f [expr { $track * %.2f }]] \\\n"
                  % (PORT_LAYER, die[0] + PORT_SIZE[0] / 2, TRACK_PITCH))
        out.write("      -pin_size {%.2f %.2f} -force_to_die_boundary\n" % PORT_SIZE)
        out.write("    incr track $step\n  }\n")
        out.write("  puts \"engine floorplan: $pins ports on tracks $first to $last, every $step tracks\"\n}\n\n")
        out.write("# Place the clock pin at the middle of the %s edge\n" % PORT_EDGE)
        out.write("set middle %d\n" % middle)
        out.write("place_pin -pin_name %s -layer %s -location {%.3f %.3f} -pin_size {%.2f %.2f} -force_to_die_boundary\n"
                  % (CLOCK_PORT, PORT_LAYER, die[0] + PORT_SIZE[0] / 2, middle * TRACK_PITCH, *PORT_SIZE))
        out.write("lappend placed %s\n\n" % CLOCK_PORT)
        out.write("# Place the groups south and north of it\n")
        out.write("set core [$block getCoreArea]\n")
        out.write("set low [expr { int(ceil([$core yMin] / 1000.0 / %.2f)) }]\n" % TRACK_PITCH)
        out.write("set high [expr { int(floor([$core yMax] / 1000.0 / %.2f)) }]\n" % TRACK_PITCH)
        for name, groups, span in (("south", SOUTH_GROUPS, "$low [expr { $middle - %d }]" % GROUP_GAP_TRACKS),
                                   ("north", NORTH_GROUPS, "[expr { $middle + %d }] $high" % GROUP_GAP_TRACKS)):
            out.write("place_groups {\n")
            for group, patterns in groups:
                out.write("  {%s} {%s}\n" % (group, " ".join(patterns)))
            out.write("} %s\n" % span)
        out.write("\n# Stop on a port that belongs to no group\n")
        out.write("set left {}\n")
        out.write("foreach port $ports {\n")
        out.write("  if { $port ni $placed } { lappend left $port }\n}\n")
        out.write("if { [llength $left] } { error \"engine floorplan: ports in no group: $left\" }\n")
    print("engine_floorplan: wrote %s" % pin_tcl)


if __name__ == "__main__":
    main()
