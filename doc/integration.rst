Integration notes
=================

``csic`` is delivered as a flat ASAP7 hard macro in the shape of an L. It takes
the eigenvector stream of the SVD engine on its west edge and sends the
precoder report to the uplink control encoder, which sits in the notch of the
L. This page gives what you need to place the macro, join its supplies, and
time and test the paths that cross its edge. The ports and their protocols are
defined in the interface description (``doc/interface.rst``).

Release 2.0 is a new base layout with the same outline, ports and budgets,
and the Release 2.0 section below gives what it changes for you. Every other
figure on this page comes from release 1.2's layout, built at commit
``8a25f69``. Pins, ports, scan and views are taken from that layout and the
flow's own reports of it, and slack, IR drop and the exception counts from the
whole sign-off run on it (run 38, ``runs/018-signoff.rst``).

The block is signed off. ``make signoff`` from a fresh clone of ``8a25f69``
gave SIGNOFF PASS (27 checks pass), and every own check and the equivalence
proof passed. ``make release`` from a fresh clone of ``936da42`` (run 42)
passed again under the release bars, on the same layout and with the same
figures. The sign-off's slack item passes in every mode and corner, with
25.1 ps of setup slack at SS and 6.0 ps of hold slack at FF, and every port
meets its budget. The static IR drop of the block is 1.14% on VDD and 1.08% on
VSS, within the limit of 2%, and the L starts placement at 62.7% utilization
against the specification's 62%.

Release 2.0
-----------

Release 2.0 is a rebuild of the base layout from the main sources, which hold
release 1.3's twiddle table length check. Its reports are release 1.3's bit for
bit, and it draws 89.27 mW at TT on the workload run against 158.19 mW. Every
SRAM macro is now clocked through its own clock gate beside it, which stops the
macro's clock while it is not accessed, and four tree gates and 14 register
gates stop idle parts of the core's tree (the specification, Power).

The figures below are those of the release build, ``make signoff`` in a fresh
clone of ``bef5f87`` (run 69): the sign-off's figures, the timing reports and
the project's checks on that layout.

.. table:: What release 2.0 changes for integration

   ==========================  =================================================================
   item                        release 2.0
   ==========================  =================================================================
   outline, ports, pin sides   unchanged: the same box, quarter, 158 pins and layers, and every
                               pin within the span of its edge given under Pins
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
before routing, and the skew and the mean arrival are ``make skew-check`` on
the routed layout with extracted parasitics. The chains are those that ``make
check-floorplan FLOORPLAN_CHECK_DEF=build/csic/final.def`` traces. The power
figures are the sign-off's power check on the routed layout, and the SRAMs
have typical-only Liberty views, so the macro figures are estimates.

Release 1.3
-----------

Release 1.3 is release 1.2's layout with the twiddle table length check added
by an ECO (``runs/021-eco-twiddle-check.rst``). For integration it changes
only the following. Everything else on this page holds for both releases.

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

Make release 1.3's views with ``make eco1-views`` (in ``build/eco1/views``),
and try them with ``make eco1-try-views``.

Outline
-------

The macro's bounding box has a width to height ratio of 3:2. Its northeast
quarter belongs to the encoder: it has no rows, no cells, no power grid and
no wires of the block, so you can place the encoder there and route it as
your own area. The L is the box without that quarter.

.. table:: Outline (µm, origin at the lower left corner of the box)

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

Every signal pin lies on an edge of the L, on a 0.48 µm grid, and has its
port buffer within about 16 µm. The exceptions are the clk_core pin, whose
root buffer stands 79 µm inside, and rst_core_n, whose first buffer stands
22 µm inside. The layout holds each port's buffer where the port buffering
put it, so that timing repair cannot move the first cell away from the pin.
On the notch edge, five
slots of the grid are left empty where a pair of the block's M5 power straps
reaches the edge.

.. table:: Signal pins by edge

   ============================  =====  ==================================  ===============================================
   edge                          layer  span (µm)                           pins
   ============================  =====  ==================================  ===============================================
   west, x = 0                   M4     y 22.8 to 54.5                      ev_valid, ev_last, ev_ready, ev_data[63:0]
   south arm's notch, y = 92.88  M5     x 190.7 to 216.1, pins 0.4 µm long  clk_fab, rpt_valid, rpt_ready, rpt_last,
                                        below the edge                      rpt_part, rpt_bits[5:0], rpt_tag[5:0],
                                                                            rpt_data[31:0]
   south, y = 0                  M5     x 2.2 to 258.0                      clk_core, rst_core_n, rst_fab_n, slot_hold,
                                                                            scan_en, test_mode, scan_in[16:0],
                                                                            scan_out[16:0]
   ============================  =====  ==================================  ===============================================

The exact shapes are in the LEF.

Supplies
--------

VDD and VSS are pins on the block's own M8 and M9 straps, 1.6 µm wide at a
5.4 µm pitch for each net in each direction, with VDD and VSS in turn. M9
straps run from the south edge over the whole height of the west arm and up to
the notch in the south arm. M8 straps run over the whole width of the south
half and over the west arm in the north half. Signals never leave M1 to M7,
so you can drop vias from your own M9 or pad straps onto these pins anywhere
along them.

.. table:: Supply pins

   =====  =========================================  ==================
   net    M9 straps (x of the first, pitch)          M8 straps
   =====  =========================================  ==================
   VDD    50, from x = 6.86 µm, 5.4 µm               33, from y = 6.86
   VSS    51, from x = 4.26 µm, 5.4 µm               34, from y = 4.26
   =====  =========================================  ==================

The static IR drop limit is 2% of the supply on each rail, and it is shared
between the block and its parent, because their drops add. The block's drop
is measured by the sign-off from its pins at the power of the workload run
(158.2 mW at TT in all up to release 1.3, 89.27 mW in release 2.0). Each of the 17 SRAM macros is charged its own Liberty
power plus the 3 mW that the specification gives for full access, about 7 mW
a macro. The SRAM views are typical only, so the drop is an estimate.

.. table:: Static IR drop of the block (release run)

   =====  ===============  =====  =================================================
   rail   drop             limit  worst point
   =====  ===============  =====  =================================================
   VDD    1.14% (8.01 mV)  2%     ``clkbuf_sram_0`` (48.2, 98.6), a BUFx12f of the SRAM
                                  clocks beside eigenvector bank E4
   VSS    1.08% (7.55 mV)  2%     ``clkbuf_sram_0`` (48.2, 98.3)
   =====  ===============  =====  =================================================

The worst point is a standard cell, the strongest clock buffer of the SRAM
clocks, which release 2.0 no longer has. The block thus leaves at least 0.86% of each rail to its parent. The sign-off feeds the block at every
M9 pin shape, so plan your grid to feed the M9 straps over their whole length,
with as many feed points as your bumps allow.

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

.. table:: Clocks

   ========  ========  ========  =================  =========  ==========================================
   clock     func      shift     uncertainty        hold       mean insertion delay at the registers
                                 (setup)            margin     (SS, TT, FF)
   ========  ========  ========  =================  =========  ==========================================
   clk_core  709 ps    10 ns     21 ps              8 ps       262.3, 193.3, 154.8 ps
   clk_fab   1,428 ps  10 ns     40 ps              8 ps       62.9, 46.3, 36.8 ps
   ========  ========  ========  =================  =========  ==========================================

The insertion delays are measured from the clock pin, driven by
BUFx4_ASAP7_75t_L, to the mean of the registers' clock pins, in the flow's
timing reports. Balance your own tree against them, because the block's port
budgets count from that mean arrival. The Liberty views give the same latency
(``max_clock_tree_path`` and ``min_clock_tree_path`` of each clock pin), so a
parent timed with propagated clocks sees it without your help. The release run
reads clk_core's mean arrival at SS 0.3 ps later (262.6 ps).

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

The released layout meets every budget in both modes, ``ev_valid`` with
25.1 ps of setup slack at SS. The worst slack of each interface is given
below, from ``make timing-reports`` on the layout of commit ``8a25f69``.

.. table:: Worst port slack by interface, functional mode (``make timing-reports``)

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
rst_fab_n to ``rpt_valid``. In the shift mode every port has over 3.4 ns of
setup slack at SS, and the least hold slack is 11.4 ps at FF
(``ev_data[17]``).

Scan
----

The block has 16 chains on clk_core and one on clk_fab. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The six flops of the reset synchronizers
have an asynchronous clear and stay out of the chains.

.. table:: Chains

   ========  ========  ==========================
   chains    clock     flops
   ========  ========  ==========================
   0 to 14   clk_core  1,123 each
   15        clk_core  1,116
   16        clk_fab   135
   ========  ========  ==========================

To shift, hold test_mode and scan_en at 1 and run both clocks at 100 MHz or
slower. A load takes 1,123 shifts. The scan flops have only an inverted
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
bounds report of ``make timing-reports``, and those of the held inputs by a
fan-out query on the same layout with the held values lifted.

.. table:: Timing exceptions

   ============================  ======  ===================================  ================================  ============================================
   exception                     mode    SDC                                  endpoints                         reason
   ============================  ======  ===================================  ================================  ============================================
   scan_en held at 0             func    ``set_case_analysis 0``              18,773 scan-enable pins (18,096   scan shift is timed in the shift mode
                                                                              scan flops, 677 clock gates)
   test_mode held at 0           func    ``set_case_analysis 0``              11,237 pins behind the reset      the bypass serves only in test
                                                                              synchronizers' bypass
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
   scan_en, test_mode held at 1  shift   ``set_case_analysis 1``              18,773 and 11,237                 shift, with the reset synchronizers bypassed
   ============================  ======  ===================================  ================================  ============================================

The reset bound ends at the synchronizers because of the way their test-mode
bypass is built. Each bypass is an AO22 with an inverter on test_mode
(``u_core_reset/u_bypass`` and ``u_fab_reset/u_bypass``), taken from the kit
in the RTL so that synthesis keeps it as written. Its two product terms are
test_mode with the reset pin and the inverted test_mode with the last stage.
With test_mode held at 0 the first term is constant, so the timer stops the
reset pin at the gate's input and times it only into the three clear pins.
On the layout of commit ``377e610`` the bound leaves at least 774.5 ps of
slack at SS behind rst_core_n and 847.8 ps behind rst_fab_n.

Up to release 1.3 the bypass was left to synthesis, which made it one OA222
that also formed the multiplexer's consensus term of the reset pin and the
last stage. With test_mode at 0 that term is redundant, but a timer cannot see
it, so it followed the reset pin through the gate and the whole synchronized
reset net to the synchronous reset of every register of the domain. Release
1.3 thus had 11,133 endpoints under the bound behind rst_core_n and 117 behind
rst_fab_n, with the least slack 166.6 ps at ``rpt_valid``.

The release run counted 22,562 excepted endpoints of 76,130 for its 14
exceptions. The timed endpoints are those of both modes (38,065 each), and the
excepted figure is the sum over the exceptions that name paths, each in every
mode in which it stands. That is 11,245 for the reset bound and 11,245 for its
hold false path in the functional mode, and 18 for each of the two
synchronizer exceptions in both modes (2 x 11,245 + 4 x 18 = 22,562). With the
bypass of commit ``377e610`` the same sum is 2 x 8 + 4 x 18 = 88, which no
sign-off run has counted yet.

Stall and broadcast
-------------------

The slack of every stall-driven enable is in the generated page
``doc/stall_report.rst``, and the cycle in which the broadcast reaches each
lane from each eigenvector bank is in ``doc/broadcast_report.rst``. Make them
again from the routed layout with ``make stall-report`` and
``make broadcast-report``.

Views
-----

``make views`` writes the views into ``build/csic/views``, and
``make try-views`` reads them as you would (after ``make timing-reports``,
whose flat figures it compares them with). The parasitics of every view and
report are the flow's own extraction of the routed layout
(``build/csic/final.spef``).

.. table:: Views

   =======  ======================  ==============================  ==============================  ==============================
   view     files                   made by                         checked                         not checked
   =======  ======================  ==============================  ==============================  ==============================
   GDS      ``csic.gds``            KLayout streams the routed DEF  cells by master (193,651 of     DRC and LVS of this copy (the
                                    with the cells' layouts         259 masters), die box, all 158  release run passed both on the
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
            ``csic_fast.lib``       functional constraints without  timing of the same corner: 150  bounds, which the model leaves
                                    drivers                         of 150 ports within 3 ps at     out
                                                                    SS, TT and FF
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

Every port's time in the models lies within 2.8 ps of flat timing at SS, TT
and FF. Each port's first buffer stands beside its pin, so the pin
capacitance of the models is that of one buffer input and a short wire.

If you time the parent flat, with the block's netlist and parasitics in place
of the models, your own driver on the clock pins sets the slew into the
block's tree, which can move hold slack inside the block by a few
picoseconds. The block leaves 6.1 ps of hold slack at FF inside it (write
data of the ingress buffer into eigenvector bank E2) and at least 9.5 ps
between its registers, with BUFx4_ASAP7_75t_L on the clock pins
(``make timing-reports``).

The parasitics of the views and of the reports are the flow's own
extraction. The sign-off extracts again, with its own settings. In the
release run it reads the worst setup slack at SS 6.3 ps better (25.1 ps
against 18.8 ps) and the worst hold slack at FF 0.1 ps worse (6.0 ps against
6.1 ps).
