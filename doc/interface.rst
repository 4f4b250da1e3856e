=========================
Chartreuse-NOC interface
=========================

1. Router tile ports
====================

The ports of ``cnoc_tile`` are listed in the following table, in the order of
the module header. For k = 0 to 3 the ring port groups repeat with the prefix
``ring<k>``. Every flit, credit and congestion input goes straight into the
tile's input register, and every such output comes straight from a register.

===========================  =====  =====  =========================================================
Port                         Dir    Bits   Function
===========================  =====  =====  =========================================================
``clk``                      in     1      fabric clock
``rst_n``                    in     1      synchronous reset, active low, from the top's fan-out register
``scan_en``                  in     1      scan shift enable, also the clock gates' test enable
``test_mode``                in     1      test mode, holds the internal reset released
``scan_in``                  in     4      scan chain inputs, unused in the RTL
``scan_out``                 out    4      scan chain outputs, 0 in the RTL, stitched by the flow
``node_x``                   in     2      strap, router x coordinate
``node_y``                   in     1      strap, router y coordinate
``ring0_dir`` to             in     2      strap, logical role of each ring port (0 X+, 1 X-,
``ring3_dir``                              2 Y+, 3 Y-), four different codes
``ring<k>_in_valid``         in     1      arriving flit present
``ring<k>_in_vc``            in     2      arriving flit VC
``ring<k>_in_head``          in     1      arriving flit is a head
``ring<k>_in_tail``          in     1      arriving flit is a tail
``ring<k>_in_error``         in     1      arriving tail closes a cut packet
``ring<k>_in_dest``          in     3      destination router
``ring<k>_in_data``          in     128    payload
``ring<k>_in_cong``          in     8      neighbour's congestion figure, every cycle
``ring<k>_in_credit``        out    3      credit to the neighbour, one bit per VC
``ring<k>_out_valid``        out    1      leaving flit present
``ring<k>_out_vc``           out    2      leaving flit VC
``ring<k>_out_head``         out    1      leaving flit is a head
``ring<k>_out_tail``         out    1      leaving flit is a tail
``ring<k>_out_error``        out    1      leaving tail closes a cut packet
``ring<k>_out_dest``         out    3      destination router
``ring<k>_out_data``         out    128    payload
``ring<k>_out_cong``         out    8      own congestion figure, every cycle
``ring<k>_out_credit``       in     3      credit from the neighbour
``loc_in_valid`` to          in     137    flit from the local-port unit, fields as on a ring
``loc_in_data``                            channel without ``cong``
``loc_in_credit``            out    3      credit to the local-port unit
``loc_out_valid`` to         out    137    flit to the local-port unit
``loc_out_data``
``loc_out_credit``           in     3      credit from the local-port unit
===========================  =====  =====  =========================================================

The straps are static while the clock runs. The tile reads them into its
route table while its logic is in reset, so they must be stable for the whole
reset. The tile registers ``rst_n`` once, so its logic enters reset one cycle
after ``rst_n`` falls at the pin and leaves it one cycle after ``rst_n``
rises. Its outputs are idle from the first cycle in reset, and it accepts a
flit on its input pins from the first cycle after it leaves reset.

2. Fabric top ports
===================

The ports of ``cnoc_fabric`` are listed in the following table, in the order
of the module header. The local port groups repeat for r = 0 to 7, the
cluster-to-fabric group before the fabric-to-cluster group.

===========================  =====  =====  =========================================================
Port                         Dir    Bits   Function
===========================  =====  =====  =========================================================
``clk``                      in     1      fabric clock
``rst_n``                    in     1      fabric reset, active low, asynchronous
``pclk``                     in     1      APB clock, asynchronous to ``clk``
``presetn``                  in     1      APB reset, active low, asynchronous
``scan_en``                  in     1      scan shift enable
``test_mode``                in     1      test mode
``scan_in``                  in     37     scan chain inputs (Chartreuse-NOC integration notes,
                                           section 4)
``scan_out``                 out    37     scan chain outputs
``loc<r>_in_valid`` to       in     137    flit from cluster r, fields as in section 3
``loc<r>_in_data``
``loc<r>_in_ready``          in     1      cluster r's port logic is out of reset
``loc<r>_in_credit``         out    3      credit to cluster r, one bit per VC
``loc<r>_out_valid`` to      out    137    flit to cluster r
``loc<r>_out_data``
``loc<r>_out_ready``         out    1      the fabric's port logic for cluster r is out of reset
``loc<r>_out_credit``        in     3      credit from cluster r
``apb_paddr``                in     12     byte address
``apb_psel``                 in     1      select
``apb_penable``              in     1      access phase
``apb_pwrite``               in     1      write
``apb_pwdata``               in     32     write data
``apb_prdata``               out    32     read data
``apb_pready``               out    1      transfer complete
``apb_pslverr``              out    1      transfer error
===========================  =====  =====  =========================================================

Every local-port input passes a register of the local-port unit at the
outline and every local-port output comes from one. The local ports have
300 ps input and output delay against the mean clock arrival at those
registers, and the APB ports 4.5 ns of the ``pclk`` period.

3. Channels
===========

3.1 Flits
---------

The channel fields and their meaning are given in the Chartreuse-NOC
specification, section 2.1. A sender must keep to the following rules, and
the receiver does not check them unless stated:

* A flit is sent only against a credit of its VC.
* ``vc`` is 0, 1 or 2.
* A packet is 1 to 4 flits with ``head`` on the first and ``tail`` on the last.
* Flits of different packets never interleave within one VC.
* ``dest`` is the same on every flit of a packet.
* ``error`` is set only on a tail that the fabric inserted.

On the ring channels the fabric also keeps to the routing rules of the
Chartreuse-NOC specification, section 3. A packet from a local port may use
any VC, and its escape class starts at 0.

3.2 Timing at the tile pins
---------------------------

A flit on a tile's input pins in cycle t leaves its output pins in cycle
t + 4 at zero load. A flit granted in cycle g returns its credit on the input
port's ``credit`` outputs in cycle g + 1, one pulse per flit. A credit pulse
on a ``credit`` input in cycle c is usable by the allocation of cycle c + 1.
The figure on ``ring<k>_out_cong`` is valid in every cycle after reset.

3.3 Credit counts
-----------------

The tile's credit counters for its ring outputs reset to FIFO_DEPTH per VC,
because all tiles have the same depth and reset together. Its counters for
the local output reset to 0, and the local-port unit passes the cluster's
credits to it. The tile never sends initial credits, and the unit models the
tile's local FIFO space instead. A sender never holds more credits for a VC
than the receiver's buffer has entries, FIFO_DEPTH (5) at a tile and at most
15 at a cluster.

4. Local port protocol
======================

4.1 Ready
---------

Each side drives a ready level. ``loc<r>_out_ready`` is 1 while the fabric's
port logic for cluster r is out of reset, comes from a register, and falls in
the cycle in which the unit and the tile enter reset. ``loc<r>_in_ready`` is 1
while cluster r's port logic is out of reset, and the unit acts on it one
cycle after it arrives at the pins. No transfer is accepted on either
direction while either ready is low.

The stale window is 2 cycles for every local port, covering the unit's input
and output registers. A cluster must keep ``loc<r>_in_ready`` low for at least
4 cycles. The fabric's ready stays low for at least the fabric reset, which is
far longer.

4.2 Cluster to fabric
---------------------

The unit sends credits to the cluster only while ``loc<r>_out_ready`` is high,
the registered cluster ready is high and no close is pending. After reset, and
after every rise of the cluster's ready, it sends one credit pulse per VC and
cycle until it has advertised every free entry of the tile's local FIFO
(FIFO_DEPTH per VC after reset), and then one pulse for each entry that
frees. Credits that were advertised before the cluster's ready fell and not
used count as free again, so a cluster that resets on an idle port receives
exactly FIFO_DEPTH pulses per VC. A flit that arrives while the registered cluster ready is low is
dropped. A flit other than a head on a VC that has no open packet is dropped,
and its entry is advertised again.

When the cluster's ready falls while a packet on VC v is open, the unit closes
it with one inserted flit on VC v with ``head`` 0, ``tail`` 1, ``error`` 1, the
packet's ``dest`` and ``data`` 0. The inserted flit needs a free entry of the
tile's local FIFO. The next entry that frees on VC v is reserved for it, and no
credit goes to the cluster while any close is pending. At most one flit is
inserted per cycle, VC 0 first. The destination cluster receives the closed
packet with the error tail.

4.3 Fabric to cluster
---------------------

While the registered cluster ready is high, flits from the tile are forwarded
to the cluster and the cluster's credits are passed to the tile. While it is
low, every flit for the cluster is dropped and its credit returned to the
tile in the next cycle, and the cluster's credit pulses are ignored. Every
credit from the unit to the tile leaves from a register of the unit. After a
rise of the cluster's ready, the first credits that the cluster advertises on
each VC are swallowed up to the number the tile still held toward the
cluster, so the tile ends with exactly the cluster's depth in credits. The
tile can spend the credits that it held at the rise in the cycles after it,
before or after the cluster's first credits arrive, so up to the cluster's
depth of flits on each VC can reach the cluster ahead of its own credits.
The rest of a packet whose
earlier flits were dropped, or that was cut by a ready fall, is dropped even
after the ready rises, with its credit returned to the tile in the next
cycle, so the first flit the cluster receives on each VC after the rise is a
head.

4.4 Cluster obligations
-----------------------

A cluster connected to local port r must meet the obligations listed in the
following table.

===  ==============================================================================
No.  Obligation
===  ==============================================================================
1    Drive ``loc<r>_in_ready`` low while its port logic is in reset, for at least 4
     cycles, and ignore credits and flits during its own reset.
2    While ``loc<r>_out_ready`` is low, zero its credits toward the fabric, ignore
     credit pulses and drop arriving flits.
3    When ``loc<r>_out_ready`` falls, discard the rest of every half-sent packet and
     terminate every half-received one.
4    Send a head as the first flit on each VC after ``loc<r>_out_ready`` rises.
5    Send flits only against credits, and keep to the flit rules of section 3.1.
6    At its own ready rise, have an empty buffer, advertise one credit per buffer
     entry (at most 15 per VC), and then return one credit per freed entry.
7    After its ready rise, accept on each VC up to its depth of flits that
     arrive ahead of the credits it advertises (section 4.3).
8    Accept a packet whose tail has ``error`` set and ``data`` 0.
===  ==============================================================================

5. APB register block
=====================

5.1 Accesses
------------

The block is an APB3 slave on ``pclk``. A wait state is an access-phase cycle
with ``apb_pready`` low. The response to every kind of access is listed in the
following table.

==========================================  ===========  ===========  ======================================
Access                                      Wait states  pslverr      Effect
==========================================  ===========  ===========  ======================================
Read of ID, STATUS, SNAP_LO or SNAP_HI      0            0            returns the register
Read of COMMAND                             0            0            returns 0
Write of COMMAND, accepted                  4 to 6       0            command carried out once
Write of COMMAND, index above 47 with       0            1            none
op 0 to 2
Write of COMMAND while fabric_active is 0   0            1            none
Write of COMMAND, fabric reset while        until the    1            never carried out after the reset
waiting                                     abort
Write of ID, STATUS, SNAP_LO or SNAP_HI     0            1            none
Any access to offsets 0x014 to 0xFFF        0            1            none, read data 0
==========================================  ===========  ===========  ======================================

An accepted COMMAND write raises a request into the ``clk`` domain and
completes when the synchronized acknowledge returns. It has 4 wait states, one
more when the acknowledge's synchronizer resolves late, and one more again
when the previous command's acknowledge has not yet been seen low. A testbench
must accept 4 to 6.

5.2 Register map
----------------

The registers are listed in the following table. ``paddr[1:0]`` is ignored.

======  ==========  ======  ==================================================================
Offset  Name        Access  Content
======  ==========  ======  ==================================================================
0x000   ID          RO      32'h434E_4F43
0x004   STATUS      RO      bit 0 fabric_active, bit 1 count_heads, other bits 0
0x008   COMMAND     WO      [1:0] op, [13:8] counter index, [16] mode, other bits ignored
0x00C   SNAP_LO     RO      snapshot bits 31:0
0x010   SNAP_HI     RO      [15:0] snapshot bits 47:32, other bits 0
======  ==========  ======  ==================================================================

fabric_active is 1 while the ``clk`` domain is out of reset, seen through a
two-flop synchronizer. count_heads is the count mode as the ``clk`` domain
holds it, seen through a two-flop synchronizer. It is the mode last set once
that command has completed, and 0 after a fabric reset. An APB reset alone
leaves it unchanged. The COMMAND
operations are listed in the following table.

==  ==================  ===========================================================
op  Name                Effect in the ``clk`` cycle T in which it is carried out
==  ==================  ===========================================================
0   snapshot            SNAP holds counter [13:8] as it was at the start of T
1   clear               counter [13:8] restarts from 0 at T
2   snapshot and clear  both of the above in the same cycle T
3   set mode            every counter counts heads from T + 1 when [16] is 1, and
                        flits when it is 0, values unchanged, index ignored
==  ==================  ===========================================================

A flit counted in T still counts after a clear in T, so the counter holds 1
after T, and snapshot and clear together lose nothing. The snapshot holds all
48 bits of one ``clk`` cycle and keeps them until the next snapshot or an APB
reset, so reading SNAP_LO and SNAP_HI in either order gives a coherent value.
SNAP_LO and SNAP_HI read 0 after an APB reset.

5.3 Counter indices
-------------------

Counter 5r + p (0 to 39) counts flits leaving tile r on physical port p, where
p 0 to 3 are ``ring0`` to ``ring3`` and p 4 is the local output. Counter
40 + r counts flits entering tile r from its local-port unit, closing tails
included. A flit on the counted channel in cycle c is in the counter's value
from cycle c + 3 on. Counters reset to 0 with the fabric domain and wrap at
2^48.

6. Resets seen at the ports
===========================

The effect of each reset alone and each reset's minimum length are given in
the Chartreuse-NOC specification, section 7.3. At the ports they show as
follows:

* During the fabric reset every ``loc<r>_out_ready`` is 0, no credit is sent
  and every flit from a cluster is dropped. After it, ready rises and the
  credits of every local FIFO are advertised as in section 4.2. A flit sent in
  the first cycle in which the cluster holds a credit is accepted.
* During the APB reset ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0.
  The block leaves reset two ``pclk`` cycles after ``presetn`` rises. An access
  whose setup phase falls in those two cycles is taken in its access phase
  instead. It is held with ``apb_pready`` low until the block is out of reset,
  and then completes as in section 5.1. An access in the first ``pclk`` cycle
  after ``presetn`` rises therefore waits and completes.
* STATUS.fabric_active rises two to three ``pclk`` cycles after the fabric
  domain leaves reset. A COMMAND write before that ends with pslverr.
* During a cluster reset the fabric's other local ports and the APB block are
  not disturbed.

7. Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is listed
in the following table. Where the outcome depends on an order that the design
leaves free, the table says so, and a testbench must accept either.

=====================================================  ==========================================================
Case                                                   Outcome
=====================================================  ==========================================================
Two heads request one output VC in one cycle           the round-robin arbiter of that VC grants one, order free.
                                                       A losing adaptive head requests its escape VC in the next
                                                       cycle, and a losing escape head repeats its request.
A tail releases an output VC in the cycle a head       the release takes effect from the next cycle, so the head
requests it                                            finds the VC held and falls back or repeats.
Two inputs win VC allocation for one output in one     switch allocation grants one per cycle, round-robin,
cycle                                                  order free. A non-speculative request wins over a
                                                       speculative one.
A credit arrives in the cycle a grant takes one        both count, the counter is old value - 1 + 1.
Two Y-tie heads in one cycle                           both read the same toggle, which flips once in a cycle in
                                                       which any Y-tie request is granted.
Snapshot and clear of one counter in the cycle a       the snapshot excludes the flit, the counter holds 1
flit is counted                                        afterwards.
Set mode in the cycle a flit is counted                the flit is counted in the old mode.
COMMAND write while the previous handshake closes      the new request waits for the acknowledge to fall, which
                                                       adds wait states (section 5.1).
COMMAND write while the fabric is in reset             pslverr and no effect.
Fabric reset while a COMMAND waits                     either the acknowledge is seen first and the access
                                                       completes normally, or the loss of fabric_active is seen
                                                       first and it ends with pslverr, order free. The counters
                                                       are reset in both cases.
APB reset while a COMMAND waits                        the command is carried out at most once. The access does
                                                       not complete, and its result is lost.
Cluster ready falls in the cycle a flit arrives        the registered ready of the flit's own cycle decides. A
                                                       flit on the pins in the last cycle with ready high is
                                                       forwarded, one in the first cycle with ready low dropped.
Cluster ready falls while a close is already pending   the pending close is sent once. No second tail is
                                                       inserted for the same packet.
Cluster ready rises while a close is pending           no credit reaches the cluster until every pending close
                                                       has been sent, so the cluster cannot send in that time.
Tile credit and cluster ready rise in one cycle        the entry is advertised once, within the re-advertisement.
Flit for a cluster whose ready is low                  dropped, its credit returned to the tile in the next cycle.
Fabric reset mid-packet on a local port                the cluster discards and terminates its half-transferred
                                                       packets (section 4.4). Headless flits that reach the unit
                                                       afterwards are dropped.
=====================================================  ==========================================================
