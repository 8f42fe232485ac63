#!/usr/bin/env python3
"""Netlist copy for the equivalence check."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    parser.add_argument("--rename-file", help="lines CELL NAME: give an instance its register's name in the golden")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # find the top module
    head = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not head:
        sys.exit("netlist_copy: no module %s in %s" % (args.top, args.netlist))
    end = text.find("endmodule", head.end())
    body = text[head.end():end]

    # turn the removed outputs into wires
    ports = [port.strip() for port in head.group(1).split(",")]
    for name in args.remove_port:
        if name not in ports:
            sys.exit("netlist_copy: %s is no port of %s" % (name, args.top))
        ports.remove(name)
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name),
                              r"wire\g<1>%s;" % name, body)
        if count != 1:
            sys.exit("netlist_copy: no output declaration of %s" % name)
    header = "module %s(%s);" % (args.top, ", ".join(ports))

    # drop cells without logic
    dropped = 0
    for pattern in args.drop_cells:
        regex = re.compile(r"^\s*%s\s+[^;]*;\s*\n" % pattern.replace("*", r"[A-Za-z0-9_]*"), re.M)
        body, count = regex.subn("", body)
        dropped += count

    # name spare flops that an ECO put to use after the registers they implement,
    # so that the search pairs them; the registers stay free in the proof
    pairs = []
    if args.rename_file:
        for line in open(args.rename_file):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit("netlist_copy: %s: not CELL NAME: %s" % (args.rename_file, line.strip()))
            pairs.append(words)
        if not pairs:
            sys.exit("netlist_copy: %s names no cell" % args.rename_file)
    for old, new in pairs:
        body, count = re.subn(r"(^\s*\w+\s+)%s(?=\s*\()" % re.escape(old), lambda m: m.group(1) + "\\%s " % new, body,
                              flags=re.M)
        if count != 1:
            sys.exit("netlist_copy: %d instances named %s" % (count, old))
        print("netlist_copy: %s named %s" % (old, new))

    with open(args.copy, "w") as copy:
        copy.write(text[:head.start()] + header + body + text[end:])
    print("netlist_copy: %s without %s, %d cells dropped"
          % (args.copy, " ".join(args.remove_port) or "no port", dropped))


if __name__ == "__main__":
    main()
