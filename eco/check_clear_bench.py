#!/usr/bin/env python3
# Video output clear on bad RTL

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
BENCH_PATCH = ROOT / "eco" / "tb.patch"
ECO_PATCH = ROOT / "eco" / "rtl.patch"
PHASES = 4

# dp_clear runs in the wrapper that holds off the datapath reset
WRAPPER_TOP = "dp_clear_tb"
WRAPPER_FILE = "tb/dp_clear_tb.sv"

# Each copy: name, patch of the RTL, whether the bench is the wrapper, phases that
# must fail (None where dp_clear must pass), texts that the failure must print
COPIES = [
    ("rtl-1.0", None, True, PHASES,
     ["outputs not 0 from the first rising vid_clk edge", "output changes away from a rising vid_clk edge"]),
    ("no-clear", ROOT / "tests" / "cases" / "eco_rtl_no_clear.patch", True, PHASES,
     ["outputs not 0 from the first rising vid_clk edge"]),
    ("eco", ECO_PATCH, True, None, []),
    ("eco-main-bench", ECO_PATCH, False, 0,
     ["no bench holds off the datapath reset"]),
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
    print(f"check_clear_bench: FAIL ({message})", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as handle:
            return subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=cwd).returncode
    except subprocess.TimeoutExpired:
        return None


def kit_models():
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        fail("FLOW_HOME and PDK_ROOT must be set")
    sram = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    models = [Path(flow_home) / "platforms" / "ihp-sg13g2" / "verilog" / "sg13g2_stdcell.v",
              sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              sram / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
              sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for path in models:
        if not path.is_file():
            fail(f"missing kit model {path}")
    return models


# Copy rtl/ and tb/ into the work folder and apply the bench patch and the copy's RTL patch
def prepare(work, rtl_patch):
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(ROOT / folder, work / folder)
    for patch in (BENCH_PATCH, rtl_patch):
        if patch is None:
            continue
        progress(f"patching {work.name} with {patch.relative_to(ROOT)}")
        log = work / f"patch_{patch.stem}.log"
        if run(["patch", "-s", "-p1", "-d", work, "-i", patch], log, 60) != 0:
            return f"the patch {patch.relative_to(ROOT)} does not apply, see {log}"
    return None


# Net driven by the datapath reset synchronizer's test bypass in a netlist
def reset_net(netlist):
    text = netlist.read_text(errors="replace")
    match = re.search(r"\\u_core/u_rst_dp/bypass\s*\((.*?)\);", text, re.S)
    if match is None:
        return None, f"no instance u_core/u_rst_dp/bypass in {netlist}"
    pin = re.search(r"\.X\(\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\)", match.group(1))
    if pin is None:
        return None, f"the X pin of u_core/u_rst_dp/bypass in {netlist} is not on a plain net name"
    return pin.group(1), None


def build(work, wrapped, jobs, timeout, netlist=None):
    design = json.loads((ROOT / "design.json").read_text())
    pads = work / "pads.v"
    pads.write_text(PADS)
    bench_files = design["bench"]["files"] + ([WRAPPER_FILE] if wrapped else [])
    top = WRAPPER_TOP if wrapped else design["bench"]["top"]

    # Delay cells of the bench come first, so they replace the kit's
    sources = sorted((work / "tb" / "models").glob("*.v")) + kit_models() + [pads]
    defines = []
    if netlist is None:
        sources += [work / name for name in design["files"]]
    else:
        net, problem = reset_net(netlist)
        if problem is not None:
            return None, problem
        progress(f"{work.name}: the datapath reset is net {net} of {netlist}")
        defines = [f"-DDP_RESET_NET=bench.dut.{net}"]

        # Take the cells' function from Liberty, since Verilator does not run
        # the kit models' sequential primitives; the kit's clock gate model,
        # which Liberty leaves without a function, comes after and fills in.
        liberty = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
        cells = work / "cells.v"
        status = run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                     work / "cells.log", 600)
        if status != 0 or not cells.is_file():
            return None, f"the cell models were not written from {liberty}, see {work / 'cells.log'}"
        delay_models = sorted((work / "tb" / "models").glob("*.v"))
        sources = delay_models + [cells] + sources[len(delay_models):] + [netlist]
    sources += [work / name for name in bench_files]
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


def judge(log, status):
    text = log.read_text(errors="replace") if log.is_file() else ""
    if status is None:
        return "timeout", text
    if "BENCH PASS" in text and "BENCH FAIL" not in text and "%Error" not in text and status == 0:
        return "pass", text
    if "BENCH FAIL" in text:
        return "fail", text
    return "crash", text


def main():
    parser = argparse.ArgumentParser(description="show dp_clear failing on RTL without the video output clear "
                                                 "and without the wrapper that holds off the datapath reset")
    parser.add_argument("--work", default="build/clear_bench")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--netlist-old", type=Path, help="release 1.0.1 final netlist, on which dp_clear must fail")
    parser.add_argument("--netlist-new", type=Path, help="release 1.1 final netlist, on which dp_clear must pass")
    args = parser.parse_args()

    # The netlists replace the RTL copies when given
    copies = [copy + (None,) for copy in COPIES]
    if args.netlist_old or args.netlist_new:
        if not (args.netlist_old and args.netlist_new):
            fail("give both --netlist-old and --netlist-new")
        if shutil.which("yosys") is None:
            fail("yosys not found")
        for netlist in (args.netlist_old, args.netlist_new):
            if not netlist.is_file():
                fail(f"missing netlist {netlist}")
        copies = [
            ("netlist-1.0.1", None, True, PHASES, ["output changes away from a rising vid_clk edge"],
             args.netlist_old.resolve()),
            ("netlist-1.1", None, True, None, [], args.netlist_new.resolve()),
        ]

    if shutil.which("verilator") is None:
        fail("verilator not found")
    if shutil.which("patch") is None:
        fail("patch not found")
    for patch in [BENCH_PATCH] + [copy[1] for copy in copies if copy[1] is not None]:
        if not patch.is_file():
            fail(f"missing {patch}")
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

        # Run dp_clear on this copy
        log = work / "dp_clear.log"
        progress(f"== {name}: +test=dp_clear")
        started = time.time()
        status = run([binary, "+test=dp_clear", "+period_ns=8.33"], log, args.timeout)
        verdict, text = judge(log, status)
        lines = text.splitlines()
        phases = [line for line in lines if line.startswith("dp_clear: ") and line.endswith((": PASS", ": FAIL"))]
        for line in phases:
            print("  " + line, flush=True)
        errors = [line for line in lines if line.startswith("ERROR")]
        for line in errors[:4]:
            print("  " + line, flush=True)
        progress(f"{name}: {verdict} in {time.time() - started:.1f} s, {len(errors)} error lines, log {log}")

        if failing_phases is not None:
            missing = [message for message in messages if message not in text]
            failing = [line for line in phases if line.endswith(": FAIL")]
            if verdict == "pass":
                print(f"{name}: passed on a bad input", flush=True)
                failed.append(name)
            elif verdict != "fail" or missing or len(failing) != failing_phases or len(phases) != failing_phases:
                print(f"{name}: did not fail as expected ({verdict}, {len(failing)} of {len(phases)} phases failed, "
                      f"{failing_phases} expected, missing: {'; '.join(missing) or 'none'})", flush=True)
                failed.append(name)
            else:
                print(f"{name}: failed as expected, {len(failing)} phases", flush=True)
        else:
            passes = [line for line in phases if line.endswith(": PASS")]
            if verdict != "pass" or len(passes) != PHASES:
                print(f"{name}: did not pass ({verdict}, {len(passes)} of {PHASES} phases passed)", flush=True)
                failed.append(name)
            else:
                print(f"{name}: passed as expected, {len(passes)} phases", flush=True)

    if failed:
        fail("copies not as expected: " + " ".join(failed))
    if args.netlist_old:
        print("check_clear_bench: PASS, dp_clear failed on the release 1.0.1 netlist and passed on the release 1.1 "
              "netlist", flush=True)
    else:
        print("check_clear_bench: PASS, dp_clear failed on RTL 1.0, on the pins moved without the clear and in the "
              "main bench without its wrapper, and passed in the wrapper on the release 1.1 RTL", flush=True)


if __name__ == "__main__":
    main()
