Urbana-EMU specification
========================

Urbana-EMU is the evaluation core of a 64-vector gate-level fault and
regression emulator. The host compiles a levelized netlist into decoded gate
operations, and a sequencer streams them to the core as 384-bit operation
bundles. A net word is 64 bits wide and holds the value of one net for 64 test
vectors, one vector per lane. Four evaluation clusters apply the operations, a
store of eight SRAM macros holds global nets and flop state, and a
stimulus/response unit (SRU) exchanges words with the DMA neighbor. The core is
built in sky130hd at 104 MHz (9.6 ns).

This document is the specification. The port and register tables are in
``interface.rst``, which also lists every case in which two requests meet on
one address or resource. The review findings and the tests that cover them are
in ``design_review.rst``.

Levels and units
----------------

We harden one cluster partition, ``emu_cluster``, and place it four times in
the top level, ``emu_top``.

=======  ========================  ===========  ===================================================================
Level    Instance                  Module       Content
=======  ========================  ===========  ===================================================================
emu_top  u_issue                   emu_issue    input buffer, hazard checks, launch delays, dispatch
emu_top  u_xbar                    emu_xbar     request stations, bank and SRU multiplexers, read data registers
emu_top  u_bank0 to u_bank3        emu_bank     two ``emu_sram`` wrappers of sky130_sram_2kbyte_1rw1r_32x512_8
emu_top  u_sru                     emu_sru      stimulus FIFO, input and expected queues, response FIFO, fail flags
emu_top  u_csr                     emu_csr      APB3 slave on ``pclk`` and its handshake to the core registers
emu_top  u_cluster0 to u_cluster3  emu_cluster  one evaluation cluster each
=======  ========================  ===========  ===================================================================

Inside ``emu_cluster`` (flat after synthesis) are the op register, the local
net-word file ``emu_netfile``, the operand registers, two ``emu_eval``
evaluators and the lane-mask and force registers. SRAMs, clock gates and
synchronizers stand behind ``emu_sram``, ``emu_clock_gate``, ``emu_sync`` and
``emu_reset_sync``.

Operations
----------

Bundle and slot format
~~~~~~~~~~~~~~~~~~~~~~

Slot i of a bundle (bits 96i+95 to 96i) goes to cluster i. A slot holds two
gate operations, one global read and one global write.

=============  ===================  ====================================================
Field          Slot bits            Meaning
=============  ===================  ====================================================
op0_tt         7:0                  truth table of op0
op0_a, _b, _c  13:8, 19:14, 25:20   operand entries of op0
op0_dst        31:26                entry written by op0
op0_force      32                   apply F0 and F1 to op0's result
op1_tt         40:33                truth table of op1
op1_a, _b, _c  46:41, 52:47, 58:53  operand entries of op1
op1_dst        64:59                entry written by op1
op1_force      65                   apply F0 and F1 to op1's result
masked         66                   lanes off in the lane mask take operand c (both ops)
gr_addr        77:67                global read address
gr_dst         83:78                destination of the global read
gw_valid       84                   write op1's result to the store
gw_addr        95:85                global write address
=============  ===================  ====================================================

An entry index is 6 bits. Entries 0 to LOCAL_DEPTH-1 are the local net-word
file. An operand entry of LOCAL_DEPTH or more reads as an all-zero word. An op
destination of LOCAL_DEPTH or more writes nothing, and 63 is the usual "no
destination". For gr_dst the codes are:

==================  ===================================================================
gr_dst              Effect
==================  ===================================================================
0 to LOCAL_DEPTH-1  the word is written to that entry
LOCAL_DEPTH to 59   the read is made (with any SRU side effect) and the word is dropped
60                  the word is written to the lane mask register M
61                  the word is written to the force-low register F0
62                  the word is written to the force-high register F1
63                  no read
==================  ===================================================================

LOCAL_DEPTH is a parameter of ``emu_cluster`` (12 to 40), set to 37 at the
first synthesis to bring the cluster nearest its planned 22,700 cells (see
Budgets). The issue unit
does not know it and treats every gr_dst below 60 as an entry. The file has
no reset, so an entry is undefined after a core reset until it is written. A slot
with op0_dst, op1_dst and gr_dst at 63 and gw_valid at 0 does nothing, but it
still counts as a dispatched bundle.

Gate evaluation
~~~~~~~~~~~~~~~

Each lane of an operation is evaluated alone. With a, b and c the lane's
operand bits, the result goes through three steps:

1. ``r = tt[{a,b,c}]``, so a is the most significant index bit.
2. With force set, ``r = (r & ~F0) | F1``.
3. With masked set, ``r = M ? r : c``, lane by lane.

An emulated flop commits as a masked operation whose operand c is the flop's
old state. Lanes that are off in M keep the old state, and the merged word can
also go to the store.

Bundle order
~~~~~~~~~~~~

The core behaves as if bundles ran one at a time, in order of acceptance.
Within one bundle:

- every operand and every global read sees the state from before the bundle;
- op1's write to the file comes after op0's, so op1 wins on a shared
  destination;
- a global read fills its destination after the bundle's operations, so the
  fill wins over an op destination of the same bundle;
- reads of the store and SRU come before its writes, so a read of an address
  that the same bundle writes returns the old word;
- two clusters that write one address leave the higher cluster's word;
- SRU reads are served in cluster order, then SRU writes in cluster order, so
  input words, compares and response words are used in that order.

The store
~~~~~~~~~

The global address space has 2048 words and bank = addr[10:9]. Addresses
0x7F8 to 0x7FF select the SRU window instead of memory, so the store holds
2040 words and bank 3 holds 504. A bank is two 512x32 macros at addr[8:0], the
low word (bits 31:0) in the inner macro and the high word in the outer one.
Port 0 of each macro only writes and port 1 only reads.

A core reset leaves the contents of the store undefined. The core reset is
asserted asynchronously, and a write station that clears in the SRAM's setup
window can write any word. A program must write a word after a core reset
before it reads it.

SRU window
~~~~~~~~~~

=======  =======================================================================  =============================================
Address  Read returns                                                             Write does
=======  =======================================================================  =============================================
0x7FF    the next input word                                                      compares the word with the next expected word
0x7FE    the active lanes, EN & ~FAIL                                             pushes the word to the response FIFO
0x7FD    the fail flags FAIL                                                      clears FAIL where the word has ones
0x7FC    the lane enables EN                                                      loads EN
0x7FB    the compare count, zero-extended loads the compare count from bits 31:0
0x7FA    zero                                                                     nothing
0x7F9    zero                                                                     nothing
0x7F8    zero                                                                     nothing
=======  =======================================================================  =============================================

A compare sets ``FAIL |= (word ^ expected) & EN``, so only active lanes can
fail. The compare count is 32 bits and counts every compare. FAIL resets to
zero, EN to all ones and the count to zero.

Stimulus and response
~~~~~~~~~~~~~~~~~~~~~

Input and expected words arrive on one stimulus stream from the DMA neighbor,
in the order in which the program uses them. The stimulus FIFO holds 16 words.
When the issue unit dispatches a bundle it assigns the next unassigned words
of the FIFO in stream order, first to the bundle's reads of 0x7FF in cluster
order and then to its writes of 0x7FF in cluster order. A word assigned to a
read goes to the input queue, one assigned to a compare to the expected queue,
and each queue is consumed in order. A word leaves the FIFO when it has been
used. The stream carries no kind bit, and since a bundle is dispatched only
when all its words are in the FIFO, it cannot deadlock against the holds.
dma_stim_ready is high in a cycle when fewer than 16 words are held after the
edge that starts it. A word is held from the edge that takes it until the edge
that starts cycle 5+dr of its read or 7+dw of its compare.

The response FIFO holds 8 words, counting the output register that drives
dma_resp_data. A write of 0x7FE pushes one word. The issue unit reserves space
for each push when it dispatches the bundle, so a push never finds the FIFO
full. A word pushed into an empty response FIFO is offered on dma_resp_valid in
cycle 7+dw of its bundle.

The DMA ports use a valid/ready handshake: a word moves in a cycle in which
both valid and ready are high at the rising edge of ``clk``. dma_stim_ready and
dma_resp_valid come straight from registers.

Pipeline
--------

Nothing downstream of dispatch stalls. The issue unit resolves every hazard
before a bundle leaves it, and every later stage has a fixed latency. Cycle n
of a bundle is the cycle that begins n-1 rising edges after the edge at which
the port accepted it, so the bundle sits in the input register in cycle 1.

=====  ==========================================  =============================  =====================
Cycle  Bundle and operations                       Global read                    Global write
=====  ==========================================  =============================  =====================
1      input register (u_issue)
2      dispatch register, after the hazard checks
3      cluster op register                         cluster address register
4      operand registers, with bypass; evaluate    station in u_xbar
5      results written to the local file           SRAM or SRU takes the address  cluster data register
6                                                  read data register             station in u_xbar
7                                                  operand registers of the       SRAM or SRU write
                                                   bundle three behind, and the
                                                   fill register (or M, F0, F1)
8                                                  fill written to the file
=====  ==========================================  =============================  =====================

The SRAM gives read data after the falling edge of cycle 5, so the read data
register beside the macro has half a cycle. The returning word is not
registered at the cluster edge. It feeds the operand bypass and the fill
register straight away, and the cluster port budget gives it 4.5 ns.

Fixed latencies
~~~~~~~~~~~~~~~

- A bundle that is not held is in all four op registers in its cycle 3, in the
  same cycle in all clusters. The path has three registers: input, dispatch
  and op register.
- A global read takes 4 cycles from the cluster address register to the
  operand registers: address register in cycle 3+k, operand register of the
  bundle dispatched 3+k cycles later in cycle 7+k, where k is the read's launch
  delay. Without conflicts k is 0.

Launch delays
~~~~~~~~~~~~~

A target is one of the four banks or the SRU. Each target takes one read and
one write a cycle. Where a bundle's reads meet on a target, or its writes do,
the later ones in cluster order are launched late from their clusters. The
issue unit computes each delay when it dispatches the bundle:

- read delay dr of cluster i: the number of lower clusters whose read has the
  same target (0 to 3);
- base = max(0, max(dr) - 1) over the bundle's reads, so that every write
  reaches its target after the bundle's last read;
- write delay dw of cluster i: base plus the number of lower clusters whose
  write has the same target (0 to 5).

A slot without a read has dr = 0 and one without a write has dw = 0, and
neither counts towards the maxima. The slot travels to cluster i with
op_delay[1:0] = dr and op_delay[4:2] = dw.
A read with delay k reaches its target in cycle 5+k and a write with delay k in
cycle 7+k. The issue unit then sends E = max(max(dr), max(dw)) empty cycles
behind the bundle, so no request of a later bundle reaches a target in the
same cycle as one of this bundle's, or ahead of it.

Hold rules
~~~~~~~~~~

The bundle in the input register is held while any of these is true. In a
held cycle op_valid is low at every cluster, which then ignores the slot
lines, so the cycle carries no operation. "Dispatch cycle" t is the
cycle in which a bundle is in the dispatch register.

1. Store order. A read of address A in a bundle dispatched in t' is held
   while a write of A from a bundle dispatched in t with write delay dw is in
   flight and t' <= t + 2 + dw. Reads of 0x7F8 to 0x7FE treat every write of
   0x7F8 to 0x7FF as a write of their address, so the active lanes and fail
   flags wait for compares in flight. Without late launches this holds a read
   in the two bundles after the write.
2. Fill order. A global read of cluster i with gr_dst e below 60 and delay
   k, dispatched in t, holds any later bundle dispatched in t' <= t + 2 + k
   whose slot i names e as an operand of an active operation or as the
   destination of one. A read into M (60) holds slots of cluster i with masked
   set and an active operation, and a read into F0 or F1 (61, 62) holds slots
   of cluster i with an active forced operation, in the same window. An
   operation is active when its destination is not 63, and op1 also when
   gw_valid is set.
3. Stimulus. The FIFO holds fewer unassigned words than the bundle's reads
   and writes of 0x7FF together.
4. Response. The response FIFO's free space, less the pushes already
   reserved, is smaller than the bundle's writes of 0x7FE.
5. Empty cycles are still owed to an earlier bundle.

A bundle uses at most eight stimulus words and four response pushes, which
fit the 16-word stimulus FIFO and the 8-word response FIFO, so rules 3 and 4
can always be met once the DMA delivers and drains.

Operands and destinations of entries that a bundle's own read fills are not
hazards, because the fill comes after the bundle's operations. A held cycle is
counted by the hold counter, and a hold for rule 3 sets the sticky
waiting-for-stimulus bit. From release 1.1 a held cycle in which rule 5
applies is also counted by the conflict counter (CONFLICTS), whether or not
another rule holds the bundle in the same cycle. The host's compiler reads it
to see how many cycles a program loses to the launch delays of target
conflicts.

Peak condition
~~~~~~~~~~~~~~

The peak rate is one bundle a cycle, eight operations of 64 lanes (512 lane
evaluations a cycle), while all of these hold:

- a bundle's reads use distinct targets, and so do its writes;
- no read of an address comes within two bundles after a write of it, and no
  read of 0x7F8 to 0x7FE within two bundles after a write of the SRU window;
- no cluster uses a fill within two bundles after the read that makes it;
- a bundle uses at most one stimulus word, and the DMA keeps up;
- the response FIFO drains at least as fast as it fills.

The throughput run of the testbench keeps this condition and prints
``FIGURE gate_evals_per_cycle``.

Local net-word file and bypass
------------------------------

The file holds LOCAL_DEPTH words of 64 bits in flops, with six read ports
(op0 and op1, a, b and c) and three write ports (op0 result, op1 result and the
fill register). Each row has its own clock gate, enabled when any write port
names it. When several ports write one row in a cycle, op1's result wins over
op0's, and both win over the fill. The fill register belongs to a bundle at
least three older than the results written with it, so the younger result must
stay.

The operand registers of a bundle load in its cycle 4. For each operand the
newest of these sources wins:

1. op1's result, then op0's result, of the bundle one ahead (evaluated in the
   same cycle);
2. the word returning on gr_data for a read of the bundle three ahead (or 3+k
   ahead with a delay k);
3. the fill register, which holds the word returned one cycle before until it
   is written to the file;
4. the file.

The lane mask M and the force registers F0 and F1 are written straight from
gr_data in the cycle the word returns, and are not bypassed. A core reset
sets M to all ones and F0 and F1 to zero. An operation uses
the values they hold in its cycle 4. Hold rule 2 keeps every use of them out
of the window in which they are still in flight.

Clocks, resets and modes
------------------------

=====  ====  ======  =====  ===========================================================
Clock  Port  func    shift  Domain
=====  ====  ======  =====  ===========================================================
clk    clk   9.6 ns  40 ns  issue, crossbar, banks, SRU, core side of the CSR, clusters
pclk   pclk  20 ns   40 ns  APB slave
=====  ====  ======  =====  ===========================================================

The clocks are asynchronous. The only crossings are the CSR handshake and the
reset synchronizers. The handshake needs a ``pclk`` period longer than 1.5
``clk`` periods, which 20 ns and 9.6 ns meet.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through its own two-stage synchronizer.

- A core reset empties the input buffer, the pipeline, the FIFOs and queues,
  clears FAIL, the counters and the sticky bit, sets EN to all ones, and makes
  the store undefined. seq_op_ready, dma_stim_ready and dma_resp_valid are low
  while the core is in reset and in the first cycle after it, so no core port
  takes a transfer while the logic behind it is in reset. The APB side keeps
  working (``interface.rst``, APB registers).
- An APB reset returns the APB slave and its side of the handshake to idle
  while the core keeps running. ``interface.rst`` (Where requests meet) gives
  the outcome of an APB access that either reset meets.

The modes are ``func`` and ``shift``. Every flop is a scan flop. Chains stay in
one clock domain. Each cluster has four chains, and the top joins chain i of
cluster c into top chain 4c+i with a segment of the top's own ``clk`` flops in
front of it. Top chain 16 holds the ``pclk`` flops. With ``scan_mode`` high the
reset synchronizers pass the raw reset pin, which the tester holds inactive
while shifting, so chain data never reaches a reset. Clock gates are
sky130_fd_sc_hd__sdlclkp with the test enable on ``scan_en``. The shift
constraints set ``scan_en`` and ``scan_mode`` to 1 by case analysis and the
functional ones set both to 0.

Floorplan
---------

The data flow runs north to south along a central hub. Bundles enter at the
north end, the crossbar sits in the middle beside the banks, and the SRU at
the south end beside the DMA pins. Cluster 0 is north-west (R0), cluster 1
south-west (MX), cluster 2 north-east (MY) and cluster 3 south-east (R180), so
every cluster's pin edge faces the hub with one abstract. The SRAM blocks sit
between the cluster rows: the west block MXR90 and the east block R90, so that
the dout1 edge of every macro faces the hub. Each row of macros is one bank,
the low word in the inner macro.

The sizes are derived in the flow's floorplan scripts from the first
synthesis and are recorded with the run that set them in ``runs/``.

Budgets
-------

===============  ========================================================  ====================================
Item             Budget                                                    Where it is checked
===============  ========================================================  ====================================
Setup            9.6 ns at ss_100C_1v60, 5% OCV, 0.3 ns uncertainty        sign-off at both levels, flat timing
Hold             50 ps uncertainty at ff_n40C_1v95                         sign-off, flat timing
Clock insertion  6.0 ns pin to every flop and SRAM clock pin, both levels  own script
Clock skew       0.8 ns across both levels                                 own script
IR drop          3% a rail: 1.5% cluster, 1.5% top, 6 mW per SRAM          sign-off at both levels
Cells            22,700 a cluster, 17,000 at the top                       sign-off size, own count
Latency          3 cycles port to op registers, 4 cycles global read       testbench assertions
Throughput       512 lane evaluations a cycle at peak                      workload run
===============  ========================================================  ====================================

The top's IR share covers the current that its straps carry to the clusters.
Sign-off adds each cluster's own power, from the cluster run, to each of its
four instances at the top.

Cell count and LOCAL_DEPTH
~~~~~~~~~~~~~~~~~~~~~~~~~~

The file depth moves the cluster's size most and the conflict rate, but not
the peak rate. The first full-size synthesis of the cluster at the slow
corner, with every register kept, gave these counts:

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
Depth  24      28      32      34      36      37      38      39      40
Cells  15,888  18,172  20,101  21,136  22,197  22,786  22,794  23,702  23,620
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======

Depth 37 comes nearest 22,700 (86 cells over), so LOCAL_DEPTH is 37. The top
level's own logic came to about 12,300 cells in the same synthesis, against
the estimate of 17,000. The record of these runs is in ``runs/``.

The estimate of 17,000 was one figure for the whole top, with no share per
unit, so every unit of the top came in under it together. The corrected plan
is the count of the synthesis that the layouts of runs R21 to R23 start
from, 12,355 cells. Only registers and clock gates keep their unit's name
after synthesis, so each other cell is counted to the unit whose registers,
SRAM pins or ports it feeds:

========================  ======  =========  =====
Unit                      Cells   Registers  Share
========================  ======  =========  =====
stimulus/response unit    5,567   1,927      45.1%
issue unit                3,746   1,374      30.3%
crossbar                  2,316   717        18.7%
APB register slave        683     184        5.5%
reset synchronizers       4       4          0.0%
feeding several units     39      0          0.3%
========================  ======  =========  =====

The SRU keeps its words in flops behind clock gates, which need no hold
multiplexer in front of each flop. Nothing was added to reach the estimate.

Cluster port budgets
~~~~~~~~~~~~~~~~~~~~

The cluster's data ports are registered at its edge, except gr_data, which
feeds the operand bypass. Inputs get 6.0 ns (gr_data 4.5 ns) and outputs
7.0 ns of the 9.6 ns cycle, counted from the mean clock arrival. That leaves
the top about 6.5 ns for a register-to-port or port-to-register leg of up to
2.4 mm of wire, and 4.5 ns from a read data register to a cluster's gr_data
pin.

Each budget is a share of the cycle on either side of one boundary:

- Time counts from the cluster's mean clock arrival, the midpoint of the
  early and late arrival at each of its registers' clock pins, averaged
  over its registers, at the corner being timed.
- At an input the boundary is the input of the cell behind the port. The
  flow buffers every cluster input at its pin, so the wire between adds
  less than 0.01 ns. The top's share holds its last repeater, the wire to
  the pin and the edge that the repeater gives. The cluster's share starts
  at that cell, driven as a buf_2 drives the pin.
- At an output the boundary is the output of the cell that drives the
  port. The cluster's share ends there and the top's runs to the next
  clock edge at its register.
- A budget holds at every port of its group. The top must meet it at each
  port whatever the cluster needs at that port, and the reverse.

The levels time the boundary as follows:

=====================  ==================================================================
Where                  How
=====================  ==================================================================
cluster constraints    ``set_input_delay`` and ``set_output_delay`` against a reference
                       register, the one whose midpoint lies nearest the mean. Setup checks
                       take its late arrival, 0.10 ns after the mean at ss_100C_1v60, so
                       the cluster allows itself 0.10 ns less than its share. Inputs are
                       driven by buf_2 and outputs load 10 fF.
cluster sign-off       the same budgets against the mean, with buf_2 and 10 fF
top's layout           a budget copy of the cluster's timing view, read by routing and the
                       final stage, in which each gr_data input's setup makes data due at
                       the cluster's clock pin arrival plus the view's mean register
                       latency plus 4.5 ns
flat check             ``BUDGET`` lines, from the mean arrival at the cluster's registers
                       in the flat session to the latest arrival at the cells behind the
                       pin, or from the cell that drives an output to the next edge
=====================  ==================================================================

Across the boundary three small items fall on the cluster's side. The top's
last repeaters give edges of 0.22 to 0.27 ns where a buf_2 gives 0.05 ns,
which costs the cell behind the pin 0.10 to 0.13 ns. In flat timing the
capture clock's early derate covers the top's tree as well, 0.12 to 0.13 ns
more than the cluster alone sees. Flat timing gives back 0.09 to 0.17 ns of
common clock path, which the cluster alone cannot count. On the layouts of
run R20 these items and the reference register's 0.10 ns left every flat
path within 2 ps of the sum of the two shares. The cluster's tightest
gr_data port (gr_data[52]) needs 4.35 ns of its 5.1 ns, so its 0.75 ns of
margin covers the edge-rate item. The top's layout aims at its share from
the cluster clock pin's early arrival plus the view's latency, which lies
0.06 to 0.15 ns before the mean that the flat check counts from on its two
worst legs (run R21), and keeps that as its own margin.
