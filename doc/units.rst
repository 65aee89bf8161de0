Unit interfaces
===============

The units of ``emu_top`` talk over the signals below. Every name is seen from
the unit that owns the module. Cycle numbers are those of the specification,
section Pipeline.

emu_issue
---------

==================  ===  ======  =====================================================
Signal              Dir  Width   Function
==================  ===  ======  =====================================================
clk, rst_n          in   1       core clock, synchronized core reset
seq_op_valid        in   1       top port
seq_op_bundle       in   384     top port
seq_op_ready        out  1       top port, from a register
seq_busy            out  1       top port, from a register
disp_valid          out  1       dispatch register: a bundle is dispatched (cycle 2)
disp_slot           out  384     dispatch register: the four slots
disp_delay          out  20      dispatch register: op_delay of cluster i in bits 5i+4:5i
stim_assign_in      out  3       dispatch register: words assigned to reads of 0x7FF (0 to 4)
stim_assign_exp     out  3       dispatch register: words assigned to writes of 0x7FF (0 to 4)
resp_reserve        out  3       dispatch register: pushes reserved for writes of 0x7FE (0 to 4)
stim_avail          in   5       from the SRU: unassigned words in the stimulus FIFO (0 to 16)
resp_space          in   4       from the SRU: free response entries less reservations (0 to 8)
stat_dispatch       out  1       one cycle per dispatched bundle (registered)
stat_hold           out  1       one cycle per held cycle (registered)
stat_stim_wait      out  1       one cycle per cycle held for stimulus (registered)
==================  ===  ======  =====================================================

stim_avail and resp_space do not yet include the assignment in the dispatch
register, which the SRU applies at the end of cycle 2, so the issue unit
subtracts it.

emu_xbar
--------

=====================  ===  ========  ===================================================
Signal                 Dir  Width     Function
=====================  ===  ========  ===================================================
clk, rst_n             in   1         core clock, synchronized core reset
gr_req_valid           in   4         from cluster i, bit i
gr_req_addr            in   44        from cluster i, bits 11i+10:11i
gr_data                out  256       to cluster i, bits 64i+63:64i
gw_valid               in   4         from cluster i
gw_addr                in   44        from cluster i
gw_data                in   256       from cluster i
bank_rd_en             out  4         bank b reads in the next cycle (station, cycle 4)
bank_rd_addr           out  36        bank b, bits 9b+8:9b
bank_rd_data           in   256       SRAM dout1 of bank b, valid after the falling edge of cycle 5
bank_wr_en             out  4         bank b writes (station, cycle 6)
bank_wr_addr           out  36
bank_wr_data           out  256
sru_rd_en              out  1         SRU read request (station, cycle 4)
sru_rd_addr            out  3         addr[2:0]
sru_rd_data            in   64        the SRU's read data in cycle 5
sru_wr_en              out  1         SRU write request (station, cycle 6)
sru_wr_addr            out  3
sru_wr_data            out  64
=====================  ===  ========  ===================================================

The stations, the read data registers (one per bank and one for the SRU) and
the return tag pipelines are in emu_xbar. The issue unit guarantees one read
and one write per target per cycle.

emu_bank and emu_sram
---------------------

emu_bank has clk, rd_en, rd_addr[8:0], rd_data[63:0], wr_en, wr_addr[8:0] and
wr_data[63:0], and holds u_sram_lo (bits 31:0, inner) and u_sram_hi (bits
63:32, outer). emu_sram has the same ports at 32 bits and wraps
sky130_sram_2kbyte_1rw1r_32x512_8: port 0 writes only (csb0 = ~wr_en, web0 = 0,
wmask0 = 4'hf), port 1 reads only (csb1 = ~rd_en), both clocked by clk.

emu_sru
-------

=================  ===  =====  ==========================================================
Signal             Dir  Width  Function
=================  ===  =====  ==========================================================
clk, rst_n         in   1
scan_en            in   1      test enable of the SRU's clock gates
dma_*              -    -      the six DMA top ports
stim_assign_in     in   3      from the issue unit's dispatch register
stim_assign_exp    in   3
resp_reserve       in   3
stim_avail         out  5      registered
resp_space         out  4      registered
rd_en, rd_addr     in   1, 3   from the crossbar station in cycle 4, acted on at the edge that starts cycle 5
rd_data            out  64     the read word in cycle 5
wr_en, wr_addr     in   1, 3   from the crossbar station in cycle 6, acted on at the edge that starts cycle 7
wr_data            in   64
fail               out  64     FAIL
lane_en            out  64     EN
resp_pending       out  1      equal to dma_resp_valid
seq_fail           out  1      top port, registered OR of FAIL
=================  ===  =====  ==========================================================

emu_csr
-------

emu_csr has pclk, presetn (synchronized APB reset) and the APB ports on one
side, and clk, rst_n (synchronized core reset), stat_dispatch, stat_hold,
stat_stim_wait, busy, fail, lane_en and resp_pending on the other. It holds
the STATUS sticky bit and the BUNDLES and HOLDS counters in the core domain.

emu_top
-------

emu_top holds the two reset synchronizers, u_core_rst on clk and u_apb_rst on
pclk, each with scan_mode as its bypass, and wires cluster i's scan_in[j] to
scan_in[4i+j] and its scan_out[j] to scan_out[4i+j]. scan_out[16] is tied low
in the RTL. The flow inserts the top's own chain segments.
