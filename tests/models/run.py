#!/usr/bin/env python3
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build" / "models"
SOURCES = [str(HERE / "sram_part.sv"), str(HERE / "sram_part_tb.sv")]

# name, plusargs, None for a pass or the error the model must report
CASES = [
    ("clean", [], None),
    ("parity_flip", ["+sram_flip_parity=200"], None),
    ("turnaround", ["+fault=turnaround"], r"sram_part: bus contention"),
    ("suspend", ["+fault=suspend"], r"sram_part: bus contention"),
    ("second_driver", ["+fault=drive"], r"sram_part: bus contention: the part drives"),
    ("unwritten", ["+fault=unwritten"], r"sram_part: read of 00300, written lanes 0000"),
    ("setup", ["+fault=setup"], r"sram_part: sram_addr changed 500 ps before the clock"),
    ("hold", ["+fault=hold"], r"sram_part: \S+ changed 0 ps after the clock"),
    ("advance", ["+fault=adv"], r"sram_part: sram_adv_n is not held high"),
]


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    verilator = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal",
                                "-Wno-lint", "-Wno-style", "--top-module", "sram_part_tb", "--Mdir",
                                str(BUILD / "obj"), "-o", "sram_part_tb"] + SOURCES,
                               capture_output=True, text=True)
    icarus = subprocess.run(["iverilog", "-g2012", "-o", str(BUILD / "sram_part_tb.vvp"), "-s", "sram_part_tb"]
                            + SOURCES, capture_output=True, text=True)
    simulators = {}
    if verilator.returncode == 0:
        simulators["verilator"] = [str(BUILD / "obj" / "sram_part_tb")]
    else:
        print(verilator.stdout + verilator.stderr)
    if icarus.returncode == 0:
        simulators["icarus"] = ["vvp", "-n", str(BUILD / "sram_part_tb.vvp")]
    else:
        print(icarus.stdout + icarus.stderr)
    return simulators


def main():
    passed = failed = 0
    for tool in ("verilator", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"{tool} not found")
            failed += 1
    simulators = build() if failed == 0 else {}
    if failed == 0 and len(simulators) != 2:
        failed += 2 - len(simulators)
    for simulator, command in simulators.items():
        for name, plusargs, expected_error in CASES:
            result = subprocess.run(command + plusargs, capture_output=True, text=True, timeout=120)
            output = result.stdout + result.stderr
            verdict = re.search(r"^RESULT (PASS|FAIL)", output, re.M)
            if expected_error is None:
                good = verdict is not None and verdict.group(1) == "PASS" and "ERROR" not in output
            else:
                good = re.search(expected_error, output) is not None
            label = f"{simulator}_{name}"
            if good:
                passed += 1
                print(f"{label:28s} PASS")
            else:
                failed += 1
                print(f"{label:28s} FAIL")
                for line in [l for l in output.splitlines() if l.startswith(("ERROR", "RESULT"))][:5]:
                    print(f"    {line}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
