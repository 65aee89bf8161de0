Spare cells
===========

Release 2.1 puts groups of spare cells into both levels of the compact
derivative, so that a later release can make a fix in the metal layers
alone. ``emu_cluster_spare`` is the 1.0 cluster RTL with 40 spare groups,
laid out in the 1.0 cluster's outline (882.00 x 494.88 um, 179 rows of 1900
sites) with its pins, so that its abstract takes the cluster's place in the
top unchanged. ``emu_top_compact_spare`` is the 2.0 derivative (Compact
derivative of the top) with the spare cluster in all four places and 120
spare groups of its own. Every group holds the same 22 kit cells. Their
inputs are tied to the group's tie cell and their outputs are left open.

The spare cluster has been built through all stages in
``build/spare/emu_cluster``. No run record holds that build yet, so its
figures below name the file they come from. The spare top has not been
built. Its places are derived from the layout of the 2.0 derivative (run
R39), and its own results are not yet measured.

The group
---------

The mix follows the cells that the layouts use and the cells that the one
fix so far (the ECO of release 1.1) added. We counted instances by cell type
in the final netlists of the 1.0 cluster
(``build/emu_cluster/final/emu_cluster.v``, the layout of R14) and of the
2.0 top (``build/derivative/emu_top/final/emu_top.v``, the layout of R39),
leaving out fill, decap, tap and diode cells. For the ECO we counted the
kit cells that its edit file creates (the ``eco_cells`` and ``eco_flops``
lists of ``build/eco/emu_top/final/eco_edits.tcl``, run R25), which is the
logic that the fix needed without the buffers that the ECO stage's repair
added. Each row sums all drive strengths of a function, and clock cells
are the clock buffers, inverters and gates.

==============  ===============  ===============  ============  =====
Cells           1.0 cluster      2.0 top          1.1 ECO       Group
==============  ===============  ===============  ============  =====
inv             3,105 (11.2%)    3,707 (17.5%)    69 (9.2%)     3
buf             2,104 (7.6%)     2,766 (13.1%)    0             1
nand2           573 (2.1%)       795 (3.8%)       97 (12.9%)    3
nor2            551 (2.0%)       404 (1.9%)       41 (5.5%)     3
a21oi           3,199 (11.5%)    240 (1.1%)       13 (1.7%)     1
o21ai           205 (0.7%)       736 (3.5%)       113 (15.0%)   2
a22oi           1,824 (6.6%)     943 (4.5%)       98 (13.0%)    2
o22ai           4,857 (17.4%)    295 (1.4%)       9 (1.2%)      1
a22o            1,734 (6.2%)     1,271 (6.0%)     42 (5.6%)     0
a221oi          2,055 (7.4%)     468 (2.2%)       21 (2.8%)     0
xor2, xnor2     2 (0.0%)         728 (3.4%)       8 (1.1%)      1
mux2            0                2 (0.0%)         1 (0.1%)      2
and2, or2       177 (0.6%)       96 (0.5%)        12 (1.6%)     0
flops           3,266 (11.7%)    4,241 (20.1%)    35 (4.7%)     2
clock cells     1,646 (5.9%)     2,327 (11.0%)    0             0
conb            0                41 (0.2%)        1 (0.1%)      1
other           2,549 (9.2%)     2,074 (9.8%)     192 (25.5%)   0
total           27,847           21,134           752           22
==============  ===============  ===============  ============  =====

Besides flops and clock cells, the most used types are o22ai_1, a21oi_1,
a221oi_1 and a22oi_1 in the cluster, inv_2, a22o_1, buf_2 and a22oi_1 in
the top, and o21ai_1, a22oi_1, nand2_1 and inv_1 in the ECO. The mix
follows from the table as below.

- The drive-4 inverter, nand2, nor2 and buffer are in every group. Synthesis
  seldom picks nand2_4 or nor2_4 (3 and 2 in the cluster, 6 and 2 in the
  top), so this choice comes from the reach and not from the counts. A fix
  at the edge of a group's reach must drive its wire back, which a drive-1
  cell cannot do within the levels' slack (Reach).
- Inverters and two-input nand and nor gates are common to all three
  sources and make any function in two levels. The group has two of each at
  drive 1 or 2.
- The first mix had and2 and or2. These are under 2% of every source, while
  a22oi, o22ai and o21ai together are 24.7% of the cluster, 9.3% of the top
  and 29.3% of the ECO. The group takes those three instead, and a21oi for
  the cluster's 11.5%. An a22o is the group's a22oi and an inverter.
- xor2 covers the top's 3.4% of xor and xnor gates, which no other single
  cell of the group can make.
- mux2 is rare in every source, but with one data input tied it makes an
  and2 (A0 low) or an or2 (A1 high), so it stands in for the dropped cells
  as well as for a select.
- Two reset flops give added state. The ECO's new flops were dfrtp_1 (34 of
  its 35). The RTL holds dfrtp_1, which the layout swaps for sdfrtp_1.
- conb_1 is the group's tie cell.

The areas are the ``area`` attributes of the kit's Liberty at ss_100C_1v60
(``sky130_fd_sc_hd__ss_100C_1v60.lib``), with the flops as sdfrtp_1.

=========  =====  ===============  ==========  ===============================
Cell       Count  Area each (um2)  Area (um2)  Use
=========  =====  ===============  ==========  ===============================
conb_1     1      3.7536           3.75        tie cell (HI and LO)
inv_4      1      6.2560           6.26        drive back from the group
nand2_4    1      11.2608          11.26       drive back from the group
nor2_4     1      11.2608          11.26       drive back from the group
buf_4      1      7.5072           7.51        drive back from the group
inv_2      2      3.7536           7.51        general logic
nand2_1    2      3.7536           7.51        general logic
nor2_1     2      3.7536           7.51        general logic
a21oi_1    1      5.0048           5.00        wider terms in one cell
o21ai_1    2      5.0048           10.01       wider terms in one cell
a22oi_1    2      7.5072           15.01       wider terms in one cell
o22ai_1    1      6.2560           6.26        wider terms in one cell
xor2_1     1      8.7584           8.76        wider terms in one cell
mux2_1     2      11.2608          22.52       selects, and2 and or2 by a tie
sdfrtp_1   2      31.2800          62.56       added state
total      22                      192.68
=========  =====  ===============  ==========  ===============================

A group is 192.68 um2, or 180.17 um2 as synthesized with dfrtp_1 (25.024
um2). Its cells are 70.84 um wide in all (154 sites, from the kit's LEF).

Reach
-----

A group serves every logic cell within 100 um of it, measured Manhattan
from the cell's centre to the group's centre. A one-cell fix through a
spare d um away adds two wires of about d each. The upstream driver's net
is extended to the spare's input (leg 1), and the spare drives its own
wire back to the load (leg 2).

The flow sets no ``set_layer_rc``. It extracts with the kit's OpenRCX rules
of the corner (``corner_rules`` in ``flow/lib/platform.tcl``), which for
ss_100C_1v60 is ``rules.openrcx.sky130A.max.calibre``. In that file met2
(0.14 um wide) has 1.665 ohm/um and met3 (0.30 um) 0.232 ohm/um in their
``RESOVER`` tables (the file counts li1 as its first metal, so met2 is its
Metal 3). With neighbours at the routing pitch on both sides and metal above
and below (met2 over met1 under met3, met3 over met2 under met4), twice the
coupling entry plus the fringe entry gives 0.187 fF/um on met2 and 0.239
fF/um on met3. We take the worse of each, 1.665 ohm/um and 0.25 fF/um. A fit
of the extracted wires of the 1.0 cluster
(``build/handoff/emu_cluster/emu_cluster_ss_100C_1v60.spef``) against their
routed lengths gives 0.23 to 0.25 fF/um, 1.76 ohm/um on met2 and 0.19 ohm/um
on met3, so the figures hold for the flow's own wires.

Each cell's delay and output transition are read from the NLDM tables of
the ss_100C_1v60 Liberty, interpolated in input transition and load, taking
the worse of rise and fall. A wire loads its driver with its whole
capacitance and adds its Elmore delay, R (C/2 + C pin), and the transition
at its far end grows as the square root of the sum of the squares of the
driver's transition and 2.2 times the Elmore delay. The upstream driver is a
buf_2 with an input transition of 0.15 ns, and the far end is one input pin
(A of nand2_1, 2.32 fF). The table gives the delay from the buf_2's input to
the far pin, with the spare local (0 um) and 50 and 100 um away, and splits
what 100 um adds over a local spare into the two legs.

========  ========  ======  ======  ======  =======  ======  ======  ==========
Spare     Input     0 um    50 um   100 um  Added    Leg 1   Leg 2   Far slew,
          pin (fF)  (ns)    (ns)    (ns)    at 100   (ns)    (ns)    100 um
                                            um (ns)                  (ns)
========  ========  ======  ======  ======  =======  ======  ======  ==========
nand2_1   2.32      0.337   0.568   0.780   0.443    0.143   0.299   0.449
nand2_4   8.57      0.362   0.478   0.586   0.223    0.131   0.092   0.148
inv_2     4.46      0.328   0.471   0.602   0.274    0.134   0.140   0.208
inv_4     8.97      0.356   0.467   0.573   0.217    0.126   0.091   0.134
buf_4     2.41      0.473   0.595   0.694   0.221    0.151   0.069   0.093
nor2_1    2.38      0.403   0.745   1.068   0.665    0.145   0.520   0.813
nor2_4    8.76      0.436   0.597   0.748   0.312    0.135   0.177   0.314
========  ========  ======  ======  ======  =======  ======  ======  ==========

The wires cost through their capacitance (25 fF at 100 um) and hardly
through their resistance, since no Elmore term exceeds 3.6 ps. For the
drive-1 spares leg 2 dominates, because a small cell drives the wire back,
and for inv_2 the two legs are about equal. For nand2_4, inv_4 and buf_4 leg
1 is the larger, since the upstream buf_2 still drives 25 fF and the spare's
input adds up to 9 fF, while the spare's own leg falls to 0.07 to 0.09 ns.
The nor2_4, with its weak pull-up, still spends 0.177 ns on leg 2.

The worst setup slack of the cluster is +0.322 ns at sign-off (runs R14 and
R22), and the worst flat slack over both levels +0.285 ns (run R39). At
100 um every drive-4 cell but nor2_4 adds 0.22 ns, within both. nand2_1
(0.443 ns) and nor2_1 (0.665 ns) fit within neither, and inv_2 (0.274 ns)
only just within the flat slack. A fix on the worst path can therefore be
made through whichever group is nearest only if that group has drive-4
cells, which is why every group has them. By the same model nand2_1 stays
within 0.285 ns up to 63 um, nor2_1 up to 42 um and nor2_4 up to 92 um. A
complex gate should drive the group's inv_4 or buf_4 rather than a long
wire. At 100 um a22oi_1 alone adds 0.739 ns, and 0.294 ns when followed by
the group's inv_4.

Places
------

Groups are counted by reach, not by area. Each level's places are written
by ``spare/spare_places.py`` into a settings file of the level, and the
file's header holds the command that wrote it.

Cluster
~~~~~~~

The cluster's logic fills its whole core (4.14 to 878.14 um by 5.44 to
492.32 um), so its groups stand on a lattice over the core rows. Places lie
every 2r along a row of places, the rows r apart, and alternate rows shifted
by r. Under the Manhattan distance this tiles the plane with diamonds of
radius r, one place for every 2r\ :sup:`2` (16,200 um2 at r = 90 um). The
script tries lattice offsets in steps of 8 um, clamps each place 14 um (x)
and 6 um (y) inside the core, drops places, the last first, while every
point of the core (on a 4 um grid) stays within r of one, and keeps the
offset that leaves the fewest. r = 90 um leaves 10 um of the reach for the
group's own spread and for legalization.

This gives 40 places (``flow/emu_cluster_spare/places.tcl``) in seven rows
of places (y 11.44, 61.44 and every 90 um to 421.44, and 486.32 um). The
core's area alone would need 26.3 places, and the clamped places along the
edges make up the rest. On a 1 um grid the farthest point of the core lies
90.0 um from a place.

In the spare cluster's final DEF
(``build/spare/emu_cluster/final/emu_cluster.def``) the 880 spare cells are
FIXED, each group's centre is within 2.1 um of its place, and its cells are
within 11.5 um of its centre. Every one of the 28,489 other cells, fill,
decap, tap and diode cells left out, lies within 90.7 um of a group's centre
(55.4 um on average).

The groups take 40 x 192.68 = 7,707 um2, 1.81% of the core of 425,533 um2.
The 1.0 cluster placed at 57.8% (run R08), so we expect about 59.6%. The
spare cluster's placement stage reports 59.4%
(``build/spare/emu_cluster/place/place.summary``).

Top
~~~

The top's logic lies in the hub, in the strips beside the SRAMs, in the
column gaps and in the channels (Compact derivative of the top, T2 in
detail). A lattice over the core would put most of its places over macros,
so the top's places cover its logic cells instead. The script reads the DEF
of the 2.0 derivative (``build/derivative/emu_top/final/emu_top.def``, the
layout of R39) and takes its logic cells: the placed standard cells less
fill, decap and tap cells, and less the cells that the layout adds (names
rebuffer*, load_slew*, clkbuf*, hold*, input*, output*, ANTENNA*, antbuf*,
split*, wire*, max_length*, scan_out_buffer* and the SRAM pin driver chains
bankN_*). These are 13,106 cells. The candidates are points 5 um apart along
the row centres, outside every SRAM with its halo and five-row strip
(16.4 um) and every cluster with its halo (2.76 um), with a group's half
width (6 um) to spare. A greedy cover then takes, until every cell is
reached, the candidate that reaches the most cells not yet reached, at a
reach of 85 um that leaves 15 um for the new placement. The two places
nearest the centroid of the CSR's pclk-side registers (u_csr apb_*, req*,
settle*, u_sync_ack and u_sync_core_up) become the pclk groups
``g_spare_apb[0]`` and ``[1]``, and the other 118 the clk groups
``g_spare[0]`` to ``[117]`` (``flow/emu_top_compact_spare/places.tcl``).

Measured from the cells' centres, the farthest of the 13,106 cells lies
93.8 um from a place (47.1 um on average). The script measures from the
cells' lower left corners and reports 86.3 um in the file's header.

We counted the places by region against the macros of the same DEF
(SRAMs 416.54 x 683.1 um as placed, clusters 882.0 x 494.88 um). The hub is
x 886.3 to 1468.9 um in the band and x 957.0 to 1398.4 um beside the bank
rows, and we count the hub's stretch of the channels with the hub.

==================================================  ======  =====  ====
Region                                              Groups  clk    pclk
==================================================  ======  =====  ====
hub in the band, between the cluster columns        48      48     0
hub beside the bank rows                            38      38     0
column gaps of the bank blocks                      18      18     0
cluster channels, outside the hub                   10      8      2
die-edge channels (west, east and south)            6       6      0
total                                               120     118    2
==================================================  ======  =====  ====

An estimate from the area, such as the first one of about 50 groups for the
top, cannot keep the reach. The hub alone is 582.6 um wide in the band and
441.4 um beside the bank rows, 1.27 mm2 over the core's height, and a
diamond of 100 um covers 20,000 um2. Even a perfect tiling would need 64
groups for the hub, before the column gaps and channels. At the cover's
reach of 85 um the hub takes 86.

The top's groups take 120 x 192.68 = 23,122 um2 in 2,640 cells, 9.1% of the
2.0 top's cell area of 253,892 um2 (run R39). The 2.0 placement held 237,413
um2 of cells at 72.2% (``build/derivative/emu_top/place/place.summary``), so
the groups add about 7 points of placed utilization. This is an estimate
until the spare top is placed.

The two pclk groups stand in the south cluster channel at x 180 and 335 um.
Of the 81 pclk flops of the 2.0 layout, 41 lie within 100 um of one, and
the farthest (``u_csr.apb_prdata[4]``) 209 um. The gates of any group serve
either clock, so only an added pclk flop can be this far from its spare. The
pclk period of 20 ns leaves room for it, since by the model above a spare
flop 195 um away adds 0.41 ns on each leg.

Keep-outs and placement
~~~~~~~~~~~~~~~~~~~~~~~

No group cell goes into an SRAM's halo or into the strip of five rows
beside each of its pin edges, which holds the SRAM pin driver chains
(``flow/emu_top_compact/floorplan.tcl``, CELL STRIPS AND CHANNELS).
``flow/emu_top_compact_spare/spare.tcl`` hands these boxes, made by
``sram_keepout`` of ``flow/lib/macro_floorplan.tcl``, to the placement of
the groups. The soft blockages over the bank blocks' channels keep only the
placer's logic out, and the column gap groups stand between the strips.

``place_spare_groups`` of ``flow/lib/spare.tcl`` runs in the floorplan
stage after the power grid, and thus before global placement. It reads the
rows, the fixed cells, the macros with their halos and the keep-out boxes
as occupied spans of each row. Each group places its tie cell first,
nearest its place and with one free site on each side, and then its other
cells from the widest down. A cell goes to the free span nearest the place
(Manhattan, cell centre to place) within the 17 rows nearest it. The cells
get status FIRM, which the DEF writes as FIXED. Every spare cell but the
flops is dont_touch, and so are the tie nets, so that repair, the clock tree
and later ECO steps leave them alone. The flops must stay open to the scan
stitch and the clock tree, which connect them.

Spare flops
-----------

The spare flops are clocked and reset like the flops around them.

=======  ==============  =====  ======================================
Level    Groups          Clock  Reset
=======  ==============  =====  ======================================
cluster  g_spare         clk    rst_n, the top's synchronized core reset
top      g_spare         clk    core_rst_n, from u_core_rst
top      g_spare_apb     pclk   apb_rst_n, from u_apb_rst
=======  ==============  =====  ======================================

Their data input is tied low. The floorplan stage swaps them for sdfrtp_1
with the other flops (the spare cluster swapped 3,346, 80 more than 1.0, in
``build/spare/emu_cluster/floorplan/floorplan.log``), and the placement
stage stitches them into the chains by place (``flow/lib/scan.tcl``), so
that full scan needs no exclusion. The cluster's four chains grow from 817
to 837 flops (815 to 835 for the last, in the placement logs of both
builds). A spare flop is thus an ordinary flop with a constant D, and the
flow's endpoint check (``check_setup``) in the placement, clock tree and
route stages of the spare cluster found no unconstrained or unclocked
endpoint. The flop's output drives the next scan input, which is the one
load that a spare output may have.

The flops are ordinary sinks of the clock tree. In the cluster,
``flow/emu_cluster/clock.tcl`` joins the flops without a clock gate into
groups behind clkbuf_4 and balances the tree (Top-level floorplan, Cluster
clock tree), and the spare flops hang on such groups in the spare cluster's
final netlist.

The spare flops spread reset pins over the whole core of the cluster, and
repair buffered rst_n as one long chain of buffers across it. The spare
cluster's settings therefore build the reset as a tree after the timed
placement (``flow/emu_cluster_spare/spare.tcl``, RESET TREE). The
repeaters that placement put on the net are taken out, a root at the pin
drives a trunk buffer in the middle of each quarter of the loads, and each
trunk drives leaves of at most 16 loads. Repair then buffers the long wires
as plain wires. The tree's figures are not yet measured. The top's spare
flops join the flop branch of the core reset (Top-level floorplan, Core
reset), which had 481 loads in the 2.0 placement
(``build/derivative/emu_top/place/place.log``). The 236 spare flops on clk
add to it and take it into the column gaps and channels. That branch is not
yet measured either.

Tie-offs and layers
-------------------

Every input of a spare cell is tied to its group's conb_1 (HI or LO) by a
routed wire, 30 inputs to LO and 17 to HI in each group. The outputs are
left unconnected, but for the flops' scan outputs. The router's lowest layer
is met1 (``routing_layers`` in ``flow/lib/settings.tcl``), so every tie
reaches its pin through an mcon and runs on met1 or above, and none runs on
li1 alone. In the spare cluster's final DEF the 80 tie nets reach 1,880
inputs through 1,960 mcons (the inputs and the 80 tie outputs), on 2,454
met1, 619 met2 and 2 met3 segments, and on no li1 segment. Any input can
thus be freed by a change in metal.

A fix in metal alone may change the metal and via layers and nothing
below them. The names and GDS numbers are the kit's
(``libs.tech/klayout/tech/sky130A.map`` for the routed layers,
``sky130A.lyp`` beside it for the base layers).

=====================================  =====================================
May change                             May not change
=====================================  =====================================
mcon (67/44)                           nwell (64/20)
met1 (68/20), via (68/44)              diff (65/20), tap (65/44)
met2 (69/20), via2 (69/44)             nsdm (93/44), psdm (94/20)
met3 (70/20), via3 (70/44)             hvtp (78/44), npc (95/20)
met4 (71/20), via4 (71/44)             poly (66/20), licon1 (66/44)
met5 (72/20)                           li1 (67/20)
=====================================  =====================================

A spare's output pin is on li1 and no wire reaches it yet. A fix that uses
it adds an mcon and met1 over the pin, both on the metal side of the line.

Fixes in metal
--------------

A fix uses the cells of the nearest group that has the cells it needs.

- A changed gate is replaced by a spare of the new function. The old
  gate's output wire is cut, its input nets are extended to the spare's
  inputs once their ties are cut, and the spare's output is joined to the
  old output net. The old gate stays in place, unused.
- An added gate is put into a net. The net is cut at the load's pin, the
  driver's part goes to one spare input, the new input to another, and the
  spare's output to the load's pin. Unused inputs stay tied.
- An added flop takes its D from the source net after its tie is cut. Its
  clock, reset and scan enable are connected already. Its output already
  drives the next scan input, and the new load joins that net, so the chain
  stays whole.

Each kind is worked through on one real net of each level below. For the
cluster we took the spare cluster's final DEF
(``build/spare/emu_cluster/final/emu_cluster.def``) with its placed spares.
The spare top is not built, so for the top we took the 2.0 derivative's
final DEF (``build/derivative/emu_top/final/emu_top.def``) and the groups'
places from ``flow/emu_top_compact_spare/places.tcl``. There a group's cells
will stand up to about 11 um from its place (11.5 um in the spare cluster),
which the legs leave out. Leg 1 runs from where the net already is (the old
gate, or the load's pin) to the spare, and leg 2 from the spare to its loads
(half the perimeter of their box). The added delay is that of the model
above with the net's own driver and loads, over a local spare.

=======  ============  ========================================  ===================  =====  =====  ==================
Level    Fix           Net and cells                             Spare                Leg 1  Leg 2  Added (ns)
                                                                                      (um)   (um)
=======  ============  ========================================  ===================  =====  =====  ==================
cluster  changed gate  nor2_1 ``_20202_`` on ``_00176_`` and     nand2_4 of           56.8   76.3   0.183 (nand2_1:
                       ``lane_mask[62]``, driving ``_00177_``    g_spare[39]                        0.348)
                       to four gates
cluster  added gate    ``_14571_`` from and2_1 ``_34452_`` to    nand2_4 of           36.8   36.8   0.133 (nand2_1:
                       D of ``ex_store$_DFF_PN0_``               g_spare[39]                        0.284)
cluster  added flop    ``fill_valid`` to A of nand3_1            u_flop_0 of          36.1   95.2   0.096 into the
                       ``_20150_``                               g_spare[36]                        flop, 0.205 out
top      changed gate  nor2_1 ``_10975_`` on                     nand2_4 of           60.6   86.2   0.214 (nand2_1:
                       ``u_sru.exp_entry[0]`` and ``[1]``,       g_spare[26]                        0.396)
                       driving ``_02574_`` to four nand2_1
top      added gate    ``u_issue.stat_stim_wait`` at B1 of       nand2_4 of           9.5    9.5    0.040 (nand2_1:
                       a21o_1 ``_17623_``                        g_spare[44]                        0.069)
top      added flop    ``u_issue.disp_valid`` to A of inv_2      a flop of            12.5   12.5   0.042 into the
                       ``_11539_``                               g_spare[17]                        flop, 0.030 out
=======  ============  ========================================  ===================  =====  =====  ==================

The nand2_1 figures use that cell's own place in the group. The cluster's
examples lie near its east edge, where the nearest group is 36 to 57 um
away, and the drive-4 cells keep every one well within the cluster's slack.
The next group would be g_spare[35] for the changed gate, 83 um away, where
nand2_4 adds 0.245 ns. The top's hub is dense with places, so its added gate
and flop find a group within 13 um.

RTL
---

The wrapper ``emu_spare_group`` holds kit cell instances and the nets
between them only, like ``rtl/emu_clock_gate.sv``, and every instance
carries ``(* keep *)``. Its instances are named ``u_tie``, ``u_inv4``,
``u_nand2_4`` and so on, so a spare is ``g_spare[N].u_group.u_*`` or
``g_spare_apb[N].u_group.u_*`` in every netlist.

``spare/rtl.patch`` adds ``rtl/emu_spare_group.sv`` and lists it in
``designs/emu_top.json``. It instantiates the wrapper in generate blocks on
copies of the 1.1 sources:

=============  ================  ======  ===========  =====  ============
Module         Parameter         Value   Block        Clock  Reset
=============  ================  ======  ===========  =====  ============
emu_cluster    SPARE_GROUPS      40      g_spare      clk    rst_n
emu_top        SPARE_GROUPS      118     g_spare      clk    core_rst_n
emu_top        SPARE_GROUPS_APB  2       g_spare_apb  pclk   apb_rst_n
=============  ================  ======  ===========  =====  ============

``spare/spare.mk`` applies the 1.1 patches of ``eco/`` first and the spare
patch after them, as the 1.1 build does, and points the spare cluster's
design description at the patched copies. The RTL, the synthesized netlist
and the final netlist thus hold the same spares. The spare cluster's
synthesized netlist (``build/spare/emu_cluster/synth/emu_cluster.v``) holds
880 spare instances, 22 for each of its 40 groups with 80 dfrtp_1, so
synthesis kept them. The final netlist holds the same 880 with sdfrtp_1 in
place of dfrtp_1. The spare top's netlists are not yet built.

What was run
------------

- The figures of the group and of the reach are derived from the files
  named with them. The delays come from the model above, not from a timing
  run.
- The spare cluster was built through all stages in
  ``build/spare/emu_cluster``. Its place counts, reach, utilization and tie
  wires above are taken from that build, which no run record holds yet. Its
  timing and sign-off are not given here.
- The spare top was not built. Its places and counts are derived from the
  2.0 layout of R39, and its placement, utilization, reset branch, timing
  and sign-off are not yet measured.
