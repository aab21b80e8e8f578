#!/usr/bin/env python3
# ============================================================================
# xsim.py                      Four-state reset simulation of the netlist
# ============================================================================
# Usage: python3 scripts/xsim.py [NETLIST] [--cycles N]

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD      = os.path.join(ROOT, "build", "xsim")
BENCH      = os.path.join(ROOT, "scripts", "xsim", "xsim_tb.sv")
DEFAULT    = "build/flow/results/ihp-sg13g2/bev_fusion/base/6_final.v"
Q_DELAY    = "0.1"
TIME_LIMIT = 600.0


def fail(message):
    print("FAIL xsim: %s" % message)
    return 1


def run(command, seconds, log):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=max(seconds, 1.0))
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log) as output:
        return code, output.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST", DEFAULT))
    parser.add_argument("--cycles", type=int, default=1000)
    args = parser.parse_args()
    start = time.monotonic()

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------

    netlist = args.netlist
    if not os.path.isabs(netlist) and not os.path.exists(netlist):
        netlist = os.path.join(ROOT, netlist)
    if not os.path.isfile(netlist):
        return fail("netlist %s not found" % args.netlist)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail("%s not found on PATH" % tool)

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        return fail("PDK_ROOT is not set")
    cell_dir = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sram_dir = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    cell_file = os.path.join(cell_dir, "sg13g2_stdcell.v")
    udp_file = os.path.join(cell_dir, "sg13g2_udp.v")
    sram_core = os.path.join(sram_dir, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in (cell_file, udp_file, sram_core, BENCH):
        if not os.path.isfile(path):
            return fail("%s not found" % path)

    # ------------------------------------------------------------------------
    # Cell models
    # ------------------------------------------------------------------------

    with open(netlist) as handle:
        used = set(re.findall(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S", handle.read(), re.M))
    with open(cell_file) as handle:
        cells = handle.read()
    modeled = set(re.findall(r"^module\s+(\w+)", cells, re.M))

    missing = sorted(cell for cell in used if cell.startswith("sg13g2_") and cell not in modeled)
    if "sg13g2_slgcp_1" not in modeled:
        missing.append("sg13g2_slgcp_1")
    if missing:
        return fail("no model in the kit for %s" % ", ".join(missing))

    memories = []
    for macro in sorted(cell for cell in used if cell.startswith("RM_IHPSG13_")):
        path = os.path.join(sram_dir, macro + ".v")
        if not os.path.isfile(path):
            return fail("no model in the kit for %s" % macro)
        memories.append(path)

    # Icarus rejects the kit's ifnone conditions on edge-sensitive paths, and
    # every delay in those specify blocks is zero, so the lines are dropped.
    cells, dropped = re.subn(r"^\s*ifnone\s*$", "", cells, flags=re.M)

    # Register outputs get a small delay. With zero-delay models, a flop behind
    # more clock buffers than the flop that feeds it would otherwise take the
    # new value launched in the same time step.
    cells, delayed = re.subn(r"^(\s*)buf \((Q|Q_N), ",
                             r"\1buf #(%s) (\2, " % Q_DELAY, cells, flags=re.M)
    if dropped == 0 or delayed == 0:
        return fail("cell model patch found nothing to change")

    os.makedirs(BUILD, exist_ok=True)
    patched = os.path.join(BUILD, "sg13g2_stdcell_xsim.v")
    with open(patched, "w") as handle:
        handle.write(cells)

    # ------------------------------------------------------------------------
    # Compile
    # ------------------------------------------------------------------------

    image = os.path.join(BUILD, "xsim.vvp")
    if os.path.exists(image):
        os.remove(image)
    # SRAM models in their functional form
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xsim_tb", "-o", image,
                       BENCH, netlist, patched, udp_file] + memories + [sram_core]
    shown = os.path.relpath(netlist, ROOT) if netlist.startswith(ROOT + os.sep) else netlist
    print("Netlist: %s" % shown)
    code, text = run(compile_command, TIME_LIMIT - (time.monotonic() - start),
                     os.path.join(BUILD, "compile.log"))
    compiled = time.monotonic() - start
    errors = [line for line in text.splitlines() if "error" in line.lower() or "sorry" in line.lower()]
    if code is None:
        return fail("compile timed out after %.0f s" % compiled)
    if code != 0 or not os.path.isfile(image):
        for line in errors[:20]:
            print(line)
        return fail("compile failed with code %d, %d error lines" % (code, len(errors)))
    print("Compiled in %.0f s" % compiled)
    print("")

    # ------------------------------------------------------------------------
    # Simulate
    # ------------------------------------------------------------------------

    code, text = run(["vvp", "-n", image, "+cycles=%d" % args.cycles],
                     TIME_LIMIT - (time.monotonic() - start), os.path.join(BUILD, "xsim.log"))
    elapsed = time.monotonic() - start
    lines = [line for line in text.splitlines() if "$finish called" not in line]
    if lines:
        print("\n".join(lines))
    if code is None:
        return fail("simulation timed out, %.0f s in all" % elapsed)
    if code != 0:
        return fail("vvp ended with code %d" % code)

    summary = [line for line in lines if re.match(r"^(PASS|FAIL) xsim:", line)]
    failures = [line for line in lines if line.startswith("FAIL ")]
    print("Run time %.0f s" % elapsed)
    if not summary:
        return fail("simulation ended without a result")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
