Run 29: a tie case for the lane holding register
================================================

The sign-off's mutant check left one mutant in the beam lanes alive. It ran
twice here with ``--only lock,design,bench,mutants`` on 3 cores, about 15
minutes each, on the unchanged RTL of commit ``717e10c``: once with that
commit's bench, and once with the ``beam_tie`` case added (commit ``acdeb0f``).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 787 s
         note: survivor 10 (all): rtl/beam/csic_beam_lane.sv:170: '!stall && update && last3'
         inverted as the condition of 'end else if (!stall && update && last3) begin', in the logic
         of u_beam.u_arm_south.g_group[0].u_group.g_lane[5].u_lane.hold_low_i
   all pass 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)

Cause
-----

At 29 lanes the south arm starts at lane 15, and its first group holds lanes 15
to 21, so the mutated instance is lane 20. With the condition inverted, the
holding register takes the lower 11 bits of the I projection only while the
lane is idle. At 32 ports lane 20 is busy through every block of pass 1, so its
squarer reads a stale lower half and every pass-1 power of beams 20, 49, 78 and
so on is off. In the bench's random channels none of those beams was close to
a decision, so every report came out the same.

Fix
---

The ``beam_tie`` case builds its eigenvectors so that beams 17, 19, 20 and 28
(in-group beams 1, 3, 4 and 12 of group 1) have exactly equal pass-1 powers
in two reports, and the report lists them in that order. One unit more on beam
20 moves it first, and one unit less moves it last. The model page explains
why the tie is exact.

The case could not have a run of its own. The sign-off allows twelve bench
runs, and a thirteenth fails its design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 13 s
           fail bench/runs: 13 runs (at most 12)

The ``+test=four_port`` run therefore became ``+test=ties``, which plays the
``four_port`` case and then ``beam_tie``.

On an RTL copy with the condition inverted in lane 20 alone, the ``ties`` run
failed and the other eleven passed:

.. code-block:: text

   MISMATCH: entry 2 word 1: got ... data 113c4004, expected ... data 1134c004
   MISMATCH: entry 3 word 1: got ... data 1413c004, expected ... data 1134c004

The beam indices read 1, 3, 12, 4 in the first report and 4, 1, 3, 12 in the
second, against 1, 3, 4, 12. The sign-off's own mutant then failed the same
way:

.. code-block:: text

   10,all,caught,test=ties,"rtl/beam/csic_beam_lane.sv:170: '!stall && update && last3' inverted ...
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)

Results
-------

.. table:: Before and after the tie case

   ==================================  ==================  ==================
   figure                              before (717e10c)    after (acdeb0f)
   ==================================  ==================  ==================
   bench runs passing                  12 of 12            12 of 12
   simulator time of all runs          4.20 s              4.34 s
   bench_report_cycles                 31,808              31,808
   mutants caught, all modules         26 of 30            27 of 30
   mutants caught, control logic       18 of 20            18 of 20
   lane 20 ``hold_low_i`` mutant       survived            caught (``ties``)
   ==================================  ==================  ==================

What was not checked
--------------------

Coverage, gate-level simulation and the layout checks were not run, since the
RTL did not change. Only lane 20's holding register was mutated by hand, once
in that lane and once in every lane. The second copy also failed nine other
runs, because lanes 0 to L−1 carry pass 2. The other four drawn survivors are
unchanged.
