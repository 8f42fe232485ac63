"""Hold-fix cells and standard-cell area of a routed layout"""

import os
import re

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")

CAUSES = ("scan link", "register data", "macro input", "output port", "clock gate enable",
          "scan enable", "logic input", "mixed", "no load")


class CensusError(Exception):
    pass


def read_cells(paths):
    """Map each cell of the LEF files to its size, class and output pins"""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CensusError(f"cell LEF {path} missing")
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                cells[name] = {"size": None, "class": "", "outputs": set()}
            elif not name:
                continue
            elif words[:1] == ["SIZE"]:
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["CLASS"] and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                name = None
    return cells


def component_names(path):
    """Names of the components of a DEF, checked against the section's count"""
    if not os.path.isfile(path):
        raise CensusError(f"stage layout {path} missing")
    names = set()
    count = None
    with open(path) as stream:
        for line in stream:
            if count is None:
                match = re.match(r"COMPONENTS (\d+)", line)
                if match:
                    count = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                names.add(match.group(1))
    if count is None or len(names) != count:
        raise CensusError(f"read {len(names)} of {count} components in {path}")
    return names


def read_chains(path):
    """Scan group of each chained flop and of each scan_out port"""
    groups = {}
    group = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["chain"]:
            group = int(words[3])
            groups[("PIN", words[9])] = group
        elif words and group is not None and not line.startswith("#"):
            groups[words[0]] = group
    if not groups:
        raise CensusError(f"no chains in {path}")
    return groups


def end_cause(inst, pin, masters, cells, groups):
    """Cause and scan group of one end of a hold-fix chain"""
    if inst == "PIN":
        if pin.startswith("scan_out"):
            return "scan link", groups.get(("PIN", pin))
        return "output port", None
    master = masters.get(inst, "")
    if cells.get(master, {}).get("class", "").startswith("BLOCK"):
        return "macro input", None
    if CLOCK_GATE.match(master):
        return ("clock gate enable", None) if pin in ("ENA", "SE") else ("logic input", None)
    if SEQUENTIAL.match(master):
        if pin == "SI":
            return "scan link", groups.get(inst)
        if pin == "SE":
            return "scan enable", None
        return "register data", None
    return "logic input", None


def census(design, cells, chains_path, pattern, stages):
    """Count the hold-fix cells by cause, scan group and the stage that added them, from the
    component names of each stage in order"""
    masters = {name: value[0] for name, value in design["components"].items()}
    hold = sorted(name for name in masters if re.fullmatch(pattern, name.replace("\\", "")))
    groups = read_chains(chains_path)

    outputs = {}
    loads = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            # routed nets also list their wires' points, which name no cell
            if inst != "PIN" and inst not in masters:
                continue
            if inst != "PIN" and pin in cells.get(masters.get(inst, ""), {}).get("outputs", ()):
                outputs.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append((inst, pin))

    # follow each cell through buffers to the pins where the chain ends
    def ends(name):
        found = []
        nets = list(outputs.get(name, []))
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                if inst != "PIN" and BUFFER.match(masters.get(inst, "")):
                    nets.extend(outputs.get(inst, []))
                else:
                    found.append((inst, pin))
        return found

    result = {"cells": len(hold), "cause": {}, "group": {}, "stage": {}, "mixed": {}, "by_cell": {}}
    for name in hold:
        reached = ends(name)
        causes = {end_cause(inst, pin, masters, cells, groups) for inst, pin in reached}
        kinds = {kind for kind, _ in causes}
        cause = next(iter(kinds)) if len(kinds) == 1 else ("mixed" if kinds else "no load")
        if cause == "mixed":
            combination = " and ".join(sorted(kinds))
            result["mixed"][combination] = result["mixed"].get(combination, 0) + 1
        result["cause"][cause] = result["cause"].get(cause, 0) + 1
        if cause == "scan link":
            scan_groups = {group for _, group in causes}
            group = scan_groups.pop() if len(scan_groups) == 1 else "several"
            result["group"][group] = result["group"].get(group, 0) + 1

        # the stage after the last one without the cell added it
        added = "final" if stages else "not traced"
        for stage, names in reversed(stages):
            if name not in names:
                break
            added = stage
        result["stage"][added] = result["stage"].get(added, 0) + 1
        result["by_cell"][name] = (cause, added, reached)
    return result


def standard_area(design, cells, unused_spares):
    """Area of the standard cells without macros, unused spares, taps, fill and decap"""
    area = 0.0
    count = 0
    for name, (master, _, _, _) in design["components"].items():
        cell = cells.get(master)
        if cell is None or cell["size"] is None:
            raise CensusError(f"no LEF size for {master} of {name}")
        kind = cell["class"].split()
        if kind[:1] != ["CORE"] or kind[1:2] in (["WELLTAP"], ["SPACER"]) or master.startswith(("DECAP", "FILLER", "TAPCELL")):
            continue
        if name in unused_spares:
            continue
        area += cell["size"][0] * cell["size"][1]
        count += 1
    return area, count
