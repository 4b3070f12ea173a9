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
reason). The node is routed to GDS and its sign-off is OPEN, 26 of 28
checks passing, with both slew limits listed. The top is routed to GDS on
the node's final views and its full sign-off passes 21 of 34 checks, DRC
and LVS among them. What is open is listed below and in `signoff/pending`.

## Targets and results

Figures come from `make signoff` at commit 6a00d5d, on the second routed
node (flow and RTL of commit 4900911) and the second top pass (flow and
RTL of commit ad70d1b). That run signed the two levels off side by side,
so the top's power, IR and levels checks ran again after the node's run
(`--only power,ir,levels`), and `make signoff` now runs the node first. Records are
in [runs/layout.rst](runs/layout.rst). Every timing and power figure rests
on the fakeram's abstract, typical-only model, so all of them are
estimates.

| target | limit | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps | 904.2 ps | node +12.7 ps; top met but for `scan_out[0]` at -40.0 ps | open at the top |
| shift mode, 100 MHz | 10 ns | node +5.5 ns; top setup met | met |
| hold, 8 ps, every corner | 0 ps slack | node +5.2 ps at FF; top -29.4 ps at SS (13 endpoints), -12.8 ps at FF (119), on scan links | open at the top |
| clock-pin slew at TT | 60 ps | node 70.2 ps at 14 pins; top 57.8 ps | open at the node |
| port register skew | 5% of the period (45.2 ps) | top 48.4 ps at 94 of 394 (load input registers) | open at the top |
| slew at every pin | Liberty's | node 0.350 ns at 16 clock-gate SE pins; top 0.400 ns at 40 pins at SS, against 0.32 | open |
| chain rate | at least 8.064 M subcarriers/s | 128 cycles a subcarrier, 8.64 M/s (bench run `workload`) | met on RTL |
| row loop | at most 16 cycles | 16 (assertion in `deq_estimate`, every run) | met on RTL |
| chain hop | at most 5 cycles | 2 register stages (assertion in `deq_spine_stage`) | met on RTL |
| node cells | 24,000 planned, 48,000 limit | 45,102 synthesized, 51,801 placed after the tree and repair | within the limit, twice the plan |
| top's own cells | 12,000 planned, 24,000 limit in the plan, 36,000 in sign-off | 23,591 synthesized, 22,007 buffers and ties aside; 32,408 placed | within the limits |
| node utilization | 53% | 53.2% at placement, 55.8% routed | met |
| node aspect | 1.6 to 1.8 | 1.70 (106.704 x 181.44 um) | met |
| static IR drop, 1x peak | 1.2% at each level | node 0.42%; top 1.57% at 331.4 mW | open at the top |
| power | none | node 40.8 mW (25.4 mW of it macros); top 331.4 mW | recorded |
| DRC, LVS, routing | clean | both levels 0 markers, LVS and router clean | met |
| crossings | listed | node 2 of 2, top 7 of 7 | met |
| scan | full scan, chains by location | node 8 chains of 436 and 437 flops, top 9 chains, every chain shifted through in simulation | met |
| memory BIST on the final netlist | passes | bench run `bist` passes on both levels' synthesized and final netlists (gatesim 22 of 22 at each level) | met |
| coverage | 90% lines and branches | top 98.9% and 98.5%, node 98.1% and 97.2% | met |
| mutants | 26 of 30, 14 of 20 in control | node 29 and 17; top 25 and 18 | open at the top |
| flat timing across the hierarchy | met | func SS setup -43.4 ps, hold -29.4 ps, as the top's sign-off finds | open |

A node ECO stage (`make node-eco`) exists and has run on the routed node
as a variant of its own. It closes the node's slew limit (partial sign-off
of the variant: electrical 13 of 13, setup +10.4 ps, hold +7.1 ps). With
a clock buffer for each far SRAM, its second round also meets clock-pin
slew (setup +11.2 ps, hold +3.5 ps). It is not yet taken by the
node's views, so the top is built on the node before the ECO.

![routed top](runs/top_final.png)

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
node. It passed from a clean checkout of commit 0d963a3 (9 steps passed,
0 failed).

`make signoff` rebuilds both levels to GDS, regenerates the two supply
tables in `signoff/` and fails if they differ from the committed ones, and
then runs `scripts/signoff_all.sh`: the sign-off command on the node and
the top, and the project's own checks on the final databases. It ran at
commit 6a00d5d in a checkout whose `build/` held the node's stages, whose
stamps matched, so the node was not rebuilt and the top was. It ended with
both sign-offs not passed and flat timing failed, the other six own checks
passing. It has not run from an empty `build/`, which takes the node's
full flow as well (about 80 minutes on 8 threads).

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
