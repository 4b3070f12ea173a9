# Laxfield-DEQ

Laxfield-DEQ is a MIMO equalizer for one 10 MHz NR carrier received on 64
antennas for eight users, in ASAP7 at 1,105.92 MHz. Eight identical
hardened nodes (`deq_node`, four SRAM macros each) refine each subcarrier's
estimate by the Kaczmarz update, one antenna row at a time, as it travels a
ring twice; the top (`deq_top`) holds the spine, the load and estimate
streams, the register bridge and the residual power sums. The
specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst).

![routed top of release 1.2: nodes, spine cells and the ECO's cells](runs/bist_end_top.png)

The routed top of release 1.2, after ECO `bist_end` (`make
bist-end-image`, build of c6ba81d): the eight nodes in two columns
(blue), the spine's flops (green), buffers (orange) and logic (grey), and
the ECO's two cells as a magenta mark by the bridge. Release 1.1's
picture is [runs/rpwr_hold_top.png](runs/rpwr_hold_top.png), release
1.0's [runs/top_closure.png](runs/top_closure.png).

## Status

Release 1.2 is the commit tagged `v1.2`. It mends the end of BIST at the
top: a BIST start accepted in
the cycle in which a block became ready let that block run on BIST's
patterns, with its bank reading free. `bist_active` now falls in the cycle
after `bist_end`, with the flags that BIST's end clears, so such a block is
dropped ([doc/interface.rst](doc/interface.rst), section "Where requests
meet"). It is a functional ECO (`bist_end`) on release 1.1's final top;
the node is release 1.1's. The bench's `bist` run gains the two cases
that reach that cycle and a BIST with a stuck-at bit planted in one macro
of each kind, which must be reported in exactly that node and macro. The
release note is [doc/release.rst](doc/release.rst), the run record
[runs/bist_end.rst](runs/bist_end.rst). Its figures come from commit
c6ba81d, built from a fresh clone with an empty `build/`; they rest on
the fakeram's model and are estimates.

* **Node: signed off.** `signoff run signoff/deq_node_bist_end.toml`
  (release 1.1's node with release 1.2's bench) gave SIGNOFF PASS with 28
  checks, `gatesim` among them, whose `bist` run on the final netlist
  shows the planted faults reported; `lock` was not applicable there.
  Setup +11.0 ps at SS, hold +3.6 ps at FF, as in release 1.1.
* **Top: every check but the mutants.** `signoff run
  signoff/deq_top_bist_end.toml` gave SIGNOFF OPEN: 29 checks pass
  (`lock`, `frozen`, `equiv`, `rtl`, `gatesim`, `slack`, `routing`, `lvs`,
  `ir` and `goals` among them), and the mutants (25 of 30 against 26, the
  same five survivors as release 1.0) stay open in
  [signoff/pending](signoff/pending). 2 cells added, none moved, no hold
  buffer and no flavor swap needed; setup +10.2 ps at SS, hold +5.1 ps at FF.
* **Own checks: all pass** on the release 1.2 databases: floorplan,
  SLVT, hops, reset from an unknown state, scan shift through all nine
  chains, and flat timing (func SS setup +10.0 ps, FF hold +3.9 ps; shift
  +147.4 / +7.8 ps), and the bump-to-instance drop at 1.25x (VDD 1.441%, VSS 1.769%, node 0.476%). The hand-off was built and passed its check; its
  manifest is [runs/bist_end_handoff.tsv](runs/bist_end_handoff.tsv)
* The bench's failure cases: `make bist-end-bench-release` (release
  1.1's RTL fails the `bist` run in BIST end case A at both levels) and
  `make bist-end-bench-nocompare` (BIST's compare disabled fails it in the
  BIST fault case) pass; the release check fails, as it should, on the
  patched RTL.
* Not run on release 1.2: `make signoff` as one command (its script's
  steps were run by hand in the fresh clone, the top's sign-off beside the
  own checks) and `signoff run --release`; both stand in
  [signoff/pending](signoff/pending).
* Release 1.1 (tag `v1.1`, d7b85cd) and its configurations
  `signoff/deq_*_rpwr_hold.toml` stay in the tree; `make signoff` and CI
  now run release 1.2's, which include release 1.1's patches and ECOs.
* Known stale comment: `constraints/deq_top_nodes.sdc` still says that the
  nodes' views carry no transition limit and names a removed ECO round. It
  is an input of release 1.0's frozen stages, so it waits for the next
  base change.

Release 1.1 is described in [doc/release.rst](doc/release.rst) and
[runs/rpwr_hold.rst](runs/rpwr_hold.rst). Release 1.0 is the commit tagged `v1.0`, with figures from commit
777e59f, reproduced exactly by `make signoff` from a clean checkout of
1b5effd. Its node is signed off; its top reads SIGNOFF OPEN with the
mutants alone open. The rest of this README gives release 1.0's figures
unless a row names release 1.1 or 1.2.

Open items:

* **Top mutants, 25 of 30 against 26.** Three attempts are recorded in
  [runs/function.rst](runs/function.rst). Three survivors need a queue of
  two units in front of node 3 or node 4, which no sequence at the ports
  builds. The other two change no value at the ports, and the check's
  analysis clears neither: its models have one clock, so a clock gate on
  the wrong edge reads as a difference, and the extra residual read runs
  out of the check's fixed 28 s limit, which `patience` does not raise.
* **Thin margins at the top.** Setup passes by 6.8 ps at SS on a port
  budget, hold by 6.3 ps at FF, the clock-pin slew limit by 2.9 ps and
  port register skew by 11.5 ps. Hold in the node (+3.5 ps) and in flat
  timing (+3.8 ps) rests on the fakeram's 50 ps hold time at the
  memories' data pins ([runs/closure.rst](runs/closure.rst),
  section "Paths that set hold").
* **The nodes' views read the node's outputs optimistically** against
  flat timing, which `make signoff` runs as well and which passes. Up to
  43.2 ps in setup at FF and 19.9 ps in hold at SS, checks that those
  corners do not set; where the corner sets the check, setup at SS and
  hold at FF, the views agree within 2 ps but for the two outputs into the
  spine's output clock gates (`cin_ready` 17.5 ps and `cout_valid` 5.9 ps
  optimistic in setup), and the views' hold at FF is within 1.1 ps of
  flat timing or tighter. The inputs agree within 4.0 ps
  ([runs/closure.rst](runs/closure.rst); which view times which check:
  [doc/integration.rst](doc/integration.rst)).
* Every timing and power figure rests on the fakeram's abstract,
  typical-only model, so all of them are estimates, and the power and drop
  figures count the fakeram Liberty's own power on top of the
  specification's memory power.

## Targets and results

Unless the row says otherwise, node figures come from `signoff run
signoff/deq_node.toml --record` and top figures from `signoff run
signoff/deq_top.toml --record` on the closure flow's `closure_eco`, both
in the `make signoff` run of release 1.0 at commit 777e59f
([runs/closure.rst](runs/closure.rst), section "Release 1.0"), and
equal in the run from a clean checkout of 1b5effd. The node's
figures equal those of every run since commit fa32866.

| target | limit | measured | run | state |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 27 ps | 904.2 ps | node +11.2 ps; top +6.8 ps | sign-off, 777e59f | met |
| shift mode, 100 MHz | 10 ns | node and top met (top +154.1 ps) | sign-off, 777e59f | met |
| hold, 8 ps, every corner | 0 ps slack | node +3.5 ps; top +6.3 ps at FF | sign-off, 777e59f | met |
| clock-pin slew at TT | 60 ps | node met; top 57.1 ps | sign-off, 777e59f | met, 2.9 ps to spare |
| port register skew | 5% of the period (45.2 ps) | node met; top 33.7 ps at SS | sign-off, 777e59f | met, 11.5 ps to spare |
| slew at every pin | Liberty's; at the top also the nodes' pins | met at every corner and mode | sign-off, 777e59f | met |
| chain rate | at least 8.064 M subcarriers/s | 128 cycles a subcarrier, 8.64 M/s | bench run `workload`, CI of bb06adc | met on RTL |
| row loop | at most 16 cycles | 16 (assertion in `deq_estimate`) | every bench run, CI of bb06adc | met on RTL |
| chain hop | at most 5 cycles | 2 register stages (assertion in `deq_spine_stage`) | every bench run, CI of bb06adc | met on RTL |
| node cells | 24,000 planned, 48,000 limit | 45,102 synthesized, 51,810 routed | sign-off, 777e59f | within the limit, twice the plan |
| top's own cells | 12,000 planned, 36,000 in sign-off | 23,591 synthesized, 35,558 placed | sign-off, 777e59f | within the limits |
| node utilization, outline | 53%; 18,400 to 19,400 um2 | 53.2% placed, 55.8% routed; 19,360 um2 | `--only lock,placement,goals`, e369f5b | met |
| node aspect | 1.6 to 1.8 | 1.70 (106.704 x 181.44 um) | sign-off, 777e59f | met |
| static IR drop, 1x peak, each level | 1.2% | node 0.381%; top 1.076% (VSS) | sign-off, 777e59f | met |
| static IR drop, 1.25x peak, bump to instance | 3%, of it 1.5% in the node | VDD 1.441%, VSS 1.769%; node 0.476% | `make check-ir-sum`, 777e59f ([runs/ir.rst](runs/ir.rst)) | met |
| power | none | node 40.8 mW (25.4 mW of it macros); top 331.9 mW | sign-off, 777e59f | recorded |
| DRC, LVS, routing | clean | node 0 markers; top 0 violations in the 437 of 2,184 windows that the tool drew; LVS and routing met | sign-off, 777e59f | met |
| crossings | listed | node 2 of 2, top 7 of 7 | sign-off, 777e59f | met |
| scan | full scan | node 8 chains, top 9 chains (4,384 to 4,392 flops each through the nodes, 93 on `ctl_clk`), every chain shifted through | `make check-scan-shift`, 777e59f | met |
| memory BIST on the final netlist | passes | release 1.2: bench run `bist` on both levels' synthesized and final netlists, from three random starts and all ones, with four planted stuck-at bits (one in each macro kind) reported in exactly their node and macro bit of STATUS and every other node passing | gatesim in the release 1.2 sign-offs, c6ba81d ([runs/bist_end.rst](runs/bist_end.rst)) | met |
| coverage | 90% lines and branches | top 98.9% and 98.5%, node 98.1% and 97.2% | sign-off, 777e59f | met |
| mutants | 26 of 30, 14 of 20 in control | node 29 and 17; top 25 and 18 | sign-off, 777e59f ([runs/function.rst](runs/function.rst)) | open at the top (`signoff/pending`) |
| flat timing across the hierarchy | met | func SS setup +7.0 ps, shift +146.9 ps; hold func FF +3.8 ps, shift FF +6.4 ps | `make check-flat-timing`, 777e59f | met |
| node views against flat timing | none | inputs within 4.0 ps; outputs up to 43.2 ps optimistic in setup at FF and 19.9 ps in hold at SS, corners that do not set those checks; at SS setup and FF hold within 2 ps but `cin_ready` (17.5 ps) and `cout_valid` (5.9 ps) (flat timing covers them) | `scripts/view_agreement.sh` on `closure_eco`, 777e59f ([runs/closure.rst](runs/closure.rst)) | recorded |
| release bars (`--release`) | nothing open | node SIGNOFF PASS (29 checks, on commit dcef9a0); top: SIGNOFF FAIL on the mutants alone (29 checks pass; 25 of 30, 83.3% against 85%) | `signoff run --release`, top 777e59f, node dcef9a0; both again from a clean checkout of 1b5effd with the same result ([runs/closure.rst](runs/closure.rst)) | node met; top open |
| build from a clean checkout | `make signoff` exits 0 | node SIGNOFF PASS; top SIGNOFF OPEN with the mutants alone open; every own check passed; final databases equal to 777e59f's; 4 h 23 min | `make signoff`, clean checkout of 1b5effd ([runs/closure.rst](runs/closure.rst)) | met |
| hand-off views | built and checked | 23 files, every check passed | `make handoff` in `make signoff`, 777e59f ([runs/handoff.rst](runs/handoff.rst)) | met |
| release 1.1, node ECO (`rpwr_hold`) | SIGNOFF PASS, cells moved 0 | SIGNOFF PASS, 29 checks (`frozen`, `equiv`, `rtl` among them), `--release` 30 checks; 32 cells added, 192 nets rerouted; setup +11.0 ps, hold +3.6 ps | `signoff run signoff/deq_node_rpwr_hold.toml` on the node ECO of 1346d67 (node scripts unchanged since), `--release` with the goals of eb0177b ([runs/rpwr_hold.rst](runs/rpwr_hold.rst)) | met |
| release 1.1, top ECO (`rpwr_hold`) | every check but the mutants | SIGNOFF OPEN: 29 pass (`frozen`, `equiv`, `rtl`, `electrical` among them), mutants open (25 of 30); 64 cells added, 0 moved, 18,641 nets rerouted; setup +11.7 ps, hold +5.8 ps | `signoff run signoff/deq_top_rpwr_hold.toml` on the top ECO of 822780d ([runs/rpwr_hold.rst](runs/rpwr_hold.rst)) | met but the mutants (`signoff/pending`) |
| release 1.1, build from a clean checkout | `make signoff` exits 0 | exit 0; ECO databases and hand-off manifest equal to `runs/rpwr_hold.sha256` and `runs/rpwr_hold_handoff.tsv`; node SIGNOFF PASS, top SIGNOFF OPEN on the mutants alone (28 checks each, `lock` not applicable); every own check passed; `--release` node PASS (30), top FAIL on the mutants alone (30 pass), `lock` passing | `make signoff`, one clean clone in two sittings (8567a6f: base 2 h 21 min; 6ac170c: ECOs, sign-offs and own checks 2 h 13 min), then `signoff run --release` in that build ([runs/rpwr_hold.rst](runs/rpwr_hold.rst)) | met but the mutants |
| release 1.1, own checks | every one passes | IR sum (VDD 1.441%, VSS 1.769%), floorplan, SLVT, hops, reset from an unknown state, scan shift, flat timing (func SS setup +12.0 ps, FF hold +3.9 ps; shift +146.3 / +7.3 ps), hand-off and its check pass; a second hand-off build gave the same manifest | own checks on the ECO databases of 822780d ([runs/rpwr_hold.rst](runs/rpwr_hold.rst)) | met |
| release 1.2, node (release 1.1's node, release 1.2's bench) | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`gatesim`, `frozen`, `equiv`, `rtl` among them; `lock` not applicable); setup +11.0 ps, hold +3.6 ps | `signoff run signoff/deq_node_bist_end.toml`, fresh clone at c6ba81d ([runs/bist_end.rst](runs/bist_end.rst)) | met |
| release 1.2, top ECO (`bist_end`) | every check but the mutants | SIGNOFF OPEN: 29 pass (`lock`, `frozen`, `equiv`, `rtl`, `gatesim`, `slack`, `drc` among them), mutants open (25 of 30); 2 cells added, 0 moved; setup +10.2 ps, hold +5.1 ps; power 332.1 mW | `signoff run signoff/deq_top_bist_end.toml` on the top ECO of c6ba81d ([runs/bist_end.rst](runs/bist_end.rst)) | met but the mutants (`signoff/pending`) |
| release 1.2, own checks | every one passes | bench-failure checks, IR sum (VDD 1.441%, VSS 1.769%), floorplan, SLVT, hops, reset from an unknown state, scan shift, flat timing (func SS setup +10.0 ps, FF hold +3.9 ps; shift +147.4 / +7.8 ps) pass; the hand-off and its check pass | own checks on the release 1.2 databases, c6ba81d ([runs/bist_end.rst](runs/bist_end.rst)) | met |
| release 1.2, bench failure cases | fail on the bad RTL | release 1.1's RTL fails `bist` in BIST end case A, the RTL with BIST's compare disabled fails it in the BIST fault case, at both levels; the release check fails on the mended RTL | `make bist-end-bench-release`, `make bist-end-bench-nocompare`, patches of 69579e7 ([runs/bist_end.rst](runs/bist_end.rst)) | met |
| release 1.2, build from a clean checkout | `make signoff` exits 0 | not run as one command; its script's steps run by hand in a fresh clone at c6ba81d, all passing but the top's mutants | hand-run steps of `scripts/signoff_bist_end.sh` ([runs/bist_end.rst](runs/bist_end.rst)) | open (`signoff/pending`) |
| release 1.2, release bars (`--release`) | nothing open | not run | none | open (`signoff/pending`) |
| release 1.2, CI | passes | 11 of 11 steps, 17 min, empty `HOME` | `bash .ci/run`, fresh clone of 945bea0 | met |

## Node views and the top's flow

The nodes' first views (`make node-abstract`) read the node's edge up to
52 ps better than flat timing: OpenSTA's timing model holds its checks at
the zero input transition that it was written at, leaves the node's own
derates out, and keeps only the latest clock-to-output. `make node-views`
writes views whose checks follow the data and clock pins' transitions,
carry the derates and, in the fast view, the earliest clock-to-output,
with every pin's limit from its first cell
([runs/closure.rst](runs/closure.rst)). The top's flow, `make
top-closure-eco` (`flow/top/closure.mk`), times the nodes with them from
placement on. It places each stream interface's port registers and the
logic between them and the ports beside the interface's pins, delays the
branches of the clock tree that serve port registers alone to 15 ps after
the mean arrival, and moves the port registers left more than 25 ps from
the mean to nearer leaves (`flow/top/port_clock.tcl`). It ends with one
scripted ECO round after routing (`flow/top/closure_eco.tcl`), which
buffers the long nets into the nodes, repairs hold and routes every net
again, followed by flavor swaps on the routed database that need no new
routing (`flow/top/closure_swap.tcl`): 9 cells to SLVT for setup and 2 to
a slower flavor for hold. It replaced the old flow's four ECO rounds,
which were removed in commit a55a164. The early top run of CI still takes
the old flow's synthesis on the placed node's views (`-D flow=base -D
views=abstract`). The versions that led to it, and what each missed, are
in [runs/closure.rst](runs/closure.rst).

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
hand-off.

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
node, and the bench and coverage of release 1.2's patched copies at both
levels. It passed from a fresh clone of commit 945bea0 (release 1.2's
ECO, bench and CI script) with an empty `HOME`: 11 of 11 steps in 17
minutes, beside the top's sign-off and hand-off.

`make signoff` builds release 1.2: release 1.0's databases as below,
their check against `runs/release_1.0.sha256`, release 1.1's ECO stages
(`eco/rpwr_hold/rpwr_hold.mk`), the top's ECO stage of release 1.2
(`eco/bist_end/bist_end.mk`) on release 1.1's top, the patched copies'
synthesis and the configurations' supply tables, and then
`scripts/signoff_bist_end.sh`, which runs the sign-off command on release
1.1's node and release 1.2's top with release 1.2's bench, the two
bench-failure checks (`make bist-end-bench-release`, `make
bist-end-bench-nocompare`), the own checks on the final databases and
`make handoff` from them. `make bist-end-compare` holds a rebuild's top
to `runs/bist_end.sha256` and its hand-off manifest to
`runs/bist_end_handoff.tsv`; a difference is reported, not a sign-off
failure. For release 1.2 that script's steps were run by hand in one
fresh clone, the top's sign-off beside the own checks, to fit the time;
`make signoff` as one command has not run on it
([runs/bist_end.rst](runs/bist_end.rst)). Release 1.1's targets
(`make rpwr-hold-signoff`, `make rpwr-hold-compare`) stay, and ran as
recorded at the commit tagged `v1.1` (d7b85cd).

`make signoff-1.0` rebuilds release 1.0's levels to GDS (the node with its ECO stage,
`make node-eco`, and its views, the top with `make top-closure-eco`),
regenerates the two supply tables in `signoff/` and fails if they differ
from the committed ones, and then runs `scripts/signoff_all.sh`: the
sign-off command on the node and then the top, the bump-to-instance drop
and the IR maps from their voltage tables, the project's own checks on
the final databases, and last `make handoff`. It exits non-zero when any
step fails. Each layout stage runs at the thread count of the recorded
runs (node 8, top 10), because the flow repeats exactly only at the same
count; `NUM_CORES` on make's command line overrides them all. Every
stage's stamp holds the hash of its command and of its inputs' contents,
so a stage runs again when its inputs change.

For release 1.0, `make signoff` (now `make signoff-1.0`) ran from a clean checkout of commit
1b5effd (the release's design, constraints and flow) with an empty
`build/` and SIGNOFF_CORES=8. It took 4 h 23 min and exited with status
0: node SIGNOFF PASS, top SIGNOFF OPEN with the mutants alone open, and
every own check passed. Its final databases and netlists are byte for
byte those of the build of commit 777e59f, so every figure in the table
above holds for both ([runs/closure.rst](runs/closure.rst), section
"Release 1.0 from a clean checkout"). Run one top sign-off at a time on
a 47 GB machine: a release run of the top beside `make signoff`'s own top
sign-off ran out of memory there (a tile of the routing check was killed
at 11 GB) and was run again alone.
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
