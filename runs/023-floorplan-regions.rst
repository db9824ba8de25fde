Runs 52 to 59: floorplan regions and the coefficient banks
==========================================================

The coefficient banks T0 and T1 stood on the north edge and T2 and T3 on the
east edge, up to 250 µm from the transform that writes them and from the
selection that reads them, and no unit was held to its region. These runs move
the banks into a row between the two units and hold each unit to a region
(the specification, Floorplan), and judge both at placement at NUM_THREADS=4
(``make place NUM_THREADS=4``). Runs 52 to 56 held the units by fences to the
end of placement and missed setup by up to 248 ps. Runs 57 to 59 found why and
carried the mended flow to the final layout.

Macro plan
----------

T0 to T3 stand in two back-to-back pairs on the south edge of the south arm,
with a 10 µm pin channel between T1 and T2. The row starts just east of the
test_mode pin, so that slot_hold and rst_fab_n fall in its channel and no
south pin stands under a bank. The report memory moved from the south edge to
the notch edge beside the FIFO and the egress pins.

The pin placer weighs the macros and the edge slots beside them: with the
banks at their new places it moved clk_core from 89.052 µm to 133.692 µm and
reordered 80 other pins, and holding clk_core alone did not help. The
floorplan therefore places the pins while the five moved macros stand at their
places of the RTL freeze, then makes the rows again and moves the macros. The
PINS section of the floorplan DEF then matches the baseline's in every pin.

The move alone (run 53) is neutral for timing and shortens the wires a little.

Regions
-------

The seven regions and their loads are in the specification's region table. The
scan stage fills each region's group before its trial placement. A cell takes
its unit from its instance name, SRAM wrappers go to the region beside their
macro's pins, and a gate without a unit's name takes the unit of the nearest
register that it feeds. The global placer closes every region that holds
cells to all others, whatever the region's type:

.. code-block:: text

   [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type: cells of no region, buffers of ports and clock trees among them, need rows outside.
   [ERROR GPL-0301] Utilization 140.104 % exceeds 100% in region top-level.

The wrappers were then given to regions and two channels of 3 and 4 µm left
for the cells of no region. The placement stage adds each port and repair
buffer to the region that it stands in before legalizing.

Run 54 held every unit to its region but missed setup by 211 ps. Two causes
show in the logs and the paths:

.. code-block:: text

   [INFO GPL-0107] Timing-driven: repair_design delta area: 135.477 um^2 (+345.30%)
   [INFO GPL-1018] Final HPWL (um): 648737.54
   [INFO RSZ-0034] Found 634 slew violations.
   [INFO RSZ-9960] The target was taken to be out of reach: ... Fewer steps were taken

- The timing-driven global placement repairs only the cells of no region in
  its trial (40 µm² of cells, +345%), and its net weights took the wire length
  from 427 mm after the scan stage to 649 mm, where the baseline went from 383
  to 492 mm.
- The configuration registers ``u_ingress.cfg`` feed every unit. With the units
  held apart, one such net is about 1,050 µm of wire (cfg[45] to
  ``u_ingress.legal_q``, -247.7 ps in run 56), and the slew repair met 634
  violations against 2. The setup repair then took the target to be out of
  reach and stopped early, so the squarers, lane groups and the transform's
  power stage kept small cells: 730 to 750 ps of logic on 10 to 14 µm of
  distance (``u_beam.u_arm_west.g_squarer[0]``, ``u_transform.u_power``).

Run 55 placed from the scan stage's placement without the timing-driven step.
The wire length came back to 502 mm, but 3,326 ends started failing and the
repair stopped early again. Run 56 took the south arm's region from a load of
0.70 (the placement density) to 0.62, by moving the hub's east strip and 5.7 µm
of the west arm to it, and gave 8 µm of the packer to selection. It changed
nothing that matters.

Repairs with and without the groups
-----------------------------------

The slew counts above are what ``repair_design`` found before it acted, not
what it left. Run 57 tested whether the groups stop the repairs. It took the
fenced trial placement of run 54's scan stage and ran the placement stage's
repairs on it twice, once with the groups and once after the groups and
regions were removed, with the same commands (port buffers, ``repair_design``,
``detailed_placement``, three passes of ``repair_timing -setup``). Slew and
capacitance violators were counted with ``report_check_types``:

.. table:: Run 57, one trial placement, SS

   ========================  =====================  =====================
   step                      violators, WNS         violators, WNS
                             (groups in place)      (groups removed)
   ========================  =====================  =====================
   after ``repair_design``   0, -451.9 ps           0, -451.9 ps       
   after legalizing          128, -486.8 ps         4, -445.9 ps
   after setup repair        101, -205.9 ps         0, +25.4 ps
   setup TNS at the end      -88,042 ps             0
   ========================  =====================  =====================

``repair_design`` mends every violation in both cases. The groups hurt at the
legalizer and in setup repair. With the groups in place the legalizer keeps
every cell of no group out of the regions, so the repair buffers and resized
drivers that fall inside a region are pushed away from their loads (128
violators against 4). The setup repair then reports
``RSZ-9960 The target was taken to be out of reach`` and stops after a few
steps, 231 ps short of the same repair without the groups. Removing only the
groups is not enough: with the empty regions left in the database the legalizer
fails (``DPL-0036 ... regions leave too few where these cells may stand``).

Fix
---

The placement stage now places from the scan stage's trial placement with the
groups in place, then removes every group and region before it buffers the
ports and repairs. Legalization and the repairs move cells only locally, so
each unit stays where the placer put it. The region table and the members
stay in the scan stage's DEF, and the floorplan check reads them from there
(``FLOORPLAN_CHECK_DEF`` names a later layout to measure).

The timing-driven global placement was judged with the groups in place (run
58). Its trial repair still sized only the cells of no region (143 µm², +365%),
and its net weights took the wire length from 439 to 667 mm. Run 59 leaves the
timing-driven mode off and was carried to the final layout:

.. code-block:: text

   run 58   [INFO GPL-1018] Final HPWL (um): 667064.92    worst slack max 1.3
   run 59   [INFO GPL-1018] Final HPWL (um): 461513.79    worst slack max 24.8

Results
-------

.. table:: At placement, SS, 709 ps

   ====  =========================  =========  ===========  ===========  ==========  ========================
   run   layout                     setup WNS  setup TNS    HPWL         cell area   units in their regions
   ====  =========================  =========  ===========  ===========  ==========  ========================
   52    baseline (ef39062)         +17.8 ps   0            480,850 µm   23,819 µm²  29 to 77%
   53    banks moved, no regions    +17.2 ps   0            475,353 µm   23,855 µm²  29 to 95%
   54    regions                    -210.6 ps  -96,435 ps   644,827 µm   24,061 µm²  100%
   55    regions, no timing step    -205.0 ps  -128,674 ps  502,272 µm   23,781 µm²  100%
   56    regions, loads evened      -247.7 ps  -95,029 ps   650,443 µm   24,101 µm²  100%
   main  no regions (8b4e626)       +22.0 ps   0            467,616 µm   23,906 µm²
   58    regions freed, timing      +1.3 ps    0            579,264 µm   24,053 µm²  95.6 to 99.8%
   59    regions freed, no timing   +24.8 ps   0            496,679 µm   23,993 µm²  97.5 to 99.8%
   ====  =========================  =========  ===========  ===========  ==========  ========================

HPWL is the detailed placer's final figure, and the cell area is the design area
that the placement stage reports (48% of the die in every run). Runs 52 to 56
were built on the RTL before the macro and tree clock gates. Runs 58 and 59 and
the main line's build of commit 8b4e626 (the same RTL and flow without the
regions) were built on the RTL with them. The placement stage
reports setup at the slow corner only. The starting utilization of the L is
62.6% in runs 52 to 56 and 62.8% in runs 58 and 59.

.. table:: Final layout, run 59 against main without regions

   ==============================  ====================  ====================
   figure                          main (8b4e626)        run 59
   ==============================  ====================  ====================
   func SS setup WNS, TNS          +17.6 ps, 0           +22.6 ps, 0
   func SS hold WNS, TNS           +18.3 ps, 0           +25.9 ps, 0
   func FF setup WNS, TNS          +182.7 ps, 0          +188.5 ps, 0
   func FF hold WNS, TNS           +8.0 ps, 0            +5.5 ps, 0
   shift SS setup, hold WNS        +430.1 ps, +19.6 ps   +423.4 ps, +25.9 ps
   shift FF setup, hold WNS        +519.9 ps, +8.0 ps    +517.4 ps, +5.5 ps
   global route wire length        731,210 µm            761,699 µm
   routed wire length              546,258 µm            576,364 µm
   router DRC violations           0                     0
   design area, utilization        24,715 µm², 50%       24,659 µm², 50%
   ==============================  ====================  ====================

The timing figures are the final stage's (``final: ... WNS`` lines of
``final.log``), the wire lengths the route log's (``GRT-0018`` and the detailed
router's total). The regions cost 5.5% of routed wire and 2.5 ps of hold at FF,
and gain 5 ps of setup at SS.

.. table:: Share of each unit's cell area in its region

   ===========  ========  ======  ==============
   region       run 52    run 53  run 59, final
   ===========  ========  ======  ==============
   hub          29%       31%     97.1%
   arm_west     71%       95%     99.8%
   arm_south    67%       68%     99.6%
   beam_select  77%       59%     99.7%
   transform    61%       30%     99.7%
   select       62%       29%     99.8%
   packer       31%       94%     99.0%
   ===========  ========  ======  ==============

Runs 52 and 53 are measured against the regions of run 56 on the cells that
both layouts share, and run 59 on its final layout with
``make check-floorplan FLOORPLAN_CHECK_DEF=build/csic/final.def``, which passes.

.. image:: 023-floorplan-regions.png
   :width: 600

The picture is run 59's final layout, drawn by ``make picture`` with the region
outlines taken from the scan stage's DEF. ``doc/layout.png`` still shows the
layout of main.

Checks
------

``make check-floorplan`` passes on run 59's placement and final layout. On a
copy of run 59's placement and scan DEF whose select region was moved onto the
hub, by the build command of the ``region_moved`` fault in
``signoff/csic.toml`` (which now edits the scan DEF), it fails:

.. code-block:: text

   FAIL region select: 0.0% of 2725 um2 of cells inside 1 boxes, at least 90%
   1 of the checks failed

What failed and what is open
----------------------------

- Runs 52 to 56 kept the groups through the repairs and missed setup by up to
  248 ps. Run 59 meets every final timing figure that the flow reports.
- The routed wire is 5.5% longer than without the regions, and hold at FF is
  2.5 ps lower (+5.5 ps).
- Once the groups are removed nothing holds a unit to its region. The clock
  tree, routing and ECO stages move cells only locally today, and a later stage
  that places again would lose the regions without the check noticing until
  it runs on that layout.
- The region share is measured on the members that the scan stage gave each
  group, so cells added later (buffers, tree cells) are not counted.
- ``stall_south`` serves units in two regions and stands in neither.
- The slack and electrical sign-off on run 59's final layout
  (``signoff run signoff/csic.toml --only slack,electrical -j 4``) passes slack
  (45 of 45, setup +28.9 ps, hold +2.5 ps on extracted wires) and fails
  electrical on three pins of two hold buffers:

  .. code-block:: text

     fail slew/func/SS: 3 pins over; worst hold1262/Y 0.3444 ns (at most 0.32), hold1258/Y 0.3421 ns (at most 0.32)

  The same check was not run on main's layout, so it is not known whether the
  regions cause these. The rest of the sign-off was not run.
