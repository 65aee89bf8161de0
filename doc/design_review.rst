Design review
=============

The plan was reviewed against the requirements before design work began, and
again later by reading the plan alone. Each finding below has a concrete
failing case. The table gives the fix that went into the specification or the
layout, and the test or run that covers it. Bench runs are named by their
plusargs (``test=...``), layout runs by their make target.

First review
------------

=====  ========  =============================================================  =============================================================  =================================================
ID     Severity  Failing case                                                   Fix                                                            Covered by
=====  ========  =============================================================  =============================================================  =================================================
DR-1   medium    A write of 0x010 in bundle N and a read of it in N+1 use       The peak condition lists distinct targets, no read within two  ``test=workload`` prints FIGURE
                 distinct targets, yet the read is held. A fill used in the     bundles of its write, no fill used within two bundles and at   gate_evals_per_cycle (goal 512); ``test=hazards``
                 next bundle holds it too, and two stimulus words a bundle      most one stimulus word a bundle (specification, Peak           checks held bundles against the model
                 exceed the one-word stream.                                    condition).
DR-2   medium    A read's word reached a port register in cycle 7, but the      The returning word is not registered at the cluster edge. It   ``test=bypass`` (reader three bundles behind);
                 operand registers could take it only from the file, two        feeds the operand bypass and the fill register, so the bundle  latency assertions in the RTL
                 cycles later.                                                  three behind takes it in cycle 7.
DR-3   medium    With a kind bit and two FIFOs, a stream of all inputs first    One stimulus FIFO without a kind bit, in order of use. The     ``make model`` (deadlock); ``test=dma_stall``;
                 fills one FIFO and blocks the word that a held bundle needs.   issue unit assigns each word at dispatch. STATUS[1] shows the  ``test=apb`` reads STATUS[1]
                                                                                wait.
DR-4   high      A bundle split into parts changes which word a read returns    A bundle is dispatched whole. Requests that meet on a target   ``make model`` (data, order); ``test=conflict``;
                 and breaks same-cycle arrival at the op registers.             are launched late in cluster order, writes wait for the        assertion that all op registers load together
                                                                                bundle's reads, and empty cycles follow.
DR-5   low       R90 turns the west block's dout1 edge away from the hub, and   West block MXR90, east block R90. The stray read pins are      floorplan check (orientation, pin sides); bus
                 some read pins lie on other edges in every orientation.        routed with the write bus.                                     plan check on the routed top
DR-6   high      Shifting through a reset synchronizer or a registered          The synchronizers pass the raw pin in scan mode, cluster       scan shift simulation at both levels
                 cluster reset clears the core in mid-shift.                    resets and scan controls are not registered, and the shift
                                                                                constraints hold scan_en and scan_mode at 1.
DR-7   medium    A model of two clusters and two banks has no SRU, FIFO or      The model holds two clusters, one bank of two addresses and    ``make model``
                 stream, so DR-3 is outside its state space.                    the SRU with one-word FIFOs fed by the single stream.
DR-8   low       The store was said to hold 2048 words.                         2040 words, with 0x7F8 to 0x7FF in the SRU window, all         ``test=sru_window``
                                                                                defined.
DR-9   high      About 800 wires cross the cut between the bank rows, more      Hub widened to 400 um; global route later set it at 680 um     top global route without overflow; bus plan
                 than a 300 um hub carries.                                     (L-1).                                                         track count at the cut
DR-10  medium    An outer macro's dout1 runs up to 400 um, 50 to 67 fF against  Cell strips in the column gaps, with a read data register or   sign-off electrical at the top
                 a 27.6 fF limit.                                               buffer within about 150 um of each dout1 pin.
DR-11  medium    The SRAM's 0.04 ns slew limit on address and mask pins was     A drive-16 inverter beside each address and mask pin. A pin    sign-off electrical at the top
                 to be waived, though a cell meets it.                          that still misses is listed with its measured slew.
=====  ========  =============================================================  =============================================================  =================================================

Second review
-------------

====  ========  =============================================================  =============================================================  ================================================
ID    Severity  Failing case                                                   Fix                                                            Covered by
====  ========  =============================================================  =============================================================  ================================================
R2-1  high      All four clusters read bank 0 and all four write it. Write     op_delay is five bits, two for the read delay and three for    ``test=conflict`` (four reads and four writes of
                delays 2 to 5 do not fit two bits, and a truncated delay       the write delay (0 to 5), and the empty cycles follow from a   bank 0); ``make model``
                lets a late read see new data and the wrong cluster's write    maximum of 5.
                survive.
R2-2  medium    The top's IR analysis had no load for the four clusters,       Sign-off adds each cluster's own power, from the cluster run,  sign-off ir at the top, after the cluster run
                which hold most of the cells.                                  to every instance at the top.
R2-3  medium    A fill of bundle B and the result of bundle B+3 write one      The result wins, in the file write and in the operand bypass.  ``test=bypass`` (result and fill in one cycle)
                entry in the same cycle. In-order behaviour needs the result.
R2-4  medium    An asynchronous core reset clears a write station inside the   The specification states that a core reset leaves the store    ``test=core_reset`` writes every word before
                SRAM's setup window, so a word that no bundle named can        undefined. Programs write a word after a reset before they     reading it after the reset
                change.                                                        read it.
====  ========  =============================================================  =============================================================  ================================================

Changes after the first layouts
-------------------------------

===  ========  =============================================================  =============================================================  ============================================
ID   Severity  Failing case                                                   Fix                                                            Covered by
===  ========  =============================================================  =============================================================  ============================================
L-1  high      The 400 um hub overflowed in global route. The densest cut     Hub of 680 um, die 2594.86 x 2600.32 um (aspect 1.002), sized  run R04; bus plan check (track count at the
               lies beside the south bank row, where 1,053 nets cross.        from the track count at that cut.                              densest cut)
L-2  high      The cluster placed at 71.5% did not route on met1 to met4.     58% is placed utilization; the core is sized from the area     run R02; floorplan check (utilization)
                                                                              after the scan swap times a measured allowance of 1.135.
L-3  medium    Each row clock gate drives 64 flops across the whole cluster,  Row gates copied per group of nearby flops under a clkinv_16   run R08; clock tree check across both levels
               so the cluster's insertion was 2.92 ns.                        trunk: 1.97 ns.
L-4  medium    58 nets broke the antenna rules in the top's sign-off, most    A buffer beside each SRAM write data pin, and a cell LEF       runs R12 and R16 (sign-off antenna at the top)
               at SRAM write data pins, while the layout tool's own check     without the diode's gate area and a cluster abstract with
               found none.                                                    gate areas on every layer for the layout stages
                                                                              (``tools/README.rst``).
L-5  medium    163 of 256 read data registers stood up to 1528 um from their  The SRAM neighbour step follows each dout1 net through         run R15 (bus plan check, register_distance)
               dout1 pins behind buffers that timed placement had added.      buffers and inverters and moves the register beside the pin.
L-6  medium    The tree builder reached the cluster clock pins up to 0.43 ns  A pad in front of each cluster clock pin whose flops come      run R15 (clock tree check across both levels)
               apart, and the skew over both levels reached 0.93 ns.          early against the top's registers and SRAMs: 0.547 ns.
L-7  medium    The top's gr_data legs took 5.74 to 6.32 ns of their 4.5 ns    One boundary for both levels, derived in the specification     runs R20 and R21; flat check (BUDGET lines)
               share, while the cluster used 2.06 ns of its 5.1 ns at those   (Cluster port budgets). The top routes with a budget copy of
               ports. The split held for neither layout, and nothing held     the cluster's views and repairs once more on its extracted
               the top to its share, because its timing saw only what each    wires: legs 4.00 to 4.27 ns.
               cluster pin needed.
L-8  medium    The top is signed off through the cluster's timing views,      The flat check compares the views of both levels with flat     run R23; flat check (VIEW lines) and its
               which nothing compared with flat timing. The top's first       timing of the same arcs at ss and ff, within 0.010 ns. The     fast-view fault
               views, written from its functional constraints, promised       top's views are written, and compared, in a view mode that
               4.534 ns more than flat timing at rst_n and 1.371 ns at        times both releases from their clocks.
               presetn, because an arc counts from the clock pin and the
               reset bounds ignore clock latency.
===  ========  =============================================================  =============================================================  ============================================

Release 1.1 change
------------------

These are the hazards of the CONFLICTS counter, each with its test, and one
found in the first passes of the ECO stage (E-4).

===  ========  =============================================================  =============================================================  ============================================
ID   Severity  Failing case                                                   Fix                                                            Covered by
===  ========  =============================================================  =============================================================  ============================================
E-1  medium    An APB write of CONFLICTS reaches the core in a cycle in       The write wins and that cycle's count is lost, as for BUNDLES  ``test=apb``: writes swept over five
               which a held cycle is added, so the write and the count act    and HOLDS (interface note, Registers and resets).              counting edges, and HOLDS written at the
               on the same edge.                                                                                                             same times must keep as many counts
E-2  medium    A core reset falls between a held cycle and the edge that      The flag in the issue unit and the counter both clear with     ``test=reset_core`` (resets in the cycle
               adds it, so a count taken before the reset could land after    the core reset.                                                before a count), ``test=reset_short`` (a
               it.                                                                                                                           pulse across no clock edge)
E-3  medium    The first access after a reset meets a core that is still      As in 1.0: PSLVERR and zero until the core's ready flag has    ``test=reset_core`` (CONFLICTS read and
               starting, or synchronizers that have not settled.              crossed, and normal completion in the first pclk cycle after   written in the first pclk cycle after rst_n
                                                                              presetn.                                                       rises), ``test=reset_apb`` (read in the
                                                                                                                                             first cycle after presetn rises)
E-4  medium    The ECO's 34 new clk flops, hung on the two nearest clock      Each new flop hangs on a copy of its leaf's buffer, fed from   ECO stage clock budget; clock tree check
               leaves, moved those leaves' arrival and broke hold at          the same branch, one copy for each run of at most eight        across both levels and sign-off clocks on
               u_issue.disp_slot (-0.110 ns). Copies of the 2x leaf buffer    flops, sized until its flops see the clock within 0.051 ns of  the ECO'd top (run R25)
               for 17 flops each then reached them 0.3 ns late (skew 0.803    the leaf's own flops.
               ns), and an 18-flop copy gave 175 ps of clock slew.
===  ========  =============================================================  =============================================================  ============================================

Compact derivative
------------------

The plan of ``emu_top_compact`` (Compact derivative of the top) was reviewed
against the requirements and the plan alone, with the sections of the
floorplan and bus plan notes that it cites, for three kinds of fault: in
ordinary operation, at limits and mode changes, and against the budgets.
The farthest clock sink (C-2) was found in all three.

===  ========  =============================================================  =============================================================  ============================================
ID   Severity  Failing case                                                   Fix                                                            Covered by
===  ========  =============================================================  =============================================================  ============================================
C-1  high      The band's 914 wires hold only while every station and return  The plan states the condition, and the outline comes from      band cut of each trial (runs R27 to R30); the
               multiplexer stands on its own cluster's side of the mid-line.  trial c, whose band takes 925 of 934. The cut varied from 891   derivative's detailed routing
               A station placed across it adds its bus again, and trial b     to 987 at the same hub with placement, so the building of the
               took 987 tracks against a share of 934, which by the plan's    derivative must confirm the margin or hold the stations to
               rule needs a hub of 615 um.                                    their clusters' halves.
C-2  low       The farthest clock sinks are the clk1 pins of the south row's  The plan gives 3.22 mm and compares with the 1.x SRAM pin at   the derivative's clock tree and clock tree
               outer SRAMs, 0.70 mm across and 2.52 mm down (3.22 mm), not    3.23 mm, which the 1.x tree served within 4.75 ns, and names   check
               the 2.8 mm of clk0 that the plan gave.                         the two column-gap branches as the ones to watch.
C-3  medium    The bank rows' cut of 706 counts the outer SRAMs' read data    The bank rows' count is corrected to about 500 (measured 590   trials c and d (runs R29, R30)
               and write and port 0 pins, which are reached from the cluster  to 602), and the band sets the width. Trial d, sized so, took
               channels. Only about 500 wires cross, so the bank rows do not  966 tracks against a share of 915 in the band, which needs
               set the width and the binding band was over its share.         trial c's width.
C-4  medium    The leg from dma_resp_ready to resp_space, the least slack of  Every port leg is measured: DMA 1.75 mm in trial c (1.x 2.59   port legs of the trials' global route stage
               1.x (2588 um, 1.25 ns), is missing from the legs of the        mm), sequencer 1.90 mm (1.x 1.67 mm), APB 0.56 mm.             (run R29)
               outline.
C-5  medium    The 4.5 ns gr_data budget was argued from the 1.x legs'        The trials time the legs on the cluster's budget views at      global route of trials a to d and of the
               whole-path slack (3.14 ns), which includes the path inside     global route: -1.208 ns in trial c against -2.269 ns for the   1.x placement (runs R27 to R30)
               the cluster, so it did not show that the top's part fits.      1.x placement at the same point, which the 1.x flow then
                                                                              closed (+0.116 ns, run R21).
C-6  low       The 914 wires were called a floor, but a return multiplexer    The plan calls 914 the count with one multiplexer a cluster    compact note, Cuts
               split across the band takes about 266 read data wires in       and states the 5.4 mm2 argument against about 860 as well.
               place of 320, about 860 in all.
C-7  low       The APB ports need 113 um of edge at two met3 tracks a pin,    The pins run from the channel's cluster edge down along the    floorplan of trials b to d (runs R28 to R30)
               more than the 85 um south channel, and the plan did not say    die-edge channel beside bank 1's outer SRAM, as the plan now
               where the rest go.                                             says.
C-8  low       The 1.x bus plan check would hold the derivative to the 1.x    The plan leaves the 1.x bus plan to the 1.x top and gives the  the derivative's bus plan check (R36)
               hub share (1090) and fail the south row's read pins, which     derivative a bus plan of its own when it is built.
               now face the south edge.
===  ========  =============================================================  =============================================================  ============================================

On the built derivative (runs R34 to R39) the rows stand so:

- C-1, closed by the derivative's bus plan check on the routed derivative
  (R39): with the south clusters turned so that their request pins face the
  south bank row, the routed bus wires take 881 of the band's 934 tracks,
  and global route on the same placement takes 878. At the 1.x turns they
  took 952 (R36); band bounds by region, tried in six forms at those turns
  (R34, R36), widened the cut to 977 to 1123 at global route, and all four
  clusters turned took 1,092 (R39). The flow's global route stage fails
  past the share (its fault is the column trial).
- C-2, closed by the clock tree check on the routed derivative: insertion
  at most 4.904 ns and skew 0.539 ns at ss over every flop, SRAM clock pin
  and cluster register (R39).
- C-3, closed: the routed bank rows take 511 and 314 of their 707 tracks
  (R39).
- C-4 and C-5, closed by flat timing and the bus plan's legs on the routed
  derivative: DMA and sequencer ports +1.71 and +1.50 ns, gr_data 4.113 of
  4.5 ns, the tightest cluster leg (R39).
- C-6, no run: a statement of the plan.
- C-7, closed by the floorplan check on the routed derivative (R39).
- C-8, closed: the derivative's bus plan and its check
  (``doc/compact_bus_plan.rst``) pass on every bus and cut, feedthroughs
  included (R39).

Release 2.0.1
-------------

These faults of the CSR handshake, which releases 1.0 to 2.0 carry, were
found after release 2.0.

=====  ========  ===========================================================  =============================================  ====================================
Row    Severity  Case                                                         Fix                                            Covered by
=====  ========  ===========================================================  =============================================  ====================================
H-1    high      rst_n low for 2.8 ns, 2.4 ns into the setup phase of a       The APB side learns of every core reset from   ``test=reset_short`` (2,304 writes
                 BUNDLES write: the APB side raises its request on a stale    a synchronizer of rst_n on pclk, which clears  with resets in the setup phase and
                 view of the core's ready flag, the core, up again, performs  a flag set at the edge that begins each        first access cycle, 960 writes
                 it, and the APB side ends the access with PSLVERR.           access. Without the flag it sends no request,  across the bound after rst_n rises),
                                                                              and it ends an access with PSLVERR when the    ``make fix-bench-fault``,
                                                                              flag falls. After its reset the core takes no  ``make csr-handshake-proof``
                                                                              request before it has seen req low.
H-2    medium    rst_n low for 0.3 ns just after the pclk edge at which the   The same flag: an access during which the      assertion ``answer_stable`` in every
                 APB side samples ack: the core answers the old request       core is reset does not take ack_rdata, and     run, ``make fix-bench-fault``
                 again and reloads ack_rdata and ack_error 0.14 ns before     the core no longer answers an old request.     (fails three times on the 1.1 CSR),
                 the edge that takes them.                                                                                   ``make csr-handshake-proof``
=====  ========  ===========================================================  =============================================  ====================================

Release 2.1
-----------

Rows S-1 to S-4 come from the plan of record's section on spare cells.
Rows SR-1 to SR-7 come from a review of ``doc/spare_cells.rst`` that was
given only the requirements and the plan, and that ran while the spare
cluster was being built. Every row is open until its run is made.

=====  ========  ===========================================================  ==========================================  ============
Row    Severity  Case                                                         Fix                                         Covered by
=====  ========  ===========================================================  ==========================================  ============
S-1    high      spare flops with a tied clock leave unclocked register pins  flops on the level's clock and reset        R41 (cluster)
S-2    high      a fix at 150 um costs about twice the claimed delay          reach 100 um, drive-4 cells in each group   R41 (cluster)
S-3    medium    a flop behind a group clock buffer takes the skew margin     flops are sinks of the built tree           R41 (cluster)
S-4    medium    30 groups cannot reach the top's logic                       groups counted by reach                     open (top)
SR-1   high      spare flops on a wide flop group break clock slew at tt      final-stage clock slew repair (eb46f4f)     R41
SR-2   medium    the top's cover measured cells from their corners            generator takes cell centres (74c8bff)      open (top)
SR-3   medium    the top's count and area exceed the plan's estimate          plan figure to be revised                   open
SR-4   medium    two rows of the delay table do not reproduce                 rows to be recomputed                       open
SR-5   low       the layer table lets a cluster fix use met5                  layers by level                             open
SR-6   low       "logic cell" differs between the levels                      one definition for both                     open
SR-7   low       cluster figures predate the final build                      figures from R41                            open
=====  ========  ===========================================================  ==========================================  ============
