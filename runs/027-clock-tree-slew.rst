Run 63: a looser slew target for the clock tree
===============================================

The tree stage builds both trees to a skew of 35 ps and a slew of at most
55 ps (``CTS_MAX_SKEW`` and ``CTS_MAX_SLEW`` in ``flow/settings.tcl``). Change
request 2 asks that the tree be sized to the slacks that it sets, and not only
to the 60 ps skew. With the tree gates of run 61 the builder made 1,853
buffers, and the clock tree drew 6.26 mW of the cells' 35.15 mW. Run 63 tried
whether fewer buffers pay, with the slew target raised to 70 ps on the flow of
run 61.

The trial is commit ``eb12c6b`` with ``CTS_MAX_SLEW`` at 70 in a scratch
worktree, and the whole flow was run again at 8 threads. Like every lever of
release 2.0 it was judged by the sign-off's power check on the routed layout,
since the whole flow takes under five minutes. The placement estimate
(Verification, Power estimate) was built and compared with the sign-off on
release 1.3, but not used to judge it.

.. code-block:: text

   signoff run signoff/csic.toml --only power --out build/signoff/slew-power

   power-breakdown: cells' part 34.67 mW of 91.90 mW (workload 68102.4 ns)

The builder made 1,698 buffers, 1,418 of them at the leaves, against 1,853 and
1,527 in run 61. The largest slew at a register clock pin was 70.8 ps at the
tree stage. The clock tree fell from 6.26 to 5.81 mW and the cells' part by
0.48 mW. The sequential group rose by 0.14 mW, which the slower clock edges at
the flops would explain. Timing closes as before: setup +19.4 ps at SS, hold
+6.7 ps at FF, and shift +429.5 and +520.0 ps at SS and FF.

The sign-off's clocks check limits the slew at every clock pin to 60 ps at TT
on ASAP7. The tree stage's 70.8 ps is above that figure, but the check reads
the routed layout at TT. The flow keeps 55 ps until the check has judged the
trial's layout. It passed there (below), and the flow took 70 ps from run 65 on.

.. table:: Release 1.3 against runs 61 and 63 (power at TT on the workload run, timing from the flow)

   ===============================  ==================  ==================  ==================
   figure                           release 1.3         run 61              run 63
   ===============================  ==================  ==================  ==================
   power_mw                         158.19 mW           92.38 mW            91.90 mW
   clock group                      7.24 mW             6.52 mW             6.07 mW
   sequential group                 16.15 mW            13.75 mW            13.89 mW
   combinational group              15.14 mW            14.88 mW            14.71 mW
   macro_power_mw                   119.65 mW           57.23 mW            57.23 mW
   cells' part                      38.54 mW            35.15 mW            34.67 mW
   clock tree (unit)                6.98 mW             6.26 mW             5.81 mW
   clock tree buffers, leaf                             1,853, 1,527        1,698, 1,418
   tree slew target                 55 ps               55 ps               70 ps
   setup WNS func SS                +18.8 ps            +17.6 ps            +19.4 ps
   hold WNS func FF                 +6.1 ps             +8.0 ps             +6.7 ps
   setup WNS shift SS, FF                               +430.1, +519.9 ps   +429.5, +520.0 ps
   core skew SS, TT, FF (ps)        34.6, 27.7, 28.9    83.4, 59.7, 49.3    not recorded
   clock-pin slew at TT                                                     48.7 ps (limit 60)
   ===============================  ==================  ==================  ==================

What was not checked
--------------------

* The sign-off's clocks check on the trial layout passed all 16 items in
  1,238 s, with a clock-pin slew of 48.7 ps at TT against the specification's
  60 ps, a clock skew of 39.3 ps and a port skew of 28.9 ps.
* The trial layout lacks the raise of the macro gates (run 62), and its skew is
  not recorded.
* The trial was not combined with the register gates and regions of run 64, so
  its 0.48 mW is known on run 61's layout only.

The slew on the layout with every lever (run 65)
------------------------------------------------

The 70 ps target was then taken into the flow (commit ``07630b5`` onwards) and
the layout of run 64 built again with it and the blocked reset bypass. The tree
stage made 943 clock buffers against 1,787, and the clock tree fell from 5.45
to 4.54 mW, more than on run 61's layout. Power fell from 90.09 to 89.37 mW,
and the cells' part from 32.85 to 32.13 mW, below the goal of 32.75 mW.
Setup at SS came out at +20.5 ps and hold at FF at +9.5 ps, against +1.5 and
+3.2 ps in run 64, and the skew check passed at 41.6, 27.6 and 25.8 ps at SS, TT
and FF.

.. code-block:: text

   [INFO CTS-0018]     Created 943 clock buffers.
   [INFO CTS-0901]  Latency 296.4 - 324.5 ps, skew 28.1 ps, largest slew at a register 69.9 ps, wire 31770 um
   final: slow setup WNS    20.5 ps TNS       0.0 ps, hold WNS    16.5 ps TNS       0.0 ps
   final: fast setup WNS   184.3 ps TNS       0.0 ps, hold WNS     9.5 ps TNS       0.0 ps
   power-breakdown: cells' part 32.13 mW of 89.37 mW (workload 68102.4 ns)
