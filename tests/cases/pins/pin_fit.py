#!/usr/bin/env python3
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CASES = Path(__file__).resolve().parent
REPO = CASES.parent.parent.parent
LPF = REPO / "constraints" / "mdf.lpf"
DESIGN = CASES / "pin_fit.v"
PLL_SITE = "X1/Y4/EHXPLL_UL"
GLOBALS = 16


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None
    log.write_text(result.stdout + result.stderr)
    return result.returncode


def main():
    results = []

    def record(name, good, detail):
        results.append(good)
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")

    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            record(tool, False, "not installed")
    if not all(results):
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        return 1

    with tempfile.TemporaryDirectory() as directory:
        work = Path(directory)
        netlist = work / "pin_fit.json"
        routed = work / "routed.json"

        # SYNTHESIS
        code = run(["yosys", "-q", "-p", f"read_verilog {DESIGN}; synth_ecp5 -nowidelut -top pin_fit "
                    f"-json {netlist}"], work / "yosys.log")
        record("synthesis", code == 0, f"yosys exit {code}")
        if code != 0:
            print((work / "yosys.log").read_text()[-2000:])
            print(f"{results.count(True)} passed, {results.count(False)} failed")
            return 1

        # PIN CHECK ON THE NETLIST PORTS
        code = run([sys.executable, str(REPO / "scripts" / "check_pins.py"), str(LPF),
                    "--ports", str(netlist), "--top", "pin_fit"], work / "check.log")
        record("check_pins on the netlist", code == 0, (work / "check.log").read_text().splitlines()[0])

        # PLACE AND ROUTE
        code = run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "7", "--placer", "static",
                    "--json", str(netlist), "--lpf", str(LPF), "--write", str(routed)], work / "pnr.log")
        log = (work / "pnr.log").read_text()
        record("place and route", code == 0 and routed.exists(), f"nextpnr-ecp5 exit {code}")
        if code != 0 or not routed.exists():
            print(log[-3000:])
            print(f"{results.count(True)} passed, {results.count(False)} failed")
            return 1

        placed = re.search(r"placed PLL 'pll' at bel '([^']+)'", log)
        record("PLL site", bool(placed) and placed.group(1) == PLL_SITE,
               placed.group(1) if placed else "no PLL placement line in the log")

        # The reference reaches CLKI through the PLL's reference mux either straight from the pad or,
        # when ref_clk also clocks fabric logic and is promoted, from its global clock.
        module = next(iter(json.loads(routed.read_text())["modules"].values()))
        route = ""
        for name, net in module["netnames"].items():
            wires = net.get("attributes", {}).get("ROUTING", "")
            if "ref_clk" in name and "CLKI_PLL" in wires:
                route = wires
        if re.search(r"JPADDI\w*->\S*JREFCLK", route) or ("JPADDIA_PIO" in route and "PLLREFCS" in route):
            detail = "pad, REFCLK, PLLREFCS, CLKI"
        elif "PLLREFCS" in route and "DCC" in route:
            detail = "global clock, REFCLK, PLLREFCS, CLKI"
        else:
            detail = ""
        record("ref_clk to PLL", bool(detail), detail or "ref_clk does not reach CLKI through PLLREFCS")

        nets = re.findall(r"routing clock net (\S+) using global (\d+)", log)
        record("global clocks", 0 < len(nets) <= GLOBALS, f"{len(nets)} of {GLOBALS}")

        usage = dict(re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*\d+", log, flags=re.M))
        wanted = {"TRELLIS_IO": 137, "IOLOGIC": 110}
        for cell, count in wanted.items():
            found = int(usage.get(cell, -1))
            record(f"{cell} cells", found == count, f"{found} placed, expected {count}")

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
