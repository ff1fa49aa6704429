#!/usr/bin/env python3
"""RTL copies, register lists and lockstep compare code of the equal-load check."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

DECLARATION = re.compile(r"^\s*(module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)


def rtl_files(folder):
    names = sorted(name for name in os.listdir(folder) if name.endswith(".sv"))
    packages = [name for name in names if name.endswith("_pkg.sv")]
    return [os.path.join(folder, name) for name in packages + [n for n in names if n not in packages]]


# copy of an RTL folder with every module and package name under a prefix
def prefix_rtl(args):
    sources = rtl_files(args.source)
    texts = {path: open(path).read() for path in sources}
    names = sorted({match.group(2) for text in texts.values() for match in DECLARATION.finditer(text)})
    if not names:
        sys.exit(f"prefix: FAIL, no module in {args.source}")
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, names)) + r")\b")
    os.makedirs(args.output, exist_ok=True)
    listed = []
    for path in sources:
        target = os.path.join(args.output, args.prefix + os.path.basename(path))
        with open(target, "w") as out:
            out.write(pattern.sub(lambda match: args.prefix + match.group(1), texts[path]))
        listed.append(target)
    with open(os.path.join(args.output, "files.f"), "w") as out:
        out.write("\n".join(listed) + "\n")
    print(f"prefix: {len(names)} modules and packages of {args.source} renamed {args.prefix}*, in {args.output}")


# ports of one cell model, as an empty module for the elaboration
def cell_stub(cells_file, name):
    text = open(cells_file).read()
    match = re.search(r"^module\s+" + re.escape(name) + r"\b.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"registers: FAIL, no model of {name} in {cells_file}")
    lines = [line for line in match.group(0).splitlines()
             if re.match(r"\s*(module|input|output|inout)\b", line)]
    return "\n".join(lines + ["endmodule", ""])


def module_lines(files):
    found = {}
    for path in files:
        text = open(path).read()
        found[os.path.realpath(path)] = [(text.count("\n", 0, match.start()) + 1, match.group(2))
                                         for match in DECLARATION.finditer(text)]
    return found


def module_at(declarations, source):
    match = re.match(r"(.*):(\d+)", source.split("|")[0])
    if not match:
        return "-"
    path, line = os.path.realpath(match.group(1)), int(match.group(2))
    name = "-"
    for first, module in declarations.get(path, []):
        if first <= line:
            name = module
    return name


# every flop bit of the RTL folder, grouped by the variable that holds it
def list_registers(args):
    files = rtl_files(args.rtl)
    with tempfile.TemporaryDirectory() as work:
        stubs = os.path.join(work, "cells.v")
        with open(stubs, "w") as out:
            for name in args.cell:
                out.write(cell_stub(args.cells, name))
        netlist = os.path.join(work, "design.json")
        blackboxes = " ".join(f"--blackboxed-module {os.path.basename(m)[:-3]}" for m in args.model)
        script = (f"read_slang {blackboxes} --top {args.top} {' '.join(files + args.package + args.model)} {stubs}; "
                  f"hierarchy -top {args.top}; proc; flatten; write_json {netlist}")
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            sys.stderr.write(run.stdout + run.stderr)
            sys.exit(f"registers: FAIL, {args.rtl} does not elaborate")
        design = json.load(open(netlist))["modules"][args.top]

    declarations = module_lines(files)
    flop_module = {}
    for cell in design["cells"].values():
        source = cell["attributes"].get("src", "")
        if cell["type"].startswith("$mem"):
            sys.exit(f"registers: FAIL, memory at {source} cannot be listed by bits")
        if "dlatch" in cell["type"]:
            print(f"registers: latch at {source} is not a flop and is not listed")
        if "dff" not in cell["type"]:
            continue
        module = module_at(declarations, source)
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, int):
                flop_module[bit] = module

    named = set()
    rows = []
    for name, net in sorted(design["netnames"].items()):
        if net.get("hide_name"):
            continue
        offsets = [i for i, bit in enumerate(net["bits"]) if bit in flop_module]
        if not offsets:
            continue
        named.update(net["bits"][i] for i in offsets)
        mask = sum(1 << i for i in offsets)
        modules = sorted({flop_module[net["bits"][i]] for i in offsets})
        rows.append((name, len(net["bits"]), len(offsets), f"{mask:x}", ",".join(modules)))
    unnamed = set(flop_module) - named
    if unnamed:
        sys.exit(f"registers: FAIL, {len(unnamed)} flop bits of {args.rtl} have no name")

    with open(args.output, "w") as out:
        out.write(f"# generated by tests/gating/registers.py from {args.rtl}\n")
        out.write("# register\twidth\tflops\tmask\tmodule\n")
        for row in rows:
            out.write("\t".join(map(str, row)) + "\n")
    print(f"registers: {len(flop_module)} flop bits in {len(rows)} registers of {args.rtl}, in {args.output}")


# Registers whose loads may differ between the releases. A register of a RAM wrapper that release
# 2.0 does not have is a copy of the BIST running flag (bist_active in 2.1), whatever its name.
LOOP_SPECULATIVE = {"u_core.u_loop.loop_spec"}

# The response registers load in every cycle and take the loop prediction read from those counts, so
# a squashed block's direction may differ too: rsp_taken, and final_s of each slot in the metadata
# (bit 68 * slot + 67). A hex mask limits the exception to those bits, None takes the whole register.
LOOP_RESPONSE = {"u_core.u_predict.rsp_taken": None, "u_core.u_predict.rsp_meta_used": (1 << 67) | (1 << 135)}
RUNNING_SOURCE = "u_mbist.running"

# The current RTL takes an error clear in its access cycle, so release 2.0's registered clear has no
# counterpart and its error bit falls one cycle later. The TAP's result flops leave trst_n through a
# reset synchronizer, two tck edges after release 2.0's.
ERROR_CLEAR = "u_regport_core.error_clear"
ERROR_BIT = {"u_core.u_ring.protocol_error"}
TAP_RESULT = {"u_tap.done_seen", "u_tap.done_taken", "u_tap.fail_result"}
RUNNING_MODULES = {"bpu_ram_2p", "bpu_ram_1p"}


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        name, width, flops, mask, module = line.rstrip("\n").split("\t")
        registers[name] = (int(width), int(flops), int(mask, 16), module)
    return registers


# compare code of the lockstep: every register of release 2.0 against the same name in the current RTL
def lockstep_code(args):
    reference = read_registers(args.reference)
    current = read_registers(args.current)
    name = args.check
    failures = []
    compared = []
    running = []

    for register, (width, flops, mask, module) in sorted(reference.items()):
        if register == ERROR_CLEAR and register not in current:
            print(f"{name}: {register} ({flops} flops, {module}) of release 2.0 is taken from the access cycle in the "
                  f"current RTL, not compared")
            continue
        if register not in current:
            failures.append(f"{name}: {register} ({flops} flops, {module}) of release 2.0 is missing in the current RTL  FAIL")
            continue
        current_width, _, current_mask, _ = current[register]
        if current_width != width:
            failures.append(f"{name}: {register} has {width} bits in release 2.0 and {current_width} in the current RTL  FAIL")
            continue
        if mask & ~current_mask:
            failures.append(f"{name}: {register} bits {mask & ~current_mask:x} (hex mask) are flops in release 2.0 "
                            f"and not in the current RTL  FAIL")
            continue
        if register in LOOP_SPECULATIVE:
            compared.append((register, width, "LOOP_SPECULATIVE", mask))
        elif register in ERROR_BIT:
            compared.append((register, width, "ERROR_BIT", mask))
        elif register in TAP_RESULT:
            compared.append((register, width, "TAP_RESULT", mask))
        elif register in LOOP_RESPONSE:
            response = mask if LOOP_RESPONSE[register] is None else mask & LOOP_RESPONSE[register]
            compared.append((register, width, "LOOP_RESPONSE", response))
            if mask & ~response:
                compared.append((register, width, "PLAIN", mask & ~response))
        else:
            compared.append((register, width, "PLAIN", mask))

    if RUNNING_SOURCE not in reference:
        failures.append(f"{name}: {RUNNING_SOURCE} is not a register of release 2.0  FAIL")
    for register, (width, flops, mask, module) in sorted(current.items()):
        if register in reference:
            continue
        if module in RUNNING_MODULES:
            if width != 1:
                failures.append(f"{name}: {register} in {module} is {width} bits wide, not one copy of {RUNNING_SOURCE}  FAIL")
            else:
                running.append(register)
                print(f"{name}: {register} ({module}) only in the current RTL, compared with {RUNNING_SOURCE} of release 2.0")
        else:
            print(f"{name}: {register} ({flops} flops, {module}) only in the current RTL, not compared")

    compare_bits = max([1] + [width for _, width, _, _ in compared])
    flops = sum(bin(mask).count("1") for _, _, _, mask in compared)
    with open(args.output, "w") as out:
        out.write(f"// generated by tests/gating/registers.py from {args.reference} and {args.current}\n")
        out.write(f"localparam int COMPARE_BITS = {compare_bits};\n")
        out.write(f"localparam int REGISTERS = {len({register for register, _, _, _ in compared})};\n")
        out.write(f"localparam int FLOPS = {flops};\n")
        out.write(f"localparam int RUNNING_COPIES = {len(running)};\n\n")
        out.write("function automatic void compare_registers();\n")
        for register, width, kind, mask in compared:
            out.write(f'  compare("{register}", {width}, {kind}, {compare_bits}\'(u_r20.{register}), '
                      f"{compare_bits}'({register}), {compare_bits}'h{mask:x});\n")
        for register in running:
            out.write(f'  compare("{register}", 1, RUNNING_COPY, {compare_bits}\'(u_r20.{RUNNING_SOURCE}), '
                      f"{compare_bits}'({register}), {compare_bits}'h1);\n")
        out.write("endfunction\n")

    with open(args.failures, "w") as out:
        out.write("".join(line + "\n" for line in failures))
    for line in failures:
        print(line)
    print(f"{name}: {len({register for register, _, _, _ in compared})} registers with {flops} flops of release 2.0 "
          f"({len(reference)} registers, {sum(v[1] for v in reference.values())} flops in its list) and "
          f"{len(running)} running copies to compare, {len(failures)} failures")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prefix")
    command.add_argument("source")
    command.add_argument("output")
    command.add_argument("prefix")
    command.set_defaults(run=prefix_rtl)

    command = commands.add_parser("list")
    command.add_argument("rtl")
    command.add_argument("output")
    command.add_argument("--top", default="unst_bpu")
    command.add_argument("--cells", required=True)
    command.add_argument("--cell", action="append", default=[])
    command.add_argument("--model", action="append", default=[])
    command.add_argument("--package", action="append", default=[])
    command.set_defaults(run=list_registers)

    command = commands.add_parser("lockstep")
    command.add_argument("reference")
    command.add_argument("current")
    command.add_argument("output")
    command.add_argument("failures")
    command.add_argument("--check", default="equal_loads")
    command.set_defaults(run=lockstep_code)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
