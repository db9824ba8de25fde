Verification
============

The design is verified against the reference model by a self-checking
testbench, by the sign-off command's checks, and by the project's own checks
for what that command does not measure. Every own check fails on a bad input,
as listed below, and all but ``try-views`` and ``power-estimate`` are given
their bad input again at every whole sign-off run.

Testbench
---------

``tb/csic_tb.sv`` drives the eigenvector stream from the vectors in
``tests/cases`` and compares every report word bit for bit with the words that
the model wrote. It runs in twelve runs, about 6 s together in the simulator.

.. table:: Bench runs

   ================================  ===============================================================
   run                               what it covers
   ================================  ===============================================================
   ``+test=workload``                three back-to-back full-configuration reports; prints
                                     ``FIGURE report_cycles`` and fails above 32,000
   ``+test=stalls +seed=1`` and 2    random ev_valid gaps, rpt_ready backpressure and slot_hold at
                                     every phase, a full report backed up to almost-full
   ``+test=l6``                      L = 6 at rank 2, and pc 8
   ``+test=excluded``                every excluded configuration, discarded eigenvector packets,
                                     length errors and recovery, then a packet of unknown type and a
                                     long twiddle packet (``unknown``)
   ``+test=weak_layer``              one weak layer that keeps its strongest coefficient
   ``+test=ties``                    4 ports, where every group metric is equal, then 32 ports with
                                     four beams of one group at exactly equal power, one of them on
                                     lane 20 (``beam_tie``)
   ``+test=geometries +hold=dense``  geometries 1 to 3 under short slot_hold pulses
   ``+test=reset_core +seed=1`` , 2  a core reset in every phase, during slot_hold and in egress
   ``+test=reset_fab +seed=1``       a fabric reset in egress, under backpressure and after a last word
   ``+test=held``                    a status-1 error word (``held_error``), then a report's last
                                     word (``held_last``), held on the port across a core reset with
                                     the next report sent behind it, then a fabric reset before that
                                     report's first word and one as the following report's last word
                                     is taken
   ================================  ===============================================================

Assertions in every run check that no handshake completes from the third clock
edge after a reset falls or at the first four edges after it rises, that
ev_ready and rpt_valid change only at rising edges of their clocks, that held
report words stay stable, and that ev_ready stays low from a report's last
eigenvector beat until its last word is accepted. A beat or word taken at the
first two edges of a reset counts as taken before it. The bench was seen to
fail on a corrupted expected word in each of three runs, and on a port-level
stand-in with five planted faults. On an RTL copy whose port gates take the
unregistered synchronizer output, the ev_ready check fails in both reset_core
runs and the rpt_valid check in the reset_fab and held runs. The held run
also fails on a copy in which a word held across a core reset confirms the
next report.

Release 3.1
~~~~~~~~~~~

Release 3.1 changes the RTL at the ports' resets and adds the ``held`` run and
the port edge checks to the bench, within its twelve runs. In the release run
(runs 86 and 87) all twelve runs passed on the RTL and on both netlists of each
grade, coverage was 99.42% of lines and 94.86% of branches, and the bench
caught 27 of 30 mutants at 709 ps and 26 of 30 at 666 ps, and 17 of 20 in
control logic at both. The survivors are those of release 3.0, the fourth at
666 ps included. The sign-off's planted faults were caught, 14 of 14 on the
base part and 9 of 9 on the fast grade.

Release 3.0
~~~~~~~~~~~

Release 3.0 changes no RTL, bench, model or vectors. The fast grade runs the
same twelve runs at its own period: the sign-off reads ``design_fast.json``,
whose clk_core period is 0.666 ns, so the bench, the gate simulation of both
netlists, coverage, mutants and the power check's workload run at 666 ps. In
the release run (run 79) coverage came out as the base part's, 99.41% of lines
and 94.84% of branches, and the bench caught 26 of 30 mutants and 17 of 20 in
control logic. The fourth survivor of the 30 is ``'req & ~stall'`` stuck at 1
in the enable of the beam power memory (``rtl/common/csic_sram_256x32.sv``),
which the bench catches at 709 ps. At 666 ps the fabric clock keeps its
1,428 ps, so the two clocks meet in other phases of the runs (the full report
takes 31,810 cycles against 31,808). Why this mutant escapes at 666 ps was not
traced. The bench is locked, so no run was added. ``make index-assertions``
now also binds ``scripts/request_assertions.sv`` into the four SRAM wrappers,
whose ``enable_on_request`` assertion fails as soon as a macro is enabled
without a request or in a stalled cycle. With the mutant planted by hand, it
failed in all twelve runs (up to 57,803 times in one) while the bench passed,
and with only the stall term removed in five. The sign-off's mutants read the
bench's verdict alone, so there the mutant stays a survivor, as the
write-enable class does.
The fast grade's configuration
plants the nine faults of its layout checks and of its equivalence (faults
9 of 9 on run 77's layout), and the RTL faults stay in the base part's.
``make path-shares`` is a report, not a check, and has no planted fault.

Release 2.0
~~~~~~~~~~~

The bench, the model and the vectors of release 2.0 are the locked ones, which
hold the twiddle table length check of release 1.3. On the RTL of release 2.0,
with its macro, tree and register gates, all twelve runs pass and the workload
run prints ``FIGURE report_cycles 31808``, as on release 1.3. The bench covers
99.41% of lines and 94.84% of branches, and catches 27 of 30 drawn mutants and
17 of 20 in control logic (see What is not checked), in the release sign-off
(run 69). The run record of the register gates gave 94.75% of branches on its
own build, before the blocked reset bypass.

A gated macro holds its last output word, where the locked SRAM models give X
on an edge without a read, so the bench alone no longer shows a consumer that
takes read data late. The assertions under Read data and gates cover that, and
those of the tree and register gates show that no closed gate hides a change.

Release 1.3
~~~~~~~~~~~

Release 1.3's testbench, model and vectors were those of the ECO's patch
(``eco/twiddle_check.patch`` in commit ``3a26258``), which ``make eco1-source``
there applies to a copy in ``build/eco1/src``. From release 2.0 on they are the
main sources. The bench takes ``+cases=DIR`` for the folder of the vectors,
which the ECO's runs pointed at the copy. The bench keeps its twelve runs, and
the new cases of the twiddle table length check join four of them. The other
eight runs and their expected output are unchanged.

.. table:: Runs whose expected output changed in release 1.3

   ================================  ====================================================================
   run                               change
   ================================  ====================================================================
   ``+test=unknown``                 the report after the 70-beat twiddle packet at N3 = 6 becomes one
                                     error word with status 3, since the count stops at 20; then tables of
                                     0, 5 and 7 beats give status 3 and one of 6 beats a report, and
                                     configurations that change N3 to 5 and then 7 with no twiddle packet
                                     give status 3 each, before one with N3 = 6 and another geometry
                                     reports with the old table
   ``+test=excluded``                after the earlier cases, eigenvector packets of the wrong length
                                     under tables of 7 and 9 beats at N3 = 8 give status 2 three times,
                                     packets of the right length give status 3 twice, and a table of 8
                                     beats then gives a report
   ``+test=reset_core +seed=1`` , 2  after the earlier cases, a core reset while idle, then a
                                     configuration and an eigenvector packet with no twiddle packet
                                     (status 3), then a twiddle packet and a report; and a core reset
                                     inside a 40-beat twiddle packet, cut after a random 2 to 37 beats,
                                     then status 3 and a report
   ``+test=reset_fab +seed=1``       after the earlier cases, a fabric reset while idle, then an
                                     eigenvector packet alone on the earlier configuration and table,
                                     which gives a normal report
   ================================  ====================================================================

The bench offers a beat in the first core cycle after each core reset and
after the fabric reset, as before, and the new cases' first beats are offered
at the release. On release 1.2's RTL the patched bench fails four runs
(``excluded``, both ``reset_core`` runs and ``unknown``), each with a report
where a status-3 word is expected, and passes the other eight, ``reset_fab``
among them (run 46). On the patched RTL every run passes, with 99.4% of lines
and 95.7% of branches covered and 27 of 30 and 18 of 20 mutants caught
(run 47), the same five survivors as release 1.2. The draw put no mutant in
the new count, so fourteen mutants of it were made by hand in copies of the
RTL, and the bench caught each (run 46): a lost reset (caught by the two
``reset_core`` runs), no saturation or saturation at 16 or at 4, ``>=`` in
place of the compare, status 2 in place of 3, an unmasked ``report_start``,
the clear dropped or taken on any header, the match stuck at 1 or 0, counting
outside twiddle packets, counting the header, and the last beat not counted.

Own checks
----------

.. table:: Own checks (``make own-checks``, ``make equivalence``, ``make check-floorplan``, ``make try-views``, ``make power-estimate``)

   =====================  =======================================================  ==========================================
   check                  what it measures                                         fails on (sign-off fault)
   =====================  =======================================================  ==========================================
   ``reset-check``        four-state simulation: ev_ready, rpt_valid and the       an RTL copy whose ingress busy flag has no
                          report fields are never unknown after both resets        reset (``ingress_busy_reset``)
   ``scan-check``         traces the 17 chains of the layout netlist and shifts    a DEF copy with the scan enable of one
                          64 bits through each                                     flop left open (``scan_enable_open``)
   ``stall-slack``        setup and hold slack of every stall-driven clock-gate    the functional SDC with clk_core at 400 ps
                          and SRAM enable                                          (``clock_cut``)
   ``broadcast-check``    register stages from each eigenvector bank to every      a DEF copy in which one operand register
                          lane group, and the setup and hold slack of each hop     of a west group is fed from the same
                                                                                   register of a south group
                                                                                   (``operand_from_other_group``)
   ``slvt-check``         SLVT cells as a share of all cells                       a DEF copy with every RVT cell renamed
                                                                                   SLVT (``all_rvt_as_slvt``)
   ``util-check``         cell and macro area over the L at the start of           a DEF copy with SDFHx4 in place of every
                          placement                                                SDFHx1 (``larger_scan_flops``)
   ``skew-check``         core clock skew over every register and macro clock      a DEF copy with one flop's clock pin on the
                          pin at SS, TT and FF                                     clock root (``flop_on_clock_root``)
   ``check-floorplan``    utilization, keep-outs, pin sides, macro orientation,    a DEF copy with eigenvector bank E0 turned
                          routing layers, scan chains, and each unit's share of    to S (``macro_turned``), and a scan DEF copy
                          cell area inside its region                              whose select region lies on the hub
                                                                                   (``region_moved``)
   ``equivalence``        the layout netlist proved equal to the RTL, scan held    a netlist copy with an inverter in place of
                          off                                                      the output buffer of rpt_data[0]
                                                                                   (``inverted_report_bit``)
   ``index-assertions``   every bench run in the four-state simulator, with the    an RTL copy whose beam field runs one item
                          assertions on three lane indices of each squarer, five   past L (``beam_index_past_end``), one whose
                          index bounds of coefficient selection, the read-data     squarer serve count runs one lane past the
                          assertions of the SRAM wrappers and the egress,          last (``squarer_lane_past_end``), one whose
                          ``write_not_read`` in the single-port wrappers, and      landing takes words without a read
                          those of the four tree gates and of the register         (``landing_without_read``), and one whose
                          gates of the beam control and root                       arms stay open only two cycles past a pass
                                                                                   (``arm_gate_short_tail``)
   ``try-views``          the hand-off views read as an integrator would: GDS      a views folder with a pin shape moved and a
                          and LEF against the DEF, the Liberty of each corner in   filler deleted in the GDS, the LEF's
                          a test top against the flat port timing, and the         whole-box obstructions and a pin moved,
                          netlist, SPEF and SDC against the flat worst slacks      the fast model in place of the slow one,
                                                                                   and the functional SDC at 720 ps (tried
                                                                                   once, not a sign-off fault)
   ``power-estimate``     power at TT of a placed, clock-tree or routed layout     a DEF copy with the D pin of egress
                          on the workload's activity, by group and by unit         register out_word[0] left open (tried
                                                                                   once, not a sign-off fault)
   =====================  =======================================================  ==========================================

The faults are ``[[fault]]`` entries of ``signoff/csic.toml``. The sign-off
command plants each in a copy of the project and its build, runs the check
there and on a clean copy, and passes its ``faults`` item only if the clean
copy passes and the planted one prints the check's failure. The DEF and
netlist edits are made by ``tests/faults/plant_def.py``, ``sed`` and
``perl``, and the RTL fault is ``tests/faults/ingress_busy_reset.patch``. The
checks read the build folder as it is and never start the flow, so that they
judge the planted file itself.

An earlier bad input for ``equivalence``, the first AO21x1 of the layout
netlist changed to OA21x2, ended without a verdict after 554 s of the proof's
600 s budget, having found no relation between the registers. The check reports that as a
failure, as it must for an undecided proof, but the fault that runs at every
sign-off is the inverted output, which gives a proved difference.

Index bounds of coefficient selection
-------------------------------------

Coefficient selection reads the survivor flags, a 16-bit bitmap window of the
flags padded to 176 bits, the beam field of ``gsel_beam`` and the basis list at
computed indices. Synthesis cannot bound these indices and warns that each read
can pass the end of its vector, where simulation gives x and the netlist any
value. Under every legal configuration a layer has at most 80 candidates at
ranks 1 and 2 and 40 at ranks 3 and 4, so the flag index stays below 160, no
bitmap window starts past bit 152, the beam field index stays below L (at most
6) and a basis column below Mv (at most 10). Immediate assertions in
``csic_select`` check each bound in every cycle outside reset and stall in
which the value is taken. The workload, stall and l6 runs reach the largest
legal flag index, window and beam field. The bench in sign-off runs the
assertions, and ``make index-assertions`` runs every run of the bench in the
four-state simulator and fails when a run does not pass or an assertion fires.
It passed all twelve runs in 16 s. Planted RTL faults fired each assertion: a
beam field one item past L (in ``l6``, the only run at L = 6), layer bases
spaced 48 apart at ranks 3 and 4 (the flag and window assertions), a walk
column running to 15 and a basis field running to item 12. Synthesis ignores
the assertions, and the synthesized netlist is byte-identical to release
1.2's.

Lane indices of the squarers
----------------------------

Each squarer serves up to two lane groups of its arm through 4-bit lane
indices, so at 29 lanes the west arm's squarer has 15 lanes and the south
arm's 14. Synthesis warns that three reads can pass the last lane:
``hold_word[pick]`` when a projection is taken, ``power_word[pair_lane]`` when
a running sum is fetched with its term, and ``shadow_word[read_index[3:0]]``
when a finished sum is returned. A lane is taken from the serve count, which
stops at the last lane, or from a read that the squarer's own decode accepts
only up to its last lane. Immediate assertions in ``csic_beam_squarer`` check
that the index is below the squarer's number of lanes in every cycle outside
reset and stall in which the value is taken (``take``, ``pair_valid``, or a
shadow read). The shadow assertion checks the whole 6-bit read index, so that
an index of 16 or more, which the low four bits would wrap, also fires.

``make index-assertions`` passed all twelve runs in 11 s with these
assertions added. A serve count that runs one lane past the last (the fault
``squarer_lane_past_end``) fired the projection and sum assertions in every
run, while every run still printed BENCH PASS. A read decode that accepts the
lane after the last fired the shadow assertion. The sign-off bench fails on
the same serve count through the assertions. Synthesis ignores the
assertions, and the synthesized netlist at 29 lanes is byte-identical to the
one before them.

Tree gate assertions
--------------------

The assertions beside the four tree gates (see the specification, Tree gates)
fail in any cycle in which a gate is closed while the core reset is asserted or
a control register behind it, or an input that loads one, is not idle. The
bench in sign-off and ``make index-assertions`` run them on all twelve runs.
Each was seen to fire on a planted enable, in the four-state simulator:

.. table:: Planted tree gate enables

   ==========================================  ===============================  ==========================================
   planted enable                              assertion that fired             runs that failed
   ==========================================  ===============================  ==========================================
   arms open only two cycles after FLUSH       ``squarer_quiet`` (west arm)     stalls (both seeds), excluded, geometries
   arm gate without the core reset             ``arm_quiet``, ``group_quiet``,  all twelve, at the first reset
                                               ``squarer_quiet``
   group selector gate without its done        ``select_quiet``                 all twelve
   transform gate without xform_start          ``layer_quiet``                  all twelve, at the first layer
   ==========================================  ===============================  ==========================================

The first of these also failed the bench in sign-off. A three-cycle tail was
the first design of the arms' span, and the assertion showed a squarer still
stepping through its idle lanes after the gate had closed.

In the four-state simulator both reset_core runs reset the core in pass 1 with
slot_hold high, which is the case that a tree gate without a reset term gets
wrong, and neither resets it while a layer is transformed. The transform
gate's reset term is therefore covered by the assertion at every reset and by
the planted enable above, but not by a reset within a layer.

Read data and gates
-------------------

Every SRAM macro is clocked through its own gate, so a macro that is not
accessed holds its last output word. The following assertions, which synthesis
ignores, take the place of the X that the locked models give on an edge
without a read. The bench in sign-off and ``make index-assertions`` run them on
all twelve runs, and CI runs ``make index-assertions`` on every landing.

.. table:: Assertions of the gated clocks

   ====================  ===========================  ===========================================================
   assertion             where                        fails in a cycle in which
   ====================  ===========================  ===========================================================
   ``read_data_taken``   ``csic_sram_landing``, in    the landing or the skid takes the macro output, out of
                         every single-port wrapper    reset, and the wrapper did not read in the cycle before
   ``fifo_data_taken``   ``csic_egress``              a FIFO word is taken, out of reset, without a read enable
                                                      in the fabric cycle before
   ``write_not_read``    each single-port wrapper     the read enable is high together with the write enable
   ``ctl_quiet``         beam control and root        the ``ctl`` gate is closed out of reset and stall while the
                                                      broadcast control would still change
   ``write_quiet``       beam control                 the write-line gate is closed out of reset and stall while
                                                      ``write_next``, ``write_issue`` or a stage of ``write_pipe``
                                                      is not zero
   ====================  ===========================  ===========================================================

The tree gates' assertions are under Tree gate assertions. The other ten
register gates (the lanes' beam registers, the squarers' shadow return, the
arms' and the control's results, the ingress configuration and the packer's
fill word) have no assertion of their own. Each of their registers keeps its
own reset, stall and load terms and the gate opens on every load, so the bench's
bit-exact reports are what covers them.

The sign-off faults that fire these checks, each through ``make
index-assertions``, are ``landing_without_read`` (a landing that takes the
macro output in every unstalled cycle, which fires ``read_data_taken``),
``arm_gate_short_tail`` (the arms' gates close two cycles after FLUSH, which
fires ``squarer_quiet``), ``squarer_lane_past_end`` and
``beam_index_past_end``. A landing without its skid, which takes the held word
after a stall, passed all twelve runs while ``read_data_taken`` fired in the
stall and dense-hold runs. A wrapper copy whose read enable stays on during
writes fails ``write_not_read`` at its first write, while the bench alone
passes it.

Power estimate
--------------

The sign-off's power check needs a routed and extracted layout, so a change
that saves power (a gated clock, a held operand, a resized tree) is judged
earlier with ``make power-estimate``. It reads the latest layout of the build
folder, or the DEF that you name:

.. code-block:: sh

   make power-estimate LAYOUT_DEF=build/csic/place.def

The layout's netlist runs the bench's ``workload`` run in the simulator, at
the bench's own clock periods (0.709 ns core, 1.428 ns fabric) and with
scan_en and test_mode held low by the bench. The activity of every net is
counted from 20 ns, after both resets are released, to the end of the run,
and is copied onto the pins of the cells on that net. Gated clocks and
stopped registers therefore count as they switch in the netlist. The power
analysis then reads the layout with the TT libraries and the functional SDC,
with the extracted parasitics where a SPEF sits beside the DEF, and otherwise
with parasitics estimated from placement. Each SRAM macro gets the
specification's 3 mW at full access on top of its Liberty power, as the
sign-off adds it.

Before the clock tree is built, each clock port drives its registers and
clock gates itself, and a net driven by a port is charged to no cell. The
estimate then adds the power of each clock port's net as C V² f, with the
pin and estimated wire capacitance at 0.7 V, and reports it separately as
``clock port nets``. At placement this stands in for the tree, which is
left out.

The last line gives the total, with the clock's share included in the cells:

.. code-block:: text

   power-estimate: 154.2 mW (cells 34.6 mW, macros 119.6 mW, clock 3.2 mW) at place

``build/csic/checks/power_estimate.tsv`` splits the power by unit. Cells
named by the RTL hierarchy go to their unit. Cells that synthesis named
(most of the logic) go to the unit of the nearest named cell in their
fan-out, or else in their fan-in. Clock-tree buffers and the clock port nets
have rows of their own. The check fails when the netlist is missing, the
simulation fails or does not print BENCH PASS, the activity covers less than
95% of the pins, or the report has no figure. Note that the bench sees a
netlist fault only where the workload reaches it: with the D pin of egress
register out_word[0] left open the run fails, but with that of hold_word[0]
it passes, because the workload never stalls the report stream.

The estimate was compared with the sign-off on release 1.3's routed ECO
layout, and run on this release's layout after placement, after the clock
tree and after routing.

.. table:: Power at TT on the workload (mW)

   ========================  ======  =====  ==========  =============  ======  =====
   layout and source         total   clock  sequential  combinational  macros  took
   ========================  ======  =====  ==========  =============  ======  =====
   release 1.3, sign-off     158.2   7.2    16.2        15.1           119.7
   release 1.3, estimate     158.5   7.4    16.2        15.4           119.6   149 s
   placed                    154.2   3.2    16.8        14.6           119.6   300 s
   clock tree                158.5   7.4    16.4        15.1           119.6   395 s
   routed                    158.5   7.2    16.4        15.2           119.6   142 s
   ========================  ======  =====  ==========  =============  ======  =====

Most of the time is the simulation, which took 113 s to 373 s on a shared
machine. At placement the clock
column is the ideal clock nets (2.5 mW) and the clock gates (0.7 mW).

On release 1.3's routed layout the estimate is within 0.3 mW of the
sign-off, and each group within 2%. The two take their activity from
different simulations, and the estimate's window starts 20 ns later. At
placement the total is 4.3 mW below the routed one. The clock accounts for
4.0 mW of that, because the ideal clock nets have neither the tree's buffers
nor its longer wires. Once the tree is built, the estimate is within 0.1 mW
of the routed one. Compare the changes at one stage with each other, and not
with the sign-off's figure.

What is not checked
-------------------

The SRAMs have typical timing views only, so their paths are estimates with a
10% derate, and their power is their Liberty figure plus the 3 mW a macro that
the requirements give, so every macro power figure is an estimate. The scan
simulation has no delays, so it proves the chains' connections, not shift
timing (which the sign-off command times in the ``shift`` mode). The
equivalence checks compare the functional mode only, and they prove the layout
netlist equal to the RTL of release 2.0, not that RTL equal to release 1.3's.
That the gated RTL keeps release 1.3's function rests on the bench's bit-exact
reports and the assertions above.

No bench run resets the core while a layer is transformed, so the transform
gate's reset term is covered only by its assertion at every reset and by its
planted enable (see Tree gate assertions). The power activity comes from a run
without cell delays, so glitch power is left out. The register gates' savings
were measured together with the unit regions and the raise of the macro gates
in one layout, so their shares are not split.

Six drawn mutants survive the bench:

.. table:: Surviving mutants

   ============================================================  ==================================================
   mutant                                                        why the bench does not see it
   ============================================================  ==================================================
   three memory wrappers: ``~we`` stuck at 1 in the read enable  changes only the read-data register after a write
                                                                 that no legal traffic reads
   ``u_egress.u_level_sync`` first stage stuck at 1              needs a fabric clock faster than the core clock
   basis sort slot: ``count == k`` inverted                      changes a basis slot that no legal configuration
                                                                 uses
   phase unit: reset of ``test_first`` dropped                   the register is overwritten before any
                                                                 coefficient uses it
   ============================================================  ==================================================

The wrapper mutants are the same fault in the twiddle memory, a projection
bank and an eigenvector bank. The assertion ``write_not_read`` in each
single-port wrapper fails at the first write on such a copy, and ``make
index-assertions`` runs it on every bench run. The sign-off mutates a
synthesized form of the design without the assertions, so it still counts
these three as survivors.

The ``ties`` run catches the mutant that inverts the write condition of one
lane's holding register (``hold_low_i`` of lane 20, south arm, group 0, lane 5).
That lane then keeps a stale lower half of its I projection, and its pass-1
power for beam 20 moves, which reorders the four tied beams of ``beam_tie``.
On an RTL copy with that condition inverted in lane 20 alone, the ``ties`` run
failed on both ``beam_tie`` reports: beam 20 was reported last in the first and
first in the second, and the other eleven runs passed.
