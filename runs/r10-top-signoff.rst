R10: first whole sign-off of the top
====================================

``signoff run signoff/emu_top.toml`` on a copy of the routed top and cluster
of 09:06 (flow between commits 3b44fb2 and 16ca728), read with
``-D build=``. We stopped it at the DRC deck after 20 minutes, once the flow
had found that this GDS merge left the SRAM and cluster cells empty, which
makes its DRC and LVS figures meaningless.

::

  ERROR rtl, structure, crossings, equiv, power, ir, gatesim:
          yosys exited with 1: final.v:59756: ERROR: Cannot add cell
          `\core_reset_flops' because a signal with the same name was already
          created
  FAIL  parasitics   1 of 21733 loaded nets have no or partial parasitics:
          core_reset_flops
  FAIL  antenna      84 nets break an antenna rule: dma_stim_data[33] on met4
          at load_slew8409/A (ratio 3770.42, at most 2773.88) and 83 more
  FAIL  electrical   slew 1.733 ns at antbuf12420/A (at most 1.5), 12 pins;
          capacitance 408 fF at u_cluster0/gw_data[15] (at most 360.7), 5 pins;
          port_buffers: 343 ports meet logic with no buffer or pad
  FAIL  slack        setup/func/ss_100C_1v60: -0.241 ns,
          u_xbar.u_read_bank0.data[33] to u_cluster1/gr_data[33]
  FAIL  lvs          gds/macros: emu_cluster differs from its own GDS
  PASS  lock, size, design, grid, bench, placement, macros, corners,
        coverage, routing, clocks, constrained, exceptions, sdc, mutants

Diagnosis and what followed:

- The reset tree named a buffer and its output net alike
  (``core_reset_flops``). The flattened netlist cannot hold both, which
  stopped every check that reads it and left the net unextracted. The
  buffers are now named apart (commit after 16ca728).
- No port had a buffer of the flow's own. Placement now buffers every input
  and output port before repair, at both levels.
- The gr_data leg from a read data register to a cluster is timed here
  against the cluster's Liberty view and misses by 0.241 ns. Flat timing of
  the same layout passed with +0.514 ns at the cluster pins, but the leg uses
  up to 7.67 ns of its 4.5 ns budget (``doc/timing.rst``). The select of the
  return multiplexer fans out to 64 bits through 2.87 ns of buffering.
- The antenna and slew misses sit on long port and cluster nets with diodes
  added late; they were not taken further in this pass.
- The cluster GDS differed because the cluster had been rebuilt between the
  top's merge and the copy.
