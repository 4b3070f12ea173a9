First full pass to GDS
======================

The frozen node (106.704 x 181.44 um) was taken from synthesis to GDS
twice with ``make node-final`` on 8 threads, and the top was taken to GDS
once against the views of the first node run. Figures rest on the
fakeram's abstract, typical-only timing model, so every figure that touches
a memory is an estimate. Sign-off figures come from ``signoff run`` on the
final databases, the rest from the flow's logs.

The top's tree, routing and ECO stages of this record (``make top-cts`` to
``make top-eco4``, ``flow/top/eco.tcl`` to ``eco4.tcl``) were removed in
commit a55a164, once the closure flow (:doc:`closure`) took their place.
They are kept in the history and build from commit f5b5d49 or earlier.

Node
----

The first run (flow of commit f857038) reached GDS with two router markers
and a sign-off timing run that failed on four items. The worst setup path
ran from ``cin_valid`` through the BIST start decision to the enable of the
BIST clock gate, whose clock arrives about 130 ps before the mean register
arrival against which the port budgets count::

    -0.0075   slack (VIOLATED)    cin_valid to u_mbist/u_bist_gate/u_icg/ENA, func, SS

The second run (commit 4900911) took the fixes that the first one called
for: the BIST gate opens on the register request itself (an RTL change
after the freeze, with this report as its reason), CH stands 0.96 um above
RS so that CH's lowest read pin keeps its M4 spacing to RS's obstruction,
the scan ports get buffers when the chains are stitched, and the clock
tree's leaf clusters are smaller.

.. list-table:: Node runs
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - synthesized cells
     - 45,106
     - 45,106
   * - cells after the tree, taps and fill aside
     - 51,602
     - 51,801 (final)
   * - hold buffers inserted after the tree
     - 5,089
     - 5,339
   * - cell area, macros and fill aside (final)
     - not read
     - 6,081 um2 (55.8% with the macros)
   * - setup slack after the tree (flow, with 10 ps margin)
     - -10.8 ps
     - +3.4 ps
   * - global route overflow, setup slack
     - 0, -2.4 ps
     - 0, +5.0 ps
   * - router markers after detailed route
     - 2 (M4 spacing at CH's ``rd_out[0]``)
     - 0
   * - sign-off setup, func SS / TT / FF
     - -7.5 / +114.4 / +182.0 ps
     - met at every corner and mode
   * - sign-off hold, worst corner
     - +13.1 ps (FF)
     - met at every corner and mode
   * - clock-pin slew at TT (limit 60 ps)
     - 63.4 ps, 4 pins over
     - 70.2 ps, 14 pins over
   * - ports without a buffer
     - 2 (``scan_in[7]``, ``scan_out[0]``)
     - 0

Run 2 still fails two sign-off items. Clock-pin slew at the typical corner
reaches 70.2 ps at ``g_lane[1].u_lane/b_i[3]``, so the smaller clusters
made it worse, and the branch that drives those pins has not been read
yet. The test-mode net reaches 16 clock-gate ``SE`` pins with up to
0.350 ns of slew at SS against their 0.32 ns limit, because repair at
global route left that net to the router's estimate. Both are listed in
``signoff/pending``.

The full sign-off of run 2 also failed every gate run, on the top RTL's
ring-entry assertion, which fired from the all-ones start because the
top's reset distribution registers then start released::

    fail synth/test=workload: fails from ones: %Error: deq_ring_entry.sv:150: Assertion failed

The top's assertions now wait for the first reset (commit 0e941d1), and
``signoff run signoff/deq_node.toml --only gatesim`` then passed 22 of 22
runs on the synthesized and the final netlist, the BIST run among them.
The rest of that sign-off passed: timing in both modes at SS, TT and FF
(setup +12.7 ps, hold +5.2 ps), DRC, LVS, routing, IR drop (0.42% against
1.2%, fed only where the top's M7 straps cross the node's M6 straps in the
mirrored column), power (40.8 mW), coverage and mutants.

Top
---

The top ran from synthesis to GDS in a trial folder, through the committed
flow with the first node run's views (LEF and Liberty), because the second
node run was still routing when the top's placement had to start. The two
runs' LEFs differ only in the node's obstruction, which reaches 1.111 um
from the node's south edge in run 2 against 2.059 um in run 1. The GDS was
merged with the second node run, and sign-off times the top with the second
run's views.

The first tree stage stopped in hold repair at 7,171 buffers (RSZ-0060) at
-38.3 ps, mainly on the load bus, whose first registers are clocked about
55 ps after the mean arrival. With a hold margin of 10 ps and a buffer share
of 60% the stage closed hold with 3,071 buffers. At global route the top
had no overflow (14.0% usage) and 3 setup endpoints failing, worst
-62.0 ps at the load port's clock-gate enable (``u_load/u_head_gate``),
whose clock arrives before the spine's registers.

.. list-table:: Top run
   :header-rows: 1

   * - figure
     - value
   * - die
     - 275 x 775 um
   * - hold buffers after the tree
     - 3,071
   * - global route overflow
     - 0
   * - setup after global route (flow)
     - -62.0 ps, 3 endpoints
   * - detailed route
     - 87 minutes on 8 threads, 30 GB, 0 markers after 9,304 in the first pass
   * - instances in the final database, fill included
     - 224,797
   * - sign-off setup, worst (func, SS)
     - -30.5 ps, 2 endpoints (``m_axis_est_tready`` to the output clock gate)
   * - sign-off hold, worst (FF)
     - -28.5 ps, 314 endpoints (``u_node5/reg_ack`` into the bridge)
   * - clock-pin slew at TT
     - 186 ps at 41 pins (limit 60)
   * - pins over the slew limit at SS
     - 165 (worst 0.483 ns against 0.32)
   * - port register skew (func, SS)
     - 56.7 ps at ``u_stage4/out_data[199]`` against 45.2 ps

The top's sign-off ran as ``signoff run signoff/deq_top.toml --only
slack,clocks,electrical,routing,placement,grid,macros,structure,size,crossings``
on the routed top, with the second node run's views and GDS. Routing,
placement, grid, structure and size passed. The ``macros`` check found the
LEF that the layout was made with (run 1) different from the final one in
its obstructions, and ``crossings`` found the register bridge's 84 clk to
ctl_clk crossings without a ``[[crossing]]`` entry in the configuration. A
second run, ``--only lvs,ir,power``, passed LVS and power (330.9 mW) and failed
IR: 3.83% drop on VDD and 3.89% on VSS against 1.2%, worst at ``u_node1``
and ``u_node6`` midway down the columns. DRC, gatesim, coverage and
mutants of the routed top were not run.

Second top pass
---------------

The second pass took the top through ``make top-final`` (flow and RTL of
commit ad70d1b) on the views of node run 2, with the fixes that the first
pass called for. After the tree, every clock sink more than 40 um from its
driver gets a buffer beside it (74 buffers, from ``flow/top/clock_leaves.tcl``),
each chain ends on the leaf nearest its port among those within 15 ps of
the clock's mean arrival, the M8 and M9 meshes are 2 um straps in pairs at
a 6.4 um pitch, repair at global route has a slew margin of 30%, and the
register bridge's crossings are listed. Two RTL changes followed reports
of this pass and the first: the spine stage's output enable selects on
``out_ready`` last, and the load head register loads through an enable,
because its clock gate's enable missed setup by 67.5 ps after the tree.
That change restarted the pass at synthesis.

The pass ran synthesis to GDS in about 2 h 20 min on 8 threads: global
placement 20 minutes, the tree 3, global route 16 and detailed route 83
(0 markers after 9,633 in the first pass, 31.5 GB). The tree step inserted
4,105 hold buffers and global route 188 more. Global route had no overflow
at 14.5% usage.

``make signoff`` then ran both sign-offs side by side, which was a mistake:
the top's power, IR and levels checks read the node's own run, which had
not finished, so the top's power left the nodes out (4.906 mW) and levels
failed. ``scripts/signoff_all.sh`` now runs the node first. Those three
checks ran again after the node, ``signoff run signoff/deq_top.toml --only
power,ir,levels``: power 331.4 mW, IR drop 1.57% on VDD and 1.53% on VSS
(against 1.2%, worst at ``u_node6``), and levels open because the node is
open. The run also failed three checks only on stale pending rows (gatesim,
macros and IR), whose items now pass.

.. list-table:: Top, first and second pass
   :header-rows: 1

   * - figure
     - first pass
     - second pass
   * - sign-off setup, worst (SS)
     - -30.5 ps (``m_axis_est_tready`` to the output gate)
     - -40.0 ps at ``scan_out[0]`` only, the rest met
   * - sign-off hold, worst
     - -28.5 ps at FF, 314 endpoints
     - -29.4 ps at SS (13 endpoints), -12.8 ps at FF (119)
   * - clock-pin slew at TT (limit 60 ps)
     - 186 ps, 41 pins
     - met
   * - port register skew (limit 45.2 ps)
     - 56.7 ps, 1 register
     - 48.4 ps, 94 of 394 (load input registers late)
   * - pins over the slew limit at SS
     - 165, up to 0.483 ns
     - 40, up to 0.400 ns
   * - IR drop (limit 1.2%)
     - 3.89%
     - 1.57%
   * - DRC, LVS, routing
     - DRC not run
     - 0 markers in 258 rules (5,396 s), LVS and routing met
   * - gatesim, crossings, macros
     - not run, 84 crossings unlisted, LEF differs
     - 22 of 22 runs, 7 of 7, met
   * - mutants
     - 25 of 30 (bench of 3a41a05)
     - 25 of 30 (bench of e19a984), bar 26

The output miss is chain 0's last flop (``u_stage3/skid_data[98]``),
about 565 um south of ``scan_out[0]``, because chain 0's flops all lie in
the south of the spine. The hold misses are scan links between branches
behind different clock gates whose clocks arrive up to 133 ps apart once
routed, for example::

    -0.0294   slack (VIOLATED)   u_load/g_row[2].feed_addr[6] QN to u_stage1/skid_data[195] SI, func, SS

The flow had repaired hold at global route to its 10 ps margin. These need
a hold ECO on the routed top, which has not been run.

.. list-table:: Own checks in the ``make signoff`` run on the second top pass
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-node``, ``check-floorplan-top`` on the final databases
     - PASS, PASS
   * - ``check-slvt``
     - PASS, node 0.2% (119 of 51,801), top 0.7% (226 of 32,408)
   * - ``check-hops``
     - PASS, 7 hops within 220.49 um
   * - ``check-reset-x``
     - PASS, every control output known for 200 cycles after reset
   * - ``check-scan-shift``
     - PASS, node 8 chains and top 9 chains (8 through the nodes, 93 flops on ctl_clk), the top in 717 s
   * - ``check-flat-timing``
     - FAIL: func SS setup -43.4 ps (``scan_out[0]``), hold -29.4 ps; func FF hold -12.8 ps at 121 endpoints; shift passes at both corners

Flat timing agrees with sign-off in func mode. In shift mode it passes
where sign-off finds the same hold misses, because OpenSTA passes no edge
through a clock gate whose SE is held at 1, so it leaves the gated
registers untimed there.

Node ECO
--------

``make node-eco`` runs ``flow/node/eco.tcl`` on the routed node of run 2 as
a variant of its own (``eco``). It doubles the two leaf drivers that carry
an SRAM pair (``clkbuf_leaf_8_clk_regs`` and ``clkbuf_leaf_102_clk_regs``,
BUFx12 to BUFx24) and gives each group of clock gates within 40 um a BUFx4
on ``test_mode`` (six buffers), then reroutes the eleven touched nets. The
detailed router took four passes (215, 149, 144 and 0 markers) in about an
hour on 3 threads, because it checks the whole node again. Its partial
sign-off ran with a copy of the node's configuration whose odb and gds
name the variant, ``--only slack,clocks,electrical,routing,lvs``.

.. list-table:: Node run 2 against its ECO
   :header-rows: 1

   * - figure
     - run 2
     - ECO
   * - setup, worst (SS)
     - +12.7 ps
     - +10.4 ps
   * - hold, worst (FF)
     - +5.2 ps
     - +7.1 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 70.2 ps, 14 pins
     - 66.5 ps, 2 pins (``g_lane[1].u_lane/b_i[1]`` to ``[3]``)
   * - slew at SS (limit 0.32 ns)
     - 0.350 ns, 16 SE pins
     - met
   * - routing, LVS
     - met
     - met

The remaining clock-pin slew lies on the branch of ``clknet_leaf_8_clk_regs``
toward ``u_ch0``'s clock pin, 23 um west of the driver, so the far SRAM of
each pair needs a buffer of its own. A second round of the stage adds a
BUFx8 beside the leaf driver for each SRAM clock pin more than 15 um away
(u_ch0, u_rs0, u_rs1). Its partial sign-off passed all five checks:
setup +11.2 ps, hold +3.5 ps, clock-pin slew met, electrical met, routing
and LVS met.

The variant then became the node's result. Its views, the top's merged GDS
and ``signoff/deq_node.toml`` take it, and ``make node-abstract`` depends on
``make node-eco``. The views written from it differ from those of run 2 by
about 0.1 ps on the port arcs (clock-to-output at the fast corner 206.53 ps
against 206.46 ps on ``cin_ready``), so the top's second pass, placed and
routed on the views of run 2, stands on the new ones unchanged. The full
sign-off of the variant, ``signoff run signoff/deq_node.toml -j 6
--record`` at commit fb4495d, ended with SIGNOFF PASS: 28 checks passed,
setup +11.2 ps, hold +3.5 ps, 40.8 mW.

Top ECO
-------

``flow/top/eco.tcl`` runs on a copy of the second top pass's routed
database, parasitics and constraints as the variant ``eco``, with the
node's views from its ECO variant, and ``make do-6_report do-gds`` then
finishes the variant. The sign-off configuration takes its database and
GDS. It ran with the script of commit aca91f1 on 12 threads. Its steps and
what each did:

.. list-table:: Steps of the top ECO
   :header-rows: 1

   * - step
     - effect
   * - delay buffer ahead of the load unit's tree taken out
     - ``delaybuf_94_clk``, ahead of 128 port registers; mean arrival of the 394 port registers 691.3 to 680.2 ps, latest 745.8 to 721.1 ps (the ECO's own timing on the flow's parasitics)
   * - ``repair_design`` on the extracted parasitics, slew margin 20%
     - 227 slew misses, 52 cells resized, 76 buffers on 177 nets
   * - ``repair_timing -setup``, margin 10 ps
     - nothing to repair, since the nets that the last step added carry no parasitics there
   * - ``repair_timing -hold``, margin 6 ps
     - 432 buffers at 373 endpoints
   * - legalization, with every cell locked but the new and resized ones
     - 1,108 nets changed
   * - global route ``-end_incremental``, then detailed route of every signal net from the global routes
     - 0 markers after five passes (6,520, 493 and fewer), 53 minutes on 12 threads, 30 GB

A first attempt rerouted only the changed nets. Its detailed router
stopped in the third pass, 80 minutes in, with DRT-1231 on
``u_rpwr/g_node[2].g_stage[1].feed_sum[8]``'s SI pin, which had no access
point. That attempt also legalized every cell on a changed net and used a
hold margin of 12 ps (1,045 buffers). The committed stage locks every
existing cell and reroutes every signal net, which took less time than the
incremental attempt had taken to fail.

The full sign-off of the variant, ``signoff run signoff/deq_top.toml -j 14
--record``, ran on the ECO's results with the configuration of commit
31d64f4.

.. list-table:: Top, second pass against its ECO
   :header-rows: 1

   * - figure
     - second pass
     - ECO
   * - setup, worst (SS)
     - -40.0 ps at ``scan_out[0]``
     - +15.1 ps, met in both modes at every corner
   * - hold, worst
     - -29.4 ps at SS (13 endpoints), -12.8 ps at FF (119)
     - -1.8 ps at FF, 3 endpoints (``u_stage6/skid_data[31]`` to ``u_stage6/out_data[31]``, -0.4 and 0.0 ps on two more)
   * - port register skew (limit 45.2 ps)
     - 48.4 ps, 94 of 394
     - 37.0 ps at SS, earliest ``u_exit/u_output/out_data[31]``
   * - pins over the slew limit
     - 40 at SS, up to 0.400 ns
     - none, worst 0.303 ns at SS
   * - IR drop (limit 1.2%)
     - 1.57% on VDD, 1.53% on VSS
     - 1.574% on VDD, 1.532% on VSS (the grid is unchanged)
   * - power
     - 331.4 mW
     - 331.6 mW
   * - DRC, LVS, routing
     - 0 markers, met, met
     - 0 markers in the 437 of 2,184 windows that the tool drew (2,806 s), met, met
   * - gatesim, coverage, crossings, equivalence
     - met
     - met
   * - mutants
     - 25 of 30, bar 26
     - 25 of 30, bar 26

Clocks and electrical failed in that run only on their stale pending rows.
Both rows were then removed, and ``signoff run signoff/deq_top.toml --only
clocks,electrical --out build/scratch/top_eco_clocks`` passed both: port
skew 37.0 ps at SS, clock-pin slew 58.6 ps at TT, pin slew 0.303 ns at SS.

.. list-table:: Own checks on the final databases of both ECO variants
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-node``, ``check-floorplan-top``
     - PASS, PASS
   * - ``check-slvt``
     - PASS, node 0.2% (119 of 51,810), top 0.7% (227 of 32,915)
   * - ``check-hops``
     - PASS, 7 hops within 220.49 um
   * - ``check-scan-shift``
     - PASS, node 8 chains and top 9 chains, the top in 686 s
   * - ``check-flat-timing``
     - FAIL: func FF hold -1.8 ps at 3 endpoints, the misses that sign-off finds; func SS setup +15.1 ps, hold +7.8 ps; shift passes at both corners

These ran one at a time with the ``make check-*`` targets, with the ECO
variants' databases named on the command line for the floorplan, SLVT and
hop checks. ``check-reset-x`` works on the RTL and did not run again.

The top picture of that time showed the second pass before the ECO;
the picture of the ECO rounds that followed was removed with the rounds,
and ``runs/top_closure.png`` shows the top of the closure flow
(:doc:`closure`).

The three hold misses appeared after the full reroute. The ECO's own
timing, on the flow's parasitics with the new nets unannotated, had left
6.0 ps of hold slack. They need a second, small hold round.

Rebuild on the denser grid
--------------------------

Both levels were built again from an empty ``build/``: the node with
``make node-abstract`` on 8 threads (synthesis to its three views in 51
minutes), the top with ``make top-eco`` on 10 threads, on the grid of
commit 32ad2ca. The node's sign-off on the new feed points,
``signoff run signoff/deq_node.toml -j 4 --record`` at commit cdcfd14,
ended with SIGNOFF PASS (28 checks), with every recorded figure equal to
that of commit fb4495d: the node rebuilds exactly at a fixed thread count.
Its IR drop fell from 0.42% to 0.381%, since the denser M7 feeds its M6
straps at 4,125 points a supply instead of 1,617.

Grid over the nodes
~~~~~~~~~~~~~~~~~~~

The top's drop was worst at the nodes' pins. OpenROAD's own analysis of
the nodes alone on the top's floorplan (``scripts/ir_grid_trial.tcl``,
each node drawing its sign-off power of 40.8 mW, the bump map as sources)
read 1.42% for the grid of the second pass, against 1.574% at sign-off, and
split the drop by making one layer ideal at a time. These variants ran by
hand on edited copies of the grid file and the script; only the committed
grid's run is ``make ir-trial``. All are estimates.

.. list-table:: Drop estimates of the nodes alone (worst node, VDD)
   :header-rows: 1

   * - grid
     - drop
   * - M7 pairs over the nodes at 10.8 um (second pass)
     - 1.42%
   * - the same, M6 ideal / M8 and M9 ideal / M7 ideal / V6 and V7 ideal
     - 0.22% / 0.93% / 1.19% / 1.35%
   * - M7 pairs at 5.4 um, offset 2.0 or 3.0 um
     - 1.02%, 0.89%
   * - M7 pairs at 3.6 um, offset 2.0, 1.0 or 3.0 um (committed: 2.0)
     - 0.66%, 0.85%, 0.85%
   * - M7 pairs at 2.7 um, offset 2.0 or 1.0 um
     - 0.78%, 0.64%
   * - M7 pairs at 4.32 um
     - 0.92%

The trial solves VDD only. At sign-off the rebuilt top read 0.77% on VDD
and 1.08% on VSS, worst at ``u_node6`` and ``u_node5`` in the mirrored
column, so VSS keeps less room under the limit than the trial showed.

The nodes' M6 straps, between the crossings where the top's M7 feeds
them, carry most of the drop, so the M7 pairs over the nodes went from a
10.8 um to a 3.6 um pitch. The top puts no signal wire on M7 over a node
(read from the routed ECO variant's DEF), so the straps take no routing.

Top flow and ECO
~~~~~~~~~~~~~~~~

The top ran from synthesis to GDS in 73 minutes on 10 threads. Global
route had no overflow at 14.3% usage (M7 3.7%); the tree step inserted
4,460 hold buffers; detailed route ended with 0 markers after passes of
9,354, 660, 302 and fewer markers. The ECO (``flow/top/eco.tcl`` at a hold margin
of 10 ps) found the 393 port registers within 41.2 ps of their mean clock
arrival with no delay buffer left to take out, fixed 209 slew misses (49
cells resized, 62 buffers), inserted 577 hold buffers at 400 endpoints and
routed every signal net again with 0 markers in 33 minutes; the report
and GDS steps took 6 more.

Its full sign-off, ``signoff run signoff/deq_top.toml -j 12 --record`` with
the configuration of commit cdcfd14 and the pending rows of slack and IR
taken out, passed 26 of 34 checks (figures recorded at commit b391c38):

.. list-table:: Top, ECO on the second pass against the ECO of the rebuild
   :header-rows: 1

   * - figure
     - second pass ECO
     - rebuild ECO
   * - setup, worst (SS)
     - +15.1 ps
     - +18.7 ps
   * - hold, worst (FF)
     - -1.8 ps at 3 endpoints
     - +2.1 ps
   * - port register skew (limit 45.2 ps)
     - 37.0 ps
     - 42.1 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 58.6 ps
     - 60.16 ps at ``u_load/g_row[1].feed_data[13]``, 1 of 7,265 pins over
   * - pins over the slew limit at SS
     - none
     - 3, up to 0.3446 ns (``u_stage6/_1237_/A2`` and
       ``u_stage6/skid_data[147]``, on a 136 um net from a BUFx3)
   * - IR drop (limit 1.2%)
     - 1.574%
     - 1.076% (VDD 0.77%)
   * - power
     - 331.6 mW
     - 331.7 mW
   * - DRC, LVS, routing, levels
     - met
     - met (DRC 2,508 s)
   * - mutants
     - 25 of 30, bar 26
     - 25 of 30, bar 26

``make check-flat-timing`` on the same results failed on two paths that
cross a node's edge: setup -3.9 ps at SS from ``u_reset/node_line[3][3]``
to ``u_node3/reset_n`` (the views read +18.7 ps: their setup arc on
``rst_n`` is -61.2 ps where the flat path gives -38.7 ps), and hold -2.9 ps
at FF from ``u_node6/u_regs/reg_rdata[21]`` to
``u_bridge/g_row[0].below_rdata[21]`` (the views read +3.4 ps).

A probe of the same database found the nets into the nodes far over the
kit's transition limit at SS: 498 pins over 290 ps, up to 677 ps at
``u_node3/reg_wdata[6]``, mostly the load and register buses at node 3
and node 4. The nodes' views carry no limit on their pins, so neither the
flow nor sign-off held those nets to one, while each such pin feeds a
BUFx2 input buffer inside the node, whose limit is 320 ps.
``constraints/deq_top_nodes.sdc`` now gives every pin of the top 320 ps;
sign-off reads it in both modes after ``deq_top.sdc``.

Second top ECO round
~~~~~~~~~~~~~~~~~~~~

``make top-eco2`` runs ``flow/top/eco2.tcl`` on a copy of the ECO
variant's routed database, parasitics and constraints as the variant
``eco2``, reading ``constraints/deq_top_nodes.sdc`` as well, and the
sign-off configuration, ``make signoff``, the own checks and the top
picture now take that variant. It ran on 14 threads:

.. list-table:: Steps of the second top ECO round
   :header-rows: 1

   * - step
     - effect
   * - drivers of clock sinks slower than 62 ps at SS to SLVT
     - 2 leaf drivers (``u_load/g_row[1].feed_data[13]`` at 68.6 ps, ``u_stage7/out_data[108]`` at 63.6 ps)
   * - buffers and inverters on the reset lines to the nodes' ``rst_n`` to SLVT
     - 9 cells (two were SLVT already)
   * - ``repair_design`` on the extracted parasitics, with the nodes' pins limited
     - 450 slew misses, 8 cells resized, 780 buffers
   * - ``repair_timing -setup``, margin 10 ps
     - nothing to repair
   * - ``repair_timing -hold``, margin 10 ps, the nodes' clock-to-output taken 4% faster
     - 336 buffers at 323 endpoints
   * - legalization of the new and resized cells, detailed route of every signal net
     - 1,901 nets changed; 0 markers after seven passes (9,999, 792, 447, 16, 3, 3, 0), 25 minutes

A first attempt routed again only the 1,303 nets that it had changed, at a
hold margin of 4 ps. Its router stopped in the third pass with DRT-1231
on ``u_stage0/out_data[56]``'s SI pin, which had no access point, as the
first round's incremental attempt had; the committed round routes every
signal net again, and so repairs hold to 10 ps as the first round does.

Its full sign-off, ``signoff run signoff/deq_top.toml -j 12 --record`` on
``eco2`` with the configuration that names it and reads the nodes' limit,
passed 27 of 34 checks; electrical failed and mutants stayed open:

.. list-table:: Top, first ECO round of the rebuild against the second
   :header-rows: 1

   * - figure
     - first round
     - second round
   * - setup, worst (SS)
     - +18.7 ps
     - +16.8 ps
   * - hold, worst (FF)
     - +2.1 ps
     - +6.0 ps
   * - port register skew (limit 45.2 ps)
     - 42.1 ps
     - 43.8 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 60.16 ps, 1 pin over
     - 57.8 ps
   * - pins over the slew limit at SS
     - 3 (the nodes' pins not limited)
     - 9, up to 0.3491 ns: ``u_node3/ld_data[125]``, ``u_node2/cin_data[167]``,
       ``u_node4/ld_data[125]``, ``u_node7/cin_data[197]`` and ``[180]``, and
       four pins in ``u_stage6`` on long nets
   * - IR drop (limit 1.2%)
     - 1.08% (VDD 0.77%)
     - 1.08% (VDD 0.77%)
   * - power
     - 331.7 mW
     - 331.7 mW
   * - cells placed, cell area
     - 33,270, 4,936 um2
     - 34,386, 5,018 um2
   * - DRC, LVS, routing, levels, gatesim
     - met
     - met (DRC 0 markers in 437 of 2,184 windows, 2,279 s)
   * - mutants
     - 25 of 30, bar 26
     - 25 of 30, bar 26

The round's repair held the nodes' pins to 256 ps (a 20% margin) on the
first round's parasitics, with the new nets unannotated; after the full
reroute five of them and four pins in ``u_stage6`` ended over 320 ps.
They are listed in ``signoff/pending``, and ``signoff run
signoff/deq_top.toml --only electrical --out build/scratch/top_elec`` then
read the item as open. A third round on this round's parasitics followed
(next section).

.. list-table:: Own checks on the second round's results
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-node``, ``check-floorplan-top``
     - PASS, PASS (channels 2.30 um, spine 59.40 um, 9 of 9 chains)
   * - ``check-slvt``
     - PASS, node 0.2% (119 of 51,810), top 1.4% (466 of 34,386)
   * - ``check-hops``
     - PASS, 7 hops within 220.49 um
   * - ``check-scan-shift``
     - PASS, node 8 chains and top 9 chains, the top in 614 s
   * - ``check-flat-timing``
     - FAIL: func SS setup -2.1 ps at 1 endpoint, ``scan_in[1]`` through
       ``wire18935`` (a BUFx2 that the round added, driving 28 fF) into
       ``u_node0/u_regs/scratch[5]``'s scan input; func FF hold +2.6 ps,
       shift passes at both corners. The reset line to node 3 and the hold
       path into ``u_bridge`` that failed after the first round now pass.

These ran one at a time with the ``make check-*`` targets and the second
round's databases. ``check-reset-x`` works on the RTL and did not run again.

Third top ECO round
~~~~~~~~~~~~~~~~~~~

``make top-eco3`` runs ``flow/top/eco3.tcl`` on a copy of the second
round's routed database, parasitics and constraints as the variant
``eco3``, reading ``constraints/deq_top_nodes.sdc`` as well. The sign-off
configuration, ``make signoff``, the own checks and the top picture took
that variant until the fourth round. It ran on 14 threads, in 35 minutes.

Two findings set its method. First, the flow's own extraction of the
second round read the same 349.1 ps on ``u_node3/ld_data[125]`` as
sign-off did, so the misses were in the layout and not in the extraction:
that round's ``repair_design`` had judged every net that it changed with
wire-load models (EST-0027, no parasitics estimated), so with no wire at
all. Second, its reroute of every net had moved transitions on nets that
it did not change by up to 40%: ``u_node7/cin_data[197]`` read 253 ps on
the first round's parasitics and 341 ps after the second round.

A first try of the round, with a script that was not committed, gave the
drivers of 154 nets over 75% of the limit (70% at a node's pin) a larger
size, added 17 slew buffers and 132 hold buffers, and routed every net
again with 0 markers. Its own extraction then read two pins over the
limit, up to 339.8 ps, and 321.9 ps after their drivers went to SLVT. One
of the two, ``u_node7/cin_data[129]``, kept its wires (141 um on M5), and
its capacitance still rose from 20.1 to 29.7 fF from its neighbours: the
long buses into the nodes run side by side on M5, and a larger driver does
not hold such a net to the limit through a reroute. That try was not
signed off.

The committed round therefore shortens the long nets:

.. list-table:: Steps of the third top ECO round
   :header-rows: 1

   * - step
     - effect
   * - a buffer (BUFx4f, LVT) halfway from the driver to the loads of every
       net over 60% of the limit at SS whose pins lie more than 100 um
       apart, on the second round's extracted parasitics
     - 485 nets
   * - a larger inverter or buffer driving every shorter net over 75% of
       the limit (70% at a node's pin)
     - 44 drivers
   * - ``repair_design``, 20% slew margin
     - 6 misses, 1 cell resized, 7 buffers in 5 nets
   * - ``repair_timing -setup``, margin 10 ps
     - nothing to repair
   * - ``repair_timing -hold``, margin 10 ps, the nodes' clock-to-output
       taken 4% faster
     - 314 buffers at 223 endpoints
   * - legalization of the new and resized cells, detailed route of every
       signal net
     - 851 cells moved up to 3.4 um; 1,579 nets changed; 0 markers after
       five passes (10,027, 808, 423, 3, 0), 25 minutes
   * - the flow's extraction of the routed result, in the step
     - worst input transition 288.8 ps, none over 320 ps; setup +12.5 ps,
       hold +5.6 ps on the nodes' views

The first sign-off of the round, at commit c107177, failed on two faults
of the script, which commit 0bcd3dd mends. The new buffers and their
nets took one prefix, so each buffer had the name of its net; no Verilog
reader takes that, and rtl, structure, crossings, equiv, gatesim, power,
ir and the scan-shift check failed on the netlist. And the step extracted
the routed top before it wrote the database, which dropped the router's
patches: routing and DRC failed on M2 minimum area and V1 enclosure.
With the names apart and the write first, the round routed to the same
figures.

``make signoff`` then ran end to end at commit 0bcd3dd, on a ``build/``
whose earlier stages were up to date (it rebuilt nothing but the two
supply tables, which matched the committed ones). The node's sign-off
ended with SIGNOFF PASS (28 checks), with the figures of commit cdcfd14.
The top's passed 27 of 34 checks (five do not apply); mutants stayed open,
and electrical failed only on the two rows of ``signoff/pending`` that
listed the second round's slew misses, since nothing failed under them
any more: no pin was over its limit at any corner, in either mode. The
rows are removed.

.. list-table:: Top, second ECO round against the third
   :header-rows: 1

   * - figure
     - second round
     - third round
   * - setup, worst (SS)
     - +16.8 ps
     - +24.9 ps (to ``scan_out[3]``; +26.4 ps to a register)
   * - hold, worst (FF)
     - +6.0 ps
     - +5.6 ps
   * - port register skew (limit 45.2 ps)
     - 43.8 ps
     - 45.14 ps at SS
   * - clock-pin slew at TT (limit 60 ps)
     - 57.8 ps
     - 55.5 ps
   * - pins over the slew limit
     - 9 at SS, up to 0.3491 ns
     - none at any corner
   * - IR drop (limit 1.2%)
     - 1.08% (VDD 0.77%)
     - 1.076% (VDD 0.772%)
   * - power
     - 331.7 mW
     - 331.7 mW
   * - cells placed, cell area
     - 34,386, 5,018 um2
     - 35,192, 5,101 um2
   * - DRC, LVS, routing, levels, gatesim
     - met
     - met (DRC 0 markers in 437 of 2,184 windows, 2,355 s)
   * - mutants
     - 25 of 30, bar 26
     - 25 of 30, bar 26

The port register skew passes with 0.07 ps to spare
(``u_exit/u_output/out_data[198]``'s clock pin at SS). The round placed no
clock buffer; the reroute of every net, the clock nets among them, moved
it from 43.8 ps.

.. list-table:: Own checks in the ``make signoff`` run of commit 0bcd3dd
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-node``, ``check-floorplan-top``
     - PASS, PASS
   * - ``check-slvt``
     - PASS, node 0.2% (119 of 51,810), top 1.3% (468 of 35,192)
   * - ``check-hops``
     - PASS, 7 hops within 220.49 um
   * - ``check-reset-x``
     - PASS, every control output known for 200 clk cycles after reset
   * - ``check-scan-shift``
     - PASS, node 8 chains and top 9 chains, the top in 644 s
   * - ``check-flat-timing``
     - FAIL: func SS setup -3.7 ps at 1 endpoint, from
       ``u_bridge/node_reg_req[3]`` through ``place9921`` (a BUFx2, LVT,
       driving 17.3 fF, 118 ps at node 3's pin) into the enable of node 3's
       ``u_mbist/u_bist_gate`` clock gate; three more endpoints on the same
       line are met by 1.6 to 3.2 ps. The nodes' views read every path of
       the top at +24.9 ps or better, so they read this one at least
       28.6 ps better than flat timing does. Func FF hold +2.6 ps, shift
       setup +89.2 ps and hold +5.8 ps pass; the second round's miss on
       ``scan_in[1]`` is gone, its net now buffered halfway.

``make signoff`` took 72 minutes and exited with an error, as its script
does when any step fails: here the top's sign-off and the flat timing.

With the two rows removed, a second full sign-off of ``eco3``
(``signoff run signoff/deq_top.toml -j 8 --out build/scratch/top_rerun``)
passed electrical (13 of 13 items) and every other check that it
finished: 24 passed and 3 did not apply. It was stopped before the rest,
DRC and mutants among them, had ended, when the fourth round below
replaced ``eco3``.

Fourth top ECO round
~~~~~~~~~~~~~~~~~~~~

The flat timing miss lies on a line of two small top cells,
``u_bridge/_1968_`` (an INVx1, RVT) and ``place9921`` (a BUFx2, LVT,
driving the 17.3 fF net to node 3's pin). A probe copy of
``scripts/flat_timing.sh``, which gave the two cells their SLVT twins by
``replace_cell`` before timing, read that path at +20.3 ps at func SS and
left hold where it was (func FF +2.6 ps). ``make top-eco4`` makes that
change in the database: ``flow/top/eco4.tcl`` swaps the two masters on a
copy of the third round's ``6_final.odb`` as the variant ``eco4``, after
checking that each instance exists with the master that it expects, and
the stock ``6_report`` and ``gds`` steps finish the variant. An SLVT cell
has the footprint and pins of its twins, so nothing is placed or routed
again; the step took 7 minutes, most of it the final report. The sign-off
configuration, ``make signoff``, the own checks and the picture now take
``eco4``.

Its full sign-off, ``signoff run signoff/deq_top.toml -j 14 --record
--out build/scratch/top_eco4`` with the configuration that names ``eco4``
and without the electrical rows, ended with SIGNOFF OPEN: 28 checks
passed, five did not apply, and mutants (25 of 30 against 26) are open on
the pending list. Its figures equal the third round's to the digits
shown (setup +24.9 ps, hold +5.6 ps at FF, port skew 45.14 ps, clock-pin
slew 55.5 ps, IR 1.076%, 331.7 mW, 35,192 cells, 5,101 um2; DRC 0 markers
in 437 of 2,184 windows, 2,425 s), since the two cells lie on no path
that the nodes' views read as the worst.

.. list-table:: Own checks on the fourth round's results
   :header-rows: 1

   * - check
     - result
   * - ``check-flat-timing``
     - PASS: func SS setup +20.3 ps, func FF hold +2.6 ps, shift SS setup
       +89.2 ps, shift FF hold +5.8 ps
   * - ``check-floorplan-node``, ``check-floorplan-top``
     - PASS, PASS
   * - ``check-slvt``
     - PASS, node 0.2% (119 of 51,810), top 1.3% (470 of 35,192)
   * - ``check-hops``
     - PASS, 7 hops within 220.49 um
   * - ``check-scan-shift``
     - PASS, node 8 chains and top 9 chains, the top in 715 s

These ran by the ``make check-*`` targets with the arguments that
``scripts/signoff_all.sh`` gives them, on the ``eco4`` databases;
``check-reset-x`` works on the RTL and passed in the ``make signoff`` run.
That was before the run from a clean checkout below, which made every
stage through ``eco4`` and ran the sign-off and the own checks in one piece.

``make signoff`` from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` ran in one piece on a fresh clone of commit fa32866, with
its own ``build/`` link to an empty folder, from 07:46 to 12:59 (5 h 13 min)
on this 15-core machine, each stage at the thread count that the Makefile
pins. It exited with status 0. Times, to the minute from the results' file
dates: node synthesis to views 51 min, top synthesis to its final database
66 min, the top's ECO rounds 38, 39, 40 and 7 min, and the supply tables
and ``scripts/signoff_all.sh`` 71 min (the top's sign-off 32 min of it).

Every layout result repeats the earlier build exactly. The node's three
timing views and its LEF, and the top's ``6_final.odb`` and ``6_final.v``
of ``base``, ``eco``, ``eco2``, ``eco3`` and ``eco4``, have the same
SHA-256 as the build that the figures above came from. The synthesized top
netlist differs only in the source paths of its ``src`` attributes, which
name the checkout's folder. The GDS files were not compared byte for byte.
The two supply tables that the run regenerates equalled the committed ones.

.. list-table:: ``make signoff`` from a clean checkout of fa32866
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/deq_node.toml``
     - SIGNOFF PASS, 28 checks (setup +11.2 ps, hold +3.5 ps, 40.8 mW)
   * - ``signoff run signoff/deq_top.toml``
     - SIGNOFF OPEN: 28 passed, five not applicable, mutants open (25 of
       30 against 26, the same five survivors); setup +24.9 ps, hold
       +5.6 ps, port skew 45.14 ps, clock-pin slew 55.5 ps, IR 1.076%,
       331.7 mW, DRC 0 markers in 437 of 2,184 windows
   * - ``check-floorplan-node``, ``check-floorplan-top``
     - PASS, PASS
   * - ``check-slvt``
     - PASS, top 1.3% (470 of 35,192)
   * - ``check-hops``
     - PASS, 7 hops within 220.49 um
   * - ``check-reset-x``
     - PASS
   * - ``check-scan-shift``
     - PASS, node 8 chains, top 9 chains (593 s)
   * - ``check-flat-timing``
     - PASS: func SS setup +20.3 ps, func FF hold +2.6 ps, shift SS setup
       +89.2 ps, shift FF hold +5.8 ps

Project checks
--------------

.. list-table:: Own checks on the final node (run 2) and the top after global route
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-node`` on the node's ``6_final.odb``
     - PASS, 11 items (55.8% utilization, aspect 1.70, 8 chains)
   * - ``check-floorplan-top`` on the top's ``5_1_grt.odb``
     - PASS (channels 2.30 um, spine 59.4 um, 9 chains holding all 7,261
       scan flops, the 4 others in ``u_reset``)
   * - ``check-slvt``
     - PASS, node 0.2%, top 0.7% (limit 28%)
   * - ``check-hops`` on the top's ``5_1_grt.odb``
     - PASS, 7 hops within 220.49 um
   * - ``check-scan-shift`` on the node's ``6_final.v``
     - PASS, 8 chains of 436 and 437 flops, 13 s
   * - ``check-reset-x``
     - PASS (CI on commit 9cf822c)
   * - ``check-scan-shift`` on the top's ``6_final.v``
     - PASS, 9 chains (8 of 4,384 or 4,392 flops through the nodes, 93 on
       ctl_clk), 846 s
   * - ``check-flat-timing`` on both levels, the top's trial results
     - FAIL: func SS setup -30.6 ps, func FF hold -29.3 ps at 338
       endpoints, shift FF hold -29.3 ps; node alone PASS (+12.5 ps, +5.2 ps)

