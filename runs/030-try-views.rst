Run 75: the Liberty views against flat timing
=============================================

Run 69 left ``make try-views`` failing on the Liberty views of release 2.0: 13
of 150 ports of the slow view, 7 of the typical and 14 of the fast lay more
than 3.0 ps from flat timing. This run took release 2.0's layout (``final.def``
SHA-256 ``7e9123ba…``) into a build folder of its own, with at most 4 threads.
The views were written again with the Makefile's commands, one corner a session
(``VIEW_CORNER=slow`` and so on, then the two SDC views). Each session loads
that corner's libraries alone, and the slow session gave the flat worst slacks
at SS (20.4 and 5.8 ps). The new files equal the release's byte for byte, and
``final.def`` is unchanged.

Cause
-----

The failing ports were read once more in the test top and in flat timing, and
the model's arcs were compared with the flat paths behind each pin. Three terms
made up the misses.

The flat port table comes from the router's timer and the test top from
OpenROAD. With a driving cell on an input, the router's timer puts the driver's
delay into the port's first path point, and OpenROAD leaves it out, while both
give the same slack. The same model in the same test top gives slot_hold's
first point at 307.2 ps in the router's timer and at 300.0 ps in OpenROAD
(slack 391.4 ps in both), so every input was compared before its driver on one
side and after it on the other. That term grows with the port net. In release
2.0 the first buffers of slot_hold and scan_in[2] stand about 27 and 16 µm from
their pins, whose nets have 4.5 and 3.8 fF (1.25 and 1.02 fF in release 1.3),
and their drivers take 7.2 and 6.4 ps at SS.

.. code-block:: text

   flat, router's timer          300.00  607.54 v input external delay
                          4.52   21.07    6.89  614.43 v slot_hold (in)
   test top, OpenROAD            300.00  300.00 v input external delay
                          4.52   20.50    7.21  307.21 v slot_hold (in)

The second term is the clock pin. The net of ``clk_core`` runs about 88 µm from the
pin at (86, 0) to the root buffer at (121, 53) and holds 10.4 fF of wire. The
model gives the pin its 12.7 fF as one capacitance, so the test top's BUFx4
takes 20.1 ps (late) and 17.4 ps (early) into it, where flat timing takes 16.7
and 14.6 ps into the extracted net. Every output came out about 3.4 ps late,
and every input's setup and hold limits 2.8 and 3.4 ps late.

.. code-block:: text

   flat                  12.70   48.72   16.71   16.71 ^ clk_core (in)
   test top              12.70   44.71   20.13   20.13 ^ clk_core (in)

With both terms taken out, the model's own arcs agree with flat timing. The
arc from ``clk_core`` to ``scan_out[0]`` gives 554.1 ps where flat timing gives
554.3 ps behind the pin. At their first entry (zero slews), the setup and hold
tables of every clocked input equal the writer's own session within 0.01 ps,
but for two pins, which are the third term. The setup table of ev_data[62] lies
0.6 to 1.0 ps from its session and that of ev_valid 0.2 to 0.3 ps, and the hold
table of ev_valid lies above the worst hold path of its session by 0.9 ps at
SS, 2.5 ps at TT and 2.6 to 2.9 ps at FF. ev_valid feeds 136 flops and the
enables of six register gates. Leaving the gates' enable checks out of the
writer's session did not change the table, and the cause inside the writer was
not found.

.. table:: Port times at SS before the fix (ps)

   ==========================================  ===========  ============  =============
   figure                                      slot_hold    scan_in[2]    scan_out[0]
                                               latest       latest        latest
   ==========================================  ===========  ============  =============
   flat, router's timer, after the driver      696.4        738.9         571.0
   model, OpenROAD, before the driver          691.4        734.8         574.2
   model, router's timer, after the driver     698.6        741.2         574.2
   clock pin driver, flat and test top         14.6, 17.4   14.6, 17.4    16.7, 20.1
   ==========================================  ===========  ============  =============

Fix
---

The comparison was at fault, not the views, for two reasons. A port time read
from path points is comparable only within one timer where a driving cell
stands on the port. And a driver's delay into a pin belongs to the parent, and
no Liberty view can carry the resistance of the wire behind a pin, so the check
asked for something that no view could give.

``make try-views`` now times a flat session under the constraints that the
models were written from (the functional SDC without drivers, as
``flow/views.tcl`` writes it) for each corner. The flat session and the test
top both read ``tests/cases/view_pins.sdc``, which gives every input 20 ps and
the clock pins 45 ps of slew in place of drivers, so both start at the pins
under equal conditions in either timer. The test top now takes the core period
from the grade's SDC. Before, it was fixed at 709 ps, and the fast grade's
views, at 666 ps, would have missed on every input (100 of 150 ports, worst
45.0 ps at SS, with the old check on the fast grade's layout). The flow's view
writing is unchanged.

.. code-block:: text

   try-views PASS: slow: 150 ports within 3.0 ps of the flat timing, worst -1.0 ps
   try-views PASS: typical: 150 ports within 3.0 ps of the flat timing, worst 2.4 ps
   try-views PASS: fast: 150 ports within 3.0 ps of the flat timing, worst 2.5 ps
   try-views PASS: func slow: 4 worst slacks within 0.5 ps of the flat timing
   try-views PASS: shift slow: 4 worst slacks within 0.5 ps of the flat timing
   try-views PASS: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes

The test top gives the same port times in the router's timer as in OpenROAD,
within 0.1 ps. To see the check fail, the setup tables of slot_hold in a copy
of the slow view were raised by 4 ps:

.. code-block:: text

   try-views: slow: slot_hold latest 677.6 ps in the model, 681.4 ps flat
   try-views FAIL: slow: 1 of 150 ports differ by more than 3.0 ps from the flat timing, worst -3.8 ps: slot_hold

.. table:: Worst port difference by corner, model against flat timing

   ===============  ==============================  ==============================
   corner           before (run 69)                 after (run 75)
   ===============  ==============================  ==============================
   SS               -5.0 ps, 13 ports over 3.0 ps   -1.0 ps, none (scan_out[0])
   TT               3.5 ps, 7 ports (ev_valid)      2.4 ps, none (ev_valid)
   FF               3.9 ps, 14 ports (ev_valid)     2.5 ps, none (ev_valid)
   ===============  ==============================  ==============================

The fast grade was tried on a copy of a layout of ``csic_fast`` from another
build (``final.def`` SHA-256 ``b16f1524…``, made from this branch's fast SDC
and finishing script), whose views were written here the same way. Its TT and
FF views pass (0.9 and 0.4 ps), and so do its netlist, SPEF and SDC views. Its
slow view fails on ev_valid alone, by the third term:

.. code-block:: text

   try-views: slow: ev_valid earliest 197.1 ps in the model, 193.2 ps flat
   try-views FAIL: slow: 1 of 150 ports differ by more than 3.0 ps from the flat timing, worst 3.9 ps: ev_valid

There the hold table of ev_valid lies 4.2 to 4.8 ps above its own session at
zero slews. No stand-in for the writer was made, and the miss stays in
``signoff/pending``.

What stays unchecked
--------------------

* Drivers into the pins. A parent that drives ``clk_core`` with a BUFx4 reads
  the clock about 3.4 ps later from the models than flat timing does at SS,
  because the pin's 10.4 fF of wire is lumped. At slot_hold the driver adds
  0.3 ps. The SDC views are still checked flat with the sign-off's drivers.
* The tables away from the one pair of slews (20 and 45 ps) at which both
  sessions are compared.
* The hold table of ev_valid, which the writer gives too high by up to 2.9 ps
  on release 2.0 and 4.8 ps on the fast grade's layout.
* The fast grade's GDS and LEF, since that layout had no GDS, and a layout of
  the fast grade built from this branch.
