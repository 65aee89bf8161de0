Flat timing and clock tree
==========================

Sign-off times each level of Urbana-EMU on its own. At the top the four
``emu_cluster`` instances are seen through the cluster's Liberty view, so a
path inside a cluster is never timed together with the top's wires and
clock tree, and the clock figures of the top stop at the cluster pins. Two
checks of our own cover this. Both link the two levels flat with the
parasitics of both, and read the top's constraints with propagated clocks.
The flat timing check also holds the timing views of both levels against
the flat timing of the same arcs.

Flat setup
----------

A session reads the cell library of one corner with the SRAM's view, the
top's netlist of ``FLAT_STAGE`` and the cluster's netlist of
``cluster_VIEW_STAGE`` (the stage that the top's views came from), and
links ``emu_top`` with its hierarchy kept. ``scripts/flat_extract.tcl``
extracts both databases afresh before the sessions run, with the kit's max
rules at ss_100C_1v60 and its min rules at ff_n40C_1v95, as the flow does.
The top's SPEF is read once and the cluster's once for each instance, with
``-path``. The constraints are ``constraints/emu_top.sdc`` with
``clock_tree_built`` set, so the port budgets of the top count from the
mean clock arrival over the registers of both levels.

A session fails when:

- an input file cannot be read;
- a cell with connections has no Liberty view (fill and tap cells have no
  pins and link as empty boxes);
- a net with a load has no parasitics, or only some of them;
- a constraint matches nothing;
- an endpoint is unclocked or unconstrained, or the design has a loop.

Outputs that drive nothing (the spare output of tie cells, load buffers
and the SRAMs' dout0 pins) have no parasitics and are counted apart.

Flat timing
-----------

``scripts/flat_timing.tcl`` times setup at ss_100C_1v60 and hold at
ff_n40C_1v95, in the func and shift modes, one session each. A session
prints its worst slack, total negative slack, endpoints and failing
endpoints on a ``FLAT`` line, the ten worst paths on ``PATH`` lines, and
the worst path into, out of and inside the clusters on ``BOUNDARY`` lines.
Each path is marked by where it starts and ends. The session fails on any
negative slack.

In the functional setup session the paths that cross a cluster port are
also held to the cluster's port budgets (Urbana-EMU specification, Cluster
port budgets). The top's share of a port is measured from the mean clock
arrival at that cluster's registers, in the same session:

- at an input, up to the latest arrival at the cell pins behind the port;
- at an output, from the required time at the cell that drives the port,
  up to the next clock edge.

The wire across the port is thus counted to the top. ``BUDGET`` lines give
the tightest port of each cluster for the inputs, gr_data and the outputs,
and ``func_ss_100C_1v60.ports.tsv`` lists every port. A share over its
budget is reported and does not fail the check, since the flat slack is
what binds. Scan ports are left out, because they carry data only in shift
mode.

Clock tree
----------

``scripts/clock_tree.tcl`` takes the same setup in the func mode. The
sinks of ``clk`` are the clock pins of every edge-triggered register of
both levels and clk0 and clk1 of all eight SRAMs. Arrivals count from the
clock edge at the clk port, so they hold the driving cell that the
constraints put on every input. At ss_100C_1v60 the late arrival of the
rising edge is taken and at ff_n40C_1v95 the early one, each with the
derates of the constraints. Skew is the latest less the earliest arrival.

``CLOCK`` lines give the arrivals and skew of the top's flops, the SRAMs,
each cluster, the top level (flops and SRAMs), the cluster level and the
whole clock. The sinks of ``pclk`` are reported apart. The check fails when
any group's latest arrival exceeds ``CLOCK_INSERTION_LIMIT`` or its skew
exceeds ``CLOCK_SKEW_LIMIT``, which default to the clock budgets of the
specification (Urbana-EMU specification, Budgets). The arrival at every
sink goes to ``clock_CORNER.tsv``.

Timing views
------------

The top is signed off through the cluster's Liberty views
(``emu_cluster_CORNER.lib``, written one session a corner from
``constraints/emu_cluster.sdc`` in view mode), and the level above will
read the top's own views. The functional flat sessions therefore write the
flat timing at every port of the four cluster instances and of the top to
``func_CORNER.arcs.tsv``, and two flat sessions in the top's view mode
(below) write ``view_CORNER.arcs.tsv``. ``scripts/view_timing.tcl`` then times the same
arcs with the views, in a session of the same corner with the same
constraints and propagated clocks:

- the cluster's views, linked into the top's netlist with the same SPEF of
  the top, at the pins of ``u_cluster0`` to ``u_cluster3``;
- the top's views (``TOP_VIEWS``, by default
  ``build/handoff/emu_top/emu_top_CORNER.lib``), as the one instance of a
  generated wrapper with the top's ports and nets of no capacitance, at the
  top's ports.

Setup is compared at ss_100C_1v60 and hold at ff_n40C_1v95. A port of the
cluster is no timing node in the flat design, so the flat side is read
from the pins on either side of it:

- at an input, the required time at the port. The view session gives it at
  the pin. Flat, it is the least slack of the cell pins behind the port
  added to the arrival at the port, and that arrival is the flat arrival
  at the driver in the top plus the wire to the pin, as the view session
  times it;
- at an output, the arrival. The view session gives it at the pin, and flat
  it is the arrival at each load in the top less the same wire.

Each edge is compared on its own and the port keeps its worst edge. The
optimism of a port is the margin that the view promises beyond flat
timing, and a positive figure is optimistic. For setup it is the view's
required time less the flat one at an input, and the flat arrival less the
view's at an output. Hold takes the reverse. A session fails when any port is
optimistic by more than ``FLAT_VIEW_TOLERANCE`` or when flat timing has an
arc that the view lacks. Pessimism does not fail. ``VIEW`` lines give the
worst port of each group for every instance, and
``LEVEL_CORNER.views.tsv`` lists every port with both slacks and, at a
cluster input, the driver shift explained below.

At the top's ports the wrapper has no register that the port delays could
refer to, so the slacks there differ by the mean clock arrival, while the
required times and arrivals that are compared do not.

The cluster's views are compared inside the top's functional mode. The
top's own views are written, and compared in both sessions, in the top's
view mode: the functional constraints without driving cells, in which
``rst_n`` and ``presetn`` are timed from the edges of ``clk`` and ``pclk``
instead of by the bounds that ignore clock latency. An arc of a view counts
from the level's clock pin, and such a bound cannot take the latency up to
the synchronizer back out of it. Read with the functional constraints, the
first views of the top promised 4.534 ns more at ``rst_n`` and 1.371 ns
more at ``presetn`` than flat timing (the clock latency at each
synchronizer, and the case-held bypass multiplexer behind it). Removal is
not timed from either reset in any mode, so neither has a hold arc.

The tolerance was chosen after measuring. A view differs from flat timing
for three legitimate reasons:

- The pin's load. The view gives each pin one capacitance where the top's
  driver sees the wire inside the cluster. The driver in the top arrives
  up to 7.4 ps earlier flat than with the view at ss_100C_1v60 (3.4 ps at
  ff_n40C_1v95). This shift is left out of the optimism. The load of the
  cluster's clock pin on the top's tree does count;
- Common-path credit. The view ends the common clock path at its clock pin,
  which can only make it pessimistic. Every path across a cluster port
  launches or captures in the top, so the credit is the same in both
  sessions here;
- Slew tables. The arcs are tables over seven clock and data slews, and
  the view was characterised on an extraction of its own while the flat
  sessions read the written SPEF.

Over the 1052 cluster ports the views lie within -3.9 to +4.4 ps of flat
timing at ss_100C_1v60 and -1.6 to 0.0 ps at ff_n40C_1v95, and over the
top's ports within -7.3 to +0.1 ps and -2.5 to +0.1 ps (run R23).
``FLAT_VIEW_TOLERANCE`` is 0.010 ns, more than twice the largest optimism
measured and a fifth of the least margin of the signed-off layouts (top
hold at ff_n40C_1v95), so an optimistic view can hide at most that much of
it.

Running
-------

================================  ===============================================
Target                            Result
================================  ===============================================
``make flat-timing``              four flat sessions, both modes and corners,
                                  then the views of both levels at both corners
``make clock-tree-check``         clock insertion and skew at both corners
``make flat-timing-faults``       the flat check on four spoiled inputs, each of
                                  which must fail with its own line
``make clock-tree-check-faults``  the clock check with an insertion limit of
                                  1.0 ns, which must fail
``make flat-parasitics``          the extraction alone, run by the targets above
================================  ===============================================

``FLAT_STAGE`` (default ``final``) names the top's stage, so a top that is
not routed yet can be tried at ``route`` or ``cts``. The check builds
nothing and fails when the stage is missing. ``FLAT_THREADS`` (default 4)
sets the threads of every session. Results and logs go to
``build/flat/STAGE/``. ``FLAT_VIEW_LEVELS`` (default ``cluster top``) names
the levels whose views are compared, and ``TOP_VIEWS`` the top's views,
with ``CORNER`` in place of the corner.

Left out
--------

- The typical corner.
- Crosstalk, since coupling capacitance is read as capacitance to ground.
- Pulse width and minimum period checks.
- The SRAM has a typical view only, derated by 10% at every corner as in
  the constraints.
- The clock check counts rising edges at the sinks and takes no account of
  common path pessimism, which flat timing does remove.
- The views are compared in functional mode only, without the typical
  views. The clock pins' own arcs (minimum period, pulse width and clock
  tree latency) are not compared, and ``scan_en`` and ``scan_mode``, held
  by case analysis, carry no arcs.

Results
-------

Run R23 used the final stage of both levels of the flow at commit 1a65e26:
the cluster of R14 and the top of R21. The top had 41,825 timed endpoints.
Every session passed.

=====  ============  =====  =========  ========  =======
Mode   Corner        Check  WNS (ns)   TNS (ns)  Failing
=====  ============  =====  =========  ========  =======
func   ss_100C_1v60  setup  +0.297     0         0
func   ff_n40C_1v95  hold   +0.103     0         0
shift  ss_100C_1v60  setup  +2.139     0         0
shift  ff_n40C_1v95  hold   +0.103     0         0
view   ss_100C_1v60  setup  +0.340     0         0
view   ff_n40C_1v95  hold   +0.090     0         0
=====  ============  =====  =========  ========  =======

The worst functional setup path runs from ``dma_resp_ready`` to the enable
of a clock gate of the SRU's response ring, and the worst inside a cluster
(+0.340 ns) from ``entry_q[18]`` to ``operand_q[240]`` of ``u_cluster1``.
The worst hold paths run from ``seq_op_bundle`` to the issue unit's skid
buffer, and the worst shift setup paths from ``u_csr.req_index`` to
``u_csr.ack_rdata``. The view mode, which has no driving cells, reads the
ports' hold at +0.090 ns. At the cluster boundary:

========  =============================================  ========================================
Path      Setup, func, ss_100C_1v60                      Hold, func, ff_n40C_1v95
========  =============================================  ========================================
into      +1.082 ns, ``u_xbar.u_read_bank2.data[52]``    +0.251 ns, ``u_issue.disp_slot[221]``
          to ``u_cluster1/operand_q[116]``               to ``u_cluster2/dst_q[3]``
out of    +1.564 ns, ``u_cluster2/tt_q[4]``              +0.323 ns, ``u_cluster3/gw_data[4]``
          to ``scan_out[8]``                             to ``u_xbar.write_data[196]``
inside    +0.340 ns, ``u_cluster1``                      +0.127 ns, ``u_cluster1`` (a scan
                                                         data pin in the net-word file)
========  =============================================  ========================================

The top's shares of the cluster ports, at the tightest port of each group:

==========  ==========  ======================  =================  ========================
Cluster     Clock (ns)  Inputs (6.0 ns)         gr_data (4.5 ns)   Outputs (7.0 ns)
==========  ==========  ======================  =================  ========================
u_cluster0  4.514       3.623, ``rst_n``        4.274, ``[60]``    3.424, ``gw_data[22]``
u_cluster1  4.734       5.582, ``op_slot[91]``  4.029, ``[45]``    3.970, ``gr_req_valid``
u_cluster2  4.513       3.638, ``rst_n``        4.143, ``[38]``    3.502, ``gw_data[11]``
u_cluster3  4.635       5.585, ``op_slot[88]``  3.997, ``[23]``    3.677, ``gr_req_addr[9]``
==========  ==========  ======================  =================  ========================

Every leg is within its budget. The gr_data legs, which took 5.74 to
6.32 ns in run R15, are held to their share by the top's routing and final
stages (runs R20 and R21, Urbana-EMU specification, Cluster port budgets).

Clock arrivals, in ns:

==========================  ===================  ===================
Sinks                       ss_100C_1v60, late   ff_n40C_1v95, early
==========================  ===================  ===================
top flops, 4126             4.608 to 4.952       1.491 to 1.633
SRAMs, 16                   4.677 to 4.973       1.522 to 1.640
each cluster, 3266          4.624 to 5.120       1.514 to 1.701
skew in a cluster           0.263                0.086
skew of the top level       0.365                0.149
skew of the cluster level   0.495                0.187
clk, all 17,206 sinks       4.608 to 5.120       1.491 to 1.701
skew of clk                 0.512                0.210
pclk, 80                    1.146 to 1.159       0.393 to 0.399
==========================  ===================  ===================

Insertion is at most 5.120 ns (the flops of ``u_cluster1``) and the skew
over both levels 0.512 ns, both within budget.

The timing views pass at both corners. The worst port of each group over
the four clusters, and of the top, as optimism in ns:

=========  ============  ==========================  ==========================
Level      Group         Setup, ss_100C_1v60         Hold, ff_n40C_1v95
=========  ============  ==========================  ==========================
cluster    op            +0.001, ``op_slot``         0.000, ``op_slot[37]``
cluster    gr_data       +0.004, ``gr_data[55]``     0.000, ``gr_data``
cluster    gr_req        -0.001, ``gr_req_addr``     0.000, ``gr_req_addr``
cluster    gw            0.000, ``gw_data``          0.000, ``gw_data``
cluster    scan          +0.001, ``scan_in``         0.000, ``scan``
cluster    rst_n         +0.001                      0.000
top        seq           0.000, ``seq_op_bundle``    0.000, ``seq_op_bundle``
top        dma           0.000, ``dma_stim_data``    0.000, ``dma_stim_data``
top        apb           0.000, ``apb_paddr[0]``     0.000, ``apb_psel``
top        scan          0.000, ``scan_in``          0.000, ``scan_in[16]``
top        rst_n         0.000                       no arc on either side
top        presetn       0.000                       no arc on either side
=========  ============  ==========================  ==========================

The largest optimism, +0.004 ns at the falling edge of ``gr_data[55]`` of
``u_cluster3``, comes with a driver that arrives later under the view's pin
load, so the top's slack there is smaller with the view than flat. The
views hold every arc that flat timing has at the ports of either level.

Fault runs on the layouts of R23, each failing as expected:

================  ============================================  ==================================================
Fault             Input                                         Line
================  ============================================  ==================================================
missing-spef      no cluster SPEF at ss_100C_1v60               ``FAIL cannot read .../emu_cluster_ss_100C_1v60.spef``
cut-spef          cluster SPEF cut after 1000 nets              ``FAIL 106988 nets without parasitics, such as
                                                                u_cluster0/_19580_/Y, ...``
short-period      clk period 7.0 ns in a copy of the            ``FAIL func ss_100C_1v60 setup: WNS -2.303 ns on
                  constraints                                   15117 endpoints``
fast-view         the cluster's ff_n40C_1v95 view in the        ``FAIL ss_100C_1v60 setup: the view of emu_cluster
                  ss_100C_1v60 view session                     is optimistic by 2.809 ns at u_cluster1/gw_data[26]
                                                                (fall), over the tolerance of 0.010 ns``
insertion         ``CLOCK_INSERTION_LIMIT=1.0``                 ``FAIL clk ss_100C_1v60 all: insertion 5.120 ns at
                                                                u_cluster1/u_netfile.g_lane[17].g_bit[26].bit_q/CLK,
                                                                over 1.0 ns``
================  ============================================  ==================================================
