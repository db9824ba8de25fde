Later lane clocks
=================

After run 12 the lane accumulators and holding registers still missed setup
by up to 26.6 ps on the extracted layout, on paths from the group's rotated
element or the lane's phase select through the 32-bit carry chain. Their clock
gates drove their branches through one BUFx2, which added 31.5 ps at SS. The
own skew check on run 12 read 37.4 ps at SS, with those lane registers as the
latest pins, so about 20 ps of the 60 ps limit were left.

A BUFx4 (SLVT) now follows the BUFx2, which adds about 13 ps more. The routed
layout of run 13 then met the lane paths to within 11.3 ps, and the worst path
moved to the basis selection::

   Startpoint: u_transform.u_basis.stage2[1][2]
   Endpoint: u_transform.u_basis.chosen
          -11.6   slack (VIOLATED)

.. table:: Routed and extracted, functional mode

   ============================  ======  ======  ======  ========  =========  =========
   run                           SS WNS  SS TNS  FF      skew SS   skew TT    skew FF
                                 (ps)    (ps)    hold    (ps)      (ps)       (ps)
   ============================  ======  ======  ======  ========  =========  =========
   12: one buffer after gates    -26.6   -3,852  7.8     37.4      .          24.1
   13: two buffers after gates   -11.6   -534    9.3     54.3      40.0       35.3
   ============================  ======  ======  ======  ========  =========  =========

The 62 register groups that still miss are lanes (logic of 553 to 582 ps) and
a few paths in the basis selection, the beam selector, the amplitude unit and
the transform's power stage, whose capture registers are clocked 12 to 25 ps
before their launch registers. No further lateness fits under the skew limit,
so the lanes need faster adders from synthesis. The margin left at SS is
5.7 ps.
