#!/usr/bin/env python3
"""Check the pin constraints, and optionally the placed design, against the ECP5 package database."""

import argparse
import json
import re
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA381"

# VCCIO that each I/O standard needs in its bank
VCCIO = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS33D": 3.3,
    "LVCMOS25": 2.5, "LVCMOS25D": 2.5, "LVDS": 2.5, "LVDS25": 2.5, "LVDS25E": 2.5,
    "BLVDS25": 2.5, "MLVDS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2,
}
DIFFERENTIAL = {"LVDS", "LVDS25", "BLVDS25", "MLVDS25", "SUBLVDS"}
TRUE_LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

# Clock inputs that must sit on a pin with dedicated routing
PLL_INPUTS = {"osc_clk", "scene_clk_p"}
PCLK_INPUTS = {"sym_clk", "sen_clk"}


class PinError(Exception):
    pass


def load_database(path):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise PinError(f"cannot read the package database {path}: {error}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    for ball, site in data["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        info = meta.get(key)
        if info is None:
            raise PinError(f"ball {ball} has no pio_metadata entry")
        balls[ball] = {"row": site["row"], "col": site["col"], "pio": site["pio"],
                       "bank": info["bank"], "function": info.get("function", "")}
    by_site = {(b["row"], b["col"], b["pio"]): name for name, b in balls.items()}
    return balls, by_site


def parse_lpf(path):
    text = Path(path).read_text()
    statements = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            raise PinError(f"{path}:{number}: statement does not end in ';': {line}")
        for part in line[:-1].split(";"):
            if part.strip():
                statements.append((number, part.strip()))
    lpf = {"locate": {}, "iobuf": {}, "bank": {}, "sysconfig": {}, "frequency": []}
    for number, statement in statements:
        words = statement.split()
        verb = words[0]
        where = f"{path}:{number}"
        if verb == "LOCATE":
            match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
            if not match:
                raise PinError(f"{where}: cannot parse {statement}")
            port, ball = match.groups()
            if port in lpf["locate"]:
                raise PinError(f"{where}: port {port} is located twice")
            lpf["locate"][port] = (ball, number)
        elif verb == "IOBUF":
            match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \S+=\S+)+)', statement)
            if not match:
                raise PinError(f"{where}: cannot parse {statement}")
            port = match.group(1)
            settings = dict(item.split("=", 1) for item in match.group(2).split())
            if "IO_TYPE" not in settings:
                raise PinError(f"{where}: IOBUF of {port} has no IO_TYPE")
            if settings["IO_TYPE"] not in VCCIO:
                raise PinError(f"{where}: unknown IO_TYPE {settings['IO_TYPE']}")
            lpf["iobuf"][port] = settings
        elif verb == "BANK":
            match = re.fullmatch(r"BANK (\d+) VCCIO (\d+(?:\.\d+)?) V", statement)
            if not match:
                raise PinError(f"{where}: cannot parse {statement}")
            bank = int(match.group(1))
            if bank in lpf["bank"]:
                raise PinError(f"{where}: bank {bank} has two BANK lines")
            lpf["bank"][bank] = float(match.group(2))
        elif verb == "SYSCONFIG":
            for item in words[1:]:
                if "=" not in item:
                    raise PinError(f"{where}: cannot parse {statement}")
                key, value = item.split("=", 1)
                lpf["sysconfig"][key] = value
        elif verb == "FREQUENCY":
            match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" (\d+(?:\.\d+)?) MHz', statement)
            if not match:
                raise PinError(f"{where}: cannot parse {statement}")
            lpf["frequency"].append((match.group(1), match.group(2), float(match.group(3))))
        else:
            raise PinError(f"{where}: unknown statement {statement}")
    return lpf


def parse_top(path):
    """Port bits of the top level, from its ANSI port list."""
    text = Path(path).read_text()
    header = text[text.index("module"):]
    header = header[:header.index(");")]
    ports = {}
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:wire|logic)?\s*(\[(\d+):(\d+)\])?\s*(\w+)", re.M)
    for direction, _, msb, lsb, name in pattern.findall(header):
        if msb:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise PinError(f"no ports found in {path}")
    return ports


def complement(ball, balls, by_site):
    info = balls[ball]
    partner = {"A": "B", "C": "D"}.get(info["pio"])
    if partner is None:
        return None
    return by_site.get((info["row"], info["col"], partner))


def check_assignment(assignment, ports, balls, by_site, lpf, errors, label):
    """assignment: port -> (ball, io_type). Checks shared by the LPF and the placed design."""
    used = {}
    bank_voltage = {}
    for port, (ball, io_type) in sorted(assignment.items()):
        if ball not in balls:
            errors.append(f"{label}: {port} on ball {ball}, which {PACKAGE} does not have")
            continue
        info = balls[ball]
        if ball in used:
            errors.append(f"{label}: ball {ball} taken by {used[ball]} and {port}")
        used[ball] = port
        if io_type in DIFFERENTIAL:
            other = complement(ball, balls, by_site)
            if other is None:
                errors.append(f"{label}: differential {port} on {ball} (pad {info['pio']}), not an A or C pad "
                              "with its complement bonded")
            else:
                if other in used:
                    errors.append(f"{label}: complement {other} of {port} is taken by {used[other]}")
                used[other] = port + " (complement)"
            if ports.get(port) == "output":
                if info["pio"] != "A":
                    errors.append(f"{label}: LVDS output {port} on {ball}, pad {info['pio']}; "
                                  "true LVDS outputs exist only on A pads")
                if info["bank"] not in TRUE_LVDS_OUTPUT_BANKS:
                    errors.append(f"{label}: LVDS output {port} in bank {info['bank']}")
        volts = VCCIO[io_type]
        bank_voltage.setdefault(info["bank"], {}).setdefault(volts, []).append(port)
        if port in PLL_INPUTS and not re.search(r"GPLL\d+T_IN", info["function"]):
            errors.append(f"{label}: {port} on {ball} ({info['function'] or 'no function'}), "
                          "not a PLL input pin")
        if port in PCLK_INPUTS and "PCLKT" not in info["function"]:
            errors.append(f"{label}: {port} on {ball} ({info['function'] or 'no function'}), "
                          "not a primary clock pin")
    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            detail = ", ".join(f"{v} V ({voltages[v][0]} ...)" for v in sorted(voltages))
            errors.append(f"{label}: bank {bank} needs more than one VCCIO: {detail}")
        declared = lpf["bank"].get(bank)
        if declared is None:
            errors.append(f"{label}: bank {bank} has pins but no BANK line")
        elif declared not in voltages:
            errors.append(f"{label}: bank {bank} is declared {declared} V but its pins need "
                          f"{', '.join(str(v) for v in sorted(voltages))} V")
    if 8 in bank_voltage:
        config = lpf["sysconfig"].get("CONFIG_IOVOLTAGE")
        if config is None or float(config) not in bank_voltage[8]:
            errors.append(f"{label}: SYSCONFIG CONFIG_IOVOLTAGE={config} does not match bank 8")
    return used


def check_lpf(lpf, ports, balls, by_site, errors):
    for port in sorted(set(lpf["locate"]) | set(lpf["iobuf"])):
        if port not in ports:
            errors.append(f"LPF: {port} is constrained but is not a port of the top level")
    for port in sorted(ports):
        if port not in lpf["locate"]:
            errors.append(f"LPF: port {port} has no LOCATE")
        if port not in lpf["iobuf"]:
            errors.append(f"LPF: port {port} has no IOBUF with IO_TYPE")
    for kind, name, _ in lpf["frequency"]:
        if kind == "PORT" and name not in ports:
            errors.append(f"LPF: FREQUENCY PORT {name} is not a port of the top level")
    assignment = {port: (ball, lpf["iobuf"][port]["IO_TYPE"])
                  for port, (ball, _) in lpf["locate"].items() if port in lpf["iobuf"]}
    return check_assignment(assignment, ports, balls, by_site, lpf, errors, "LPF")


def check_placed(path, lpf, ports, balls, by_site, errors):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise PinError(f"cannot read the placed design {path}: {error}")
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise PinError(f"{path}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    cells = module.get("cells", {})
    port_of_bit = {}
    for name, port in module.get("ports", {}).items():
        bits = port.get("bits", [])
        offset = port.get("offset", 0)
        for index, bit in enumerate(bits):
            port_of_bit[bit] = name if len(bits) == 1 else f"{name}[{index + offset}]"
    assignment = {}
    for name, cell in cells.items():
        if cell.get("type") != "TRELLIS_IO":
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL") or cell.get("attributes", {}).get("BEL")
        if not bel:
            errors.append(f"placed: I/O cell {name} has no BEL")
            continue
        match = re.fullmatch(r"X(\d+)/Y(\d+)/PIO([A-D])", bel)
        if not match:
            errors.append(f"placed: I/O cell {name} has an unexpected BEL {bel}")
            continue
        col, row, pio = int(match.group(1)), int(match.group(2)), match.group(3)
        ball = by_site.get((row, col, pio))
        pad_bits = cell.get("connections", {}).get("B", [])
        port = port_of_bit.get(pad_bits[0]) if pad_bits else None
        if port is None:
            errors.append(f"placed: I/O cell {name} drives no top-level port")
            continue
        io_type = cell.get("attributes", {}).get("IO_TYPE") or cell.get("parameters", {}).get("IO_TYPE")
        if ball is None:
            errors.append(f"placed: {port} at {bel}, which is not a bonded ball")
            continue
        if io_type is None:
            errors.append(f"placed: {port} has no IO_TYPE")
            continue
        assignment[port] = (ball, io_type)
        if port in lpf["locate"] and lpf["locate"][port][0] != ball:
            errors.append(f"placed: {port} on {ball}, the LPF asks for {lpf['locate'][port][0]}")
    for port in sorted(ports):
        if port not in assignment:
            errors.append(f"placed: port {port} has no placed I/O cell")
    check_assignment(assignment, ports, balls, by_site, lpf, errors, "placed")
    return assignment


def rst_table(lpf, ports, balls, by_site):
    rows = []
    for port, (ball, _) in lpf["locate"].items():
        info = balls[ball]
        io_type = lpf["iobuf"][port]["IO_TYPE"]
        other = complement(ball, balls, by_site) if io_type in DIFFERENTIAL else None
        rows.append((port, ball, other or "", str(info["bank"]), info["pio"], io_type,
                     ports.get(port, "?"), info["function"]))
    header = ("Port", "Ball", "Complement", "Bank", "Pad", "Standard", "Direction", "Function")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf", help="LPF constraint file")
    parser.add_argument("--top", default="rtl/top/hmd_top.sv", help="top-level source for the port list")
    parser.add_argument("--placed", help="nextpnr --write JSON of the placed design")
    parser.add_argument("--database", default=str(DATABASE))
    parser.add_argument("--rst", action="store_true", help="print the pin table for doc/pins.rst")
    args = parser.parse_args()

    errors = []
    try:
        balls, by_site = load_database(args.database)
        lpf = parse_lpf(args.lpf)
        ports = parse_top(args.top)
        used = check_lpf(lpf, ports, balls, by_site, errors)
        if args.placed:
            check_placed(args.placed, lpf, ports, balls, by_site, errors)
    except (PinError, OSError) as error:
        print(f"check_pins: FAIL: {error}")
        return 2
    if args.rst and not errors:
        print(rst_table(lpf, ports, balls, by_site))
        return 0
    for error in errors:
        print(f"check_pins: {error}")
    banks = {}
    for ball in used:
        banks[balls[ball]["bank"]] = banks.get(balls[ball]["bank"], 0) + 1
    summary = ", ".join(f"bank {b} {n}" for b, n in sorted(banks.items()))
    print(f"check_pins: {len(ports)} port bits, {len(used)} of {len(balls)} balls ({summary})")
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors")
        return 1
    print("check_pins: PASS" + (" (LPF and placed design)" if args.placed else " (LPF)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
