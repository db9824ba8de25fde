Run 22: second whole sign-off
=============================

The whole sign-off ran with ``--record`` on the routed layout of run 21
(commit ``062f5f1``, copied to ``build/snap2``), in 70 minutes on 6 cores. 25
checks passed. Setup at SS stayed open, as listed, and the IR drop failed.
The DRC and record checks failed only because their pending rows had nothing
left under them, and both rows are now removed.

.. code-block:: text

   OPEN  slack  setup/func/SS: -0.03304 ns ... u_beam.u_arm_south.g_group[1].u_group.rotated_q[0] to
                ...g_lane[5].u_lane.hold[20]; 557 of 36059 endpoints miss, by 4.713 ns in all
   FAIL  ir     drop/VDD: 4.032 % (at most 2), 28.2 mV at u_fifo.u_macro (185.584, 84.624)
                drop/VSS: 2.279 % (at most 2), 16 mV at u_fifo.u_macro (185.584, 83.856)
   FAIL  drc    pending/*: nothing fails under the pending row csic:drc: remove the row
   PASS  crossings, lvs, equiv, rtl, gatesim, bench, coverage, mutants, electrical, clocks,
         sdc, constrained, exceptions, routing, grid, macros, placement, power, goals

Results
-------

The power grid that climbs one layer at a time removed every M6.W.2 and
V7.M7.EN.1 marker of run 17. Listing the synchronized resets' asynchronous
assertion cleared the crossings. With one late lane buffer, setup at SS is
worse than in run 17 and the core skew is inside its limit (see
``012-setup-attempts.rst``).

The IR drop peaks at the two smallest SRAMs. The egress FIFO is 6 µm wide and
the twiddle memory 6 µm tall, so each meets only a few M5 macro straps and M6
core straps, and its 3 mW enters through a handful of vias.

.. table:: Drop at the worst points (VDD)

   =====================================  ========
   point                                  drop
   =====================================  ========
   egress FIFO macro                      28.2 mV
   twiddle memory                         17.6 mV
   projection bank P3                     8.8 mV
   worst standard cell (beside the FIFO)  15.7 mV
   =====================================  ========

.. table:: Run 17 against run 22

   ==================  ================  ==============
   figure              run 17            run 22
   ==================  ================  ==============
   setup, func SS      -20.7 ps          -33.0 ps
   hold                +7.8 ps           +5.0 ps
   DRC markers         515               0
   crossings           10,742 unlisted   all listed
   IR drop, VDD        not computed      4.03%
   power (TT)          161.2 mW          160.2 mW
   ==================  ================  ==============

The next steps are wider and denser macro straps with more vias up to M7 over
the small SRAMs, and the setup work named in ``012-setup-attempts.rst``. The
figures of this run are in ``runs/signoff.csv``.
