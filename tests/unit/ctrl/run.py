#!/usr/bin/env python3
"""Reset copies, reset controller, register bus and stream counters, each in its own testbench."""

import argparse
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

COMMON = ["rtl/common/sambar_pkg.sv", "rtl/common/cdc_sync.sv", "rtl/common/async_fifo.sv",
          "rtl/common/reset_sync.sv", "rtl/common/reset_copy.sv", "sim/ecp5/FD1S3AY.sv"]

BENCHES = [
    ("tb_reset_copy", []),
    ("tb_reset_ctrl", ["rtl/ctrl/reset_ctrl.sv", "rtl/ctrl/scan_track.sv"]),
    ("tb_reg_bus", ["rtl/ctrl/reg_bus.sv"]),
    ("tb_stream_counters", ["rtl/ctrl/stream_tally.sv", "rtl/ctrl/stream_counters.sv"]),
    ("tb_ctrl_path", ["rtl/ctrl/reset_ctrl.sv", "rtl/ctrl/scan_track.sv", "rtl/ctrl/reg_bus.sv",
                      "rtl/ctrl/stream_tally.sv", "rtl/ctrl/stream_counters.sv"]),
]

# also run under Icarus Verilog, where an unknown control value shows
FOUR_STATE = ["tb_reset_copy", "tb_reset_ctrl", "tb_reg_bus", "tb_ctrl_path"]


def run_icarus(root, build, top, sources):
    """The same testbench under Icarus Verilog, four-state, with its checks renamed."""
    binary = build / (top + ".vvp")
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top]
    command += [str(root / s) for s in COMMON + sources] + [str(HERE / (top + ".sv"))]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        return [f"FAIL {top}_icarus_build: " + (compiled.stdout + compiled.stderr)[-2000:]]
    try:
        ran = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return [f"FAIL {top}_icarus_run: timed out"]
    lines = [line.strip().replace(" ", " icarus: ", 1) for line in ran.stdout.splitlines()
             if line.startswith(("pass ", "FAIL "))]
    if ran.returncode != 0 or "done" not in ran.stdout.split():
        lines.append(f"FAIL {top}_icarus_run: exit {ran.returncode}, " + (ran.stdout + ran.stderr)[-1500:])
    return lines


def run_bench(root, build, top, sources, seed):
    """Build and run one testbench; its own pass and FAIL lines are the results."""
    obj = build / top
    command = ["verilator", "--binary", "--timing", "-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ps/1ps", "--top-module", top, "-Mdir", str(obj), "-o", top]
    command += [str(root / s) for s in COMMON + sources] + [str(HERE / (top + ".sv"))]
    compiled = subprocess.run(command, capture_output=True, text=True)
    if compiled.returncode != 0:
        return [f"FAIL {top}_build: " + (compiled.stdout + compiled.stderr)[-2000:]]
    try:
        ran = subprocess.run([str(obj / top), f"+verilator+seed+{seed}"], capture_output=True, text=True,
                             timeout=600)
    except subprocess.TimeoutExpired:
        return [f"FAIL {top}_run: timed out"]
    lines = [line.strip() for line in ran.stdout.splitlines() if line.startswith(("pass ", "FAIL "))]
    if ran.returncode != 0 or "done" not in ran.stdout.split():
        lines.append(f"FAIL {top}_run: exit {ran.returncode}, " + (ran.stdout + ran.stderr)[-1500:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(HERE.parents[2]), help="source tree to test")
    parser.add_argument("--build", default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("bench", nargs="*", help="testbenches to run, all by default")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    build = Path(args.build or HERE.parents[2] / "build" / "ctrl" / "unit").resolve()
    build.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for top, sources in BENCHES:
        if args.bench and top not in args.bench:
            continue
        lines = run_bench(root, build, top, sources, args.seed)
        if top in FOUR_STATE:
            lines += run_icarus(root, build, top, sources)
        for line in lines:
            print(line)
            if line.startswith("pass "):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
