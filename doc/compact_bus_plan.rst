Bus plan of the compact derivative
==================================

``emu_top_compact`` carries the long buses of release 1.1 in the T2
arrangement (Compact derivative of the top, T2 in detail). The hub runs
north to south through the middle of the die. The issue unit stands at its
north end between the north SRAM blocks, the crossbar's stations and return
multiplexers in the band between the two cluster columns, and the SRU with
the CSR at its south end between the south SRAM blocks. Every cluster pin
edge faces the band's hub, and every dout1 edge faces the hub of its bank
row. Each bus reaches both of its ends through the hub and the channels,
and none may cross a cluster or an SRAM, since met5 alone passes over them
with too few tracks for any bus.

We measured the figures below with ``make derivative-bus-plan-measure`` on
the final stage of ``make derivative`` (run R39), whose layout is that of
commit 565ca3e. They must be measured again after every new placement of
the derivative.
``make derivative-bus-plan-check`` holds the routed derivative to this
note. It reads every figure that it checks from the tables below whose
first column is headed Bus, Rule or Read pins, so these tables are the only
record of them.

Buses
-----

The derivative keeps the buses of the 1.x top, with the same widths and
ends (Top-level bus plan, Buses). They are listed again here because the
check reads the widths from this note. A bus is one leg of the pipeline between
two units, or between a unit and the pins, and its width counts its bits,
one end pin each. For a bus into an SRAM these are the pins of that macro
alone.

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

As in 1.x, the return tag registers select among the five read data
registers and are not the start of a read data bus.

Store buses
~~~~~~~~~~~

Each macro has a bus of its own on each port, because the outer macro
stands 477 um further from the hub than the inner one. A read port bit
drives the addr1 or csb1 pin of both macros of its bank.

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
that unit behind the logic. The CSR stands beside the SRU at the south end
of the hub, so the SRU status crosses none of the cuts below.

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

Stations
--------

The pipeline is that of 1.x (Top-level bus plan, Stations). Each leg of
the global read takes one of its four cycles, so no leg has room for a
station, and every bus has 0 stations between its ends.

Measured figures
----------------

The figures are those of the 1.x plan, measured the same way:

- Length is the Manhattan distance between the centres of the start and end
  pins of the longest bit.
- Layers are those of the bus's routed wires, a via counted by its upper
  layer. The route stage closes met5 over every macro (Feedthroughs below),
  so a bus's met5 wires lie in the hub or a channel, and the plan admits
  met5 for every bus that the router took there.
- Repeaters are the buffers and inverters on the bus, including the SRAM
  pin drivers and hold buffers.
- Slack is the worst setup slack of a path through the bus at ss_100C_1v60
  in the functional mode, on extracted wires. A cluster is timed with its
  timing view, so the slack of a cluster bus is that of the whole
  register-to-register path.

==============  ===========  =========  ========  =========  ==========
Bus             Length (um)  Layers     Stations  Repeaters  Slack (ns)
==============  ===========  =========  ========  =========  ==========
dispatch0       436          met1-met4  0         36         5.95
dispatch1       870          met1-met5  0         98         5.84
dispatch2       332          met1-met5  0         44         5.55
dispatch3       839          met1-met5  0         94         5.36
read_request0   635          met1-met5  0         23         5.79
read_request1   296          met1-met5  0         12         5.82
read_request2   692          met1-met5  0         19         5.88
read_request3   339          met1-met4  0         12         5.79
write_request0  697          met1-met5  0         98         5.53
write_request1  480          met1-met5  0         89         5.54
write_request2  626          met1-met5  0         45         5.54
write_request3  408          met1-met5  0         36         5.67
read_data0      2372         met1-met5  0         738        3.74
read_data1      2296         met1-met5  0         732        3.70
read_data2      2354         met1-met5  0         742        3.57
read_data3      2283         met1-met5  0         742        3.57
==============  ===========  =========  ========  =========  ==========

==============  ===========  =========  ========  =========  ==========
Bus             Length (um)  Layers     Stations  Repeaters  Slack (ns)
==============  ===========  =========  ========  =========  ==========
bank0_lo_read   2151         met1-met5  0         80         4.69
bank0_hi_read   2628         met1-met5  0         80         4.66
bank1_lo_read   2014         met1-met5  0         73         5.21
bank1_hi_read   2490         met1-met5  0         73         5.29
bank2_lo_read   2271         met1-met5  0         76         4.88
bank2_hi_read   2748         met1-met5  0         77         4.85
bank3_lo_read   1961         met1-met5  0         66         4.80
bank3_hi_read   2437         met1-met5  0         66         4.79
bank0_lo_write  2015         met1-met5  0         282        3.78
bank0_hi_write  2418         met1-met5  0         220        3.67
bank1_lo_write  1794         met1-met5  0         304        4.31
bank1_hi_write  2255         met1-met5  0         267        4.58
bank2_lo_write  2102         met1-met5  0         286        4.64
bank2_hi_write  2258         met1-met5  0         222        4.73
bank3_lo_write  1573         met1-met5  0         280        4.82
bank3_hi_write  2015         met1-met5  0         283        4.89
bank0_lo_dout   14           met1-met4  0         57         2.73
bank0_hi_dout   14           met1-met4  0         64         2.89
bank1_lo_dout   15           met1-met4  0         50         2.81
bank1_hi_dout   15           met1-met4  0         64         2.85
bank2_lo_dout   25           met1-met4  0         64         2.47
bank2_hi_dout   27           met1-met4  0         59         2.82
bank3_lo_dout   26           met1-met4  0         54         2.65
bank3_hi_dout   26           met1-met4  0         64         2.86
==============  ===========  =========  ========  =========  ==========

=============  ===========  =========  ========  =========  ==========
Bus            Length (um)  Layers     Stations  Repeaters  Slack (ns)
=============  ===========  =========  ========  =========  ==========
sru_read_data  344          met1-met5  0         18         6.92
stim_avail     753          met1-met4  0         54         3.52
resp_space     706          met1-met4  0         51         4.12
assignments    610          met1-met4  0         15         2.12
sru_status     950          met1-met5  0         76         5.21
sequencer      1734         met1-met5  0         1212       1.50
dma_in         1696         met1-met5  0         257        1.71
dma_out        1114         met1-met5  0         172        3.15
apb_in         524          met1-met5  0         71         8.24
apb_out        553          met1-met5  0         59         10.01
=============  ===========  =========  ========  =========  ==========

Repeater counts and slacks are recorded for reference and are not checked.
The longest legs run to the SRAMs: the read ports of the outer macros of
banks 2 and 0 (2.75 and 2.63 mm) and the write bus of bank 0's outer macro
(2.42 mm). The read data reach the clusters in 2.28 to 2.37 mm, against 2.8
to 2.9 mm in 1.x. The dispatch buses reach the south clusters in 0.87 mm at
most, since their dispatch pins face the line between the cluster rows
(Turns of the clusters, below). As in 1.x, the least slack is on the port
buses from the sequencer and the DMA neighbour (1.50 and 1.71 ns), which
have only the part of the cycle that their input delays leave.

Legs and budgets
----------------

Every leg stays within its budget. The legs are the longest buses of each
kind from the tables above, beside those of the 1.x top and of trial c at
global route (Compact derivative of the top, Legs and budgets). Trial c had
the stock turns of the clusters; with the south clusters turned, the
dispatch legs are shorter and the write request legs longer. A cluster leg's slack against its
budget is that of the flat timing check on the same database (``make
derivative-flat-timing``, its BUDGET lines and port table), which counts
the top's part of the path from the mean clock arrival at the cluster's
registers. For the other legs the constraints or the SRAM's timing view
carry the budget, so their slack is that of the tables above.

======================  ===================================  ========  ============  ===========  ================================================
Leg                     Budget                               1.x (um)  Trial c (um)  Routed (um)  Slack against the budget (ns)
======================  ===================================  ========  ============  ===========  ================================================
read data to gr_data    4.5 ns, cluster port budgets         2887      2367          2372         0.387 (leg 4.113 ns, u_cluster0 gr_data[61])
dispatch to op_slot     6.0 ns input budget                  2834      1348          870          2.436 (leg 3.564 ns, u_cluster3 op_valid)
read requests           7.0 ns output budget                 1589      700           692          4.431 (leg 2.569 ns, u_cluster0 gr_req_addr[9])
write requests          7.0 ns output budget                 1536      600           697          4.456 (leg 2.544 ns, u_cluster0 gw_data[20])
stations to SRAM din0   one cycle (9.6 ns)                   2974      2315          2418         3.67 (bank0_hi_write)
stations to SRAM addr1  one cycle (9.6 ns)                   2710      2666          2748         4.66 (bank0_hi_read)
sequencer ports         9.6 - 4.3 ns                         1674      1895          1734         1.50
DMA ports               9.6 - 3.8 ns in, 9.6 - 4.3 ns out    2588      1747          1696         1.71 in, 3.15 out
APB ports               20 - 8.0 ns each way                 741       558           553          8.24 in, 10.01 out
======================  ===================================  ========  ============  ===========  ================================================

The bank read data (half a cycle from the falling edge) and the SRU's lines
(one cycle) keep 2.47 ns and 2.12 ns at least. The read data remain the
tightest cluster leg, with 0.387 ns of their 4.5 ns to spare.

Feedthroughs
------------

No cell of a bus may lie in a cluster or SRAM outline, and no wire of a bus
may reach further into one than the macro's own pins. The route stage
keeps them out (``close_met5_over_macros`` and ``close_macro_cores`` in
``flow/emu_top_compact/derivative.tcl``). Before global route it closes
met5, the one layer that the macros leave free, over each macro's outline,
and met1 to met4 over its core inside the depth of its deepest signal pin.
The power grid's straps, laid before, stay. On the routed derivative no
cell and no wire of a bus lies in a macro, and every feedthrough item of
the check passes (R36, and R39 with the south clusters turned).

Without the closure (run R35) the router took met5 over the macros for 21
buses:

==========================  ===============  ==============================================================
Buses                       Wires past pins  Where
==========================  ===============  ==============================================================
read_data0 to read_data3    60 (the same)    over the inner SRAMs, from the outer SRAMs' read data
                                             registers in the column gaps to the hub
bank read ports, 8 buses    6 each           over the SRAMs of their bank, the same 6 for both macros
bank write ports, 8 buses   3 to 24          over the SRAMs of their bank, and 8 wires of the outer SRAMs'
                                             write buses over all four clusters to the die-edge channels
apb_out                     1                over the outer SRAM of bank 1
==========================  ===============  ==============================================================

With met5 closed alone, one wire of bank2_hi_write still ran on met3 the
width of a cluster along the line between the cluster rows, 0.9 um inside
the cluster's outline, where the cluster's abstract leaves met3 free
between its cells and its edge. Closing the cores moved it out.

The closed layers lengthen some wires to the outer SRAMs, which now go
round the south row. The address nets of bank 1's addr1[8] then broke the
sign-off slew limit (1.749 and 1.694 ns against 1.5 ns at ss_100C_1v60,
R35), so the ECO stage repairs slew and load on the extracted wires with a
10% margin (``repair_routed_design``). It inserted 5 buffers in 4 nets and
sized 4 cells in R36; on the layout of R39 it found 2 slew and 1
capacitance violations within the margin, inserted 2 buffers in 2 nets and
sized 1 cell.

Hub cuts
--------

The global router leaves 2.137 tracks a micron on met2 and met4 in the hub,
and the through wires may take three quarters of them (Compact derivative
of the top, Tracks). The hub is cut in three places, each between the
facing edges of the macros beside it and over their height:

- the band, between the cluster columns (x 886.28 to 1468.92 um), over the
  height of the clusters (y 796.50 to 1789.14 um);
- the north bank row, between the inner SRAMs of banks 0 and 2 (x 957.04
  to 1398.40 um), over the height of the row;
- the south bank row, between the inner SRAMs of banks 1 and 3, over its
  height.

==============================  ======  ======================
Rule                            Limit   Derivation
==============================  ======  ======================
band through share              934     0.75 x 2.137 x 582.64
north bank row through share    707     0.75 x 2.137 x 441.36
south bank row through share    707     0.75 x 2.137 x 441.36
==============================  ======  ======================

We cut each part every micron and count the met2 and met4 wires of the
plan's buses that cross the cut. At the densest cut of each part:

================  ==========  ======  =====  =========  ==============
Cut               y (um)      Buses   Share  All nets   All nets at y
================  ==========  ======  =====  =========  ==============
band              1295.0      881     934    1204       1735.0
north bank row    1852.5      511     707    579        1852.5
south bank row    603.9       314     707    827        706.9
================  ==========  ======  =====  =========  ==============

Every cut is within its share. The north row's cut lies at the row's south
edge, where the sequencer's bundle (385 tracks) and the north banks' read
data and read ports (109) leave the row for the band. In the band the buses
take 881 tracks at y 1295.0 um, 2.2 um above the line between the cluster
rows (y 1292.82 um), 53 under the share. All nets take at most 1204 tracks
of the band, at y 1735.0 um beside the issue unit, within the 1245 that the
router's adjustments leave, and the route has no violation.

Turns of the clusters
~~~~~~~~~~~~~~~~~~~~~

Unturned, a cluster has its request pins (gw_*, gr_req_*) at the south end
of its pin edge, its read data pins in the middle and its dispatch pins
(op_*) at the north end. Up to run R36 the clusters stood at the stock
turns (R0, MX, MY, R180), which mirror the south clusters, so the request
pins of all four clusters stood beside the line between the cluster rows.
The placer spread the stations across the line: in R35, all 40 return tag
registers, the 44 read address registers of the stations and 36 and 62 of
the 76 write station registers of clusters 0 and 2 stood below it. The
requests of the northern clusters then crossed it (124 of the 133 request
tracks), and so did the write data for the north banks (bank ports 362, of
which bank0_lo_write took 149), and the buses took 952 tracks, 18 over the
share (R36).

The derivative turns its south clusters unmirrored (R0 and MY,
``cluster_orientations`` in ``flow/emu_top_compact/derivative.tcl``):
their request pins face the south bank row and their dispatch pins the
line. The columns headed R35 and R36 are the stock turns, without and with
the closure of the macros; R39 is the derivative:

====================================  ========  ===  ===  ===
Buses at the cut                      Estimate  R35  R36  R39
====================================  ========  ===  ===  ===
dispatch to the clusters              204       66   66   83
requests and bank ports               352       494  491  355
read data to the clusters             256       291  278  328
SRU read data                         64        1    1    0
SRU lines to the issue unit           18        4    4    12
sequencer and DMA ports                         112  112  103
total                                 894       968  952  881
====================================  ========  ===  ===  ===

The estimate (Compact derivative of the top, Cuts) holds every station and
return multiplexer on its own cluster's side of the line. In R39 the south
clusters' requests do not cross the line. The north clusters' requests do
(write_request0 76 tracks, write_request2 39, read requests 23), and so do
the north banks' ports (write 192, read 25): 355 tracks, 3 over the
estimate. The read data take 328 tracks, the estimate's 320 with the SRU's
data, and the dispatch buses with the sequencer's wires 186, under the
estimate's 204, since the issue unit reaches the line with part of its
input registers.

The floorplan's band bounds (review row C-1), which hold cells to their
halves of the band by region, stay off in
``flow/emu_top_compact/derivative.tcl``. Six forms of them were tried at
global route at the stock turns, and each widened the band's cut (runs R34
and R36). With all four clusters turned (trial ``all_turned``, run R39),
the north clusters' dispatch pins face the line as well, the dispatch buses
of all four clusters run through the north half of the band, and global
route took 1,092 tracks there, against 878 for the derivative.

SRAM read pins off the dout1 edge
---------------------------------

Turned a quarter, each SRAM keeps seven of its ten read port pins off the
dout1 edge (Design review, DR-5). In the derivative the port 1 controls
(csb1, addr1[6:2]) face the die edge beside their row, north for banks 0
and 2 and south for banks 1 and 3. A row of this table with macros named
holds for those macros alone:

================  ==========  ====================
Read pins         Edge        Macros
================  ==========  ====================
addr1[1:0]        dout1 edge  u_bank*
addr1[8:7]        write edge  u_bank*
csb1, addr1[6:2]  north edge  u_bank0.*, u_bank2.*
csb1, addr1[6:2]  south edge  u_bank1.*, u_bank3.*
================  ==========  ====================

Read data registers
-------------------

The read data register bit that loads each dout1 pin must stand beside it
(Design review, DR-10):

=======================  ======
Rule                     Limit
=======================  ======
dout1 register distance  150 um
=======================  ======

It does for every macro of the routed derivative:

=================  =============  =============
Macro              Beyond 150 um  Farthest (um)
=================  =============  =============
u_bank0.u_sram_lo  0 of 32        14
u_bank0.u_sram_hi  0 of 32        14
u_bank1.u_sram_lo  0 of 32        15
u_bank1.u_sram_hi  0 of 32        15
u_bank2.u_sram_lo  0 of 32        24
u_bank2.u_sram_hi  0 of 32        31
u_bank3.u_sram_lo  0 of 32        25
u_bank3.u_sram_hi  0 of 32        25
=================  =============  =============

Check
-----

The derivative runs the 1.x top's check (Top-level bus plan, Check) with
settings of its own, which ``scripts/compact.mk`` passes to
``scripts/bus.mk``:

=====================  ============================================================================
Setting                Derivative
=====================  ============================================================================
``BUS_PLAN_DOC``       ``doc/compact_bus_plan.rst``
``BUS_PLAN_CUTS``      ``band=u_cluster[01]/u_cluster[23]``, ``north_bank_row=u_bank0.*/u_bank2.*``,
                       ``south_bank_row=u_bank1.*/u_bank3.*``
``BUS_PLAN_OUTLINES``  ``clusters srams``
=====================  ============================================================================

A cut named NAME has its share in the rule "NAME through share", with
spaces for underscores, and its check is ``NAME_tracks``. The 1.x top has
one cut, ``hub``, between the inner SRAMs of both rows, and holds its buses
off the clusters alone.

=================  =====
Rule               Limit
=================  =====
length tolerance   10 %
=================  =====

``make derivative-bus-plan-check`` reads the final database in
``build/derivative`` and prints one line for each bus and check. On the
routed derivative of R39 all 312 checks pass; the band's line reads::

  PASS band_tracks: 881 tracks of met2 and met4 taken by the buses across the 582.64 um hub
    at y 1295.0 um (met2 528, met3 5, met4 353), all nets 1204 at y 1735.0 um

At the stock turns of the clusters (R36) it failed on this line alone, with
952 tracks at y 1297.0 um.

``make derivative-bus-plan-measure`` prints the figures of every bus for
these tables, and one line for each cut. ``make derivative-bus-plan-faults``
runs the 1.x top's two faults on the derivative's database and reads a bad
copy of this note, which ``tests/cases/faults/compact_bus_plan.sed``
writes:

================  ========================================================================  =======================================
Fault             Change                                                                    Fails
================  ========================================================================  =======================================
moved-register    the read data register of bank 1, bit 11, moves 300 um east into the hub  bank1_lo_dout/length, register_distance
added-station     a register between the dispatch register and op_slot[50] of cluster 3     dispatch3/stations
compact_bus_plan  the 1.x length of read_data1 (2887 um), dispatch3 without met5 and a      read_data1/length, dispatch3/layers,
                  north bank row share of 500                                               north_bank_row_tracks
================  ========================================================================  =======================================

Each fault must fail the checks named for it and no other check that passes
on the database and this note. On the routed derivative (R39) all three
fail as expected and no other check fails on them.
