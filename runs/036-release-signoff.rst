Runs 86 to 89: sign-off of release 3.1
=======================================

``make signoff`` ran in a fresh clone of ``03e1ee9`` beside this project's
folder, with ``build`` linked to an empty folder, so that the sign-off also
compared the locked files. It synthesized once, laid out both grades from that
netlist at 8 threads, ran the sign-off command with ``--record`` on 6 jobs for
``csic`` (run 86) and then for ``csic_fast`` (run 87), each followed by its own
checks and equivalence proof. The whole target took 96 minutes.

Both layouts came out as in the runs before: ``build/csic/final.def`` with
SHA-256 ``dc9804b7…`` (run 82) and ``build/csic_fast/final.def`` with
``7d2929f5…`` (runs 84 and 85).

.. code-block:: text

   SIGNOFF PASS csic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS csic_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  faults       14 of 14 items passed, 339 s          (csic)
   PASS  faults       9 of 9 items passed, 368 s            (csic_fast)

Excerpts of the sign-off's report (``report.json`` of each grade):

.. code-block:: text

   csic
   pass  setup/func/SS: 0.025469 ns (at least 0), u_beam.u_arm_south.g_group[0].u_group.element[20]$_SDFFE_PP0P_/QN to u_beam.u_arm_south.g_group[0].u_group.product_q[3][11]$_SDFFE_PP0P_/D
   pass  hold/func/FF: 0.002636 ns (at least 0), u_beam.u_control.result_data[35]$_SDFFE_PP0P_/QN to u_transform.u_proj_bank1.u_macro/wd_in[46]
   pass  output_setup/func/TT: 0.24326 ns (at least 0), u_core_reset/rst_out_n$_DFF_P_/QN to ev_ready
   pass  recovery/func/SS: 0.21407 ns (at least 0), rst_core_n to u_core_reset/stages[0]$_DFF_PN0_/RESETN
   pass  port_skew/func/SS/clk_core: 0.013159 ns (at most 0.03545), u_select.u_rank.seen[37]$_SDFFE_PP0P_/CLK at 0.2974, mean 0.3106; 0 of 173 port registers over
   pass  total: 89.39 mW on the run test=workload, mode func, corner TT
   pass  drop/VDD: 0.62029 % (at most 2), 4.34 mV at clkbuf_leaf_2_clk_core (101.844, 56.43)
   pass  drop/VSS: 0.61329 % (at most 2), 4.29 mV at clkbuf_leaf_30_clk_core (48.222, 131.76)
   pass  all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)

   csic_fast
   pass  setup/func/SS: 0.006184 ns (at least 0), ev_valid to u_ingress.head[52]$_DFFE_PP_/D
   pass  hold/func/FF: 0.008066 ns (at least 0), u_packer.mem_write_data[4]$_DFFE_PP_/QN to u_select.knz[3]$_DFFE_PP_/SI
   pass  output_setup/func/SS: 0.10699 ns (at least 0), u_core_reset/rst_out_n$_DFF_P_/QN to ev_ready
   pass  port_skew/func/SS/clk_core: 0.023205 ns (at most 0.0333), u_beam.u_ev_bank4.u_landing.skid[40]$_DFFE_PP_/CLK at 0.3292, mean 0.306; 0 of 173 port registers over
   pass  drop/VDD: 0.911 % (at most 2), 6.38 mV at clkbuf_1_0__f_clk_core (48.384, 107.19)
   pass  drop/VSS: 0.87229 % (at most 2), 6.11 mV at clkbuf_1_0__f_clk_core (48.384, 106.92)
   pass  all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)

Run 86 reads +25.5 ps of setup slack at SS (+133.7 at TT, +194.1 at FF) and
+2.6 ps of hold slack at FF, into a write-data pin of the projection memory,
89.39 mW at TT on the workload run with a cells' part of 32.15 mW, and an IR
drop of 0.62% on VDD and 0.61% on VSS. These equal the partial sign-off of run
82 on the same layout. The bench passed all twelve runs on the RTL and on both
netlists, with 31,808 cycles for the full report, coverage was 99.42% of lines
and 94.86% of branches, and the bench caught 27 of 30 mutants and 17 of 20 in
control logic. The own checks passed: the reset check, 17 chains of 18,110
flops shifting, 1,432 stall-driven enables with at least +32.1 ps of setup and
+88.6 ps of hold at SS, the broadcast at t+4 with the worst hop at +176.3 ps,
15.4% of 96,672 cells in SLVT, 61.9% at the start of placement, and core skew
of 54.9, 39.9 and 32.8 ps at SS, TT and FF. The equivalence proof of the layout
netlist passed in 48 s.

Run 87 reads +6.2 ps of setup slack at SS (+115.3 at TT, +174.2 at FF), on
ev_valid into the ingress skid register, and +8.1 ps of hold slack at FF,
95.36 mW at TT with a cells' part of 34.46 mW against the goals of 100 mW and
35.8 mW, and an IR drop of 0.91% on VDD and 0.87% on VSS. The bench passed all
twelve runs at 666 ps on the RTL and both netlists, with 31,810 cycles for the
full report, and caught 26 of 30 mutants (the bar is 26) and 17 of 20 in
control logic. The survivors are those of release 3.0, the fourth at 666 ps
(``'req & ~stall'`` stuck at 1 in the beam power memory's enable) included. The
own checks passed: 1,432 stall-driven enables with at least +14.3 ps of setup
and +78.8 ps of hold at SS, the broadcast at t+4 with the worst hop at
+154.1 ps, 20.9% of 97,594 cells in SLVT, 61.9% at the start of placement, and
core skew of 52.2, 32.8 and 29.5 ps. The equivalence proof passed in 57 s.

Against release 3.0 (runs 78 and 79), the base part lost 2.2 ps of setup slack
at SS and 2.6 ps of hold slack at FF and gained 0.12 mW in the cells' part;
the clock group rose from 4.74 to 6.75 mW and the sequential group fell from
12.58 to 10.99 mW, as synthesis now puts 1,350 inferred clock gates on
registers with a reset as well (633 before). The fast grade lost 4.8 ps of
setup slack at SS, which its ingress paths set, and drew 0.43 mW less in its
cells. Its IR drop rose from 0.66% to 0.91% on VDD, at a core clock driver
(``clkbuf_1_0__f_clk_core``) that the base part's layout does not have in the
same place; the drop stays under half the limit of 2%.

.. table:: The two grades of release 3.1 (runs 86 and 87)

   ======================================  =====================  ==============================  ==============================  =====
   target                                  limit                  csic, 709 ps                    csic_fast, 666 ps               state
   ======================================  =====================  ==============================  ==============================  =====
   power at TT, workload run (goal)        100 mW                 89.39 mW                        95.36 mW                        met
   cells' part of the power (goal)         32.75 mW, 35.8 mW      32.15 mW                        34.46 mW                        met
   report latency, full configuration      32,000 core cycles     31,808                          31,810                          met
   setup, func, SS, TT, FF                 0 ps                   +25.5, +133.7, +194.1 ps        +6.2, +115.3, +174.2 ps         met
   setup, shift, SS, TT, FF                0 ps                   +418.4, +482.5, +516.5 ps       +419.9, +483.4, +516.3 ps       met
   hold, both modes, SS, TT, FF            0 ps                   +15.2, +14.3, +2.6 ps           +14.5, +12.5, +8.1 ps           met
   core skew with macro pins, SS, TT, FF   60 ps                  54.9, 39.9, 32.8 ps             52.2, 32.8, 29.5 ps             met
   port skew, func SS (sign-off)           5% of the period       13.2 ps                         23.2 ps                         met
   clock-pin slew at TT                    60 ps                  42.3 ps                         40.0 ps                         met
   static IR drop, VDD and VSS             2% a rail              0.62%, 0.61%                    0.91%, 0.87%                    met
   signal routing                          M1 to M7               0 violations, 533,870 µm        0 violations, 538,408 µm        met
   ======================================  =====================  ==============================  ==============================  =====

Hand-off (run 88)
-----------------

The base and fast layouts of the release run were copied into this project's
build folder, where their stamps matched, and ``make handoff`` ran on each
grade: ``views`` and ``timing-reports``, then ``try-views``, ``stall-report``,
``broadcast-report`` and ``picture``, and for the fast grade ``lef-pins``
against the base part's LEF. The stall and broadcast pages in ``doc/`` are
these, generated with the checkout at ``03e1ee9`` and later commits that
changed none of their inputs (the broadcast pages and the fast grade's stall
page were written again from a clean checkout, so that their header names no
local change, with the same figures). The pictures did not change.

.. code-block:: text

   compare-views PASS: GDS and LEF agree with the DEF                                  (both grades)
   try-views PASS: slow: 150 ports within 3.0 ps of the flat timing, worst -0.9 ps     (csic)
   try-views PASS: typical: 150 ports within 3.0 ps of the flat timing, worst -0.8 ps  (csic)
   try-views PASS: fast: 150 ports within 3.0 ps of the flat timing, worst -0.6 ps     (csic)
   try-views PASS: slow: 150 ports within 3.0 ps of the flat timing, worst -0.9 ps     (csic_fast)
   try-views PASS: typical: 150 ports within 3.0 ps of the flat timing, worst -0.7 ps  (csic_fast)
   try-views PASS: fast: 150 ports within 3.0 ps of the flat timing, worst -0.8 ps     (csic_fast)
   try-views PASS: func slow: 4 worst slacks within 0.5 ps of the flat timing          (both grades)
   try-views PASS: shift slow: 4 worst slacks within 0.5 ps of the flat timing         (both grades)
   lef-pins PASS: size 278.208 x 185.76 um and all 158 pins with 575 shapes equal      (csic_fast against csic)

The fast grade's slow view, which missed by 2.0 ps at ev_valid on release
3.0's layout, passes on this one, so the try-views row of ``signoff/pending``
was taken out. The view writer was not changed, and its hold table of ev_valid
was not compared again with its own session.

To compare the base part's pins with release 2.0's, release 3.0 was checked out
at ``e52f042`` in a third clone and ``make final views`` run there: its
final.def came out with release 2.0's SHA-256 ``7e9123ba…``, and its LEF view
is byte for byte the LEF view of release 3.1's base part (``cmp``), so
``make lef-pins`` against it also passes. ``make pin-order`` on the new LEF
wrote ``doc/pin_order.rst`` unchanged.

``make check-floorplan`` passed on both layouts: the units' cells lie 97.9%
(hub) to 99.7% inside their regions on the base part and 98.1% to 99.8% on the
fast grade, and every chain check passed. A func-mode timing report at TT of
the base part, made with the same script in a scratch folder, gave the mean
clock arrivals of 227.0 ps (clk_core) and 79.9 ps (clk_fab) that the
integration notes give with SS and FF.

Two figures of the integration notes were counted with scratch scripts that are
not part of the project: the scan_en fan-out in ``build/csic/final.v`` through
its buffers and inverters (19,540 pins: 18,110 SE pins of scan flops and 1,430
of clock gates; test_mode reaches 4 pins of the two bypass gates), and each
port's first cell's distance from its pin in ``build/csic/final.def``. The same
distance script gave run 69's figures (35.6 µm east and 52.9 µm north for the
clk_core root buffer) on release 2.0's layout.

Continuous integration (run 89)
-------------------------------

``.ci/run`` in a fresh clone of ``ffe5dfc`` with an empty HOME passed 28 steps
in 829 s. That commit holds release 3.1's sources and the generated stall and
broadcast pages, and both grades' flows built the final.def SHA-256s of runs 86
and 87.

What was not checked
--------------------

Coverage and mutants of the base part and of the fast grade come from the same
RTL and bench, each at its own period. The power and IR drop of both grades
rest on typical-only SRAM views. The models' clock pin lag (3.4 ps at SS on
release 2.0's layout) was not measured again.
