R02: the cluster did not route when 58% meant synthesized area
==============================================================

The first outline divided the synthesized cell area by 0.58. After the scan
swap, taps and placement repair the cluster was placed at 71.5% (depth 32,
735 x 408 um), with +0.550 ns of setup slack. Global routing on met1 to met4
then stopped:

::

  [WARNING GRT-9012] 98% of the die asks for more than detailed routing can
  fill, up to 164% ...
  GRT-0116 ... 272 gcell edges short of free tracks

Lowering the routing adjustments changed nothing. Trials at depth 32 with
smaller shares of the synthesized area:

==================  =======  ==========================  =======
Synthesized share   Placed   Route                       WNS
==================  =======  ==========================  =======
45%                 56.2%    clean                       +0.048
50%                 62.1%    clean, no DRC               -0.165
54%                 66.6%    overflow (GRT-0116)         n/a
58%                 71.5%    overflow (GRT-0116)         n/a
==================  =======  ==========================  =======

The cause is the six-port file: six 37-to-1 multiplexers per lane bit on
four layers. We now read the 58% of the specification as placed
utilization, the figure that sign-off reports, and size the core from the
area after the scan swap times a measured allowance of 1.135 for taps and
repair (``doc/floorplan.rst``, Cluster outline). The -0.165 ns of the 50%
trial were all on clock-gate enables from scan_en in flow mode, which both
sign-off modes hold constant.
