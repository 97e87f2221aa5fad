#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[3]
parser = argparse.ArgumentParser()
parser.add_argument("--build", default=str(root / "build" / "supervisor" / "tb"), help="folder for the compiled model")
build = pathlib.Path(parser.parse_args().build).resolve()
sources = [
    "rtl/common/sambar_pkg.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/link/link_supervisor.sv",
    "tests/unit/supervisor/tb_link_supervisor.sv",
]

compile_command = [
    "verilator", "--binary", "--timing", "-O2", "-j", "2",
    "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "--top-module", "tb_link_supervisor", "--Mdir", str(build),
] + [str(root / s) for s in sources]

passed = 0
failed = 0
build.mkdir(parents=True, exist_ok=True)

built = subprocess.run(compile_command, cwd=root, capture_output=True, text=True)
if built.returncode != 0:
    print(built.stdout[-4000:])
    print(built.stderr[-4000:])
    print("FAIL build")
    failed += 1
else:
    try:
        run = subprocess.run([str(build / "Vtb_link_supervisor")], cwd=root, capture_output=True, text=True,
                             timeout=300)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = "FAIL timeout: the simulation ran past 300 s\n"
    finished = False
    for line in output.splitlines():
        if re.match(r"(PASS|FAIL) ", line):
            print(line)
            if line.startswith("PASS"):
                passed += 1
            else:
                failed += 1
        elif line.startswith("DONE"):
            finished = True
        elif re.search(r"%Error|%Fatal|Assertion", line):
            print(line)
    if not finished:
        print("FAIL incomplete: the testbench stopped before its summary")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
