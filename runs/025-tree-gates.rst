Run 61: tree gates, a deeper tree and the skew of the macro pins
================================================================

Most registers already sit behind clock gates enabled by their group's
activity, but the tree above those gates ran in every cycle. Four tree gates
now stop it while a unit has no work: one above each lane arm, one above the
group selector and one above the transform (the specification, Tree gates).
Each enable is the core reset ORed with the unit's own busy span, drain
included, and has no stall term. The report still takes 31,808 cycles on the
workload run, and each gate's assertion fires on its planted enable
(Verification, Tree gate assertions).

Run 61 is the routed layout of commit ``eb12c6b``, which holds the tree gates
(merged in ``abad231``) beside the macro clock gates of run 60. As for every
lever of release 2.0, it was judged by the sign-off's power check on the
routed layout, since the whole flow takes under five minutes. The placement
estimate (Verification, Power estimate) was built and compared with the
sign-off on release 1.3, but not used to judge it.

.. code-block:: text

   signoff run signoff/csic.toml --only power --out build/signoff/tree-power

   power-breakdown: cells' part 35.15 mW of 92.38 mW (workload 68102.4 ns)

What the gates saved
--------------------

The cells' part fell by 2.29 mW against run 60, and the sequential group by
2.10 mW. The group selector's gate saved what its estimate said: beam selection
went from 1.26 to 0.05 mW against an estimated 1.16 mW. The arm gates saved
less. The two arms and the squarers behind them fell by 0.61 mW against an
estimated 1.38 mW. The arms' shares of the tree went only from 1.42 and
1.39 mW to 1.38 and 1.36 mW, while the builder made the gated branches deeper.

The tree itself grew. The builder balances each gated branch against the rest
of the tree, and made 1,853 buffers at a depth of 7 to 12 against 1,021 at 6 to
8 in run 60, so the clock tree unit rose from 6.01 to 6.26 mW and took back a
quarter of a milliwatt.

.. table:: Power by unit at TT, runs 60 and 61 (mW)

   ======================  ======  ======  ======  ====================
   unit                    run 60  run 61  change  estimate of the gate
   ======================  ======  ======  ======  ====================
   beam west arm           9.922   9.611   -0.311  0.70 with its
                                                   squarers
   beam south arm          9.384   9.271   -0.113  0.68 with its
                                                   squarers
   beam squarers           3.588   3.400   -0.188
   beam selection          1.259   0.045   -1.214  1.16
   transform               1.924   1.839   -0.085  0.10
   clock tree              6.012   6.257   +0.245
   layout repair           3.125   2.448   -0.677
   all others              2.227   2.278   +0.051
   cells' part             37.44   35.15   -2.29
   ======================  ======  ======  ======  ====================

The repair buffers differ between the two layouts, so the layout repair line is
not a saving of the gates. "All others" holds the rest of the units and the
SRAM clock gates.

The skew check failed
---------------------

Final timing closed: setup +17.6 ps at SS, hold +8.0 ps at FF, and shift
+430.1 and +519.9 ps at SS and FF. These are the figures of main's build of
commit ``8b4e626`` in the run record of the floorplan regions, which has the
same RTL and flow. The skew check failed at SS with 83.4 ps against the
specification's 60 ps (59.7 ps at TT and 49.3 ps at FF). The latest pin was
``u_beam.u_ev_bank2.u_macro/clk`` at 412.2 ps, against a mean register of
346.4 ps. The macro gates hang on the tree like leaves. A gate behind its 25 fF
macro pin is slower than a leaf buffer, and once the tree gates had deepened the
tree the macros arrived 35 to 62 ps after the mean register.

Run 62 mended this by raising each late macro gate up the tree, which took the
skew at SS to 43.8 ps (the run record of the macro clock gates).

Before and after
----------------

.. table:: Release 1.3 against runs 60 and 61 (power at TT on the workload run, timing from the flow)

   ===============================  ==================  ==================  ==================
   figure                           release 1.3         run 60              run 61
   ===============================  ==================  ==================  ==================
   power_mw                         158.19 mW           94.68 mW            92.38 mW
   clock group                      7.24 mW             6.30 mW             6.52 mW
   sequential group                 16.15 mW            15.85 mW            13.75 mW
   combinational group              15.14 mW            15.29 mW            14.88 mW
   macro_power_mw                   119.65 mW           57.23 mW            57.23 mW
   cells' part                      38.54 mW            37.44 mW            35.15 mW
   clock tree (unit)                6.98 mW             6.01 mW             6.26 mW
   clock tree buffers                                   1,021               1,853
   setup WNS func SS                +18.8 ps            +17.8 ps            +17.6 ps
   hold WNS func FF                 +6.1 ps             +7.1 ps             +8.0 ps
   setup WNS shift SS, FF                               +427.9, +519.4 ps   +430.1, +519.9 ps
   core skew SS, TT, FF (ps)        34.6, 27.7, 28.9    47.1, 37.8, 33.3    83.4, 59.7, 49.3
   ===============================  ==================  ==================  ==================

What failed and what was not checked
------------------------------------

* The skew check failed at SS (83.4 ps). Run 61's power was measured on this
  failing layout, and the mended layout of run 62 had no power run of its own.
* Of the sign-off, only the power check is recorded for this layout. The stall
  enables were not measured on it.
* In the four-state simulator neither ``reset_core`` run resets the core while
  a layer is transformed, so the transform gate's reset term is covered by its
  assertion and planted enable only.
* The estimates of the specification count the pins that hang directly on each
  gate and leave out the buffers that the builder adds, so the shortfall of
  the arm gates is not split between the deeper tree and other causes.
