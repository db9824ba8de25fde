Runs 18 to 21: setup at the slow corner
=======================================

Every routed run so far misses setup at SS by 10 to 45 ps, on a few hundred
endpoints. The failing paths are spread over many units, not one: the lane
accumulators, the squarers' pair sums, the group's constant products, the
transform's power unit, the selection unit's phase and power stages and the
basis tree. Each holds 540 to 590 ps of logic, against the 465 ps that a stage
may hold at SS.

.. code-block:: text

   end                                          logic  wire  slack
   g_group[1].u_group.g_lane[5].u_lane.acc_q[19]  578.4  18.5  -16.1
   g_squarer[0].u_squarer.pair_low[22]            551.4  18.2   -9.0
   g_group[0].u_group.rotated_i[33]               563.2  19.1   -8.9
   u_select.u_power.upper_sum[23]                 546.2  16.5   -8.8
   u_transform.u_basis.chosen[16]                 563.3  26.5   -8.6

The cause lies in synthesis. Its layout estimate misses the 709 ps clock by
124 ps on the lane accumulators, and it then aims at the period that it can
reach for the whole clock domain, so other paths are built with as much logic.
Placement and routing recover most of that, but not all.

Four changes were tried, each judged on a routed layout built from the sources
with the new power grid (flow figures at SS; skew from the own check):

.. table:: Attempts

   ===  =================================================  ==============  ===============
   run  change                                             setup WNS (ps)  core skew (ps)
   ===  =================================================  ==============  ===============
   16   lane registers two buffers late (useful skew)      -17.0           63.9
   18   ECO rounds of timing repair on the routed layout    no gain         63.9
   19   a register for each lane's signed term, so the     -16.5           not measured
        accumulate stage holds only the 21-bit add; no
        late buffers
   20   synthesis aimed at speed (``-goal speed``); no      -44.3           not measured
        late buffers
   ===  =================================================  ==============  ===============

Run 19's RTL change passed the bench, the coverage and the mutant bars in a
copy of the project. Synthesis then missed the clock by 66 ps on the new
accumulate stage itself, whose 21-bit add it still built as a carry chain of
about 530 ps, and the routed result was no better than the useful skew, for
5,000 more cells. It was not taken into the design. Run 20 moved the estimate's
worst path into the MACs but routed 27 ps worse.

The design keeps the useful skew with one late buffer (run 21), which keeps
the core skew inside its limit. Setup at SS stays open in ``signoff/pending``
with its figure, limited by the depth of logic that synthesis leaves in each
stage. The next step would be a synthesis run that is held to the clock stage
by stage, or a stage split in each of the units listed above.
