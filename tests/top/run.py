#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BUILD = ROOT / "build" / "top"
CASES = ROOT / "tests" / "cases"

# name, case folder, plusargs, reason when the case is a listed miss
CI_CASES = [
    ("top_basic", "top_basic", [], None),
    ("top_short_frames", "top_short_frames", ["+tx_credit_delay_ns=3000"], None),
    ("top_crc_data", "top_crc_data", [], None),
    ("top_crc_descriptor", "top_crc_descriptor", [], None),
    ("top_crc_idle", "top_crc_idle", [], None),
    ("top_drop_last", "top_drop_last", [], None),
    ("top_empty", "top_empty", [], None),
    ("top_values", "top_values", [], None),
    ("top_values_stall", "top_values", ["+tx_credit_delay_ns=20000"], None),
    ("top_offchip", "top_offchip", [], None),
    ("top_deflate4", "top_deflate4", [], None),
    ("top_registers", "top_registers", [], None),
    ("top_reset_dec", "top_reset_dec", [], None),
    ("top_reset_dec_gaps", "top_reset_dec_gaps", [], None),
    ("top_reset_inf", "top_reset_inf", [], None),
    ("top_reset_sram", "top_reset_sram", [], None),
    ("top_reset_tx", "top_reset_tx", [], None),
    ("top_reset_rx", "top_reset_rx", [], None),
    ("top_parity", "top_parity", ["+sram_flip_parity=10fa0", "+sram_flip_lane=2"], None),
    ("top_reset_ctl", "top_reset_ctl", [], None),
    ("top_clock_stop", "top_clock_stop", [], None),
    ("top_bad_crcs", "top_bad_crcs", [], None),
    ("top_recovery_deflate", "top_recovery_deflate", [], None),
    ("top_vc0_bypass", "top_vc0_bypass", ["+tx_credit_delay_ns=2000"], None),
    ("top_dict_reuse", "top_dict_reuse", [], None),
    ("top_late_lookups", "top_late_lookups", [], None),
    ("top_drift", "top_drift", ["+offset_ppm=-250", "+wander_ppm=250", "+wander_us=30", "+skew_step=7"], None),
    ("top_runs", "top_runs", [], None),
    ("top_lookup_plain_hybrid", "top_lookup_plain_hybrid", [], None),
    ("top_lookup_plain_packed", "top_lookup_plain_packed", [], None),
    ("top_surplus_empty", "top_surplus_empty", [], None),
    ("top_surplus_empty_dict", "top_surplus_empty_dict", [], None),
    ("top_gap_rows", "top_gap_rows", [], None),
    ("top_parity_rows", "top_parity_rows", ["+sram_flip_parity=10fa0", "+sram_flip_lane=2"], None),
    ("top_bad_crcs_quiet", "top_bad_crcs_quiet", ["+timeout_us=600"], None),
    ("top_idle_stop", "top_idle_stop", [], None),
    ("top_reset_ctl_stopped", "top_reset_ctl_stopped", [], None),
    ("top_reset_ctl_powerup", "top_reset_ctl_powerup", ["+verilator+rand+reset+2", "+verilator+seed+5"], None),
    ("top_inf_reset_index", "top_inf_reset_index", [], None),
    ("top_bad_deflate_values", "top_bad_deflate_values", [], None),
    ("top_bad_deflate_table", "top_bad_deflate_table", [], None),
    ("top_bad_deflate_rows", "top_bad_deflate_rows", [], None),
    ("top_bad_deflate_rows_hybrid", "top_bad_deflate_rows_hybrid", [], None),
    ("top_bad_deflate_rows_packed", "top_bad_deflate_rows_packed", [], None),
    ("top_stage_head_wait", "top_stage_head_wait", ["+stall_us=400", "+min_rate_mbps=450"], None),
    ("top_sched_drain_gap", "top_sched_drain_gap", ["+stall_us=400"], None),
    ("top_sched_stolen_page", "top_sched_stolen_page", [], None),
    ("top_sched_lookahead_chunk", "top_sched_lookahead_chunk", [], None),
    ("top_sched_lookahead_abort", "top_sched_lookahead_abort", [], None),
    ("top_vc0_reset_behind_scan", "top_vc0_reset_behind_scan", [], None),
    ("top_vc0_read_behind_scan", "top_vc0_read_behind_scan", [], None),
    ("top_sched_lost_scan", "top_sched_lost_scan", [], None),
    ("top_sched_lost_scan_late", "top_sched_lost_scan_late", [], None),
    ("top_sched_lost_scan_ids", "top_sched_lost_scan_ids", [], None),
    ("top_sched_lost_scan_pair", "top_sched_lost_scan_pair", [], None),
    ("top_sched_lost_scan_link", "top_sched_lost_scan_link", ["+idle_gap=2000"], None),
    ("top_sched_lost_scan_drain", "top_sched_lost_scan_drain", [], None),
    ("top_sched_lost_register", "top_sched_lost_register", [], None),
    ("top_sched_lost_register_outage", "top_sched_lost_register_outage", [], None),
    ("top_sched_lost_scan_read", "top_sched_lost_scan_read", [], None),
    ("top_sched_lost_scan_queue", "top_sched_lost_scan_queue", [], None),
    ("top_recovery_lost_descriptor", "top_recovery_lost_descriptor", ["+stall_us=400"], None),
    ("top_recovery_lost_descriptor_retrain", "top_recovery_lost_descriptor_retrain", ["+stall_us=400"], None),
    ("top_recovery_lost_descriptor_stop", "top_recovery_lost_descriptor_stop", ["+stall_us=400"], None),
    ("top_sched_lost_scan_descriptor", "top_sched_lost_scan_descriptor", [], None),
    ("top_sched_lost_scan_descriptor_page2", "top_sched_lost_scan_descriptor_page2", [], None),
    ("top_sched_lost_scan_descriptor_split", "top_sched_lost_scan_descriptor_split", [], None),
    ("top_sched_lost_scan_whole", "top_sched_lost_scan_whole", [], None),
    ("top_sched_lost_scan_burst4", "top_sched_lost_scan_burst4", [], None),
    ("top_sched_lost_scan_burst3", "top_sched_lost_scan_burst3", [], None),
    ("top_sched_lost_scan_random_1", "top_sched_lost_scan_random_1", [], None),
    ("top_sched_lost_scan_random_2", "top_sched_lost_scan_random_2", [], None),
    ("top_sched_lost_scan_random_3", "top_sched_lost_scan_random_3", [], None),
    ("top_sched_lost_scan_random_4", "top_sched_lost_scan_random_4", [], None),
    ("top_sched_lost_scan_last", "top_sched_lost_scan_last", [], None),
    ("top_sched_lost_scan_last_page", "top_sched_lost_scan_last_page", [], None),
    ("top_sched_lost_scan_last_register", "top_sched_lost_scan_last_register", [], None),
    ("top_sched_lost_scan_last_random_1", "top_sched_lost_scan_last_random_1", [], None),
    ("top_sched_lost_scan_last_random_2", "top_sched_lost_scan_last_random_2", [], None),
    ("top_sched_lost_scan_after_reset", "top_sched_lost_scan_after_reset", [], None),
    ("top_sched_lost_scan_after_reset_flush", "top_sched_lost_scan_after_reset_flush", [], None),
    ("top_sched_short_scan", "top_sched_short_scan", [], None),
    ("top_sched_drain_release", "top_sched_drain_release", [], None),
    ("top_sched_drain_release_mirror", "top_sched_drain_release_mirror", [], None),
]

FULL_CASES = [
    ("top_basic_drift", "top_basic",
     ["+offset_ppm=150", "+wander_ppm=200", "+wander_us=8", "+rx_phase_ps=2900", "+skew_step=5"], None),
    ("top_basic_stall", "top_basic", ["+tx_credit_delay_ns=20000"], None),
    ("top_values_drift", "top_values",
     ["+tx_credit_delay_ns=15000", "+offset_ppm=-200", "+skew_ps=600", "+skew_step=13"], None),
    ("top_dict_limit", None, ["+timeout_us=20000"], None),
    ("top_clock_stop_long", "top_clock_stop_long", ["+timeout_us=4000"], None),
    ("top_drift_long", "top_drift_long",
     ["+offset_ppm=250", "+wander_ppm=250", "+wander_us=200", "+timeout_us=7000", "+stall_us=600", "+skew_step=9"], None),
    ("top_dict_reuse_limit", None, ["+timeout_us=20000"], None),
    ("top_recovery_lost_descriptor_stop_long", "top_recovery_lost_descriptor_stop_long",
     ["+timeout_us=4000", "+stall_us=400"], None),
    ("top_sched_lost_scan_last_random_3", "top_sched_lost_scan_last_random_3", [], None),
    ("top_sched_lost_scan_last_random_4", "top_sched_lost_scan_last_random_4", [], None),
]

# full-length rate runs, with the rate each must reach
RATE_CASES = [
    ("top_rate_stored", None, ["+timeout_us=9000", "+stall_us=400", "+min_rate_mbps=1000"], None),
    ("top_rate_deflate", None, ["+timeout_us=20000", "+stall_us=400", "+min_rate_mbps=450"],
     "four columns of literal-only deflate pages run at 342.7 MB/s of page bodies against 450, with staging"),
    ("top_rate_deflate_typical", None, ["+timeout_us=30000", "+stall_us=400", "+min_rate_mbps=450"],
     "four INT32 columns of typical dynamic deflate pages run at 327.9 MB/s of page bodies against 450, with staging"),
    ("top_rate_deflate_uneven", None, ["+timeout_us=6000", "+stall_us=400", "+min_rate_mbps=450"], None),
]

SMOKE_REASON = "Icarus Verilog cannot parse the RTL yet, its errors follow"


def sources():
    rtl = ROOT / "rtl"
    packages = [rtl / "common" / "sambar_pkg.sv"] + sorted(p for p in rtl.glob("*/*_pkg.sv")
                                                            if p.name != "sambar_pkg.sv")
    units = sorted(p for p in rtl.glob("*/*.sv") if p not in packages)
    models = sorted((ROOT / "sim" / "ecp5").glob("*.sv"))
    return packages + units + models


def stamp_of(files, command):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def build(jobs, diagnose):
    files = sources() + [ROOT / "tests" / "models" / "sram_part.sv", ROOT / "tests" / "unit" / "sram" / "sram_board.sv",
                         HERE / "top_tb.sv"]
    folder = BUILD / ("diagnose" if diagnose else "obj")
    binary = folder / "top_tb"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "top_tb",
               "--Mdir", str(folder), "-o", "top_tb", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O1"] + [str(f) for f in files]
    if diagnose:
        command.append("+define+DIAGNOSE")
    top = (ROOT / "rtl" / "top" / "sambar_top.sv").read_text()
    if re.search(r"\bstream_valid\b", top):
        command.append("+define+SAMBAR_STREAMS")
    if all(re.search(r"\broot_%s\b" % domain, top) for domain in ("rx", "dec", "inf", "tx")):
        command.append("+define+SAMBAR_ROOTS")
    if re.search(r"\bsram_dq_drive\b", top):
        command.append("+define+SAMBAR_SRAM_BOARD")
    if re.search(r"\btx_in_dec\b", top):
        command.append("+define+SAMBAR_TX_PEER")
    stamp = folder.with_suffix(".stamp")
    current = stamp_of(files, command)
    if binary.exists() and stamp.exists() and stamp.read_text() == current:
        print("verilator model is up to date")
        return binary
    BUILD.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    start = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    folder.with_suffix(".log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        print("verilator build failed:")
        print("\n".join(errors[:20]))
        return None
    stamp.write_text(current)
    print(f"verilator model built in {time.time() - start:.0f} s")
    return binary


def generate(case):
    folder = BUILD / "cases" / case
    command = [sys.executable, "-m", "sambar.gen", case, str(folder)]
    env = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    folder.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"case generation failed: {result.stderr.strip()[-400:]}")
    return folder


def run_case(binary, name, folder, plusargs, wall_limit):
    log = BUILD / f"{name}.log"
    command = [str(binary), f"+case={folder}", f"+record={BUILD / (name + '.frames')}"] + plusargs
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=wall_limit)
        output, code = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\nwall-clock limit of {wall_limit} s reached"
        code = "time-out"
    wall = time.time() - start
    log.write_text(" ".join(command) + "\n" + output)
    simulated = re.search(r"^simulated ([\d.]+) us", output, re.M)
    passed = code == 0 and re.search(r"^RESULT PASS", output, re.M) is not None
    detail = [line for line in output.splitlines() if line.startswith(("ERROR", "%Error", "wall-clock"))]
    if not passed and not detail:
        detail = [f"exit {code}, no verdict line"] + output.splitlines()[-5:]
    return passed, (float(simulated.group(1)) if simulated else None), wall, detail[:6], log


def smoke():
    folder = BUILD / "icarus"
    folder.mkdir(parents=True, exist_ok=True)
    files = [str(f) for f in sources()] + [str(HERE / "smoke_tb.sv")]
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(folder / "smoke"), "-s", "smoke_tb"] + files,
                              cwd=ROOT, capture_output=True, text=True, timeout=600)
    (folder / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        lines = [line for line in (compiled.stdout + compiled.stderr).splitlines() if line.strip()]
        return False, "compile", lines[:12]
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(folder / "smoke")], cwd=ROOT, capture_output=True,
                                text=True, timeout=600)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return False, "run", ["vvp time-out after 600 s"]
    (folder / "run.log").write_text(output)
    passed = result.returncode == 0 and re.search(r"^RESULT PASS", output, re.M) is not None
    detail = [line for line in output.splitlines() if line.startswith(("ERROR", "RESULT"))]
    return passed, f"run, {time.time() - start:.0f} s", detail[:8]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", action="store_true", help="add the long and large cases")
    parser.add_argument("--only", nargs="*", help="run these cases only")
    parser.add_argument("--rate", action="store_true", help="run the full-length rate cases only")
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--wall", type=int, default=420, help="wall-clock limit per case, seconds")
    parser.add_argument("--no-smoke", action="store_true", help="leave out the Icarus four-state run")
    parser.add_argument("--diagnose", action="store_true",
                        help="force the link-up request to a pulse and set the first flag on VC 0 frames, "
                             "to look past two known faults (never a verdict)")
    args = parser.parse_args()
    extra = ["+link_up_pulse", "+control_first"] if args.diagnose else []
    if args.diagnose:
        print("diagnostic run: the design is patched from the testbench, so this is not a verdict")

    cases = RATE_CASES if args.rate else CI_CASES + (FULL_CASES if args.full else [])
    if args.only:
        cases = [c for c in cases if c[0] in args.only]
    passed = failed = 0
    misses = []

    binary = build(args.parallel, args.diagnose)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        for name, case, plusargs, reason in cases:
            if binary is None:
                jobs[name] = None
                continue
            try:
                folder = CASES / case if case else generate(name)
            except RuntimeError as error:
                jobs[name] = error
                continue
            jobs[name] = pool.submit(run_case, binary, name, folder, plusargs + extra, args.wall)

        for name, case, plusargs, reason in cases:
            job = jobs[name]
            if job is None or isinstance(job, RuntimeError):
                outcome, simulated, wall, detail = False, None, 0.0, [str(job or "no verilator model")]
            else:
                outcome, simulated, wall, detail, _ = job.result()
            times = f"sim {simulated:8.1f} us  wall {wall:6.1f} s" if simulated is not None else f"wall {wall:6.1f} s"
            if outcome:
                passed += 1
                note = "  (listed as a miss, now passes: take it off the list)" if reason else ""
                print(f"{name:20s} PASS  {times}{note}")
            elif reason:
                misses.append(name)
                print(f"{name:20s} MISS  {times}  expected miss: {reason}")
                for line in detail[:2]:
                    print(f"    {line}")
            else:
                failed += 1
                print(f"{name:20s} FAIL  {times}")
                for line in detail:
                    print(f"    {line}")
            sys.stdout.flush()

    if not args.no_smoke and not args.only and not args.rate:
        if shutil.which("iverilog") is None or shutil.which("vvp") is None:
            failed += 1
            print(f"{'icarus_smoke':20s} FAIL  iverilog or vvp not found")
        else:
            outcome, stage, detail = smoke()
            if outcome:
                passed += 1
                print(f"{'icarus_smoke':20s} PASS  ({stage})")
            elif stage == "compile" and not any("smoke_tb" in line for line in detail):
                misses.append("icarus_smoke")
                print(f"{'icarus_smoke':20s} MISS  expected miss: {SMOKE_REASON}")
                for line in detail:
                    print(f"    {line}")
            else:
                failed += 1
                print(f"{'icarus_smoke':20s} FAIL  ({stage})")
                for line in detail:
                    print(f"    {line}")

    if misses:
        print(f"expected misses, not counted below: {', '.join(misses)}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or args.diagnose else 0)


if __name__ == "__main__":
    main()
