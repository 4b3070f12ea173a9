Hand-off views
==============

In the ``make signoff`` run of release 1.0 at commit 777e59f, ``make
handoff`` built the same 23 files from the node's ``eco`` and the top's
``closure_eco`` databases with the sign-off's parasitics of that run, and
every check of the built files passed (``handoff_check: PASS`` for both
levels' views and both modes' constraints). The record below is that of
its first run, on the old flow's ``eco4`` top; the node's files and sizes
are unchanged since, and the top's differ in size.

From a clean checkout of commit 1b5effd, ``make signoff`` built the 23
files again, and every check passed. Against the build of 777e59f every
file has the same size; the GDS and SPEF files differ in their time
stamps alone, and the node's two SDC files hold the same lines with three
memory derate lines in another order, as ``write_sdc`` left them. The
manifest's SHA-256 of those files therefore changes from run to run
(:doc:`closure`, section "Release 1.0 from a clean checkout").

``make handoff`` (``flow/handoff.mk``, ``scripts/handoff.sh``) ran on the
node's ``eco`` and the top's ``eco4`` databases with the flow of commit
80a9fa1, as ``make handoff HANDOFF_TOP_SIGNOFF=build/scratch/top_eco4``.
The default sign-off folder of the top, ``build/signoff/deq_top``, then
held the run of the third ECO round, and the target refuses parasitics
whose sign-off run names another database than the one handed off, so the
run took the sign-off folder of ``eco4``. It took 7 min 43 s on 2
threads: the pin order check 3 s, the build 5.5 min and the checks of the
built files 1.6 min.

.. list-table:: Files of the hand-off (``build/handoff/MANIFEST.tsv``)
   :header-rows: 1

   * - file
     - bytes
     - source
   * - ``deq_node.gds``, ``deq_top.gds``
     - 60,195,528 and 127,595,900
     - the flow's ``6_final.gds``; the top's holds the node 8 times
   * - ``deq_node.lef``, ``deq_top.lef``
     - 113,707 and 80,295
     - the node's abstract with its M6 supply pins; the top's
       ``write_abstract_lef`` with its M9 supply pins
   * - ``deq_node_{slow,fast,typical}.lib``, ``deq_top_{slow,fast,typical}.lib``
     - about 548,000 and 392,000 each
     - the node's views; the top's ``write_timing_model``, one corner a
       session
   * - ``deq_node.v``, ``deq_top.v``
     - 8,839,501 and 5,293,917
     - the final netlists, equal to those that sign-off read
   * - SPEF at SS, FF and TT of each level
     - 62,006,830 and 57,611,960 each
     - the sign-off's parasitics; the kit has one set of extraction rules,
       so the three files of a level are equal
   * - ``deq_node_{func,shift}.sdc``, ``deq_top_{func,shift}.sdc``
     - 198,341 to 307,466
     - each mode's constraints as sign-off reads them, written resolved
   * - ``deq_node_pins.csv``
     - 45,744
     - the published pin table

Every check of the built files passed: 23 files with sizes and SHA-256 as
listed, both GDS open in KLayout with the top cell at the LEF's size, both
LEFs and all six Liberty files read in OpenROAD with every signal pin of
the LEF, each SDC read on its netlist without a warning, and every driven
net annotated by its SPEF but the clock tree's dummy loads (104 in the
node, 463 in the top). ``make check-handoff-selftest`` planted seven
faults in a copy and each was found. ``make check-pin-order`` held the
routed node to ``flow/node/pin_order.txt`` and to
``doc/node_pins.csv``, and every pin of the eight nodes in the top to the
table (``u_node0`` to ``u_node3`` R0, ``u_node4`` to ``u_node7`` MY); its
selftest with a swapped pair failed as it should.

Not checked: the timing values of the top's Liberty against flat timing,
and DRC or LVS of the handed-off GDS beyond the sign-off's own. The
fakeram macros are empty cells in both GDS files, as the kit gives them.
The top's Liberty and the node's memory arcs rest on the fakeram's
typical-only model and are estimates.

Node outline
------------

With the node's locked limits holding the outline as a goal (18,400 to
19,400 um2), ``signoff run signoff/deq_node.toml --only
lock,placement,goals -j 2 --out build/scratch/node_goals`` at commit
e369f5b passed all three: lock 2 of 2, placement 4 of 4, goals 4 of 4,
with ``die_area_um2=19360``.
