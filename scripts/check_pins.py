#!/usr/bin/env python3
import argparse
import ast
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

# FROZEN PLAN
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}

IO_TYPE_VCCIO = {
    "LVCMOS33": 3.3,
    "LVTTL33": 3.3,
    "LVCMOS25": 2.5,
    "LVCMOS18": 1.8,
    "LVCMOS15": 1.5,
    "LVCMOS12": 1.2,
}

CLOCK_PINS = {
    "ref_clk": "ULC_GPLL1T_IN",
    "feed_rxc[0]": "PCLKT7_0",
    "feed_rxc[1]": "PCLKT7_1",
    "sub_rxc[0]": "PCLKT6_0",
    "sub_rxc[1]": "PCLKT6_1",
    "sub_rxc[2]": "GR_PCLK6_0",
    "sub_rxc[3]": "GR_PCLK6_1",
    "sub_rxc[4]": "PCLKT2_0",
    "sub_rxc[5]": "PCLKT2_1",
    "sub_rxc[6]": "PCLKT3_0",
    "sub_rxc[7]": "PCLKT3_1",
    "qspi_sclk": re.compile(r"PCLKT[01]_[01]"),
}

CLOCK_MHZ = {"ref_clk": 25.0, "qspi_sclk": 25.0}
CLOCK_MHZ.update({f"feed_rxc[{n}]": 125.0 for n in range(2)})
CLOCK_MHZ.update({f"sub_rxc[{n}]": 125.0 for n in range(8)})

RGMII_ONE_BIT = ("rxc", "rx_ctl", "txc", "tx_ctl")
RGMII_NIBBLE = ("rxd", "txd")

IOBUF_VALUES = {
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
    "SLEWRATE": {"FAST", "SLOW"},
    "DRIVE": {"4", "8", "12", "16"},
}


def split_bit(name):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not match:
        return None, None
    return match.group(1), None if match.group(2) is None else int(match.group(2))


def rgmii_port(name):
    """Return ('feed' or 'sub', port number) for an RGMII pin, else None."""
    base, index = split_bit(name)
    if base is None or index is None:
        return None
    for prefix in ("feed", "sub"):
        for signal in RGMII_ONE_BIT:
            if base == f"{prefix}_{signal}":
                return prefix, index
        for signal in RGMII_NIBBLE:
            if base == f"{prefix}_{signal}":
                return prefix, index // 4
    return None


def planned_group(name):
    """Return (group label, allowed banks) for a top-level port bit."""
    port = rgmii_port(name)
    if port is not None:
        prefix, number = port
        if prefix == "feed":
            return f"feed line {'AB'[number]}", {7}
        return f"subscriber port {number}", {6} if number < 4 else {2, 3}

    base, index = split_bit(name)
    if base == "feed_phy_reset_n":
        return "feed PHY resets", {7}
    if base in ("mdc", "mdio", "sub_phy_reset_n"):
        if index == 0:
            return "left management", {7}
        if index == 1:
            return "right management", {2, 3}
    if base == "ref_clk":
        return "reference clock", {0}
    if base in ("qspi_sclk", "qspi_cs_n", "qspi_io", "host_irq", "host_reset_n"):
        return "host", {0, 1}
    return None, None


class Report:
    def __init__(self):
        self.errors = []

    def fail(self, rule, text):
        self.errors.append(f"[{rule}] {text}")


# PACKAGE DATABASE
def load_package(path, report):
    try:
        with open(path) as handle:
            data = json.load(handle)
        pins = data["packages"][PACKAGE]
        metadata = data["pio_metadata"]
    except (OSError, ValueError, KeyError) as error:
        report.fail("input", f"cannot read {PACKAGE} from {path}: {error}")
        return None

    by_pio = {(m["col"], m["row"], m["pio"]): m for m in metadata}
    max_col = max(m["col"] for m in metadata)
    max_row = max(m["row"] for m in metadata)
    sites = {}
    for ball, location in pins.items():
        meta = by_pio.get((location["col"], location["row"], location["pio"]))
        if meta is None:
            report.fail("input", f"ball {ball} has no PIO metadata")
            continue
        if meta["row"] == 0:
            side = "top"
        elif meta["row"] == max_row:
            side = "bottom"
        elif meta["col"] == 0:
            side = "left"
        elif meta["col"] == max_col:
            side = "right"
        else:
            report.fail("input", f"ball {ball} is on no edge of the die")
            continue
        sites[ball] = {"bank": meta["bank"], "function": meta.get("function", ""), "side": side}
    return sites


# LPF
STATEMENTS = [
    ("locate", re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"')),
    ("iobuf", re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*\w+)+)')),
    ("frequency", re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9]+(?:\.[0-9]+)?)\s+MHZ')),
]


def parse_lpf(path, report):
    try:
        text = Path(path).read_text()
    except OSError as error:
        report.fail("input", f"cannot read {path}: {error}")
        return None

    statements = []
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        code = re.split(r"#|//", line, maxsplit=1)[0].strip()
        if not code:
            continue
        pending = f"{pending} {code}".strip()
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            statements.append((number, statement.strip()))
            pending = pending.strip()
    if pending:
        report.fail("syntax", f"{path}: statement not closed by ';' at end of file: {pending}")

    lpf = {"locate": defaultdict(list), "iobuf": defaultdict(list), "frequency": defaultdict(list)}
    for number, statement in statements:
        for kind, pattern in STATEMENTS:
            match = pattern.fullmatch(statement)
            if match:
                break
        else:
            report.fail("syntax", f"{path}:{number}: cannot parse '{statement}'")
            continue

        name = match.group(1)
        if kind == "locate":
            lpf["locate"][name].append((number, match.group(2)))
        elif kind == "frequency":
            lpf["frequency"][name].append((number, float(match.group(2))))
        else:
            attributes = {}
            for key, value in re.findall(r"(\w+)\s*=\s*(\w+)", match.group(2)):
                key, value = key.upper(), value.upper()
                if key in attributes:
                    report.fail("syntax", f"{path}:{number}: {key} given twice for {name}")
                attributes[key] = value
            lpf["iobuf"][name].append((number, attributes))
    return lpf


# TOP-LEVEL PORTS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_localparams(text):
    values = {}
    for name, expression in re.findall(
            r"(?:localparam|parameter)\s+(?:int\s+(?:unsigned\s+)?)?(\w+)\s*=\s*([^;,)]+)", text):
        try:
            values[name] = evaluate(expression, values)
        except ValueError:
            pass
    return values


def evaluate(expression, names):
    expression = re.sub(r"\b\w+::", "", expression.strip())

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in names:
            return names[node.id]
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        if isinstance(node, ast.BinOp):
            left, right = walk(node.left), walk(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(node.op, ast.Div) and right:
                return left // right
        raise ValueError(expression)

    try:
        return walk(ast.parse(expression, mode="eval"))
    except (SyntaxError, ValueError, RecursionError):
        raise ValueError(expression)


def port_bits(name, high, low):
    if high is None:
        return [name]
    return [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]


def ports_from_sv(path, top, report):
    try:
        text = strip_comments(Path(path).read_text())
    except OSError as error:
        report.fail("input", f"cannot read {path}: {error}")
        return None

    names = {}
    package = Path(path).parent / "mdf_pkg.sv"
    if package.exists():
        names.update(read_localparams(strip_comments(package.read_text())))

    match = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not match:
        report.fail("port-list", f"{path}: no module {top}")
        return None
    position = match.end()
    header = re.match(r"\s*(?:import\s+[\w:*,\s]+;\s*)*", text[position:])
    position += header.end()

    def balanced(start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    return index
        return None

    if text.startswith("#", position):
        open_paren = text.index("(", position)
        close_paren = balanced(open_paren)
        if close_paren is None:
            report.fail("port-list", f"{path}: unbalanced parameter list of {top}")
            return None
        names.update(read_localparams(text[open_paren + 1:close_paren]))
        position = close_paren + 1
    open_paren = text.find("(", position)
    close_paren = balanced(open_paren) if open_paren >= 0 else None
    if close_paren is None or text[position:open_paren].strip():
        report.fail("port-list", f"{path}: cannot find the ANSI port list of {top}")
        return None

    ports = {}
    direction = None
    declaration = re.compile(
        r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|tri|reg|var)\s+)*"
        r"((?:\[[^\]]+\]\s*)*)(\w+)")
    for item in text[open_paren + 1:close_paren].split(","):
        item = " ".join(item.split())
        if not item:
            continue
        found = declaration.fullmatch(item)
        if not found:
            report.fail("port-list", f"{path}: cannot parse port declaration '{item}'")
            return None
        direction = found.group(1) or direction
        ranges = re.findall(r"\[([^\]]+)\]", found.group(2))
        if direction is None or len(ranges) > 1:
            report.fail("port-list", f"{path}: cannot parse port declaration '{item}' "
                                     "(give a Yosys JSON with --ports instead)")
            return None
        high = low = None
        if ranges:
            bounds = ranges[0].split(":")
            try:
                if len(bounds) != 2:
                    raise ValueError(ranges[0])
                high, low = evaluate(bounds[0], names), evaluate(bounds[1], names)
            except ValueError:
                report.fail("port-list", f"{path}: cannot evaluate range [{ranges[0]}] of "
                                         f"{found.group(3)}")
                return None
        ports[found.group(3)] = (direction, port_bits(found.group(3), high, low))
    return ports


def ports_from_json(path, top, report):
    try:
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        ports = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            offset = port.get("offset", 0)
            bits = [name] if width == 1 else [f"{name}[{offset + i}]" for i in range(width)]
            ports[name] = (port["direction"], bits)
        return ports
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.fail("input", f"cannot read module {top} from {path}: {error}")
        return None


# CHECKS
def check(lpf, sites, ports, report):
    bits = {}
    for name, (direction, names) in ports.items():
        for bit in names:
            bits[bit] = direction

    # one constraint per port
    for kind in ("locate", "iobuf", "frequency"):
        for name, entries in lpf[kind].items():
            if len(entries) > 1:
                lines = ", ".join(str(number) for number, _ in entries)
                report.fail("repeated-port", f"{name} has {len(entries)} {kind.upper()} "
                                             f"statements (lines {lines})")

    # coverage
    for bit in sorted(bits):
        if bit not in lpf["locate"]:
            report.fail("unconstrained", f"{bit} has no LOCATE")
        if bit not in lpf["iobuf"] or "IO_TYPE" not in lpf["iobuf"][bit][0][1]:
            report.fail("unconstrained", f"{bit} has no IO_TYPE")
    for kind in ("locate", "iobuf", "frequency"):
        for name in sorted(lpf[kind]):
            if name not in bits:
                report.fail("extra", f"{kind.upper()} for {name}, which is not a port bit of the top level")

    # sites
    placed = {}
    for name, entries in lpf["locate"].items():
        site = entries[0][1]
        if site not in sites:
            report.fail("site", f"{name} is on {site}, which is not a ball of {PACKAGE}")
            continue
        placed[name] = site
    users = defaultdict(list)
    for name, site in placed.items():
        users[site].append(name)
    for site, names in sorted(users.items()):
        if len(names) > 1:
            report.fail("reused-site", f"{site} is given to {', '.join(sorted(names))}")

    # io types
    vccio_of = {}
    for name, entries in lpf["iobuf"].items():
        attributes = entries[0][1]
        for key, value in attributes.items():
            if key == "IO_TYPE":
                if value not in IO_TYPE_VCCIO:
                    report.fail("io-type", f"{name} has IO_TYPE {value}, which is not a "
                                           "single-ended LVCMOS standard")
                else:
                    vccio_of[name] = IO_TYPE_VCCIO[value]
            elif key not in IOBUF_VALUES:
                report.fail("io-type", f"{name} has unknown IOBUF attribute {key}")
            elif value not in IOBUF_VALUES[key]:
                report.fail("io-type", f"{name} has {key}={value}, expected one of "
                                       f"{', '.join(sorted(IOBUF_VALUES[key]))}")

    # planned banks and sides
    group_sides = defaultdict(set)
    for name, site in sorted(placed.items()):
        if name not in bits:
            continue
        bank = sites[site]["bank"]
        group, banks = planned_group(name)
        if group is None:
            report.fail("bank", f"{name} belongs to no group of the pin plan")
            continue
        if bank not in banks:
            allowed = " or ".join(str(b) for b in sorted(banks))
            report.fail("bank", f"{name} ({group}) is on {site} in bank {bank}, planned bank {allowed}")
        kind = "host" if group in ("host", "reference clock") else "phy"
        group_sides[kind].add(sites[site]["side"])
    for side in sorted(group_sides["host"] & group_sides["phy"]):
        report.fail("side", f"PHY and host pins share the {side} side")

    # one vccio per bank
    bank_vccio = defaultdict(lambda: defaultdict(list))
    side_vccio = defaultdict(set)
    for name, site in placed.items():
        if name in vccio_of:
            bank_vccio[sites[site]["bank"]][vccio_of[name]].append(name)
            side_vccio[sites[site]["side"]].add(vccio_of[name])
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            detail = "; ".join(f"{v} V: {', '.join(sorted(n)[:3])}" for v, n in sorted(levels.items()))
            report.fail("vccio", f"bank {bank} mixes I/O voltages ({detail})")
        elif bank in BANK_VCCIO and BANK_VCCIO[bank] not in levels:
            report.fail("vccio", f"bank {bank} is planned at {BANK_VCCIO[bank]} V but its pins "
                                 f"need {next(iter(levels))} V")
        elif bank not in BANK_VCCIO:
            report.fail("vccio", f"bank {bank} has no planned VCCIO")
    for side, levels in sorted(side_vccio.items()):
        if len(levels) > 1:
            report.fail("side", f"the {side} side carries more than one I/O voltage "
                                f"({', '.join(f'{v} V' for v in sorted(levels))})")

    # one bank per rgmii port
    port_banks = defaultdict(set)
    for name, site in placed.items():
        port = rgmii_port(name)
        if port is not None and name in bits:
            port_banks[port].add(sites[site]["bank"])
    for (prefix, number), banks in sorted(port_banks.items()):
        if len(banks) > 1:
            report.fail("split-port", f"RGMII {prefix} port {number} spans banks "
                                      f"{', '.join(str(b) for b in sorted(banks))}")

    # clock pins
    for name, function in CLOCK_PINS.items():
        if name not in bits or name not in placed:
            continue
        actual = sites[placed[name]]["function"]
        wanted = function.pattern if hasattr(function, "pattern") else function
        good = function.fullmatch(actual) if hasattr(function, "pattern") else actual == function
        if not good:
            report.fail("clock-pin", f"{name} is on {placed[name]} ({actual or 'no clock function'}), "
                                     f"planned {wanted}")

    # clock frequencies
    for name, mhz in CLOCK_MHZ.items():
        if name not in bits:
            continue
        if name not in lpf["frequency"]:
            report.fail("frequency", f"clock input {name} has no FREQUENCY")
        elif lpf["frequency"][name][0][1] != mhz:
            report.fail("frequency", f"{name} is constrained to {lpf['frequency'][name][0][1]:g} MHz, "
                                     f"planned {mhz:g} MHz")
    for name in lpf["frequency"]:
        if name in bits and name not in CLOCK_MHZ:
            report.fail("frequency", f"{name} has a FREQUENCY but is not a planned clock input")

    # clock pins are inputs
    for name in CLOCK_MHZ:
        if name in bits and bits[name] != "input":
            report.fail("port-list", f"{name} is a clock pin but the top level declares it {bits[name]}")

    return placed


def summary(placed, sites):
    used = defaultdict(int)
    for site in placed.values():
        used[sites[site]["bank"]] += 1
    total = defaultdict(int)
    for site in sites.values():
        total[site["bank"]] += 1
    for bank in sorted(total):
        vccio = f"{BANK_VCCIO[bank]} V" if bank in BANK_VCCIO else "unused"
        print(f"  bank {bank}  {vccio:7s} {used[bank]:3d} of {total[bank]:3d} pins")


def main():
    parser = argparse.ArgumentParser(description="Check the LPF against the package and the frozen pin plan.")
    parser.add_argument("lpf", nargs="?", default=str(REPO / "constraints" / "mdf.lpf"))
    parser.add_argument("--ports", default=str(REPO / "rtl" / "mdf_top.sv"),
                        help="rtl/mdf_top.sv or a Yosys JSON netlist of it")
    parser.add_argument("--top", default="mdf_top")
    parser.add_argument("--db", default=os.environ.get("ECP5_IODB", DEFAULT_DB),
                        help="Project Trellis iodb.json of the LFE5U-85F")
    args = parser.parse_args()

    report = Report()
    try:
        sites = load_package(args.db, report)
        lpf = parse_lpf(args.lpf, report)
        if args.ports.endswith(".json"):
            ports = ports_from_json(args.ports, args.top, report)
        else:
            ports = ports_from_sv(args.ports, args.top, report)
        if sites and lpf and ports:
            placed = check(lpf, sites, ports, report)
        elif not report.errors:
            report.fail("input", "nothing to check")
    except Exception as error:  # a crash must never look like a pass
        report.fail("crash", f"{type(error).__name__}: {error}")

    if report.errors:
        for error in report.errors:
            print(error)
        print(f"check_pins: FAIL, {len(report.errors)} violation(s) in {args.lpf}")
        return 1

    bit_count = sum(len(names) for _, names in ports.values())
    print(f"check_pins: PASS, {bit_count} port bits of {args.top} placed in {PACKAGE}")
    summary(placed, sites)
    return 0


if __name__ == "__main__":
    sys.exit(main())
