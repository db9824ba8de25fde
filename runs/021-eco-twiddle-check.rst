Runs 46 to 50: the twiddle table length check as an ECO, release 1.3
====================================================================

Release 1.3 adds the twiddle table length check (the specification, Ingress,
and the interface description, Twiddle packet) to release 1.2's signed-off
layout as a scripted ECO. Release 1.2's RTL, bench, model and flow stay on
main, and ``make`` rebuilds its layout unchanged. The change is
``eco/twiddle_check.patch``, which ``make eco1-source`` applies to a copy in
``build/eco1/src``, where the patched model writes the vectors.

The ECO's stages
----------------

Resynthesis of the patched copy with the release's settings gave 88,952 cells.
The five count flops ``u_ingress.n_tw[0..4]`` kept their hold multiplexers
(``SYNTH_UNGATED``). The nine changed registers are the count and
``report_start``, ``error_start`` and ``error_status[1:0]``, whose next state the
change touches. ``scripts/eco_cones.py`` walked their fan-in in the resynthesized
netlist back to registers and blocks, took each leaf from the released layout
(by register name, the nearest buffered or inverted copy of the same polarity),
and wrote the edits:

.. code-block:: text

   eco-cones: 9 registers, 5 of them new
   eco-cones: 78 cells in the cones, 71 leaf nets
   ECO: 84 cells added, 5 of them flops, 4 data inputs moved
   ECO: 6 gates removed
   ECO: new flops on the ungated leaf clknet_leaf_126_clk_core from clk_core
   ECO: 5 flops joined chain 6 ahead of u_ingress.report_start$_SDFFE_PP0P_
   ECO: 160 nets touched
   ECO: window (105.072 39.615) (115.552 50.095) um holds 387 fillers and decaps, 29.80 um2
   ECO: new cells placed, the farthest 16.38 um from the window centre
   [INFO DPL-0001] Placed 353 filler instances.
   [INFO DRT-0199]   Number of violations = 0.
   route: slow setup WNS    18.8 ps TNS       0.0 ps, hold WNS    22.7 ps TNS       0.0 ps
   route: fast setup WNS   188.1 ps TNS       0.0 ps, hold WNS     6.1 ps TNS       0.0 ps

The 84 cells are 9.86 µm². The window was widened until its fillers and
decaps gave three times that area. The legalizer, with every other cell
locked, put most cells in the window and some in the sites of the six removed
gates, beside ``report_start``. The router loaded the sound wires of the other
nets, routed the 160 touched nets in 8 s and moved 12 neighbours to make way
(172 nets rerouted). The flow's timing at SS and FF is that of release 1.2 to
0.1 ps. The whole ECO takes about four minutes at 8 threads.

.. image:: 021-eco-window.png
   :width: 450

The picture (``make eco1-picture``) shows the window with the ECO's cells in
black, in the beam control area beside the ingress.

The ECO's goals in ``signoff/csic_eco1.toml`` follow from this size: at most
100 cells added (the 78 cone gates, five flops and an inverter, with a fifth
more), at most 10 removed (the gates that only the four moved data inputs
used), none moved (every other cell is locked), and at most 200 nets rerouted
(the 160 touched nets and a quarter as many neighbours that the router may
move).

Worst paths of the ECO (``make eco1-paths``):

.. code-block:: text

   eco-paths: worst into the changed registers: setup 30.4 ps, hold 116.9 ps at SS
   eco-paths: worst into the changed registers: setup 365.5 ps, hold 50.9 ps at FF

The worst setup path runs from ``u_ingress.head[60]`` through the compare of
n_tw with N3 into ``error_status[1]``. The count flops also join the reset
bound of release 1.2's synchronizer bypass (R4-1): rst_core_n now bounds
11,133 endpoints, the worst at ``u_ingress.n_tw[4]`` with 202.5 ps.

The bench and the model (run 46)
--------------------------------

The patched model has its own tests (133 pass in the copy). On the patched
RTL every bench run passed, and coverage and mutants matched release 1.2,
with the same five survivors:

.. code-block:: text

   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 38 s
   lines pass 99.392 % (at least 90), 1961 of 1973 covered
   branches pass 95.661 % (at least 90), 948 of 991 covered
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The draw put no mutant in the new count, so fourteen were made by hand, and
the bench caught each. On release 1.2's RTL the patched bench failed
``excluded``, both ``reset_core`` runs and ``unknown`` (``FAIL bench 12 of 16``),
each with a full report where a status-3 word was expected, and passed the
other eight. The runs whose expected output changed, and why, are listed in
``doc/verification.rst`` (Release 1.3).


The sign-off of both layouts (run 49)
-------------------------------------

Run 49 is ``make signoff`` at commit ``089187a`` in a fresh clone with
``build`` linked to an empty folder and an empty HOME. It rebuilt release
1.2's layout in 5 minutes, with the ``final.def`` of runs 38 and 42 (SHA-256
``3e31ef46…``), and the ECO in 3 more, with the ``final.def`` of run 47
(``a5498e82…``).

The ECO's configuration gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 594 s
   PASS  equiv        6 of 6 items passed, 645 s
   PASS  slack        45 of 45 items passed, 933 s
   PASS  bench        16 of 16 items passed, 2365 s
   PASS  ir           2 of 2 items passed, 2764 s
   PASS  rtl          7 of 7 items passed, 3016 s
   PASS  gatesim      24 of 24 items passed, 3352 s
   PASS  drc          3 of 3 items passed, 3706 s
   PASS  mutants      2 of 2 items passed, 3928 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS csic-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes past the except list
   goals: cells_added 84 (at most 100), cells_removed 6 (at most 10), cells_moved 0 (at most 0),
          nets_rerouted 172 (at most 200)
   drop/VDD: 1.1443 % (at most 2), 8.01 mV at clkbuf_sram_0 (48.222, 98.55)
   drop/VSS: 1.0789 % (at most 2), 7.55 mV at clkbuf_sram_0 (48.222, 98.28)

``lock`` is not applicable in a clone outside the project's workspace. The rtl
item rests 1,312 of its 55,696 compare points on random cycles, all in the
squarers, as for release 1.2. Release 1.2's configuration, run first, passed
27 checks and failed ``faults`` (see below); run 50 is its whole run again
after the fix.

Every own check and both equivalence proofs passed. On the ECO layout, against
the patched RTL:

.. code-block:: text

   reset-check PASS: ev_ready known on 837 core edges, rpt_valid on 419 fabric edges
   scan-check PASS: 17 chains shift 64 bits each, out after exactly their lengths
   stall-slack PASS: 688 stall-driven enables, worst setup 28.1 ps and hold 109.8 ps at SS
   broadcast-check PASS: every element of all 5 banks reaches all 29 lanes at t+4
   slvt-check PASS: SLVT 15.0% of 99207 cells, limit 35%
   util-check PASS: 62.7% at the start of placement (target 62 +/- 1.5%), then 65.3%
   skew-check PASS: SS skew 34.6 ps, TT 27.7 ps, FF 28.9 ps (limit 60)
   equivalence: exit 0 after 88 s

The scan check traced 18,101 scan flops, with chain 6 at 1,128 as the import
stage wrote it. The same checks passed on release 1.2's layout with its figures
of run 38, and its equivalence proof took 79 s. ``make signoff`` took 162
minutes.

The ECO's views (``make eco1-views``) were built from the same layout in the
working tree, and ``make eco1-lef-pins`` and ``make eco1-try-views`` passed:

.. code-block:: text

   lef-pins PASS: size 278.208 x 185.76 um and all 158 pins with 575 shapes equal
   try-views PASS: slow: 150 ports within 3.0 ps of the flat timing, worst 2.8 ps
   try-views PASS: typical: 150 ports within 3.0 ps of the flat timing, worst 2.7 ps
   try-views PASS: fast: 150 ports within 3.0 ps of the flat timing, worst 2.7 ps
   try-views PASS: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes

``compare_lef_pins.py`` failed on a copy of the ECO's LEF with one pin shape of
``ev_data[5]`` moved up by 48 nm (``lef-pins FAIL: 1 differences in 158 pins``).

Before and after
----------------

.. table:: Release 1.2 against the ECO (sign-off figures of runs 49 and 50, own checks of run 49)

   ==============================  ===============================  ===============================
   figure                          release 1.2                      release 1.3 (ECO)
   ==============================  ===============================  ===============================
   cells added, removed            not applicable                   84, 6
   cells moved, nets rerouted      not applicable                   0, 172
   placed cells                    99,129                           99,207
   setup WNS func SS, TT, FF       +25.1, +133.3, +189.0 ps         +25.1, +132.9, +189.2 ps
   setup WNS shift SS, TT, FF      +386.6, +460.1, +498.6 ps        +386.6, +460.1, +498.6 ps
   hold WNS SS, TT, FF (both       +21.1, +13.8, +6.0 ps            +20.2, +13.2, +6.1 ps
   modes)
   core skew SS, TT, FF            34.6, 27.5, 28.8 ps              34.6, 27.7, 28.9 ps
   IR drop VDD, VSS                1.14%, 1.08% (clkbuf_sram_0)     1.14%, 1.08% (clkbuf_sram_0)
   power at TT                     158.2 mW                         158.2 mW
   SLVT share                      15.0% of 99,129                  15.0% of 99,207
   report_cycles                   31,808                           31,808
   timed, excepted endpoints       76,130, 22,562                   76,150, 22,572
   stall-driven enables            688, worst +28.1 ps              688, worst +28.1 ps
   DRC, router DRC, LVS            0 judged markers, 0, pass        0 judged markers, 0, pass
   ==============================  ===============================  ===============================

The worst paths are release 1.2's: setup at SS from ``element[2]`` to
``product_i[2][11]`` in group 1 of ``u_arm_west`` (18.8 ps in the flow's
extraction), and hold at FF from ``u_ingress.ev_wr_data[23]`` into bank E2.

What was not checked
--------------------

The DRC deck ran on 107 of the die's 532 windows, as in every whole sign-off
here. The SRAMs have typical timing and power views only, so the paths that
touch them, the power and the IR drop are estimates. The frozen check does not
judge the window's fillers, which ``build/eco1/window.fill`` lists. The ECO's
configuration has no planted faults of its own; its own checks are those of
release 1.2, each seen to fail on a bad input there.

What failed on the way
----------------------

* The first equivalence proof of the ECO layout against the patched RTL used
  release 1.2's synthesis stages as hints and ended without an answer after
  582 s (exit 2). With the ECO's own resynthesis stages it passed in 91 s.
* The except list first named the window's fillers too. The frozen check
  failed it (``2 frozen.except names that match no change``), because its
  placement item does not count fill cells, so the list names only the count
  flops and the removed gates.
* The first whole ECO sign-off (run 47) passed 27 checks and failed power and
  ir, whose workload was named ``test=workload``. The ECO's runs carry the
  plusarg of the patched vectors, so the run's name is ``test=workload,cases=``.
  It failed record as well, which needs a recorded run.
* Views built with ``NUM_THREADS=4`` rebuilt the release's stages, whose stamps
  record the thread count. A rebuild at 8 threads gave the release's
  ``final.def`` (SHA-256 ``3e31ef46…``) and the ECO's (``a5498e82…``) again.
* In ``make signoff`` (run 49) release 1.2's configuration passed 27 checks and
  failed ``faults`` (9 of 10): the clean copy of ``inverted_report_bit`` had
  no ``synth.stages/cells.v``, because with the ECO's build folder beside the
  release's the project passes 3 GB, and the sign-off then copies built files
  over 1 MB only where a fault's ``needs`` names them. The equivalence proof
  refused the copy with exit 3, since a stage file was missing
  (``tools/log_excerpts.rst``). The fault now names the stage files, and the
  configuration was run again whole (run 50).
