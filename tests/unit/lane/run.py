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
BUILD = os.path.join(ROOT, "build", "unit_lane")
RTL = os.path.join(ROOT, "rtl", "lane")
TOP = "lane_tb"
STALLS = {"pg_gap": 30, "row_gap": 50, "short": 1}

CASES = [
    ("bit_packed_example", "bit_packed_example", {}),
    ("widths_lsb", "widths_lsb", {}),
    ("widths_msb", "widths_msb", {}),
    ("widths_msb_stalls", "widths_msb", dict(STALLS, seed=2)),
    ("hybrid_widths", "hybrid_widths", {}),
    ("hybrid_widths_stalls", "hybrid_widths", dict(STALLS, seed=3)),
    ("rle_single_values", "rle_single_values", {}),
    ("runs_32bit", "runs_32bit", {}),
    ("long_headers", "long_headers", {"rate": 1}),
    ("long_headers_stalls", "long_headers", dict(STALLS, seed=4)),
    ("many_runs", "many_runs", {}),
    ("many_runs_stalls", "many_runs", dict(STALLS, seed=11)),
    ("long_packed_runs", "long_packed_runs", {}),
    ("long_packed_runs_stalls", "long_packed_runs", dict(STALLS, seed=12)),
    ("empty_pages", "empty_pages", {}),
    ("empty_pages_stalls", "empty_pages", dict(STALLS, seed=5)),
    ("empty_page_after_rows", "empty_page_after_rows", {}),
    ("surplus_groups_empty_page", "surplus_groups_empty_page", {}),
    ("surplus_groups_empty_page_stalls", "surplus_groups_empty_page", dict(STALLS, seed=14)),
    ("pyarrow_pages", "pyarrow_pages", {}),
    ("inflated_bodies", "inflated_bodies", {"short": 1, "seed": 6}),
    ("dictionary_2048", "dictionary_2048", {}),
    ("dictionary_2048_stalls", "dictionary_2048", {"row_gap": 70, "pg_gap": 10, "seed": 7}),
    ("dictionary_2049", "dictionary_2049", {}),
    ("dictionary_index_range", "dictionary_index_range", {}),
    ("dictionary_reload", "dictionary_reload", {}),
    ("dictionary_index_width", "dictionary_index_width", {}),
    ("rows_first_row_gap", "rows_first_row_gap", {}),
    ("rows_page_index_gap", "rows_page_index_gap", {}),
    ("rows_page_index_wrong", "rows_page_index_wrong", {}),
    ("rows_first_row_below", "rows_first_row_below", {}),
    ("rows_foreign_row_group", "rows_foreign_row_group", {}),
    ("rows_descriptor_width0", "rows_descriptor_width0", {}),
    ("rows_descriptor_width33", "rows_descriptor_width33", {}),
    ("rows_descriptor_encoding3", "rows_descriptor_encoding3", {}),
    ("rows_descriptor_kind2", "rows_descriptor_kind2", {}),
    ("rows_missing_dictionary", "rows_missing_dictionary", {}),
    ("rows_stale_dictionary", "rows_stale_dictionary", {}),
    ("rows_chunk_abort", "rows_chunk_abort", {}),
    ("rows_chunk_abort_stalls", "rows_chunk_abort", dict(STALLS, seed=8)),
    ("rows_failed_page_cut", "rows_failed_page_cut", {}),
    ("rows_failed_page_whole", "rows_failed_page_whole", {}),
    ("rows_cut_page_status", "rows_cut_page_status", {}),
    ("rows_cut_page_status_stalls", "rows_cut_page_status", dict(STALLS, seed=15)),
    ("rows_cut_page_status_engine", "rows_cut_page_status", {"engine": 1, "seed": 19}),
    ("rows_cut_delivered", "rows_cut_delivered", {}),
    ("rows_cut_delivered_short", "rows_cut_delivered", {"short": 1, "seed": 16}),
    ("rows_cut_delivered_engine", "rows_cut_delivered", {"engine": 1, "seed": 17}),
    ("rows_cut_delivered_engine_stalls", "rows_cut_delivered", {"engine": 1, "pg_gap": 30, "row_gap": 50, "seed": 18}),
    ("rows_not_multiple_of_4", "rows_not_multiple_of_4", {}),
    ("rows_not_multiple_of_4_stalls", "rows_not_multiple_of_4", dict(STALLS, seed=9)),
    ("rows_zero", "rows_zero", {}),
    ("rows_beyond_count", "rows_beyond_count", {}),
    ("rows_malformed_body", "rows_malformed_body", {}),
    ("rate_width6", "rate_width6", {"rate": 1}),
    ("rate_width8", "rate_width8", {"rate": 1}),
    ("rate_width17", "rate_width17", {"rate": 1}),
    ("rate_width32", "rate_width32", {"rate": 1}),
    ("rate_pages", "rate_pages", {"rate": 1}),
    ("payload_page_ends", "payload_page_ends", {}),
    ("payload_page_ends_stalls", "payload_page_ends", dict(STALLS, seed=13)),
    ("reset_mid_group", "reset", {"reset_at": 400, "row_gap": 50, "seed": 10}),
    ("reset_dictionary_load", "reset_dictionary", {"reset_at": 150}),
]


def build(unit):
    return verilator_build.build(ROOT, BUILD, TOP, "lane_sim", unit, os.path.join(HERE, "lane_tb.sv"))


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
                if line.startswith("ERROR") or line.startswith("GROUP ") and " FAIL: " in line]
    rates = []
    for line in lines:
        match = re.match(r"GROUP \d+ (\S+) ok rows (\d+) cycles (\d+) floor (\d+)", line)
        if match:
            rates.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)) / 1000))
    fields = dict(re.findall(r"(\w+) (\d+)", summary[-1]))
    expected_ok = int(fields["groups"]) - int(fields["dropped"])
    if result_line[-1] != "RESULT PASS" or failures or int(fields["ok"]) != expected_ok:
        detail = failures[0] if failures else summary[-1]
        more = f" (+{len(failures) - 1} more)" if len(failures) > 1 else ""
        return False, detail + more, rates
    if options.get("rate"):
        measured = [(label, rows / cycles, floor) for label, rows, cycles, floor in rates if floor > 0]
        if not measured:
            return False, "no row group with a rate floor", rates
        low = any(rate < floor for _, rate, floor in measured)
        note = ", ".join(f"{label} {rate:.3f}" for label, rate, _ in measured) + " values per cycle"
        if low:
            return False, f"{note}, floor {measured[0][2]:.1f}", rates
        return True, note, rates
    return True, f"{fields['ok']} row groups" + (f", {fields['dropped']} dropped by reset" if int(fields["dropped"]) else ""), rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "lane"),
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
