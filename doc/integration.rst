Integration notes
=================

``csic`` is delivered as a flat hard macro with its GDS, LEF, Liberty views at
the slow, typical and fast corners, the routed netlist, SPEF and the SDC of
each mode. This page lists what you need to place it in the modem and to time
the paths that cross its edge.

Outline and placement
---------------------

The macro is an L. Its bounding box has a width to height ratio of 3:2, and
the northeast quarter of the box is left to the uplink control encoder. That
quarter has no rows, no power grid and a routing blockage on every layer, so
you can place the encoder there and route it as your own area. The exact
outline and the pin positions are in the LEF.

.. table:: Pins by edge

   ================================  ================================================
   edge                              pins
   ================================  ================================================
   west                              ev_valid, ev_data[63:0], ev_last, ev_ready
   notch, south arm's edge           rpt_* and clk_fab
   south                             clk_core, rst_core_n, rst_fab_n, slot_hold,
                                     scan_en, test_mode, scan_in[16:0], scan_out[16:0]
   ================================  ================================================

Place the SVD engine against the west edge and the encoder in the notch, so
that the eigenvector stream and the report stream stay short. Every port flop
stands beside its pin.

Supplies
--------

VDD and VSS are pins on M8 and M9 straps of 1.6 µm, with a VDD and a VSS strap
every 5.4 µm in each direction. Signals are routed on M1 to M7 only, and M8 and
M9 carry power, so you can run your own M8 and M9 grid over the macro and join
the straps. The static IR drop limit of 2% (14 mV) is shared between the levels,
because drops add. The block's own drop, measured from its M9 straps at the
workload's power with every macro at 3 mW more than its Liberty power, is at most
6.6 mV on each rail, so you must keep the drop to the straps within 7.4 mV.

Clocks and resets
-----------------

.. table:: Clocks

   ===========  ========  ===========================================================
   clock        period    notes
   ===========  ========  ===========================================================
   clk_core     709 ps    core clock, 10 ns in scan shift
   clk_fab      1,428 ps  fabric clock of the encoder, asynchronous, 10 ns in shift
   ===========  ========  ===========================================================

rst_core_n and rst_fab_n are asynchronous and may be asserted independently.
Each is synchronized inside the macro. test_mode bypasses the synchronizers
in scan shift.

What the parent must time
-------------------------

The port budgets of the SDC are the block's half of each interface. Inputs
may arrive up to 300 ps (ev_*, slot_hold) or 500 ps (rpt_ready) after the
clock's mean arrival at the block's registers, and outputs are valid 300 ps
(ev_ready) or 500 ps (rpt_*) before the next edge. Drive every input with
BUFx4_ASAP7_75t_L or stronger, and load no output with more than 4 fF. The
Liberty views give the clock latency of the ports, so you can balance your own
tree against them. Scan ports are timed at 30% of the 10 ns shift period.
