Runs 30 to 32: power grid sized from its current
================================================

Three layouts were routed from the frozen RTL and judged with ``signoff run
--only ir,grid,drc``, each into its own folder under ``build/signoff``. The
first is the base layout of commit ``80ee446`` (the grid of run 21), the other
two carry the two grid commits below. The grid is derived in the power grid
section of the specification, and this record keeps what the reports showed.

.. table:: Layouts and their sign-off folders

   ===========  =========  ==================================================  ==============
   layout       commit     grid                                                folder
   ===========  =========  ==================================================  ==============
   base         80ee446    M8 and M9 every 10.8 µm, M5 macro straps only       ``ir0``
   own straps   3ea401d    small macros with M5 to M7 straps, M8 and M9        ``ir1``
                           every 5.4 µm
   pins clear   bd61e3d    report pins off the core M5 straps                  ``ir2``,
                                                                               ``ir3``
   ===========  =========  ==================================================  ==============

Current
-------

The drop analysis adds the 3 mW that the requirements give each macro to the
power of its Liberty view in the workload run. Each SRAM therefore draws
6.9 mW (9.9 mA) and the egress FIFO 8.8 mW (12.6 mA), against the 4.3 mA that
3 mW alone would give. The cells draw 40.5 mW of the 160.2 mW, about 2.2 µA per
µm² of rows. The grid was sized for the larger figures, with a share of
10.5 mV of the 14 mV limit.

Base layout
-----------

.. code-block:: text

   OPEN  ir  fail drop/VDD: 4.032 % (at most 2), 28.2 mV at u_fifo.u_macro (185.584, 84.624)
             fail drop/VSS: 2.279 % (at most 2), 16 mV at u_fifo.u_macro (185.584, 83.856)

The current files of ``ir0`` show where the FIFO's 12.6 mA went. The analysis
draws a macro's current at the middle of each M4 pin, and the two macro straps
stood 0.96 and 1.2 µm from it, so up to 1.9 mA a pin crossed 5 to 6 Ω of M4 and
then two V4 cuts. The two straps met three core M6 straps in six crossings of
two bar cuts each, which carried 1.8 to 2.3 mA apiece. The M6 straps then ran
2.6 and 6 µm to the nearest M7 straps with up to 2.9 mA. The twiddle memory had
twelve crossings a net and one M7 strap of each net over it.

Fix
---

Every macro grid now places a strap pair beside the macro's middle. A macro
under 117 µm² gets M5 straps every 0.96 µm and its own M6 and M7 straps every
2.16 µm, up to the core M8, which gives the FIFO 35 to 40 crossings and the
twiddle memory 39. M8 and M9, which carry no signals, stand every 5.4 µm, so
that no M7 or M8 run is longer than 2.7 µm.

.. code-block:: text

   OPEN  ir  fail drop/VDD: 2.6416 % (at most 2), 18.5 mV at clkbuf_sram_15 (191.268, 92.61)
             fail drop/VSS: 2.8691 % (at most 2), 20.1 mV at clkbuf_sram_15 (191.268, 92.88)

The FIFO fell to 4.7 mV and the twiddle memory to 5.9 mV, but a clock buffer in
the top row east of the FIFO rose. The report pins on the notch edge are on
M5, and each core M5 strap under a pin stopped short of it, so the top VDD and
VSS rails had no via for 11 and 16 µm west of the first strap that reached
them. The FIFO's own grid had also cut the core M7 straps that had fed that row
end. The pins now skip the slots over a core M5 strap pair, and every strap
reaches the notch edge.

.. code-block:: text

   FAIL  ir  fail pending/drop/VDD: nothing fails under the pending row csic:ir:drop/VDD: remove the row
             fail pending/drop/VSS: nothing fails under the pending row csic:ir:drop/VSS: remove the row

Both rails now pass, with 6.56 mV (0.94%) on VDD and 6.62 mV (0.95%) on VSS at
projection bank P1, and the IR rows are removed from ``signoff/pending``. A
second run on the same layout (``ir3``, with ``--only ir,grid,routing``) then
gave:

.. code-block:: text

   PASS  grid     7 of 7 items passed
   PASS  routing  6 of 6 items passed
   PASS  ir       2 of 2 items passed

Results
-------

.. table:: Worst points on each rail

   ==================  ======================  ======================  ==========================
   point               base                    own straps              pins clear
   ==================  ======================  ======================  ==========================
   VDD, worst          FIFO, 28.2 mV           clkbuf_sram_15,         P1, 6.6 mV
                                               18.5 mV
   VSS, worst          FIFO, 16.0 mV           clkbuf_sram_15,         P1, 6.6 mV
                                               20.1 mV
   egress FIFO         28.2 / 16.0 mV          4.7 / 4.8 mV            4.7 / 4.8 mV
   twiddle memory      17.6 / 13.3 mV          5.9 / 5.8 mV            5.9 / 5.8 mV
   worst other SRAM    P3, 8.8 / 7.5 mV        P1, 6.6 / 6.6 mV        P1, 6.6 / 6.6 mV
   worst cell          clkbuf_sram_15,         clkbuf_sram_15,         clkbuf_4_16__f_clk_core,
                       15.7 / 13.4 mV          18.5 / 20.1 mV          5.4 / 5.3 mV
   ==================  ======================  ======================  ==========================

Drops are given as VDD / VSS.

.. table:: Layout figures

   ===========================  ===========  ===========  ===========
   figure                       base         own straps   pins clear
   ===========================  ===========  ===========  ===========
   setup WNS, func SS (final)   -34.1 ps     -24.1 ps     -33.6 ps
   setup TNS, func SS (final)   -8,540 ps    -1,891 ps    -6,033 ps
   hold WNS (final)             +5.1 ps      +9.1 ps      +4.8 ps
   router violations            0            0            0
   grid check                   pass         pass         pass
   DRC deck                     pass         pass         pass
   unjudged deck markers        76,374       103,178      102,921
   ===========================  ===========  ===========  ===========

The setup figures come from the final stage's own timing and move by about
10 ps between placements, with no trend from the grid. The small macros give
up M5 to M7 tracks over themselves, and M8 and M9 carry no signals: global
routing of the last layout had 0.3% fewer M7 tracks, 0.2% fewer M5 tracks and
under 0.1% fewer M6 tracks than the base, and both ended with no overflow.

What failed or was not run
--------------------------

The first grid change cured the macros and uncovered the rails under the
report pins, which the second change mended. The DRC deck ran on the 107
windows of the die that the command draws, and no other windows were drawn.
Its markers in the rules that stock blocks also break grew from 76,374 to
102,921: V7.M8.AUX.2 doubled (25,259 to 51,148) with the M8 straps, and 11
GATE.S.1 markers, a front-end rule of the cells, appeared after the new
placement.
Only the ir, grid and drc checks ran on these layouts, and routing on the
last. Slack, LVS and the other checks wait for the next whole sign-off, and
setup at SS stays open as listed.

The specification's figures for each segment are hand estimates. Summed, they
give about 6 mV for the FIFO and 7 mV for a 128x64 bank, which measured 4.7
and 6.6 mV, and about 4.5 mV for the twiddle memory, which measured 5.9 mV. Its
M7 straps reach only the VDD M8 strap across its middle, up to 4 µm from its
M6 straps.
