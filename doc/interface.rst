Urbana-EMU interface
====================

This note gives what is seen at the ports and registers of ``emu_top`` and
``emu_cluster``, fully enough to verify from. The operation format, bundle
order and hold rules are in ``plan.rst``.

Top ports
---------

All ``seq_*`` and ``dma_*`` ports are timed against ``clk`` and all ``apb_*``
ports against ``pclk``. Budgets count from the mean clock arrival at the
registers, since the sequencer and DMA blocks are clocked at our insertion on
the same root. Minimum delays are 0.0 ns.

==============  ===  =====  =====  =======================================  ===============
Port            Dir  Width  Edge   Function                                 Budget (func)
==============  ===  =====  =====  =======================================  ===============
clk             in   1      north  core clock, 9.6 ns
rst_n           in   1      north  core reset, active low, asynchronous
seq_op_valid    in   1      north  a bundle is offered                      input 4.3 ns
seq_op_bundle   in   384    north  the bundle, slot i in bits 96i+95:96i    input 4.3 ns
seq_op_ready    out  1      north  the core takes a bundle (registered)     output 5.0 ns
seq_busy        out  1      north  bundles are buffered or in flight        output 5.0 ns
seq_fail        out  1      north  some fail flag is set                    output 5.0 ns
dma_stim_valid  in   1      south  a stimulus word is offered               input 3.8 ns
dma_stim_data   in   64     south  the stimulus word                        input 3.8 ns
dma_stim_ready  out  1      south  the core takes a word (registered)       output 4.3 ns
dma_resp_valid  out  1      south  a response word is offered (registered)  output 4.3 ns
dma_resp_data   out  64     south  the response word (registered)           output 4.3 ns
dma_resp_ready  in   1      south  the DMA takes the word                   input 3.8 ns
pclk            in   1      west   APB clock, 20 ns
presetn         in   1      west   APB reset, active low, asynchronous
apb_psel        in   1      west   APB3 select                              input 8.0 ns
apb_penable     in   1      west   APB3 enable                              input 8.0 ns
apb_pwrite      in   1      west   APB3 write                               input 8.0 ns
apb_paddr       in   12     west   byte address                             input 8.0 ns
apb_pwdata      in   32     west   write data                               input 8.0 ns
apb_prdata      out  32     west   read data                                output 8.0 ns
apb_pready      out  1      west   transfer ends                            output 8.0 ns
apb_pslverr     out  1      west   transfer failed                          output 8.0 ns
scan_en         in   1      west   scan shift enable                        shift mode only
scan_mode       in   1      west   test mode: reset bypass                  shift mode only
scan_in         in   17     west   chain inputs                             shift mode only
scan_out        out  17     west   chain outputs                            shift mode only
==============  ===  =====  =====  =======================================  ===============

A transfer on a valid/ready pair takes place at a rising edge of ``clk`` at
which both are high. seq_op_ready, dma_stim_ready and dma_resp_valid are low
during a core reset and in the first cycle after it. Outside those cycles,
seq_op_ready is high in every cycle in which the skid entry is empty. A valid
input may be raised and lowered at any time, and the data of a valid that is
not taken may change. Once dma_resp_valid is high, it and dma_resp_data hold
until the word is taken.

seq_busy is high from the cycle after a bundle is accepted to the end of
cycle t+12, where t is the dispatch cycle of the last bundle, so it is low
only when every write has reached its target. seq_fail is high while any fail flag is set.
Both come from registers.

Cluster ports
-------------

All cluster ports face the hub. Clock, reset and scan controls are not
registered. Data inputs except gr_data are captured in the op register, and
data outputs come from registers.

============  ===  =====  =================================================  =============
Port          Dir  Width  Function                                           Budget
============  ===  =====  =================================================  =============
clk           in   1      core clock
rst_n         in   1      synchronized core reset, active low
op_valid      in   1      a slot is dispatched (cycle 2 of its bundle)       input 6.0 ns
op_slot       in   96     the cluster's slot                                 input 6.0 ns
op_delay      in   5      [1:0] read launch delay, [4:2] write launch delay  input 6.0 ns
gr_req_valid  out  1      a global read is launched (one cycle)              output 7.0 ns
gr_req_addr   out  11     its address, valid in the cycle of gr_req_valid    output 7.0 ns
gr_data       in   64     the read word, valid 3 cycles after gr_req_valid   input 4.5 ns
gw_valid      out  1      a global write is launched (one cycle)             output 7.0 ns
gw_addr       out  11     its address, valid in the cycle of gw_valid        output 7.0 ns
gw_data       out  64     op1's result, valid in the cycle of gw_valid       output 7.0 ns
scan_en       in   1      scan shift enable
scan_mode     in   1      test mode
scan_in       in   4      chain inputs
scan_out      out  4      chain outputs
============  ===  =====  =================================================  =============

A slot that arrives with op_valid at the rising edge that starts the bundle's
cycle 3 is in the op register in cycle 3. With read delay k, gr_req_valid is
high in cycle 3+k, and gr_data must carry the word in cycle 6+k, ahead of the
edge that starts cycle 7+k. With write delay k, gw_valid is high in cycle 5+k.
The crossbar captures gr_req_addr and gw_addr/gw_data in the cycle after the
valid. op_valid is ignored while rst_n is low and may be high from the first
cycle after it rises.

APB registers
-------------

The slave follows APB3. Every access takes at least one wait state. Accesses
to core registers cross to the ``clk`` domain by a four-phase handshake and
take about eight ``pclk`` cycles.

======  ==========  ======  ======  ============================================================
Offset  Name        Access  Domain  Content
======  ==========  ======  ======  ============================================================
0x000   ID          R       pclk    0x454D5502 (release 1.0: 0x454D5501)
0x004   STATUS      R/W1C   clk     [0] busy, [1] stimulus wait (sticky, write 1 clears),
                                    [2] fail, [3] response pending (dma_resp_valid is high),
                                    other bits 0
0x008   FAIL_LO     R       clk     fail flags, lanes 31 to 0
0x00C   FAIL_HI     R       clk     fail flags, lanes 63 to 32
0x010   LANE_EN_LO  R       clk     lane enables, lanes 31 to 0
0x014   LANE_EN_HI  R       clk     lane enables, lanes 63 to 32
0x018   BUNDLES     R/W     clk     bundles dispatched, 32-bit wrapping, a write loads it
0x01C   HOLDS       R/W     clk     cycles in which a buffered bundle was held, a write loads it
0x020   CONFLICTS   R/W     clk     cycles in which a buffered bundle was held while empty cycles
                                    were owed to an earlier bundle (hold rule 5), whether or not
                                    another rule held it, a write loads it (from release 1.1)
======  ==========  ======  ======  ============================================================

BUNDLES, HOLDS and CONFLICTS are 32-bit wrapping counters. A core reset clears
them. Each adds a counted cycle at the ``clk`` edge one cycle after the
counted cycle ends, and that later cycle is the one in which an APB write
takes the count's place. A cycle held by hold rule 3 sets STATUS[1] at that
same edge, one cycle after the held cycle ends.

Release 1.1 changes only CONFLICTS and the ID's revision (the low byte, 0x02).
Every other offset, field and timing is that of release 1.0, in which an
access to 0x020 ends with PSLVERR.

A write to a read-only register has no effect and ends without error. An
access to any other offset, or with paddr[1:0] not zero, ends with PSLVERR and
has no effect. apb_prdata is zero after an error, so a read that ends with
PSLVERR returns zero, and keeps the word of a read until the next transfer
ends. After a write that ends without error, apb_prdata is free. ID is read
from the ``pclk`` domain and is available during a core reset.

rst_n reaches the APB side through a two-stage synchronizer on ``pclk`` of
its own. An access to a core register whose setup phase begins at a
``pclk`` edge before the third rising edge after rst_n rises ends with
PSLVERR at once and sends no request to the core (one edge later when that
synchronizer resolves late). One that begins at that edge or later is sent
to the core and completes normally.

An access during which the core is reset ends with PSLVERR as soon as the
reset falls, unless it falls in the access's last cycle, in which PREADY is
high. Such an access completes with the core's answer (read data, or OKAY
for a write), and the reset then clears a register that the write loaded.
The core performs no access that was requested before its reset ended.
Software must treat the core registers as unknown after a core reset.

Where requests meet
-------------------

These are the cases in which two requests meet on one address, entry or
resource, with the outcome. "Bundle N+j" is the bundle dispatched j cycles
after bundle N, counted in dispatch cycles as the hold rules count them, so
empty and held cycles between the two count too. The outcomes hold with or
without late launches, since the issue unit turns every case that the pipeline
cannot order into a hold.

Local file
~~~~~~~~~~

======================================================  ============================================================
Case                                                    Outcome
======================================================  ============================================================
op0 and op1 of one slot name one destination            op1's result stays
an op destination and the same slot's read fill         the fill stays (the fill lands after the operations)
an operand and the same slot's read fill of one entry   the operand sees the old word
op1 names op0's destination as an operand               op1 sees the word from before the bundle
an operand or destination names the fill of a read      bundle N+j is held while j <= 2+k (k the read's delay); from
in bundle N                                             N+3+k on the operand sees the filled word through the bypass
a destination in bundle N+3+k and the fill of bundle N  written in the same cycle; the result of N+3+k stays
masked op while a read into M is in flight, forced op   held in the same window as an entry fill; the operation uses
while a read into F0 or F1 is in flight                 the new M, F0 or F1 once dispatched
an operand entry of LOCAL_DEPTH or more                 reads an all-zero word
an op destination of LOCAL_DEPTH or more                nothing is written
======================================================  ============================================================

Store
~~~~~

=======================================================  ===========================================================
Case                                                     Outcome
=======================================================  ===========================================================
two or more clusters read one bank in a bundle           the later clusters are launched 1 to 3 cycles late, every
                                                         read returns the word from before the bundle
two or more clusters write one bank in a bundle          launched late in cluster order, all words written
two clusters write one address in a bundle               the higher cluster's word stays
a read and a write of one address in a bundle            the read returns the old word
write in bundle N, read of that address in N+1 to        the read is held until it reaches the bank after the write,
N+2+dw (dw the write's delay)                            and returns the new word
write in bundle N, read of that address in N+3+dw or     no hold, the read returns the new word
later
read in bundle N, write of that address in N+1           the read returns the old word
all four clusters read bank 0 and all four write bank 0  read delays 0 to 3, write delays 2 to 5, and five empty
                                                         cycles follow the bundle
any read after a core reset                              undefined until the program has written the word
=======================================================  ===========================================================

SRU window and streams
~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ===============================================================
Case                                                   Outcome
=====================================================  ===============================================================
several clusters read 0x7FF in one bundle              input words are taken in cluster order
several clusters write 0x7FF in one bundle             expected words are taken in cluster order, fail flags OR
a read and a write of 0x7FF in one bundle              the read's word comes first in the stream, then the compare's
several clusters write 0x7FE in one bundle             response words are pushed in cluster order
a read of 0x7F8 to 0x7FE and a write of the window in  the read sees the registers from before the bundle
one bundle
a write of the window (a compare, a clear, EN) in      the read is held until the write has acted, and sees its
bundle N, a read of 0x7F8 to 0x7FE in N+1 to N+2+dw    effect
writes of EN (0x7FC) and a compare in one bundle       in cluster order: a compare in a higher cluster uses the new EN
a write of 0x7FD and a compare in one bundle           in cluster order: a later clear also clears the new flags
too few unassigned stimulus words for a bundle         the bundle is held until they arrive, STATUS[1] is set
too little response space for a bundle's pushes        the bundle is held until the DMA takes words
DMA offers a word while the stimulus FIFO is full      dma_stim_ready is low, the word waits
the sequencer offers a bundle while one is held        seq_op_ready falls, at most one more bundle is taken into
                                                       the skid entry, order is kept
=====================================================  ===============================================================

Registers and resets
~~~~~~~~~~~~~~~~~~~~

=====================================================  ==============================================================
Case                                                   Outcome
=====================================================  ==============================================================
APB writes BUNDLES, HOLDS or CONFLICTS in a cycle      the written value is loaded, the count of that cycle is lost
that counts
APB clears STATUS[1] in a cycle in which it is set     the bit stays set
the program writes EN while APB reads LANE_EN          the order is free, APB sees the old or the new value
APB access to a core register during a core reset      PSLVERR, reads zero, a write has no effect
core reset during an APB access to a core register     PSLVERR, unless the reset falls in the access's last cycle,
                                                       which completes, and the reset clears a written register
APB reset during an APB access to a core register      the access is abandoned, a write takes effect once or not at
                                                       all, and the core sees no request that the reset made
APB access to ID during a core reset                   completes normally
seq or DMA offer in the first cycle after rst_n rises  not taken, ready is still low
APB access in the first cycle after presetn rises      completes normally
=====================================================  ==============================================================
