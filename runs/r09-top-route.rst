R09: top routed to GDS
======================

With the views of the cluster of run R08 the top ran through clock tree,
routing and final for the first time. CI now builds it to ``final``.

=========  ======  ==========  =====  ======  ======  ======  ======  ======
Stage      Cells   Cell area   Util.  WNS     TNS     Func    Hold    Time
=========  ======  ==========  =====  ======  ======  ======  ======  ======
floorplan  12,345  181,243     63.8%  n/a     n/a     n/a     n/a     2 s
place      18,859  225,613     64.5%  +0.669  0.000   +0.411  n/a     22 s
cts        19,424  235,331     64.6%  +0.136  0.000   +0.078  +0.066  24 s
route      20,646  242,525     64.7%  +0.422  0.000   +0.422  +0.075  59 s
final      20,646  242,525     64.7%  +0.421  0.000   +0.421  +0.076  28 s
=========  ======  ==========  =====  ======  ======  ======  ======  ======

WNS and TNS are the flow mode's, Func the functional mode's, and cells leave
out 40,298 taps and end caps, the 12 macros and, in final, 291,445 fill
cells. The route stage's cells include 647 antenna diodes and 423 hold
buffers. Shift mode has +1.54 ns at final.

::

  [INFO GRT-9010] 543 gcell edges exceed the adjusted capacity by 547 tracks; all have free tracks.
  [INFO CTS-0904] Round 2 kept: skew of clk 373.4 ps, slew 341.0 ps, setup slack 157.4 ps, ...
  [INFO GRT-9010] 497 gcell edges exceed the adjusted capacity by 502 tracks; all have free tracks.
  [INFO GRT-0012] Found 0 antenna violations.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-9905] check_wiring: 0 faults.
  Total wire length = 3540100 um (met1 625946, met2 961226, met3 695220, met4 1058672, met5 199033)

Clock budget of both levels, from ``final.clock.rpt``:

::

  registers       4126 pins, clock arrives 4.288 to 4.621 ns
  srams             16 pins, clock arrives 4.422 to 4.754 ns
  clusters           4 pins, clock arrives 2.436 to 2.531 ns
  cluster_flops      4 pins, clock arrives 4.194 to 4.565 ns
  insertion 4.754 ns (limit 6.0), skew 0.559 ns (limit 0.8) over registers, SRAMs and cluster flops

The pclk tree reaches its 80 flops at 1.11 to 1.12 ns.

Three causes were found and mended on the way:

- The first clock tree stage missed by 1.2 ns in the flow mode, from
  ``scan_mode`` through the reset bypass to the cluster rst_n pins, and the
  functional paths from the sequencer ports missed by up to 0.21 ns after
  routing. Repair works on the worst end and had stopped at the reset path.
  Since commit 6c4b5df the flow mode holds ``scan_mode`` at 0, as both
  sign-off modes do, and every stage meets timing.
- After routing the registers behind the outer SRAMs of bank 3 came 0.5 ns
  later than estimated, and the skew of both levels rose to 0.99 ns. The
  clock branches into the column gaps run across the inner SRAMs in the
  placement estimate and round them, through the row gap, when routed (one
  net of 522 um half perimeter was routed at 1,406 um). The route stage now
  evens the tree out on the global routes (``clock_repair_on_routes``).
- The merged GDS held empty SRAM and cluster cells: KLayout read the macro
  LEFs and layouts by paths relative to the DEF's folder, and the SRAM's LEF
  names no FOREIGN cell. The Makefile now gives absolute paths,
  ``flow/gds.py`` takes every cell from its layout and stops on an empty
  one (seen to stop on a stream without the cluster's GDS). The GDS holds
  the SRAM with its 18 subcells and the cluster with 463,500 shapes.

The final netlist of the top is proved equal to the RTL with the clusters and
SRAMs as black boxes. Made with the RTL and constraints of commit 16ca728
(the SRU change of e32ca95 included) and flow files not yet committed over
it. Not run: sign-off of this layout, and the address pin slews on routed
wires.
