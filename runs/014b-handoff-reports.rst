Run 28: hand-off reports and views
==================================

The routed layout of commit ``80ee446`` (the layout of runs 21 and 22, rebuilt
from the sources with the same figures) was copied to its own build folder,
and the new targets ran on it with at most 4 threads: ``make stall-report``,
``make broadcast-report``, ``make timing-reports``, ``make views`` and
``make try-views``. ``make views`` was called with ``-o build/csic/final.def``,
because the stage stamps of the copied layout record 8 threads and would
otherwise start the flow again. Every report reads the flow's own extraction
(``final.spef``). The sign-off's extraction was made once on the same layout
(``signoff run --only parasitics``) to compare the two.

Reports
-------

The stall and broadcast checks now time hold at FF as well as setup at SS,
and write their tables, from which ``doc/stall_report.rst`` and
``doc/broadcast_report.rst`` are generated.

.. code-block:: text

   stall-slack PASS: 61 stall-driven enables, worst setup 92.8 ps and hold 113.0 ps at SS with propagated clocks
   stall-slack PASS: 61 stall-driven enables, worst setup 352.5 ps and hold 25.3 ps at FF with propagated clocks
   broadcast-check PASS: every element of all 5 banks reaches all 29 lanes at t+4 on every unstalled path, limit t+5
   broadcast-slack PASS: 26 hops, worst setup 375.8 ps and hold 15.0 ps at FF with propagated clocks

``make timing-reports`` times each mode at SS and FF in a session of its own:

.. code-block:: text

   Mode func, corner SS, layout build/csic/final.def, parasitics extracted (build/csic/final.spef)
   Endpoints 36412, failing setup 781, failing hold 0
   Mean clock arrival of clk_core at the registers: 232.9 ps
   path group          setup WNS  failing    setup TNS     hold WNS  failing     hold TNS
   asynchronous            827.2        0          0.0            -        -            -
   clk_core                -34.1      781      -8544.5         14.8        0          0.0
   clk_fab                 466.7        0          0.0         25.3        0          0.0
   path delay              197.6        0          0.0            -        -            -

.. table:: Worst slack by mode and corner (ps)

   =====  ======  =========  ========  ============================
   mode   corner  setup      hold      failing setup endpoints
   =====  ======  =========  ========  ============================
   func   SS      -34.1      14.8      781
   func   FF      159.2      5.1       0
   shift  SS      381.0      14.8      0
   shift  FF      499.2      5.1       0
   =====  ======  =========  ========  ============================

The port table shows one port outside its budget: ``ev_valid`` misses its
300 ps at SS by 10.1 ps. It counts among the failing endpoints of the open
setup item, and the integration notes give it to the SVD engine's side.

The flow's extraction and the sign-off's differ. The sign-off extracts with
its own settings, and its SPEF gives a net such as ``ev_data[0]`` 0.81 fF
where the flow's gives 0.90 fF.

.. table:: Flow's extraction against the sign-off's, same layout, func mode

   ======================  ================  =====================  ================
   figure                  flow's reports    flow's reports on the  sign-off
                                             sign-off's SPEF
   ======================  ================  =====================  ================
   setup WNS at SS         -34.1 ps          -33.1 ps               -33.0 ps
   failing setup ends      781               624                    557 (run 22)
   ev_valid setup at SS    -10.1 ps          -11.0 ps               not read
   hold WNS at FF          5.1 ps            5.0 ps                 5.0 ps
   setup WNS at FF         159.2 ps          157.7 ps               158.3 ps
   ======================  ================  =====================  ================

Most of the difference in the worst slacks comes from the extraction. The
reports read the flow's extraction, because it is what the views carry, and
``make timing-reports REPORT_SPEF=...`` reads another one.

Exceptions
----------

The whole sign-off of run 22 counted 21,576 excepted endpoints of 72,258, and
``signoff run --only exceptions,constrained`` on this layout gave the same
figures (both checks pass). A timer query on this layout finds 10,752 endpoints behind the reset ports'
bound in the functional mode (10,635 from ``rst_core_n``, 117 from
``rst_fab_n``) and 18 synchronizer inputs under the crossing bounds in each
mode. Counted once for each path exception in each mode in which it stands,
that is 2 x 10,752 + 4 x 18 = 21,576, against 36,129 timed endpoints a mode.
The reset pins reach every synchronous reset because synthesis built each
test-mode bypass as one OA222 gate that also forms the multiplexer's
consensus term. With test_mode at 0 that term is redundant, which the timer
cannot see. Every one of these paths meets the bound by 197.6 ps or more at SS. The
integration notes list every exception with its count.

Views
-----

``make views`` wrote five of the eleven views before this run: Liberty at SS
and FF, the LEF and the SDC of both modes. It now also writes the TT Liberty,
a SPEF for each corner, the netlist and the GDS, and fails when any is
missing. Trying the views showed three faults, which are mended:

- The LEF abstract obstructed every layer over the whole bounding box, the
  encoder's quarter included, so no parent could route there. The flow
  script now cuts each of those obstructions to the two rectangles of the L.
- The SDC of the shift mode was written in the session of the slow model,
  after the functional constraints and the parasitics, and its port budgets
  counted from other reference registers than a session of that mode picks
  (``u_transform.u_coef_bank0.u_landing.landing[48]`` instead of
  ``u_beam.u_root.word[52]``), which moved shift port slacks by up to 42 ps.
  Each mode's SDC is now written in a session of its own. The layout checks,
  the views and the reports all read the parasitics ahead of the
  constraints, so that the reference registers are chosen on the extracted
  layout.
- The SDC views had no port drivers, because they came from the model's
  session. They are now the full constraints. The Liberty is still written
  from constraints without ``set_driving_cell``, and a model written with the
  drivers came out the same to the last digit.

.. table:: Views before and after

   ===================================  ===================  ===================
   item                                 before               after
   ===================================  ===================  ===================
   views written                        5                    11
   LEF layers blocked over the quarter  16 (all)             0
   shift SDC reference registers        differ from a        the same as the
                                        shift session        reports'
   worst slacks from the views          not tried            within 0.1 ps of
                                                             the flat timing
   ===================================  ===================  ===================

``make try-views`` reads the LEF and each Liberty into a test top
(``tests/cases/view_top.v``) in OpenROAD and compares each port's latest and
earliest time with the flat timing of the same corner, which a session of
``make timing-reports`` at TT adds for the typical model. The first tries
failed on every port, for two reasons in the way the model must be read. With
ideal clocks at the top the timer takes the model's clock tree delay off
every arc (``macro clock tree delay -198.6`` at SS), and the arcs hold no
on-chip variation, so that outputs came out 5% short on late paths and 5%
long on early ones. The test top now propagates its clocks and sets the 5%
derates, and the integration notes tell you to do the same.

.. code-block:: text

   gds: PASS cells: 205573 instances of 255 masters, as in the DEF
   gds: PASS pins: 158 pins, 369 shapes, each with its label
   lef: PASS quarter: no obstruction over the northeast quarter
   try-views: slow: scan_in[14] latest 718.1 ps in the model, 733.1 ps flat
   try-views: slow: scan_in[14] earliest 136.1 ps in the model, 147.9 ps flat
   try-views FAIL: slow: 1 of 150 ports differ by more than 3.0 ps from the flat timing, worst -15.0 ps: scan_in[14]
   try-views: func slow clk_core setup       -34.1 ps from the views,    -34.1 ps flat
   try-views PASS: shift slow: 4 worst slacks within 0.5 ps of the flat timing

Every other port agrees within 2.9 ps at SS. ``scan_in[14]`` differs by
15.0 ps at SS, 9.7 ps at TT and 6.4 ps at FF. Its pin is 79 µm from its first
buffer (``rebuffer1017``), which the timing repair placed there, and the model
lumps that wire into 9.7 fF of pin capacitance. ``make try-views`` fails on it
until a later layout puts a buffer beside the pin.

Each comparison was also seen to fail on a bad input, a views folder
(``build/badviews``) made from the good one with five faults: a pin shape of
``ev_data[0]`` moved by 0.48 µm and a filler deleted in the GDS, the LEF as
``write_abstract_lef`` leaves it with ``rpt_valid`` moved by one pitch, the
fast model renamed as the slow one, and the functional SDC with a period of
720 ps. ``make try-views VIEW_DIR=build/badviews`` failed on each of them and
passed only the untouched shift constraints:

.. code-block:: text

   gds: FAIL cells: FILLER_ASAP7_75t_SL 3043 in DEF, 3042 in GDS
   gds: FAIL pins: ev_data[0] M4 (0.0, 48.72, 0.084, 48.744) has no pin shape
   lef: FAIL pins: rpt_valid: 1 shapes in the DEF, 1 in the LEF, 1 unmatched
   lef: FAIL quarter: obstructions over the northeast quarter on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad RVTN RVTP SLVTN SLVTP
   try-views FAIL: slow: 150 of 150 ports differ by more than 3.0 ps from the flat timing, worst -254.4 ps: ev_data[0], ...
   try-views FAIL: func slow: 1 of 4 worst slacks differ by more than 0.5 ps: clk_core setup -23.1 ps against -34.1 ps
   try-views PASS: shift slow: 4 worst slacks within 0.5 ps of the flat timing

What was not checked
--------------------

The shift mode has no timing model, and the model leaves out the
synchronizers' bounds, whose exceptions name ``-to`` pins.
The merged GDS was compared with the DEF but not run through DRC and LVS
again. The whole sign-off of run 22 passed both on the same layout. The
hand-off netlist was not proved equal to the RTL, which the project's own
equivalence target does for the flow's netlist. OpenROAD, in which the views were read, times some nets a
few picoseconds apart from the layout tool on the same parasitics (the
``rpt_ready`` path, 472.4 ps against 467.0 ps of slack), so the netlist trial
runs in the layout tool, like the reports it is compared with.

Released layout
---------------

The same targets ran again on a copy of the released layout's build folder
(commit ``6a1bc74``), which carries the stage splits and the synthesis margin
of runs 23 to 27 and the new power grid. Its DEF is the one that the release
run checked. ``make views`` and the model trials of ``make try-views`` ran
with 8 threads, the Makefile's default, and the other targets with 4.

.. code-block:: text

   stall-slack PASS: 61 stall-driven enables, worst setup 108.9 ps and hold 108.2 ps at SS with propagated clocks
   stall-slack PASS: 61 stall-driven enables, worst setup 361.3 ps and hold 22.1 ps at FF with propagated clocks
   broadcast-check PASS: every element of all 5 banks reaches all 29 lanes at t+4 on every unstalled path, limit t+5
   broadcast-slack PASS: 26 hops, worst setup 362.9 ps and hold 15.2 ps at FF with propagated clocks
   compare-views PASS: GDS and LEF agree with the DEF
   try-views FAIL: slow: 3 of 150 ports differ by more than 3.0 ps from the flat timing, worst -12.9 ps: ev_data[24], ev_last, scan_in[14]
   try-views PASS: func slow: 4 worst slacks within 0.5 ps of the flat timing
   try-views PASS: shift slow: 4 worst slacks within 0.5 ps of the flat timing

Setup at SS is met in the flow's timing and in the sign-off, and ``ev_valid``,
which was among the failing endpoints, meets its budget by 66.0 ps. No port is
outside its budget in either mode.

The model trial still fails, now on three ports. The net of ``scan_in[14]``
still runs 75 µm to its first buffer (``rebuffer1025``), and the timing repair
left the first buffer of ``ev_last`` (``rebuffer1015``) 70 µm from its pin as
well. The model lumps each wire into the pin capacitance (9.0 and 10.3 fF) and
misses flat timing by up to 12.3 and 12.9 ps at SS. ``ev_data[24]`` has a
15 µm net and misses by 3.1 ps at SS only, 0.1 ps over the tolerance. Each
hold error is smaller than the port's hold slack, and the integration notes
give the three ports with their figures.

The exception counts rose with the cells behind the resets. The bounds report
gives 11,128 endpoints behind ``rst_core_n`` and 117 behind ``rst_fab_n``, and
the release run counted 22,562 excepted endpoints, which is
2 x 11,245 + 4 x 18 as before. A fan-out query on the routed netlist, with the
held values lifted, finds 18,140 scan-enable pins (18,096 scan flops and
44 clock gates) and 11,237 pins behind the test-mode bypass. On the layout of
run 21 the same query gives 17,465 and 10,744, the figures that the
integration notes gave for that layout.

.. table:: Run 21's layout against the released layout

   ====================================  ============================  ============================
   figure                                run 21 (``80ee446``)          released (``6a1bc74``)
   ====================================  ============================  ============================
   setup WNS func SS, flow               -34.1 ps, 781 endpoints fail  +18.6 ps, none fail
   hold WNS func FF, flow                +5.1 ps                       +9.0 ps
   setup WNS func SS, sign-off           -33.0 ps (run 22)             +24.1 ps (release run)
   hold WNS func FF, sign-off            +5.0 ps                       +8.5 ps
   setup WNS shift SS, flow              +381.0 ps                     +420.4 ps
   timed endpoints a mode, flow          36,412                        37,731
   timed endpoints a mode, sign-off      36,129                        37,479
   ports outside their budget            ``ev_valid`` (-10.1 ps)       none
   stall enables, setup SS / hold FF     +92.8 / +25.3 ps              +108.9 / +22.1 ps
   broadcast hops, setup / hold at FF    +375.8 / +15.0 ps             +362.9 / +15.2 ps
   broadcast cycle on all 29 lanes       t+4                           t+4
   GDS cells and masters                 205,573 of 255                206,250 of 256
   GDS pin shapes                        369                           575
   ports off the model by over 3.0 ps    1 (``scan_in[14]``, 15.0 ps)  3 (worst ``ev_last``, 12.9 ps)
   reset-bound endpoints                 10,752                        11,245
   excepted endpoints, sign-off          21,576 of 72,258              22,562 of 74,958
   IR drop VDD / VSS, sign-off           4.03% / 2.28%                 0.94% / 0.95%
   ====================================  ============================  ============================

The pin shapes rose because the M8 and M9 supply straps now stand every 5.4 µm
for each net.

What was not checked on the released layout
-------------------------------------------

The flow's reports were not timed again on the sign-off's extraction, so the
comparison of the two extractions rests on the release run's own figures. The
release run ended in FAIL on its IR item, whose drop items pass but whose rows
in ``signoff/pending`` still give the drop of run 21's layout. ``make signoff``
stopped there, so the project's own checks and its equivalence proof of the
flow's netlist did not run on this layout. The release run's DRC deck covered
107 of the die's 532 windows. The fan-out query for the held inputs is not a
make target.
