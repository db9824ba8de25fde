Runs 23 to 27: setup at SS fixed where it starts
=================================================

The whole sign-off of run 22 missed setup at SS by 33.0 ps on 557 endpoints.
Every unit had stages of 540 to 590 ps of logic against a budget of about
465 ps, and the lanes sat at the top of the list with their whole 21-bit carry
chain inside the accumulate loop:

.. code-block:: text

   slack  logic  start -> end (placed, run 21 RTL, SS)
   -32.8  555.3  g_group[1].u_group.rotated_q[18] -> g_lane[2].u_lane.hold[20]
   -30.6  579.2  u_arm_south...rotated_i -> g_lane[*].u_lane.acc_q
   -23.6  592.2  u_arm_south...u_group.element -> u_group.product_i
   -19.9  599.0  u_beam.u_select.leaf -> u_beam.u_select.low
   -17.8  584.5  u_squarer.square_mid_q -> u_squarer.pair_mid

Synthesis's estimate missed the clock by 124 ps on the lane loop. With a
given period, synthesis then aims at the period that it can reach for the whole
core clock, so every other stage was built for about 830 ps.

Lane loop (run 23)
------------------

The accumulator now adds in halves of 11 and 10 bits, and the low half's carry
enters the high half one element later from a register. The holding register
keeps both halves and the last carry, and a 10-bit increment at the lane's
output resolves the projection. The bench stays bit-exact and report_cycles
stays at 31,675. With the old synthesis settings and without the late lane
clock buffers, the lane paths fell to 440 to 500 ps of logic and the routed
layout reached -10.9 ps on 11 endpoints. The worst was the group selector's
tree, which played two levels of 32-bit compares a cycle:

.. code-block:: text

   final: slow setup WNS   -10.9 ps TNS    -396.4 ps, hold WNS    25.5 ps
   -10.9  561.6  u_beam.u_select.leaf -> u_beam.u_select.low
    -4.8  514.0  u_beam.u_select.low -> u_beam.u_select.win
    -1.3  580.9  u_select.u_phase.scaled -> u_select.u_phase.high_3
    -0.9  493.6  u_transform.u_mac1.x_valid -> u_transform.u_power.cross_q

Synthesis held to the clock (runs 24 to 26)
-------------------------------------------

Synthesis still reported the clock out of reach. Each stage that its estimate
named was split in turn (phase test, transform power, MAC twiddle load, bitmap
window, group selector tree), but the estimate then named another stage, and
the period that synthesis aimed at for the whole clock moved between 825 and
880 ps. Port paths added to it: ev_ready lost the estimated tree depth of
165 ps as an output of a real clock, while layout times it from the mean
clock arrival.

.. table:: Synthesis estimate by setting (RTL of run 27 unless noted)

   ===  ================================================  =======  ============  ======================
   run  setting                                           cells    estimate      placed WNS / TNS (ps)
   ===  ================================================  =======  ============  ======================
   23   given period, lane split only                     94,616   -116 ps       +4.4 / 0
   24   given period, every split and byte-split group    97,480   -170 ps       -33.3 / -1,832.6
        products
   25   free period, least 709 ps, 1% period = 1.5%       94,446   733 ps
        area
   26   free period, least 709 ps, 1% period = 3% area    96,732   709 ps
   27   as run 26, with a 30 ps margin                    98,097   709 ps with   +15.8 / 0
                                                                   the margin
   ===  ================================================  =======  ============  ======================

Run 24 shows the cause: with a given period, one stage beyond the estimate's
reach made the aim 170 ps slower for every stage, and even the lane's 11-bit
add came out at 560 ps of logic. A free period with 709 ps as its least value
builds for 709 ps whatever one stage does. The 30 ps margin covers the scan
multiplexer and the skew between regions, and ports are counted from the
registers' clock. The byte split of the group's constant products (run 24) was
dropped again, because the new setting meets that stage without its 1,400
extra flops.

Routed (run 27)
---------------

.. table:: Before and after, routed layout at SS

   ======================  =====================  =====================
   figure                  run 21 (062f5f1)       run 27
   ======================  =====================  =====================
   setup WNS func SS       -34.1 ps               +20.8 ps
   setup TNS func SS       -8,540.3 ps            0
   hold WNS func FF        +5.1 ps                +6.2 ps
   late lane buffers       one                    none
   synthesized cells       93,912                 98,097
   L utilization at start  62.2%                  65.0%
   report_cycles           31,675                 31,808
   router DRC              0                      0
   ======================  =====================  =====================

The figures are the flow's own timing with extracted parasitics. The
sign-off command's ``slack``, ``electrical`` and ``clocks`` items on the same
layout (``--only``, commit ``0fcbaa7``) agree, and slack passes in every mode
and corner:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        45 of 46 items passed
         fail pending/setup/func/SS: nothing fails under the pending row
         csic:slack:setup/func/SS: remove the row

   mode   corner  setup WNS   hold WNS
   func   SS      +25.5 ps    +22.1 ps
   func   FF      +207.2 ps   +3.5 ps
   shift  SS      +426.9 ps   +22.1 ps
   shift  FF      +518.5 ps   +3.5 ps

The only failure was the pending row of the old miss, which is now removed.
The own checks on the layout: core skew 42.4 ps at SS, 30.4 ps at TT and
25.5 ps at FF, SLVT 15.4% of 105,142 cells, 61 stall-driven enables with
+91.4 ps at worst, and the broadcast at t+4 on all 29 lanes.

What this costs
---------------

The outline is fixed at the RTL freeze, so the 7% of cell area that the
splits and the synthesis margin add raises the L's starting utilization to
65.0%, over the 62% target (listed in ``signoff/pending``). The group
selector's pass takes five cycles instead of three and the transform's power
one more cycle a layer, so the full configuration takes 31,808 of the 32,000
cycles allowed.
