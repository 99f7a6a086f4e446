#!/usr/bin/env python3
import argparse
import json
import re
import sys

BEL = re.compile(r"^X(?P<x>[0-9]+)/Y(?P<y>[0-9]+)/")

# UNITS BY INSTANCE PATH
UNITS = [
    ("feed A parser", r"^g_feed\[0\]\.u_parser\."),
    ("feed B parser", r"^g_feed\[1\]\.u_parser\."),
    ("feed A RX MAC", r"^g_feed\[0\]\.u_rx_mac\."),
    ("feed B RX MAC", r"^g_feed\[1\]\.u_rx_mac\."),
    ("arbiter", r"^u_arbiter\."),
    ("lookup", r"^u_lookup\."),
    ("statistics", r"^u_stats\."),
    ("host bus", r"^u_host\."),
    ("link monitor", r"^u_monitor\."),
    ("broadcast slice left", r"^g_side\[0\]\."),
    ("broadcast slice right", r"^g_side\[1\]\."),
] + [(f"port {port} repack and TX MAC", rf"^g_port\[{port}\]\.u_repack\.") for port in range(8)]


def fail(message):
    sys.stderr.write(f"floorplan: {message}\n")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Summarize where each unit is placed in a routed nextpnr JSON.")
    parser.add_argument("routed_json")
    args = parser.parse_args()

    try:
        with open(args.routed_json) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {args.routed_json}: {error}")

    modules = design.get("modules", {})
    if len(modules) != 1:
        fail(f"expected one top module, found {len(modules)}")
    cells = next(iter(modules.values())).get("cells", {})
    if not cells:
        fail("no cells")

    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    found = {name: [] for name, _ in UNITS}
    placed = 0
    for cell_name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = BEL.match(bel)
        if match is None:
            fail(f"unparsed bel {bel!r} of {cell_name}")
        placed += 1
        for name, pattern in patterns:
            if pattern.search(cell_name):
                found[name].append((int(match["x"]), int(match["y"]), cell.get("type", "")))
                break
    if placed == 0:
        fail("no cell carries a placement")

    print(f"{'unit':<30} {'cells':>6} {'EBR':>4}  {'x range':>9}  {'y range':>9}  {'centre':>9}")
    for name, _ in UNITS:
        points = found[name]
        if not points:
            fail(f"no placed cell for {name}")
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        # the 5th and 95th percentiles keep one stray cell from stretching the box
        low, high = int(0.05 * (len(xs) - 1)), int(0.95 * (len(xs) - 1))
        ebr = sum(1 for point in points if point[2] == "DP16KD")
        centre = f"{xs[len(xs) // 2]},{ys[len(ys) // 2]}"
        print(f"{name:<30} {len(points):>6} {ebr:>4}  {xs[low]:>4}-{xs[high]:<4}  {ys[low]:>4}-{ys[high]:<4}  {centre:>9}")


if __name__ == "__main__":
    main()
