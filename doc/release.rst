Release notes
=============

Release 1.2
-----------

Release 1.2 mends the end of BIST at the top. A BIST start accepted in the
cycle in which a block became ready (by the last beat of its sample
packet, or by the last beat of the channel packet that it waited for) let
that block into the ring on BIST's patterns at BIST's end, with its bank
reading free. ``bist_active`` now falls in the cycle after ``bist_end``,
together with the channel and bank flags that BIST's end clears, so such a
block is dropped as :doc:`plan`, section "Test", requires. A start request
in the cycle of ``bist_end`` is now refused. Nothing else in the register
map, the ports or the timing changes, and the node is release 1.1's.

The bench gains two cases in its ``bist`` run that meet that cycle, and a
BIST with a stuck-at bit planted in one macro of each kind, whose node must
report exactly that macro as failing (:doc:`verification`, section
"Planted macro faults"). The project's macro models can plant such a bit.

The change is a functional ECO on release 1.1's final top, named
``bist_end``. Release 1.0's RTL, constraints and flow are unchanged, and
``make`` builds release 1.0's databases, checks them against
``runs/release_1.0.sha256``, and builds release 1.1's ECOs and then this
one. The RTL and bench changes are the patches ``eco/bist_end/rtl.patch``
and ``eco/bist_end/test.patch``, applied after release 1.1's to copies
under ``build/eco/bist_end/``. The top's ECO is a script on release 1.1's
routed top (``eco/bist_end/top_eco.tcl``) that adds cells in free sites
and moves none, and both levels have their own sign-off configuration
(``signoff/deq_node_bist_end.toml``, ``signoff/deq_top_bist_end.toml``)
with the same locked limits. Release 1.1's configurations stay in the
tree and are no longer run by ``make signoff`` or CI; they ran as
recorded below at the commit tagged ``v1.1`` (d7b85cd). The run record is
:doc:`../runs/bist_end`.

What was run
~~~~~~~~~~~~

Everything ran in one fresh clone with an empty ``build/`` on a new
machine, at commit c6ba81d. It rebuilt release 1.0's databases, which
passed the base check, and release 1.1's, which equal
``runs/rpwr_hold.sha256`` on all five digests, and then this ECO. The node
gave SIGNOFF PASS with 28 checks (``lock`` not applicable). The top gave
SIGNOFF OPEN with 29 checks passing, ``lock``, ``frozen``, ``equiv``,
``rtl`` and ``gatesim`` among them, and the mutants open at 25 of 30
against 26, the same five survivors as before. The top's ECO added 2 cells
and moved none; setup is +10.2 ps at SS and hold +5.1 ps at FF. The
``gatesim`` check of both levels runs the ``bist`` run, with its planted
faults, on the synthesized and the final netlists. Every own check passed
on the release 1.2 databases, flat timing (+10.0 ps setup, +3.9 ps hold)
both bench-failure checks and the hand-off among them. CI passed from a
fresh clone of 945bea0, 11 of 11 steps. The steps of
``scripts/signoff_bist_end.sh`` were run by hand, the top's sign-off beside
the own checks, so ``make signoff`` has not run as one command on this
release, and ``signoff run --release`` has not run on it.

What is open
~~~~~~~~~~~~

Open is the top's mutant score, 25 of 30 against 26 (``signoff/pending``),
as in releases 1.0 and 1.1. Every timing and power figure rests on the
fakeram's model and is an estimate. The stale comment in
``constraints/deq_top_nodes.sdc`` named under release 1.1 still waits for
the next base change.

Release 1.1
-----------

Release 1.1 makes the residual power read atomic at both levels. A read of
RPWR_LO now also copies the high bits into a hold register and sets
``rpwr_held``, and RPWR_HI returns the held bits with the flag in bit 31
(:doc:`interface`, section "Register map"). Software reads RPWR_LO first
and discards a pair whose RPWR_HI has the flag clear. Release 1.0 read the
high bits live, so a pair that straddled a block's end was torn. Nothing
else in the register map, the ports or the timing changes.

The change is a functional ECO on release 1.0's final databases, named
``rpwr_hold``. Release 1.0's RTL, constraints and flow are unchanged, and
``make`` still builds its databases, which are checked against the digests
in ``runs/release_1.0.sha256`` before the ECO runs. The RTL and the bench
change are the patches ``eco/rpwr_hold/rtl.patch`` and
``eco/rpwr_hold/test.patch``, which make applies to copies under
``build/eco/rpwr_hold/``. Each level's ECO is a script on its release
database (``eco/rpwr_hold/node_eco.tcl``, ``eco/rpwr_hold/top_eco.tcl``)
that adds cells in free sites and moves none, and each has its own sign-off
configuration (``signoff/deq_node_rpwr_hold.toml``,
``signoff/deq_top_rpwr_hold.toml``) with the same locked limits and a
``[frozen]`` table against the release database. The run record is
:doc:`../runs/rpwr_hold`.

What was run
~~~~~~~~~~~~

The node's ECO is signed off: ``signoff run
signoff/deq_node_rpwr_hold.toml`` gave SIGNOFF PASS with 29 checks,
``frozen``, ``equiv`` and ``rtl`` among them, and ``--release`` gave
SIGNOFF PASS with 30. The top's ECO, in its fifth version (commit
822780d), passes every check but the mutants: ``signoff run
signoff/deq_top_rpwr_hold.toml`` gave SIGNOFF OPEN with 29 checks passing,
``frozen``, ``equiv``, ``rtl`` and ``electrical`` among them, and the
mutants at 25 of 30 against 26, the same five survivors as release 1.0's
top. ``signoff run --release`` on it gave SIGNOFF FAIL on the mutants alone,
with 30 checks passing, as release 1.0's top did. Every own check passes on the ECO's databases,
flat timing and the hand-off's check among them, and the hand-off built
twice gave the same manifest (``runs/rpwr_hold_handoff.tsv``). The
patched bench fails on the release 1.0 RTL and passes on the patched RTL
at both levels. Figures and the before-and-after tables are in
:doc:`../runs/rpwr_hold`.

Those runs were made in a checkout whose ``build/`` held the clean build
of release 1.0. ``make signoff`` then ran from a fresh clone with an empty
``build/``, on the default thread counts, in two sittings: the first, of
8567a6f, rebuilt release 1.0's databases in 2 h 21 min and passed the base
check on all five digests before it was stopped in the node's
ECO stage; the second, with the clone brought to 6ac170c (whose changes
are in records and documents only), found the base's stamps up to date,
built both ECO stages, signed both off and ran every own check and the
hand-off, and exited 0 after 2 h 13 min. Its ECO databases and its
hand-off manifest equal ``runs/rpwr_hold.sha256`` and
``runs/rpwr_hold_handoff.tsv`` (``make rpwr-hold-compare``), and
``runs/signoff.csv`` and the IR maps were written again unchanged. In it
the node gave SIGNOFF PASS and the top SIGNOFF OPEN on the mutants alone,
with 28 checks passing each: the ``lock`` check reported not applicable,
since the specification's locked limits were not placed beside the fresh
clone. With them placed there, ``signoff run --release`` on both ECO
configurations in that build passed ``lock``: the node gave SIGNOFF PASS
with 30 checks, and the top SIGNOFF FAIL on the mutants alone with 30
checks passing. Release 1.1 is the commit tagged ``v1.1``; its figures
come from the ECO of the node at 1346d67 and of the top at 822780d, which
the clean checkout reproduced exactly.
CI (``bash .ci/run``) passed from a fresh clone of the tagged commit
with an empty ``HOME``, 11 of 11 steps in 13.5 minutes.

Release 1.0's note below says that the nodes' views read the node's
outputs up to 43.2 ps optimistically. That figure is setup at FF (and
19.9 ps hold at SS), checks that those corners do not set. Where the
corner sets the check, setup at SS and hold at FF, the views agree with
flat timing within 2 ps but for ``cin_ready`` (17.5 ps optimistic) and
``cout_valid`` (5.9 ps), and the views' hold at FF is within 1.1 ps or
tighter. :doc:`integration`, section "Hand-off views", says which view
times which check. The hand-off's views now come out byte for byte the
same from the same databases.

What is open
~~~~~~~~~~~~

Open is the top's mutant score, 25 of 30 against 26 (``signoff/pending``),
as in release 1.0: the same five survivors, none in the ECO's logic. Every
timing and power figure rests on the fakeram's model and is an estimate.

Known stale comment: ``constraints/deq_top_nodes.sdc`` still says that the
nodes' views carry no transition limit and names a removed ECO round. It
is an input of release 1.0's frozen stages, whose content decides when
they rerun, so it waits for the next base change.

Release 1.0 is kept below as it was released.

Release 1.0
-----------

Release 1.0 of Laxfield-DEQ is the commit tagged ``v1.0``. Its figures come from the build of commit 777e59f, whose design,
constraints and flow it shares. The commits after 777e59f change records
and documents only.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL of the node and the top, frozen
     - ``rtl/``
   * - testbench, SRAM models, reference model and vector case
     - ``tb/``, ``model/``, ``tests/``
   * - constraints of both levels, modes ``func`` and ``shift``
     - ``constraints/``
   * - flow of both levels, from synthesis to GDS, with the node's timing
       views and the top's closure flow and its one ECO round
     - ``flow/``, ``Makefile``
   * - sign-off configuration, locked limits and open items
     - ``signoff/``
   * - the project's own checks
     - ``scripts/``, :doc:`checks`
   * - hand-off views: GDS, LEF, Liberty, netlists, SPEF and SDC of both
       levels with a manifest, built by ``make handoff`` and not committed
     - ``build/handoff/``
   * - IR maps at 1.25x peak power, and the node's pin order
     - ``runs/ir/``, ``doc/node_pins.csv``
   * - integration notes
     - :doc:`integration`

Sign-off
~~~~~~~~

``make signoff`` ran from a clean checkout of commit 1b5effd, which
differs from the tagged commit in these records only, with an empty
``build/``, and built both levels
from synthesis to GDS: the node with its ECO stage and views, the top's
closure flow with its ECO round and flavor swaps. The final databases and
netlists of both levels are byte for byte those of the build of commit
777e59f, and every figure below equals it. The release runs ``signoff
run signoff/NAME.toml --release`` ran in the same checkout on the same
databases. Before it, ``make signoff`` had run on commit 777e59f in a
clone whose ``build/`` held an older clean build, rebuilding by the hash of
their inputs' contents the stages whose inputs had changed; its results
were the same.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff``
     - ``--release``
   * - node
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - top
     - SIGNOFF OPEN, 28 checks pass, mutants open
     - SIGNOFF FAIL: 29 checks pass, mutants fail (83.3% against 85%),
       in a run alone; a first run beside ``make signoff`` lost its
       ``routing`` check to a lack of memory

CI (``bash .ci/run``) passed from a clean clone of commit 777e59f, 9 of 9
steps, and on the landing of commit 1b5effd. The own checks of ``make signoff`` all passed: the
bump-to-instance drop, the IR maps, floorplan, SLVT share, hops, reset from an unknown state, scan
shift, flat timing across the hierarchy and the hand-off. The figures are
in the README's table of targets and in :doc:`../runs/closure`.

What is open
~~~~~~~~~~~~

The top is not signed off. The mutation check of its bench catches 25 of
30 mutants against the specification's 26. Of the five survivors, three
need a queue of two units in front of node 3 or node 4, which no sequence
at the ports was found to build, and two change no value at the ports but
are cleared by neither of the check's analyses. The attempts are recorded
in :doc:`../runs/function`. The design and its layout were not changed for
them.

Every timing and power figure rests on the fakeram's abstract,
typical-only model of the SRAM macros, so all of them are estimates. Hold
into the memories' data pins, which sets the node's hold margin, rests on
the fakeram's one 50 ps hold time, and the power and drop figures count
the fakeram Liberty's own power on top of the specification's memory power.
The memories' real views must replace them before tape-out.

The margins at the top are small: setup +6.8 ps at SS, hold
+6.3 ps at FF, port register skew 33.7 ps against 45.21 ps and
clock-pin slew 57.1 ps against 60 ps at TT. The nodes' views read the
node's outputs up to 43.2 ps optimistically against flat timing, which
``make signoff`` covers by timing the top flat as well.
