Run 64: register gates, and every lever but the tree slew
=========================================================

Synthesis gates only registers without a reset. The synchronized core reset
lies under the path exception of the reset ports, so synthesis never gates a
register with a synchronous reset and keeps its hold multiplexer, however
seldom the register loads. Fourteen clock gates in the RTL now stop the wide
groups of such registers that hold through most of a report (the
specification, Register gates). They came in commits ``c78a029`` to
``be1e391``, and their estimated saving is 1.30 mW of release 1.3's flop
power: 0.62 mW in the lanes' beam registers, 0.14 mW in ``write_pipe``, 0.13
mW in ``cfg``, 0.11 mW in ``fill_word``, 0.10 and 0.07 mW in the arms' and the
control's ``result_data``, 0.08 mW in ``shadow_out`` and 0.06 mW in the
``ctl`` copies.

In the change's own builds at 4 threads, synthesis gave 90,384 cells against
90,035 without these gates, and the cell area at the start of placement went
from 14,747 to 14,776 µm² (62.9% of the L). The flow at its 8 pinned threads
synthesizes fewer cells: the release build has 88,543 and starts at
14,706.5 µm² (62.7%). Both lie inside the band of 13,900 to 15,000 µm² that a starting utilization of 62%
(±1.5%) allows. On the RTL the bench covers 99.41% of lines and 94.75% of
branches, and catches 27 of 30 drawn mutants and 17 of 20 in control logic.
The draw put the known ``~we`` stuck at 1 of a wrapper's read enable into a
third wrapper, which makes six survivors in all (Verification, What is not
checked).

Run 64 is the routed layout of commit ``f0162be``, which holds every lever but
the tree slew: the macro clock gates and their raise, the tree gates, the
register gates and the unit regions. Like every lever of release 2.0 it was
judged by the sign-off's power check on the routed layout, since the whole
flow takes under five minutes (4 min 9 s here). The placement estimate
(Verification, Power estimate) was built and compared with the sign-off on
release 1.3, but not used to judge it.

.. code-block:: text

   signoff run signoff/csic.toml --only power --out build/signoff/all-power

   power-breakdown: macro_power_mw 57.23, the table's 17 macro rows 6.23, their full-access charges 51.00
   power-breakdown: cells' part 32.85 mW of 90.09 mW (workload 68102.4 ns)

Power
-----

The power of 90.09 mW meets the goal of 100 mW. The cells' part of 32.85 mW
misses the goal of 32.75 mW (15% below release 1.3's 38.54 mW) by 0.10 mW.

Against run 61 the sequential group fell by 1.73 mW, all of it in the five
units that hold the register gates, where 1.30 mW was estimated. The regions
and the raise of the macro gates came into the same layout, so the table does
not split their share from that of the register gates. The clock tree fell by
0.80 mW and the layout repair rose by 0.33 mW. The registers on an ungated
leaf went from 1,038 at 1.73 mW to 595 at 0.94 mW.

.. table:: Sequential power by unit at TT, runs 61 and 64 (mW)

   ======================  ======  ======  ======  ========================================
   unit                    run 61  run 64  change  estimate of the register gates
   ======================  ======  ======  ======  ========================================
   beam arms, both         9.452   8.395   -1.057  0.72 (beam registers, ``result_data``)
   beam squarers           1.597   1.497   -0.100  0.08 (``shadow_out``)
   beam rest               0.953   0.675   -0.278  0.27 (``write_pipe``, ``result_data``,
                                                   ``ctl`` copies)
   ingress                 0.468   0.301   -0.167  0.13 (``cfg``)
   packer                  0.216   0.084   -0.132  0.11 (``fill_word``)
   sequential group        13.75   12.02   -1.73   1.30
   ======================  ======  ======  ======  ========================================

Timing
------

Timing closes with little to spare. Setup at SS is +1.5 ps, hold at FF
+3.2 ps, and shift +426.2 and +518.5 ps at SS and FF. The worst setup paths
run from the ``ev_*`` input ports into the ingress registers. Seven hold
buffers stand on ``ev_last``'s path and take 220 ps of it at SS.

Tried and not taken
-------------------

Synthesis with a power weight, in a scratch copy of the synthesis script built
in ``build/trial-power``, put 406 clock gates on 6,777 bits against 633 gates on
6,771 bits without it. It gave 91,120 cells against 88,969 and a worse slack in
its own estimate. It gated no more bits, so it was not taken.

The SLVT cells were not returned to LVT. The cells' leakage at TT is only
0.15 to 0.20 mW of the cells' part, so a Vt swap cannot pay.

Before and after
----------------

.. table:: Release 1.3 against runs 61 and 64 (power at TT on the workload run, timing from the flow)

   ===============================  ==================  ==================  ==================
   figure                           release 1.3         run 61              run 64
   ===============================  ==================  ==================  ==================
   power_mw                         158.19 mW           92.38 mW            90.09 mW
   clock group                      7.24 mW             6.52 mW             5.73 mW
   sequential group                 16.15 mW            13.75 mW            12.02 mW
   combinational group              15.14 mW            14.88 mW            15.10 mW
   macro_power_mw                   119.65 mW           57.23 mW            57.23 mW
   cells' part                      38.54 mW            35.15 mW            32.85 mW
   clock tree (unit)                6.98 mW             6.26 mW             5.45 mW
   setup WNS func SS                +18.8 ps            +17.6 ps            +1.5 ps
   hold WNS func FF                 +6.1 ps             +8.0 ps             +3.2 ps
   setup WNS shift SS, FF                               +430.1, +519.9 ps   +426.2, +518.5 ps
   core skew SS, TT, FF (ps)        34.6, 27.7, 28.9    83.4, 59.7, 49.3    not recorded
   synthesized cells, at 4 threads                      90,035              90,384
   ===============================  ==================  ==================  ==================

What failed and what is open
----------------------------

* The cells' part misses its goal by 0.10 mW. The tree slew of run 63 saved
  0.48 mW on run 61's layout but is not in this one, and its clock-pin slew is
  not yet judged.
* Setup at SS has 1.5 ps left on the ingress port paths, and hold at FF
  3.2 ps. These are the flow's figures, and no slack check of the sign-off on
  extracted wires is recorded for this layout.
* The skew check and the stall enables are not recorded for this layout, so
  the raise of run 62 is not confirmed here with the regions and register gates
  in place.
* The SRAMs have Liberty views only, so the macro figures are estimates.
