#!/usr/bin/env python3
"""Clock wire lengths by layer from a routed DEF, and their RC from its SPEF."""

import argparse
import gzip
import re
import sys


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# Read the clock nets and their routed lengths by layer
def read_def(path):
    lengths = {}
    leaves = set()
    units = 1000.0
    in_nets = False
    net = None
    is_clock = False
    segments = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                is_clock = False
                segments = []
            if "USE CLOCK" in text:
                is_clock = True
            if net is not None and re.search(r"\(\s*\S+\s+(CLK|clk)\s*\)", text):
                leaves.add(net)
            match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(.*)", text)
            if match and "VIA" not in match.group(2) and "RECT" not in match.group(2):
                layer = match.group(1)
                points = point.findall(match.group(2))
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    length = abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
                    segments.append((layer, length / units))
            if text.endswith(";") and net is not None:
                if is_clock:
                    per_layer = lengths.setdefault(net, {})
                    for layer, length in segments:
                        per_layer[layer] = per_layer.get(layer, 0.0) + length
                net = None
    return lengths, leaves & set(lengths)


# Sum each clock net's resistance and capacitance in the SPEF
def read_spef(path, nets):
    names = {}
    totals = {}
    section = None
    current = None
    r_scale = 1.0
    c_scale = 1.0
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("*C_UNIT"):
                value, unit = text.split()[1:3]
                c_scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif text.startswith("*R_UNIT"):
                value, unit = text.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1000.0}[unit.upper()]
            elif text.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and text.startswith("*") and " " in text and not text.startswith("*D_NET"):
                key, name = text.split(None, 1)
                names[key] = name.replace("\\", "")
            elif text.startswith("*D_NET"):
                section = "net"
                _, key, cap = text.split()[:3]
                name = names.get(key, key).replace("\\", "")
                current = name if name in nets else None
                if current:
                    totals[current] = [0.0, float(cap) * c_scale]
            elif text.startswith("*RES"):
                section = "res"
            elif text.startswith("*END"):
                section = "between"
                current = None
            elif text.startswith("*"):
                if section == "res":
                    section = "net"
            elif section == "res" and current and text:
                totals[current][0] += float(text.split()[3]) * r_scale
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spef_file", nargs="?")
    options = parser.parse_args()

    print(f"clock_wires: reading {options.def_file}", flush=True)
    lengths, leaves = read_def(options.def_file)
    if not lengths:
        print("clock_wires: no clock net in the DEF")
        return 1
    by_layer = {}
    for per_layer in lengths.values():
        for layer, length in per_layer.items():
            by_layer[layer] = by_layer.get(layer, 0.0) + length
    total = sum(by_layer.values())
    print(f"clock_wires: {len(lengths)} clock nets, {total:.1f} um routed")
    for layer in sorted(by_layer):
        print(f"clock_wires: {layer} {by_layer[layer]:.1f} um ({100 * by_layer[layer] / total:.1f}%)")

    if options.spef_file:
        print(f"clock_wires: reading {options.spef_file}", flush=True)
        totals = read_spef(options.spef_file, set(lengths))
        missing = set(lengths) - set(totals)
        if missing:
            print(f"clock_wires: {len(missing)} clock nets missing from the SPEF, first {sorted(missing)[0]}")
            return 1
        groups = [("all", set(lengths)), ("leaf", leaves), ("trunk", set(lengths) - leaves)]
        for label, nets in groups:
            length = sum(sum(lengths[net].values()) for net in nets)
            resistance = sum(totals[net][0] for net in nets)
            capacitance = sum(totals[net][1] for net in nets)
            if length > 0:
                print(f"clock_wires: {label} nets {len(nets)}, extracted {resistance / length:.1f} ohm/um and "
                      f"{capacitance / length:.3f} fF/um over {length:.1f} um")
            lower = sum(lengths[net].get(layer, 0.0) for net in nets for layer in ("M1", "M2", "M3"))
            if length > 0:
                print(f"clock_wires: {label} nets {100 * lower / length:.1f}% of length below M4")
    return 0


if __name__ == "__main__":
    sys.exit(main())
