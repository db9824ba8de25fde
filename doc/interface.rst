Interface
=========

This page defines what you see at the ports of ``csic``: the ports, the
packets of the eigenvector stream, the report words, and the outcome wherever
two requests meet on one resource. The arithmetic behind the report is in the
specification (``doc/specification.rst``). The page describes release 1.3,
which adds a length check of the twiddle table to release 1.2. The last
section lists where release 1.2 behaves otherwise.

Ports
-----

.. table:: Ports

   ==============  =====  =====  ==========  ============================================================
   port            dir    bits   clock       function
   ==============  =====  =====  ==========  ============================================================
   clk_core        in     1                  core clock, 1.41 GHz (csic) or 1.50 GHz (csic_fast)
   clk_fab         in     1                  fabric clock, 700 MHz, asynchronous to clk_core
   rst_core_n      in     1      async       core reset, active low
   rst_fab_n       in     1      async       fabric reset, active low
   ev_valid        in     1      clk_core    eigenvector stream beat valid
   ev_data         in     64     clk_core    beat data
   ev_last         in     1      clk_core    last beat of a packet
   ev_ready        out    1      clk_core    beat accepted when ev_valid and ev_ready are both high
   slot_hold       in     1      clk_core    slot-timing hold, stalls the core
   rpt_valid       out    1      clk_fab     report word valid
   rpt_ready       in     1      clk_fab     report word accepted when rpt_valid and rpt_ready are both high
   rpt_data        out    32     clk_fab     report word
   rpt_last        out    1      clk_fab     last word of a report
   rpt_part        out    1      clk_fab     0 for the Part 1 word, 1 for Part 2 words
   rpt_bits        out    6      clk_fab     valid bits in rpt_data, from bit 31 down; 0 marks an aborted report
   rpt_tag         out    6      clk_fab     tag of the configuration that the report belongs to
   scan_en         in     1      both        scan shift enable, also every clock gate's test enable
   test_mode       in     1      both        bypasses the reset synchronizers
   scan_in         in     17     both        chain inputs, 15:0 on clk_core, 16 on clk_fab
   scan_out        out    17     both        chain outputs, 15:0 on clk_core, 16 on clk_fab
   ==============  =====  =====  ==========  ============================================================

Both streams are valid/ready streams. A sender may not withdraw or change a
beat while valid is high and ready is low, and the engine holds rpt_* stable
in the same way. Ready may depend on nothing but the engine's own state, never
on valid.

Packets
-------

Every packet starts with a header beat whose bits 63:60 give its type, and
ends with the beat on which ev_last is high.

.. table:: Header beat

   ======  ==================  ==============================================================
   bits    field               use
   ======  ==================  ==============================================================
   63:60   type                1 configuration, 2 twiddles, 3 eigenvectors; others are discarded
   29:24   tag                 configuration only: the report tag, returned on rpt_tag
   19:16   pc                  configuration only: parameter combination, 1 to 8
   12:8    N3                  configuration only: frequency units, 2 to 19
   5:4     rank − 1            configuration only: v − 1
   2:0     geometry            configuration only: the code of (N1, N2), 0 to 4
   ======  ==================  ==============================================================

Other header bits are ignored.

Configuration packet
  One beat. It takes effect when it is accepted and replaces any earlier
  configuration. A configuration outside the legal set of the specification
  produces an error report with status 1 and leaves the engine without a
  configuration.

Twiddle packet
  The header and then one data beat for each twiddle k = 0, 1, ..., with wi in
  bits 13:0 and wq in bits 27:14 of beat k. Bits 63:28 of a data beat are
  ignored. The packet must carry exactly N3 data beats for the configuration
  that uses it. The engine counts the data beats of the last twiddle packet
  that it accepted, up to 20, and refuses a report when the count differs from
  N3 (see Eigenvector packet). A header with ev_last high gives a count of 0.
  The first 64 beats are written to the twiddle memory and later beats are
  discarded, which the ports cannot show, because a packet that long is always
  refused. The memory keeps its entries through both resets, but a core reset
  clears the count (see Core reset alone).

Eigenvector packet
  The header and then N3·v·P/2 data beats, in the order s = t·v + l, and within
  s the words w = 0 to P/2−1. Beat w of s carries element 2w in bits 31:0 (I in
  15:0, Q in 31:16) and element 2w+1 in bits 63:32. When the beat with ev_last
  high is accepted and a configuration is in force, the engine decides in this
  order:

  #. If ev_last came before the last data beat or did not come with it, the
     engine sends an error report with status 2.
  #. Otherwise, if the twiddle count differs from the configuration's N3, the
     engine sends an error report with status 3 in place of the report.
  #. Otherwise the report starts.

  The configuration and the twiddle count stay as they are in every case, and
  ev_ready stays low until the last word of the report or error report is
  confirmed at the port. ev_ready rises again within 20 unstalled clk_core
  cycles of the acceptance of that word, unless beats held in the pin buffer
  keep it low. Without a configuration the packet is accepted and discarded, no
  report is sent, and the twiddle count is not looked at.

Beats after the first of a configuration packet, and every beat of a packet of
unknown type, are discarded up to ev_last.

Report words
------------

A report is a Part 1 word (rpt_part = 0) followed by the Part 2 words
(rpt_part = 1). The last word of the report has rpt_last = 1. Part 2 is the
bit stream of the specification, 32 bits a word, the first bit of the stream in
rpt_data[31]. Every Part 2 word but the last has rpt_bits = 32. The last has
rpt_bits = the remaining 1 to 32 bits, and its unused low bits are 0. Every
word of a report carries the configuration's tag on rpt_tag (for status 1,
the rejected packet's tag field).

.. table:: Part 1 word

   ======  ===========  ==================================================================
   bits    field        value
   ======  ===========  ==================================================================
   31:30   rank − 1     v − 1 (for status 1, the packet's field)
   29:22   knz          kept coefficients over all layers, 0 in an error report
   21:20   status       0 report, 1 configuration rejected, 2 eigenvector packet length,
                        3 twiddle table length
   19:10   length       Part 2 length in bits, 0 in an error report
   9:0     zero
   ======  ===========  ==================================================================

The Part 1 word has rpt_bits = 32. An error report is its Part 1 word alone,
with rpt_last = 1.

An aborted report ends with one word of rpt_last = 1, rpt_bits = 0,
rpt_part = 1 and rpt_data = 0, with the tag of the report that it closes. It
follows a core reset that came while part of the report had already been sent.
A word on the port when the core reset comes stays until it is accepted, and
no abort word follows it if it was the report's last word. No other word of
the report is first presented after the 5th clk_fab edge that follows the fall
of rst_core_n.

Where requests meet
-------------------

.. table:: Outcomes

   ===============================================  ==================================================================
   case                                             outcome
   ===============================================  ==================================================================
   ingress writes against broadcast reads of        cannot meet: ev_ready stays low from the last eigenvector beat
   the eigenvector banks                            until the report's last word is confirmed at the port
   next configuration or twiddle packet during      not accepted until the report ends, so it never changes the
   a report                                         report in progress; reports leave in the order of their packets
   two configuration packets in a row               the later one is used
   configuration without a new twiddle packet       the twiddle count is kept, so the table serves the configuration
                                                    if its N3 equals the count; under another N3 every eigenvector
                                                    packet gets an error report with status 3 until a twiddle packet
                                                    of N3 data beats is accepted
   twiddle packet before or after the               the order is free; the count is compared with N3 only when an
   configuration packet                             eigenvector packet ends
   two twiddle packets before a report              the later one sets the count, and its beats overwrite the
                                                    earlier entries from k = 0
   wrong length and wrong twiddle count on one      one error report, with status 2
   eigenvector packet
   stall against an SRAM read in flight             no word is lost or repeated; the report is the same as without
                                                    the stall, only later
   stall against egress                             the FIFO read side and the egress registers never stall, so words
                                                    in the FIFO still leave during slot_hold
   slot_hold while idle                             ev_ready is low from the cycle after slot_hold is first sampled
                                                    high (slot_hold sampled high at clk_core edge k: no beat is
                                                    accepted at edge k+1) until the cycle after it is sampled low;
                                                    nothing else changes
   rpt_ready low for longer than the FIFO holds     the core stalls on almost-full and resumes when words drain; no
                                                    word is lost
   core reset alone                                 see below
   fabric reset alone                               see below
   ===============================================  ==================================================================

Core reset alone
  A handshake on ev_* can still complete at the first clk_core edge after
  rst_core_n falls, and also at the second if the fall comes late in the cycle
  before the first. The engine takes such a beat as it would before the reset,
  and the reset then abandons it with its packet. After that, no handshake
  completes before the fifth clk_core edge after rst_core_n rises. ev_ready
  changes only at rising edges of clk_core. From power-up until the first
  rising edge of clk_core, ev_ready is unknown, so ev_valid must be low at
  that edge. The report in progress is abandoned. If at least one word of it
  has been accepted at the port, the report is closed by the abort word,
  unless its last word is already on the port (see Report words). Words of the
  report that were in the FIFO and not yet sent are dropped. After the reset
  the engine has no configuration and the twiddle count is 0. The twiddle
  memory keeps its entries, but no report can use them until the next twiddle
  packet, and an eigenvector packet under a new configuration gets an error
  report with status 3 until then. The first beat offered in the first cycle
  in which ev_ready is high again is accepted.

Fabric reset alone
  A word can still be accepted at the first clk_fab edge after rst_fab_n
  falls, and also at the second if the fall comes late in the cycle before the
  first. The engine counts such a word as accepted, as it would before the
  reset. After that, no handshake on rpt_* completes before the fifth clk_fab
  edge after rst_fab_n rises. rpt_valid changes only at rising edges of
  clk_fab. From power-up until the first rising edge of clk_fab, rpt_valid is
  unknown, so rpt_ready must be low at that edge. The words in the FIFO are
  dropped, and the report whose last word was not yet confirmed is sent again
  from its Part 1 word once the flush ends. A report that was complete at the
  port is not sent again. The core keeps processing meanwhile and may stall on
  the full report path, but never loses data. The configuration and the
  twiddle count stay as they are.

When both resets overlap, the report in progress is abandoned as by a core
reset alone, and none of its words is sent again. Whether one abort word for
it is sent is free.

Throughput
----------

A full-configuration report (32 ports, rank 4, N3 = 19, pc 6) takes at most
32,000 clk_core cycles from its first accepted beat to its last accepted
report word, with ev_valid and rpt_ready held high. The limit applies at
LANES 29 (see the specification, Configurations). The engine takes one report
at a time.

Changes from release 1.2
------------------------

Release 1.3 adds the length check of the twiddle table. Ports, pins, clocks
and latency are those of release 1.2, and so is every report whose twiddle
packet had exactly N3 data beats. Where release 1.2 behaves otherwise, the
table gives its behavior.

.. table:: Release 1.2 where it differs

   ==========================  ============================================================
   item                        release 1.2
   ==========================  ============================================================
   twiddle packet              any number of data beats; the report used entries 0 to N3−1,
                               whatever packet had written them, and a packet of more than
                               64 beats still gave a report
   eigenvector packet          with the right length and a configuration in force, the
                               report always starts
   Part 1 word                 status 0 to 2 only
   core reset alone            the twiddle entries stay in use after the reset, with no new
                               twiddle packet
   configuration without a     a configuration with another N3 gives a report made with the
   new twiddle packet          old table, and nothing at the ports shows it
   ==========================  ============================================================
