R05: top placement and the core reset tree
==========================================

The first top placement with the routed cluster's views missed by 0.483 ns
in flow mode. The worst paths all ran from the reset synchronizer's bypass
multiplexer, which the placer had put in the west row gap, through one chain
of repair buffers to both the top's flops and the four cluster rst_n pins:

::

  -0.483  scan_mode -> mux (west row gap, x 687) -> u_cluster2/rst_n
  -0.306  same to u_cluster0
  -0.092  u_xbar.write_addr[27] -> u_sru.dma_stim_ready
  -0.031  u_csr.holds[2] -> u_csr.holds[30]

``flow/emu_top/reset_tree.tcl`` now removes the placer's repeaters on the
reset net, moves the synchronizer and its multiplexer to the middle of the
hub, and gives each cluster pin its own buffer. Placement then met timing:

==========  =======  =======  ==========
Run         WNS      TNS      Func WNS
==========  =======  =======  ==========
before      -0.483   -0.911   n/a
after       +0.062   0.000    +0.020
==========  =======  =======  ==========

The remaining functional worst path (+0.020 ns) is in the RTL: a write to the
SRU window is decoded and passes two 16-bit find-first chains in series in
``emu_sru``. The CSR counters' increments are long carry chains. Both were
taken to the RTL.
