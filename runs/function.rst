Bench, coverage and mutants
===========================

``signoff run signoff/deq_top.toml --only lock,design,bench,coverage,mutants``
on commit 3a41a05 (eleven runs), and the same for ``signoff/deq_node.toml``
on commit 6af4b62 (nine runs, the node tested where it stands in the top's
bench). Every run passed on the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - ``deq_top``
     - ``deq_node``
   * - bench runs passed
     - 11 of 11
     - 9 of 9
   * - simulation time of all runs
     - 16.8 s
     - 11.3 s
   * - ``subcarrier_cycles``
     - 128 (8.64 M subcarriers/s)
     - 128
   * - lines covered
     - 98.9% (1,074 of 1,086)
     - 98.1% (612 of 624)
   * - branches covered
     - 98.4% (436 of 443)
     - 97.2% (206 of 212)
   * - mutants caught, all modules
     - 25 of 30 (bar 26)
     - 29 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 17 of 20

The lines left uncovered are the March C- comparison branches of
``deq_mbist`` that a good memory never takes.

The top's five survivors, as the tool printed them::

    rtl/common/deq_clock_gate.sv:14: ...clk inverted at pin CLK of u_node7.u_estimate.g_store[0].g_cycle[0].u_store_gate.u_icg
    rtl/node/deq_mbist.sv:74: 'element == 3'd3' stuck at 1, in the logic of u_node6.u_mbist.addr
    rtl/node/deq_residual.sv:165: '!stage_context[1].odd' stuck at 1, in the logic of u_node3.u_residual.rs_read
    rtl/node/deq_chain_in.sv:51: 'count_next != COUNT_BITS'(LANES)' stuck at 1 ..., in the logic of u_node4.u_chain_in.cin_ready
    rtl/node/deq_sequencer.sv:151: bit 0 of a constant inverted in 'row == 3'd7', in the logic of u_node4.u_sequencer.claim

The first three change nothing that a port shows on a fault-free design in
a simulation without delays: a store clocked on the falling edge holds the
value that the next rising edge would load, and no reader selects it in
between; the March elements find no fault in either address order on a
good memory; and the extra read of the residual word returns the word that
the even member read. The last two act only when node 4's chain input is
full while its upstream stage holds beats, or when node 4 reaches row 7
with its output staging still taken. Both need the ring to back up past
node 4. With the output stalled the backed-up units gather from the exit
upstream, and the places downstream of node 4 hold 14 units, so the 16
units that the entry admits leave node 4 at most two and its chain input
empty. No run reached either state, and the survivors stay listed in
``signoff/pending`` as a miss of the bar.

Further attempts on the top's mutants
-------------------------------------

Two survivors, the store clock gate of node 7 clocked on the wrong edge and
the extra residual read in node 3, are of the kinds that the mutant check
proves equivalent or sets aside. Its logs show why it did neither. Both
analyses read the whole flattened top (an 18.6 MB BLIF model) and run under
fixed CPU limits, 20 s for the equivalence proof and 28 s for the set-aside
check, as the ``prlimit --cpu`` of each script shows.

* The clock gate was decided at once, with a difference. The equivalence
  proof found no latch in its model and ended in a combinational check, and
  the set-aside check failed in the first frame::

      The network has no latches. Running CEC.
      SATISFIABLE    Time =     0.00 sec
      Output 0 of miter "spread" was asserted in frame 0.  Time =     0.01 sec

  The models behind both analyses have one implicit clock, so a clock pin
  inverted at a gate cannot appear as a half-cycle shift and shows as a
  changed value in the first frame. More time cannot change this verdict.
* The residual read ran out of time. The equivalence proof was stopped
  before it printed a line, and the set-aside check had reached frame 19
  with 1,297 clauses and no result::

       19 : 0 3 32 26 21 25 28 31 38 38 47 55 54 36 54 37 55 30 33 1173        28  1297      7.73 sec

``patience`` in ``signoff/deq_top.toml`` was raised from 4 to 30 for one
run (``mutants_a`` below). The proof limits stayed at 20 s and 28 s, the
bench's own limits in the mutant runs stayed between 13 s and 25 s a run
as before, and every verdict was the same, so the setting was returned
to 4. No other documented setting applies, because ``mutants.keep`` would
take the whole clock gate wrapper out of the draw and another seed only
draws another sample.

The other three survivors need a second unit waiting in front of node 3 or
node 4. Neither reset can build one, since ``rst_n`` clears the whole
``clk`` domain and ``ctl_rst_n`` only the bridge's control side. Register
accesses reach only a node's registers, BIST is accepted only with the ring
empty, and so is a channel packet. That leaves stalls of the estimate
output. A stall holds node 4 only once every place from its output staging
to the estimate output is full: ``u_output``, ``u_stage8``, stages 7 to 5
and three units in each of nodes 7 to 5, which is 14 units. With node 4's
staging and working unit these are all 16 units that the entry admits, so
node 4's chain input and everything upstream are empty while the stall
holds it, and the units that move after the release reach node 4 only
after nodes 0 to 3, when it is free. After a shorter stall the ring runs on at
full rate with the queue that the stall gathered, and in the probe runs
below that queue stayed in front of nodes 5 to 7. Node 3 would need a held
node 4 in addition.

The new bench run ``trickle`` comes closest. It loads two blocks, stalls
the output until ``RING_UNITS`` reads 16, then lets one unit out at a time
with a stall of 564 cycles after each, and ends with ``BLOCKS`` and the idle
status checked. At 2 lanes a stall of 560 to 572 cycles lets node 4's
output staging drain inside its tail period, so node 4 claims the staging
as the tail ends, which is the branch that the sequencer mutant changes.
No unit is waiting at that point. With none waiting the sequencer mutant
only delays the claim by one cycle, which no port shows. In ``mutants_b``
the run took 42,653 cycles (0.63 s).

A probe copy of the bench, not committed, counted the events of the three
survivors in about 430 runs. These were releases of one to four units after
stalls of 0 to 1,000 cycles, with and without a first fill, and stalls of
200 to 3,000 cycles between free periods of 200 to 3,000 cycles from four
starting points. None offered node 3 or node 4 a beat while its chain input
was full, none ended a tail period of node 4 with a unit waiting, and no
skid of stages 1 to 4 loaded. The counts for ``trickle``:

.. list-table::
   :header-rows: 1

   * - event, ``trickle`` in the probe copy
     - count
   * - node 4 ends a tail period with its staging free (stall 560 to 572 cycles)
     - 32
   * - the same, with a unit waiting in node 4's chain input
     - 0
   * - node 4 ends a tail period with its staging still taken (stall 576 to 600 cycles)
     - 32
   * - skid loads, stages 0 to 8
     - 81, 0, 0, 0, 0, 48, 101, 107, 54
   * - cycles with a beat offered to a full chain input, nodes 3, 4, 5
     - 0, 0, 21,115

On a copy of the RTL whose chain inputs take a beat while full, ``trickle``
fails with an estimate mismatch at beat 2.

.. list-table::
   :header-rows: 1

   * - figure
     - top sign-off in ``build/signoff/deq_top``
     - ``mutants_a`` (patience 30)
     - ``mutants_b`` (with ``trickle``)
   * - bench runs
     - 11
     - 11
     - 12
   * - mutants caught, all modules
     - 25 of 30
     - 25 of 30
     - 25 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20
     - 18 of 20
   * - mutant check time
     - 683 s
     - 718 s
     - 830 s

``mutants_a`` is ``signoff run signoff/deq_top.toml --only mutants -j 3
--out build/scratch/mutants_a`` (12 min) and ``mutants_b`` is ``signoff run
signoff/deq_top.toml --only bench,mutants -j 3 --out
build/scratch/mutants_b`` (14 min), in which the bench passed 16 of 16
items and the twelve runs took 11.6 s together. ``signoff run
signoff/deq_node.toml --only bench -j 2 --out
build/scratch/mutants_node_bench``, on the same bench file with the node's
eleven runs, passed 14 of 14 items. ``signoff run signoff/deq_top.toml
--only coverage,gatesim -j 3 --out build/scratch/mutants_gatesim`` passed
gatesim with 24 of 24 items in 377 s, ``trickle`` included on the
synthesized and the final netlist, and coverage in 300 s with lines and
branches unchanged at 98.9% and 98.5%. The survivors are the same five,
so the bar of 26 is still missed and the row stays in
``signoff/pending``. The ``trickle`` stall was tuned at 2 lanes only, and
the whole top sign-off was not run again.
