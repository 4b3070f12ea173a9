ECO bist_end (release 1.2)
==========================

Release 1.2 mends the end of BIST at the top. It is made as a functional
ECO on release 1.1's final top (ECO ``rpwr_hold``'s results), with the RTL
and the bench change kept as the two patches of ``eco/bist_end/``, applied
after release 1.1's. The node is release 1.1's. The frozen RTL,
constraints and flow are those of release 1.0, so ``make`` still builds
release 1.0's databases and both ECOs in turn. Every timing and power
figure here rests on the fakeram's typical-only model and is an estimate.

Cause
-----

In release 1.1 ``deq_reg_bridge`` cleared ``bist_active`` at the edge that
raised the one-cycle ``bist_end``. The flags that ``bist_end`` clears
(``channel_loaded``, and a bank's ready state in ``deq_load_dist``) fall
only at the next edge. In the cycle of ``bist_end`` the ring entry
therefore saw BIST over with the channel loaded and the bank ready, and
admitted the block, while the load distributor took ``bist_end`` ahead of
the admission and freed the bank. A BIST start accepted in the cycle in
which a block became ready thus let that block run on BIST patterns, with
its bank reading free. Two ways reach that cycle: the last beat of a
sample packet, and the last beat of a channel packet that a waiting block
waits for.

The patch lets ``bist_active`` fall in the cycle after ``bist_end``, at the
edge at which those flags fall. Every reader of ``bist_active`` (the
entry's admission, the load input's ready and STATUS bit 0) then sees BIST
active until the flags are clear. A start request in the ``bist_end``
cycle is now refused, one cycle later than before.
