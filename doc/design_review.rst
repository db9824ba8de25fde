Design review
=============

The plan was reviewed against the requirements before design work started,
and a second time by reading the plan alone for reset, flush and ownership
hazards. Each finding below was shown with a concrete failing case. The fix is
now part of the specification, and the last column names the bench run
(``tb/csic_tb.sv``, by its ``+test=`` name) or the flow run that covers it.
The routed layout, release 1.2, the change of release 1.3, release 1.3 itself,
the power recovery of release 2.0, the fast grade of release 3.0 and two reset
faults at the ports of release 3.0 were reviewed later in the same form.

First review
------------

.. table:: Findings of the first review

   =====  ==================================================  ========  ===================================================  =======================================
   ID     failing case                                        severity  fix                                                  covered by
   =====  ==================================================  ========  ===================================================  =======================================
   DR-1   the stall is registered at edge c; the projection   serious   landing register and one-entry skid register in      ``stalls`` (random slot_hold and
          read issued at c lands at c+1 and overwrites the              every SRAM wrapper, drained in order after the       rpt_ready at every phase, bit-exact
          word that the held consumer has not taken                     stall                                                against the model)
   DR-2   wr = 45, rd = 40; a core reset jumps the Gray        serious  each reset crosses as a synchronized level, a        ``reset_core``, ``reset_fab``; both
          write pointer to 0 and the fabric side sends 24               flush handshake empties the FIFO, abort word after   levels listed as crossings
          stale words; a fabric reset alone shows 45 words              a core reset, resend after a fabric reset
          in a 32-entry FIFO
   DR-3   rst_core_n falls 200 ps after edge k; ev_ready      serious   ev_ready and rpt_valid are gated after their port    bench assertion in every run that no
          stays high until k+1 and the sender counts a beat             flops by the synchronized reset, which asserts at    handshake completes in reset
          that is dropped                                               once
   DR-4   rank 2 with L = 6 at LANES = 8 needs lanes 0 to 11  serious   each of L lanes takes its beam on both               ``l6``; elaboration at LANES 8 to 40
          in pass 2                                                     polarizations in turn
   DR-5   (2,1) with pc 3 asks for 4 beams from groups of 2   serious   legal set per Rel-16 restrictions; anything else     ``excluded``
                                                                        gives an error report
   DR-6   K0 = 40, layer 3 weak: all 80 merged survivors      serious   each layer's strongest coefficient is always kept,   ``weak_layer``
          come from layers 0 and 1                                      the rest are merged to B − v
   DR-7   report B is accepted while report A's pass 1 still  serious   ev_ready low from the last eigenvector beat until    ``workload`` (back to back, with the
          reads the eigenvector banks                                   the report's last word is confirmed (see R2-1)       ev_ready assertion)
   DR-8   the sender pauses after 16 beats and pass 1 reads   serious   pass 1 starts at the last eigenvector beat           ``stalls`` (random ev_valid gaps);
          unwritten words                                                                                                    ``workload`` report_cycles
   DR-9   a 580 ps stage misses 709 ps once clock-to-Q,       serious   465 ps of logic per stage, stage rules re-derived    placed timing at SS, then sign-off
          setup, skew and OCV are counted                                                                                    slack
   DR-10  P0, P1, report memory and FIFO take 81.6 of 88.5    serious   only P0 and P1 on that edge; FIFO and egress pins    floorplan check script, global route
          um of the west arm's notch edge                               on the south arm's notch edge                        overflow
   DR-11  element 1 of a word entered the broadcast root one  minor     the tree carries the whole word, so both elements    broadcast-arrival report from the
          cycle late and arrived at t+5                                 reach every lane group at t+4                        routed netlist
   DR-12  at 28 lanes pass 1 needs 10 blocks and 32,314       minor     LANES chosen among 29, 32 and 37                     first synthesis cell count,
          cycles                                                                                                             ``workload`` report_cycles
   DR-13  a stall that also held the FIFO read side would     minor     the FIFO read side, egress registers and pointer     ``stalls`` (rpt_ready low for more
          never clear almost-full                                       synchronizers never stall                            than 32 words)
   DR-14  at 4 ports with L = 2 every group metric is equal   minor     groups are then ranked by their strongest beam       ``ties``
   DR-15  a 700 ps bound on the Gray pointers left no room    minor     600 ps with -ignore_clock_latency                    sign-off crossings, constrained and
          for launch skew                                                                                                    slack checks
   =====  ==================================================  ========  ===================================================  =======================================

Second review
-------------

.. table:: Findings of the second review

   =====  ==================================================  ========  ===================================================  =======================================
   ID     failing case                                        severity  fix                                                  covered by
   =====  ==================================================  ========  ===================================================  =======================================
   R2-1   a report's pass 2 ends while layers 2 and 3 are     serious   ev_ready stays low until the report's last word is   ``workload`` and ``stalls`` (back to
          still transformed; the next configuration and                 confirmed at the port                                back, different N3, ev_ready
          twiddles for N3 = 10 overwrite the ones in use                                                                     assertion)
   R2-2   report A sits in the FIFO under backpressure, the   serious   a report stays in the report memory until the        ``reset_fab``
          packer moves on to B, and a fabric reset flushes              synchronized acknowledge of its last word; the next
          A, which is lost                                              report is packed only after that
   R2-3   wr = 28, rd = 0 under backpressure; a fabric reset  serious   the core-side flush, pointer clear and packer        ``reset_fab`` (reset with a nearly
          leaves almost-full set and the stall holds the                restart never stall, and almost-full is held low     full FIFO)
          flush logic, so neither side moves                            during a flush
   R2-4   a rejected configuration is followed by its         serious   eigenvector packets without a configuration are      ``excluded``
          eigenvectors; their last beat lowers ev_ready and             accepted and discarded, and their last beat does
          nothing ever raises it                                        not lower ev_ready
   R2-5   after a core reset the cleared write pointer        serious   one more clk_fab register after the write pointer's  ``reset_core``; crossing bounds in the
          crosses before the reset level, and the fabric                synchronizer, and FIFO reads blocked as soon as the  SDC
          side sends stale entry 5 as a good last word                  synchronized reset level is seen
   R2-6   a core reset during slot_hold: gated registers      serious   every clock-gate enable of the RTL includes the      ``reset_core`` (reset while
          never see a clock edge and the aborted report                 synchronized reset, and each gate that synthesis     slot_hold is high), on the RTL and
          continues when slot_hold falls                                adds carries it wherever its registers have one      on the netlists
   =====  ==================================================  ========  ===================================================  =======================================

Review of the routed layout
---------------------------

The routed layout and the sign-off of the frozen RTL were read against the
requirements once more.

.. table:: Findings of the layout review

   =====  ==================================================  ========  ===================================================  =======================================
   ID     failing case                                        severity  fix                                                  covered by
   =====  ==================================================  ========  ===================================================  =======================================
   R3-1   setup at SS misses by 33 ps on 557 endpoints; the   serious   lane accumulator in two halves, five more stages     whole sign-off, ``slack``; runs 23
          late lane buffers take the skew to 63.9 ps, and               split, synthesis aimed at 709 ps with a 30 ps        to 27 (runs/014-stage-splits.rst)
          synthesis aims at an 825 ps clock for every stage             margin, late lane buffers removed
          because one stage is out of its reach
   R3-2   the standard cell beside the egress FIFO drops      serious   grid sized from its current, small macros with       whole sign-off, ``ir``; runs 30 to
          15.7 mV, over the 14 mV limit, besides the FIFO               straps of their own, report pins kept off the core   32 (runs/014a-power-grid.rst)
          macro itself                                                  M5 straps at the notch corner
   R3-3   the README's figures come from runs on a working    serious   one ``make signoff`` from a fresh clone, its         runs 33 and 34
          copy; ``make signoff`` has not run end to end from            verdict and figures named by commit                  (runs/016-release-signoff.rst),
          a clean checkout                                                                                                   runs/signoff.csv
   R3-4   the runs table gives no cell count or               minor     columns for cells and report_cycles, filled for      runs/runs.csv
          report_cycles for an RTL change                               every RTL change
   =====  ==================================================  ========  ===================================================  =======================================

Review of release 1.2
---------------------

Release 1.2, as signed off, was read against the requirements once more, with
its layout, reports and documents.

.. table:: Findings of the review of release 1.2

   =====  ==================================================  ========  ===================================================  =======================================
   ID     failing case                                        severity  fix                                                  covered by
   =====  ==================================================  ========  ===================================================  =======================================
   R4-1   each reset synchronizer's test bypass is one        minor     the bypass is an AO22 and an inverter taken from     the bounds report of
          OA222, whose consensus term carries the reset pin             the kit in the RTL, whose only term with the reset   ``make timing-reports`` on the layout
          into every synchronous reset of its domain, so                pin test_mode = 0 blocks (commit ``377e610``); the   of ``377e610``: 4 endpoints from each
          the 1,000 ps reset bound covers 11,245 endpoints              bound then ends at each synchronizer's three clear   reset port (11,250 in release 1.3)
          and not the synchronizers alone; the integration              pins and the bypass input, and the crossing check    and the crossing check
          notes state this correctly                                    drops its entry for the reset net
   R4-2   synthesis warns that three reads in coefficient     minor     immediate assertions in the RTL beside the three     ``make index-assertions``, which runs
          selection can pass the end of a vector:                       reads and beside both uses of ``basis_of``, whose    them in every bench run; the bench
          ``flags[read_global]``,                                       read synthesis warns of too; synthesis ignores       in sign-off runs them as well
          ``padded_flags[{bitmap_byte, 3'd0} +: 16]`` and               them, so the layout is unchanged
          ``gsel_beam[4 * field_item +: 4]``
   R4-3   the README's picture showed the outline and the     minor     the placed standard cells are drawn as well,         ``make picture``
          macros only                                                   colored by unit
   =====  ==================================================  ========  ===================================================  =======================================

Review of release 1.3
---------------------

Release 1.3, as signed off, was reviewed in the same way as release 1.2.

.. table:: Findings of the review of release 1.3

   =====  ==================================================  ========  ===================================================  =======================================
   ID     failing case                                        severity  fix                                                  covered by
   =====  ==================================================  ========  ===================================================  =======================================
   R5-1   synthesis warns that seven reads can pass the end   minor     immediate assertions in each squarer beside its      ``make index-assertions``, which runs
          of a vector: ``hold_word[pick]``,                             three reads check that the lane index stays below    them in every bench run, and its
          ``power_word[pair_lane]`` and                                 the squarer's number of lanes in every cycle in      sign-off fault
          ``shadow_word[read_index[3:0]]`` in the squarers              which the value is taken; the ``list`` read keeps    ``squarer_lane_past_end``; the bench in
          of 15 and 14 lanes, whose 4-bit indices reach 15,             R4-2's two assertions on the basis column;           sign-off runs them as well
          and the ``list`` read of ``basis_of`` in                      synthesis ignores them, so the netlist is
          coefficient selection                                         byte-identical
   R5-2   no document gives release 1.3's power by group,     minor     the power section of the specification gives the     run 51, and the power check of the
          unit or macro, and the README's table of targets              breakdown and release 2.0's goals, and the README's  final sign-off
          has no power row                                              table has a power row
   =====  ==================================================  ========  ===================================================  =======================================

Review of the twiddle table length check
----------------------------------------

The change of release 1.3, the twiddle table length check made as an ECO on
release 1.2's layout, was reviewed in the same way as the plan.

.. table:: Findings of the review of the change

   =====  ==================================================  ========  ===================================================  =======================================
   ID     failing case                                        severity  fix                                                  covered by
   =====  ==================================================  ========  ===================================================  =======================================
   CR1-1  a twiddle packet longer than N3 (70 beats at        serious   the check is stated as a change of the interface,    the ``unknown`` case, played in the
          N3 = 6 in ``unknown``) gave a correct report in               which asks for exactly N3 data beats; equality is    ``excluded`` run, and new cases of 0,
          release 1.2 and is refused with status 3 by the               kept, because a longer table was made for a          N3 − 1, N3, N3 + 1 and more than 64
                                                                                                                             twiddle beats
          check                                                         larger N3; n_tw saturates at 20; the expected
                                                                        output of ``unknown`` changes in the patch
   CR1-2  the released layout has a filler or decap on        serious   fillers and decaps are taken out of a window         the ECO sign-off's frozen check and its
          every free site, so the new cells had nowhere to              beside the ingress and put back after placement;     cells_added, cells_removed and
          go, and every removed gate failed the frozen                  the except list names the removed gates with the     cells_moved goals
          placement check                                               reason; the placement item does not count fill
                                                                        cells, so the window's fillers are listed in the
                                                                        ECO's build folder instead
   CR1-3  the new flops are new sinks of the clock tree,      serious   the new flops are named in the except list, hang     the ECO sign-off's frozen and slack
          which the frozen clock tree check refuses                     on an ungated leaf and take hold multiplexers        checks, and ``skew-check`` and
                                                                        instead of a new clock gate; skew, stall-enable      ``stall-slack`` on the ECO layout
                                                                        slack and FF hold are measured again
   =====  ==================================================  ========  ===================================================  =======================================

Review of the power recovery
----------------------------

Change request 2 takes release 2.0's power down by gating the macro clocks,
the clock tree above idle units and the registers that hold, and by holding
each unit to its floorplan region. It was reviewed in the same way as the plan.
The review recomputed about 96 mW from gating the macro clocks alone, and the
power goal was then set at 100 mW.

.. table:: Findings of the review of Change request 2

   =====  ==================================================  ========  ===================================================  =======================================
   ID     failing case                                        severity  fix                                                  covered by
   =====  ==================================================  ========  ===================================================  =======================================
   CR2-1  with the stall in a packer tree gate's enable,      serious   no tree gate's enable holds the stall; the           ``stalls`` (a full report backed up to
          almost-full stops the almost-full register and the            almost-full flag, the pointer synchronizers, the     almost-full) and ``reset_fab`` (a
          read-pointer synchronizer that would clear it, so             flush handshake, the last-word confirm and the       fabric reset under backpressure), on
          the stall never drops once rpt_ready returns                  ingress port registers stand behind no tree gate,    the gated RTL
          (DR-13 again)                                                 and the packer stays on the free tree
   CR2-2  a core reset in pass 1 with slot_hold high leaves   serious   every new gate's enable is the core reset ORed with  ``reset_core`` (a reset in pass 1 with
          the squarers' busy, count and power registers at              its activity, as for the existing gates              slot_hold high); the tree gate
          their old values behind a closed gate, and the                                                                     assertions, which fire in all twelve
          next report's beam powers differ from the model                                                                    runs on an arm gate without the reset;
                                                                                                                             no run resets within a layer, so the
                                                                                                                             transform gate's reset term rests on
                                                                                                                             its assertion
   CR2-3  a transform gate closed outside its rows loses the  serious   no SRAM wrapper stands behind a tree gate, and each  all twelve bench runs on the gated RTL;
          projections written in pass 2 of layer 0, the                 gate is open over its own unit's span from start to  the tree gate assertions with their
          twiddle packets and selection's coefficient reads,            done, drain included (the arms until twelve cycles   planted enables, the short arm span
          and freezes the basis tree before its done; an arm            past FLUSH)                                          (``arm_gate_short_tail``) among the
          gate closed at the last element loses the                                                                          sign-off faults; ``workload``
          squarers' flush of the last beam powers                                                                            report_cycles 31,808
   CR2-4  the tree stage takes every macro clock pin off its  serious   each macro's gate takes that buffer's place beside   the equivalence check of the layout
          net and hangs it on a buffer of its own at an                 its macro, sized to ICGx4 for the 25 fF pin, and is  netlist against the RTL; ``skew-check``
          ungated leaf, so the wrappers' gates would drive              raised up the tree until its macro is clocked with   over the register and macro clock pins
          nothing, the saving would vanish and the layout's             the registers; the tree stage stops unless every     (43.8 ps at SS in run 62, after 83.4 ps
          macro clocks would no longer follow the RTL                   macro is clocked only through its own gate on an     in run 61); the power check's
                                                                        ungated net                                          macro_power_mw, 57.23 mW against
                                                                                                                             119.65 mW (run 60)
   CR2-5  a tree built to the 60 ps skew alone can spend the  minor     setup and hold are read with the skew on every       runs 60 to 64; run 63, whose clock-pin
          slacks that it sets, which were setup +25.1 ps at             lever's routed layout, and the stall enables on the  slew is not yet judged
          SS, hold +6.1 ps at FF and +28.1 ps at the stall              layout of the macro gates; a tree slew target of
          enables in release 1.3                                        70 ps saves 0.48 mW and waits for the clocks check
   CR2-6  the locked SRAM models return X only on a clock     minor     each wrapper and the egress assert that read data    ``make index-assertions`` on all twelve
          edge without a read, so once a macro's clock is               is taken only in the cycle after its read;           runs, and its sign-off fault
          gated the bench no longer shows a consumer that               synthesis ignores the assertions                     ``landing_without_read``
          relies on held read data
   CR2-7  most units are already gated by their activity, so  minor     the specification's estimate counts only the pins    run 61: the cells' part falls by
          a tree gate stops only the tree above those gates,            that hang directly on each tree gate, about 2.6 mW   2.29 mW, the group selector by 1.21 mW
          and an estimate from a unit's whole clock power               in all                                               against 1.16 mW, the arms and their
          overstates it                                                                                                      squarers by 0.61 mW against 1.38 mW
   CR2-8  gating more hold multiplexers takes cell area out   minor     the cell area at the start of placement is budgeted  ``util-check``; 14,706.5 µm², 62.7%
          and can bring the starting utilization of the L               at about 13,900 to 15,000 µm²                        of the L, on the release build (run 69)
          below 60.5%
   CR2-9  a gate spanning both arms would take its stall      minor     each tree gate serves one region and has no stall    the specification's table of tree
          term from one region's cause register and drive               term (CR2-1)                                         gates; ``stalls`` on the gated RTL
          enables in the other region
   =====  ==================================================  ========  ===================================================  =======================================

Review of the fast speed grade
------------------------------

Change request 3 adds ``csic_fast``, a second layout of the same sources with
the core clock at 666 ps, as a drop-in replacement for the base part. The
review of its plan found six items, and the release 2.0 review left three
minor ones for release 3.0.

.. table:: Findings of the review of Change request 3

   =====  ==================================================  ========  ===================================================  =======================================
   ID     failing case                                        severity  fix                                                  covered by
   =====  ==================================================  ========  ===================================================  =======================================
   CR3-1  the L leaves about 290 µm² of cells before the      serious   both grades lay out one netlist; levers that cost    ``util-check`` on both grades at the
          62% (+/- 1.5%) band is left, and stage splits in              no area first; synthesis at 666 ps tried once; the   start of placement; run 71, the fast
          shared RTL would cost the base part about 1 mW                fast grade needed no RTL change                      grade placed from release 2.0's
          against its cells' goal, 0.72 mW from the limit                                                                    netlist before any change; run 74; the
                                                                                                                             base part's power goals in each
                                                                                                                             release sign-off
   CR3-2  ev_ready from a bare register accepts beats         serious   ev_ready keeps its reset gate after the port flop,   the bench's ``reset_core`` runs on the
          during a core reset                                           fed by the reset copy (R7-2)                         RTL and, in the sign-off's gatesim,
                                                                                                                             on both grades' netlists
   CR3-3  a pin register on slot_hold adds a stall cycle      serious   slot_hold and its regional copies stay as released   the bench's ``stalls`` runs; ``make
                                                                                                                             stall-slack`` on the fast grade's
                                                                                                                             routed layout
   CR3-4  pin registers on ev_valid and ev_last change the    serious   the ready reaction stays one cycle; the port paths   the bench's handshake and reset runs;
          handshake, so a third beat lands in the two-entry             gain their slack from where their hold delay         the fast grade's port slack table
          skid buffer                                                   stands (runs 72, 73 and 76)                          (integration notes)
   CR3-5  the ev_* paths carry about 220 ps of hold buffers   minor     the cause is in ``runs/031-fast-grade-measure.rst``  runs 71 and 73 to 76
          where the budgets need far less                               (OCV on the reference and capture clocks, the
                                                                        skid buffer's leaf after the mean, the margins,
                                                                        2.3 times the delay at SS, and the buffers at the
                                                                        D pins and trunks); the fast grade puts the delay
                                                                        on the short paths' own branches
   CR3-6  the cells' goal of 35.8 mW is looser than the base  minor     the reason stands in the specification (Release      the goal in ``signoff/csic_fast.toml``
          part's goal scaled to 666 ps                                  3.0 speed grades): 32.03 mW scaled by 709/666, plus
                                                                        5% for upsized and SLVT cells
   R6-1   ``make try-views`` misses its 3.0 ps tolerance on   minor     the views are compared with a flat session under     ``runs/030-try-views.rst`` (run 75);
          13 ports of release 2.0's slow view                           the constraints that they were written from, with    ``make try-views`` on both grades
                                                                        the pins given the same slews and no drivers; the
                                                                        view writer's hold table of ``ev_valid`` stays a
                                                                        tool fault
   R6-2   the ev_data pins are not in bit order along the     minor     the order stays, and ``make pin-order`` writes       ``doc/pin_order.rst`` in the
          west edge                                                     every bus's order from a LEF view                    integration notes
   R6-3   the integration notes quote release 1.2's layout    minor     they describe the current release of each grade,     ``doc/integration.rst``,
                                                                        and earlier releases stand in the release notes      ``doc/release_notes.rst``
   =====  ==================================================  ========  ===================================================  =======================================

Review of the port resets of release 3.0
----------------------------------------

Two faults were found at the ports of release 3.0 by working reset cases
through the RTL and the constraints. Both grades carried them, and release 3.1
mends both.

.. table:: Faults at the ports of release 3.0

   =====  ==================================================  ========  ===================================================  =======================================
   ID     failing case                                        severity  fix                                                  covered by
   =====  ==================================================  ========  ===================================================  =======================================
   R7-1   a report's last word (or a status-1 error word)     serious   the egress marks a word that is on the port when     ``held`` (an error word, then a
          held on the port by rpt_ready low across a core               the synchronized core reset level arrives, and its   report's last word, held), failing on
          reset confirms, when it is taken, the report                  acceptance confirms nothing, so only a report's      release 3.0's RTL; the ``reset_core``
          packed after the reset: ev_ready rises with that              own last word confirms it                            and ``reset_fab`` runs; the sign-off's
          report outstanding, and a fabric reset then loses                                                                  gatesim on both grades' netlists
          it
   R7-2   ev_ready and rpt_valid are gated by the             serious   each synchronizer's output is registered once        the bench's port edge checks (ev_ready
          synchronizers' asynchronously asserted output, so             more, and that reset copy feeds both the port gate   and rpt_valid change only at their
          a port can fall after the edge at which the                   and every register of its domain, so a port closes   clock's rising edges), failing on
          registers behind it take the reset, or inside the             at the edge before its registers take the reset;     release 3.0's RTL; the reset tables of
          partner's setup window; the reset bound of                    the reset bound is 400 ps, so that the whole path    ``make timing-reports`` (copy to port
          1,000 ps ends at the clear pins and is longer than            to the copy, clear arcs traced, fits one clk_core    setup and hold slack, and the reset
          a clk_core period                                             period of the fast grade less setup                  pins' arrival at the copies against
                                                                                                                             one period less setup); the sign-off's
                                                                                                                             timing and port budgets, runs 86, 87
   =====  ==================================================  ========  ===================================================  =======================================
