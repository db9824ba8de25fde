Run 71: the fast grade from release 2.0's netlist, period alone changed
=======================================================================

Release 3.0 adds ``csic_fast``, a second layout of the same sources with the
core clock at 666 ps. Before any fix, run 71 laid out release 2.0's
synthesized netlist (``build/csic/synth.v``) with only the period changed: the
fast grade's constraints (``constraints/func_fast.sdc``, derived from
``constraints/func.sdc`` by ``make grade-files``) and the flow settings of
release 2.0. It is ``make GRADE=csic_fast final`` at commit ``42b1d24``, at 8
threads. The same commands rebuilt the base part from the same netlist with
its final.def SHA-256 unchanged (``7e9123ba…``).

Timing by stage
---------------

The flow repairs every stage at the period of its SDC, so the fast grade's
placement and tree repair aimed at 666 ps from the start. The figures below
are the flow's own, at SS with variation in the functional mode, except the
last two rows.

.. table:: Setup at SS by stage, fast grade (run 71) against the base part (release 2.0)

   ===============================  =====================  =====================
   stage                            fast grade, 666 ps     base part, 709 ps
   ===============================  =====================  =====================
   placement, after repair          -6.9 ps, TNS -12.0     +22.3 ps
   tree built, before repair        -65.0 ps, TNS -1,248   -61.2 ps, TNS -342
   tree stage, after repair         -2.2 ps, TNS -4.0      +0.1 ps
   global route, before repair      -1.2 ps, TNS -1.6      -1.7 ps
   global route, after repair       +7.8 ps                +19.4 ps
   routed                           +9.9 ps                +20.4 ps
   hold at FF, routed               +9.3 ps                +9.4 ps
   sign-off slack item              +10.0 ps, hold +8.9    +27.7 ps, hold +5.2
   own timing of the final layout   +6.1 ps                +26.1 ps (ports)
   ===============================  =====================  =====================

At placement only two endpoints failed, both in selection's amplitude stage
(``u_select.u_amplitude.below_count[3]`` and ``[2]``, 25 stages from
``u_select.pipe[7][21]``, 496 ps of logic). After the tree the same register
was the only failing one. The tree-stage repair resized 61,233 cells (49,096 of
them to another threshold) and added 2,123 buffers and 2,146 hold buffers,
against 1,323 and 1,884 for the base part. SLVT cells rose from 19.0% to 23.9%
of 99,724 cells, within the 35% limit. The L starts placement at 62.7%, as the
netlist is the base part's, and ends at 65.6%.

At placement, with ideal clocks and wires estimated from the placement, the
ten worst paths (``make path-shares SHARES_STAGE=place``) lay in selection,
the transform's power unit and the groups' constant products, and none
carried a hold buffer, since hold is first repaired after the tree:

.. code-block:: text

   slack  start                                end                                    logic  buffer  hold  wire
    -7.1  u_select.pipe[7][21]                 u_select.u_amplitude.below_count[3]    496.3    66.2   0.0  12.3
    -5.3  u_select.pipe[7][21]                 u_select.u_amplitude.below_count[2]    479.3    82.3   0.0  12.1
     6.1  u_select.pipe[7][21]                 u_select.u_amplitude.below_count[1]    457.7    95.9   0.0  12.4
     7.9  u_transform.u_power.operand_i[13]    u_transform.u_power.cross_i[20]        451.6    83.8   0.0   4.8
     8.0  u_transform.u_power.operand_i[13]    u_transform.u_power.cross_i[22]        464.6    83.8   0.0   4.6
     9.9  u_arm_west.g_group[1].element[17]    product_q[2][11]                       462.0    43.0   0.0   3.1
    10.9  u_arm_south.g_group[1].element[27]   product_q[2][10]                       486.1    50.5   0.0   4.3
    11.0  u_transform.u_power.operand_i[13]    u_transform.u_power.cross_i[17]        490.5    46.9   0.0   3.7
    11.2  u_arm_south.g_group[1].element[27]   product_q[2][13]                       494.8    50.5   0.0   4.5
    11.7  u_arm_south.g_group[1].element[27]   product_q[2][11]                       483.6    50.5   0.0   4.4

The flow's own report after the tree stage's repair had the same single
failing register, ``u_select.u_amplitude.below_count``, at -2.2 ps. The ten
worst paths of the routed layout (``make path-shares``, SS, extracted) are
below. Seven of them start at a port, and each of those carries 28 to
128 ps of hold buffers.

.. code-block:: text

   slack  start     end                                              logic  buffer  hold  wire
     6.1  ev_valid  u_ingress.head[36]                               109.3    60.8  84.1   7.9
     7.8  ev_valid  u_ingress.head[40]                               108.5    60.8  83.3   7.8
     8.4  ev_last   u_ingress.ready_q                                101.5    29.3 127.7   1.5
     8.5  ev_valid  u_ingress.head[49]                               104.1    81.5  72.7   3.9
     8.5  ev_valid  u_ingress.tail[5]                                144.2    70.2  28.5   5.0
     9.3  ev_valid  u_ingress.tail[63]                               144.8    70.2  28.4   4.9
     9.9  u_arm_south.g_group[1].element[1]  product_i[2][6]         472.5    54.6   0.0   2.9
    11.8  ev_valid  u_ingress.head[16]                               112.1    60.8  72.9   9.4
    12.0  ev_valid  u_ingress.tail[61]                               143.7    70.2  28.0   3.7
    12.0  u_arm_south.g_group[0].element[23]  product_q[2][10]       467.4    61.2   0.0  12.6

The own checks on this layout pass for SLVT (23.9%), utilization, the stall
enables (719, worst +15.8 ps at SS) and the broadcast (t+4 at all 29 lanes).
The skew check fails at SS:

.. code-block:: text

   skew-check FAIL: SS skew 71.4 ps (limit 60), insertion 287.9 to 359.3 ps, mean 317.5 ps, extracted
   skew-check PASS: TT skew 56.2 ps (limit 60), insertion 210.1 to 266.2 ps, mean 232.9 ps, extracted
   skew-check PASS: FF skew 47.1 ps (limit 60), insertion 166.6 to 213.7 ps, mean 185.8 ps, extracted

Of the 17,992 clock pins at SS, 148 lie more than 25 ps after the mean, all
behind synthesized clock gates of the SRAM landing stages (up to +38.5 ps) but
one register on its own leaf (``u_beam.u_root.word[62]``, +41.8 ps). At the
early end, the twiddle and coefficient macros' gates were raised up the tree
past the mean (``u_coef_bank3`` from +22.1 to -21.2 ps before routing, and
-29.6 ps once routed). The base part's tree, built by the same settings from
its own placement, spread 46.3 ps.

Hold buffers on the ev_* paths
------------------------------

The port budgets count from the register nearest the mean clock arrival, so
the tree's latency cancels. What the ev_* paths still need for hold was read on
release 2.0's layout (the same final.def) at FF, on the path from ``ev_last`` to
``u_ingress.head[64]``:

.. code-block:: text

   150.6  u_beam.u_select.leaf[1][2]/CLK     reference register, early
   221.9  u_ingress.head[64]/D               data arrival, with hold2562, hold2563, hold4249 (41.9 ps)
   181.4  u_ingress.head[64]/CLK             capture clock, late
   197.7                                     required, after 8.0 ps uncertainty and 8.3 ps hold time
    24.2                                     slack

The skid buffer's leaf is 30.8 ps later than the reference register at FF. Of
that, about 16 ps are the 5% early and late derates on some 165 ps of latency,
and about 14 ps are the leaf's own place after the mean. With the 8.0 ps
uncertainty, the 8.3 ps hold time and the flow's 10 ps hold margin, less the
23 ps that the input buffer and the mux take, the path needs about 34 ps of
added delay at FF. Two causes make that far more at SS:

- A hold buffer of the kit (BUFx2) is 2.3 to 2.4 times slower at SS than at
  FF (hold2562: 13.0 ps at FF, 30.3 ps at SS), so 34 ps at FF become about
  80 ps at SS.
- The hold repair buffers the endpoint at its D pin, after the enable mux in
  which the data bit and the enable from ``ev_valid`` meet, and the trunk of
  ``ev_last`` ahead of its branch to ``ready_q``. The enable and ready paths
  are long, and they pay the delay that only the data bits need.

On release 2.0's layout, the worst setup path into each ingress endpoint
carries up to 153.1 ps of hold buffers (``ev_data[62]`` to
``u_ingress.eigen_packet``), 135.8 ps from ``ev_valid`` to ``head[35]`` and
74.9 ps on the worst one, ``ev_valid`` to ``tail[9]`` (+26.1 ps at 709 ps, so
-16.9 ps at 666 ps had it not been repaired). The fast grade's layout put its
hold buffers at the same places (above).

Diagnosis and next run
----------------------

The fast grade meets setup and hold at the flow and at the sign-off's slack
item with the release's netlist. It misses only the 60 ps skew limit at SS,
and its worst paths are the ingress ports, limited by hold buffers in the
wrong place. Run 72 takes two fixes, both in the fast grade's block of
``flow/settings.tcl``, so that the base part's layout stays release 2.0's:

- The ingress ports' data bits take their hold delay on their own branches,
  ahead of the skid buffer's muxes, before the tree stage's hold repair
  (``port_hold_delays`` in ``flow/modes.tcl``). Only loads with more than
  100 ps of setup slack are moved (run 72; runs 73 and 76 tried a variant).
- The routed layout's late clock drivers (synthesized clock gates and leaf
  buffers of sinks more than 25 ps after the mean) are sized up, and the
  macro gates more than 22 ps before the mean sized down, while the spread at
  SS exceeds 54 ps (the skew pass of ``flow/eco.tcl``).

What was not checked
--------------------

Power, IR drop and equivalence were not run on this layout. The sign-off run
was ``--only placement,macros,grid,routing,slack``, and all five passed.
