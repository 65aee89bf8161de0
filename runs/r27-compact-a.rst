R27: compact derivative, trial a
================================

The first trial of ``emu_top_compact`` lays out the plan as first written
(Compact derivative of the top, T2): bank rows along the north and south
edges, the four clusters in a band between them, a hub of 570 um for the
band's 914 wires and of 440.5 um for the bank rows' 706, 40 um die-edge
channels and 60 um cluster channels. The netlist is that of the release 1.1
ECO's synthesis, with the 1.0 cluster's views. ``make compact-trials`` at
commit 6a23a86, ``NUM_THREADS`` 6, ran the floorplan, placement and global
route (30 s), and the same global route stage on the placed 1.x top as the
reference.

::

  Floorplan: die 2355.20 x 2600.32 um (6.124 mm2), aspect 1.104, bank hub x 957.22 to 1397.98,
    cluster hub x 886.28 to 1468.92, cluster band y 792.20 to 1784.84
  [INFO GRT-9010] 319 gcell edges exceed the adjusted capacity by 331 tracks; all have free tracks.
  cut_cluster_band 891 at y 1257.8, hub 582.6 um, met2 and met4 449 442, adjusted tracks 1245, through share 934

.. image:: emu_top_compact_a.png
   :width: 400

The north row snapped 25.9 um up to a whole met5 strap pitch above the
south row, so the die is 2600.32 um tall, as 1.x is. The core is 10% narrower.
Most of the congested gcell edges lie in the south cluster channel west of
the hub. The 83 APB pins, centred on that channel at two met3 tracks a pin,
reached 26 um past it beside cluster 1, and the channel carried their wires
with the port 0 controls and the outer SRAMs' buses of bank 1. A first run
of the global route without the budget views stopped at 189 edges over the
adjusted capacity with some lacking a free track there.

===========================  ===============  ===============
Figure                       1.x placement    Trial a
===========================  ===============  ===============
Die (mm2)                    6.747            6.124
Setup, global route (ns)     -2.269           -1.777
Hold at ff (ns)              +0.173           +0.134
Congested gcell edges        1298             319
Read data leg (um)           2887             2383
Dispatch leg (um)            2834             1313
DMA port leg (um)            2588             1731
===========================  ===============  ===============

The reference reproduces the 1.x bus plan's legs (read data 2887 um,
dispatch 2834 um, DMA 2588 um, APB 741 um) and its hub cut (1082 tracks at
the south bank row, 1067 routed), so the measures compare across the
trials. Setup is timed with the cluster's budget views and ideal clocks,
before any repair on the global routes. Early sign-off passed (lock,
constrained, exceptions, sdc and taps, ``SIGNOFF PARTIAL``). Not run: the
clock tree, detailed routing and the rest of sign-off.

Fix for trial b: hold the west pins clear of the clusters and widen the
south cluster channel into the space that the snap leaves.
