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
RTL freeze section), the node is routed to GDS and fails 2 of its 28
sign-off checks (both slew limits), and the top has been routed to GDS once and partly signed off. What
is open is listed below and in `signoff/pending`.

## Targets and results

Node figures are from `signoff run signoff/deq_node.toml` on the second
routed node (flow and RTL of commit 4900911, results in
[runs/layout.rst](runs/layout.rst)). Bench, coverage and mutant figures
come from the same run for the node and from commit 3a41a05 for the top.
Every timing and power figure rests on the fakeram's abstract,
typical-only model, so all of them are estimates.

| target | limit | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps | 904.2 ps | node +12.7 ps setup at SS, routed and extracted | met at the node |
| shift mode, 100 MHz | 10 ns | node +5.5 ns | met at the node |
| hold, 8 ps, every corner | 0 ps slack | node +5.2 ps at FF | met at the node |
| clock-pin slew at TT | 60 ps | node 70.2 ps at 14 pins | open |
| slew at every pin | Liberty's | node 0.350 ns at 16 clock-gate SE pins against 0.32 | open |
| chain rate | at least 8.064 M subcarriers/s | 128 cycles a subcarrier, 8.64 M/s (bench run `workload`) | met on RTL |
| row loop | at most 16 cycles | 16 (assertion in `deq_estimate`, every run) | met on RTL |
| chain hop | at most 5 cycles | 2 register stages (assertion in `deq_spine_stage`) | met on RTL |
| node cells | 24,000 planned, 48,000 limit | 45,102 synthesized, 51,801 placed after the tree and repair | within the limit, twice the plan |
| node utilization | 53% | 53.2% at placement, 55.8% routed | met |
| node aspect | 1.6 to 1.8 | 1.70 (106.704 x 181.44 um) | met |
| node static IR drop, 1x peak | 1.2% | 0.42%, fed only where the top's M7 crosses the node's M6 | met |
| node power | none | 40.8 mW (25.4 mW of it macros) | recorded |
| node DRC, LVS, routing | clean | 0 markers, LVS and router clean | met |
| scan | full scan, chains by location | 8 node chains of 436 and 437 flops, shifted through in simulation | met at the node |
| memory BIST on the final netlist | passes | bench run `bist` passes on the node's synthesized and final netlists, with the other ten runs, from every start (`signoff run --only gatesim` on commit 0e941d1) | met at the node |
| coverage | 90% lines and branches | top 98.9% and 98.4%, node 98.1% and 97.2% | met |
| mutants | 26 of 30, 14 of 20 in control | node 29 and 17; top 25 and 18 | open at the top |
| top, first pass | as above | routed to GDS with 0 router markers (against the first node run's views); sign-off of timing, clocks, electrical, routing, placement, grid, macros, structure, size and crossings: setup -30.5 ps at SS, hold -28.5 ps at FF, clock slew 186 ps at TT, 165 pins over the slew limit, 84 bridge crossings unlisted | open: see `signoff/pending`; LVS and power (330.9 mW) pass, IR drop 3.9% against 1.2%, scan shift passes 9 chains; DRC, gatesim, coverage and mutants of the routed top not run |
| top's own cells | 12,000 planned, 24,000 limit | 30,256 after global route (nodes, taps and fill aside) | over the plan |

## Tools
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
node. It passed from a clean checkout of commit 0e941d1 (9 steps passed,
0 failed).

`make signoff` rebuilds both levels to GDS, regenerates the two supply
tables in `signoff/` and fails if they differ from the committed ones, and
then runs `scripts/signoff_all.sh`: the sign-off command on the node and
the top, and the project's own checks on the final databases. It has not
been run from a clean checkout yet; its steps have run one by one, as the
run records say.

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
