First synthesis
===============

The RTL of every unit was synthesized flat at the real clock (709 ps and
1,428 ps), with the slow-corner libraries of the three threshold flavours and
the SRAM views, and every register kept as written. The sizing parameter was
given on the command line to see the three legal lane counts of the plan.

.. table:: Cell counts (RTL at f59406e with the units' work in progress)

   =====  ========  =========  ===================  ==========================
   LANES  cells     registers  area with macros     estimated miss of the clock
   =====  ========  =========  ===================  ==========================
   29     95,180    17,367     21,780 um2           190 ps
   32     98,637    17,928     22,260 um2           143 ps
   37     112,708   20,387     24,191 um2           172 ps
   =====  ========  =========  ===================  ==========================

All three lie above the planned 85,000 cells, and 29 lanes comes nearest, so
the top level now sets ``LANES`` to 29. The area counts the macros by their
Liberty area (8,413 um2). SLVT cells were 12% of the total at 32 lanes, well
under the 35% limit.

The estimate's latest path ran through the squaring in the selection unit's
power stage, from ``u_select.sample_i[13]`` to
``u_select.u_power.upper_square_i[22]`` (the log line is in
``tools/log_excerpts.rst``).

That path was shortened in the RTL before the next runs. The counts rest on an
RTL that was still changing, and only the 32-lane build was taken further.
