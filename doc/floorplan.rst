Top-level floorplan
===================

``emu_top`` is laid out around a hub that runs north to south down the
middle of the die. The four clusters sit in the corners with their pin edges
toward the hub, and the eight SRAMs stand between the cluster rows in two
blocks of two banks, with every dout1 edge toward the hub. Bundles enter at
the north end of the hub, the crossbar sits at its middle beside the banks,
and the SRU sits at its south end beside the DMA pins. The scripts are
``flow/emu_top/floorplan.tcl`` and ``pdn.tcl``. They take every size from the
LEF views, so the figures below follow the cluster abstract of the run.

::

               north edge: clk at the hub's middle, rst_n, seq_*
  +-----------------------+------------------------+-----------------------+
  | u_cluster0  R0        |                        |        u_cluster2  MY |
  |          pins east -> |      u_issue           | <- pins west          |
  +-----------------------+                        +-----------------------+
  |                cluster channel, 60 um                                   |
  | edge  +--------+ gap +--------+          +--------+ gap +--------+      |
  | 60 um |bank0 hi| 60  |bank0 lo|          |bank2 lo| 60  |bank2 hi|      |
  |       | MXR90  | um  | MXR90  |   hub    |  R90   | um  |  R90   |      |
  |       +--------+     +--------+  680 um  +--------+     +--------+      |
  | apb_* |        row gap, 103.5 um  u_xbar       row gap, 103.5 um        |
  | scan_*+--------+     +--------+  u_csr   +--------+     +--------+      |
  |       |bank1 hi|     |bank1 lo|          |bank3 lo|     |bank3 hi|      |
  |       |        |     |  dout1>|          |<dout1  |     |        |      |
  |       +--------+     +--------+  u_sru   +--------+     +--------+      |
  |                cluster channel, 60 um                                   |
  +-----------------------+                        +-----------------------+
  | u_cluster1  MX        |                        |      u_cluster3  R180 |
  |          pins east -> |                        | <- pins west          |
  +-----------------------+------------------------+-----------------------+
               south edge: dma_* within the hub's width

Cluster outline
---------------

The cluster is sized for a placed utilization of 58%, the share of its core
that the cells and taps take once placement has repaired the netlist. This
is the utilization that sign-off reports. ``core_from_cell_area`` takes the
cell area after the scan swap, multiplies it by an allowance for the taps
and for the buffers and larger cells of repair, and divides by the
utilization:

  core area = 216,863 um2 x 1.135 / 0.58 = 424,378 um2

The allowance (``placement_allowance``) is read off placements of the
cluster, as the placed area of cells and taps over the cell area after the
scan swap:

=====  ===========  ===========  ==========  ==========  =========
Depth  Scan cells   Core         Floorplan   Placed      Allowance
       (um2)        (um2)        util. (%)   util. (%)
=====  ===========  ===========  ==========  ==========  =========
32     192,660      385,845      51.9        56.2        1.126
32     192,660      348,837      57.3        62.1        1.124
32     192,660      323,230      61.6        66.6        1.117
32     192,660      299,913      66.3        71.5        1.113
37     216,863      417,900      53.9        58.9        1.135
37     216,863      425,533      53.0        57.8        1.134
=====  ===========  ===========  ==========  ==========  =========

At depth 37 the taps add 4.0% to the scan netlist and repair 9.4 to 9.8%.
The first depth-37 run used 1.12 and placed at 58.9%. With 1.135 the core
rounds to 179 rows of 1900 sites (874.00 x 486.88 um, die 882.14 x
496.32 um, aspect 0.56), 0.3% more than asked, and places at 57.8%.

The utilization was set by routing. At depth 32 the cluster placed at 71.5%
did not route on met1 to met4: global routing overflowed over 98% of the
core and stopped. Placed at 62.1% it routed without a violation. At 58%
the clock tree and the repairs on the global routes bring the final
utilization to 64.3%, and the router finishes with no violation and every
net routed.

Cluster clock tree
------------------

The net-word file has one clock gate a row, and each gate clocks the bit of
its row in all 64 lanes. The lanes lie side by side along the pin edge, so
the 64 flops of a gate are spread over the whole cluster, about 650 by
450 um. The tree builder gave each gate a tree of its own across the die:
the gates stood 1.2 to 1.5 ns down the tree, near the middle of their
flops, and three levels of buffers followed each of them. The tree had
eight levels, 646 buffers and 147 mm of wire.

``flow/emu_cluster/clock.tcl`` takes the gates to their flops instead, with
the procedures of ``flow/lib/clock_tree.tcl``:

- Each row gate is copied so that a copy clocks the flops of its row that
  lie close together. Flops are joined nearest first while half the
  perimeter of the group's box plus 10 um a flop stays within 120 um. The
  37 gates become 834, with 2 to 4 flops each for all but 21. A copy takes
  the row's enable, and its test enable from the ``scan_en`` branch of its
  first flop.
- The 898 flops without a gate are joined the same way into 177 groups,
  each behind a ``clkbuf_4``, so that they see as many cells as the gated
  flops.
- A ``clkinv_16`` at the clk pin drives four ``clkinv_16`` trunk cells, one
  for each quarter of the gates and groups, and each trunk cell drives 16
  ``clkbuf_16`` leaves of at most 16 loads.
- A gate or group that clocks its flops more than 0.2 ns before the latest
  flop takes a ``clkbuf_2`` pad in front of it (108 do). Leaves, gates,
  groups and pads are then made smaller where that brings their flops
  later, as long as the estimated slew at a flop stays under 0.17 ns at
  ss_100C_1v60.

The tree builder only keeps this tree, and gives the root and trunk nets
its wider routing rule. The figures below are from the final stage with
extracted wires, at ss_100C_1v60 with the 5% late derate and no driving
cell on clk, as the timing view sees the cluster.

===============================  ===================  ===================
Item                             Tree builder         Own tree
===============================  ===================  ===================
Cells from clk to a flop         8                    4 to 5
Clock cells                      646 buffers,         354 buffers and
                                 37 gates             inverters, 834 gates
Flop clock arrival (ns)          2.82 to 2.91 (cts)   1.69 to 1.97
Insertion in the view (ns)       2.92                 1.97
Skew (ns)                        0.09                 0.28
Slowest flop clock edge, tt      not measured         0.14 ns
Load of the clk pin              10.8 fF              42.6 fF
Cell area (um2)                  255,294              265,352
Final utilization                62.0%                64.3%
Setup / hold slack (ns)          +0.094 / +0.065      +0.167 / +0.078
===============================  ===================  ===================

The 1.2 ns that the budget plans for the cluster is not reachable at this
size and corner. Every cell between clk and a flop costs 0.3 to 0.5 ns at
ss_100C_1v60: a ``clkbuf_16`` takes 0.26 ns into no load, and the gate
0.38 ns into 20 fF. The tree carries 27 pF, 9 pF of pins and 18 pF of
wire, and a gate must be the last cell before its flops. A root, a trunk
and a leaf ahead of the gates are the least that keep each load near
0.1 pF, so four cells are the least. In the built tree they take 0.31,
0.49 to 0.52, 0.45 to 0.55 and 0.31 to 0.53 ns. Without the leaves each
trunk cell would drive about 250 gates and groups over a quarter of the
cluster.

The skew rose from 0.09 to 0.28 ns. The gate copies and groups differ in
load (2 to 9 flops over up to 120 um), and a pad adds no less than 0.2 ns,
so a gate that is 0.1 to 0.2 ns early keeps most of that. The skew counts in
the budget of both levels (see Clock entry).

The copies power up in latches of their own, so the equivalence of the
cluster is proved from the fourth clock edge on (``flow/README.rst``,
Equivalence).

Outline
-------

With the abstract of the routed cluster (882.14 x 496.32 um) the top's
floorplan comes out as follows.

==========================  =====================================================
Item                        Value
==========================  =====================================================
Die                         2594.86 x 2600.32 um (6.75 mm2), aspect 1.002
Core                        4.14 um inside the die on the sides, 5.44 um at the
                            top and bottom (whole sites and rows)
Side width                  953.12 um, set by the SRAM block and its channel
Hub                         680.34 um, x 957.26 to 1637.60
Bank rows                   bottoms at y 566.60 (banks 1, 3) and 1353.20 (0, 2)
Cluster channels            64.8 um (south), 62.3 um (north)
Macros                      4.03 mm2, 60% of the core
Placed cells                0.23 mm2, 8% of the core left free by the macros
==========================  =====================================================

Each side is as wide as its cluster or as its SRAM block with the die-edge
channel, whichever is wider: 60 + 2 x 416.54 + 60 = 953.08 um, rounded up to
a whole site. The cluster is narrower, so the SRAM block sets the width. The
height is two clusters, two cluster channels, two bank rows and the row
gap, 2 x 496.32 + 1607.7 um. The outline limit of 1.3:1 holds for any
cluster up to about 950 um wide and 880 um tall.

The top is sized by its wires, not its cells. The logic of the top fills a
small part of the hub, and the rest of the hub and the channels carry the
buses between the clusters, the banks and the ports.

Hub width
---------

The densest cut across the hub lies beside the south bank row, because the
crossbar sits at the middle of the hub and the SRU with the DMA pins at its
south end. These wires cross it:

=======================================================  ===========  =====
Bus                                                      Count        Wires
=======================================================  ===========  =====
dispatch to clusters 1 and 3 (op_valid, op_slot,         2 x 102      204
op_delay)
requests of clusters 1 and 3 (gr_req_*, gw_*)            2 x 88       176
read data to clusters 1 and 3 (gr_data)                  2 x 64       128
read and write ports of banks 1 and 3                    2 x 84       168
read data of banks 1 and 3                               2 x 64       128
SRU port of the crossbar                                              136
SRU counts to and from the issue unit                                 18
SRU status to the CSR (fail, lane_en, resp_pending)                   129
Total                                                                 1087
=======================================================  ===========  =====

The cut between the bank rows carries about 150 fewer and the cut beside the
north row about 400 fewer. In a placement of the top with a 450 um hub we
count 1053, 885 and 659 nets across these three lines, which confirms the
order.

The wires run on met2 and met4. We count the tracks that the global router
leaves after its adjustments (35% of met2 and 15% of met4 held back) and
after the met4 straps, which take 2.7 tracks each, two every 27.2 um:

- met2: 0.65 / 0.46 um = 1.413 tracks per um
- met4: 0.85 / 0.92 um = 0.924 tracks per um, less 0.200 for the straps
- usable: 2.137 tracks per um

The through wires may take three quarters of these, because the hub's own
logic is wired on the same layers. The hub is 1087 / (0.75 x 2.137) = 678 um,
rounded up to 680 um and a whole site.

This is wider than the 400 um of the first plan (Design review, DR-9). That
figure took the cut between the bank rows and 70% of the raw tracks, and it
left out the SRU's status lines and the router's adjustments. Global routes
of the placed top bear the wider hub out. The table gives the tracks that
the global router needed over its adjusted capacity, summed over the
congested edges:

==========  ======================  ========  ===========  ===============  ========
Hub (um)    West pins               Row gap   Hub,         West row gap,    Overflow
                                    (um)      vertical     horizontal
==========  ======================  ========  ===========  ===============  ========
450         along the SRAM block    62.1      5864         567              no
510         at the row gap          62.1      8140         2550             yes
590         at the row gap          62.1      969          1730             yes
660         at the row gap          62.1      136          902              yes
680         at the row gap          103.5     106          311              no
==========  ======================  ========  ===========  ===============  ========

With the west pins along the SRAM block they gather at its south end, next
to the CSR, and their wires crowd the south cluster channel instead. The
runs use the views of the placed cluster and a placement without the clock
tree, so they are estimates for the bus plan to confirm.

SRAM placement
--------------

The SRAM is 683.1 x 416.54 um with dout1, clk1 and addr1[1:0] on the LEF's
top edge, the write port on its bottom edge, the port 0 controls on its left
edge and the port 1 controls on its right edge. Turned a quarter it stands
416.54 um wide and 683.1 um tall.

- The script turns a probe SRAM through the four quarter turns and takes the
  first in which the dout1 pins face the hub: MXR90 for the west block and
  R90 for the east block. Both keep the port 0 controls on the south edge.
  It then checks every placed SRAM and cluster for its pin edge.
- Each row of macros is one bank, bank b in row b mod 2 (0 north) on side
  b / 2 (0 west). The low word is in the inner macro, flush with the hub.
- The outer macro stands 60 um further out, across the column gap, and
  60 um from the core edge, across the die-edge channel that carries its
  write bus.
- The bottom edges sit 0.8 um above a multiple of 6.9 um. The macro is 99
  such steps tall, so the top edges do too. Columns of sky130 SRAMs are known
  to route at this offset and not at 2.5 or 3.6 um.
- The north row stands a whole number of met5 strap pitches (41.4 um, six
  steps of 6.9 um) above the south row, so that one strap offset meets a
  supply bar of every SRAM. A gap of at least 100 um gives a row pitch of
  786.6 um and a row gap of 103.5 um. The row gap carries the APB and scan
  wires from the west edge besides the port controls of both rows.

Clusters
--------

The clusters stand in the corners of the core, flush with its edges, so no
sliver of row is left beside them. Their signal pins lie on one vertical
edge of the abstract, and the script finds that edge by query. With the pins
on the east edge the orientations are R0 (cluster 0, north-west), MX
(cluster 1, south-west), MY (cluster 2, north-east) and R180 (cluster 3,
south-east). The southern clusters are mirrored about the x axis, so that
the pin order along the hub edge is the same in all four seen from the
middle of the die.

Between a cluster and its SRAM block is a channel of about 60 um. The hub
between the northern clusters and between the southern clusters is wider
than 680 um, because the clusters are narrower than the SRAM blocks. No
plain channel lies between two clusters.

Halos, strips and channels
--------------------------

- Rows end one row (2.72 um) above and below every macro and 2.76 um beside
  it (``macro_halo``). The drivers of the SRAM pins then stand within a few
  um of them.
- Beside every SRAM edge that carries pins, a strip of five rows outside the
  halo is kept for the cells that ``sram_drivers.tcl`` places there.
- The rest of the channels between the cluster rows, from the core edge to
  the hub, has soft blockages (32 pieces). The placer otherwise spreads
  logic into them and the global router runs short of tracks at their
  mouths. Detailed placement ignores soft blockages, so repair and the SRAM
  drivers can still use them.
- Every channel is at least 60 um wide, so its rows keep a tap.

Pins
----

========  =======================================  =========================================
Edge      Ports                                    Place
========  =======================================  =========================================
north     clk                                      middle of the hub, the root of the tree
north     rst_n, seq_op_valid, seq_op_bundle,      within the hub's width; the bundle in four
          seq_op_ready, seq_busy, seq_fail         ordered groups, one for each slot
south     dma_*                                    within the hub's width, buses in bit order
west      pclk, presetn, apb_*, scan_*             centred on the bank-row gap, over twice
                                                   the length they need at two met3 tracks
                                                   a pin
========  =======================================  =========================================

The north and south pins are on met2 and the west pins on met3. No pin lies
beside a cluster, so no port wire has to cross one.

Power grid
----------

The grid has met1 rails, met4 straps in the hub and channels and met5 straps
over the whole die. The top shares met4 and met5 with signal wires.

==========  =========  ==========================  ===============================
Layer       Width      Pitch                       Purpose
==========  =========  ==========================  ===============================
met1        0.48 um    rows                        rails of the standard cells
met4        1.6 um     a pair every 27.2 um        hub and channels, cut at macros
met5        1.6 um     a pair every 41.4 um        whole die, supply pins of the top
==========  =========  ==========================  ===============================

- The met4 pairs stand 13.6 um apart. A 60 um channel between two macros
  then holds straps of both supplies over every piece of row left in it.
- Turned a quarter, the SRAM's met4 supply bars (vccd1 and vssd1, 1.74 um
  wide) run east to west along its short edges, two of each net. The grid
  script reads their shapes from the placed instances, checks that they run
  east to west, and takes for each net the offset in the met5 pitch that
  every SRAM offers. With this floorplan the VGND straps lie on each SRAM's
  north bar and the VPWR straps on its south bar, joined by via arrays of
  258 and 254 cuts.
- The clusters' met4 supply straps run north to south, so the met5 straps
  cross them and join them in the cluster's macro grid.
- The SRAM supplies connect to VPWR and VGND (``macro_supplies``).

``check_power_grid`` finds both nets whole with the routed cluster's
abstract. The static drop is left to sign-off, with 6 mW for each SRAM
(an estimate, since the SRAM has a typical view only).

SRAM neighbours
---------------

``sram_drivers.tcl`` runs after the timed global placement and before
repair. It finds every SRAM pin by query and places cells beside it, then
detailed placement makes the places legal.

Read data (Design review, DR-10)
  A dout1 pin may drive 27.6 fF, which about 150 um of wire uses up. The
  crossbar's read data register bit that loads each dout1 pin is moved into
  the row at the pin, with any register behind a load that is no register,
  and the net is kept unbuffered. In the placed top every dout1 net stays
  below 21 fF by the global-route estimate.

Address and mask pins (Design review, DR-11)
  The SRAM's Liberty counts its edges from 10 to 90%, the cell library from
  20 to 80%, so the limit of 0.04 ns is 0.030 ns in the cell library's
  terms. A drive-16 inverter gives that at ss_100C_1v60 only with a sharp
  input and a few um of wire, so the figure in the review (0.031 ns into
  10.7 fF) is 0.041 ns at the pin. Each address and mask pin gets its own
  chain of ``clkbuf_8``, ``clkinv_16`` and ``clkinv_16``, the last one in the
  row at the pin. The buffer squares any edge up to 1.5 ns, and the chain
  gives 0.028 ns (0.037 ns in the SRAM's terms) into 7.5 to 9 fF. The mask
  pins are tied high and never switch, so they keep their tie cells.

In the placed top 144 pins get a chain and 32 mask pins are left tied. By
the global-route estimate the median pin sees 0.037 ns and 17 pins miss,
the worst at 0.067 ns, where the global route takes the wire round a
congested spot beside the pin. These are estimates. A pin that still misses
after routing is listed with its measured slew.

Clock entry
-----------

The clock enters at the middle of the north edge. ``clock.tcl`` builds one
tree down the hub to the top's registers, the sixteen SRAM clock pins and
the four cluster clock pins. The clusters' timing views carry their own
insertion as clock tree paths, so the tree reaches each cluster pin early by
that much.

The budget covers both levels: the latest clock arrival at any flop or SRAM
clock pin must stay within 6.0 ns of the clk pin, and the spread of those
arrivals within 0.8 ns. A cluster's flops are counted at the arrival at its
pin plus the least and the greatest clock tree path of its view (1.61 and
1.87 ns before the 5% late derate). ``check_clock_budget`` in
``flow/emu_top/clock_budget.tcl`` writes ``STAGE.clock.rpt`` and stops the
clock tree, routing and final stages when either limit is broken. Before,
the clock stage only compared the SRAM clock pins with the registers. The
SRAM pins now count in the skew like every other sink.

The placement estimate runs a clock wire straight across an SRAM, but the
router took such wires round the macro on met3 and met4, through the row
gap, and left met5 to other nets. The clock pins and read data registers of the outer
SRAMs stand in the column gaps, so their branches cross the inner SRAMs. In
one trial a branch of 522 um half perimeter was routed at 1,406 um and
loaded its ``clkbuf_8`` with 0.21 pF instead of the estimated 0.07 pF, and
the registers behind the outer SRAMs of bank 3 came 0.5 ns late. The route
stage of the top (``clock_repair_on_routes``) therefore evens the tree out
again on the global routes before repair. In the final run this brought the
tool's skew of clk from 0.62 to 0.37 ns.

With the final cluster's views the top gives these arrivals at
ss_100C_1v60, on extracted wires after routing:

==============  =====  ===================  ===================
Sinks           Pins   After the tree (ns)  Final (ns)
==============  =====  ===================  ===================
registers       4126   4.19 to 4.39         4.29 to 4.62
SRAM clocks     16     4.32 to 4.52         4.42 to 4.75
cluster pins    4      2.25 to 2.33         2.44 to 2.53
cluster flops          4.01 to 4.36         4.19 to 4.57
==============  =====  ===================  ===================

The insertion is 4.75 ns and the skew 0.56 ns over both levels, within the
6.0 and 0.8 ns limits and 0.06 ns over the 0.5 ns that the plan gives the
skew. Of the skew, 0.28 ns is the cluster's own. With the cluster's earlier
tree (2.92 ns) the placed top reached 5.89 ns at the SRAM clock pins. The
top's registers now wait for the clusters' flops, whose pins lie up to
2.8 mm of wire from the clk pin and see the clock at 2.4 to 2.5 ns.

Core reset
----------

The synchronized core reset loads the reset pins of 445 flops of the top
and the rst_n pins of the four clusters, which stand in the corners of the
die, each 1.5 mm of wire from the middle of the hub. After the timed global
placement ``reset_tree.tcl`` takes out the buffers that placement put on the
net, moves the synchronizer ``u_core_rst`` with its scan bypass mux to the
middle of the hub, and gives each cluster pin a buffer of its own there and
the flops one more. Repair then buffers the four branches as plain long
wires, and builds the fanout tree of the flops on the fifth.

In the flow mode of the constraints ``scan_mode`` is free, with 4.0 ns of
input delay, and its path through the bypass mux to the cluster pins is the
longest of the reset. The pin lies on the west edge, so the path is at
least 2.8 mm long whichever place the mux takes. In the functional mode the
path starts at the synchronizer's second stage.

================================  =======================  ==============
Path (ss_100C_1v60)               Before                   After
================================  =======================  ==============
scan_mode to a cluster rst_n,     -0.483 ns (u_cluster2)   +0.062 ns
placed, flow mode                                          (u_cluster1)
u_core_rst to a cluster rst_n,    +2.99 ns                 +2.65 ns
placed, func mode
u_core_rst to a cluster rst_n,    -1.9 ns (views of the    +2.31 ns
after the tree, func mode         placed cluster)
================================  =======================  ==============

Before the change the mux stood in the west row gap beside the scan pins,
700 um from the synchronizer, and one chain of repair buffers served the
flops and the clusters together.

In the routed top the reset paths to the cluster pins keep 2.67 ns of slack
at the worst (u_cluster0 and u_cluster2). The flow mode of the constraints
now holds ``scan_mode`` at 0, as both sign-off modes do, so the path from
the scan_mode pin is no longer timed in the layout. With the cluster's
shorter tree it had missed by 1.2 ns after the top's tree, and repair had
stopped there.

What was run
------------

- The cluster at LOCAL_DEPTH 37 through all stages, its views from the final
  stage, and the proof of its final netlist.
- The top through all stages with those views, its GDS with the SRAM and
  cluster layouts, and the proof of its final netlist. Global routing left
  no gcell edge short of free tracks, and detailed routing ended with no
  violation, no antenna fault and every net routed. The final setup slack
  is +0.42 ns in the flow and functional modes and +1.54 ns in shift mode,
  and the hold slack +0.076 ns at ff_n40C_1v95.
- Earlier, a placement with ``sram_drivers.tcl`` and a global route of it,
  for the hub width, the dout1 loads and the address slews above, with the
  placed cluster's views.

Not run yet: the bus plan against the routed top, the address pin slews on
routed wires, and sign-off.
