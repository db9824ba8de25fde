Runs 82 to 84: the port resets of release 3.0 mended, both grades laid out again
================================================================================

Two faults at the ports of release 3.0 were mended in the RTL (R7-1 and R7-2 in
``doc/design_review.rst``), so both grades were synthesized and laid out again
from commit ``693a945`` on.

* A report's last word, or a status-1 error word, held on the report port by
  rpt_ready low across a core reset confirmed the report that the core packed
  after the reset, once it was taken. ev_ready then rose with that report
  outstanding, and a fabric reset lost it. The egress now marks a word that is
  on the port when the synchronized core reset level arrives, and its
  acceptance confirms nothing.
* ev_ready and rpt_valid were gated by the synchronizers' asynchronously
  asserted output, while every register behind them took that level as a
  synchronous reset at the next edge, and the reset bound (1,000 ps) ended at
  the clear pins. Each synchronizer's output is now registered once more, and
  that reset copy feeds the port gate and every register of its domain. The
  bound is 400 ps.

Bench
-----

The bench's ``held`` run plays the fault's input twice, with an error word and with
a report's last word held. On release 3.0's RTL it fails::

   MISMATCH: ev_ready high 20018 cycles after the last eigenvector beat of entry 1, and the next beat was taken
   MISMATCH: entry 1 not sent again within 2000 core cycles of the fabric reset, 0 words taken

The new port edge checks fail on release 3.0's RTL in both ``reset_core`` runs
(``ev_ready changed to 0 0.121 ns after a clk_core edge``) and in ``reset_fab``
(``rpt_valid changed to 0 0.243 ns after a clk_fab edge``). On the mended RTL
all twelve runs pass in both simulators, and ``signoff run --only
lock,design,bench`` passed (design 14 of 14 items, bench 16 of 16,
report_cycles 31,808).

The RTL's immediate assertions now skip a cycle in which the domain's reset is
unknown, because the reset copy is unknown until the first clock edge in
four-state simulation. The reset check (``make reset-check``) allows the ports
to be unknown until that edge, and still fails on its planted fault (8,791
errors).

Synthesis
---------

With the reset a register output instead of a path under the reset ports'
exception, synthesis gates registers with a reset too: 1,350 inferred clock
gates against 633, on 14,346 register bits. Cells fell from 88,543 to 86,355
and area from 21,799.8 to 21,482.5 µm². The starting utilization of the L is
61.9% (target 62% +/- 1.5%).

Layouts
-------

.. table:: Flow and partial sign-off figures (ps, mW)

   ========================================  ====================  ====================  ====================
   figure                                    csic (run 82)         csic_fast (run 83)    csic_fast (run 84)
   ========================================  ====================  ====================  ====================
   final.def SHA-256                         ``dc9804b7…``         ``6833e261…``         ``7d2929f5…``
   flow setup WNS, SS / FF                   +21.2 / +187.9        +3.9 / +168.8         +9.8 / +168.8
   flow hold WNS, SS / FF                    +15.1 / +3.6          +10.3 / +6.6          +10.3 / +6.6
   sign-off setup, func SS                   +25.5 (timing)        -2.1 (slack)          +6.2 (slack)
   sign-off hold, worst                      +2.6 (timing)         not judged            +8.1 (slack)
   power at TT, cells' part                  89.39, 32.15          95.36, 34.46          not run
   skew with macro pins, SS / TT / FF        54.9 / 39.9 / 32.8    52.2 / 32.8 / -       not run
   reset copy to port, setup / hold, SS      150.3 / 112.8         not run               73.4 / 165.9
   reset pin into its copy, margin, SS       247.8                 not run               152.5
   ========================================  ====================  ====================  ====================

The base part passed the sign-off's timing group (``--only timing``: slack,
corners, electrical, parasitics, clocks, constrained, exceptions, sdc), the
power check, the equivalence proof (74 s), and every own check but the reset
check, which failed on the reset copy's first edge until the check was brought
to the built timing. Run 82's own checks gave 1,432 stall-driven enables with
32.1 ps of setup slack at SS, the broadcast at t+4 on every lane, and 15.4% of
96,672 cells in SLVT.

The fast grade's layout of run 83 failed the sign-off's slack check::

   fail setup/func/SS: -0.002148 ns (at least 0), ev_data[7] to u_ingress.head[7]$_DFFE_PP_/D; 4 of 38756 endpoints miss, by 0.004183 ns in all

The flow read the same path at +4.0 ps. Its sessions hold both corners, and
its port budgets count from a register 10.5 ps earlier in the tree than
sign-off's (``u_beam.u_select.best_group[0]`` at 321.0 ps against a lane's
``hold_high_i[7]`` at 331.5 ps). The path carries six hold buffers, four of
them from the fast grade's port hold delays, and ends on a register clocked
53 ps before the mean. The routed ECO stage of the fast grade now takes one
hold buffer off each port whose worst path has under 15 ps of setup slack,
where the buffer's hold slack less its own delay stays above the ECO hold
margin (run 84, commit ``a463cef``). Three passes took out 37, 2 and 1
buffers, each leaving 7.5 to 54 ps of hold slack, and the sign-off's slack
check then passed at +6.2 ps of setup and +8.1 ps of hold.

CI
--

``.ci/run`` in a fresh clone of ``17a5b9c`` with an empty HOME passed 28 steps
in 750 s (run 85), with both final.def SHA-256s equal to runs 82 and 84. On run
84's layout the equivalence proof passed in 43 s and the own checks passed:
core skew 52.2, 32.8 and 29.5 ps at SS, TT and FF, 1,432 stall-driven enables
with 14.3 ps of setup slack at SS, and 20.9% of 97,594 cells in SLVT.

Not run
-------

The whole sign-off of both grades (``make signoff`` in a fresh clone), and the
fast grade's power, IR drop, DRC and LVS on the layout of run 84, were not
run. Release 3.1 is therefore not signed off.
