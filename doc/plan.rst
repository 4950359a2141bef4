=========================
Jalori-ULC specification
=========================

Jalori-ULC is the uplink DFT-beam combiner for one 100 MHz carrier of a
64T64R radio unit, built on ASAP7 for one clock of 943 ps (1.06 GHz). For
each subcarrier it takes the 64 antenna ports as 12-bit I/Q, eight ports a
beat on a 192-bit stream, and returns 16 beams (eight directions in each of
two polarizations) as 16-bit I/Q on a 64-bit stream. The panel has four rows
and eight columns in two polarizations, and each of 16 identical hardened
tiles (``ulc_tile``) serves one column of one polarization. For every PRB the
top (``ulc_top``) reads eight beam directions from an index table held in one
SRAM, steps a column phasor across the columns and broadcasts it, and each
tile steps that phasor down its four rows into the idle bank of a weight
double buffer, which swaps at the PRB boundary. Each tile's complex multiply
lanes produce one beam's partial sum a cycle, two adder trees in a central
spine add the eight columns of each polarization, and the top shifts, rounds
and saturates the sums. A subcarrier takes 8 cycles, about 132.6 M
subcarriers a second against the 91.7 M that the carrier needs.
Configuration packets arrive on a 32-bit AXI4-Stream and answers leave on
another. The ports, packets and registers, and the edge at which every
register write and status change takes effect, are given in the Jalori-ULC
interface specification.

Function and formats
====================

Arithmetic
----------

Every result is bit exact. We write ``rne_k(x)`` for ``x / 2^k`` rounded to
the nearest integer with ties to the even integer, and ``sat_n(x)`` for
``x`` clamped to the range of an n-bit signed number. Products and sums are
exact before any rounding.

Phasors are Q1.13 numbers (14-bit signed parts). The phasor product is:

- ``re = sat14(rne13(a.re*b.re - a.im*b.im))``
- ``im = sat14(rne13(a.re*b.im + a.im*b.re))``

We call it ``pmul(a, b)``. It is the module ``ulc_phasor_mul``, fully
pipelined with three register stages, shared by the top and the tile.
Unity cannot be written in Q1.13 and saturates to 8191, and ``-1`` times
``-1`` gives ``rne13(2^26) = 8192``, which saturates to 8191 as well.

Directions and base phasors
---------------------------

A direction is 9 bits, ``{v[3:0], h[4:0]}``, on the 4x oversampled DFT grid
(16 vertical points for 4 rows, 32 horizontal points for 8 columns). The base
phasors come from one 32-entry ROM (``ulc_phasor_rom``) holding
``exp(-j*2*pi*k/32)`` in Q1.13, each part ``round(x*8192)`` saturated to
-8192 to 8191. So ``ROM[0] = 8191 + 0j``, ``ROM[8] = 0 - 8192j`` and
``ROM[24] = 0 + 8191j``. For each direction the column step is
``B = ROM[h]`` and the row step is ``R = ROM[(2*v) mod 32]``.

Column and row recurrences
--------------------------

The top steps the column phasor and each tile steps its rows:

- ``C(0) = 8191 + 0j`` and ``C(n) = pmul(C(n-1), B)`` for n = 1 to 7.
- In column n, ``W(0) = C(n)`` and ``W(m) = pmul(W(m-1), R)`` for
  m = 1 to 3.

Every step rounds half to even and saturates, as ``pmul`` does. The chain
restarts from the ROM at every PRB, so no state is carried from one PRB to
the next.

Weights, partial sums and beams
-------------------------------

The weight ``w(d, n, m)`` of direction d, column n and row m is
``sat10(rne4(W(m)))`` on each part, a Q1.9 number (10-bit signed). It does
not depend on the polarization, so both tiles of a column hold the same
weights. With sample ``x(pol, n, m)`` (12-bit signed I and Q), the tile
forms the exact complex product ``x*w`` (``re = xI*wI - xQ*wQ``,
``im = xI*wQ + xQ*wI``) and:

- the partial sum ``P(pol, n, d)``, the sum of ``x*w`` over the four rows,
  exact in 25 bits a part
- the tree sum ``Y(pol, d)``, the sum of P over the eight columns, exact in
  28 bits a part
- the beam ``y(pol, d) = sat16(rne_s(Y))`` with s = SHIFT (0 to 12), which
  is ``sat16(Y)`` for s = 0.

The beam index is ``8*pol + d``. In the base of releases 1.2 and 1.3, as
in the releases before them, ``sat16`` clamps to -32,768 and 32,767. Their
metal-only ECO (section Spare cells and metal-only changes) makes it symmetric, so a
beam that rounds to -32,768 or below leaves as -32,767 (0x8001) and can be
negated or conjugated downstream in 16 bits. No beam at s = 12 reaches
-32,768, since Y is at most 2^26 in magnitude.

Word widths
-----------

The widths follow from the format limits alone. An n-bit signed number holds
``-2^(n-1)`` to ``2^(n-1) - 1``, and the largest magnitudes arise when every
sample part is -2048 and every weight part is -512.

=========================  ===========================  ==========  ====
quantity                   largest magnitude            value       bits
=========================  ===========================  ==========  ====
sample part                -2048                        ``2^11``    12
weight part                -512                         ``2^9``     10
product, real part         ``2048*512 + 2048*511``      ``< 2^21``  22
product, imaginary part    ``2 * 2048*512``             ``2^21``    23
partial sum P              four products                ``2^23``    25
tree sum Y                 eight partial sums           ``2^26``    28
=========================  ===========================  ==========  ====

The imaginary part reaches ``+2^21`` exactly, one more than 22 bits can
hold, so a product needs 23 bits. Four of them reach ``+2^23`` and eight
partial sums reach ``+2^26``, each again one past the next smaller width.
Hence 25 bits for P and 28 bits for Y are the smallest widths that hold every
case, and neither sum is ever clamped. Real phasors have magnitude near 1,
so in practice both sums stay well inside these ranges.

SHIFT runs from 0 to 12 because ``2^27 / 2^12 = 2^15``. At s = 12 the whole
28-bit range maps onto the 16-bit output, and a larger shift would only drop
bits. At s = 0 the tree sum is saturated without scaling. Output saturation
happens once, after the single rounding.

Pipeline
========

Cycle budget
------------

Cycle 0 is the cycle in which a subcarrier's last beat is offered and
transferred on the antenna port. Edge k is the clock edge that ends cycle
k - 1, so the transfer itself happens at edge 1. The lanes finish beam d in
lane cycle ``b(d) = beam_done_cycle(d) = (4*d + 3) / LANES`` (integer
division) of the compute, so b(d) = d for LANES = 4. The table gives the
edge at which each register takes its value.

========================  ====================================================  =============================
edge                      stage                                                 place
========================  ====================================================  =============================
1                         ingress register (beat, column, capture and           top, south end of the spine
                          admission flags)
2                         spine register with four 96-bit sample copies (one    top, spine
                          for each group of four tiles), a capture strobe for
                          each tile, compute launch
3                         capture register of the beat's column, and the        tile, and top beside it
                          compute start and bank registers (one pair for each
                          tile)
4 (S)                     compute register, ``cmp_start`` and ``cmp_bank``      tile
                          sampled
S + 1 + c                 weight and sample of lane cycle c                     tile
S + 2 + c                 each lane's products as one carry-save pair           tile
S + 3 + c                 the lanes' pairs reduced to one pair                  tile
8 + b(d)                  partial-sum register, beam d on ``psum_data``         tile
9 + b(d)                  tree input register                                   top, spine
10 + b(d) to 12 + b(d)    pair, quad and final sums                             top, spine
13 + b(d)                 shift                                                 top, spine
14 + b(d)                 round half to even and saturate                       top, spine
15 + b(d)                 output FIFO write                                     top, south end
16 + b(d)                 beam output register, beam d offered                  top, south end
========================  ====================================================  =============================

With LANES = 4 the tile takes 4 edges from S to beam 0 (``TILE_PSUM_LATENCY``)
and beam 7 is offered from edge 23, so with ``beam_ready`` high it is
transferred in cycle 23. The latency bound is 24 cycles, which leaves one
stage for placement if a long path needs it.

Three lanes
-----------

With LANES = 3 the 32 row products of a subcarrier take 11 cycles
(``SUBCARRIER_CYCLES = ceil(32 / LANES)``), about 96.4 M subcarriers a second,
still above the 91.7 M needed. The values of b(d) are 1, 2, 3, 5, 6, 7, 9
and 10, so beam 7 leaves the tile at edge 18 and is transferred in cycle 26
against a bound of 27. Beams then reach the FIFO with gaps, and
``beam_valid`` may fall between the beats of one subcarrier. The build takes
the define ``ULC_LANES=3`` and no instance overrides a parameter. Four lanes
are kept, because their first synthesis lies nearer 26,000 cells a tile
(section Size). The three-lane build stays in the RTL and the testbench.

No stage after ingress ever stalls. Back pressure on the beam port only
holds beats in the output FIFO, and admission keeps the FIFO from
overflowing.

Admission
=========

Ingress counts beats 0 to 7 within a subcarrier. Beats 0 to 6 go to capture
registers that are free once the previous compute start has passed, so they
are accepted whenever the block is out of reset and enabled. ``ant_ready`` is
a register, so for a transfer of the last beat (beat 7) at edge A it is
computed in cycle A - 2, from the state after edge A - 2. Beat 7 is admitted
only when all of these hold:

a. The block is enabled.
b. Eight beats for each subcarrier admitted at edge A - 3 or earlier, less
   the beams transferred at edge A - 3 or earlier, come to at most 24.
c. Edge A is at least ``SUBCARRIER_CYCLES`` edges (8, or 11 with LANES = 3)
   after the previous admission, so compute starts are as far apart.
d. If the subcarrier is the first of a PRB (``ant_prb`` or ``ant_sym`` on its
   beat 0), the ingress copy of that PRB's ready report is set by edge A - 2.

Rule (b) keeps the 32-beat output FIFO from overflowing, counted three edges
behind the port. At full rate with ``beam_ready`` high the count is at most
18 when it is read (13 with LANES = 3), so the rule binds only while the beam
port stalls. Rule (c) keeps a tile from reloading its compute register while
its lanes still read it, which matters only with LANES = 3. Rule (d) is the
only one that waits for the weight generator.

On admission, the first subcarrier of a PRB starts its compute on the other
bank (the swap). Other subcarriers use the current bank. The beat alignment
after reset and enable, the markers and the error counters are given in the
Jalori-ULC interface specification, section Antenna input.

Weight double buffer and generator
==================================

Banks and swap
--------------

Every tile holds two banks of 8 directions by 4 rows of 20-bit weights.
``cmp_start`` carries the bank to read in ``cmp_bank``, so all 512 weights of
the 16 tiles swap at the same subcarrier. The swap into PRB n is the compute
start S of PRB n's first subcarrier. The command for PRB n + 1 (modulo 273)
leaves ingress one edge after the admission, and the generator's first step
is cycle S. It writes the bank just left, whose last
reader started at ``S - SUBCARRIER_CYCLES`` at the latest and stopped reading
by S - 1. The top never writes a bank while a compute that reads it is in
its window, and never starts a compute on a bank before its preparation is
complete.

Budget
------

At full rate the completing beat of the next PRB's first subcarrier is
offered in cycle S + 92 (S + 128 with LANES = 3), 12 subcarriers after the
swap, and transferred at edge S + 93. By rule (d) of section Admission the
ingress copy of the ready report must then be set by edge S + 91. We budget
three edges less for it, and the table in section Generator sets the built
schedule against that budget. A single column stepper issuing 56 steps would
finish near S + 84 and leave no time for the report's trip to ingress.

Generator
---------

The generator reads the two words of the PRB from the index table, looks up
each direction's B in the ROM and runs two column steppers, one for
directions 0 to 3 (word half 0) and one for directions 4 to 7 (half 1), each
a ``ulc_phasor_mul``. A stepper serves its four directions in turn, so each
direction issues every fourth cycle, one cycle more than the multiplier's
latency of 3. The second stepper runs 4 cycles behind the first. Each
stepper sends ``C(0)`` for column 0 without a multiply.

The broadcast bus has two lanes, one per stepper, each carrying
``{v[3:0], C.im[13:0], C.re[13:0]}``, a 2-bit direction within its group and
a strobe for each column. One bus register stage holds a copy for each
group of four tiles, and both tiles of a column receive the same strobe.
Because of the 4-cycle offset, the tile of column n samples direction j
(0 to 7) at edge ``S + 7 + 4*n + j``. It receives its 8 directions on 8
consecutive cycles, 0 to 3 on lane 0 and then 4 to 7 on lane 1, and never
two phasors in one cycle.

Each tile steps its rows with one ``ulc_phasor_mul``, serving its 8
directions in turn, so each direction issues every eighth cycle. It writes
``W(0)`` when the phasor arrives and ``W(1)`` to ``W(3)`` from the multiplier,
each rounded to Q1.9, 24 issues in all. Its write edges are given in the
Jalori-ULC interface specification, section Weight preparation. The last one
comes 20 edges after the phasor, and the top's schedule counts
``TILE_STEP_CYCLES`` (24) edges instead, which leaves the tile room.

=====================================================  ====================================
step                                                   edge or cycles
=====================================================  ====================================
command at ingress, then at the generator              edges S - 2 and S - 1
SRAM reads of the two words                            cycles S and S + 1
words held for the steppers                            from cycles S + 3 and S + 4
lane 0 phasors, directions 0 to 3, 32 slots            cycles S + 5 to S + 36
lane 1 phasors, directions 4 to 7                      cycles S + 9 to S + 40
bus register, last phasor sampled by column 7          edge S + 42
last bank write in column 7                            edge S + 62, bound S + 66
done pulse at the generator                            edge S + 66
ready copy at ingress                                  edge S + 68
budget for the ready copy                              edge S + 88 (S + 124 with LANES = 3)
=====================================================  ====================================

The generator does not observe the writes. It raises its done pulse from
its own step counter at the bound of the last write, and ingress registers
the pulse once before setting its copy. The pulse carries the tag of its
command, so a pulse still on its way when a newer command leaves is
dropped. The schedule does not depend on LANES, and the margin is 20 cycles
at LANES = 4.

Restarts
========

Ingress keeps the prepared PRB p and the ready copy, and the generator keeps
the table in use and the target bank. A preparation starts in three cases,
each with a command that leaves ingress one edge after its event X, so that
the generator's first step is cycle X + 3:

- **Enable.** A write of 1 to CTRL.enable while it is 0 (X is the edge at
  which the write takes effect) starts PRB 0 of the table named by
  TABLE_SELECT, which becomes the table in use. Nothing else starts the first
  preparation after reset.
- **Swap.** The admission at edge X of the first subcarrier of PRB n starts
  PRB (n + 1) mod 273. When that is PRB 0 (the symbol wraps after PRB 272),
  the table in use is first set from TABLE_SELECT.
- **Unexpected symbol.** When ingress accepts a beat with ``ant_sym`` at edge
  X while p is not 0, SYM_ERRORS counts 1, ingress clears its ready copy at
  once, and the generator drops its work, pulses ``wgt_abort`` to every tile
  and prepares PRB 0 (table in use set from TABLE_SELECT) into the same idle
  bank. An ``ant_sym`` while p is 0 is normal.

The prepared PRB changes at the edge after the admission, so an ``ant_sym``
accepted after a PRB-first subcarrier's admission is judged against the PRB
that this admission started. A new command always replaces the generator's
work in progress, so a restart that follows an admission by one edge takes
the place of the preparation that the admission started. A swap starts a
preparation only while the block is enabled.

The target bank is always the bank not used by the most recently admitted
subcarrier. The first bank write of a preparation lands at X + 11, which is
always after the last compute that reads that bank.

For a restart the generator clears its steppers at X + 3, and the tiles
sample ``wgt_abort`` at X + 5, which removes every row step and bank write
still pending from earlier phasors. The first phasor of PRB 0 reaches
column 0 at X + 10. Without the abort, a tile could still write the dropped
PRB's rows over PRB 0's weights. Without clearing the ingress copy, a
completing beat that follows the ``ant_sym`` closely could be admitted on the
stale report of the dropped PRB. The restart costs one generator pass. The
completing beat of the symbol's first subcarrier is admitted at edge X + 73
at the earliest, 66 cycles later than at full rate, so a stream that was
running back to back sees a gap of 74 cycles between two admissions.

A write of 0 to CTRL.enable drops the generator's work with ``wgt_abort``
(sampled by the tiles 5 edges after the write) and lowers ``ant_ready``.
Subcarriers already admitted finish and leave normally.

PRB boundaries follow ``ant_prb``. Ingress does not compare the markers with
the generator's count, so a missing or extra marker shifts the weights by one
PRB until the next ``ant_sym`` restarts the sequence.

Index table
===========

The index table is one ``fakeram7_2048x39`` behind the wrapper
``ulc_index_sram``, which registers the macro's pins and holds the read
word, so a word read in cycle t is available from edge t + 3. Each PRB of a
slot table takes two words, and the word address is
``{table, prb[8:0], half}``.

==============================  ============================================================
field                           contents
==============================  ============================================================
address bit 10                  table (0 or 1)
address bits 9 to 1             PRB, 0 to 272
address bit 0                   half (0 for directions 0 to 3, 1 for directions 4 to 7)
data bits ``[9k+8:9k]``         direction ``4*half + k``, k = 0 to 3
data bits ``[38:36]``           stored and read back, no other use
==============================  ============================================================

Table 0 takes words 0 to 545 and table 1 takes words 1024 to 1569. The other
words can be written and read back by configuration and are never read by
the generator. The generator reads two consecutive words a preparation and
has priority. A configuration access takes the next cycle in which the
generator does not read, and its result does not depend on the collision.
The wait is given in the Jalori-ULC interface specification, section
Requests that meet.

Reset
=====

``rst_n`` is synchronous and active low, and it is timed as an input like
the configuration ports. The top registers it twice. The second stage has a
copy for each unit of the top and one for each tile, all loaded from the
first stage, so they release at the same edge. The ready and valid outputs
(``ant_ready``, ``cfg_ready``, ``beam_valid``, ``rsp_valid``) are cleared by
``rst_n`` itself at the first edge that samples it low.

If edges E to F sample ``rst_n`` low, the control of the top and of every
tile is reset at edges E + 2 to F + 2. One edge low is therefore a full
reset, and the whole block runs normally from edge F + 3.

Reset clears all control state: beat and subcarrier counts, state machines,
valid bits, FIFO pointers, the credit count, the prepared PRB, ready flags,
table in use and target bank, the tiles' stepper state and compute control,
CTRL, SHIFT, TABLE_SELECT and every counter, all to 0. Data registers
(samples, weights in the banks, pipeline and FIFO contents) and the SRAM are
not reset, so the index table survives a reset. Everything in flight is
discarded, and nothing leaves the beam port for it. No port accepts or
offers a transfer while the logic behind it is in reset. What each port
shows during and after reset is given in the Jalori-ULC interface
specification, section Reset.

Scan flops have no asynchronous reset, which is why the reset is
synchronous. The two reset registers are pipeline stages on a timed input and
not a synchronizer.

Modes and scan
==============

Mode func runs ``clk`` at 943 ps with ``scan_en`` low, and mode shift runs
it at 10 ns with ``scan_en`` high while the chains shift. The functional
constraints hold ``scan_en`` at 0 by case analysis, so they time the
functional paths and every clock gate's enable. The shift constraints leave
``scan_en`` free: it rises before a load and falls before the capture
cycle, so its own paths to the SE pin of every scan flop and clock gate are
timed at the 10 ns clock on the shift port budgets (3,000 ps at most, 0 ps
at least), setup at SS and hold at FF, beside the chains' paths from SO to
SI. The flow repairs its hold with the functional paths, since both modes
give it a minimum input delay of 0 ps, and buffers its fanout as any
high-fanout net once the tree stands. Both levels use full scan. Each tile has 4
chains (``scan_in[3:0]``, ``scan_out[3:0]``). The top has 20 chains. Chain k
(0 to 15) runs through tile k's four chains in order, with ``scan_in[k]``
into the tile's chain 0, each tile chain's output into the next one's input,
and the tile's chain 3 onto ``scan_out[k]``. Tile k is ``8*pol + col``.
Chains 16 to 19 hold the top's own flops, split into four chains of nearly
equal length. In the RTL the tile chains are connected and
``scan_out[19:16]`` is tied low until the flow stitches the top's flops.

Clock gates are instances of ``ulc_clock_gate``, which wraps
``ICGx1_ASAP7_75t_L``, and every gate takes ``scan_en`` on its SE pin so that
all flops shift. The tile has one gate for each bank and direction, 16 in
all. The top has 41, one for each of the 32 output FIFO entries, one for the
ingress data register, and one for each of the four sample copies and the
four weight bus copies.

There is one clock, so there is no synchronizer, and no chain can end on a
synchronizer's first stage. The ASAP7 scan flop has only an inverted output,
so data inverts along a chain, and the scan shift simulation must allow for
that.

Floorplan
=========

Tiles and spine
---------------

A vertical spine about 50 um wide runs up the middle of the die. The pol 0
tiles sit west of it and the pol 1 tiles east, each side two tiles wide and
four tall, with plain channels of about 8 um. Tile (pol, col) sits in row
``col mod 4``, counted from the south, in the inner column beside the spine
for columns 0 to 3 and in the outer column for columns 4 to 7. The north and
south rows therefore lie symmetric about mid-height. The tile's pins are on
its east edge, and the pol 1 copies are mirrored (MY), so every tile's pins
face the spine. The floorplan script finds the tiles and the SRAM by their
masters and derives every position from the tile's outline, with these
steps:

=============================  ======================================================
item                           rule
=============================  ======================================================
spine                          50 um, snapped to the site grid
channel between columns        8 um, snapped to the site grid
row pitch                      tile height plus 8 um, snapped to the M4 track pitch
south and north margin         8 um, snapped to the M4 track pitch
die width                      four tiles, two column channels and the spine
die height                     two margins, three row pitches and one tile
=============================  ======================================================

The top placement of run 004 ("First top placement") used the abstract of
the routed tile of run 003 (71.874 by 71.820 um) and gives these coordinates:

=========================  ==================  ==================================
part                       x (um)              y (um)
=========================  ==================  ==================================
die                        0 to 353.484        0 to 327.324
pol 0, columns 4 to 7      0 to 71.874         rows from 8.016, 87.840, 167.664
                                               and 247.488
pol 0, columns 0 to 3      79.866 to 151.740   as above
spine                      151.740 to 201.744  0 to 327.324
pol 1, columns 0 to 3, MY  201.744 to 273.618  as above
pol 1, columns 4 to 7, MY  281.610 to 353.484  as above
SRAM, R0                   173.394 to 193.724  152.688 to 319.288
=========================  ==================  ==================================

The channels are 7.992 um between columns and 8.004 um between rows, with
8.016 um at the south and north edges, and the outer tiles abut the west and
east edges. The first floorplan, built on the first routed tile of 78.192 by
77.760 um, gave a die of 378.756 by 351.120 um by the same rules.

The row channels and the margins beside the tiles carry soft placement
blockages, which keep global placement from spreading spine logic into them
while repair may still put buffers there. The inner tiles abut the spine. An
outer tile reaches the spine over the inner tile on M6, one tile and one
channel farther than the inner tile, and its wires are repeated in the
channel between the two. The outer tile's 232 signal pins need about a
quarter of the M6 tracks that the supply straps leave free over an inner
tile.

No region is set for the column trees. Their inputs come from all four rows
of their own side, so placement keeps each tree on its polarization's side of
the spine around mid-height. A register in the spine at mid-height reaches
any tile pin within about 290 um (about 175 um along the spine, a tile and a
channel to an outer tile and up to 25 um across the spine). We budget 300 um for one
cycle and take the real lengths from the first top placement.

The SRAM (20.33 by 166.6 um) stands upright in the north half of the spine,
top-aligned with the north tiles, its south end just above mid-height. All
its pins are on its west edge on M4 and face the weight generator and
configuration logic in the 21.7 um strip beside it. The 8 um gap to its east
keeps room for the pins of the north pol 1 tiles. M5 to M7 pass over it, and
it blocks M1 to M4. Ingress, the output FIFO and the beam output register sit
at the south end of the spine beside the pins.

Pins
----

Every top pin is on the south edge, on M5, in this order from west to east:

#. ``rsp_valid``, ``rsp_ready``, ``rsp_last``, ``rsp_data``
#. ``cfg_valid``, ``cfg_ready``, ``cfg_last``, ``cfg_data``
#. ``ant_data[95:0]``
#. ``ant_valid``, ``ant_ready``, ``ant_sym``, ``ant_prb``
#. ``clk``, ``rst_n``, ``scan_en``
#. ``ant_data[191:96]``
#. ``beam_valid``, ``beam_ready``, ``beam_sym``, ``beam_prb``, ``beam_data``
#. ``scan_in[19:0]``, ``scan_out[19:0]``

The bits of a bus run from bit 0 in the west. The 377 pins sit on every
second M5 track, 0.096 um apart, and span 36.1 um centred on the spine
(x 158.700 to 194.796 um), so every pin, ``clk`` included, lies at the
spine's south end. The project keeps this order as a pin-order file that the pin script
reads, and the file is frozen with the outline.

The tile's 232 signal pins lie on its east edge on M4, 0.288 um apart (6
tracks), spread over the core height in five groups with four empty slots
between groups. From south to north the groups are:

#. ``smp_capture``, ``smp_data``
#. ``cmp_start``, ``cmp_bank``, ``rst_n``, ``scan_en``, ``scan_in``
#. ``clk``
#. ``psum_data``, ``scan_out``
#. ``wgt_valid``, ``wgt_dir``, ``wgt_bank``, ``wgt_abort``, ``wgt_data``

Size
====

The tile's floorplan sizes its core from the cell area after the scan swap,
square and at 58% utilization, with a margin of 1.296 um in x and 1.08 um in
y for the pins. The first routed tile had a core of 75.6 um square at 58.0%,
and the tile of run 003 has a core of 69.282 um wide at 58%.

The synthesis counts are mapped cells from the flow's synthesis (LVT, before
the scan swap), with the tiles and the SRAM as macros in the top:

==========================================================  ========  ==========
netlist                                                     cells     area (um2)
==========================================================  ========  ==========
tile, LANES = 4, first synthesis                            24,542    3,112
tile, LANES = 3, first synthesis                            21,678    2,755
tile, LANES = 4, rebalanced phasor multiplier               22,159    2,866
tile, LANES = 4, rebalanced lanes (run 003)                 18,295    2,590
top's own logic, first phasor multiplier                    28,077
top's own logic, rebalanced phasor multiplier (run 004)     23,566
==========================================================  ========  ==========

The estimate was 26,000 cells a tile and 17,000 of the top's own. Four lanes
lie nearer the tile estimate and are kept. The top's largest parts are the
two column steppers with their phasor multipliers and the egress with its
32-entry output FIFO of 66-bit words, and they account for most of the
excess over the estimate. After the scan swap the top's own cells take about
4,300 um2, about 30% of the 14,200 um2 of spine beside the SRAM. With the
rebalanced multiplier and lanes the whole design has ``16*18,295 + 23,566``,
about 316,000 synthesized cells, and one SRAM. The routed tile of run 003
holds 20,394 placed cells without taps and fill, hold buffers included, so
the placed design holds about 350,000 cells against the requirements'
estimate of 433,000.

Clocking
========

There is one clock, ``clk``. Its pin lies in the middle of the south edge,
under the spine. Both levels build their trees in the same clock-tree
step, and the top adds a script of its own, described below:

- The tree starts at the level's clock pin and uses ``BUFx4``, ``BUFx8`` and
  ``BUFx12`` (``BUFx12`` at the root), with sink clustering, and clock wires
  are routed from M4 upward.
- Clock wires are estimated with the M4 and M5 resistance (about 20 ohm/um)
  in place of the platform's 51 ohm/um, which would build the tree too
  strong and report its latency too long.
- Once the tree stands, the constraints are read again, so the port budgets
  count from the register nearest the mean clock arrival.
- Setup is repaired at SS with 10 ps of margin and hold at FF with 12 ps,
  with ``scan_en`` released so that the scan paths are repaired with the
  functional ones. The hold margin covers the difference between estimated
  and extracted wires and the loss of flat timing against the tile alone.

Inside a tile the tree starts at the tile's ``clk`` pin on its east edge,
and the 16 bank clock gates are its only gates, each with a small tree of
its own below it. The routed tile gives:

=========================================  =================  ===============================
figure                                     First routed tile  Tile rebuilt on the current RTL
=========================================  =================  ===============================
clock latency at SS (ps)                   206                209
port registers off the mean at SS (ps)     14.7               15.0
power on the workload (mW)                 11.4               10.2
static drop (%)                            0.16               0.18
=========================================  =================  ===============================

The first routed tile was built from the netlist before the current RTL
(the phasor multiplier has since been rewritten). Both runs are described in
their run records, "First routed tile" and "Tile rebuilt on the current RTL".

At the top, the tree is built by its own script from the floorplan
(``flow/ulc_top/clock_tree.tcl``), without the tree builder. The tile's
timing view carries its clock insertion delay as its clock tree path (171
to 208 ps at SS in the view of run 007), so the tiles' pins must be clocked
that much before the top's registers. When the tiles' pins were sinks of
the tree builder, it balanced them by building the register tree 18
buffers deep (run 007). The builder's register tree that followed (runs
008 to 012) placed its buffers at points of an H over the whole die, many
of them over the tiles, and legalised them tens of microns from their
sinks in the 8 um channels. Passes that split the long nets and trimmed
the port registers then added levels on some branches only, and the top's
registers were clocked over 299.5 ps at SS in run 012.

The top's registers stand in three regions: the spine, and the two channels
between the inner and the outer tiles, which hold the column trees' first
stages and some weight-bus and sample copies. The regions are the gaps
between the tiles' columns, found from the tiles' outlines, and a register
in a row channel joins the nearest one. The top of run 013 ("Balanced
register tree") has these sinks:

==================  ==============  ===============  ===========
region              free registers  gated registers  clock gates
==================  ==============  ===============  ===========
spine               2,755           2,864            40
west side channel   326             65               1
east side channel   326             27               0
==================  ==============  ===============  ===========

The spine's count includes the SRAM's clock pin. Each of the 41 clock
gates drives 66 to 192 registers. The tree has these parts:

- A ``BUFx24`` root at the clock pin takes the pin's net, so the pin drives
  a few microns of wire. Both other parts start on its output.
- The 16 tiles' pins stand in four columns (the tiles' edges beside the
  spine and the two side channels) and four rows. Their tree is an H in the
  spine: one buffer at the centre of the array, one for each half, one for
  each row, and one beside each tile's pin.
- Below each clock gate, its registers are split into leaves and built up
  to at most four nodes, which the gate drives. A gate whose registers lie
  in two regions drives one subtree in each, of equal height. Gates that
  drive buffers are ``ICGx4``.
- Each region's registers are split into leaves of at most 20 registers
  within 40 um (half perimeter), by halving the set at the median of its
  longer side, and a ``BUFx8`` stands at each leaf's centre. Leaves are
  then grouped by four under ``BUFx12`` buffers, level by level, until one
  root is left. A gate joins at its own height, so every register of a
  region hangs the same number of stages below the region's root. A
  buffer stands at the centre of its loads, which lie in its region, so it
  never stands over a tile.
- Each region's root is fed by a trunk of ``BUFx12`` buffers at most 60 um
  apart, from the clock root up the spine, along the row channel nearest
  the region's root and along its side channel.
- The arrivals are then balanced at SS on estimated wires, in stages of one
  ``BUFx4`` (about 24 ps), each taken where an arrival is more than 0.6 of
  a stage early. A clock gate's registers come later than the free
  registers of its region, since a gate is slower than a buffer: its clock
  pin is hung one level higher for each stage that they are late.
- A driver whose net has a clock pin over 35 ps of slew at SS on the
  estimate is taken one size up. A tree buffer that is already a
  ``BUFx24`` and has a register or clock gate over that limit is cloned:
  the clone stands at the centre of the farther half of its loads and takes
  them, from the same input net, so that they stay at the same depth. The
  limit comes from run 013: every register and clock gate pin that read at
  most 37 ps there on the estimate read at most 38.8 ps at TT on the routed
  top, while a leaf at 37.7 to 38.1 ps read up to 56.5 ps, and five clock
  gates hung on a ``BUFx24`` 37 um away stayed at 55 ps on the estimate and
  read 56.3 ps. This repair runs before the regions are balanced, since the
  sizes move the regions' arrivals.
- The regions' trunks and the tile tree take stages until the top's
  registers are clocked 15 ps ahead of the tiles' registers (the tiles'
  pins plus the midpoint of the view's clock tree path). A tile's outputs
  come straight from its registers, so a path out of a tile is short and
  wants the top's capturing clock no later than the tile's, while a path
  into a tile passes the top's wires and the tile's input gates. At the
  tree step on run 013's placement, hold repair put 294 buffers on paths
  across a tile's edge with the top's registers about 19 ps ahead of the
  tiles' (run 013: a mean of 456.0 ps at SS against about 475 ps), and 988
  on a development tree with them about 11 ps behind (479.4 against
  468.3 ps).
- Each leaf whose registers come early takes a stage ahead of its driver,
  and one that comes late is hung one level higher, for up to six rounds.
  The regions are then balanced against the tiles once more, and the slew
  repair runs last.

In release 1.1 (run 015, whose tree step equals run 014's) the balance
ended as follows (SS, estimated wires):

::

    clock balance first round 4: tiles 453.3, east 445.0, spine 453.4, west 448.0 ps at SS, tiles less 15.0 ps
    register clocks round 0: 401.4 to 488.6 ps at SS, mean 452.6
    register clocks round 5: 446.1 to 483.5 ps at SS, mean 462.8
    clock balance at the end: tiles 468.3, east 463.1, spine 463.4, west 461.4 ps at SS (tiles at their own mean)

The regions ended 5 to 7 ps ahead of the tiles rather than 15, since a
stage is taken only where a mean is more than 0.6 of a stage off its goal.
The routed and extracted top of run 015 clocks its registers over 49.5 ps
at SS (436.7 to 486.1 ps, mean 464.2), against 38.2 ps in run 013 and
299.5 ps in run 012.

The SRAM's clock pin is a sink of the spine's tree like a register. Chains
16 to 19 are put in clock leaf order after the tree (the flops of one leaf
net stay together, and the leaves follow their flops' mean position in the
placed chain). Without it, 1,477 scan inputs missed hold before repair, and
122 with it. The repairs then run in a session of their own on the tree's
database.

Hold repair may add buffers up to 10% of the instances, taps included.
The balanced trees needed 1,791 to 2,595 hold buffers at the tree step on
the development runs of runs 013 and 014, and 2,149 in release 1.1 (4.7%
to 6.8% of about 38,000 instances), and the allowance leaves room for a
changed placement or tile view above the largest of them. The builder's
tree of run 012 needed 6,718 at the tree step under an allowance of 30%.
The routed top of release 1.1 (run 015) holds 2,861 hold buffers (2,149
from the tree step, 526 from global route and 186 from the ECO stage, 7
of them explicit), by the class of the path that each one sits on
(``make hold-classes-ulc_top``):

===============================  ===============  ===============
class                            tree step        routed top
===============================  ===============  ===============
from or to a port                1,380            1,426
across a tile's edge             416              870
other                            170              322
scan, across clock leaves        183              241
scan, within a clock leaf        0                2
===============================  ===============  ===============

No hold buffer sits on a pipeline of the sample spine or the weight bus
alone (the class that the script counts for them is empty).

The ports' budgets set a minimum input delay of 0 ps against the mean
clock arrival, so every input path needs the register's hold time, the
8 ps of uncertainty and the repair's margin in wire and buffers, whatever
the tree.

The arrivals that the top's run records give are those of the top's own
registers and of the tiles' pins. Flat timing (section Sign-off) shows the
balance against the tiles' registers.

Flat timing of the first global-routed top, with placement parasitics for
the top, read three hold misses that the top's own timing on the tile's view
did not show (run 006):

- Out of a tile, -6.6 ps at SS (``psum_data`` into the column tree), where
  the top read +19.2 ps on the view. The view's clock-to-output arcs come
  from the tile's longest paths, and the shortest path to the same pin
  arrives about 26 ps earlier.
- Into a tile, -4.3 ps at FF (``cmp_bank``), where the top read +14.2 ps.
  The view's hold check at the pin is likewise about 18 ps looser than the
  tile's shortest path with its derates.
- Inside a tile, -0.7 ps at FF, against +8.8 ps for the tile alone. The
  tile's clock port fed the roots of its register tree and of its
  clock-gate tree directly, so the top's wire to the pin ended on two pins
  and its delay was derated apart on the two branches.

Two changes follow. The tile's clock port now drives one buffer at the
roots' centre, so that the wire up to it is common to every path in the
tile. The top's repairs give the tiles' arcs early derates of 0.90 on
delays and 1.3 on checks (``BLOCK_HOLD_DERATE``), fitted on the measured
paths, where the view's hold slack then came within 5 ps of flat timing.
These derates are in the flow alone; sign-off reads the unchanged
constraints, and flat timing checks the result.

Flat timing (``make flat-timing``) is the authority for hold across the
tiles' edges. The top's sign-off run reads the tiles' views, whose hold
arcs at the tile's pins are 18 to 26 ps looser than the tile's shortest
paths (run 006), so a pass there does not show that those paths hold. The
derates bring the flow's repairs close to flat timing on the measured
paths. ``make view-hold-error`` derives them from every tile pin: over
run 007's tile, against its views written without the output load that the
functional SDC sets (with it, the views counted the load twice and their
clock-to-output read 12 to 14 ps longer at FF), the delays ask for an early
derate of at most 0.917 at FF and 0.910 at SS, and the checks for at least
1.19 at FF and 1.24 at SS without the tile's own 8 ps uncertainty. The
flow's 0.90 and 1.3 hold with margin; the result is still judged by flat
timing, not by the derates.

The flow reads the SDC once the wires are estimated (after the tree, at
global route and in the final report), as sign-off does: the port budgets
count from the register nearest the mean clock arrival, and with cell
delays alone the flow took a register clocked 21 ps later at FF than the
one sign-off takes. On run 009 the flow therefore repaired input hold into
the ingress registers to +12 ps while sign-off read -8.9 ps at FF.

Global route routes every net again after the first legalisation of its
repairs. The incremental route takes the nets that the legaliser moved in
the order of their addresses in memory, and with thousands of moved cells
two runs from one tree database at one thread count routed them
differently, which changed the hold repair after it. With the full route,
two runs of the stage at 4 threads gave equal cell, setup, hold and clock
reports and the same DEF, at about 300 more hold buffers on the estimate.
The two later legalisations move few cells and keep the incremental
route, whose order is still that of the addresses; they repeated in every
probe, which is evidence and not a proof.

The routed top passes through an ECO stage (``flow/scripts/eco.sh`` and
``eco.tcl``, ``make eco-ulc_top``) before its final step. It extracts the
routed layout as the final step does, whose slack equals sign-off's, and
times it with the tiles' early derates. Where an endpoint has less than
10 ps of setup at SS or 12 ps of hold at FF, or a pin breaks its slew
limit, it repairs on the extracted wires in a second session and legalises
only the new and resized cells. Rounds after the first repair setup that
sign-off would fail and, at the top, hold under 8 ps: in run 014 the first
round's route took up to 7 ps from the endpoints that it had repaired to
12 ps, and the routed top read +4.993 ps of hold at FF. On run 010's routed top the 10 ps of hold read the
path of flat timing's one miss out of a tile 4.1 ps better than flat
timing did, so it leaves flat timing about 5 ps there, the margin that the
tile's own repairs leave inside it. The hold margin is 12 ps since the
ECO's own route takes some of it: on run 013's routed top, 37 endpoints
repaired to 10 ps on the estimate read 5.9 ps at worst once routed and
extracted again.

The resizer times each net that it changes on its placement estimate, in
place of the net's extracted wire. Where it puts a hold buffer at one load
of a net, the estimate of that net's remaining wire exceeds its extracted
wire, and the other loads' hold slack rises with it although nothing on
their path changed. On run 014's database of its second ECO round, the
repair took the net from ``u_tree_p1.quad_im[14]``'s QN from 13.3 fF
extracted to 19.6 fF estimated and counted the scan input
``u_tree_p1.pair_re[75]/SI`` mended (+4.99 to +16.4 ps), while the routed
path stayed at +4.993 ps. The repair session therefore notes the endpoints
under the hold margin before the repair. Each of them whose worst hold
path after it holds no cell that the repair inserted or resized gets its
delay explicitly: BUFx2 stages at its pin (``insert_buffer -load_pins``),
one for each 10 ps short and at most three, where its setup slack at SS
leaves 30 ps a stage above the setup margin. Output ports are left to the
resizer. The log names each endpoint (``ECO explicit hold``). In release
1.1 (run 015) the first round gave 7 endpoints one buffer each, and the
routed top read +9.991 ps of hold at FF, at an SRAM address input.

The ECO routes only what it changes. The nets whose pins changed lose
their wires and get new guides from an incremental global route; every
other net keeps its wires and its guides. The router then routes the nets
without wires, and from its fourth iteration also rips up any net that a
violation names, which it can do only for nets with guides: an earlier
version that cleared the kept nets' guides stalled at about 600 violations
on run 010's top. Each of the router's first three iterations still
covers the whole layout, so the stage's cost does not fall to the size of
the change (982 s at 4 threads on the routed tile with nothing changed).
On run 013's routed top at 4 threads, the repair of 37 hold endpoints
changed 74 nets; 76 nets were routed, all 30,575 others kept their wires,
the route ended with no violation, and the stage took 1,416 s, where the
full route of run 013 took 1,180 s at 8 threads. In release 1.1 (run 015,
12 threads) the first round repaired 224 hold endpoints with 179 buffers
of the resizer and 7 explicit ones (372 nets changed, 376 routed, 31,242
kept, of which the router moved 23), after two retries for pins without
an access point; the second round's check found nothing short, and the
stage took 1,857 s. Where the incremental
route stops on a pin without an access point (DRT-1231), the round is
tried again with that net routed anew too, up to three tries, and then
once with every signal net routed anew, which the log names (``INCREMENTAL
ROUTE FAILED``).

The repair meets a setup miss first on the clock. Run 011's two misses
(-20.7 ps at SS) were launched by registers that hang four split buffers
below their branch of the register tree, clocked at 678 ps at SS against
389 ps for the capturing registers; sizing reached only -8.5 ps on its
estimate and -20.7 ps again once routed. The capturing register therefore
takes BUFx4 stages ahead of its clock pin while its outgoing paths keep the
setup margin (``flow/scripts/eco_skew.tcl``). On run 011's routed top one
stage gained 22.5 ps of setup and cost 15.3 ps of hold at FF on the scan
input, and three stages brought both misses to +10.9 and +24.3 ps on the
estimate. Sizing and pin swaps follow; the resizer's buffering moves can't
run on a routed database (RSZ-0074). The hold repair comes last and mends
the hold that the later clocks took. In run 012 the same two endpoints
read -19.8 ps on the routed top, took three stages, and the routed and
extracted top met setup by +28.1 ps at SS.

Before its first repair the stage also puts the tiles' clock back where the
tree balanced it (``flow/scripts/eco_tile_clock.tcl``). The tree is
balanced on placement estimates with clock wires at the RC of M4 and M5,
but the router may take a long trunk higher: on run 017's routed top it
put 70 um of the tiles' trunk on M7, and the tiles' clock pins came
34.1 ps earlier at SS (25.4 ps at FF) than estimated, against 11.5 ps for
the spine's column registers, so 511 endpoints out of the tiles fell under
the stage's 12 ps of hold and took 606 hold buffers; in run 015 the trunk
ran on M5 and the pins came 7 ps later than estimated. The stage reads the
difference between the tiles' pins and the top's registers (mean arrivals
at SS) on the estimate and on the extracted layout, and while the tiles
have drifted earlier by more than half a stage it puts a ``BUFx4`` ahead
of the tiles' trunk buffer, at most two. In release 1.3's run (run 018)
the tiles' pins had drifted -18.3 ps at SS on the routed top; one stage
took that to +9.5 ps, 290 endpoints were under the stage's 12 ps of hold
before its first repair (511 without the correction on run 017's routed
top), and the stage added 115 hold buffers, 2,589 at the top in all.
Holding the clock nets to M4 and M5 instead, so that they route as
estimated, took 3,086 hold buffers by global route on run 017's tree
(2,507 without), most on the top's own paths, and was dropped.

Tile port budgets
=================

A path between a top register and a tile register has the period less the
setup uncertainty, ``943 - 28 = 915`` ps. We give the top 550 ps of it on
each side of the tile, as input delay on every tile input and output delay
on every tile output, and leave about 365 ps inside the tile:

- The top's part covers its longest wire of 300 um at about 1.5 ps/um with
  repeaters at the slow corner (450 ps), the top register's clock-to-output
  or setup, and the clock arrival difference between the levels (about
  100 ps together).
- The tile's part covers its input buffer and first flop's setup, or its
  last flop's clock-to-output and output buffer, with margin for the tile's
  own skew.

The per-micron figure is an estimate until the first top placement reports
real wire delays. Every tile output comes straight from a flop, and every
tile input reaches its flops through one or two gates at most (the input
rules are given in the Jalori-ULC interface specification, section Tile
ports), so 365 ps is ample. In shift mode every tile port has
3.0 ns, as at the top. Tile inputs are driven by ``BUFx2_ASAP7_75t_L`` and
outputs are loaded with 10 fF.

Power grid
==========

Each tile carries its own grid. M1 and M2 follow the cell rails, and M5
straps 0.12 um wide at a pitch of 2.976 um, joined to M2 by via stacks, are
the tile's supply pins.

The top's grid is named by layer:

=========  =====================  ==========  =================================================
layer      width (um)             pitch (um)  job
=========  =====================  ==========  =================================================
M1, M2     0.018 (rails)          0.54        cell rails in the spine
M5         0.12                   2.7         straps in the spine, crossing the SRAM's M4 pins
M6         0.288                  3.6         crossing the tiles' M5 straps
M7         0.544                  7.2         spreading current between M6 and M8
M8         1.6                    5.4         mesh
M9         1.6                    5.4         mesh and the top's supply pins, under the bumps
=========  =====================  ==========  =================================================

Via stacks join each layer to the next from M9 down to M5 and from M5 to
the rails. M6 and M7 are spaced for the drop into the tiles, which draw most
of the current, and still leave about four fifths of their tracks to
signals. M8 and M9 carry no signals, so their straps are wide and close. The
kit gives M8 and M9 no resistance, so the grid step sets one for the
analysis.

The static drop is at most 2% of the supply on each rail at full-load
activity. The drops of the two levels add, so the budget is shared as 1.5%
at the top and 0.5% inside a tile. At the typical corner (0.7 V) that is
10.5 mV from the bumps to a tile's M5 pins and 3.5 mV from there to any cell.
The SRAM counts as 3 mW, which is an estimate.

Bumps
-----

The block is fed from micro-bumps above it, and its supply enters only there.
The bumps are 16 um pads on a 40 um checkerboard centred on the die, VDD and
VSS alternating, so each rail's nearest bumps are 56.6 um apart:

=====================  ============================================
item                   value
=====================  ============================================
array                  9 columns by 8 rows, from (16.742, 23.662) um
bumps                  36 on VDD and 36 on VSS
pad                    16 um square, over the M9 straps
feed points            every M9 strap of the bump's rail under its pad,
                       3 for each bump
=====================  ============================================

Sign-off reads the feed points from ``signoff/ulc_top.bumps.toml``, which is
written from the built grid by ``make bump-plan-ulc_top`` and compared with it
by ``make bump-check-ulc_top``. A tile is fed over its own M5 pins from the
top's grid, so its drop adds to the top's at the tile's pins.

Spare cells and metal-only changes
==================================

Both levels carry spare cells from release 1.2 on, so that a late
functional fix can be made in metal alone. They are placed in clusters
after global placement, among the level's own cells
(``flow/scripts/spares.tcl``, with the cluster in
``flow/scripts/spare_plan.tcl``), and detailed placement legalizes them with
the rest.

Cluster
-------

A cluster holds the gates that a metal-only fix usually needs and one
flop, each with a tie cell of its own:

==========================================  =====  ==================================
kind                                        count  serves
==========================================  =====  ==================================
``INVx2``, ``BUFx2``                        2, 2   polarity, a weak driver
``NAND2x1``, ``NOR2x1``                     2, 2   two-input logic
``AND2x2``, ``OR2x2``                       1, 1   two-input logic without inversion
``NAND4xp75``, ``NOR4xp75``                 1, 2   wide decodes
``AND4x1``, ``OR4x1``                       1, 1   wide decodes without inversion
``AOI21x1``, ``OAI21x1``                    1, 1   and-or and or-and terms
``AOI22x1``, ``OAI22x1``                    1, 1   two-term selects
``AO22x1``                                  1      a multiplexer with one inverter
``XOR2x1``, ``XNOR2x1``                     1, 1   parity, compare, conditional invert
``SDFHx1``                                  1      a register, on a scan chain
``TIELOx1``                                 23     one for each spare, its inputs low
==========================================  =====  ==================================

A decode cluster adds two ``NOR4xp75``, so that one cluster holds a 16-input
zero detect (four zero detects, their NAND, two inverters and a NAND2).
The top places one beside each of the four parts' rounding registers
(``u_egress.rounded``, 16 bits a part), where a change of the beam
saturation would land.

Every spare input is tied low through the spare's own tie and every gate
output is open. A spare that an ECO takes leaves its tie without a load,
so the ECO touches no other spare's wiring. A tie shared by a cluster had
to be routed again for each spare taken from it, and on run 016's top the
new route met a held wire at a spare's pin (section Metal-only ECO flow).
The gates and the ties are ``dont_touch``, so no repair sizes or removes
them, and an ECO lifts it from each spare that it takes. The
flops are not ``dont_touch``, because a ``dont_touch`` flop stops the tree
builders and the scan stitching (ODB-0370). Each flop is clocked from the
level's clock and scan enable before the tree is built, so it is a balanced
sink of its region's tree, and the scan stitching puts it on a chain with
its data input tied low. Scan therefore stays full.

Spacing
-------

A spare gate at SS takes 25 to 35 ps with a few fF of load (``NOR4xp75``
35.0 ps, ``NAND4xp75`` 25.5 ps and ``OAI21x1`` 24.4 ps on the top's
rounding stage, section Release 1.2 ECO). The weakest spare, the
``NOR4xp75`` rise, slows by about 6.5 ps for each fF, and M2 and M3 carry
about 0.17 fF a micron, so a spare's output wire costs about 1.1 ps a
micron. A typical fix of two levels (about 60 ps) on a path with 100 ps of
slack then leaves about 20 ps for wire above a 20 ps margin, which is about
18 um of output wire. Clusters are therefore spread so that a level's cells
lie within about 20 um of a cluster where its logic is dense.

Clusters are placed by bisecting the level's own cells (not taps or ties)
at the median of the longer side until each group holds at most
SPARE_GROUP_CELLS cells and spans at most SPARE_GROUP_SPAN um (half
perimeter), and a cluster is placed at the member nearest the group's
centre. A group is not split into halves under a quarter of
SPARE_GROUP_CELLS, so a few port cells far out in a row channel are served
from the next cluster. The clusters thus follow the cells, in proportion to
their number in the spine, the side channels and the row channels, and
never stand over a tile or a keep-out.

A group is split only while both halves keep at least SPARE_GROUP_FLOOR
cells, and any cell still farther than SPARE_REACH um from every cluster
then gets a cluster of its own, placed at the farthest such cell, one at a
time. The target check holds every cell within SPARE_MAX_DISTANCE um
(Manhattan) of a spare of each kind, which leaves room for legalization.
In the tile the clusters follow from the cell count alone. At the top the
bisection gives clusters in proportion to the cells of the spine and the
side channels, and the reach adds clusters at the ends of the channels, in
the row channels and beside the SRAM, where the top's few cells lie far
from the rest.

===========================  ============  ============
setting                      tile          top
===========================  ============  ============
SPARE_GROUP_CELLS            2,000         1,500
SPARE_GROUP_SPAN             60 um         60 um
SPARE_GROUP_FLOOR            500           375
SPARE_REACH                  20 um         40 um
SPARE_MAX_DISTANCE           25 um         60 um
decode clusters              none          4
===========================  ============  ============

Count and area
--------------

On the placements of run 016 (development), with the settings above and a
tie for each spare:

====================================  ==============  ==================
figure                                tile            top
====================================  ==============  ==================
clusters                              16              61 (4 decode)
spare cells and ties                  368 and 368     1,411 and 1,411
spare area, ties included             63.7 um2        244.8 um2
share of the level's own cell area    2.1%            5.6%
largest distance to a spare           21.4 um         38.6 um
====================================  ==============  ==================

Release 1.3's run (run 018) placed 16 clusters in the tile (368 spares and
368 ties) and 62 at the top (4 decode; 1,434 and 1,434), and the largest
distance to a spare of each kind on the routed layouts was 22.4 um in the
tile and 57.0 um at the top.

The locked cell ceiling counts the synthesized netlist, so the spares
count against the room left in the floorplan instead. At the top, the
spine (50 um wide between the middle tile columns) holds 3,851 um2 of the
top's own cells and 170.7 um2 of spares and ties (4.4% more cell area
there), the side channels 26.2 and 16.3 um2 beside 266 and 243 um2 of own
cells, and the row channels 31.6 um2 beside 23.4 um2 of own cells, most of
it placed there by the reach rule. The row channels' soft blockages steer
global placement only, and the spares are set down after it, so they do
not keep the reach rule's clusters out.

Metal-only ECO flow
-------------------

A functional change to a frozen release is made on its routed top
(``build/ulc_top/6_final.odb``), which stays as it is, and its RTL and test
changes are patches in ``eco/`` that make applies to a copy under
``build/eco/src``. The ECO's steps (``flow/ulc_top_eco.mk``) are:

- The patch script (``eco/saturation.tcl``) lists the new logic as gates
  of the spare kinds on the release's own nets, since no tool computes a
  functional patch, and the flat top's gate and net names are counters.
  ``flow/scripts/eco_spares.tcl`` maps each gate onto the free spare of its
  kind nearest the mean place of its sources and loads, lifts its
  ``dont_touch``, takes its inputs off its tie and rewires the named
  register pins. Every changed net loses its wires, and the ties of the
  taken spares are left without a load. No cell is added,
  moved or resized, fill included, and a changed clock net stops the step.
- ``flow/scripts/eco_route.tcl`` reads the patched DEF in a scratch session
  and makes every other net a special net without wires, its wires turned
  into routing obstructions, because the router moves the wires of
  neighbouring nets and clock trunks whatever their wire type. It then
  routes the changed nets alone, on M2 to M4.
- ``flow/scripts/eco_splice.py`` puts the changed nets' new wiring into the
  patched DEF, and the database built from it passes through the top's
  final step, GDS and views as a level of its own (``build/ulc_top_eco``).
- Before that, the router's own checker runs over the changed nets with
  every net ordinary again (``flow/scripts/eco_drc.tcl``). Where it marks a
  changed net, the held wires near the marker are held 9 nm wider and the
  changed nets routed again, up to three tries
  (``flow/scripts/eco_route.sh``). With the held wires as special shapes,
  as the sign-off command's notes describe, the router did not hold the
  end-of-line and corner rules against them: on run 016's first top it
  left 8 markers, and on its second 11, then 7, then violations it could
  not clear. As obstructions they are held to those rules, and the second
  top's route was clean at the first try.

The ECO's sign-off configuration (``signoff/ulc_top_eco.toml``) includes
the top's limits, gives the patched RTL's synthesis as ``files.synth`` and
names the patched bench and cases. Its ``[frozen]`` table starts from the
base's routed top and keeps the ports, pins, pin order, outline, placement,
base layers and clock tree, and the layers from V4 up. Its goals allow no
cell added, removed, moved or resized. The masks that change are M1 (via
landings), V1, M2, V2, M3, V3 and M4.

Release 1.2 ECO
---------------

The ECO of release 1.2 makes the beam saturation symmetric (section
Weights, partial sums and beams). In the RTL this is ``BEAM_MIN`` of
``ulc_egress`` (``eco/egress.patch``). In gates it is wider than it looks,
because the old comparison reads only the upper bits of the 28-bit sum,
while the new bound also needs the lower 15 bits to be zero. A result of
0x8000 can only come from a sum at or below -32,768, so on the data nets
d0 to d15 of a part's 16 rounding registers the new bit 0 is
``d0 | (d15 & ~(d14 | ... | d1))``, and every other bit is unchanged. Each
part takes four ``NOR4xp75`` (zero detects of d14 to d1, the last one
taking ~d15 on its two other inputs, so that none stays on its tie), a
``NAND4xp75`` over
them, an ``INVx2`` on d15 and on d0, and a ``NAND2x1`` of the NAND4 and
~d0 whose output drives bit 0's register. That is 32 spares for the four
parts, taken from the decode cluster beside each part where it has them.

The patch adds three levels to the rounding stage, 74 to 85 ps at SS with
the spares a few microns from their pins. The least setup slack at
``rounded[*]/D`` was 124 ps in release 1.1 (run 015, part 1), which
leaves about 40 ps against the 20 ps that the ECO's setup is to keep. The
base does not hold that slack, though: part 1's rounding path (``round_up``
through the carry chain and the saturation select) read about 106 ps on
run 016's first top and about 83 ps on its second, where the ECO kept
+24.5 ps and +8.8 ps. The other three parts keep over 70 ps. On the
second top, part 1's least slack (``rounded[25]/D``) was 139 ps after the
placement's repairs and 77 ps after the clock tree's, and nothing repaired
it since it was positive.

The base therefore keeps a setup reserve at the rounding registers. The
flow's placement and its repairs after placement, after the tree and at
global route see a setup uncertainty 110 ps larger than the clock's (28 +
110 = 138 ps) at the 64 registers' clock pins
(``flow/scripts/setup_reserve.tcl``, settings in ``flow/ulc_top.mk``), so
they keep 110 ps at those D pins beyond the margin that every endpoint
keeps: 20 ps for the ECO's own setup target, 85 ps for the patch and 5 ps
for the spread between the flow's figures and sign-off's (3.4 ps on the
second top). It is a margin of the flow alone: sign-off's constraints, the
timing views, the post-route ECO stage and the final reports read the
clock's own uncertainty. The script stops the stage if the SDC holds other
than one setup uncertainty or the pattern finds other than 64 pins. On the
second top's tree, the reserve's repair took part 1 from 77.4 to 142.7 ps
with three resized cells, and left the least slack elsewhere (+34.1 ps on
the estimate) and the hold repair's 2,068 buffers as they were.
In release 1.3's run (run 018) the ECO's sign-off read +77.3 ps on the
patched rounding paths (``u_egress.round_up[2]`` to ``rounded[32]``), and
its least setup, +47.1 ps, is the base's path from a tile's scan output to
the ``scan_out[15]`` port. The ECO took the decode clusters beside the four
parts, every gate within 6.5 um of its pins' mean.

The patched model, cases and bench are ``eco/model.patch``,
``eco/cases.patch`` and ``eco/bench.patch``. The cases add directed beams
that round to exactly -32,768 and below it, at SHIFT 0 and at SHIFT 10 (the
largest SHIFT at which the word widths let a beam reach -32,768), for both
polarizations and I and Q, and one at SHIFT 12 at its most negative beam,
which does not saturate. The patched bench reads the copy's cases. The
locked cases hold 651 beam words (1,312 parts) at 0x8000 that the ECO turns
into 0x8001, so ``make eco-locked-bench-fails`` runs the locked bench on the
ECO's netlist and passes only when it fails on those words alone.

Vt policy
=========

The flow reads only the LVT libraries, from synthesis to the last repair, so
every cell is LVT and the SLVT share is 0 at both levels. SLVT may take at
most 25% of the cells at each level, counted over the level's own cells, if
a later repair needs it. The tree paths are the likeliest to need it, so we
close them by placement and the spare pipeline stage first.

Timing targets
==============

==========================================  ==================================================
item                                        target
==========================================  ==================================================
setup                                       SS, 0.63 V, 100 C, 5% OCV on cells and nets,
                                            early and late
hold                                        SS and FF (0.77 V, 0 C), same OCV
clock uncertainty                           28 ps setup, 8 ps hold
``ant_*``, ``beam_*``                       330 ps input and output delay in func
``cfg_*``, ``rsp_*``, ``rst_n``             470 ps input and output delay in func
other top ports                             330 ps in func
every port in shift                         3.0 ns
port driver and load                        ``BUFx2_ASAP7_75t_L``, 10 fF
latency, last beat in to last beam out      24 cycles at most (27 with LANES = 3)
throughput with ``beam_ready`` high         8 cycles a subcarrier (11 with LANES = 3),
                                            through PRB changes
==========================================  ==================================================

The antenna and beam budgets are tight because the front end abuts the
block, and the configuration budgets are looser because the C-plane parser
sits across the die. Every top output comes straight from a flop. The SRAM
has a typical timing view only, so the constraints derate its own arcs, its
delays and its setup and hold checks, by 10% at both corners, and figures
through it are estimates. Flat timing
across both levels must close at both corners, so the tile's hold repair
keeps a few picoseconds of margin for the difference between flat and block
timing.

Sign-off
========

``make signoff`` builds both levels from the RTL to GDS and their hand-off
views, the tile first, runs the whole ``signoff run`` of each level and then
the project's own checks. Every step runs even when an earlier one fails,
and the command ends with the list of failed steps.

The project's own checks cover what the sign-off command leaves out:

=========================================  ============================================
check                                      target
=========================================  ============================================
``make targets``                           floorplan, pins, layers, channels, start
                                           utilization, scan flops and chains
``make slvt-ulc_tile``, ``slvt-ulc_top``   SLVT at most 25% of each level's cells
``make ir-sum``                            drop at most 0.5% in a tile, 1.5% at the
                                           top and 2% summed
``make flat-timing``                       setup and hold of the top with the tiles'
                                           netlists and SPEF, at SS and FF
``make checks``                            four-state reset simulation, and the scan
                                           shift simulation of both final netlists
``make bump-check-ulc_top``                the feed points match the built grid
=========================================  ============================================

Each check has a run on a bad input that must fail (``make own-targets``
runs the target scripts with theirs, ``make flat-timing-bad`` the flat
timing's). Flat timing takes sign-off's layout and per-corner SPEF of each
level where sign-off has run, and loads one corner a session.

Flat timing also runs in mode shift (``make flat-timing-shift``) on the
shift constraints at SS and FF, and passes as in mode func only when every
path meets setup and hold at the shift clock and uncertainties. The tiles'
views have no arc from ``scan_en`` to their scan flops, so this is the only
run that times ``scan_en`` from the top's port to the SE pin of every scan
flop and clock gate in the tiles. Its least setup and hold into the tiles
are reported on lines of their own, and the run fails when any tile copy
has no timed path from ``scan_en``. ``make flat-timing-shift-bad`` must
fail at SS twice, once with ``scan_en`` held low by case analysis and once
with the period cut to the shift port budget. On release 1.3's routed
layout (run 018, commit fcbf22c) the run read:

=========================================  ============  ============
item                                       SS            FF
=========================================  ============  ============
``scan_en`` into a tile, least setup       +3,881.5 ps   +4,648.5 ps
``scan_en`` into a tile, least hold        +305.3 ps     +208.9 ps
whole design, least setup                  +3,881.5 ps   +4,648.5 ps
whole design, least hold                   +25.9 ps      +10.1 ps
=========================================  ============  ============

The least setup at both corners is a ``scan_en`` path to a weight bank's
scan flop. The least hold at each corner is the same as in mode func: a
path of the top's own at SS, and at FF the SRAM's ``we_in`` and a scan
path inside a tile, both +10.1 ps.

RTL freeze
==========

The RTL is frozen at commit 3d6c84f ("Rebalance the tile's lane
pipeline"), the last commit that changed ``rtl/``. The whole sign-off runs
of both levels on the routed layouts (run 007), flat timing, the review
table and the tests call for no RTL change: the misses that remain lie in
the top's clock tree, its repairs after routing and its power grid, and
the hold misses that flat timing found across the tiles' edges were closed
in the flow
(section Clocking). Coverage of lines and branches runs in CI from the
freeze on. A later RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

One change followed. The directed run ``ready_disable`` read STATUS[2] as 1
after a disable that took effect 67 to 69 edges after an enable, where the
interface specification keeps the bit 0: the disable cleared the ready
copy, but the generator's done pulse, sent before the abort reached it,
still carried the current tag and set the bit again. A disable now also
moves the preparation tag on (``ulc_ingress.sv``). The bench, the directed
runs, the LANES = 3 build, mutants and coverage were run again on the
changed RTL. The routed top of run 008 was built from the RTL before this
change.
