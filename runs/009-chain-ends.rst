Chain ends and the scan enable tree
===================================

Run 15 (at 72381f2) took the supply connection of record 008 and the new scan
chain ends. Its sign-off checks passed the grid, the clocks and the routing,
and the port skew at func/SS fell from 37.6 to 9.8 ps::

   PASS  clocks       16 of 16 items passed, 1704 s
   port_skew/func/SS/clk_core: 0.0097556 ns (at most 0.03545),
   u_transform.u_coef_bank0.u_landing.skid[18]$_DFFE_PP_/CLK at 0.2353, mean 0.2451

The new chain order moved the placement, and two checks came out worse than in
run 14. The scan enable's tree had an INVx1 driving 11 loads over 50 um, which
sign-off read at 389 ps against the slew limit of 320 ps::

   fail slew/func/SS: 11 pins over; worst rebuffer674/A 0.389 ns (at most 0.32)

The flow's own estimate read that net under the limit. scan_en is held by
case analysis in both modes, so only the placement stage, which lifts the case,
ever repaired its tree. The clock tree, routing and ECO stages now lift the
case on scan_en in both modes while they repair slew, load and fanout, and
keep 20% of each limit in hand.

Setup at func/SS missed by 13.4 ps at 85 endpoints, 268 ps in all. The worst
paths were no longer in the lanes but between two clock gates' branches of
the transform, whose capture side the tree clocked 27 ps early::

   fail setup/func/SS: -0.013377 ns (at least 0),
   u_transform.u_mac1.x_valid$_SDFFE_PP0P_/QN to u_transform.u_power.cross_i[20]$_DFFE_PP_/D

.. table:: Sign-off on the routed layouts

   =====  ==========  ===========  =========  =========  ==========  ===============
   run    setup SS    setup ends   hold FF    skew       port skew   failed checks
          (ps)        missing      (ps)       (ps)       SS (ps)
   =====  ==========  ===========  =========  =========  ==========  ===============
   14     -5.8        32           9.8        50.4       37.6        grid, slack,
                                                                     clocks
   15     -13.4       85           9.7        57.1       9.8         slack,
                                                                     electrical
   =====  ==========  ===========  =========  =========  ==========  ===============

Skew here is sign-off's figure, which counts the derates. The own skew check
(late arrivals only) read 54.3 ps at SS on run 14.
