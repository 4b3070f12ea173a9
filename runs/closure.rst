Top flow on the node's new views
================================

The top needed four ECO rounds after routing. The nodes' timing views
carried no transition limit, so the base flow never repaired the long nets
into the nodes, and the views read paths at the node's edge better than
flat timing did. The port registers' clock arrival spread to within
0.07 ps of its limit. This record follows each of these to its cause, the
changes to the node's views and to the top's flow that came of it, and the
run of the new flow (``make top-closure-eco``, the variants ``closure`` and
``closure_eco``) beside the old rounds. Every timing figure rests on the
fakeram's abstract, typical-only model, so all of them are estimates.

Node views at the node's edge
-----------------------------

The views are written by OpenSTA's ``write_timing_model`` from the routed
node and its parasitics. Reading the model's source and a sweep of its
inputs gave three causes of their disagreement with flat timing.

The model's setup and hold checks are scalars, taken at the transition
that the session sets on the input ports, which was zero. The node's first
cell behind each input (a BUFx2) slows with its input edge, and at the top
the pins see up to about 290 ps. On ``rst_n`` at SS the setup check moved
by 61 ps over the sweep::

    data transition (ps)         0       80      160      320
    setup, fall (ps)        -61.16   -35.20   -19.46    +0.94   (clock 0 ps)

Clock-to-output arcs follow the load alone, and the clock pin's transition
moves them by about 11 ps at 40 ps.

The model sets the constraints' derates aside while it times, so its
checks and arcs leave out the node's own OCV (5% early and late, 10% on the
memories). At the measured point below this was 17.5 ps on the setup of
``rst_n`` and 17.0 ps on the clock-to-output of ``reg_rdata[21]`` at SS.

The model keeps only the latest clock-to-output of each output. Hold at the
top then starts from the slowest register behind a pin, which made it
optimistic by the spread of the node's clock tree and data paths: the
earliest clock-to-output of ``reg_rdata[21]`` is 306.6 ps at SS and
180.2 ps at FF, against 357.6 ps and 208.7 ps for the latest.

``make node-views`` (``flow/node/views.tcl``, ``flow/node/views.sh``,
``flow/node/merge_views.py``) writes new views into ``build/node/views``:

* each corner is modelled at 20 points, clock transitions of 0, 30, 60 and
  120 ps against data transitions of 0, 40, 80, 160 and 320 ps, and the
  checks become tables of the data and clock pins' transitions, the
  clock-to-output and insertion delays tables of the clock's;
* at one point (clock 30 ps, data 80 ps) every check and clock-to-output
  is timed again by path searches from a clock at zero delay on each port,
  with the constraints' derates and without. The plain searches equal the
  model at that point to 0.00 ps at every corner, which checks the method.
  Each table then moves by the derates' share, the clock-to-output to its
  latest in the slow and typical views and to its earliest in the fast
  view, divided by the 0.95 or 1.05 that the top's constraints apply to
  every cell's arcs, the node's among them;
* every input pin takes the max_transition of the cells that it drives
  (320 ps) and every output the max_capacitance of its driver (92.16 fF).

``scripts/view_agreement.sh`` times every class of node pin both ways on
one top: with the views, and flat with the nodes' netlists and parasitics,
and reports each class's worst slack. On the fourth ECO round's top, with
the old views and then the new ones (flat is the same in both, slack in
ps, the views' excess over flat in parentheses):

.. list-table:: Node-edge paths, views against flat, fourth ECO round's top
   :header-rows: 1

   * - pin class
     - check
     - flat
     - old views
     - new views
   * - ``reg_req``, input
     - func SS setup
     - 20.3
     - 72.6 (+52.3)
     - 22.4 (+2.1)
   * - ``cin_data``, input
     - func SS setup
     - 138.1
     - 188.3 (+50.2)
     - 139.5 (+1.4)
   * - ``ld_valid``, input
     - func SS setup
     - 46.9
     - 94.8 (+47.9)
     - 48.9 (+2.0)
   * - ``scan_in``, input
     - func SS setup
     - 30.9
     - 70.6 (+39.7)
     - 33.5 (+2.6)
   * - ``rst_n``, input
     - func SS setup
     - 78.4
     - 99.8 (+21.4)
     - 79.0 (+0.6)
   * - ``reg_ack``, output
     - func SS setup
     - 427.0
     - 439.5 (+12.5)
     - 427.2 (+0.2)
   * - ``cin_ready``, output
     - func SS setup
     - 147.1
     - 172.9 (+25.8)
     - 162.5 (+15.4)
   * - ``cin_valid``, input
     - func FF hold
     - 148.6
     - 161.5 (+12.9)
     - 148.2 (-0.4)
   * - ``cin_data``, input
     - func FF hold
     - 28.2
     - 37.4 (+9.2)
     - 27.2 (-1.0)
   * - ``reg_rdata``, output
     - func FF hold
     - 9.6
     - 15.8 (+6.2)
     - 10.1 (+0.5)
   * - ``cout_data``, output
     - func FF hold
     - 6.5
     - 11.9 (+5.4)
     - 7.2 (+0.7)
   * - ``reg_rdata``, output
     - func SS hold
     - 16.8
     - 28.8 (+12.0)
     - 34.4 (+17.6)
   * - ``cin_ready``, output
     - func FF setup
     - 462.1
     - 494.3 (+32.2)
     - 503.6 (+41.5)
   * - ``reg_req``, input
     - shift SS setup
     - 9,116.1
     - 9,168.4 (+52.3)
     - 9,118.2 (+2.1)
   * - ``scan_in``, input
     - shift SS hold
     - 249.3
     - 152.7 (-96.6)
     - 159.0 (-90.3)

Every input class now agrees with flat within 2.6 ps at SS and FF, in both
modes, and so do setup from the outputs at SS and hold from them at FF.
The old figures come from the run of that script at the time of the old
views, the new ones from ``scripts/view_agreement.sh --views
build/node/views``; both time the flow's ``6_final.spef`` of each level.
Flat timing found the same causes when it put the flat nodes under the
model's conditions one at a time (zero input transition, no derate, an
ideal clock edge): together they left 3 to 4 ps on the input classes.
The rows that still differ are those of the limits below. Shift mode is
timed with the functional views, whose scan paths read up to 97 ps
pessimistic for hold and are met with that margin.

Three limits remain, and flat timing (``make check-flat-timing``) covers
each of them:

* a view holds one clock-to-output per arc, so hold at SS from a node's
  output is read with the latest (up to 19.2 ps optimistic, on
  ``rpwr_sum``) and setup at FF with the earliest (up to 41.5 ps, on
  ``cin_ready``, whose flat slack is 462 ps);
* ``cin_ready`` runs 24 ps of wire inside the node to its pin, which the
  model's output table does not follow under the top's load (15.4 ps at
  SS setup, flat slack 147 ps);
* the derates' share is measured at one point and moves the whole table,
  which leaves a few ps across the sweep, since the share follows the
  node's first stage;
* the memories' arcs come from the fakeram's typical-only model.

Port registers
--------------

The sign-off measures the largest distance of a port register's clock
arrival from the mean arrival of every register on clk, against 5% of the
period. On the fourth ECO round it read 45.14 ps at SS, at
``u_exit/u_output/out_data[198]``. Two defects of the tree near the north
edge set it. The 128 load data registers hung on a leaf stage of 115 um,
from a branch buffer that legalization had moved off node 0 into the
spine, which put them 29 to 37 ps after the mean. Three estimate output
registers that placement had pulled 100 um south shared a leaf with near
ones, and the far-sink buffers of ``flow/top/clock_leaves.tcl`` then put
that leaf 41 to 45 ps after the mean.

In the closure flow each stream interface's registers that meet its ports
through buffers, inverters and at most one logic cell (131 of the load
input, 212 of the estimate output) are found by a walk from the ports
(``flow/top/port_registers.tcl``). After global placement those outside a
box beside the interface's pins move into it (``flow/top/closure_place.tcl``:
3 and 6 registers). Before the tree the ungated ones (134) get a clock net
of their own from a BUFx16f at their centre (``flow/top/closure_pre_cts.tcl``),
and the tree builder gives that net one compact subtree. The builder
balances the net as a single sink of clk, which left its registers 38.8 ps
before the mean, so ``flow/top/closure_post_cts.tcl`` puts delay buffers
ahead of its root until their mean lies within half a buffer of 25 ps after
the mean of every register. The 25 ps go to the load input's enable, which
runs from ``s_axis_load_tvalid`` through the load unit's control logic to
the 128 data registers: with the registers at the mean the tree stage's
repair left it 59 ps short. With three delay buffers (26.5 ps after the
mean) the tree stage's worst setup was -38.4 ps at ``scan_out[0]``
(-28.9 ps there in the old flow's base), and after global route -31.0 ps
at a load data register.

The closure flow's run
----------------------

``make top-closure-eco`` ran from synthesis on the new views, on 10
threads, in the commits from 70b942c to bb06adc. The synthesized netlist
equals the old flow's line for line, source attributes aside. The first
placement (all 172 load registers moved into the box, the load unit's
control registers among them) left the tree stage 61.4 ps short on the
load unit's own paths and was run again with the walk of one logic cell;
the tree stage then ran three times for the delay of the port subtree
above. Repair at placement buffered 143 nets, the nets into the nodes
among them, and global route had no overflow (14.6% usage). The routed
base flow met every pin's transition limit (worst 303.5 ps at SS against
320 ps on its own extraction), which the old flow reached only after its
third round.

The ECO round ran three times. The first stopped on a missing procedure.
The second repaired timing on the extracted parasitics, where its new nets
carry no wire (EST-0027): it read +1.2 ps of setup, and hold buffers on
the load input's paths made it -100.0 ps once routed
(``s_axis_load_tuser[1]`` to ``u_load/bank_state[0][0]``). A third, on
global-route estimates, stopped in repair with RSZ-0074, because the
incremental router holds routes of the changed nets alone. The committed
round legalizes its changes first and takes placement estimates for the
changed nets with the extracted parasitics for the rest. It buffered 532
long nets halfway, gave 27 drivers a larger size and one clock driver its
SLVT twin, added 7 buffers in repair and 36 hold buffers, changed 2,183
nets and routed every net again with 0 markers after seven passes, about
45 minutes with CI running beside it. Its own extraction then read setup
-1.5 ps, hold +1.3 ps and 298.3 ps worst transition.

``signoff run signoff/deq_top.toml --only slack,clocks,electrical -D
flow=closure -D final=closure_eco -D views=views -j 8 --out
build/scratch/top_closure`` and ``scripts/flat_timing.sh --modes func`` on
the same databases gave::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.01385 ns, s_axis_load_tvalid to u_load/g_row[0].feed_data[49]$_DFFE_PP_/D; 65 of 17780 endpoints miss
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.089797 ns (at most 0.04521), u_exit/u_output/skid_valid$_SDFF_PN0_/CLK at 0.7493, mean 0.6595; 2 of 394 port registers over
    PASS  electrical   13 of 13 items passed
    flat: func SS setup -13.8 ps (64 endpoints), func FF hold +1.0 ps

.. list-table:: The old flow's fourth round against the closure flow
   :header-rows: 1

   * - figure
     - ``eco4`` (four rounds)
     - ``closure_eco`` (one round)
   * - rounds after routing and their cells
     - 76 slew and 432 hold buffers; 780 and 336, 11 SLVT; 485 halfway,
       7 and 314, 44 sized; 2 SLVT
     - 532 halfway, 7 slew and 36 hold buffers, 27 sized, 1 SLVT
   * - run time, synthesis to the final database, then the rounds
     - 66 min, then 38, 39, 40 and 7 min
     - about 72 min from the stages' own times (the run restarted at the
       tree), then about 45 min
   * - setup, worst (SS)
     - +24.9 ps
     - -13.85 ps, 65 endpoints, ``s_axis_load_tvalid`` to the load data
       registers
   * - hold, worst
     - +5.6 ps (FF)
     - +1.3 ps (FF)
   * - pin transitions
     - met after the third round
     - met by the base flow
   * - port register skew (limit 45.21 ps)
     - 45.14 ps
     - 89.8 ps at ``u_exit/u_output/skid_valid``, 2 of 394 over; the load
       registers within the limit
   * - clock-pin slew at TT
     - 55.5 ps
     - 56.2 ps
   * - flat timing, func SS setup and FF hold
     - +20.3 ps, +2.6 ps
     - -13.8 ps, +1.0 ps

The views and flat timing now agree on the worst path of the top to
0.05 ps. Two misses are left, and the old rounds stay the signed-off top
until the closure flow signs off at least as well.

* The estimate output's three ungated registers share the load
  registers' clock net, which reaches them 100 um east of the load box at
  the end of a long branch, and the delay of the whole subtree to 25 ps
  after the mean put them 90 ps after it. Each interface needs a net of its
  own, or the estimate output's registers none.
* The enable from ``s_axis_load_tvalid`` to the 128 load data registers is
  13.9 ps short with the registers 26.5 ps after the mean. Its logic
  starts at the load unit's control registers, which placement keeps in
  the spine 150 um south of the box. More delay of the subtree would cost
  skew margin, so the enable's logic must be placed beside the box.

The rest of the sign-off did not run on this ``closure_eco``, nor the scan,
hop, floorplan and SLVT checks, nor the view agreement on its own top.
The next section follows both misses to their causes.

The closure flow at the causes of its misses
--------------------------------------------

Both misses of the run above were read on its routed database (variant
``closure_eco``) from the positions of the failing paths' cells and from
the port registers' clock paths in OpenSTA on the sign-off's SS
parasitics.

* **The load input's enable.** The path left ``s_axis_load_tvalid`` at the
  north edge, ran 160 um south to a NOR2 (``u_load/_2063_``) that global
  placement had put between the port and the control registers that feed
  its other input, and came back north through six buffers to the enables
  of the 128 data registers in the load box: 0.38 ns of a 0.49 ns budget
  in wire and buffers.
* **The estimate output's ready.** The walk of ``flow/top/port_registers.tcl``
  counts a clock gate as a register, so the estimate output's clock gate
  moved into its box while the logic between ``m_axis_est_tready`` and the
  gate's enable stayed 65 um south: 14.5 fF on the enable, 125 ps of
  slew and 82 ps of setup time at the gate, -12.7 ps at SS.
* **Port register skew.** The two registers 89.8 ps after the mean
  (``u_exit/u_output/skid_valid`` and its neighbour) are control registers
  of the estimate output in the spine, not on the port registers' own net.
  Their leaf buffer stood 45 um from them, between two groups of sinks
  93 um apart (77.6 ps on that stage), and ``flow/top/clock_leaves.tcl``
  then gave the far group a buffer of its own (46.5 ps more).

The changes, in commit 3cbdcd4:

* ``flow/top/closure_place.tcl`` moves into each interface's box, with its
  port registers, the logic on the paths between the interface's ports and
  those registers: the cells in the forward cone of its inputs and in the
  backward cone of the registers' data pins, and in the backward cone of
  its outputs and the forward cone of the registers' outputs, through logic
  cells only (``interface_logic`` in ``flow/top/port_registers.tcl``: 447
  cells of the load input and 449 of the estimate output; 144 and 189 cells
  and registers moved). The registers' other inputs come from registers
  and carry the distance within a whole period.
* ``flow/top/port_clock.tcl`` replaces the single delay loop of
  ``flow/top/closure_post_cts.tcl``. Every branch that serves port
  registers alone, the port registers' own net and each clock gate whose
  registers are at least three quarters port registers (the estimate
  output's gate, 209 registers), gets delay buffers ahead of it until its
  port registers' mean arrival at SS is within half a buffer of 15 ps
  after the mean of every register. After the far-sink buffers, each port
  register still more than 20 ps from that target moves to the leaf net of
  its own branch nearest the target within 30 um, measured again after each
  move, and an early one with no such leaf gets up to two delay buffers of
  its own (``flow/top/post_cts.tcl`` calls it when the closure flow has
  defined it; the old flow is unchanged).

The tree stage's own log (placement estimates at SS) gave:

.. list-table:: Port registers of clk at the tree stage, from the mean arrival of every register
   :header-rows: 1

   * - step
     - earliest
     - latest
   * - after the tree builder
     - -39.4 ps (``u_exit/u_output/out_data[82]``)
     - +38.2 ps (``u_stage7/skid_data[56]``)
   * - branches delayed (two buffers each on the port net and the estimate
       output's gate)
     - -32.3 ps
     - +36.1 ps
   * - after the far-sink buffers and the moves (34 registers to another
       leaf, 2 with delay buffers)
     - -3.8 ps
     - +36.1 ps (``u_load/beat_count[9]``)

A first try of the moves ranked each leaf by its arrival before the move
and put 20 registers on one small leaf, which then arrived +48.1 ps after
the mean; the committed script measures again after each move. The tree
stage's repair left setup at +2.5 ps with 2,674 hold buffers, and global
route had no overflow (14.5% usage) with setup +6.2 ps and hold +10.0 ps.
These figures come from the flow's logs of the run below, and equal those
of the trial runs on the working build that led to the commit.

The run from a clean checkout of 3cbdcd4
----------------------------------------

``make signoff`` ran from a clone of commit 3cbdcd4 with its own empty
``build/`` link. Its node stages had been built in the same clone at
commit c06ba0d, whose node inputs equal those of 3cbdcd4 (no node file
changed between them), and ``flow/stage.sh`` found every node stage up to
date by its inputs' hashes. The top ran from synthesis on 10 threads,
with the node's and the top's release runs and CI beside it for part of
the time: synthesis to the base's final database about 85 min (detailed
route 36 min, 32.4 GB), the ECO round with its report and GDS about
44 min (2,435 nets changed, every net routed again), from the logs'
times. The base
flow again met every pin's transition limit (319.3 ps worst on the
round's extraction); after the round the round's own extraction read
setup +0.84 ps, hold +4.0 ps (with the nodes' 4% extra early derate) and
280.8 ps worst transition.

``signoff run signoff/deq_top.toml --release -j 6 --out
build/release_run/deq_top`` on that ``closure_eco`` database gave slack,
electrical, LVS, bench, coverage, gatesim and IR passing, and:

* setup at SS **+0.8 ps** (``u_reset/row_line[3][3]`` to the enable of
  ``u_stage5``'s output clock gate); hold +4.0 ps at FF
  (``u_bridge/g_row[2].feed_addr[7]`` to ``g_row[3].feed_addr[7]``), +17.7
  ps at SS. Both pass, setup with almost no margin.
* port register skew **fails**: 74.3 ps at SS against 45.21 ps (56.3 at
  TT, 46.9 at FF), at ``u_load/tlast_error``, with ``u_load/beat_count[6]``
  and ``[9]``: 3 of 393 port registers over.

The three registers are those that ``port_clock_rehook`` moved last
(``4_1_cts.log``): each sat 26 to 27 ps before the 15 ps target, that is
11 to 12 ps before the mean and well inside the limit, and the script moved
each to ``clkleaf_net_413676`` because its estimate there was 19 to 21 ps
after the target, nearer by the script's measure of distance from the
target. That leaf is a far-sink buffer of ``flow/top/clock_leaves.tcl``
(59.8 ps routed) behind ``clkbuf_leaf_15_clk_regs``, a leaf buffer driving
44.3 fF (74.6 ps routed), and the routed arrival came out 38 ps later
than the placement estimate: 74.3 ps after the mean in the sign-off,
against +36.1 ps for ``beat_count[9]`` in the tree stage's own report. Two defects of the script follow, and neither has been
changed or run yet:

* it moves a register that is inside the limit only because it is off the
  target, and judges a move by the distance from the target rather than
  from the mean that the sign-off holds;
* it takes far-sink buffer leaves, two stages below a branch leaf, whose
  routed delay the placement estimate reads 38 ps short here, as
  candidates.

``make signoff`` in the same clone (``scripts/signoff_all.sh`` at
3cbdcd4, whose defaults then named the closure flow) gave:

.. list-table:: ``make signoff`` from the clean clone of 3cbdcd4
   :header-rows: 1

   * - step
     - result
   * - node sign-off
     - SIGNOFF PASS, 28 checks
   * - top sign-off (``closure_eco``)
     - SIGNOFF FAIL: 27 checks pass, clocks fail (the port register skew
       above), mutants open; setup +0.841 ps, hold +4.038 ps, clock-pin
       slew 59.853 ps at TT against 60 ps, IR 1.076% (VSS), 331.9 mW;
       DRC, LVS and routing pass
   * - bump-to-instance drop at 1.25x peak
     - PASS: VDD and VSS within 3%, VSS 1.769%, node 0.423% against 1.5%
   * - floorplan of the node and the top, SLVT share, hops, reset from
       unknown state
     - PASS (top SLVT 0.7%; 7 hops within 220.49 um; 9 chains, 896 flops
       of the top on each of chains 0 to 7)
   * - scan shift of the top's final netlist
     - PASS, 9 chains, 676 s
   * - flat timing
     - PASS: func setup +0.8 ps at SS, hold +3.7 ps at FF; shift setup
       +147.3 ps, hold +8.6 ps at FF
   * - hand-off
     - PASS: built from ``closure_eco`` and checked (``make handoff``)

The node's release run (``signoff run signoff/deq_node.toml --release -j 4
--out build/release_run/deq_node``) ended with SIGNOFF PASS (29 checks,
the record among them) in 36 minutes. The top's release run read the two
items above as failing and open: port register skew fails, and mutants
read 25 of 30 caught, 83.3% against 85% (one more proved equivalent), the
item of the pending row, which a release run does not accept as open.
It ended with SIGNOFF FAIL (28 checks pass; clocks and mutants fail)
after about 86 minutes on 6 threads; DRC, which passed, ended last.

``make signoff`` took 3 h 39 min (22:01 to 01:40 UTC, node stages already
up to date, the release runs beside it) and exited with status 2 on the
top's sign-off; every other step passed.

``scripts/view_agreement.sh --out build/view_agreement/closure_eco --jobs
1`` in the same clone compared the nodes' views with flat timing on this
top, in both modes at SS and FF. As on ``eco4``, the views are at most
4.0 ps optimistic on the node's inputs (hold of ``cout_ready`` at FF;
setup at most 2.5 ps), and optimistic on its outputs by up to 40.5 ps in
setup (``cin_ready`` at FF) and 20.5 ps in hold (``cout_valid`` at SS),
which flat timing covers in ``make signoff``; the largest negative
differences, where the views are pessimistic, are on the scan paths in
``shift``.

The closure flow therefore does not yet sign off as well as the fourth
round of the old flow (SIGNOFF OPEN with mutants alone), so the old rounds
stay the sign-off default (``make signoff``, ``signoff/deq_top.toml``
``[vars]``) and are kept; release 1.0 is not made.


The third version: moves judged from the mean, and flavor swaps
----------------------------------------------------------------

Commit f5b5d49 changed ``port_clock_rehook`` at the two defects above.
Only a port register more than 25 ps from the mean of every register's
arrival moves, onto a leaf of its own branch whose registers' mean is
within 25 ps of that mean. The far sinks' own leaves (``clkleaf_*``) take
no register, no leaf takes more than four, and a move that does not bring
the register 5 ps nearer the mean once the leaf is loaded is undone. The
earlier version had also hung 30 registers that sat within 11 ps of the
mean on one leaf, ``clknet_leaf_16_clk_regs``, whose clock pins then had
the design's worst slew (59.9 ps against 60 ps at TT).

``scripts/clock_figures.sh`` now also prints the port registers' spread
against the mean of sign-off's own clock arrival script. On the routed
top of 3cbdcd4 it read 74.5 ps at SS for ``u_load/tlast_error`` (sign-off
74.3 ps), and the other 390 port registers lay from -17.6 to +32.8 ps.

The flow ran again from the tree stage in the clone of 3cbdcd4's clean
build, whose earlier stages were up to date by their inputs' hashes. At
the tree stage the step moved two registers, delayed one and left four
more than 25 ps from the mean with no leaf nearer it (the estimate
output's ``out_valid``, ``block_done`` and ``unit_done`` at +34.6 ps on
one far-sink leaf, and ``u_stage7/skid_data[56]`` at +28.9 ps); the port
registers then lay from -12.1 to +34.8 ps of the mean (placement
estimate). Global route had no overflow (14.5% usage). Detailed route took
35.5 min (32.5 GB) and ended with no violation, and the ECO round found
4 pins over the 320 ps transition limit before it and none after
(271.5 ps worst), with 475 long nets buffered halfway and 2,567 nets
changed.

.. list-table:: Port registers of clk against the mean at SS, routed top
   :header-rows: 1

   * - top
     - mean
     - spread
     - worst
   * - 3cbdcd4
     - 662.5 ps
     - -17.6 to +74.5 ps
     - ``u_load/tlast_error``, three over 45.21 ps
   * - f5b5d49
     - 663.2 ps
     - -20.4 to +33.7 ps
     - ``u_load/g_row[0].feed_node[2]``, 11.5 ps inside the limit

At FF the spread was -14.3 to +31.2 ps. The clock check of sign-off
passed on this top, and the run then stopped on setup: -18.9 ps at SS from
``u_reset/row_line[3][3]`` into the enable of ``u_stage4``'s skid clock
gate, and four more such paths into the output and skid gates of
``u_stage3`` to ``u_stage5``, 78.3 ps in all. The ECO round's setup
repair had taken its worst path (into ``u_stage5``'s skid gate) from
-4.5 ps to above its 10 ps margin; its own timing then read the worst
setup at -7.4 ps once the changes were legalized and routed globally, and
at -18.86 ps after detailed routing and extraction, equal to sign-off. The row line's last
register is clocked at 730.6 ps at SS, an inverter, six buffers and a
NAND2 carry its level 518 ps to the gate's enable, and the gate's clock
arrives 226 ps before the register's. The run of 3cbdcd4 had met the same
kind of path, into ``u_stage5``'s output gate, by 0.8 ps.

``flow/top/closure_swap.tcl`` (commit 341fbe8, extended to hold in
777e59f) runs after the round, in the same make target, on the round's
routed database and extraction. Cells on functional setup paths under
10 ps take their SLVT twin, and cells on hold paths under 5 ps in every
mode take the next slower flavor where setup through them keeps 10 ps.
Each twin has the footprint and pins of the original, so placement and
wiring stay as routed and no net is routed again. A swap that breaks the
other margin is undone.

.. list-table:: The flavor swaps on the routed closure top (step's own timing)
   :header-rows: 1

   * - step
     - cells
     - setup in func
     - hold in every mode
   * - after the round
     - 
     - -18.86 ps
     - +0.89 ps
   * - setup swaps (LVT or RVT to SLVT)
     - 9: the row line's register, its inverter, five buffers and the
       output gate's NAND2 and feed buffer of ``u_stage3``
     - +11.79 ps
     - +0.89 ps
   * - hold swaps (LVT to RVT)
     - 2: ``u_bridge/g_row[1].feed_wdata[27]`` (the launching flop of a
       scan path with one hold buffer) and an AO21 in ``u_stage2``
     - +11.79 ps
     - +6.27 ps

The step's hold figure carries the nodes' extra 4% early derate of the
round. Sign-off of the swapped top read setup +6.8 ps at SS (from
``s_axis_load_tuser[1]`` into the load's ready register, then
``m_axis_est_tready`` into the estimate output's clock gate at +9.2 ps)
and hold +6.3 ps at FF (``u_bridge/core_wdata[6]`` to
``u_bridge/scratch[6]``). The top at 341fbe8, with the setup swaps only,
had read hold +0.9 ps at FF on the scan path above before its run was
stopped for the hold swaps.

Release 1.0
-----------

``make signoff`` ran at commit 777e59f in the same clone, with
``SIGNOFF_CORES=8`` and the top's release run beside it. Every stage of
both levels was up to date by its inputs' hashes, the top's tree stage to
the flavor swaps having been built in the runs above from commit f5b5d49
on (the node's stages and the top's to placement in the clean clone of
3cbdcd4, whose inputs for them are unchanged).

.. list-table:: ``make signoff`` at 777e59f
   :header-rows: 1

   * - step
     - result
   * - node sign-off
     - SIGNOFF PASS, 28 checks
   * - top sign-off (``closure_eco``)
     - SIGNOFF OPEN: 28 checks pass, mutants alone open (25 of 30 against
       26); setup +6.8 ps at SS, hold +6.3 ps at FF, clock-pin slew
       57.1 ps at TT, port register skew 33.7 ps at SS, IR 1.076% (VSS),
       331.9 mW; DRC (0 violations in 437 of 2,184 windows), LVS and
       routing pass
   * - bump-to-instance drop at 1.25x peak
     - PASS: VDD 1.441%, VSS 1.769% against 3%; node 0.476% against 1.5%
   * - IR maps
     - PASS, the six pictures of ``runs/ir/``
   * - floorplan of the node and the top, SLVT share, hops, reset from
       unknown state
     - PASS (top SLVT 256 of 35,558 cells, 0.7%; 7 hops within 220.49 um;
       9 chains, 896 flops of the top on each of chains 0 to 7)
   * - scan shift of both final netlists
     - PASS, node 8 chains, top 9 chains (top 535 s)
   * - flat timing
     - PASS: func setup +7.0 ps at SS, hold +3.8 ps at FF; shift setup
       +146.9 ps, hold +6.4 ps at FF
   * - hand-off
     - PASS: 23 files built from ``closure_eco`` and checked

``make signoff`` took 1 h 46 min (04:28 to 06:14 UTC) with every layout
stage up to date, and exited with status 0.

``signoff run signoff/deq_top.toml --release -j 6 --out
build/release_run/deq_top`` on the same databases ended with SIGNOFF FAIL after 59 minutes: 29 checks pass, the record and DRC among them, and the mutants fail, 25 of 30 caught, 83.3% against the release bar of 85%, the item of the pending row, which a release run does not accept as open. The node's
release run ended with SIGNOFF PASS (29 checks) at commit f5b5d49, whose
node inputs equal those of 777e59f (``--release -j 4``, 32 minutes), and
again on commit dcef9a0, the records of this release, in the same clone
(``--release -j 14 --out build/release_run/deq_node_v1``, 13 minutes).

A first release run of the top at 777e59f, started before ``make
signoff`` had recorded the new figures, failed the check ``record`` on
setup (6.8 ps against the 24.9 ps recorded for the old flow's fourth
round, with 18.1 ps allowed) besides the mutants; the run above started
after the ``make signoff`` top run had written ``runs/signoff.csv``.

``scripts/view_agreement.sh --out build/view_agreement/closure_eco_777e59f
--jobs 3`` compared the nodes' views with flat timing on this top in both
modes at SS and FF (9 minutes). The largest differences, where the views
read better than flat timing, were:

.. list-table:: Views against flat timing on the release top (ps)
   :header-rows: 1

   * - pins
     - check
     - worst difference
     - class, corner
   * - node inputs
     - setup
     - 1.8
     - ``cin_data`` at SS (``scan_in`` in ``shift``)
   * - node inputs
     - hold
     - 4.0
     - ``cout_ready`` at FF, both modes
   * - node outputs
     - setup
     - 43.2
     - ``cin_ready`` at FF into ``u_stage3``'s output clock gate, both
       modes
   * - node outputs
     - hold
     - 19.9 (``func``), 19.3 (``shift``)
     - ``rpwr_sum`` and ``cout_valid`` at SS

These match the run on the top of 3cbdcd4 within 3 ps. The outputs' excess
is covered by the flat timing of ``make signoff``.

Runtimes on this machine, from the logs: the tree stage 3.6 min, global
route 8.6 min, detailed route 35.5 min (32.5 GB), the final stage about
6 min, the ECO round about 40 min and the flavor swaps with their report
and GDS about 9 min.

.. list-table:: Top before and after the closure flow (sign-off)
   :header-rows: 1

   * - figure
     - old flow, ``eco4`` (fa32866)
     - closure flow, ``closure_eco`` (777e59f)
   * - ECO work after routing
     - four rounds, 485 nets buffered halfway in the second and third
     - one round (475 long nets buffered halfway, 2,567 nets changed) and
       11 flavor swaps
   * - setup at SS
     - +24.9 ps
     - +6.8 ps
   * - hold at FF
     - +5.6 ps
     - +6.3 ps
   * - clock-pin slew at TT
     - 55.5 ps
     - 57.1 ps
   * - port register skew at SS
     - 45.14 ps
     - 33.7 ps
   * - flat timing, func setup SS and hold FF
     - +20.3 ps, +2.6 ps
     - +7.0 ps, +3.8 ps
   * - power
     - 331.7 mW
     - 331.9 mW
   * - placed cells of the top
     - 35,192
     - 35,558


Paths that set hold
-------------------

Hold at FF passed by 5.6 ps in the top's sign-off, by 2.6 ps in flat
timing and by 3.5 ps in the node's sign-off, on the fourth ECO round and
the node of commit cdcfd14. The paths were read from the sign-off's FF hold
reports and from a flat run of ``scripts/flat_timing.sh``:

.. list-table:: Paths that set hold at FF (fourth ECO round)
   :header-rows: 1

   * - run
     - slack
     - path
     - clocks
     - memory model
   * - top sign-off
     - +5.6 ps
     - ``u_stage6/skid_data[12]`` to ``u_stage6/out_data[12]``, both top
       flops, 100.2 ps of data path with four hold buffers
     - launch 383.4 ps behind the skid clock gate, capture 477.1 ps through
       six delay buffers and a far-sink buffer, 13.7 ps of reconvergence
       credit
     - not on the path
   * - flat timing
     - +2.6 ps
     - ``u_node5/u_load/ch_data[71]`` to the data pin ``wd_in[7]`` of
       ``u_node5/u_residual_mem/u_rs1``, 117.3 ps, no hold buffer; nodes 2,
       4, 1 and 3 follow at +2.9 to +4.4 ps
     - launch 363.5 ps, capture 451.9 ps, 31.7 ps of credit
     - the path ends at a memory pin, whose 50 ps hold time is the
       fakeram's one typical value at every corner
   * - node sign-off
     - +3.5 ps
     - the same path in the node alone
     - launch 121.7 ps through the ``u_beat_gate`` clock gate, capture
       177.5 ps through a delay buffer and the memory's own leaf buffer
     - as above

On the closure top of release 1.0 (commit 777e59f), hold at FF passed by
6.3 ps in the top's sign-off on ``u_bridge/core_wdata[6]`` to
``u_bridge/scratch[6]``, a path between two top flops that touches no
memory, after the flavor swaps had taken a scan path from +0.9 ps to above
the step's 5 ps margin. Flat timing read +3.8 ps, on the same path into
``wd_in[7]`` of ``u_residual_mem/u_rs1``, here in ``u_node2``, and the
node's own sign-off +3.5 ps on it as before.

Two of the three margins therefore rest on the fakeram's hold time, which
is an estimate. A real memory's hold time at FF may be shorter or longer
than 50 ps by more than the margin, so the node's hold into the memories'
data pins must be timed again with the real macro's views.


Release 1.0 from a clean checkout
---------------------------------

``make signoff SIGNOFF_CORES=8`` ran from a fresh clone of commit 1b5effd,
whose design, constraints and flow are those of 777e59f, with ``build/``
linked to an empty folder. It started at 07:21 UTC and built both levels
from synthesis: the node to its ECO stage and views (07:21 to 08:08), the
top's closure flow from synthesis to the flavor swaps (08:08 to about
10:04; detailed route 08:36 to 09:05), then the sign-off of both levels
and the own checks. It ended at 11:44 UTC with status 0, after 4 h 23 min.

The final databases and netlists of both levels (the node's ``eco``
``6_final.odb`` and ``6_final.v``, the top's ``closure_eco``
``6_final.odb``, ``6_final.v`` and ``swap.sha256``) have the same SHA-256
as those of the build of 777e59f that gave the release's figures; the
GDS files differ in their time stamps. Every figure of the sign-off runs
equals that build's, and ``runs/signoff.csv`` and the IR maps were written
again unchanged. The hand-off's 23 files have the sizes of that build's;
the SPEF files differ only in their ``*DATE`` line, the top's SDC files
are equal, and the node's two SDC files hold the same lines, but
``write_sdc`` put three memory derate lines in another order, so their
SHA-256 in the manifest changes from run to run although their content
does not.

.. list-table:: ``make signoff`` from a clean checkout of 1b5effd
   :header-rows: 1

   * - step
     - result
   * - node sign-off
     - SIGNOFF PASS, 28 checks; setup +11.2 ps, hold +3.5 ps, 40.837 mW
   * - top sign-off (``closure_eco``)
     - SIGNOFF OPEN: 28 checks pass, mutants alone open (25 of 30 against
       26); setup +6.8 ps at SS, hold +6.3 ps at FF, 331.9 mW
   * - own checks
     - every one passed, with the figures of 777e59f: bump-to-instance drop
       VDD 1.441%, VSS 1.769% against 3%, node 0.476% against 1.5%; the six
       IR maps, unchanged; flat timing func setup +7.0 ps at SS, hold
       +3.8 ps at FF, shift +146.9 ps and +6.4 ps; scan shift node 8
       chains, top 9 (585 s); top SLVT 256 of 35,558 cells; 7 hops within
       220.49 um; reset from unknown state; hand-off, 23 files

The release runs ran in the same checkout on the same databases, each with
its own ``--out``:

* ``signoff run signoff/deq_node.toml --release -j 4 --out
  build/release_run/deq_node``, started once the node's views were built
  (08:08 to 08:35, beside the top's flow): SIGNOFF PASS, 29 checks;
* ``signoff run signoff/deq_top.toml --release -j 6 --out
  build/release_run/deq_top``, started once ``make signoff`` had finished
  the node's sign-off (10:19 to 11:27, beside the top's sign-off): SIGNOFF
  FAIL, 28 checks pass (the record, 17 of 17 figures, and DRC among them),
  the mutants fail as before (25 of 30, 83.3% against 85%), and the check
  ``routing`` could not run: the kernel killed one of its OpenROAD tiles
  for want of memory (11 GB resident) while ``make signoff``'s own top
  sign-off ran beside it, and a check that cannot run fails;
* the same command again with ``--out build/release_run/deq_top_2``,
  alone on the machine (11:44 to 12:50): SIGNOFF FAIL, 29 checks pass,
  ``routing`` (6 of 6), DRC (0 violations in 437 of 2,184 windows) and the
  record (17 of 17) among them, and the mutants fail alone, as before
  (25 of 30, 83.3% against 85%), the result of the release run of
  777e59f.

The node's views were read once more against a trap of OpenSTA's model
writer, which gives a fast view the slow corner's clock-to-output when
several corners are loaded in one session. ``flow/node/views.sh`` writes
each corner in a session of its own, and the views of this build give the
clock-to-output of ``reg_rdata[21]`` at the smallest load as 330.4 ps
(slow), 242.0 ps (typical) and 183.2 ps (fast). The views are also written
without the ports' driving cell (``constraints/deq_node.sdc`` leaves
``set_driving_cell`` out under ``DEQ_ABSTRACT``), which the model would
otherwise count into every arc.
