Release notes
=============

Release 3.1
-----------

Release 3.1 mends two faults at the ports of both grades of release 3.0
(R7-1 and R7-2 in ``doc/design_review.rst``). Ports, pins and the outline are
unchanged: the base part's LEF view equals release 2.0's byte for byte, and the
fast grade's pins equal the base part's.

Changes since release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* A word that is on the report port when the synchronized core reset level
  reaches the fabric side confirms nothing when it is taken, so only a report's
  own last word confirms that report.
* Each reset synchronizer's output is registered once more. That reset copy
  resets the domain's logic and gates ev_ready or rpt_valid, which are then
  register outputs within their budgets. A handshake can complete at the first
  two clock edges after a reset falls, then none before the fifth edge after
  the release. The reset bound is 400 ps.
* The bench has the ``held`` run and checks that ev_ready and rpt_valid change
  only at rising edges of their clocks. The timing reports give the reset
  copies' paths to the two ports and the reset pins' arrival at the copies.
* Synthesis now gates registers with a reset too (1,350 inferred gates, 86,355
  cells against 88,543), and the fast grade's routed ECO stage takes a hold
  buffer off ingress port paths with under 15 ps of setup slack.
* The interface, specification and integration notes close eleven open or
  wrong statements at the ports.

Sign-off
~~~~~~~~

``make signoff`` in a fresh clone of ``03e1ee9`` gave SIGNOFF PASS for both
grades, 29 checks each (runs 86 and 87, ``runs/036-release-signoff.rst``), and
every own check and both equivalence proofs passed, in 96 minutes.

.. table:: Release 3.1 against release 3.0 (runs 86 and 87 against 78 and 79)

   =============================  ==========================  ==========================
   figure                         ``csic``, 3.1 (3.0)         ``csic_fast``, 3.1 (3.0)
   =============================  ==========================  ==========================
   setup WNS func SS              +25.5 ps (+27.7)            +6.2 ps (+11.0)
   hold WNS, FF                   +2.6 ps (+5.2)              +8.1 ps (+8.9)
   power at TT, workload run      89.39 mW (89.27)            95.36 mW (95.78)
   cells' part                    32.15 mW (32.03)            34.46 mW (34.89)
   static IR drop VDD, VSS        0.62%, 0.61% (0.72, 0.68)   0.91%, 0.87% (0.66, 0.73)
   core skew SS                   54.9 ps (46.1)              52.2 ps (53.2)
   placed cells, SLVT share       96,672, 15.4% (97,549,      97,594, 20.9% (99,865,
                                  19.0%)                      24.5%)
   stall-driven enables           1,432 (719)                 1,432 (719)
   mutants caught, all            27 of 30 (27)               26 of 30 (26)
   =============================  ==========================  ==========================

The hand-off targets of both grades passed on the same layouts (run 88),
``make try-views`` included, so ``signoff/pending`` lists nothing.

Open in release 3.1
~~~~~~~~~~~~~~~~~~~

* The reset copy samples the synchronizer's asynchronously cleared output, so
  it can go metastable when a reset is asserted. The documents promise the
  first or second edge, and no resolution time is computed.
* The view writer's fault of release 3.0 (below) did not show on release 3.1's
  views, which pass within 0.9 ps, but nothing corrects the writer.
* A model lumps clk_core's pin net (12.1 fF) into its pin capacitance, so a
  parent reads the clock later from the models than flat timing does (3.4 ps
  at SS on release 2.0's layout, not measured again).
* At 666 ps the fourth mutant of 30 still survives (``'req & ~stall'`` stuck
  at 1 in the beam power memory's enable).
* The fast grade's worst setup path, ev_valid to ``u_ingress.head[52]``,
  still carries three buffers of hold repair (about 140 ps at SS).
* Everything else listed open for release 3.0 stays open.

Release 3.0
-----------

Release 3.0 adds a faster speed grade, ``csic_fast``, with clk_core at 666 ps
(1.50 GHz), as a second layout of the same sources. It is a drop-in
replacement for the base part: its outline, ports, pin positions, pin order,
pin layers, function and port logic are release 2.0's. The base part ``csic``
is unchanged. Its RTL, netlist and layout are release 2.0's, and ``make``
rebuilds its final.def with release 2.0's SHA-256 (``7e9123ba…``).

Changes since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The fast grade has its own locked limits (``signoff/csic_fast.limits.toml``),
  sign-off configuration (``signoff/csic_fast.toml``), constraints
  (``constraints/func_fast.sdc``) and design description (``design_fast.json``).
  The last two are derived from the base part's by ``make grade-files``, and
  CI checks that they follow them. ``GRADE=csic_fast`` selects the grade for
  every make target, with ``build/csic_fast`` as its build folder, and
  ``make signoff`` signs off both grades.
* Both grades lay out the base part's synthesized netlist. Synthesis aimed at
  666 ps was tried once and not taken (``runs/033-synthesis-at-666.rst``).
* The fast grade's block of flow settings gives the ingress ports' short
  paths their hold delay on their own branches, and sizes the routed layout's
  late clock drivers up while the clock's spread at SS exceeds 54 ps
  (``runs/031-fast-grade-measure.rst``, ``runs/032-fast-grade-ports-and-skew.rst``).
* ``make try-views`` compares the Liberty views with a flat session under the
  constraints that they were written from, with the same pin slews and no
  drivers (R6-1, ``runs/030-try-views.rst``).
* ``make pin-order`` writes every port's order along its edge
  (``doc/pin_order.rst``, R6-2). The integration notes describe the current
  release of each grade, and the earlier releases' figures moved here (R6-3).
* ``make path-shares`` reports failing setup endpoints by unit and the worst
  paths' shares of logic, buffers, hold buffers and wire.
* ``make handoff`` builds one grade's views, timing reports, stall and
  broadcast reports and picture, and tries the views; the fast grade's pins
  are compared with the base part's LEF.
* The runs table has a grade column.

Sign-off
~~~~~~~~

``make signoff`` in a fresh clone of ``b7daef9`` gave SIGNOFF PASS for both
grades, 29 checks each (runs 78 and 79, ``runs/034-release-signoff.rst``), and
every own check and both equivalence proofs passed. The base part's figures
are release 2.0's. The fast grade reads +11.0 ps of setup slack at SS and
+8.9 ps of hold slack at FF at 666 ps, 95.78 mW at TT with a cells' part of
34.89 mW, 0.66% and 0.73% of IR drop, 53.2 ps of core skew at SS and 24.5%
SLVT cells, and its LEF pins equal release 2.0's. CI passed 28 steps in
1,051 s (run 80).

Open in release 3.0
~~~~~~~~~~~~~~~~~~~

* ``make try-views`` fails on the fast grade's slow Liberty view at ev_valid
  (5.0 ps against 3.0 ps), because the view writer's hold table of that pin
  lies above its own session's timing. It was listed in ``signoff/pending``
  until release 3.1's views passed.
* At 666 ps a fourth mutant of 30 survives (``'req & ~stall'`` stuck at 1 in
  the beam power memory's enable), which the locked bench catches at 709 ps.
  The request assertion added to ``make index-assertions`` after the release
  commit catches it in the simulator.
* The fast grade's ingress paths from ev_valid still carry 30 to 110 ps of
  hold buffers, placed by the repair on logic that the enable's long path
  shares.
* Everything listed open for release 2.0 stays open: typical-only SRAM views,
  the DRC deck's window sampling, regions held at global placement only, the
  transform gate's reset term, the operand holds and the tree builder's
  variance.



Release 2.0
-----------

Release 2.0 is a rebuild of the base layout that recovers power. Its function
is release 1.3's, bit for bit: the twiddle table length check is now part of
the main RTL, model, bench and vectors, and the locked bench passes every run
with the same report words and the same 31,808 cycles for the full
configuration. Ports, pin positions and pin order, the outline, the clocks, the
modes and the port budgets are those of release 1.3.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* Every SRAM wrapper gates its macro's clock with the chip enable ORed with
  reset, and the FIFO its write and read clocks with their enables. The tree
  stage hangs each gate beside its macro, sized for the 25 fF clock pin, and
  raises it up the tree until its macro is clocked with the registers. A macro
  is clocked only through its own gate, which the tree stage checks. Each
  wrapper, and the egress for the FIFO, asserts that read data is taken only in
  the cycle after its read (``runs/024-macro-clock-gates.rst``).
* Tree gates stop the two lane arms, the group selector and the transform
  outside their busy spans. Their enables have a reset term and no stall term,
  and no SRAM wrapper, port register, synchronizer or handshake stands behind
  them (``runs/025-tree-gates.rst``).
* 14 register gates written in the RTL stop groups that hold nearly always,
  such as the lanes' beam indices and the ingress configuration. Synthesis does
  not gate registers with a synchronous reset here (``runs/026-register-gates.rst``).
* The floorplan follows the data flow: T0 to T3 stand in a row between the
  transform and coefficient selection, and the report memory beside the FIFO.
  Each unit is held to its region at global placement, and the floorplan check
  fails a unit with less than 90% of its cells in its region
  (``runs/023-floorplan-regions.rst``).
* The clock tree's leaf slew target is 70 ps at SS (``runs/027-clock-tree-slew.rst``).
* The reset synchronizers' test bypass is an inverter and an AO22, so the reset
  bound ends at the synchronizers' clear pins (R4-1, closed).
* Every signal pin is placed from a table of release 1.3's layout
  (``flow/pin_table.tcl``), since the pin placer orders pins by the netlist.
* Index assertions cover the squarers' three lane reads (R5-1), and
  ``make index-assertions`` (formerly ``select-assertions``) runs every
  assertion of the RTL on every bench run.
* New own tools: ``make power-estimate`` (power at TT of a placed, tree or
  routed layout), ``make access-record`` (the workload's phases and macro
  accesses), ``scripts/power_breakdown.py`` (the power check's table by group
  and unit) and ``make lef-pins``.
* The twiddle patch, the ECO's configuration and its make targets left the main
  line; releases 1.2 and 1.3 rebuild from ``3a26258``.

Changes for integration
~~~~~~~~~~~~~~~~~~~~~~~

The integration notes describe release 2.0 in full. Against release 1.3 it
changes the following for you.

.. table:: What release 2.0 changes for integration

   ==========================  =================================================================
   item                        release 2.0
   ==========================  =================================================================
   outline, ports, pin sides   unchanged: the same box, quarter, 158 pins and layers, and every
                               pin on its edge (the integration notes, Pins)
   pin positions               equal to release 1.3's: every signal pin is placed from a table of
                               release 1.3's layout (``flow/pin_table.tcl``), and ``make lef-pins``
                               compares the LEF views' pins
   first cells inside          the clk_core root buffer stands 35.6 µm east and 52.9 µm north of
                               its pin, and the first buffer of rst_core_n 29.9 µm west and 3.5
                               µm north of its pin
   report words                those of release 1.3, status 3 included
   power at TT                 89.27 mW on the workload run: clock 4.74, sequential 12.58,
                               combinational 14.71, macros 57.24 (6.24 Liberty, an estimate,
                               and 51.00 of full-access charges)
   SRAM clocks                 each macro clock pin is driven only by its wrapper's gate
                               (``u_gate``, and ``u_write_gate`` and ``u_read_gate`` on the
                               FIFO), an ICGx4_ASAP7_75t_L beside the macro; release 1.3's
                               ``clkbuf_sram_*`` buffers are gone
   clock tree                  clk_core 829 buffers, latency 294.6 to 320.1 ps at SS at the
                               tree stage; clk_fab 11 buffers, 60.9 to 61.7 ps
   mean clock arrival          clk_core 281.5, 205.9 and 163.4 ps at SS, TT and FF at the
                               registers (the timing reports, on which the port budgets
                               count); clk_fab 62.2, 45.8 and 36.5 ps
   core skew                   46.1 ps at SS, 35.4 at TT and 32.8 at FF, with the macro clock
                               pins behind their gates (limit 60 ps); the sign-off's clock
                               skew 43.6 ps and port skew 23.5 ps
   slack, sign-off             setup +27.7 ps at SS, +135.2 at TT and +193.9 at FF, hold +8.4,
                               +10.4 and +5.2 ps; shift setup +426.4, +487.8 and +519.6 ps
   stall-driven enables        719, the worst with +29.5 ps of setup at SS and +23.5 ps of hold
                               at FF
   scan                        chains 0 to 14 hold 1,124 flops, chain 15 1,112 and chain 16
                               135, so a load takes 1,124 shifts; 18,107 scan flops in all
   reset bound                 4 endpoints from each reset port, the clear pins of its
                               synchronizer and the reset input of the bypass gate (see Timing
                               exceptions), worst slack 726.0 ps (rst_core_n) and 866.8 ps
                               (rst_fab_n) at SS
   excepted endpoints          88, as the sign-off counts them (22,572 in release 1.3)
   IR drop                     0.72% on VDD and 0.68% on VSS; the grid is release 1.2's and the
                               load is lower
   views                       the LEF's pins equal release 1.3's; the Liberty views' port times
                               differ from flat timing by up to 5.0 ps at SS, over the 3.0 ps
                               that ``make try-views`` allows (listed in ``signoff/pending``)
   ==========================  =================================================================

The pin positions equal release 1.3's by ``make lef-pins`` on the release
build's view. Compare the LEF views of two releases
with ``make lef-pins REFERENCE_LEF=...``. The tree stage's latencies are taken
before routing. The skew is ``make skew-check`` and the mean arrival ``make
timing-reports``, both on the routed layout with extracted parasitics. The chains are those that ``make
check-floorplan FLOORPLAN_CHECK_DEF=build/csic/final.def`` traces. The power
figures are the sign-off's power check on the routed layout, and the SRAMs
have typical-only Liberty views, so the macro figures are estimates.

On the layout of commit ``377e610``, before the release, the reset bound left
at least 774.5 ps of slack at SS behind rst_core_n and 847.8 ps behind
rst_fab_n. With that bypass the excepted endpoints come to 2 x 8 + 4 x 18 =
88, the figure that run 69 then counted.

Figures and verdict
~~~~~~~~~~~~~~~~~~~

.. table:: What the release's figures come from

   ===========================  ======================================================
   item                         source
   ===========================  ======================================================
   commit of the layout         ``bef5f87``
   sign-off run                 ``make signoff`` in a fresh clone at ``bef5f87``, with
                                ``build`` linked to an empty folder (run 69)
   verdict                      SIGNOFF PASS, 29 checks pass; every own check and the
                                equivalence proof pass
   layout                       ``final.def`` SHA-256 ``7e9123ba…``, as in run 68
   hand-off                     views, timing reports, stall and broadcast reports and
                                the picture from the same build; the LEF view's pins
                                equal release 1.3's (``make lef-pins``)
   ===========================  ======================================================

Power at TT on the workload run is 89.27 mW against 158.19 mW, and the cells'
part 32.03 mW against 38.54 mW (16.9% lower). Setup is +27.7 ps at SS, hold
+5.2 ps at FF, the core skew 46.1 ps at SS with the macro pins behind their
gates, and the IR drop 0.72%. The README's table has every target.

Open items
~~~~~~~~~~

* ``make try-views`` fails: 13 of 150 ports of the slow Liberty view differ
  from the flat timing by more than its 3.0 ps tolerance, worst 5.0 ps, and 7
  of the typical and 14 of the fast view's ports, up to 3.5 and 3.9 ps. The
  netlist, SPEF and SDC views give the flat worst slacks within 0.5 ps. The
  row stands in ``signoff/pending``.
* Six drawn mutants survive the bench (three of 30, three of 20 in control
  logic); the sixth is the known write-enable class drawn in a third wrapper.
* The SRAMs have typical timing and power views only, so their paths, the
  power and the drop figures are estimates.
* The sign-off's DRC deck runs on 107 of the die's 532 windows a run.
* The units are held to their regions at global placement only.
* No bench run resets the core within a transform layer.
* Operands whose result is unused (the broadcast words outside the passes,
  the MAC operands between rows, the comparator inputs) are not held, where
  no tree gate stops them.

Release 1.3
-----------

Release 1.3 adds one functional change to release 1.2, the twiddle table
length check, as an ECO on release 1.2's signed-off layout. A twiddle packet
must now carry exactly N3 data beats for the configuration that uses it, and
an eigenvector packet whose configuration's N3 differs from the length of the
last twiddle packet gets an error report with status 3 in place of the report.

.. table:: What the release's figures come from

   ===========================  ======================================================
   item                         source
   ===========================  ======================================================
   commit of the ECO            ``089187a`` (``eco/``, ``signoff/csic_eco1.toml``)
   sign-off run                 ``make signoff`` in a fresh clone at ``089187a``, with
                                ``build`` linked to an empty folder (run 49)
   verdict                      ECO: SIGNOFF PASS, 28 checks pass; every own check and
                                the equivalence proof pass on both layouts
   release 1.2's configuration  27 checks pass in run 49, faults failed on a copy
                                without the synthesis stages; SIGNOFF PASS in a whole
                                run at ``7db2dae`` (run 50)
   layouts                      release 1.2: ``final.def`` SHA-256 ``3e31ef46…`` as in
                                runs 38 and 42; ECO: ``a5498e82…``
   ===========================  ======================================================

Both layouts are signed off, and ``signoff/pending`` lists nothing.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The ingress counts the data beats of the last accepted twiddle packet
  (n_tw, up to 20, cleared by a core reset and kept by a fabric reset) and
  refuses a report whose table has another length than N3, with status 3.
  Status 2 for a wrong packet length still comes first. Ports, pins, clocks,
  latency and every report whose twiddle packet had exactly N3 beats are
  unchanged (``doc/interface.rst``, Changes from release 1.2).
* The change is one patch, ``eco/twiddle_check.patch``, of the RTL, model,
  bench and vector generator, which ``make`` applies to a copy in the build
  folder. Release 1.2's sources stay on main, and ``make`` rebuilds its layout
  with the same ``final.def``.
* The ECO is a set of scripted stages on release 1.2's routed database
  (``eco/``): resynthesis, the fan-in cones of the nine changed registers
  copied in (84 cells added, 6 gates removed), placement in a window emptied of
  fillers with every other cell locked, refill, and routing of the 160 touched
  nets. The five count flops are scan flops just ahead of ``report_start`` on
  chain 6, on its ungated clock leaf, with hold multiplexers.
* ``signoff/csic_eco1.toml`` signs off the ECO layout with the locked limits,
  a frozen table against release 1.2's database and goals on the ECO's size.
  ``make signoff`` and ``make release`` judge both layouts, and CI runs the
  ECO through routing with its bench, coverage, mutants and equivalence.
* The unknown, excluded, reset_core and reset_fab runs gain the new cases,
  and the unknown run's report after 70 twiddle beats at N3 = 6 is now a
  status-3 error report (``doc/verification.rst``, Release 1.3).
* For the review of release 1.2: immediate assertions bound five reads of
  coefficient selection, checked by ``make select-assertions`` and a planted
  fault at sign-off, with the synthesized netlist unchanged (R4-2), and the
  layout picture draws the placed cells by unit (R4-3).

Changes for integration
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changed only the following for integration. Everything else that
the integration notes gave for release 1.2's layout (see Release 1.2, Figures
for integration) held for release 1.3 too.

.. table:: What release 1.3 changes for integration

   ==========================  =================================================================
   item                        release 1.3
   ==========================  =================================================================
   ports, pins, outline        unchanged: the ECO's LEF has the same size and the same 158 pins
                               with 575 shapes as release 1.2's (``make eco1-lef-pins``), and
                               its Liberty views give every port within 2.8 ps of flat timing
   report words                an error report with status 3 when the last twiddle packet did
                               not have N3 data beats (``doc/interface.rst``, Part 1 word)
   scan                        chain 6 holds 1,128 flops, so a load takes 1,128 shifts; 18,101
                               scan flops and 18,778 scan-enable pins in all
   reset bound                 11,133 endpoints from rst_core_n and 117 from rst_fab_n (11,250),
                               the worst at ``u_ingress.n_tw[4]`` with 202.5 ps at SS
   excepted endpoints          22,572 of 76,150 timed endpoints (38,075 a mode)
   slack, skew, IR drop        setup +25.1 ps at SS and hold +6.1 ps at FF; core skew 34.6 ps
                               at SS; IR drop 1.14% VDD and 1.08% VSS (run 49)
   ==========================  =================================================================

Up to release 1.3 the reset synchronizers' test bypass was left to synthesis,
which made it one OA222
that also formed the multiplexer's consensus term of the reset pin and the
last stage. With test_mode at 0 that term is redundant, but a timer cannot see
it, so it followed the reset pin through the gate and the whole synchronized
reset net to the synchronous reset of every register of the domain. Release
1.3 thus had 11,133 endpoints under the bound behind rst_core_n and 117 behind
rst_fab_n, with the least slack 166.6 ps at ``rpt_valid``.

At ``3a26258``, ``make eco1-views`` writes release 1.3's views into
``build/eco1/views``, and ``make eco1-try-views`` tries them.

Open items
~~~~~~~~~~

* Five drawn mutants survive the bench, the same as in release 1.2.
* The SRAMs have typical timing and power views only, so their paths, the
  power and the drop figures are estimates.
* The sign-off's DRC deck runs on 107 of the die's 532 windows a run, and
  the windows over the SRAM macros are never drawn (``runs/020-drc-draws.rst``).
* The reset bound covers 11,250 endpoints through the consensus term of the
  synchronizers' test bypass (R4-1), left for the next rebuild of the base
  layout.
* The placer put the lane arms and the transform elsewhere than the
  specification's region table plans; fences are left for the next rebuild of
  the base layout.
* The frozen except list does not name the window's fillers, which the check
  does not count (``build/eco1/window.fill`` lists them).

Release 1.2
-----------

Release 1.2 holds the layout of release 1.1, unchanged, signed off again
under the sign-off's release bars and with a planted fault for every own
check.

.. table:: What the release's figures come from

   ===========================  ======================================================
   item                         source
   ===========================  ======================================================
   commit of the design         ``8a25f69``, as in release 1.1
   commit of the sign-off       ``936da42``; later commits change documents only
   sign-off run                 ``make release`` in a fresh clone at ``936da42``, with
                                ``build`` linked to an empty folder (run 42)
   verdict                      SIGNOFF PASS under the release bars, 29 checks pass,
                                9 of 9 planted faults caught; every own check and the
                                equivalence proof pass
   figures                      equal to ``runs/signoff.csv`` as run 38 recorded it,
                                16 of 16 recorded figures
   ===========================  ======================================================

The block is signed off, and ``signoff/pending`` lists nothing.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make release`` runs the whole sign-off under its release bars, under which
  any item still listed in ``signoff/pending`` fails.
* ``signoff/csic.toml`` lists a fault for each own check, from a dropped RTL
  reset to an inverted output bit, and the sign-off plants each one in a copy
  of the project at every whole run (``doc/verification.rst``).
* The own checks read the build folder as it is and no longer start the flow.
* Five more draws of the DRC deck's windows found no judged marker, so about
  274 of the die's 532 windows have now been checked.
* The integration notes give the hold slack that the block leaves inside it
  for a parent timed flat.

Figures for integration
~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.3 the integration notes described release 1.2's layout, built
at commit ``8a25f69``. Pins, ports, scan and views came from that layout and
the flow's own reports of it, and slack, IR drop and the exception counts from
the whole sign-off run on it (run 38, ``runs/018-signoff.rst``). ``make
release`` at ``936da42`` (run 42) gave the same figures on the same layout.

.. table:: Release 1.2's layout for integration (runs 38 and 42)

   ==========================  =================================================================
   item                        release 1.2
   ==========================  =================================================================
   slack, sign-off             setup +25.1 ps at SS and hold +6.0 ps at FF, every port within
                               its budget
   starting utilization        62.7% of the L
   port buffers                within about 16 µm of their pins, but the clk_core root buffer
                               79 µm inside and the first buffer of rst_core_n 22 µm inside
   IR drop                     1.14% (8.01 mV) on VDD and 1.08% (7.55 mV) on VSS, both at
                               ``clkbuf_sram_0`` (48.2, 98.6 and 48.2, 98.3), a BUFx12f of the
                               SRAM clocks beside eigenvector bank E4, at 158.2 mW at TT with
                               about 7 mW a macro (its Liberty power and 3 mW of full access),
                               so at least 0.86% of each rail was left to the parent
   mean clock arrival          clk_core 262.3, 193.3 and 154.8 ps at SS, TT and FF at the
                               registers, clk_fab 62.9, 46.3 and 36.8 ps (the timing reports);
                               the release run read clk_core at SS 0.3 ps later (262.6 ps)
   scan                        chains 0 to 14 hold 1,123 flops each, chain 15 1,116 and chain
                               16 135, so a load took 1,123 shifts
   held inputs                 scan_en 18,773 scan-enable pins (18,096 scan flops, 677 clock
                               gates), test_mode 11,237 pins behind the reset synchronizers'
                               bypass, by a fan-out query with the held values lifted
   reset bound                 11,245 endpoints (11,128 from rst_core_n, 117 from rst_fab_n),
                               the least slack 166.6 ps at ``rpt_valid`` from rst_fab_n
   excepted endpoints          22,562 of 76,130 timed (38,065 a mode) for 14 exceptions: 11,245
                               for the reset bound and 11,245 for its hold false path in the
                               functional mode, and 18 for each of the two synchronizer
                               exceptions in both modes (2 x 11,245 + 4 x 18)
   views                       the GDS with 193,651 cells of 259 masters; every port of the
                               Liberty views (150 of 150) within 2.8 ps of flat timing at SS,
                               TT and FF; the netlist, SPEF and SDC within 0.1 ps
   parent timed flat           6.1 ps of hold slack at FF inside the block (write data of the
                               ingress buffer into eigenvector bank E2) and at least 9.5 ps
                               between its registers, with BUFx4_ASAP7_75t_L on the clock pins
   sign-off extraction         worst setup slack at SS 6.3 ps better than the flow's extraction
                               gave (25.1 ps against 18.8 ps), worst hold slack at FF 0.1 ps
                               worse (6.0 ps against 6.1 ps)
   ==========================  =================================================================

The port slacks below are ``make timing-reports`` on the layout of commit
``8a25f69``. Every port met its budget in both modes, ``ev_valid`` with 25.1 ps
of setup slack at SS.

.. table:: Worst port slack by interface, functional mode, release 1.2 (``make timing-reports``)

   ===========================  ==============  =============  =============
   ports                        setup SS (ps)   hold SS (ps)   hold FF (ps)
   ===========================  ==============  =============  =============
   ev_valid, ev_data, ev_last   25.1            22.0           11.4
   slot_hold                    102.9           62.9           24.3
   ev_ready                     69.0            153.4          80.0
   rpt_ready                    529.1           58.0           24.0
   rpt_* outputs                166.6           106.7          48.8
   scan_in[15:0]                194.7           42.1           19.1
   scan_out[15:0]               83.2            105.6          57.8
   scan_in[16]                  737.4           129.8          55.2
   scan_out[16]                 657.2           246.7          113.9
   rst_core_n, rst_fab_n        166.6 (bound)   not timed      not timed
   ===========================  ==============  =============  =============

The setup figure of the rpt_* outputs is the reset bound's path from
rst_fab_n to ``rpt_valid``. In the shift mode every port had over 3.4 ns of
setup slack at SS, and the least hold slack was 11.4 ps at FF
(``ev_data[17]``).
Open items
~~~~~~~~~~

* Five drawn mutants survive the bench, each explained in
  ``doc/verification.rst``.
* The SRAMs have typical timing and power views only, so their paths, the
  power and the drop figures are estimates.
* The sign-off's DRC deck runs on 107 of the die's 532 windows a run. With
  the eight draws made after this release was marked (runs 44 and 45), it
  has judged about 294 of the L's 406 windows and reaches no more. The 112
  windows that it never drew lie mostly over the SRAM macros
  (``runs/020-drc-draws.rst``).

Release 1.1
-----------

Release 1.1 is the first signed-off hand-off of ``csic``. It holds what
release 1.0 held, built again from the same RTL and constraints with the
changes below.

.. table:: What the release's figures come from

   ===========================  ======================================================
   item                         source
   ===========================  ======================================================
   commit of the design         ``8a25f69``; later commits change documents, generated
                                reports and ``signoff/pending``, not the design,
                                constraints or flow
   sign-off run                 ``make signoff`` in a fresh clone at that commit, with
                                ``build`` linked to an empty folder (run 38)
   verdict                      SIGNOFF PASS, 27 checks pass; every own check and the
                                equivalence proof pass
   figures                      ``runs/signoff.csv``, recorded by that run
   ===========================  ======================================================

The block is signed off, and ``signoff/pending`` lists nothing.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* Synthesis gates the clock of registers that share an enable: 633 clock gates
  replace the hold multiplexers of 6,771 register bits. The synthesized cells
  fall from 98,080 to 89,598, and the L starts placement at 62.7% instead of
  65.0%, within the specification's 62% (+/- 1.5%).
* The stall now drives 688 enables, 633 of them the new clock gates, with
  28.1 ps of setup slack at SS at worst.
* Every port's first buffer stands beside its pin and is held there through
  repair, so ``make try-views`` finds every port of the Liberty views within
  2.8 ps of flat timing.
* Setup at SS is +25.1 ps and hold at FF +6.0 ps in the sign-off. The IR drop
  is 1.14% on VDD and 1.08% on VSS, at a clock buffer of the SRAM clocks.

Open items
~~~~~~~~~~

* Five drawn mutants survive the bench, each explained in
  ``doc/verification.rst``.
* The SRAMs have typical timing and power views only, so their paths, the
  power and the drop figures are estimates.
* The sign-off's DRC deck runs on 107 of the die's 532 windows.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``csic`` to chip integration. It holds
the RTL with its testbench and reference model, the constraints of both modes,
the flow from synthesis to the routed GDS, the hand-off views that ``make
views`` writes, the integration notes and the sign-off configuration.

.. table:: What the release's figures come from

   ===========================  ======================================================
   item                         source
   ===========================  ======================================================
   commit of the design         ``812685c``; later commits change documents and the name of
                                the equivalence target (``make equivalence``), not the
                                design, constraints or flow
   sign-off run                 ``make signoff`` in a fresh clone at that commit, with
                                ``build`` linked to an empty folder (run 34)
   verdict                      SIGNOFF PASS, 27 checks pass
   figures                      ``runs/signoff.csv``, recorded by that run
   ===========================  ======================================================

The block is not signed off. The sign-off command passes, and every own check
and the equivalence proof pass but the utilization check: the L starts
placement at 65.0% against the specification's 62%, because the outline is
fixed at the RTL freeze and the stage splits that closed setup added 7% of
cell area.

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lane accumulator adds in two halves with a registered carry, and five
  more stages are split for the clock (specification, Sizes and margins).
  The full configuration takes 31,808 core cycles instead of 31,675.
* Synthesis aims at 709 ps with a 30 ps margin, and the late lane clock
  buffers are gone.
* The power grid gives the small SRAMs straps of their own up to M8, halves
  the pitch of the M8 and M9 supply pins, and keeps the report pins off the
  core M5 straps at the notch edge.
* The outline is fixed at 51,680 µm², so the L now starts at 65.0%
  utilization.
* ``make views`` writes every hand-off view, and ``make try-views``,
  ``make timing-reports``, ``make stall-report`` and ``make broadcast-report``
  give the integration reports.
* The ``ties`` bench run adds a case with four tied beams.

Open items
~~~~~~~~~~

* Starting utilization of the L at 65.0% against 62% (``util-check`` and the
  utilization item of ``check-floorplan``, listed in ``signoff/pending``).
* ``make try-views`` finds the Liberty port times of ``ev_last``,
  ``scan_in[14]`` and ``ev_data[24]`` up to 12.9 ps off flat timing, because
  their pins lie 70 to 75 µm from the first buffer.
* Five drawn mutants survive the bench, each explained in
  ``doc/verification.rst``.
* The SRAMs have typical timing and power views only, so their paths and the
  drop figures are estimates.
