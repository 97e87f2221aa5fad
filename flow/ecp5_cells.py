#!/usr/bin/env python3
import re
import subprocess
import sys

CELLS = ["EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DELAYF", "IDDRX2F", "ODDRX2F", "ODDRX1F"]

# flip-flops are declared on one line each in the library's flip-flop file
FLIP_FLOPS = ["FD1S3AY"]
# I/O registers and buffers are mapped by synth_ecp5 itself, so only their ports are declared
MAPPED = ["OFS1P3DX", "OFS1P3BX", "IFS1P3DX", "BB"]


def main():
    if len(sys.argv) != 2:
        print("usage: ecp5_cells.py OUT.v", file=sys.stderr)
        sys.exit(2)
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    text = open(f"{share}/ecp5/cells_bb.v").read()
    out = []
    for cell in CELLS:
        match = re.search(rf"^module {cell}\(.*?^endmodule", text, re.S | re.M)
        if not match:
            print(f"ecp5_cells: {cell} not found in the installed cell library", file=sys.stderr)
            sys.exit(1)
        out.append("(* blackbox *)\n" + match.group(0))
    text = open(f"{share}/ecp5/cells_ff.vh").read()
    for cell in FLIP_FLOPS:
        match = re.search(rf"^module {cell}(\(.*?\);) *(parameter [^;]*;)", text, re.M)
        if not match:
            print(f"ecp5_cells: {cell} not found in the installed flip-flop library", file=sys.stderr)
            sys.exit(1)
        out.append(f"(* blackbox *)\nmodule {cell}{match.group(1)}\n    {match.group(2)}\nendmodule")
    mapped = open(f"{share}/ecp5/cells_ff.vh").read() + open(f"{share}/ecp5/cells_io.vh").read()
    for cell in MAPPED:
        match = re.search(rf"^module {cell}\s*\(.*?\);", mapped, re.S | re.M)
        if not match:
            print(f"ecp5_cells: {cell} not found in the installed cell library", file=sys.stderr)
            sys.exit(1)
        header = re.sub(r"\(\*.*?\*\)", "", match.group(0))
        out.append("(* blackbox *)\n" + header + "\nendmodule")
    open(sys.argv[1], "w").write("\n\n".join(out) + "\n")


if __name__ == "__main__":
    main()
