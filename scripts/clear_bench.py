#!/usr/bin/env python3
# Video output clear bench

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PHASES = 4
WRAPPER_TOP = "dp_clear_tb"
WRAPPER_FILE = "tb/dp_clear_tb.sv"

CLEARED = "outputs not 0 from the first rising vid_clk edge"
ON_EDGE = "output changes away from a rising vid_clk edge"
NO_HOLD_OFF = "no bench holds off the datapath reset"

# Each copy: name, patch of the RTL, whether the wrapper is the top, phases
# that must fail (None where dp_clear must pass), texts that the failure prints
RTL_COPIES = [
    ("rtl", None, True, None, []),
    ("clear-removed", CASES / "bad_video_clear_removed.patch", True, PHASES, [CLEARED, ON_EDGE]),
    ("clear-tied-off", CASES / "bad_video_clear_tied_off.patch", True, PHASES, [CLEARED]),
    ("datapath-clear-off", CASES / "mutant_datapath_clear_off.patch", True, PHASES, [CLEARED]),
    ("main-bench", None, False, 0, [NO_HOLD_OFF]),
]

PADS = """module sg13g2_IOPadIn (output p2c, input pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut30mA (output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd;
endmodule
module sg13g2_IOPadVss;
endmodule
module sg13g2_IOPadIOVdd;
endmodule
module sg13g2_IOPadIOVss;
endmodule
module bondpad_70x70 (input pad);
endmodule
module sg13g2_Corner;
endmodule
module sg13g2_Filler400;
endmodule
module sg13g2_Filler2000;
endmodule
"""


def progress(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def fail(message):
    print(f"clear_bench: FAIL ({message})", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as handle:
            return subprocess.run([str(part) for part in command], stdin=subprocess.DEVNULL, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        return None


def kit_root(variable):
    value = os.environ.get(variable)
    if not value:
        fail(f"{variable} is not set")
    return Path(value)


def kit_models():
    sram = kit_root("PDK_ROOT") / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [kit_root("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "verilog" / "sg13g2_stdcell.v",
              sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in models:
        if not path.is_file():
            fail(f"missing kit model {path}")
    return models


# Copy the sources and apply the case's patch
def prepare(work, rtl_patch):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(ROOT / folder, work / folder)
    if rtl_patch is None:
        return None
    progress(f"patching {work.name} with {rtl_patch.relative_to(ROOT)}")
    log = work / "patch.log"
    # Refuse fuzz, so that a patch cannot land on changed lines elsewhere
    if run(["patch", "-s", "--batch", "--fuzz=0", "-p1", "-d", work, "-i", rtl_patch], log, 60) != 0:
        return f"the patch {rtl_patch.relative_to(ROOT)} does not apply to rtl/, see {log}"
    return None


# Find the datapath reset net on the bypass mux output
def reset_net(netlist):
    text = netlist.read_text(errors="replace")
    match = re.search(r"\\u_core/u_rst_dp/bypass\s*\((.*?)\);", text, re.S)
    if match is None:
        return None, f"no instance u_core/u_rst_dp/bypass in {netlist}"
    pin = re.search(r"\.X\(\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\)", match.group(1))
    if pin is None:
        return None, f"the X pin of u_core/u_rst_dp/bypass in {netlist} is not on a plain net name"
    return pin.group(1), None


# Write the cell functions from Liberty
# Verilator cannot run the sequential primitives of the kit models, so the
# cells come from Liberty. Cells that Liberty gives no function, such as the
# clock gate, are left out of the file and the kit model stands in for them.
def liberty_cells(work):
    liberty = kit_root("FLOW_HOME") / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    if not liberty.is_file():
        return None, f"missing Liberty {liberty}"
    cells = work / "cells.v"
    progress(f"{work.name}: writing cell models from {liberty.name}")
    status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                 work / "cells.log", 600)
    if status != 0 or not cells.is_file():
        return None, f"the cell models were not written, see {work / 'cells.log'}"
    return cells, None


def build(work, wrapped, jobs, timeout, netlist=None):
    design = json.loads((ROOT / "design.json").read_text())
    pads = work / "pads.v"
    pads.write_text(PADS)
    top = WRAPPER_TOP if wrapped else design["bench"]["top"]

    # Put the bench's delay cells first so that they replace the kit's
    delay_models = sorted((work / "tb" / "models").glob("*.v"))
    defines = []
    if netlist is None:
        sources = delay_models + kit_models() + [pads] + [work / name for name in design["files"]]
    else:
        net, problem = reset_net(netlist)
        if problem is not None:
            return None, problem
        progress(f"{work.name}: the datapath reset is net {net} of {netlist}")
        defines = [f"-DDP_RESET_NET=bench.dut.{net}"]
        cells, problem = liberty_cells(work)
        if problem is not None:
            return None, problem
        sources = delay_models + [cells] + kit_models() + [pads, netlist]
    sources += [work / name for name in design["bench"]["files"]]
    if wrapped:
        sources.append(work / WRAPPER_FILE)

    # Build with Verilator
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SPECIFYIGN", "-DFUNCTIONAL"] + defines + ["-O1", "-j", str(jobs), "--Mdir", work / "obj",
               "--top-module", top, "-o", "bench"] + sources
    progress(f"building {work.name} with top {top}, verilator -j {jobs}")
    started = time.time()
    status = run(command, work / "build.log", timeout)
    binary = work / "obj" / "bench"
    if status is None:
        return None, f"the build ran past {timeout} s, see {work / 'build.log'}"
    if status != 0 or not binary.is_file():
        return None, f"the build failed, see {work / 'build.log'}"
    progress(f"built {work.name} in {time.time() - started:.0f} s")
    return binary, None


def verdict_of(text, status):
    if status is None:
        return "timeout"
    if "BENCH PASS" in text and "BENCH FAIL" not in text and "%Error" not in text and status == 0:
        return "pass"
    if "BENCH FAIL" in text and "%Error" not in text:
        return "fail"
    return "crash"


# Judge one run against what its case expects
def judge(verdict, phases, text, failing_phases, messages):
    failing = [line for line in phases if line.endswith(": FAIL")]
    passing = [line for line in phases if line.endswith(": PASS")]
    if failing_phases is None:
        if verdict != "pass" or len(passing) != PHASES or len(phases) != PHASES:
            return f"did not pass ({verdict}, {len(passing)} of {PHASES} phases passed, {len(phases)} reported)"
        return None
    if verdict == "pass":
        return "passed on a bad input"
    missing = [message for message in messages if message not in text]
    if verdict != "fail" or missing or len(failing) != failing_phases or len(phases) != failing_phases:
        return (f"did not fail as expected ({verdict}, {len(failing)} of {len(phases)} phases failed, "
                f"{failing_phases} expected, missing: {'; '.join(missing) or 'none'})")
    return None


def main():
    parser = argparse.ArgumentParser(description="run dp_clear on rtl/, on bad copies of it and on a netlist")
    parser.add_argument("--work", default="build/clear_bench")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--netlist", type=Path, help="netlist on which dp_clear must pass in the wrapper")
    args = parser.parse_args()

    # Check the tools and inputs
    for tool in ["verilator", "patch"] + (["yosys"] if args.netlist else []):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"missing netlist {args.netlist}")
        copies = [("netlist", None, True, None, [], args.netlist.resolve())]
    else:
        copies = [copy + (None,) for copy in RTL_COPIES]
    for copy in copies:
        if copy[1] is not None and not copy[1].is_file():
            fail(f"missing {copy[1]}")
    work_root = (ROOT / args.work).resolve()

    failed = []
    for name, rtl_patch, wrapped, failing_phases, messages, netlist in copies:
        work = work_root / name
        problem = prepare(work, rtl_patch)
        binary = None
        if problem is None:
            binary, problem = build(work, wrapped, args.jobs, args.timeout, netlist)
        if problem is not None:
            print(f"{name}: {problem}", flush=True)
            failed.append(name)
            continue

        # Run dp_clear
        log = work / "dp_clear.log"
        progress(f"== {name}: +test=dp_clear")
        started = time.time()
        status = run([binary, "+test=dp_clear", "+period_ns=8.33"], log, args.timeout)
        text = log.read_text(errors="replace") if log.is_file() else ""
        verdict = verdict_of(text, status)
        lines = text.splitlines()
        phases = [line for line in lines if line.startswith("dp_clear: ") and line.endswith((": PASS", ": FAIL"))]
        errors = [line for line in lines if line.startswith("ERROR")]
        for line in phases + errors[:4] + [line for line in lines if line.startswith("BENCH ")]:
            print("  " + line, flush=True)
        progress(f"{name}: {verdict} in {time.time() - started:.1f} s, {len(errors)} error lines, log {log}")

        # Compare with the expectation
        problem = judge(verdict, phases, text, failing_phases, messages)
        if problem is not None:
            print(f"{name}: {problem}", flush=True)
            failed.append(name)
        elif failing_phases is None:
            print(f"{name}: passed as expected, {PHASES} phases", flush=True)
        else:
            print(f"{name}: failed as expected, {failing_phases} phases", flush=True)

    if failed:
        fail("not as expected: " + " ".join(failed))
    if args.netlist:
        print(f"clear_bench: PASS, dp_clear passed in the wrapper on {args.netlist}", flush=True)
    else:
        print("clear_bench: PASS, dp_clear passed in the wrapper on rtl/, and failed with the clear removed, "
              "with the clear tied off, with the datapath clear term tied off and in the main bench alone", flush=True)


if __name__ == "__main__":
    main()
