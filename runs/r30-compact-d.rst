R30: compact derivative, trial d
================================

Trial d (``flow/emu_top_compact/trial_d.tcl``) asks whether the die can be
narrower. The bank rows' hub was sized from an estimate of 706 wires, while
trial c's routes took 592 there, and at c's width the bank rows set the die
12 um wider than the band needs. Trial d sizes the bank rows' hub from a
cut of 604, so that the band alone sets the width. Same commit, command and
threads as run R27.

::

  Floorplan: 2.14 usable vertical tracks per um, hub 570.2 um at the clusters (914 wires) and 376.8 um at the banks (604 wires)
  Floorplan: die 2343.24 x 2559.52 um (5.998 mm2), aspect 1.092
  [INFO GRT-9010] 172 gcell edges exceed the adjusted capacity by 173 tracks; all have free tracks.
  cut_cluster_band 966 at y 1299.2, hub 570.7 um, met2 and met4 450 516, adjusted tracks 1220, through share 915

.. image:: emu_top_compact_d.png
   :width: 400

===========================  =========  =========
Figure                       Trial c    Trial d
===========================  =========  =========
Die (mm2)                    6.028      5.998
Band hub (um)                582.6      570.7
Band cut / share             925 / 934  966 / 915
Congested gcell edges        134        172
Setup, global route (ns)     -1.208     -1.685
Hold at ff (ns)              +0.154     +0.117
Bank read port leg (um)      2666       2863
===========================  =========  =========

The narrower band took 41 more tracks than trial c's, 51 over its share,
and the read data legs lost 0.48 ns. The band needs trial c's width, so the
outline stays at trial c. Early sign-off passed as in R27. Not run: the
clock tree, detailed routing and the rest of sign-off.
