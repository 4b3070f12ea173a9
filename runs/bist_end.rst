ECO bist_end (release 1.2)
==========================

Release 1.2 mends the end of BIST at the top. It is made as a functional
ECO on release 1.1's final top (ECO ``rpwr_hold``'s results), with the RTL
and the bench change kept as the two patches of ``eco/bist_end/``, applied
after release 1.1's. The node is release 1.1's. The frozen RTL,
constraints and flow are those of release 1.0, so ``make`` still builds
release 1.0's databases and both ECOs in turn. Every timing and power
figure here rests on the fakeram's typical-only model and is an estimate.

Cause
-----

In release 1.1 ``deq_reg_bridge`` cleared ``bist_active`` at the edge that
raised the one-cycle ``bist_end``. The flags that ``bist_end`` clears
(``channel_loaded``, and a bank's ready state in ``deq_load_dist``) fall
only at the next edge. In the cycle of ``bist_end`` the ring entry
therefore saw BIST over with the channel loaded and the bank ready, and
admitted the block, while the load distributor took ``bist_end`` ahead of
the admission and freed the bank. A BIST start accepted in the cycle in
which a block became ready thus let that block run on BIST patterns, with
its bank reading free. Two ways reach that cycle: the last beat of a
sample packet, and the last beat of a channel packet that a waiting block
waits for.

The patch lets ``bist_active`` fall in the cycle after ``bist_end``, at the
edge at which those flags fall. Every reader of ``bist_active`` (the
entry's admission, the load input's ready and STATUS bit 0) then sees BIST
active until the flags are clear. A start request in the ``bist_end``
cycle is now refused, one cycle later than before.

Bench
-----

The test patch adds three cases to the ``bist`` run, which already exists
at both levels, since the top's design has the twelve runs that the
sign-off command allows. In cases A and B the source holds back the last
beat of a sample packet, or of the one-group channel packet that a loaded
block waits for, and the CONTROL write that starts BIST releases it. The
bridge takes the write at the first ``ctl_clk`` edge after ``reg_req``
rises and decides on the start four ``clk`` edges later, and a bank or the
channel reads ready five edges after its last beat, so the beat is taken
two edges before that first ``clk`` edge. The bench times it from the rise
of ``reg_req`` with the measured period. A sweep in a scratch copy from six
edges early to two late found the start accepted only at that edge, on
release 1.1's RTL and on the patched RTL alike, and refused at every other
(the case then fails as refused, so a missed alignment cannot pass). At
that edge 17 phases of ``ctl_clk`` all failed on release 1.1 and passed on
the patched RTL.

The third case plants stuck-at bits through the package ``deq_tb_faults``
of the bench, which the project's macro models read: CH0 of node 1 stuck
at 0, CH1 of node 3 at 1, RS0 of node 4 at 1 and RS1 of node 6 at 0, armed
for one BIST. A model finds its node and macro in its own path (``%m``),
which works for the RTL and for the node netlist's escaped names
(``\u_channel_mem/u_ch0/u_macro``).

``make bist-end-bench-release`` runs the bench on release 1.1's RTL, and
``make bist-end-bench-nocompare`` on the patched RTL with BIST's compare
disabled (``tests/faults/bist_no_compare.patch``). Each passes when the
``bist`` run fails at both levels with its case's message, and the other
runs pass. Both passed on the patches of commit 69579e7, unchanged since::

    BENCH FAIL BIST end case A: STATUS 00000000 after BIST: bank 0 reads free with units in the ring (test bist, 62898.217 ns, clk cycle 69578)
    BENCH FAIL BIST fault case: node 1 STATUS after BIST (1001) reads 00000006, expected 00000022 under mask 000001ff (test bist, 81158.217 ns, clk cycle 89777)

Case A stops the run on release 1.1, so case B was seen to fail there in a
scratch copy without case A::

    BIST end case B: STATUS 00000000 after BIST: bank 0 reads free with units in the ring

The release check was also run with the patched RTL in the place of
release 1.1's, and failed as it should::

    bist_end: the bist run on the bist_end RTL of node did not fail with 'BIST end case'
    bist_end: the bist run on the bist_end RTL of top did not fail with 'BIST end case'

On the patched RTL every run passes at both levels, 9.8 s of runs at the
top and 10.3 s at the node. The top's function checks on the patched copy
(``--only design,bench,coverage,mutants``) gave 99.6% of lines and 99.4% of
branches, and the mutants at 25 of 30 and 18 of 20 in control, the same
five survivors as release 1.0's top (``signoff/pending``). The node's
mutants pass.

Base
----

The build is one fresh clone with an empty ``build/`` on a new machine of
the same kind, with the default thread counts. ``make rpwr-hold-top``
rebuilt release 1.0's databases from synthesis (15:53 to 18:51, 2 h 57 min,
with the bench and function checks of the patched copies beside it),
passed ``make rpwr-hold-base-check`` on all five digests, and built
release 1.1's ECOs: the node in 18 minutes, its views in 4, and the top
in 54 (beside the node's sign-off). Release 1.1's databases equal
``runs/rpwr_hold.sha256`` on all five entries::

    top/results/asap7/deq_top/rpwr_hold/6_final.odb: OK
    top/results/asap7/deq_top/rpwr_hold/6_final.v: OK
    top/results/asap7/deq_top/rpwr_hold/swap.sha256: OK

Top
---

``eco/bist_end/top_eco.tcl`` gives ``bist_active``'s flop a new next state
on the routed top of release 1.1: (``bist_accept`` or ``bist_active`` and
not ``bist_end``) out of reset. It takes ``bist_active`` from the inverter
that the release already has on the flop's inverting output, ``bist_end``
inverted from that flop's own inverting output, ``bist_accept`` after the
buffers that the release put on it, and the reset from the nearest net of
the core reset's tree that already reaches the bridge. The old next-state
net keeps its driver, which now drives nothing. The two new cells sit by
the flop's data pin, legalized with every base cell locked. No hold buffer
was needed at the 3 ps margin. The trial at placement on release 1.0's top
(``make bist-end-trial``), whose bridge the first ECO left as it was, gave
the same cells and the same timing within 7 ps.

.. list-table:: Cells of the top's ECO
   :header-rows: 1

   * - cell
     - master
     - place (um)
     - function
   * - ``u_bridge/eco_bist_active_hold``
     - AO21x1_ASAP7_75t_R
     - 127.440, 609.930
     - ``bist_active`` and not ``bist_end``, or ``bist_accept``
   * - ``u_bridge/eco_bist_active_next``
     - AND2x2_ASAP7_75t_R
     - 127.440, 609.660
     - the same, out of reset, into the flop's D

.. list-table:: New path into ``bist_active``, before routing (placement estimates on the 5 changed nets, release parasitics elsewhere)
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +343.4
     - +81.6
   * - FF
     - +589.4
     - +26.7

Every signal net was routed again, as in ECO ``rpwr_hold``, whose route of
the changed nets alone had stopped with DRT-1231 on this top. The router
took five passes (10,011, 681, 326, 12 and 0 markers) on 14 threads, and
the ECO step ran 25 minutes from release 1.1's database to the written
fill. In the step's own timing on the extracted top, setup was +14.6 ps in
``func`` and hold +5.1 ps in every mode, so the release's flavor swaps
found nothing to change (0 cells to SLVT, 0 slower). The stage took 40
minutes to GDS. ``runs/bist_end.sha256`` holds the digests of its final
database, netlist and swap mark, which ``make bist-end-compare`` checks
after a rebuild.

.. list-table:: The top before and after the ECO, in sign-off
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, moved
     - 64, 0 (against release 1.0)
     - 2, 0 (against release 1.1)
   * - nets routed again
     - every signal net
     - every signal net, 7 touched by the change
   * - setup at SS, ``func``
     - +11.7 ps
     - +10.2 ps
   * - hold at FF
     - +5.8 ps
     - +5.1 ps

Sign-off
--------

Both configurations ran in the fresh clone at c6ba81d with ``--record``.
The specification's locked limits were beside the clone for the top's
run, not yet for the node's.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - checks
   * - ``signoff/deq_node_bist_end.toml`` (-j 4, beside release 1.1's top ECO)
     - SIGNOFF PASS
     - 28 pass, ``gatesim`` 22 of 22 among them; ``lock``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable
   * - ``signoff/deq_top_bist_end.toml`` (-j 11, beside the own checks)
     - SIGNOFF OPEN
     - 29 pass (``lock``, ``frozen``, ``equiv``, ``rtl``, ``gatesim`` 24 of 24, ``slack``, ``routing``, ``lvs``, ``drc``, ``ir``, ``goals``); mutants open at 25 of 30

Its lines::

    PASS  gatesim      24 of 24 items passed, 425 s
    PASS  drc          3 of 3 items passed, 2486 s
    OPEN  mutants      1 of 2 items passed, 1174 s
    SIGNOFF OPEN deq_top_bist_end (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, faults, record

The gate-level ``bist`` runs (synthesized and final netlists, three random
starts and all ones) pass only if every planted fault is reported in its
node and macro, so they show BIST's failure report on both levels'
netlists. At the node the netlist is the node's own, where the models match
the escaped instance names; at the top the nodes run as RTL.

Own checks
----------

The steps of ``scripts/signoff_bist_end.sh`` were run by hand in the same
clone, the top's sign-off beside the checks that do not read it, to fit
the time. Every one passed: both bench-failure checks, floorplan of both
levels, SLVT share, hops, reset from an unknown state, scan shift through
all nine chains, flat timing, the IR sum and maps, and the hand-off and
its check (manifest ``runs/bist_end_handoff.tsv``, in which the node's
files equal release 1.1's).

.. list-table:: Flat timing of the release 1.2 top with release 1.1's node
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +10.0
     - +12.8
   * - shift
     - SS
     - +147.4
     - +30.6
   * - func
     - FF
     - +163.7
     - +3.9
   * - shift
     - FF
     - +413.2
     - +7.8

The bump-to-instance drop at 1.25x peak power is VDD 1.441% and VSS 1.769%
(node 0.476%), as in release 1.1.

Not run
-------

``make signoff`` has not run as one command on release 1.2, and neither
has ``signoff run --release`` on its two configurations. CI (``bash
.ci/run``) passed from a fresh clone of 945bea0 with an empty ``HOME``, 11
of 11 steps in 17 minutes, the patched copies' benches and coverage at
both levels among them.
