# Laxfield-DEQ

Laxfield-DEQ is a MIMO equalizer for one 10 MHz NR carrier received on 64
antennas for eight users, in ASAP7 at 1,105.92 MHz. Eight identical
hardened nodes (`deq_node`, four SRAM macros each) refine each subcarrier's
estimate by the Kaczmarz update, one antenna row at a time, as it travels a
ring twice; the top (`deq_top`) holds the spine, the load and estimate
streams, the register bridge and the residual power sums. The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed node](runs/node_final.png)

The design is **not signed off**. The RTL is frozen (see the specification's
RTL freeze section, which lists the changes made since, each with its
reason). The node is signed off: `signoff run signoff/deq_node.toml`
ended with SIGNOFF PASS (28 checks) on the node after its ECO stage, at
commit fb4495d, again at commit cdcfd14 on the rebuilt node, in the `make
signoff` run of commit 0bcd3dd, and in the `make signoff` run from a clean
checkout of commit fa32866, with equal figures each time. That last run
rebuilt both levels from an empty `build/` to GDS through every ECO round
and ran both sign-offs and the own checks in one piece (5 h 13 min, exit
status 0); every database it made equals the earlier build's.
The top was rebuilt on a denser M7 grid over the nodes and taken through
four ECO rounds, the last a change of flavor of two cells. Its full
sign-off on that round (`signoff run signoff/deq_top.toml -j 14 --record`,
variant `eco4`) ended with SIGNOFF OPEN: 28 checks passed, five do not
apply, and mutants alone are open, on the pending list. The `make signoff` run of commit 0bcd3dd,
on the third round, read FAIL on electrical only because
`signoff/pending` still held the second round's two slew rows, which the
command asks to remove once nothing fails under them; they are removed.
One item of the command stays open at the top: mutants (25 of 30 against
26), listed below and in `signoff/pending`. The project's own checks pass
on the final databases, flat timing across the hierarchy among them.

## Targets and results

Node figures come from its sign-off (`signoff run signoff/deq_node.toml
--record`) on the node's ECO variant, at commit fb4495d, at commit cdcfd14
on the rebuilt node and in the `make signoff` run of commit 0bcd3dd, with
equal figures. Top figures come from the sign-off of the top's fourth ECO
round (`signoff run signoff/deq_top.toml -j 14 --record`, variant `eco4`),
on the rebuild of commit 32ad2ca with the ECO scripts and configuration
committed with these figures, and the `make signoff` run from a clean
checkout of commit fa32866 read the same figures at both levels. Records are in [runs/layout.rst](runs/layout.rst). Every
timing and power figure rests on the fakeram's abstract, typical-only
model, so all of them are estimates.

| target | limit | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps | 904.2 ps | node +11.2 ps; top +24.9 ps | met |
| shift mode, 100 MHz | 10 ns | node and top met | met |
| hold, 8 ps, every corner | 0 ps slack | node +3.5 ps; top +5.6 ps at FF | met |
| clock-pin slew at TT | 60 ps | node met; top 55.5 ps | met |
| port register skew | 5% of the period (45.2 ps) | node met; top 45.14 ps at SS | met, 0.07 ps to spare at the top |
| slew at every pin | Liberty's; at the top also the nodes' pins | node met; top met at every corner and mode (the flow's extraction of the routed round: worst 288.8 ps at SS against 320) | met |
| chain rate | at least 8.064 M subcarriers/s | 128 cycles a subcarrier, 8.64 M/s (bench run `workload`) | met on RTL |
| row loop | at most 16 cycles | 16 (assertion in `deq_estimate`, every run) | met on RTL |
| chain hop | at most 5 cycles | 2 register stages (assertion in `deq_spine_stage`) | met on RTL |
| node cells | 24,000 planned, 48,000 limit | 45,102 synthesized, 51,810 routed | within the limit, twice the plan |
| top's own cells | 12,000 planned, 24,000 limit in the plan, 36,000 in sign-off | 23,591 synthesized, 35,192 placed after three ECO rounds | within the limits |
| node utilization | 53% | 53.2% at placement, 55.8% routed | met |
| node aspect | 1.6 to 1.8 | 1.70 (106.704 x 181.44 um) | met |
| static IR drop, 1x peak | 1.2% at each level | node 0.381%; top 1.076% (VSS; VDD 0.772%) | met |
| power | none | node 40.8 mW (25.4 mW of it macros); top 331.7 mW | recorded |
| DRC, LVS, routing | clean | node 0 markers; top 0 markers in the 437 of 2,184 windows that the tool drew, LVS and routing met at both levels | met |
| crossings | listed | node 2 of 2, top 7 of 7 | met |
| scan | full scan, chains by location | node 8 chains of 436 and 437 flops, top 9 chains, every chain shifted through in simulation | met |
| memory BIST on the final netlist | passes | bench run `bist` passes on both levels' synthesized and final netlists (gatesim 22 of 22 at each level) | met |
| coverage | 90% lines and branches | top 98.9% and 98.5%, node 98.1% and 97.2% | met |
| mutants | 26 of 30, 14 of 20 in control | node 29 and 17; top 25 and 18 | open at the top |
| flat timing across the hierarchy | met | func SS setup +20.3 ps, shift +89.2 ps; hold func FF +2.6 ps, shift FF +5.8 ps | met |

The nodes' timing views carry no transition limit on their pins, and a
probe of the rebuilt top found its nets into the nodes at up to 0.677 ns
at SS. `constraints/deq_top_nodes.sdc` limits every pin of the top to the
kit's 320 ps. The second ECO round left nine pins over, up to 0.349 ns;
the third (`make top-eco3`) buffered halfway every net over 60% of the
limit whose pins lie more than 100 um apart, since a reroute moved such
nets' transitions by up to 40%, and sign-off then read no pin over the
limit. Flat timing across the hierarchy then missed one func-mode path by
3.7 ps at SS, from the register bridge into a clock gate's enable in node
3, which the nodes' views read at least 28.6 ps better; the fourth round
(`make top-eco4`) gave the two top cells on that line their SLVT twins,
with no new routing, and flat timing then passed at +20.3 ps.
The top's mutant score cannot reach the bar with the bench at the ports: the three
survivors that change the datapath need a queue of two units in front of
node 3 or node 4, and a stall of the estimate output fills the ring's 16
units back from the exit only as far as node 4.

![routed top](runs/top_final.png)

## Tools

The project needs the installed `signoff` command (the sign-off tool, only
whose `SIGNOFF PASS` counts as signed off), OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3. The machine's setup is
installed by `.ci/run`.

## Test

    bash .ci/run

It checks the locked limits, the design rules, every testbench run,
coverage and mutants at both levels, the model's self-test, the node flow
through global placement with its constraint and supply checks, the early
sign-off of both levels, and the floorplan and scan check of the placed
node. It passed from a clean checkout of commit 835606d (9 steps passed,
0 failed).

`make signoff` rebuilds both levels to GDS, with the ECO stages
(`make node-eco`, `make top-eco`, `make top-eco2`, `make top-eco3`,
`make top-eco4`), regenerates the two supply tables in `signoff/` and
fails if they differ from the committed ones, and then runs
`scripts/signoff_all.sh`: the sign-off command on the node and then the
top, and the project's own checks on the final databases. Each layout
stage runs at the thread count of the recorded runs (node 8, top and its
first ECO 10, the later rounds 14), because the flow repeats exactly only
at the same count; `NUM_CORES` on make's command line overrides them all.
`make signoff` ran end to end at commit 0bcd3dd, when the third round was
the last, on a `build/` whose stages were up to date: the node and the
top to their second round had been built through `make` stage by stage
from an empty `build/` for commit 99637ca, the third round then by `make
top-eco3`, and every stage's stamp holds the hash of its command and of
its inputs' contents. It exited with an error, as it does when any step
fails: the top's sign-off (on the two stale pending rows) and the flat
timing. The fourth round then ran by `make top-eco4`, and its sign-off and
the own checks by their own commands with the same arguments.
`make signoff` then ran in one piece from a clean checkout of commit
fa32866 with an empty `build/` (5 h 13 min on 15 cores, exit status 0):
node SIGNOFF PASS, top SIGNOFF OPEN with mutants alone open, every own
check passed, and the node's views and LEF and the top's databases of
every round had the same SHA-256 as the earlier build's
([runs/layout.rst](runs/layout.rst), section "`make signoff` from a clean
checkout").
`make ir-trial` estimates the top's static drop for the committed grid before
the top is built (`scripts/ir_grid_trial.tcl`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `node/`, `top/` |
| `tb/` | the top-level testbench and the project's SRAM models |
| `model/` | the bit-exact reference model |
| `tests/` | generated vector case (`cases/`) and its generator |
| `constraints/` | SDC of each level, modes `func` and `shift`, and the transition limit of the nodes' pins at the top |
| `flow/` | ORFS configuration and Tcl hooks of each level |
| `scripts/` | the project's own checks ([doc/checks.rst](doc/checks.rst)) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, review, verification |
| `runs/` | run table, run records and layout pictures |

`build/` is a link to a folder outside the checkout and is not committed.
