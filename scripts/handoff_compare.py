#!/usr/bin/env python3
"""Hand-off views against the signed-off views"""

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import struct
import sys

sys.dont_write_bytecode = True
from handoff_views import DESIGN, NAME, ViewError, gds_top, line_of, read_gds, rename_text, stray_names, views_of

GDS_RECORDS = {0: "HEADER", 1: "BGNLIB", 2: "LIBNAME", 3: "UNITS", 4: "ENDLIB", 5: "BGNSTR", 6: "STRNAME",
               7: "ENDSTR", 8: "BOUNDARY", 9: "PATH", 10: "SREF", 11: "AREF", 12: "TEXT", 13: "LAYER",
               14: "DATATYPE", 15: "WIDTH", 16: "XY", 17: "ENDEL", 18: "SNAME", 19: "COLROW", 21: "NODE",
               22: "TEXTTYPE", 23: "PRESENTATION", 25: "STRING", 26: "STRANS", 27: "MAG", 28: "ANGLE",
               33: "PATHTYPE", 38: "ELFLAGS", 42: "NODETYPE", 43: "PROPATTR", 44: "PROPVALUE", 45: "BOX",
               46: "BOXTYPE", 47: "PLEX"}
REPORTED = 5


def first_difference(a, b):
    """Offset of the first byte where a and b differ"""
    block = 1 << 20
    position = 0
    while position < max(len(a), len(b)) and a[position:position + block] == b[position:position + block]:
        position += block
    while position < min(len(a), len(b)) and a[position] == b[position]:
        position += 1
    return position


def line_text(data, position):
    start = data.rfind(b"\n", 0, position) + 1
    end = data.find(b"\n", position)
    text = data[start:end if end >= 0 else len(data)].decode(errors="replace").strip()
    return text if len(text) <= 80 else text[:77] + "..."


def compare_text(kind, original_path, renamed_path, old, new):
    original = open(original_path, "rb").read()
    renamed = open(renamed_path, "rb").read()

    # map the new name back, in its places only
    try:
        back, places = rename_text(kind, renamed, new, old)
    except ViewError as error:
        raise ViewError(f"in the hand-off view, {error}")
    if new != old:
        stray = stray_names(kind, renamed, old, places)
        if stray:
            raise ViewError(f"{old} still stands at line {', '.join(map(str, stray[:REPORTED]))}")

    # require the rest byte for byte
    if back != original:
        position = first_difference(original, back)
        number = line_of(original, position)
        raise ViewError(f"differs beyond the name from line {number}: "
                        f"signed-off '{line_text(original, position)}', hand-off with the name mapped back '{line_text(back, position)}'")
    if not places:
        return f"identical, {len(original)} bytes, no design name"
    labels = ", ".join(place[3] for place in places)
    return f"{len(places)} name {'place holds' if len(places) == 1 else 'places hold'} {new} ({labels}), identical otherwise"


def gds_census(path):
    """Count of each GDS record type, read from the stream without klayout"""
    data = open(path, "rb").read()
    counts = collections.Counter()
    unpack = struct.unpack_from
    position = 0
    while position + 4 <= len(data):
        length, record = unpack(">HH", data, position)
        if length < 4 or length % 2:
            return None, f"record of length {length} at byte {position}"
        counts[record >> 8] += 1
        position += length
        if record >> 8 == 4:
            break
    if counts[4] != 1:
        return None, "no ENDLIB record"
    if data[position:].strip(b"\0"):
        return None, f"{len(data) - position} bytes after ENDLIB"
    return counts, None


class ShapeDifferences:
    """Differences that a layout diff reports, a few of them by name"""

    def __init__(self, diff):
        self.count = 0
        self.examples = []
        self.cell = self.layer = ""
        diff.on_begin_cell = lambda a, b: self.begin_cell(a, b)
        diff.on_begin_layer = lambda info, a, b: self.begin_layer(info)
        diff.on_begin_inst_differences = lambda: self.begin_layer("")
        diff.on_dbu_differs = lambda a, b: self.note(f"database unit {a} against {b}")
        diff.on_cell_name_differs = lambda a, b: self.note(f"cell {a.name} against {b.name}")
        diff.on_cell_in_a_only = lambda cell: self.note(f"cell {cell.name} only in the signed-off layout")
        diff.on_cell_in_b_only = lambda cell: self.note(f"cell {cell.name} only in the hand-off layout")
        diff.on_layer_in_a_only = lambda info: self.note(f"layer {info} only in the signed-off layout")
        diff.on_layer_in_b_only = lambda info: self.note(f"layer {info} only in the hand-off layout")
        diff.on_layer_name_differs = lambda a, b: self.note(f"layer {a} named apart from {b}")
        diff.on_bbox_differs = lambda a, b: self.note(f"bounding box {a} against {b}")
        diff.on_per_layer_bbox_differs = lambda a, b: self.note(f"layer bounding box {a} against {b}")
        for kind in ("box", "polygon", "path", "text", "edge", "edge_pair", "instance"):
            for side, where in (("a", "signed-off"), ("b", "hand-off")):
                setattr(diff, f"on_{kind}_in_{side}_only",
                        lambda shape, properties, kind=kind, where=where: self.note(f"{kind} {shape} only in the {where} layout"))

    def begin_cell(self, a, b):
        self.cell = (a or b).name

    def begin_layer(self, info):
        self.layer = str(info)

    def note(self, text):
        self.count += 1
        if len(self.examples) < REPORTED:
            self.examples.append(f"{text} (cell {self.cell}{', layer ' + self.layer if self.layer else ''})")


def compare_gds(original_path, renamed_path, old, new):
    import klayout.db as kdb

    # count the raw records of both files beside the klayout reads
    with concurrent.futures.ProcessPoolExecutor(max_workers=2, mp_context=multiprocessing.get_context("spawn")) as pool:
        census = [pool.submit(gds_census, path) for path in (original_path, renamed_path)]
        original = read_gds(original_path)
        renamed = read_gds(renamed_path)
        (original_counts, original_error), (renamed_counts, renamed_error) = (job.result() for job in census)
    if original_error or renamed_error:
        raise ViewError(f"record stream not read: {original_error or renamed_error}")

    # check the cells and the library
    gds_top(original, old)
    try:
        top = gds_top(renamed, new)
    except ViewError as error:
        raise ViewError(f"hand-off layout: {error}")
    names = {cell.name for cell in original.each_cell()} - {old}
    renamed_names = {cell.name for cell in renamed.each_cell()} - {new}
    if new != old and old in renamed_names:
        raise ViewError(f"cell {old} still in the hand-off layout")
    if names != renamed_names:
        missing = sorted(names - renamed_names)
        extra = sorted(renamed_names - names)
        raise ViewError(f"cells differ: {len(missing)} missing ({', '.join(missing[:REPORTED])}), "
                        f"{len(extra)} added ({', '.join(extra[:REPORTED])})")
    for key in ("libname", "dbuu", "dbum"):
        if original.meta_info_value(key) != renamed.meta_info_value(key):
            raise ViewError(f"{key} {renamed.meta_info_value(key)} against {original.meta_info_value(key)}")

    # compare every cell's shapes, references and properties under the old name
    renamed.rename_cell(top.cell_index(), old)
    diff = kdb.LayoutDiff()
    differences = ShapeDifferences(diff)
    # Ask for verbose mode, as without it the diff reports no single shape.
    same = diff.compare(original, renamed, kdb.LayoutDiff.Verbose)
    if differences.count:
        raise ViewError(f"{differences.count} layout differences, top cell compared as {old}: " + "; ".join(differences.examples))
    if not same:
        raise ViewError("layout diff found a difference that it does not itemize")

    # require the same number of records of each type
    counted = {GDS_RECORDS.get(record, str(record)): (original_counts[record], renamed_counts[record])
               for record in set(original_counts) | set(renamed_counts)}
    apart = {name: pair for name, pair in counted.items() if pair[0] != pair[1]}
    if apart:
        raise ViewError("record counts differ: " + ", ".join(f"{name} {b} against {a}" for name, (a, b) in sorted(apart.items())))

    shapes = sum(cell.shapes(layer).size() for cell in original.each_cell() for layer in original.layer_indexes())
    references = sum(cell.child_instances() for cell in original.each_cell())
    return (f"top cell {new}, {len(names)} other cells, {shapes} shapes and {references} references "
            f"on {original.layers()} layers identical, record counts identical")


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views differ from the signed-off views in the cell name alone.")
    parser.add_argument("--views", required=True, help="folder of the signed-off views")
    parser.add_argument("--handoff", required=True, help="folder of the renamed views")
    parser.add_argument("--cell", required=True, help="cell name of the hand-off views")
    args = parser.parse_args()
    if not NAME.match(args.cell):
        print(f"handoff compare: FAILED, {args.cell} is not a plain cell name")
        return 1
    print(f"handoff compare: {args.handoff} as {args.cell} against {args.views} as {DESIGN}")

    # compare each view
    views = views_of(args.cell)
    failed = []
    for source, kind, target in views:
        original = os.path.join(args.views, source)
        renamed = os.path.join(args.handoff, target)
        try:
            for path in (original, renamed):
                if not os.path.isfile(path):
                    raise ViewError(f"{path} missing")
            if kind == "gds":
                note = compare_gds(original, renamed, DESIGN, args.cell)
            else:
                note = compare_text(kind, original, renamed, DESIGN, args.cell)
            print(f"handoff compare: {target}: ok, {note}")
        except (ViewError, OSError, RuntimeError, struct.error, concurrent.futures.BrokenExecutor) as error:
            failed.append(target)
            print(f"handoff compare: {target}: FAILED, {error}")
    if failed:
        print(f"handoff compare: FAILED, {len(failed)} of {len(views)} views: {', '.join(failed)}")
        return 1
    print(f"handoff compare: passed, {len(views)} views of {args.handoff} differ from {args.views} in the name alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
