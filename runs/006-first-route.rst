First routes
============

Run 11 routed the tree of run 10 (RTL at 3b04d1c). Global routing with the
kit's 25% adjustment on every layer left 42 gcell edges over their adjusted
capacity, by 42 tracks in all, 41 of them on M6 at y = 80 um over the
projection banks P2 and P3, where M2 and M4 are blocked.

M6 and M7 now keep 10% of their tracks back instead, and the first global
route ends without overflow. The first fill failed on the LVT rows
(``DPL-0050 No fillers found for LVTN``), so the fill list holds the fillers
and decaps of all three flavours. Detailed routing took 30 s on 8 threads and
left 4 markers::

   violation type: Metal Spacing
       srcs: net:_018238_ inst:u_beam.u_ev_bank0.u_macro
       bbox = (18.8560, 99.6000) - (18.8800, 99.6480) on Layer M4

Each was the wire into the lowest pin of a stacked bank (``rd_out[0]``, 48 nm
above its edge) against the M4 obstruction of the bank below it, at E1, E4
and P1. The floorplan now leaves 0.48 um between stacked banks, and run 12
routed with no marker.

Setup on the extracted wires missed by 10.7 ps in the south arm's first lane
group. Two ECO rounds of repair on the extracted wires gained nothing, also
with the area price raised to 20% a percent of period. Room was not short
(10,020 µm² free), but the further steps gained less than they cost (log lines
in ``tools/log_excerpts.rst``).

Run 12 also took the synthesis change that keeps the reset synchronizers
whole. With it the synthesis estimate misses the clock by 124 ps instead of
64 ps, synthesis stops aiming at the clock, and the lane adders
come out as ripple chains of 13 FAx1 carries. Placement went from -13.0 to
-39.7 ps and the routed layout from -10.7 to -26.6 ps, all on lane paths from
the rotated element to the accumulators and holding registers. Synthesis at
high effort gives the same netlist, and repair at the layout tool's high
effort after the tree reached -29.2 ps (from -30.3) in three times the time.

.. table:: Slow corner, functional mode (hold: worst of both corners and modes)

   ======  ===========  ==============  =================  =========  ======  ===========
   run     stage        WNS (ps)        TNS (ps)           hold (ps)  DRC     overflow
   ======  ===========  ==============  =================  =========  ======  ===========
   11      global       -13.2           -307.8             -3.7       .       0
   11      repaired     -11.6           -296.0             10.0       .       0
   11      routed       -10.7           -77.3              8.0        4       .
   11      ECO          -10.8           -76.9              10.0       4       .
   12      placed       -39.7           -7,681.9           -5.0       .       .
   12      tree         -30.3           -4,950.4           8.3        .       .
   12      routed       -26.6           -3,852.2           7.8        0       0
   ======  ===========  ==============  =================  =========  ======  ===========

The skew check on run 12's extracted layout read 37.4 ps at SS and 24.1 ps at
FF. The incremental global route after repair left 2 edges over their
adjusted capacity, with free tracks, which the router then used.
