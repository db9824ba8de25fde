Clock tree
==========

The first trees were built on a fresh placement at 3b04d1c (LANES 29, setup
WNS -13.0 ps with ideal clocks), with the core clock wires estimated as M5 and
every SRAM clock pin taken off its net before the tree. Hung afterwards on the leaf net of the nearest register, a macro
clock pin (25 fF, about 40 flops) slowed that leaf and every register on it.
The eigenvector bank E0 was clocked at 331 ps against registers at 253 to
306 ps, and a squarer register on the leaf of P1 launched 58 ps after its
capture register. Each SRAM clock pin now gets a buffer of its own, a copy of
the leaf buffer on the leaf's parent net, placed beside the macro's pin. The
macros then lay at 259 to 285 ps.

Setup still missed by about 32 ps after repair. Of 120 failing register
groups, 87 were lane accumulators and holding registers, fed from the group's
rotated element through a 32-bit carry chain::

   Startpoint: u_beam.u_arm_south.g_group[0].u_group.rotated_q[17]
   Endpoint: u_beam.u_arm_south.g_group[0].u_group.g_lane[0].u_lane.acc_i[20]
     33.2  873.4 ^ u_beam.u_arm_south.g_group[0].u_group.u_gate_acc.u_cell/GCLK (ICGx2_ASAP7_75t_R)
          -32.4   slack (VIOLATED)

The capture registers sit behind the lane group's clock gates. The tree
balances them against the rest, but the clock-path derates read them early.
Paths out of the holding registers had 246 ps to spare, and those out of the
accumulators go to the accumulators and holding registers themselves. The
tree builder's own useful skew (``-useful_skew 25`` under ``-max_skew 55``)
kept a balanced tree, because its reserve for routing took up the limit. The
clock gates of the accumulators and holding registers now drive their
branches through one BUFx2 each (8 buffers), placed by ``cts.tcl`` and kept
from later repairs.

.. table:: Slow corner, functional mode, estimated wires

   =======================================  ==============  =================  =========
   run                                      tree WNS (ps)   after repair (ps)  hold (ps)
   =======================================  ==============  =================  =========
   8: SRAM pins on leaf nets                -32.4           -32.4 / -4,231.8   9.2
   9: SRAM pins on their own buffers        -32.4           -31.6 / -4,606.4   5.0
   10: lane gates one buffer late           -18.1           -5.9 / -81.2       10.0
   =======================================  ==============  =================  =========

Hold is the worst of both corners and both modes, with a repair margin of
10 ps, and took about 1,100 buffers. Once routed and extracted (run 11) the
own skew check read 46.8 ps at SS (234.8 to 281.6 ps) and 25.6 ps at FF, with
the late lane registers as the latest pins, so about 13 ps of the 60 ps limit
is left for any further skew on purpose. The TT corner was not measured on the
routed layout.
