Runs 60 and 62: macro clock gates, and the skew of the macro pins
=================================================================

In release 1.3 every SRAM macro took every edge of its clock whether it was
enabled or not, and the Liberty clock-pin energy of those edges made 66.4 of
the macros' 68.65 mW (run 51). Each wrapper now clocks its macro through its
own clock gate, opened by the cycle's chip enable or the core reset (the
specification, Memories). The egress FIFO has one gate on each clock.

Each lever of release 2.0 was judged on a routed layout by the sign-off's power
check, because the whole flow takes under five minutes at 8 threads. The
placement estimate (Verification, Power estimate) was built and compared with
the sign-off on release 1.3, but it was not used to judge these runs.

The tree stage
--------------

Up to release 1.3 the tree stage took each macro clock pin off its net and gave
it a buffer of its own beside the macro, because a macro pin on a leaf skewed
the tree (the run record of the first clock tree). That stage would have left
the wrappers' gates driving nothing. It now takes each macro's gate off the
clock net before the tree is built, and afterwards puts the gate in place of
that buffer (commit ``eefc38a``). The gate stands just outside the macro, level
with its clock pin, is resized to ``ICGx4_ASAP7_75t_L`` for the 25 fF pin, and
hangs on the parent net of the nearest ungated register leaf. At the end of the
stage, every macro pin must be driven by its own wrapper's gate alone, and
that gate must sit on an ungated net, or the stage stops with an error.
T0 to T3 stand where run 53 moved them.

Run 60 is this layout. The power check gave:

.. code-block:: text

   signoff run signoff/csic.toml --only power --out build/signoff/gates-power

   power-breakdown: macro_power_mw 57.23, the table's 17 macro rows 6.23, their full-access charges 51.00
   power-breakdown: cells' part 37.44 mW of 94.68 mW (workload 68102.4 ns)

The macros' Liberty rows fell from 68.65 to 6.23 mW, by the 62.42 mW that run
51 estimated from the access counts. The cells' part fell by 1.10 mW as well,
most of it in the clock group (7.24 to 6.30 mW), since the tree no longer
drives the macro clock pins on every edge. The 18 gates themselves draw
0.03 mW. The saving against release 1.3 is 63.5 mW. The flow took 4 min 41 s.

Timing and the stall enables still close. The stall reaches 705 enables
against 688, 17 more, as many as the macro gates on clk_core, and the worst of
them has +33.7 ps of setup and +97.9 ps of hold at SS.

Skew from the macro pins
------------------------

The skew check counts the macro clock pins behind their gates, and in run 60
the latest pin at every corner was a macro pin
(``u_beam.u_ev_bank2.u_macro/clk`` at 308.9 ps at SS, against the earliest
register at 261.8 ps). The skew at SS rose from 34.6 to 47.1 ps, which still
meets the specification's 60 ps. A gate behind its 25 fF pin is slower than a
leaf buffer behind its flops, so a macro hung like a leaf arrives late. Once
the tree gates deepened the tree (run 61) the macros arrived 35 to 62 ps after
the mean register and the skew at SS reached 83.4 ps.

The tree stage now raises each late gate (commit ``98d02fd``). After the tree
is built, it takes the mean clock arrival of the registers of each clock. A
gate whose macro arrives more than 10 ps after that mean moves one level up the
tree, to the input net of the buffer that drove it, and goes back if that
leaves it further from the mean. The stage makes up to four passes. In run 62
every gate was raised in the first pass:

.. code-block:: text

   Clock tree: pass 1, u_beam.u_ev_bank2.u_macro 13.0 ps from the mean register, was 62.2 ps
   Clock tree: pass 1 raised 18 of 18 late macro gates

The skew at SS came down to 43.8 ps and setup at SS rose to +23.3 ps. Run 62
had no power run, because the change only moves the 18 gates up one level. Its
layout carries the tree gates of run 61, and run 64 measures the raise together
with the other levers.

Before and after
----------------

.. table:: Release 1.3 against runs 60 and 62 (power at TT on the workload run, timing from the flow)

   ===============================  ==================  ==================  ==================
   figure                           release 1.3         run 60              run 62
   ===============================  ==================  ==================  ==================
   power_mw                         158.19 mW           94.68 mW            not run
   clock group                      7.24 mW             6.30 mW
   sequential group                 16.15 mW            15.85 mW
   combinational group              15.14 mW            15.29 mW
   macro Liberty rows               68.65 mW            6.23 mW
   full-access charges              51.00 mW            51.00 mW
   cells' part                      38.54 mW            37.44 mW
   clock tree (unit)                6.98 mW             6.01 mW
   setup WNS func SS, FF            +18.8, +188.1 ps    +17.8, +188.1 ps    +23.3 ps at SS
   hold WNS func SS, FF             +22.7, +6.1 ps      +23.4, +7.1 ps      +6.9 ps at FF
   setup WNS shift SS, FF                               +427.9, +519.4 ps   +429.8, +519.8 ps
   core skew SS, TT, FF (ps)        34.6, 27.7, 28.9    47.1, 37.8, 33.3    43.8, 35.1, 29.7
   stall enables, worst setup SS    688, +28.1 ps       705, +33.7 ps
   ===============================  ==================  ==================  ==================

Release 1.3's timing is the flow's own figure for its ECO layout (the run
record of the twiddle table length check), and its skew and stall figures are
those of run 49. Run 62's layout includes the tree gates of run 61, so its
skew is best compared with run 61's 83.4 ps (the run record of the tree
gates).

What was not checked
--------------------

* The SRAMs have Liberty views only, so the macro figures and the saving are
  estimates.
* Of the sign-off, only the power check is recorded for run 60's layout, and
  nothing for run 62's. No equivalence proof of these layout netlists against
  the RTL is recorded here.
* The raise moves a gate only up its own branch, one level a pass, and never
  sideways to a less loaded branch.
