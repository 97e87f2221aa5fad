#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
BUILD = os.path.join(ROOT, "build", "unit_sram")
PART = os.path.join(ROOT, "tests", "models", "sram_part.sv")

PRIMITIVES = ["ODDRX1F", "OFS1P3DX", "OFS1P3BX", "IFS1P3DX", "BB"]

# name, testbench case, plusargs
CASES = [
    ("basic", "basic", {}),
    ("basic_stalls", "basic", {"stall": 60, "seed": 2}),
    ("order", "order", {"seed": 3}),
    ("parity", "parity", {"seed": 4}),
    ("sram_reset", "sram_reset", {"seed": 5}),
    ("dec_reset", "dec_reset", {"seed": 6}),
    ("scan_hold", "scan_hold", {"seed": 7}),
    ("rate_one", "rate_one", {}),
    ("rate_four", "rate_four", {}),
    ("rate_staged", "rate_staged", {}),
]


def sources(part):
    common = ["rtl/common/sambar_pkg.sv", "rtl/common/cdc_sync.sv", "rtl/common/async_fifo.sv"]
    files = [os.path.join(ROOT, f) for f in common]
    unit = os.path.join(ROOT, "rtl", "sram")
    files += sorted(os.path.join(unit, f) for f in os.listdir(unit) if f.endswith(".sv"))
    files += [os.path.join(ROOT, "sim", "ecp5", p + ".sv") for p in PRIMITIVES]
    files += [part, os.path.join(HERE, "sram_board.sv"), os.path.join(HERE, "sram_tb.sv")]
    return files


def build(part):
    files = sources(part)
    missing = [f for f in files if not os.path.exists(f)]
    if missing:
        return None, "missing " + ", ".join(os.path.relpath(f, ROOT) for f in missing)
    os.makedirs(BUILD, exist_ok=True)
    binary = os.path.join(BUILD, "obj", "sram_tb")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ps/1ps",
               "--top-module", "sram_tb", "-Mdir", os.path.join(BUILD, "obj"), "-o", "sram_tb", "-j", "4",
               "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1"] + files
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        with open(path, "rb") as f:
            digest.update(f.read())
    stamp = os.path.join(BUILD, "build.stamp")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        return binary, None
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=900)
    with open(os.path.join(BUILD, "build.log"), "w") as f:
        f.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(binary):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        return None, "build failed: " + ("; ".join(errors[:3]) or "see build/unit_sram/build.log")
    with open(stamp, "w") as f:
        f.write(digest.hexdigest())
    return binary, None


def run_case(binary, name, test_case, options):
    args = [binary, f"+case={test_case}"] + [f"+{k}={v}" for k, v in options.items()]
    log = os.path.join(BUILD, "logs", name + ".log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    try:
        result = subprocess.run(args, cwd=BUILD, capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        return False, "timed out after 600 s"
    with open(log, "w") as f:
        f.write(output)
    lines = output.splitlines()
    verdict = [line for line in lines if line.startswith("RESULT ")]
    if code != 0 or not verdict:
        errors = [line for line in lines if "ERROR" in line]
        return False, (errors[0] if errors else f"ended without a result (exit {code})") + f", see {os.path.relpath(log, ROOT)}"
    if verdict[-1] != "RESULT PASS":
        errors = [line for line in lines if line.startswith("ERROR")]
        more = f" (+{len(errors) - 1} more)" if len(errors) > 1 else ""
        return False, (errors[0] if errors else verdict[-1]) + more
    detail = [line for line in lines if line.startswith("RATE ")] or [line for line in lines if line.startswith("SUMMARY ")]
    return True, detail[-1] if detail else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="run these cases")
    parser.add_argument("--part", default=PART, help="SRAM part model")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    start = time.time()
    selected = [case for case in CASES if not args.only or case[0] in args.only]
    binary, problem = build(os.path.abspath(args.part))
    passed = failed = 0
    if binary is None:
        for name, _, _ in selected:
            print(f"{name}: FAIL could not run, {problem}")
            failed += 1
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_case, binary, *case) for case in selected]
            for (name, _, _), future in zip(selected, futures):
                ok, detail = future.result()
                print(f"{name}: {'ok' if ok else 'FAIL'} {detail}", flush=True)
                passed += ok
                failed += not ok
    print(f"elapsed {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
