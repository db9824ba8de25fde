Runs 52 to 56: floorplan regions and the coefficient banks
==========================================================

The coefficient banks T0 and T1 stood on the north edge and T2 and T3 on the
east edge, up to 250 µm from the transform that writes them and from the
selection that reads them, and no unit was held to its region. These runs move
the banks into a row between the two units and hold each unit to a region
(the specification, Floorplan), and judge both at placement at NUM_THREADS=4
(``make place NUM_THREADS=4``). Nothing was carried through the clock tree.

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
nothing that matters. The timing-driven step stays in the flow.

Results
-------

.. table:: At placement, SS, 709 ps

   ===  =======================  =========  ===========  ===========  ==========  ========================
   run  layout                   setup WNS  setup TNS    HPWL         cell area   units in their regions
   ===  =======================  =========  ===========  ===========  ==========  ========================
   52   baseline (ef39062)       +17.8 ps   0            480,850 µm   23,819 µm²  29 to 77%
   53   banks moved, no regions  +17.2 ps   0            475,353 µm   23,855 µm²  29 to 95%
   54   regions                  -210.6 ps  -96,435 ps   644,827 µm   24,061 µm²  100%
   55   regions, no timing step  -205.0 ps  -128,674 ps  502,272 µm   23,781 µm²  100%
   56   regions, loads evened    -247.7 ps  -95,029 ps   650,443 µm   24,101 µm²  100%
   ===  =======================  =========  ===========  ===========  ==========  ========================

HPWL is the detailed placer's final figure, and the cell area is the design area
that the placement stage reports (48% of the die in every run). The starting
utilization of the L is 62.6% in every run. The share of each unit's cell area
in its region (the regions of run 56, cells that both layouts share) was, in
the baseline and in run 53:

.. table:: Share of each unit in its region without fences

   ===========  ========  ======
   region       run 52    run 53
   ===========  ========  ======
   hub          29%       31%
   arm_west     71%       95%
   arm_south    67%       68%
   beam_select  77%       59%
   transform    61%       30%
   select       62%       29%
   packer       31%       94%
   ===========  ========  ======

.. image:: 023-floorplan-regions.png
   :width: 600

The picture is run 56's placement, drawn by ``scripts/layout_picture.py`` with
the region outlines. ``doc/layout.png`` still shows the released layout.

Checks
------

``make check-floorplan`` passes on run 56 with every unit at 100% of its cell
area inside its region. On a copy of run 54's placement whose select region was
moved onto the hub (the ``region_moved`` fault in ``signoff/csic.toml``) it
fails:

.. code-block:: text

   FAIL region select: 0.0% of 2776 um2 of cells inside 1 boxes, at least 90%
   1 of the checks failed

What failed and what is open
----------------------------

- The regions break placement timing: -247.7 ps against +17.8 ps. The branch
  holds the fences, so it must not replace the base layout until this is
  mended. The macro move alone (run 53) is safe.
- Not tried: giving the configuration registers one registered copy per region
  (an RTL change), and a timing-driven step that sees the region cells.
- Nothing went through the clock tree. The tree's buffers join no region, and
  the clock tree stage legalizes them in the channels or in rows free of
  regions, which is unmeasured.
- The region share is measured on the groups that the flow fills, so it shows a
  lost or moved region and not a unit placed by another rule.
- ``stall_south`` serves units in two regions and stands in neither.
- No global route was run, so the wire lengths are HPWL only.
