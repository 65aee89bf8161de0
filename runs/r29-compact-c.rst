R29: compact derivative, trial c
================================

Trial c (``flow/emu_top_compact/trial_c.tcl``) is trial b with die-edge
channels of 20 um in place of 40. The die loses 40.8 um of height, the
south SRAM row stands 20.7 um lower and the north row keeps its pitch above
it. Same commit, command and threads as run R27.

::

  Floorplan: die 2355.20 x 2559.52 um (6.028 mm2), aspect 1.087, bank hub x 957.22 to 1397.98,
    cluster hub x 886.28 to 1468.92, cluster band y 796.50 to 1789.14
  Power grid: met5 straps every 41.4 um, VGND at 41.430 um and VPWR at 28.590 um above the core
  [INFO GRT-9010] 134 gcell edges exceed the adjusted capacity by 135 tracks; all have free tracks.
  cut_cluster_band 925 at y 1361.3, hub 582.6 um, met2 and met4 468 457, adjusted tracks 1245, through share 934

.. image:: emu_top_compact_c.png
   :width: 400

===========================  ============  =========  =========
Figure                       1.x           Trial b    Trial c
===========================  ============  =========  =========
Die (mm2)                    6.747         6.124      6.028
Aspect                       1.002         1.104      1.087
Placed utilization           64.7%         71.1%      72.2%
Setup, placed (ns)           +0.922        +0.613     +0.623
Setup, global route (ns)     -2.269        -1.538     -1.208
Hold at ff (ns)              +0.173        +0.176     +0.154
Congested gcell edges        1298          146        134
Band cut / share             none          987 / 934  925 / 934
North bank row cut / share   848 / 1091    602 / 707  592 / 707
Read data leg (um)           2887          2371       2367
Dispatch leg (um)            2834          1368       1348
Sequencer port leg (um)      1674          1998       1895
DMA port leg (um)            2588          1740       1747
===========================  ============  =========  =========

The band's cut is back within its share, with 9 tracks to spare, and the
congested edges are the fewest of the trials, in the band beside the
western clusters' pins. The worst setup path, as in 1.x, starts at a
return tag register of the crossbar, whose select fans out to its
cluster's 64 multiplexer bits, and ends at gr_data of cluster 1 against
the budget view. The power grid found a strap offset on the supply bars of
all eight SRAMs in both turns. Early sign-off passed (lock, constrained,
exceptions, sdc and taps, ``SIGNOFF PARTIAL``).

The derivative is held to this outline (Compact derivative of the top,
Outline of the derivative). Not run: the clock tree, detailed routing and
the rest of sign-off.
