Run table
=========

Setup at the slow corner (SS 0.63 V 100 C) with 5% derates, 27 ps setup
uncertainty and parasitics estimated from placement, ideal clocks; hold at
the fast corner for reference only (no hold repair runs before the clock
tree). Area is cell area without macros. The placement runs are at the
trial floorplans (node 90.072 x 153.36 um, top 225 x 650 um) and were not
checked for DRC. The routed runs are at the frozen outlines (node
106.704 x 181.44 um, top 275 x 775 um), with propagated clocks, and their
figures come from sign-off on extracted parasitics where it ran, with the
worst hold of all corners. Records: :doc:`placement`, :doc:`layout`, :doc:`closure`, :doc:`ir`, :doc:`handoff` and,
for the bench, coverage and mutants, :doc:`function`.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - first placement, stock ABC script, one-stage lane multiply
     - node
     - detailed placement
     - -139.1
     - -46,673
     - not read
     - not read
     - not run
     - not read
   * - mapping trial, stock script, split lane multiply
     - node
     - global placement
     - -133.7
     - -45,554
     - not read
     - not read
     - not run
     - not read
   * - mapping trial, ``ABC_AREA`` = 1 with SLVT (43.9% SLVT)
     - node
     - global placement
     - +10.5
     - 0
     - not read
     - not read
     - not run
     - not read
   * - mapping trial, ``ABC_AREA`` = 1 and ``-booth``
     - node
     - global placement
     - -26.9
     - -130
     - not read
     - not read
     - not run
     - not read
   * - ``LANES`` = 4, ``ABC_AREA`` = 1
     - node
     - floorplan (MPL-0065, cells do not fit)
     - none
     - none
     - none
     - none
     - not run
     - none
   * - trial placement, ``ABC_AREA`` = 1 in LVT and RVT
     - node
     - detailed placement
     - +9.8
     - 0
     - -0.2
     - 0
     - not run
     - 5,531
   * - trial placement with the placed node's abstract
     - top
     - detailed placement
     - +68.2
     - 0
     - +0.7
     - 0
     - not run
     - 4,075
   * - routed run 1, frozen RTL
     - node
     - GDS, sign-off of timing only
     - -7.5
     - -7.5
     - +13.1
     - 0
     - 2 router markers
     - not read
   * - routed run 2, fixes from run 1
     - node
     - GDS, full sign-off (25 of 28 checks pass)
     - +12.7
     - 0
     - +5.2
     - 0
     - 0
     - 5,991
   * - first top pass, run 1 node views
     - top
     - GDS, sign-off of timing, clocks, electrical, routing and layout
     - -30.5
     - -41.6
     - -28.5
     - 0
     - 0 router markers, DRC not run
     - not read
   * - second top pass, node run 2 views
     - top
     - GDS, full sign-off (21 of 34 pass, with power, IR and levels run again after the node)
     - -40.0
     - -40.0
     - -29.4
     - 0
     - 0
     - 4,870
   * - node ECO variant (round 2)
     - node
     - GDS, full sign-off, SIGNOFF PASS
     - +11.2
     - 0
     - +3.5
     - 0
     - 0
     - 5,992
   * - top ECO on the second pass
     - top
     - GDS, full sign-off (24 of 34 pass; clocks and electrical failed only on stale pending rows and then passed)
     - +15.1
     - 0
     - -1.8
     - 0
     - 0
     - 4,909
   * - node rebuilt from an empty build, ECO variant, feed points of the 3.6 um M7
     - node
     - GDS, full sign-off, SIGNOFF PASS (figures equal to the row above)
     - +11.2
     - 0
     - +3.5
     - 0
     - 0
     - 5,992
   * - top rebuilt on the 3.6 um M7 over the nodes, first ECO
     - top
     - GDS, full sign-off (26 of 34 pass; electrical and clocks fail)
     - +18.7
     - 0
     - +2.1
     - 0
     - 0
     - 4,936
   * - top rebuilt, second ECO round (``eco2``)
     - top
     - GDS, full sign-off (27 of 34 pass; electrical fails, mutants open)
     - +16.8
     - 0
     - +6.0
     - 0
     - 0
     - 5,018
   * - top rebuilt, third ECO round (``eco3``), ``make signoff`` at 0bcd3dd
     - top
     - GDS, full sign-off (27 of 34 pass; electrical failed only on the two stale pending rows, mutants open)
     - +24.9
     - 0
     - +5.6
     - 0
     - 0
     - 5,101
   * - top rebuilt, fourth ECO round (``eco4``), two cells to SLVT
     - top
     - GDS, full sign-off, SIGNOFF OPEN (28 of 34 pass, mutants open; flat timing passes)
     - +24.9
     - 0
     - +5.6
     - 0
     - 0
     - 5,101
   * - node, ``make signoff`` from a clean checkout of fa32866
     - node
     - GDS, full sign-off, SIGNOFF PASS (28 checks); every result equal to the earlier build's
     - +11.2
     - 0
     - +3.5
     - 0
     - 0
     - 5,992
   * - top, ``make signoff`` from a clean checkout of fa32866 (``eco4`` last)
     - top
     - GDS, full sign-off, SIGNOFF OPEN (28 of 34 pass, mutants open); own checks pass; databases equal to the earlier build's
     - +24.9
     - 0
     - +5.6
     - 0
     - 0
     - 5,101
   * - top, closure flow on the new node views, one ECO round (``closure_eco``)
     - top
     - GDS, sign-off of slack, clocks and electrical only: setup and port skew fail (:doc:`closure`)
     - -13.85
     - -368.4
     - +1.3
     - 0
     - 0 router markers, DRC not run
     - not read
   * - top, closure flow of commit 3cbdcd4 from a clean clone (``closure_eco``), ``make signoff`` and ``--release``
     - top
     - GDS, full sign-off, SIGNOFF FAIL (27 pass; port register skew 74.3 ps fails, mutants open); DRC, LVS, routing pass (:doc:`closure`)
     - +0.8
     - 0
     - +4.0
     - 0
     - 0
     - 5,153
   * - top, closure flow of commit f5b5d49, port clock moves judged from the mean (``closure_eco``)
     - top
     - GDS, sign-off stopped after slack and clocks: port register skew 33.7 ps passes, setup fails (:doc:`closure`)
     - -18.9
     - -78.3
     - not read
     - 0
     - not run
     - not read
   * - top, closure flow with the setup flavor swaps only, commit 341fbe8 (``closure_eco``), ``--release`` stopped after slack and clocks
     - top
     - GDS, slack, clocks, electrical and the early checks pass; hold +0.9 ps at FF on a scan path led to the hold swaps (:doc:`closure`)
     - +6.8
     - 0
     - +0.9
     - 0
     - not run
     - not read
   * - top, release 1.0: closure flow with flavor swaps, commit 777e59f (``closure_eco``), ``make signoff`` and ``--release``
     - top
     - GDS, full sign-off, SIGNOFF OPEN (28 pass, mutants open); own checks and hand-off pass (:doc:`closure`)
     - +6.8
     - 0
     - +6.3
     - 0
     - 0
     - 5,160
   * - node, release 1.0, ``make signoff`` and ``--release`` from a clean checkout of 1b5effd
     - node
     - GDS, full sign-off, SIGNOFF PASS (28 checks; 29 with ``--release``); databases equal to those of 777e59f
     - +11.2
     - 0
     - +3.5
     - 0
     - 0
     - 5,992
   * - top, release 1.0, ``make signoff`` and ``--release`` from a clean checkout of 1b5effd (``closure_eco``)
     - top
     - GDS, full sign-off, SIGNOFF OPEN (28 pass, mutants open); own checks and hand-off pass; ``--release`` alone: 29 pass, fails on the mutants alone (:doc:`closure`)
     - +6.8
     - 0
     - +6.3
     - 0
     - 0
     - 5,160
   * - hand-off views of the node's ``eco`` and the top's ``eco4`` (``make handoff``)
     - both
     - hand-off built and every check passed (:doc:`handoff`)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - bump-to-instance drop at 1.25x peak power (``make check-ir-sum``)
     - both
     - PASS, VDD 1.441%, VSS 1.769% against 3% (:doc:`ir`)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - ECO ``rpwr_hold`` on the node's ``eco`` (``make rpwr-hold-node``), sign-off
     - node
     - SIGNOFF PASS, 29 checks; ``--release`` 30 (:doc:`rpwr_hold`)
     - +11.0
     - 0
     - +3.6
     - 0
     - 0
     - 5,998
   * - ECO ``rpwr_hold`` on the top's ``closure_eco``, route of the changed nets alone
     - top
     - detailed route stopped with DRT-1231 in its third pass (:doc:`rpwr_hold`)
     - not read
     - not read
     - not read
     - not read
     - 409 markers
     - not read
   * - ECO ``rpwr_hold`` on the top, full reroute and swaps, fourth version, sign-off
     - top
     - SIGNOFF FAIL: electrical, equiv, rtl, mutants (:doc:`rpwr_hold`)
     - +5.2
     - 0
     - +5.9
     - 0
     - 0
     - 5,170
   * - ECO ``rpwr_hold`` on the top, full reroute and swaps, third version (``load_rdata`` for the state), sign-off
     - top
     - SIGNOFF FAIL: electrical (744 ps on the total's wires), equiv (14 registers), rtl, mutants; led to the fourth version (:doc:`rpwr_hold`)
     - met (slack check 36 of 36 items); its figure was not kept, the fourth version's run replacing the report
     - not read
     - not read
     - 0
     - 0
     - not read
   * - ECO ``rpwr_hold``, own checks on the fourth version's databases
     - both
     - IR sum, floorplan, SLVT, hops, reset, scan shift PASS; flat timing and the hand-off's check FAIL on unloaded drivers (:doc:`rpwr_hold`)
     - +4.9 (flat, func)
     - not read
     - +3.9 (flat, FF)
     - not read
     - not run
     - not read
   * - ECO ``rpwr_hold`` on the top, fifth version (RPWR_HI decode with ``core_state[1]``, access repeater), placement trial with ``--only equiv,rtl`` on the placed database
     - top
     - equiv and rtl PASS (:doc:`rpwr_hold`)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - ECO ``rpwr_hold`` on the top, fifth version, full reroute and swaps, sign-off with the electrical, equiv and rtl rows still pending
     - top
     - SIGNOFF FAIL on those three rows alone ("nothing fails under the pending row"), mutants open (:doc:`rpwr_hold`)
     - +11.7
     - 0
     - +5.8
     - 0
     - 0
     - 5,170
   * - ECO ``rpwr_hold`` on the top, fifth version, sign-off, commit 822780d
     - top
     - SIGNOFF OPEN: 29 pass, mutants open (:doc:`rpwr_hold`)
     - +11.7
     - 0
     - +5.8
     - 0
     - 0
     - 5,170
   * - ECO ``rpwr_hold``, own checks on the fifth version's databases, commit 822780d
     - both
     - all PASS, hand-off built twice with the same manifest (:doc:`rpwr_hold`)
     - +12.0 (flat, func)
     - not read
     - +3.9 (flat, FF)
     - not read
     - not run
     - not read
   * - ECO ``rpwr_hold`` on the top, fifth version, ``--release``, commit 822780d
     - top
     - SIGNOFF FAIL on the mutants alone, 30 checks pass (:doc:`rpwr_hold`)
     - +11.7
     - 0
     - +5.8
     - 0
     - 0
     - 5,170
   * - ``make signoff`` from a clean checkout of 8567a6f, first sitting, stopped in the node's ECO stage
     - both
     - release 1.0's databases rebuilt in 2 h 21 min; base check PASS on all five digests (:doc:`rpwr_hold`)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``make signoff`` from the same clean checkout brought to 6ac170c, second sitting, node
     - node
     - exit 0 in 2 h 13 min with the top below; ECO databases equal to ``runs/rpwr_hold.sha256``; SIGNOFF PASS, 28 pass, lock not applicable (:doc:`rpwr_hold`)
     - +11.0
     - 0
     - +3.6
     - 0
     - 0
     - 5,998
   * - ``make signoff`` from the same clean checkout brought to 6ac170c, second sitting, top
     - top
     - SIGNOFF OPEN, 28 pass, mutants open, lock not applicable; own checks and hand-off PASS, manifest equal to ``runs/rpwr_hold_handoff.tsv`` (:doc:`rpwr_hold`)
     - +11.7
     - 0
     - +5.8
     - 0
     - 0
     - 5,170
   * - ``signoff run --release`` on both ECO configurations in that clean build, the lock beside the clone
     - both
     - node SIGNOFF PASS, 30 checks; top SIGNOFF FAIL on the mutants alone, 30 checks pass; ``lock`` passed in both (:doc:`rpwr_hold`)
     - +11.0 / +11.7
     - 0
     - +3.6 / +5.8
     - 0
     - 0
     - 5,998 / 5,170
   * - CI (``bash .ci/run``) from a fresh clone of the ``v1.1`` commit d7b85cd with an empty ``HOME``
     - both
     - 11 of 11 steps passed in 13.5 min, the patched copies' benches and coverage at both levels among them (:doc:`rpwr_hold`)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release 1.2, base rebuilt from a fresh clone on a new machine (``make rpwr-hold-top``), release 1.0's and release 1.1's digests equal
     - both
     - release 1.1's final databases, 4 h 13 min with the function checks and the node's sign-off beside it (:doc:`bist_end`)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release 1.2, top ECO ``bist_end`` on release 1.1's top (2 cells, every signal net routed again, 14 threads)
     - top
     - routed, 0 markers after five passes, no flavor swap (:doc:`bist_end`)
     - +14.6 (step's own timing)
     - 0
     - +5.1
     - 0
     - 0
     - not read
   * - release 1.2, node sign-off (``signoff/deq_node_bist_end.toml``, release 1.1's node, release 1.2's bench)
     - node
     - SIGNOFF PASS, 28 checks (``lock`` not applicable), gatesim with the planted faults among them
     - +11.0
     - 0
     - +3.6
     - 0
     - 0
     - 5,998
   * - release 1.2, top sign-off (``signoff/deq_top_bist_end.toml``) and own checks on the ECO of c6ba81d
     - top
     - SIGNOFF OPEN, 29 pass, mutants open (25 of 30); every own check and the hand-off pass (:doc:`bist_end`)
     - +10.2
     - 0
     - +5.1
     - 0
     - 0
     - 5,170
   * - CI (``bash .ci/run``) from a fresh clone of 945bea0 with an empty ``HOME``
     - both
     - 11 of 11 steps passed in 17 min, release 1.2's patched copies' benches and coverage at both levels among them (:doc:`bist_end`)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - release 1.2, bench failure checks (``make bist-end-bench-release``, ``make bist-end-bench-nocompare``, and the release check on the mended RTL) on the patches of 69579e7
     - both
     - both checks pass (``bist`` fails with its case's message at both levels); the release check fails on the mended RTL, as it should (:doc:`bist_end`)
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
