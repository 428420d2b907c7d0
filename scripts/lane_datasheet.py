#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import re
import sys
import textwrap

PORTS = range(8)
CORNERS = ("ss", "ff")
EDGES = ("rise", "fall")
HEADER = "port line corner edge early_ps late_ps limit_ps result".split()
NOTE_KEYS = ("top_netlist", "port_netlist", "top_spef", "port_spef", "sdc", "libraries", "load_ff")


class SheetError(Exception):
    pass


def lane_lines(port):
    return [f"txd{port}[{bit}]" for bit in range(15, -1, -1)] + [f"txsoc{port}", f"txpar{port}"]


def read_table(path):
    rows = {}
    notes = {corner: {"uncertainty": {}, "derate": []} for corner in CORNERS}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise SheetError(f"{path}: the first line is not the lane report's header")
    for number, text in enumerate(lines[1:], start=2):
        if text.startswith("#"):
            fields = text[1:].split(None, 2)
            if len(fields) < 3 or fields[0] not in CORNERS:
                raise SheetError(f"{path}:{number}: cannot read the note '{text}'")
            corner, key, value = fields
            if key == "uncertainty_ps":
                clock, setup, hold = value.split()
                notes[corner]["uncertainty"][clock] = (float(setup), float(hold))
            elif key == "derate":
                notes[corner]["derate"].append(value)
            else:
                notes[corner][key] = value
            continue
        fields = text.split()
        if len(fields) != 8 or fields[2] not in CORNERS or fields[3] not in EDGES:
            raise SheetError(f"{path}:{number}: cannot read the row '{text}'")
        port, line, corner, edge, early, late, limit, result = fields
        key = (int(port), line, corner, edge)
        if key in rows:
            raise SheetError(f"{path}:{number}: a second row for {line} {corner} {edge}")
        rows[key] = (float(early), float(late), None if limit == "-" else float(limit), result)
    return rows, notes


def check_table(rows, notes):
    missing = []
    for port in PORTS:
        for line in lane_lines(port) + [f"txc{port}"]:
            for corner in CORNERS:
                for edge in EDGES:
                    if (port, line, corner, edge) not in rows:
                        missing.append(f"{line} {corner} {edge}")
    if missing:
        raise SheetError(f"{len(missing)} rows missing, first {missing[0]}")
    extra = len(rows) - len(PORTS) * 19 * len(CORNERS) * len(EDGES)
    if extra:
        raise SheetError(f"{extra} rows beyond the eight lanes")
    for corner in CORNERS:
        absent = [key for key in NOTE_KEYS if key not in notes[corner]]
        if absent:
            raise SheetError(f"{corner}: the report names no {', '.join(absent)}")
        clocks = sorted(notes[corner]["uncertainty"])
        if clocks != sorted(f"txc{port}" for port in PORTS):
            raise SheetError(f"{corner}: uncertainty given for {clocks or 'no clock'}")
    limits = {value[2] for key, value in rows.items() if not key[1].startswith("txc")}
    if len(limits) != 1:
        raise SheetError(f"the rows name {len(limits)} windows")
    window = limits.pop()
    for key, (early, late, limit, result) in rows.items():
        if key[1].startswith("txc"):
            if result != "reference":
                raise SheetError(f"{key[1]} {key[2]} {key[3]} is not a reference row")
            continue
        margin = margin_of(window, early, late)
        if result not in ("pass", "FAIL") or ((margin < 0) != (result == "FAIL") and abs(margin) > 0.006):
            raise SheetError(f"{key[1]} {key[2]} {key[3]}: result {result} does not match its offsets")
    return window


def library_conditions(note):
    match = re.search(r"first (\S+)$", note)
    if not match:
        raise SheetError(f"cannot find the first library in '{note}'")
    path = match.group(1)
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as handle:
        for text in handle:
            pair = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)", text)
            if pair:
                found[pair.group(1)] = float(pair.group(2))
            if len(found) == 2:
                return found["voltage"], found["temperature"]
    raise SheetError(f"{path} states no nominal voltage and temperature")


def derate_text(lines):
    factors = {}
    for line in lines:
        match = re.fullmatch(r"set_timing_derate -(early|late) -(cell|net)_delay ([0-9.]+)", line.strip())
        if not match:
            raise SheetError(f"cannot read the derate '{line}'")
        side, kind, value = match.groups()
        factors.setdefault(kind, {})[side] = float(value)
    if not factors:
        return "none"
    groups = {}
    for kind, sides in factors.items():
        groups.setdefault(tuple(sorted(sides.items())), []).append(kind)
    parts = []
    for sides, kinds in groups.items():
        values = " and ".join(f"{value:.2f} {side}" for side, value in sides)
        parts.append(f"{values} on {' and '.join(kinds)} delays")
    return ", ".join(parts)


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for text in handle:
            if not text.startswith(b"*DATE"):
                digest.update(text)
    return digest.hexdigest()


def table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=80, break_long_words=False, break_on_hyphens=False) + "\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def ps(value):
    return f"{value:.1f}"


def margin_of(window, early, late):
    return min(window - late, early + window)


# The report rounds to 0.01 ps, so a line edge just outside the window can read a margin of 0.
def margin_text(margin, result):
    return "-0.0" if result == "FAIL" and margin >= 0 else ps(margin)


def write_sheet(rows, notes, window, run):
    ss_voltage, ss_temperature = library_conditions(notes["ss"]["libraries"])
    ff_voltage, ff_temperature = library_conditions(notes["ff"]["libraries"])
    out = []
    title = "Hopea-PWE lane timing data sheet"
    out += ["=" * len(title), title, "=" * len(title), ""]

    out.append(paragraph(
        "Each port of ``hopea_pwe`` drives one DDR lane of 19 lines on the south edge: "
        "``txdN[15:0]``, ``txsocN``, ``txparN`` and the forwarded clock ``txcN``. Every line "
        "is a rising-edge and a falling-edge flop into an XOR in the partition's lane "
        "cluster, followed by the partition's output buffer and one top port buffer "
        "(BUFx4f_ASAP7_75t_SL) straight under the partition pin, so every edge of every "
        "line passes the same cells. The framer captures on both edges of ``txcN``. Every "
        f"other line must switch within {window:.0f} ps of the ``txcN`` edge that the same pclkN "
        "edge launched, measured at the die pins, at SS and FF."))
    out.append(paragraph(
        "This sheet is generated by ``scripts/lane_datasheet.py`` from the table of the "
        "lane report (``checks/lane_report.tcl``) and is not edited by hand. Its figures "
        f"come from {run}."))

    out += [heading("Conditions", "="), ""]
    def files(level):
        names = [notes["ss"][f"{level}_netlist"], notes["ss"][f"{level}_spef"], notes["ff"][f"{level}_spef"]]
        return ", ".join(f"``{os.path.basename(name)}``" for name in names)
    out.append(paragraph(
        "The lane report times the flat design, with the partition's netlist under every "
        "``u_portN`` and one parasitics file stitched from the extraction of both levels. "
        f"It read the top's {files('top')} and the partition's {files('port')}, and the constraints "
        f"``{os.path.basename(notes['ss']['sdc'])}``, to which it adds the window from the limit."))
    same_spef = all(content_hash(notes["ss"][key]) == content_hash(notes["ff"][key]) for key in ("top_spef", "port_spef"))
    loads = {notes[corner]["load_ff"] for corner in CORNERS}
    low, high = (float(value) for value in notes["ss"]["load_ff"].split())
    load = f"{low:.1f} fF" if len(loads) == 1 and low == high else " and ".join(sorted(loads)) + " fF"
    uncertainty = {value for corner in CORNERS for value in notes[corner]["uncertainty"].values()}
    if len(uncertainty) == 1:
        setup, hold = uncertainty.pop()
        uncertainty_text = f"{setup:.1f} ps setup, {hold:.1f} ps hold, on txc0 to txc7"
    else:
        uncertainty_text = "differs between clocks, see the report"
    derates = [value for value in notes["ss"]["derate"] if "[" not in value]
    conditions = [
        ("SS corner", f"{ss_voltage:.2f} V, {ss_temperature:.0f} C, {notes['ss']['libraries'].split(',')[0]}"),
        ("FF corner", f"{ff_voltage:.2f} V, {ff_temperature:.0f} C, {notes['ff']['libraries'].split(',')[0]}"),
        ("Output load", f"{load} on every lane line and txc"),
        ("OCV", derate_text(derates)),
        ("TXC uncertainty", uncertainty_text),
        ("Window", f"{window:.1f} ps on both sides of each TXC edge"),
        ("Parasitics", "the same extraction at both corners (the kit has one set of rules)" if same_spef
         else "one extraction per corner"),
    ]
    out += [table(("Item", "Value"), conditions), ""]
    out.append(paragraph(
        "An offset is the time from the TXC edge to the line's switch at the pins, "
        "positive when the line switches after TXC. Early offsets come from the hold "
        "check and late ones from the setup check, so both carry the TXC uncertainty and "
        "the OCV derates, with the pessimism of the common pclk path removed. The "
        "margin is the distance to the nearer edge of the window, negative for a line "
        "edge outside it. No lane path passes an SRAM, so the typical-only SRAM views "
        "affect no figure here."))

    out += [heading("Results", "="), ""]
    summary = []
    misses = {}
    for port in PORTS:
        for corner in CORNERS:
            edges = [(line, edge) + rows[(port, line, corner, edge)][:2] + (rows[(port, line, corner, edge)][3],)
                     for line in lane_lines(port) for edge in EDGES]
            latest = max(edges, key=lambda item: item[3])
            earliest = min(edges, key=lambda item: item[2])
            least = min(edges, key=lambda item: margin_of(window, item[2], item[3]))
            outside = sum(item[4] == "FAIL" for item in edges)
            misses[corner] = misses.get(corner, 0) + outside
            summary.append((port, corner.upper(), f"{ps(latest[3])} ({latest[0]} {latest[1]})",
                            f"{ps(earliest[2])} ({earliest[0]} {earliest[1]})",
                            margin_text(margin_of(window, least[2], least[3]), least[4]), outside))
    out += [table(("Port", "Corner", "Latest offset (ps)", "Earliest offset (ps)", "Least margin (ps)", "Edges outside"), summary), ""]
    verdict = []
    for corner in CORNERS:
        count = misses[corner]
        verdict.append(f"at {corner.upper()} {count} of {len(PORTS) * 36} line edges lie outside the window"
                       if count else f"at {corner.upper()} every line edge lies within it")
    out.append(paragraph(f"Over all ports, {' and '.join(verdict)}."))

    out += [heading("Lines by port", "="), ""]
    out.append(paragraph(
        "The rows of ``txcN`` give its own switching time after the pclkN edge at the "
        "die pins, early and late, since every other line is measured from it."))
    for port in PORTS:
        body = []
        for line in lane_lines(port) + [f"txc{port}"]:
            for edge in EDGES:
                row = [f"``{line}``", edge]
                for corner in CORNERS:
                    early, late, _, result = rows[(port, line, corner, edge)]
                    margin = "reference" if line.startswith("txc") else margin_text(margin_of(window, early, late), result)
                    row += [ps(early), ps(late), margin]
                body.append(row)
        out += [heading(f"Port {port}", "-"), ""]
        out += [table(("Line", "Edge", "SS early", "SS late", "SS margin", "FF early", "FF late", "FF margin"), body), ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="lane report table to the lane timing data sheet")
    parser.add_argument("table", help="table written by checks/lane_report.tcl")
    parser.add_argument("--run", required=True, help="the run the table comes from, as the sheet names it")
    parser.add_argument("--out", default="doc/lane_datasheet.rst")
    args = parser.parse_args()
    try:
        rows, notes = read_table(args.table)
        window = check_table(rows, notes)
        text = write_sheet(rows, notes, window, args.run)
    except (SheetError, OSError, ValueError) as error:
        sys.exit(f"lane_datasheet: FAIL: {error}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"lane_datasheet: {args.out} from {args.table}")


if __name__ == "__main__":
    main()
