Reference model
===============

The reference model (``model/csic_model.py``) computes every report of
``csic`` bit for bit from the beats of the eigenvector stream. It follows the
arithmetic of the specification and the packets and report words of the
interface description, in plain Python integers, and the testbench takes its
expected report words from it. You need Python 3.11 and pytest
(``model/requirements.txt``) and nothing else.

Using the model
---------------

The stream model is the golden reference. You feed it beats as
``(data, last)`` pairs and it returns the report words that the engine must
send, as ``(data, last, part, bits, tag)`` tuples:

.. code-block:: python

   from model.csic_model import Config, Stream, config_beats, twiddle_beats, eigen_beats

   cfg = Config.from_fields(geometry=4, rank=4, n3=19, pc=6, tag=1)
   stream = Stream()
   words = stream.run(config_beats(4, 4, 19, 6, 1) + twiddle_beats(19) + eigen_beats(cfg, ev))

Here ``ev[t][l][n]`` is the element ``(xi, xq)`` of frequency unit t, layer l
and port n. ``Stream.reset_core()`` models a core reset: the configuration and
any packet in progress are dropped and the twiddles are kept. The model has no
notion of time, so the timing of stalls, resets and the aborted-report word is
left to the testbench.

The steps of a report are also available one at a time, so that you can
compare an RTL unit with the model at its own boundary.

.. table:: Model functions

   ====================================================  ============================================================
   function                                              returns
   ====================================================  ============================================================
   ``Config.from_fields(geometry, rank, n3, pc, tag)``   derived sizes ``n1``, ``n2``, ``o1``, ``o2``, ``n1n2``,
                                                         ``ports``, ``beams``, ``groups``, ``L``, ``mv``, ``m1``,
                                                         ``k0``, ``budget``, ``legal`` and the broken rules in
                                                         ``violations``
   ``rotate(xi, xq, phi)``                               the rotated element ``(ri, rq)``
   ``beam_phase(cfg, j, n)``                             the phase of beam address j at element n, 0 to 15
   ``projection(cfg, ev, j, t, l, pol)``                 one 21-bit projection ``(pi, pq)``
   ``beam_powers(cfg, ev)``                              the wideband power of every beam, by address j
   ``group_select(cfg, powers)``                         ``(q1, q2, beams)``, the in-group indices in rank order
   ``group_metrics(cfg, powers)``                        the metric of every group
   ``proj_matrix(cfg, ev, q1, q2, beams, layer)``        ``p[r][t]`` of one layer
   ``transform(cfg, p, tw)``                             ``X[r][f]`` of one layer
   ``basis_powers(cfg, X)``, ``basis_select(cfg, X)``    ``E[f]`` and the chosen bases in increasing order
   ``select_layers(cfg, Xs, bases)``                     per layer: ``cstar``, ``pstar``, ``powers``, ``survivors``,
                                                         ``kept``, ``kref`` and ``coefficients`` as ``(c, m, phase)``
   ``part2_fields(cfg, q1, q2, beams, bases, layers)``   the Part 2 fields as ``(width, value)``; ``max_width=16``
                                                         splits the bitmap as the field interface needs
   ``report(cfg, ev, tw)``                               every intermediate above and the words, as a dictionary
   ``report_words(cfg, ev, tw)``                         the words alone
   ``config_beats``, ``twiddle_beats(n3)``,              packets as lists of ``(data, last)`` beats
   ``twiddle_packet(values)``, ``eigen_beats(cfg, ev)``
   ====================================================  ============================================================

``twiddle_beats(n3)`` loads wi = round(4096·cos(2πk/N3)) and
wq = round(−4096·sin(2πk/N3)), rounding half up. Python's own ``round`` rounds
half to even, so the model uses ``floor(x + 0.5)``.

Debugging a case
----------------

To see the intermediates of every report in a case as JSON, run the model on
the case's input beats:

.. code-block:: sh

   python3 -m model.csic_model dump workload > workload.json
   python3 -m model.csic_model check workload

``dump`` lists, for each report, the configuration, beam powers, group metrics,
chosen group and beams, projections, transform coefficients, basis powers and
bases, the selection of each layer, the Part 2 fields and the words (also as
the 12-digit hex of the ``.out.hex`` files). Error reports show their status
and the broken rules. ``check`` compares the model with the expected words of
the case. You can also give a path to any ``.in.hex`` file.

Test vectors
------------

``tests/gen_cases.py`` writes the testbench vectors into ``tests/cases`` from
fixed seeds, so a rerun gives the same files:

.. code-block:: sh

   python3 tests/gen_cases.py

Each case NAME has three files for ``$readmemh``, each starting with a comment
line:

.. table:: Case files

   ================  ================================================================================
   file              one line per entry
   ================  ================================================================================
   ``NAME.in.hex``   input beat, 17 hex digits: ev_last in bit 64, ev_data in bits 63:0
   ``NAME.out.hex``  report word, 12 hex digits: rpt_tag in bits 45:40, rpt_bits in 39:34, rpt_part in
                     33, rpt_last in 32, rpt_data in 31:0
   ``NAME.len.hex``  the number of segments S, then the beat count and word count of each segment
   ================  ================================================================================

A segment is a run of beats together with the words that they produce: the
packets of one report, a rejected configuration packet with its error word, or
a discarded packet with no words. Segments follow one another in the ``.in``
and ``.out`` files, so you can reset or pause the engine at a segment boundary
and know which words are still owed.

.. table:: Cases

   ===============  ================================================================================
   case             contents
   ===============  ================================================================================
   ``workload``     three back-to-back full-configuration reports (32 ports, rank 4, N3 = 19, pc 6)
   ``mixed``        16 ports rank 2 N3 = 7 pc 4, then 8 ports rank 1 N3 = 5 pc 2, then 32 ports rank 1
                    N3 = 19 pc 2 with one full-scale beam and a pure tone, which saturates the
                    transform output
   ``l6``           32 ports rank 2 N3 = 9 pc 7, then 32 ports rank 1 N3 = 13 pc 8 (L = 6 in both)
   ``excluded``     a good configuration, then every kind of rejected configuration, each followed by
                    an eigenvector packet that is discarded; a good report; eigenvector packets one
                    beat short, one beat long and empty (status 2); a report on the kept configuration;
                    length errors under tables of 7 and 9 twiddles at N3 = 8 (status 2), packets of
                    the right length under them (status 3), and a report after a table of 8
   ``weak_layer``   32 ports rank 4 N3 = 8 pc 6 with layer 3 scaled by 2^−8, which keeps only its
                    strongest coefficient
   ``four_port``    4 ports, rank 1 pc 1 and rank 2 pc 2 (every beam of a group is chosen)
   ``geometries``   one small report for each of geometry codes 1 to 3
   ``reset_core``   two reports of 16 ports rank 2 N3 = 6 pc 3, for a core reset in mid-report; after
                    a core reset a packet without a twiddle packet (status 3) and a report; a twiddle
                    packet of 40 beats within which the core is reset, then status 3 and a report
   ``reset_fab``    the same shape with other data, for a fabric reset in mid-report, then a report
                    and an eigenvector packet alone on the kept configuration and table
   ``unknown``      packets of types 5 and 0, a twiddle packet of 70 data beats whose last 6 are not
                    written, a configuration packet with two extra beats, then status 3 (the count
                    stops at 20); tables of 0, 5 and 7 twiddles (status 3) and of 6 (a report); new
                    N3 of 5 and 7 without a table (status 3), and N3 = 6 again on the old table
   ``beam_tie``     32 ports rank 1 N3 = 4 pc 3, then 32 ports rank 2 N3 = 5 pc 6, each with four
                    beams of group 1 at exactly equal power (see below)
   ===============  ================================================================================

The eigenvectors are random channels: each layer has a dominant beam and two
weaker ones in one planted group, a stray beam elsewhere, a delay tone per
beam and noise, scaled to a peak of 27,000 in Q1.15. Power ties are then
unlikely, and the unit tests plant the ties that they check.

The ``beam_tie`` case plants an exact tie at the top level instead. After the
rotation of in-group beam 0, its elements are an imaginary pattern that is
symmetric in n1 and n2, and every other beam of the group adds whole quarter
turns, which the lanes apply without rounding. In-group beams 1, 3, 4 and 12
of group 1 (beams 17, 19, 20 and 28) therefore have exactly equal powers and
are reported in that order. At 29 lanes beam 20 is taken by lane 20 in the
first block, so an error of one unit either way in that lane's pass-1 power
reorders the reported beams. The generator stops if the tie is not there.

Running the tests
-----------------

.. code-block:: sh

   python3 -m pytest -q model

The tests check the rotation against complex arithmetic, the derived sizes and
the legal set, the tie rules, group, basis and coefficient selection, the
phase and amplitude quantizers, field and word packing, the stream's error and
discard rules, and that the committed vectors still match the generator.

Twiddle table length
--------------------

The model keeps ``n_tw`` in ``Stream`` as the ingress does: a twiddle header
sets it to 0, each twiddle data beat adds one up to 20, and
``Stream.reset_core()`` clears it with the configuration. An eigenvector packet
of the right length whose configuration's N3 differs from ``n_tw`` gives the
one error word with status 3. The generator marks each core reset in a case's
``.len.hex`` with a comment line, and ``python3 -m model.csic_model check`` and
``dump`` replay those resets.

``model/tests/test_table_length.py`` covers 0, N3 − 1, N3, N3 + 1, 19, 20, 21,
51, 64, 65 and 70 twiddle beats, a header with ev_last, a new N3 without a twiddle
packet, a core reset before and inside a twiddle packet, a length error with a
mismatch, and a packet without a configuration. Release 1.3 carried this
change as a patch to a copy of the sources. From release 2.0 on it is part of
the main model, generator and vectors, which are those that the locked
testbench checks.
