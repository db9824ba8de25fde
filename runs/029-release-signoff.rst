Run 69: sign-off of release 2.0
===============================

``make signoff`` ran in a fresh clone of ``bef5f87`` beside this project's
folder, with ``build`` linked to an empty folder, so that the sign-off also
compared the locked files. It built the layout from the sources at 8 threads
(``final.def`` SHA-256 ``7e9123ba…``, the same as run 68's), ran the sign-off
command with ``--record`` on 6 jobs, then the own checks and the equivalence
proof. The whole target took 57 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 654 s
   PASS  clocks       16 of 16 items passed, 1490 s
   PASS  power        4 of 4 items passed, 1491 s
   PASS  ir           2 of 2 items passed, 1782 s
   PASS  drc          3 of 3 items passed, 2329 s
   PASS  mutants      2 of 2 items passed, 2565 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       14 of 14 items passed, 457 s
   SIGNOFF PASS csic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   stall-slack PASS: 719 stall-driven enables, worst setup 29.5 ps and hold 108.4 ps at SS with propagated clocks
   broadcast-check PASS: every element of all 5 banks reaches all 29 lanes at t+4 on every unstalled path, limit t+5
   slvt-check PASS: SLVT 19.0% of 97549 cells, limit 35%
   util-check PASS: 62.7% at the start of placement (target 62 +/- 1.5%), then 63.7%, 64.7%, 65.0%, 65.0%
   skew-check PASS: SS skew 46.1 ps (limit 60), insertion 283.6 to 329.7 ps, mean 305.5 ps, extracted
   scan-check PASS: 17 chains shift 64 bits each, out after exactly their lengths

The equivalence proof of the layout netlist against the RTL passed in 60 s.
The goals of release 2.0 passed: 89.269 mW against at most 100, and a cells'
part of 32.03 mW against at most 32.75 mW. All 14 planted faults were caught,
among them the four new ones (a landing that takes words without a read, an
arm gate that closes two cycles after a pass, a squarer that serves a lane
past its last, and a region moved off its unit). The deck's 106,963 markers
lie in the 14 rule classes that stock blocks break too, and none is judged.
The reset bound now covers 4 endpoints a reset port, so the sign-off counts
88 excepted endpoints against 22,572 in release 1.3.

The same layout gave 86.7 mW at placement by ``make power-estimate`` (cells
29.5 mW, with 2.1 mW of ideal clock nets in place of the tree), against 154.2
mW for the sources before the levers. The hand-off views, the timing reports,
the stall and broadcast reports and the picture were then made in the same
clone from the same build.

.. table:: Release 1.3 (runs 49 and 51) against release 2.0 (run 69)

   =================================   ======================  ======================
   figure                              release 1.3             release 2.0
   =================================   ======================  ======================
   power_mw                            158.19 mW               89.27 mW
   clock, sequential, combinational    7.24, 16.15, 15.14 mW   4.74, 12.58, 14.71 mW
   macro_power_mw                      119.65 mW               57.24 mW
   cells' part                         38.54 mW                32.03 mW
   internal, switching, leakage        not split               22.54, 13.27, 2.45 mW
   setup WNS func SS, TT, FF           +25.1, +132.9, +189.2   +27.7, +135.2, +193.9
   setup WNS shift SS, TT, FF          +386.6, +460.1, +498.6  +426.4, +487.8, +519.6
   hold WNS SS, TT, FF                 +20.2, +13.2, +6.1      +8.4, +10.4, +5.2
   core skew SS, TT, FF (own)          34.6, 27.7, 28.9        46.1, 35.4, 32.8
   clock skew, port skew (sign-off)    n/a                     43.6, 23.5 ps
   clock-pin slew at TT                n/a                     46.9 ps
   IR drop VDD, VSS                    1.14%, 1.08%            0.72%, 0.68%
   SLVT share                          15.0% of 99,207         19.0% of 97,549
   synthesized cells                   88,952                  88,526
   start of placement                  62.7%                   62.7%
   wire length                         570,932 µm              564,526 µm
   clock buffers (clk_core)            1,021                   829
   report_cycles                       31,808                  31,808
   timed, excepted endpoints           76,150, 22,572          76,246, 88
   =================================   ======================  ======================

The hand-off targets ran in the same clone after the sign-off. ``make
lef-pins`` against release 1.3's view (``make eco1-views`` at ``3a26258``)
passed, and ``make try-views`` failed on the Liberty views alone:

.. code-block:: text

   lef-pins PASS: size 278.208 x 185.76 um and all 158 pins with 575 shapes equal
   try-views FAIL: slow: 13 of 150 ports differ by more than 3.0 ps from the flat timing, worst -5.0 ps: scan_in[2], slot_hold, scan_out[0], ...
   try-views FAIL: typical: 7 of 150 ports differ by more than 3.0 ps from the flat timing, worst 3.5 ps: ev_valid, scan_out[6], ...
   try-views FAIL: fast: 14 of 150 ports differ by more than 3.0 ps from the flat timing, worst 3.9 ps: ev_valid, ev_ready, scan_out[1], ...
   try-views PASS: func slow: 4 worst slacks within 0.5 ps of the flat timing
   try-views PASS: shift slow: 4 worst slacks within 0.5 ps of the flat timing

Release 1.3's views were within 2.8 ps. The ports that miss are the scan
outputs, slot_hold, ev_valid, ev_ready and one scan input, whose paths start or
end at registers spread over several regions; the cause in the view writer's
tables was not found in this run. The miss stands in ``signoff/pending``.

What was not checked
--------------------

* The SRAMs have typical timing and power views only, so their paths, the
  power and the IR drop are estimates.
* The deck ran on 107 of the die's 532 windows.
* The SLVT share rose from 15.0% to 19.0%: the repair took more SLVT cells on
  the layout with the regions. It stays under the specification's 35%, and the
  cells' leakage at TT is 0.26 mW, so no swap to LVT was tried.
