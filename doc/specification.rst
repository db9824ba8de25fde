Nikawiy-CSIC specification
==========================

Nikawiy-CSIC (``csic``) is the Enhanced Type II CSI compression engine of a 5G
handset modem. It takes the per-subband eigenvectors of the SVD engine on a
64-bit stream, finds the best orthogonal beam group, projects every subband
onto the chosen beams, takes a DFT across frequency units, keeps the strongest
coefficients and packs them into a Rel-16 style precoder report for the uplink
control encoder. It is one flat ASAP7 hard macro with 17 SRAM macros. The core
clock ``clk_core`` runs at 1.41 GHz (709 ps) and the report stream leaves on the
fabric clock ``clk_fab`` at 700 MHz (1,428 ps), asynchronous to it.

The reference model (``model/csic_model.py``) is the executable form of the
arithmetic below. The RTL must match it bit for bit on every report word.
Ports, packets and report fields are defined in the interface description
(``doc/interface.rst``).

Configurations
--------------

You select the antenna geometry, rank, number of frequency units and the
parameter combination in a configuration packet.

.. table:: Supported geometries

   ========  ====  ====  ====  ====  =========  ==========  ===========
   code      N1    N2    O1    O2    ports P    beams       groups
   ========  ====  ====  ====  ====  =========  ==========  ===========
   0         2     1     4     1     4          8           4
   1         2     2     4     4     8          64          16
   2         4     1     4     1     8          16          4
   3         4     2     4     4     16         128         16
   4         4     4     4     4     32         256         16
   ========  ====  ====  ====  ====  =========  ==========  ===========

Beams are the O1N1 x O2N2 oversampled DFT beams of one polarization, so the
number of beams is O1N1·O2N2 and the number of orthogonal groups is O1·O2.
Ports are dual polarized, P = 2·N1·N2. The rank v is 1 to 4 and the number of
frequency units N3 is 2 to 19.

.. table:: Parameter combinations

   ===  ===  ===============  ===============  =====
   pc   L    pv (v = 1, 2)    pv (v = 3, 4)    β
   ===  ===  ===============  ===============  =====
   1    2    1/4              1/8              1/4
   2    2    1/4              1/8              1/2
   3    4    1/4              1/8              1/4
   4    4    1/4              1/8              1/2
   5    4    1/4              1/4              3/4
   6    4    1/2              1/4              1/2
   7    6    1/4              not allowed      1/2
   8    6    1/4              not allowed      3/4
   ===  ===  ===============  ===============  =====

A configuration is legal when all of the following hold, and it is rejected
with an error report otherwise:

- the geometry code is 0 to 4, v is 1 to 4, N3 is 2 to 19 and pc is 1 to 8;
- L ≤ N1·N2;
- pc 3 to 8 are not used at 4 ports;
- pc 7 and 8 are used only at 32 ports and at ranks 1 and 2.

A legal configuration stays in force for every later eigenvector packet, so
several reports can share it, until another configuration packet or a core
reset replaces it.

The derived sizes are:

- Mv = ⌈pv(v)·N3⌉ bases for each layer;
- M1 = ⌈pv(1)·N3⌉;
- K0 = ⌈β·2L·M1⌉;
- the coefficient budget B = K0 for v = 1 and 2·K0 otherwise.

The full configuration is 32 ports, rank 4, N3 = 19 and pc 6. It gives L = 4,
Mv = 5, M1 = 10, K0 = 40 and B = 80. Its report latency must not exceed
32,000 core cycles. The limit applies at LANES 29. With fewer lanes pass 1
takes ⌈256/LANES⌉ blocks instead of 9, and each extra block makes the full
configuration up to 2,432 cycles longer (32 for each subband and layer).

Arithmetic
----------

All values are two's complement integers. ``rnd(x, k)`` is ⌊(x + 2^(k-1)) / 2^k⌋
for k > 0, which is rounding half up. ``sat(x, w)`` clamps x to the signed
range of w bits, and ``usat(x, w)`` clamps a non-negative x to 2^w − 1. Every
selection below breaks ties to the lower index, as stated for each.

Eigenvectors
  Element n of the eigenvector of frequency unit t and layer l is
  x[t][l][n] = (xi, xq), two signed 16-bit values (Q1.15), n = 0 to P−1.
  Elements 0 to N1N2−1 are polarization 0 and the rest polarization 1. Within a
  polarization, element n = n1·N2 + n2.

Beams
  The beam of address j = g·N1N2 + i belongs to group g = q1·O2 + q2 and has the
  in-group index i = i1·N2 + i2. Its DFT indices are l = O1·i1 + q1 and
  m = O2·i2 + q2. Its phase at element (n1, n2) is, in units of 2π/16,

  φ = (l·n1·16/(O1N1) + m·n2·16/(O2N2)) mod 16

  (the second term is 0 when N2 = 1).

Rotation
  A lane rotates an element by e^(−j2πφ/16). Write φ = 4q + s with s = 0 to 3
  and let C = [16384, 15137, 11585, 6270, 0], so that C[k] = round(2^14·cos(kπ/8)).
  With R(a, k) = rnd(a·C[k], 14):

  - ui = R(xi, s) + R(xq, 4−s), uq = R(xq, s) − R(xi, 4−s);
  - q = 0 gives (ui, uq), q = 1 gives (uq, −ui), q = 2 gives (−ui, −uq) and
    q = 3 gives (−uq, ui).

  For s = 0, R(a, 0) = a and R(a, 4) = 0. The rotated element fits 17 bits.

Projection
  The projection of beam j on frequency unit t, layer l and polarization p is
  the sum of the N1N2 rotated elements of that polarization. It is kept at its
  full width of 21 bits for each of I and Q, with no rounding.

Beam power
  The power term of a projection is rnd(pi² + pq², 16). The wideband power of
  beam j is usat of the sum of its terms over every t, l and both
  polarizations, 32 bits. Because every term is non-negative, the result is
  min(sum, 2^32 − 1) whatever order the additions take.

Group selection
  In each group g, the L strongest beams are chosen: beam i is ranked above
  beam i' when its power is larger, or equal with i < i'. The group metric is
  the sum of the L chosen powers (34 bits, no saturation). When L = N1N2 the
  metric is the power of the group's strongest beam instead. The group with
  the largest metric wins, ties to the lower g. The report carries q1, q2 and
  the winner's L in-group indices in rank order, strongest first.

Projections for the transform
  For the winning group, the L chosen beams in rank order give the rows of the
  projection matrix of each layer: row r = p·L + k is chosen beam k on
  polarization p, so there are 2L rows. Entry p[r][t] is the projection of
  row r on frequency unit t for that layer, sign-extended to 32 bits for
  storage.

Transform
  Twiddle k is tw[k] = (wi, wq), two signed 14-bit values loaded by the
  twiddle packet. The sender loads wi = round(4096·cos(2πk/N3)) and
  wq = round(−4096·sin(2πk/N3)), but the engine uses whatever was loaded. It
  makes a report only when the last twiddle packet had exactly N3 twiddles
  (see Ingress). For each layer, row r and basis f = 0 to N3−1:

  - acc = Σt p[r][t]·tw[(f·t) mod N3], as a complex product
    (pi·wi − pq·wq, pi·wq + pq·wi), summed exactly;
  - X[r][f] = (sat(rnd(acc_i, 12), 24), sat(rnd(acc_q, 12), 24)).

Coefficient power
  pw(X) = usat(rnd(xi² + xq², 16), 32).

Basis selection
  The basis power of f is E[f] = usat(Σr pw(X[r][f]), 32). The Mv bases of
  largest E are chosen, ties to the lower f, and listed in increasing order of
  f as f[0] < f[1] < ... < f[Mv−1].

Candidates
  The candidates of a layer are X[r][f[k]] for r = 0 to 2L−1 and k = 0 to
  Mv−1, with the candidate index c = r·Mv + k.

Strongest coefficient
  The strongest coefficient c* of a layer is the candidate of largest pw, ties
  to the lower c. Its polarization is p* = 1 when its row is L or more. Its
  power is pw*.

Per-layer reduction
  The rank of candidate c is the number of candidates c' of the same layer with
  pw(c') > pw(c), or pw(c') = pw(c) and c' < c. Candidate c survives when its
  rank is less than K0 and pw(c) > 0. The strongest coefficient always
  survives, even with pw* = 0.

Merge
  The surviving candidates other than the strongest ones, over all layers, are
  ranked by pw, ties to the lower layer and then the lower c. The first B − v of
  them are kept. The kept set of a layer is its strongest coefficient and its
  kept survivors, and knz is the number kept over all layers.

Reference amplitude
  With the constants Q = [65536, 55109, 46341, 38968] (Q[k] = round(2^16·2^(−k/4))),
  ``below(x, e)`` is true when x·2^(16 + ⌊e/4⌋) < pw*·Q[e mod 4], which
  approximates x < pw*·2^(−e/4). The reference power of a layer, ref, is
  the largest pw among its kept coefficients of polarization 1 − p*, or 0 when
  there is none. The reference amplitude is
  kref = 15 − #{n = 0 to 13 : below(ref, 2n + 1)}, from 1 to 15.
  The polarization p* has kref = 15 by definition, which is not reported.

Differential amplitude
  For each kept coefficient c other than c*, in polarization p with reference
  amplitude k (15 for p*, kref otherwise), the differential amplitude is
  m = 7 − #{j = 0 to 6 : below(pw(c), 2(15 − k) + 4j + 2)}, from 0 to 7.

Phase
  ``psk(X)`` quantizes the angle of X to 16-PSK. With a = abs(xi) and b = abs(xq),
  the sector s within the quadrant is

  - 0 when b·65536 ≤ a·13036;
  - 1 otherwise when b·65536 ≤ a·43790;
  - 2 otherwise when b·43790 ≤ a·65536;
  - 3 otherwise when b·13036 ≤ a·65536;
  - 4 otherwise.

  The 16-PSK index is s when xi ≥ 0 and xq ≥ 0, 8 − s when xi < 0 and xq ≥ 0,
  8 + s when xi < 0 and xq < 0, and (16 − s) mod 16 when xi ≥ 0 and xq < 0.
  (13036 and 43790 are round(2^16·tan(π/16)) and round(2^16·tan(3π/16)).)
  The reported phase of coefficient c is (psk(c) − psk(c*)) mod 16.

Report
------

A report is one Part 1 word and the Part 2 bit stream, which are defined in the
interface description. Part 2 is written as a sequence of fields, each most
significant bit first, in this order:

#. q1 (2 bits) and q2 (2 bits);
#. the L in-group beam indices, 4 bits each, strongest first;
#. for each layer l = 0 to v−1:

   #. the Mv basis indices f[k], 5 bits each, in increasing order;
   #. the strongest coefficient indicator c*, 7 bits;
   #. the bitmap, 2L·Mv bits, bit c set when candidate c is kept, c = 0 first;
   #. kref, 4 bits;
   #. for each kept c other than c*, in increasing order of c, its
      differential amplitude m (3 bits) and then its phase (4 bits).

At the full configuration Part 2 has at most 856 bits (27 words).

Memories
--------

.. table:: SRAM macros and their use

   ==========================  =================  =====  ==============================================
   use                         macro              count  organization
   ==========================  =================  =====  ==============================================
   eigenvectors                fakeram_256x64     5      word 16·s + w, bank = word / 256; s = t·v + l;
                                                         word w holds elements 2w (bits 31:0) and 2w+1
   beam powers                 fakeram7_256x32    1      address j = g·N1N2 + i
   projections                 fakeram7_128x64    4      bank 2·(l mod 2) + (r mod 2); address
                                                         (r / 2)·N3 + t; bits 31:0 I, 63:32 Q
   transform coefficients      fakeram_256x64     4      bank = layer; address r·N3 + f;
                                                         bits 31:0 I, 63:32 Q (24 bits sign-extended)
   twiddles                    fakeram7_64x28     1      address k; bits 13:0 wi, 27:14 wq
   report                      fakeram7_128x64    1      Part 2 bits, 64 a word, bit 0 of the stream
                                                         in bit 63 of word 0
   egress FIFO                 fakeregfile_32x46  1      write port on clk_core, read port on clk_fab;
                                                         bits 45:40 rpt_tag, 39:34 rpt_bits, 33 rpt_part,
                                                         32 rpt_last, 31:0 rpt_data
   ==========================  =================  =====  ==============================================

Every macro stands behind a wrapper in ``rtl/common``. A read issued in a
cycle in which the stall is low returns its word two unstalled cycles later:
the macro's output is valid for one cycle only, so the wrapper captures it in a
landing register. When the stall rises in the cycle after a read, the landing
register still holds the word that its consumer has not taken, and the word in
flight goes into a one-entry skid register. After the stall the consumer takes
the landing register first, and the skid register is moved into it next. A
wrapper never issues a read or write while the stall is high. Seen from a unit,
every memory therefore has a latency of exactly two cycles of unstalled time.

A macro is clocked only through its own clock gate in the wrapper. The gate of
a single-port wrapper (``u_gate``) is open in the cycles in which the wrapper
issues a read or write and while the core reset is asserted, so the macro sees
no edge while the stall is high. The landing and skid registers stay on the
free clock. The egress FIFO has one gate on each port: ``u_write_gate`` on
clk_core is opened by the write enable, and ``u_read_gate`` on clk_fab by the
read enable, each also while its own domain's reset is asserted. A gated macro
holds its last output word, so an assertion in the landing checks that the
macro output is taken only in the cycle after a read.

Units and data flow
-------------------

.. table:: Units

   ==============================  =======================  ================================================
   unit                            folder                   job
   ==============================  =======================  ================================================
   ingress                         ``rtl/ingress``          skid buffer at the pins, packet parser,
                                                            configuration check and derived sizes,
                                                            eigenvector and twiddle writes, twiddle
                                                            count
   sequencer and stall             ``rtl/control``          passes, layer loop, report hand-off; one stall
                                                            cause register for each floorplan region
   beam search                     ``rtl/beam``             eigenvector banks, broadcast tree, lanes,
                                                            squarers, power registers, beam-power memory,
                                                            group selector, pass 2
   frequency transform             ``rtl/transform``        projection banks and crossbar, twiddle memory,
                                                            two complex MACs, basis power and selection,
                                                            coefficient banks
   coefficient selection and       ``rtl/select``           strongest coefficient, per-layer reduction,
   quantization                                             merge, amplitudes, phases, Part 2 fields
   report packer                   ``rtl/packer``           report memory, Part 1 word, egress FIFO, flush
                                                            handshake, egress registers
   ==============================  =======================  ================================================

A report runs in this order:

#. The ingress takes the configuration packet, a twiddle packet unless the
   last one already had N3 twiddles, and the eigenvector packet. Processing
   starts after the last eigenvector beat is written, so the engine never reads
   an element ahead of its write.
#. Pass 1 takes the beams in blocks of ``LANES``. The loop order is beam block,
   then s = t·v + l, then polarization, then element. The broadcast delivers one
   element a cycle to every lane, and each lane rotates it by its own phase and
   accumulates. After the N1N2 elements of one polarization (at least 16 cycles)
   each lane hands its projection to a holding register, and the squarer of its
   group of up to 16 lanes adds the power term into that beam's power register,
   one lane a cycle. At the end of a block the power registers are copied to
   shadow registers and written to the beam-power memory one a cycle while the
   next block runs.
#. The group selector reads each group's N1N2 powers from the beam-power memory
   and finds its L strongest beams by L passes of a tournament tree, and then
   the winning group.
#. Pass 2 uses lanes 0 to L−1. For each layer, lane k takes chosen beam k on
   polarization 0 and then on polarization 1 for every frequency unit, and
   writes 2L projections per frequency unit into the layer's projection bank
   pair.
#. The transform runs MAC 0 on even rows and MAC 1 on odd rows in lockstep on
   one twiddle read, with MAC 1 one cycle behind so that their writes to the
   coefficient bank never meet. Basis powers are summed as rows finish, and a
   tournament tree picks the Mv bases of the layer.
#. After the last layer, coefficient selection finds each layer's strongest
   coefficient and survivors, merges them, quantizes the kept coefficients and
   hands the Part 2 fields to the packer in report order.
#. The packer writes Part 2 into the report memory, then sends Part 1 and
   Part 2 through the egress FIFO. The report stays in the report memory until
   the fabric side confirms that its last word was accepted at the port.

ev_ready stays low from the last eigenvector beat of a report until that
report's last word is confirmed, so the next report's packets can overwrite
neither the eigenvectors, the twiddles, the configuration nor the projections
of a report in progress.

Ingress
~~~~~~~

The ingress holds up to two beats in a buffer at the pins and parses packets
from the head of that buffer. A beat is taken from the buffer only in a cycle
in which the stall is low, so every register below holds during a stall. After
a configuration header the parser waits three unstalled cycles, in which the
ingress decodes the geometry and the parameter combination, derives the sizes
and checks the legal set. Up to two beats after a rejected configuration header
may be accepted before ev_ready falls. They are parsed after the error report
is confirmed. Twiddle beats are written to the twiddle memory at address k, and
eigenvector beats to the eigenvector banks at word 16·s + w.

.. table:: Ingress registers

   ==========  ====  =====  ======================================================================
   register    bits  reset  update
   ==========  ====  =====  ======================================================================
   cfg_valid   1     0      cleared when a configuration header is taken, and set three
                            unstalled cycles later if the configuration is legal
   n_tw        5     0      set to 0 when a twiddle header is taken, with or without ev_last;
                            incremented for each twiddle data beat taken until it reaches 20,
                            where it stays
   twiddle     7     0      set to 0 when any header is taken; incremented for each twiddle data
                            beat taken until it reaches 64, after which beats are not written
   busy        1     0      set at the last beat of an eigenvector packet taken with a
                            configuration in force, and when a configuration is rejected; cleared
                            when the packer confirms the last word of the report or error report
   ==========  ====  =====  ======================================================================

The reset is the core reset. The fabric reset does not reach the ingress, so
the configuration and n_tw stay through it. ev_ready is low while busy is set.
n_tw stops at 20 because no legal N3 is larger than 19, so every longer table
is refused alike. A table of more than 64 beats, whose later beats are not
written, is therefore always refused.

The ingress starts the sequencer with one of two registered pulses,
report_start or error_start with a status, in the cycle after the event that
decides between them.

.. table:: Ingress outcomes

   ================================================  ============  ======
   event                                             output        status
   ================================================  ============  ======
   configuration rejected, three cycles after its    error_start   1
   header
   last beat of an eigenvector packet of the wrong   error_start   2
   length, with a configuration in force
   last beat of an eigenvector packet of the right   error_start   3
   length, with a configuration in force, n_tw ≠ N3
   last beat of an eigenvector packet of the right   report_start  0
   length, with a configuration in force, n_tw = N3
   eigenvector packet without a configuration        none          none
   ================================================  ============  ======

Status 3 is given only to a packet of the right length, so a packet of the
wrong length gets status 2 whatever n_tw holds. On error_start the sequencer
has the packer send the Part 1 word alone, as the interface description
defines it. n_tw is kept after every outcome, and the configuration after
every outcome but a rejection.

Release 1.2 has no n_tw. In it an eigenvector packet of the right length with
a configuration in force always starts a report, with whatever twiddles the
memory holds, and status 3 does not exist. Release 1.3 adds n_tw and the
status-3 outcome, and leaves every other register, the ports and the report
latency as they were. Release 2.0 builds the check from the main sources.

Clocks
------

.. table:: Clocks

   ===========  ==================  ==============  ==========  ========  ========================================
   clock        period              setup margin    hold        skew      logic
   ===========  ==================  ==============  ==========  ========  ========================================
   clk_core     709 ps (func),      21 ps           8 ps        60 ps     everything but the FIFO read side
                10 ns (shift)
   clk_fab      1,428 ps (func),    40 ps           8 ps                  FIFO read side, egress registers
                10 ns (shift)
   ===========  ==================  ==============  ==========  ========  ========================================

The clocks are asynchronous. Only the FIFO pointers and the reset levels and
acknowledges of the flush handshake cross between them, each through a
two-flop synchronizer.

Clock tree
~~~~~~~~~~

The tree stage builds both trees to a skew of 35 ps and a slew of at most
70 ps at the leaves at SS (``CTS_MAX_SKEW`` and ``CTS_MAX_SLEW`` in
``flow/settings.tcl``). The tree is sized to the slacks that it leaves and not
to the skew alone. With 55 ps the same design took 1,787 clock buffers, and with
70 ps it takes 943, and every slack of the flow still holds. The sign-off's
clocks check judged the 70 ps target on a trial layout, with a clock-pin slew
of 48.7 ps at TT against its limit of 60 ps (see the run record of the clock
tree slew).

A macro is never a leaf of the tree, because its 25 fF clock pin skews the
leaf that it hangs on. Before the tree is built, the stage takes each wrapper's
clock gate off the clock net. Afterwards it places the gate just outside its
macro, level with the clock pin, resizes it to ``ICGx4_ASAP7_75t_L`` and
hangs it on the parent net of the nearest ungated register leaf. A gate whose
macro then arrives more than 10 ps after the mean register of its clock moves
one level up the tree, to the input net of the buffer that drove it, and goes
back if that leaves it further from the mean. The stage makes up to four
passes, and it stops with an error unless every macro clock pin is driven by
its own gate alone and that gate sits on an ungated net. The 60 ps skew limit
counts the macro clock pins behind their gates.

.. table:: Clock tree of the release layout

   ==============================  ===============================================
   figure                          value
   ==============================  ===============================================
   clk_core buffers                943, latency 296.4 to 324.5 ps at SS
   clk_fab buffers                 7, latency 61.1 to 62.0 ps at SS
   macro gates raised              17 of 18 in the first pass (T3 already stood
                                   16.9 ps from the mean), none in the second
   core skew, SS, TT, FF           41.6, 27.6, 25.8 ps (``make skew-check``)
   clock pins in the skew check    17,992, of which 17 are macro pins
   ==============================  ===============================================

The latencies are the tree stage's, and the skew is measured on the routed
layout with extracted parasitics.

Tree gates
~~~~~~~~~~

Most registers sit behind clock gates enabled by their group's activity, but
the tree above those gates runs in every cycle. Four tree gates stop it where
a unit is idle for long stretches of a report. Each is a ``csic_clock_gate`` at
the root of its unit's subtree, with scan_en as its test enable, and serves one
floorplan region. Its enable is the core reset ORed with the unit's own busy
span, from the start request to the done, drain included. It has no stall
term, because every register behind it already holds on the stall, and a stall
term would stop the logic that clears the stall.

.. table:: Tree gates

   ==================================  ======  ==============================================  ==========================================
   gate                                region  registers behind it                             enable besides the core reset
   ==================================  ======  ==============================================  ==========================================
   ``u_beam.u_arm_west.u_tree_gate``   west    the arm's word and control registers and        ``arm_busy``: the beam control is in LOAD,
                                               return, its lane groups (and their accumulator  STREAM or FLUSH of pass 1 or pass 2, or
                                               and holding gates), its squarers (and their     left FLUSH at most twelve cycles before
                                               power gates)
   ``u_beam.u_arm_south.u_tree_gate``  south   the same for the south arm                      ``arm_busy``
   ``u_beam.u_select.u_tree_gate``     hub     the group selector: its sequence, tournament    the selector's start, a state other than
                                               registers, result and leaf gate                 IDLE, or its done
   ``u_transform.u_tree_gate``         notch   layer and busy, the loop sequencer, the read    a layer running (busy), or xform_start
                                       corner  line to the MACs, the coefficient address
                                               counters, and the gates of both MACs, the
                                               basis power and the basis selection
   ==================================  ======  ==============================================  ==========================================

``arm_busy`` is a register of the beam control. The twelve cycles after FLUSH
cover a squarer that still steps through lanes past the block's last beam
after the last shadow has returned. Both arms take the same span, since the
broadcast control passes through the south arm in pass 2 too.

The SRAM wrappers, the transform's coefficient read return (``coef_layer``),
the ingress, the sequencer, the stall cause registers, the beam control, the
broadcast root and the packer stay on the free tree. The packer holds the
almost-full flag, the pointer synchronizers, the flush handshake and the last
word confirm, which must run in every phase. Coefficient selection has no tree
gate, because its whole unit is already behind one activity gate, and only two
gate clock pins hang above it.

Each tree gate reopens before the first register behind it needs an edge, so
the report still takes 31,808 cycles. The control of a pass reaches the arms
three cycles after ``arm_busy`` rises, and ``xform_start`` and the selector's
start enable their gates in the cycle that they are high.

Every tree gate has an assertion beside it, which synthesis ignores. In every
cycle in which the gate is closed it requires the core reset to be low and
every control and valid register behind the gate, and every input that loads
one, to be idle. No register behind the gate can then change at that edge. The
assertions are ``arm_quiet``, ``group_quiet`` and ``squarer_quiet`` in the
arm, ``select_quiet`` in the group selector and ``layer_quiet`` in the
transform. They run on every bench run, and ``make index-assertions`` counts
them in the four-state simulator.

.. table:: Tree gates on the workload run (estimate)

   ===========  ==================  =====================  ===============  ===================
   gate         register clock      gate clock pins        cycles closed    clock power saved
                pins behind it      behind it
   ===========  ==================  =====================  ===============  ===================
   west arm     1,896               19                     23.4%            0.70 mW
   south arm    1,857               18                     23.4%            0.68 mW
   selector     759                 1                      98.0%            1.16 mW
   transform    70                  4                      81.5%            0.10 mW
   ===========  ==================  =====================  ===============  ===================

The pins are those that hang directly on each gate in the synthesized netlist.
Synthesis also moves 71 of the gates that it infers in the transform from the
free tree to below the MACs' own gates, which is not counted here. The closed
share is counted over the 96,029 core cycles of the workload run's three
reports. Each sink is taken at about 1.1 fJ a cycle and each gate clock pin at
about 1.5 fJ, from the TT Liberty of ASAP7 (clock pin energy of DFFHQNx1 and
ICGx2 at 0.7 V, plus the pin capacitance charged once more for wire and tree
buffers) at 1.41 GHz, so the savings are estimates until the power check of a
placed layout measures them.

Register gates
~~~~~~~~~~~~~~

The wide groups of registers that hold through most of a report have a
``csic_clock_gate`` of their own in the RTL. Its enable is the core reset ORed
with the group's load condition while the stall is low, as for the lanes'
accumulator gates. Synthesis gates the other registers from their load
conditions, with the reset copy in the enable of a register that has a reset. Each register keeps its own reset, stall
and load terms, so it takes exactly the value that it took before at every
edge. A gate in an arm stands below that arm's tree gate.

.. table:: Register gates

   ===========================================================  ====  =========================================  ==========
   gate                                                         bits  opens, besides the core reset, when the    edges open
                                                                      stall is low and
   ===========================================================  ====  =========================================  ==========
   ``u_beam.u_arm_west.g_group[*].u_group.u_gate_beam``         270   the group's ``ctl1`` carries a start or a  895
                                                                      beam load (``beam_current``,
                                                                      ``beam_next`` of its lanes)
   ``u_beam.u_arm_south.g_group[*].u_group.u_gate_beam``        252   the same                                   895
   ``u_beam.u_arm_west.g_squarer[*].u_squarer.u_gate_shadow``   32    a shadow read of one of its lanes          430
   ``u_beam.u_arm_south.g_squarer[*].u_squarer.u_gate_shadow``  32    the same                                   388
   ``u_beam.u_arm_west.u_gate_result``                          42    a squarer returns a word                   2,254
   ``u_beam.u_arm_south.u_gate_result``                         42    the same                                   388
   ``u_beam.u_control.u_gate_ctl``                              99    ``ctl_busy``: the beam control is in       73,588
                                                                      LOAD, STREAM or FLUSH, or ``arm_tail`` is
                                                                      not zero (``ctl_issue``, ``ctl_read``,
                                                                      ``ctl_land``)
   ``u_beam.u_root.u_gate_ctl``                                 33    ``ctl_busy`` (the root's ``ctl``)          73,588
   ``u_beam.u_control.u_gate_write``                            96    a read batch runs, or ``power`` or         6,481
                                                                      ``proj`` is set in ``write_issue`` or any
                                                                      stage of ``write_pipe``
   ``u_beam.u_control.u_gate_result``                           42    either arm returns a word                  2,617
   ``u_ingress.u_gate_cfg``                                     96    a configuration header is taken, or one    37
                                                                      of the three check cycles after it runs
   ``u_packer.u_gate_fill``                                     77    an aligned field arrives, or the packer    622
                                                                      is in CLOSE (``fill_word``, ``fill``,
                                                                      ``fill_addr``)
   ===========================================================  ====  =========================================  ==========

The bits are those behind each gate in the synthesized netlist, summed over
the gates of an arm. The edges are counted on the workload run, out of 96,054
core edges, of which the arms' tree gates pass 73,588. Outside ``ctl_busy`` the
broadcast control is zero in every stage, and a nonzero write carries
``power`` or ``proj``. The assertions ``ctl_quiet`` (beam control and root) and
``write_quiet`` check in every cycle that a closed gate hides no change, and
``make index-assertions`` counts them with the others.

.. table:: Register gates on the workload run (estimate)

   ==========================================  =================  ================  =============
   registers                                   flop power,        edges newly       clock power
                                               release 1.3        stopped           saved
   ==========================================  =================  ================  =============
   lanes' ``beam_current`` and ``beam_next``   0.82 mW            75.7%             0.62 mW
   ``write_pipe``                              0.15 mW            93.3%             0.14 mW
   ingress ``cfg``                             0.13 mW            100.0%            0.13 mW
   packer ``fill_word``                        0.11 mW            99.4%             0.11 mW
   arms' ``result_data``                       0.14 mW            75.2%             0.10 mW
   squarers' ``shadow_out``                    0.10 mW            76.2%             0.08 mW
   control's ``result_data``                   0.07 mW            97.3%             0.07 mW
   control and root ``ctl`` copies             0.24 mW            23.4%             0.06 mW
   ==========================================  =================  ================  =============

Each saving is the group's flop power from the power check of release 1.3
times the share of all core edges that reached its flops before and no longer
do, so about 1.3 mW in all, less about 0.03 mW for the 14 new gates' own clock
pins. The groups held almost still on release 1.3, so nearly all of their
power was clock power. The figures are estimates until the power check of a
placed layout measures them.

The gates and their enables add 349 cells and 29 µm² in synthesis. The L
still starts placement at 62.7% (see Floorplan).

The lane groups' ``ctl0`` to ``ctl3`` and the arms' ``ctl`` stay on the arm
clock. They follow the broadcast, which changes in most cycles of a pass, and
the tree gates already stop them outside the passes. The ingress ``head`` and
``tail`` stay ungated, because their load starts at ``ev_valid`` and a gate
would put the port's input delay in front of a clock gate enable.

Resets
------

Each reset port is asynchronous and reaches only its own reset synchronizer,
which asserts at once and releases on the third clock edge after the port is
released. The synchronizer's output is registered once more, and all logic
behind it takes this copy as a synchronous reset. The copy is set at the first
or second clock edge after the port falls (see the integration notes, Timing
exceptions) and cleared at the fourth edge after the port is released. Every
clock gate that the RTL instantiates is open while its domain's reset is
asserted, so every gated register sees at least one edge of the reset. The
clock gates that synthesis adds take the reset copy into their enable where
their registers have a reset (see Register gates), and the equivalence check
proves the gated netlist against the RTL.

ev_ready and rpt_valid are gated after their port registers by the same copy,
so both are timed as register outputs. A port closes at the edge at which the
copy is set, and the registers behind it take the reset at the next edge. A
transfer that completes at the edge at which the copy is set is therefore taken
by the logic as any other, and no transfer completes while the logic behind a
port is in reset.

Core reset alone
  The report in progress is abandoned and the core returns to idle. The ingress
  clears its configuration and n_tw, and the twiddle memory keeps its entries,
  but no report uses them until the next twiddle packet. The fabric side sees
  the synchronized core reset level, stops reading the FIFO at once, and if at
  least one word of the report has been accepted at the port, it closes the
  report with one word of rpt_last = 1 and rpt_bits = 0 (an aborted report),
  unless the report's last word is already on the port. Taking a word that was on the port when the
  level arrived confirms nothing. The fabric side then clears its read pointer
  and its copy of the write pointer and acknowledges. The core side writes
  nothing until both pointers read zero.

Fabric reset alone
  The FIFO is flushed and the fabric side restarts empty. The core side sees
  the synchronized fabric reset level, clears its write pointer and its copy
  of the read pointer, and restarts the packer from the first word of the
  report in the report memory, if that report's last word had not yet been
  confirmed. The flush logic, the pointer clear and the packer restart are
  never stalled, and the almost-full flag is held low during a flush, so a
  flush always finishes under backpressure.

Stall
-----

The stall has two causes, ``slot_hold`` and the egress FIFO's almost-full
flag. Each floorplan region has its own cause register, which samples both
causes directly, and drives only that region's clock-gate and SRAM enables. The
stall therefore reaches every pipeline enable and SRAM enable in the cycle
after its cause is registered. While the stall is high every core register
holds, except the FIFO write pointer's synchronizers, the flush logic and the
stall cause registers themselves. The FIFO read side and the egress registers
are on ``clk_fab`` and never stall. A stall also drops ev_ready.

The almost-full flag rises at 24 words of occupancy, as seen by the write side.
A report is at most 28 words and only one report is in the FIFO at a time, so a
flag at 28 words could never rise. At 24 it stalls the core when the encoder
holds rpt_ready low during a long report, and the 8 free entries leave room for
the words written while the stall reaches the packer.

Test
----

Test mode has 16 scan chains on clk_core and one on clk_fab
(``scan_in[16:0]``, ``scan_out[16:0]``), stitched after placement. ``scan_en``
drives every clock gate's test enable, and ``test_mode`` bypasses the reset
synchronizers. In the ``shift`` mode both clocks run at 100 MHz with scan_en
and test_mode at 1. In ``func`` both are 0. A chain never ends on the first
stage of a synchronizer.

Floorplan
---------

The block is an L inside a bounding box of 3:2. The northeast quarter of the
box belongs to the uplink control encoder: it has no rows, a hard placement
blockage, a routing blockage on every layer and no power grid. The L was sized
at the RTL freeze as the cell area (with every flop counted at the area of its
scan flop) plus the macro area, divided by the starting utilization of 62%. The
box is 4/3 of that, and each quarter side was rounded to eight sites or eight
rows, which also keeps the macros' M4 pins on their tracks. The outline has
been fixed since then, and ``flow/settings.tcl`` gives its core box.

The stage splits and the synthesis margin that followed the freeze (see Sizes
and margins) added 7% of cell area, and the L then started at 65.0%. The
outline is fixed from the RTL freeze on, so the area was taken back in
synthesis instead: registers that share an enable get a clock gate in place of
the hold multiplexer of each bit, which brings the L to 62.7%. The clock gates
of release 2.0 leave it there.

.. table:: Outline

   ===========================  ======================  ======================  ======================
   item                         at the RTL freeze       after the stage splits  now
   ===========================  ======================  ======================  ======================
   cell area at start           14,516 µm²              15,549 µm²              14,707 µm²
   macro area                   8,667 µm²               8,667 µm²               8,667 µm²
   L area                       37,271 µm²              37,271 µm²              37,271 µm²
   utilization of the L         62.2%                   65.0%                   62.7%
   core bounding box            273.888 x 181.440 µm    273.888 x 181.440 µm    273.888 x 181.440 µm
   die                          278.208 x 185.760 µm    278.208 x 185.760 µm    278.208 x 185.760 µm
   die area                     51,680 µm²              51,680 µm²              51,680 µm²
   ===========================  ======================  ======================  ======================

The cell area is the floorplan stage's count (``Floorplan: cells`` in its log),
which takes the synthesized cells with every flop at the area of the scan flop
that it becomes. ``make check-floorplan`` counts every component of the scan
stage's DEF but the tap cells, macros included, against the same L, and it also
gives 62.7% on the release layout. The 62.9% in the run record of the register
gates was taken on a build at 4 threads, where synthesis gives more cells.

The regions follow the data flow around the L. The eigenvector banks stand on
the west edge between the ingress, which writes them, and the broadcast root
and both lane arms, which read them. The projection banks stand at the notch
corner between the beam control, which writes them in pass 2, and the
transform's crossbar. The coefficient banks T0 to T3 stand in a row on the
south edge of the south arm, between the transform that writes them and the
coefficient selection that reads them: T0 faces the transform, T3 faces
selection, and T1 and T2 face a pin channel that selection's region takes. The
report memory stands under the notch edge between the packer and the egress
FIFO.

.. table:: Regions

   ===========  ==========================================  ======================================  ==========  ==========  =====
   region       units                                       place (from the core's lower left)      cells       rows        load
   ===========  ==========================================  ======================================  ==========  ==========  =====
   hub          ingress, sequencer, core reset, broadcast   below E0 beside the west pins, the      916 µm²     2,069 µm²   0.44
                root, beam control, eigenvector wrappers    eigenvector pin channel, a 6 µm strip
                                                            east of E3 and E4
   arm_west     ``u_beam.u_arm_west``                       west arm above y = 115.7 µm             3,755 µm²   6,021 µm²   0.62
   arm_south    ``u_beam.u_arm_south``                      hub from y = 30 µm up to the west arm,  3,592 µm²   5,790 µm²   0.62
                                                            east of the eigenvector banks
   beam_select  group selector, beam-power memory           south edge around the beam-power        912 µm²     1,481 µm²   0.62
                                                            memory, x = 58 to 120 µm
   transform    crossbar, MACs, basis power and selection,  notch corner: west of P0 and P1, the    2,789 µm²   4,370 µm²   0.64
                twiddle memory, T0's wrapper                hub's northeast corner, the south arm
                                                            west of and above the coefficient row
   select       coefficient selection, T1 to T3 wrappers    south arm east of the coefficient row,  2,783 µm²   4,488 µm²   0.62
                                                            the T1 and T2 pin channel
   packer       packer, report memory, egress, FIFO         between the FIFO and the report         369 µm²     1,083 µm²   0.34
                                                            memory under the notch edge
   ===========  ==========================================  ======================================  ==========  ==========  =====

Each region is sized from its units' placed cell area (flops, with the gates
that feed them, by instance name) to a load of about 0.62 of its rows. The
placement density is 0.70, and the cells grow by about 2.5% in repair before
the clock tree adds its buffers, so a region loaded to 0.62 to 0.64 keeps that
growth under the placer's target. The hub and the packer are lighter because
they hold the pin-side logic and the wrappers' pin channels. The regions are
inclusive, and gaps of 3 to 4 µm between the arms and south of the notch
corner are left to cells of no region (the stall copies, port buffers and
clock buffers). The scan stage fills each region's group before its trial
placement, and the placement stage's global placement starts from that
placement with the groups still in place. It runs without the timing-driven
mode, whose trial repair sizes only the cells of no region and whose net
weights lengthened the wires by half. The placement stage then removes the
groups and regions before its repairs and legalization, because the legalizer
keeps every cell of no group out of a region and the setup repair stops early
while the groups stand. From there on cells move only locally, so each unit
stays in its region without a fence. The scan stage's DEF keeps the region
table. The floorplan check (``make check-floorplan``, or with
``FLOORPLAN_CHECK_DEF`` set to a later layout) takes the regions and their
members from it and reports the share of each unit's cell area inside its
region, and fails below 90%.

The stall cause copies join no region, so that each stands beside its own
loads. They follow the regions of the earlier plan: ``stall_south`` drives the
south lane arm as well as selection and the packer, which now stand in
different regions.

On the release layout every unit keeps 97% or more of its cell area in its
region, and setup at SS is met by 20.5 ps. The routed wires were about 5% longer
with the regions than without them when they were introduced (see the run
record on the floorplan regions).

.. table:: Share of each unit's cell area in its region, release layout

   ===========  =========  ======
   region       cells      inside
   ===========  =========  ======
   hub          862 µm²    97.1%
   arm_west     3,657 µm²  99.8%
   arm_south    3,485 µm²  99.7%
   beam_select  900 µm²    99.8%
   transform    2,689 µm²  99.7%
   select       2,641 µm²  99.6%
   packer       334 µm²    99.2%
   ===========  =========  ======

The shares come from ``make check-floorplan FLOORPLAN_CHECK_DEF=build/csic/final.def``.

Every macro keeps N or FN orientation, with its M4 pins facing the logic, and
stands flush with the core edge where it touches it. Halos are 4 µm or less.
The eigenvector pins are on the west edge, the report stream and clk_fab on the
south arm's notch edge, and clk_core, the resets, slot_hold and the scan ports
on the south edge. Signals use M1 to M7, and M8 and M9 carry power only.

Sizes and margins
-----------------

LANES is 29, the legal size nearest the planned 85,000 cells. The first
synthesis at the real clock gave 98,637 cells at 32 lanes, 95,180 at 29 and
112,708 at 37. The RTL of release 3.1 synthesizes to 86,355 cells at 29 lanes,
18,116 of them registers (88,543 in release 2.0, where synthesis gated only
registers without a reset, 89,615 in release 1.2, 93,912 at the RTL freeze and
98,097 after the stage splits below and before synthesis gated the registers'
clocks). At 29 lanes pass 1 takes 9 blocks,
and the full configuration takes 31,808 core cycles in the workload run, under
the 32,000 limit.

A stage has about 465 ps of logic at the slow corner. The rest of the 709 ps
goes to the scan flop's clock-to-Q (about 85 ps) and setup (about 30 ps), the
21 ps setup uncertainty, up to 60 ps of skew between regions, and the 5% OCV
derate on data and clock paths. A stage therefore holds at most one
carry-propagate adder of 32 bits, one level of a tournament tree on 32-bit
powers, or a product of up to 12 by 12 bits.

The stages that synthesis could not build for the clock are split as follows.

.. table:: Stages split for the clock

   ==========================  ==========================================================  ==================
   stage                       structure                                                   report latency
   ==========================  ==========================================================  ==================
   lane accumulator            adds in halves of 11 and 10 bits with the carry between      unchanged
                               them registered; the holding register keeps both halves
                               and the last carry, which a 10-bit increment at the lane's
                               output resolves
   phase test                  the magnitude is multiplied by each byte of tan(π/16) and    unchanged
                               tan(3π/16); the compare stage adds the two byte products
                               and compares the whole product with the other magnitude
                               times 65536
   transform power             the MAC result is registered before the squares              +1 cycle a layer
   group selector tree         one level a cycle, five cycles a pass instead of three       +2 cycles a pass
   bitmap field                the window is read at a byte pointer that steps with the     unchanged
                               field index
   MAC half products           the products of proj_q read a second copy of the twiddle     unchanged
   ==========================  ==========================================================  ==================

Synthesis is held to the clock by a margin of 30 ps on every path. Layout spends
this margin on what the synthesis estimate does not see: the scan flop's
multiplexer (about 18 ps) and the skew and clock variation between the
launching and the capturing region (about 12 ps on the worst paths). Synthesis
aims at 709 ps as the least period of a build that weighs 1% of period as 3% of
area. Without this setting, a single stage out of the estimate's reach made
synthesis aim at a slower clock for every stage, and layout then missed the clock
on stages of every unit. Port budgets are counted from the registers' clock in
synthesis as in layout. The SRAMs have typical timing only
(218 ps clock-to-output, 50 ps setup and hold) and are derated by 10%, so their
paths are estimates.

Synthesis gates the clock of registers that share an enable, with or without a
reset. It puts 1,350 clock gates (ICGx2) on 14,346 register bits, beside the 80
gates that the RTL instantiates, and leaves the multiplexer in front of the D
input where a set is too small to pay for a gate or its enable arrives late. The gates' enables are timed to the gates' clock pins, which sit
one gate delay ahead of the registers. On release 3.1's base layout the stall
reaches 1,432 enables of clock gates and SRAMs, with at least 32.1 ps of setup
slack and 88.6 ps of hold slack at SS (``make stall-slack``, run 86).

The RTL's 80 gates are the 44 of release 1.3 (the lanes' accumulator and holding
gates, the squarers' power gates and the units' activity gates), the 18 macro
gates of the SRAM wrappers, the 4 tree gates and the 14 register gates.

Power
-----

Power is judged on the testbench's workload run (three back-to-back
full-configuration reports, 68,102.4 ns) at TT, by the sign-off's power check on
the routed layout with the activity of the layout's own netlist. The check
charges each SRAM macro its Liberty power plus the 3 mW that the requirements
give for full access. The SRAMs have typical-only Liberty views, so every macro
figure below, and every saving that rests on one, is an estimate.

The check's ``macro_power_mw`` holds those full-access charges, 51.00 mW for the
17 macros, besides the macros' Liberty power. The cells' part is therefore
defined as ``power_mw`` less ``macro_power_mw``, which is the sum of the clock,
sequential and combinational groups. Release 2.0 must draw at most 100 mW, and
its cells' part must be at least 15% below release 1.3's, so at most 32.75 mW.
Both goals stand in ``signoff/csic.toml``.

.. table:: Power at TT on the workload run by group (mW)

   ===================  ===========  ========  =========  =======  ===========
   group                release 1.3  internal  switching  leakage  release 2.0
   ===================  ===========  ========  =========  =======  ===========
   clock                7.24         1.62      3.12       0.00     4.74
   sequential           16.15        10.27     2.24       0.07     12.58
   combinational        15.14        6.64      7.88       0.19     14.71
   macro (Liberty)      68.65        4.01      0.03       2.19     6.24
   full-access charges  51.00                                      51.00
   power_mw             158.19                                     89.27
   macro_power_mw       119.65                                     57.24
   cells' part          38.54                                      32.03
   ===================  ===========  ========  =========  =======  ===========

The internal, switching and leakage columns split release 2.0's total. Release
1.3's figures are run 51 on its own layout (the run record of the power
baseline), and release 2.0's are run 69, the release sign-off of commit
``bef5f87``. The cells' part is 16.9% below release 1.3's, and the power 43.6%
below. Of the macros' 6.24 mW, 2.19 mW is leakage.

.. table:: Cells' part by unit at TT on the workload run (mW)

   ==========================================  ===========  ===========
   unit                                        release 1.3  release 2.0
   ==========================================  ===========  ===========
   beam west arm                               10.06        9.21
   beam south arm                              9.56         8.87
   clock tree                                  6.98         4.41
   beam squarers                               3.63         3.35
   layout repair                               2.93         2.43
   transform                                   1.93         1.95
   beam rest                                   1.12         0.89
   ingress                                     0.47         0.31
   coefficient selection                       0.21         0.24
   packer                                      0.23         0.10
   egress                                      0.11         0.11
   beam selection                              1.26         0.05
   others (sequencer, stall, port buffers,     0.06         0.09
   reset synchronizers, SRAM clock gates)
   cells' part                                 38.54        32.03
   ==========================================  ===========  ===========

A cell named by the RTL hierarchy belongs to its unit, and a cell that
synthesis named goes to the units of the named cells that it drives. The clock
tree unit holds the tree's 840 buffers of both clocks. A clock gate counts with
its unit, except the 18 macro gates, which draw 0.03 mW together.

Each lever was measured by the same check on a routed layout before the next
was added:

.. table:: What each lever saved (power at TT on the workload run)

   =========================================  ====  ========  ===========  ===============================================
   lever                                      run   power_mw  cells' part  saving
   =========================================  ====  ========  ===========  ===============================================
   release 1.3                                51    158.19    38.54
   macro clock gates                          60    94.68     37.44        63.51 mW, of which 62.42 mW in the macros'
                                                                           Liberty power (an estimate) and 0.94 mW in
                                                                           the clock group
   tree gates                                 61    92.38     35.15        2.29 mW of the cells, 1.21 mW of it in beam
                                                                           selection; the deeper tree took back 0.25 mW
   macro gates raised up the tree             62    not run                skew at SS from 83.4 to 43.8 ps
   register gates and the unit regions        64    90.09     32.85        2.30 mW of the cells, 1.73 mW of it in the
                                                                           sequential group
   leaf slew target of 70 ps                  65    89.37     32.13        0.72 mW of the cells, 0.91 mW of it in the
                                                                           clock tree
   pins from release 1.3's table              67    90.26     33.03        none; the tree builder made 1,771 buffers
   tree skew limit of 50 ps (the release)     68    89.27     32.03        1.00 mW of the cells against run 67, 0.96 mW
                                                                           of it in the clock tree
   =========================================  ====  ========  ===========  ===============================================

The records of runs 60 to 65 are the run records of the macro clock gates, the
tree gates, the register gates and the clock tree slew. Run 64 holds the
register gates, the regions and the raise of run 62 in one layout, so the table
does not split their shares. The threshold flavours were not changed, because
the cells' leakage at TT is only about 0.2 mW. Release 2.0's figures are those
of run 69, the release sign-off, whose layout equals run 68's.

Power grid
----------

The block's supply pins are its M8 and M9 straps, and the grid below them is
the block's own. The static drop limit is 2% of the 0.7 V supply, 14 mV on each
rail, and it is shared between this block and its parent, because their drops
add. The sign-off measures the block's part from the M9 straps, taken as
ideal. The grid is designed for 10.5 mV at its worst point, so that at least
3.5 mV (0.5%) remain for the parent's grid.

Currents
~~~~~~~~

Each macro is taken at 3 mW at full access. The sign-off adds these 3 mW to
the power that the macro's Liberty view gives in the workload run, so the grid
is sized for the sum. The cells draw the rest of the workload's 160.2 mW at TT.
These are the figures of release 1.2, for which the grid was designed. Release
2.0 keeps the grid and draws 89.27 mW (see Power), about 3.4 mW a macro with
its charge and 32.0 mW in the cells. Its drop in the release sign-off (run
69) is 0.72% on VDD and 0.68% on VSS.

.. table:: Current on each rail

   ============================  ==================================  ===============
   load                          power                               current
   ============================  ==================================  ===============
   SRAM macro, each of 16        3.9 mW (Liberty) + 3 mW             9.9 mA
   egress FIFO macro             5.8 mW (Liberty) + 3 mW             12.6 mA
   standard cells                40.5 mW over 25,850 µm² of rows     2.2 µA per µm²
   whole block                   160.2 mW                            229 mA
   ============================  ==================================  ===============

The drop analysis draws a macro's current at the middle of each of its M4
supply pins, so the straps and vias over the middle of a small macro carry
10 to 13 mA. Between two M5 straps a cell rail carries a few µA.

Resistances
~~~~~~~~~~~

The resistances are the ASAP7 platform's layer and via values, which the
sign-off's drop analysis uses. M8 and M9, which the platform leaves without a
value, are taken at M7's sheet resistance. A via counts by its cuts, and a bar
cut counts as one.

.. table:: Wire resistance

   =======  ==========  ====================  ==========
   layer    Ω a square  wire                  Ω per µm
   =======  ==========  ====================  ==========
   M1       1.268       rail, 18 nm           70
   M2       0.832       rail, 18 nm           46
   M4       0.487       macro pin, 96 nm      5.1
   M5       0.463       strap, 120 nm         3.9
   M6       0.380       strap, 288 nm         1.32
   M7       0.401       strap, 544 nm         0.74
   M8, M9   0.401       strap, 1.6 µm         0.25
   =======  ==========  ====================  ==========

.. table:: Via resistance

   ==========  =======  ========================================  ============
   via         Ω a cut  array where straps cross                  Ω an array
   ==========  =======  ========================================  ============
   V1          17.2     along the whole M1 and M2 rail            under 0.1
   V2 to V4    17.2,    three, two and two cuts from an M2 rail   20
               11.8     up to an M5 strap
   V4          11.8     two cuts, M4 pin to a 120 nm M5 strap     5.9
   V5          11.8     two bar cuts, M5 to a 288 nm M6 strap     5.9
   V6          8.2      4 x 7 cuts, M6 to a 544 nm M7 strap       0.29
   V7          8.2      21 x 7 cuts, M7 to a 1.6 µm M8 strap      0.06
   V8          6.3      14 x 14 cuts, M8 to M9                    0.03
   ==========  =======  ========================================  ============

V4 and V5 are the weak links. The technology's via rule for a 288 nm M6 strap
makes bar cuts as long as the strap is wide, and a 120 nm M5 strap holds two of
them, so only the number of crossings lowers the resistance of V5.

Budget
~~~~~~

The 10.5 mV are shared out over the path from a cell rail or a macro pin up to
the M9 straps, and each segment is sized for its share at the worst macro.

.. table:: Drop budget on each rail

   ==========================  =======  ======================================================
   segment                     budget   sized by
   ==========================  =======  ======================================================
   M1 and M2 rails, V1 to V4   0.5 mV   M5 straps every 5.4 µm (0.1 mV for cells)
   M4 pin and V4               2.5 mV   M5 straps near the middle of each macro pin
   M5 straps and V5            3 mV     crossings of M5 and M6 straps over each macro
   M6 straps and V6            3 mV     distance along M6 to an M7 strap
   M7 straps and V7            1.5 mV   distance along M7 to an M8 strap
   M8 straps and V8            0.5 mV   distance along M8 to an M9 strap
   total                       10.5 mV
   ==========================  =======  ======================================================

The core grid has M5 and M6 straps every 5.4 µm, joined where they cross, M7
straps every 10.8 µm under every other M9 strap, and M8 and M9 straps of 1.6 µm
every 5.4 µm. Each pitch is for one net, and the other net's strap stands beside
it. M8 and M9 carry no signals, so their pitch costs no tracks, and at 5.4 µm no
point lies more than 2.7 µm along M7 from an M8 strap or along M8 from an M9
strap. Cells away from the macros draw so little that they drop under 2 mV.

Each macro has a grid of its own, whose M5 straps of 120 nm cross the M4 pins.
One pair of them straddles the macro's middle. A strap 0.24 µm from the
middle of a FIFO pin costs 1.2 Ω of M4 and 5.9 Ω of V4, and the farther straps
of the same net take their part of the pin's current in parallel. The V5
crossings that a macro needs are its current times 5.9 Ω over the 3 mV of its
segment. The macro's area decides the rest:

- A macro of 117 µm² or more (twice the 5.4 x 10.8 µm mesh of the core M6 and
  M7 straps) gets M5 straps every 2.16 µm, joined to the core M6 straps. Its M6 straps run up to
  5.4 µm to a core M7 strap, about 3 mV for a 128x64 bank.
- A smaller macro covers, on average, fewer than two crossings of the core M6
  and M7 straps of each net, through which its whole current would climb. The
  egress FIFO (6.08 x 16.8 µm) and the twiddle memory (14.63 x 6.0 µm) get M5
  straps every 0.96 µm, kept 0.4 µm off the sides where their signal pins are,
  and M6 straps of 288 nm and M7 straps of 544 nm every 2.16 µm, joined up to
  the core M8 straps. The core M5 to M7 straps stop at the edge of their grid.

.. table:: Macro grids by design

   ==================  =======  ===========  ========  =========  ==========  =======
   macro               current  pin current  M5 pairs  V5         M4 and V4   V5
                                                       crossings
   ==================  =======  ===========  ========  =========  ==========  =======
   egress FIFO         12.6 mA  1.15 mA      5         35         2.5 mV      2.1 mV
   twiddle memory      9.9 mA   1.24 mA      13        39         1.6 mV      1.5 mV
   fakeram7_128x64     9.9 mA   0.35 mA      8         28         0.9 mV      2.1 mV
   fakeram7_256x32     9.9 mA   0.18 mA      4         24         0.7 mV      2.4 mV
   fakeram_256x64      9.9 mA   0.18 mA      8         56         0.5 mV      1.0 mV
   ==================  =======  ===========  ========  =========  ==========  =======

Crossings are counted for the net with fewer of them.

Notch edges
~~~~~~~~~~~

The M8 and M9 straps stop 1 µm short of the notch's routing blockage, which is
their spacing rule. The report pins on the south arm's notch edge are on M5,
and a core M5 strap that meets one stops short of the top two rails. The pins
therefore skip the slots over the core M5 straps, and every strap reaches the
notch edge. At a pitch of 10.8 µm, the VDD M8 strap nearest that edge fell
across it and was dropped, which left the top 9.6 µm of the south arm, where the
FIFO and the egress logic stand, without a VDD M8 strap. At 5.4 µm a strap of
each net lies within 5 µm of both notch edges.

RTL freeze
----------

The RTL was frozen at commit ``062f5f1``, and the outline with it. The routed
layout of that RTL missed setup at SS by 33 ps, so six stages were split
afterwards (see Sizes and margins), each commit naming the timing report lines
that asked for it. The outline stayed as it was. With these changes the bench
passes every run, its coverage is 99.4% of lines and 95.6% of branches, and the
bench catches 27 of 30 drawn mutants and 18 of 20 in control logic. A later
change to the RTL needs a reason from a timing or sign-off report, a review
finding or a failing test, and goes through the same review.

Release 1.3 ECO
---------------

Release 1.3 added the twiddle length check (see Ingress) to the signed-off
layout of release 1.2 as an ECO. Both releases rebuild from commit ``3a26258``,
in which release 1.2's RTL, testbench, model and scripts stand as they were
signed off, and the change to the RTL, the model, the testbench and the case
generator is one patch under ``eco/``. ``make`` in that commit applies the
patch to a copy of the sources in the build folder, where the patched model
writes the vectors that the patched testbench checks. Later commits hold the
check in the main sources, and the patch, the ECO's scripts and its sign-off
configuration are gone from them.

The ECO is a scripted set of stages on release 1.2's routed database:

#. Synthesize the patched copy with release 1.2's settings, except that the
   new flops keep their hold multiplexers.
#. Copy the fan-in cones of the registers whose logic changed into the
   database, and remove the gates that no longer drive anything.
#. Take the fillers and decaps out of a window beside the ingress.
#. Place the new cells in the window, with every other cell locked.
#. Fill the window again.
#. Route again only the nets that the change touched.
#. Stream the GDS.

The new flops are scan flops on an existing chain. They hold their value
through a multiplexer in front of the D input, because a new clock gate would
change the clock tree, and they hang on an ungated leaf of the existing tree.
The stall reaches them through the multiplexer's select.

The ECO layout has a sign-off configuration of its own with the same limits as
release 1.2. Its frozen table checks that the ports, pins, pin order, outline,
placement and clock tree are those of release 1.2's routed database. The
except list names the new flops and the removed gates, with the reason. It does
not name the window's fillers and decaps, because the placement item does not
count fill cells and a name that matches no change fails the check. The ECO
writes them to ``build/eco1/window.fill``. The ECO sets its own goals on the
cells added, removed and moved and on the nets routed again. Core skew, the
slack of the stall-driven enables and hold at FF are measured again on the ECO
layout.

This ECO is not the flow's ``eco`` stage, which repairs timing on the routed
layout of every build, release 1.2's included.

Release 2.0
-----------

Release 2.0 is a new base layout, built by the whole flow from the main
sources, which hold release 1.3's twiddle length check. Its function is release
1.3's bit for bit, and the locked testbench passes all twelve runs with
report_cycles 31,808. It recovers power by the levers of the Power section:
a clock gate for every SRAM macro, four tree gates, 14 register gates, unit
regions that follow the data flow, and a leaf slew target of 70 ps. The reset
synchronizers' bypass is built from an inverter and an AO22, so the reset
bound ends at the synchronizers (see the integration notes, Timing
exceptions).

The outline, the ports, the pin sides and spans, the clocks, the modes and the
port budgets are those of release 1.3. So are the pin positions and the pin
order: the floorplan places every signal pin from a table of release 1.3's
layout (``flow/pin_table.tcl``, written by ``scripts/pin_table.py``), because the
pin placer orders the west and south pins by the netlist and had moved 76 of
the 158 pins once the gates were added.

Release 3.0 speed grades
------------------------

Release 3.0 adds a faster speed grade, ``csic_fast``, as a second layout of
the same sources. It is a drop-in replacement for the base part ``csic``: the
outline, ports, pin positions, pin order, pin layers, function, port logic and
port budgets are the base part's, so a parent can take either layout. Only the
core clock's period and the layout differ.

.. table:: Speed grades

   ===========================  ==========================  ==============================
   item                         ``csic``                    ``csic_fast``
   ===========================  ==========================  ==============================
   clk_core in func             709 ps (1.41 GHz)           666 ps (1.50 GHz)
   core scan ports in func      30% of 709 ps               30% of 666 ps
   clk_fab, scan shift          1,428 ps, 10 ns             the same
   full-access charge a macro   3.0 mW                      3.2 mW
   power at TT, workload run    at most 100 mW              at most 100 mW
   cells' part of the power     at most 32.75 mW            at most 35.8 mW
   constraints                  ``constraints/func.sdc``    ``constraints/func_fast.sdc``
   sign-off configuration       ``signoff/csic.toml``       ``signoff/csic_fast.toml``
   build folder                 ``build/csic``              ``build/csic_fast``
   ===========================  ==========================  ==============================

Every other target holds for both grades: setup and hold at SS, TT and FF
with 5% on-chip variation, 21 ps setup and 8 ps hold uncertainty, the port
budgets in picoseconds (300 ps for ``ev_*`` and ``slot_hold``, 500 ps for
``rpt_*``), core skew at most 60 ps with the macro clock pins, SLVT at most
35% of the cells, a starting utilization of 62% (+/- 1.5%) in the same L,
routing on M1 to M7, IR drop at most 2% a rail, the full report in at most
32,000 cycles, the broadcast within five cycles and the stall one cycle after
its cause.

An access takes the same energy at either period and comes more often at
666 ps, so the fast grade charges each macro 3 mW scaled by 709/666, that is
3.2 mW. Its cells' goal is the base part's 32.03 mW scaled the same way
(34.10 mW) plus 5% for the upsized and SLVT cells that the shorter period
needs, which gives 35.8 mW.

Both grades lay out the base part's synthesized netlist, aimed at 709 ps, so
that they start placement at the same utilization. The fast grade's
constraints are derived from the base part's by ``make grade-files``
(``scripts/grade_files.py``), which changes the core period and the core scan
budgets and nothing else, and the same script writes its design description
``design_fast.json``. The grade selects one block of flow settings at the end
of ``flow/settings.tcl``. The base part leaves that block's levers off, so its
layout follows from its netlist and the common settings alone (release 2.0's
layout in release 3.0, a new one in release 3.1, whose RTL changed).

The fast grade's block turns on two levers:

- The short paths from the ingress ports take their hold delay on their own
  branches, ahead of the skid buffer's muxes, before the tree stage's hold
  repair. The repair would buffer them at the skid buffer's D pins and on
  ``ev_valid``'s trunk, where the enable and ready paths pay it too.
- The routed layout's late clock drivers are sized up, and early macro gates
  sized down, while the core clock's spread at SS exceeds 54 ps.
