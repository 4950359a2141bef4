=============================
Jalori-ULC integration notes
=============================

``ulc_top`` is a hard block of 353.484 by 327.324 um on ASAP7, with every
signal pin on its south edge, one clock pin, its supply fed from
micro-bumps above it, and 20 scan chains. The chip places two of them, one
for each carrier, each with its own front end abutting its south edge. The
block holds 16 hardened ``ulc_tile`` copies and one ``fakeram7_2048x39``
index SRAM, whose kit views are typical only and whose layout is empty.

The top to integrate is release 1.3's top with its metal-only ECO,
``ulc_top_eco``, whose beams saturate symmetrically: a beam that rounds to
-32,768 or below leaves as -32,767 (0x8001), and the positive bound is
32,767 (Jalori-ULC interface specification, section Beam output). The base
top, ``ulc_top``, is the same layout without the ECO's wiring, and its
beams reach -32,768 (0x8000); it is handed off as the layout that the ECO
was made on. The two have
the same outline, pins, placement, clock tree, scan chains and layers from
V4 up.

Release 1.3 is commit fcbf22c. In run 018 (``make signoff`` in a fresh
clone, record ``runs/018_release_1_3.rst``) the whole sign-off runs of
``ulc_tile``, ``ulc_top`` and ``ulc_top_eco`` ended SIGNOFF PASS, and flat
timing of the base top with the tiles passed at SS and FF in both modes.
Every figure below is from run 018 and of ``ulc_top_eco`` unless another
run or level is named. Timing figures of the top rest on the tile's
Liberty view and on the SRAM's typical-only view, and power and drop
figures on the SRAM's power estimate, so all of them are estimates.

Deliverables
============

``make handoff`` writes one folder a level, ``build/handoff/ulc_top_eco``,
``build/handoff/ulc_top`` and ``build/handoff/ulc_tile``, and fails when a
file is missing or empty. Each folder has a ``manifest.sha256`` of its
files. In the clone of run 018 it wrote the three folders, 11 files each,
from that run's databases (``HANDOFF ulc_tile PASS``, ``HANDOFF ulc_top
PASS`` and ``HANDOFF ulc_top_eco PASS``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``LEVEL.gds``
     - the level's layout with every block streamed in, and the SRAM cell
       empty, as the kit gives it
   * - ``LEVEL.lef``
     - abstract, pins and obstructions
   * - ``LEVEL_ss.lib``, ``_tt``, ``_ff``
     - timing views from the routed database with its extracted parasitics,
       written one corner a session from the func constraints without their
       driving cells and output loads
   * - ``LEVEL.v``
     - final netlist with the stitched scan chains and the spare cells
   * - ``LEVEL_ss.spef``, ``_tt``, ``_ff``
     - parasitics of the routed database at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode as sign-off reads them, with the
       register that the port budgets count from named in the file

The ECO's folder is complete on its own: its GDS holds the tiles, and its
netlist instantiates the same ``ulc_tile``. The kit has one OpenRCX rule
file with a single model, so the three SPEF files carry the same values
and the corners differ only in their cell libraries.

The netlist of the top instantiates ``ulc_tile`` 16 times and the SRAM
once, without their contents. Timing the top flat needs the tile's netlist
and its SPEF read once for each instance (``u_tile_p{pol}_c{col}``). At the
chip, the top's Liberty view is enough, since its arcs include the paths
through the tiles as their views give them.

Every port budget counts from the mean clock arrival at the level's
registers. The project's constraints take the register from
``at_mean_arrival`` in the sign-off installation, and the hand-off SDC
files name it instead. ``make handoff`` reads each mode's constraints on
the routed database with the hand-off SPEF and the Liberty views at SS, TT
and FF, and writes them again with that call replaced by one line that
names the chosen clock pin (``-clock clk -reference_pin``), after a comment
line per corner with the mean insertion delay. The files read in OpenSTA
without the sign-off installation. The clocks must be propagated, since the
files do not set them so.

Before it writes the manifest, ``make handoff`` times the hand-off netlist
with its SPEF at the three corners twice, in OpenSTA with the written SDC
and in OpenROAD with the project's own, and every port's worst setup and
hold slack must agree within 0.01 ps; in run 018 they did for 232 ports of
the tile and 377 of each top, in both modes. ``make handoff-sdc-bad`` names
another register in a copy of the tile's func file and must fail. The
chip's own constraints do not need these files.

Outline and placement
=====================

.. list-table:: Outline and pins (LEF of run 018, the same as run 012's)
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - outline
     - 353.484 by 327.324 um (115,704 um2), origin at the south-west corner
   * - obstruction in the abstract
     - M1 to M9 from (0, 0) to (353.484, 326.993) um
   * - signal pins
     - 377, all on the south edge on M5, 0.024 by 0.2 um from y = 0
   * - pin pitch
     - 0.096 um, every second M5 track (tracks at 0.012 + 0.048 n um)
   * - pin span
     - centres from x = 158.700 to 194.796 um, under the spine
   * - supply pins
     - VDD and VSS M9 straps, 1.6 um wide, from y = 0.261 to 326.979 um
   * - routing inside
     - signals on M2 to M7, supply alone on M8 and M9

The pin order is frozen with the outline. From west to east, with the bits
of a bus from bit 0 in the west:

.. list-table:: South-edge pin groups (LEF of run 018)
   :header-rows: 1
   :widths: 34 12 27 27

   * - group
     - pins
     - first (x um)
     - last (x um)
   * - answer stream, ``rsp_valid``, ``rsp_ready``, ``rsp_last``, ``rsp_data``
     - 35
     - ``rsp_valid`` 158.700
     - ``rsp_data[31]`` 161.964
   * - configuration stream, ``cfg_valid``, ``cfg_ready``, ``cfg_last``,
       ``cfg_data``
     - 35
     - ``cfg_valid`` 162.060
     - ``cfg_data[31]`` 165.324
   * - ``ant_data[95:0]`` (polarization 0)
     - 96
     - ``ant_data[0]`` 165.420
     - ``ant_data[95]`` 174.540
   * - ``ant_valid``, ``ant_ready``, ``ant_sym``, ``ant_prb``
     - 4
     - ``ant_valid`` 174.636
     - ``ant_prb`` 174.924
   * - ``clk``, ``rst_n``, ``scan_en``
     - 3
     - ``clk`` 175.020
     - ``scan_en`` 175.212
   * - ``ant_data[191:96]`` (polarization 1)
     - 96
     - ``ant_data[96]`` 175.308
     - ``ant_data[191]`` 184.428
   * - beam stream, ``beam_valid``, ``beam_ready``, ``beam_sym``,
       ``beam_prb``, ``beam_data``
     - 68
     - ``beam_valid`` 184.524
     - ``beam_data[63]`` 190.956
   * - ``scan_in[19:0]``
     - 20
     - ``scan_in[0]`` 191.052
     - ``scan_in[19]`` 192.876
   * - ``scan_out[19:0]``
     - 20
     - ``scan_out[0]`` 192.972
     - ``scan_out[19]`` 194.796

Orientation:

- R0 is the orientation of sign-off.
- MY keeps the bump checkerboard, since its nine columns map VDD sites onto
  VDD sites, and the mirrored drop is the same. It reverses the pin order,
  so the front end's pins must be mirrored with it.
- MX and R180 put the pins on the north edge. Because the array has eight
  rows, they also exchange the VDD and VSS sites, so the chip's bump map
  must follow.
- R90 and R270 turn the cell rows and are not allowed.

Placement rules:

- The block origin must put the pins on the chip's M5 tracks, and the
  block's bump sites (section Power) on the chip's bumps.
- With one bump checkerboard over the chip, two instances in the same
  orientation must have origins that differ by an even number of 40 um
  pitches in x and y together, or VDD and VSS swap over the second one.
  Origins 400 um apart in x leave a gap of 46.5 um. At 360 um (6.5 um gap)
  the rails swap.
- Nothing of the chip may be placed or routed inside the outline. The
  abstract leaves a strip of 0.331 um at the north edge unobstructed, which
  must be blocked too.
- The supply mesh reaches the west and east edges (M1, M2, M6 and M8 ends)
  and the outer tiles abut them, so a neighbour's metal must keep the
  layer's spacing from the outline. No halo was derived, and the edges
  against a neighbour were not checked (section Not run).
- The south edge is for the front end's abutting wires. Inside the block
  a margin of 8.016 um lies between the pins and the first tile row.

Power
=====

The block's supply enters only from micro-bumps above it, on its M9
straps, and sign-off feeds it there alone. The mesh, as
``flow/ulc_top/pdn.tcl`` builds it (read from the database of run 007; the
script has not changed since):

.. list-table:: Supply mesh of the top
   :header-rows: 1
   :widths: 12 16 16 22 34

   * - layer
     - direction
     - width (um)
     - pitch, each rail (um)
     - job
   * - M9
     - vertical
     - 1.6
     - 5.4
     - supply pins, under the bumps
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - mesh
   * - M7
     - vertical
     - 0.544
     - 7.2
     - spreading between M6 and M8
   * - M6
     - horizontal
     - 0.288
     - 3.6
     - crossing the tiles' M5 straps
   * - M5
     - vertical
     - 0.12
     - 2.7
     - spine and channels, crossing the SRAM's M4 pins
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails of the top's own cells

The M9 straps of the two rails alternate, 2.7 um apart. The block's GDS has
no bump pads and no Pad-layer vias, which the chip adds.

.. list-table:: Bump plan (``signoff/ulc_top.bumps.toml``)
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - array
     - 9 columns by 8 rows, centres from (16.742, 23.662) um in block
       coordinates, centred on the outline
   * - pitch
     - 40 um, VDD and VSS alternating in a checkerboard with VDD at the
       south-west bump, so each rail's nearest bumps are 56.6 um apart
   * - bumps
     - 36 on VDD and 36 on VSS, 16 um square pads
   * - feed points
     - each rail's M9 straps under its pads, 3 a bump, 108 a rail

Power on the workload run (the full-rate bench run at 943 ps), at TT and
0.7 V, as sign-off counts it in run 018 (estimate):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - part
     - power (mW)
     - current, each rail (mA)
   * - 16 tiles, 9.33 mW each from the tile's own run
     - 149.4
     - 213.4
   * - SRAM, 2.98 mW from its Liberty and the 3 mW estimate added
     - 6.0
     - 8.5
   * - top's own cells (5.52 mW of it in the clock network)
     - 22.1
     - 31.6
   * - whole block
     - 177.4
     - 253.5

VDD and VSS carry the same 253 mA, about 7 mA a bump on
average. Sign-off adds the 3 mW estimate to what the SRAM's Liberty states.
The top's own cells include the 1,434 spare cells and their ties (1,402
unused in the ECO's top), whose flops are clocked and draw clock power.

The static drop may take 2% of the supply on each rail, shared as 1.5% from
the bumps to the tiles' M5 pins and 0.5% inside a tile (10.5 mV and 3.5 mV
at 0.7 V). Sign-off computes it with ideal supplies at the feed points, so
any drop in the bumps, the package and the chip's grid above them comes on
top of these figures.

.. list-table:: Static drop at TT on the workload (run 018, estimate)
   :header-rows: 1
   :widths: 16 10 22 22 30

   * - level
     - rail
     - share
     - drop
     - worst place
   * - top
     - VDD
     - 1.5% (10.5 mV)
     - 0.911% (6.38 mV)
     - ``u_tile_p1_c7`` at (317.76, 283.398) um
   * - top
     - VSS
     - 1.5% (10.5 mV)
     - 0.920% (6.44 mV)
     - ``u_tile_p1_c5`` at (317.952, 123.75) um
   * - tile
     - VDD
     - 0.5% (3.5 mV)
     - 0.130% (0.91 mV)
     - ``clkload66`` at (69.768, 11.61) um
   * - tile
     - VSS
     - 0.5% (3.5 mV)
     - 0.160% (1.12 mV)
     - ``output915`` at (70.335, 34.02) um

The worst figures of the two levels add to 1.080% (``make ir-sum``), within
2%, and each level is within its own share. The first row of the top holds
no cells under the pins, whose VSS rail has no via to the trimmed M5 straps
there.

Clock
=====

There is one clock pin, ``clk``, at x = 175.020 um on the south edge. It
carries the compute clock at 943 ps in mode func and the shift clock at
10 ns in mode shift, with ``scan_en`` high. The pin feeds the top's tree,
whose sinks are the top's registers, the 16 tiles' ``clk`` pins and the
SRAM's clock pin. There is no clock divider, gate or second clock at the
boundary.

The top's tree is built by its own script (Jalori-ULC specification,
section Clocking). The flow's timing ECO stage on the routed top then puts
``BUFx4`` stages ahead of the tiles' clock trunk while the tiles' pins are
clocked earlier than on the estimate that the tree was balanced on
(one stage in run 018), and gives a register that misses setup a later
clock. The metal-only ECO leaves the tree as it is.

.. list-table:: Clock figures of run 018, arrivals in ps after the edge at the ``clk`` pin
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - SS
     - TT
     - FF
   * - mean arrival at the top's registers (sign-off)
     - 446.3
     - 341.7
     - 280.0
   * - earliest and latest top register (flat timing of the base top)
     - 416.8, 468.2
     - not run
     - 264.7, 308.4
   * - port register furthest from the mean (limit 47.15)
     - 20.0
     - 11.7
     - 10.6
   * - tiles' registers, earliest and latest (flat timing of the base top)
     - 461.3, 506.2
     - not run
     - 297.5, 328.8
   * - clock tree path in the Liberty view, min and max (rise)
     - 391.9, 281.2
     - 302.3, 225.4
     - 247.1, 191.7
   * - ``clk`` pin capacitance in the Liberty view (fF)
     - 2.48
     - 2.66
     - 2.94
   * - worst clock pin slew (limit 60 at TT)
     - not judged
     - 37.1, none over
     - not judged

The views' clock tree paths do not bound the registers' arrivals: their
max_clock_tree_path lies below their min_clock_tree_path at every corner,
and both below the top's registers (the writer, OpenSTA's
``write_timing_model``, was not traced). Chip-level timing should take the
block's insertion delay from the registers' arrivals above, not from the
views' clock tree paths.

The clock pin drives one ``BUFx24`` beside it, so its capacitance is that
buffer's input and a few microns of wire.

The same arrivals hold in mode shift, since the tree is the same.

Every port budget counts from the mean arrival of the first row. The front
end's and the parser's registers on the block's ports must therefore be
clocked at that delay after the block's ``clk`` pin, so the chip's tree
must balance the ``clk`` pin that much earlier than those registers. A
neighbour register clocked later than the mean by some delay takes that
delay from the setup budget of the block's inputs it drives, and needs as
much extra hold on the block's outputs it captures. Chip-level timing with
the block's Liberty view needs no such setting for the block's own arcs,
which count from the ``clk`` pin.

The scan shift clock is ``clk`` itself at 10 ns (100 MHz). Every port has
3.0 ns in shift.

Port timing
===========

Every port has a buffer at its pin. Every output is driven by a flip-flop
through that buffer, and ``scan_out[15:0]`` come from the last scan flop of
a tile through buffers alone. The inputs reach registers of the top, some
through a few gates (``ant_valid`` to the enable of the ingress data
clock gate), and
``scan_in[15:0]`` go to the first scan flop of a tile. In func the budgets
are these, each counted from the mean arrival (section Clock) with a
minimum of 0:

.. list-table:: Port budgets and slack (hand-off SDC check of run 018, on the tile's view, estimate)
   :header-rows: 1
   :widths: 38 8 14 20 20

   * - ports
     - dir
     - budget (ps)
     - worst setup at SS (ps)
     - worst hold at FF (ps)
   * - ``ant_valid``, ``ant_data``, ``ant_sym``, ``ant_prb``
     - in
     - 330
     - +130.8 (``ant_valid``)
     - +11.8
   * - ``ant_ready``
     - out
     - 330
     - +372.3
     - +94.3
   * - ``beam_ready``
     - in
     - 330
     - +216.5
     - +19.9
   * - ``beam_valid``, ``beam_data``, ``beam_sym``, ``beam_prb``
     - out
     - 330
     - +384.5 (``beam_valid``)
     - +50.0
   * - ``cfg_valid``, ``cfg_data``, ``cfg_last``
     - in
     - 470
     - +158.0 (``cfg_last``)
     - +15.5
   * - ``cfg_ready``
     - out
     - 470
     - +222.8
     - +92.3
   * - ``rsp_ready``
     - in
     - 470
     - +169.7
     - +20.8
   * - ``rsp_valid``, ``rsp_data``, ``rsp_last``
     - out
     - 470
     - +108.6 (``rsp_data[22]``)
     - +83.5
   * - ``rst_n``
     - in
     - 470
     - +152.9
     - +15.3
   * - ``scan_in``
     - in
     - 330
     - +186.6 (``scan_in[7]``)
     - +15.7
   * - ``scan_out``
     - out
     - 330
     - +53.7 (``scan_out[15]``)
     - +62.5
   * - ``scan_en``
     - in
     - 330
     - not timed
     - not timed

The antenna and beam budgets are tight because the front end abuts the
block, and ``ant_valid`` has the smallest setup margin of the block's
inputs. The configuration budgets are wider because the C-plane parser sits across the
die. ``scan_en`` is held at 0 in mode func, and the Liberty views, written
from the func constraints, have no arc on it. In mode shift it is timed on
the shift budgets (3,000 ps at most, 0 ps at least) to the SE pin of every
scan flop and clock gate, at each level on its own constraints.

The constraints drive every input with ``BUFx2_ASAP7_75t_L`` and load every
output with 10 fF. The Liberty views were written without the driving cell,
so the chip's own drivers apply, and their output arcs cover loads from
1.44 to 92.16 fF. No pin of the top is over the kit's 320 ps slew at any
corner (sign-off's electrical check).

Reset
=====

``rst_n`` is synchronous and active low, and the block has no
synchronizer on it. The chip must deliver it to each instance synchronous
to that instance's ``clk``, in both directions, within the 470 ps budget,
and ``clk`` must run while it is low. Each instance has its own ``rst_n``,
so one can be reset while the other keeps running.

A reset clears all control state of the top and of every tile: counts,
state machines, valid bits, FIFO pointers, the prepared PRB, the table in
use, and every register (CTRL, SHIFT, TABLE_SELECT, counters) to 0. Data
registers, the weight banks and the SRAM are not reset, so the index table
survives. Everything in flight is discarded and no beam leaves for it. With
CTRL at 0 the block comes out of reset disabled, and it must be enabled
again by configuration.

With edges E to F sampling ``rst_n`` low (one edge is a full reset), the
earliest events are:

.. list-table:: Reset timeline (Jalori-ULC interface specification, section Reset)
   :header-rows: 1
   :widths: 55 45

   * - event
     - edge or cycle
   * - control of the top and the tiles in reset
     - edges E + 2 to F + 2
   * - block runs normally
     - from edge F + 3
   * - ``cfg_ready`` high
     - from cycle F + 3
   * - first configuration word transferred
     - edge F + 4
   * - a write of CTRL.enable takes effect (W)
     - edge F + 8 at the earliest
   * - ``ant_ready`` high, beats accepted and discarded until the first
       ``ant_sym``
     - from cycle W + 1
   * - first subcarrier admitted (PRB 0's weights prepared)
     - edge W + 73
   * - its last beam transferred, with ``beam_ready`` high
     - at most 24 cycles after its admission (23 in the bench)

Each stream during and after the reset:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - port
     - from edge E
     - after reset
   * - ``ant_ready``
     - low
     - low until CTRL.enable is written 1
   * - ``beam_valid``
     - low
     - low until a subcarrier admitted after the reset reaches the port
   * - ``cfg_ready``
     - low to cycle F + 2
     - high from cycle F + 3
   * - ``rsp_valid``
     - low
     - low until the first answer

A packet cut by the reset is lost and gets no answer, and the next word
transferred is taken as a header, so the configuration master must start a
new packet. A TABLE_WRITE cut by the reset leaves its word either old or
new. A transfer offered in the first cycle after the reset waits for its
ready and is then handled like any other.

Scan
====

The block has 20 chains with full scan, and mode shift runs ``clk`` at
10 ns with ``scan_en`` high. Chain k (0 to 15) runs from ``scan_in[k]``
through the four chains of tile k, ``u_tile_p{pol}_c{col}`` with
k = 8 pol + col, to ``scan_out[k]``. Chains 16 to 19 hold the top's own
flops. The lengths are those that the scan shift simulation traced in the
final netlists of run 018 (the base top's; the ECO changes no scan flop or
chain, which its ``[frozen]`` table holds):

.. list-table:: Chains (final netlists of run 018)
   :header-rows: 1
   :widths: 20 25 55

   * - chains
     - flops each
     - notes
   * - 0 to 15
     - 2,667
     - tile chains of 667, 667, 667 and 666 flops, and ``scan_out`` is the
       complement of the bit shifted in
   * - 16 to 19
     - 1,607
     - top's own flops, and ``scan_out`` is the complement of the bit
       shifted in

The block has 49,100 scan flops (6,428 in the top, 2,667 in each
tile) and no flop off a chain; the spare flip-flops (62 in the top, 16 in
each tile) are among them. The longest chain takes 2,667 shift cycles,
26.7 us at 100 MHz.

``scan_en`` drives the scan enable of every scan flop and the SE pin of
every clock gate (41 in the top, 16 in each tile), so all clocks run while
it is high. During shift:

- ``clk`` runs at 10 ns and ``scan_en`` is held high for the whole load and
  unload. Every other input, ``rst_n`` among them, may take any value, and
  the scan shift simulation holds them unknown.
- Every output follows its flop, so ``ant_ready``, ``beam_valid``,
  ``cfg_ready`` and ``rsp_valid`` toggle with the chain data. The front end
  and the parser must not act on them while ``scan_en`` is high.
- The SRAM is not bypassed. Its enable and write registers lie on the
  chains, so a shift can write the index table, which must be loaded again
  after any scan use.
- After scan use every control register holds chain data, so a reset is
  needed before function.

Spare cells and metal-only changes
==================================

Both levels carry spare cells for a later change in metal alone
(Jalori-ULC specification, section Spare cells and metal-only changes, for
the kinds of a cluster and their spacing). Each spare's inputs are held
low by a ``TIELOx1`` of its own and its outputs are open; the gates and
ties are ``dont_touch`` in the routed databases. The spare flip-flops are
clocked from the register tree as sinks of their region and lie on the
scan chains.

.. list-table:: Spare cells in run 018's routed layouts (the top's before the ECO took 32 of them)
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - ``ulc_tile``, each copy
     - ``ulc_top``
   * - clusters
     - 16
     - 62 (4 decode clusters)
   * - spare cells and ties
     - 368 and 368 ties
     - 1,434 and 1,434 ties
   * - spare flip-flops
     - 16
     - 62
   * - largest distance from a cell to a spare of each kind
     - 22.4 um (planned 25 um)
     - 57.0 um (planned 60 um)
   * - spare signal pins with an access point
     - all 1,728
     - all 6,744

The ECO took 32 of the top's spares (8 ``INVx2``, 16 ``NOR4xp75``, 4
``NAND4xp75`` and 4 ``NAND2x1``), one decode cluster beside each of the
four rounding parts, so 1,402 spares remain free at the top; the tiles'
spares are all free. The ECO changed M1 (via landings), V1, M2, V2, M3, V3
and M4 only, and left V4 to M9, the placement, the base layers and the
clock tree as they were. A later metal-only change is made the same way on the routed top that
it changes (specification, section Metal-only ECO flow). The spares' cost on the workload is in the
power figures above: the spare flip-flops take 0.505 mW with their clock pins, in all 16 tiles and the top.

Index SRAM
==========

The index table is one ``fakeram7_2048x39`` (20.33 by 166.6 um), placed R0
from (173.394, 152.688) to (193.724, 319.288) um in the north half of the
spine, its pins on its west edge on M4. It blocks M1 to M4, and M5 to M7
pass over it. Every macro pin is registered in the wrapper
``ulc_index_sram``, and its clock pin hangs on a register leaf of the tree
(section Clock).

Its kit views stand in for the chip's memory:

- One typical Liberty view (0.7 V, 25 C) is read at SS, TT and FF. The
  constraints derate its own arcs by 10% at every corner, its delays (0.90
  early, 1.10 late) and its setup and hold checks (1.10), and paths through
  it are estimates.
- The kit has no layout, so its cell in the GDS is empty. DRC and LVS take
  it as its LEF pins.
- Its Liberty gives 2.98 mW on the workload, and sign-off adds the 3 mW
  estimate (section Power).

The chip's own memory must replace the LEF, the Liberty at the chip's
corners, the simulation model, the GDS and the power figure. A memory with
the same footprint and pins needs its GDS merged into the empty cell, the
block's Liberty views written again with the memory's timing views in place
of the kit's, and the four derate lines taken out of both SDC files, since
they stand only for the missing corners. A memory of another size or
pin plan needs the top placed and routed again.

Not run
=======

These were not run or not checked for run 018, and nothing above covers
them:

- ATPG. There are no patterns and no capture simulation, and fault
  coverage is unknown. The scan shift simulation only shifts.
- Timing of a capture cycle after shift. ``scan_en`` from the top's pin to
  the tiles' SE pins is timed as one path only by flat timing in mode shift
  (the tiles' views have no arc on it). Equivalence and the RTL comparison
  ran with ``scan_en`` at 0, without the scan outputs.
- Dynamic IR drop. The drop is static, with ideal supplies at the feed
  points, and current density is not judged.
- Crosstalk and signal integrity. Timing reads coupling capacitance as
  ground capacitance, and no noise analysis was run.
- Separate RC corners. The kit has one rule set, so SS and FF differ only
  in the cells.
- DRC on the whole top. The deck ran on 238 of 1,188 windows, and 337,582 markers in 17 rules that stock blocks also break were not judged (the ECO's top; 337,584 on the base). The tile ran on 36 of 64 windows, with 15,374 markers in 12 such rules not judged.
- LVS with devices. The kit has no LVS deck, so the GDS's metal and vias
  were traced to the cells' pins, the tiles were traced to their pins only,
  and the SRAM was taken as its LEF pins.
- Antenna rules, which the kit does not have.
- Glitch power, since the activity comes from a run without cell delays,
  and the SRAM's real power.
- Flat timing at TT. It ran at SS and FF only. Sign-off's own timing of
  the top reads the tile's Liberty view, which gives each arc from the
  tile's longest paths.
- The Liberty views against the layouts they were written from, which
  sign-off does not judge.
- Fanout, which neither Liberty nor the constraints limit.
- Clock-domain crossings in mode shift, which were not searched.
- Two instances side by side, with their spacing, the DRC at their edges
  and the chip's drop to the bumps.
