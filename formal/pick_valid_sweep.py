#!/usr/bin/env python3
# Word slot sweeps of the engine testbench

import argparse
import random
import subprocess
import sys
import time

LINE_PIXELS = 15360
DIP_START = 199
PITCHES = [int(pitch * (1 << 30)) for pitch in (0.16, 0.5, 1.0, 2.0, 3.0, 3.7, 3.84, 3.9, 3.99)] + [0xFFFFFFFF]
BOWS = [0x00F70000, 0x00800000, 0x01800000, 0x02000000, 0x00400000]


def s32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def positions(r, s, b, count):
    """Sub-scan positions y(0) to y(count - 1) in units of 2^-56 line."""
    y = s32(r) << 32
    d = s32(s) << 16
    values = []
    for _ in range(count):
        values.append(y)
        y += d
        d += s32(b)
    return values


def dip_coefficients(start, length):
    """R, S and B whose position is below the nominal line at pixels start to start + length - 1 alone."""
    centre = start + (length - 1) / 2
    for bow in BOWS:
        ideal = round(-bow * (centre - 0.5) / (1 << 16))
        for delta in range(0, 4000):
            for slope in (ideal + delta, ideal - delta):
                y = positions(0, slope, bow, start + length + 1)
                inside = max(y[start:start + length])
                outside = min(y[start - 1], y[start + length])
                r = -((outside) >> 32)
                if (r << 32) + inside < 0 <= (r << 32) + outside and -(1 << 31) <= r < (1 << 31):
                    return r & 0xFFFFFFFF, slope & 0xFFFFFFFF, bow
    return None


def check_dip(coefficients, start, length):
    y = positions(*coefficients, LINE_PIXELS)
    below = [j for j, value in enumerate(y) if value < 0]
    top = max(abs(value) for value in y)
    return below == list(range(start, start + length)) and top < (1 << 52)


def word_steps(pitch, first, last):
    """Pixels from first to last at which the source word index steps."""
    return [j for j in range(max(first, 1), last + 1) if (j * pitch) >> 35 != ((j - 1) * pitch) >> 35]


def nearest_step(pitch, near):
    """The word step of a pitch that is closest to pixel near."""
    steps = word_steps(pitch, near - 300, near + 300)
    return min(steps, key=lambda j: abs(j - near)) if steps else None


class Runner:
    def __init__(self, binary, verbose):
        self.binary = binary
        self.verbose = verbose
        self.runs = 0
        self.failed = []

    def run(self, label, plusargs):
        result = subprocess.run([self.binary] + plusargs, capture_output=True, text=True, timeout=120)
        self.runs += 1
        lines = result.stdout.splitlines()
        verdict = next((line for line in lines if line.startswith(("CASE PASS", "CASE FAIL", "%Error"))), "")
        if not verdict.startswith("CASE PASS"):
            self.failed.append(label)
            print(f"{label}: {verdict or 'no verdict'}", flush=True)
        elif self.verbose:
            print(f"{label}: {verdict}", flush=True)


def sweep_dips(runner):
    """Dips of 2 to 8 pixels with the word step from two pixels before to one past the dip."""
    first = runner.runs
    found = {}
    for length in range(2, 9):
        for offset in range(-2, length + 1):
            for pitch in PITCHES:
                step = nearest_step(pitch, DIP_START + offset)
                start = step - offset
                if (start, length) not in found:
                    found[start, length] = dip_coefficients(start, length)
                coefficients = found[start, length]
                if coefficients is None or not check_dip(coefficients, start, length):
                    runner.failed.append(f"dip {length} at {start}: no coefficients")
                    continue
                r, s, b = coefficients
                for wait in range(4):
                    for delay in (0, 5):
                        runner.run(f"dip {length} at {start}, step {step}, pitch {pitch:08x}, wait {wait}, "
                                   f"delay {delay}",
                                   [f"+r={r:08x}", f"+s={s:08x}", f"+b={b:08x}", f"+p={pitch:08x}",
                                    f"+wait={wait}", f"+delay={delay}"])
    print(f"dip sweep: {runner.runs - first} runs", flush=True)


def sweep_start(runner):
    """The directed case with the line start 0 to 40 cycles after the earliest."""
    first = runner.runs
    for pitch in ("0a3d70a4", "f5c28f5d"):
        for delay in range(41):
            for wait in range(4):
                runner.run(f"directed, pitch {pitch}, wait {wait}, delay {delay}",
                           ["+r=0000004b", "+s=ffff3fff", "+b=00f70000", f"+p={pitch}",
                            f"+wait={wait}", f"+delay={delay}"])
    print(f"line start sweep: {runner.runs - first} runs", flush=True)


def sweep_stall(runner):
    """The directed case at pitch 0.16 with random refusals."""
    first = runner.runs
    for seed in range(1, 41):
        runner.run(f"directed, seed {seed}, stall {10 + seed % 50}",
                   ["+r=0000004b", "+s=ffff3fff", "+b=00f70000", "+p=0a3d70a4",
                    f"+seed={seed}", f"+stall={10 + seed % 50}"])
    print(f"random refusal sweep: {runner.runs - first} runs", flush=True)


def draw_coefficients(generator):
    """Coefficients drawn as in the walk-done miter's testbench."""
    kind = generator.randrange(4)
    r = generator.getrandbits(32)
    if kind == 0:
        r = ((generator.randrange(5) - 2) & 0xFF) << 24
    elif kind == 1:
        r = (((generator.randrange(5) - 2) & 0xFF) << 24) | (15 << 20) | generator.getrandbits(20)
    if generator.randrange(2):
        s = generator.getrandbits(32)
    else:
        s = ((generator.randrange(65536) - 32768) << generator.randrange(16)) & 0xFFFFFFFF
    b = 0 if generator.randrange(2) else generator.getrandbits(32)
    if generator.randrange(2):
        p = 0xF0000000 + generator.randrange(0x0FFFFFFF)
    else:
        p = generator.getrandbits(32)
    return r, s, b, p


def sweep_random(runner, count):
    """Random coefficients with random refusals."""
    first = runner.runs
    generator = random.Random(25)
    for seed in range(1, count + 1):
        r, s, b, p = draw_coefficients(generator)
        runner.run(f"random {seed}, R {r:08x} S {s:08x} B {b:08x} P {p:08x}",
                   [f"+r={r:08x}", f"+s={s:08x}", f"+b={b:08x}", f"+p={p:08x}",
                    f"+seed={seed}", f"+stall={10 + seed % 50}"])
    print(f"random coefficient sweep: {runner.runs - first} runs", flush=True)


def main():
    parser = argparse.ArgumentParser(description="sweep dips, word steps and refusals on the engine testbench")
    parser.add_argument("binary")
    parser.add_argument("--random", type=int, default=3000)
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    runner = Runner(args.binary, args.verbose)
    started = time.time()
    sweep_dips(runner)
    sweep_start(runner)
    sweep_stall(runner)
    sweep_random(runner, args.random)
    print(f"sweep: {runner.runs} runs in {time.time() - started:.0f} s", flush=True)
    if runner.failed:
        print(f"pick-valid-sweep: FAIL, {len(runner.failed)} runs lost a pixel or set the underrun flag")
        return 1
    print(f"pick-valid-sweep: PASS, every pixel sent and the underrun flag clear in {runner.runs} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
