Release 1.0
===========

Release 1.0 of Laxfield-DEQ is the commit tagged ``v1.0``. Its figures come from the build of commit 777e59f, whose design,
constraints and flow it shares. The commits after 777e59f change records
and documents only.

Contents
--------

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
--------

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
------------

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
