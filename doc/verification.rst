=========================
Jalori-ULC verification
=========================

The top-level testbench ``tb/ulc_tb.sv`` plays the front end, the beam sink
and the configuration master of ``ulc_top``. It was written from the
Jalori-ULC specification and the Jalori-ULC interface specification, not from
the RTL, and it sees the design only at its ports. It has one module,
``ulc_tb``, with the design placed once as ``dut``. It uses no DPI, writes no
file and never reaches inside the design. A run is chosen with
``+test=NAME``, the clock with ``+period_ns`` and the bench's own random
generator (a 32-bit xorshift) with ``+seed``.

Testbench
=========

Structure
---------

The bench is a handful of processes around one main sequence:

- The antenna source offers beats from a case file, with optional random
  gaps, and drives random data and markers while ``ant_valid`` is low.
- The beam sink sets ``beam_ready`` (always, randomly, toggling or stalled)
  and checks every transferred beam in order.
- The configuration process checks the two AXI4-Stream ports and queues
  answer words. Packets are sent and answers taken by tasks of the main
  sequence.
- Port checks run on every falling edge: no ready or valid while in reset,
  ``ant_ready`` low while disabled and high while enabled and not aligned,
  ``beam_*`` and ``rsp_*`` unchanged while stalled, ``cfg_ready`` low only
  while an answer is pending, from the third cycle after reset.
- A watchdog ends a run that passes its cycle limit.

The expected beams come from the bit-exact model (``model/``) through
``tests/cases/gen_cases.py``, which writes the case files with fixed seeds
(``make cases``, about 2.4 MB in all). A scenario has up to four files: the
antenna beats with their markers and a flag on each beat that completes an
admitted subcarrier, the expected beam beats with ``beam_sym`` and
``beam_prb``, the sections with the counters expected at their end, and for
some scenarios a timing file that ties register packets to beats (section
Timed packets).

What is checked, and against what:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - reference
   * - beam data, ``beam_sym``, ``beam_prb``, order of subcarriers
     - model, through the beams file
   * - SYM_ERRORS, PRB_ERRORS, ALIGN_ERRORS, SUBCARRIERS after each section
     - model, through the sections file
   * - STATUS and register values in timed reads
     - model, through the timing file (bit 2 left out)
   * - latency, admission spacing, steady-state throughput, credit of 32
       beats
     - bench, from the transfer edges it sees
   * - ready and valid in reset, stall stability, ``cfg_ready`` rule,
       answer headers, lengths and status codes
     - bench, from the interface specification
   * - table words written and read back, register defaults and effects
     - bench
   * - SUBCARRIERS after clears swept across an admission
     - bench (section Counter clear against an admission)

Runs
----

The ten runs are listed in ``designs/ulc_top.json`` and ``tb/sim.mk``.
``make sim-all`` runs the first six and ``make sim-directed`` the four
directed runs, and ``make sim-lanes3`` runs all but markers on
the LANES = 3 build, because the markers run places ``ant_sym`` at distances
set for 8-cycle subcarriers. Cycles and wall times are from the runs of
2026-12-22 (Verilator 5.046, one thread a run, on a shared machine).

.. list-table::
   :header-rows: 1
   :widths: 14 58 14 14

   * - run
     - contents
     - cycles
     - time (s)
   * - workload
     - All 273 PRBs of a symbol and 8 PRBs of the next at full rate with
       ``beam_ready`` high. Every direction's v and h differ from the
       previous PRB's. Table 1 is rewritten and read back in traffic,
       TABLE_SELECT is written at PRB 100 and SHIFT in mid-symbol, STATUS is
       polled across the switch to table 1, and two packets are timed
       against the switch and the next symbol's start.
     - 33,173
     - 1.6
   * - backpressure
     - 300 subcarriers with ``beam_ready`` at 50%, 90% and 30%, then
       toggling, a 600-cycle stall and random antenna gaps, repeated with
       three seeds. No latency bound.
     - 20,259
     - 0.9
   * - resets
     - Reset alone with a beat and a packet offered in the first cycle
       after it, reset while an answer waits, a one-cycle reset, a reset at
       each of the 8 edges after a TABLE_WRITE's last word, a reset at each
       of 11 edges into the enable's preparation followed by the earliest
       enable, a reset in traffic with a packet half sent, resumption in
       mid-subcarrier, and a disable and enable in mid-PRB.
     - 4,703
     - 0.3
   * - markers
     - Missing and extra ``ant_prb``, ``ant_prb`` off beat 0, ``ant_sym`` on
       beat 5, early and late ``ant_sym``, ``ant_sym`` while PRB 1 or PRB 0
       is prepared, and ``ant_sym`` at set distances after a swap.
     - 6,683
     - 0.3
   * - configuration
     - Defaults, bad address, value, length and opcode, back-to-back
       packets, table words at the ends of both tables, table accesses swept
       across the generator's reads, TABLE_IN_USE, a table switch by a
       symbol start, counter clears, writes while disabled, the timed
       packets of the races scenario and a SUBCARRIERS clear swept across an
       admission.
     - 10,614
     - 0.7
   * - arithmetic
     - Five sections with SHIFT 0, 12, 1, 7 and 5 of constant, full-scale,
       alternating, impulse and random samples on direction sets that give
       unity, -1 and quarter-turn phasors.
     - 3,380
     - 0.2
   * - LANES = 3
     - Workload, backpressure, resets, configuration and arithmetic on the
       build with ``ULC_LANES=3``.
     - 85,780
     - 4.1

The six runs take about 3.9 s together, against 40 s allowed.

The four directed runs time requests that meet on one resource at set
edges, each against the outcome that the interface specification gives
(section Requests that meet):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - contents
   * - meetings
     - 21 table accesses around the generator's SRAM reads with ``ant_sym``
       1, 2 or 40 edges after the admission, 4 table writes around a table
       switch, SHIFT, TABLE_SELECT and STATUS at their exact edges, counter
       clears one and two edges after an admission, disables one and two
       edges before a completing beat, admission at exactly X+73 after an
       enable, a restart and a swap, and words beyond PRB 272.
   * - reset_answers
     - A TABLE_READ cut by a one-edge reset at each edge from 0 to 15 after
       its last word, a header transferred at the reset edge, a TABLE_WRITE
       cut at each edge from 0 to 9, and ``cfg_ready`` through F+3.
   * - scan_traffic
     - ``scan_en`` high for 24 cycles across admissions and a PRB change,
       then reset, reload and a checked stream. The interface specification
       gives the ports no meaning from a shift until the next reset, so the
       bench's port monitors are off in that window and on again from the
       first reset edge; a run that ends in the window fails. In the RTL
       ``scan_en`` shifts nothing, so only the routed netlist shows the
       window: on run 009's netlist, with the monitors on, the run failed at
       cycle 476 (``rsp_valid`` with no packet pending, data from the shifted
       flops); with the monitors off in the window it passes there. A copy
       of the bench with the reset after the shift left out fails on the
       RTL (cycle 4505, no answer: the monitors stay off).
   * - ready_disable
     - A disable taking effect 64 to 72 edges after an enable, with STATUS
       read after each. On the RTL of commit 3d6c84f it failed at 67, 68
       and 69 edges (STATUS[2] read 1), which the RTL change of section
       RTL freeze in the specification mends.

Each directed check was seen to fail on a copy of its case files, or of the
bench, with one expected edge or value changed.

Latency and throughput
======================

The bench records the edge at which each completing beat is transferred on
the antenna port (the admission) and the edge at which the subcarrier's
eighth beam is transferred on the beam port. Their difference is the
subcarrier's latency. It must be at most 24 cycles (27 with LANES = 3) in
every run but backpressure, and the largest is printed as
``FIGURE latency_cycles``.

Throughput is measured in the workload run over all 3,372 subcarriers, which
cross 280 PRB changes and the switch to table 1. The figure is the span from
the first to the last admission divided by the admissions less one, printed
as ``FIGURE cycles_per_subcarrier``. Every admission must also follow the
previous one by exactly 8 cycles (11 with LANES = 3), and with LANES = 4
``ant_ready`` must never be low while a beat is offered after the first
admission.

=============================  =========  ===========
figure                         LANES = 4  LANES = 3
=============================  =========  ===========
cycles_per_subcarrier          8.000      11.000
latency_cycles (worst)         23         26
=============================  =========  ===========

Timed packets
=============

Several rules of the Jalori-ULC interface specification, section Requests
that meet, name an edge: SHIFT is sampled at the edge that admits a
symbol's first subcarrier, and TABLE_SELECT at the start of PRB 0, which is
the edge that accepts an unexpected ``ant_sym`` or the third edge after the
admission of PRB 272's first subcarrier. STATUS[0] changes at that start.
The interface places a register write, and the sampling of a read, at an
edge before the answer header is offered, but does not say which. So a
packet's effect can only be pinned on one side:

- A write whose answer header is offered at or before the sampling edge is
  seen there.
- A write whose last word is transferred at or after the sampling edge is
  not seen.
- A read answered at or before the edge of a change returns the old value.
- A read whose last word is transferred after the edge of a change returns
  the new one.

A timed packet holds its beat back until the planned edge, or, in the
workload, predicts the admission edge from the steady rate. Its plan uses
the answer latency measured on earlier packets of the same opcode, and the
bench fails the run if the beat, the last word or the answer header misses
its planned edge. The timed packets are:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - packet
     - expected
   * - configuration
     - SHIFT write answered at the admission of a symbol's first subcarrier
     - used by that symbol
   * - configuration
     - SHIFT write with its last word at that admission
     - not used
   * - configuration
     - TABLE_SELECT write answered at the edge that accepts an unexpected
       ``ant_sym``
     - PRB 0 from the new table
   * - configuration
     - TABLE_SELECT write with its last word at that edge
     - PRB 0 from the old table
   * - configuration
     - STATUS read answered at that edge
     - old table in use
   * - configuration
     - STATUS read with its last word 2 edges after it
     - new table in use
   * - workload
     - STATUS read with its last word 4 edges after the admission of PRB
       272's first subcarrier (one edge after the start of PRB 0)
     - table 1 in use
   * - workload
     - SHIFT write answered at the admission of symbol 2's first subcarrier
     - used by symbol 2

Between the two sides lie as many edges as the parser's latency (4 from the
last word to the answer header in the RTL), and there the bench accepts
either outcome.

Counter clear against an admission
----------------------------------

"The write wins" concerns an event and a clear at the same edge inside the
block, and the edge at which an admission reaches SUBCARRIERS is not given at
the ports. The configuration run therefore sends a SUBCARRIERS clear whose
last word is at each edge from 8 before to 4 after an admission, one trial a
subcarrier pair, and reads the counter once the stream has stopped. Every
result must be 1 or 0, one cutoff must separate the ones from the zeros, and
a clear answered before the admission must leave 1. On the RTL the counts
step from 1 to 0 between the clear with its last word 2 edges before the
admission and the one a single edge before. An event that won over the clear
would leave the old count plus one at the tie.

Restarts after a swap
---------------------

A restart must drop the row steps that tiles still run for the dropped
preparation (``wgt_abort``). A tile that ignored the abort would write stale
rows into the bank that PRB 0 then uses. Because a direction's four weights
form a shift chain in the bank, a stale write shows only if it lands after
the restart's first write of the same direction.

Counted in edges from the admission of the PRB-first subcarrier whose swap
started the dropped preparation, the phasor of direction j reaches the tile
of column n at ``10 + 4*n + j`` in the RTL. The Jalori-ULC specification,
section Generator, fixes the step of 4 cycles from column to column and the
order of the directions, and only the constant 10 is the RTL's own. If the
``ant_sym`` is accepted D edges after that admission, the last dropped
phasor reaches a tile at D + 4, and the restart's phasor of the same
direction arrives D edges after the dropped one. The dropped phasor's row
writes land 1, 4, 12 and 20 edges after its arrival, and the restart's first
write 1 edge after its own. A stale write therefore needs D of at most 18 and
``4*n + j <= D - 6``, which holds only for columns 0 to 3. The stale steps
issued 8 and 16 edges after their phasor are also lost when the restart's
phasors hold the multiplier at that moment, which leaves D = 9, 10, 17 and 18
as the only distances that show anything. In columns 4 to 7 every stale
write lands before the restart writes that direction, and the chain then
takes four fresh writes, so no port can show a missing abort there.

The markers run accepts ``ant_sym`` at D = 1, 9, 17, 25, 33, 41 and 49 (beat
0 of the 2nd to 8th subcarriers of the PRB at full rate) and at D = 18 (the
4th subcarrier one cycle late), each starting a new symbol whose PRB 0 beams
are checked. A cycle model of the row stepper (a scratch script, not kept in
the repository) and planted faults agree on what this catches:

==========================================  =======================
tile fault, by column                       caught in columns
==========================================  =======================
abort ignored                               0 to 3 (D = 9, 17, 18)
multiplier stages not cleared by the abort  1 and 3 (D = 18)
return loop not cleared by the abort        0 to 2 (D = 9, 17, 18)
==========================================  =======================

No other distance adds a column for any of the three faults.

A reset must clear the same pending steps. After a one-edge reset the
earliest enable, whose first word is transferred at the fourth edge, is
applied 8 edges after the reset edge in the RTL. Its phasors then reach
column n about ``18 + 4*n`` edges after the reset, while stale steps last up
to 22 edges. Only column 0 can show steps that a reset
left behind. The resets run resets the block at each edge from 4 to 14 after
the answer to an enable that prepares PRB 0 of table 1, enables it again at
once and checks the PRB 0 beams of table 0. This catches a column 0 tile that
ignores reset and one whose multiplier stages survive reset.

Review cases
============

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - case
     - coverage
   * - R1
     - workload run: 8.000 cycles a subcarrier over 280 PRB changes with
       every direction moving, exact 8-cycle spacing of every admission,
       and ``ant_ready`` never low in steady state.
   * - R2
     - resets run: reset alone, in traffic and during packets, a beat and a
       packet offered in the first cycle after reset, then enable and a
       checked stream. Every run starts this way.
   * - R3
     - markers run: truncated symbol, missing and extra PRB marker,
       restarts at many distances, with counters and beams checked after
       each recovery.
   * - R4
     - LANES = 3 build of the workload: 11.000 cycles a subcarrier,
       latency at most 26, beams checked against the model. Backpressure,
       resets, configuration and arithmetic also pass on that build.
   * - R5
     - Not a bench case. It is left to the placed timing of the partial-sum
       paths in the run record of the first top placement.
   * - C1
     - resets run (beats discarded until ``ant_sym`` after reset and after
       enable, resumption in mid-subcarrier) and markers run (``ant_sym`` on
       beat 5 realigns).
   * - C2
     - markers run: restarts after a swap (section Restarts after a swap)
       and early and late ``ant_sym`` in a PRB, whose completing beat must
       wait for PRB 0's weights.
   * - C3
     - configuration and workload runs: SHIFT written in mid-symbol, and
       SHIFT writes timed against a symbol's first admission.
   * - C4
     - configuration and workload runs: STATUS polled across both kinds of
       switch, timed STATUS reads at the switch, TABLE_IN_USE refused, the
       other table rewritten in traffic.

Results
=======

Sign-off of the function
------------------------

Commands, run on 2026-12-22 (01:46 to 01:57 UTC) with this testbench and the
RTL of the working tree at that time, which was commit 770da52 with the
radix-4 Booth form of ``ulc_phasor_mul.sv``:

- ``signoff run signoff/ulc_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-dev/verif-top``
- ``signoff run signoff/ulc_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-dev/verif-tile``

Both ended SIGNOFF PARTIAL with every selected check passed.

=============================  ============================  ============================
item                           ulc_top                       ulc_tile
=============================  ============================  ============================
runs                           6, all BENCH PASS             1 (workload), BENCH PASS
lines                          99.76% (822 of 824)           100% (223 of 223)
branches                       99.69% (318 of 319)           100% (62 of 62)
mutants, all modules           29 of 30 caught, 1 proved     29 of 30 caught, 1 proved
                               equivalent (bar 85%)          equivalent (bar 85%)
mutants, control logic         17 of 20 caught (bar 70%)     17 of 20 caught (bar 70%)
=============================  ============================  ============================

The lines and the branch not reached in ``ulc_top`` are the ``default`` arm
of the parser's state machine, which no input reaches.

After the RTL change (specification, section RTL freeze), with the ten runs,
``signoff run signoff/ulc_top.toml --only lock,design,bench,coverage,mutants -j 2``
on 2026-12-22 ended SIGNOFF PARTIAL with every selected check passed: 13
bench items, lines 99.78% (890 of 892), branches 99.69% (322 of 323),
mutants 29 of 30 caught with 1 proved equivalent, control logic 17 of 20.
The survivors are the four of the table below.

Surviving mutants
-----------------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - reason
   * - top 2 (top 1 before the RTL change)
     - ``ulc_ingress``: ``running & restart`` stuck at 1 in
       ``command_abort``, so every preparation command carries an abort
     - An abort only clears pending tile work, and there is none when a
       swap or an enable is sent. A swap needs the ready report of the
       latest command, raised after the last tile write. An enable follows
       reset or a disable, whose own abort has cleared every tile, and the
       generator sends nothing after that abort.
   * - top 92
     - ``u_tile_p0_c7``: the multiplier stages of the row stepper are not
       cleared by abort or reset
     - Column 7 (section Restarts after a swap). After a reset the first
       phasor reaches column 7 about 46 edges later, long after the 22
       edges that stale steps last.
   * - top 99
     - ``u_tile_p1_c6``: the row stepper ignores ``wgt_abort``
     - Column 6 (section Restarts after a swap). Reset is not affected.
   * - top 104, tile 30
     - direction 1's bank write ignores abort and reset
     - Only a write at the edge of the abort or reset itself is added. It
       shifts one word into a bank that is being prepared, is never read
       before its next preparation, and then takes four fresh writes for
       every direction.
   * - tile 91
     - the row stepper loads ``prepare_bank`` while no phasor arrives
       instead of while one does
     - ``wgt_bank`` is constant from a preparation command to the next, the
       command comes at least 6 edges before its first phasor, and pending
       rows of an earlier preparation never meet a bank change. A swap
       waits for the ready report, a restart keeps the bank, and an enable
       follows an abort or reset.
   * - tile 102
     - the return loop of the row stepper is not cleared by abort or reset
     - Caught by the markers and configuration runs (tried on the bench
       that sign-off built for this mutant), but the tile's configuration
       lists only the workload run. The fix is to add ``+test=markers`` to
       the tile's bench runs.
   * - tile 103
     - ``ulc_lanes``: ``lane_cycle`` not reset
     - The register holds the last 8 (LANES = 4) compute starts and has
       emptied long before the first compute after a reset, which needs an
       enable and a full preparation. Beams of a compute cut by reset are
       discarded by the top.

Planted faults
--------------

Every new check was made to fail once. The faults were placed in a scratch
copy of ``rtl/`` (under ``build/verif2/``), each switched on by a plusarg so
that one build serves all of them, and with every fault off all six runs
pass on that copy. The configuration run was also reordered in a scratch
copy of the bench so that its timed packets come first, which shows that each
of them fails on its own.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - fault
     - check that fails
     - runs that fail
   * - tiles of column 0, 1, 2 or 3 ignore ``wgt_abort`` (one column at a
       time)
     - restarts after a swap
     - markers (and configuration for 0 to 2)
   * - tiles of columns 4, 5, 6 or 7 ignore ``wgt_abort``
     - none, as predicted
     - none
   * - multiplier stages not cleared by abort or reset, column 1 or 3
     - restarts after a swap
     - markers
   * - multiplier stages not cleared by abort or reset, column 0
     - reset during a preparation
     - resets
   * - multiplier stages not cleared by abort or reset, column 2 or 4 to 7
     - none, as predicted
     - none
   * - tiles of column 0 ignore reset in the row stepper
     - reset during a preparation
     - resets
   * - tiles of column 1, or of columns 2 to 7, ignore reset in the row
       stepper
     - none, as predicted
     - none
   * - return loop not cleared by abort, column 0, 1 or 2 (as tile mutant
       102)
     - restarts after a swap
     - markers, configuration
   * - return loop not cleared by abort, column 3 or 4 to 7
     - none, as predicted
     - none
   * - direction 1's bank write ignores abort and reset, every tile
     - none, as predicted
     - none
   * - abort with every preparation command
     - none, as predicted
     - none
   * - ingress keeps its ready copy at an unexpected ``ant_sym``
     - early and late ``ant_sym`` (C2)
     - markers, configuration
   * - SHIFT taken at the ``ant_sym`` beat, not at the admission
     - SHIFT answered at the admission
     - configuration, workload
   * - egress uses the SHIFT register of the moment
     - SHIFT with its last word at the admission
     - configuration (workload by its mid-symbol write)
   * - a restart keeps the table in use and ignores TABLE_SELECT
     - TABLE_SELECT answered at the ``ant_sym`` edge
     - configuration, workload
   * - the second table word of PRB 0 read with the TABLE_SELECT of the
       moment
     - TABLE_SELECT with its last word at the ``ant_sym`` edge
     - configuration
   * - STATUS[0] shows TABLE_SELECT
     - STATUS answered at the ``ant_sym`` edge
     - configuration, workload
   * - STATUS[0] four edges late
     - STATUS 2 edges after the ``ant_sym`` edge, and 4 edges after PRB
       272's admission
     - configuration, workload
   * - a SUBCARRIERS event wins over a clear in the same edge
     - counter clear sweep (count 3 at the tie)
     - configuration
   * - the parser's state is kept through reset
     - reset after a TABLE_WRITE's last word
     - resets

Own checks
==========

Beside the bench and the sign-off command, the project runs these scripts.
Each has a run on a bad input that must fail, and each fails when an input
is missing.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - what it runs
     - bad input that fails it
   * - four-state reset simulation (``make fourstate``)
     - the top's RTL in Icarus with every data input unknown; no control
       output may be unknown once the reset has acted
     - the reset held high from time zero
   * - scan shift simulation (``make scan-ulc_tile``, ``scan-ulc_top``)
     - each chain traced from ``scan_in`` to ``scan_out`` in the final
       netlist, then zeros, ones, 0011 and random bits shifted through all
       chains (the tile in Icarus, the top in Verilator with the tile's
       netlist)
     - a copy with one scan input tied low, which must fail on exactly one
       chain
   * - floorplan and scan targets (``make targets``)
     - outline, pin edge and order, pin and routing layers, tile orientation,
       channels above, below and beside the tiles, SRAM place, keep-outs,
       scan flops, enables and chains, start utilization
     - damaged copies: pins moved, a chain cut, a tile turned, a pin raised,
       a channel opened to 12 um, a smaller tile core, a higher routing layer
   * - SLVT share (``make slvt-ulc_tile``, ``slvt-ulc_top``)
     - the level's own cells in its final netlist by threshold flavour, fill,
       decap and tap cells left out
     - a copy with every third cell renamed to SLVT, and one with a cell of
       no known flavour
   * - summed static drop (``make ir-sum``)
     - the drop of each level's whole sign-off run on the database that
       stands, against 0.5%, 1.5% and 2% summed
     - a copy of the tile's report at 2.1%, and one without the ir check
   * - flat timing (``make flat-timing``)
     - the top with its 16 tiles as netlists and SPEF in sta, one corner a
       session, setup and hold at SS and FF
     - one tile copy read without its SPEF, and the period cut to 600 ps
   * - flat timing in mode shift (``make flat-timing-shift``)
     - the same flat design with the shift SDC, and ``scan_en``'s own least
       setup and hold into the tiles' pins
     - ``scan_en`` held low by case analysis, which leaves no path into a
       tile, and the period cut to 3,000 ps
   * - spare cells (``make targets``, ``targets-spares-ulc_tile``,
       ``targets-spares-ulc_top``)
     - each cluster's kinds and counts, decode clusters, cluster count,
       tie-offs, supply pins, ``dont_touch``, spare flops by name and count,
       clocked and on a chain, the largest distance from a cell to a spare
       of each kind, and on the routed layout an access point on every
       spare pin
     - damaged copies: a spare gate removed, an input off its tie, a
       ``dont_touch`` cleared and one set on a flop, a flop removed, a flop
       off the clock and off its chain, a supply pin open, a cluster moved
       away, a stored access point cleared, a decode cluster removed
   * - ECO's locked bench (``make eco-locked-bench-fails``)
     - the locked bench and cases on the ECO's final netlist with the
       tiles' netlists, which must fail, and only on beam words whose parts
       go from 0x8000 to 0x8001
     - a passing log, and a log with another difference
   * - bump plan (``make bump-check-ulc_top``)
     - the feed points written again from the built grid and compared with
       the committed ones
     - a copy of the plan with its first feed point moved 0.1 nm

On the layouts of run 007 the scan shift simulation passed at both levels:
the tile's four chains (663, 663, 663 and 662 flops, 3,315 shift cycles) in
Icarus in 55 s, and the top's 20 chains (chains 0 to 15 of 2,651 flops
through the tiles' netlists, 16 to 19 of 1,592, 1,592, 1,592 and 1,590,
13,255 shift cycles) in Verilator, built in 488 s and run in 14 s. The
copies with one chain broken failed on that chain alone (tile chain 2, top
chain 18).

The channel check first compared the gaps above and below the tiles in
database units with 20 um, so it measured only the channels beside the
tiles. The bad input with a channel opened above a tile showed it, and the
check now measures both.

Weaknesses of the own checks
----------------------------

These were found by reasoning about the checks, and none has a test that
shows it:

- The summed drop can't fail on its own: with the tile at most 0.5% and the
  top at most 1.5%, the sum is at most 2%. It fails only with a level's own
  limit, as its bad input does.
- The SLVT share counts flavours by the cell name's suffix (``_L``, ``_SL``
  and the rest). A cell renamed without its flavour would be miscounted; one
  of no known flavour fails as uncountable.
- The top's scan simulation runs in Verilator, which draws unknown bits at
  random, so a flop that no flush reaches is not seen as unknown there. The
  tile's runs in Icarus, which keeps unknowns.
- The broken-chain input breaks one chain, the first scan input in file
  order, so a fault that breaks two chains at once is not shown to fail.
- The routing-layer target in ``make targets`` reads the flow's layer
  setting and the pins, not the routed wires. The sign-off command's
  routing limits (top signal layer M7, supply up to M9) read the layout.
- The hold-buffer count by path class (``make hold-classes-ulc_top``)
  finds the buffers by their names (``hold*`` from the resizer,
  ``eco_hold_*`` from the ECO's explicit step). Before run 015 it counted
  only the first; a hold buffer of any other name is still not counted.
- The scan simulation shifts only. Capture through the functional logic is
  not simulated, and there are no ATPG patterns.
- The spare distance is measured between cell centres, and the check does
  not verify that a decode cluster stands beside its own register group.
  The access check shows that a spare pin can be reached, not that a later
  change can route to it.
- The bench stops after 12 errors a run, so the locked bench on the ECO
  counts at most 12 changed words a run (48 on the patched RTL in four
  runs), not all 651.
- The ECO's mapping script (``flow/scripts/eco_spares.tcl``) has no test of
  its own. Its result is judged by the ECO's sign-off: equivalence with the
  patched RTL, the patched bench on the gate netlist and ``[frozen]``.
- The bench's port monitors are off from a shift until the next reset, as
  the interface specification gives the ports no meaning there. A fault
  whose only sign lies in that window, such as a port that drives a value
  while ``scan_en`` is high, is not seen; the end of the run fails only if
  no reset followed the shift.
- Flat timing adds any of the SRAM's four derates (0.90 and 1.10 on its
  delays, 1.10 on its checks) that the constraints leave out, and prints
  each as read or added. Only the reading branch has run (run 018: all four
  read from the constraints); no run has left one out.

Edges that the interface now fixes
==================================

Three timed packets failed on the RTL when they were placed where an earlier
issue of the Jalori-ULC interface specification fixed the outcome more
tightly. They were run from scratch case files and are not part of the
committed runs.

- A STATUS read whose last word is transferred one edge after the edge that
  accepts an unexpected ``ant_sym`` returns the old table in use, because the
  restart's command sets the table in use three edges after the accepting
  edge.
- A SHIFT write applied at the admitting edge of a symbol's first subcarrier
  is used by that symbol, because ingress samples SHIFT one edge after the
  admitting edge.
- A TABLE_SELECT write applied at the edge that accepts an unexpected
  ``ant_sym`` is seen by that restart, because the RTL samples TABLE_SELECT
  three edges later.

The interface specification, section Effect points, now gives the RTL's
edges. The committed runs still check only the outcomes that hold inside a
window of 4 edges around each of them (section Timed packets), so the exact
edges are not yet held by a test.

Not checked
===========

- The exact edge at which a write is applied or a read sampled, which the
  interface does not give, so each timed boundary has a window of 4 edges.
- Which of a counter event and a clear in the same internal edge wins. The
  sweep shows one cutoff and no lost clear, not the winner.
- Counter saturation at 0xFFFF and the wrap of SUBCARRIERS.
- SHIFT values 2, 3, 6 and 10. The others are used.
- PRBs 8 to 272 of table 1 in traffic.
- A missing abort in columns 4 to 7 (section Restarts after a swap).
- Port values while their valid is low, which the interface leaves without
  meaning, and ``beam_data`` is therefore not checked then.
- A reset during a TABLE_WRITE that waits for the generator. The reset
  sweep runs with the block disabled.
- Whether a disable counts the partial subcarrier that it drops in
  ALIGN_ERRORS. The bench expects no count, as the model does.
- The markers run on the LANES = 3 build.
- Scan, since ``scan_en`` is held low, and unknown values, since Verilator
  simulates two states. The scan shift simulation checks shifting through
  every chain of the final netlists, not capture, and the four-state reset
  simulation checks the control outputs for 100 cycles after reset
  (section Own checks).
- R5, which is a placement case.
