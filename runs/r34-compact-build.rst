R34: compact derivative, built
==============================

``emu_top_compact`` ran through every stage of the 1.x top's flow at the
outline of trial c (``make derivative``): the ECO's synthesis of the
patched RTL, floorplan, placement with the scan chains stitched by place,
clock tree, route, the ECO stage on the extracted wires, fill and GDS. The
settings are ``flow/emu_top_compact/derivative.tcl``. The same run at 8 and
at 12 threads gave the same DEF, GDS and netlist.

.. image:: emu_top_compact.png
   :width: 400

==========================  ================  ================================
Stage                       Figure            Note
==========================  ================  ================================
Placement                   +0.675 ns         72.2% of the core
Global route on placement   -1.208 ns         budget views, ideal clocks
Clock tree                  4.727 / 0.592 ns  insertion and skew, both levels
Route                       +0.544 / +0.104   setup and hold, no DRC violation
Final                       +0.544 / +0.104   253,685 um2 of cells, 72.5%
Clock tree, routed          4.759 / 0.494 ns  flow's check on extracted wires
==========================  ================  ================================

The route stage's global route put 1,900 gcell edges over their adjusted
capacity, all with free tracks (the 1.x top: 2,740), and detailed routing
ended with no violation::

  [INFO GRT-9010] 1900 gcell edges exceed the adjusted capacity by 2016 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.
  insertion 4.759 ns (limit 6.0), skew 0.494 ns (limit 0.8) over registers, SRAMs and cluster flops

The worst path of the flow's final report is the sequencer's bundle into
the issue unit's input decode (``seq_op_bundle[182]`` to
``input_stim_write[1]``, +0.544 ns). The worst read data leg, timed on the
cluster's budget views, now starts at a bank's read data register
(``u_read_bank2.data[31]`` to ``u_cluster3/gr_data[31]``, +0.729 ns): after
the tree, the repairs split the return tags' fan-out to the 64 multiplexer
bits, which was the worst start at global route in trial c.

Band cut and bounds
-------------------

The band's cut is measured by the trials' global route stage on the
derivative's placement (``make derivative-global-route``), which now fails
where a cut exceeds its through share. On the placement of the flow it
reads as trial c did, since the netlist, outline and settings are the
same:

::

  cut_cluster_band 925 at y 1361.3, hub 582.6 um, met2 and met4 468 457, adjusted tracks 1245, through share 934
  cut_north_bank_row 592 at y 1851.2, hub 441.4 um, met2 and met4 373 219, adjusted tracks 943, through share 707
  cut_south_bank_row 344 at y 692.0, hub 441.4 um, met2 and met4 194 150, adjusted tracks 943, through share 707

.. image:: emu_top_compact_congestion.png
   :width: 400

To hold the stations and return multiplexers to their clusters' halves of
the band (review row C-1), the floorplan can bound them by query
(``band_bounds``): the cones are found from the cluster pins, gr_data back
to the return tag registers, the request pins forward to the station
registers, and the banks' multiplexers back from the SRAM inputs. Three
arrangements were tried as trials of their own (``make
compact-bound-trials``), judged at global route like the outline's trials:

=====================  ==========================================  ==========  =========  ========
Trial                  Regions                                     Band cut    Congested  Setup
                                                                   (share      gcell      (ns)
                                                                   934)        edges
=====================  ==========================================  ==========  =========  ========
derivative             none                                        925         134        -1.208
column                 stations in 50 um strips at their           977         242        -1.888
                       clusters, return multiplexers stacked in
                       one 320 um column across the middle
quadrants              stations as above, each return multiplexer  1043        1340       -1.784
                       in a quarter of a 320 x 300 um box on its
                       own side
core                   return and bank multiplexers in one 300 x   1059        3992       -1.687
                       300 um box on the band's middle
=====================  ==========================================  ==========  =========  ========

.. image:: emu_top_compact_column.png
   :width: 400

Every bound raised the cut. The layout tool's placer keeps every other
cell out of a region, so a region the size of a half band empties the hub,
and small regions crowd their cells. Without bounds, the placer puts the
four return multiplexers and the banks' multiplexers together in one block
in the hub, a little south of the band's middle (the picture above), so a
read data bit that serves all four clusters crosses the middle once. With
each return multiplexer on its own cluster's side, the bits fork to reach
both sides and cross more than once. We therefore keep the placer's
arrangement and hold it to the share by the check: the derivative's global
route stage fails on a cut over its share, and the same check fails on the
column trial (``make derivative-cut-fault``). The margin stays 9 tracks at
global route. The routed cut is measured by the derivative's bus plan
check.

Not run here: sign-off (run R35) and the own checks on the routed
derivative (run R36).
