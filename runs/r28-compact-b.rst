R28: compact derivative, trial b
================================

Trial b (``flow/emu_top_compact/trial_b.tcl``) keeps trial a's outline and
takes up its finding: the APB ports, pclk and presetn now run from the south
cluster channel's cluster edge down along the die-edge channel beside bank
1's outer SRAM, and the scan ports from the north channel up, so no west pin
lies beside a cluster. The south channel takes the 25 um that the north
row's snap had left, 85 um, and the die keeps its height. Same commit,
command and threads as run R27.

::

  [INFO GRT-9010] 146 gcell edges exceed the adjusted capacity by 149 tracks; all have free tracks.
  cut_cluster_band 987 at y 1361.3, hub 582.6 um, met2 and met4 512 475, adjusted tracks 1245, through share 934

.. image:: emu_top_compact_b.png
   :width: 400

===========================  =========  =========
Figure                       Trial a    Trial b
===========================  =========  =========
Die (mm2)                    6.124      6.124
Setup, placed (ns)           +0.487     +0.613
Setup, global route (ns)     -1.777     -1.538
Hold at ff (ns)              +0.134     +0.176
Congested gcell edges        319        146
Band cut / share             891 / 934  987 / 934
===========================  =========  =========

The channel cleared, but the band's cut rose by 96 tracks, over its
share. The logic moved with the pins: the stations and return multiplexers
of the western clusters took more of the middle of the band, and more of
their buses crossed the mid-line. The die-edge channels show only the
driver chains of the six port 1 control pins of each SRAM in their strips.
Early sign-off passed as in R27. Not run: the clock tree, detailed routing
and the rest of sign-off.

Fix for trial c: die-edge channels of 20 um, which keep the strip, its halo
and a row of taps.
