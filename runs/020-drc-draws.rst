Runs 44 and 45: where the DRC draws reach
=========================================

The sign-off's DRC deck runs on 107 of the die's 532 windows (10 µm) in each
run, and ``--seed`` draws another 107. After six draws, about 258 windows
were still unchecked. Runs 44 and 45 drew eight more on the released layout
(``final.def`` MD5 ``98403c44...``, design and flow of ``8a25f69``) to find
out whether more draws close that gap or whether the deck never reaches part
of the die.

Each draw was ``signoff run signoff/csic.toml --only drc --seed N`` with its
own ``--out``, three or four side by side at 3 or 4 jobs each:

.. table:: DRC draws on the released layout

   ======  ======  ==========  =============  ====================================  ===============
   run     seed    run time    judged         markers in the rules that stock       new windows
                               markers        blocks break too (not judged)
   ======  ======  ==========  =============  ====================================  ===============
   38, 42  (none)  3,593 s     0              105,655 in 15 rules                   106
   40      2       2,267 s     0              105,342 in 13 rules                   62
   40      3       2,459 s     0              110,636 in 15 rules                   44
   40      4       2,450 s     0              108,311 in 15 rules                   27
   43      5       1,910 s     0              106,355 in 15 rules                   16
   43      6       1,846 s     0              104,523 in 14 rules                   11
   44      7       2,402 s     0              106,573 in 15 rules                   8
   44      8       2,417 s     0              104,464 in 16 rules                   6
   44      9       2,424 s     0              105,057 in 16 rules                   6
   44      10      3,268 s     0              107,229 in 15 rules                   3
   45      11      2,961 s     0              109,382 in 15 rules                   1
   45      12      2,961 s     0              107,049 in 15 rules                   1
   45      13      2,921 s     0              107,906 in 15 rules                   1
   45      14      3,222 s     0              107,080 in 13 rules                   2
   ======  ======  ==========  =============  ====================================  ===============

The first row is the draw of every whole sign-off, which runs 38 and 42 both
made, with the same 105,655 stock markers. A window is counted as checked
when the centre of one of the deck's clipped layouts lies in it, on a grid of
28 by 19 windows over the die. By that count the six earlier draws covered
266 windows (the record of runs 39 to 43, which matched the clips' centres to
2 µm, said about 274).

Every draw passed with no judged marker. The new windows per draw fell from
62 to 1 or 2, so the draws have converged on about 295 windows, and further
seeds add almost nothing. No clip ever fell in the encoder's quarter, which
holds no layout, so the table below counts the L's 406 windows only.

.. table:: Windows of the L after fourteen draws

   ==========================================  =========  =======  ==========
   windows                                     in the L   drawn    never
   ==========================================  =========  =======  ==========
   more than half under an SRAM macro          99         13       86
   the rest                                    307        281      26
   all                                         406        294      112
   ==========================================  =========  =======  ==========

The SRAMs are black boxes in the GDS (only their LEF pins are drawn), so a
window over one holds little besides the power straps, the macro's pins and
the signal wires over it. Of the 26 other windows that were never drawn, 8
lie in the channel between the two columns of eigenvector banks, 9 beside the
edges of other macros, 6 on the die's edges and 3 among the cells of the
south arm. These counts are approximate, because a clip is
placed by the centre of its shapes.

What was not checked
--------------------

The deck never judged the 112 windows above, and more seeds are unlikely to
reach them, since the last five draws added one to three windows each. They
hold the SRAMs' pin connections, the grid over the macros and the cells in
the channels beside them. The router's own checker, which the sign-off's
``routing`` item runs over the whole die with the technology LEF's rules,
found no violation there or anywhere else. The markers in the rules that
stock blocks also break are not judged in any window.
