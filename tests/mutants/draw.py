#!/usr/bin/env python3
import argparse
import csv
import os
import random
import sys

from operators import apply, candidates

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TABLE = os.path.join(HERE, "table.csv")
FIELDS = ["id", "file", "line", "operator", "occurrence", "check", "state", "note"]

CHECKS = {
    "rtl/inflate/": "python3 tests/unit/inflate/run.py",
    "rtl/lane/": "python3 tests/unit/lane/run.py",
    "rtl/sched/": "python3 tests/unit/sched/run.py",
    "rtl/pred/": "python3 tests/unit/pack/run.py",
    "rtl/pack/": "python3 tests/unit/pack/run.py",
    "rtl/link/rx_": "python3 tests/unit/link_rx/run.py",
    "rtl/link/link_rx": "python3 tests/unit/link_rx/run.py",
    "rtl/link/tx_": "python3 tests/unit/link_tx/run.py",
    "rtl/link/link_tx": "python3 tests/unit/link_tx/run.py",
    "rtl/link/link_supervisor": "python3 tests/unit/supervisor/run.py",
    "rtl/ctrl/": "python3 tests/unit/ctrl/run.py",
    "rtl/sram/": "python3 tests/unit/sram/run.py",
    "doc/pins.rst": "make build/constraints/sambar_top.lpf",
    "flow/gen_lpf.py": "make build/constraints/sambar_top.lpf",
}

RTL_OPERATORS = {"equal-to-unequal", "unequal-to-equal", "and-to-or", "or-to-and", "less-to-less-equal",
                 "greater-equal-to-greater", "plus-to-minus", "drop-negation", "constant-plus-one"}


def check_for(path):
    for prefix, command in CHECKS.items():
        if path.startswith(prefix):
            return command
    return None


def eligible(path, text):
    stripped = text.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return []
    if path.endswith(".sv"):
        if stripped.startswith(("logic", "input", "output", "parameter", "localparam", "module", "import", "typedef", "`")):
            return []
        return [c for c in candidates(text.split("//")[0]) if c[0] in RTL_OPERATORS]
    if path == "doc/pins.rst":
        return [c for c in candidates(text) if c[0] == "lvds-to-lvcmos"]
    if path == "flow/gen_lpf.py":
        return [c for c in candidates(text) if c[0] == "frequency-halved"]
    return []


def main():
    parser = argparse.ArgumentParser(description="draw planted faults and add them to the table")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--files", nargs="+", required=True, help="files to draw lines from")
    args = parser.parse_args()
    rows = list(csv.DictReader(open(TABLE))) if os.path.exists(TABLE) else []
    taken = {(r["file"], r["line"]) for r in rows}
    pool = []
    for path in args.files:
        if check_for(path) is None:
            sys.exit(f"draw: no check is named for {path}")
        for text in open(os.path.join(ROOT, path)):
            text = text.rstrip("\n")
            if (path, text.strip()) in taken:
                continue
            for operator, occurrence in eligible(path, text):
                if apply(operator, text, occurrence) is not None:
                    pool.append((path, text.strip(), operator, occurrence))
    rng = random.Random(args.seed)
    next_id = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    for path, text, operator, occurrence in rng.sample(pool, min(args.count, len(pool))):
        rows.append(dict(id=f"F{next_id}", file=path, line=text, operator=operator, occurrence=occurrence,
                         check=check_for(path), state="active", note=""))
        print(f"F{next_id}: {path}: {operator} in '{text}'")
        next_id += 1
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, FIELDS)
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
