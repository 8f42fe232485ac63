#!/usr/bin/env python3
"""Floorplan and scan target check"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_settings  # noqa: E402
import hold_cells  # noqa: E402


def read_settings(folder, outline=None):
    """Settings of the flow's folder, then the outline's own file over them"""
    settings = {}
    paths = sorted(glob.glob(os.path.join(folder, "*.tcl")))
    if outline:
        paths.append(outline)
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^{}]*\}|[^\s{}\[\]]+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                sizes.setdefault(name + ":class", " ".join(words[1:]).rstrip(" ;"))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = numbers
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4])))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                store(design, section, statement.strip())
                statement = ""
    return design


def store(design, section, statement):
    words = statement.split()
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place:
            design["components"][words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    elif section == "PINS":
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        if re.search(r"\+ USE (POWER|GROUND)", statement):
            return
        if place:
            design["pins"][words[1]] = (int(place.group(2)), int(place.group(3)), layer.group(1) if layer else "")
    elif section == "BLOCKAGES":
        layer = re.search(r"- LAYER (\w+)", statement)
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if layer and rect:
            design["blockages"].append((layer.group(1), *[int(value) for value in rect.groups()]))
    elif section == "NETS":
        terms = re.findall(r"\( (\S+) (\S+) \)", statement)
        design["nets"][words[1]] = terms


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"ok    {message}")
        else:
            self.failures += 1
            print(f"FAIL  {message}")


def unescape(name):
    return name.replace("\\", "")


def macro_role(name):
    name = unescape(name)
    numbers = re.findall(r"\d+", re.sub(r"fakeregfile_\d+x\d+", "", name))
    if "payload" in name.lower():
        return ("payload", int(numbers[0]))
    return ("rf", int(numbers[0]), int(numbers[1]))


def final_targets(check, settings, design, lefs, args, unused):
    try:
        cells = hold_cells.read_cells(lefs)
    except hold_cells.CensusError as error:
        check.expect(False, f"hold-fix census and standard-cell area not measured: {error}")
        return

    # stage layouts that the hold-fix cells are traced through
    stage_folder = args.stages or os.path.dirname(os.path.abspath(args.def_file))
    stages = []
    try:
        for stage in settings["HOLD_FIX_STAGES"].split():
            stages.append((stage, hold_cells.component_names(os.path.join(stage_folder, stage + ".def"))))
    except (hold_cells.CensusError, KeyError) as error:
        check.expect(False, f"hold-fix cells by stage not traced: {error}")
        stages = []

    # hold-fix cells by cause, scan group and stage
    try:
        found = hold_cells.census(design, cells, args.chains, settings["HOLD_FIX_PATTERN"], stages)
        print(f"      hold-fix cells by stage, from the layouts in {stage_folder}: "
              + ", ".join(f"{stage} {count}" for stage, count in found["stage"].items()))
        print("      hold-fix cells by cause: " + ", ".join(f"{cause} {found['cause'][cause]}"
                                                      for cause in hold_cells.CAUSES if cause in found["cause"]))
        for combination, count in sorted(found["mixed"].items()):
            print(f"      mixed: {count} cells end at {combination}")
        print("      scan links by group: " + ", ".join(f"group {group} {count}"
                                                     for group, count in sorted(found["group"].items(), key=str)))
        limit = int(settings["HOLD_FIX_CELLS_MAX"])
        met = found["cells"] <= limit
        check.expect(met, f"hold-fix cells {found['cells']} against at most {limit}, {'met' if met else 'missed'}")
    except (hold_cells.CensusError, KeyError, ValueError) as error:
        check.expect(False, f"hold-fix census not measured: {error}")

    # standard-cell area against the reference release
    try:
        area, count = hold_cells.standard_area(design, cells, unused)
        reference = float(settings["STD_CELL_AREA_REFERENCE"])
        growth = float(settings["STD_CELL_AREA_GROWTH"])
        ceiling = reference * (1 + growth / 100)
        met = area <= ceiling
        check.expect(met, f"standard-cell area {area:.2f} um2 in {count} cells, {100 * (area / reference - 1):+.2f}% against "
                     f"the reference {reference:.2f} um2, at most {ceiling:.2f} um2 ({growth:+g}%), {'met' if met else 'missed'}")
    except (hold_cells.CensusError, KeyError, ValueError, ZeroDivisionError) as error:
        check.expect(False, f"standard-cell area not measured: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--floorplan-report", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spares", required=True, help="spare cell list of the placement")
    parser.add_argument("--outline", help="the outline's own settings file, read over the folder's")
    parser.add_argument("--final", action="store_true",
                        help="the routed layout, whose fill cells leave the placed utilization unmeasured")
    parser.add_argument("--stages", help="folder of the stage layouts that the hold-fix cells are traced through "
                        "(default: that of --def)")
    args = parser.parse_args()

    settings = read_settings(args.settings, args.outline)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    lefs = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(os.path.join(platform, "lef", settings["MACRO_MASTER"] + ".lef"))
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    check = Check()
    print(f"checking {args.def_file}")

    # outline and utilization
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    die_w, die_h = die_x2 - die_x1, die_y2 - die_y1
    row_height = int(round(0.27 * dbu))
    core_x1 = min(x for x, _ in design["rows"])
    core_y1 = min(y for _, y in design["rows"])
    core_x2 = die_x2 - core_x1
    core_y2 = max(y for _, y in design["rows"]) + row_height
    aspect = float(settings["CORE_ASPECT"])
    check.expect(abs(die_w / die_h / aspect - 1) <= 0.01, f"outline {die_w / dbu:.3f} x {die_h / dbu:.3f} um, ratio {die_w / die_h:.4f} within 1% of {aspect}")
    report = dict(line.split()[:2] for line in open(args.floorplan_report) if line.strip())
    target = 100 * float(settings["CORE_UTILIZATION"])
    start = float(report["utilization_pct"])
    check.expect(abs(start - target) <= 1.0, f"starting utilization {start:.1f}% against {target:.0f}%")
    macros = {name: value for name, value in design["components"].items() if value[0] == settings["MACRO_MASTER"]}
    instances = {name: (value[0], {}) for name, value in design["components"].items()}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst in instances:
                instances[inst][1][pin] = net
    apart = check_settings.set_apart(instances)
    for line in check_settings.summary(apart):
        print(f"      {line}")
    area = 0.0
    apart_area = 0.0
    for name, (master, _, _, _) in design["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if name in apart:
            apart_area += width * height
        else:
            area += width * height
    core_area = (core_x2 - core_x1) * (core_y2 - core_y1) / dbu / dbu
    placed = 100 * area / core_area
    limit = 100 * float(settings["PLACE_DENSITY"])
    if args.final:
        print(f"skip  placed utilization: the routed layout holds fill cells ({placed:.1f}% with them)")
    else:
        check.expect(target <= placed <= limit, f"placed utilization {placed:.1f}% between {target:.0f}% and {limit:.0f}%, "
                     f"and {100 * apart_area / core_area:.1f}% more in cells set apart")

    # macros: count, grid, orientation, columns and halos
    check.expect(len(macros) == 12, f"{len(macros)} macros")
    macro_w, macro_h = [round(value * dbu) for value in sizes[settings["MACRO_MASTER"]]]
    grid_x = round(float(settings["MACRO_GRID_X"]) * dbu)
    grid_y = round(float(settings["MACRO_GRID_Y"]) * dbu)
    middle = (die_x1 + die_x2) / 2
    boxes = {}
    for name, (_, x, y, orient) in sorted(macros.items()):
        role = macro_role(name)
        cluster = 0 if x + macro_w / 2 < middle else 1
        outer = x - core_x1 < dbu if cluster == 0 else core_x2 - x - macro_w < dbu
        pins_east = orient in ("FN", "S")
        facing_in = pins_east if cluster == 0 else not pins_east
        if not outer:
            facing_in = not facing_in
        check.expect(x % grid_x == 0 and y % grid_y == 0 and (y - core_y1) % row_height == 0, f"macro {unescape(name)} at ({x / dbu}, {y / dbu}) on the track and row grid")
        check.expect(orient in ("N", "FN"), f"macro {unescape(name)} orientation {orient} keeps its pins on a long edge, in step with the tracks")
        check.expect(facing_in, f"macro {unescape(name)} in the {'outer' if outer else 'inner'} column of cluster {cluster} faces its pins to the datapath")
        if role[0] == "payload":
            check.expect(not outer and role[1] // 2 == cluster, f"payload macro of lane {role[1]} in the inner column of cluster {cluster}")
        else:
            check.expect(role[1] == cluster, f"register file copy {role[1]} bank {role[2]} with cluster {cluster}")
        boxes[name] = (x, y, x + macro_w, y + macro_h)
    halo_x = round(float(settings["MACRO_HALO_X"]) * dbu)
    halo_y = round(float(settings["MACRO_HALO_Y"]) * dbu)
    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master == settings["MACRO_MASTER"] or master not in sizes:
            continue
        width, height = [round(value * dbu) for value in sizes[master]]
        for macro, (x1, y1, x2, y2) in boxes.items():
            if x < x2 + halo_x and x + width > x1 - halo_x and y < y2 + halo_y and y + height > y1 - halo_y:
                intruders.append((unescape(name), unescape(macro)))
    check.expect(not intruders, f"no cell inside a macro halo of {halo_x / dbu} by {halo_y / dbu} um ({len(intruders)} found{', such as ' + str(intruders[0]) if intruders else ''})")

    # pins by edge
    def edge(x, y):
        distances = {"west": x - die_x1, "east": die_x2 - x, "south": y - die_y1, "north": die_y2 - y}
        return min(distances, key=distances.get)
    inner_west = max(x2 for (x1, _, x2, _) in boxes.values() if x2 < middle)
    inner_east = min(x1 for (x1, _, _, _) in boxes.values() if x1 > middle)
    misplaced = []
    for name, (x, y, layer) in design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        bit = int(re.search(r"\[(\d+)\]$", name).group(1)) if name.endswith("]") else 0
        side = edge(x, y)
        if base in ("clk", "rst_n"):
            good = side == "north" and abs(x - middle) < 5 * dbu
        elif base.startswith("disp_"):
            good = side == "north"
        elif base.startswith("ld_"):
            good = side == "south" and inner_west <= x <= inner_east
        elif base.startswith(("res_", "cmp_")):
            width = {"res_valid": 1, "res_tag": 8, "res_data": 64, "cmp_valid": 1, "cmp_rob": 8, "cmp_status": 2}[base]
            lane = bit // width
            good = side == "south" and ((x <= inner_west) if lane < 2 else (x >= inner_east))
        elif base.startswith(("reg_", "test_", "scan_")):
            good = side == "west"
        else:
            good = False
        if layer not in ("M4", "M5", "M6"):
            good = False
        if not good:
            misplaced.append(f"{name} on the {side} edge at ({x / dbu:.1f}, {y / dbu:.1f}) on {layer}")
    check.expect(len(design["pins"]) > 0 and not misplaced, f"{len(design['pins'])} pins on their edges and spans ({len(misplaced)} misplaced{', such as ' + misplaced[0] if misplaced else ''})")

    # routing layers and M7 bands
    check.expect(settings["MIN_ROUTING_LAYER"] == "M2" and settings["MAX_ROUTING_LAYER"] == "M7", f"signals on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    bands = sorted(block for block in design["blockages"] if block[0] == "M7")
    widest = max((x2 - x1 for _, x1, _, x2, _ in bands), default=0)
    total = sum(x2 - x1 for _, x1, _, x2, _ in bands)
    full = all(y1 <= die_y1 and y2 >= die_y2 for _, _, y1, _, y2 in bands)
    check.expect(bands and widest <= float(settings["M7_BAND_MAX_WIDTH"]) * dbu and full, f"{len(bands)} M7 bands over the full height, widest {widest / dbu:.2f} um")
    # each band loses a track at either edge to the spacing from the block's wires
    pitch = round(0.064 * dbu)
    free = sum((x2 - x1) // pitch - 2 for _, x1, _, x2, _ in bands)
    wanted = int(settings["M7_BAND_BUS_TRACKS"])
    check.expect(free >= wanted, f"M7 bands hold {free} bus tracks against {wanted}, {100 * total / die_w:.1f}% of the width")

    # scan chains as listed and as wired
    chains = []
    for line in open(args.chains):
        words = line.split()
        if words[:1] == ["chain"]:
            chains.append({"number": int(words[1]), "group": int(words[3]), "length": int(words[5]), "in": words[7], "out": words[9], "flops": []})
        elif words and not line.startswith("#") and not words[0] in ("group",) and chains:
            chains[-1]["flops"].append(words[0])
    count = int(settings["SCAN_CHAINS"])
    groups = int(settings["SCAN_GROUPS"])
    check.expect(len(chains) == count, f"{len(chains)} chains")
    for group in range(groups):
        lengths = [chain["length"] for chain in chains if chain["group"] == group]
        check.expect(len(lengths) == count // groups and max(lengths) - min(lengths) <= 1, f"group {group}: chains of {lengths}")
    check.expect(all(chain["group"] == chain["number"] // (count // groups) for chain in chains), "chain 4g to 4g+3 in group g")
    sync = settings.get("SYNC_FLOP", "sync")
    check.expect(all(chain["flops"] and sync not in chain["flops"][-1].lower() for chain in chains), "no chain ends on a synchronizer flop")

    # trace each chain from its scan_in pin through the wiring
    loads = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
            drivers.setdefault((inst, pin), net)
    masters = {name: value[0] for name, value in design["components"].items()}

    def next_stage(net, depth=0):
        terms = loads.get(net, [])
        for inst, pin in terms:
            if pin == "SI" and masters.get(inst, "").startswith("SDF"):
                return ("flop", inst)
        for inst, pin in terms:
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("out", pin)
        for inst, pin in terms:
            if pin == "A" and masters.get(inst, "").startswith(("BUF", "INV", "CKINV", "HB")) and depth < 32:
                kind, value = next_stage(drivers.get((inst, "Y")), depth + 1)
                if kind:
                    return kind, value
        return (None, None)

    for chain in chains:
        net = drivers.get(("PIN", chain["in"]))
        traced = []
        end = None
        for _ in range(100000):
            kind, value = next_stage(net)
            if kind == "flop":
                traced.append(unescape(value))
                net = drivers.get((value, "QN"))
            else:
                end = value
                break
        wired = end == chain["out"] and traced == [unescape(flop) for flop in chain["flops"]]
        check.expect(wired, f"chain {chain['number']} wired from {chain['in']} through {len(traced)} flops to {end}")

    # spare islands as placed
    islands = {}
    listed = {}
    for line in open(args.spares):
        words = line.split()
        if words[:1] == ["island"]:
            islands[int(words[1])] = []
        elif words and not line.startswith("#") and islands:
            islands[max(islands)].append(words[0])
            listed[words[0]] = words[1]
    found = {name: value for name, value in design["components"].items() if unescape(name) in listed}
    check.expect(islands and len(found) == len(listed) and all(value[0] == listed[unescape(name)] for name, value in found.items()),
                 f"{len(found)} of {len(listed)} listed spare cells in {len(islands)} islands placed as listed")
    unlisted = [name for name in apart if unescape(name) not in listed]
    check.expect(not unlisted, f"every cell set apart is listed ({len(unlisted)} unlisted{', such as ' + unlisted[0] if unlisted else ''})")
    unused = [name for name in found if name in apart]
    check.expect(len(unused) == len(found), f"{len(unused)} of {len(found)} spare cells unused and set apart")
    standard = sum(1 for master, _, _, _ in design["components"].values()
                   if sizes.get(master + ":class", "").split()[:1] == ["CORE"]
                   and sizes.get(master + ":class", "").split()[1:2] not in (["WELLTAP"], ["SPACER"]))
    share = 100 * len(found) / max(standard, 1)
    check.expect(float(settings["SPARE_SHARE_MIN"]) <= share <= float(settings["SPARE_SHARE_MAX"]),
                 f"spare cells {share:.2f}% of {standard} standard cells, between {settings['SPARE_SHARE_MIN']}% and {settings['SPARE_SHARE_MAX']}%")

    def centre(name):
        master, x, y, _ = design["components"][name]
        width, height = sizes[master]
        return (x / dbu + width / 2, y / dbu + height / 2)
    by_name = {unescape(name): name for name in found}
    centres = []
    spread = 0.0
    for members in islands.values():
        points = [centre(by_name[member]) for member in members if member in by_name]
        if not points:
            continue
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
        spread = max(spread, max(xs) - min(xs) + max(ys) - min(ys))
    register = re.compile(settings["SPARE_REGISTER_MASTERS"])
    reach = float(settings["SPARE_REACH"])
    worst, worst_name, total, count = 0.0, "", 0.0, 0
    for name, (master, _, _, _) in design["components"].items():
        if not register.search(master) or unescape(name) in listed or not centres:
            continue
        x, y = centre(name)
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        total += nearest
        count += 1
        if nearest > worst:
            worst, worst_name = nearest, unescape(name)
    check.expect(count and worst <= reach, f"every one of {count} registers within {reach} um of a spare island, "
                 f"{total / max(count, 1):.2f} um on average, farthest {worst:.2f} um ({worst_name})")
    print(f"      legalized islands span up to {spread:.2f} um, width and height added")
    chained = {flop for chain in chains for flop in chain["flops"]}
    spare_flops = [name for name in listed if listed[name].startswith("SDF")]
    check.expect(not chained.intersection(spare_flops), f"{len(spare_flops)} spare flops on no chain")

    if args.final:
        final_targets(check, settings, design, lefs, args, set(unused))

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
