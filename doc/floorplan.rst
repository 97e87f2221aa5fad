Floorplan
=========

The LFE5U-85F has four rows of 52 block RAMs. In nextpnr's grid of 126 by
95 tiles they sit at rows 22, 46, 70 and 82, and each row is split at its
centre (column 62) into two halves of 26. An inflate engine needs 17 block
RAMs (16 for its window and one for its literal table), so one half row
holds one engine with room for the scheduler's input FIFO beside it.

``flow/floorplan.py`` runs in nextpnr before placement. It creates one
rectangular region per engine and constrains every cell of the engine, and
every cell of the engine's port in the scheduler, to it. The port goes with
the engine because the copy unit takes the port's ready without a register
and fans it out to the window RAM enables.

======  ===========  ===========  ======================
Engine  Columns      Rows         Block RAM row
======  ===========  ===========  ======================
0       2 to 62      2 to 34      22, left half
1       63 to 124    2 to 34      22, right half
2       2 to 62      35 to 58     46, left half
3       63 to 124    35 to 58     46, right half
4       2 to 62      59 to 76     70, left half
5       63 to 124    59 to 76     70, right half
======  ===========  ===========  ======================

The bottom row of block RAMs is left to the lanes' dictionaries and run
FIFOs and the packer's skew FIFOs. Every other unit is placed freely. Link
receive settles at the left edge and link transmit at the right, beside
their pins in banks 6 and 7 and in bank 3. A region only binds the cells
constrained to it, so the dec domain's units can fill the space between
the engines.

On the netlist of commit e6baa9a and seed 1, a placement with no regions
ended with 19 % more wire length than one with these regions (519,219
against 436,430 in nextpnr's estimate), and router2 left more wires
overused after the same number of iterations. Keeping the engine ports out
of the regions gave 454,312.
