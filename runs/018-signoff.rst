Run 38: make signoff from a clean checkout, signed off
======================================================

Run 38 is ``make signoff`` at commit ``8a25f69``, as a new user runs it: a
fresh clone, ``build`` linked to an empty folder under ``/var/cache``, and the
default settings (8 threads for the flow, 6 jobs for the sign-off command). It
rebuilt the design from the RTL to the GDS in 7 minutes, ran the sign-off
command with ``--record`` for 68 minutes, and then the own checks and the
equivalence proof for 4 minutes.

The flow built exactly the layout of run 37 (the same SHA-256 of
``final.def``), so the own checks, the views and the hand-off reports of run
37 hold for it.

Sign-off command
----------------

.. code-block:: text

   PASS  slack        45 of 45 items passed, 869 s
   PASS  clocks       16 of 16 items passed, 2064 s
   PASS  routing      6 of 6 items passed, 2572 s
   PASS  gatesim      24 of 24 items passed, 3260 s
   PASS  ir           2 of 2 items passed, 3591 s
   PASS  drc          3 of 3 items passed, 3914 s
   PASS  mutants      2 of 2 items passed, 4109 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's workspace, which
has no locked copy to compare with. The IR item reads its worst point at the
BUFx12f that drives SRAM clocks, beside the southeast corner of eigenvector
bank E4:

.. code-block:: text

   drop/VDD: 1.1443 % (at most 2), 8.01 mV at clkbuf_sram_0 (48.222, 98.55)
   drop/VSS: 1.0789 % (at most 2), 7.55 mV at clkbuf_sram_0 (48.222, 98.28)

Own checks and equivalence
--------------------------

.. code-block:: text

   reset-check PASS: ev_ready known on 837 core edges, rpt_valid on 419 fabric edges
   scan-check PASS: 17 chains shift 64 bits each, out after exactly their lengths
   stall-slack PASS: 688 stall-driven enables, worst setup 28.1 ps and hold 109.7 ps at SS
   broadcast-check PASS: every element of all 5 banks reaches all 29 lanes at t+4
   slvt-check PASS: SLVT 15.0% of 99129 cells, limit 35%
   util-check PASS: 62.7% at the start of placement (target 62 +/- 1.5%)
   skew-check PASS: SS skew 34.6 ps, TT 27.5 ps, FF 28.8 ps (limit 60)
   equivalence: exit 0 after 81 s

Every own check passes, so the block is signed off at ``8a25f69``. The
``util-check`` and ``floorplan`` rows of ``signoff/pending`` no longer cover a
failure and were removed afterwards, with no change to the design or the flow.

.. table:: Run 34 against run 38 (sign-off figures)

   ==============================  ===============================  ===============================
   figure                          run 34 (``812685c``)             run 38 (``8a25f69``)
   ==============================  ===============================  ===============================
   synthesized cells               98,080                           89,598
   placed cells                    105,671                          99,129
   setup WNS func SS, TT, FF       +24.1, +149.8, +205.7 ps         +25.1, +133.3, +189.0 ps
   setup WNS shift SS              +423.6 ps                        +386.6 ps
   hold WNS SS, TT, FF             +24.8, +15.5, +8.5 ps            +21.1, +13.8, +6.0 ps
   clock skew, port skew           not recorded                     30.9 ps, 13.3 ps
   IR drop VDD, VSS                0.94%, 0.95% (P1)                1.14%, 1.08% (clkbuf_sram_0)
   power at TT                     161.9 mW                         158.2 mW
   timed, excepted endpoints       74,958, 22,562                   76,130, 22,562
   DRC, router DRC, LVS            0 judged markers, 0, pass        0 judged markers, 0, pass
   L utilization at start          65.0% (util-check fails)         62.7%
   report_cycles                   31,808                           31,808
   verdict                         SIGNOFF PASS, not signed off     SIGNOFF PASS, signed off
   ==============================  ===============================  ===============================

The sign-off's extraction reads the worst setup slack at SS 6.3 ps better than
the flow's (25.1 ps against 18.8 ps) and the worst hold slack at FF 0.1 ps
worse (6.0 ps against 6.1 ps).

Timing reports of the released layout
-------------------------------------

``make timing-reports`` on the same layout (the flow's extraction, one corner
a session) gives the summary, the worst paths, the ports and the bounds of
each mode. The functional mode at SS and FF:

.. code-block:: text

   Mode func, corner SS, layout build/csic/final.def, parasitics extracted (build/csic/final.spef)
   Endpoints 38276, failing setup 0, failing hold 0
   Mean clock arrival of clk_core at the registers: 262.3 ps
   path group          setup WNS  failing    setup TNS     hold WNS  failing     hold TNS
   asynchronous            772.7        0          0.0            -        -            -
   clk_core                 18.8        0          0.0         22.0        0          0.0
   clk_fab                 529.1        0          0.0         54.3        0          0.0
   path delay              166.6        0          0.0            -        -            -

   Mode func, corner FF
   clk_core                187.6        0          0.0          6.1        0          0.0
   clk_fab                 698.9        0          0.0         17.4        0          0.0

The worst clk_core setup path at SS runs in the west arm's second lane group,
from ``element[2]`` to ``product_i[2][11]``, and the worst hold path at FF from
``u_ingress.ev_wr_data[23]`` into eigenvector bank E2. The bounds:

.. code-block:: text

   Synchronizer first stages: 18 inputs, 9 bounded from clk_core, 9 from clk_fab
   u_egress.u_level_sync.first_stage[0]$_DFF_P_/D    179.7    561.6    381.9   (SS)
   Reset port rst_core_n: 11128 bounded endpoints, worst slack 205.5 ps at ev_ready
   Reset port rst_fab_n: 117 bounded endpoints, worst slack 166.6 ps at rpt_valid

In the shift mode the least setup slack at SS is 3,436.4 ps (clk_core) and
the least hold slack at FF 6.1 ps, at the same input of bank E2 as in the
functional mode.

What was not checked
--------------------

The DRC deck ran on 107 of the die's 532 windows, as in every whole sign-off
here, and the 105,655 markers in the 15 rules that stock blocks also break
are not judged. The SRAMs have typical timing and power views only, so the
paths that touch them, the power and the IR drop are estimates.
