R24: release 1.0 from a clean checkout
======================================

Commit a0090e5 was cloned into an empty folder, with no ``build/`` and the
kit and tools of ``tools/README.rst``, and these steps ran one after
another, each at 12 threads:

====================================================  ======  =========
Step                                                  Result  Time (s)
====================================================  ======  =========
``make NUM_THREADS=12 signoff``                       pass    2759
``signoff run signoff/emu_cluster.toml --release``    pass    661
``signoff run signoff/emu_top.toml --release``        pass    1556
``make NUM_THREADS=12 handoff``                       pass    6
====================================================  ======  =========

``make signoff`` passed all 13 of its steps (``signoff: 13 passed, 0
failed``), in these times:

=============================  =========
Step                           Time (s)
=============================  =========
layout (``make all``)          397
sign-off, cluster              691
sign-off, top                  1534
``bench-four-state``           24
floorplan checks, both levels  1
scan shift, both levels        25
four-state X checks            1
``flat-timing``                59
``clock-tree-check``           26
``bus-plan-check``             1
=============================  =========

The rebuilt DEF and GDS of both levels are byte for byte those of runs R22
and R23. ``make`` wrote the hand-off set and read it back as part of the
layout step, so the ``make handoff`` step found every stamp up to date and
printed the six read-back verdicts again (``PASS GDS of emu_top`` and the
others).

Verdicts::

  SIGNOFF PASS emu_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS emu_top: 31 passed; not applicable: frozen, rebuilt, faults
  release, cluster: SIGNOFF PASS emu_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  release, top: SIGNOFF PASS emu_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS func ss_100C_1v60 setup: WNS 0.297 ns
  PASS func ff_n40C_1v95 hold: WNS 0.103 ns
  PASS ss_100C_1v60 setup: the view of emu_cluster is within 0.010 ns of flat timing, at most +0.004 ns at u_cluster3/gr_data[55] (fall)
  PASS hub_tracks: 1067 tracks of met2 and met4 taken by the buses across the 680.56 um hub at y 1182.1 um

Both levels' record checks passed: every figure matched ``runs/signoff.csv``
as R22 wrote it. Against the README's table:

===================================  ==================  ==================
Figure                               README (R21-R23)    R24
===================================  ==================  ==================
cluster setup / hold (sign-off)      +0.322 / +0.070     +0.322 / +0.070
top setup / hold (sign-off)          +0.374 / +0.058     +0.374 / +0.058
top power                            297.6 mW            297.6 mW
flat setup / hold                    +0.297 / +0.103     +0.297 / +0.103
gr_data share, tightest              4.274 ns            4.274 ns
clock insertion / skew at ss         5.120 / 0.512 ns    5.120 / 0.512 ns
views against flat timing            +0.004 ns           +0.004 ns
hub cut                              1067 tracks         1067 tracks
===================================  ==================  ==================

Not clean, and left as it is: at the release bars the cluster's mutant
check keeps the two survivors of R18 (``rtl/emu_cluster.sv:258``,
``'!hit_op1'`` stuck at 1 in ``take_return``). The release counts the
design's own bench alone, and the top bench cannot reach them because the
issue unit never lets a return word and a younger op1 result meet on one
entry. The cluster's bench kills both in the runs without the release
bars, and the release bar passes at 28 of 30 caught (93.3% against 85%). Not run here: the fault targets of the project's own
checks (run in R23 on the same layouts) and CI, which ran on the same
commit before this run (18 of 18 steps).
