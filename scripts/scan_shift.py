#!/usr/bin/env python3
# ============================================================================
# scan_shift.py                Shift simulation through the eight scan chains
# ============================================================================
# Usage: [NETLIST=netlist.v|.odb] python3 scripts/scan_shift.py [NETLIST] [--build DIR]

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = "build/flow/results/ihp-sg13g2/bev_fusion/base"
TESTBENCH = os.path.join(ROOT, "scripts/scan_shift/scan_shift_tb.sv")

CHAINS = 8
MARGIN = 256
SEED = 2024
COMPILE_SECONDS = 90
RUN_SECONDS = 360

SCAN_CELLS = re.compile(r"^sg13g2_sdf\w+$")
EMPTY_CELLS = re.compile(r"(fill|decap|tap|antenna|endcap)", re.I)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def fail(text):
    print("FAIL scan_shift: %s" % text)
    sys.exit(1)


def run(command, seconds, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=seconds)
    except FileNotFoundError:
        fail("%s is not installed" % command[0])
    except subprocess.TimeoutExpired:
        fail("%s timed out after %d s (%s)" % (os.path.basename(command[0]), seconds, log))
    return result.returncode


# ============================================================================
# Netlist
# ============================================================================

def netlist_text(path, build):
    if not os.path.isfile(path):
        fail("missing netlist %s" % path)
    if path.endswith(".odb"):
        verilog = os.path.join(build, "netlist.v")
        script = os.path.join(build, "write_netlist.tcl")
        with open(script, "w") as tcl:
            tcl.write("read_db {%s}\nwrite_verilog {%s}\n" % (os.path.abspath(path), verilog))
        command = ["openroad", "-exit", "-no_init", "-threads", "2", script]
        if run(command, COMPILE_SECONDS, os.path.join(build, "write_netlist.log")) != 0:
            fail("openroad could not write a netlist from %s" % path)
        path = verilog
    with open(path) as netlist:
        return path, netlist.read()


def top_module(text):
    match = re.search(r"^\s*module\s+bev_fusion\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail("no module bev_fusion in the netlist")
    return match.group(1)


def cell_types(body):
    counts = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M):
        cell = match.group(1)
        if cell not in KEYWORDS:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


# ============================================================================
# Cell models
# ============================================================================

# The kit's flop models have zero delay, and in Icarus a flop behind a deeper
# clock buffer chain then samples its neighbour's new value and a bit is lost.
# The run-time copy gives every flop output 10 ps, which is longer than any
# zero-delay clock path.
def stdcell_models(build, kit):
    with open(os.path.join(kit, "sg13g2_stdcell.v")) as source:
        text = source.read()
    modules = re.split(r"(?=^`timescale)", text, flags=re.M)
    delayed = 0
    for index, module in enumerate(modules):
        name = re.search(r"^module\s+(\w+)", module, re.M)
        if name and re.match(r"sg13g2_s?df", name.group(1)):
            module, count = re.subn(r"^(\s*)buf \((Q|Q_N),", r"\1buf #0.01 (\2,", module, flags=re.M)
            modules[index] = module
            delayed += count
    if delayed == 0:
        fail("no flop outputs found in %s to delay" % kit)
    path = os.path.join(build, "sg13g2_stdcell_shift.v")
    with open(path, "w") as models:
        models.write("".join(modules))
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    return path, defined


# SRAMs sit outside the chains, so their stubs leave the outputs undriven and
# any path from a macro into a chain shows up as X.
def sram_stub(name, kit):
    path = os.path.join(kit, name + ".v")
    if not os.path.isfile(path):
        fail("no kit model for macro %s" % name)
    with open(path) as model:
        text = model.read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % name, text, re.S | re.M)
    if not header:
        fail("cannot read the ports of %s" % path)
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", text[header.end():], re.M)
    ports = ", ".join(port.strip() for port in header.group(1).split(","))
    lines = ["module %s (%s);" % (name, ports)]
    lines += ["  %s" % declaration for declaration in declarations]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ============================================================================
# Stimulus
# ============================================================================

def write_stimulus(path, cycles):
    generator = random.Random(SEED)
    streams = [generator.getrandbits(cycles) for _ in range(CHAINS)]
    with open(path, "w") as stimulus:
        for cycle in range(cycles):
            word = 0
            for chain in range(CHAINS):
                word |= ((streams[chain] >> cycle) & 1) << chain
            stimulus.write("{:08b}\n".format(word))
    return streams


def read_result(path, cycles):
    ones = [0] * CHAINS
    known = [0] * CHAINS
    with open(path) as result:
        rows = [row.strip() for row in result if row.strip()]
    if len(rows) != cycles:
        fail("%d of %d cycles in %s" % (len(rows), cycles, path))
    for cycle, row in enumerate(rows):
        if not re.fullmatch(r"[01xXzZ]{8}", row):
            fail("unparsed line %d in %s: %s" % (cycle + 1, path, row))
        for chain in range(CHAINS):
            value = row[CHAINS - 1 - chain]
            if value in "01":
                known[chain] |= 1 << cycle
                if value == "1":
                    ones[chain] |= 1 << cycle
    return ones, known


# ============================================================================
# Chains
# ============================================================================

# Sample n of scan_out holds the bit that entered scan_in n rising edges
# earlier, so the delay that matches the whole overlap is the chain length.
def judge_chain(chain, stream, ones, known, cycles):
    full = (1 << cycles) - 1
    best = None
    for delay in range(1, cycles - MARGIN + 1):
        window = full ^ ((1 << delay) - 1)
        expected = (stream << delay) & full
        wrong = bin(((ones ^ expected) | ~known) & window).count("1")
        if wrong == 0:
            return delay, None
        if best is None or wrong < best[1]:
            best = (delay, wrong, cycles - delay)
    delay, wrong, overlap = best
    tail = full ^ ((1 << (cycles - MARGIN)) - 1)
    unknown = bin(~known & tail).count("1")
    text = "scan_out[%d] reproduces scan_in[%d] at no length up to %d" % (chain, chain, cycles - MARGIN)
    if unknown:
        text += ", X in %d of the last %d samples" % (unknown, MARGIN)
    elif ones & tail in (0, tail):
        text += ", constant %d over the last %d samples" % (ones >> (cycles - 1), MARGIN)
    else:
        text += ", nearest %d flops with %d of %d bits wrong" % (delay, wrong, overlap)
    return None, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?",
                        default=os.environ.get("NETLIST", os.path.join(ROOT, RESULTS, "6_final.v")))
    parser.add_argument("--build", default=os.path.join(ROOT, "build/scan_shift"))
    options = parser.parse_args()

    start = time.time()
    build = os.path.abspath(options.build)
    os.makedirs(build, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    stdcell_kit = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram_kit = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)

    # Netlist and models
    netlist, text = netlist_text(options.netlist, build)
    counts = cell_types(top_module(text))
    scan_flops = sum(count for cell, count in counts.items() if SCAN_CELLS.match(cell))
    if scan_flops == 0:
        fail("no scan flops in %s" % netlist)

    models, defined = stdcell_models(build, stdcell_kit)
    stubs = []
    for cell in sorted(counts):
        if cell in defined:
            continue
        if cell.startswith("RM_IHPSG13_"):
            stubs.append(sram_stub(cell, sram_kit))
        elif EMPTY_CELLS.search(cell):
            stubs.append("module %s;\nendmodule\n" % cell)
        else:
            fail("no model for cell %s" % cell)
    stub_file = os.path.join(build, "stubs.v")
    with open(stub_file, "w") as output:
        output.write("`timescale 1ns/10ps\n" + "".join(stubs))

    # Lengths up to twice the mean are searched. A longer chain is far off the
    # near-equal split and fails as one that never reproduces its input.
    longest = 2 * -(-scan_flops // CHAINS)
    cycles = longest + MARGIN
    stimulus = os.path.join(build, "stimulus.mem")
    result = os.path.join(build, "scan_out.txt")
    streams = write_stimulus(stimulus, cycles)
    if os.path.exists(result):
        os.remove(result)

    # Compile and shift
    image = os.path.join(build, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                       "-P", "scan_shift_tb.CYCLES=%d" % cycles,
                       TESTBENCH, netlist, models, os.path.join(stdcell_kit, "sg13g2_udp.v"), stub_file]
    if run(compile_command, COMPILE_SECONDS, os.path.join(build, "compile.log")) != 0:
        fail("iverilog failed, see %s" % os.path.join(build, "compile.log"))
    run_log = os.path.join(build, "run.log")
    if run(["vvp", "-n", image, "+stimulus=" + stimulus, "+result=" + result],
           RUN_SECONDS, run_log) != 0:
        fail("vvp failed, see %s" % run_log)
    with open(run_log) as log:
        for line in log:
            if line.startswith("FAIL"):
                fail(line.split(":", 1)[1].strip())
    if not os.path.exists(result):
        fail("no result from vvp, see %s" % run_log)
    ones, known = read_result(result, cycles)

    # Chain lengths
    lengths = []
    failures = []
    for chain in range(CHAINS):
        length, problem = judge_chain(chain, streams[chain], ones[chain], known[chain], cycles)
        if problem:
            print("FAIL chain %d: %s" % (chain, problem))
            failures.append(chain)
        else:
            print("chain %d: %d flops, pattern intact" % (chain, length))
            lengths.append(length)

    seconds = time.time() - start
    name = netlist
    if os.path.abspath(netlist).startswith(ROOT + os.sep):
        name = os.path.relpath(netlist, ROOT)
    if failures:
        fail("%d of %d chains do not shift (%s) in %d cycles of %s, %.0f s"
             % (len(failures), CHAINS, ", ".join(str(chain) for chain in failures),
                cycles, name, seconds))
    lengths_text = "/".join(str(length) for length in lengths)
    spread = max(lengths) - min(lengths)

    # A flop that takes its neighbour's new value shortens the chain without
    # corrupting the pattern, so the lengths must add up to every scan flop.
    if sum(lengths) != scan_flops:
        print("FAIL flop count: %d of %d scan flops shift through the chains"
              % (sum(lengths), scan_flops))
        fail("chains of %s flops, spread %d, hold %d of %d scan flops in %s, %.0f s"
             % (lengths_text, spread, sum(lengths), scan_flops, name, seconds))
    print("PASS scan_shift: %d chains of %s flops, spread %d, %d of %d scan flops, "
          "%d-cycle pattern intact through %s, %.0f s"
          % (CHAINS, lengths_text, spread, sum(lengths), scan_flops, cycles, name, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
