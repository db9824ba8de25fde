Runs 78 and 79: sign-off of release 3.0
=======================================

``make signoff`` ran in a fresh clone of ``b7daef9`` beside this project's
folder, with ``build`` linked to an empty folder, so that the sign-off also
compared the locked files. It synthesized once, laid out both grades from that
netlist at 8 threads, ran the sign-off command with ``--record`` on 6 jobs for
``csic`` (run 78) and then for ``csic_fast`` (run 79), each followed by its own
checks and equivalence proof. The whole target took 100 minutes.

Both layouts came out as in the runs before: ``build/csic/final.def`` with
release 2.0's SHA-256 ``7e9123ba…`` (runs 68 and 69), and
``build/csic_fast/final.def`` with ``57581d78…`` (runs 72 and 77).

.. code-block:: text

   SIGNOFF PASS csic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS csic_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  faults       14 of 14 items passed, 396 s          (csic)
   PASS  faults       9 of 9 items passed, 317 s            (csic_fast)

Run 78 read every figure of run 69: 89.27 mW at TT with a cells' part of
32.03 mW, +27.7 ps of setup slack at SS and +5.2 ps of hold slack at FF, IR
drop 0.72%, and the same own checks (skew 46.1 ps at SS, SLVT 19.0%, 719 stall
enables with at least +29.5 ps, the broadcast at t+4). Its equivalence proof
passed in 47 s.

Run 79 is the fast grade's first whole sign-off. At 666 ps it reads +11.0 ps
of setup slack at SS (+111.6 at TT, +161.8 at FF) and +8.9 ps of hold slack at
FF, 95.78 mW at TT on the workload run against the goal of 100 mW, and a
cells' part of 34.89 mW against 35.8 mW. The IR drop is 0.66% on VDD and 0.73%
on VSS with 3.2 mW charged to each macro. The bench passed all twelve runs at
666 ps on the RTL and both netlists, with 31,810 cycles for the full report.
Coverage came out as the base part's (99.41% and 94.84%), and the bench caught
26 of 30 mutants (the bar is 26) and 17 of 20 in control logic. The fourth
survivor, ``'req & ~stall'`` stuck at 1 in the beam power memory's enable, is
caught at 709 ps. All nine planted faults of the fast grade's layout checks
and equivalence were caught. The own checks passed: skew 53.2, 39.3 and
34.0 ps at SS, TT and FF, SLVT 24.5% of 99,865 cells, 62.7% at the start of
placement, 719 stall enables with at least +26.3 ps, the broadcast at t+4,
17 chains shifting, and the reset check. The equivalence proof of its layout
netlist passed in 44 s.

The fast grade drew 6.51 mW more than the base part: 3.40 mW of it are the
larger full-access charges (54.40 against 51.00 mW), and the cells' part rose
by 2.86 mW, 8.9%. The faster clock alone accounts for about 2.07 mW of that
(6.5% more edges a second on 32.03 mW), and the rest, about 0.8 mW, for the
2,316 more cells of the repairs, the upsized cells and the SLVT share. The
combinational group rose by 1.87 mW, the sequential by 0.60 mW and the clock
by 0.39 mW.

.. table:: The two grades of release 3.0 (runs 78 and 79)

   ======================================  =====================  ==============================  ==============================  =====
   target                                  limit                  csic, 709 ps                    csic_fast, 666 ps               state
   ======================================  =====================  ==============================  ==============================  =====
   power at TT, workload run (goal)        100 mW                 89.27 mW                        95.78 mW                        met
   cells' part of the power (goal)         32.75 mW, 35.8 mW      32.03 mW                        34.89 mW                        met
   report latency, full configuration      32,000 core cycles     31,808                          31,810                          met
   RTL bench against the model             every run bit-exact    12 of 12, RTL and netlists      12 of 12, RTL and netlists      met
   coverage of lines and branches          90%                    99.4% and 94.8%                 99.4% and 94.8%                 met
   mutants caught                          26 of 30, 14 of 20     27 of 30, 17 of 20              26 of 30, 17 of 20              met
   setup, func, SS, TT, FF                 0 ps                   +27.7, +135.2, +193.9 ps        +11.0, +111.6, +161.8 ps        met
   setup, shift, SS, TT, FF                0 ps                   +426.4, +487.8, +519.6 ps       +428.5, +488.7, +519.6 ps       met
   hold, both modes, SS, TT, FF            0 ps                   +8.4, +10.4, +5.2 ps            +11.5, +12.8, +8.9 ps           met
   core skew with macro pins, SS, TT, FF   60 ps                  46.1, 35.4, 32.8 ps             53.2, 39.3, 34.0 ps             met
   port skew (sign-off)                    5% of the period       23.5 ps                         35.4 ps                         met
   clock-pin slew at TT                    60 ps                  46.9 ps                         47.5 ps                         met
   port budgets                            SDC by mode            every port met                  every port met                  met
   outline, pins against release 2.0       equal (lef-pins)       release 2.0's layout            158 pins, 575 shapes equal      met
   stall-driven enables                    0 ps                   719, worst +29.5 ps at SS       719, worst +26.3 ps at SS       met
   broadcast arrival                       within 5 cycles        t+4 at all 29 lanes             t+4 at all 29 lanes             met
   SLVT share                              35% of cells           19.0% of 97,549                 24.5% of 99,865                 met
   outline (die area)                      51,700 µm²             51,679.9 µm²                    51,679.9 µm²                    met
   starting utilization of the L           62% (+/- 1.5%)         62.7%                           62.7%                           met
   units in their regions                  90% of each unit       97.1% (hub) to 99.8%            97.2% (hub) to 99.8%            met
   scan                                    16 + 1 chains          17 chains, 18,107 flops         17 chains, 18,107 flops         met
   signal routing                          M1 to M7               0 violations, 564,526 µm        0 violations, 572,007 µm        met
   static IR drop, VDD and VSS             2% a rail              0.72%, 0.68%                    0.66%, 0.73%                    met
   DRC, LVS                                stock blocks' classes  no judged marker, LVS           no judged marker, LVS           met
   equivalence of the layout               equal to the RTL       proved (47 s)                   proved (44 s)                   met
   reset bound (R4-1)                      synchronizers only     4 endpoints a reset port        4 endpoints a reset port        met
   ======================================  =====================  ==============================  ==============================  =====

Hand-off
--------

The hand-off targets ran in the same clone, on each grade after its flow:
``make views timing-reports`` and then ``try-views``, ``stall-report``,
``broadcast-report`` and ``picture``, and for the fast grade ``lef-pins``
against the base part's LEF, which is byte for byte release 2.0's (run 69).
The stall and broadcast pages and both pictures in ``doc/`` are these, with
the checkout at ``b7daef9``.

.. code-block:: text

   compare-views PASS: GDS and LEF agree with the DEF                                  (both grades)
   try-views PASS: slow: 150 ports within 3.0 ps of the flat timing, worst -1.0 ps     (csic)
   try-views PASS: typical: 150 ports within 3.0 ps of the flat timing, worst 2.4 ps   (csic)
   try-views PASS: fast: 150 ports within 3.0 ps of the flat timing, worst 2.5 ps      (csic)
   try-views FAIL: slow: 1 of 150 ports differ by more than 3.0 ps from the flat timing, worst 5.0 ps: ev_valid   (csic_fast)
   try-views PASS: typical: 150 ports within 3.0 ps of the flat timing, worst 2.9 ps   (csic_fast)
   try-views PASS: fast: 150 ports within 3.0 ps of the flat timing, worst -0.4 ps     (csic_fast)
   try-views PASS: func slow: 4 worst slacks within 0.5 ps of the flat timing          (both grades)
   lef-pins PASS: size 278.208 x 185.76 um and all 158 pins with 575 shapes equal      (csic_fast against csic)

The fast grade's miss is the view writer's hold table of ``ev_valid``
(``runs/030-try-views.rst``), listed in ``signoff/pending``.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of ``b7daef9`` with an empty HOME passed 28 steps
in 1,051 s (run 80), both grades' flows included, and in a fresh clone of
``f99b79e``, which adds the request assertions to ``make index-assertions``,
in 810 s (run 81). Both runs built the two layouts with the release's
final.def SHA-256s. A first CI run at
``0258119`` was stopped: a make call for the fast grade inside ``make ci``
took the base grade's build folder from the environment, so its fast-grade
steps ran on the base layout. ``b7daef9`` keeps the folder only when it is
given on the command line, and the release run above was started again on it,
because the sign-off's fault commands for the fast grade had the same fault.

What was not checked
--------------------

Coverage and mutants run on the base part only, since the grades share the
RTL and bench. The fast grade's power and IR drop, like the base part's, rest
on typical-only SRAM views.
