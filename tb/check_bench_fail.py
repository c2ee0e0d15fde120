#!/usr/bin/env python3
# Bench checks on bad inputs

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Each run: name, plusargs, whether the bench must fail, text that the failure must print
VIDEO_RUNS = [
    ("video-unchanged", ["+test=video"], False, None),
    ("video-data-9.0ns-late", ["+test=video", "+late_data_ns=9.0"], False, None),
    ("video-data-9.5ns-late", ["+test=video", "+late_data_ns=9.5"], True,
     "before a rising vid_clk edge, inside the 7.5 ns window"),
    ("video-reset-40ns-late", ["+test=video", "+late_reset_ns=40"], True, "after rst_n fell"),
]

# The dip case on engines with four word slots, and a control run on the same build
DIP_RUNS = [
    ("dip-four-slots", ["+test=dip"], True, "flags while the short dip prints"),
    ("video-four-slots", ["+test=video"], False, None),
]

# The dip case on the sign-off's stage-free mutant of engine 3, and a control run
STAGE_RUNS = [
    ("dip-stage-free", ["+test=dip"], True, "beam 3 line of dip.long"),
    ("video-stage-free", ["+test=video"], False, None),
]

# Each set: patch of the bench copy, patch of the RTL copy, runs
SETS = {
    "video": (CASES / "bad_video_timing.patch", None, VIDEO_RUNS),
    "dip": (None, CASES / "bad_word_slots_four.patch", DIP_RUNS),
    "stage-free": (None, CASES / "bad_stage_free_engine3.patch", STAGE_RUNS),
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
    print(f"check_bench_fail: FAIL ({message})", flush=True)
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


def copy_and_patch(work, folder, names, patch):
    target = work / folder
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for name in names:
        shutil.copy(ROOT / name, target)
    if patch is not None:
        progress(f"patching the {folder} copy with {patch.relative_to(ROOT)}")
        if run(["patch", "-s", "-p1", "-d", work, "-i", patch], work / f"patch_{folder}.log", 60) != 0:
            fail(f"the patch does not apply, see {work / f'patch_{folder}.log'}")
    return [target / Path(name).name for name in names]


def build(work, jobs, timeout, bench_patch, rtl_patch):
    design = json.loads((ROOT / "design.json").read_text())

    # Patch copies of the bench and the RTL
    bench = copy_and_patch(work, "tb", design["bench"]["files"], bench_patch)
    design_files = copy_and_patch(work, "rtl", design["files"], rtl_patch)

    # Delay cells of the bench come first, so they replace the kit's
    pads = work / "pads.v"
    pads.write_text(PADS)
    sources = sorted((ROOT / "tb" / "models").glob("*.v")) + kit_models() + [pads]
    sources += design_files + bench
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-O1", "-j", str(jobs), "--Mdir", work / "obj",
               "--top-module", design["bench"]["top"], "-o", "bench"] + sources
    progress(f"building the bench with verilator -j {jobs}")
    status = run(command, work / "build.log", timeout)
    binary = work / "obj" / "bench"
    if status is None:
        fail(f"the build ran past {timeout} s, see {work / 'build.log'}")
    if status != 0 or not binary.is_file():
        fail(f"the build failed, see {work / 'build.log'}")
    return binary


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
    parser = argparse.ArgumentParser(description="show the bench's checks failing on bad inputs")
    parser.add_argument("--set", choices=sorted(SETS), default="video")
    parser.add_argument("--work", default="build/bench_fail")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        fail("verilator not found")
    bench_patch, rtl_patch, runs = SETS[args.set]
    for patch in (bench_patch, rtl_patch):
        if patch is not None and not patch.is_file():
            fail(f"missing {patch}")
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work, args.jobs, args.timeout, bench_patch, rtl_patch)

    failed = []
    for name, plusargs, must_fail, message in runs:
        log = work / f"{name}.log"
        progress(f"== {name}: {' '.join(plusargs)}")
        started = time.time()
        status = run([binary] + plusargs + ["+period_ns=8.33"], log, args.timeout)
        verdict, text = judge(log, status)
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        for line in errors[:3]:
            print("  " + line, flush=True)
        progress(f"{name}: {verdict} in {time.time() - started:.1f} s, {len(errors)} error lines, log {log}")
        if must_fail:
            if verdict == "pass":
                print(f"{name}: passed on a bad input", flush=True)
                failed.append(name)
            elif verdict != "fail" or message not in text:
                print(f"{name}: did not fail with '{message}' ({verdict})", flush=True)
                failed.append(name)
            else:
                print(f"{name}: failed as expected", flush=True)
        elif verdict != "pass":
            print(f"{name}: the control run did not pass ({verdict})", flush=True)
            failed.append(name)
        else:
            print(f"{name}: passed as expected", flush=True)

    if failed:
        fail("runs not as expected: " + " ".join(failed))
    print("check_bench_fail: PASS, the bench failed on each bad input and passed on each good one", flush=True)


if __name__ == "__main__":
    main()
