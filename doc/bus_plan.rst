Top-level bus plan
==================

The long buses of ``emu_top`` run along the hub, from the issue unit at its
north end past the crossbar beside the banks to the SRU at its south end,
and out to the clusters in the corners. Every cluster pin edge and every
dout1 edge faces the hub, and the port pins lie within the hub's width or
on the west edge beside the bank-row gap. Each bus therefore reaches both
of its ends through the hub and the channels, and none crosses a cluster.
The clusters carry no feedthrough, and no bit has to find a met5 track over
a cluster.

The figures below were measured with ``make bus-plan-measure`` in the
routed top, final stage, of the flow at commit 1a65e26 (run R21). They
must be measured again after every new placement of the top.
``make bus-plan-check`` holds the routed top to this note. It reads every
figure that it checks from the tables below whose first column is headed
Bus, Rule or Read pins, so these tables are the only record of them.

Buses
-----

A bus is one leg of the pipeline between two units, or between a unit and
the pins. Its width counts its bits, one end pin each. For a bus into an
SRAM these are the pins of that macro alone.

Cluster buses
~~~~~~~~~~~~~

==============  =====  =========================================================  ============================================================
Bus             Width  Start                                                      End
==============  =====  =========================================================  ============================================================
dispatch0       102    u_issue disp_slot[95:0], disp_delay[4:0], disp_valid       u_cluster0 op_slot, op_delay, op_valid
dispatch1       102    u_issue disp_slot[191:96], disp_delay[9:5], disp_valid     u_cluster1 op_slot, op_delay, op_valid
dispatch2       102    u_issue disp_slot[287:192], disp_delay[14:10], disp_valid  u_cluster2 op_slot, op_delay, op_valid
dispatch3       102    u_issue disp_slot[383:288], disp_delay[19:15], disp_valid  u_cluster3 op_slot, op_delay, op_valid
read_request0   12     u_cluster0 gr_req_valid, gr_req_addr                       u_xbar read station 0 (read_valid, read_addr)
read_request1   12     u_cluster1 gr_req_valid, gr_req_addr                       u_xbar read station 1 (read_valid, read_addr)
read_request2   12     u_cluster2 gr_req_valid, gr_req_addr                       u_xbar read station 2 (read_valid, read_addr)
read_request3   12     u_cluster3 gr_req_valid, gr_req_addr                       u_xbar read station 3 (read_valid, read_addr)
write_request0  76     u_cluster0 gw_valid, gw_addr, gw_data                      u_xbar write station 0 (write_valid, write_addr, write_data)
write_request1  76     u_cluster1 gw_valid, gw_addr, gw_data                      u_xbar write station 1 (write_valid, write_addr, write_data)
write_request2  76     u_cluster2 gw_valid, gw_addr, gw_data                      u_xbar write station 2 (write_valid, write_addr, write_data)
write_request3  76     u_cluster3 gw_valid, gw_addr, gw_data                      u_xbar write station 3 (write_valid, write_addr, write_data)
read_data0      64     u_xbar u_read_bank0 to u_read_bank3, u_read_sru (data)     u_cluster0 gr_data
read_data1      64     u_xbar u_read_bank0 to u_read_bank3, u_read_sru (data)     u_cluster1 gr_data
read_data2      64     u_xbar u_read_bank0 to u_read_bank3, u_read_sru (data)     u_cluster2 gr_data
read_data3      64     u_xbar u_read_bank0 to u_read_bank3, u_read_sru (data)     u_cluster3 gr_data
==============  =====  =========================================================  ============================================================

The word returned to a cluster comes from one of five read data registers,
one for each bank and one for the SRU. The return tag (``return_tag_6``)
selects among them, so the tag registers are the selects of the leg and not
its start.

Store buses
~~~~~~~~~~~

Each macro has a bus of its own on each port, because the outer macro lies
477 um further from the hub than the inner one. A read port bit drives the
addr1 or csb1 pin of both macros of its bank.

==============  =====  =======================  ===================================
Bus             Width  Start                    End
==============  =====  =======================  ===================================
bank0_lo_read   10     u_xbar read stations     u_bank0.u_sram_lo addr1, csb1
bank0_hi_read   10     u_xbar read stations     u_bank0.u_sram_hi addr1, csb1
bank1_lo_read   10     u_xbar read stations     u_bank1.u_sram_lo addr1, csb1
bank1_hi_read   10     u_xbar read stations     u_bank1.u_sram_hi addr1, csb1
bank2_lo_read   10     u_xbar read stations     u_bank2.u_sram_lo addr1, csb1
bank2_hi_read   10     u_xbar read stations     u_bank2.u_sram_hi addr1, csb1
bank3_lo_read   10     u_xbar read stations     u_bank3.u_sram_lo addr1, csb1
bank3_hi_read   10     u_xbar read stations     u_bank3.u_sram_hi addr1, csb1
bank0_lo_write  42     u_xbar write stations    u_bank0.u_sram_lo addr0, din0, csb0
bank0_hi_write  42     u_xbar write stations    u_bank0.u_sram_hi addr0, din0, csb0
bank1_lo_write  42     u_xbar write stations    u_bank1.u_sram_lo addr0, din0, csb0
bank1_hi_write  42     u_xbar write stations    u_bank1.u_sram_hi addr0, din0, csb0
bank2_lo_write  42     u_xbar write stations    u_bank2.u_sram_lo addr0, din0, csb0
bank2_hi_write  42     u_xbar write stations    u_bank2.u_sram_hi addr0, din0, csb0
bank3_lo_write  42     u_xbar write stations    u_bank3.u_sram_lo addr0, din0, csb0
bank3_hi_write  42     u_xbar write stations    u_bank3.u_sram_hi addr0, din0, csb0
bank0_lo_dout   32     u_bank0.u_sram_lo dout1  u_xbar u_read_bank0 data[31:0]
bank0_hi_dout   32     u_bank0.u_sram_hi dout1  u_xbar u_read_bank0 data[63:32]
bank1_lo_dout   32     u_bank1.u_sram_lo dout1  u_xbar u_read_bank1 data[31:0]
bank1_hi_dout   32     u_bank1.u_sram_hi dout1  u_xbar u_read_bank1 data[63:32]
bank2_lo_dout   32     u_bank2.u_sram_lo dout1  u_xbar u_read_bank2 data[31:0]
bank2_hi_dout   32     u_bank2.u_sram_hi dout1  u_xbar u_read_bank2 data[63:32]
bank3_lo_dout   32     u_bank3.u_sram_lo dout1  u_xbar u_read_bank3 data[31:0]
bank3_hi_dout   32     u_bank3.u_sram_hi dout1  u_xbar u_read_bank3 data[63:32]
==============  =====  =======================  ===================================

SRU and port buses
~~~~~~~~~~~~~~~~~~

A bus that ends in the logic of another unit ends at the first registers of
that unit behind the logic. For stim_avail and resp_space these are the
enables of the input register, which the hold checks drive.

=============  =====  ========================================================================  ========================================
Bus            Width  Start                                                                     End
=============  =====  ========================================================================  ========================================
sru_read_data  64     u_sru rd_data                                                             u_xbar u_read_sru data
stim_avail     5      u_sru stim_avail                                                          u_issue registers behind the hold checks
resp_space     4      u_sru resp_space                                                          u_issue registers behind the hold checks
assignments    9      u_issue stim_assign_in, stim_assign_exp, resp_reserve                     u_sru FIFO and queue registers
sru_status     129    u_sru fail, lane_en, dma_resp_valid                                       u_csr ack_rdata
sequencer      384    seq_op_bundle pins, north edge                                            u_issue input_bundle, skid_bundle
dma_in         66     dma_stim_valid, dma_stim_data, dma_resp_ready pins, south edge            u_sru
dma_out        66     u_sru dma_resp_valid, dma_resp_data, dma_stim_ready                       their pins, south edge
apb_in         47     apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata pins, west edge  u_csr
apb_out        34     u_csr apb_prdata, apb_pready, apb_pslverr                                 their pins, west edge
=============  =====  ========================================================================  ========================================

The crossbar's requests to the SRU are selected from the stations inside
the crossbar and reach the SRU's logic without a register or pin of their
own, so they are not a bus of this plan. Their wires count with all nets at
the hub cut.

Stations
--------

Every bus runs from one register of the pipeline to the next (Urbana-EMU
specification, Pipeline):

- the dispatch register in cycle 2 to the cluster's op register in cycle 3;
- the cluster's address register in cycle 3 to the read station in cycle 4,
  and the station to the SRAM, which takes the address at the start of
  cycle 5;
- the SRAM's read data, valid after the falling edge of cycle 5, to the
  read data register in cycle 6, and that register to the cluster's operand
  and fill registers in cycle 7;
- the cluster's data register in cycle 5 to the write station in cycle 6,
  and the station to the SRAM, which writes at the start of cycle 7.

The global read takes four cycles from the address register to the operand
register, one for each leg, so no leg has room for a station. The plan adds
none, and every bus has 0 stations between its ends.

Measured figures
----------------

The tables give the routed top of the final stage, commit 1a65e26 (run R21).

- Length is the Manhattan distance between the centres of the start and end
  pins of the longest bit.
- Layers are those of the bus's routed wires, a via counted by its upper
  layer.
- Repeaters are the buffers and inverters on the bus, including the SRAM
  pin drivers and hold buffers.
- Slack is the worst setup slack of a path through the bus at ss_100C_1v60
  in the functional mode, on extracted wires. Paths into or out of a
  cluster are timed with its timing view, so the slack is that of the whole
  register-to-register path.

==============  ===========  =========  ========  =========  ==========
Bus             Length (um)  Layers     Stations  Repeaters  Slack (ns)
==============  ===========  =========  ========  =========  ==========
dispatch0       451          met1-met4  0         34         5.13
dispatch1       2802         met1-met5  0         399        5.40
dispatch2       502          met1-met4  0         41         5.54
dispatch3       2834         met1-met5  0         397        5.40
read_request0   1274         met1-met5  0         32         6.12
read_request1   1436         met1-met5  0         31         5.22
read_request2   1397         met1-met5  0         42         5.82
read_request3   1589         met1-met5  0         36         5.77
write_request0  1438         met1-met5  0         184        5.85
write_request1  1014         met1-met5  0         120        5.08
write_request2  1536         met1-met5  0         143        5.96
write_request3  1201         met1-met5  0         54         5.41
read_data0      2827         met1-met5  0         654        3.14
read_data1      2887         met1-met5  0         663        3.80
read_data2      2816         met1-met5  0         644        3.41
read_data3      2880         met1-met5  0         652        3.98
==============  ===========  =========  ========  =========  ==========

==============  ===========  =========  ========  =========  ==========
Bus             Length (um)  Layers     Stations  Repeaters  Slack (ns)
==============  ===========  =========  ========  =========  ==========
bank0_lo_read   1847         met1-met5  0         92         4.57
bank0_hi_read   2323         met1-met5  0         92         4.57
bank1_lo_read   1270         met1-met5  0         86         5.15
bank1_hi_read   1747         met1-met5  0         86         4.88
bank2_lo_read   2234         met1-met5  0         91         4.85
bank2_hi_read   2710         met1-met5  0         91         4.87
bank3_lo_read   1447         met1-met5  0         87         4.92
bank3_hi_read   1923         met1-met5  0         87         4.41
bank0_lo_write  2273         met1-met5  0         313        4.27
bank0_hi_write  2753         met1-met5  0         368        4.16
bank1_lo_write  1683         met1-met5  0         342        4.37
bank1_hi_write  2974         met1-met5  0         368        4.41
bank2_lo_write  1935         met1-met5  0         358        4.64
bank2_hi_write  2167         met1-met5  0         360        4.19
bank3_lo_write  1804         met1-met5  0         372        4.36
bank3_hi_write  2333         met1-met5  0         360        4.36
bank0_lo_dout   14           met1-met4  0         35         2.47
bank0_hi_dout   15           met1-met4  0         61         2.49
bank1_lo_dout   13           met1-met4  0         32         2.39
bank1_hi_dout   14           met1-met4  0         64         2.73
bank2_lo_dout   25           met1-met4  0         42         2.72
bank2_hi_dout   24           met1-met4  0         62         2.74
bank3_lo_dout   25           met1-met4  0         46         2.28
bank3_hi_dout   28           met1-met4  0         62         2.68
==============  ===========  =========  ========  =========  ==========

=============  ===========  =========  ========  =========  ==========
Bus            Length (um)  Layers     Stations  Repeaters  Slack (ns)
=============  ===========  =========  ========  =========  ==========
sru_read_data  238          met1-met4  0         23         7.32
stim_avail     1436         met1-met5  0         65         4.09
resp_space     1764         met1-met5  0         60         4.37
assignments    1149         met1-met4  0         12         2.17
sru_status     993          met1-met5  0         54         5.44
sequencer      1585         met1-met5  0         1002       1.33
dma_in         2588         met1-met5  0         293        1.25
dma_out        1381         met1-met5  0         231        3.29
apb_in         729          met1-met5  0         61         6.99
apb_out        741          met1-met5  0         78         10.20
=============  ===========  =========  ========  =========  ==========

Release 1.1 is an ECO on this top (run R25). Its detailed route re-wired
3,740 nets around the CSR and took a few wires of read_request2 and
apb_in up to met5, as the other long buses already use it, so their
layers read met1-met5 from release 1.1 on. On the ECO'd top every other
item of the tables holds, and the hub cut takes 1081 tracks of its 1090.

No cell of any bus lies inside a cluster outline, and no wire of a bus
reaches further into a cluster than the cluster's own pins. Repeater
counts and slacks are recorded for reference and are not checked, since
every repair changes them.

The longest legs are the write bus to the outer macro of bank 1 (3.0 mm),
the read data to the four clusters from the registers beside the banks
(2.8 to 2.9 mm) and the dispatch buses to the southern clusters (2.8 mm).
Each meets timing with 3.14 ns or more to spare. The least slack is on the
port buses from the sequencer and the DMA neighbor (1.33 and 1.25 ns),
which have only the part of the cycle that their input delays leave. The
SRU's resp_space register stands at the north end of the hub beside the
issue unit that reads it, so its update from dma_resp_ready at the south
edge is among the longest of the DMA legs (2.6 mm).

Budgets
~~~~~~~

===========================  ==================================================  ==============================================
Buses                        Budget                                              Given in
===========================  ==================================================  ==============================================
dispatch                     6.0 ns from the clock to the cluster pin            Urbana-EMU specification, Cluster port budgets
read and write requests      7.0 ns from the cluster pin to the station          Urbana-EMU specification, Cluster port budgets
read data                    4.5 ns from the read data register to gr_data       Urbana-EMU specification, Cluster port budgets
bank read and write ports    one cycle from the station to the SRAM pin          Urbana-EMU specification, Pipeline
bank read data               half a cycle from the falling edge to the register  Urbana-EMU specification, Pipeline
SRU read data and SRU lines  one cycle                                           Urbana-EMU specification, Pipeline
sequencer                    the cycle less its 4.3 ns input delay               Urbana-EMU interface, Top ports
DMA in and out               the cycle less 3.8 ns in and 4.3 ns out             Urbana-EMU interface, Top ports
APB in and out               the pclk cycle less 8.0 ns each way                 Urbana-EMU interface, Top ports
===========================  ==================================================  ==============================================

Hub cut
-------

The hub was sized for its densest cut (Top-level floorplan, Hub width). The
global router leaves 2.137 tracks a micron on met2 and met4 there, and the
through wires may take three quarters of them. Across the routed hub,
680.56 um between the inner macros, that gives the buses this share:

=================  ======  =========================
Rule               Limit   Derivation
=================  ======  =========================
hub through share  1090    0.75 x 2.137 x 680.56
=================  ======  =========================

We cut the routed hub every micron over the height of the bank rows and
count the met2 and met4 wires that cross each cut. The buses of this plan
take most tracks at y 1182.1 um, 67.6 um below the top of the south
bank row:

====================================  ========  ======
Buses at the cut                      Estimate  Routed
====================================  ========  ======
dispatch to the clusters              204       165
read and write requests               176       72
read data to the clusters             128       258
bank read and write ports             168       414
bank read data (dout1)                128       0
SRU port of the crossbar (read data)  136       7
SRU lines to the issue unit           18        3
SRU status to the CSR                 129       83
sequencer and DMA ports                         65
total                                 1087      1067
====================================  ========  ======

The buses take 1067 tracks, 23 fewer than their share, so ``hub_tracks``
passes. Besides these, 17 of their wires cross the cut on met1 and 4 on
met3. All nets take most tracks at y 1178.1 um, where they take 1462, more
than the 1454 (2.137 x 680.56) that the global router's adjustments leave.
Detailed routing found the rest in the share that the adjustments hold
back, and the route has no violation. With the read data registers beside
their SRAMs the dout1 wires no longer cross the cut, and the read data to
the clusters crosses it instead.

Against run R15, where the buses took 1088 tracks at y 1178.1 um, the
total is 21 lower and no group differs by more than 14 tracks. The read
data to the clusters fell from 272 to 258 tracks, the port buses from 74
to 65 and the bank ports from 422 to 414, while the SRU status rose from
77 to 83. Of the 414 tracks of the bank ports, 331 are the write buses of
the north banks, and bank0_hi_write alone takes 188.

An earlier layout of run R21, whose synthesis and placement read the
cluster's budget views, took 1155 tracks at y 1175.1 um, 65 over the
share. Against R15 its bank ports had grown by 120 tracks and its dispatch
buses by 16. Synthesis and placement now read the cluster's own views, and
only routing and the final stage read the budget views.

The cut lies in the south bank row beside the crossbar, as the floorplan
expected, but the mix of wires differs from its estimate. Each bank takes
its word from all four write stations, and the write stations of the
southern clusters stand below the cut (mean y 977 um for cluster 1 and
618 um for cluster 3), so the write data for the north banks crosses it.
A request crosses the cut only where its station register stands on the
far side from its cluster. This is so for 29 and 28 of the 76 write
station registers of clusters 0 and 2, which take 57 of the 72 tracks.

SRAM read pins off the dout1 edge
---------------------------------

Turned a quarter, the SRAM keeps seven of its ten read port pins off the
dout1 edge (Design review, DR-5). The read bus of each macro reaches them
where the write bus runs: addr1[8:7] on the write edge, beside the column
gap or the die-edge channel, and csb1 with addr1[6:2] on the north edge,
beside the bank-row gap for the south row and the cluster channel for the
north row. The drivers of the address pins stand in the cell strips along
the same edges. Every macro has its read pins on these edges:

================  ==========
Read pins         Edge
================  ==========
addr1[1:0]        dout1 edge
addr1[8:7]        write edge
csb1, addr1[6:2]  north edge
================  ==========

Read data registers
-------------------

The read data register bit that loads each dout1 pin must stand beside it
(Design review, DR-10):

=======================  ======
Rule                     Limit
=======================  ======
dout1 register distance  150 um
=======================  ======

In the routed top (run R21) this holds for every macro:

=================  =============  =============
Macro              Beyond 150 um  Farthest (um)
=================  =============  =============
u_bank0.u_sram_lo  0 of 32        14
u_bank0.u_sram_hi  0 of 32        15
u_bank1.u_sram_lo  0 of 32        13
u_bank1.u_sram_hi  0 of 32        14
u_bank2.u_sram_lo  0 of 32        25
u_bank2.u_sram_hi  0 of 32        24
u_bank3.u_sram_lo  0 of 32        25
u_bank3.u_sram_hi  0 of 32        28
=================  =============  =============

Timing-driven placement buffers the dout1 nets before the SRAM neighbour
step runs, and in the layout of run R09 163 of the 256 dout1 pins reached
their register through two or more buffers or inverters, with the
register left in the hub up to 1528 um away. The SRAM neighbour step now
follows each dout1 net through buffers and inverters to its register and
moves the chain and the register beside the pin, one row further for each
cell. Every bank read data bus then spans 13 to 28 um.

Check
-----

``make bus-plan-check`` reads the top's database of ``BUS_PLAN_STAGE``
(``final`` by default) and fails when it is missing. Each bus is found by
query, from its end pins back through repeaters and logic to its start
registers, or from its start registers forward to the registers of the
unit it feeds. A bus's length may differ from the plan's by the tolerance
below. One line is printed for each bus and check.

=================  =====
Rule               Limit
=================  =====
length tolerance   10 %
=================  =====

==================  =================================================================
Check               Passes when
==================  =================================================================
width               the bits found equal the plan's width
endpoints           every bit runs from a start to an end
length              the longest bit is within the length tolerance of the plan
layers              no wire of the bus lies on a layer that the plan leaves out
feedthrough         no cell of the bus lies in a cluster, no wire goes past its pins
stations            the registers between the ends equal the plan's count
register_distance   every read data register is within the dout1 distance
read_pin_edges      each macro has the read pins of the plan on each edge
hub_tracks          the buses take fewer tracks at the densest cut than their share
==================  =================================================================

A register between the ends counts as a station when a start lies behind
it. The check exits non-zero on any failure and on any input that it cannot
read. Another stage can be tried (``make bus-plan-check
BUS_PLAN_STAGE=place``), but before routing the layer and hub checks fail
for want of wires. ``make bus-plan-measure`` prints the figures of every
bus for these tables, with the slack in the functional mode.

On the routed top of run R21 all 310 checks pass.

``make bus-plan-faults`` writes two faulty copies of the database as DEF
under ``build/bus/faults/`` and expects the check to fail on each:

==============  =========================================================================
Fault           Change
==============  =========================================================================
moved-register  the read data register of bank 1, bit 11, moves 300 um east into the hub
added-station   a register between the dispatch register and op_slot[50] of cluster 3
==============  =========================================================================

On the routed top of run R21 both faults fail as expected, and no other
check fails on them::

  moved-register: FAIL bank1_lo_dout/length: 312 um (u_bank1.u_sram_lo.u_macro/dout1[11] to
    u_xbar.u_read_bank1.data[11]$_DFFE_PP_/D), expected 13 um +/- 10%
  moved-register: FAIL bank1_lo_dout/register_distance: 1 of 32 registers beyond 150 um,
    farthest 312 um (...), expected none
  added-station: FAIL dispatch3/stations: 1 between the ends, expected 0
  bus plan faults: 0 missed

The compact derivative is held to a plan of its own by the same check, with
its own cuts and outlines (Bus plan of the compact derivative).
