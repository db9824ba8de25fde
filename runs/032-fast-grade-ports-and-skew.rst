Runs 72 to 77: the fast grade's port hold delays and clock spread
=================================================================

Run 71 (``runs/031-fast-grade-measure.rst``) met timing at 666 ps with release
2.0's netlist and flow settings, but its clock spread was 71.4 ps at SS against
the 60 ps limit, and seven of its ten worst paths ran from the ingress ports
through 28 to 128 ps of hold buffers. The runs below add two levers in the
fast grade's block of ``flow/settings.tcl``. The base part leaves both off,
and its layout was rebuilt with the new scripts with its final.def SHA-256
unchanged (``7e9123ba…``). Every run is ``make GRADE=csic_fast final`` at 8
threads, judged after routing by the own checks and ``make path-shares`` (SS,
extracted), because the tree's spread only shows once routed.

Clock spread
------------

The skew pass of ``flow/eco.tcl`` reads every clk_core register and macro
clock pin at SS on the routed and extracted layout. While their spread exceeds
``SKEW_ECO_LIMIT`` (54 ps), it makes each driver of a pin more than 25 ps after
the mean one size stronger (a synthesized clock gate or a leaf buffer), and
each macro gate whose macro is more than 22 ps before the mean one size
weaker, then legalizes, reroutes the touched nets and extracts again.

.. code-block:: text

   ECO: clk_core spread 61.5 ps over 17992 clock pins at the slow corner, mean 314.0 ps
   ECO: 9 late clock drivers and 1 early macro gates, 10 resized
   ECO: skew1 reroutes 52 nets
   ECO: clk_core spread 53.2 ps over 17992 clock pins at the slow corner, mean 314.0 ps

One pass served in every run. The own check then read 53.2, 39.3 and 34.0 ps
at SS, TT and FF (run 72).

Port hold delays
----------------

The first version (run 72) took each port's first buffer and moved every load
that missed hold by the margin (15 ps) and had more than 100 ps of setup slack
behind a BUFx2 of its own, up to four times a port, before the tree stage's
hold repair. The ev_data bits' loads, the skid buffer's muxes, took 222 such
buffers, and the hold repair then added 1,864 (2,146 in run 71). The worst
port paths moved from ev_data's muxes to ``ev_valid``, whose short paths the
repair still buffered on its trunk (``hold7123`` and ``hold7861`` behind
``input66``, 64.8 ps at SS), which the enable path passes.

Runs 73 and 76 tried a second version that follows each port path missing
hold back from its endpoint and buffers it ahead of its first pin with setup
slack to spare, nearest the port, so as to reach ev_valid's short branches
too. It found too few branches of their own: 80 and 262 paths still missed
after four passes, the repair buffered them as before, and the worst paths
got worse. With a room of 100 ps (run 73), the branch buffers themselves took
``ev_data[62]``'s path to ``ready_q`` down to 5.7 ps. With 160 ps (run 76),
fewer branches qualified and the repair's buffers on ev_valid's logic left
2.3 ps. Run 77 went back to the first version, with the same result as
run 72.

.. table:: Fast grade after routing, SS unless noted

   ============================  ====================  ====================  ====================  ====================
   figure                        run 71                run 72                run 73                run 76
   ============================  ====================  ====================  ====================  ====================
   port hold lever               none                  first loads           path walk             path walk
   setup room of a branch                              100 ps                100 ps                160 ps
   branch buffers, repair's      0, 2,146              222, 1,864            234, 1,861            172, 1,922
   own timing, worst setup       +6.1 ps               +9.5 ps               +5.7 ps               +2.3 ps
   flow, setup SS, hold FF       +9.9, +9.3 ps         +8.5, +9.3 ps         +6.6, +9.4 ps         +2.4, +9.3 ps
   worst path                    ev_valid, head[36]    ev_valid, head[11]    ev_data[62], ready_q  ev_valid, tail[64]
   its hold buffers              84.1 ps               64.8 ps               80.6 ps               61.6 ps
   clock spread SS               71.4 ps               53.2 ps               52.7 ps               not read
   clock spread TT, FF           56.2, 47.1 ps         39.3, 34.0 ps         41.0, 35.3 ps         not read
   stall enables, worst setup    +15.8 ps              +26.3 ps              +14.2 ps              not read
   SLVT share                    23.9%                 24.5%                 23.0%                 not read
   ============================  ====================  ====================  ====================  ====================

Every run kept the starting utilization at 62.7% and the broadcast at t+4. The
sign-off's slack, clocks, electrical, power and IR items were run on run 73's
layout and passed.

What stays open
---------------

The ingress paths from ``ev_valid`` still carry 30 to 110 ps of hold buffers
at SS, placed by the repair on logic that the enable's long path shares. They
are the fast grade's worst paths, with the selection and group-product stages
about 1 ps behind, so a further gain there would move the limit by little. The
fast grade was not given more SLVT cells, placement changes or useful skew,
since it met every timing target without them.
