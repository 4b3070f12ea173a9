Laxfield-DEQ verification
=========================

The top is verified by one self-checking testbench, ``deq_top_tb``
(``tb/deq_top_tb.sv``), which drives ``deq_top`` through its ports alone.
It generates channel and sample packets at full scale from a seed, predicts
every estimate beat and every residual power with its own scoreboard, and
compares the design's output beat by beat. The reference model
(``model/deq_model.py``) implements the same arithmetic in Python, and a
vector case made by the model ties the two together.

Testbench
---------

``clk`` takes its period from ``+period_ns`` (0.9042 ns when absent).
``ctl_clk`` runs at 10 ns with its first edge at 8.217 ns, so its edges fall
at every phase of ``clk``. Both resets are asserted for the first 60
``clk`` cycles of a run. The number of lanes is read from node 0's ID, and
the bench works at 2 and 4 lanes.

.. list-table::
   :header-rows: 1

   * - part
     - function
   * - load driver
     - Sends queued beats on the load input, holds a beat until it is taken,
       inserts random gaps and can pause inside a packet. ``tuser`` carries
       random bits on every beat but the first of a packet.
   * - estimate monitor
     - Drives ``m_axis_est_tready`` always high, at random, or low for long
       stalls, and compares each beat taken with the scoreboard.
   * - register master
     - Runs the four-phase handshake on ``ctl_clk`` and drops ``reg_req``
       when ``ctl_rst_n`` asserts, as a requester in the same reset domain
       would.
   * - scoreboard
     - Decodes every beat queued for the load input and predicts the
       estimate stream and the residual powers.
   * - macro models
     - ``tb/models/fakeram_256x128.v`` and ``fakeram_256x64.v`` keep the
       kit's pins and replace the word on a write. Each can read one bit of
       one word as stuck at 0 or 1 while the package ``deq_tb_faults`` in
       the bench file is armed (see `Planted macro faults`_).
   * - watchdog
     - Ends a run with ``BENCH FAIL`` at 400 us of simulated time.

A run passes when it prints ``BENCH PASS`` as its last line. The first
failed check prints ``BENCH FAIL`` with the reason and ends the run. A
mismatching estimate beat is printed with its block, subcarrier and every
user's expected and received value.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - estimate stream
     - Every beat taken equals the scoreboard's ``tdata``, ``tuser`` and
       ``tlast``, with no beat missing, repeated or out of order.
   * - output stall
     - A beat offered while ``m_axis_est_tready`` is low stays valid and
       unchanged until it is taken.
   * - bank rule
     - The first beat of a sample packet is taken only while its bank is
       free. A bank is taken from that beat until the last beat of its block
       has been taken at the output, and is free from the next edge on.
   * - channel rule
     - With a channel loaded, the first beat of a channel packet is taken
       only while both banks are free.
   * - reset
     - ``s_axis_load_tready`` and ``m_axis_est_tvalid`` are low from the
       11th ``clk`` edge of ``rst_n`` until 34 edges after its release (two
       synchronizer stages and the 32-cycle hold).
   * - register port
     - ``reg_ack`` is low from the third ``ctl_clk`` edge of ``ctl_rst_n``
       and never high without a request. Each phase of an access ends
       within 300 ``ctl_clk`` cycles.
   * - unknown values
     - There is no X on ``s_axis_load_tready``, ``m_axis_est_tvalid``,
       ``reg_ack``, a valid estimate beat or read data once the resets have
       acted.
   * - vector case
     - The scoreboard reproduces the committed case (see `Vector case`_).

The first ten ``clk`` edges of ``rst_n`` are not judged, because the
synchronized reset reaches the output registers through a registered
distribution.

Runs
----

Each run is started as ``+test=NAME``, with ``+seed=N`` for the random
runs.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - A channel packet of 24 groups, then 5 blocks (8 at 4 lanes)
       back-to-back in alternating banks with ``tready`` always high, so
       every node is busy in both passes. The run prints
       ``FIGURE subcarrier_cycles``, the fitted slope of output cycle against
       beat over the steady state, and is also the power workload.
   * - ``backpressure``
     - 5 blocks with random load gaps and random ``tready``. A 5,000-cycle
       stall fills the ring (``RING_UNITS`` reads 16, both banks taken), and
       no load beat is taken in the next 2,000 cycles. Short random stalls
       and stalls of up to 2,500 cycles follow, with ``RING_UNITS`` read
       and never above 16. The run ends with 4 more blocks and twelve
       rounds of a stall of 1,200 to 3,000 cycles and a release of 20 to
       420 cycles, every estimate checked against the model.
   * - ``trickle``
     - 2 blocks. The output is stalled until ``RING_UNITS`` reads 16, then
       one unit is let out at a time, each followed by a stall of 564
       cycles, so that node 4's staging drains during its tail period. The
       run ends with ``BLOCKS`` reading 2 and the idle status, every
       estimate checked against the model.
   * - ``reset_clk``
     - ``rst_n`` alone with the ring busy, a sample packet open and a read in
       flight that has not reached ``clk``. The read ends with 0xFFFFFFFF and
       ``aborted`` reads 1, then 0. After the release STATUS shows only
       ``ring_empty``, ``RING_UNITS``, ``BLOCKS``, SCRATCH and CONTROL hold
       their reset values, no beat leaves the ring, and a fresh load runs
       correctly. After a further reset a load beat and a read of ID are
       offered from the first cycle. The beat must be taken after the hold,
       and the read must return the ID, or 0xFFFFFFFF with ``aborted`` set.
   * - ``reset_ctl``
     - An abort by ``rst_n``, then ``ctl_rst_n``, which clears ``aborted``.
       With traffic running, ``ctl_rst_n`` asserts at 36 offsets into writes
       of the top and node SCRATCH and reads of node SCRATCH. After each, the
       first read returns its own register's value, the interrupted register
       holds the old or the new value, a new write reads back, and
       ``aborted`` reads 0. The traffic is checked to the end.
   * - ``reset_min``
     - ``rst_n`` for 16 ``clk`` cycles and ``ctl_rst_n`` for 4 ``ctl_clk``
       cycles, alone and together, each from random traffic and register
       writes. ``rst_n`` then asserts at 24 offsets from 0.4 to 46.4 ``clk``
       cycles into a read, which must return the register's value with
       ``aborted`` 0, or 0xFFFFFFFF with ``aborted`` 1. ``ctl_rst_n``
       asserts at 16 offsets, 5 ns apart, into a node write. A block is
       checked at the end.
   * - ``regs``
     - IDs, reset values, CONTROL, every SCRATCH without aliasing, broadcast
       writes, reads through target 8, targets 9 to 14, and node addresses
       0x080 and above (BIST_START among them) from the port. After traffic,
       BLOCKS, UNITS, RPWR of the top and every node, and the STATUS bits.
       ``tlast_error`` from a 100-beat sample packet over the residuals of
       the previous block, ``bist_refused`` with a packet open, and CLEAR
       bit by bit.
   * - ``bist``
     - A BIST start is refused with units in the ring, and with a packet
       open and ``tvalid`` paused, and the traffic is intact. When idle it is
       accepted, refused again while it runs, no load beat is taken while it
       runs, and every node reports done and pass. For the first 2,560
       cycles (ten accesses to each of 256 words of a single-port macro in
       March C-) every node's STATUS reads busy and not done. A block sent during BIST
       waits for the channel packet behind it, and a further BIST drops a
       block that waits for a channel. Reload and traffic follow. Two
       starts are then decided in the cycle in which bank 0's block becomes
       ready for the ring, in case A by the last beat of its sample packet
       and in case B by the last beat of the one-group channel packet that
       it waits for. Each start must be accepted, and after BIST no
       estimate of the block may leave, BLOCKS must not count it,
       RING_UNITS must read 0 and STATUS 0x20, and bank 0 must never read
       free while the ring holds units. A BIST with four planted faults
       follows (CH0 of node 1 stuck at 0, CH1 of node 3 at 1, RS0 of node 4
       at 1, RS1 of node 6 at 0). Each of these nodes must read done, not
       passed and its own macro's failing bit alone (0x022, 0x042, 0x082,
       0x102), and every other node 0x006. A fault-free BIST, a reload and
       a block end the run.
   * - ``reload``
     - A block followed at once by the next slot's channel packet, and a
       slot's last block with the next channel packet right behind it. Each
       block must use the channel before it, and the group count restarts.
   * - ``bank``
     - The committed vector case through the design, then 4 more blocks, so
       each bank is loaded over the residuals of its previous block. RPWR of
       the top and of every node is read after each block.
   * - ``random``
     - 2 or 3 segments with random ``group_last`` (0 to 31), relaxation,
       amplitude, banks, load gaps and ``tready`` stalls, some channel
       packets right behind blocks, and register traffic. Seeds 1 and 2 are
       run.

A failure inside a BIST end case or the fault case is reported with the
case's name (``BIST end case A``, ``BIST end case B``, ``BIST fault case``)
ahead of the reason.

In the BIST end cases the last beat is held back, and the CONTROL write
that starts BIST releases it. The bridge takes the write at the first
``ctl_clk`` edge after ``reg_req`` rises, and its core side decides on the
start in the cycle after the fourth ``clk`` edge from then. A bank or the
channel reads ready five edges after its last beat is taken, so the beat
is taken two edges before the first ``clk`` edge after that ``ctl_clk``
edge. That is the 10th or 11th ``clk`` edge after ``reg_req`` rises,
depending on the phase of ``ctl_clk``. The bench counts from the rise of
``reg_req`` with the measured ``clk`` period, so the case meets the cycle
of the decision at every phase, in RTL and in zero-delay netlists. With
the beat one edge earlier or later the start is refused, and the case
fails.

Planted macro faults
--------------------

The package ``deq_tb_faults`` holds four fault descriptors and the flag
``armed``. While ``armed`` is set, a model whose node and macro match a
descriptor returns the descriptor's bit of its word with the descriptor's
value on every read of its address, and the word stored is unchanged.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``node``
     - node 0 to 7, or -1 for an unused descriptor
   * - ``macro``
     - ``CH0``, ``CH1``, ``RS0`` or ``RS1`` (0 to 3), the failing bit of node
       STATUS less 5
   * - ``address``
     - word, 0 to 255
   * - ``position``
     - bit, 0 to 127 in a channel macro and 0 to 63 in a residual macro
   * - ``value``
     - the stuck value

A model takes its node from the digit after the last ``u_node`` in its
path (``%m``), and its macro from ``u_ch0`` or ``u_ch1`` in the channel
model and from ``u_rs0`` or ``u_rs1`` in the residual model, wherever they
appear after it. This holds for the RTL
(``deq_top_tb.dut.u_node1.u_channel_mem.u_ch0.u_macro``) and for the
node's flattened netlist, whose macro instances carry escaped names such as
``\u_channel_mem/u_ch0/u_macro``.

Scoreboard
----------

The scoreboard sees the load stream in the order it is queued and keeps a
copy of what the design holds, h and w of each channel group and each
residual bank. At the end of a sample packet it computes both passes of every
subcarrier of the block with the arithmetic of the Laxfield-DEQ design
plan (section Arithmetic), writes the pass-2 residuals back into its copy of
the bank, and queues the 64 expected beats and the residual power of each
node and of the block. The channel group of each subcarrier follows the running count of
the entry, restarted by each channel packet and wrapped after
``group_last``. A block loaded with no channel waits for the next channel
packet. A BIST drops every block that has not entered the ring, whether it
waits for a channel or was ready as the start was taken. A word that the
scoreboard cannot know (a bank after reset or BIST) is marked, and the
estimates and powers that depend on it are not compared.

The stimulus is at full scale, so h and y take every 12-bit and 16-bit
value. w follows from h by ``w = min(65535, round(mu 2^36 / |h|^2))`` with
mu = 1 unless a run varies it. The random runs also scale h and y down, which drives w
into its clamp.

Reference model
---------------

``model/deq_model.py`` follows the Laxfield-DEQ design plan (sections
Number formats and Arithmetic) for the row step, the two passes over rows
8n + i from x = 0, the pass-2 residuals and each node's residual power. It builds channel and
sample packets in the beat order of the Laxfield-DEQ interface (section Load
stream), derives w from h, and produces the estimate stream of a packet
sequence with the running channel group. A block sent while no channel is
loaded waits for the next channel packet, in the model as in the
scoreboard.

``python3 model/deq_model.py --selftest`` checks rounding, saturation and w
at hand-worked values, two hand-worked row steps, the packet layout by
round trip and at fixed beats, the group count and tag, and convergence on
a noiseless, well-conditioned case. It exits with 1 on any failure.

Vector case
-----------

``tests/make_cases.py`` writes ``tests/cases`` from the model with seed 20:
one channel packet of four groups (``group_last`` 3) and two blocks in banks
0 and 1, with random data in the bits that the nodes ignore.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``small_load.hex``
     - 2,560 load beats as {tlast, tuser, tdata}
   * - ``small_est_lanes2.hex``, ``small_est_lanes4.hex``
     - 128 estimate beats as {tlast, tuser, tdata}, at 2 and 4 lanes
   * - ``small_power.hex``
     - for each block, the residual power of nodes 0 to 7, then the total

Every run first feeds the case's load beats to the scoreboard at both lane
counts and compares each predicted beat and power with these files, so a
disagreement or a missing file fails every run. The ``bank`` run also sends
the case through the design.

Results
-------

Runs of the bench under Verilator 5.046 on the RTL, at 2 lanes and at 4
lanes (the package's ``LANES`` set to 4 in a copy). Times are processor
seconds of the simulation.

.. list-table::
   :header-rows: 1

   * - run
     - 2 lanes
     - 4 lanes
   * - ``workload``
     - pass, 1.0 s, 128 cycles a subcarrier
     - pass, 1.1 s, 64 cycles a subcarrier
   * - ``backpressure``
     - pass, 1.3 s
     - pass, 1.2 s
   * - ``reset_clk``
     - pass, 1.1 s
     - pass, 0.9 s
   * - ``reset_ctl``
     - pass, 1.0 s
     - pass, 1.2 s
   * - ``reset_min``
     - pass, 0.9 s
     - pass, 1.5 s
   * - ``regs``
     - pass, 0.9 s
     - pass, 1.3 s
   * - ``bist``
     - pass, 1.6 s
     - pass, 1.7 s
   * - ``reload``
     - pass, 0.8 s
     - pass, 0.9 s
   * - ``bank``
     - pass, 1.2 s
     - pass, 1.0 s
   * - ``random``, seed 1
     - pass, 1.1 s
     - pass, 1.3 s
   * - ``random``, seed 2
     - pass, 1.2 s
     - pass, 1.1 s

In ``reset_clk`` the read offered from the first cycle after the release
was aborted, and the first load beat was taken at the 41st edge after the
release, at both lane counts.

At 4 lanes the units leave the ring in bursts of about eleven, 128 cycles
apart, separated by longer gaps, which is why the figure is a fitted slope
and not the span of a window divided by its beats.

Faults planted in copies of the RTL were each caught: rnd_16 without its
rounding constant (``workload``, first beat), the group count ignoring
``group_last`` (``reload``, ``bank``), a sample packet taken while its bank
is taken (``backpressure``), the output ignoring ``tready``
(``backpressure``), residual writes OR-ed into the old word (``bank``, first
block over a used bank), no abort on ``rst_n`` (``reset_clk``,
``reset_min``), a reset hold of 24 cycles (``reset_clk``), BIST accepted
with units in the ring (``bist``), node addresses up to 0x0FF passed to the
nodes (``regs``), the top's RPWR taken from the wrong block (``bank``),
``tlast_error`` never set (``regs``), a channel packet held off by a
block that waits for a channel (``bist``), ``bist_active`` cleared at the
edge that raises ``bist_end`` (``bist``, case A, and case B with case A
left out) and BIST's compare disabled (``bist``, fault case).

Over the top's twelve runs, the coverage check reaches 99.6% of the RTL's
lines (1,123 of 1,127) and 99.4% of its branches (462 of 465). The misses are the nodes' own refusal and conflict flags and the
saturation of the load beat counter.

The sign-off tool's design, bench, coverage and mutant checks were run on
the 2-lane RTL with all eleven runs, after the RTL changes that followed
the first top pass (the spine stage's output enable and the load head
register). The bench passed in 20.4 s of simulation, the longest run
(``backpressure``) in 4.0 s. Its mutant check caught 25 of 30 mutants,
under the bar of 26, and 18 of 20 in control logic. The BIST length check catches the March element whose address order
was changed, which the earlier runs missed. Two survivors (a clock gate
clocked on the wrong edge in node 7, an extra residual read in node 3)
change, as far as the RTL shows, no value at the ports of a fault-free
design. The other three need a node or stage held with three units while
its output is stalled: the skid register of ``u_stage3`` that never loads,
and in node 4 the chain input's ready with a full unit and the claim after
a tail period. A stalled output holds the ring from the exit backwards,
the output stage, ``u_stage8``, three units in each of nodes 7, 6 and 5 and
stages 7 to 5, which is 14 of the 16 units that the ring admits, so node 4
holds at most two. Probes in a copy of the bench found the skids of stages
1 to 4 never loaded, in every run, 30 random seeds and 10 stall patterns.
A later probe varied the stall's length, its first cycle, its jitter and
the gaps between loads over 90 patterns. Node 4 then stalled at the end of
its tail period up to 162 times in one run, but never with a unit waiting
in its chain input, and no skid of stages 2 to 4 loaded. Releasing a stall
does not help, because new units need about 550 cycles to reach node 4 and
node 5 drains its queue in about 512. Each of the three mutants, applied
to its one instance in a copy of the RTL, passed all eleven runs. The
twelfth run, ``trickle``, came later from a third attempt; it is described
with its results in the run record of the function checks.

On the synthesized top netlist, with the nodes as RTL, every run passed
from a start of all ones. From the three random starts every run stopped at
time 0 on the row-loop assertion of ``deq_estimate``, before the reset had
reached the nodes.

Limits
------

* Verilator simulates two states, so the checks for X take effect only in a
  four-state simulator.
* The scan ports are held at 0, and scan is not exercised.
* The nodes' ``bist_refused`` and ``load_conflict`` cannot be set through
  the top; their CLEAR is written but not seen to clear anything.
* Sample packets longer than 1,024 beats and channel packets that end
  inside a group are not sent.
* The kit's ICG model does not simulate in Verilator (its internal clock and
  enable come from ``$setuphold`` delayed signals), so local runs used a
  behavioural latch-and-gate model outside the repository; the sign-off
  tool supplies its own from the Liberty.
