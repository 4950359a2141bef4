========================
Jalori-ULC design review
========================

Before design work the plan was reviewed against the requirements alone.
Concrete cases were worked through it, its budgets were recomputed, and only
faults shown by a failing case were entered. Each changed the plan, and no
requirement was eased. Cases C1 to C4 came from later work on alignment,
restarts and register effects, and cases E1 to E5 from the review of the
spare cells and the metal-only change of release 1.2. The figures in the
fix column are those of the built design, given in the Jalori-ULC
specification. S is the compute start of a swap.

The last column names the testbench runs that cover the case, by the names
under which they are selected (``workload``, ``backpressure``, ``resets``,
``markers``, ``configuration`` and ``arithmetic``, each also run on the
LANES = 3 build except ``markers``), or the run record that covers it. The
runs are described in the Jalori-ULC verification, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 36 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Full rate, LANES = 4, every direction moving. One column stepper
       finishes at swap + 84, and the report must still cross about 170 um
       to ingress before the completing beat at swap + 92. ``ant_ready``
       drops 1 or 2 cycles a PRB (8.08 to 8.17 cycles a subcarrier).
     - high
     - Only the completing beat of the next PRB's first subcarrier waits
       (report at ingress budgeted by S + 88). Two column steppers 4 cycles
       apart on a two-lane bus bound the last tile write by S + 66, and the
       ready copy reaches ingress at S + 68.
     - ``workload``: cycles_per_subcarrier 8.000 over 280 PRB changes, every
       admission exactly 8 cycles after the previous one, and ``ant_ready``
       never low in steady state
   * - R2
     - After reset no bank holds weights, and the generator starts only at
       a swap, which needs an admitted subcarrier. ``ant_ready`` stays low.
     - high
     - Enabling the block starts PRB 0 of the selected table, with no error
       counted. ``ant_ready`` is low during reset and while disabled.
     - ``resets``: reset alone, in traffic and during packets, a beat and a
       packet offered in the first cycle after reset, then enable and a
       checked stream (every run starts this way)
   * - R3
     - PRB 100 is active and 101 prepared when the front end restarts the
       symbol. Ingress waits for PRB 0, which is never prepared, until
       reset.
     - medium
     - ``ant_sym`` while the prepared PRB is not 0 makes the generator
       prepare PRB 0 into the same idle bank, and SYM_ERRORS counts 1.
     - ``markers``: truncated symbol, missing and extra PRB marker, restarts
       at many distances, counters and beams checked after each recovery
   * - R4
     - LANES = 3, back-to-back input. The next compute start at t + 12
       overwrites the samples that the lanes read until t + 14, so beams 6
       and 7 are wrong.
     - high for that build
     - The completing beat is also held until ``ceil(32 / LANES)`` cycles
       have passed since the previous admission, so compute starts are as
       far apart.
     - ``workload`` on the LANES = 3 build: cycles_per_subcarrier 11.000,
       latency_cycles 26 (at most 27), beams checked against the model
   * - R5
     - The plan put inner and outer tiles at equal distance from the trees,
       but an outer tile's pins are at least 83 um farther from the spine.
     - minor
     - The north and south rows are placed symmetric about mid-height. The
       outer tiles' extra 86 um stays within one cycle.
     - the run record of the first top placement, for the partial-sum paths
       from the outer north and south tiles
   * - C1
     - After a reset or an enable in mid-stream, ingress starts counting at
       an arbitrary beat, so the beat count and the weights never match the
       antenna stream.
     - high
     - After reset or enable, ingress discards beats until the first beat
       with ``ant_sym``, which becomes beat 0 of PRB 0's first subcarrier.
       ``ant_sym`` always realigns.
     - ``resets`` (resumption in mid-subcarrier, disable and enable in
       mid-PRB) and ``markers`` (``ant_sym`` on beat 5)
   * - C2
     - An early ``ant_sym`` restarts PRB 0 while the tiles still step the
       dropped PRB's weights into the same bank. A late one can be admitted
       on a stale ready report of the dropped PRB.
     - high
     - ``wgt_abort`` clears the tile steppers and their pending writes
       before PRB 0's first phasor, and ingress clears its own ready copy
       when it accepts an unexpected ``ant_sym``.
     - ``markers`` (Jalori-ULC verification, section Restarts after a swap,
       and early and late ``ant_sym``) and ``configuration``
   * - C3
     - A SHIFT write in traffic takes effect between two beams of one
       subcarrier, which are then scaled differently.
     - medium
     - SHIFT is sampled one edge after the admission of a symbol's first
       subcarrier and is carried with its subcarriers to egress.
     - ``configuration`` and ``workload``: SHIFT written in mid-symbol and
       timed against a symbol's first admission (Jalori-ULC verification,
       section Timed packets)
   * - C4
     - Software cannot tell when the old index table is free to rewrite.
     - medium
     - TABLE_SELECT holds the selected table and STATUS[0] the table in
       use, which changes when the generator starts PRB 0 from the new
       table.
     - ``configuration`` and ``workload``: STATUS polled and timed across
       both kinds of switch, TABLE_IN_USE refused, the other table rewritten
       in traffic
   * - E1
     - A spare flop that is ``dont_touch`` stops the top's tree script,
       which disconnects each sink's clock pin in its drive step, and also
       the tile's tree builder, the scan stitching and an ECO (ODB-0370).
     - high
     - Spare gates and ties are ``dont_touch``, spare flops are not. The
       flops are clocked from the level's clock before the tree is built
       and stitched into the chains like every other register.
     - The base's tree and scan steps with the spares in, the target
       check's count of spare flops, and the scan shift simulation (run
       018: 16 spare flops in the tile and 62 at the top, all clocked
       through the tree and on a chain; every chain shifts)
   * - E2
     - The bench reads ``tests/cases/`` from the project's root, so an ECO
       sign-off with the unpatched bench reads the locked vectors and fails
       on 1,312 beam parts at 0x8000.
     - high
     - The bench's patch points it at the patched copy's cases, and the
       ECO's sign-off configuration names the patched RTL, bench and cases.
     - The ECO's sign-off bench and gate simulation pass, and the locked
       bench run on the ECO's netlist fails as it must (run 018: both, the
       locked bench on 48 beam words alone)
   * - E3
     - The change is a 16-input function of each part, not one bit, and no
       comparison of fan-in cones isolates it in a flat netlist whose gate
       and net names are counters.
     - medium
     - The patch is written by hand on the release's own data nets
       (``d0 | (d15 & ~(d14 | ... | d1))``) and mapped onto spares by
       script.
     - The ECO's equivalence check against the patched RTL (run 018:
       passes, 6,425 registers' next states and 103 outputs)
   * - E4
     - The router moves neighbouring nets and clock trunks, and a spare
       that the router cannot reach cannot be moved under ``base_layers``.
     - high
     - The changed nets are routed with every other net held as a special
       net, and the target check asks for an access point on every spare
       pin of the routed base.
     - The ECO's ``[frozen]`` figures (rerouted nets equal to the ECO's own)
       and the target check on the routed base (run 018: 128 rerouted
       nets, 0 cells changed, V4 to M9 unchanged; an access point on all
       8,472 spare signal pins of both levels)
   * - E5
     - No beam at SHIFT 12 can reach -32,768, since the tree sum is at most
       2^26 in magnitude, so a test at SHIFT 12 alone never saturates.
     - medium
     - Directed beams round to exactly -32,768 and below it at SHIFT 0 and
       10, for both polarizations and I and Q, with one at SHIFT 12 at its
       most negative beam.
     - The patched bench's directed section (run 018: passes in the
       ECO's sign-off and in CI)
