#!/usr/bin/env python3
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
BUILD = os.path.join(ROOT, "build", "flow_tests")

# the crossing check must pass a synchronized crossing and fail a bare one
CASES = [
    ("crossing_synchronized", [], 0),
    ("crossing_unsynchronized", ["-D", "UNSYNCHRONIZED"], 1),
]


def run(command, log):
    with open(log, "w") as f:
        return subprocess.run(command, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT, timeout=600).returncode


ROUTE_LOG_GOOD = """Info: Max frequency for clock '$glbnet$clk_dec': 84.10 MHz (FAIL at 90.00 MHz)
Info: Routing complete.
Info: Max frequency for clock '$glbnet$clk_dec': 131.20 MHz (PASS at 90.00 MHz)
"""
ROUTE_LOG_SLOW = ROUTE_LOG_GOOD.replace("131.20 MHz (PASS", "81.20 MHz (FAIL")
ROUTE_LOG_UNROUTED = ROUTE_LOG_GOOD.replace("Info: Routing complete.\n", "")
ROUTE_LOG_HOLD = ROUTE_LOG_GOOD + """Info: 1 Hold/min time violations (showing 10 worst paths):
Info: Hold/min time violation for path 'posedge a' -> 'posedge b':
Info:       hold -0.30 -4.74 Source b_TRELLIS_FF_Q.M
"""
NETLIST = {"modules": {"top": {"ports": {"a": {"direction": "input", "bits": [2]},
                                         "b": {"direction": "output", "bits": [3, 4]}}}}}
PACK_LOG = """Info: Packing IOs..
Info: Device utilisation:
Info: 	              DP16KD:     182/    208    87%
Info: 	        TRELLIS_COMB:   74961/  83640    89%
"""
PACK_LOG_OVERFULL = PACK_LOG.replace("182/    208", "216/    208")
LPF_GOOD = """LOCATE COMP "a" SITE "A2";\nIOBUF PORT "a" IO_TYPE=LVCMOS25;
LOCATE COMP "b[0]" SITE "A3";\nIOBUF PORT "b[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "b[1]" SITE "A4";\nIOBUF PORT "b[1]" IO_TYPE=LVCMOS25;
"""
LPF_MISSING = LPF_GOOD.replace('IOBUF PORT "b[1]" IO_TYPE=LVCMOS25;', "")


def file_checks():
    """Each flow check on a small input it must pass and on one it must fail."""
    cases = []
    for name, text, expected in (("route_log_good", ROUTE_LOG_GOOD, 0), ("route_log_slow", ROUTE_LOG_SLOW, 1),
                                 ("route_log_unrouted", ROUTE_LOG_UNROUTED, 1), ("route_log_hold", ROUTE_LOG_HOLD, 1),
                                 ("route_log_empty", "", 1)):
        path = os.path.join(BUILD, name + ".log")
        open(path, "w").write(text)
        cases.append((name, [sys.executable, "flow/check_log.py", "route", path], expected))
    for name, text, expected in (("pack_log_good", PACK_LOG, 0), ("pack_log_overfull", PACK_LOG_OVERFULL, 1)):
        path = os.path.join(BUILD, name + ".log")
        open(path, "w").write(text)
        cases.append((name, [sys.executable, "flow/check_log.py", "pack", path], expected))
    netlist = os.path.join(BUILD, "ports.json")
    json.dump(NETLIST, open(netlist, "w"))
    for name, text, expected in (("ports_good", LPF_GOOD, 0), ("ports_missing_standard", LPF_MISSING, 1)):
        path = os.path.join(BUILD, name + ".lpf")
        open(path, "w").write(text)
        cases.append((name, [sys.executable, "flow/check_ports.py", netlist, "top", path], expected))
    return cases


# the reset copy check must pass primitive copies and fail copies that synthesis merged
COPY_CASES = [
    ("reset_copies_separate", [], 0),
    ("reset_copies_merged", ["-D", "INFERRED"], 1),
]


def reset_copy_checks():
    cells = os.path.join(BUILD, "ecp5_cells.v")
    cases = []
    for name, defines, expected in COPY_CASES:
        netlist = os.path.join(BUILD, name + ".json")
        synth = ["yosys", "-q", "-p",
                 f"read_slang {' '.join(defines)} {cells} rtl/common/reset_copy.sv tests/flow/reset_copy_case.sv "
                 f"--top reset_copy_case; synth_ecp5 -nowidelut -top reset_copy_case -json {netlist}"]
        check = [sys.executable, "flow/check_reset_copies.py", netlist, "reset_copy_case", "--expect", "8"]
        cases.append((name, [sys.executable, "flow/ecp5_cells.py", cells], synth, check, expected))
    missing = os.path.join(BUILD, "no_such_netlist.json")
    cases.append(("reset_copies_no_netlist", None, None,
                  [sys.executable, "flow/check_reset_copies.py", missing, "reset_copy_case"], 1))
    return cases


def main():
    os.makedirs(BUILD, exist_ok=True)
    results = []
    for name, cells, synth, check, expected in reset_copy_checks():
        problem = None
        if cells and run(cells, os.path.join(BUILD, name + "_cells.log")) != 0:
            problem = "cell list failed"
        elif synth and run(synth, os.path.join(BUILD, name + "_synth.log")) != 0:
            problem = "synthesis failed"
        else:
            code = run(check, os.path.join(BUILD, name + "_check.log"))
            if (code != 0) != bool(expected):
                problem = f"reset copy check exited {code}, expected {'a failure' if expected else 'a pass'}"
        results.append((name, problem))
    for name, command, expected in file_checks():
        code = run(command, os.path.join(BUILD, name + "_check.log"))
        problem = None
        if (code != 0) != bool(expected):
            problem = f"exited {code}, expected {'a failure' if expected else 'a pass'}"
        results.append((name, problem))
    for name, defines, expected in CASES:
        netlist = os.path.join(BUILD, name + ".json")
        report = os.path.join(BUILD, name + "_report.json")
        sources = ["rtl/common/cdc_sync.sv", "tests/flow/crossing_case.sv"]
        synth = ["yosys", "-q", "-p",
                 f"read_slang {' '.join(defines)} {' '.join(sources)} --top crossing_case; "
                 f"synth_ecp5 -nowidelut -top crossing_case -json {netlist}"]
        place = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", netlist,
                 "--out-of-context", "--placer", "static", "--freq", "90", "--ignore-rel-clk",
                 "--report", report, "--detailed-timing-report", "-q"]
        check = [sys.executable, "flow/check_crossings.py", report]
        problem = None
        if run(synth, os.path.join(BUILD, name + "_synth.log")) != 0:
            problem = "synthesis failed"
        elif run(place, os.path.join(BUILD, name + "_pnr.log")) != 0:
            problem = "place and route failed"
        else:
            code = run(check, os.path.join(BUILD, name + "_check.log"))
            if (code != 0) != bool(expected):
                problem = f"crossing check exited {code}, expected {'a failure' if expected else 'a pass'}"
        results.append((name, problem))
    # nextpnr itself must report the hold failure of a real placed and routed case
    name = "hold_violation"
    netlist = os.path.join(BUILD, name + ".json")
    log = os.path.join(BUILD, name + "_pnr.log")
    synth = ["yosys", "-q", "-p", f"read_verilog tests/flow/hold_case.v; synth_ecp5 -top hold_case -json {netlist}"]
    place = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", netlist,
             "--placer", "static", "--freq", "90", "--ignore-rel-clk", "--log", log, "-q"]
    check = [sys.executable, "flow/check_log.py", "route", log]
    problem = None
    if run(synth, os.path.join(BUILD, name + "_synth.log")) != 0:
        problem = "synthesis failed"
    else:
        run(place, os.path.join(BUILD, name + "_stdout.log"))
        if not os.path.exists(log) or "Hold/min time violation" not in open(log).read():
            problem = "nextpnr reported no hold violation"
        elif run(check, os.path.join(BUILD, name + "_check.log")) == 0:
            problem = "the route check passed a log with a hold violation"
    results.append((name, problem))

    for name, problem in results:
        print(f"FAIL {name}: {problem}" if problem else f"PASS {name}")
    failed = sum(1 for _, problem in results if problem)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
