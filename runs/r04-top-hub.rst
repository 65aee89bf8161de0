R04: hub width set by global route
==================================

The plan sized the hub at 400 um for about 800 wires between the bank rows.
The placed top showed the densest cut beside the south bank row instead, with
1,053 nets crossing it (885 between the rows, 659 beside the north row),
because the SRU's status lines to the CSR and the read data of the south
clusters share it. With the router's adjustments and the met4 straps the hub
gives 2.137 usable vertical tracks per um, and at three quarters of that for
through wires 1,087 wires need about 680 um.

Global route over the hub width, total tracks over the adjusted capacity:

=========  ============
Hub (um)   Over (tracks)
=========  ============
450        8,445
510-660    overflow
680        569
=========  ============

The hub is 680 um and the row gap between the banks 103.5 um (the APB and scan
wires from the west pins run through it). The die became 2594.86 x 2600.32 um
with the routed cluster's abstract, aspect 1.002.
