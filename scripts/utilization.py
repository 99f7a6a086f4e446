#!/usr/bin/env python3
import json
import sys

# LFE5U-85F resources
DEVICE = {
    "LUT4": 83640,
    "TRELLIS_FF": 83640,
    "DP16KD": 208,
    "MULT18X18D": 156,
    "EHXPLLL": 4,
    "DCCA": 56,
}
LISTED = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D",
          "DELAYG", "IDDRX1F", "ODDRX1F", "EHXPLLL", "DCCA"]


def fail(message):
    print(f"utilization: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: utilization.py STAT_JSON")
    try:
        with open(sys.argv[1]) as handle:
            stat = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {sys.argv[1]} ({error})")

    design = stat.get("design")
    if not isinstance(design, dict) or "num_cells_by_type" not in design:
        fail("no design section in the statistics")
    cells = design["num_cells_by_type"]
    if design.get("num_processes", 0):
        fail(f"{design['num_processes']} processes left after synthesis")

    # Anything that is not a mapped ECP5 cell means a unit was not built or not mapped.
    # Tristate buffers on top-level pins stay generic, and nextpnr merges them into the I/O.
    unmapped = sorted(name for name in cells
                      if name.startswith(("$", "\\", "mdf_")) and name != "$_TBUF_")
    if unmapped:
        fail(f"unmapped cells: {', '.join(unmapped)}")

    # A carry cell holds two LUT4s. Distributed RAM is left out here, and nextpnr's
    # packing summary gives the figure that includes it.
    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
    rows = [("LUT4 with carry", luts, DEVICE["LUT4"])]
    for name in LISTED + sorted(set(cells) - set(LISTED)):
        rows.append((name, cells.get(name, 0), DEVICE.get(name)))

    print(f"{'cell':32} {'used':>8} {'device':>8} {'share':>7}")
    for name, used, available in rows:
        share = f"{100.0 * used / available:6.1f}%" if available else ""
        print(f"{name:32} {used:8d} {available or '':>8} {share:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
