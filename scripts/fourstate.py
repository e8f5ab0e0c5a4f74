#!/usr/bin/env python3
# Four-state simulation of the RTL's control outputs

import argparse
import json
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
MODEL_FILES = [
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
    os.path.join(SRAM_MODELS, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(CELL_MODELS, "sg13g2_stdcell.v"),
    os.path.join(CELL_MODELS, "sg13g2_udp.v"),
]
DESIGN = os.path.join(ROOT, "designs/bangor_bae.json")
TESTBENCH = os.path.join(ROOT, "tb/fourstate/fourstate_tb.sv")

# Icarus 13 cannot select into an element that a variable picks from a packed
# array. Each such expression is rewritten to a cast or shift of the whole
# element, which gives the same bits and the same unknowns.
SELECT_REWRITES = [
    (r"length\[active_bank\]\[9\]", "1'(length[active_bank] >> 9)"),
    (r"length\[active_bank\]\[PLAN_INDEX_BITS-1:0\]", "PLAN_INDEX_BITS'(length[active_bank])"),
    (r"bank_entry\[active_bank\]\[47:0\]", "48'(bank_entry[active_bank])"),
    (r"rows\[i\]\[3\*i-3\] = round;", "rows[i] = (rows[i] & ~(row_t'(1) << (3*i-3))) | (row_t'(round) << (3*i-3));"),
]


def log(message):
    print(f"fourstate: {message}", flush=True)


def fail(message):
    log(message)
    log("FAIL")
    sys.exit(1)


def strip_assertions(text):
    # Icarus parses no implication in a concurrent assertion: drop them, keeping the line count
    pattern = re.compile(r"(\b\w+\s*:\s*)?\bassert\s+property\s*\(")
    pieces = []
    index = 0
    count = 0
    while True:
        match = pattern.search(text, index)
        if not match:
            pieces.append(text[index:])
            break
        pieces.append(text[index:match.start()])
        position = match.end()
        depth = 1
        while depth:
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        end = text.index(";", position) + 1
        pieces.append("\n" * text[match.start():end].count("\n"))
        index = end
        count += 1
    return "".join(pieces), count


def tasks_for_output_functions(text):
    # Icarus takes no output argument of a function: a void function with one becomes a task
    pattern = re.compile(r"function\s+automatic\s+void\s+(\w+)\s*\(")
    pieces = []
    index = 0
    names = []
    while True:
        match = pattern.search(text, index)
        if not match:
            pieces.append(text[index:])
            break
        header_end = text.index(");", match.end())
        end = text.index("endfunction", header_end)
        body = text[match.start():end]
        pieces.append(text[index:match.start()])
        if re.search(r"\boutput\b", text[match.end():header_end]):
            pieces.append(f"task automatic {match.group(1)}(" + body[len(match.group(0)):] + "endtask")
            names.append(match.group(1))
        else:
            pieces.append(body + "endfunction")
        index = end + len("endfunction")
    return "".join(pieces), names


def prepare(source, target):
    with open(source) as handle:
        text = handle.read()
    changes = []
    text, count = strip_assertions(text)
    if count:
        changes.append(f"{count} concurrent assertion(s) dropped")
    text, names = tasks_for_output_functions(text)
    if names:
        changes.append("functions " + ", ".join(names) + " made tasks")
    for pattern, replacement in SELECT_REWRITES:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count:
            changes.append(f"'{pattern.replace(chr(92), '')}' rewritten")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)
    return changes


def main():
    parser = argparse.ArgumentParser(description="Four-state RTL simulation of bangor_bae's control outputs")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/sim/fourstate"))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's FILE")
    parser.add_argument("--netlist", nargs=2, metavar=("TOP", "PARTITION"),
                        help="simulate the flat netlist of these two files in place of the RTL")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Icarus 12 leaves the kit models' delayed timing-check signals undriven
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    match = re.match(r"Icarus Verilog version (\d+)\.", version[0] if version else "")
    if not match or int(match.group(1)) < 13:
        fail(f"Icarus Verilog 13 or later needed, found '{version[0] if version else 'nothing'}'")
    log(f"{version[0]} at {shutil.which('iverilog')}")
    try:
        with open(DESIGN) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the file list from {DESIGN}: {error}")
    replacements = {}
    for entry in arguments.replace:
        name, _, copy = entry.partition("=")
        if name not in files:
            fail(f"{name} is not a design file")
        replacements[name] = copy
        log(f"{copy} replaces {name}")
    for path in [os.path.join(ROOT, name) for name in files] + list(replacements.values()) + MODEL_FILES + [TESTBENCH]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Copies that Icarus can parse, or the netlist with its cells' outputs
    # delayed as in the scan shift test
    sources = []
    models = MODEL_FILES
    if arguments.netlist:
        for path in arguments.netlist:
            if not os.path.isfile(path):
                fail(f"missing file {path}")
        sys.dont_write_bytecode = True
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import scan_shift
        delayed, _ = scan_shift.cell_model_copy(arguments.out)
        sources = list(arguments.netlist)
        models = [path for path in MODEL_FILES if not path.endswith("sg13g2_stdcell.v")] + [delayed]
        log("simulating the netlists " + " ".join(sources))
    else:
        for name in files:
            source = replacements.get(name, os.path.join(ROOT, name))
            target = os.path.join(arguments.out, "rtl", os.path.basename(name))
            for change in prepare(source, target):
                log(f"{name}: {change}")
            sources.append(target)

    image = os.path.join(arguments.out, "fourstate.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-o", image, "-s", "fourstate_tb", TESTBENCH] + sources + models
    with open(os.path.join(arguments.out, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    log(f"compiling {len(command) - 6} files with iverilog -g2012, command in {arguments.out}/compile.cmd")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog timed out after {arguments.timeout} s")
    for line in (result.stdout + result.stderr).splitlines():
        # the kit's cell models give one such note for each timing arc
        if "ifnone with an edge-sensitive path" in line or "constant selects in always_* processes" in line:
            continue
        print(f"iverilog: {line}", flush=True)
    if result.returncode != 0 or not os.path.isfile(image):
        fail(f"iverilog stopped with status {result.returncode}")
    log(f"compiled in {time.time() - start:.0f} s")

    # Run, showing the testbench's progress as it comes
    command = ["vvp", "-n", image]
    log("simulating: " + " ".join(command))
    start = time.time()
    lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(arguments.timeout, process.kill)
    timer.start()
    try:
        for line in process.stdout:
            line = line.rstrip("\n")
            lines.append(line)
            print(line, flush=True)
        process.wait()
    finally:
        timer.cancel()
    if time.time() - start >= arguments.timeout:
        fail(f"vvp timed out after {arguments.timeout} s")
    log(f"simulated in {time.time() - start:.0f} s")
    with open(os.path.join(arguments.out, "fourstate.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Verdict from the testbench's last words
    unknown = [line for line in lines if line.startswith("fourstate_tb: UNKNOWN ")]
    summary = [line for line in lines if re.match(r"fourstate_tb: \d+ accesses, \d+ cycles", line)]
    verdicts = [line.strip() for line in lines if line.strip() in ("FOURSTATE PASS", "FOURSTATE FAIL")]
    if process.returncode != 0:
        fail(f"vvp stopped with status {process.returncode}")
    if len(verdicts) != 1 or not summary:
        fail("the testbench gave no summary and verdict")
    for line in unknown:
        log(line.split(": ", 1)[1])
    if verdicts[0] != "FOURSTATE PASS" or unknown:
        log(f"{len(unknown)} control outputs unknown after reset")
        log("FAIL")
        sys.exit(1)
    for line in lines:
        if re.match(r"fourstate_tb: \d+ symbols taken", line):
            log(line.split(": ", 1)[1])
    log(summary[0].split(": ", 1)[1])
    log("every control output known in every cycle after reset")
    log("PASS")


if __name__ == "__main__":
    main()
