Synthesis effort
================

Synthesis at its high effort was tried against the default effort on the same
RTL (f688cea, 29 lanes) and the same flow, both on 4 threads, to see whether the extra run time
buys placed slack. It does not here: synthesis rated its high-effort build
31.4% worse and kept the medium-effort netlist, byte for byte (log lines in
``tools/log_excerpts.rst``).

.. table:: Placement at 29 lanes, slow corner with 5% variation

   =======  ======  ==========  ========  ========  =========  ===============
   effort   cells   synthesis   WNS (ps)  TNS (ps)  hold (ps)  design area
   =======  ======  ==========  ========  ========  =========  ===============
   medium   96,234  18 s        -0.1      -0.1      -5.2       24,081 um2
   high     96,234  67 s        -0.1      -0.1      -5.2       24,081 um2
   =======  ======  ==========  ========  ========  =========  ===============

The flow keeps the medium effort. The worst placed path is one lane's
accumulator carry, 28 gates over 34 um, with 557 ps of logic against 27 ps of
wire::

   Startpoint: u_beam.u_arm_west.g_group[0].u_group.rotated_q[34]
   Endpoint: u_beam.u_arm_west.g_group[0].u_group.g_lane[7].u_lane.acc_i[20]
   -0.1   slack (VIOLATED)

The synthesis estimate still misses the clock by 66 ps on the reset gating of
ev_ready (``u_core_reset.stages[2]`` to ``ev_ready``), which placement closes
with 300 ps of output delay. Placement reads the clocks as ideal, so skew,
clock-path variation and hold are judged only after the clock tree.

The L measures 274.752 x 181.440 um in its bounding box and 37,388 um2 in
itself. Its cells at the start of placement, counted as scan flops, take
14,762 um2 and the macros 8,667 um2, which is 62.7% of the L. SLVT cells are
17% of the placed cells.
