"""Cells that the own checks count apart"""

import fnmatch
import re

# Each entry is an instance name pattern and its reason. A cell is set apart
# only while its outputs are open, or, for a tie cell, while it drives cells
# set apart alone, so a spare that an ECO puts to use counts and is checked
# as a design cell again.
SET_APART = {
    'spare_*': 'unused spare cells for metal-only ECOs, inputs tied, outputs open',
}

# output pins of the kit's cells
OUTPUT_PINS = {'Y', 'Q', 'QN', 'H', 'L', 'CON', 'SN', 'GCLK'}
TIE = re.compile(r'^TIE(HI|LO)')


def set_apart(instances):
    """Map each instance set apart to its reason, from NAME: (CELL, {PIN: NET})"""
    reasons = {}
    for name, (cell, pins) in instances.items():
        for pattern, reason in SET_APART.items():
            if fnmatch.fnmatchcase(name, pattern):
                reasons[name] = (pattern, reason)
                break
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, set()).add(name)
    apart = {}
    for name, entry in reasons.items():
        cell, pins = instances[name]
        if not TIE.match(cell) and not OUTPUT_PINS.intersection(pins):
            apart[name] = entry
    for name, entry in reasons.items():
        cell, pins = instances[name]
        if TIE.match(cell):
            driven = set().union(*[loads.get(net, set()) for pin, net in pins.items() if pin in OUTPUT_PINS])
            if driven <= set(apart):
                apart[name] = entry
    return apart


def summary(apart):
    """One line for each pattern: count and reason"""
    counts = {}
    for pattern, reason in apart.values():
        counts[(pattern, reason)] = counts.get((pattern, reason), 0) + 1
    return [f"{count} cells set apart as {pattern}: {reason}" for (pattern, reason), count in sorted(counts.items())]
