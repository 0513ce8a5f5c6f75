#!/usr/bin/env python3
"""Wire resistance and capacitance per layer: the flow's estimate against sign-off's extraction"""

import argparse
import re
import statistics
import sys
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_estimate(path):
    """set_layer_rc values of a Tcl file, in kohm/um and pF/um"""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not values:
        sys.exit(f"rc_compare.py: no set_layer_rc line in {path}")
    return values


def read_routes(path):
    """Routed length of each net on each layer, in um, from the NETS section of a DEF"""
    text = Path(path).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"rc_compare.py: {path} has no NETS section")
    lengths = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head:
            continue
        per_layer = {}
        for layer, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (\S+) \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / dbu
            per_layer[layer] = per_layer.get(layer, 0.0) + length
        if per_layer:
            lengths[head.group(1).replace("\\", "")] = per_layer
    return lengths


def read_spef(path):
    """Total capacitance (pF) and summed resistance (kohm) of each net"""
    names = {}
    nets = {}
    c_unit = 1.0
    r_unit = 1.0
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2]]
            elif line.startswith("*D_NET"):
                words = line.split()
                current = names.get(words[1], words[1]).replace("\\", "")
                nets[current] = [float(words[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res" and current and line.strip():
                nets[current][1] += float(line.split()[3]) * r_unit
            elif current is None and re.match(r"\*\d+ ", line):
                number, name = line.split()
                names[number] = name
    if not nets:
        sys.exit(f"rc_compare.py: no *D_NET in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF of one corner")
    parser.add_argument("--estimate", required=True, help="Tcl file with the flow's set_layer_rc lines")
    parser.add_argument("--min-length", type=float, default=200.0, help="shortest net taken, um")
    parser.add_argument("--share", type=float, default=0.8, help="share of a net's length on its main layer")
    parser.add_argument("--cuts", help="extraction script whose cut resistances the written file takes")
    parser.add_argument("--write", help="Tcl file of set_layer_rc lines with the extracted values")
    arguments = parser.parse_args()

    estimate = read_estimate(arguments.estimate)
    print(f"Reading {arguments.def_path}", flush=True)
    routes = read_routes(arguments.def_path)
    print(f"Reading {arguments.spef}", flush=True)
    extracted = read_spef(arguments.spef)

    # Take long nets that run mostly on one layer
    samples = {layer: [] for layer in LAYERS}
    ratios = []
    for name, per_layer in routes.items():
        total = sum(per_layer.values())
        if total < arguments.min_length or name not in extracted:
            continue
        cap, res = extracted[name]
        guess_c = sum(estimate[layer][1] * length for layer, length in per_layer.items() if layer in estimate)
        guess_r = sum(estimate[layer][0] * length for layer, length in per_layer.items() if layer in estimate)
        if guess_c > 0 and guess_r > 0:
            ratios.append((cap / guess_c, res / guess_r))
        layer, length = max(per_layer.items(), key=lambda item: item[1])
        if layer in samples and length >= arguments.share * total:
            samples[layer].append((cap / total, res / total))

    if not ratios:
        sys.exit("rc_compare.py: no net is long enough to compare")
    print(f"\n{len(ratios)} nets of at least {arguments.min_length:.0f} um")
    print(f"{'Layer':10} {'nets':>5} {'C est fF/um':>12} {'C ext fF/um':>12} {'ratio':>6} "
          f"{'R est ohm/um':>13} {'R ext ohm/um':>13} {'ratio':>6}")
    fitted = {}
    for layer in LAYERS:
        values = samples[layer]
        if not values or layer not in estimate:
            continue
        cap = statistics.median(value[0] for value in values) * 1e3
        res = statistics.median(value[1] for value in values) * 1e3
        est_r, est_c = estimate[layer][0] * 1e3, estimate[layer][1] * 1e3
        print(f"{layer:10} {len(values):5d} {est_c:12.4f} {cap:12.4f} {cap / est_c:6.2f} "
              f"{est_r:13.4f} {res:13.4f} {res / est_r:6.2f}")
        if len(values) >= 20:
            fitted[layer] = (res * 1e-3, cap * 1e-3)
    print(f"{'all nets':10} {len(ratios):5d} {'':12} {'':12} {statistics.median(r[0] for r in ratios):6.2f} "
          f"{'':13} {'':13} {statistics.median(r[1] for r in ratios):6.2f}")

    if arguments.write:
        write_tcl(arguments, estimate, fitted, len(ratios))


def write_tcl(arguments, estimate, fitted, count):
    """Extracted values where a layer has enough samples, the estimate elsewhere, and the extraction's cuts"""
    lines = [f"# Wire RC per layer, written by scripts/rc_compare.py from {Path(arguments.spef).name}",
             f"# (medians of {count} routed nets of at least {arguments.min_length:.0f} um); do not edit", ""]
    for layer in LAYERS:
        if layer in estimate:
            res, cap = fitted.get(layer, estimate[layer])
            lines.append(f"set_layer_rc -layer {layer} -resistance {res:.5E} -capacitance {cap:.5E}")
    if arguments.cuts:
        match = re.search(r"set ::so::cuts \[list (.*)\]", Path(arguments.cuts).read_text())
        if not match:
            sys.exit(f"rc_compare.py: no cut resistances in {arguments.cuts}")
        words = [word.strip('"') for word in match.group(1).split()]
        for cut, ohms in zip(words[::2], words[1::2]):
            if cut != "Cont":
                lines.append(f"set_layer_rc -via {cut} -resistance {float(ohms) * 1e-3:.4E}")
    Path(arguments.write).write_text("\n".join(lines) + "\n")
    print(f"Wrote {arguments.write}")


if __name__ == "__main__":
    main()
