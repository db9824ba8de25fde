Runs 33 and 34: make signoff from a clean checkout
===================================================

Both runs are ``make signoff`` as a new user runs it: a fresh clone, ``build``
linked to an empty folder under ``/var/cache``, and the default settings
(8 threads for the flow, 6 jobs for the sign-off command). Each rebuilt the
whole design from the RTL to the GDS and then ran the sign-off command with
``--record``, the own checks and the equivalence proof.

Run 33 (commit 6a1bc74)
-----------------------

The flow took 8 minutes and the sign-off 80 minutes. 26 checks passed. The
``ir`` check failed only because ``signoff/pending`` still listed the drop of
run 22, which the new grid had removed:

.. code-block:: text

   FAIL  ir           2 of 4 items passed, 2860 s
         fail pending/drop/VDD: nothing fails under the pending row csic:ir:drop/VDD: remove the row
         fail pending/drop/VSS: nothing fails under the pending row csic:ir:drop/VSS: remove the row
   SIGNOFF FAIL csic (not signed off): 26 passed; failed: ir

Because the sign-off command failed, make stopped before the own checks and
the equivalence proof. The rows were removed (``812685c``), and nothing else
changed in the design or the flow.

Run 34 (commit 812685c)
-----------------------

The flow took 10 minutes and the sign-off 73 minutes, 83 minutes in all
with the own checks and the equivalence proof. The sign-off command passed
every check that applies:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1048 s
   PASS  ir           2 of 2 items passed, 2436 s
   PASS  drc          3 of 3 items passed, 4067 s
   PASS  mutants      2 of 2 items passed, 4263 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's workspace, which
has no locked copy to compare with. The own checks then ran, and all passed but
``util-check``, which ``signoff/pending`` lists:

.. code-block:: text

   reset-check PASS: ev_ready known on 837 core edges, rpt_valid on 419 fabric edges
   scan-check PASS: 17 chains shift 64 bits each, out after exactly their lengths
   stall-slack PASS: 61 stall-driven enables, worst setup 108.9 ps and hold 108.2 ps at SS
   broadcast-check PASS: every element of all 5 banks reaches all 29 lanes at t+4
   slvt-check PASS: SLVT 15.0% of 105671 cells, limit 35%
   util-check FAIL: 65.0% at the start of placement (target 62 +/- 1.5%)
   skew-check PASS: SS skew 28.6 ps, TT 24.4 ps, FF 26.4 ps (limit 60)
   equivalence: exit 0 after 77 s

make therefore ended with an error, on the listed miss. The block is not
signed off, because the own checks must pass as well as the sign-off command.

.. table:: Figures of the released layout

   ==============================  ===============================  =======================
   figure                          run 33                           run 34
   ==============================  ===============================  =======================
   synthesized cells               98,080                           98,080
   placed cells                    105,671                          105,671
   setup WNS func SS               +24.1 ps                         +24.1 ps
   hold WNS func FF                +8.5 ps                          +8.5 ps
   IR drop VDD, VSS                0.94%, 0.95% (P1)                0.94%, 0.95% (P1)
   power at TT                     161.9 mW                         161.9 mW
   timed, excepted endpoints       74,958, 22,562                   74,958, 22,562
   DRC, router DRC, LVS            0 judged markers, 0, pass        0 judged markers, 0, pass
   report_cycles                   31,808                           31,808
   ==============================  ===============================  =======================

The two runs built the same layout, because the flow's inputs did not change
between them and every layout stage runs at a fixed thread count.
