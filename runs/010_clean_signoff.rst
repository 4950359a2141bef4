Both levels by make signoff: input hold, clock slew, scan at gate level
======================================================================

``make signoff THREADS=12 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` ran in a
fresh clone with an empty ``build/``, starting at commit b39c522
(2026-12-23 03:25 UTC). It was stopped and started again twice in the
same clone, and make carried on from the stages whose inputs were
unchanged:

- at 03:43, after the tile's global route, to add ``--record``: sign-off's
  ``record`` check compares the main figures with ``runs/signoff.csv``,
  which still held run 007's;
- at 05:42, on commit c8930bc, after the top's first global route showed a
  chain end beside the SRAM 118 ps after the mean clock at SS (below).
  make redid the top from its tree stage; the tile's layout and views are
  those built at b39c522 from the same tile inputs, and both sign-off runs
  and every own check ran at c8930bc.

Stage times at 12 threads: tile 24 min to its views, detailed route
961 s; top, from its tree stage, 1 h 49 min to its views (tree 188 s, its
repairs 110 s, global route 1,831 s, detailed route 4,217 s with 0
violations). In the top's sign-off run drc ended last, at 1,712 s; the
tile's run took 9 min beside the top's build.

::

    SIGNOFF PASS ulc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ulc_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
        fail setup/func/SS: -0.020057 ns (at least 0), u_tree_p1.pair_im[2]$_DFF_P_/QN to u_tree_p1.quad_im[24]$_DFF_P_/D; 1 of 15641 endpoints miss, by 0.02006 ns in all
        fail hold/func/FF: -0.010267 ns (at least 0), u_weight_gen.u_lower.lane_column[1]$_DFF_P_/QN to u_weight_bus.tile_valid[14]$_DFF_P_/D; 14 of 15641 endpoints miss, by 0.04099 ns in all

``lock`` is not applicable in the clone, which stands outside the
workplace; ``signoff lock`` on the main checkout passes. ``record`` wrote
the figures to ``runs/signoff.csv`` (``--record``).

==========================================  ==================  ==================
item (top)                                  run 009             run 010
==========================================  ==================  ==================
setup at SS (ps)                            +65.3               -20.1, 1 endpoint
hold at FF (ps)                             -8.9, 126 inputs    -10.3, 14 endpoints
hold at TT (ps)                             -3.9, 17 inputs     +8.6
port registers off the mean clock, SS       23.4 ps             36.7 ps
clock slew at TT                            69.3 ps, 2 pins     49.1 ps, none over
top registers' clock at SS, mean (ps)       442.5               455.7
top registers' spread at SS (ps)            171.6               304.7
static drop, worse rail                     0.913% VSS          0.914% VSS
summed drop, ``make ir-sum``                1.091%              1.093%
gate-level ``scan_traffic``                 fails               passes
``levels``                                  fails               passes
drc                                         not run             passes
hold buffers, tree step + global route      3,643 + 634         6,718 + 451
placed cells                                31,437              35,539
power (mW)                                  175.6               177.0
==========================================  ==================  ==================

The five classes open after run 009 pass. Two new misses remain, both
inside the top and both at the ends of its clock spread: the launching
register of the setup miss, ``u_tree_p1.pair_im[2]``, hangs four split
buffers below its branch (``clkbuf_split6172``, ``clkbuf_split6192``,
``wire6132``, ``clkbuf_split6181``) and is clocked at 683.7 ps at SS
against 390.1 ps at the capturing ``u_tree_p1.quad_im[24]``; the capturing
registers of the hold misses hang three split buffers below theirs and are
clocked 174 ps after their launching register at FF. The global route read
the same setup endpoint at -8.6 ps and every hold path at +11.8 ps or
better, so extraction moved these paths by 11.5 ps and by at least 22 ps. The top's
registers now spread over 305 ps at SS against 172 ps on run 009: the
split passes add levels on their far side and nothing balances them
again. A scripted ECO stage on the routed database (an earlier one stood
in ``flow/scripts/eco.tcl`` until commit 52cec70) and a split that keeps
the levels balanced are the next changes.

Flat timing (``make flat-timing``) on both levels' sign-off layouts and
SPEF:

=====================================  ==========  ==========
figure (ps)                            SS          FF
=====================================  ==========  ==========
setup, whole design                    -20.1       +241.9
hold at the top                        +2.3        -10.3
hold inside a tile                     +28.7       +8.2
hold out of a tile                     not listed  -0.3
hold into a tile                       not listed  not listed
=====================================  ==========  ==========

It fails on the two paths of sign-off's miss and by 0.3 ps out of
``u_tile_p1_c7`` (``psum_im[23]`` into ``u_tree_p1.column_im[23]``), where
the top's repairs on the tile's views, with the 0.90 derate and the 12 ps
hold margin, read the path 12.3 ps better. Run 009, with views that
counted the output load twice and the 0.86 derate, had +4.4 ps out of a
tile; the derate from every tile
pin makes the views no looser than the tile alone, but does not cover what
flat timing adds at the top.

Release runs (``signoff run signoff/NAME.toml --release`` on run 010's
databases, in a second clone at c8930bc with run 010's
``runs/signoff.csv``; the tile's at b39c522, whose tile inputs equal
c8930bc's):

::

    SIGNOFF PASS ulc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL ulc_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run fails on the same three slack items as its sign-off
run, and on nothing else; its ``record`` check (16 items) passes against
run 010's figures. Release 1.0 is not marked.

``make handoff`` in the clone wrote both hand-off folders (11 files each,
``HANDOFF ulc_tile PASS`` and ``HANDOFF ulc_top PASS``).

Input hold into the ingress registers
-------------------------------------

Run 009's sign-off:

::

    fail hold/func/FF: -0.00893 ns (at least 0), ant_data[123] to u_ingress.beat_data[123]$_DFF_P_/D; 126 of 15641 endpoints miss
    fail hold/func/TT: -0.00387 ns (at least 0), ant_data[87] to u_ingress.beat_data[87]$_DFF_P_/D; 17 of 15641 endpoints miss

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``), which the SDC picks when it is read. The flow read
the SDC before it estimated the wires, after the tree, at global route and
in the final report, so it picked the register nearest the mean of cell
delays alone. Read on run 009's routed database with sign-off's SPEF, the
two orders give:

=============================================  ===================================  =========================
SDC read                                       reference register                   hold at ``beat_data[123]``, FF
=============================================  ===================================  =========================
before the parasitics (the flow until now)     ``u_tree_p0.column_im[166]``         +11.8 ps
after the parasitics (as sign-off reads it)    ``u_egress.beam_data[45]`` (FF alone)  -8.9 ps
=============================================  ===================================  =========================

The flow's reference was clocked 21 ps later at FF, so it repaired the
input hold to its 12 ps margin against the wrong edge. The flow now reads
the SDC after the estimate at each of those stages (commit eb92031). On run
009's placement the tree step then added 456 more hold buffers (4,099
against 3,643), and global route met hold at +12.0 ps with the
``ant_data`` paths among its worst.

Clock slew on the gated weight-bus leaves
-----------------------------------------

Run 009's sign-off:

::

    fail slew/func/TT: 69.294 ps (at most 60), u_weight_bus.group_data[213]$_DFF_P_/CLK; 2 of 6366 pins over

On run 009's routed database with sign-off's TT SPEF, every clock net
driven by a buffer was listed with its farthest sink. The two nets over
the limit are gated weight-bus leaves whose buffer stands in the row
channel at y 85.5 um, with their registers 69 and 84 um away up the east
side channel (58.0 and 69.3 ps at TT); the next leaf that drives registers
reaches 47.5 um. The slew split judges placement estimates at SS, where
these nets stayed under its 50 ps bar, and the farther-half split had left
the two nearest registers, still 83 and 84 um away, on the buffer. The
tree now hands every sink beyond 27.5 um of a leaf that reaches a
register more than 55 um away to a new buffer midway (commit 0d7264d). In
run 010's tree the pass took the same group's leaves:

::

    clock net clknet_3_3__leaf_u_weight_bus.g_group[3].group_clock reaches a register 91.5 um from its buffer: 5 of 5 sinks to a new buffer
    clock net clknet_3_2__leaf_u_weight_bus.g_group[3].group_clock reaches a register 64.7 um from its buffer: 4 of 4 sinks to a new buffer
    clock net clk_split6160 reaches a register 58.3 um from its buffer: 3 of 3 sinks to a new buffer
    clock net clknet_3_6__leaf_u_weight_bus.g_group[3].group_clock reaches a register 68.3 um from its buffer: 5 of 5 sinks to a new buffer

and four more lines for the buffers that it added itself.

Chain ends as port registers
----------------------------

In run 010's first top the chains were put in clock leaf order after the
port-register outliers had been mended, as in run 009, and the order made
``u_index_table.u_sram.macro_address[1]``, beside the SRAM, a chain end.
Its leaf hangs three split levels below its branch, and the first global
route read it 118 ps after the mean clock at SS, where the specification
allows 47.15 ps. The chains are now ordered first. No free leaf near the
median lies within 40 um of it, since every leaf near the SRAM comes late,
and three ways of mending it were tried on the tree stage of that
placement:

=====================================================  ===================
mend                                                   off the median, SS
=====================================================  ===================
none                                                   +106.1 ps
``BUFx4`` beside it, on an ancestor net                +49.1 ps (after the repairs)
``BUFx12`` beside an ancestor net's driver             +44.8 ps
the same buffer moved one level higher                 +37.4 ps
``BUFx12`` beside the earliest clock buffer in 40 um   +79.2 ps
placed 88.3 um away, beside a leaf near the median     -2.5 ps
=====================================================  ===================

The taps from above lose 70 to 95 ps in the buffer and its wire, so the
register now moves (commit b4f66c9). A trial that tapped each ancestor in
turn and removed the buffer again stopped the tree step with EST-0104
(inconsistent parasitics state).

The tiles' arcs in the top's repairs
------------------------------------

The views are now written without the functional SDC's output load
(commit 48f88a3), which the views had counted on top of their own table.
``make view-hold-error`` on run 007's tile against such views:

::

    VIEWHOLD ff delay_derate 0.917 check_derate 1.371 worst_out psum_data[34] worst_in wgt_abort
    VIEWHOLD ff check_derate without the 8.0 ps uncertainty 1.192 at wgt_abort fall
    VIEWHOLD ss delay_derate 0.910 check_derate 1.372 worst_out psum_data[34] worst_in wgt_abort
    VIEWHOLD ss check_derate without the 8.0 ps uncertainty 1.241 at wgt_abort fall

against 0.853 and 0.835 on the views with the load. With the fitted 0.86
kept on the load-free views, run 010's first tree took 7,203 hold buffers
at the tree step and its global route ended at -5.05 ps of setup. The
derate on delays is now 0.90 (commit c8930bc); the check derate stays 1.3.

Directed run scan_traffic at gate level
---------------------------------------

Run 009's sign-off:

::

    fail final/test=scan_traffic: BENCH FAIL cycle 476: rsp_valid with no packet pending

The interface specification (section Requests that meet) gives the ports
no meaning from a shift until the next reset, since the shift loads every
flop of the netlist from its chain. The bench's port monitors still judged
them in that window; in the RTL ``scan_en`` shifts nothing, so only the
netlist showed it. The monitors are now off from a shift to the first
reset edge, and a run that ends in that window fails (commit 4791276).
``signoff run --only gatesim`` on run 009's netlist then passed
``scan_traffic``, and a bench copy without the reset after the shift fails
on the RTL at cycle 4505.
