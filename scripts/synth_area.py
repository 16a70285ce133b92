#!/usr/bin/env python3
"""Synthesized cells and area of both kits, by kind, for the port record.

Reads the cell counts that Yosys's stat wrote after synthesis (the totals
including submodules where the design is hierarchical) and takes each cell's
area from its Liberty view, so that the figures carry no rounding from the
stat table. Kinds: memory macros, clock gates, synthesis buffers, hardened
partitions (counted, no area) and the other standard cells.

    synth_area.py --ihp-top STAT --ihp-quad STAT --reference STAT \
        --liberty LIB [--liberty LIB ...]

Every cell type must have an area in the Liberty views given, or the script
fails, as it does on a stat report without a cell table.
"""

import argparse
import re
import sys

KINDS = [
    ("memory macros", re.compile(r"^(RM_IHPSG13_|sky130_sram_)")),
    ("clock gates", re.compile(r"^(sg13g2_slgcp_|sky130_fd_sc_hd__sdlclkp_)")),
    ("synthesis buffers", re.compile(r"^(sg13g2_buf_|sky130_fd_sc_hd__buf_|sky130_fd_sc_hd__clkbuf_)")),
    ("partitions", re.compile(r"^qam_quad$")),
    ("standard cells without buffers", re.compile(r"^(sg13g2_|sky130_fd_sc_hd__)")),
]


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def stat_counts(path):
    """Cell counts of the design's totals: the block after 'Count including
    submodules' where there is one, else the only module's table."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = None
    for index, line in enumerate(lines):
        if "Count including submodules" in line:
            start = index
    if start is None:
        modules = [index for index, line in enumerate(lines) if re.match(r"^=== .* ===$", line.strip())]
        if len(modules) != 1:
            raise SystemExit(f"{path}: no totals block and {len(modules)} modules")
        start = modules[0]
    counts = {}
    table = False
    for line in lines[start:]:
        if re.match(r"^\s*\d+\s+\S+\s+cells$", line):
            table = True
            continue
        if not table:
            continue
        found = re.match(r"^\s*(\d+)\s+\S+\s+(\S+)$", line)
        if not found:
            break
        name = found.group(2)
        if name == "submodules":
            break
        counts[name] = counts.get(name, 0) + int(found.group(1))
    if not counts:
        raise SystemExit(f"{path}: no cell table")
    return counts


def by_kind(counts, areas, label):
    kinds = {name: [0, 0.0] for name, _ in KINDS}
    for cell, count in counts.items():
        for name, pattern in KINDS:
            if pattern.match(cell):
                break
        else:
            raise SystemExit(f"{label}: cell type {cell} has no kind")
        if name != "partitions":
            if cell not in areas:
                raise SystemExit(f"{label}: no Liberty area for {cell}")
            kinds[name][1] += count * areas[cell]
        kinds[name][0] += count
    return kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ihp-top", required=True)
    parser.add_argument("--ihp-quad", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--quads", type=int, default=4)
    parser.add_argument("--liberty", action="append", required=True)
    options = parser.parse_args()

    areas = liberty_areas(options.liberty)
    results = {
        "IHP top": by_kind(stat_counts(options.ihp_top), areas, options.ihp_top),
        "IHP quad": by_kind(stat_counts(options.ihp_quad), areas, options.ihp_quad),
        "sky130 reference": by_kind(stat_counts(options.reference), areas, options.reference),
    }
    top = results["IHP top"]
    quad = results["IHP quad"]
    if top["partitions"][0] != options.quads:
        raise SystemExit(f"IHP top holds {top['partitions'][0]} quads, expected {options.quads}")
    results["IHP whole tree"] = {
        name: [top[name][0] + options.quads * quad[name][0], top[name][1] + options.quads * quad[name][1]]
        for name, _ in KINDS if name != "partitions"
    }
    for design, kinds in results.items():
        for name, _ in KINDS:
            if name == "partitions" or name not in kinds:
                continue
            count, area = kinds[name]
            print(f"{design:18} {name:32} {count:8,d} cells {area:14,.0f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
