Compact derivative of the top
=============================

``emu_top_compact`` is the release 1.1 top in a smaller outline. It keeps the
function of 1.1 (the module ``emu_top``, ``rtl/`` with ``eco/rtl.patch``,
synthesized anew), the hardened 1.0 cluster as it is, the ports with their
pin edges and budgets, the clocks, modes, scan, latencies, layers, IR share,
cluster port budgets and the clock budget of both levels (6.0 ns insertion,
0.8 ns skew). What changes is the top's floorplan, macro and pin placement,
power grid, clock tree and what follows from them. Releases 1.0 and 1.1
stay buildable as they are.

This note derives the outline from the data flow, weighs the topologies,
and ends with the outline and legs that the derivative will be held to. It
is planned and tried at global route (runs R27 to R30), not yet built.

Starting point
--------------

The 1.x top is 2594.86 x 2600.32 um (6.75 mm2) for 4.03 mm2 of macros and
0.23 mm2 of placed cells (Top-level floorplan, Outline). Its height is the
sum of two clusters, two SRAM rows and three channels. Its width is two SRAM
blocks and a hub of 680 um, sized by the 1,087 wires of its densest cut
beside the south bank row (Top-level floorplan, Hub width). The legs from
the read data registers to the clusters run 2.8 to 2.9 mm and the dispatch
legs to the southern clusters 2.8 mm (Top-level bus plan, Measured
figures), where the specification's known risks put the farthest cluster
about 2 mm from its bank.

Fixed shapes
------------

Two shapes are given and cannot change in this derivative:

===================  ===================  ==============================================================
Macro                Size (um)            Pins and layers
===================  ===================  ==============================================================
emu_cluster (1.0)    882.14 x 496.32      267 signal pins on met3 along one 496.32 um edge; met1 to met4
                                          blocked, so only met5 crosses it
SRAM                 683.1 x 416.54       dout1 on one long edge, the write port on the other, port 0
                                          and port 1 controls on the short edges; met1 to met4 blocked
                                          (98% of met4), so only met5 crosses it
===================  ===================  ==============================================================

The cluster's pins on met3, a horizontal layer, must be reached from the
east or west, so a cluster can only face a hub that runs north to south.
An SRAM block of two macros turned a quarter, with dout1 toward the hub, the
outer macro's dout1 in the column gap and its write pins in a die-edge
channel, is 60 + 416.54 + 60 + 416.54 = 953.08 um wide and 683.1 um tall.

Tracks
------

The figures are per um of cut, after the global router's adjustments
(met1 0.45, met2 0.35, met3 0.2, met4 0.15, met5 0.1) and the straps (met4
pairs every 27.2 um in the hub and channels, met5 pairs every 41.4 um over
the whole die, each strap taking the tracks under it and a spacing on both
sides).

=========  ==========  ===========  ======================  =====================
Layer      Direction   Pitch (um)   Tracks per um           Where
=========  ==========  ===========  ======================  =====================
met2       vertical    0.46         1.413                   hub and channels
met4       vertical    0.92         0.924 - 0.200 straps    hub and channels
met3       horizontal  0.68         1.176                   channels
met5       horizontal  3.40         0.265 - 0.091 straps    everywhere, also over
                                                            clusters and SRAMs
=========  ==========  ===========  ======================  =====================

A north-south cut through the hub therefore has 2.137 tracks per um, of
which through wires may take three quarters (1.603 per um), since the hub's
logic is wired on the same layers. Over a cluster met5 alone gives
0.174 x 496.32 = 86 tracks, and over an SRAM row 0.174 x 683.1 = 119. No
long bus fits over a macro, so every topology below keeps all buses in the
hub and the channels, and no bus crosses a cluster or an SRAM.

Cuts
----

Take any hub that runs north to south with two clusters and two banks on
each side of a horizontal cut, the issue unit at the north end (the
sequencer's pins) and the SRU at the south end (the DMA pins). With each
cluster's stations and return multiplexer on its own side of the cut and
the SRU's read data register at the SRU, these wires cross it:

=====================================================  =====
Wires                                                  Count
=====================================================  =====
dispatch to the two southern clusters (2 x 102)        204
requests to the far side's banks (4 x 88, or the       352
bank ports, 4 x 94, if the multiplexers move)
read data of the far side's banks (4 x 64)             256
SRU read data to the northern clusters                 64
SRU counts to and from the issue unit                  18
CSR events, clock, reset and scan, about               20
Total                                                  914
=====================================================  =====

The SRU status (129 wires to the CSR in 1.x) crosses no cut when the CSR
stands beside the SRU, which the APB pins decide, since they pull the CSR
toward them. A station or return multiplexer that placement puts on the far
side adds its bus a second time. A return multiplexer split into a part on
each side would take the read data from 320 to about 266 wires, and the cut
to about 860, but the release 1.1 RTL has one multiplexer a cluster. The
store's traffic is 608 wires in any arrangement. At 1.603 tracks per um,
914 wires need a hub of 570 um.

Topologies
----------

We weighed four arrangements besides that of 1.x (T0). The figures are
estimates from the shapes, tracks and cuts above. Only T2 was kept.

====  ======================================  ===================  ======  ========  ===========  =============
Name  Arrangement                             Die (um)             mm2     Aspect    Densest cut  Longest legs
====  ======================================  ===================  ======  ========  ===========  =============
T0    1.x: clusters in the corners, bank      2594.86 x 2600.32    6.75    1.002     1087, hub    2.9 mm read
      rows in the middle, hub between the                                            680 um       data, 2.8 mm
      SRAM blocks                                                                                 dispatch
T1    T0 with the CSR beside the SRU and the  2514.5 x 2600.3      6.54    1.034     958, hub     unchanged
      APB pins at the south                                                          600 um
T2    bank rows at the north and south        2355.2 x 2559.5      6.03    1.087     914, hub     2.4 mm read
      edges, clusters stacked in a band                                              570 um at    data, 1.3 mm
      across the middle (trial c)                                                    the band     dispatch
T3    four clusters stacked on the west,      2946 x 2000          5.89    1.47      914, hub     3.2 mm
      eight SRAMs unturned on the east                                               570 um
T4    T2 with a cluster turned a quarter      no gain                                             
====  ======================================  ===================  ======  ========  ===========  =============

T1 narrows the 1.x hub by taking the SRU status out of its cut. It keeps the
corners and the legs of 1.x and gains 3%.

T2 puts the two bank rows along the north and south edges and the four
clusters in a band between them, C0 above C1 on the west and C2 above C3 on
the east, all with their pin edges on the hub. The densest cut moves into
the band, where the clusters (882.14 um) are narrower than the SRAM blocks
(953.08 um), so the hub there is 142 um wider than between the banks. The
band sets the core width: two clusters and the hub that the band's cut
needs. The bank rows need less (below). The legs shorten because every bank
row touches the band.

T3 stacks the clusters on the west (882.14 x 1985.3 um) and the SRAMs
unturned in two columns of four on the east (1486 x 1966 um), with the hub
between. Its aspect of 1.47 breaks the 1.3:1 limit. Made taller to meet it,
it comes to 6.7 mm2, and a cluster at one end is 3.2 mm from the bank at
the other.

T4 needs the cluster changed. Hardened again turned a quarter (496.32 um
wide, 882.14 um tall) with its 267 pins on a long edge, a cluster would let
T2's band narrow by 2 x (882.14 - 496.32) um, but two SRAM blocks and the
bank rows' hub (2 x 953.08 + 377 = 2283 um) would then set the width, 52 um
below T2's, while the band grows by 2 x (882.14 - 496.32) = 772 um in
height. In T0 the height grows by the same amount. The cost would be a new
level with its own closure and sign-off, for a larger die. We did not
pursue it.

The smallest outline
--------------------

5.4 mm2 cannot be reached with the hardened cluster and these SRAMs. In T2
the height is two SRAM rows and two clusters, 2 x 683.1 + 2 x 496.32 =
2358.8 um, with the die-edge channels, the two cluster channels and the
snap of the north row to the met5 strap pitch, 2548.6 um of core in trial
c. At that height 5.4 mm2 allows a die 2110 um wide, which leaves a hub of
337 um between the clusters, room for 540 wires against about 860 to 914
that must cross, and the store's 608 alone. A layout without a north-south
hub cannot face the clusters' pins (T3 and T4 above). The smallest outline
that we can justify is T2's, with the band's hub that its measured cut
needs (trial c).

T2 in detail
------------

::

            north edge: clk, rst_n, seq_* (within the hub)
  +---------------------+----------+---------------------+
  | bank0 hi | bank0 lo |  u_issue | bank2 lo | bank2 hi |   port 1 controls face
  |  MXR90   |  MXR90   |          |   R90    |   R90    |   the die edge
  +---------------------+          +---------------------+
  | scan_* -> north cluster channel, 60 um                |
  +-------------------+              +-------------------+
  | C0  R0  pins east |    u_xbar    | C2  MY  pins west |
  +-------------------+   stations   +-------------------+
  | C1  R0  pins east |              | C3  MY  pins west |
  +-------------------+              +-------------------+
  | apb_* -> south cluster channel, 85 um                 |
  +---------------------+          +---------------------+
  | bank1 hi | bank1 lo |  u_sru   | bank3 lo | bank3 hi |   port 1 controls face
  |  R270    |  R270    |  u_csr   |  MYR90   |  MYR90   |   the die edge
  +---------------------+----------+---------------------+
            south edge: dma_* (within the hub)

- The north row takes the quarter turns that put dout1 toward the hub and
  the six port 1 control pins (csb1, addr1[6:2]) on the north edge, the
  south row those that put them on the south edge. These pins need only
  their five-row strip of driver chains and a row of taps, so the die-edge
  channels are 20 um (40 um in trials a and b), and the port 0 controls face
  the cluster channels.
- The clusters abut, C0 on C1 and C2 on C3, so no plain channel lies
  between two clusters. The channels between a bank row and the band are
  60 um (north) and 85 um (south).
- The south clusters stand unmirrored (R0, MY), so that their request
  pins face the south bank row and their dispatch pins the band's middle;
  the north clusters' request pins lie at their south ends. The trials a
  to d and the derivative up to run R36 had the 1.x turns (C1 MX, C3
  R180), which put all four clusters' request pins beside the band's
  middle (Bus plan of the compact derivative, Turns of the clusters).
- Along the hub the data flow runs as in 1.x: the issue unit at the north
  end between the north SRAM blocks, the crossbar's stations in the band
  beside the cluster pins, the read data registers beside every dout1 pin,
  and the SRU with the CSR at the south end beside the DMA pins.
- The west pins cannot lie beside a cluster, which stands flush with the
  core. The 83 APB ports with pclk and presetn take two met3 tracks each,
  113 um of edge. They run from the cluster edge of the south cluster
  channel down along the die-edge channel beside bank 1's outer SRAM, and
  their wires lead through the channel to the CSR. The 36 scan ports run
  likewise from the north channel up (49 um).
- The cluster channels carry the east-west buses of the bank blocks' outer
  columns and the west pins. Cut between the column gap and the hub, the
  south-west channel holds the APB ports (83), bank 1's outer SRAM's write
  and read ports and read data (84) and its inner SRAM's write port (42),
  about 210 wires. Its 85 um give 100 tracks of met3, 15 of met5 and 137 of
  met1 between the rails at the router's adjustments. The global routes of
  trial c take 162 there (82 on met1, 76 on met3, 4 on met5), and 109 in
  the north-west channel, so the channels hold their buses with room, and
  met5 stays free over the macros.
- The bank rows' cut was first taken as the sequencer's bundle or the
  dispatch buses (at least 390 wires), the read data of the north banks
  (128) and their ports (188), 706 wires, for a hub of 440.5 um between the
  banks. Only the inner macros' read data and the read ports' pins at the
  die-edge end need to cross it, about 500 wires, because the outer macros'
  read data and the write and port 0 pins are reached from the cluster
  channel. The trials measured 590 to 602, so the bank rows need a hub of
  about 377 um and do not bind.

Legs and budgets
~~~~~~~~~~~~~~~~

Each leg is measured at placement from the cluster or SRAM pin, or the
port, to the registers at its far end through the logic between. On the
placed 1.x top the same measure gives the bus plan's figures (read data
2887 um, dispatch 2834 um, DMA 2588 um, APB 741 um), so the trials compare
directly with it.

==========================  ==============  ==============  ===============================
Leg                         1.x (um)        Trial c (um)    Budget
==========================  ==============  ==============  ===============================
read data to gr_data        2887            2367            4.5 ns, cluster port budgets
dispatch to op_slot         2834            1348            6.0 ns input budget
read requests               1589            700             7.0 ns output budget
write requests              1536            600             7.0 ns output budget
stations to SRAM din0       2974            2315            one cycle
stations to SRAM addr1      2710            2666            one cycle
sequencer ports             1674            1895            9.6 - 4.3 ns
DMA ports                   2588            1747            9.6 - 3.8 and 4.3 ns
APB ports                   741             558             20 - 8.0 ns
==========================  ==============  ==============  ===============================

Only the sequencer leg grows, because the issue unit's input registers now
stand at the north end of the band, below the north bank row. The read data
leg is held to its 4.5 ns share at global route by the cluster's budget
views, as in the 1.x route stage: the worst such leg reads -1.208 ns on the
global routes of trial c, before the clock tree and the repairs that follow
it, against -2.269 ns for the 1.x placement at the same point, which the
1.x flow then closed (final +0.116 ns on the budget views, run R21). In both
the worst path starts at a return tag register, whose select fans out to
the 64 multiplexer bits of its cluster.

Clock
~~~~~

The clock enters at the middle of the north edge, as in 1.x. The farthest
sinks are the clk1 pins of the outer SRAMs in the south row, at the south
end of the column gaps, 0.70 mm across and 2.52 mm down (3.22 mm) from the
clk pin. The 1.x tree served SRAM clock pins as far away (clk0 of bank 1's
outer SRAM, 3.23 mm) within its 4.75 ns insertion and 0.56 ns skew over both
levels (Top-level floorplan, Clock entry), of which 0.28 ns is the
cluster's own. The cluster pins lie 1.1 to 2.1 mm from the root, nearer than
the 2.8 mm of 1.x. The reach of T2 should therefore stay within 6.0 and
0.8 ns. This is an estimate until the tree is built. The two column-gap
branches to the south outer SRAMs are the ones to watch: a similar branch
came 0.5 ns late in a 1.x trial.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid of 1.x is kept: met1 rails, met4 straps in the hub and channels
and met5 straps over the whole die, laid onto the SRAMs' met4 supply bars.
The south row stands a whole number of met5 pitches (41.4 um) below the
north row, so that one strap offset meets a bar of every SRAM in both
turns. The power is that of 1.1 (297.5 mW at sign-off) on a die 9% smaller,
and the top's drop in 1.1 was 0.409 mV against its 1.5% share (24 mV), so
the IR share is not at risk.

Trials
------

Each trial is a settings file read after the 1.x top's settings
(``flow/emu_top_compact/trial_NAME.tcl``), floorplanned by
``flow/emu_top_compact/floorplan.tcl``, placed by the flow's placement stage
and globally routed by ``flow/emu_top_compact/global_route.tcl``, with the
1.0 cluster's views and the top's constraints (``make compact-trials``, at
commit 6a23a86). The same global route stage also runs on the placed 1.x
top as a reference. Setup is at ss_100C_1v60 with the cluster's budget
views and hold at ff_n40C_1v95, both with ideal clocks on the global
router's wires after placement's repairs. A cut counts the global routes on
met2 and met4 that cross it and run on through the gcells on both sides,
against three quarters of the adjusted tracks (the share).

=========================  =============  =============  =============  =============  =============
Figure                     1.x            a (R27)        b (R28)        c (R29)        d (R30)
=========================  =============  =============  =============  =============  =============
Die width (um)             2594.86        2355.20        2355.20        2355.20        2343.24
Die height (um)            2600.32        2600.32        2600.32        2559.52        2559.52
Area (mm2)                 6.747          6.124          6.124          6.028          5.998
Aspect                     1.002          1.104          1.104          1.087          1.092
Placed utilization         64.7%          71.1%          71.1%          72.2%          72.5%
Setup, placed (ns)         +0.922         +0.487         +0.613         +0.623         +0.570
Setup, global route (ns)   -2.269         -1.777         -1.538         -1.208         -1.685
Hold at ff (ns)            +0.173         +0.134         +0.176         +0.154         +0.117
Gcell edges over the       1298 (1560     319 (331)      146 (149)      134 (135)      172 (173)
adjusted capacity          tracks)
Band cut / share           none           891 / 934      987 / 934      925 / 934      966 / 915
North bank row cut         848 / 1091     590 / 707      602 / 707      592 / 707      595 / 688
South bank row cut         1082 / 1091    411 / 707      373 / 707      344 / 707      385 / 688
=========================  =============  =============  =============  =============  =============

Every gcell edge kept a free track in every run, so none overflowed.

- Trial a is the plan as first written. Its APB pins, centred on the south
  cluster channel, reached past it beside cluster 1, and that channel held
  most of its 319 congested edges, with the pins' wires, the port 0
  controls and the outer SRAMs' buses.
- Trial b holds the west pins clear of the clusters and gives the south
  channel the 25 um that the north row's snap had left unused, at no cost
  in height. The congested edges halve, but the band's cut rises to 987,
  over its share.
- Trial c narrows the die-edge channels from 40 to 20 um, since b's showed
  only the driver chains of the port 1 controls. The height falls by 41 um,
  and the band's cut (925) is within its share.
- Trial d sizes the bank rows' hub from their measured cut, so that the
  band alone sets the width, 12 um less. The band's hub of 570.7 um then
  took 966 tracks against a share of 915, and the read data leg's slack
  fell by 0.48 ns. The band needs the width of trial c.

Outline of the derivative
-------------------------

The derivative will be held to trial c's outline:

================  ====================================
Item              Value
================  ====================================
Die               2355.20 x 2559.52 um
Area              6,028,182 um2 (10.7% below 1.x)
Aspect            1.087
Hub               582.6 um in the band, 441.4 um at the banks
Read data leg     2.37 mm at most (1.x: 2.89 mm)
Dispatch leg      1.35 mm at most (1.x: 2.83 mm)
Request legs      0.70 mm read, 0.60 mm write
Bank port legs    2.67 mm read, 2.32 mm write
Port legs         1.90 mm sequencer, 1.75 mm DMA, 0.56 mm APB
================  ====================================

The goal on ``die_area_um2`` in ``signoff/emu_top_compact.toml`` is set from
this area. The clock tree, detailed routing and sign-off belong to the
building of the derivative. So does a bus plan of its own: the tables and
hub share of the 1.x bus plan describe the 1.x top and do not apply to the
derivative's band and bank rows (Bus plan of the compact derivative,
``doc/compact_bus_plan.rst``). The band's cut depends on where placement
puts the stations and return multiplexers (891 to 987 tracks at the same
hub in trials a to c), so detailed routing must confirm trial c's margin
of 9 tracks, or the stations be held to their clusters' halves of the band.

Built at this outline, the derivative's routed buses took 952 tracks of
the band at the 1.x turns of the clusters (run R36), and 881 with the south
clusters turned so that their stations stand at the band's south end (run
R39; Bus plan of the compact derivative, Hub cuts).
