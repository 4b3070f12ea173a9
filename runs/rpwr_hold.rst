ECO rpwr_hold (release 1.1)
===========================

Release 1.1 makes the residual power read atomic (:doc:`../doc/interface`,
section "Register map"). It is made as a functional ECO on release 1.0's
final databases, the node's ``eco`` and the top's ``closure_eco`` results,
with the RTL and the bench change kept as the two patches of
``eco/rpwr_hold/``. The frozen RTL, constraints and flow are those of
release 1.0, so ``make`` still builds its databases. Every timing and power
figure here rests on the fakeram's typical-only model and is an estimate.

Base
----

``runs/release_1.0.sha256`` holds the SHA-256 of the release's final
databases and netlists, and of the top's flavor-swap mark, from the
``make signoff`` build of a clean checkout of 1b5effd on this machine. They
equal the digests of a ``make signoff`` of the ``v1.0`` tag on another
machine of the same kind with the default thread counts. ``make
rpwr-hold-base-check`` (``sha256sum --check --strict``) runs before either
ECO stage. It passed on that build, and failed as it should on a copy of
the list with one digest changed::

    node/results/asap7/deq_node/eco/6_final.odb: FAILED
    sha256sum: WARNING: 1 computed checksum did NOT match

Bench on the release RTL
------------------------

The test patch adds the read pairs across a block's end, a reset between
the two reads, RPWR_HI read before any RPWR_LO, writes to both addresses
and a read through target 8 to the existing ``regs`` run, and brings the
other runs' power checks to the new format. The top's design already has
the twelve runs that the sign-off command allows. ``make
rpwr-hold-bench-release`` runs the patched bench on the release 1.0 RTL
(``-D rtl=release``), where ``regs`` fails at both levels on every pair,
and ``bank`` on the flag; the other runs pass as before::

    RPWR pair reads 000002db 7c3f3bd4, expected 80000005 7c3f3bd4
    node 0 RPWR pair reads 0000005d abed9de9, expected 80000000 abed9de9
    BENCH FAIL 9 of 9 RPWR pairs read across the end of block 1 differ from block 0 (test regs, 32288.217 ns, clk cycle 35717)
    BENCH FAIL RPWR of block 0 reads 000002cc 3febc1d7, expected 800002cc 3febc1d7 (test bank, 10618.217 ns, clk cycle 11746)

On the patched RTL every run passes at both levels. The runs take 9.0 s
together at the top and 8.6 s at the node, against 9.6 s and 9.3 s before
(the machine's load moves them more than the patch). The reset case also
passes on the release RTL, whose live power reads 0 after ``rst_n``; the
flag checks around it do not.

Node
----

``eco/rpwr_hold/node_eco.tcl`` adds the change to ``u_regs`` on the routed
node. It removes the fill, creates the cells with the names that the
patched synthesis gives the registers (``rpwr_hold[8:0]``, ``rpwr_held``),
places them at the mean of the pins they join, legalizes them with every
base cell locked, and routes only the nets that it touched.

.. list-table:: Cells of the node's ECO
   :header-rows: 1

   * - cells
     - why
   * - 2 NOR3, 1 NOR2, 1 AND5
     - decode of an out-of-reset read at 0x04 or 0x05 before the request
   * - 1 AND2x2
     - the request, which arrives last through its hold buffers, joins in
       one gate, so the release's paths from it see one new load
   * - 1 NAND2x2, 1 AO21x2, 1 NAND2
     - the load and keep enables of the hold register (11 and 10 loads),
       and the RPWR_HI decode
   * - 9 OAI22, 1 OAI21, 10 SDFHx1
     - the hold register and ``rpwr_held``, each with its next state in
       one gate
   * - 2 INV
     - the two read-data pins that took ``rpwr_sum`` in its true polarity;
       the seven others move to the new flops' inverting outputs
   * - 1 OR2x2 (SLVT)
     - bit 31 of the read data; SLVT because it lies on the request's path
       into ``reg_rdata``

The release reads ``rpwr_sum[40:32]`` into ``reg_rdata`` at one pin a bit
within ``u_regs``, so moving that pin to the hold register gives exactly
the patched RTL's read mux. Seven release inverters that fed those pins
keep their place with no load, since the ECO removes no cell.

At placement (``RPWR_HOLD_PLACE_ONLY=1``) the first version missed setup
by 57.0 ps at SS into the new flops: the load decode took the request
after its four hold buffers, and a NAND3x1 and a NAND2x1 drove 11 and 10
loads with 216 ps and 154 ps transitions. The decode that landed takes the
request in one AND2x2 and drives the enables with x2 cells (+66.8 ps).
The bit-31 OR then cost the request's path into ``reg_rdata[31]`` 44.6 ps
(+8.6 ps left), which its SLVT flavor and the request's lighter load
brought back to +45.9 ps. Each new flop sits in the chain just ahead of
the nearest release flop on a leaf of the register tree of ``clk``, on
that flop's leaf and with its scan enable, so its scan path has the timing
of the one it replaced. No hold buffer was needed.

The detailed router took five passes (388, 147, 136, 3 and 0 markers) in
11.0 minutes on 8 threads and 17 GB. The stage took 15.5 minutes from
the release database to GDS, and the node's views 2 minutes more, against
47 to 51 minutes from synthesis to views for the release's node. The
views' LEF equals the release's.

``signoff run signoff/deq_node_rpwr_hold.toml -j 4 --record`` gave
SIGNOFF PASS, 29 checks, ``frozen``, ``equiv`` and ``rtl`` among them. The
mutants were drawn again on the patched RTL: 29 of 30 and 18 of 20 in
control logic, the one drawn in ``deq_regs`` caught.
