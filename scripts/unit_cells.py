#!/usr/bin/env python3
"""Cells under each instance of the top module, from the JSON that unit_cells.tcl writes."""
import json
import sys


def main(path, top):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    totals = {}

    def total(name):
        if name not in totals:
            count = 0
            for cell in modules[name]["cells"].values():
                kind = cell["type"]
                if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                    count += total(kind)
                elif "_ASAP7_75t_" in kind:
                    count += 1
            totals[name] = count
        return totals[name]

    rows = []
    own = 0
    for instance, cell in modules[top]["cells"].items():
        kind = cell["type"]
        if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
            rows.append((instance, kind.split("$")[0], total(kind)))
        elif "_ASAP7_75t_" in kind:
            own += 1
    for instance, kind, count in sorted(rows):
        print(f"{instance:<20} {kind:<18} {count:7d}")
    print(f"{'(own logic)':<20} {top:<18} {own:7d}")
    print(f"{'total':<20} {'':<18} {total(top):7d}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: unit_cells.py JSON TOP")
    main(*sys.argv[1:])
