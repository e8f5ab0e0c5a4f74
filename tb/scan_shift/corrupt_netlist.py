#!/usr/bin/env python3
# Bad scan netlists for the scan shift check

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))
import scan_shift  # noqa: E402


def instance_span(text, name):
    # Start and end of one instance statement, by its written name
    written = "\\" + name[1:] + " " if name.startswith("\\") else name + " "
    match = re.search(r"\n\s*\w+\s+" + re.escape(written), text)
    if not match:
        sys.exit(f"corrupt_netlist: instance {name} not found")
    return match.start(), text.index(";", match.end())


def set_pin(text, name, pin, value):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\((\\\S+\s|[^()]*)\)", lambda match: f".{pin}({value})", statement)
    if count != 1:
        sys.exit(f"corrupt_netlist: {name} has no single {pin} pin")
    return text[:start] + changed + text[end:]


def written(net):
    return "\\" + net[1:] + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["swap", "hold"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    module = scan_shift.read_netlist(arguments.netlist)[scan_shift.PARTITION]
    chains, _ = scan_shift.trace_module(module, scan_shift.cell_outputs(), {}, scan_shift.PARTITION_CHAINS)
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.mode == "swap":
        # Swap the scan inputs of the 100th flops of chains 0 and 1
        first, second = chains[0]["flops"][99], chains[1]["flops"][99]
        first_net = module.instances[first][1]["SCD"][0]
        second_net = module.instances[second][1]["SCD"][0]
        text = set_pin(text, first, "SCD", written(second_net))
        text = set_pin(text, second, "SCD", written(first_net))
        print(f"corrupt_netlist: SCD of {first} and {second} swapped")
    else:
        # Hold the scan enable of the 200th flop of chain 2 low
        flop = chains[2]["flops"][199]
        text = set_pin(text, flop, "SCE", "1'b0")
        print(f"corrupt_netlist: SCE of {flop} held low")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
