Laxfield-DEQ integration
========================

The top (``deq_top``) is delivered as one hard macro of 275 x 775 um. It
holds the eight hardened nodes (``deq_node``) in two columns, the spine
between them and the north end with the ring entry and exit, the register
bridge and every signal port. It is fed from bumps through its own M8 and
M9 meshes and runs on two asynchronous clocks. Port functions and the
register map are given in :doc:`interface`, and the floorplan and grid are
derived in :doc:`plan`. The runs behind each figure are listed under
`Sources`_.

Every timing and power figure below rests on the fakeram's abstract,
typical-only model of the SRAM macros, so all of them are estimates.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 275 x 775 um, origin at the south-west corner
   * - core
     - (1.080, 1.080) to (273.888, 773.820) um
   * - node columns
     - west x = 1.080 to 107.784 um, east x = 167.184 to 273.888 um
   * - spine
     - 59.4 um between the columns
   * - node pitch
     - 183.744 um, with 2.304 um channels between nodes
   * - north end
     - from y = 734.592 um to the core edge
   * - signal routing
     - M2 to M7
   * - supply
     - M8 and M9 carry power only, and the supply pins are the M9 straps
   * - signal ports
     - north edge, on M5

A node's abstract obstructs M1 to M6 across the node up to its pin edge.
The top routes no signal on M7 over a node, which leaves M7 there to the
supply straps.

Ports
-----

Every signal port is a pin of 0.024 x 0.084 um on M5 at the north edge,
placed by ``flow/top/pins.tcl`` at a pitch of 0.096 um. Buses run from
bit 0 at the west end. Positions are the pin centres measured from the
die's west edge.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - x (um)
   * - ``s_axis_load_tdata``
     - 128
     - 87.276 to 99.468
   * - ``s_axis_load_tlast``
     - 1
     - 99.564
   * - ``s_axis_load_tready``
     - 1
     - 99.660
   * - ``s_axis_load_tuser``
     - 2
     - 99.756 to 99.852
   * - ``s_axis_load_tvalid``
     - 1
     - 99.948
   * - ``reg_ack``
     - 1
     - 124.044
   * - ``reg_addr``
     - 16
     - 124.140 to 125.580
   * - ``reg_rdata``
     - 32
     - 125.676 to 128.652
   * - ``reg_req``
     - 1
     - 128.748
   * - ``reg_wdata``
     - 32
     - 128.844 to 131.820
   * - ``reg_write``
     - 1
     - 131.916
   * - ``clk``
     - 1
     - 136.236
   * - ``ctl_clk``
     - 1
     - 136.332
   * - ``ctl_rst_n``
     - 1
     - 136.428
   * - ``rst_n``
     - 1
     - 136.524
   * - ``scan_en``
     - 1
     - 136.620
   * - ``scan_in``
     - 9
     - 136.716 to 137.484
   * - ``scan_out``
     - 9
     - 137.580 to 138.348
   * - ``test_mode``
     - 1
     - 138.444
   * - ``m_axis_est_tdata``
     - 192
     - 201.996 to 220.332
   * - ``m_axis_est_tlast``
     - 1
     - 220.428
   * - ``m_axis_est_tready``
     - 1
     - 220.524
   * - ``m_axis_est_tuser``
     - 16
     - 220.620 to 222.060
   * - ``m_axis_est_tvalid``
     - 1
     - 222.156

The load input lies over the west column near the ring entry, the estimate
output over the east column near the exit, and the register port, clocks,
resets and test ports over the spine.

Port budgets
~~~~~~~~~~~~

A budget is the share of the period left to the logic outside the block,
set as the maximum input or output delay in ``constraints/deq_top.sdc``.
Minimum delays are 0 on every port. The constraints drive each input with
a ``BUFx4_ASAP7_75t_R`` and load each output with 4 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - ``func``
     - ``shift``
   * - load input
     - ``s_axis_load_*``
     - ``clk``
     - 410 ps
     - 4.0 ns
   * - estimate output
     - ``m_axis_est_*``
     - ``clk``
     - 360 ps
     - 4.0 ns
   * - register port
     - ``reg_*``
     - ``ctl_clk``
     - 4.5 ns
     - 4.0 ns
   * - scan chains 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 361.7 ps
     - 4.0 ns
   * - scan chain 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``ctl_clk``
     - 4.0 ns
     - 4.0 ns
   * - scan controls
     - ``scan_en``, ``test_mode``
     - ``clk`` and ``ctl_clk``
     - held at 0
     - held at 1

The ``func`` budgets of the load input, the estimate output and the
register port are the specification's. The scan ports in ``func`` and every
port in ``shift`` take 40% of their clock's period.

Budgets count from the mean clock arrival at the top's registers, not from
the clock port. The top sign-off puts that mean at 663.7 ps (SS) and
418.4 ps (FF) for ``clk``, and at 175.6 ps and 102.6 ps for ``ctl_clk``. A
register outside the block that meets these ports must be clocked at that
time, or the difference must be taken from its share. The sign-off's mean
is the reference for the budgets. The mean over all the top's registers
under `Insertion delay`_ is read by another method and lies about 10 ps
later. Every register on a port path lies within 33.7 ps of the mean at
SS, against the specification's 45.2 ps (top sign-off), and from -20.4 to
+33.7 ps of it (``make clock-figures``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1,105.92 MHz (904.2 ps)
     - 100 MHz (10 ns), scan shift
   * - ``ctl_clk``
     - 100 MHz (10 ns), asynchronous to ``clk``
     - 100 MHz (10 ns), scan shift of chain 8

Both clocks carry 27 ps of setup and 8 ps of hold uncertainty and 5%
derates in the constraints. ``clk`` and ``ctl_clk`` need no phase relation.
They meet only in the register bridge, whose crossings are each bounded to
904.2 ps in both directions with hold not timed.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the rising edge's arrival from the clock port, with
propagated clocks and without the derates, at the SS and FF corners. The
first three rows are read with OpenSTA from the routed top (``closure_eco``
database of commit 777e59f and its flow extraction) with the nodes' slow and fast views;
``make clock-figures`` (``scripts/clock_figures.sh``) prints them, and the
node rows of `Placement`_. The fourth row is
the minimum and maximum clock tree path of the nodes' views.

.. list-table::
   :header-rows: 1

   * - arrival (ps)
     - pins
     - SS min
     - SS mean
     - SS max
     - FF min
     - FF mean
     - FF max
   * - ``clk`` at the nodes' ``clk`` pins
     - 8
     - 379.6
     - 411.2
     - 436.6
     - 252.5
     - 273.3
     - 294.8
   * - ``clk`` at the top's registers
     - 7,170
     - 609.9
     - 673.6
     - 775.8
     - 382.6
     - 424.0
     - 490.2
   * - ``ctl_clk`` at the top's registers
     - 95
     - 157.4
     - 178.8
     - 197.9
     - 93.0
     - 104.3
     - 118.8
   * - inside a node, ``clk`` pin to registers
     -
     - 193.2
     -
     - 266.3
     - 115.0
     -
     - 160.8

A node's registers therefore see ``clk`` about 570 to 700 ps after the
port at SS and about 370 to 460 ps at FF. The arrival at each node's pin is
listed under `Placement`_. With the 5% late derate the first row reads
398.6 to 458.4 ps at SS.

Resets
------

The synchronizers of the two resets, their minimum low times and the logic
that each clears are given in :doc:`plan`, section Resets, and the
behaviour of the ports and the register bridge around a reset in
:doc:`interface`, section Where requests meet. No order between the two
resets is required, and either can be asserted alone while the other domain
runs. ``clk`` must run while ``rst_n`` is low, because the nodes take their
reset synchronously.

The constraints give each reset port a maximum delay of 904.2 ps to its
synchronizer, with no hold or removal check.

Nodes
-----

Placement
~~~~~~~~~

The nodes are fixed by ``flow/top/macros.tcl``. The ring runs down the west
column from ``u_node0`` to ``u_node3`` and up the east column from
``u_node4`` to ``u_node7``. The east column is mirrored (MY), so that every
node's pins face the spine. Positions are the lower-left corner of each
node's outline, as in DEF, read from the ``closure_eco`` database. Arrivals are
those of `Insertion delay`_.

.. list-table::
   :header-rows: 1

   * - instance
     - column
     - orientation
     - corner (um)
     - ``clk`` arrival, SS / FF (ps)
   * - ``u_node0``
     - west
     - R0
     - 1.080, 553.152
     - 379.6 / 252.5
   * - ``u_node1``
     - west
     - R0
     - 1.080, 369.408
     - 390.7 / 256.0
   * - ``u_node2``
     - west
     - R0
     - 1.080, 185.664
     - 402.5 / 263.4
   * - ``u_node3``
     - west
     - R0
     - 1.080, 1.920
     - 423.0 / 294.8
   * - ``u_node4``
     - east
     - MY
     - 167.184, 1.920
     - 420.4 / 293.0
   * - ``u_node5``
     - east
     - MY
     - 167.184, 185.664
     - 436.6 / 289.9
   * - ``u_node6``
     - east
     - MY
     - 167.184, 369.408
     - 404.1 / 261.9
   * - ``u_node7``
     - east
     - MY
     - 167.184, 553.152
     - 432.5 / 275.0

Node pins
~~~~~~~~~

The node is 106.704 x 181.44 um. Its 697 signal pins lie on its east edge
(the spine edge), 407 on M4 and 290 on M6, in the order of
``flow/node/pin_order.txt``, which ``flow/node/pin_order.py`` generates
from the node's ports. Chain input and chain output bits alternate along
one stretch. Mirroring keeps each pin's height, so a hop between
neighbours is one node pitch in either column. ``doc/node_pins.csv`` gives
each pin's edge, layer and position in R0 and in MY. The supply pins are
the node's horizontal M6 straps (0.288 um, VDD and VSS pairs at a 5.4 um
pitch).

Supply over the nodes
~~~~~~~~~~~~~~~~~~~~~

The top's M7 straps cross the node's M6 straps and join them through V6
cuts at a 0.08 um pitch. Over the nodes the M7 pairs stand at a 3.6 um
pitch (0.544 um straps, 42% of M7 there), against 10.8 um over the rest of
the die (``flow/top/pdn.tcl``). Each node draws its whole current through
these crossings, 4,125 a supply.

Power grid and bumps
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - straps at the top
   * - M1, M2
     - followpin rails in the spine and the north end
   * - M5
     - 0.12 um, pairs at 5.4 um, in the spine and the north end
   * - M6
     - 0.288 um, pairs at 5.4 um, in the spine and the north end
   * - M7
     - 0.544 um, pairs at 10.8 um over the die and 3.6 um over the nodes
   * - M8
     - 2 um, horizontal pairs at 6.4 um
   * - M9
     - 2 um, vertical pairs at 6.4 um, the supply pins (42 VDD, 43 VSS)

The layout holds no bump or pad. The bump map below is the one that the
top's drop analysis feeds. ``flow/top/bumps.tcl`` (``make top-bumps``)
writes it from the floorplan's M9 straps into the ``[power]`` table of
``signoff/deq_top.toml``, and ``make signoff`` fails if the result differs
from the committed table.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - grid
     - 6 columns by 16 rows at a 50 um pitch, centred on the die, with the
       first bump centre at (12.5, 12.5) um
   * - supply
     - checkerboard, VDD where the column and row indices add up to an even
       number, 48 bumps each
   * - landing pad
     - 16 um
   * - feed points
     - five along each M9 strap of the bump's net under the pad, two or
       three straps a pad, 520 a supply

Static drop
~~~~~~~~~~~

The specification splits 3% of static drop at 1.25 x peak power into 1.5%
for each level, which is 1.2% at 1 x. Percentages are of the 0.70 V at
which the drop is solved. Each level's figure covers its own part of the
path only.

.. list-table::
   :header-rows: 1

   * - level
     - covers
     - fed at
     - drop at 1 x
   * - top
     - bumps to every instance, the nodes taken at their M6 supply pins
     - 520 feed points a supply on M9
     - 1.076% on VSS, 0.772% on VDD (top sign-off)
   * - node
     - the node's M6 straps to its cells and macros
     - the crossings of `Supply over the nodes`_, in the MY orientation of
       ``u_node7``
     - 0.381% (node sign-off)

The bump-to-instance check (``make check-ir-sum``, ``scripts/ir_sum.py``)
adds the two levels' drops from the bumps down to each instance and scales
the sum to 1.25 x peak power. It reads 1.441% on VDD and 1.769% on VSS
against the specification's 3%, of which 0.476% is inside the node against
1.5%, as percentages of the 0.70 V at which the sign-off solves (tables of
the ``make signoff`` run of release 1.0 at commit 777e59f, equal in these
figures to those of the earlier runs). The IR
maps in ``runs/ir/`` (``make ir-maps``) show both levels at 1.25 x peak
power. These figures are estimates, and they count the fakeram Liberty's
own power on top of the specification's memory power.

Power
-----

Power is computed on the bench's workload at 1,105.92 MHz. The drop
figures above are taken at this power as 1 x peak.

.. list-table::
   :header-rows: 1

   * - block
     - power
     - source
   * - one node
     - 40.8 mW, 25.4 mW of it in the four macros
     - node sign-off
   * - top, eight nodes included
     - 331.9 mW
     - top sign-off
   * - top, its own cells
     - 5.2 mW (331.9 mW less 326.7 mW for the nodes)
     - top sign-off

The macro figure adds the specification's SRAM power (13 mW a node) to the
fakeram Liberty's own power, so it overstates the memories by about
12.4 mW a node (see :doc:`plan`, section Power grid). The fakeram model is
typical only, so both levels' figures are estimates.

Test
----

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1,105.92 MHz, ``ctl_clk`` 100 MHz
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``ctl_clk`` at 100 MHz

``test_mode`` holds every clock gate (the kit's ICG) open through its test
enable. Only these two modes are timed. Capture with ``test_mode`` high and
``scan_en`` low is not a timed mode.

Scan chains
~~~~~~~~~~~

Chain n (0 to 7) runs from ``scan_in[n]`` through chain n of ``u_node0`` to
``u_node7`` in ring order and then through the top's flops to
``scan_out[n]``. Chain 8 holds the top's ``ctl_clk`` flops. The four flops
of the reset synchronizers have no scan twin and lie outside every chain.
Lengths and polarity are those traced by ``make check-scan-shift`` on the
final netlists after ECO ``rpwr_hold``, which put the node's ten new flops
in its chain 0 and the top's thirteen in chains 3, 4 and 5.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops in each node
     - flops of the top
     - flops in all
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 446
     - 896
     - 4,464
     - direct
   * - 1, 6, 7
     - ``clk``
     - 437
     - 896
     - 4,392
     - direct
   * - 2
     - ``clk``
     - 436
     - 896
     - 4,384
     - direct
   * - 3
     - ``clk``
     - 437
     - 901
     - 4,397
     - inverted
   * - 4
     - ``clk``
     - 437
     - 897
     - 4,393
     - inverted
   * - 5
     - ``clk``
     - 436
     - 903
     - 4,391
     - inverted
   * - 8
     - ``ctl_clk``
     -
     - 93
     - 93
     - inverted

The longest chain takes 4,464 shift cycles, 44.64 us at 100 MHz.

Memory BIST
~~~~~~~~~~~

Each node runs March C- over its four macros. A start is accepted only
while the ring is empty and the load port is idle. The registers are those
of :doc:`interface`, section Register map, where ``reg_addr[15:12]`` selects
the target.

#. Read the top's STATUS (``reg_addr`` 0xF002) and wait for
   ``ring_empty`` (bit 5) with ``packet_open`` (bit 6) low.
#. Write the top's CONTROL (0xF001) with bit 0 set. Every write to CONTROL
   also loads ``group_last`` from bits 12:8, so the write must carry the
   value in use (23 after reset).
#. Read the top's STATUS. ``bist_refused`` (bit 1, sticky) shows a refused
   start and is cleared by writing 0x2 to CLEAR (0xF003). ``bist_active``
   (bit 0) stays high while BIST runs.
#. Read each node's STATUS (0xn001 for node n). ``bist_done`` (bit 1) and
   ``bist_pass`` (bit 2) give the result, and bits 8:5 name the failing
   macros {RS1, RS0, CH1, CH0}.

A run makes ten accesses to each of the 256 words of a macro, so it lasts
at least 2,560 ``clk`` cycles. While it runs, ``s_axis_load_tready`` is
low. The macros are left holding test patterns, so the channel must be
loaded again before the next block.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/``, with a
manifest of each file's size and SHA-256.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the node, and the top with the eight nodes merged
   * - LEF
     - the node's abstract with its M6 supply pins, and the top's
   * - Liberty
     - the node and the top, each at the slow, fast and typical corners
   * - netlists
     - the final netlists of the node and the top
   * - SPEF
     - each level at each extraction corner
   * - SDC
     - each level in ``func`` and in ``shift``
   * - pin table
     - the node's pins, as ``doc/node_pins.csv``

ASAP7 has one set of extraction rules, so the corners' parasitics are
equal. The three extractions of the top in its sign-off are identical.
The Liberty views rest on the fakeram's typical-only model and are
estimates.

Each view comes out the same from the same database, so a rebuild can be
held to a release's manifest by hash. ``make handoff`` clears the time
stamps of the GDS (the dates of its library and structure records) and of
the SPEF (its ``*DATE`` line) with ``scripts/handoff_stamps.py``, and sorts
in place the library cell derates that ``write_sdc`` lists in a varying
order. Nothing else in those files changes.

The node's Liberty views time the top's checks at the nodes' pins as well
as flat timing does where the corner sets the check: setup at SS and hold
at FF. There the views agree with flat timing within 2 ps on every pin
class but the two node outputs that end in the spine's output clock gates,
``cin_ready`` (17.5 ps optimistic) and ``cout_valid`` (5.9 ps), and at FF
the views' hold is within 1.1 ps of flat timing or tighter. Setup at FF and hold
at SS, which no path at the top is near, read the node's outputs up to
43.2 ps (``cin_ready``) and 19.9 ps (``rpwr_sum``) optimistically, because
the fast view keeps the earliest clock-to-output and the slow view the
latest. Use the slow view for setup and the fast view for hold, and time
the top flat where a margin is below these figures. The figures come from
``scripts/view_agreement.sh`` on release 1.0's top (run records, Top flow
on the node's new views).

Sources
-------

.. list-table::
   :header-rows: 1

   * - name
     - run
   * - node sign-off
     - ``signoff run signoff/deq_node.toml`` on the node's ``eco`` variant,
       SIGNOFF PASS in the ``make signoff`` run of release 1.0, with the
       figures of every run since commit fb4495d
   * - top sign-off
     - ``signoff run signoff/deq_top.toml`` on the top's ``closure_eco``
       variant in the same run, SIGNOFF OPEN with the mutants alone open
   * - release 1.0 run
     - ``make signoff`` at commit 777e59f (:doc:`release`)
   * - database query
     - OpenROAD and OpenSTA on ``closure_eco/6_final.odb`` with its
       ``6_final.spef``, the kit's SS and FF libraries and the node's
       views (``make clock-figures``), for the node positions and the
       insertion delays; the port positions and the use of M7 over the
       nodes were read on the old flow's ``eco4`` database, whose pins and
       grid come from the same scripts
   * - ``make check-scan-shift``
     - on the final netlists of both levels in the release 1.0 run

The mean clock arrivals of `Port budgets`_ come from the figures of the top
sign-off of release 1.0, and the feed point count of `Supply over the
nodes`_ from the node's feed point table of commit cdcfd14. The records of
these runs are in the run records (Top flow on the node's new views,
section Release 1.0).
