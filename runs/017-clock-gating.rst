Runs 35 to 37: clock gates from synthesis, and port buffers held at their pins
==============================================================================

The release layout of run 34 started placement at 65.0% utilization of the
L, against the specification's 62% (+/- 1.5%). The outline is a locked goal,
so the cell area had to come down. The same layout failed ``make try-views``
on three ports whose first buffer stood 60 to 75 µm from the pin. Both are
closed here, on the same RTL and constraints.

Cause of the area
-----------------

A count on the synthesized netlist of run 34 found that 15,357 of the 18,102
flops take their own output back through the cell in front of their D input,
which is the hold multiplexer of a register with an enable:

.. code-block:: text

   flops 18102 with hold feedback 15357
   [('OAI22x1', 6907), ('AO32x1', 6417), ('AO21x1', 595), ('AO222x2', 497), ('OAI21x1', 446), ...]
   1313 1429 u_beam.u_arm_west.g_group[0]
   1190 1303 u_beam.u_arm_south.g_group[0]
   1184 1316 u_beam.u_arm_west.g_squarer[0]

Only the 44 clock gates that the RTL instantiates (the stall and pass
enables) gated any clock. Those OAI22x1 and AO32x1 cells alone hold about
1,750 µm² of the 14,230 µm² of standard cells, while an ICGx2 costs
0.277 µm² for a whole set of registers.

Fix
---

Synthesis now gates the clock of registers that share an enable, with
ICGx2_ASAP7_75t_R, the cell that the RTL's gates use. The clock gates stay
barred from layout repair. The scan stage already connects every clock gate's
test enable to ``scan_en``, so the new gates open in shift without a change
to the flow.

Synthesis put 633 clock gates on 6,771 bits. It kept the multiplexer of 65 of
those bits, and gave no gate to 170 bits in small sets and 61 with a late or
untimed enable. The netlist has 89,615 cells, 18,102 of them registers, and
meets 709 ps with the 30 ps margin in its estimate (log lines in
``tools/log_excerpts.rst``).

Run 35 took that netlist through the clock tree first (trial settings outside
the repository, commit ``f5e11eb`` otherwise). The equivalence check proved the
gated netlist equal to the RTL in 92 s, the L started at 62.7%, and setup at SS
after the tree was +13.4 ps against +17.7 ps in run 34. The skew estimate on
the placed wires grew from 107.2 to 117.3 ps at SS (the own check reads it on
the extracted layout, where run 34 gave 28.6 ps), and the mean insertion delay
from 324 to 419 ps, by the gates' delay. That was close enough to go on.

Port buffers
------------

The long nets of ``ev_last`` and ``scan_in[14]`` were first put down to setup
repair. Run 36 (commit ``04ca5b0`` with trial flow edits) held every port net
and its buffer against repair after the port buffering, with database flags
first and then with ``set_dont_touch``. The placement came out unchanged, with
seven ports still on a distant first buffer (µm from the pin):

.. code-block:: text

   (123.564, 'scan_in[11]'), (118.764, 'scan_in[8]'), (68.172, 'scan_in[13]'),
   (61.596, 'scan_in[15]'), (60.48, 'ev_last')

A probe of the placement steps showed the real cause. The timing-driven
global placement inserts buffers of its own on those port nets, and the port
buffering then skips a port that already drives a single buffer:

.. code-block:: text

   probe gpl: ev_last -> rebuffer4915/BUFx3_ASAP7_75t_R
   probe gpl: scan_in[8] -> rebuffer951/BUFx3_ASAP7_75t_R
   [INFO RSZ-0213] Skipping input port ev_last buffering.
   [INFO RSZ-0213] Skipping input port scan_in[8] buffering.

The placement stage now removes the buffers that the placer left on port nets,
buffers the ports, and then holds the port nets and their buffers with
``set_dont_touch``. The clock tree, routing and ECO stages hold them again
after reading the layout. With that, every port's buffer is at its pin and
repair leaves it there.

Run 37 (commit ``8a25f69``)
---------------------------

Run 37 is the whole flow at ``8a25f69``. It routed with no overflow and no
router violation, and the own checks, the views and the hand-off reports then
ran on it.

.. code-block:: text

   final: slow setup WNS    18.8 ps TNS       0.0 ps, hold WNS    22.7 ps TNS       0.0 ps
   final: fast setup WNS   188.2 ps TNS       0.0 ps, hold WNS     6.1 ps TNS       0.0 ps
   util-check PASS: 62.7% at the start of placement (target 62 +/- 1.5%), then 63.7%, 64.9%, 65.3%, 65.3%
   skew-check PASS: SS skew 34.6 ps (limit 60), insertion 266.9 to 301.6 ps, mean 284.2 ps, extracted
   stall-slack PASS: 688 stall-driven enables, worst setup 28.1 ps and hold 109.7 ps at SS with propagated clocks
   try-views PASS: slow: 150 ports within 3.0 ps of the flat timing, worst 2.8 ps
   try-views PASS: fast: 150 ports within 3.0 ps of the flat timing, worst 2.7 ps

.. table:: Run 34 against run 37 (flow figures on the extracted layout)

   ================================  =====================  =====================
   figure                            run 34 (``812685c``)   run 37 (``8a25f69``)
   ================================  =====================  =====================
   synthesized cells                 98,097                 89,615
   flops with a hold multiplexer     15,357                 9,839
   clock gates                       44                     677
   cell area at start of placement   15,547 µm²             14,691 µm²
   L utilization at start            65.0%                  62.7%
   L utilization after routing       66.7%                  65.3%
   setup WNS func SS                 +18.6 ps               +18.8 ps
   hold WNS func FF                  +9.0 ps                +6.1 ps
   core skew SS, TT, FF              28.6, 24.4, 26.4 ps    34.6, 27.5, 28.8 ps
   mean clk_core insertion at SS     237 ps                 262 ps
   stall-driven enables, worst       61, +108.9 ps          688, +28.1 ps
   SLVT share                        15.0% of 105,671       15.0% of 99,129
   worst port setup at SS            +42.9 ps               +25.1 ps (ev_valid)
   ports off their model by > 3 ps   3                      0
   router DRC, overflow              0, 0                   0, 0
   report_cycles                     31,808                 31,808
   ================================  =====================  =====================

The clock gates cost what was expected. The stall now reaches 688 gate
enables, whose clock pins sit one gate delay ahead of their registers, so the
worst of them has 28.1 ps of setup slack instead of 108.9 ps. The mean
insertion delay of clk_core rose by 25 ps, which the port budgets follow.

What was not checked here
-------------------------

The bench, coverage and mutant runs were not repeated for this change,
because the RTL did not change. The sign-off command runs the bench on the
netlists again (``gatesim``), and the whole sign-off of this commit is in
``runs/018-signoff.rst``.
