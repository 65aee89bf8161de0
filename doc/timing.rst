Flat timing and clock tree
==========================

Sign-off times each level of Urbana-EMU on its own. At the top the four
``emu_cluster`` instances are seen through the cluster's Liberty view, so a
path inside a cluster is never timed together with the top's wires and
clock tree, and the clock figures of the top stop at the cluster pins. Two
checks of our own cover this. Both link the two levels flat with the
parasitics of both, and read the top's constraints with propagated clocks.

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

Running
-------

================================  ===============================================
Target                            Result
================================  ===============================================
``make flat-timing``              four flat sessions, both modes and corners
``make clock-tree-check``         clock insertion and skew at both corners
``make flat-timing-faults``       the flat check on three spoiled inputs, each of
                                  which must fail with its own line
``make clock-tree-check-faults``  the clock check with an insertion limit of
                                  1.0 ns, which must fail
``make flat-parasitics``          the extraction alone, run by the targets above
================================  ===============================================

``FLAT_STAGE`` (default ``final``) names the top's stage, so a top that is
not routed yet can be tried at ``route`` or ``cts``. The check builds
nothing and fails when the stage is missing. ``FLAT_THREADS`` (default 4)
sets the threads of every session. Results and logs go to
``build/flat/STAGE/``.

Left out
--------

- The typical corner.
- Crosstalk, since coupling capacitance is read as capacitance to ground.
- Pulse width and minimum period checks.
- The SRAM has a typical view only, derated by 10% at every corner as in
  the constraints.
- The clock check counts rising edges at the sinks and takes no account of
  common path pessimism, which flat timing does remove.
- The cluster's Liberty view is not compared with the flat paths.

Results
-------

Run R15 used the final stage of both levels of the flow at commit 0d4b43d.
The top had 41,855 timed endpoints. Every session passed.

=====  ============  =====  =========  ========  =======
Mode   Corner        Check  WNS (ns)   TNS (ns)  Failing
=====  ============  =====  =========  ========  =======
func   ss_100C_1v60  setup  +0.340     0         0
func   ff_n40C_1v95  hold   +0.094     0         0
shift  ss_100C_1v60  setup  +2.066     0         0
shift  ff_n40C_1v95  hold   +0.094     0         0
=====  ============  =====  =========  ========  =======

The worst functional setup path lies inside a cluster (``entry_q[18]`` to
``operand_q[240]`` of ``u_cluster1``). The worst hold paths run from
``seq_op_bundle`` to the issue unit's skid buffer, and the worst shift
setup paths from ``u_csr.req_index`` to ``u_csr.ack_rdata``. At the
cluster boundary:

========  =============================================  ========================================
Path      Setup, func, ss_100C_1v60                      Hold, func, ff_n40C_1v95
========  =============================================  ========================================
into      +0.485 ns, ``u_xbar.u_read_bank0.data[23]``    +0.250 ns, ``u_issue.disp_slot[221]``
          to ``u_cluster0/operand_q[279]``               to ``u_cluster2/dst_q[3]``
out of    +1.100 ns, ``u_cluster2/tt_q[4]``              +0.316 ns, ``u_cluster3/gw_data[4]``
          to ``scan_out[8]``                             to ``u_xbar.write_data[196]``
inside    +0.340 ns, ``u_cluster1``                      +0.127 ns, ``u_cluster1`` (a scan
                                                         data pin in the net-word file)
========  =============================================  ========================================

The top's shares of the cluster ports, at the tightest port of each group:

==========  ==========  ======================  =================  =======================
Cluster     Clock (ns)  Inputs (6.0 ns)         gr_data (4.5 ns)   Outputs (7.0 ns)
==========  ==========  ======================  =================  =======================
u_cluster0  4.514       3.556, ``rst_n``        6.315, ``[1]``     3.642, ``gw_data[11]``
u_cluster1  4.765       5.457, ``op_slot[91]``  6.255, ``[1]``     4.196, ``gr_req_valid``
u_cluster2  4.513       3.503, ``rst_n``        5.838, ``[62]``    3.510, ``gw_addr[0]``
u_cluster3  4.641       5.841, ``op_slot[88]``  5.742, ``[1]``     3.703, ``gr_req_addr[9]``
==========  ==========  ======================  =================  =======================

The returning read data misses its budget at every cluster, by up to
1.815 ns, while the flat slack at these ports stays at +1.115 ns or more,
because the cluster uses less than the 5.1 ns that its constraints leave
it. The cluster's sign-off against 4.5 ns therefore does not cover these
paths; the top's sign-off, which times them with the cluster's timing
views, and this flat check do. Each leg runs from a read data register
beside its SRAM through the return multiplexer and 2.8 to 2.9 mm of
repeated wire (``doc/bus_plan.rst``, read_data0 to read_data3). Every input
and output leg is within its budget.

Clock arrivals, in ns:

==========================  ===================  ===================
Sinks                       ss_100C_1v60, late   ff_n40C_1v95, early
==========================  ===================  ===================
top flops, 4126             4.605 to 5.045       1.485 to 1.670
SRAMs, 16                   4.672 to 5.080       1.530 to 1.680
each cluster, 3266          4.624 to 5.152       1.515 to 1.706
skew in a cluster           0.263                0.086
skew of the top level       0.475                0.196
skew of the cluster level   0.528                0.191
clk, all 17,206 sinks       4.605 to 5.152       1.485 to 1.706
skew of clk                 0.547                0.222
pclk, 80                    1.147 to 1.155       0.394 to 0.397
==========================  ===================  ===================

Insertion is at most 5.152 ns (the flops of ``u_cluster1``) and the skew
over both levels 0.547 ns, both within budget. The cluster clock pins are
reached 0.26 ns apart; the flow pads those whose flops come early against
the top's registers and SRAMs (``balance_block_clocks``).

Fault runs on the layout of commit e503c15, each failing as expected:

================  ============================================  ==================================================
Fault             Input                                         Line
================  ============================================  ==================================================
missing-spef      no cluster SPEF at ss_100C_1v60               ``FAIL cannot read .../emu_cluster_ss_100C_1v60.spef``
cut-spef          cluster SPEF cut after 1000 nets              ``FAIL 108156 nets without parasitics, such as
                                                                u_cluster0/_19600_/Y, ...``
short-period      clk period 7.0 ns in a copy of the            ``FAIL func ss_100C_1v60 setup: WNS -2.322 ns on
                  constraints                                   15728 endpoints``
insertion         ``CLOCK_INSERTION_LIMIT=1.0``                 ``FAIL clk ss_100C_1v60 all: insertion 4.754 ns at
                                                                u_bank1.u_sram_hi.u_macro/clk0, over 1.0 ns``
================  ============================================  ==================================================
