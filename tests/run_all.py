#!/usr/bin/env python3
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

SUITES = [
    ("model", [sys.executable, "-m", "pytest", "-q", "model/tests"]),
    ("models", [sys.executable, "tests/models/run.py"]),
    ("link_rx", [sys.executable, "tests/unit/link_rx/run.py"]),
    ("link_tx", [sys.executable, "tests/unit/link_tx/run.py"]),
    ("supervisor", [sys.executable, "tests/unit/supervisor/run.py"]),
    ("inflate", [sys.executable, "tests/unit/inflate/run.py"]),
    ("lane", [sys.executable, "tests/unit/lane/run.py"]),
    ("sched", [sys.executable, "tests/unit/sched/run.py"]),
    ("pack", [sys.executable, "tests/unit/pack/run.py"]),
    ("ctrl", [sys.executable, "tests/unit/ctrl/run.py"]),
    ("sram", [sys.executable, "tests/unit/sram/run.py"]),
    ("top", [sys.executable, "tests/top/run.py"]),
    ("flow", [sys.executable, "tests/flow/run.py"]),
]

SUMMARY = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed")
FAILED_CASE = [re.compile(r"^FAIL (\S+)"), re.compile(r"^(\S+?):? +FAIL\b")]


def known_misses():
    listed = {}
    for line in open(os.path.join(ROOT, "tests", "known_misses.txt")):
        if line.strip() and not line.startswith("#"):
            suite, case, reason = line.split(None, 2)
            listed[(suite, case)] = reason.strip()
    return listed


def failed_cases(output):
    cases = []
    for line in output.splitlines():
        for pattern in FAILED_CASE:
            match = pattern.match(line.strip())
            if match:
                cases.append(match.group(1))
                break
    return cases


def counts(name, output):
    for line in reversed(output.splitlines()):
        line = line.strip().strip("=").strip()
        match = SUMMARY.match(line)
        if match:
            return int(match.group(1)), int(match.group(2))
        if name == "model" and " in " in line and ("passed" in line or "failed" in line):
            passed = re.search(r"(\d+) passed", line)
            failed = re.search(r"(\d+) failed", line)
            errors = re.search(r"(\d+) error", line)
            return (int(passed.group(1)) if passed else 0,
                    (int(failed.group(1)) if failed else 0) + (int(errors.group(1)) if errors else 0))
    return None


def main():
    only = sys.argv[1:]
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    total_passed = total_failed = 0
    broken = []
    listed = known_misses()
    misses = []
    for name, command in SUITES:
        if only and name not in only:
            continue
        start = time.time()
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=900)
            output = result.stdout + result.stderr
            code = result.returncode
        except subprocess.TimeoutExpired as error:
            output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
            code = "time-out"
        found = counts(name, output)
        log = os.path.join(ROOT, "build", "tests", f"{name}.log")
        os.makedirs(os.path.dirname(log), exist_ok=True)
        with open(log, "w") as f:
            f.write(output)
        if found is None or code != 0 and found[1] == 0:
            broken.append(name)
            print(f"{name}: did not finish cleanly (exit {code}), see {os.path.relpath(log, ROOT)}")
            print("\n".join(output.splitlines()[-15:]))
            total_failed += 1 if found is None else max(found[1], 1)
            if found:
                total_passed += found[0]
            continue
        passed, failed = found
        cases = failed_cases(output)
        expected = [c for c in cases if (name, c) in listed]
        if failed and len(cases) == failed and len(expected) == failed:
            misses += [(name, c, listed[(name, c)]) for c in expected]
            failed = 0
        total_passed += passed
        total_failed += failed
        print(f"{name}: {passed} passed, {failed} failed, {len(expected) if not failed else 0} listed misses "
              f"({time.time() - start:.0f} s)")
        if failed:
            print("\n".join(line for line in output.splitlines() if "FAIL" in line)[:4000])
        for suite, case in listed:
            if suite == name and case not in cases:
                print(f"{name}: listed miss {case} did not fail this time")
    for suite, case, reason in misses:
        print(f"listed miss: {suite} {case}: {reason}")
    print(f"{total_passed} passed, {total_failed} failed")
    sys.exit(1 if total_failed or broken else 0)


if __name__ == "__main__":
    main()
