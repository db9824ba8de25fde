Integration notes
=================

``csic`` is delivered as a flat ASAP7 hard macro in the shape of an L. It takes
the eigenvector stream of the SVD engine on its west edge and sends the
precoder report to the uplink control encoder, which sits in the notch of the
L. This page gives what you need to place the macro, join its supplies, and
time and test the paths that cross its edge. The ports and their protocols are
defined in the interface description (``doc/interface.rst``).

This page describes release 3.1, which holds two speed grades of the same
sources: the base part ``csic`` with clk_core at 709 ps, and the fast grade
``csic_fast`` at 666 ps. The fast grade has the base part's outline, ports,
pin positions, pin order, pin layers, function and port budgets in
picoseconds, so that it can take the base part's place in your floorplan and
routing without a change. Only the core clock's period, the core scan
budgets (30% of the period) and the timing inside the block differ.

The measured figures on this page are those of release 3.1's layouts, from
the release sign-off of both grades (``make signoff`` in a fresh clone,
runs 86 and 87, ``runs/036-release-signoff.rst``) and the hand-off targets of
the same build (run 88): final.def SHA-256 ``dc9804b7…`` for the base part and
``7d2929f5…`` for the fast grade. The fast grade's figures are given in the
section Fast grade below. Earlier releases, and what each of them changed for
integration, are given in the release notes.

Both grades of release 3.1 are signed off. In the release run the sign-off gave
SIGNOFF PASS for each, and every own check and both equivalence proofs passed.
The base part reads +25.5 ps of setup slack at SS and +2.6 ps of hold slack at
FF, and the fast grade reads +6.2 ps and +8.1 ps. Every port of both
grades meets its budget. The static IR drop is 0.62% on VDD and 0.61% on VSS
for the base part and 0.91% and 0.87% for the fast grade, within the limit of 2%, and
the L starts placement at 61.9% utilization in both, against the
specification's 62%. The views of both grades pass ``make try-views``.

Outline
-------

The macro's bounding box has a width to height ratio of 3:2. Its northeast
quarter belongs to the encoder: it has no rows, no cells, no power grid and
no wires of the block, so you can place the encoder there and route it as
your own area. The L is the box without that quarter.

.. table:: Outline (µm, origin at the lower left corner of the box, LEF view of run 88)

   ==========================  =====================================
   item                        value
   ==========================  =====================================
   bounding box                278.208 x 185.760
   area of the bounding box    51,680 µm²
   encoder's quarter           x from 139.104, y from 92.880
   area of the L               38,760 µm²
   core margin                 2.16 along the outer edges
   ==========================  =====================================

The LEF abstract has the bounding box as its SIZE and obstructs each layer
from M1 to M9 over the L only, as two rectangles, so a router can use the
quarter. The kit's technology LEF defines no OVERLAP layer, so the abstract
cannot describe the L to a placer. If your placer takes SIZE as the
footprint, you must allow the encoder into the quarter yourself, for example
with a placement region for its cells.

Pins
----

Every signal pin lies on an edge of the L, on a 0.48 µm grid. The eigenvector
stream uses the west edge on M4, the report stream and clk_fab the notch edge
of the south arm on M5, and the core clock, resets, test controls, slot_hold
and scan the south edge on M5. The notch pins reach 0.4 µm below the edge, and
the others 0.084 µm into the block. On the notch edge, five slots of the grid
are left empty where a pair of the block's M5 power straps reaches the edge.

The bits of ev_data, scan_in and scan_out are not in bit order along their
edges (ev_data[0] lies at y = 49.2 µm and ev_data[1] at 46.8 µm), and the
report buses run from their top bit in the west to bit 0 in the east. Every
signal pin is placed from a table of release 1.3's layout
(``flow/pin_table.tcl``), and the order stays as released, so that both grades
of every release since 2.0 fit the same parent routing. Route each bit to its
own position in the tables below, which are generated from the LEF view. The
base part's LEF view of release 3.1 equals release 2.0's byte for byte (run 88).

.. include:: pin_order.rst

Make the tables again with ``make pin-order`` after ``make views``, or name
another view with ``PIN_ORDER_LEF``. ``make lef-pins REFERENCE_LEF=...``
compares the pins of two views, so a view whose pins equal release 2.0's has
these tables too. The exact shapes are in the LEF.

Each port's first cell is a buffer near its pin. The layout holds it where the
port buffering put it, so that timing repair cannot move it away from the pin.
In the base part's layout (run 86) these buffers stand within 28 µm of their
pins, counted along x and y, except for the clk_core root buffer, 15.7 µm east
and 78.5 µm north of its pin, and the first buffers of slot_hold, rst_core_n,
test_mode and rst_fab_n, 29 to 32 µm west of theirs.

Supplies
--------

VDD and VSS are pins on the block's own M8 and M9 straps, 1.6 µm wide at a
5.4 µm pitch for each net in each direction, with VDD and VSS in turn. M9
straps run from the south edge over the whole height of the west arm and up to
the notch in the south arm. M8 straps run over the whole width of the south
half and over the west arm in the north half. Signals never leave M1 to M7,
so you can drop vias from your own M9 or pad straps onto these pins anywhere
along them.

.. table:: Supply pins (LEF view of run 88)

   =====  =========================================  ==================
   net    M9 straps (x of the first, pitch)          M8 straps
   =====  =========================================  ==================
   VDD    50, from x = 6.86 µm, 5.4 µm               33, from y = 6.86
   VSS    51, from x = 4.26 µm, 5.4 µm               34, from y = 4.26
   =====  =========================================  ==================

The static IR drop limit is 2% of the supply on each rail, and it is shared
between the block and its parent, because their drops add. The sign-off
measures the block's drop from its pins at the power of the workload run,
89.39 mW at TT. The 17 SRAM macros are charged 57.24 mW of it, their Liberty
power (6.24 mW) and the 3 mW that the specification gives for full access to
each (51.00 mW). The SRAM views are typical only, so the drop is an estimate.

.. table:: Static IR drop of the block (run 86)

   =====  ===============  =====  =================================================
   rail   drop             limit  worst point
   =====  ===============  =====  =================================================
   VDD    0.62% (4.34 mV)  2%     ``clkbuf_leaf_2_clk_core`` (101.8, 56.4), a
                                  BUFx12f leaf buffer of the core clock tree
   VSS    0.61% (4.29 mV)  2%     ``clkbuf_leaf_30_clk_core`` (48.2, 131.8), a
                                  BUFx12f leaf buffer of the core clock tree
   =====  ===============  =====  =================================================

The block thus leaves at least 1.38% of each rail to its parent. The sign-off
feeds the block at every M9 pin shape (125 of VDD, 127 of VSS), so plan your
grid to feed the M9 straps over their whole length, with as many feed points
as your bumps allow.

The grid is built by ``flow/pdn.tcl``. The two smallest macros, the egress
FIFO and the twiddle memory, have M5, M6 and M7 straps of their own, joined to
the core M8, and the M8 and M9 straps stand every 5.4 µm for each net. The
report pins on the notch edge leave out the slots over the core M5 straps, so
that those straps reach the top rows of cells under the pins.

Clocks and resets
-----------------

The two clocks are asynchronous. Only the egress FIFO's Gray pointers and the
flush handshake's levels cross between them, each through a two-flop
synchronizer, so you need not relate the clocks in your constraints.

.. table:: Clocks (mean insertion delay from ``make timing-reports``, run 88)

   ========  ========  ========  =================  =========  ==========================================
   clock     func      shift     uncertainty        hold       mean insertion delay at the registers
                                 (setup)            margin     (SS, TT, FF)
   ========  ========  ========  =================  =========  ==========================================
   clk_core  709 ps    10 ns     21 ps              8 ps       311.6, 227.0, 179.7 ps
   clk_fab   1,428 ps  10 ns     40 ps              8 ps       109.8, 79.9, 63.1 ps
   ========  ========  ========  =================  =========  ==========================================

The insertion delays are measured from the clock pin, driven by
BUFx4_ASAP7_75t_L, to the mean of the registers' clock pins, in the flow's
timing reports. Balance your own tree against them, because the block's port
budgets count from that mean arrival. The Liberty views give the same latency
(``max_clock_tree_path`` and ``min_clock_tree_path`` of each clock pin), so a
parent timed with propagated clocks sees it without your help. The sign-off
reads clk_core's mean arrival up to 1.0 ps earlier (310.6, 226.6 and 179.7 ps
at SS, TT and FF, run 86). The core skew, with every SRAM macro's clock pin
behind its own clock gate, is 54.9 ps at SS, 39.9 ps at TT and 32.8 ps at FF
by ``make skew-check`` (run 86), within the limit of 60 ps.

rst_core_n and rst_fab_n are asynchronous and active low, and you may assert
either alone. Each reaches only its own three-stage synchronizer, which
asserts at once and releases on the third clock edge after the pin rises. Its
output is registered once more, and that copy resets the domain's logic and
gates the domain's port (ev_ready or rpt_valid). The copy is set at the first
or second clock edge after the pin falls and cleared at the fourth edge after
the pin rises, so each clock must run while its own reset is released. Either
clock may stay stopped while its own reset is held. The interface description
gives what each reset alone does to the streams.

test_mode must be 0 in functional operation. It bypasses the stages of both
reset synchronizers, so that during scan each reset pin reaches the logic
through its reset copy alone. scan_en must be 0 in functional operation, and
it opens every clock gate when it is 1.

Port budgets
------------

The budgets are the block's half of each interface. An input may arrive up to
the given delay after the clock's mean arrival at the block's registers, and an
output is valid no later than the given delay before the next edge. Both
count from the mean arrival, not from the clock pin. Drive every input with
BUFx4_ASAP7_75t_L or stronger, and load no output with more than 4 fF.

.. table:: Budgets (maximum delay, every minimum is 0 ps)

   =================================  ==========  ==========================  ==========================
   ports                              clock       func                        shift
   =================================  ==========  ==========================  ==========================
   ev_valid, ev_data, ev_last (in)    clk_core    300 ps                      3,000 ps (30% of 10 ns)
   slot_hold (in)                     clk_core    300 ps                      3,000 ps
   ev_ready (out)                     clk_core    300 ps                      3,000 ps
   rpt_ready (in)                     clk_fab     500 ps                      3,000 ps
   every other rpt_* port (out)       clk_fab     500 ps                      3,000 ps
   scan_in[15:0], scan_out[15:0]      clk_core    212.7 ps (30%)              3,000 ps
   scan_in[16], scan_out[16]          clk_fab     428.4 ps (30%)              3,000 ps
   scan_en, test_mode                 both        held at 0                   held at 1
   rst_core_n, rst_fab_n              none        bounded at 400 ps to the    3,000 ps on the clock
                                                  synchronizer's clear pins   of their domain
                                                  and bypass gate, no hold
   =================================  ==========  ==========================  ==========================

The layout meets every budget in both modes. The worst slack of each interface
is given below, from ``make timing-reports``, which times the flow's
extraction of the routed layout with propagated clocks.

.. table:: Worst port slack by interface, functional mode (``make timing-reports``, run 88)

   ===========================  ==============  =============  =============
   ports                        setup SS (ps)   hold SS (ps)   hold FF (ps)
   ===========================  ==============  =============  =============
   ev_valid, ev_data, ev_last   21.7            50.1           19.1
   slot_hold                    83.0            57.2           27.0
   ev_ready                     150.3           89.2           44.3
   rpt_ready                    387.0           45.0           15.0
   rpt_* outputs                534.1           90.7           39.6
   scan_in[15:0]                175.3           15.2           14.3
   scan_out[15:0]               119.0           98.6           41.0
   scan_in[16]                  833.7           37.5           16.3
   scan_out[16]                 683.8           206.2          96.7
   rst_core_n                   213.4 (bound)   not timed      not timed
   rst_fab_n                    291.0 (bound)   not timed      not timed
   ===========================  ==============  =============  =============

ev_ready and rpt_valid each leave through a gate that joins their port
register with the domain's reset copy, so both are timed as register outputs
within their budgets. The worst setup path of each starts at its reset copy
(``u_core_reset/rst_out_n`` and ``u_fab_reset/rst_out_n``), and the timing
reports list those two paths with their slack (``func.SS.reset.rpt``). In the
shift mode every port has over 6.4 ns of setup slack at SS, and the least hold
slack is 15.2 ps at SS (``scan_in[14]``) and 12.3 ps at FF (``rst_fab_n``,
which the shift mode times on clk_fab).

Scan
----

The block has 16 chains on clk_core and one on clk_fab, with 18,110 scan flops
in all. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The six flops of
the reset synchronizers have an asynchronous clear and stay out of the chains.

.. table:: Chains (``make scan-check``, run 86)

   ========  ========  ==========================
   chains    clock     flops
   ========  ========  ==========================
   0 to 14   clk_core  1,124 each
   15        clk_core  1,113
   16        clk_fab   137
   ========  ========  ==========================

To shift, hold test_mode and scan_en at 1 and run both clocks at 100 MHz or
slower. A load takes 1,124 shifts. The scan flops have only an inverted
output, so a chain inverts its data from flop to flop, and a bit reaches
``scan_out`` inverted or not according to the number of inverting stages on
its chain. The own check ``make scan-check`` works this out for every chain
and shifts through all of them. The capture cycle (scan_en at 0, test_mode
at 1) has no constraints of its own. It is timed only where the functional
mode covers it.

Timing exceptions
-----------------

Every exception is in ``constraints/func.sdc`` or ``constraints/shift.sdc``
with its reason beside it. The endpoints of the bounds are counted in the
bounds report of ``make timing-reports``, and those of the held inputs by
tracing each held port's fan-out through its buffers and inverters in the
routed layout, both in runs 86 and 88.

.. table:: Timing exceptions (runs 86 and 88)

   ============================  ======  ===================================  ================================  ============================================
   exception                     mode    SDC                                  endpoints                         reason
   ============================  ======  ===================================  ================================  ============================================
   scan_en held at 0             func    ``set_case_analysis 0``              19,540 scan-enable pins (18,110   scan shift is timed in the shift mode
                                                                              scan flops, 1,430 clock gates)
   test_mode held at 0           func    ``set_case_analysis 0``              4 inputs of the two bypass gates  the bypass serves only in test
                                                                              of the reset synchronizers
   reset bound                   func    ``set_max_delay 400                  4 from each reset port: the       the resets are asynchronous, and test_mode
                                         -ignore_clock_latency -from``        three clear pins of its           at 0 blocks the synchronizers' bypass, so
                                         the reset ports                      synchronizer and the reset input  the bound ends at their clear pins
                                                                              of the bypass gate
   reset hold                    func    ``set_false_path -hold -from`` the   the same 8                        hold has no meaning for an asynchronous input
                                         reset ports
   synchronizer bound            both    ``set_max_delay 600                  9 from clk_core (fabric side),    the clocks are asynchronous, and the bound
                                         -ignore_clock_latency -from``        9 from clk_fab (core side)        keeps the bits of a Gray pointer less than
                                         each clock ``-to`` the first stages                                    one core period apart
   synchronizer hold             both    ``set_false_path -hold -from``       the same 18                       the clocks are asynchronous
                                         each clock ``-to`` the first stages
   scan_en, test_mode held at 1  shift   ``set_case_analysis 1``              the same 19,540 and 4             shift, with the reset synchronizers bypassed
   ============================  ======  ===================================  ================================  ============================================

The reset bound ends at the synchronizers because of the way their test-mode
bypass is built. Each bypass is an AO22 with an inverter on test_mode
(``u_core_reset/u_bypass`` and ``u_fab_reset/u_bypass``), taken from the kit
in the RTL so that synthesis keeps it as written. Its two product terms are
test_mode with the reset pin and the inverted test_mode with the last stage.
With test_mode held at 0 the first term is constant, so the timer stops the
reset pin at the gate's input and times it only into the three clear pins.

The bound is 400 ps so that the whole asynchronous path to the reset copy,
from the reset pin through a clear pin, the clear arc of the last stage and
the bypass gate, fits in one clk_core period of the fast grade (666 ps) less
the copy's setup time. The part beyond the clear pins then has 266 ps less the
setup, and the copy takes the reset at the first or second edge after the pin
falls, in both domains and both grades. Paths from the copy register on, to
ev_ready, to rpt_valid and to the reset of every register, are timed as
ordinary paths. In run 88's timing reports the bound leaves 213.4 ps of slack
at SS behind rst_core_n and 291.0 ps behind rst_fab_n, and the whole path from
the pin to the reset copy's input meets the copy's setup with 247.8 ps to spare
behind rst_core_n and 1,128.4 ps behind rst_fab_n (``func.SS.reset.rpt``).

The sign-off (run 86) counted 88 excepted endpoints of 77,652 timed ones for
the 14 exceptions. The timed endpoints are those of both modes, and the excepted
figure is the sum over the exceptions that name paths, each in every mode in
which it stands. That is 8 for the reset bound and 8 for its hold false path
in the functional mode, and 18 for each of the two synchronizer exceptions in
both modes (2 x 8 + 4 x 18 = 88).

Stall and broadcast
-------------------

The slack of every stall-driven enable is in the generated page
``doc/stall_report.rst``, and the cycle in which the broadcast reaches each
lane from each eigenvector bank is in ``doc/broadcast_report.rst``. Both were
made from the base part's release layout (run 88). Its 1,432 stall-driven
enables have at least 32.1 ps of setup slack at SS and 26.0 ps of hold slack at
FF, and every
element of all five banks reaches all 29 lanes in cycle 4, within the
specification's five cycles. Make the pages again from the routed layout with
``make stall-report`` and ``make broadcast-report``.

Views
-----

``make views`` writes the views into ``build/csic/views``, and
``make try-views`` reads them as you would (after ``make timing-reports``,
whose flat figures it compares them with). The parasitics of every view and
report are the flow's own extraction of the routed layout
(``build/csic/final.spef``).

.. table:: Views (``make views`` and ``make try-views``, run 88)

   =======  ======================  ==============================  ==============================  ==============================
   view     files                   made by                         checked                         not checked
   =======  ======================  ==============================  ==============================  ==============================
   GDS      ``csic.gds``            KLayout streams the routed DEF  cells by master (186,399 of     DRC and LVS of this copy (the
                                    with the cells' layouts         267 masters), die box, all 158  release run passed both on the
                                    (``scripts/merge_gds.py``)      pins with their 575 shapes and  same layout, its DRC deck on
                                                                    labels, against the DEF         107 of the die's 532 windows),
                                                                                                    and the SRAMs, which are empty
                                                                                                    cells
   LEF      ``csic.lef``            ``write_abstract_lef``, with    size, each pin's shapes and     antenna figures, of which none
                                    the whole-layer obstructions    direction against the DEF,      are written, and the use of
                                    cut to the L                    supplies on M8 and M9 only,     the quarter by a placer
                                                                    pins on their edges, the
                                                                    quarter free, M1 to M9
                                                                    obstructed over the L
   Liberty  ``csic_slow.lib``,      ``write_timing_model``, one     port times in a test top in     the shift mode, which has no
            ``csic_typical.lib``,   corner a session, from the      OpenROAD against the flat       model, and the synchronizer
            ``csic_fast.lib``       functional constraints without  timing of the same corner,      bounds, which the model leaves
                                    drivers                         within 3.0 ps (see below)       out
   netlist  ``csic.v``              ``write_verilog`` of the        with the SPEF and the SDC, the  equivalence of this file (the
                                    routed layout                   flat worst setup and hold       release run proved the routed
                                                                    slack of both modes at SS       layout's netlist equal to the
                                                                    within 0.1 ps                   synthesized one)
   SPEF     ``csic_slow.spef``,     the flow's extraction of the    as for the netlist              the difference to the
            ``csic_typical.spef``,  routed layout, the same for                                     sign-off's own extraction (see
            ``csic_fast.spef``      the three, because the kit has                                  below)
                                    one set of rules
   SDC      ``csic.func.sdc``,      each mode's SDC, resolved in a  as for the netlist, and they    another timer than OpenROAD's
            ``csic.shift.sdc``      session of its own on the       need no file outside the views
                                    extracted layout, drivers
                                    included
   =======  ======================  ==============================  ==============================  ==============================

Read the Liberty views with propagated clocks. Their arcs hold the block's
clock tree, and with ideal clocks the timer takes the tree's delay off every
arc, which makes the ports look about 200 ps earlier than they are at SS.
The arcs carry no on-chip variation, so apply the specification's 5% derates
(early 0.95, late 1.05) to the macro as to your own cells. Without them the
late output times came out 5% shorter than in flat timing and the early ones
5% longer.

``make try-views`` compares the models with a flat session of the block under
the constraints that the models were written from, with every input given a
20 ps slew and the clock pins 45 ps in place of drivers in both sessions
(``tests/cases/view_pins.sdc``), because a driver's delay into a pin belongs to
the parent, and timers differ in whether an input's first path point holds its
driver. The base part's models give every port within 0.9, 0.8 and 0.6 ps of
flat timing at SS, TT and FF, and the fast grade's within 0.9, 0.7 and 0.8 ps
(run 88), against the check's 3.0 ps. The netlist, SPEF and SDC views of both
grades give the flat worst slacks of both modes at SS exactly. The check reads
the models at one pair of slews (20 and 45 ps), so the tables away from it are
not compared. Where your hold budget at ev_valid is tight, time the parent
flat with the netlist and parasitics, which give the flat figures.

A model's pin capacitance holds the first buffer's input and its wire from the
pin. For clk_core the root buffer stands 15.7 µm east and 78.5 µm north of
the pin, and the net carries 12.1 fF (run 86), which the model gives as one
capacitance. No Liberty view carries that wire's resistance, so a parent that
drives the pin reads the clock later from the models than flat timing does:
about 3.4 ps at SS with BUFx4_ASAP7_75t_L on release 2.0's layout, where the
net carried 10.4 fF. That difference was not measured again on release 3.1's
layouts.

If you time the parent flat, with the block's netlist and parasitics in place
of the models, your own driver on the clock pins sets the slew into the
block's tree, which can move hold slack inside the block by a few
picoseconds. The block leaves 3.6 ps of hold slack at FF inside it, from
``u_beam.u_control.result_data[35]`` into a write-data pin of the projection
memory ``u_transform.u_proj_bank1.u_macro``, at least 8.9 ps between its
registers and 14.3 ps from a port (``scan_in[9]``), with BUFx4_ASAP7_75t_L on
the clock pins (``make timing-reports``, run 88).

The parasitics of the views and of the reports are the flow's own
extraction. The sign-off extracts again, with its own settings. In run 86 it
reads the worst setup slack at SS 4.1 ps better (25.5 ps against 21.4 ps) and
the worst hold slack at FF 1.0 ps worse (2.6 ps against 3.6 ps), on the same
path into the projection memory.

Fast grade
----------

``csic_fast`` takes the base part's place without a change to your floorplan,
supplies, pin routing or scan set-up. Its LEF view's size and all 158 pins
with their 575 shapes equal the base part's (``make lef-pins``), whose LEF is
release 2.0's byte for byte, so the Outline, Pins, Supplies and Scan sections
above hold for it, and so do the chains (17 chains, 18,110 flops, ``make
scan-check``). The port budgets are the same in picoseconds, except the core
scan ports, which keep 30% of the period, 199.8 ps. Its views have the base
part's file names in ``build/csic_fast/views``, so ``csic_fast.lib`` there is
the fast grade's FF model. The figures below come from its release layout
(final.def SHA-256 ``7d2929f5…``, run 87) and the hand-off targets of the same
build (run 88).

.. table:: Fast grade against the base part (runs 86 to 88)

   ====================================  ==========================  ==========================
   figure                                ``csic``                    ``csic_fast``
   ====================================  ==========================  ==========================
   clk_core in func                      709 ps                      666 ps
   mean clk_core arrival, SS and FF      311.6, 179.7 ps             304.2, 178.1 ps
   core skew SS, TT, FF                  54.9, 39.9, 32.8 ps         52.2, 32.8, 29.5 ps
   setup WNS func SS, TT, FF             +25.5, +133.7, +194.1 ps    +6.2, +115.3, +174.2 ps
   hold WNS SS, TT, FF                   +15.2, +14.3, +2.6 ps       +14.5, +12.5, +8.1 ps
   static IR drop VDD, VSS               0.62%, 0.61%                0.91%, 0.87%
   power at TT, workload run             89.39 mW                    95.36 mW
   cells' part of the power              32.15 mW                    34.46 mW
   SLVT share                            15.4% of 96,672             20.9% of 97,594
   stall enables, worst setup SS         +32.1 ps                    +14.3 ps
   stall enables, worst hold FF          +26.0 ps                    +16.4 ps
   broadcast                             t+4 at all 29 lanes         t+4 at all 29 lanes
   full report                           31,808 cycles               31,810 cycles
   ====================================  ==========================  ==========================

Balance your clock tree to the fast grade's own insertion delay, which is
7.4 ps shorter at SS than the base part's, because the port budgets count from
that mean arrival. The Liberty views carry it.

.. table:: Worst port slack by interface of the fast grade, functional mode (``make timing-reports``, run 88)

   ===========================  ==============  =============  =============
   ports                        setup SS (ps)   hold SS (ps)   hold FF (ps)
   ===========================  ==============  =============  =============
   ev_valid, ev_data, ev_last   5.5             48.1           11.8
   slot_hold                    50.4            74.7           35.6
   ev_ready                     73.4            125.6          52.8
   rpt_ready                    391.7           48.6           16.2
   rpt_* outputs                536.2           92.9           39.3
   scan_in[15:0]                122.1           35.1           19.7
   scan_out[15:0]               101.0           92.7           36.6
   scan_in[16]                  828.8           40.7           16.2
   scan_out[16]                 652.4           232.0          109.8
   rst_core_n                   189.6 (bound)   not timed      not timed
   rst_fab_n                    285.3 (bound)   not timed      not timed
   ===========================  ==============  =============  =============

The eigenvector inputs have the least setup slack of the block, 5.5 ps from
``ev_valid`` into ``u_ingress.head[52]`` in the flow's timing (6.2 ps in the
sign-off). That path still carries three buffers that hold repair placed
(about 140 ps at SS), on logic that the enable's long path shares. The reset
copy's path to ev_ready has 73.4 ps of setup slack at SS, and the whole path
from rst_core_n to the copy's input meets its setup with 152.5 ps to spare. In
the shift mode every port has over 6.4 ns of setup slack at SS, and the least
hold slack is 11.8 ps at FF (``ev_last``). The block leaves 6.6 ps of hold
slack at FF between its registers in the functional mode.

The stall and broadcast pages of the fast grade are
``doc/stall_report_fast.rst`` and ``doc/broadcast_report_fast.rst``. Make the
fast grade's views, reports and picture with ``make GRADE=csic_fast handoff``.
