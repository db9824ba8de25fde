Reset port bound
================

The first placement at 32 lanes read a worst setup slack of -114.6 ps. The worst
path did not belong to either clock::

   Startpoint: rst_fab_n (input port)
   Endpoint: rpt_valid (output port clocked by clk_fab)
   Path Group: path delay
    600.0  600.0   max_delay
   -500.0  100.0   output external delay
           -33.2   slack (VIOLATED)

The reset ports were bounded by ``set_max_delay 600`` on all their paths.
Synthesis merges the reset synchronizers' test-mode bypass into the gates behind
it, so case analysis on ``test_mode`` no longer cuts the port's path into the
logic, and the bound then met the 500 ps output delay of the report stream. The
same bound also reached registers of the lane groups through their reset logic.

The bound was first narrowed to the synchronizers' clear pins, with a false
path for the bypass. The early sign-off check then failed on both resets
(``input_delay/func: 2 inputs have no set_input_delay``), and with an input
delay of 0 in place it failed on ``port_hold`` and on an input delay that no
limit gives. The constraints now bound each reset port as a whole at 1,000 ps,
with hold cut, and give it no input delay. That passes the early check and
leaves the bypass paths 500 ps ahead of the report outputs. A setup repair on
the placed wires was added after legalization at the same time.

.. table:: Placement at 32 lanes, slow corner with 5% variation

   ==========================================  ========  ===========  ========
   run                                         WNS (ps)  TNS (ps)     hold (ps)
   ==========================================  ========  ===========  ========
   600 ps bound on every reset path            -114.6    -66,621.7    -5.1
   bound at the clear pins, setup repair       -48.5     -9,125.1     -4.6
   ==========================================  ========  ===========  ========

The second run's remaining misses were inside the lanes, from the phase select
through the rotation into the accumulator (28 gates, about 700 ps of cells).
By run 4 the RTL registers the rotated element ahead of the accumulators. Hold is read with ideal clocks and
is repaired only once the clock tree is built.
