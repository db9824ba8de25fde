Scan enable repair and the skew left over
=========================================

Run 16 (at 0ef4152) repaired the scan enable's tree in every stage after the
clock tree, with 20% of each limit in hand. Sign-off's electrical check then
passed, and with it the grid, placement, macros and slack in every mode and
corner but func/SS::

   PASS  electrical   13 of 13 items passed, 702 s
   fail setup/func/SS: -0.010217 ns (at least 0),
   u_beam.u_arm_south.g_group[1].u_group.rotated_q[17]$_SDFFE_PP0P_/QN to
   u_beam.u_arm_south.g_group[1].u_group.g_lane[5].u_lane.acc_i[20]$_SDFFE_PP0P_/D;
   79 of 36059 endpoints miss, by 0.254 ns in all

The own skew check fails at SS on runs 15 and 16, which the chain order of
record 009 placed differently from run 14::

   skew-check FAIL: SS skew 63.9 ps (limit 60), insertion 243.8 to 307.7 ps
   skew-check PASS: TT skew 46.4 ps (limit 60)
   skew-check PASS: FF skew 39.2 ps (limit 60)

The latest pins are the lane registers, 45 ps late on purpose (record 007).
The earliest are 377 registers below 250 ps, the landing and skid registers of
the coefficient banks T0 and T1 on the north edge, which the routed wires made
about 9 ps earlier than the tree builder's estimate. With one lane buffer
instead of two (``CTS_LATE_BUFFERS``) the skew would be about 51 ps and the
lane paths about 13 ps further from setup, so no setting of the lane delay
meets both targets on this netlist. Both stay open until synthesis builds
faster lane adders (record 006).

.. table:: Run 16, routed and extracted

   ==========================  ===============  ==================
   figure                      flow             sign-off
   ==========================  ===============  ==================
   setup WNS, func/SS          -17.0 ps         -10.2 ps
   setup TNS, func/SS          -1,086.1 ps      -254 ps, 79 ends
   setup WNS, func/FF          174.4 ps         .
   hold WNS, func/FF           10.0 ps          met
   hold WNS, func/SS           23.3 ps          met
   core clock skew SS/TT/FF    63.9/46.4/39.2   .
   port skew, worst            .                pass (clocks 16 of 16)
   router markers              0                0, no opens or shorts
   global route overflow       0                .
   design area                 24,418 um2       .
   L utilization, start/end    62.2% / 65.2%    .
   SLVT share                  19.9%            .
   ==========================  ===============  ==================

Of the seven sign-off checks run, six passed and slack failed on func/SS alone.
Hold was met by 9.7 ps at the least.
