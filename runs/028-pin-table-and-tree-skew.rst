Runs 66 to 68: the pin table and the tree's skew limit
======================================================

A first whole sign-off of release 2.0 was started in a fresh clone of
``d1b4857`` (run 66). While it ran, a comparison of the layout's pins with
release 1.3's ``final.def`` found 76 of the 158 pins at other slots of their
edges: 53 of ``ev_data``, ``clk_core`` (x = 105.852 µm, was 85.692 µm), both
resets, ``slot_hold``, ``test_mode``, ``scan_en`` and every ``scan_out``. The
floorplan placed the west and south pins with the pin placer inside their
spans, and the placer orders them by the netlist, so the register and tree
gates had moved them. Release 2.0 must keep release 1.3's pin positions and
order. Run 66 was stopped after nine checks had passed (placement, size,
structure, grid, design, crossings, equiv, lvs and coverage), and its layout
was not used.

The floorplan now places every signal pin from ``flow/pin_table.tcl``, which
``scripts/pin_table.py`` writes from release 1.3's ``final.def`` (``make
eco1`` at ``3a26258``, SHA-256 ``a5498e82…``). The table gives each of the 156
signal pins its layer, shape and place, and the floorplan fails on a signal
pin that the table does not place. The script fails on a DEF without a PINS
section and on a pin with more than one shape. On the next floorplan all 156
pins equalled release 1.3's, layer and rectangle. The macros no longer stand
at their places of the RTL freeze while pins are placed, and the rows are made
once.

.. code-block:: text

   Floorplan: 156 signal pins placed from the pin table

Run 67 is the whole flow with the pin table (``f3028b8``). Its placement moved
a little, and the tree stage made 1,771 buffers, against 943 in run 65 with the
same settings. The clock tree drew 5.37 mW against 4.54, and the cells' part
rose to 33.03 mW, over the goal of 32.75 mW. The two trees differ in the
number of leaves (1,496 against 805) and depth (9 to 11 against 7 to 9). Both
builds reported that the builder keeps back about 54 ps of the 35 ps skew limit
for what routing may add, so it balanced to a negative budget. The routed skew
was 41.6 ps at SS in run 65 and 46.3 ps in run 67, well below that reserve.

Run 68 raised the builder's limit to 50 ps (``CTS_MAX_SKEW``), which the
review of Change request 2 asked for in sizing the tree to the slacks it sets.
The builder made 829 buffers, the routed skew stayed at 46.1 ps at SS, and the
cells' part fell to 32.03 mW. Hold at SS fell from +20.8 to +4.8 ps, since the
looser tree leaves more spread between registers. The flow keeps 50 ps.

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 53 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 50 ps. A limit of about 65 ps leaves room.
   [INFO CTS-0018]     Created 829 clock buffers.
   skew-check PASS: SS skew 46.1 ps (limit 60), insertion 283.6 to 329.7 ps, mean 305.5 ps, extracted
   power-breakdown: cells' part 32.03 mW of 89.27 mW (workload 68102.4 ns)

.. table:: Runs 65, 67 and 68 (power at TT on the workload run, timing from the flow)

   ==============================  ===============  ===============  ===============
   figure                          run 65           run 67           run 68
   ==============================  ===============  ===============  ===============
   pins as release 1.3             no (76 moved)    yes              yes
   tree skew limit                 35 ps            35 ps            50 ps
   clock buffers (clk_core)        943              1,771            829
   clock tree                      4.54 mW          5.37 mW          4.41 mW
   power_mw                        89.37 mW         90.26 mW         89.27 mW
   cells' part                     32.13 mW         33.03 mW         32.03 mW
   setup WNS func SS, FF           +20.5, +184.3    +23.9, +189.3    +20.4, +189.9
   hold WNS func SS, FF            +16.5, +9.5      +20.8, +6.2      +4.8, +9.4
   skew SS, TT, FF                 41.6, 27.6, 25.8 46.3, 37.7, 34.9 46.1, 35.4, 32.8
   stall-driven enables, worst     719, +27.1 ps    719, +31.7 ps    719, +29.5 ps
   ==============================  ===============  ===============  ===============

What failed or was not checked
------------------------------

* Run 66, the first whole sign-off, was stopped for the pin table and judged
  only nine checks.
* The tree builder's result swung from 943 to 1,771 buffers between two
  layouts with the same settings, so the clock figures of one build say little
  about the next. The 50 ps limit was tried on one layout (run 68) and then
  taken into the release build.
* The pin comparison of the floorplan was a one-off script; the release's
  figure is ``make lef-pins`` against release 1.3's LEF view.
