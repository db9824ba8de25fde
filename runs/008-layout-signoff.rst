Layout sign-off checks
======================

The first complete layout (run 14, at de7f78e) went through make final, gds
and views, and then through the sign-off checks on slack, electrical limits,
clocks, routing, placement, macros and the grid. The ECO stage ran one round,
which moved the worst setup slack from -11.6 to -11.4 ps and the summed
negative slack from -534 to -537 ps, and stopped there.

.. table:: Sign-off on run 14

   ==========  ======  ===============================================================
   check       result  figure
   ==========  ======  ===============================================================
   placement   pass    106,654 cells, 15,640 um2 of cells, 49.1% of the bounding core
   macros      pass    23 of 23 items
   electrical  pass    13 of 13 items
   routing     pass    0 router violations, 581,636 um of wire, 1,027,355 vias
   grid        fail    189,408 supply pins on no net
   slack       fail    setup -5.8 ps at func/SS, 32 of 36,059 endpoints, -68.4 ps in all
   clocks      fail    port skew 37.6 ps at func/SS against 35.45 ps, 2 of 173 registers
   ==========  ======  ===============================================================

Hold passed in both modes at every corner, by 9.8 ps at the least (func/FF).
Setup slack was 128.7 ps at TT and 179.7 ps at FF. Sign-off reads the worst
setup slack 5.6 ps better than the flow's own extraction (-11.4 ps), and its
failing paths are the lane paths of record 007::

   fail setup/func/SS: -0.005826 ns (at least 0),
   u_beam.u_arm_south.g_group[1].u_group.rotated_i[0]$_SDFFE_PP0P_/QN to
   u_beam.u_arm_south.g_group[1].u_group.g_lane[3].u_lane.acc_i[20]$_SDFFE_PP0P_/D

The grid failure was the fill and the 18 SRAM clock buffers::

   fail pins: 189408 supply pins are on no net of their kind: FILLER_0_1012/VDD, ...

The power grid stage's supply rules do not travel in DEF, so every later stage
now sets them again and runs global_connect before it saves.

The clock failure came from two scan chain ends on lane accumulators::

   fail port_skew/func/SS/clk_core: 0.037642 ns (at most 0.03545),
   u_beam.u_arm_south.g_group[1].u_group.g_lane[5].u_lane.acc_q[17]$_SDFFE_PP0P_/CLK
   at 0.287, mean 0.2493; 2 of 173 port registers over

The scan stage now brings a flop that is neither behind a late lane gate nor a
synchronizer stage to each end of every chain. The clock checks took 25
minutes of the run, most of it in the constraint audit at SS.
