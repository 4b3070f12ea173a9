Laxfield-DEQ interface
======================

The top (``deq_top``) takes channel rows and received samples on a 128-bit
AXI4-Stream load input, returns equalized estimates on a 192-bit
AXI4-Stream output, and is controlled through a request/acknowledge
register port on its own clock. Number formats and the tag are given in
:doc:`plan`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,105.92 MHz
   * - ``ctl_clk``
     - in
     - 1
     -
     - control clock, 100 MHz, asynchronous
   * - ``rst_n``
     - in
     - 1
     -
     - asynchronous reset of the ``clk`` domain, active low
   * - ``ctl_rst_n``
     - in
     - 1
     -
     - asynchronous reset of the ``ctl_clk`` domain, active low
   * - ``s_axis_load_tdata``
     - in
     - 128
     - ``clk``
     - load beat
   * - ``s_axis_load_tvalid``, ``s_axis_load_tready``
     - in, out
     - 1, 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``s_axis_load_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a packet
   * - ``s_axis_load_tuser``
     - in
     - 2
     - ``clk``
     - bit 0 packet kind (0 channel, 1 samples), bit 1 residual bank
   * - ``m_axis_est_tdata``
     - out
     - 192
     - ``clk``
     - estimate of one subcarrier, user k in bits 24k+23:24k
   * - ``m_axis_est_tvalid``, ``m_axis_est_tready``
     - out, in
     - 1, 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``m_axis_est_tlast``
     - out
     - 1
     - ``clk``
     - subcarrier 63 of a block
   * - ``m_axis_est_tuser``
     - out
     - 16
     - ``clk``
     - the subcarrier's tag
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``ctl_clk``
     - four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - ``ctl_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``ctl_clk``
     - bits 15:12 target, bits 11:0 word address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - ``ctl_clk``
     - write and read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (clock gates open)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - chains 0 to 7 on ``clk``, chain 8 on ``ctl_clk``

The register port is a four-phase handshake: the requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them until ``reg_ack`` rises, then lowers ``reg_req``; the bridge lowers
``reg_ack`` after that. ``reg_rdata`` is valid while ``reg_ack`` is high.
A new request may start only after ``reg_ack`` has fallen.

Load stream
-----------

A packet's kind and bank are taken from ``tuser`` of its first beat, and
``tlast`` ends it.

Channel packet (kind 0): 128 beats for each group loaded, groups 0 to G-1
(at most 32). Beat j goes to node n = j mod 8, channel bank c = (j div 8)
mod 2, antenna i = (j div 16) mod 8 and group g = j div 128, that is global
antenna 8n + i. A CH0 beat holds users 0 to 3 in bits 95:0 and w(i) in bits
111:96; a CH1 beat holds users 4 to 7 in bits 95:0. Other bits are
ignored. Groups G and above keep what they held.

Sample packet (kind 1): exactly 1,024 beats, the samples of one block of
64 subcarriers. Beat j goes to node n = j mod 8 with m = j div 8, pair
p = m div 4 and antennas i = 2 (m mod 4) and 2 (m mod 4) + 1. Bits 63:0
hold the residual word {p, i} of the first antenna and bits 127:64 that of
the second; each word holds the even subcarrier 2p in bits 31:0 and the
odd one 2p + 1 in bits 63:32.

Blocks are the consecutive 64-subcarrier blocks of the slot, in order. The
slot's channel packet comes before its first block. With no channel loaded
(after reset or BIST), at most one block a bank may be sent before the
channel packet. A second sample packet for that bank would hold the stream
until a reset or a BIST, because the channel packet cannot pass it.

Estimate stream
---------------

One beat a subcarrier, in the order of the blocks and, within a block, of
the subcarriers. ``tuser`` carries the tag (pass bit 1) and ``tlast`` marks
subcarrier 63. While ``m_axis_est_tready`` is low, the ring fills and stops
without loss; the load input then stalls once both banks are taken.

Register map
------------

Targets of ``reg_addr[15:12]``: 0 to 7 node n, 8 all nodes (write only; a
read returns node 0's value), 15 the top. Other targets read 0 and ignore
writes, and so do addresses and bits that the tables do not name.
Write-only registers read 0. Node addresses 0x080 and above are reserved
for the bridge: from the port they read 0 and ignore writes.

Top registers (target 15)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ID
     - RO
     - 0x44455154
   * - 0x001
     - CONTROL
     - RW
     - 0 ``bist_start`` (write 1, reads 0); 12:8 ``group_last`` (reset 23,
       loaded by every write)
   * - 0x002
     - STATUS
     - RO
     - 0 ``bist_active``; 1 ``bist_refused`` (sticky); 2 ``channel_loaded``
       (set once a channel packet's last write has left the load pipeline,
       cleared by the next channel packet's first beat and by the end of
       BIST); 3, 4 bank 0, 1 taken (loading, ready or in the ring);
       5 ``ring_empty``; 6 ``packet_open``; 7 ``tlast_error`` (sticky)
   * - 0x003
     - CLEAR
     - WO
     - write 1 to clear sticky bit n of STATUS
   * - 0x004
     - BLOCKS
     - RO
     - blocks completed (last beat output), wraps
   * - 0x005
     - RPWR_LO
     - RO
     - bits 31:0 of the residual power of the last block whose eight node
       reports are in, which with the output stalled can be a block that
       BLOCKS does not count yet. A read also loads bits 43:32 into the hold
       register and sets ``rpwr_held``
   * - 0x006
     - RPWR_HI
     - RO
     - 11:0 the hold register; 31 ``rpwr_held``
   * - 0x007
     - RING_UNITS
     - RO
     - units in the ring
   * - 0x008
     - SCRATCH
     - RW
     - 32 bits, reset 0
   * - 0xFFF
     - BRIDGE
     - RC
     - 0 ``aborted``: an access was ended by ``rst_n``; answered on
       ``ctl_clk`` alone and cleared by the read

A sample packet whose ``tlast`` does not fall on beat 1,023 sets
``tlast_error``. The packet still ends at ``tlast``, and its bank becomes
ready. Beats after beat 1,023 are dropped. After a short packet, the words
that it did not reach keep their old contents.

Residual power is read as a pair, RPWR_LO first. The read of RPWR_LO
returns the low bits live and, in the same core cycle, copies the high
bits into a hold register on ``clk`` and sets ``rpwr_held``. RPWR_HI then
returns the held bits with ``rpwr_held`` in bit 31. At the full rate a
block ends every 8,192 core cycles, and a read pair through the bridge
takes several ``ctl_clk`` cycles, so the low and high bits of a pair must
come from the same core cycle. Software discards a pair whose RPWR_HI reads
``rpwr_held`` clear, and reads it again. The top's hold register (12 bits)
sits on the bridge's core side, and each node's (9 bits) in that node.
Only a completed read of RPWR_LO loads a hold register. A write to either
address and an access ended by ``rst_n`` load nothing. A read of RPWR_LO
through target 8 reads node 0 and loads node 0's hold register alone.

Node registers (target n)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ID
     - RO
     - 0x44455100 + ``LANES``
   * - 0x01
     - STATUS
     - RO
     - 0 ``bist_busy``; 1 ``bist_done``; 2 ``bist_pass``; 3 ``bist_refused``
       (sticky); 4 ``load_conflict`` (sticky); 8:5 failing macros
       {RS1, RS0, CH1, CH0}
   * - 0x02
     - CLEAR
     - WO
     - write 1 to clear sticky bit n of STATUS
   * - 0x03
     - UNITS
     - RO
     - units that have left the node, in either pass, wraps
   * - 0x04
     - RPWR_LO
     - RO
     - bits 31:0 of the node's residual power of its last block; a read
       also loads bits 40:32 into the hold register and sets ``rpwr_held``
   * - 0x05
     - RPWR_HI
     - RO
     - 8:0 the hold register; 31 ``rpwr_held``
   * - 0x06
     - SCRATCH
     - RW
     - 32 bits, reset 0
   * - 0x80
     - BIST_START
     - WO
     - bridge only; any write starts BIST if the node holds no beat or
       unit, else sets ``bist_refused``

After reset BLOCKS, RPWR_LO, RPWR_HI and RING_UNITS read 0 and the top's
STATUS reads 0x20 (``ring_empty``). A node's STATUS, UNITS, RPWR_LO and
RPWR_HI read 0.

Node ports
----------

All ports are on ``clk`` and sit on the node's spine edge. ``rst_n`` is
synchronous to ``clk`` at the node. The node registers it once, so its
valid, ready and acknowledge outputs are low from the second ``clk`` edge
with ``rst_n`` low. It must be low for at least 16 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, synchronous reset
   * - ``cin_valid``, ``cin_ready``, ``cin_data``
     - in, out, in
     - 1, 1, 208
     - chain input, one subcarrier a beat
   * - ``cout_valid``, ``cout_ready``, ``cout_data``
     - out, in, out
     - 1, 1, 208
     - chain output
   * - ``ld_valid``, ``ld_ready``
     - in, out
     - 1, 1
     - load beat; ``ld_ready`` is low in reset and while BIST runs
   * - ``ld_addr``
     - in
     - 10
     - 9 memory (0 channel, 1 residual); 8 bank; 7:0 word ({p, i} of the
       first word for a sample beat)
   * - ``ld_data``
     - in
     - 128
     - one channel word or two residual words
   * - ``reg_req``, ``reg_ack``, ``reg_write``
     - in, out, in
     - 1, 1, 1
     - four-phase handshake on ``clk``
   * - ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - in, in, out
     - 8, 32, 32
     - node register access
   * - ``rpwr_valid``, ``rpwr_sum``
     - out, out
     - 1, 41
     - the node's residual power of a block. ``rpwr_valid`` is high for one
       cycle per block, a few cycles after the block's last pass-2
       residual, and ``rpwr_sum`` holds until the next block's report
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains, stitched in the flow

The node passes each chain beat's tag through unchanged. Once
``cin_ready`` is high it stays high until a whole unit has been taken.

A load beat is taken in a cycle in which ``ld_valid`` and ``ld_ready`` are
both high. A channel beat is written in the next cycle, and the next beat
may follow at once. A sample beat's two words are written in the next two
cycles, so the beat after it must come at least two cycles later. The
distributor's order gives eight.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - sample packet for a bank that is taken
     - ``s_axis_load_tready`` stays low until the bank is free
   * - channel packet while a block is loading or in the ring, or, with a
       channel loaded, a loaded block waits
     - ``s_axis_load_tready`` stays low until that has ended; blocks loaded
       with no channel loaded wait for this packet
   * - block ready while a channel packet is open or its writes are in the
       load pipeline
     - not admitted until the channel packet has been written
   * - load write and sequencer access on one macro in a node (not possible
       through the top)
     - the sequencer's access is made, the write is dropped,
       ``load_conflict`` is set
   * - BIST start while the ring holds a unit, a packet is open or a write
       is in the load pipeline
     - refused, ``bist_refused`` set, traffic unaffected
   * - BIST start accepted while a block is ready or becomes ready in the
       same cycle
     - the block is dropped at BIST's end and its bank reads free only then;
       ``bist_active`` falls one cycle after BIST's end, with
       ``channel_loaded`` and the banks' ready states
   * - BIST start while BIST runs, up to the cycle in which ``bist_active``
       falls
     - refused, ``bist_refused`` set
   * - load packet or chain beat while BIST runs
     - held off: ``s_axis_load_tready`` and the nodes' readies are low
   * - load or estimate beat just after ``rst_n`` falls
     - for up to 6 ``clk`` edges after ``rst_n`` falls the ports still
       work. A beat given then is valid, and a load beat taken then is lost
       with the reset. From the 6th edge on, ``s_axis_load_tready`` and
       ``m_axis_est_tvalid`` are low
   * - register access other than to BRIDGE while ``rst_n`` is asserted, or
       starting less than 8 ``ctl_clk`` cycles after it rises
     - ended by the bridge with read data 0xFFFFFFFF and ``aborted`` set
       (one starting after the rise may instead be served)
   * - ``rst_n`` during a register access
     - as above; a write may or may not have taken effect and is never
       repeated
   * - ``ctl_rst_n`` during a register access
     - the access is dropped on the ``ctl_clk`` side; the bridge takes no new
       request until its acknowledge has fallen; a write may or may not have
       taken effect and is never repeated by the bridge (a requester that
       holds ``reg_req`` through the reset makes a new access)
   * - RPWR_LO and RPWR_HI read across a block's end
     - RPWR_HI returns the high bits taken with the RPWR_LO read, so the pair
       is one block's value
   * - ``rst_n`` between or during the two reads of a residual power pair
     - the hold register and ``rpwr_held`` are cleared; RPWR_HI reads 0
       (an access ended by ``rst_n`` reads 0xFFFFFFFF), and the pair is
       discarded
   * - RPWR_HI read with no RPWR_LO read since ``rst_n``
     - reads 0, with ``rpwr_held`` clear
   * - RPWR_HI read twice after one RPWR_LO read
     - both reads return the same held value with ``rpwr_held`` set
   * - ``ctl_rst_n`` during a read of RPWR_LO
     - the hold register may have been loaded; the next read of RPWR_LO
       loads it again
   * - two register requests
     - impossible on a four-phase port: the second starts after ``reg_ack``
       falls
   * - register write to a node and a BIST start in the same node
     - both are register accesses and are served in arrival order
   * - estimate output stalled
     - the ring fills and stops; no beat is lost or repeated
