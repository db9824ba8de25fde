Integration notes
=================

``csic`` is delivered as a flat ASAP7 hard macro in the shape of an L. It takes
the eigenvector stream of the SVD engine on its west edge and sends the
precoder report to the uplink control encoder, which sits in the notch of the
L. This page gives what you need to place the macro, join its supplies, and
time and test the paths that cross its edge. The ports and their protocols are
defined in the interface description (``doc/interface.rst``).

This page describes release 2.0 of the base part, ``csic``, with clk_core at
709 ps. Its figures come from the layout of commit ``bef5f87``, which ``make
signoff`` built in a fresh clone (run 69, ``runs/029-release-signoff.rst``):
the sign-off's report of that run, and the flow's timing reports, own checks
and views from the same build, and each measured figure names its run. Earlier
releases, and
what each of them changed for integration, are given in the release notes.

Release 3.0 adds the fast grade ``csic_fast``, with clk_core at 666 ps. It is a
second layout of the same sources with the same outline, ports, pin positions
and pin layers, so that it can take the base part's place in your floorplan.
The tables on this page hold for the base part, and the fast grade's figures
are given in a section of their own.

The base part is signed off. In run 69 the sign-off gave SIGNOFF PASS with 29
checks passing, and every own check and the equivalence proof passed. The
sign-off reads +27.7 ps of setup slack at SS and +5.2 ps of hold slack at FF,
and every port meets its budget. The static IR drop is 0.72% on VDD and 0.68%
on VSS, within the limit of 2%, and the L starts placement at 62.7%
utilization against the specification's 62%. One hand-off check fails: the
port times of the Liberty views miss the tolerance of ``make try-views`` (see
Views).

Outline
-------

The macro's bounding box has a width to height ratio of 3:2. Its northeast
quarter belongs to the encoder: it has no rows, no cells, no power grid and
no wires of the block, so you can place the encoder there and route it as
your own area. The L is the box without that quarter.

.. table:: Outline (µm, origin at the lower left corner of the box, LEF view of run 69)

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
signal pin of release 2.0 is placed from a table of release 1.3's layout
(``flow/pin_table.tcl``), and the order stays as released, so that both grades
fit the same parent routing. Route each bit to its own position in the tables
below, which are generated from release 2.0's LEF view (run 69).

.. include:: pin_order.rst

Make the tables again with ``make pin-order`` after ``make views``, or name
another view with ``PIN_ORDER_LEF``. ``make lef-pins REFERENCE_LEF=...``
compares the pins of two views, so a view whose pins equal release 2.0's has
these tables too. The exact shapes are in the LEF.

Each port's first cell is a buffer near its pin. The layout holds it where the
port buffering put it, so that timing repair cannot move it away from the pin.
In release 2.0's layout (run 69) these buffers stand within 23 µm of their
pins, except for the clk_core root buffer, 35.6 µm east and 52.9 µm north of
its pin, and the first buffers of slot_hold, rst_core_n, test_mode and
rst_fab_n, 28 to 31 µm west of theirs.

Supplies
--------

VDD and VSS are pins on the block's own M8 and M9 straps, 1.6 µm wide at a
5.4 µm pitch for each net in each direction, with VDD and VSS in turn. M9
straps run from the south edge over the whole height of the west arm and up to
the notch in the south arm. M8 straps run over the whole width of the south
half and over the west arm in the north half. Signals never leave M1 to M7,
so you can drop vias from your own M9 or pad straps onto these pins anywhere
along them.

.. table:: Supply pins (LEF view of run 69)

   =====  =========================================  ==================
   net    M9 straps (x of the first, pitch)          M8 straps
   =====  =========================================  ==================
   VDD    50, from x = 6.86 µm, 5.4 µm               33, from y = 6.86
   VSS    51, from x = 4.26 µm, 5.4 µm               34, from y = 4.26
   =====  =========================================  ==================

The static IR drop limit is 2% of the supply on each rail, and it is shared
between the block and its parent, because their drops add. The sign-off
measures the block's drop from its pins at the power of the workload run,
89.27 mW at TT. The 17 SRAM macros are charged 57.24 mW of it, their Liberty
power (6.24 mW) and the 3 mW that the specification gives for full access to
each (51.00 mW). The SRAM views are typical only, so the drop is an estimate.

.. table:: Static IR drop of the block (run 69)

   =====  ===============  =====  =================================================
   rail   drop             limit  worst point
   =====  ===============  =====  =================================================
   VDD    0.72% (5.03 mV)  2%     ``clkbuf_leaf_15_clk_core`` (48.2, 66.7), a
                                  BUFx12f leaf buffer of the core clock tree
   VSS    0.68% (4.78 mV)  2%     ``clkbuf_leaf_15_clk_core`` (48.2, 67.0)
   =====  ===============  =====  =================================================

The block thus leaves at least 1.28% of each rail to its parent. The sign-off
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

.. table:: Clocks (mean insertion delay from ``make timing-reports``, run 69)

   ========  ========  ========  =================  =========  ==========================================
   clock     func      shift     uncertainty        hold       mean insertion delay at the registers
                                 (setup)            margin     (SS, TT, FF)
   ========  ========  ========  =================  =========  ==========================================
   clk_core  709 ps    10 ns     21 ps              8 ps       281.5, 205.9, 163.4 ps
   clk_fab   1,428 ps  10 ns     40 ps              8 ps       62.2, 45.8, 36.5 ps
   ========  ========  ========  =================  =========  ==========================================

The insertion delays are measured from the clock pin, driven by
BUFx4_ASAP7_75t_L, to the mean of the registers' clock pins, in the flow's
timing reports. Balance your own tree against them, because the block's port
budgets count from that mean arrival. The Liberty views give the same latency
(``max_clock_tree_path`` and ``min_clock_tree_path`` of each clock pin), so a
parent timed with propagated clocks sees it without your help. The sign-off
reads clk_core's mean arrival 0.5 to 0.8 ps later (282.0, 206.6 and 164.2 ps
at SS, TT and FF). The core skew, with every SRAM macro's clock pin behind its
own clock gate, is 46.1 ps at SS, 35.4 ps at TT and 32.8 ps at FF by ``make
skew-check`` (run 69), within the limit of 60 ps.

rst_core_n and rst_fab_n are asynchronous and active low, and you may assert
either alone. Each reaches only its own three-stage synchronizer, which
asserts the domain's reset at once and releases it on the third clock edge
after the pin rises, so both clocks must run while a reset is released. The
interface description gives what each reset alone does to the streams.

test_mode must be 0 in functional operation. It bypasses both reset
synchronizers, so that the reset pins drive the logic directly during scan.
scan_en must be 0 in functional operation, and it opens every clock gate when
it is 1.

Port budgets
------------

The budgets are the block's half of each interface. An input may arrive up to
the given delay after the clock's mean arrival at the block's registers, and an
output is valid no later than the given delay before the next edge. Both
count from the mean arrival, not from the clock pin. Drive every input with
BUFx4_ASAP7_75t_L or stronger, and load no output with more than 4 fF.

.. table:: Budgets (maximum delay, every minimum is 0 ps)

   =================================  ==========  ==================  ==========================
   ports                              clock       func                shift
   =================================  ==========  ==================  ==========================
   ev_valid, ev_data, ev_last (in)    clk_core    300 ps              3,000 ps (30% of 10 ns)
   slot_hold (in)                     clk_core    300 ps              3,000 ps
   ev_ready (out)                     clk_core    300 ps              3,000 ps
   rpt_ready (in)                     clk_fab     500 ps              3,000 ps
   every other rpt_* port (out)       clk_fab     500 ps              3,000 ps
   scan_in[15:0], scan_out[15:0]      clk_core    212.7 ps (30%)      3,000 ps
   scan_in[16], scan_out[16]          clk_fab     428.4 ps (30%)      3,000 ps
   scan_en, test_mode                 both        held at 0           held at 1
   rst_core_n, rst_fab_n              none        bounded at          3,000 ps on the clock
                                                  1,000 ps, no hold   of their domain
   =================================  ==========  ==================  ==========================

The layout meets every budget in both modes. The worst slack of each interface
is given below, from ``make timing-reports``, which times the flow's
extraction of the routed layout with propagated clocks.

.. table:: Worst port slack by interface, functional mode (``make timing-reports``, run 69)

   ===========================  ==============  =============  =============
   ports                        setup SS (ps)   hold SS (ps)   hold FF (ps)
   ===========================  ==============  =============  =============
   ev_valid, ev_data, ev_last   26.1            39.6           15.2
   slot_hold                    81.9            34.2           12.6
   ev_ready                     58.1            87.2           44.7
   rpt_ready                    501.5           36.1           15.3
   rpt_* outputs                503.3           102.1          47.1
   scan_in[15:0]                203.5           5.8            8.1
   scan_out[15:0]               119.6           100.5          39.2
   scan_in[16]                  765.4           104.1          44.5
   scan_out[16]                 676.0           232.8          107.3
   rst_core_n, rst_fab_n        726.0 (bound)   not timed      not timed
   ===========================  ==============  =============  =============

The least setup slack of the rpt_* outputs is that of ``rpt_valid``, whose
path passes the reset gate behind its register. In the shift mode every port
has over 3.4 ns of setup slack at SS, and the least hold slack is 5.8 ps at SS
(``scan_in[3]``) and 8.1 ps at FF (``scan_in[9]``).

Scan
----

The block has 16 chains on clk_core and one on clk_fab, with 18,107 scan flops
in all. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The six flops of
the reset synchronizers have an asynchronous clear and stay out of the chains.

.. table:: Chains (``make scan-check``, run 69)

   ========  ========  ==========================
   chains    clock     flops
   ========  ========  ==========================
   0 to 14   clk_core  1,124 each
   15        clk_core  1,112
   16        clk_fab   135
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
routed layout, both in run 69.

.. table:: Timing exceptions (run 69)

   ============================  ======  ===================================  ================================  ============================================
   exception                     mode    SDC                                  endpoints                         reason
   ============================  ======  ===================================  ================================  ============================================
   scan_en held at 0             func    ``set_case_analysis 0``              18,820 scan-enable pins (18,107   scan shift is timed in the shift mode
                                                                              scan flops, 713 clock gates)
   test_mode held at 0           func    ``set_case_analysis 0``              4 inputs of the two bypass gates  the bypass serves only in test
                                                                              of the reset synchronizers
   reset bound                   func    ``set_max_delay 1000                 4 from each reset port: the       the resets are asynchronous, and test_mode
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
   scan_en, test_mode held at 1  shift   ``set_case_analysis 1``              the same 18,820 and 4             shift, with the reset synchronizers bypassed
   ============================  ======  ===================================  ================================  ============================================

The reset bound ends at the synchronizers because of the way their test-mode
bypass is built. Each bypass is an AO22 with an inverter on test_mode
(``u_core_reset/u_bypass`` and ``u_fab_reset/u_bypass``), taken from the kit
in the RTL so that synthesis keeps it as written. Its two product terms are
test_mode with the reset pin and the inverted test_mode with the last stage.
With test_mode held at 0 the first term is constant, so the timer stops the
reset pin at the gate's input and times it only into the three clear pins.
In run 69's timing reports the bound leaves 726.0 ps of slack at SS behind
rst_core_n and 866.8 ps behind rst_fab_n.

Run 69 counted 88 excepted endpoints of 76,246 timed ones for the 14
exceptions. The timed endpoints are those of both modes, and the excepted
figure is the sum over the exceptions that name paths, each in every mode in
which it stands. That is 8 for the reset bound and 8 for its hold false path
in the functional mode, and 18 for each of the two synchronizer exceptions in
both modes (2 x 8 + 4 x 18 = 88).

Stall and broadcast
-------------------

The slack of every stall-driven enable is in the generated page
``doc/stall_report.rst``, and the cycle in which the broadcast reaches each
lane from each eigenvector bank is in ``doc/broadcast_report.rst``. Both were
made from release 2.0's layout (run 69). Its 719 stall-driven enables have at
least 29.5 ps of setup slack at SS and 23.5 ps of hold slack at FF, and every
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

.. table:: Views (``make views`` and ``make try-views``, run 69)

   =======  ======================  ==============================  ==============================  ==============================
   view     files                   made by                         checked                         not checked
   =======  ======================  ==============================  ==============================  ==============================
   GDS      ``csic.gds``            KLayout streams the routed DEF  cells by master (190,902 of     DRC and LVS of this copy (the
                                    with the cells' layouts         266 masters), die box, all 158  release run passed both on the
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

In release 2.0 the Liberty views miss the 3.0 ps tolerance of ``make
try-views`` (run 69). At SS 13 of 150 ports differ from flat timing by more,
the worst by 5.0 ps (slot_hold), at TT 7 ports by up to 3.5 ps and at FF 14
ports by up to 3.9 ps. Most of them are scan outputs, with slot_hold,
ev_valid, ev_ready and one scan input. The miss is listed in
``signoff/pending``. Where your budget at one of these ports is tight, time
the parent flat with the netlist and parasitics, which give the flat figures.
The pin capacitance of the models is that of the first buffer's input and its
wire from the pin.

If you time the parent flat, with the block's netlist and parasitics in place
of the models, your own driver on the clock pins sets the slew into the
block's tree, which can move hold slack inside the block by a few
picoseconds. The block leaves 8.1 ps of hold slack at FF inside it
(``scan_in[9]`` into the report memory's landing register
``u_packer.u_report.u_landing.skid[26]``) and at least 9.4 ps between its
registers, with BUFx4_ASAP7_75t_L on the clock pins (``make timing-reports``,
run 69).

The parasitics of the views and of the reports are the flow's own
extraction. The sign-off extracts again, with its own settings. In run 69 it
reads the worst setup slack at SS 7.3 ps better (27.7 ps against 20.4 ps) and
the worst hold slack at FF 2.9 ps worse (5.2 ps against 8.1 ps).
