#!/usr/bin/env python3
"""Checks in the packed netlist that every bit of the named input ports goes straight into an I/O cell flop.

Usage: check_input_regs.py PACKED.json PORT...
The netlist is the one nextpnr writes with --pack-only --write. A pad passes when its input net
feeds only the PADDI pin of an IOLOGIC or SIOLOGIC in input register mode (FF.INREGMODE FF).
"""
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("input registers: FAIL, usage: check_input_regs.py PACKED.json PORT...")
    try:
        modules = json.load(open(sys.argv[1]))['modules']
        top = [m for m in modules.values() if m.get('attributes', {}).get('top')] or list(modules.values())
        if len(top) != 1:
            sys.exit(f"input registers: FAIL, {sys.argv[1]} has no single top module")
        cells, ports = top[0]['cells'], top[0]['ports']
    except (OSError, ValueError, KeyError) as err:
        sys.exit(f"input registers: FAIL, no packed netlist: {err}")

    pad_of, sinks = {}, {}
    for name, cell in cells.items():
        for pin, bits in cell['connections'].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell['type'] == 'TRELLIS_IO' and pin == 'B':
                    pad_of[bit] = name
                elif cell['type'] != 'TRELLIS_IO' or pin != 'O':
                    sinks.setdefault(bit, []).append((name, pin))

    errors, checked = [], 0
    for port in sys.argv[2:]:
        if port not in ports:
            errors.append(f"no port {port} in the netlist")
            continue
        bits = ports[port]['bits']
        for index, bit in enumerate(bits):
            label = f"{port}[{index}]" if len(bits) > 1 else port
            pad = pad_of.get(bit)
            if pad is None:
                errors.append(f"{label} has no I/O cell")
                continue
            net = cells[pad]['connections'].get('O', [])
            fed = sinks.get(net[0], []) if net else []
            if not fed:
                errors.append(f"{label} drives nothing")
            for name, pin in fed:
                cell = cells[name]
                mode = cell.get('parameters', {}).get('FF.INREGMODE')
                if cell['type'] in ('IOLOGIC', 'SIOLOGIC') and pin == 'PADDI' and mode == 'FF' \
                        and cell['connections'].get('INFF'):
                    continue
                errors.append(f"{label} feeds {cell['type']} {name} pin {pin}, not an I/O cell input flop")
            checked += 1

    for line in errors[:40]:
        print("input registers:", line)
    if errors:
        sys.exit(f"input registers: FAIL, {len(errors)} faults")
    print(f"input registers: PASS, {checked} pads sampled in their I/O cells")


main()
