#!/usr/bin/env python3
"""Fit the flow's wire models to the extraction of a routed level.

Reads a routed level's DEF (the NETS section: each net's routed segments and
vias) and the SPEF that the flow's extraction wrote for it, and fits by least
squares, over every net that has at least MIN_LENGTH um of routed wire:

- each net's total capacitance (ground and coupling) as capacitance per um of
  each routing layer's wire;
- each net's total resistance as resistance per um of each layer's wire plus
  resistance per via of each cut layer.

Writes a Tcl file that the flow sources in place of the platform's layer
values (flow/common.tcl, set_wire_models): per layer and per cut layer the
fitted values, and the signal and clock wire values that estimates before
global route use (the routed-length weighted means over signal and clock nets).
The output names its inputs and says that it is generated.

Usage: correlate_rc.py DEF SPEF OUT.tcl --source "text naming the run"
"""

import argparse
import collections
import re
import sys

import numpy as np

MIN_LENGTH = 20.0
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]


class Unreadable(Exception):
    pass


def read_def(path):
    """Per net: um of wire by layer, vias by cut layer, and the net's USE"""
    lengths, vias, use = {}, {}, {}
    scale = None
    in_nets = False
    net = None
    ended = False
    with open(path) as handle:
        for line in handle:
            if scale is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
                lengths[net] = collections.Counter()
                vias[net] = collections.Counter()
                use[net] = "SIGNAL"
            if net is None:
                continue
            match = re.search(r"\+ USE (\S+)", line)
            if match:
                use[net] = match.group(1)
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
            if not match or "RECT" in match.group(2) or "VIRTUAL" in match.group(2):
                continue
            layer, rest = match.group(1), match.group(2)
            x = y = None
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    lengths[net][layer] += (abs(nx - x) + abs(ny - y)) / scale
                x, y = nx, ny
            for token in re.sub(r"\([^)]*\)", " ", rest).split():
                cut = re.match(r"(TopVia\d|Via\d)", token, re.IGNORECASE)
                if cut:
                    name = cut.group(1)
                    vias[net][name[0].upper() + name[1:]] += 1
    if scale is None or not ended:
        raise Unreadable(f"{path}: no UNITS line or no complete NETS section")
    return lengths, vias, use


def read_spef(path):
    """Per net: total capacitance in pF and summed resistance in ohms"""
    names, cap, res = {}, {}, collections.Counter()
    units = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                units[match.group(1)] = (float(match.group(2)), match.group(3).upper())
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = words[1].replace("\\", "")
                    continue
                if not words:
                    continue
                section = None
            if line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1].replace("\\", ""))
                cap[net] = float(words[2])
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
                continue
            if section == "res":
                words = line.split()
                if len(words) != 4:
                    raise Unreadable(f"{path}: resistor line not parsed: {line.strip()}")
                res[net] += float(words[3])
    if units.get("C") != (1.0, "PF") or units.get("R") != (1.0, "OHM"):
        raise Unreadable(f"{path}: units {units}, expected 1 PF and 1 OHM")
    if not cap:
        raise Unreadable(f"{path}: no *D_NET")
    return cap, res


def fit(lengths, vias, cap, res, nets):
    wire = np.array([[lengths[n][layer] for layer in LAYERS] for n in nets])
    cuts = np.array([[vias[n][cut] for cut in CUTS] for n in nets])
    caps = np.array([cap[n] for n in nets])
    ress = np.array([res[n] for n in nets])
    used = wire.sum(0) > 0
    c_fit = np.zeros(len(LAYERS))
    c_fit[used] = np.linalg.lstsq(wire[:, used], caps, rcond=None)[0]
    columns = np.hstack([wire[:, used], cuts])
    r_all = np.linalg.lstsq(columns, ress, rcond=None)[0]
    r_fit = np.zeros(len(LAYERS))
    r_fit[used] = r_all[:used.sum()]
    v_fit = r_all[used.sum():]
    return wire, caps, ress, c_fit, r_fit, v_fit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("out")
    parser.add_argument("--source", required=True, help="the run and database the inputs came from")
    args = parser.parse_args()
    try:
        lengths, vias, use = read_def(args.def_file)
        cap, res = read_spef(args.spef_file)
    except (Unreadable, OSError, ValueError) as error:
        sys.exit(f"correlate_rc: {error}")
    nets = sorted(n for n in lengths if n in cap and sum(lengths[n].values()) >= MIN_LENGTH)
    if len(nets) < 1000:
        sys.exit(f"correlate_rc: only {len(nets)} nets with {MIN_LENGTH} um of wire in both files")
    wire, caps, ress, c_fit, r_fit, v_fit = fit(lengths, vias, cap, res, nets)
    if (c_fit < 0).any() or (r_fit < 0).any() or (v_fit < 0).any():
        sys.exit(f"correlate_rc: a fitted value is negative: C {c_fit}, R {r_fit}, vias {v_fit}")
    predicted = wire @ c_fit
    error = np.median(np.abs(predicted - caps) / caps)

    def mean_over(kind):
        chosen = np.array([(use[n] == "CLOCK") == (kind == "clock") for n in nets])
        length = wire[chosen].sum()
        return chosen.sum(), ress[chosen].sum() / length, caps[chosen].sum() / length

    lines = [
        "# Wire models fitted to extraction. Generated by scripts/correlate_rc.py; do not edit.",
        f"# Source: {args.source}",
        f"# {len(nets)} nets with at least {MIN_LENGTH:.0f} um of wire; extracted {caps.sum():.1f} pF,"
        f" fitted {predicted.sum():.1f} pF, median error {100 * error:.1f}% per net",
        "# Units: kohm/um and pF/um per layer, kohm per via",
    ]
    for layer, r, c, length in zip(LAYERS, r_fit, c_fit, wire.sum(0)):
        if length > 0:
            lines.append(f"dict set wire_fit(layers) {layer} {{{r * 1e-3:.5e} {c:.5e}}} ;# {length:.0f} um routed")
    for cut, r, count in zip(CUTS, v_fit, np.array([[vias[n][c] for c in CUTS] for n in nets]).sum(0)):
        lines.append(f"dict set wire_fit(vias) {cut} {r * 1e-3:.5e} ;# {count} vias")
    for kind in ("signal", "clock"):
        count, r, c = mean_over(kind)
        lines.append(f"set wire_fit({kind}) {{{r * 1e-3:.5e} {c:.5e}}} ;# mean over {count} {kind} nets")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
