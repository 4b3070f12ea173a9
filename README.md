# Laxfield-DEQ

Laxfield-DEQ is a MIMO equalizer for one 10 MHz NR carrier received on 64
antennas for eight users, in ASAP7 at 1,105.92 MHz. Eight identical
hardened nodes (`deq_node`, four SRAM macros each) refine each subcarrier's
estimate by the Kaczmarz update, one antenna row at a time, as it travels a
ring twice; the top (`deq_top`) holds the spine, the load and estimate
streams, the register bridge and the residual power sums. The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed top: nodes, spine cells and ports at the north edge](runs/top_final.png)

The top above is the fourth ECO round (`eco4`): the eight nodes in two
columns (blue), the spine's flops (green), buffers (orange) and logic
(grey), and the ports along the north edge (red).

## Status

The design is **not signed off**. The node is: `signoff run
signoff/deq_node.toml` ended with SIGNOFF PASS (28 checks) in the `make
signoff` run from a clean checkout of commit fa32866 (recorded at commit
835606d), as in every run before it. The top reads SIGNOFF OPEN in that
run: 28 checks pass, five do not apply, and mutants alone are open (25 of
30 against 26, `signoff/pending`). Every own check passes on those
databases, the bump-to-instance drop among them. The RTL is frozen.

Open items:

* **Top mutants, 25 of 30 against 26.** Three attempts are recorded in
  [runs/function.rst](runs/function.rst). Three survivors need a queue of
  two units in front of node 3 or node 4, which no sequence at the ports
  builds. The other two change no value at the ports, and the check's
  analysis clears neither: its models have one clock, so a clock gate on
  the wrong edge reads as a difference, and the extra residual read runs
  out of the check's fixed 28 s limit, which `patience` does not raise.
* **Port register skew** passes on `eco4` with 0.07 ps to spare.
* **The top's new flow** (`make top-closure-eco`, below), in its second
  version (commit 3cbdcd4, run from a clean clone), meets setup by 0.8 ps,
  hold by 4.0 ps and the clock-pin slew limit by 0.15 ps (59.85 ps at TT),
  all with almost no margin, but fails port register skew: 74.3 ps against
  45.21 ps at three load registers that its port clock script moved onto
  a far-sink buffer leaf ([runs/closure.rst](runs/closure.rst), section
  "The run from a clean checkout of 3cbdcd4"). The `eco4` rounds stay the
  signed-off top and the default of `make signoff` until it signs off at
  least as well, and release 1.0 waits for it.
* Every timing and power figure rests on the fakeram's abstract,
  typical-only model, so all of them are estimates. Hold at FF in flat
  timing and in the node rests on the fakeram's 50 ps hold time at the
  memories' data pins ([runs/closure.rst](runs/closure.rst)).

## Targets and results

Unless the row says otherwise, node figures come from `signoff run
signoff/deq_node.toml --record` and top figures from `signoff run
signoff/deq_top.toml --record` on `eco4`, both in the `make signoff` run
from a clean checkout of commit fa32866, recorded at commit 835606d
([runs/layout.rst](runs/layout.rst)).

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps | 904.2 ps | node +11.2 ps; top +24.9 ps | sign-off, fa32866 | met |
| shift mode, 100 MHz | 10 ns | node and top met | sign-off, fa32866 | met |
| hold, 8 ps, every corner | 0 ps slack | node +3.5 ps; top +5.6 ps at FF | sign-off, fa32866 | met |
| clock-pin slew at TT | 60 ps | node met; top 55.5 ps | sign-off, fa32866 | met |
| port register skew | 5% of the period (45.2 ps) | node met; top 45.14 ps at SS | sign-off, fa32866 | met, 0.07 ps to spare |
| slew at every pin | Liberty's; at the top also the nodes' pins | met at every corner and mode | sign-off, fa32866 | met |
| chain rate | at least 8.064 M subcarriers/s | 128 cycles a subcarrier, 8.64 M/s | bench run `workload`, CI of bb06adc | met on RTL |
| row loop | at most 16 cycles | 16 (assertion in `deq_estimate`) | every bench run, CI of bb06adc | met on RTL |
| chain hop | at most 5 cycles | 2 register stages (assertion in `deq_spine_stage`) | every bench run, CI of bb06adc | met on RTL |
| node cells | 24,000 planned, 48,000 limit | 45,102 synthesized, 51,810 routed | sign-off, fa32866 | within the limit, twice the plan |
| top's own cells | 12,000 planned, 36,000 in sign-off | 23,591 synthesized, 35,192 placed | sign-off, fa32866 | within the limits |
| node utilization, outline | 53%; 18,400 to 19,400 um2 | 53.2% placed, 55.8% routed; 19,360 um2 | `--only lock,placement,goals`, e369f5b | met |
| node aspect | 1.6 to 1.8 | 1.70 (106.704 x 181.44 um) | sign-off, fa32866 | met |
| static IR drop, 1x peak, each level | 1.2% | node 0.381%; top 1.076% (VSS; VDD 0.772%) | sign-off, fa32866 | met |
| static IR drop, 1.25x peak, bump to instance | 3%, of it 1.5% in the node | VDD 1.441%, VSS 1.769%; node 0.476% | `make check-ir-sum`, e010277 ([runs/ir.rst](runs/ir.rst)) | met |
| power | none | node 40.8 mW (25.4 mW of it macros); top 331.7 mW | sign-off, fa32866 | recorded |
| DRC, LVS, routing | clean | node 0 markers; top 0 markers in the 437 of 2,184 windows that the tool drew; LVS and routing met | sign-off, fa32866 | met |
| crossings | listed | node 2 of 2, top 7 of 7 | sign-off, fa32866 | met |
| scan | full scan | node 8 chains, top 9 chains, every chain shifted through | `make check-scan-shift`, fa32866 | met |
| memory BIST on the final netlist | passes | bench run `bist` on both levels' netlists | gatesim, fa32866 | met |
| coverage | 90% lines and branches | top 98.9% and 98.5%, node 98.1% and 97.2% | `signoff run --only coverage,gatesim`, bench of bc0cf78 | met |
| mutants | 26 of 30, 14 of 20 in control | node 29 and 17; top 25 and 18 | `signoff run --only bench,mutants`, bench of bc0cf78 ([runs/function.rst](runs/function.rst)) | open at the top (`signoff/pending`) |
| flat timing across the hierarchy | met | func SS setup +20.3 ps, shift +89.2 ps; hold func FF +2.6 ps, shift FF +5.8 ps | `make check-flat-timing`, fa32866 | met |
| node views against flat timing | none | input classes within 2.6 ps at SS and FF (52.3 ps with the old views) | `scripts/view_agreement.sh` on `eco4`, 13c92b2 ([runs/closure.rst](runs/closure.rst)) | recorded |
| node views against flat timing, closure top | none | inputs within 4.0 ps; outputs up to 40.5 ps optimistic in setup, 20.5 ps in hold (flat timing covers them) | `scripts/view_agreement.sh` on `closure_eco`, clean clone of 3cbdcd4 ([runs/closure.rst](runs/closure.rst)) | recorded |
| closure flow, setup, hold and port skew | 0 ps slack; 45.21 ps | +0.8 ps at SS, +4.0 ps at FF; 74.3 ps at SS, 3 of 393 over | `signoff run --release` on `closure_eco`, clean clone of 3cbdcd4 | skew open (`signoff/pending`), not the signed-off top |
| release bars (`--release`) | nothing open | node SIGNOFF PASS (29 checks); top: port skew of the closure flow and the mutants | `signoff run --release`, clean clone of 3cbdcd4 ([runs/closure.rst](runs/closure.rst)) | node met; top open, no release made |
| hand-off views | built and checked | 23 files, every check passed | `make handoff` on `eco4`, 80a9fa1 ([runs/handoff.rst](runs/handoff.rst)) | met |

## Node views and the top's new flow

The nodes' old views (`make node-abstract`) read the node's edge up to
52 ps better than flat timing: OpenSTA's timing model holds its checks at
the zero input transition that it was written at, leaves the node's own
derates out, and keeps only the latest clock-to-output. `make node-views`
writes views whose checks follow the data and clock pins' transitions,
carry the derates and, in the fast view, the earliest clock-to-output,
with every pin's limit from its first cell
([runs/closure.rst](runs/closure.rst)). The top's new flow, `make
top-closure-eco` (`flow/top/closure.mk`), times the nodes with them from
placement on, places each stream interface's port registers beside its
pins on a clock net of their own, and ends with one scripted ECO round
(`flow/top/closure_eco.tcl`) in place of four. Its base flow met every
pin's transition limit with no round (303.5 ps worst against 320). The
sign-off takes it with `-D flow=closure -D final=closure_eco -D
views=views`. Its first version (commit bb06adc) missed setup by
13.85 ps and port skew by 44.6 ps. The second (commit 3cbdcd4) places the
logic between each interface's ports and its port registers in the
interface's box, delays each branch that serves port registers alone
(the estimate output's clock gate among them) to 15 ps after the mean, and
moves port registers off far or late leaves (`flow/top/port_clock.tcl`).
From a clean clone its release run passed slack (setup +0.8 ps, hold
+4.0 ps), electrical, LVS, IR, bench, coverage and gate simulation, and
failed port skew at 74.3 ps, at three registers that the move step itself
put on a far-sink buffer leaf; the causes and the next fix are in
[runs/closure.rst](runs/closure.rst), sections "The closure flow at the
causes of its misses" and "The run from a clean checkout of 3cbdcd4".

## Hand-off

`make handoff` builds into `build/handoff/`, from the signed-off databases
and the sign-off's parasitics, the GDS of both levels (the top's with the
nodes merged), LEF (the node's abstract with its M6 supply pins, and the
top's), Liberty at the slow, fast and typical corners of both levels, the
final netlists, SPEF at each extraction corner, the SDC of each mode
(`func`, `shift`), and a manifest of every file's size and SHA-256. It
checks what it built (`make check-handoff`; `make check-handoff-selftest`
plants seven faults, each of which must be found). The node's pin order
for R0 and MY is published in [doc/node_pins.csv](doc/node_pins.csv),
which `make check-pin-order` holds to the routed node and to every node
in the top. The IR maps at 1.25x peak power are in [runs/ir/](runs/ir/),
made by `make ir-maps`. Chip integration is described in
[doc/integration.rst](doc/integration.rst). `make signoff` ends with the
hand-off. Release 1.0 has not been made.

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
node. It passed from a clean checkout of commit 3cbdcd4 (9 steps passed,
0 failed, 14 minutes with a top layout run and a sign-off run beside it).

`make signoff` rebuilds both levels to GDS, with the ECO stages
(`make node-eco`, `make top-eco`, `make top-eco2`, `make top-eco3`,
`make top-eco4`), regenerates the two supply tables in `signoff/` and
fails if they differ from the committed ones, and then runs
`scripts/signoff_all.sh`: the sign-off command on the node and then the
top, the bump-to-instance drop and the IR maps from their voltage tables,
the project's own checks on the final databases, and last `make handoff`.
The drop check, the maps and the hand-off joined it after the run from a
clean checkout below, and have not yet run inside a whole `make signoff`. Each layout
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
From a clean clone of commit 3cbdcd4, whose `make signoff` then took the
closure flow, it ran in 3 h 39 min with the node's stages already built in
that clone, and exited with status 2: node SIGNOFF PASS, top SIGNOFF FAIL
on port register skew with mutants open, and every own check, the
drop, the maps and the hand-off passed
([runs/closure.rst](runs/closure.rst)). Commit 3cbdcd4 also changed
`flow/top/post_cts.tcl` (a call that only the closure flow defines), so
the old flow's stages from the tree on run again in `make signoff`, with
equal results expected; that has not been run.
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
