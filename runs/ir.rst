Static drop from bump to instance
=================================

The specification limits the static drop at 1.25 x peak power to 3% a rail
from bump to instance, with at most 1.5% inside the node from its straps.
The sign-off's ``ir`` check solves each level alone at 1 x and holds it to
1.2%, so nothing measured the sum. ``make check-ir-sum``
(``scripts/ir_sum.py``) now adds the two levels' voltage tables. For each
rail and node instance it takes the top's drop at the instance's pins,
adds the node's worst drop from its own run, scales the sum by 1.25 and
holds it to 3%, and the node's part to 1.5%. A missing, empty or unreadable
table, a missing node instance or two different supplies fail the check,
and ``make check-ir-sum IR_SUM_ARGS=--selftest`` shows each of these and
both limits failing on small tables that it writes itself, for example::

    selftest sum_over: fails as it should (ir_sum: VDD top 15.000 mV at u_node0 pins + node 2.500 mV = 17.500 mV at 1x; at 1.25x 3.125% (limit 3.0%), node 0.446% (limit 1.5%): FAIL)
    selftest unparsed_line: fails as it should (ir_sum: FAIL .../node/VSS.voltage.csv line 3 is not read: 'u_lane/_2_,VSS,M1,6.0,4.0,n/a')

``scripts/signoff_all.sh`` runs the check and ``make ir-maps`` right after
the two sign-off steps.

Both rails pass with more than 1.2 points of margin. The figures rest on
the fakeram's typical-only model and count its Liberty power on top of the
specification's memory power (25.4 mW of memories a node against 13 mW),
so they are pessimistic estimates.

Tables and runs
---------------

The tables are those of ``make signoff`` at commit 0bcd3dd: the node's
sign-off of its ``eco`` database and the top's of ``eco3``. The run from a
clean checkout of fa32866, whose top is ``eco4``, left node tables equal
byte for byte and the same voltage at all 16 node pins, and the check read
the same figures from them. The solver works at the typical corner's
0.70 V with the typical power, and every percentage below is of 0.70 V.
From the solver's reports::

    deq_top VSS   Supply voltage   : 0.00e+00 V
                  Worstcase IR drop: 7.53e-03 V
                  Percentage drop  : 1.08 %
    deq_node VDD  Total power      : 4.08e-02 W
                  Supply voltage   : 7.00e-01 V
                  Worstcase IR drop: 2.67e-03 V

and from the check::

    ir_sum: VDD top 5.402 mV at u_node6 pins + node 2.666 mV = 8.068 mV at 1x; at 1.25x 1.441% (limit 3.0%), node 0.476% (limit 1.5%): PASS
    ir_sum: VSS top 7.534 mV at u_node6 pins + node 2.371 mV = 9.905 mV at 1x; at 1.25x 1.769% (limit 3.0%), node 0.423% (limit 1.5%): PASS

.. list-table:: Static drop at 1.25 x peak power, worst node instance
   :header-rows: 1

   * - rail
     - top to node pins
     - inside the node
     - bump to instance
     - limit
     - margin
   * - VDD
     - 0.965% (5.402 mV at 1 x, ``u_node6``)
     - 0.476% (2.666 mV), limit 1.5%
     - 1.441%
     - 3%
     - 1.559 points
   * - VSS
     - 1.345% (7.534 mV at 1 x, ``u_node6``)
     - 0.423% (2.371 mV), limit 1.5%
     - 1.769%
     - 3%
     - 1.231 points

.. list-table:: Bump to instance by node instance (``--verbose``)
   :header-rows: 1

   * - instance
     - orientation
     - VDD
     - VSS
   * - ``u_node0``
     - R0
     - 1.256%
     - 1.619%
   * - ``u_node1``
     - R0
     - 1.401%
     - 1.637%
   * - ``u_node2``
     - R0
     - 1.328%
     - 1.646%
   * - ``u_node3``
     - R0
     - 1.288%
     - 1.683%
   * - ``u_node4``
     - MY
     - 1.427%
     - 1.718%
   * - ``u_node5``
     - MY
     - 1.407%
     - 1.764%
   * - ``u_node6``
     - MY
     - 1.441%
     - 1.769%
   * - ``u_node7``
     - MY
     - 1.393%
     - 1.668%

The node's worst point is the pin point of ``u_residual_mem/u_rs0/u_macro``
on both rails. The top's worst is at the pins of ``u_node6`` on both rails,
in the mirrored column, where VSS keeps the least room.

What the tables resolve
-----------------------

The solver joins all pin shapes of a block instance in one point, so the
top's table holds one voltage for each node instance and rail, the drop at
its pins taken together. How the top's drop varies along a node's straps
is not resolved. The node is solved once, fed at the crossings over
``u_node7`` (MY), the orientation with fewer crossings, and that run
stands for the R0 instances too. Every instance therefore adds the same
node drop, and the worst instance's sum equals the sum of the two worst
figures. The R0 instances' own crossings were not solved.

The top's own cells are fed from the bumps alone and are covered by the
top's sign-off at 1.2% (0.77% on VDD, 1.08% on VSS at 1 x). Nothing was
solved at the slow corner. Read against 0.63 V, the same drops would be
1.60% on VDD and 1.97% on VSS. Current density is not judged.

Maps
----

``make ir-maps`` (``scripts/ir_maps.py``) drew the maps below. The
committed pictures come from the ``make signoff`` run of release 1.0 at
commit 777e59f, on the closure flow's top, whose tables gave the same sums
as above (VDD 1.441%, VSS 1.769%, node 0.476% and 0.423%). They were
checked by eye only.

.. list-table::
   :header-rows: 1

   * - map
     - worst
   * - ``runs/ir/top_vdd.png``
     - 0.964% at ``u_node6``
   * - ``runs/ir/top_vss.png``
     - 1.346% at ``u_node6``
   * - ``runs/ir/node_vdd_r0.png``, ``runs/ir/node_vdd_my.png`` (mirror)
     - 0.476% at ``u_residual_mem/u_rs0/u_macro``
   * - ``runs/ir/node_vss_r0.png``, ``runs/ir/node_vss_my.png`` (mirror)
     - 0.423% at ``u_residual_mem/u_rs0/u_macro``
