Runs 39 to 43: the release bars, wider DRC draws and planted faults
===================================================================

Release 1.1 was marked on run 38, a whole sign-off without the release bars.
These runs add what a release needs on the same layout: the sign-off under its
release bars (``make release``), three more draws of the DRC deck's windows,
and a planted fault for every own check. The design, the constraints and the
flow are those of ``8a25f69`` throughout, and every flow run rebuilt the same
``final.def`` (MD5 ``98403c44...``).

Run 39: the release bars
------------------------

``make release`` runs the whole build and then the sign-off command with
``--release``. The first attempt, at ``5907e4c`` in a fresh clone, stopped at
once after the flow (5 min 45 s):

.. code-block:: text

   signoff run signoff/csic.toml --release --record -j 6
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release compares its figures with ``runs/signoff.csv`` and cannot write
them, so the target now leaves out ``--record`` (``06a28d6``). The second
attempt in the same clone found every stage up to date and ran the sign-off
for 65 minutes:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 951 s
   PASS  drc          3 of 3 items passed, 3687 s
   PASS  mutants      2 of 2 items passed, 3869 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS csic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every one of the 16 recorded figures equalled run 38's record exactly (for
example ``setup_slack_ns pass 0.025057, recorded as 0.025057``). Every own
check passed and the equivalence proof took 93 s.

Run 40: three more draws of the DRC windows
-------------------------------------------

The deck runs on 107 of the die's 532 windows in each sign-off, and
``--seed`` draws others. Three runs of ``signoff run --only drc --seed N``
with their own ``--out`` checked the released layout again:

.. table:: DRC draws on the released layout

   ======  ==========  =============  ====================================
   seed    run time    judged         markers in the rules that stock
                       markers        blocks break too (not judged)
   ======  ==========  =============  ====================================
   (none)  3,914 s     0              105,655 in 15 rules (run 38)
   2       2,267 s     0              105,342 in 13 rules
   3       2,459 s     0              110,636 in 15 rules
   4       2,450 s     0              108,311 in 15 rules
   5       1,910 s     0              106,355 in 15 rules (run 43)
   6       1,846 s     0              104,523 in 14 rules (run 43)
   ======  ==========  =============  ====================================

Matched by the centres of their clipped layouts to 2 µm, the first four
draws together cover about 240 of the 532 windows, not 428, because the draws
overlap more than uniform draws would (45 windows are common to the first
two). Run 43 drew seeds 5 and 6 after run 42, and the six draws cover about
274 windows. The other 258 or so are still unchecked by the deck.

Run 41: a fault for each own check
----------------------------------

Until now each own check had been seen to fail on a bad input once, outside
the sign-off.
``signoff/csic.toml`` now lists a ``[[fault]]`` for each, so that the
sign-off's ``faults`` item plants it in a copy of the project and its build
at every whole run. For that, the own checks read the build folder as it is
and no longer start the flow, which in a copy would have rebuilt the layout
over the planted file.

``signoff run --only faults`` on the released layout first passed 7 of 9:

.. code-block:: text

   ERROR faults       7 of 9 items passed, 177 s
           error flop_on_clock_root: the command prints 'skew-check FAIL' without the fault too
           error inverted_report_bit: the command prints 'equivalence FAIL' without the fault too

Both strings stand in a recipe that make prints before it runs it. The two
faults now expect the lines that only a failure prints (``skew-check FAIL:
SS skew`` and ``equivalence FAIL: exit 1,``), and the second run passed:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 616 s

A first bad input for the equivalence check, the first AO21x1 of
``final.v`` changed to OA21x2, ended without a verdict after 554 s. The check
reports that as a failure too, but the fault kept for the sign-off is an
inverter in place of the output buffer of ``rpt_data[0]``, which gives a
proved difference in 431 s.

Run 42: ``make release`` from a clean checkout
----------------------------------------------

Run 42 is ``make release`` at ``936da42``, as a new user runs it: a fresh
clone, ``build`` linked to an empty folder under ``/var/cache``, an empty
HOME, and the default settings. The flow rebuilt the same layout in 6.5
minutes, the sign-off command ran for 72 minutes under its release bars, with
the nine planted faults, and the own checks and the equivalence proof took 4
minutes.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1258 s
   PASS  ir           2 of 2 items passed, 2896 s
   PASS  drc          3 of 3 items passed, 3593 s
   PASS  mutants      2 of 2 items passed, 3825 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 508 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS csic: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

.. code-block:: text

   reset-check PASS: ev_ready known on 837 core edges, rpt_valid on 419 fabric edges, report fields known on 1 words
   scan-check PASS: 17 chains shift 64 bits each, out after exactly their lengths
   stall-slack PASS: 688 stall-driven enables, worst setup 28.1 ps and hold 109.7 ps at SS with propagated clocks
   broadcast-check PASS: every element of all 5 banks reaches all 29 lanes at t+4 on every unstalled path, limit t+5
   slvt-check PASS: SLVT 15.0% of 99129 cells, limit 35%
   util-check PASS: 62.7% at the start of placement (target 62 +/- 1.5%), then 63.7%, 64.9%, 65.3%, 65.3%
   skew-check PASS at SS, TT and FF
   equivalence: exit 0 after 100 s

All 91 figures of the sign-off's report equal those of run 38 except the
simulation time of the bench, so the README's table holds for both runs.
``lock`` is not applicable in a clone outside the project's workspace, and
``antenna``, ``frozen``, ``rebuilt`` and ``levels`` have nothing to judge in
this project, as in run 38.

.. table:: Run 38 against run 42

   ==========================  ==========================  ==========================
   item                        run 38 (``8a25f69``)        run 42 (``936da42``)
   ==========================  ==========================  ==========================
   target                      ``make signoff``            ``make release``
   release bars                no                          yes
   faults planted              none listed (N/A)           9 of 9 caught
   record                      written                     16 of 16 figures equal
   checks passed               27                          29
   sign-off time               68 min                      72 min
   verdict                     SIGNOFF PASS                SIGNOFF PASS
   ==========================  ==========================  ==========================

What was not checked
--------------------

The DRC deck has now judged about 274 of the die's 532 windows over six
draws, and the markers in the rules that stock blocks also break are not
judged. ``try-views`` has no planted fault, since it needs the views and the
timing reports built first. The SRAMs have typical timing and power views only,
so the paths that touch them, the power and the IR drop are estimates.
