#!/usr/bin/env python3
# Scan shift simulation of the flat netlist

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_FILES = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
TESTBENCH = os.path.join(ROOT, "tb/scan_shift/scan_shift_tb.sv")
TOP = "bangor_bae"
PARTITION = "bae_channel"
CHAINS = 8
PARTITION_CHAINS = 4
# Random bits that every chain passes beyond its length
EXTRA_CYCLES = 400


def log(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    log(message)
    log("FAIL")
    sys.exit(1)


class NetlistError(Exception):
    pass


# Netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_statements(body):
    # Split on semicolons outside escaped identifiers
    statements = []
    start = 0
    index = 0
    length = len(body)
    while index < length:
        char = body[index]
        if char == "\\":
            while index < length and not body[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(body[start:index].strip())
            start = index + 1
        index += 1
    tail = body[start:].strip()
    if tail:
        statements.append(tail)
    return statements


TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?|[{},]")


def net_key(token):
    token = token.strip()
    if token.startswith("\\"):
        return "\\" + token[1:]
    return re.sub(r"\s+", "", token)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, msb, lsb) or (direction, None, None)
        self.vectors = {}     # wire or port name -> (msb, lsb)
        self.instances = {}   # name -> (cell, {pin: [bit nets]})
        self.assigns = []     # (lhs bit, rhs bit)

    def expand(self, expression):
        # Bits of a connection, most significant first
        bits = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if re.match(r"\d+'", token):
                value = token.split("'")[1]
                base, digits = value[0].lower(), value[1:].replace("_", "")
                width = int(token.split("'")[0])
                if base == "b" and len(digits) == width:
                    bits.extend(f"const_{digit}" for digit in digits)
                else:
                    number = int(digits, {"h": 16, "d": 10, "b": 2}[base])
                    bits.extend(f"const_{(number >> position) & 1}" for position in reversed(range(width)))
                continue
            key = net_key(token)
            if key in self.vectors:
                msb, lsb = self.vectors[key]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{key}[{position}]" for position in range(msb, lsb + step, step))
            else:
                bits.append(key)
        return bits


def parse_connections(text):
    # .PIN(expression) pairs, with escaped names that may hold brackets
    pins = {}
    index = 0
    while True:
        index = text.find(".", index)
        if index < 0:
            break
        match = re.match(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(", text[index:])
        if not match:
            index += 1
            continue
        position = index + match.end()
        depth = 1
        start = position
        while depth:
            char = text[position]
            if char == "\\":
                while not text[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        pins[match.group(1)] = text[start:position - 1].strip()
        index = position
    return pins


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S):
        module = Module(match.group(1))
        for statement in split_statements(match.group(3)):
            head = statement.split(None, 1)[0] if statement else ""
            if head in ("input", "output", "inout", "wire"):
                declaration = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
                msb = int(declaration.group(2)) if declaration.group(2) else None
                lsb = int(declaration.group(3)) if declaration.group(3) else None
                for name in re.split(r"\s*,\s*", declaration.group(4).strip()):
                    key = net_key(name)
                    if msb is not None:
                        module.vectors[key] = (msb, lsb)
                    if head != "wire":
                        module.ports[key] = (head, msb, lsb)
                continue
            if head == "assign":
                lhs, rhs = statement[len("assign"):].split("=", 1)
                left_bits = module.expand(lhs)
                right_bits = module.expand(rhs)
                if len(left_bits) != len(right_bits):
                    raise NetlistError(f"{path}: unequal widths in '{statement}'")
                module.assigns.extend(zip(left_bits, right_bits))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not instance:
                raise NetlistError(f"{path}: unparsed statement '{statement[:80]}'")
            cell, name, body = instance.groups()
            module.instances[net_key(name)] = (cell, {pin: module.expand(expression)
                                                      for pin, expression in parse_connections(body).items()})
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


def cell_outputs():
    # Output pins of the kit's cells, from their models
    outputs = {}
    with open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)endmodule", text, flags=re.S):
        names = set()
        for declaration in re.finditer(r"\boutput\s+([^;]+);", match.group(2)):
            names.update(name.strip() for name in declaration.group(1).split(","))
        outputs[match.group(1)] = names
    return outputs


# Chain tracing

def port_bits(module, name):
    direction, msb, lsb = module.ports[name]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{position}]" for position in range(msb, lsb + step, step)]


class Tracer:
    def __init__(self, module, outputs, partitions):
        self.module = module
        self.partitions = partitions   # module name -> chain lengths
        self.driver = {}
        self.multiple = {}
        for name, (cell, pins) in module.instances.items():
            if cell in partitions:
                sub = partitions[cell]["module"]
                for pin, bits in pins.items():
                    if sub.ports.get(pin, ("input",))[0] == "output":
                        for position, bit in zip(port_bits(sub, pin), bits):
                            self.add_driver(bit, ("instance", name, position))
            elif cell in outputs:
                for pin, bits in pins.items():
                    if pin in outputs[cell]:
                        self.add_driver(bits[0], ("instance", name, pin))
        # OpenROAD can write an internal net under a port bit's name and join
        # the port to it by an assign from its output buffer. The bit then has
        # two drivers; the trace follows the cell and the net is reported.
        for left, right in module.assigns:
            self.add_driver(left, ("assign", right))
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, name):
                    self.add_driver(bit, ("port", bit))

    def add_driver(self, net, driver):
        if net.startswith("const_"):
            return
        if net in self.driver:
            self.multiple.setdefault(net, [self.driver[net]]).append(driver)
            return
        self.driver[net] = driver

    def pin(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        if not bits:
            raise NetlistError(f"{self.module.name}: {instance} has no connection on {pin}")
        return bits[0]

    def source_port(self, net):
        # Follow buffers back to a port, if the net comes from one
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell = self.module.instances[driver[1]][0]
            if not re.match(r"sg13g2_(buf|dlygate)", cell):
                return None
            net = self.pin(driver[1], "A")
        return None

    def trace(self, output_bit, input_bit):
        flops, latches, buffers, inversions, through = [], 0, 0, 0, []
        length = 0
        seen = set()
        net = output_bit
        while True:
            if net in seen:
                raise NetlistError(f"{self.module.name}: chain of {output_bit} loops at {net}")
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                raise NetlistError(f"{self.module.name}: chain of {output_bit} has no driver on net {net}")
            if driver[0] == "port":
                if driver[1] != input_bit:
                    raise NetlistError(f"{self.module.name}: chain of {output_bit} starts at {driver[1]}, not {input_bit}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            cell = self.module.instances[instance][0]
            if cell in self.partitions:
                chain = int(re.match(r"scan_out\[(\d+)\]", pin).group(1)) if pin.startswith("scan_out[") else None
                if chain is None:
                    raise NetlistError(f"{self.module.name}: chain of {output_bit} reaches {instance}/{pin}")
                length += self.partitions[cell]["lengths"][chain]
                through.append(f"{instance}:{chain}")
                sub = self.partitions[cell]["module"]
                bits = dict(zip(port_bits(sub, "scan_in"), self.module.instances[instance][1].get("scan_in", [])))
                if f"scan_in[{chain}]" not in bits:
                    raise NetlistError(f"{self.module.name}: {instance} has no connection on scan_in[{chain}]")
                net = bits[f"scan_in[{chain}]"]
            elif re.match(r"sg13g2_s?dfrbp_", cell) or re.match(r"sg13g2_sdfrbpq_", cell):
                if re.match(r"sg13g2_dfrbp", cell):
                    raise NetlistError(f"{self.module.name}: chain of {output_bit} reaches {instance}, a flop without scan")
                if pin == "Q_N":
                    inversions += 1
                flops.append(instance)
                length += 1
                net = self.pin(instance, "SCD")
            elif re.match(r"sg13g2_dl[lh]r", cell) and pin == "Q":
                latches += 1
                net = self.pin(instance, "D")
            elif re.match(r"sg13g2_(buf|dlygate)", cell):
                buffers += 1
                net = self.pin(instance, "A")
            elif re.match(r"sg13g2_inv_", cell):
                buffers += 1
                inversions += 1
                net = self.pin(instance, "A")
            elif re.match(r"sg13g2_and2_", cell):
                # The output gate: one input is test_mode, the other the chain
                inputs = [self.pin(instance, name) for name in ("A", "B")]
                held = [self.source_port(bit) == "test_mode" for bit in inputs]
                if held.count(True) != 1:
                    raise NetlistError(f"{self.module.name}: chain of {output_bit} reaches {instance} ({cell}) with no single test_mode input")
                net = inputs[held.index(False)]
            else:
                raise NetlistError(f"{self.module.name}: chain of {output_bit} broken at {instance} ({cell}/{pin})")
        flops.reverse()
        through.reverse()
        return {"length": length, "flops": flops, "latches": latches, "buffers": buffers,
                "invert": inversions % 2, "through": through}


def describe(driver):
    if driver[0] == "instance":
        return f"{driver[1]}/{driver[2]}"
    return f"{driver[0]} {driver[1]}"


def trace_module(module, outputs, partitions, count, problems=None):
    tracer = Tracer(module, outputs, partitions)
    for net, drivers in tracer.multiple.items():
        message = f"{module.name}: net {net} has {len(drivers)} drivers: " + ", ".join(describe(driver) for driver in drivers)
        if problems is None:
            raise NetlistError(message)
        problems.append(message)
    chains = [tracer.trace(f"scan_out[{chain}]", f"scan_in[{chain}]") for chain in range(count)]
    on_chain = {}
    for chain, result in enumerate(chains):
        for flop in result["flops"]:
            if flop in on_chain:
                raise NetlistError(f"{module.name}: {flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain
    flops = [name for name, (cell, _) in module.instances.items() if re.match(r"sg13g2_s?dfrbp", cell)]
    off_chain = [name for name in flops if name not in on_chain]
    if off_chain:
        shown = ", ".join(off_chain[:5])
        raise NetlistError(f"{module.name}: {len(off_chain)} of {len(flops)} flops on no chain ({shown})")
    return chains, len(flops)


# Simulation

def cell_model_copy(folder):
    # Give flop and latch outputs 10 ps, so that a flop behind more clock
    # buffers than its neighbour, all of zero delay, still takes the old value
    with open(os.path.join(CELL_MODELS, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    text, count = re.subn(r"\bbuf\s*\((Q|Q_N)\s*,\s*(int_fwire_IQN?)\)", r"buf #(0.01) (\1, \2)", text)
    if count == 0:
        raise NetlistError("no flop output found in the kit's cell models")
    path = os.path.join(folder, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, count


def run(command, timeout, prefix, capture):
    # A timer kills the tool even when it prints nothing
    start = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    try:
        for line in process.stdout:
            line = line.rstrip("\n")
            lines.append(line)
            if capture(line):
                print(f"{prefix}{line}", flush=True)
        process.wait()
    finally:
        timer.cancel()
    if time.time() - start >= timeout:
        fail(f"{command[0]} timed out after {timeout} s")
    return process.returncode, lines, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the flat netlist")
    parser.add_argument("top_netlist")
    parser.add_argument("partition_netlist")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/sim/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Icarus 12 leaves the kit models' delayed timing-check signals undriven
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    match = re.match(r"Icarus Verilog version (\d+)\.", version[0] if version else "")
    if not match or int(match.group(1)) < 13:
        fail(f"Icarus Verilog 13 or later needed, found '{version[0] if version else 'nothing'}'")
    log(f"{version[0]} at {shutil.which('iverilog')}")
    for path in [arguments.top_netlist, arguments.partition_netlist, TESTBENCH,
                 os.path.join(CELL_MODELS, "sg13g2_stdcell.v"), os.path.join(CELL_MODELS, "sg13g2_udp.v")] + \
                [os.path.join(SRAM_MODELS, name) for name in SRAM_FILES]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(arguments.out, exist_ok=True)

    # Trace the partition's chains, then the top's through the partitions
    try:
        outputs = cell_outputs()
        log(f"reading {arguments.partition_netlist}")
        partition_modules = read_netlist(arguments.partition_netlist)
        if PARTITION not in partition_modules:
            fail(f"{arguments.partition_netlist} holds no module {PARTITION}")
        partition = partition_modules[PARTITION]
        problems = []
        partition_chains, partition_flops = trace_module(partition, outputs, {}, PARTITION_CHAINS, problems)
        for chain, result in enumerate(partition_chains):
            log(f"{PARTITION} chain {chain}: {result['length']} flops, {result['latches']} lockup latch, "
                f"{result['buffers']} buffers, {result['flops'][0]} to {result['flops'][-1]}")
        log(f"{PARTITION}: {partition_flops} flops, every one on a chain")

        log(f"reading {arguments.top_netlist}")
        top_modules = read_netlist(arguments.top_netlist)
        if TOP not in top_modules:
            fail(f"{arguments.top_netlist} holds no module {TOP}")
        top = top_modules[TOP]
        instances = sorted(name for name, (cell, _) in top.instances.items() if cell == PARTITION)
        partitions = {PARTITION: {"module": partition, "lengths": [result["length"] for result in partition_chains]}}
        top_chains, top_flops = trace_module(top, outputs, partitions, CHAINS, problems)
    except NetlistError as error:
        fail(str(error))

    # A net with two drivers is simulated as written, and fails the check
    for problem in problems:
        log(problem)
    log(f"{TOP}: {top_flops} flops of its own, every one on a chain, and {len(instances)} partitions")
    for chain, result in enumerate(top_chains):
        route = " ".join(result["through"]) if result["through"] else f"{result['flops'][0]} to {result['flops'][-1]}"
        log(f"chain {chain}: length {result['length']}, {len(result['flops'])} flops and {result['latches']} lockup latch "
            f"of the top, inverted {result['invert']}, {route}")
    for chain in range(PARTITION_CHAINS):
        expected = [f"{name}:{chain}" for name in instances]
        if top_chains[chain]["through"] != expected:
            fail(f"chain {chain} runs through {top_chains[chain]['through']}, not {expected} in order")
    lengths = [result["length"] for result in top_chains]
    cycles = max(lengths) + EXTRA_CYCLES
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        for chain, result in enumerate(top_chains):
            handle.write(f"{chain} {result['length']} {result['invert']}\n")

    # Compile the flat netlist with the kit's models
    models, count = cell_model_copy(arguments.out)
    log(f"cell models with a flop output delay on {count} outputs: {models}")
    image = os.path.join(arguments.out, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", TESTBENCH,
                       arguments.top_netlist, arguments.partition_netlist, models,
                       os.path.join(CELL_MODELS, "sg13g2_udp.v")] + [os.path.join(SRAM_MODELS, name) for name in SRAM_FILES]
    with open(os.path.join(arguments.out, "compile.cmd"), "w") as handle:
        handle.write(" ".join(compile_command) + "\n")
    log(f"compiling the flat netlist with iverilog -g2012, command in {arguments.out}/compile.cmd")
    status, lines, seconds = run(compile_command, arguments.timeout, "iverilog: ",
                                 lambda line: "ifnone" not in line)
    if status != 0 or not os.path.isfile(image):
        fail(f"iverilog stopped with status {status}")
    log(f"compiled in {seconds:.0f} s")

    # Shift
    plusargs = [f"+cycles={cycles}", f"+seed={arguments.seed}"]
    plusargs += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+invert{chain}={result['invert']}" for chain, result in enumerate(top_chains)]
    simulate_command = ["vvp", "-n", image] + plusargs
    log("simulating: " + " ".join(simulate_command))
    status, lines, seconds = run(simulate_command, arguments.timeout, "", lambda line: True)
    log(f"simulated {cycles} cycles in {seconds:.0f} s")
    with open(os.path.join(arguments.out, "scan_shift.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Judge each chain from the testbench's lines
    results = {}
    for line in lines:
        match = re.match(r"scan_shift_tb: chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+) delay (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    failures = []
    for chain, length in enumerate(lengths):
        if chain not in results:
            failures.append(f"chain {chain}: no result line")
            continue
        reported, compared, mismatches, first, delay = results[chain]
        if reported != length or compared < EXTRA_CYCLES or mismatches or delay != length:
            failures.append(f"chain {chain}: length {length}, compared {compared}, mismatches {mismatches} "
                            f"from cycle {first}, pattern seen after {delay} cycles")
        else:
            log(f"chain {chain}: pattern delivered after exactly {length} cycles, {compared} bits compared")
    if status != 0:
        failures.append(f"vvp stopped with status {status}")
    failures.extend(problems)
    if not any(line.strip() == "SCAN SHIFT PASS" for line in lines):
        failures.append("the testbench did not report SCAN SHIFT PASS")
    for failure in failures:
        log(failure)
    if failures:
        log("FAIL")
        sys.exit(1)
    log(f"{CHAINS} chains, lengths {' '.join(str(length) for length in lengths)}")
    log("PASS")


if __name__ == "__main__":
    main()
