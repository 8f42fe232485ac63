#!/usr/bin/env python3
"""Hand-off views under another cell name"""

import argparse
import os
import re
import sys

DESIGN = "koshi_iex"

# source file, kind, hand-off file ({cell} is the new name)
VIEWS = [
    ("6_final.gds", "gds", "{cell}.gds"),
    ("6_final.v", "verilog", "{cell}.v"),
    ("koshi_iex.lef", "lef", "{cell}.lef"),
    ("koshi_iex_slow.lib", "liberty", "{cell}_slow.lib"),
    ("koshi_iex_fast.lib", "liberty", "{cell}_fast.lib"),
    ("koshi_iex_slow.spef", "spef", "{cell}_slow.spef"),
    ("koshi_iex_fast.spef", "spef", "{cell}_fast.spef"),
    ("func.sdc", "sdc", "{cell}_func.sdc"),
    ("shift.sdc", "sdc", "{cell}_shift.sdc"),
    ("capture.sdc", "sdc", "{cell}_capture.sdc"),
    ("flow.sdc", "sdc", "{cell}_flow.sdc"),
    ("koshi_iex.sdc", "sdc", "{cell}.sdc"),
    ("koshi_iex_scan.txt", "scan", "{cell}_scan.txt"),
    ("scan_chains.txt", "scan", "{cell}_scan_chains.txt"),
]

# Where the design's name stands in each kind of view. Every other
# occurrence of the string (inside instance or net names, comments) is kept.
PLACES = {
    "gds": "name of the top cell",
    "verilog": "module header (and an endmodule label)",
    "lef": "MACRO, FOREIGN and END lines of the block's macro",
    "liberty": "library name (prefix) and cell group",
    "spef": "*DESIGN line",
    "sdc": "current_design, if the file sets it",
    "scan": "none, the file does not name the design",
}

COMMENTS = {
    "verilog": (b"//", b"/*"),
    "lef": (b"#",),
    "liberty": (b"//", b"/*"),
    "spef": (b"//",),
    "sdc": (b"#",),
    "scan": (b"#",),
}

NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*\Z")
WORD = re.compile(rb"[A-Za-z0-9_$]")


class ViewError(Exception):
    pass


def line_of(data, position):
    return data.count(b"\n", 0, position) + 1


def views_of(cell):
    return [(source, kind, target.format(cell=cell)) for source, kind, target in VIEWS]


def views_help():
    width = max(len(source) for source, _, _ in VIEWS)
    lines = [f"  {source:<{width}}  ->  {target.format(cell='NEW')}" for source, _, target in VIEWS]
    places = [f"  {kind:<8} {text}" for kind, text in PLACES.items()]
    return "views:\n" + "\n".join(lines) + "\n\nplaces renamed:\n" + "\n".join(places)


# Name places of each text view
#
# Each finder returns (start, end, name, label) for every slot that can hold a
# design name, then the view's rule picks the slots that hold the old name.

def verilog_places(data, old, new):
    slots = [(match.start(1), match.end(1), match.group(1).decode(), "module")
             for match in re.finditer(rb"(?m)^[ \t]*(?:macro)?module[ \t]+([A-Za-z_][A-Za-z0-9_$]*)", data)]
    labels = [(match.start(1), match.end(1), match.group(1).decode(), "endmodule label")
              for match in re.finditer(rb"(?m)^[ \t]*endmodule[ \t]*:[ \t]*([A-Za-z_][A-Za-z0-9_$]*)", data)]
    modules = [slot for slot in slots if slot[2] == old]
    if len(modules) != 1:
        raise ViewError(f"{len(modules)} module headers named {old}, 1 expected")
    clashes = [slot for slot in slots if slot[2] == new and new != old]
    if clashes:
        raise ViewError(f"module {new} already declared at line {line_of(data, clashes[0][0])}")
    return modules + [slot for slot in labels if slot[2] == old]


def lef_places(data, old, new):
    macros = {}
    macro = pin = None
    for match in re.finditer(rb"(?m)^[ \t]*(MACRO|FOREIGN|PIN|END)[ \t]+([^\s;]+)", data):
        keyword, name = match.group(1), match.group(2).decode()
        slot = (match.start(2), match.end(2), name, keyword.decode())
        if keyword == b"MACRO":
            if macro is not None:
                raise ViewError(f"MACRO {name} at line {line_of(data, match.start())} inside MACRO {macro}")
            macro, pin = name, None
            macros.setdefault(name, []).append([slot])
        elif macro is None:
            continue
        elif keyword == b"PIN":
            pin = name
        elif keyword == b"FOREIGN" and pin is None:
            macros[macro][-1].append(slot)
        elif keyword == b"END" and pin is not None and name == pin:
            pin = None
        elif keyword == b"END" and name == macro:
            macros[macro][-1].append(slot)
            macro = None
    if macro is not None:
        raise ViewError(f"MACRO {macro} has no END line")
    if len(macros.get(old, [])) != 1:
        raise ViewError(f"{len(macros.get(old, []))} macros named {old}, 1 expected")
    if new != old and new in macros:
        raise ViewError(f"macro {new} already defined")
    slots = macros[old][0]
    kinds = [slot[3] for slot in slots]
    if kinds.count("FOREIGN") != 1:
        raise ViewError(f"macro {old} has {kinds.count('FOREIGN')} FOREIGN lines, 1 expected")
    for start, _, name, keyword in slots:
        if name != old:
            raise ViewError(f"{keyword} of macro {old} names {name} at line {line_of(data, start)}")
    return slots


def liberty_places(data, old, new):
    libraries = list(re.finditer(rb'(?m)^[ \t]*library[ \t]*\([ \t]*"?([^"()\s]+)"?[ \t]*\)', data))
    if len(libraries) != 1:
        raise ViewError(f"{len(libraries)} library groups, 1 expected")
    library = libraries[0]
    name = library.group(1).decode()
    if name != old and not name.startswith(old + "_"):
        raise ViewError(f"library name {name} does not begin with {old}")
    slots = [(library.start(1), library.start(1) + len(old), old, "library")]
    cells = [(match.start(1), match.end(1), match.group(1).decode(), "cell")
             for match in re.finditer(rb'(?m)^[ \t]*cell[ \t]*\([ \t]*"?([^"()\s]+)"?[ \t]*\)', data)]
    named = [slot for slot in cells if slot[2] == old]
    if len(named) != 1:
        raise ViewError(f"{len(named)} cell groups named {old}, 1 expected")
    clashes = [slot for slot in cells if slot[2] == new and new != old]
    if clashes:
        raise ViewError(f"cell {new} already defined at line {line_of(data, clashes[0][0])}")
    return slots + named


def spef_places(data, old, new):
    body = re.search(rb"(?m)^\*(NAME_MAP|POWER_NETS|GROUND_NETS|PORTS|PHYSICAL_PORTS|DEFINE|PDEFINE|D_NET|R_NET|D_PNET|R_PNET)\b", data)
    header = data[:body.start()] if body else data
    designs = list(re.finditer(rb'(?m)^\*DESIGN[ \t]+"?([^"\s]+)"?', header))
    if len(designs) != 1:
        raise ViewError(f"{len(designs)} *DESIGN lines in the header, 1 expected")
    design = designs[0]
    if design.group(1).decode() != old:
        raise ViewError(f"*DESIGN names {design.group(1).decode()}, not {old}")
    return [(design.start(1), design.end(1), old, "*DESIGN")]


def sdc_places(data, old, new):
    slots = []
    for match in re.finditer(rb"(?m)^[ \t]*current_design[ \t]+\{?([^\s{}\]]+)", data):
        name = match.group(1).decode()
        if name != old:
            raise ViewError(f"current_design names {name} at line {line_of(data, match.start())}, not {old}")
        slots.append((match.start(1), match.end(1), name, "current_design"))
    return slots


def scan_places(data, old, new):
    return []


FINDERS = {
    "verilog": verilog_places,
    "lef": lef_places,
    "liberty": liberty_places,
    "spef": spef_places,
    "sdc": sdc_places,
    "scan": scan_places,
}


def rename_text(kind, data, old, new):
    """Text with the design's name changed from old to new, and the places in data"""
    places = sorted(FINDERS[kind](data, old, new))
    parts = []
    position = 0
    for start, end, _, _ in places:
        parts += [data[position:start], new.encode()]
        position = end
    parts.append(data[position:])
    return b"".join(parts), places


def stray_names(kind, data, name, places):
    """Lines where name stands as a word outside the places and outside comments"""
    word = name.encode()
    spans = [(start, end) for start, end, _, _ in places]
    lines = []
    position = data.find(word)
    while position >= 0:
        end = position + len(word)
        inside = any(start <= position < stop for start, stop in spans)
        bounded = (position == 0 or not WORD.match(data, position - 1)) and not WORD.match(data, end)
        if bounded and not inside:
            line_start = data.rfind(b"\n", 0, position) + 1
            if not any(marker in data[line_start:position] for marker in COMMENTS[kind]):
                lines.append(line_of(data, position))
        position = data.find(word, end)
    return lines


# GDS

def read_gds(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ViewError(f"klayout module not found ({error})")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ViewError(f"not read: {error}")
    return layout


def gds_top(layout, name):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise ViewError(f"top cells {', '.join(tops) or 'none'} instead of {name} alone")
    return layout.cell(name)


def write_gds(layout, path):
    import klayout.db as kdb
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    libname = layout.meta_info_value("libname")
    if libname:
        options.gds2_libname = libname
    # Write no timestamps and no context cell, so that a rerun gives the same bytes.
    options.gds2_write_timestamps = False
    options.write_context_info = False
    layout.write(path, options)


def rename_gds(source, target, old, new):
    layout = read_gds(source)
    top = gds_top(layout, old)
    if new != old and layout.has_cell(new):
        raise ViewError(f"cell {new} already in the layout")
    layout.rename_cell(top.cell_index(), new)
    write_gds(layout, target)
    return f"top cell {old} renamed {new}, {layout.cells() - 1} other cells kept"


# Views

def write_view(kind, source, target, old, new):
    temporary = target + ".new"
    if kind == "gds":
        note = rename_gds(source, temporary, old, new)
    else:
        data = open(source, "rb").read()
        renamed, places = rename_text(kind, data, old, new)
        stray = stray_names(kind, data, old, places)
        if stray:
            raise ViewError(f"{old} stands outside the design's name places at line {', '.join(map(str, stray[:5]))}")
        with open(temporary, "wb") as out:
            out.write(renamed)
        note = ", ".join(f"{label} line {line_of(data, start)}" for start, _, _, label in places) or "no design name, copied"
    os.replace(temporary, target)
    return note


def main():
    parser = argparse.ArgumentParser(description="Write the signed-off views under another cell name.",
                                     formatter_class=argparse.RawDescriptionHelpFormatter, epilog=views_help())
    parser.add_argument("--views", required=True, help="folder of the signed-off views")
    parser.add_argument("--cell", required=True, help="new cell name (NEW)")
    parser.add_argument("--out", required=True, help="folder to write the renamed views into")
    args = parser.parse_args()
    if not NAME.match(args.cell):
        print(f"handoff: FAILED, {args.cell} is not a plain cell name")
        return 1

    # check every view before writing any
    views = views_of(args.cell)
    missing = [source for source, _, _ in views if not os.path.isfile(os.path.join(args.views, source))]
    if missing:
        print(f"handoff: FAILED, {len(missing)} of {len(views)} views missing in {args.views}: {', '.join(missing)}")
        return 1
    if os.path.realpath(args.out) == os.path.realpath(args.views):
        print(f"handoff: FAILED, {args.out} is the folder of the signed-off views")
        return 1
    os.makedirs(args.out, exist_ok=True)

    # write each view
    failed = 0
    for source, kind, target in views:
        path = os.path.join(args.out, target)
        try:
            note = write_view(kind, os.path.join(args.views, source), path, DESIGN, args.cell)
            print(f"handoff: {source} -> {target}: {note}")
        except (ViewError, OSError, RuntimeError) as error:
            failed += 1
            for stale in (path, path + ".new"):
                if os.path.exists(stale):
                    os.remove(stale)
            print(f"handoff: {source}: FAILED, {error}")
    if failed:
        print(f"handoff: FAILED, {failed} of {len(views)} views not written")
        return 1
    print(f"handoff: {len(views)} views of {args.views} written as {args.cell} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
