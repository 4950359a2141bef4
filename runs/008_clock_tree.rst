Top clock tree by script, slew margin and first row under the pins
==================================================================

The top was rebuilt from synthesis to global route on the flow of commit
21a1946, in a checkout of commit 520673a with the flow files of 21a1946, at
8 threads. The tile was not rebuilt: its flow files changed only in ways
that leave its stages as they were (the clock arrival procedures moved to a
file of their own, the slew margin is unset for the tile, and the tree step
is split into two sessions only where a level has a tree script), so the
top read the tile's layout and views of run 007. Detailed routing was
started on this global route and stopped in its third optimization pass,
to give the cores to run 009, which supersedes it. No sign-off run was made
on run 008.

Clock tree
----------

On run 007 the tree builder took the tiles' pins as macro sinks with the
view's clock tree path as insertion delay, and built the register tree 18
buffers deep to clock the top's registers after them:

::

    level 17 BUFx12_ASAP7_75t_L : 72
    level 17 BUFx8_ASAP7_75t_L : 178
    u_tile    n=16   arr min 264.2 mean 312.8 max 358.1 depth 6..9
    u_config  n=302  arr min 541.2 mean 552.0 max 573.3 depth 18..18

The builder also placed its root at the registers' centre, so the clock pin
drove 34 fF of wire from the south edge with the constraints' ``BUFx2``
driver, 107 ps at SS with 227 ps of slew.

The top's tree is now built by ``flow/ulc_top/clock_tree.tcl`` (see the
specification, section Clocking): a ``BUFx24`` at the pin, an H of buffers
to the tiles' pins in the spine, the builder's tree for the registers and
clock gates, delayed at its root until the top's registers meet the tiles'
registers, a buffer for the farther half of any clock net with more than
50 ps of slew at SS, and a trim of the port registers' leaves around their
median. Its log:

::

    clock balance: tile pins 294.7 ps, tile registers 484.3 ps, top registers 400.7 ps at SS after 0 stages
    clock balance: tile pins 283.2 ps, tile registers 472.8 ps, top registers 472.5 ps at SS after 3 stages
    clock nets over 50.0 ps of slew at SS, round 0: 19
    clock nets over 50.0 ps of slew at SS, round 1: 13
    port registers: median 464.2 ps, spread 136.8 ps at SS, 11 early and 10 late leaves moved in round 0
    port registers: median 464.2 ps, spread 54.9 ps at SS, 1 early and 0 late leaves moved in round 2

A first version of the script ran the repairs in the same session as the
tree and stopped in ``repair_design`` with ``ORD-2018 Pin is not ITerm or
BTerm or modITerm``, after the scan order step had removed 12 idle buffers.
The same repairs on the tree's database, read in a new session, ran
through, so the tree step now writes ``6_1_tree.odb`` and the repairs run on
it in a session of their own. A first global route of that tree stalled in
hold repair at -13.3 ps on ``u_tree_p0.pair_re[51]/SI``, where a leaf buffer
in the west side channel hung on a net from the spine (43.5 fF) took 90 ps
at FF. The slew split was then extended from the registers' leaves to every
net of the register tree.

Figures at the tree step and at global route, run 007 on the builder's tree
against run 008, from the flow's own reports on estimated wires (the mean
counts every register's clock pin and the tiles' pins, as the flow's port
clock report does):

===============================================  ==============  ==============
figure at global route unless stated             run 007         run 008
===============================================  ==============  ==============
mean clock arrival, SS (ps)                      637.1           485.8
mean clock arrival, FF (ps)                      376.5           303.6
earliest tile pin, SS (ps)                       348.2           279.6
hold buffers at the tree step                    5,331           2,967
hold buffers at global route                     1,062 and 5     570 and 4
slew buffers at global route                     1,071 in 546    1,480 in 746
setup and hold (ps, derated)                     +10.8, +11.0    +39.0, +12.0
global-route overflow                            0               0
===============================================  ==============  ==============

The mean clock arrival fell by 151 ps at SS, hold repair needed about half
as many buffers at both steps, and setup at global route rose by 28 ps.

Port registers and clock slew at global route
---------------------------------------------

On global-route parasitics the port registers are not yet within the
specification's 47.15 ps:

::

    PORTREG ss n=355 min 399.7 max 531.2 spread 131.5 mean 475.1 worst_off 75.4
    PORTREG ff n=355 min 250.8 max 344.9 spread 94.1 mean 297.2 worst_off 47.7
    CLKSLEW ss worst 116.8 at u_index_table.u_sram.u_macro/clk, over 60: 21 of 6383

353 of the 355 port registers lie between 457.9 and 505.7 ps at SS. The two
outliers are weight-bus registers, ``u_weight_bus.group_data[239]`` at
399.7 ps on a leaf of the gated group clock and
``u_weight_bus.tile_valid[15]`` at 531.2 ps. Both count as port registers
because they are ends of the top's scan chains, which the chain stitch
takes anywhere on the die. The trim had brought the spread to 54.9 ps on
placement estimates and did not hold on routed estimates for these two.
The worst clock slew is the SRAM's clock pin, hung on the nearest
register's leaf after the tree. Both are the next changes: the top's chains
must start and end on registers at the south edge, and the SRAM needs a
leaf of its own.

A second tree on the same placement (not kept) put the slew bar at 40 ps,
buffered each port register more than 12 ps early, moved each late free one
to a leaf near the median, and gave the SRAM a buffer of its own. Its tree
step needed 4,238 hold buffers and left +4.1 ps of hold, and hold repair at
global route stalled at -12.0 ps on ``u_tree_p0.column_im[97]/D`` from
``u_tile_p0_c4/psum_data[47]``, whose capture leaf sat two split buffers
deeper than its neighbours. The run was stopped. The bar went back to
50 ps; the port register and SRAM changes were kept for the next run.

Slew margin
-----------

Extraction of run 007 read long nets' wire capacitance 25 to 35% above the
global route's estimate (``net4405``: 32.4 fF estimated, 43.9 fF
extracted, 241 ps against 320 ps of slew). The electrical repairs at global
route now aim 30% under the limits (``SLEW_MARGIN``), which found 795 nets
and inserted 1,480 buffers. Whether this clears the extracted slews is not
known until the routed top is extracted.

First row under the pins
------------------------

On run 007 the VSS drop peaked at 10.9 mV (1.559%) in the first row at the
south edge, between x 140 and 200 um, against at most 6.3 mV elsewhere.
The spine's M5 straps start 0.45 um up to clear the pins, above the first
row's VSS rail at 0.27 um, so the cells of that row had no via to the grid
under the pins and fed VSS along the rail. The floorplan now keeps that row
free from one strap pitch west of the first trimmed strap to one pitch
east of the last, around its tap cell:

::

    M5 straps cleared above the pins: 14
    first row kept free from 156.840 to 197.460 um around 1 tap cells

The drop was not analysed on run 008.

Not run
-------

Detailed routing was stopped, so there is no extracted timing, flat
timing, drop analysis or sign-off run on run 008. The tile's hold views and
the fitted early derates (``BLOCK_HOLD_DERATE``) are unchanged.
