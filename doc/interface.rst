===================================
Jalori-ULC interface specification
===================================

``ulc_top`` takes antenna samples from the front end and sends beams back
to it on two streams, and it takes configuration packets and returns answers
on two more. All of them are
synchronous to ``clk``, and every output is driven straight from a flip-flop.
The beam values, the cycle budget, the admission rules and the generator's
restarts are given in the Jalori-ULC specification.

Top ports
=========

Budgets are the input or output delay in mode func, counted from the mean
clock arrival at the registers. In mode shift every port has 3.0 ns.

=====================  =====  =====  =======  ===============================================
port                   dir    width  budget   meaning
=====================  =====  =====  =======  ===============================================
``clk``                in     1               943 ps in func, 10 ns in shift
``rst_n``              in     1      470 ps   synchronous reset, active low (section Reset)
``ant_valid``          in     1      330 ps   a beat is offered
``ant_ready``          out    1      330 ps   the block accepts the beat, registered
``ant_data``           in     192    330 ps   one column of both polarizations
``ant_sym``            in     1      330 ps   beat 0 of the first subcarrier of a symbol
                                              (PRB 0)
``ant_prb``            in     1      330 ps   beat 0 of the first subcarrier of a PRB
``beam_valid``         out    1      330 ps   a beam beat is offered
``beam_ready``         in     1      330 ps   the front end accepts the beat
``beam_data``          out    64     330 ps   beam d of both polarizations
``beam_sym``           out    1      330 ps   beat 0 of a subcarrier whose input beat 0
                                              had ``ant_sym``
``beam_prb``           out    1      330 ps   beat 0 of a subcarrier that began a PRB
``cfg_valid``          in     1      470 ps   configuration packets, AXI4-Stream
``cfg_ready``          out    1      470 ps
``cfg_data``           in     32     470 ps
``cfg_last``           in     1      470 ps   last word of a packet
``rsp_valid``          out    1      470 ps   answers, AXI4-Stream
``rsp_ready``          in     1      470 ps
``rsp_data``           out    32     470 ps
``rsp_last``           out    1      470 ps   last word of an answer
``scan_en``            in     1      330 ps   0 in func, 1 in shift, drives SE of every
                                              clock gate
``scan_in``            in     20     330 ps   chain k (0 to 15) through tile k's four
                                              chains, 16 to 19 the top's own flops
``scan_out``           out    20     330 ps   chain outputs, bits 19 to 16 tied low until
                                              stitched
=====================  =====  =====  =======  ===============================================

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output is loaded
with 10 fF. The pins lie on the south edge in the order given in the
Jalori-ULC specification, section Floorplan.

On all four streams a transfer happens at an edge where valid and ready are
both high. The block holds ``beam_valid`` and ``rsp_valid`` with their data
until the transfer, and expects the same of the front end and the
configuration master.

Edges
-----

Edge k ends cycle k - 1, and cycle k begins at edge k. A register that takes
a new value at edge X holds it from cycle X on, and a register that samples
at edge X takes the value held in cycle X - 1. Every timing rule in this
document names an edge relative to one of these port events:

=======  ==================================================================
name     edge
=======  ==================================================================
A        the edge that transfers the completing beat (beat 7) of an admitted
         subcarrier, called its admission
T        the edge that transfers a beat with ``ant_sym``
L        the edge that transfers the last word of a configuration packet
W        the edge at which a REG_WRITE takes effect (section Effect points)
=======  ==================================================================

Antenna input
=============

Beat format
-----------

A subcarrier is 8 beats, and beat b carries column b of both polarizations.
Antenna port ``p = 32*pol + 4*col + row`` therefore travels in beat col at
bit offset ``96*pol + 24*row``.

===========================  ============================
bits of ``ant_data``         contents
===========================  ============================
``[24m+11:24m]``             pol 0, row m, I (m = 0 to 3)
``[24m+23:24m+12]``          pol 0, row m, Q
``[96+24m+11:96+24m]``       pol 1, row m, I
``[96+24m+23:96+24m+12]``    pol 1, row m, Q
===========================  ============================

Samples are 12-bit signed. ``ant_sym`` and ``ant_prb`` are read only on
transferred beats.

Alignment and markers
---------------------

After reset and after every enable (CTRL.enable written from 0 to 1)
ingress is not aligned. It accepts every beat and discards it without
counting anything, until the first beat with ``ant_sym``. That beat is
beat 0 of the first subcarrier of PRB 0, and STATUS[3] is set.

Once aligned, ingress counts beats 0 to 7 and applies these rules:

- A beat with ``ant_sym`` is always beat 0 of a new subcarrier that starts a
  symbol. If the count was not 0, the partial subcarrier is dropped and
  ALIGN_ERRORS counts 1.
- A beat with ``ant_prb`` and without ``ant_sym`` whose count is not 0
  counts ALIGN_ERRORS once. The marker is ignored and the beat is used as
  data.
- A subcarrier begins a PRB when its beat 0 has ``ant_prb`` or ``ant_sym``.
  Its PRB index is 0 if beat 0 had ``ant_sym``, and otherwise one more than
  the previous PRB's, modulo 273.
- When a subcarrier that begins a PRB is admitted, PRB_ERRORS counts 1 if
  the PRB that it ends held other than 12 admitted subcarriers. Reset and
  enable clear the PRB count, so the first such admission after either ends
  no PRB and counts nothing. A PRB cut short by ``ant_sym`` is judged like
  any other.
- SUBCARRIERS counts 1 for each admitted subcarrier.

A partial subcarrier that a disable leaves behind is dropped without a
count, because the next enable makes ingress unaligned before any beat can
be transferred.

The prepared PRB is 0 after an enable. An admission at edge A of a
subcarrier that begins PRB n makes it (n + 1) mod 273 from edge A + 1. An
``ant_sym`` transferred at edge T is judged against the prepared PRB as it
stands after edge T. If that is not 0, SYM_ERRORS counts once and the weight
preparation restarts at PRB 0, as set out in the Jalori-ULC specification,
section Restarts. The prepared PRB is then 0 again, and the subcarrier
waits for PRB 0's weights.

Acceptance
----------

``ant_ready`` is low during reset and while the block is disabled. While the
block is enabled and not aligned it is high. Once aligned, beats 0 to 6 are
accepted freely, and beat 7 is accepted under the rules of the Jalori-ULC
specification, section Admission. The beat offered after seven beats of a
subcarrier waits under the rules for beat 7 whatever its markers; one with
``ant_sym`` is then taken as beat 0 and drops the partial subcarrier with
its ALIGN_ERRORS count. With ``beam_ready`` high and markers in order,
``ant_ready`` never falls in steady state with LANES = 4, which gives 8
cycles a subcarrier through PRB changes. With LANES = 3, rule (c) holds
beat 7 until 11 edges after the previous admission, so ``ant_ready`` is low
for three cycles of every subcarrier offered back to back, which gives 11
cycles a subcarrier. The first subcarrier
after an enable applied at edge W waits for PRB 0's weights and is admitted
at edge W + 73 at the earliest.

Beam output
===========

Every admitted subcarrier leaves as 8 beats in order, beat d carrying beam d
of both polarizations (beam indices d and ``8 + d``). Subcarriers leave in
the order in which they were admitted.

======================  =====================
bits of ``beam_data``   contents
======================  =====================
``[15:0]``              pol 0, beam d, I
``[31:16]``             pol 0, beam d, Q
``[47:32]``             pol 1, beam d, I
``[63:48]``             pol 1, beam d, Q
======================  =====================

The values are ``y(pol, d)`` of the Jalori-ULC specification, section
Function and formats, with the SHIFT value that belongs to the subcarrier's
symbol (section Effect points). The two builds of release 1.3 (as of
release 1.2) differ in one value only:

===============================  ==========================================
build                            a beam that rounds to -32,768 or below
===============================  ==========================================
base (``build/ulc_top``)          leaves as -32,768 (0x8000)
ECO (``build/ulc_top_eco``)       leaves as -32,767 (0x8001)
===============================  ==========================================

Every other value, the positive bound of 32,767, the rounding, SHIFT, the
latency, the throughput, the ports and the registers are the same in both.
A beam at SHIFT 12 never reaches -32,768, so the builds agree there. ``beam_sym`` and ``beam_prb`` are high
only on beat 0 and mark the subcarrier as its input beat 0 did. With
``ant_sym`` on beat 0, both are high. ``beam_valid`` may fall between beats,
for example with LANES = 3 or when the FIFO is empty, and the latency bound
holds while ``beam_ready`` is high. Beam d of a subcarrier admitted at edge
A is offered from edge A + 15 + b(d) (Jalori-ULC specification, section
Cycle budget), or from the edge that transfers the previous beam if that is
later, so ``beam_valid`` never falls while a beam is waiting.

Configuration
=============

Packets
-------

A packet is a header word followed by its data words and ends at the word
with ``cfg_last``. The header holds the opcode in bits [31:28] and the
address in bits [15:0]. Bits [27:16] must be 0.

======  ============  =====  ==========================  ===============================
opcode  name          words  data                        address
======  ============  =====  ==========================  ===============================
0x1     REG_WRITE     2      register value              register index
0x2     REG_READ      1                                  register index
0x3     TABLE_WRITE   3      bits [31:0], then bits      word address 0 to 2047
                             [38:32] in [6:0]
0x4     TABLE_READ    1                                  word address 0 to 2047
======  ============  =====  ==========================  ===============================

In the second data word of a TABLE_WRITE, bits above [6:0] are ignored.

The block checks a packet in this order, and the first check that fails sets
the status:

#. An unknown opcode gives BAD_OPCODE. The packet is consumed up to
   ``cfg_last``.
#. A length other than the opcode's gives BAD_LENGTH.
#. Bits [27:16] not zero, a register index above 7 or a table address above
   2047 give BAD_ADDRESS.
#. A REG_WRITE to STATUS, or a REG_WRITE to SHIFT whose whole 32-bit data
   word is above 12, gives BAD_VALUE. A SHIFT value of 0x10 is therefore
   refused, although its field bits [3:0] are 0.
#. A TABLE_WRITE to the table in use while the block is enabled gives
   TABLE_IN_USE. This check is made in the cycle in which the SRAM access is
   granted (section Answers), against the table in use and CTRL.enable in
   that cycle.

A packet with any status other than OK does nothing. In a REG_WRITE to
CTRL, TABLE_SELECT or a counter, bits of the value outside the register's
fields are ignored.

Answers
-------

Every packet gets one answer. The answer header holds the opcode received in
bits [31:28], the status in [27:24], 0 in [23:16] and the address received
in [15:0]. A REG_READ with status OK adds the register value, with unused
bits 0. A TABLE_READ with status OK adds bits [31:0] of the word, then
``{25'b0, bits[38:32]}``. ``rsp_last`` marks the final word.

======  ==============  ====================================================
status  name            meaning
======  ==============  ====================================================
0       OK              done
1       BAD_OPCODE      opcode not in the table above
2       BAD_LENGTH      packet length differs from the opcode's
3       BAD_ADDRESS     reserved header bits set, or address out of range
4       BAD_VALUE       write to a read-only register, or SHIFT above 12
5       TABLE_IN_USE    table write to the table in use while enabled,
                        nothing written
======  ==============  ====================================================

The block takes one packet at a time. ``cfg_ready`` falls at edge L, the edge
that transfers the packet's last word, and rises again at the edge that
transfers the answer's last word, so the next packet's first word can be
transferred one edge later. At any other time out of reset it is high.

The answer header is offered from these edges:

================================================  ==========================
packet                                            header offered from edge
================================================  ==========================
REG_WRITE, REG_READ, and any packet not OK        L + 4
TABLE_WRITE with status OK or TABLE_IN_USE        G + 3
TABLE_READ with status OK                         G + 5
================================================  ==========================

G is the grant cycle, the first cycle from L + 3 on in which the generator
does not read the SRAM (section Effect points, table reads). A table
packet's header therefore comes at L + 6 or L + 8 when it does not wait.
After every word transferred on ``rsp``, ``rsp_valid`` is low for exactly
one cycle before the next word of the answer is offered, so with
``rsp_ready`` high an answer leaves one word every second cycle.

Effect points
-------------

A REG_WRITE takes effect at edge W = L + 3, the edge before its answer
header is offered. A REG_READ returns the value that the register holds in
cycle L + 1, so it sees every change made at edge L + 1 or earlier and none
made later. The block samples or changes its registers at these edges:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - edge
   * - SHIFT, used by a symbol
     - Ingress samples SHIFT at edge A + 1, where A is the admission of the
       symbol's first subcarrier (the one with ``ant_sym``). The symbol
       therefore uses a write with W at or before A (L at or before A - 3).
       Every later subcarrier of the symbol carries that value to egress.
   * - start of a preparation
     - Edge X + 3 after its event X, which is the W of an enable, the
       admission A of a subcarrier that begins a PRB while the block is
       enabled, or the edge T of an unexpected ``ant_sym``. PRB 0 starts
       after an enable, after the admission that begins PRB 272 and after
       an unexpected ``ant_sym``. The enable at the event's edge decides:
       an event at W - 1 or earlier of a disable still starts at X + 3 (a
       PRB 0 start then sets STATUS[0] from TABLE_SELECT, up to edge
       W + 2), and an event at W or later starts nothing (an unexpected
       ``ant_sym`` there still counts in SYM_ERRORS and makes the prepared
       PRB 0).
   * - table reads
     - The generator reads the SRAM in cycles X + 3 and X + 4 of every
       preparation. A later start replaces the preparation, together with
       any of its reads from the later start edge on.
   * - TABLE_SELECT, used by a start of PRB 0
     - Sampled at the start edge, so a write with W at or before the start
       edge less one is used, and a write with W at the start edge or later
       is not.
   * - STATUS[0], table in use
     - Changes at the start edge of PRB 0, and only if TABLE_SELECT names the
       other table.
   * - STATUS[1], enable
     - Changes at W of the CTRL write.
   * - STATUS[2], weights ready
     - Falls at X + 1 and rises at X + 71 once the preparation has run, where
       X is an enable or disable (W), an admission that begins a PRB (A) or
       an unexpected ``ant_sym`` (T). It stays 0 after a disable.
   * - STATUS[3], aligned
     - Set at the edge T of the first ``ant_sym`` after reset or enable.
       Cleared at W + 1 by an enable and by reset, and by nothing else.
   * - SYM_ERRORS, PRB_ERRORS, ALIGN_ERRORS, SUBCARRIERS
     - An event counts at E + 2, where E is the edge that transfers the
       beat that causes it (the ``ant_sym`` beat, the completing beat of the
       admission that ends the PRB, the misplaced beat, or the completing
       beat of the admission).
   * - counter clear
     - At W. An event that would count at the same edge is lost, so the
       counter is 0 after W and then counts the events whose E is W - 1 or
       later.
   * - TABLE_WRITE
     - Judged for TABLE_IN_USE in cycle G and written into the SRAM at
       edge G + 2. A generator read in cycle G + 1 or later sees the new
       word.

The timed cases follow from this table. For example, a TABLE_SELECT write
whose answer header is offered at edge T is used by the restart of an
unexpected ``ant_sym`` at T, while one whose last word is transferred at T
takes effect at T + 3, the start edge itself, and is not.

Examples
--------

===================================  ==============================  ==================================
action                               packet                          answer
===================================  ==============================  ==================================
set SHIFT to 6                       ``0x10000001 0x00000006``       ``0x10000001``
set SHIFT to 13                      ``0x10000001 0x0000000D``       ``0x14000001``
read STATUS                          ``0x20000003``                  ``0x20000003``, value
write table 1, PRB 5, half 1         ``0x3000040B``, bits [31:0],    ``0x3000040B``, or ``0x3500040B``
(word 1035)                          bits [38:32]                    while table 1 is in use
REG_READ with a data word            ``0x20000001``, any word        ``0x22000001``
===================================  ==============================  ==================================

In a table word, directions ``4*half`` to ``4*half + 2`` and bits [4:0] of
direction ``4*half + 3`` lie in the first data word. Bits [3:0] of the second
word carry bits [8:5] of direction ``4*half + 3``, and bits [6:4] carry the
spare bits [38:36]. The table layout is given in the Jalori-ULC
specification, section Index table.

Registers
=========

Every register resets to 0 and unused bits read 0.

=====  ==============  ======  ======  ==================================================
index  name            access  bits    meaning
=====  ==============  ======  ======  ==================================================
0      CTRL            rw      [0]     enable
1      SHIFT           rw      [3:0]   beam shift s, 0 to 12
2      TABLE_SELECT    rw      [0]     table for the next PRB 0 that the generator starts
3      STATUS          ro      [3:0]   [0] table in use, [1] enabled, [2] weights ready,
                                       [3] aligned
4      SYM_ERRORS      rw      [15:0]  ``ant_sym`` accepted while the prepared PRB was
                                       not 0
5      PRB_ERRORS      rw      [15:0]  PRBs with other than 12 subcarriers
6      ALIGN_ERRORS    rw      [15:0]  partial subcarriers dropped, and ``ant_prb`` off
                                       beat 0
7      SUBCARRIERS     rw      [15:0]  subcarriers admitted
=====  ==============  ======  ======  ==================================================

A write of any value to a counter (indices 4 to 7) clears it. The error
counters (4 to 6) saturate at 0xFFFF, and SUBCARRIERS wraps to 0.

The STATUS bits are:

- [0] the table in use. It changes only when the generator starts PRB 0 from
  TABLE_SELECT, and from then on the other table may be rewritten.
- [1] CTRL.enable.
- [2] the ingress copy of the generator's ready report for the prepared PRB.
  It is 0 while a preparation runs and while the block is disabled.
- [3] set when ingress accepts the first ``ant_sym`` after reset or enable.

Reset
=====

Let edge E be the first and edge F the last edge that samples ``rst_n`` low.
One edge is enough for a full reset.

============================  ==================  ==================================
port                          from edge E         after reset
============================  ==================  ==================================
``ant_ready``                 low                 low until CTRL.enable is written 1
``beam_valid``                low                 low until a subcarrier admitted
                                                  after reset reaches the port
``cfg_ready``                 low to cycle F + 2  high from cycle F + 3, so the first
                                                  word transfers at edge F + 4 at the
                                                  earliest
``rsp_valid``                 low                 low until the first answer
data and markers              no meaning          meaningful only with their valid
============================  ==================  ==================================

Every register reads 0 after reset, and the index table keeps its contents.
The control of the top and of the tiles leaves reset (Jalori-ULC
specification, section Reset) before any configuration write can take
effect, which is at edge F + 8 at the earliest. A transfer offered in the
first cycle after reset waits for its ready, and is then handled like any
other.

Requests that meet
==================

Where two requests meet on one address or resource, the outcome is as
follows. Edges are named as in section Edges and section Effect points.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - configuration access and generator read of the SRAM in one cycle
     - The generator goes first and the access takes the next cycle in which
       the generator does not read (section Effect points, table reads). A
       preparation reads in two consecutive cycles. An unexpected
       ``ant_sym`` one edge after an admission A that begins a PRB makes
       them three (A + 3 to A + 5), and one two edges after it makes them
       four (A + 3 to A + 6). The access therefore waits at most 4 cycles,
       and a table packet's header comes at L + 10 (TABLE_WRITE) or L + 12
       (TABLE_READ) at the latest. The data written or read, and the
       status, are the same as without the collision.
   * - TABLE_WRITE to the table in use
     - Refused with TABLE_IN_USE while the block is enabled, nothing
       written. The table is address bit 10, so the words beyond PRB 272
       (546 to 1023, or 1570 to 2047) are refused with their table. While
       disabled, every word can be written.
   * - TABLE_WRITE to the table that a start of PRB 0 is about to use
     - X is the start's event (section Effect points). The write is judged
       against STATUS[0] in cycle G. A write granted in cycle X + 2
       or earlier is written at G + 2, and the start's reads (cycles X + 3
       and X + 4, which reach the SRAM two edges later) see the new word. A
       write granted from cycle X + 3 on is refused.
   * - TABLE_WRITE to the table that a start of PRB 0 is about to leave
     - Refused while granted in cycle X + 2 or earlier, and written from
       cycle X + 3 on. A write whose last word is transferred at X waits
       for the start's reads and is granted in cycle X + 5.
   * - TABLE_WRITE to the table not in use
     - Written, also when TABLE_SELECT names that table.
   * - TABLE_READ of any word
     - Allowed at any time, and returns the stored word.
   * - two packets on one register or table word
     - Packets are taken one at a time, so a read after a write returns the
       written value.
   * - register read in the cycle of a change
     - The read returns the value held in cycle L + 1.
   * - SHIFT write in traffic
     - Each symbol uses the value sampled at A + 1 of its first subcarrier.
       Symbols already admitted keep their value to egress.
   * - TABLE_SELECT write in traffic
     - Used by the next start of PRB 0 that samples it (section Effect
       points), and not before.
   * - counter write in traffic
     - The counter is 0 after W, and events after W count from 0.
   * - counter event at edge W
     - The write wins. The counter is 0 after W and the event is not
       counted.
   * - CTRL.enable written 1 while 0
     - Ingress becomes unaligned at W + 1, and ``ant_ready`` is high from
       cycle W + 1. Beats are discarded up to the first ``ant_sym``. The
       generator starts PRB 0 of TABLE_SELECT at W + 3.
   * - CTRL.enable written 0 while 1
     - ``ant_ready`` is low from cycle W + 1, so no beat transfers after
       edge W + 1. Beats transferred up to that edge are handled as before
       the write. A subcarrier whose last beat was admitted is computed and
       leaves normally, and a partial subcarrier is dropped. An admission at
       W or W + 1 that begins a PRB starts no preparation. The generator's
       work is dropped, and STATUS[2] reads 0.
   * - CTRL written with its current value
     - Nothing changes, and no preparation restarts.
   * - admission that begins a PRB and the preparation of its weights
     - The completing beat waits (Jalori-ULC specification, section
       Admission, rule d) until the ready copy is set, which is at X + 71
       for a preparation started by X. It is admitted at X + 73 at the
       earliest, and at X + 73 when it has been offered since and waits for
       nothing else. The swap then reads the bank just prepared, and the
       generator's next writes go to the other bank.
   * - unexpected ``ant_sym`` and the swap before it
     - The ``ant_sym`` at T is judged against the prepared PRB after T, so
       one that follows a swap to PRB n is judged against n + 1. The
       restart replaces the preparation that the swap started and prepares
       PRB 0 into the same idle bank. Subcarriers already admitted keep the
       bank that their compute start named.
   * - ``ant_sym`` while the prepared PRB is 0
     - Normal, no error, also while PRB 0 is still being prepared.
   * - ``beam_ready`` low across a PRB change
     - Beams wait in the output FIFO, and admission waits by rule (b) of the
       Jalori-ULC specification, section Admission. The weights are chosen
       at admission, so every beam keeps its value however long it waits.
   * - transfer at the first edge of a reset
     - ``ant_ready`` and ``cfg_ready`` are registers, so a beat or a
       configuration word can be transferred at edge E itself. It is
       discarded with everything else in flight.
   * - reset during a packet
     - The packet is lost and gets no answer unless its answer header was
       transferred at edge E or earlier. This holds also for a packet whose
       last word came before E. The first word transferred after reset is
       parsed as a header, so the master must start a new packet.
   * - reset during an answer
     - Answer words transferred at edge E or earlier have left, and no
       further word of that answer is offered. ``rsp_valid`` is low from E.
   * - reset and a TABLE_WRITE
     - The word is written if the write's grant cycle G is at or before E,
       and keeps its old contents otherwise. Without a wait, G is L + 3.
   * - reset during traffic
     - Everything in flight is discarded, and no beam leaves for it.
   * - ``scan_en`` high during traffic
     - ``scan_en`` opens every clock gate, and in the netlist it loads every
       flop from its chain, so the weights, samples, FIFO entries and all
       control state are lost. The SRAM's enable and write pins are driven
       by scan flops, so a shift can also write any word of the index
       table. Transfers while ``scan_en`` is high, and all port values until
       the next reset, have no meaning. After a shift the block must be
       reset and the index table written again.

Tile ports
==========

``ulc_tile`` is placed 16 times as ``u_tile_p{pol}_c{col}`` (for example
``u_tile_p0_c3``), and tile k is ``8*pol + col``. Every tile output comes
straight from a flip-flop. Every input goes into flip-flops through one or
two gates at most (an enable, the lane select of ``wgt_valid[1]`` or a
synchronous reset). ``rst_n`` and ``wgt_abort`` also reach the 16 bank
clock-gate enables through one AND gate, so that no pending write lands at
the edge that samples them. Every port has 550 ps of input or output delay in func
(derived in the Jalori-ULC specification, section Tile port budgets) and
3.0 ns in shift.

===============  ====  =====  ==========================================================
port             dir   width  meaning
===============  ====  =====  ==========================================================
``clk``          in    1
``rst_n``        in    1      synchronous, active low, the top's own registered copy for
                              this tile
``smp_capture``  in    1      at an edge where it is high, the capture register takes
                              ``smp_data``
``smp_data``     in    96     4 rows of 24 bits, laid out as one half of ``ant_data``
``cmp_start``    in    1      at an edge S where it is high, the compute register takes
                              the capture register's value from before S, and one
                              subcarrier's compute starts
``cmp_bank``     in    1      the bank that the compute started at S reads
``wgt_valid``    in    2      bit l is high when a column phasor for this tile is on lane l
``wgt_dir``      in    4      lane l in ``[2l+1:2l]``, direction ``4*l + wgt_dir``
``wgt_data``     in    64     lane l in ``[32l+31:32l]`` as
                              ``{v[3:0], C.im[13:0], C.re[13:0]}``
``wgt_bank``     in    1      the bank that the current preparation writes, constant
                              during it
``wgt_abort``    in    1      drop every row step and bank write still pending from
                              earlier phasors
``psum_data``    out   50     ``[24:0]`` P.re, ``[49:25]`` P.im
``scan_en``      in    1      0 in func, drives SE of the tile's clock gates
``scan_in``      in    4      chain inputs, unread in the RTL until stitched
``scan_out``     out   4      chain outputs, tied low in the RTL until stitched
===============  ====  =====  ==========================================================

Compute
-------

If ``cmp_start`` is sampled high at edge S, ``psum_data`` carries beam d from
edge ``S + 4 + beam_done_cycle(d)`` for exactly one cycle, so with LANES = 4
beams 0 to 7 appear from S + 4 to S + 11. In other cycles ``psum_data`` has
no meaning. The compute reads bank ``cmp_bank`` only in the cycles from S to
``S + SUBCARRIER_CYCLES - 1``, and needs the compute register no longer than
that. The top never asserts ``cmp_start`` again before
``S + SUBCARRIER_CYCLES``. A second start inside that window would reload
the compute register and the lane control, and the beams of both computes
would have no meaning.

The capture register may be written again from edge S on, S included,
because the compute register takes the value from before S. At full rate
the top does so for column 0, whose next beat reaches the tile at S.

Weight preparation
------------------

For each tile, the top delivers the 8 direction phasors of one preparation on
8 consecutive cycles in direction order, 0 to 3 on lane 0 and then 4 to 7 on
lane 1, and never on both lanes in one cycle. The tile writes ``W(0)`` to
``W(3)`` of every direction as Q1.9 weights into bank ``wgt_bank``, taking
``R = ROM[(2*v) mod 32]`` from the v bits on the lane. A direction whose
phasor is sampled at edge P is written at edges P + 1, P + 4, P + 12 and
P + 20, and the top relies only on the last write landing by edge
``P + TILE_STEP_CYCLES`` (P + 24). Each direction's four words form a shift
chain in the bank, so every preparation writes all four.

The top never sends ``wgt_valid`` for a bank while a compute that reads it is
in its window, and never starts a compute on a bank before that bank's
preparation is complete. A bank write inside a compute's window shifts the
words that the compute reads, and its beams then have no meaning.

When ``wgt_abort`` is high at an edge, no bank write caused by a phasor
sampled before that edge happens at or after it. A phasor sampled at that
edge itself is not dropped by the abort. The top never sends one there, and
the next ``wgt_valid`` comes at least 2 cycles later.

Reset of a tile
---------------

``rst_n`` low at an edge clears the stepper's pending state, with the same
effect as an abort, and all compute control. Unlike an abort, it also drops
a phasor sampled at that edge, and a ``cmp_start`` sampled at that edge
starts no compute. Bank and sample contents are not reset.
