ECO rpwr_hold (release 1.1)
===========================

Release 1.1 makes the residual power read atomic (:doc:`../doc/interface`,
section "Register map"). It is made as a functional ECO on release 1.0's
final databases, the node's ``eco`` and the top's ``closure_eco`` results,
with the RTL and the bench change kept as the two patches of
``eco/rpwr_hold/``. The frozen RTL, constraints and flow are those of
release 1.0, so ``make`` still builds its databases. Every timing and power
figure here rests on the fakeram's typical-only model and is an estimate.

Base
----

``runs/release_1.0.sha256`` holds the SHA-256 of the release's final
databases and netlists, and of the top's flavor-swap mark, from the
``make signoff`` build of a clean checkout of 1b5effd on this machine. They
equal the digests of a ``make signoff`` of the ``v1.0`` tag on another
machine of the same kind with the default thread counts. ``make
rpwr-hold-base-check`` (``sha256sum --check --strict``) runs before either
ECO stage. It passed on that build, and failed as it should on a copy of
the list with one digest changed::

    node/results/asap7/deq_node/eco/6_final.odb: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match

Bench on the release RTL
------------------------

The test patch adds the read pairs across a block's end, a reset between
the two reads, RPWR_HI read before any RPWR_LO, writes to both addresses
and a read through target 8 to the existing ``regs`` run, and brings the
other runs' power checks to the new format. The top's design already has
the twelve runs that the sign-off command allows. ``make
rpwr-hold-bench-release`` runs the patched bench on the release 1.0 RTL
(``-D rtl=release``), where ``regs`` fails at both levels on every pair,
and ``bank`` on the flag; the other runs pass as before::

    RPWR pair reads 000002db 7c3f3bd4, expected 80000005 7c3f3bd4
    node 0 RPWR pair reads 0000005d abed9de9, expected 80000000 abed9de9
    BENCH FAIL 9 of 9 RPWR pairs read across the end of block 1 differ from block 0 (test regs, 32288.217 ns, clk cycle 35717)
    BENCH FAIL RPWR of block 0 reads 000002cc 3febc1d7, expected 800002cc 3febc1d7 (test bank, 10618.217 ns, clk cycle 11746)

On the patched RTL every run passes at both levels. The runs take 9.0 s
together at the top and 8.6 s at the node, against 9.6 s and 9.3 s before
(the machine's load moves them more than the patch). The reset case also
passes on the release RTL, whose live power reads 0 after ``rst_n``; the
flag checks around it do not.

Node
----

``eco/rpwr_hold/node_eco.tcl`` adds the change to ``u_regs`` on the routed
node. It removes the fill, creates the cells with the names that the
patched synthesis gives the registers (``rpwr_hold[8:0]``, ``rpwr_held``),
places them at the mean of the pins they join, legalizes them with every
base cell locked, and routes only the nets that it touched.

.. list-table:: Cells of the node's ECO
   :header-rows: 1

   * - cells
     - why
   * - 2 NOR3, 1 NOR2, 1 AND5
     - decode of an out-of-reset read at 0x04 or 0x05 before the request
   * - 1 AND2x2
     - the request, which arrives last through its hold buffers, joins in
       one gate, so the release's paths from it see one new load
   * - 1 NAND2x2, 1 AO21x2, 1 NAND2
     - the load and keep enables of the hold register (11 and 10 loads),
       and the RPWR_HI decode
   * - 9 OAI22, 1 OAI21, 10 SDFHx1
     - the hold register and ``rpwr_held``, each with its next state in
       one gate
   * - 2 INV
     - the two read-data pins that took ``rpwr_sum`` in its true polarity;
       the seven others move to the new flops' inverting outputs
   * - 1 OR2x2 (SLVT)
     - bit 31 of the read data; SLVT because it lies on the request's path
       into ``reg_rdata``

The release reads ``rpwr_sum[40:32]`` into ``reg_rdata`` at one pin a bit
within ``u_regs``, so moving that pin to the hold register gives exactly
the patched RTL's read mux. Seven release inverters that fed those pins
keep their place with no load, since the ECO removes no cell.

At placement (``RPWR_HOLD_PLACE_ONLY=1``) the first version missed setup
by 57.0 ps at SS into the new flops: the load decode took the request
after its four hold buffers, and a NAND3x1 and a NAND2x1 drove 11 and 10
loads with 216 ps and 154 ps transitions. The decode that landed takes the
request in one AND2x2 and drives the enables with x2 cells (+66.8 ps).
The bit-31 OR then cost the request's path into ``reg_rdata[31]`` 44.6 ps
(+8.6 ps left), which its SLVT flavor and the request's lighter load
brought back to +45.9 ps. Each new flop sits in the chain just ahead of
the nearest release flop on a leaf of the register tree of ``clk``, on
that flop's leaf and with its scan enable, so its scan path has the timing
of the one it replaced. No hold buffer was needed.

The detailed router took five passes (388, 147, 136, 3 and 0 markers) in
11.0 minutes on 8 threads and 17 GB. The stage took 15.5 minutes from
the release database to GDS, and the node's views 2 minutes more, against
47 to 51 minutes from synthesis to views for the release's node. The
views' LEF equals the release's.

``signoff run signoff/deq_node_rpwr_hold.toml -j 4 --record`` gave
SIGNOFF PASS, 29 checks, ``frozen``, ``equiv`` and ``rtl`` among them. The
mutants were drawn again on the patched RTL: 29 of 30 and 18 of 20 in
control logic, the one drawn in ``deq_regs`` caught.

Top
---

``eco/rpwr_hold/top_eco.tcl`` adds the change to ``u_bridge`` on the
routed top after its flavor swaps, with the node's views written again
from the node's ECO. The decode reads ``core_addr`` and ``core_write``
after the hold buffers on their outputs, and the state bit of
``CORE_DECODE``: synthesis makes the state machine one-hot, and the read
data's clock gate enable reads ``core_state[2]`` (``CORE_DECODE``) and
``core_state[1]`` (``CORE_BUS_REQ``) and no other state bit.

.. list-table:: Cells of the top's ECO
   :header-rows: 1

   * - cells
     - why
   * - 1 AND5, 1 AND4, 1 NOR3, 1 NOR2, 1 AND5x2
     - decode of a read of word 0x005 or 0x006 at target 15
   * - 2 AND3, INV
     - the two words, from ``core_addr[1:0]`` and their inverses, and
       ``CORE_DECODE`` from its flop's inverting output, where the release
       has no inverter of its own on them
   * - 4 BUFx2
     - two after each word's decode: ``core_addr`` comes from its clock
       gate's tree, about 100 ps ahead of the register tree's leaves at
       FF, and every path from it to the new flops passes there
   * - 1 AND2x2, 1 NAND3
     - the RPWR_LO access in ``CORE_DECODE``, and the RPWR_HI read in
       ``CORE_DECODE`` but not ``CORE_BUS_REQ`` (``core_state[1]``'s
       inverting output), which the read data's mux puts first
   * - 1 BUFx4f
     - the access's repeater half way to the far group of read pins, 200 um
       down the spine
   * - 2 AND2x2, 2 NOR2x2
     - the load and keep enables, one pair for each of the two groups of
       read pins, with the reset, which arrives late on its tree, joining
       there
   * - 12 AO22, 1 AO21, 13 SDFHx1, 13 INV
     - the hold register and ``rpwr_held``, with their true values from
       the inverters, which also drive the read-data pins (all twelve took
       ``rpwr_total`` in its true polarity)
   * - 1 NOR2, 1 OR2
     - bit 31 of the read data
   * - BUFx2
     - hold, placed by the script (below)

The release's read mux has five of its twelve pins by the residual power
sums, about 200 um down the spine from the rest, and the hold register
sits at those pins. A first version, with the flops at the mean of their
pins, read -156 ps of setup at SS at placement: the flops lay between the
sums and the bridge, and one leaf that the nearest-leaf rule picked
carried all twelve. A second, with the flops at their read pins but one
pair of enables for all, met setup at placement with +95 ps on the
paths into ``core_rdata``, and missed it by 182.0 ps once routed: each
enable drove 13 loads over 200 um (40 fF, 329 ps transition), and the
reset, arriving at 1,075 ps on its tree, entered five gates ahead of the
flops. A third drove each group's enables from gates of its own and let
the reset join there, with ``load_rdata`` (the read data's clock gate
enable) in place of the state. Its sign-off failed ``electrical`` on the
total's wires (the hold register's next-state gates took the sums' raw
flop outputs, 744 ps of transition at SS and 47.0 fF against 46.08 fF) and
``equiv`` on all 14 new and changed registers, because ``load_rdata`` is
also high in ``CORE_BUS_REQ``, a state that the read pairs never reach but
that the check, comparing next states from every start state, counts.
Its ``rtl`` check failed on 5,861 registers, as the fourth version's did
(below). The fourth takes the total from the net that reached the read
pin and ``CORE_DECODE`` from its state bit.

Hold at the new flops and at the flops that read them is repaired by the
script itself, on the release's extracted parasitics with the changed nets
estimated. The stock repair estimated every net again, clock nets too, and
reported a fix that the release's parasitics did not confirm (-18 ps left
at ``rpwr_held``), or, on the release's parasitics alone, took the changed
nets as bare and added 22 buffers, some on the release's own paths (its
last endpoint was ``u_bridge/scratch[6]``). New flops on
leaves of the port registers' branch or of far sinks (``clkleaf_*``) read
up to -35 ps of hold, so they hang on the tree builder's register leaves
(``clknet_leaf_*_clk_regs``) only.

The route of the 125 new and changed nets alone was tried first. Its
detailed router stopped in the third pass (979 and 409 markers before) with
``[ERROR DRT-1231] Pin u_bridge/g_row\[2\].feed_wdata\[28\]$_DFF_P_/SE does
not have access point``, as in the release's own ECO round. The committed
fallback, chosen beforehand, routes every signal net again and then runs
the release's flavor swaps (``flow/top/closure_swap.tcl``): seven passes
(9,968, 747, 370, 14, 4, 4, 0 markers) in 25.7 minutes on 10 threads and
33.6 GB, then 25 cells to SLVT took setup from -21.6 ps to +12.0 ps in
the step's own timing, with hold at +5.1 ps. A first run of the fallback
was killed for memory at 33 GB beside the node's release run, and was run
again alone. The stage took 40.5 minutes from the release database to
GDS, against about two hours from synthesis for the release's top.

The fourth version added 63 cells with the three hold
buffers that the script placed, and its route and swaps took 44 minutes:
seven router passes (9,929, 741, 385, 7, 1, 1, 0 markers) in 26.8 minutes,
then 19 cells to SLVT and 3 to a slower flavor, which took setup from
-70.9 ps to +10.4 ps and hold from +3.6 ps to +5.9 ps in the step's own
timing. The worst path before the swaps ran from ``core_addr`` through the
decode and the RPWR_LO access's 200 um wire (32 fF, 266 ps at SS) to the
far group's enables. Its sign-off (below) failed ``electrical`` on that
wire and ``equiv`` on ``core_rdata[31]``.

The fifth version, the one committed, makes the two changes that the
fourth's sign-off called for: the RPWR_HI decode becomes a NAND3 that also
takes ``core_state[1]``'s inverting output, and a group more than 100 um
from the read data's bit 31 takes the access through a BUFx4f placed half
way, at (128.6, 486.8) um, between the access at the bridge and the far
group at y = 397 um. It added 64 cells (table above). A placement trial
(``RPWR_HOLD_PLACE_ONLY=1``, which also writes the placed database) ran
``signoff run --only equiv,rtl`` on that database first: both passed, in
82 s. The route and swaps took 43.3 minutes: seven router passes (10,019,
696, 370, 15, 3, 3, 0 markers) in 28.0 minutes on 10 threads and a peak
of 33.5 GB, then 29 cells to SLVT and one to a slower flavor, which took
setup from -23.5 ps to +15.7 ps and hold from +3.7 ps to +5.8 ps in the
step's own timing. The worst path before the swaps is the same one, now
through the repeater: the access drives 17.7 fF at 147 ps and the
repeater 20.1 fF at 93 ps, against one wire of 32 fF at 266 ps before.

Sign-off
--------

The fourth version's run (``signoff run signoff/deq_top_rpwr_hold.toml -j
14 --record`` on the script of eb0177b) ended with SIGNOFF FAIL: 26 checks
passed and four failed::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_bridge/eco_keep_0/A 0.3392 ns (at most 0.32), u_bridge/eco_load_0/A 0.339 ns (at most 0.32)
    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 7278 registers' next states differ from the synthesised netlist: u_bridge.core_rdata[31]
    FAIL  rtl          4 of 6 items passed
            fail registers: 5861 of 7223 registers' next states differ from the RTL: u_bridge.bus_addr[0], ...
            fail macros: 6 of 3240 macro inputs differ from the RTL: u_node7/rst_n, ...
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

* ``electrical``: the RPWR_LO access's AND2x2 drove the far group's two
  enables over 200 um.
* ``equiv``: the flag's OR into ``core_rdata[31]`` read ``CORE_DECODE``
  without excluding ``CORE_BUS_REQ``, which the read data's mux puts
  first. The two state bits are never high together, but the check
  compares next states from every start state.
* ``rtl``: 86 of the RTL's registers and 62 of the netlist's were left
  unmatched, among them the reset synchronizers' ``u_reset.core_line``
  and ``node_line``, whose netlist around them differs from release
  1.0's, which passed, only in one scan input and one buffer's flavor
  (the two ``final.v`` compared). Every register that those resets reach
  then read as differing. The fifth version, whose only logic change is
  the RPWR_HI decode, passes ``rtl`` with every register matched, so the
  failure followed from the one register that ``equiv`` found. How the
  check's matching came to fail on it was not traced.
* ``mutants``: drawn again on the patched RTL, the same five survivors as
  release 1.0's top, none in the ECO's logic.

The fifth version's run (``signoff run signoff/deq_top_rpwr_hold.toml -j
14 --record``, 31 minutes) ended with SIGNOFF OPEN: 29 checks passed,
``frozen``, ``equiv``, ``rtl``, ``electrical``, ``slack``, ``clocks``,
``gatesim``, ``routing``, ``lvs``, ``drc``, ``ir`` and ``goals`` among
them, and the mutants open under their pending row::

    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF OPEN deq_top_rpwr_hold (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

A run before it, with the pending rows of ``electrical``, ``equiv`` and
``rtl`` still in place, passed those three checks' items and failed each
on its pending row alone ("nothing fails under the pending row ...:
remove the row"); the rows were removed and the run repeated. The
mutants' survivors are the same five as release 1.0's top and stay under
the row ``deq_top_rpwr_hold:mutants:all``.

``signoff run signoff/deq_top_rpwr_hold.toml -j 14 --release --out
build/signoff/deq_top_rpwr_hold_release`` (28 minutes) then ended with
SIGNOFF FAIL on the mutants alone, 30 checks passing (``record`` among
them), as release 1.0's top's release run did::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL deq_top_rpwr_hold (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Own checks on the ECO's databases
---------------------------------

On the fifth version's databases, with the commands of
``scripts/signoff_rpwr_hold.sh`` after its two sign-off steps (the node's
sign-off was not run again, since the node's databases did not change):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-ir-sum`` (bump to instance, 1.25x)
     - PASS: VDD 1.441%, VSS 1.769% against 3%; node 0.476%
   * - ``scripts/ir_maps.py``
     - the six maps in ``runs/rpwr_hold/ir/``
   * - ``make check-floorplan-node``, ``check-floorplan-top``
     - PASS, 8 and 9 chains, every scan flop on a chain (3,503 and 7,274)
   * - ``make check-slvt``
     - PASS: node 0.2%, top 0.8% of cells SLVT against 28%
   * - ``make check-hops``
     - PASS, 7 hops within 220.49 um
   * - ``make check-reset-x`` on the patched RTL
     - PASS, every control output known 200 cycles after reset
   * - ``make check-scan-shift``
     - PASS: node chain 0 446 flops; top chains 4,464, 4,392, 4,384,
       4,397, 4,393, 4,391, 4,392, 4,392 and 93
   * - ``make check-flat-timing``
     - PASS: func setup +12.0 ps at SS, hold +3.9 ps at FF (inside
       ``u_node2``, into a memory's write data); shift setup +146.3 ps at
       SS, hold +7.3 ps at FF. 56 drivers have no load and no parasitics
       (below)
   * - ``make handoff`` (with its pin order check)
     - PASS: 24 files and the manifest; a second build into another
       folder gave the same manifest, every file equal by SHA-256 (below)

The node's seven release inverters that fed the read pins which moved to
the hold register (``u_regs/_1069_``, ``_1084_``, ``_1100_``, ``_1116_``,
``_1130_``, ``_1147_``, ``_1175_``) keep their place with no load, since
the ECO removes no cell, and extraction writes no net for them. On the
fourth version, flat timing failed its annotation rule on these 56
drivers (seven in each node) and the hand-off check on the same seven
nets of the node's SPEF. Both checks now count a driver whose net reaches
no other leaf pin and no port, through the hierarchy, apart from the
drivers with loads, and still fail on a loaded driver without parasitics:
``flat_timing.sh --selftest`` on these databases failed as it should on a
SPEF with the first loaded net taken out ("1 drivers without
parasitics"), with its other five broken inputs, and ``make
check-handoff-selftest`` found all seven of its planted faults, the
dropped net of the node's fast SPEF among them.

The hand-off was built twice from the same databases, into
``build/handoff`` and ``build/handoff_repeat``, and the two manifests are
equal, so the GDS and SPEF time stamps and the SDC derate order no longer
move the manifest. ``runs/rpwr_hold_handoff.tsv`` is that manifest, as
``make handoff`` wrote it, for holding a rebuild of release 1.1 to it.
``runs/rpwr_hold.sha256`` holds, in the same way, the SHA-256 of the ECO's
final databases and netlists of this build (the node's ECO of 1346d67, the
top's of 822780d) and of the top's flavor-swap mark, written by
``sha256sum`` in ``build/``. ``make rpwr-hold-compare`` checks a build
against both lists; it passed on this build, and failed as it should on a
copy of each list with one entry changed (``6_final.odb: FAILED``, and a
diff on ``deq_node.lef``'s size).

Clean checkout, first sitting
-----------------------------

``make signoff`` ran from a fresh clone of 8567a6f with ``build/`` linked
to an empty folder, on the default thread counts, from 01:59 UTC. It
rebuilt release 1.0's databases from synthesis in 2 h 21 min (the node
to its views by 02:46, the top to its flavor swaps by about 04:20), and
``make rpwr-hold-base-check`` passed on all five digests of
``runs/release_1.0.sha256``. The run was stopped in the node's ECO stage
at the end of the working session, so it gave no ECO database and no
sign-off; a whole run from empty is expected to take about 4 h 45 min on
this machine. The commits after 8567a6f change only the README, the
release note and this record.

Clean checkout, second sitting
------------------------------

The same clone was brought forward to 6ac170c, whose changes after
8567a6f are in the README, the release note and these records only, and
``make signoff`` was started again at 04:36 UTC on the default thread
counts. Every stage of the base found its stamp up to date (the stamps
hold the hash of each stage's command and of its inputs' contents), and
so did the base check. The node's ECO stage, whose stamp the stop had
left unwritten, ran again from its start. The sitting exited 0 after
2 h 13 min (7,981 s):

.. list-table::
   :header-rows: 1

   * - step
     - finished (UTC)
     - result
   * - node ECO stage
     - 04:53
     - 17 min
   * - node views
     - 04:55
     -
   * - top ECO stage, full reroute and swaps
     - 05:42
     - 47 min
   * - ``signoff run signoff/deq_node_rpwr_hold.toml -j 14 --record``
     - 05:55
     - SIGNOFF PASS, 28 passed, ``frozen``, ``equiv`` and ``rtl`` among
       them; not applicable: lock, antenna, rebuilt, levels, faults,
       record
   * - ``signoff run signoff/deq_top_rpwr_hold.toml -j 14 --record``
     - 06:25
     - SIGNOFF OPEN, 28 passed; open: mutants (25 of 30 against 26);
       not applicable: lock, antenna, rebuilt, faults, record
   * - own checks and ``make handoff``
     - 06:49
     - every one passed, with the figures of the dev build: IR sum VDD
       1.441%, VSS 1.769%; flat timing func +12.0 / +3.9 ps, shift
       +146.3 / +7.3 ps; 8 and 9 chains with 3,503 and 7,274 scan flops;
       SLVT 0.2% and 0.8%; 7 hops within 220.49 um

Then, in the same build:

* ``make rpwr-hold-compare`` passed: the five digests of
  ``runs/rpwr_hold.sha256`` (both ECO databases and netlists and the
  top's swap mark) are equal, and so is the hand-off manifest with
  ``runs/rpwr_hold_handoff.tsv``. The ECO stages therefore reproduce the
  dev build's databases exactly, and every figure above is theirs.
* ``git status`` showed no change: ``runs/signoff.csv`` and the six IR
  maps in ``runs/rpwr_hold/ir/`` were written again unchanged.
* The mutants' verdicts (``mutants.csv``, number, draw and verdict) are
  equal to the dev build's, with the same five survivors; only the name
  of the first run that caught a mutant differs, as the runs finish in
  another order.
* The flat timing summary differs from the dev build's only in its input
  time stamps and run seconds.

The ``lock`` check, which compares ``signoff/*.limits.toml`` with the
specification's locked limits, reported not applicable in both sign-offs
of this sitting, because the specification's lock was not placed beside
the fresh clone; in the dev checkout it passed (29 checks). With the lock
placed beside the clone, the release runs below passed it.

In that build, with the lock beside the clone, ``signoff run
signoff/deq_node_rpwr_hold.toml -j 5 --release --out
build/release_run/deq_node_rpwr_hold`` and ``signoff run
signoff/deq_top_rpwr_hold.toml -j 10 --release --out
build/release_run/deq_top_rpwr_hold`` ran side by side from 06:51 UTC
(22 and 36 minutes). The node's ended in SIGNOFF PASS with 30 checks,
``lock`` and ``record`` among them; the top's in SIGNOFF FAIL on the
mutants alone, as on the dev build::

    PASS  lock         1 of 1 items passed, 0 s
    SIGNOFF PASS deq_node_rpwr_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  lock         1 of 1 items passed, 0 s
    FAIL  mutants      1 of 2 items passed, 1213 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL deq_top_rpwr_hold (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

Release 1.1 was tagged ``v1.1`` on the commit that records these runs,
d7b85cd. CI (``bash .ci/run``) then ran from a fresh clone of d7b85cd
with an empty ``HOME`` and passed 11 of 11 steps in 13.5 minutes, the
benches of the patched copies at both levels among them.

Before and after
----------------

Figures of ``signoff run`` on release 1.0's databases (``make signoff``
of 1b5effd) and on the ECO's (the node's run and the top's fifth version
above). They rest on the fakeram's
model and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - node 1.0
     - node ECO
     - top 1.0
     - top ECO
   * - cells added, moved, resized
     - 
     - 32, 0, 0
     - 
     - 64, 0, 17
   * - nets rerouted
     - 
     - 192
     - 
     - 18,641
   * - registers
     - 3,493
     - 3,503
     - 7,267
     - 7,280
   * - setup at SS, ``func`` / ``shift``
     - +11.2 / +5,507.0 ps
     - +11.0 / +5,506.8 ps
     - +6.8 / +154.1 ps
     - +11.7 / +152.9 ps
   * - setup at FF, ``func`` / ``shift``
     - +194.0 / +5,689.8 ps
     - +194.0 / +5,689.8 ps
     - +192.8 / +425.7 ps
     - +159.8 / +425.3 ps
   * - hold at FF, both modes
     - +3.5 ps
     - +3.6 ps
     - +6.3 ps
     - +5.8 ps
   * - hold at SS, ``func`` and ``shift``
     - +40.2 ps
     - +40.1 ps
     - +14.0 ps
     - +12.6 ps
   * - port register skew
     - 12.2 ps
     - 12.2 ps
     - 33.7 ps
     - 32.8 ps
   * - clock-pin slew at TT
     - 37.4 ps
     - 37.4 ps
     - 57.1 ps
     - 56.5 ps
   * - power
     - 40.84 mW
     - 40.85 mW
     - 331.9 mW
     - 332.1 mW
   * - IR drop at 1x
     - 0.381%
     - 0.381%
     - 1.076%
     - 1.077%
   * - ECO runtime
     - 47 to 51 min, synthesis to views
     - 15.5 min, and 2 min of views (17 and 2 min in the clean checkout)
     - about 2 h, synthesis to swaps (both levels' base 2 h 21 min from
       empty in the clean checkout)
     - 43 min (47 min in the clean checkout)
