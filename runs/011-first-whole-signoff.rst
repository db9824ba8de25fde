Run 17: first whole sign-off
============================

The whole sign-off ran once on the routed layout of run 13 (commit ``de7f78e``,
copied to ``build/snap1`` so that later builds could not change it under the
run). It took 90 minutes on 4 cores. 23 checks passed, and six failed.

.. code-block:: text

   FAIL  grid         189942 supply pins are on no net of their kind: FILLER_0_1008/VDD ...
   ERROR ir           the current of clkbuf_sram_0 ... cannot be counted, since their supply pins are on no supply net
   FAIL  crossings    10742 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
                      u_transform.u_twiddle_mem.u_macro.ce_in (clk_core) ...
   FAIL  drc          rule/M6.W.2: 405 of 'Max. vertical width of M6 : 640nm'
                      rule/V7.M7.EN.1: 110 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL  slack        setup/func/SS: -0.020736 ns ... 240 of 36059 endpoints miss, by 1.755 ns in all
   ERROR record       runs/signoff.csv has no row for csic

Causes and fixes
----------------

Grid and IR drop
  Fill and the clock buffers added after the last ``global_connect`` had no
  supply. Every later stage now ties supplies again (commit ``ada8ead``).

Crossings
  Each reset synchronizer asserts its output through the clear of its flops, so
  the raw reset port reaches every register behind the synchronized reset net in
  the same instant. That is the intended design: ev_ready and rpt_valid must drop
  at once. The registers take the net as a synchronous reset held for at least
  three edges. The assertion is now listed as a crossing of scheme ``other``
  with that reason.

DRC
  The power grid stacked vias from M5 straight to the 1.6 µm M8 straps, which
  left M6 and M7 pads as tall as the M8 strap. The grid now has M7 straps under
  the M9 straps and climbs one layer at a time (M5 to M6 to M7 to M8), and the
  macro grids join the core grid at M6.

Slack
  The worst paths are the lane accumulators (``rotated_q`` to ``acc_i``), as
  in every routed run so far. See the records of the clock-tree and ECO runs.

.. table:: Figures of the run

   ==========================  ==============
   figure                      value
   ==========================  ==============
   synthesized cells           93,912
   cell area                   15,584 µm²
   die area                    51,680 µm²
   power (workload, TT)        161.2 mW
   setup slack, func SS        −20.7 ps
   hold slack                  +7.8 ps
   report latency (bench)      31,675 cycles
   ==========================  ==============

Passed: lock, placement, size, structure, design, lvs, equiv, electrical,
parasitics, corners, power, bench, routing, exceptions, constrained, clocks,
sdc, macros, coverage, gatesim, rtl, mutants (27 of 30 and 17 of 20) and goals.
The DRC deck ran on 107 of the die's 532 windows, as the command draws them.
