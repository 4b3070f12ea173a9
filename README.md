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
commit fb4495d. The top is routed to GDS on the node's final views, with an
ECO stage on the routed top. Its full sign-off passed 24 of 34 checks, DRC,
LVS and levels among them, and failed clocks and electrical only on
pending rows that the ECO had made stale, both of which then passed alone.
Three items are open at the top: hold (-1.8 ps at FF at 3 endpoints), IR
drop (1.574% against 1.2%) and mutants (25 of 30 against 26). They are
listed below and in `signoff/pending`.

## Targets and results

Node figures come from its sign-off (`signoff run signoff/deq_node.toml
--record`) on the node's ECO variant at commit fb4495d. Top figures come
from the sign-off of the top's ECO variant (script of commit aca91f1,
configuration of commit 31d64f4), on the second top pass (flow and RTL of
commit ad70d1b). Records are in [runs/layout.rst](runs/layout.rst). Every
timing and power figure rests on the fakeram's abstract, typical-only
model, so all of them are estimates.

| target | limit | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps | 904.2 ps | node +11.2 ps; top +15.1 ps (flat timing the same) | met |
| shift mode, 100 MHz | 10 ns | node and top met | met |
| hold, 8 ps, every corner | 0 ps slack | node +3.5 ps; top -1.8 ps at FF at 3 endpoints | open at the top |
| clock-pin slew at TT | 60 ps | node met; top 58.6 ps | met |
| port register skew | 5% of the period (45.2 ps) | node met; top 37.0 ps at SS | met |
| slew at every pin | Liberty's | both levels met, top worst 0.303 ns at SS against 0.32 | met |
| chain rate | at least 8.064 M subcarriers/s | 128 cycles a subcarrier, 8.64 M/s (bench run `workload`) | met on RTL |
| row loop | at most 16 cycles | 16 (assertion in `deq_estimate`, every run) | met on RTL |
| chain hop | at most 5 cycles | 2 register stages (assertion in `deq_spine_stage`) | met on RTL |
| node cells | 24,000 planned, 48,000 limit | 45,102 synthesized, 51,810 routed | within the limit, twice the plan |
| top's own cells | 12,000 planned, 24,000 limit in the plan, 36,000 in sign-off | 23,591 synthesized, 32,915 routed after the ECO | within the limits |
| node utilization | 53% | 53.2% at placement, 55.8% routed | met |
| node aspect | 1.6 to 1.8 | 1.70 (106.704 x 181.44 um) | met |
| static IR drop, 1x peak | 1.2% at each level | node 0.42%; top 1.574% | open at the top |
| power | none | node 40.8 mW (25.4 mW of it macros); top 331.6 mW | recorded |
| DRC, LVS, routing | clean | node 0 markers; top 0 markers in the 437 of 2,184 windows that the tool drew, LVS and routing met at both levels | met |
| crossings | listed | node 2 of 2, top 7 of 7 | met |
| scan | full scan, chains by location | node 8 chains of 436 and 437 flops, top 9 chains, every chain shifted through in simulation | met |
| memory BIST on the final netlist | passes | bench run `bist` passes on both levels' synthesized and final netlists (gatesim 22 of 22 at each level) | met |
| coverage | 90% lines and branches | top 98.9% and 98.5%, node 98.1% and 97.2% | met |
| mutants | 26 of 30, 14 of 20 in control | node 29 and 17; top 25 and 18 | open at the top |
| flat timing across the hierarchy | met | func SS setup +15.1 ps, hold +7.8 ps; func FF hold -1.8 ps at 3 endpoints, as the top's sign-off finds | open |

The top's three remaining hold misses came with the ECO's full reroute and
need a second, small hold round. Its mutant score cannot reach the bar
with the bench at the ports: the three survivors that change the datapath
need a queue of two units in front of node 3 or node 4, and a stall of the
estimate output fills the ring's 16 units back from the exit only as far as
node 4. The IR drop is worst at the nodes' pins (11 mV, against about 3 mV
at the spine's cells), so a denser M7 over the nodes is the next change to
the grid. It moves the node's feed points, so the node's IR check runs
again with it.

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
node. It passed from a clean checkout of commit bb86589 (9 steps passed,
0 failed).

`make signoff` rebuilds both levels to GDS, with the ECO stage of each
(`make node-eco`, `make top-eco`), regenerates the two supply tables in
`signoff/` and fails if they differ from the committed ones, and then runs
`scripts/signoff_all.sh`: the sign-off command on the node and then the
top, and the project's own checks on the final databases. It last ran in
full at commit 6a00d5d, before either ECO stage was part of it. The
figures above come from the stages run one at a time: the node's ECO and
views through `make`, and the top's ECO by the same command as the
`top-eco` recipe on the second top pass, whose stamps the new node views
had made stale (those views differ from the old ones by about 0.1 ps). A
clean `make signoff` therefore runs the top from synthesis again. It has
not run from an empty `build/`, which takes the node's full flow as well
(about 80 minutes on 8 threads).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `node/`, `top/` |
| `tb/` | the top-level testbench and the project's SRAM models |
| `model/` | the bit-exact reference model |
| `tests/` | generated vector case (`cases/`) and its generator |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | ORFS configuration and Tcl hooks of each level |
| `scripts/` | the project's own checks ([doc/checks.rst](doc/checks.rst)) |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, review, verification |
| `runs/` | run table, run records and layout pictures |

`build/` is a link to a folder outside the checkout and is not committed.
