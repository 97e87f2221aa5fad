#!/usr/bin/env python3
import re
import sys


def known_overfull():
    """Resources listed in tests/known_misses.txt as device misses, with their reasons."""
    listed = {}
    path = __file__.rsplit("/flow/", 1)[0] + "/tests/known_misses.txt"
    for line in open(path):
        fields = line.split(None, 2)
        if len(fields) == 3 and fields[0] == "device":
            listed[fields[1]] = fields[2].strip()
    return listed


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("pack", "route"):
        print("usage: check_log.py pack|route NEXTPNR.log", file=sys.stderr)
        sys.exit(2)
    stage, path = sys.argv[1:]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_log: {error}", file=sys.stderr)
        sys.exit(1)
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if stage == "pack":
        if "Packing IOs" not in text and "Packing" not in text:
            errors.append("no packing step in the log")
        if "Device utilisation" not in text:
            errors.append("no utilisation report in the log")
        else:
            report = text[text.index("Device utilisation"):]
            overfull = known_overfull()
            for name, used, total in re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", report, re.M):
                if int(used) <= int(total):
                    continue
                line = f"{name} {used} of {total} ({100 * int(used) // int(total)} %) exceeds the device"
                if name in overfull:
                    print(f"check_log: listed miss: {line}: {overfull[name]}")
                else:
                    errors.append(line)
    else:
        # the placer prints an estimate first, so only the report after routing counts
        routed = text.rfind("Routing complete")
        clocks = re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)",
                            text[routed:] if routed >= 0 else "")
        if not clocks:
            errors.append("no clock frequency report in the log")
        for name, achieved, verdict, target in clocks:
            print(f"check_log: {name}: {achieved} MHz against {target} MHz, {verdict}")
            if verdict != "PASS":
                errors.append(f"clock {name} fails: {achieved} MHz against {target} MHz")
        if routed < 0:
            errors.append("routing did not complete")

        # nextpnr prints the hold summary only when a hold path fails, and then stops with an error
        holds = re.findall(r"(\d+) Hold/min time violations", text)
        paths = re.findall(r"Hold/min time violation for (?:path|clock) '([^']+)'", text)
        if holds or paths:
            count = max([int(n) for n in holds] + [len(set(paths))])
            print(f"check_log: hold: {count} violations")
            errors.append(f"{count} hold violations")
        elif routed >= 0:
            print("check_log: hold: no violation reported")
    for error in errors:
        print(f"check_log: {error}", file=sys.stderr)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
