Design review findings
======================

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second set of cases, found by reading
the plan, followed. Each finding that held is listed with the fix now in
:doc:`plan` and the test or run that covers it. Bench runs are named as in
:doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's fakeram models OR each write into the old word: an X array
       stays X, a pass-2 residual keeps the sample's ones, a bank reload is
       ORed onto old data, and every March element that writes 0 over 1
       fails on a good macro.
     - serious
     - The project's own models of both macros (kit pins, X read data after
       a cycle without a read, a write replaces the word), named as the
       macros' models at both levels.
     - bench runs ``bist`` and ``bank`` on RTL; BIST on the final netlist
       (gate simulation)
   * - R2
     - An ICG with its enable low passes no edge during a synchronous
       reset, so gated flops stay X after power-up and a finished unit can
       survive a mid-traffic reset and leave into an empty ring.
     - serious
     - Every clock gate's enable is forced on while its domain's reset is
       asserted; the minimum reset length covers the gate's latch.
     - four-state reset simulation; bench runs ``reset_clk`` and
       ``reset_min``
   * - R3
     - A BIST start during traffic leaves a unit inside a node, which
       either finishes from March data or fails a good macro, and leaves
       test patterns where channel and samples are taken as loaded.
     - serious
     - A start is accepted only with the ring empty and the load port idle,
       and refused with a status flag otherwise; the end of BIST clears the
       loaded flags.
     - bench run ``bist``
   * - R4
     - B's row-7 update falls after the pair's 128 cycles: either the next
       pair waits (136 cycles a pair misses the slot budget) or, with no next
       pair, B is never finished and the ring never drains.
     - serious
     - Row-7 updates of the later members take the next unit's previous-row
       positions, row-0 dot products read the chain input, row-7 results go
       to output staging, and a tail period finishes the unit when none
       waits.
     - bench runs ``workload`` (128 cycles a subcarrier) and ``reload``
   * - R5
     - Four lanes with a two-subcarrier interleave leave 4 cycles for the
       residual path and 2 for a 3-cycle update, or idle half the lanes.
     - serious
     - The unit is ``LANES`` subcarriers, so the period and the row loop
       stay 16 cycles at 2 and at 4 lanes; the count is set by placed cells.
     - synthesis and trial placement at both counts; row-loop assertion
   * - R6
     - With chain-in at the top and chain-out at the bottom of the edge, the
       mirrored column's hops are about 270 um against 56 um.
     - minor
     - Chain-in and chain-out bits interleave along one stretch of the
       spine edge, so every hop is one node pitch.
     - pin order file; placed hop lengths of the top
   * - R7
     - A row-loop assertion on the whole estimate reads 18 cycles at 2 lanes
       although every user's loop meets the bound.
     - minor
     - The row loop is defined per user.
     - row-loop assertion in ``deq_estimate``
   * - R8
     - The plan asked for every flop in a chain while the kit has no scan
       flop with asynchronous reset for the reset synchronizers.
     - minor
     - The reset synchronizers' flops are the only flops outside the chains.
     - scan shift simulation; the scan check of the placed design
   * - R9
     - The top's listed units come to about 17,000 cells with repeaters and
       hold buffers, against an estimate of 12,000.
     - minor
     - None needed: the limit allows 24,000; the first synthesis settles the
       figure.
     - first synthesis count in the run records
   * - R10
     - A channel reload that starts while the slot's last block is still on
       the load bus finds the ring empty; the block is then admitted against
       the next slot's channel and gives wrong estimates silently.
     - serious
     - A channel packet is accepted only with the load pipeline empty, no
       block loading or in the ring, and, while a channel is loaded, no block
       waiting; blocks are admitted only after the channel packet's last
       write.
     - bench run ``reload``
   * - R11
     - A short reset released in the spine before the nodes lets a spine
       stage take an old beat from a node, which the next node then pairs
       with the wrong subcarrier for good.
     - serious
     - The nodes are released 16 cycles before the top's logic, every
       valid and ready is low in reset, and the minimum reset length is
       stated.
     - bench runs ``reset_clk`` and ``reset_min``
   * - R12
     - A BIST start between two beats of an open load packet is accepted;
       the rest of the packet then marks BIST patterns as loaded samples.
     - serious
     - The load port counts as idle only with no open packet and no write
       in the load pipeline.
     - bench run ``bist``
   * - R13
     - A reset of one clock domain in the middle of a register access can
       repeat a write (a BIST start among them) or let a late acknowledge
       complete the next request.
     - serious
     - The bridge ends an access cut by ``rst_n`` with an error value and
       the ``aborted`` flag, waits for its acknowledge to fall after
       ``ctl_rst_n``, and never repeats an access.
     - bench runs ``reset_clk``, ``reset_ctl`` and ``reset_min``
   * - R14
     - The drop along the node's M6 straps, from an M7 crossing to an M5
       via, falls in neither level's IR budget, so both can pass while the
       3% total fails.
     - serious
     - The node's IR analysis feeds its M6 straps only where the top's M7
       straps cross them, in both orientations.
     - node IR run in sign-off with the feed points of the mirrored
       column, which has fewer crossings (3,234 against 3,300): 0.42% on
       the routed node; the unmirrored set is not run on its own

Review of the atomic residual power read (release 1.1)
------------------------------------------------------

The change of release 1.1 (:doc:`interface`, section "Register map") and
its making as an ECO on release 1.0's databases were reviewed in the same
way before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Software reads RPWR_LO, ``rst_n`` pulses, and RPWR_HI returns the
       cleared hold register with no ``aborted`` flag. A reset after the
       core side has taken the RPWR_LO read does the same, and an RPWR_HI
       read with no RPWR_LO read before it also looks valid.
     - serious
     - RPWR_HI carries ``rpwr_held`` in bit 31, set by an RPWR_LO read and
       cleared by reset. Software reads RPWR_LO first and discards a pair
       without the flag.
     - bench run ``regs``: a reset between the two reads, and RPWR_HI read
       first
   * - E2
     - The incremental route of the changed nets stopped with DRT-1231 in
       both of the top's earlier ECO rounds.
     - serious
     - The incremental route is tried on the release database first, with
       no base cell moved. The fallback is the committed full reroute with
       its flavor swaps, chosen beforehand, and the goal on
       ``nets_rerouted`` is set from the method that passed.
     - the ECO's run record (runs/rpwr_hold.rst)
   * - E3
     - The sign-off command allows twelve bench runs and the top's design
       lists twelve, so a new run fails the design check.
     - serious
     - The read pairs across a block's end join the ``regs`` run at both
       levels. The test patch alone still shows the fault on the release
       1.0 RTL.
     - the ``regs`` run on the release 1.0 RTL, recorded failing
   * - E4
     - The nearest clock leaf of a new flop can sit behind another
       register's clock gate, which the equivalence check sees as another
       clock, or belong to the memories' early tree.
     - minor
     - Each new flop hangs on a leaf of the ungated register tree of
       ``clk``, the clock that the patched RTL's synthesis gives it, with
       its clock slew under the 60 ps limit.
     - sign-off checks ``equiv`` and ``clocks`` of both ECO configurations
   * - E5
     - The pending row of the top's mutants does not name the ECO's
       configuration, and the router repairs neighbouring nets while it
       clears its markers.
     - minor
     - Each ECO configuration has its own pending rows, and the goal on
       ``nets_rerouted`` is bounded from a trial.
     - the sign-off runs of both ECO configurations
   * - E6
     - No digests of release 1.0's databases are kept, and an edit to a
       frozen input (a comment too) changes a stage's input hash and
       rebuilds the base.
     - minor
     - The digests are committed in runs/release_1.0.sha256 and checked
       before any ECO stage runs. Comment fixes in frozen inputs wait for
       the next base change.
     - the base check in ``make signoff``
