Laxfield-DEQ design plan
========================

Laxfield-DEQ equalizes one 10 MHz NR carrier received on 64 antennas for
eight users. Each of eight identical nodes (``deq_node``) owns eight antenna
rows of the channel matrix and refines the users' estimate of a subcarrier by
the Kaczmarz update, one row at a time. Estimates travel a ring of nodes
twice and then leave to the demapper. The top (``deq_top``) holds the spine:
ring entry and exit, the pipeline stages between nodes, load distribution,
the register bridge, reset control and the residual power sums. The kit is
ASAP7 and the flow is OpenROAD-flow-scripts with the project's own Tcl hooks.

This document is the specification. Ports, registers and the load stream
are given in :doc:`interface`, review findings in :doc:`design_review`.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - core clock ``clk``
     - 1,105.92 MHz, 904.2 ps
     - 36 x 30.72 MHz
   * - control clock ``ctl_clk``
     - 100 MHz, asynchronous to ``clk``
     - register port only
   * - scan shift
     - 100 MHz on both clocks
     - mode ``shift``
   * - lanes per node ``LANES``
     - 2 or 4
     - chosen at the trial placement (see `Lane count`_)
   * - unit
     - ``LANES`` subcarriers
     - the subcarriers that a node interleaves
   * - node pass
     - 64 cycles a subcarrier at 2 lanes, 32 at 4
     - 8 rows of 16 cycles for a unit
   * - chain rate
     - 128 cycles a subcarrier at 2 lanes
     - two passes, 8.64 M/s against the 8.064 M/s of the carrier
   * - slot budget
     - 552,960 cycles
     - 14 symbols of 288 subcarriers (63 blocks of 64) and one channel reload
   * - row loop
     - at most 16 cycles a user
     - see `Row schedule`_
   * - chain hop
     - 2 cycles, at most 5
     - node output register, spine stage, next node's input register

A slot lasts 0.5 ms, which is 552,960 cycles of ``clk``. At 128 cycles a
subcarrier the slot's 4,032 subcarriers take 516,096 cycles. A channel
reload of 24 groups (3,072 beats) and the drain of the ring before it
(about 2,700 cycles, two passes of the last unit) leave more than 30,000
cycles in hand.

Number formats
--------------

Every complex value is stored with I in the low half and Q in the high half,
both in two's complement.

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - format
   * - estimate of user k
     - x(k)
     - 12-bit I and Q, 24 bits
   * - channel coefficient
     - h(i,k)
     - 12-bit I and Q, 24 bits
   * - inverse row norm
     - w(i)
     - 16-bit unsigned, value w / 2^16, relaxation factor included
   * - received sample, residual
     - y(i), r(i)
     - 16-bit I and Q, 32 bits
   * - scaled residual
     - g
     - 16-bit I and Q
   * - residual power of a block
     - P
     - 41-bit unsigned in a node, 44-bit at the top

A chain beat is 208 bits: the estimate in bits 191:0 (user k in bits
24k+23:24k) and a 16-bit tag in bits 207:192.

.. list-table::
   :header-rows: 1

   * - tag bits
     - field
   * - 5:0
     - subcarrier index within the block (0 to 63)
   * - 6
     - residual bank of the block
   * - 7
     - pass (0 for the first, 1 for the second)
   * - 8
     - last unit of the block, set on every beat of that unit
   * - 13:9
     - channel group of the unit (0 to 31)
   * - 15:14
     - zero

Arithmetic
----------

Below, rnd_s(v) is floor((v + 2^(s-1)) / 2^s) and sat_n(v) clamps v to
[-2^(n-1), 2^(n-1) - 1]. Each is applied to I and Q separately. Products
and sums are exact until a rounding or saturation is named.

For antenna row i of one subcarrier, with users k = 0 to 7:

#. p(k) = h(i,k) x(k), exact (25 bits).
#. d = sum of p(k), exact (28 bits).
#. r = sat_16(y(i) - rnd_10(d)).
#. g = rnd_16(r w(i)). The product of a 16-bit signed and a 16-bit unsigned
   value, rounded, always fits 16 bits, so g is not saturated.
#. u(k) = g conj(h(i,k)), exact (29 bits).
#. x(k) := sat_12(x(k) + rnd_10(u(k))) for every user k.

In the second pass, r is written over y(i) in the residual memory and
r_I^2 + r_Q^2 is added to the node's residual power of the block. A pass
applies rows 0 to 7 in order in each node, and nodes 0 to 7 in ring order,
so each pass applies the 64 antenna rows in the order 8n + i. The first pass
starts from x = 0.

The estimator loads ``w(i) = min(65535, round(mu 2^36 / |h(i)|^2))`` for
relaxation mu, which makes the update ``x += mu r conj(h) / |h|^2`` in the
units of the stored values. The reference model (``model/deq_model.py``) follows
these steps bit for bit, and the testbench's scoreboard repeats them.

Node
----

Units and memories
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``deq_chain_in``
     - collects the next unit's beats while the current unit is processed
   * - ``deq_estimate``
     - working estimates of the unit, output staging for the finished unit
   * - ``deq_lane``
     - pipelined complex multiply and accumulate, ``LANES`` copies
   * - ``deq_residual``
     - sum of lane results, r, g, pass-2 write-back, residual power
   * - ``deq_sequencer``
     - rows, periods, interleave, memory addresses, pass handling
   * - ``deq_channel_mem``
     - CH0 and CH1 (``fakeram_256x128``), bank mux into the lanes
   * - ``deq_residual_mem``
     - RS0 and RS1 (``fakeram_256x64``), one per residual bank
   * - ``deq_load``
     - writes the memories from the load port
   * - ``deq_regs``
     - register port, status, counters
   * - ``deq_mbist``
     - March C- over the four macros

The channel row of group g (0 to 31) and antenna i (0 to 7) is at address
{g, i} of both channel macros. CH0 holds users 0 to 3 in bits 95:0 and w(i)
in bits 111:96. CH1 holds users 4 to 7 in bits 95:0. The residual word of
pair p (0 to 31) and antenna i is at address {p, i} of RS0 or RS1, as the
tag's bank bit selects, with the even subcarrier in bits 31:0 and the odd
one in bits 63:32.

The macros are reached only through ``deq_sram_256x128`` and
``deq_sram_256x64``. A macro's read data is undefined after a cycle without
a read, so each wrapper loads its output register only in the cycle after a
read and holds it otherwise. The macros have no write mask, so a pass-2
word is written once both residuals of the pair are known. The project's
own simulation models of the two macros keep the kit's pins and read
timing, give X read data after a cycle without a read, and replace the word
on a write. The kit's models OR each write into the old word, which breaks
every March element and every write-back.

Lane pipeline
~~~~~~~~~~~~~

A lane operation has operands a (16-bit complex, x sign-extended or g) and
b (12-bit complex h), loaded into the lane's operand register at edge t.

.. list-table::
   :header-rows: 1

   * - edge
     - dot product
     - update
   * - t
     - operands h(i,k), x(k)
     - operands conj h(i,k), g; x(k) enters a side pipeline
   * - t+1
     - partial products
     - partial products
   * - t+2
     - complex product p
     - complex product u
   * - t+3
     - lane sum, cleared on a row's first product
     - sat_12(x + rnd_10(u)) written to the estimate store

For the unit member S whose last dot-product operands enter at edge T, the
residual path is: d, the sum of the lane sums, at T+4; r at T+5; the
partial products of r w at T+6; g at T+7. Operands are selected in the
cycle before their edge, so g can enter the lanes from edge T+8.

Row schedule
~~~~~~~~~~~~

A node works on one unit of N = ``LANES`` subcarriers S0 to S(N-1). For
each row a member needs one dot product and one update, each of 8 / N
cycles (a position) with N products a cycle. Lane l takes user
l + N c in the c-th cycle of a position, so users 0 to 3 come from CH0 and
4 to 7 from CH1. A period of 16 cycles has 2N positions:

* position 2m is the dot product of Sm for the current row,
* position 2m + 1 is the update of S((m + N/2) mod N), for the current row
  when m >= N/2, else for the previous row.

.. list-table:: One period at 2 lanes (A = S0, B = S1, row i)
   :header-rows: 1

   * - cycles
     - 0-3
     - 4-7
     - 8-11
     - 12-15
   * - lanes
     - dot A, row i
     - update B, row i-1
     - dot B, row i
     - update A, row i

.. list-table:: One period at 4 lanes (S0 to S3, row i)
   :header-rows: 1

   * - cycles
     - 0-1
     - 2-3
     - 4-5
     - 6-7
     - 8-9
     - 10-11
     - 12-13
     - 14-15
   * - lanes
     - dot S0
     - update S2, i-1
     - dot S1
     - update S3, i-1
     - dot S2
     - update S0, i
     - dot S3
     - update S1, i

From the last dot-product operand edge of a member to the first update
operand edge of the same member there are N x 8/N + 1 = 9 cycles, one more
than the residual path needs. An update's results are written three edges
after its operands enter, at least one cycle before the same users are
selected for the next row's dot product, at both lane counts.

The row loop of a user runs from the cycle in which x(k) is selected for
the dot product of row i to the edge at which the updated x(k) of row i is
written. It is 16 cycles for every user at 2 lanes and 14 at 4 lanes
(12 + 8/N), and at most 16 is asserted in the RTL (``deq_estimate``) for every
user. The loop is defined per user because the whole estimate is read over
8/N cycles and written over as many, which would overstate it by those
cycles.

Unit boundary
~~~~~~~~~~~~~

A unit takes periods 0 to 7 for rows 0 to 7. The updates of row 7 for
members m < N/2 fall in period 7. Those for m >= N/2 fall in period 0 of
the next unit, in the previous-row positions, so units follow each other
every 128 cycles. At the boundary:

* row 0 dot products, and the row 0 updates' x(k), read straight from the
  chain input, which holds the unit until the last of these reads (period
  1 at the latest),
* row 7 updates write to output staging, not to the working store,
* when no unit is waiting at the boundary, a tail period issues only the
  previous-row updates of row 7 and the node then waits.

The sequencer starts a period only at the boundary of the previous one.
Period 0 needs a whole unit in the chain input. Period 7 needs an empty
output staging, which releases its N beats in member order once all are
written. Whenever the next period cannot start, the sequencer first issues
a tail period with the previous row's pending updates alone and then
waits, so a stall never lengthens a row loop, and every other dependency
only gains slack from it.

Memory timing
~~~~~~~~~~~~~

The channel macros are read, at the same address, two edges before a
position's first operand edge whenever its row or group differs from the
one held; the wrapper register holds the word through the position. w(i)
moves with the dot product through the residual path. The residual macro
of the unit's bank is read for a pair at edge T+3 of its even member (T as
above), and in pass 2 its word {r odd, r even} is written at edge T'+6 of
the odd member. At 2 lanes, reads fall at cycle 6 and writes at cycle 1 of
a period; at 4 lanes, reads at 4 and 12 and writes at 3 and 11.

The load port writes the bank that the ring does not use, so the two never
meet in a correct system. If a load write and a sequencer access meet on
one macro, the sequencer's access is made, the load write is dropped and
the node's status bit ``load_conflict`` is set.

Ring and flow control
---------------------

Ring order is ``u_node0`` to ``u_node3`` down the left column and
``u_node4`` to ``u_node7`` up the right column. A spine stage, a registered
valid/ready hop with a two-beat skid buffer, stands between neighbours and
at both ends. The ring entry and exit stand at the north end.

Flow of a block
~~~~~~~~~~~~~~~

#. A sample packet for bank b is accepted only while bank b is free. Its
   beats are written into all eight nodes. Once the last write has left the
   load pipeline, bank b is ready.
#. The entry admits a ready block only while the channel is loaded and no
   channel packet is open. It issues the block's units in order, each beat
   with a zero estimate, pass 0 and the unit's channel group, and admits a
   unit only while fewer than ``RING_UNITS`` (16) units are in the ring.
#. First-pass units come back from the exit with the pass bit set and take
   priority over new units. The entry switches source only between
   units, so the beats of a unit stay together.
#. Second-pass units leave through the estimate output. When the last beat of a
   block's last unit has left, every node has finished pass 2 of the block,
   the ring's unit count falls accordingly and bank b is free again.
#. A channel packet is accepted only while the ring is empty, no sample
   packet is being written and, if a channel is loaded, no loaded block
   awaits admission. Blocks loaded while no channel is loaded (after reset
   or BIST) wait for the next channel packet. Blocks are admitted only once
   the channel packet's last write has left the load pipeline.

The entry's channel group follows a running count: it restarts at group 0
and subcarrier 0 when a channel packet is accepted, and steps by N
subcarriers for every unit that it admits, moving to the next group every
12 subcarriers and back to group 0 after ``group_last`` (register field,
24 groups by default). A count that is already above a newly written
``group_last`` runs on to group 31 and then returns to group 0. Units never
straddle a group, since 12 and 288 are multiples of N.

Freedom from deadlock
~~~~~~~~~~~~~~~~~~~~~

Beats wait in a node's chain input and output staging (a unit each), in
the spine stages (two beats each) and in the entry and exit, more than 50
beats in all at 2 lanes. A node's chain input takes a whole unit once it is
free. With at most 16 units (32 beats) in the ring there is always free
space, so some beat can always move unless the estimate output is
stalled. The only wait that is not on the ring itself is that
stall, and it ends without the ring's help. A node's residual power reports
of block n and n+1 cannot be confused at the top, since 16 units are fewer
than the units of a block at either lane count.

Load stream
~~~~~~~~~~~

Packets are described in :doc:`interface`. The distributor routes beat j of
a packet to node j mod 8 down a pipelined bus, so a node receives at most
one beat in eight cycles. A sample beat holds two residual words and takes
the node's port for two cycles.

Clocks, resets and modes
------------------------

``clk`` clocks all logic but the control side of the register bridge, which
runs on ``ctl_clk``. The only crossing is the bridge's four-phase handshake
(request into ``clk``, acknowledge into ``ctl_clk``, both through
``deq_sync``) with address and data held stable by it, and the ``clk``
domain's reset state into ``ctl_clk``.

Resets
~~~~~~

Both resets are asynchronous at the top and active low. Each has one
synchronizer in ``deq_reset_sync``, whose flops assert asynchronously and
release through two stages. These flops have no scan twin in the kit, so
they are the only flops outside the scan chains.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the whole ``clk`` domain: nodes, spine, load, entry, exit, the
       bridge's ``clk`` side
   * - ``ctl_rst_n``
     - 4 ``ctl_clk`` cycles
     - the bridge's ``ctl_clk`` side

Inside the ``clk`` domain the synchronized reset is held for 32 cycles
after its release. The nodes receive it through a registered distribution
of at most 8 stages and are released 16 cycles before the top's own logic,
so the spine cannot accept a beat from a node that has not been reset.
Every valid and ready of the ring, the load bus and the register bus is
held low during reset. A clock gate's enable is forced on while its
domain's reset is asserted, so every gated flop sees the reset.

How the ports and the register bridge behave around a reset is given in
:doc:`interface`, section Where requests meet.

Node port budgets
~~~~~~~~~~~~~~~~~

Every node port that carries data is registered inside the node, and the
register on the other side stands in a spine stage or a bus tap of the top,
at most about 80 um away. ``cin_valid`` is the exception: it passes through
the chain input's accept and the idle decision of the BIST start (about 14
cells) before its registers, which the node's share still covers at the
trial placement. A path across the edge therefore has one register
at each end and splits the 904.2 ps period, less the 27 ps setup
uncertainty, into two shares. The node's constraints give the top's side
400 ps (input and output delays of 400 ps against the mean clock arrival),
which leaves the node about 475 ps for its own register and wiring to the
pin. The spine wire, about 80 um with a repeater, fits the top's share
with room for clock skew between the levels. The minimum delays are 0. In ``shift`` the scan ports take 40% of the 10 ns period, as at the top.

The nodes' timing views give each input pin the transition limit of the
first cell that it drives, the kit's 320 ps (``flow/node/views.tcl`` and
``flow/node/merge_views.py``). The top's closure flow
(``flow/top/closure.mk`` and ``flow/top/closure*.tcl``) therefore holds the
nets into the nodes to that limit from placement on. Sign-off also reads
``constraints/deq_top_nodes.sdc`` after ``deq_top.sdc``, which gives every
pin of the top the same limit.

Test
~~~~

Modes are ``func`` and ``shift``. Every flop but the reset synchronizers'
is in a scan chain, chains do not mix clocks, and none ends on a
synchronizer's first stage. Clock gates (``deq_clock_gate``, the kit's ICG)
take ``test_mode`` on their test enable. The node declares ``scan_en``,
``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``; the chains are
stitched in the flow.

Each node has its own March C- BIST over its four macros. A start written
to the top's register is accepted only while the ring is empty and the load
port idle (no open packet and no write in the load pipeline); otherwise it
is refused and ``bist_refused`` is set. An accepted start is broadcast to
all eight nodes; while BIST runs, the load input and the nodes' load and
chain inputs are not ready. BIST leaves test patterns in the macros, so
its end clears the channel-loaded flag and both banks' ready flags, and a
reload must precede the next block. ``bist_active`` falls in the cycle
after the end, at the edge at which those flags fall, so a block that was
ready at the start, or became ready in its cycle, is dropped and never
admitted.

Floorplan
---------

Node: a rectangle of 1.6:1 to 1.8:1, long edge vertical, at 53% utilization
(cells, taps and macros over the core), fixed at RTL freeze from the
measured placed area. The frozen RTL places 5,588 um2 of cells and taps
and 4,213 um2 of macros, so 53% needs a core of about 18,440 um2. The
outline is 106.704 x 181.44 um (1.70:1), with the core 1.296 um inside the
die at east and west and 2.16 um at north and south, which keeps the core
edges on the 0.054 um site and the 0.048 um M4 pitch and gives 53.2%
(see `Lane count`_ and `RTL freeze`_). Its four macros stand
in two columns against the outer edge, CH0 over RS0 and CH1 over RS1,
pins facing the spine. The logic fills the band between the macros and the
spine edge, lanes near the macros, estimate store and chain registers near
the pins. The chain, load, register and residual power pins sit on the
spine edge with chain-in and chain-out bits interleaved along one stretch,
so that a hop is one node pitch in both columns, mirrored or not.

Top: two columns of four nodes around the spine, right column mirrored
(MY), with the columns flush with the core edges and 2.304 um channels
between nodes (at most 10 um). The die is 275 x 775 um, which leaves a
spine of 59.4 um and fits the 50 um bump grid with 12.5 um at each edge.
Entry, exit, ports and the register bridge sit at the north end, and spine
stages sit midway between neighbouring nodes.

Node signals use M1 to M6, the top's M1 to M7. M8 and M9 carry power only.

Power grid
----------

Node: M1 and M2 followpin rails, M5 vertical and M6 horizontal straps,
macros joined from M5 over their M4 pins; the supply pins are the M6
straps. Top: rails and M5/M6 in the spine, M7 straps over the die joining
the nodes' M6, and M8 and M9 meshes fed by bumps on a 50 um grid, VDD and
VSS alternating in a checkerboard, each feed point on the M9 straps under a
16 um landing pad. M8 and M9 have 0.4 ohm a square at sign-off, so their
meshes are made of 2 um straps (the widest the rules allow) in VDD and VSS
pairs at a 6.4 um pitch, which gives each supply a third of each layer.
The first pass, with 1.6 um pairs at a 25 um pitch, dropped 3.9% from bump
to node. Each node draws its current through the crossings of the top's M7
straps with its own M6 straps, and the drop between them along M6 is most
of what remains: with M7 pairs at the die's 10.8 um pitch over the nodes the
second pass dropped 1.57% at sign-off. Over the nodes the M7 pairs therefore
stand at a 3.6 um pitch (42% of M7 there). ``make ir-trial``
(``scripts/ir_grid_trial.tcl``, OpenROAD's own analysis of the nodes alone
on the top's floorplan, at the node's 40.8 mW) estimates 0.66% for this grid
against 1.42% for the old one; with the straps shifted by 1 um it read
0.85%. The static drop limit of 3% at 1.25 x peak power is
split into 1.5% inside the node from its straps and 1.5% from bump to node
straps, 1.2% each at 1 x. The node's drop is measured with its M6 straps
fed only where the top's M7 straps cross them, so the drop along M6 is
counted. Both orientations are read and the one with fewer crossings (MY)
is solved, and that one node run stands for the R0 instances too.

The sign-off solves each level alone and holds it to 1.2%. The drop from
bump to instance is the sum of the two, and ``make check-ir-sum``
(``scripts/ir_sum.py``) measures it from the two levels' voltage tables.
For each rail and node instance it adds the top's drop at the instance's
pins to the node's worst drop from its straps, scales the sum by 1.25 and
holds it to 3%, and the node's part to 1.5%. Percentages are of the
0.70 V at which the sign-off solves, the typical corner's supply.
``make ir-maps`` draws the same tables as maps.

The power that both levels are solved at overstates the memories. The
sign-off adds the specification's 4 mW per 256x128 and 2.5 mW per 256x64
macro to the fakeram Liberty's own power of about 3.1 mW a macro, so the
memories of a node draw 25.4 mW against the specification's 13 mW, out of
40.8 mW for the node (node sign-off of ``make signoff`` at commit
0bcd3dd). Every drop figure is therefore pessimistic by the current of
12.4 mW a node. The fakeram model is typical only, so the drop figures are
estimates.

Lane count
----------

``LANES`` is 2 or 4, with the unit equal to ``LANES`` subcarriers, so the
period and the row loop stay 16 cycles at either count. It is chosen at the
trial placement by comparing placed node cells, taps and fill aside, with
the planned 24,000, and the comparison is kept in the run records.

.. list-table:: Trial synthesis and placement of the node
   :header-rows: 1

   * - ``LANES``
     - synthesized cells
     - placed cells, taps and fill aside
   * - 2
     - 45,120
     - 46,271
   * - 4
     - 73,014
     - none (the cells do not fit the trial core)

``LANES`` is 2. It comes nearest the planned 24,000 cells, although it
still has about twice as many: the mapping that meets 904.2 ps (the area
script of ABC, whose cells are small and many) costs cells, and the lanes
and the residual path hold three quarters of the cell area.

RTL freeze
----------

The RTL is frozen with the node outline above. After the freeze an RTL
change needs a reason from a report, a review finding or a failing test,
and the run records name that reason. The trial outline before the freeze
was 90.072 x 153.36 um, at 75.3%.

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - change
     - reason
   * - the node's BIST clock gate opens on the register request
     - setup -7.5 ps at the gate's enable in the first node run
   * - assertions wait for the first reset (simulation only)
     - gate-level runs start from any state and fired the ring-entry assertion
   * - the spine stage's output enable takes ``out_ready`` as its last select
     - setup -30.5 ps from ``m_axis_est_tready`` to the exit's output gate in the first top pass
   * - the load head register loads through an enable, without a clock gate
     - setup -67.5 ps from ``s_axis_load_tvalid`` to the head gate's enable after the tree in the second top pass

Cells and threshold voltages
----------------------------

Synthesis keeps the hierarchy and maps in LVT and RVT, so SLVT cells come
only from timing repair. SLVT is at most 28% of the instances at each level
(0% at the node's and 0.2% at the top's trial placement). Flops are mapped
without DFFHQx4, which has no scan twin, and are swapped to scan flops
after the floorplan.
