r01: first placement on the plan's outline
==========================================

The first full-size netlist (50,420 cells at eight lanes) was placed on the
plan's L of 4.85 mm2 (box about 2,800 x 2,330 um) with the line-buffer stack
100 um east of the inner corner.

Global route overflowed by 19,222 along the west side of the line-buffer stack,
where the 256 line bits, the hub's buffer write data and the stack's own pins
met in one channel. Worst setup slack was -0.151 ns, on the read capture of
line-buffer bank 3, whose capture register sat 185 um from the macro.

Fix for r02: the stack was moved to 200 um east of the inner corner, which
gives the corridor that the floorplan rules ask for.

Unchecked: utilization (35%, the outline was not yet sized to the measured
cells), detailed routing, hold after the clock tree.
