Urbana-EMU integration
======================

The block that a chip places is ``emu_top``, the Urbana-EMU core, built in
sky130hd for ``clk`` at 104 MHz (9.6 ns). It holds four instances of the
hardened partition ``emu_cluster``, eight SRAM macros in four banks and the
hub (issue unit, crossbar, SRU and APB slave). This note gives what a chip
team needs to place, power, clock and time it. The ports and registers are
specified in ``interface.rst`` and the floorplan is derived in
``floorplan.rst``.

This note describes release 1.1, which adds the CONFLICTS register to the
routed top of release 1.0 by an ECO (run R25). The ECO changes only the
CSR's logic and its wires, a few cells of the issue unit and two clock
leaves, so every other figure below is that of the 1.0 layouts. Those
come from the flow at commit 1a65e26 and name the run that measured them
(``runs/runs.rst``). The cluster's layout is that of R14 unchanged. R21
laid out the top, R22 is the sign-off of both levels and R23 the
project's own checks on the routed top. Budgets and limits are
requirements of the specification and have no run. A figure that no run
has measured says so.

Outline
-------

===========================  ==============================================  =====
Item                         Value                                           Run
===========================  ==============================================  =====
Die                          2594.86 x 2600.32 um (6.747 mm2), aspect 1.002  R22
Core                         4.14 um inside the die on the east and west     R22
                             edges, 5.44 um on the north and south edges
Macros inside                four clusters in the corners, eight SRAMs in    R23
                             two blocks between the cluster rows
Signal layers                met1 to met5                                    R23
Clock layers                 met3 to met5                                    R23
Supply pins                  met5 straps across the core                     R22
===========================  ==============================================  =====

The top routes signals and its supply straps on met5, the kit's top metal,
so it leaves no layer free over its outline. The chip routes around the
block and passes no wire over it. Every pin lies on the die edge.

Inside the block the rows end 2.72 um above and below every macro and
2.76 um beside it. A strip of five rows beside each SRAM pin edge is kept
for the SRAM's drivers, and the channels between the cluster rows carry
soft blockages (32 pieces). The clusters stand flush with the core edges.
These keep-outs are internal to the block and are placed by the flow.

The cluster's abstract, which the top's layout and sign-off read, is
882.14 x 496.32 um. It blocks met1 to met4 over its whole outline and
leaves met5 free, and the top runs its met5 supply straps across it (R14).

Pins
----

Positions are the pin centres from the west edge of the die (north and
south edges) or from its south edge (west edge), in the routed top (R21).
The floorplan places the pins of each group in bit order on its edge, and
their exact positions follow the netlist of each build.
Every bus is in bit order, bit 0 at the lower coordinate. North and south
pins are 0.14 x 0.49 um on met2 at a pitch of 0.92 um. West pins are
0.80 x 0.30 um on met3 at a pitch of 1.36 um. No pin lies on the east
edge.

=====  =====  ===============================  ==================
Edge   Layer  Ports                            Position (um)
=====  =====  ===============================  ==================
north  met2   seq_op_bundle[95:0] (slot 0)     957.95 to 1045.35
north  met2   rst_n                            1046.27
north  met2   seq_op_valid                     1057.31
north  met2   seq_op_ready                     1058.23
north  met2   seq_fail                         1059.15
north  met2   seq_busy                         1060.07
north  met2   seq_op_bundle[191:96] (slot 1)   1060.99 to 1148.39
north  met2   clk                              1297.43
north  met2   seq_op_bundle[383:288] (slot 3)  1460.27 to 1547.67
north  met2   seq_op_bundle[287:192] (slot 2)  1549.51 to 1636.91
south  met2   dma_resp_valid                   1036.15
south  met2   dma_resp_ready                   1037.07
south  met2   dma_resp_data[63:0]              1037.99 to 1095.95
south  met2   dma_stim_data[63:0]              1096.87 to 1154.83
south  met2   dma_stim_ready                   1155.75
south  met2   dma_stim_valid                   1156.67
west   met3   pclk                             1171.30
west   met3   scan_out[16:0]                   1172.66 to 1194.42
west   met3   apb_prdata[31:0]                 1195.78 to 1237.94
west   met3   apb_pwdata[31:0]                 1239.30 to 1281.46
west   met3   apb_paddr[11:0]                  1282.82 to 1297.78
west   met3   apb_pwrite                       1299.14
west   met3   apb_pslverr                      1300.50
west   met3   apb_pready                       1301.86
west   met3   presetn                          1303.22
west   met3   apb_psel                         1304.58
west   met3   apb_penable                      1305.94
west   met3   scan_mode                        1357.62
west   met3   scan_en                          1439.22
west   met3   scan_in[16:0]                    1440.58 to 1462.34
=====  =====  ===============================  ==================

The north and south pins stay within the hub's width, x 957.26 to
1637.60 um, and no pin lies beside a cluster. Each slot of the bundle
stands on the half of the hub nearer the cluster it feeds, slots 0 and 1 on
the west half and slots 2 and 3 on the east half.

The cluster's 266 signal pins lie on the east edge of its abstract on met3,
1.79 um apart, from scan_out[0] at y 11.15 um to op_slot[95] at
y 486.47 um (R14).

Power
-----

The block has one supply, VPWR at 1.8 V nominal, with VGND. Each is one pin
of 62 met5 straps, 1.6 um wide and 41.4 um apart, that run east to west
across the core from x 4.14 to 2590.72 um (R22). The chip's grid must join
every strap of both nets, because sign-off assumes an ideal supply on each
of them.

======  ======  =====  =========  =========  ================
Net     Layer   Count  Width      Pitch      Lowest strap (y)
======  ======  =====  =========  =========  ================
VPWR    met5    62     1.6 um     41.4 um    34.03 um
VGND    met5    62     1.6 um     41.4 um    46.87 um
======  ======  =====  =========  =========  ================

Under the met5 straps the block's grid has met1 rails along the rows and
met4 straps, 1.6 um wide in pairs every 27.2 um, in the hub and channels.
The met5 straps join the SRAM supply bars (vccd1, vssd1) and the clusters'
met4 supply pins where they cross them (``floorplan.rst``, Power grid).
The cluster's own pins are 22 VPWR and 21 VGND straps on met4, 1.6 um wide
and 40 um apart for each net, from y 5.20 to 492.56 um of its abstract
(R14).

The specification gives the static drop 3% of 1.8 V a rail, 1.5% to the
cluster and 1.5% to the top, whose share covers the current that its
straps carry to the clusters. Both sign-off runs analyse the drop with an
ideal supply on the whole length of every supply strap of the level's pins.
The drop in the chip's grid up to the straps, and along a strap from the
point where the chip feeds it, is therefore outside the block's 3%.
The block therefore takes 54 mV (3% of 1.8 V) of whatever budget the chip
sets for a rail, and the chip's grid up to the straps has the rest. The
block uses 1.2 mV of its share on the worse rail (VGND, both levels
summed).

==========  ====================  ====================  ========
Level       VPWR worst drop       VGND worst drop       Run
==========  ====================  ====================  ========
cluster     0.327 mV (0.018%)     0.815 mV (0.045%)     R31
top         0.394 mV (0.022%)     0.445 mV (0.025%)     R31
both        0.721 mV (0.040%)     1.260 mV (0.070%)     R31
==========  ====================  ====================  ========

The last row adds the worst node of each level, which bounds the drop to
any cell of a cluster. The top's figures are estimates. Each cluster is
loaded as a single instance with the 37.15 mW of its own run, and each
SRAM with the 5.79 mW of its typical Liberty view plus the 6 mW per macro
that the limits (``signoff/emu_top.limits.toml``) add. The block draws
309.6 mW at tt_025C_1v80 on the workload, 242.9 mW of it in the macros, and
one cluster draws 37.15 mW over the busy part of the cluster bench's own
workload (R31).

Clocks
------

``clk`` enters at the north edge and one tree runs from it down the hub to
the top's registers, the sixteen SRAM clock pins and the four cluster clock
pins. Arrivals count from the clock edge at the pin, driven by a
``sky130_fd_sc_hd__buf_2`` as the constraints assume. The table gives the
late arrival of the rising edge at ss_100C_1v60 and the early one at
ff_n40C_1v95, with the constraints' derates, over both levels linked flat
(R23).

=================================  =====  ==============  ==============
Sinks                              Pins   ss (ns)         ff (ns)
=================================  =====  ==============  ==============
top registers                      4126   4.608 to 4.952  1.491 to 1.633
SRAM clock pins                    16     4.677 to 4.973  1.522 to 1.640
cluster registers                  13064  4.624 to 5.120  1.514 to 1.701
all sinks of clk                   17206  4.608 to 5.120  1.491 to 1.701
skew of clk                               0.512           0.210
sinks of pclk                      80     1.146 to 1.159  0.393 to 0.399
=================================  =====  ==============  ==============

The specification holds the insertion to 6.0 ns and the skew over both
levels to 0.8 ns. Every port budget of the top counts from the mean clock
arrival at its registers. Sign-off takes that mean, midway between early
and late arrival, over the registers behind the ports (R22):

=====  ================  =============  =============  ================
Clock  ss_100C_1v60      tt_025C_1v80   ff_n40C_1v95   Port registers
=====  ================  =============  =============  ================
clk    4.568 ns          2.501 ns       1.654 ns       2036
pclk   1.135 ns          0.648 ns       0.439 ns       72
=====  ================  =============  =============  ================

The sequencer and the DMA neighbor must be clocked from the same root as
``clk``, with the clock arriving at their registers at this insertion,
because their budgets below assume it. The farthest port register is
clocked 0.244 ns from the mean at ss_100C_1v60 (R22).

``pclk`` enters at the west edge and clocks only the APB slave and its side
of the handshake. It is asynchronous to ``clk``. The only crossings are the
CSR handshake and the reset synchronizers, and the constraints bound every
path between the two clocks to 9.6 ns with clock latency ignored and hold
not timed. The APB budgets count from the mean ``pclk`` arrival above.

========  ======  =========  =========
Clock     Pin     func       shift
========  ======  =========  =========
clk       north   9.6 ns     40 ns
pclk      west    20 ns      40 ns
========  ======  =========  =========

Resets
------

Both resets are active low, asserted asynchronously and released through
a two-stage synchronizer of their own clock. The synchronized core reset
also drives the rst_n pins of the four clusters.

=======  =====  ======  ==========  =========================  ==========  =====
Pin      Edge   Domain  Released    Bound from the pin         Slack, ss   Run
=======  =====  ======  ==========  =========================  ==========  =====
rst_n    north  clk     u_core_rst  one clk period, hold cut   +6.048 ns   R22
presetn  west   pclk    u_apb_rst   one pclk period, hold cut  +19.217 ns  R22
=======  =====  ======  ==========  =========================  ==========  =====

A core reset (rst_n) empties the input buffer, the pipeline, the FIFOs and
the queues, clears the fail flags, the counters and the sticky bit, sets
the lane enables and the lane mask to all ones and the force registers to
zero. It leaves the contents of the store undefined, and the local
net-word files of the clusters have no reset, so a program must write a
word before it reads it. seq_op_ready, dma_stim_ready and dma_resp_valid
are low during the reset and in the first cycle after it, so no core port
takes a transfer while the logic behind it is in reset. The APB side keeps
working, and ``interface.rst``, APB registers, gives which accesses to core
registers end with PSLVERR around a core reset.

An APB reset (presetn) returns the APB slave and its side of the handshake
to idle while the core keeps running. ``interface.rst``, Where requests
meet, gives the outcome of an APB access that either reset meets.

Scan
----

Every flop is a scan flop. Chain 4c+i runs through a segment of the top's
``clk`` flops into chain i of cluster c and out of that cluster's chain.
Chain 16 holds the top's 81 ``pclk`` flops. The ECO of release 1.1 put its
34 new ``clk`` flops in chain 4 and its new ``pclk`` flop in chain 16. The
lengths were traced in the ECO'd netlist and shifted through in
simulation, 3343 shifts at 40 ns (R25).

=====  =====  =========  ==========  =============  =====
Chain  Clock  Top flops  Cluster     Cluster flops  Total
=====  =====  =========  ==========  =============  =====
0      clk    258        u_cluster0  817            1075
1      clk    258        u_cluster0  817            1075
2      clk    258        u_cluster0  817            1075
3      clk    258        u_cluster0  815            1073
4      clk    292        u_cluster1  817            1109
5      clk    258        u_cluster1  817            1075
6      clk    258        u_cluster1  817            1075
7      clk    258        u_cluster1  815            1073
8      clk    258        u_cluster2  817            1075
9      clk    258        u_cluster2  817            1075
10     clk    258        u_cluster2  817            1075
11     clk    258        u_cluster2  815            1073
12     clk    258        u_cluster3  817            1075
13     clk    258        u_cluster3  817            1075
14     clk    258        u_cluster3  817            1075
15     clk    256        u_cluster3  815            1071
16     pclk   81                                    81
=====  =====  =========  ==========  =============  =====

Chain n runs from scan_in[n] to scan_out[n]. ``scan_en`` is the shift
enable of every scan flop and the test enable of every clock gate.
``scan_mode`` makes both reset synchronizers pass the raw reset pin. It is
a static select, set before any clock runs, and the tester holds rst_n and
presetn inactive while shifting, so chain data never reaches a reset.
Neither control is registered on its way into the clusters.

The shift constraints set scan_en and scan_mode to 1 by case analysis and
run both clocks at 40 ns. The scan ports get a quarter of the period of
their chain's clock each way (10 ns in shift), and the other ports keep
their functional delays. The functional constraints set both controls to
0. The shift setup slack is +2.139 ns over both levels (R23) and +2.256 ns
in the top's sign-off (R22).

Port timing
-----------

All ``seq_*`` and ``dma_*`` ports are timed against ``clk`` and all
``apb_*`` ports against ``pclk``, from the mean arrival of that clock
(Clocks). An input delay is the time that the chip's register and wire may
take after the clock edge, and an output delay the time that the chip's
wire and register need before the next one. Every minimum delay is 0.0 ns.
Every input is driven by a ``sky130_fd_sc_hd__buf_2`` and every output
drives 10 fF.

===================  =====  ===========  ============
Interface            Clock  Input delay  Output delay
===================  =====  ===========  ============
sequencer, north     clk    4.3 ns       5.0 ns
DMA, south           clk    3.8 ns       4.3 ns
APB, west            pclk   8.0 ns       8.0 ns
scan chains 0 to 15  clk    period / 4   period / 4
scan chain 16        pclk   period / 4   period / 4
===================  =====  ===========  ============

seq_op_ready, seq_busy, seq_fail, dma_stim_ready, dma_resp_valid and
dma_resp_data come straight from registers.

=====================  ==================================================
Corner or derate       Use
=====================  ==================================================
ss_100C_1v60           setup, with the kit's max extraction rules
tt_025C_1v80           power and clock slew, nominal rules
ff_n40C_1v95           hold, min rules
OCV                    0.95 early and 1.05 late on every cell and net
SRAM                   0.90 early and 1.10 late on the SRAM's arcs
uncertainty            0.3 ns for setup, 0.05 ns for hold
=====================  ==================================================

The top's sign-off leaves this slack at the ports in the mode func (R22):

=========  ==========  ==========  ==========  ==========
Interface  Input, ss   Output, ss  Input, ff   Output, ff
           setup       setup       hold        hold
=========  ==========  ==========  ==========  ==========
sequencer  +0.469 ns   +1.434 ns   +0.058 ns   +0.321 ns
DMA        +0.374 ns   +2.065 ns   +0.233 ns   +0.403 ns
APB        +6.448 ns   +8.533 ns   +0.186 ns   +0.407 ns
scan       +2.150 ns   +1.607 ns   +0.192 ns   +0.559 ns
=========  ==========  ==========  ==========  ==========

The hold slack of the sequencer inputs (seq_op_bundle[256] into the issue
unit's skid buffer) is the least margin of the block. The least setup
margin at a port runs from dma_resp_ready to the enable of a clock gate
of the SRU's response ring. It assumes a minimum
input delay of 0.0 ns from the mean ``clk`` arrival, so a sequencer whose
clock arrives earlier than the block's insertion uses it up.

Some figures are estimates. The SRAM has a typical view only, which every
corner reads with the 10% derate above, so every path through an SRAM pin
and every clock arrival at an SRAM clock pin is an estimate. The top's
sign-off times the clusters through their Liberty views, not their
netlists, and counts their power and IR as that of four macros. The flat
timing of R23 links both levels with the parasitics of both and confirms
the top's sign-off, with +0.297 ns of setup and +0.103 ns of hold, but it
reads the same SRAM view. The same run compares the timing views of both
levels with flat timing of the same arcs: they agree within 0.004 ns
(``timing.rst``, Timing views).

Long buses
----------

``bus_plan.rst`` maps every long bus of the top from its start registers
to its end pins, with the length, layers, repeaters and slack measured on
the routed top (R21). The port buses are the tightest. The sequencer bus
runs 1585 um with 1002 repeaters at +1.33 ns, dma_in 2588 um at +1.25 ns,
and the APB buses keep +6.99 ns or more. These legs lie inside the block
and are fixed by the pin positions. The chip's wires to the pins count in
the input and output delays above.

Hand-off set
------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``, for LEVEL ``emu_cluster`` and ``emu_top``, and
reads each of them back (``flow/README.rst``, Hand-off set). The set is
that of release 1.1: the top's views come from the ECO'd top
(``build/eco/emu_top/final``) and the cluster's from its final stage,
unchanged since release 1.0. ``make`` builds them as well.

========================  ==================================================
File                      Content
========================  ==================================================
LEVEL.gds                 layout merged with the cells' and macros' layouts
                          (the top's with the cluster's and the SRAMs')
LEVEL.lef                 abstract: pins on their layers and edges, supply
                          pins on met4 (cluster) or met5 (top), obstructions
                          on li1 to met4 or met5, antenna figures on pins
LEVEL_ss_100C_1v60.lib    timing view of each corner, each written in a
LEVEL_tt_025C_1v80.lib    session that loads its corner alone, from the
LEVEL_ff_n40C_1v95.lib    constraints without driving cells
LEVEL.v                   netlist without supply pins
LEVEL_supplies.v          netlist with supply pins
LEVEL_CORNER.spef         parasitics of each corner, with that corner's
                          extraction rules
LEVEL_func.sdc            stand-alone constraints of each mode
LEVEL_shift.sdc
========================  ==================================================

The constraints in ``constraints/`` find the register nearest the mean
clock arrival through a procedure of the sign-off installation, which a
chip team does not have. The hand-off constraints name that register
instead (``-reference_pin``), chosen over all three corners on the final
layout, and hold the same clocks, budgets, exceptions and comments. The
top's timing views are written from its constraints in view mode, in which
``rst_n`` and ``presetn`` are timed from the edges of their clocks, since an
arc of a view counts from the clock pin. The flat check compares these
views with flat timing of the same arcs (``timing.rst``, Timing views).

In shift mode the top's constraints leave the four clusters' ``rst_n``
pins without a hold check, because ``scan_mode`` passes the ``rst_n`` port
straight to them and that port carries a bound, not an input delay. The
read-back of the top's set accepts this one finding of ``check_setup``.

Compact derivative
------------------

``emu_top_compact`` (release 2.0, in preparation) has the ports, clocks,
modes, budgets, layers and supply scheme of the 1.1 top, so its
constraints and the cluster's views are those of 1.1. What differs for a
chip team (runs R34 to R39, figures of R39):

=====================  =====================================================
Item                   Derivative
=====================  =====================================================
Die                    2355.20 x 2559.52 um (6,028,182 um2, aspect 1.087),
                       in place of 2594.86 x 2600.32 um
Macros inside          the two clusters of each column abutted along the
                       east and west edges, the south ones unmirrored (R0
                       and MY), four SRAMs along the north edge and four
                       along the south edge
North edge, met2       clk at x 1177.83, rst_n 1000.27, seq_busy 999.35,
                       seq_fail 1178.75, seq_op_valid 1179.67,
                       seq_op_ready 1180.59, seq_op_bundle 1001.19 to
                       1397.71 um
South edge, met2       dma_stim_data x 957.95 to 1015.91, dma_resp_data
                       1016.83 to 1074.79, dma_stim_valid 1075.71,
                       dma_stim_ready 1076.63, dma_resp_valid 1154.83,
                       dma_resp_ready 1182.43 um
West edge, met3        presetn y 684.42, pclk 685.78, the APB group up to
                       795.94 um; scan_mode 1790.10, scan_en 1791.46,
                       scan_out and scan_in 1792.82 to 1837.70 um
Clock entry            clk enters at the middle of the north edge and the
                       tree reaches every sink within 4.904 ns at ss, skew
                       0.539 ns; pclk enters on the west edge as in 1.1
Supply                 the 1.x grid; sign-off's IR analysis feeds each rail
                       at its 65 met5 pin shapes
Longest cluster legs   read data 2.37 mm to gr_data (4.113 of 4.5 ns),
                       dispatch 0.87 mm to op_slot (3.564 of 6.0 ns)
Wires over macros      no signal or clock wire of the top on met5 over a
                       cluster or SRAM, where 1.1 routes some; only the
                       grid's straps cross them
=====================  =====================================================

``make compact-handoff`` writes its set into
``build/handoff/emu_top_compact/`` with the files of the table above,
named ``emu_top``, and reads it back; the cluster's set is that of
``build/handoff/emu_cluster/``, unchanged.

Rebuilding
----------

Every file of the set is rebuilt from a clean checkout with the kit under
``PDK_ROOT`` and the tools of ``tools/README.rst``:

==================  ===========================================================
Command             Result
==================  ===========================================================
``make``            both levels from RTL to GDS, the ECO of release 1.1, the
                    cluster's views, the hand-off set and the pictures
``make signoff``    the layouts, sign-off of the cluster, the 1.0 top and the
                    ECO'd top, and the project's own checks on the 1.0 and
                    the ECO'd top
``make handoff``    the hand-off set alone, written and read back
==================  ===========================================================

The flow gives the same layout at any thread count, so a rebuild gives the
same DEF and GDS as the runs named here. ``runs/runs.rst`` lists the runs
from clean checkouts.
