Top on the changed RTL, port registers one by one, SRAM clock buffer
====================================================================

The top was rebuilt from synthesis on the RTL of commit 21166ca (the
preparation tag moves on at a disable) and the flow of commit 9e8ec52, at 8
threads, with the tile's layout and views of run 007 (the tile's RTL and
stages are unchanged). Against run 008 the tree step adds two things:

- The SRAM's clock pin is hung on the nearest register's leaf as before,
  and then gets a ``BUFx12`` of its own beside the pin. On run 008 the leaf's
  31.5 um of wire to the pin left 116.8 ps of slew there at SS.
- After the leaf trim, each port register still more than 12 ps before the
  median takes a ``BUFx4`` ahead of its clock pin for each 18 ps, and each
  one more than 12 ps after it that no clock gate drives moves to the
  nearest free leaf within 40 um whose registers are clocked near the
  median.

The tree step's log:

::

    clock balance: tile pins 283.1 ps, tile registers 472.7 ps, top registers 467.7 ps at SS after 3 stages
    clock nets over 50.0 ps of slew at SS, round 1: 16
    port registers: median 463.9 ps, spread 96.5 ps at SS, 7 early and 5 late leaves moved in round 2
    port register outliers: median 463.7 ps at SS, 58 delayed, 13 moved
    u_index_table.u_sram.u_macro/clk hung on clknet_leaf_34_clk_regs of u_index_table.u_sram.macro_address\[3\]$_DFF_P_, 31.2 um away

Global route
------------

==============================================  ==============  ==============
figure at global route, estimated wires         run 008         run 009
==============================================  ==============  ==============
port registers off their mean, SS (ps)          75.4            34.5
port registers off their mean, FF (ps)          47.7            23.4
port registers' spread, SS (ps)                 131.5           46.7
top registers' mean arrival, SS (ps)            486.3           483.2
tiles' pins, SS (ps)                            279.6 to 294.0  279.4 to 293.0
worst clock pin slew, SS (ps)                   116.8           100.6
clock pins over 60 ps, SS                       21 of 6,383     32 of 6,383
hold buffers at the tree step                   2,967           3,643
hold buffers at global route                    570 and 4       631 and 3
setup and hold (ps, derated)                    +39.0, +12.0    +32.7, +12.0
global-route overflow                           0               0
==============================================  ==============  ==============

The specification's bar is 47.15 ps off the mean, so the port registers
now pass on estimated wires with 12.6 ps to spare at SS. Clock slew does
not: the worst pins are gated weight-bus leaves whose buffer stands in the
row channel at y 85 um and whose sinks run up the east side channel,

::

    100.5 u_weight_bus.group_data[197]$_DFF_P_/CLK clknet_3_3__leaf_u_weight_bus.g_group[3].group_clock  4 sinks
     63.1 u_weight_bus.group_data[193]$_DFF_P_/CLK clknet_3_2__leaf_u_weight_bus.g_group[3].group_clock  3 sinks
     63.1 u_index_table.u_sram.macro_address[0]$_DFF_P_/CLK clknet_leaf_34_clk_regs                        21 sinks

and whose placement estimates stayed under the 50 ps bar of the split at
the tree step. Sign-off judges clock slew at TT, where these slews are
lower; whether they pass is known only from the sign-off run.

Hold repair at global route spent about 400 iterations on
``u_tree_p0.column_im[97]/D`` from ``u_tile_p0_c4/psum_data[47]``, the same
endpoint that stalled the trial tree of run 008, and ended with 3 endpoints
left for a last round that met them.

Detailed route and sign-off
---------------------------

Detailed routing ended with 0 violations in 8,359 s at 8 threads (slower
than run 007's 5,584 s, since other runs shared the cores for the first
hour). ``signoff run signoff/ulc_top.toml -j 10 --only`` every check but
drc, bench, coverage, mutants and record (7.5 min) ended SIGNOFF FAIL:

::

    fail pending/port_skew/func/*: nothing fails under the pending row ulc_top:clocks:port_skew/func/*: remove the row
    fail slew/func/TT: 69.294 ps (at most 60), u_weight_bus.group_data[213]$_DFF_P_/CLK; 2 of 6366 pins over
    fail pending/slew/*/SS: nothing fails under the pending row ulc_top:electrical:slew/*/SS: remove the row
    fail pending/drop/VSS: nothing fails under the pending row ulc_top:ir:drop/VSS: remove the row
    fail hold/func/FF: -0.00893 ns (at least 0), ant_data[123] to u_ingress.beat_data[123]$_DFF_P_/D; 126 of 15641 endpoints miss
    fail final/test=scan_traffic: BENCH FAIL cycle 476: rsp_valid with no packet pending
    fail ulc_tile: build/signoff/ulc_tile/report.json says PASS, but changed since: rtl/ulc_ingress.sv

==========================================  ==================  ==================
item                                        run 007             run 009
==========================================  ==================  ==================
port registers off the mean clock, SS       70.4 ps (fail)      23.4 ps (pass)
clock slew at TT                            157.1 ps, 27 pins   69.3 ps, 2 pins
slew at SS                                  364.4 ps, 5 pins    passes
static drop, worse rail                     1.559% VSS (fail)   0.913% VSS (pass)
summed drop, ``make ir-sum``                1.738%              1.091%
setup at SS (ps)                            +34.6               +65.3
hold at FF (ps)                             +0.3                -8.9 (126 inputs)
mean clock arrival at SS (ps)               not kept            442.5
power (mW)                                  175.7               175.6
==========================================  ==================  ==================

The three classes of run 007 pass. Two new misses came with the tree:
hold from the antenna data pins into the ingress registers, whose clocks
moved to the median and whose input hold was not repaired for it, and the
directed run ``scan_traffic`` at gate level, where ``scan_en`` shifts
every flop (the SRAM's enable and write registers among them) while the
run expects RTL behaviour after its reset. ``levels`` fails because the
tile's sign-off report is older than the RTL change, although the tile
does not use ``ulc_ingress.sv``. drc was not run.

Flat timing (``make flat-timing`` on sign-off's layout and SPEF of the top
and the tile's of run 007):

=====================================  ==========  ==========
figure (ps)                            SS          FF
=====================================  ==========  ==========
setup, whole design                    +65.3       +262.6
hold at the top                        -4.2        -7.2
hold inside a tile                     +28.2       +7.1
hold out of a tile                     +36.7       +4.4
hold into a tile                       not listed  +26.2
=====================================  ==========  ==========

Flat timing fails on the same ``ant_data`` to ``u_ingress`` hold paths;
across the tiles' edges it passes, by +4.4 ps at FF out of a tile.
