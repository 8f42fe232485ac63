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

    with open(args.copy, "w") as copy:
        copy.write(text[:head.start()] + header + body + text[end:])
    print("netlist_copy: %s without %s, %d cells dropped"
          % (args.copy, " ".join(args.remove_port) or "no port", dropped))


if __name__ == "__main__":
    main()
