Design review
=============

The plan was reviewed against the requirements before design work started,
and a second time by reading the plan alone for reset, flush and ownership
hazards. Each finding below was shown with a concrete failing case. The fix is
now part of the specification, and the last column names the bench run
(``tb/csic_tb.sv``, by its ``+test=`` name) or the flow run that covers it.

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

