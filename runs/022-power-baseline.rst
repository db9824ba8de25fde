Run 51: the power of release 1.3, by group, unit and macro access
=================================================================

Release 1.3 draws 158.2 mW at TT on the workload run. The power recovery of
release 2.0 (Change request 2) is weighed against this figure, so it was
measured again on release 1.3's own layout and split by group, by unit and by
macro, together with the cycles that the workload spends in each phase and the
cycles in which each SRAM is enabled. Nothing in the design changed for this
run.

What was run
------------

The layout is release 1.3's ECO layout, rebuilt by ``make eco1`` in a clean
checkout of commit ``3a26258``. Its ``final.def`` has the SHA-256 of runs 47 and
49 (``a5498e82…``). The power check alone was then run on it with the ECO's
configuration:

.. code-block:: text

   signoff run signoff/csic_eco1.toml --only power -j 4 --out build/signoff/r13-power

   PASS  power        4 of 4 items passed, 678 s
   figures: power_mw=158.19
   annotated: 100 % (at least 95), of 409555 pins
   total: 158.2 mW on the run test=workload,cases=, mode func, corner TT

The check took 682 s of wall time and at most 2.0 GB of memory. It needed no
other check. Its window is the whole workload run, 68,102.4 ns or 96,054 core
cycles.

The counts come from ``make access-record`` at commit ``9f2a7e5``, which binds
``scripts/access_probe.sv`` into the locked bench and runs only
``+test=workload``. The probe's three report windows equal the bench's own
cycles of each report, and the longest is the bench's figure:

.. code-block:: text

   [67674000] tb: entry 2 report tag 03, 28 words match, 31808 core cycles
   FIGURE report_cycles 31808
   access-record PASS: 3 report windows of 31799 31792 31808 core cycles as the bench counts them, report_cycles 31808

The tables below come from ``scripts/power_breakdown.py`` (commit ``fd5ddb6``),
run on the check's folder, the same ``final.def``, the project's LEFs and
``signoff/csic.limits.toml``, with ``--access`` pointing at the probe's counts.

Power by group
--------------

.. table:: Power by group at TT (mW)

   ===================  ========  =========  =======  ======
   group                internal  switching  leakage  total
   ===================  ========  =========  =======  ======
   clock                2.56      4.68       0.01     7.24
   sequential           14.12     2.00       0.04     16.15
   combinational        6.53      8.46       0.15     15.14
   macro (Liberty)      66.40     0.06       2.19     68.65
   full-access charges                                51.00
   power_mw                                           158.19
   ===================  ========  =========  =======  ======

The check's ``macro_power_mw`` is 119.65 mW. The 17 macro rows of
``power/instances.tsv`` add up to 68.65 mW, and 17 charges of 3 mW to
51.00 mW, which together give 119.65 mW. The internal, switching and leakage
figures (89.60, 15.20 and 2.39 mW) add up to the table's 107.19 mW, so they
leave the charges out. ``macro_power_mw`` therefore holds the charges.

The cells' part is defined as ``power_mw`` less ``macro_power_mw``. For release
1.3 it is 158.19 - 119.65 = **38.54 mW**, the sum of the clock, sequential and
combinational groups. Release 2.0's target of 15% less is at most 32.76 mW.

Of the macros' 68.65 mW in the table, 66.40 mW is clock-pin energy (3.79 mW for
each single-port macro and 5.68 mW for the FIFO on both clocks), 2.19 mW is
leakage and 0.06 mW is switching on their pins.

Power by unit
-------------

Each instance lies in exactly one unit. Names give the unit for cells under
``u_ingress``, ``u_beam``, ``u_transform``, ``u_select``, ``u_packer``,
``u_egress``, ``u_sequencer``, ``u_stall`` and the reset synchronizers, and for
the cells that the layout added: the clock tree (``clkbuf_*``, including the 17
``clkbuf_sram_*``), repair (``rebuffer``, ``hold``, ``load_slew``, ``remap``)
and port buffers (``input``, ``output``). The squarers of both arms
(``g_squarer``) form a unit of their own. The 70,685 synthesis gates
(``_NNNNNN_``), inferred clock gates (``clockgate$_N``) and ECO gates carry no
unit in their names. Each of them goes to the unit of the named cells that it
drives, through other such gates and layout buffers, with its vote split evenly
at every fan-out. A gate that drives only macros or ports goes by the cells
that drive it.

.. table:: Power by unit at TT (mW)

   =========================  ======  =====  ==========  =============  ======
   unit                       cells   clock  sequential  combinational  total
   =========================  ======  =====  ==========  =============  ======
   beam west arm              16,469  0.008  5.298       4.753          10.059
   beam south arm             15,975  0.007  5.022       4.530          9.559
   clock tree                 1,041   6.983  0           0              6.983
   beam squarers              11,738  0.021  1.865       1.742          3.627
   layout repair              9,071   0      0           2.925          2.925
   transform                  17,506  0.123  0.865       0.938          1.926
   beam selection             5,395   0.001  1.249       0.009          1.259
   beam rest                  3,292   0.049  0.937       0.132          1.118
   ingress                    1,326   0.023  0.433       0.010          0.466
   packer                     1,510   0.014  0.214       0.001          0.229
   coefficient selection      15,029  0.013  0.110       0.091          0.214
   egress                     469     0      0.113       0              0.113
   sequencer and stall        121     0      0.039       0              0.040
   port buffers               153     0      0           0.009          0.009
   reset synchronizers        15      0      0.008       0              0.008
   ties, fill, taps, decaps   94,568  0      0           0              0.000
   cells' part                                                          38.535
   17 SRAM macros (table)     17                                        68.651
   full-access charges                                                  51.000
   =========================  ======  =====  ==========  =============  ======

The clock column of a unit is its clock gates. The clock tree's 6.98 mW is
split below by the registers that each buffer clocks, and the registers by
whether a clock gate stands above them.

.. table:: Clock tree by the units it clocks, and registers by clock gating (mW)

   =====================  ==========  ================  ==================
   unit                   clock tree  gated registers   ungated registers
   =====================  ==========  ================  ==================
   beam west arm          1.518       1,320 at 1.486    1,540 at 3.812
   beam south arm         1.518       1,232 at 1.344    1,502 at 3.678
   transform              0.885       3,108 at 0.707    92 at 0.157
   beam squarers          0.756       1,856 at 0.162    711 at 1.703
   beam rest              0.608       704 at 0.105      452 at 0.832
   beam selection         0.558       512 at 0.008      759 at 1.242
   SRAM clock pins        0.440
   ingress                0.304       174 at 0.085      203 at 0.348
   packer                 0.225       302 at 0.001      126 at 0.213
   coefficient selection  0.090       3,350 at 0.110    0
   egress                 0.059       0                 135 at 0.113
   sequencer and stall    0.016       0                 23 at 0.039
   reset synchronizers    0.006       0                 6 at 0.008
   all                    6.983       12,558 at 4.008   5,549 at 12.145
   =====================  ==========  ================  ==================

Phases and macro access
-----------------------

A report's window runs from its first beat taken to its last word taken at
the port. Ingress is the part before the sequencer leaves IDLE, and the other
phases are the sequencer's states. The third report, which sets the figure,
spends its cycles as follows (the first two differ only in select and pack, by
up to 14 cycles). No stall was raised in the run.

.. table:: Core cycles of the workload's longest report by phase

   ===========  ======  ======
   phase        cycles  share
   ===========  ======  ======
   ingress      1,243   3.9%
   search       22,585  71.0%
   first_pass2  631     2.0%
   layers       5,912   18.6%
   select       1,367   4.3%
   pack         70      0.2%
   all          31,808  100%
   ===========  ======  ======

A macro is counted as accessed in a cycle in which its wrapper's ``enable`` is
high, and the FIFO in each edge of its write or read clock with that enable
high. The shares are of the whole run (96,032 core cycles and 47,684 fabric
edges out of reset), the window of the power check. The saving of a gated
clock is the clock-pin power times the share of edges without access. It is an
**estimate**, because the macros' power rests on their Liberty views and the
gates' own power is left out.

.. table:: Macro access in the workload run, and the estimated saving of a gated macro clock

   =============================  ===============  ================  ============  ========
   macro                          cycles a report  share of the run  clock pin mW  saved mW
   =============================  ===============  ================  ============  ========
   ``u_beam.u_ev_bank0`` to 3     2,816            8.80%             3.797         3.463
   ``u_beam.u_ev_bank4``          2,112            6.60%             3.796         3.546
   ``u_beam.u_power_mem``         512              1.60%             3.794         3.733
   ``u_transform.u_proj_bank*``   3,040            9.50%             3.794         3.434
   ``u_transform.u_twiddle_mem``  5,795            18.10%            3.794         3.107
   ``u_transform.u_coef_bank*``   407 to 418       1.29 to 1.30%     3.794         3.745
   ``u_packer.u_report``          28               0.09%             3.794         3.791
   ``u_fifo`` write, read         28, 28           0.09%, 0.18%      5.678         5.670
   all 17 macros                                                                   62.42
   =============================  ===============  ================  ============  ========

The estimates in Change request 2 (about 7% for an eigenvector bank, 9% for a projection
bank, 18% for the twiddle memory and under 5% for a coefficient bank) hold,
the eigenvector banks being a little busier. Gating every macro clock would
leave about 95.8 mW.

What each lever could save
--------------------------

.. table:: Levers of release 2.0 by these figures (estimates)

   ==================  ======================================================  =============
   lever               basis                                                   saving
   ==================  ======================================================  =============
   macro clock gates   access shares above, times each clock-pin power         about 62 mW
   hold multiplexers   registers on an ungated leaf draw 12.1 mW in all        under 12 mW
   tree gates          tree, gates and ungated registers of each unit, times   about 4.5 mW
                       its idle share
   wires               repair buffers draw 2.9 mW; coefficient banks are       under 3 mW
                       enabled in 1.3% of cycles
   Vt                  leakage of the cells is 0.20 mW at TT                   under 0.2 mW
   ==================  ======================================================  =============

Macro clock gates reduce only ``macro_power_mw``. The cells' part must come
down by 5.8 mW through the other levers, and the gates that the macros gain add
to it.

For the tree gates, each unit's idle share was taken from the phases. The beam
arms, squarers and the rest of the beam search were counted busy in search and
in three more pass-2 spans of 631 cycles within layers, which leaves them idle
21.1% of the report. The transform was counted busy in layers (idle 81.4%),
coefficient selection in select (95.7%) and the packer in select and pack
(95.5%). The saving is the unit's share of the tree, its clock gates and its
ungated registers times that idle share: 1.12 and 1.10 mW in the arms, 0.52 mW in the
squarers, 0.31 mW in the rest of the beam search, 0.95 mW in the transform,
0.43 mW in the packer and 0.10 mW in coefficient selection. Beam selection
works inside the search phase, so its span was not counted. Its tree and
ungated registers (1.80 mW) bound what a gate of its own could save. Ingress
and egress must run in every phase and are left out.

The 5,549 ungated registers bound what gating the hold multiplexers could save.
The real saving is their power in cycles with the enable low, which was not
counted. Many of the 3,042 in the two arms load in every search cycle.

What was not checked
--------------------

* The activity comes from a run without cell delays, so glitch power is left
  out. The SRAMs have Liberty views only, so the macro figures and every saving
  that rests on them are estimates.
* The probe ran on this branch's RTL, which holds the twiddle check in the main
  sources and behaves as release 1.3. The power check ran the ECO's patched copy.
  The two runs give the same report cycles, and their windows differ by
  22 core cycles (96,032 against 96,054).
* The unit of a synthesis gate is a rule of this script and not a fact of the
  design. The group sums were checked against the report within 0.05 mW.
* The idle shares of the tree-gate estimate rest on the sequencer's phases,
  not on each unit's busy span.

The checks were each seen to fail on a bad input. The breakdown stopped on a
table cut in mid-line (``instances.tsv line 94649: 4 fields``), on a table cut to
150,000 lines (``43696 layout instances not in the table``), and on a cell
renamed in the table and the DEF (``no unit claims u_mystery.cell``).
``make access-record ACCESS_PROBE=...`` with a copy of the probe that printed no
FIFO read count failed with ``missing counts: u_fifo.read/run u_fifo.read/1
u_fifo.read/2 u_fifo.read/3``.
