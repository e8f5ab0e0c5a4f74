#!/usr/bin/env python3
"""Put the routed clock trunk's extracted parasitics into an estimate's SPEF.

OpenSTA keeps one set of parasitics a corner, and reading a SPEF replaces the
estimated parasitics of every net, so the trunk's own SPEF cannot be read on
top of an estimate. This writes the estimate's SPEF with each trunk net's
section taken from the trunk's SPEF instead: its names resolved through the
trunk file's name map, its resistances in the estimate's unit and its values
scaled by the corner's wire factor. A trunk net that the estimate leaves out
is added.

Usage: merge_spef.py ESTIMATE TRUNK OUT [--scale FACTOR]
"""

import argparse
import re
import sys

UNITS = {"OHM": 1e-3, "KOHM": 1.0, "PF": 1.0, "FF": 1e-3}


class Unreadable(Exception):
    pass


def units_of(lines, path):
    found = {}
    for line in lines:
        match = re.match(r"\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            if match.group(3).upper() not in UNITS:
                raise Unreadable(f"{path}: unit {match.group(3)} not known")
            found[match.group(1)] = float(match.group(2)) * UNITS[match.group(3).upper()]
        if line.startswith("*D_NET"):
            break
    if set(found) != {"C", "R"}:
        raise Unreadable(f"{path}: no *C_UNIT or *R_UNIT line")
    return found


def trunk_sections(path, to_kohm_pf, scale):
    """The trunk's nets as {name: section lines}, names resolved, values in kohm and pF, scaled"""
    lines = open(path).read().splitlines()
    units = units_of(lines, path)
    names = {}
    for line in lines:
        match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
        if match:
            names[match.group(1)] = match.group(2)
        if line.startswith("*D_NET"):
            break

    def resolve(token):
        return re.sub(r"\*\d+", lambda m: names.get(m.group(0), m.group(0)), token)

    sections = {}
    section = None
    part = None
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            if len(words) != 3:
                raise Unreadable(f"{path}: net line not parsed: {line}")
            net = resolve(words[1])
            section = [f"*D_NET {net} {float(words[2]) * units['C'] / to_kohm_pf['C'] * scale:.6g}"]
            sections[net] = section
            part = None
            continue
        if section is None:
            continue
        if line.startswith("*END"):
            section.append("*END")
            section = None
            continue
        if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
            part = line.strip()
            section.append(part)
            continue
        if not words:
            continue
        if part == "*CONN":
            section.append(" ".join(resolve(word) for word in words))
        elif part in ("*CAP", "*RES"):
            if len(words) not in (3, 4):
                raise Unreadable(f"{path}: {part} line not parsed: {line}")
            unit = units["C"] / to_kohm_pf["C"] if part == "*CAP" else units["R"] / to_kohm_pf["R"]
            value = float(words[-1]) * unit * scale
            section.append(" ".join([words[0]] + [resolve(word) for word in words[1:-1]] + [f"{value:.6g}"]))
        else:
            raise Unreadable(f"{path}: line outside a section: {line}")
    if section is not None:
        raise Unreadable(f"{path}: last net has no *END")
    if not sections:
        raise Unreadable(f"{path}: no *D_NET")
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate")
    parser.add_argument("trunk")
    parser.add_argument("out")
    parser.add_argument("--scale", type=float, default=1.0)
    args = parser.parse_args()
    try:
        with open(args.estimate) as handle:
            estimate = handle.read().splitlines()
        units = units_of(estimate, args.estimate)
        trunk = trunk_sections(args.trunk, units, args.scale)
    except (Unreadable, OSError, ValueError) as error:
        sys.exit(f"merge_spef: {error}")
    replaced = set()
    out = []
    skipping = False
    for line in estimate:
        if line.startswith("*D_NET"):
            net = line.split()[1]
            skipping = net in trunk
            if skipping:
                replaced.add(net)
                out.extend(trunk[net])
                continue
        if skipping:
            if line.startswith("*END"):
                skipping = False
            continue
        out.append(line)
    # A net with wires has no global route, and the estimate from global routes
    # leaves it out: its section is added
    added = sorted(set(trunk) - replaced)
    for net in added:
        out.extend(trunk[net])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"merge_spef: trunk nets from {args.trunk} put into {args.out} scaled by {args.scale},"
          f" {len(replaced)} in place of their estimate, {len(added)} added")


if __name__ == "__main__":
    main()
