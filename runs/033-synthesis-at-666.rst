Run 74: synthesis aimed at 666 ps, tried once
=============================================

Both grades lay out the base part's netlist, which synthesis aims at 709 ps
(``set_free_period -least 709`` in ``tools/synth.tcl``). Change request 3 asks
that synthesis aimed at the fast grade's period be tried once, and taken only
if its cells stay in the utilization band. The trial gave the synthesis script
its least period from the environment and synthesized the same sources with the
fast grade's constraints into a build folder of its own, at 8 threads like the
base part:

.. code-block:: text

   make GRADE=csic BUILD_DIR=build/synth666 SYNTH_LEAST_PERIOD=666 \
     FUNC_SDC=constraints/func_fast.sdc place

The trial's floorplan, scan and grid stages then gave the starting
utilization, and its placement was timed at 666 ps, as run 71 was.

.. table:: Synthesis aimed at 709 ps (both grades) and at 666 ps (trial)

   ===================================  ====================  ====================
   figure                               709 ps (run 71)       666 ps (run 74)
   ===================================  ====================  ====================
   cells after synthesis                88,543                89,156
   synthesis area                       21,799.8 µm²          21,845.9 µm²
   cells at the start of placement      14,706.5 µm²          14,751.3 µm²
   starting utilization of the L        62.7%                 62.8%
   setup at placement, SS, 666 ps       -6.9 ps, TNS -12.0    -6.0 ps, TNS -6.0
   SLVT cells at placement              19,418                18,565
   ===================================  ====================  ====================

The trial stays in the band (62.8% against 62% +/- 1.5%), but it gains 0.9 ps
at placement, where run 71 already met timing after routing. Taking it would
also change the base part's netlist, because both grades start from one
netlist, and the base part would then have to be laid out and judged again
against release 2.0's targets, its cells' power goal with 0.72 mW left among
them. The trial was not taken, and ``tools/synth.tcl`` keeps 709 ps unless
``SYNTH_LEAST_PERIOD`` is given.

The trial stopped at placement. Its tree, routing and power were not run.
