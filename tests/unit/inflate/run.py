#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import verilator_build

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
BUILD = os.path.join(ROOT, "build", "unit_inflate")
RTL = os.path.join(ROOT, "rtl", "inflate")
TOP = "inflate_tb"
RATE_FLOOR = 1.0
WAIT_CEILING = 0.01

CASES = [
    ("empty", "empty", {}),
    ("stored_alignment", "stored", {}),
    ("stored_stalls", "stored", {"in_gap": 30, "out_gap": 40, "seed": 3}),
    ("copies", "copies", {}),
    ("copies_stalls", "copies", {"in_gap": 20, "out_gap": 50, "seed": 4}),
    ("copies_short_beats", "copies", {"short": 1, "seed": 5}),
    ("fixed", "fixed", {}),
    ("dynamic", "dynamic", {}),
    ("dynamic_stalls", "dynamic", {"in_gap": 40, "out_gap": 30, "seed": 6}),
    ("huffman_only", "huffman", {}),
    ("pairs", "pairs", {}),
    ("pairs_short_beats_stalls", "pairs", {"short": 1, "in_gap": 20, "out_gap": 30, "seed": 11}),
    ("mixed_blocks", "mixed", {}),
    ("mixed_short_beats_stalls", "mixed", {"short": 1, "in_gap": 25, "out_gap": 25, "seed": 7}),
    ("malformed", "malformed", {}),
    ("malformed_stalls", "malformed", {"short": 1, "in_gap": 30, "out_gap": 60, "seed": 8}),
    ("reset_mid_page", "reset", {"reset_at": 3000}),
    ("reset_output_stalled", "reset", {"reset_at": 2500, "out_gap": 90, "seed": 9}),
    ("rate_huffman_only", "rate_huffman", {"rate": 1}),
    ("rate_fixed", "rate_fixed", {"rate": 1}),
    ("rate_dynamic", "rate_dynamic", {"rate": 1}),
    ("rate_stored", "rate_stored", {"rate": 1}),
    ("rate_clustered", "rate_clustered", {"rate": 1}),
    ("rate_clustered_high", "rate_clustered_high", {"rate": 1}),
    ("rate_clustered_240", "rate_clustered_240", {"rate": 1}),
    ("rate_skewed", "rate_skewed", {"rate": 1}),
    ("rate_int32", "rate_int32", {"rate": 1}),
]


def build(unit):
    return verilator_build.build(ROOT, BUILD, TOP, "inflate_sim", unit, os.path.join(HERE, "inflate_tb.sv"))


def run_case(binary, case_dir, name, file, options, timeout):
    path = os.path.join(case_dir, file + ".txt")
    if not os.path.exists(path):
        return False, f"case file {os.path.relpath(path, ROOT)} missing", []
    args = [binary, f"+case={path}"]
    for key, value in options.items():
        if key != "rate":
            args.append(f"+{key}={value}")
    log = os.path.join(BUILD, "logs", name + ".log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    try:
        result = subprocess.run(args, cwd=BUILD, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        code = None
    with open(log, "w") as f:
        f.write(output)
    lines = output.splitlines()
    if code is None:
        return False, f"timed out after {timeout} s", []
    summary = [line for line in lines if line.startswith("SUMMARY ")]
    result_line = [line for line in lines if line.startswith("RESULT ")]
    if code != 0 or not summary or not result_line:
        return False, f"simulation ended without a result (exit {code}), see {os.path.relpath(log, ROOT)}", []
    failures = [line for line in lines
                if line.startswith("ERROR") or line.startswith("PAGE ") and " FAIL: " in line]
    rates = []
    for line in lines:
        match = re.match(r"PAGE \d+ (\S+) ok bytes (\d+) cycles (\d+) waits (\d+)", line)
        if match:
            rates.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
    fields = dict(re.findall(r"(\w+) (\d+)", summary[-1]))
    expected_ok = int(fields["pages"]) - int(fields["dropped"])
    if result_line[-1] != "RESULT PASS" or failures or int(fields["ok"]) != expected_ok:
        detail = failures[0] if failures else summary[-1]
        more = f" (+{len(failures) - 1} more)" if len(failures) > 1 else ""
        return False, detail + more, rates
    if options.get("rate"):
        total_bytes = sum(r[1] for r in rates)
        total_cycles = sum(r[2] for r in rates)
        total_waits = sum(r[3] for r in rates)
        rate = total_bytes / total_cycles
        note = f"{rate:.3f} bytes per active cycle ({total_bytes} bytes in {total_cycles} cycles, " \
               f"{total_waits} symbol cycles waiting on input)"
        if rate < RATE_FLOOR:
            return False, f"{note}, below {RATE_FLOOR:.1f}", rates
        if total_waits > WAIT_CEILING * total_cycles:
            return False, f"{note}, above {WAIT_CEILING:.0%} of the cycles", rates
        return True, note, rates
    return True, f"{fields['ok']} pages" + (f", {fields['dropped']} dropped by reset" if int(fields["dropped"]) else ""), rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", action="store_true", help="add the 256 KB rate streams")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "inflate"),
                        help="case folder")
    parser.add_argument("--only", nargs="*", help="run these cases")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--rtl", default=RTL, help="engine sources, for runs on a modified copy")
    parser.add_argument("--build", help="build folder")
    args = parser.parse_args()
    global BUILD
    if args.build:
        BUILD = os.path.abspath(args.build)

    start = time.time()
    selected = [case for case in CASES if not args.only or case[0] in args.only]
    jobs = [(name, args.cases, file, options, 120) for name, file, options in selected]
    if args.full:
        full_dir = os.path.join(BUILD, "full")
        generator = os.path.join(HERE, "gen_cases.py")
        fresh = os.path.exists(os.path.join(full_dir, "rate_stored.txt")) and \
            os.path.getmtime(os.path.join(full_dir, "rate_stored.txt")) > os.path.getmtime(generator)
        if not fresh:
            subprocess.run([sys.executable, generator, "--full", "--out", full_dir],
                           check=True, capture_output=True)
        for name, file, options in selected:
            if options.get("rate"):
                jobs.append((name + "_256k", full_dir, file, options, 900))

    binary, problem = build(os.path.abspath(args.rtl))
    passed = failed = 0
    if binary is None:
        for job in jobs:
            print(f"{job[0]}: FAIL could not run, {problem}")
            failed += 1
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run_case, binary, case_dir, name, file, options, timeout)
                       for name, case_dir, file, options, timeout in jobs]
            for (name, *_), future in zip(jobs, futures):
                ok, detail, _ = future.result()
                print(f"{name}: {'ok' if ok else 'FAIL'} {detail}", flush=True)
                passed += ok
                failed += not ok
    print(f"elapsed {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
