Project checks
==============

A few short scripts hold the placed levels and the reset behaviour to the
figures of the design plan that the sign-off command does not measure. Each
script prints its findings and one verdict line with PASS or FAIL, and exits
with a non-zero status on failure. A missing input, a tool error, an
unreadable result or a time-out is a failure. The make targets are run from
the project root.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - input
   * - ``check-floorplan-node``
     - ``scripts/check_floorplan.tcl``
     - placed node database, node flow settings
   * - ``check-floorplan-top``
     - ``scripts/check_floorplan.tcl``
     - placed top database, top flow settings
   * - ``check-slvt``
     - ``scripts/slvt_share.tcl``
     - placed node and top databases
   * - ``check-reset-x``
     - ``scripts/reset_x.sh``, ``scripts/reset_x_tb.v``
     - RTL files of ``design.json`` (``RESET_X_DESIGN`` names another,
       such as the ECO's patched copy), macro models, kit cell models
   * - ``check-hops``
     - ``scripts/hop_length.tcl``
     - placed top database
   * - ``checks-selftest``
     - ``scripts/selftest.sh``
     - placed node and top databases
   * - ``check-scan-shift``
     - ``scripts/scan_shift.sh``, ``tb/scan_shift_tb.sv``
     - final netlists and chain lists of both levels
   * - ``check-flat-timing``
     - ``scripts/flat_timing.sh``, ``scripts/flat_timing.tcl``
     - final netlists and parasitics of both levels
   * - ``check-ir-sum``
     - ``scripts/ir_sum.py`` (``IR_SUM_ARGS=--selftest`` for its selftest)
     - voltage tables of both levels' sign-off runs
   * - ``check-pin-order``
     - ``scripts/check_pin_order.sh``, ``flow/node/pin_table.tcl``,
       ``flow/node/placed_pins.tcl``
     - routed node and top databases, ``flow/node/pin_order.txt``,
       ``doc/node_pins.csv``
   * - ``check-handoff``
     - ``scripts/handoff_check.sh``, ``scripts/handoff_check.tcl``,
       ``scripts/handoff_gds.py``
     - ``build/handoff/`` and its manifest
   * - ``rpwr-hold-base-check``
     - ``sha256sum --check --strict``
     - release 1.0's final databases and netlists, ``runs/release_1.0.sha256``
   * - ``rpwr-hold-bench-release``
     - the sign-off command's bench on ``eco/rpwr_hold/deq_*_release.json``
     - release 1.0 RTL with the ECO's test patch alone; passes when the
       ``regs`` run of both levels fails on the read pairs across a block's
       end
   * - ``bist-end-bench-release``
     - the sign-off command's bench on ``eco/bist_end/deq_*_release.json``
     - release 1.1's RTL with release 1.2's bench; passes when the ``bist``
       run of both levels fails in a BIST end case
   * - ``bist-end-bench-nocompare``
     - the sign-off command's bench on ``eco/bist_end/deq_*_nocompare.json``
     - release 1.2's RTL with BIST's compare disabled
       (``tests/faults/bist_no_compare.patch``); passes when the ``bist`` run
       of both levels fails in the BIST fault case

The databases default to ``3_place.odb`` of each level's base variant.
``CHECK_NODE_ODB`` and ``CHECK_TOP_ODB`` select another stage, for example
``make check-slvt CHECK_NODE_ODB=build/node/results/asap7/deq_node/base/6_final.odb``.
Flow settings (``MAX_ROUTING_LAYER``, ``MACRO_ROWS_HALO_X`` and
``MACRO_ROWS_HALO_Y``) are read from the level's ``config.mk``, so the check
sees the values that the flow used. Every OpenROAD session is stopped after
15 minutes, and every step of the reset simulation after 10.

Floorplan and scan
------------------

``check_floorplan.tcl`` reads one placed database in OpenROAD and reports
every item as ``ok`` or ``MISS`` with its figure. Any miss fails the level.
Limits come from the design plan, sections Floorplan, Resets and Test,
unless noted otherwise.

.. list-table:: Node
   :header-rows: 1

   * - item
     - held to
   * - ``utilization``
     - cells, taps and macros over the core between 50% and 56%
   * - ``aspect``
     - die height over width between 1.6 and 1.8
   * - ``macro_columns``
     - CH0 over RS0 and CH1 over RS1 in two columns, the west column within
       one halo of the west core edge, at most 10 um between the columns
   * - ``macro_pins``
     - every macro signal pin in the east half of its macro
   * - ``halos``
     - a halo is set, and no cell, tap or filler lies within it
   * - ``pin_edge``
     - every signal pin on the east die edge
   * - ``supply_pins``
     - every supply pin shape on M6
   * - ``layers``, ``pin_layers``
     - ``MAX_ROUTING_LAYER`` is M6, and no signal pin lies above it
   * - ``scan_flops``
     - every flop is a scan flop (``SDF*``), since the node has no reset
       synchronizer
   * - ``scan_chains``
     - eight chains from ``scan_in`` to ``scan_out`` that hold every scan flop

The node is sized for 53% utilization. The band of 3 points either side
applies at placement, because the clock tree and the timing and hold repair
steps still add cells, and a figure below 50% means that the die is larger
than the logic needs. The memories are found by master and instance path
(``u_channel_mem/u_ch0``, ``u_ch1``, ``u_residual_mem/u_rs0``, ``u_rs1``).
The kit's memories have their pins on the left edge, so the check holds the
placed pin shapes rather than an orientation name. The channel between the
memory columns carries the west column's pins and their buffers, and is
bounded like the channels between nodes at the top.

.. list-table:: Top
   :header-rows: 1

   * - item
     - held to
   * - ``nodes``
     - ``u_node0`` to ``u_node3`` in the west column in R0, ``u_node7`` to
       ``u_node4`` in the east column in MY, rows paired, channels between
       nodes at most 10 um
   * - ``layers``, ``pin_layers``
     - ``MAX_ROUTING_LAYER`` is M7, and no signal pin lies above it
   * - ``scan_flops``
     - every flop outside ``u_reset`` (``deq_reset_sync``) is a scan flop
   * - ``scan_chains``
     - nine chains from ``scan_in`` to ``scan_out``, passing through the
       nodes' own chains, that hold every scan flop of the top

Chains are traced from each ``scan_in`` bit through ``SI`` pins, buffers and
inverters, and through a node from its ``scan_in`` to its ``scan_out`` bit of
the same index. While a scan flop takes its own output on ``SI``, which is
how the flow leaves them before stitching, ``scan_chains`` is reported as
unstitched and misses.

SLVT share
----------

``slvt_share.tcl`` counts the standard cells of one database whose master
ends in ``_SL``. Taps, fillers and decaps are left out of the count, which
can only raise the share, and a hardened node counts at its own level. The
share must not exceed the specification's limit of 28% at either level.

Reset from unknown state
------------------------

``reset_x.sh`` simulates ``deq_top`` in Icarus Verilog (``-g2012``) with
every register, memory and input unknown at the start. The fakeram models
come from ``tb/models`` and the clock gate cell from the kit's models
(``asap7sc7p5t_*.v`` in ``$FLOW_HOME/platforms/asap7/verilog/stdcell``), read
in place. The flow's ``dff.v`` in the same folder is left out because it
defines three of the kit's flops a second time. With both
clocks running, ``rst_n`` is held low for 16 ``clk`` cycles and
``ctl_rst_n`` for 4 ``ctl_clk`` cycles, the minimum times of the design plan
(Resets). From the later release on, the control outputs are sampled once a
``clk`` cycle for 200 cycles and must be 0 or 1.

.. list-table::
   :header-rows: 1

   * - checked
     - not checked
   * - ``s_axis_load_tready``, ``m_axis_est_tvalid``, ``m_axis_est_tlast``,
       ``reg_ack``, ``scan_out``
     - ``m_axis_est_tdata``, ``m_axis_est_tuser``, ``reg_rdata``

The handshake and mode inputs are driven to their idle values after four
cycles, and the payload inputs stay unknown throughout. Plus arguments
``+clk_reset_cycles=N``, ``+ctl_reset_cycles=N`` and ``+check_cycles=N``
change the run.

The script has two modes:

* ``rtl`` (the default) compiles the files of ``design.json`` in their
  order. Icarus Verilog 13.0 cannot elaborate two constructs of the RTL: a
  conditional between enum literals assigned to an enum variable
  (``deq_sequencer``, "requires an explicit cast") and a member of a packed
  struct selected from an unpacked array (``deq_residual``, an internal
  assertion in ``elab_expr.cc``). This mode therefore fails with a
  ``tool:`` message until the simulator reads them.
* ``lowered`` first reads the RTL with the Yosys SystemVerilog front end,
  lowers processes to multiplexers and flops without optimization, and
  simulates the written Verilog. A multiplexer with an unknown select
  merges both inputs where an ``if`` of the RTL would take the else branch,
  so this mode is the more pessimistic of the two.

Run it with ``make check-reset-x RESET_X_MODE=lowered``. Release 1.2
runs it on the patched copy, with
``RESET_X_DESIGN=eco/bist_end/deq_top_bist_end.json``.

Chain hop lengths
-----------------

``hop_length.tcl`` reads the placed top and, for each of the seven hops from
``u_node<n>`` to ``u_node<n+1>``, measures the Manhattan distance from the
centre of the sending node's ``cout_data`` pins to the centre of the
receiving node's ``cin_data`` pins, directly and through the centre of the
registers of spine stage ``u_stage<n+1>``. The node pitch is the row pitch of
the west column. The length through the stage must not exceed the node pitch
plus 20%, the bound of design review finding R6. Unplaced spine stage
registers fail the check.

Self-test
---------

``selftest.sh`` breaks each check's input and expects the failure message
below. Broken databases are written to ``build/checks/selftest``. Any other
outcome, including a database that cannot be broken, fails the self-test.

.. list-table::
   :header-rows: 1

   * - case
     - broken input
     - expected
   * - ``floorplan_missing``
     - database path that does not exist
     - ``FAIL cannot read``
   * - ``floorplan_macro_pins``
     - CH0 turned to R0
     - ``MISS macro_pins``
   * - ``floorplan_halo``
     - one flop moved 0.5 um east of RS1
     - ``MISS halos``
   * - ``floorplan_layer``
     - node checked with ``MAX_ROUTING_LAYER`` M7
     - ``MISS layers``
   * - ``floorplan_node_orient``
     - ``u_node5`` turned to R0
     - ``MISS nodes``
   * - ``slvt_missing``
     - database path that does not exist
     - ``FAIL cannot read``
   * - ``slvt_all``
     - every node cell swapped to its SLVT twin
     - ``FAIL deq_node``
   * - ``hop_missing``
     - database path that does not exist
     - ``FAIL cannot read``
   * - ``hop_moved``
     - ``u_node5`` moved 320 um north
     - ``FAIL`` with hops over the limit
   * - ``reset_x_no_ctl_reset``
     - ``ctl_rst_n`` never asserted (lowered mode)
     - ``FAIL`` naming ``reg_ack``
   * - ``reset_x_no_clk_reset``
     - ``rst_n`` never asserted (lowered mode)
     - ``FAIL`` naming ``s_axis_load_tready``

Scan shift
----------

``scan_shift.sh`` simulates a netlist in Icarus Verilog with ``scan_en``
and ``test_mode`` at 1 and both resets held, with cell models written at
run time from the kit's typical Liberty. Every chain is filled and flushed
with a pseudo-random pattern, and passes only when ``scan_out`` shows the
pattern delayed by exactly the chain's length from the flow's
``scan_chains.txt``, with the polarity that the netlist gives (every SDFH
link inverts once, as the flop has only QN) and no unknown value. Before the
simulation each chain is traced through the netlist and must agree with
the list. At the top, chains 0 to 7 are traced through all eight nodes,
and ``clk`` and ``ctl_clk`` shift in turn, so that a flop on the wrong
clock breaks its chain. By default only the shift cone is simulated, which
leaves every flop's D and every clock gate's enable floating, so a flop
that is not in shift turns unknown; ``--full`` simulates the whole netlist.

``scan_shift.sh --selftest`` (``make check-scan-shift
SCAN_SHIFT_LEVELS=selftest``) runs the node once clean and then on broken
inputs: a missing netlist, a chain list naming a port that does not exist,
a chain listed one flop too long, the last flop of one chain fed from
another chain and a one-second time limit. Each must fail with its own
message.

Flat timing
-----------

``flat_timing.sh`` times the whole chip in OpenSTA, one session for each
mode and corner: the top's final netlist with the node's netlist linked
under ``u_node0`` to ``u_node7``, the kit's Liberty of the corner and the
memories' typical views, the top's SPEF and each node's SPEF by
``read_spef -path``, and the top's constraints with ``::clock_tree_built``
set, so that clocks are propagated and the port budgets count from the
built tree. A run fails on negative setup or hold slack, on an unlinked
cell, on a loaded net without parasitics, on an error in the constraints
and on a time-out. Two kinds of driver have no parasitics by nature and
are counted apart in the report: an output with no net (the clock tree's
dummy loads) and an output whose net reaches no other leaf pin and no
port, which has no wire and which extraction leaves out (the ECO's
release inverters whose only load moved to the hold register). The loads
are counted through the hierarchy, so a node's output that the top reads
is a loaded net. ``--node`` times the node alone against its own
constraints. ``--selftest`` runs the chosen level once clean, in func mode
at the fast corner, and then with a missing SPEF, the SPEF without the
first net that has a load, an unlinked cell, a tightened clock, a
constraint naming a port that does not exist and a 20-second time limit,
each of which must fail.


Clock figures
-------------

``clock_figures.sh`` (``make clock-figures``) prints the clock arrivals of
:doc:`integration`, sections Insertion delay and Placement: the rising
edge's arrival from the clock port without derates, in mode ``func``, at
SS and FF, at the eight nodes' ``clk`` pins, at the top's registers of
``clk`` and of ``ctl_clk``, and each node's corner and orientation. It
also prints the spread of the port registers of ``clk`` (those that a
signal port reaches through logic, as ``flow/top/port_clock.tcl`` finds
them) against the mean of sign-off's own clock arrival script, midway
between early and late, with the five furthest registers. It reads the
top's final database and SPEF (``closure_eco`` by default, or the folder
given as its first argument) with the nodes' views (the second argument,
``build/node/views`` by default). It is a generator of figures, not a pass
or fail check, but it fails when a session errs, when a session does not
reach its last line, when a group has no arrival, when it finds other than
eight nodes or fewer than 100 port registers, or when more than one corner
is loaded. On ``eco4`` with the views ``build/node/abstract`` it gave the
integration notes' figures of that top again to 0.1 ps, and on the routed
closure top of 3cbdcd4 it read the port registers' worst at 74.5 ps where
sign-off read 74.3 ps; on a missing database it failed at both corners.
