#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import importlib.util
import os
import re
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build" / "rates"
RUNS = ROOT / "runs" / "rates"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

import cases  # noqa: E402
from sambar.gen import Writer, write_top  # noqa: E402

sys.path.insert(0, str(ROOT / "tests" / "unit"))
import verilator_build  # noqa: E402

spec = importlib.util.spec_from_file_location("top_run", ROOT / "tests" / "top" / "run.py")
top_run = importlib.util.module_from_spec(spec)
spec.loader.exec_module(top_run)

# the top-level testbench sizes its case arrays for CI cases, so a copy with room for 4 MB is built
SIZES = {"WORDS_MAX": "1 << 20", "ITEMS_MAX": "1 << 16", "EXPECT_MAX": "1 << 22"}

# credits held by the bridge between two times, so that the link stalls part of the run
HOLD_FUNCTION = """
    realtime hold_from = 0, hold_until = 0;

    initial begin
        int from_us, length_us;
        if ($value$plusargs("tx_hold_from_us=%d", from_us) && $value$plusargs("tx_hold_us=%d", length_us)) begin
            hold_from = from_us * 1.0e6;
            hold_until = (from_us + length_us) * 1.0e6;
        end
    end

    function automatic void return_tx_credits();
        if ($realtime >= hold_from && $realtime < hold_until) return;
"""


def testbench_copy():
    text = (ROOT / "tests" / "top" / "top_tb.sv").read_text()
    for name, value in SIZES.items():
        text, count = re.subn(r"(localparam int %s\s*=\s*)[^;]+;" % name, r"\g<1>%s;" % value, text)
        if count != 1:
            raise SystemExit(f"top_tb.sv: no single {name} to enlarge")
    text, count = re.subn(r"\n    function automatic void return_tx_credits\(\);\n", HOLD_FUNCTION, text)
    if count != 1:
        raise SystemExit("top_tb.sv: return_tx_credits not found, the credit hold cannot be added")
    path = BUILD / "top_tb.sv"
    BUILD.mkdir(parents=True, exist_ok=True)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)
    return path


def build(jobs):
    """The top-level runner's own build, on the copied testbench and with the probe added."""
    original = top_run.sources
    top_run.sources = lambda: original() + [HERE / "rate_probe.sv"]
    top_run.HERE = testbench_copy().parent
    top_run.BUILD = BUILD / "top"
    binary = top_run.build(jobs, False)
    if binary is None:
        raise SystemExit(f"verilator build failed, see {BUILD / 'top' / 'obj.log'}")
    return binary


def generate(name):
    case = cases.CASES[name]
    folder = BUILD / "cases" / name
    sources = [HERE / "cases.py"] + sorted((ROOT / "model" / "sambar").glob("*.py"))
    digest = hashlib.sha256(name.encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = folder / "stamp"
    if stamp.exists() and stamp.read_text() == digest.hexdigest():
        return folder, int((folder / "page_bytes").read_text())
    folder.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    if case.level == "top":
        built, page_bytes = case.make()
        writer = Writer(name, str(folder))
        writer.command = f"python3 tests/rates/run.py --only {name}"
        write_top(writer, built)
    else:
        page_bytes = cases.write_lane_case(folder / "lane.txt", case.make(), 4000)
    (folder / "page_bytes").write_text(str(page_bytes))
    stamp.write_text(digest.hexdigest())
    return folder, page_bytes


def build_lane():
    binary, problem = verilator_build.build(str(ROOT), str(BUILD / "lane"), "lane_tb", "lane_sim",
                                            str(ROOT / "rtl" / "lane"),
                                            str(ROOT / "tests" / "unit" / "lane" / "lane_tb.sv"))
    if binary is None:
        raise SystemExit(f"lane testbench build failed: {problem}")
    return binary


def run_case(binaries, name, wall_limit):
    case = cases.CASES[name]
    try:
        folder, page_bytes = generate(name)
    except Exception as error:  # noqa: BLE001
        return name, None, f"case generation failed: {error}"
    log = BUILD / f"{name}.log"
    if case.level == "top":
        command = [str(binaries["top"]), f"+case={folder}"] + case.plusargs
    else:
        command = [str(binaries["lane"]), f"+case={folder / 'lane.txt'}"] + case.plusargs
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=wall_limit)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\nwall-clock limit of {wall_limit} s reached"
    wall = time.time() - start
    log.write_text(" ".join(command) + "\n" + output)
    return name, (output, wall, page_bytes), None


def figures(output):
    probe = {}
    rows = cycles = 0
    for line in output.splitlines():
        match = re.match(r"GROUP \d+ (\S+) ok rows (\d+) cycles (\d+)", line)
        if match:
            probe[f"{match.group(1)}.values_per_cycle"] = int(match.group(2)) / int(match.group(3))
            rows += int(match.group(2))
            cycles += int(match.group(3))
            probe["values_per_cycle"] = rows / cycles
            probe["window_us"] = cycles / 90.0
            continue
        if not line.startswith("probe "):
            continue
        fields = line.split()[1:]
        if len(fields) == 2:
            probe[fields[0]] = float(fields[1])
        else:
            unit = fields[0]
            for key, value in zip(fields[1::2], fields[2::2]):
                probe[f"{unit}.{key}"] = float(value)
    return probe


def judge(name, output, page_bytes):
    """Return (verdict, measured lines, failures) against the case's floors."""
    case = cases.CASES[name]
    probe = figures(output)
    failures = []
    passed = re.search(r"^RESULT PASS", output, re.M) is not None
    if not passed:
        failures += [line for line in output.splitlines()
                     if line.startswith(("ERROR", "%Error", "wall-clock", "RESULT", "GROUP")) and "ok rows" not in line][:6]
    if "window_us" not in probe:
        failures.append("no measured figures (the simulation did not finish)")
        return "FAIL", [], failures
    if case.level == "top":
        if probe.get("link.crc_errors", 1) or probe.get("link.gaps", 1):
            failures.append(f"receive link lost frames: {probe.get('link.crc_errors')} CRC errors, "
                            f"{probe.get('link.gaps')} gaps")
        measured_bytes = probe["page_bytes"] if case.counted == "page" else probe["inflated_bytes"]
    else:
        measured_bytes = page_bytes
    if measured_bytes < 4 * cases.MEGABYTE:
        failures.append(f"only {measured_bytes:.0f} bytes of page data measured, below 4 MB")
    lines = []
    for key, floor, unit in case.floors:
        value = probe.get(key)
        if value is None:
            failures.append(f"{key} not reported")
            continue
        ok = value >= floor
        lines.append(f"{key} {value:.4g} {unit} (floor {floor:g}) {'met' if ok else 'MISSED'}")
        if not ok:
            failures.append(f"{key} {value:.4g} below {floor:g} {unit}")
    lines += [f"{key} {value:.4f}" for key, value in probe.items() if key.endswith("values_per_cycle") and "." in key]
    # a listed miss covers missed floors only, never a failing testbench or a lost frame
    floor_misses = [f for f in failures if " below " in f and not f.startswith(("only ", "results.txq_stalled"))]
    if not failures:
        verdict = "PASS"
    elif len(floor_misses) == len(failures):
        verdict = "SLOW"
    else:
        verdict = "FAIL"
    return verdict, lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="run these cases only")
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--wall", type=int, default=3600, help="wall-clock limit per case, seconds")
    args = parser.parse_args()

    names = args.only or list(cases.CASES)
    unknown = [n for n in names if n not in cases.CASES]
    if unknown:
        raise SystemExit(f"unknown cases: {' '.join(unknown)}")
    binaries = {}
    if any(cases.CASES[n].level == "top" for n in names):
        binaries["top"] = build(args.parallel)
    if any(cases.CASES[n].level == "lane" for n in names):
        binaries["lane"] = build_lane()
    RUNS.mkdir(parents=True, exist_ok=True)
    passed = failed = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        jobs = [pool.submit(run_case, binaries, name, args.wall) for name in names]
        for job in concurrent.futures.as_completed(jobs):
            name, result, error = job.result()
            reason = cases.CASES[name].miss
            if error:
                verdict, lines, failures, wall, output = "FAIL", [], [error], 0.0, ""
            else:
                output, wall, page_bytes = result
                verdict, lines, failures = judge(name, output, page_bytes)
            if verdict == "PASS":
                passed += 1
                label = "PASS" + ("  (listed as a miss, now passes)" if reason else "")
            elif reason and verdict == "SLOW":
                missed += 1
                label = f"MISS  expected miss: {reason}"
            else:
                failed += 1
                label = "FAIL"
            simulated = re.search(r"^simulated ([\d.]+) us", output, re.M)
            times = f"sim {float(simulated.group(1)):9.1f} us  wall {wall:7.1f} s" if simulated else f"wall {wall:7.1f} s"
            print(f"{name:18s} {label.split('  ')[0]:5s} {times}  {label[6:] if '  ' in label else ''}".rstrip())
            for line in lines + failures:
                print(f"    {line}")
            record = [f"written by python3 tests/rates/run.py on {time.strftime('%Y-%m-%d', time.gmtime())}",
                      f"case {name}: {cases.CASES[name].text}", f"verdict {label}", times]
            record += lines + failures
            record += [line for line in output.splitlines() if line.startswith(("probe ", "row group", "transmit", "link up", "simulated", "RESULT", "GROUP", "SUMMARY"))][:80]
            (RUNS / f"{name}.txt").write_text("\n".join(record) + "\n")
            sys.stdout.flush()
    print(f"{passed} passed, {failed} failed, {missed} listed misses")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
