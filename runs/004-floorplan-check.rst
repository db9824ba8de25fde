Floorplan check
===============

``scripts/check_floorplan.py`` was run on the placement of run 4 and passed
every item: starting utilization of the L (62.7%), the empty northeast quarter
with its placement blockage and its routing blockages on M1 to M9, pin edges,
17 macros in N or FN orientation inside the L, 2 um halos free of rows, routing
layers M2 to M7 with supply pins on M8 and M9, and 17 chains traced from
scan_in to scan_out (16 of 1,071 to 1,081 flops on clk_core, one of 135 on
clk_fab, none ending on a synchronizer's first stage, all 17,421 scan flops in
a chain).

To see it fail, ev_data[5] was moved in a copy of the placed DEF from the west
edge to (120, 0) on the south edge. The check then stopped with exit code 1::

   FAIL pin sides: ev_data[5] off the west edge of the hub
   1 of the checks failed

Its first version also failed on the real placement. Floating-point sums put
T3, P2 and P3 a rounding error into the quarter, and a chain stopped at a clock
inverter that repair had put on its last net. Overlaps are now taken with 10 nm
of slack and chains are followed through clock inverters as well. The check
does not yet look at routed wires, which the flow does not make so far.
