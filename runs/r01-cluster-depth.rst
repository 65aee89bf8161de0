R01: cluster size against LOCAL_DEPTH
=====================================

The first full-size synthesis of ``emu_cluster`` at the slow corner, with every
register kept and same-polarity flops, gave 20,101 cells at the default depth
of 32, about 11% under the planned 22,700. The local file depth moves the
size most, so we swept it by passing the parameter to synthesis (RTL of commit
c332f3d):

=====  ======  ======  ======  ======  ======  ======  ======  ======  ======
Depth  24      28      32      34      36      37      38      39      40
Cells  15,888  18,172  20,101  21,136  22,197  22,786  22,794  23,702  23,620
=====  ======  ======  ======  ======  ======  ======  ======  ======  ======

Depth 37 comes nearest (86 cells over), so LOCAL_DEPTH became 37 in commit
04848d8. Nothing was added or cut to reach the count. The top's own logic
synthesized to 12,283 cells in the same flow, against the estimate of 17,000,
because the SRU's stimulus and response storage came out smaller than
planned once its entries were clock gated.
