#!/usr/bin/env python3
# Bench runs on the RTL before and after the mends

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The patch takes the mends of the MBIST abort, scan enable and link reset
# faults out of rtl/ and keeps the video output clear, which gives the RTL that
# had the faults (commit 72f33af^ with eco/rtl.patch).
BEFORE_PATCH = ROOT / "tests" / "cases" / "rtl_before_mends.patch"

WRAPPER_TOP = "link_clear_tb"
WRAPPER_FILE = "tb/link_clear_tb.sv"

# Each run: name, plusargs, whether it must fail, texts that its ERROR lines must hold
MEND_RUNS = [
    ("mbist_abort", ["+test=mbist_abort"], True, ["abort: set 0: store word 0 (set 0 word 0) reads"]),
    ("scan_enable", ["+test=scan_enable"], True, ["register with scan_en high: register 05 reads"]),
    ("video", ["+test=video"], False, []),
]
LINK_RUNS_FAIL = [
    ("link_clear", ["+test=link_clear"], True, ["WRITER_LINE reads", "differs from the model"]),
]
LINK_RUNS = [
    ("link_clear", ["+test=link_clear"], False, []),
]

# link_clear must also fail in the main bench alone, which cannot make the FIFO
# inputs random
UNWRAPPED_RUN = ("link_clear-unwrapped", ["+test=link_clear"], True, ["the run needs link_clear_tb as its top"])

# Each set: RTL (mended or before the mends), whether the bench is the wrapper, runs
SETS = {
    "mend": ("mended", False, [(name, plusargs, False, []) for name, plusargs, _, _ in MEND_RUNS] + [UNWRAPPED_RUN]),
    "mend-fail": ("premend", False, MEND_RUNS),
    "link-clear": ("mended", True, LINK_RUNS),
    "link-clear-fail": ("premend", True, LINK_RUNS_FAIL),
}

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
"""


def progress(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def fail(message):
    print(f"check_mend_bench: FAIL ({message})", flush=True)
    sys.exit(1)


def run(command, log, timeout, cwd=ROOT, stdin=None):
    try:
        with open(log, "w") as handle:
            return subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=stdin, timeout=timeout, cwd=cwd).returncode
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


# Copy rtl/ and take the mends out
def premend_rtl(work):
    target = work / "premend"
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", target / "rtl")
    progress(f"patching the copy with {BEFORE_PATCH.relative_to(ROOT)}")
    with open(BEFORE_PATCH) as patch:
        if run(["patch", "-s", "-p1", "-F", "0", "-N", "-d", target], work / "patch.log", 60, stdin=patch) != 0:
            fail(f"the patch does not apply, see {work / 'patch.log'}")
    return target


def build(work, rtl_root, wrapped, jobs, timeout):
    design = json.loads((ROOT / "design.json").read_text())
    pads = work / "pads.v"
    pads.write_text(PADS)
    design_files = [rtl_root / name for name in design["files"]]
    for path in design_files:
        if not path.is_file():
            fail(f"missing {path}")
    bench_files = [ROOT / name for name in design["bench"]["files"]] + ([ROOT / WRAPPER_FILE] if wrapped else [])
    top = WRAPPER_TOP if wrapped else design["bench"]["top"]

    # Delay cells of the bench come first, so they replace the kit's
    sources = sorted((ROOT / "tb" / "models").glob("*.v")) + kit_models() + [pads] + design_files + bench_files
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-O1", "-j", str(jobs), "--Mdir", work / "obj",
               "--top-module", top, "-o", "bench"] + sources
    progress(f"building {top} on {rtl_root / 'rtl'}, verilator -j {jobs}")
    started = time.time()
    status = run(command, work / "build.log", timeout)
    binary = work / "obj" / "bench"
    if status is None:
        fail(f"the build ran past {timeout} s, see {work / 'build.log'}")
    if status != 0 or not binary.is_file():
        fail(f"the build failed, see {work / 'build.log'}")
    progress(f"built in {time.time() - started:.0f} s")
    return binary


def judge(log, status):
    text = log.read_text(errors="replace") if log.is_file() else ""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if status is None:
        return "timeout", text
    if lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text and "%Error" not in text and status == 0:
        return "pass", text
    if "BENCH FAIL" in text:
        return "fail", text
    return "crash", text


def main():
    parser = argparse.ArgumentParser(description="run the mbist_abort, scan_enable and link_clear runs on the RTL "
                                                 "before and after the mends")
    parser.add_argument("--set", choices=sorted(SETS), required=True)
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for tool in ("verilator", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not BEFORE_PATCH.is_file():
        fail(f"missing {BEFORE_PATCH}")
    rtl, wrapped, runs = SETS[args.set]
    work = (ROOT / (args.work or f"build/mend_bench/{args.set}")).resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl_root = premend_rtl(work) if rtl == "premend" else ROOT
    binary = build(work, rtl_root, wrapped, args.jobs, args.timeout)

    failed = []
    for name, plusargs, must_fail, messages in runs:
        log = work / f"{name}.log"
        progress(f"== {name}: {' '.join(plusargs)} on the {rtl} RTL")
        started = time.time()
        status = run([binary, "+verilator+seed+1"] + plusargs + ["+period_ns=8.33"], log, args.timeout)
        verdict, text = judge(log, status)
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        for line in errors[:4]:
            print("  " + line, flush=True)
        progress(f"{name}: {verdict} in {time.time() - started:.1f} s, {len(errors)} error lines, log {log}")
        if must_fail:
            missing = [message for message in messages if not any(message in line for line in errors)]
            if verdict == "pass":
                print(f"{name}: passed where it must fail", flush=True)
                failed.append(name)
            elif verdict != "fail" or missing:
                print(f"{name}: did not fail as expected ({verdict}, missing: {'; '.join(missing) or 'none'})",
                      flush=True)
                failed.append(name)
            else:
                print(f"{name}: failed as expected", flush=True)
        elif verdict != "pass":
            print(f"{name}: did not pass ({verdict})", flush=True)
            failed.append(name)
        else:
            print(f"{name}: passed", flush=True)

    if failed:
        fail("runs not as expected: " + " ".join(failed))
    print(f"check_mend_bench: PASS, every run of the {args.set} set on the {rtl} RTL ended as expected", flush=True)


if __name__ == "__main__":
    main()
