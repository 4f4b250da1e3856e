=========================
Chartreuse-NOC interface
=========================

1. Router tile ports
====================

1.1 Port list
-------------

The ports of ``cnoc_tile`` are listed in the following table, in the order of
the module header. For k = 0 to 3 the ring port groups repeat with the prefix
``ring<k>``. Every flit, credit and congestion input goes straight into an
input register of the tile, and every such output comes straight from a
register. The reset column gives the value of an output from cycle c + 2
when ``rst_n`` is first low in cycle c (section 1.2). A dash marks an output
that is not reset and is valid only while the ``valid`` of its channel is 1.

===========================  ===  ====  ======  =====  ==================================================
Port                         Dir  Bits  Clock   Reset  Function
===========================  ===  ====  ======  =====  ==================================================
``clk``                      in   1                    fabric clock
``rst_n``                    in   1     clk            synchronous reset, active low, from the top's
                                                       fan-out register
``scan_en``                  in   1     static         scan shift enable, also the clock gates' test enable
``test_mode``                in   1     static         test mode, holds the internal reset released
``scan_in``                  in   4     clk            scan chain inputs, unused in the RTL
``scan_out``                 out  4     clk     0      scan chain outputs, 0 in the RTL, stitched by the
                                                       layout flow
``node_x``                   in   2     static         strap, router x coordinate
``node_y``                   in   1     static         strap, router y coordinate
``ring0_dir`` to             in   2     static         strap, logical role of each ring port (0 X+, 1 X-,
``ring3_dir``                                          2 Y+, 3 Y-), four different codes
``ring<k>_in_valid``         in   1     clk            arriving flit present
``ring<k>_in_vc``            in   2     clk            arriving flit VC
``ring<k>_in_head``          in   1     clk            arriving flit is a head
``ring<k>_in_tail``          in   1     clk            arriving flit is a tail
``ring<k>_in_error``         in   1     clk            arriving tail closes a cut packet
``ring<k>_in_dest``          in   3     clk            destination router
``ring<k>_in_data``          in   128   clk            payload
``ring<k>_in_cong``          in   8     clk            neighbour's congestion figure, every cycle
``ring<k>_in_credit``        out  3     clk     0      credit to the neighbour, one bit per VC
``ring<k>_out_valid``        out  1     clk     0      leaving flit present
``ring<k>_out_vc``           out  2     clk     \-     leaving flit VC
``ring<k>_out_head``         out  1     clk     \-     leaving flit is a head
``ring<k>_out_tail``         out  1     clk     \-     leaving flit is a tail
``ring<k>_out_error``        out  1     clk     \-     leaving tail closes a cut packet
``ring<k>_out_dest``         out  3     clk     \-     destination router
``ring<k>_out_data``         out  128   clk     \-     payload
``ring<k>_out_cong``         out  8     clk     0      own congestion figure, every cycle
``ring<k>_out_credit``       in   3     clk            credit from the neighbour
``loc_in_valid`` to          in   137   clk            flit from the local-port unit, fields as on a ring
``loc_in_data``                                        channel without ``cong``
``loc_in_credit``            out  3     clk     0      credit to the local-port unit
``loc_out_valid``            out  1     clk     0      flit to the local-port unit present
``loc_out_vc`` to            out  136   clk     \-     fields of the flit to the local-port unit
``loc_out_data``
``loc_out_credit``           in   3     clk            credit from the local-port unit
===========================  ===  ====  ======  =====  ==================================================

1.2 Reset and straps
--------------------

The tile registers ``rst_n`` once and resets every control register
synchronously. With ``rst_n`` low at the pin in cycle c, the internal reset is
high in cycle c + 1, the registers take their reset values at the end of
c + 1, and the outputs show them from cycle c + 2. One cycle of ``rst_n`` low
is enough to reset the tile. When ``rst_n`` is first high again in cycle c,
the registers still reset at the end of c. A flit or credit on the input pins
in cycle c is dropped, and one in cycle c + 1 is taken.

The route table takes the straps in every cycle of the internal reset and
holds the values of its last cycle. The straps must therefore be stable in
that cycle, and a change while the tile is out of reset has no effect until
the next reset. While ``test_mode`` is 1 the internal reset stays low
whatever ``rst_n`` is.

2. Fabric top ports
===================

The ports of ``cnoc_fabric`` are listed in the following table, in the order
of the module header. The local port groups repeat for r = 0 to 7, the
cluster-to-fabric group before the fabric-to-cluster group. The reset column
gives the value while the domain of the port is in reset, and a dash marks an
output that is not reset and is valid only with its ``valid``.

===========================  ===  ====  =======  =====  =================================================
Port                         Dir  Bits  Clock    Reset  Function
===========================  ===  ====  =======  =====  =================================================
``clk``                      in   1                     fabric clock
``rst_n``                    in   1     async           fabric reset, active low
``pclk``                     in   1                     APB clock, asynchronous to ``clk``
``presetn``                  in   1     async           APB reset, active low
``scan_en``                  in   1     static          scan shift enable
``test_mode``                in   1     static          test mode, holds both resets released
``scan_in``                  in   37    clk,            scan chain inputs, chain 36 on ``pclk``
                                        pclk            (Chartreuse-NOC integration notes, section 4)
``scan_out``                 out  37    clk,     0      scan chain outputs, 0 in the RTL
                                        pclk
``loc<r>_in_valid`` to       in   137   clk             flit from cluster r, fields as in section 3.1
``loc<r>_in_data``
``loc<r>_in_ready``          in   1     clk             cluster r's port logic is out of reset
``loc<r>_in_credit``         out  3     clk      0      credit to cluster r, one bit per VC
``loc<r>_out_valid``         out  1     clk      0      flit to cluster r present
``loc<r>_out_vc`` to         out  8     clk      0      control fields of the flit to cluster r
``loc<r>_out_dest``
``loc<r>_out_data``          out  128   clk      \-     payload of the flit to cluster r
``loc<r>_out_ready``         out  1     clk      0      the fabric's port logic for cluster r is out of
                                                        reset
``loc<r>_out_credit``        in   3     clk             credit from cluster r
``apb_paddr``                in   12    pclk            byte address
``apb_psel``                 in   1     pclk            select
``apb_penable``              in   1     pclk            access phase
``apb_pwrite``               in   1     pclk            write
``apb_pwdata``               in   32    pclk            write data
``apb_prdata``               out  32    pclk     0      read data
``apb_pready``               out  1     pclk     0      transfer complete
``apb_pslverr``              out  1     pclk     0      transfer error
===========================  ===  ====  =======  =====  =================================================

Every local-port input passes a register of the local-port unit at the
outline and every local-port output comes from one. The local ports have
300 ps input and output delay against the mean clock arrival at those
registers, and the APB ports 4.5 ns of the ``pclk`` period. The APB outputs
are gated by the APB block's reset, so they are 0 from the moment
``presetn`` falls.

3. Channels
===========

3.1 Flits
---------

The channel fields and their meaning are given in the Chartreuse-NOC
specification, section 2.1. A sender must keep to the following rules:

* A flit is sent only against a credit of its VC.
* ``vc`` is 0, 1 or 2.
* A packet is 1 to 4 flits with ``head`` on the first and ``tail`` on the last.
* Flits of different packets never interleave within one VC.
* ``dest`` is the same on every flit of a packet.
* ``error`` is set only on a tail that the fabric inserted.

The tile checks none of these rules in hardware. It writes no buffer for a
flit on VC 3, routes a packet on the ``dest`` of its head and carries the
other fields unchanged. A flit sent without a credit overwrites a buffer
entry. The local-port unit drops a cluster's flit on VC 3, and a flit other
than a head on a VC that has no open packet (section 4.2). It passes
``error`` from the cluster unchanged. On the ring channels the fabric keeps
to the routing rules of the Chartreuse-NOC specification, section 3. A packet
from a local port may use any VC, and its escape class starts at 0.

3.2 Timing at the tile pins
---------------------------

The cycle counts at the tile pins are listed in the following table.

==================================================  ==============================================
Event                                               Seen at the pins
==================================================  ==============================================
Flit on an input in cycle t, zero load              on the output pins in cycle t + 4
Flit granted in cycle g                             one pulse on its input's ``credit`` in g + 1
Flit on an input in cycle t, zero load              its credit pulse in cycle t + 3
Credit pulse on a ``credit`` input in cycle c       usable by the allocation of cycle c + 1
``ring<k>_out_cong``                                a new figure every cycle from the first cycle
                                                    after reset
==================================================  ==============================================

The congestion figure, its fold and the cycles from a change at
``ring<k>_in_cong`` to a changed route choice are given in the
Chartreuse-NOC specification, section 5.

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

Each side drives a ready level. ``loc<r>_out_ready`` comes from a register
of the unit and is 1 while the unit is out of reset. It falls at the second
``clk`` edge after ``rst_n`` falls at the fabric pin, and rises at the fourth
edge after ``rst_n`` rises, or the fifth when the reset synchronizer resolves
late. ``loc<r>_in_ready`` is 1 while cluster r's port logic is out of reset.
The unit registers it together with the flit and credit pins of the same
cycle, so the ready of a cycle decides for the flit and the credits of that
cycle.

The unit samples its pins at the edge at which ``loc<r>_out_ready`` rises. A
flit or credit that a cluster puts on the pins in the last cycle in which
``loc<r>_out_ready`` is 0 is therefore taken, and one in any earlier cycle of
the reset is dropped. A cluster that keeps obligations 2 and 5 of section 4.4
sends nothing in that cycle, because it holds no credit. At the fall, flits
and credits on the pins in the last cycle in which ``loc<r>_out_ready`` is 1
are dropped with everything in flight.

The stale window is 2 cycles for every local port, covering the unit's input
and output registers. When ``loc<r>_in_ready`` falls in cycle c, one more
flit and credits can still reach the cluster's pins in cycle c + 1, and none
from cycle c + 2. A cluster must keep ``loc<r>_in_ready`` low for at least 4
cycles. The fabric's ready stays low for at least the fabric reset, which is
far longer.

4.2 Cluster to fabric
---------------------

A flit on the ``loc<r>_in`` pins in cycle t reaches the tile's local input
pins in cycle t + 1, or t + 2 on a route with a second stage (Chartreuse-NOC
specification, section 9.4). A credit from the tile reaches
``loc<r>_in_credit`` one cycle after it leaves the tile, or two cycles with a
second stage.

The unit sends credits to the cluster only while ``loc<r>_out_ready`` is high,
the registered cluster ready is high and no close is pending. After reset, and
after every rise of the cluster's ready, it sends one credit pulse per VC and
cycle until it has advertised every free entry of the tile's local FIFO
(FIFO_DEPTH per VC after reset), and then one pulse for each entry that
frees. After the fabric reset the first pulses are on ``loc<r>_in_credit`` in
the cycle after ``loc<r>_out_ready`` rises, when ``loc<r>_in_ready`` was high
in the cycle before the rise. After a rise of ``loc<r>_in_ready`` in cycle c
they are on the pins from cycle c + 2. Credits that were advertised before the cluster's ready fell and not used count as
free again, so a cluster that resets on an idle port receives exactly
FIFO_DEPTH pulses per VC. A flit that arrives while the registered cluster
ready is low is dropped. A flit other than a head on a VC that has no open
packet is dropped, and when the cluster held a credit for it, its entry is
advertised again.

When the cluster's ready falls while a packet on VC v is open, the unit closes
it with one inserted flit on VC v with ``head`` 0, ``tail`` 1, ``error`` 1, the
packet's ``dest`` and ``data`` 0. The inserted flit needs a free entry of the
tile's local FIFO. The next entry that frees on VC v is reserved for it, and no
credit goes to the cluster while any close is pending. At most one flit is
inserted per cycle, VC 0 first, and never in a cycle in which a flit from the
cluster is forwarded. The destination cluster receives the closed packet with
the error tail.

4.3 Fabric to cluster
---------------------

A flit on the tile's local output pins in cycle t is on the ``loc<r>_out``
pins in cycle t + 1, or t + 2 with a second stage. A credit pulse on
``loc<r>_out_credit`` in cycle c reaches the tile's local credit input in cycle
c + 2, or c + 3 with a second stage.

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
The rest of a packet whose earlier flits were dropped, or that was cut by a
ready fall, is dropped even after the ready rises, with its credit returned
to the tile in the next cycle, so the first flit the cluster receives on each
VC after the rise is a head.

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
     entry, the same depth after every reset (at most 15 per VC), and then
     return one credit per freed entry.
7    After its ready rise, accept on each VC up to its depth of flits that
     arrive ahead of the credits it advertises (section 4.3).
8    Accept a packet whose tail has ``error`` set and ``data`` 0.
===  ==============================================================================

The unit swallows a cluster's first credits up to the number the tile still
held (section 4.3), so a cluster that came back from a reset with fewer entries
than before would be overfilled.

5. APB register block
=====================

5.1 Accesses
------------

The block is an APB3 slave on ``pclk``. It decodes an access at the end of
its setup phase, from ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` as they
are then. A wait state is an access-phase cycle with ``apb_pready`` low, and
``apb_pslverr`` and ``apb_prdata`` are valid in the cycle in which
``apb_pready`` is 1. A write returns ``apb_prdata`` 0. The response to every
kind of access is listed in the following table.

==========================================  ===========  ===========  ======================================
Access                                      Wait states  pslverr      Effect
==========================================  ===========  ===========  ======================================
Read of ID, STATUS, SNAP_LO or SNAP_HI      0            0            returns the register
Read of COMMAND                             0            0            returns 0
Write of COMMAND, accepted                  4 to 6       0            command carried out once
Write of COMMAND, index above 47 with       0            1            none
op 0 to 2
Write of COMMAND while                      0            1            none
STATUS.fabric_active reads 0
Write of COMMAND, fabric reset while        until the    0 or 1       carried out before the reset or not
waiting                                     outcome                   at all (section 7.1)
Write of ID, STATUS, SNAP_LO or SNAP_HI     0            1            none
Any access to offsets 0x014 to 0xFFF        0            1            none, read data 0
==========================================  ===========  ===========  ======================================

An accepted COMMAND write raises a request into the ``clk`` domain at the end
of its first access-phase cycle, when the previous command's acknowledge is
seen low, and completes two ``pclk`` cycles after the synchronized
acknowledge rises. The acknowledge rises at the sixth ``clk`` edge after the
request, or the seventh when the request's synchronizer resolves late, so
with ``clk`` at 1.35 GHz the write has exactly 4 wait states. It has one
more when the acknowledge reaches its synchronizer too late for the next
``pclk`` edge, as with a slower ``clk``, and one more again when the previous
command's acknowledge has not yet been seen low. A testbench must accept 4
to 6. The first access after an APB reset can have one or two more (section
6).

5.2 Register map
----------------

The registers are listed in the following table with their values after
the reset named. ``paddr[1:0]`` is ignored, and every register is 32 bits
wide.

======  ==========  ======  ==============  ==========================================================
Offset  Name        Access  Reset           Content
======  ==========  ======  ==============  ==========================================================
0x000   ID          RO      32'h434E_4F43   identification, constant
0x004   STATUS      RO      0 in rst_n      bit 0 fabric_active, bit 1 count_heads, other bits 0
0x008   COMMAND     WO      none            [1:0] op, [13:8] counter index, [16] mode, other bits
                                            ignored. Reads 0.
0x00C   SNAP_LO     RO      0 in presetn    snapshot bits 31:0
0x010   SNAP_HI     RO      0 in presetn    [15:0] snapshot bits 47:32, other bits 0
======  ==========  ======  ==============  ==========================================================

fabric_active is 1 while the ``clk`` domain is out of reset, seen through a
two-flop synchronizer. count_heads is the count mode as the ``clk`` domain
holds it, seen through a two-flop synchronizer. It is the mode last set once
that command has completed, and 0 after a fabric reset. An APB reset alone
leaves both bits unchanged, because their synchronizers are not reset. SNAP_LO
and SNAP_HI are 0 after an APB reset, and only a snapshot (op 0 or 2) that
completes without error loads them. The COMMAND operations are listed in the
following table.

==  ==================  ===========================================================
op  Name                Effect in the ``clk`` cycle T in which it is carried out
==  ==================  ===========================================================
0   snapshot            SNAP holds counter [13:8] as it was at the start of T
1   clear               counter [13:8] restarts from 0 at T, SNAP unchanged
2   snapshot and clear  both of the above in the same cycle T
3   set mode            every counter counts heads from T + 1 when [16] is 1, and
                        flits when it is 0, values and SNAP unchanged, index
                        ignored
==  ==================  ===========================================================

A flit counted in T still counts after a clear in T, so the counter holds 1
after T, and snapshot and clear together lose nothing. The snapshot holds all
48 bits of one ``clk`` cycle and keeps them until the next snapshot or an APB
reset, so reading SNAP_LO and SNAP_HI in either order gives a coherent value
as long as no snapshot completes between the two reads.

The cycle T ends at the fourth ``clk`` edge after the ``pclk`` edge at which
the request rises, or the fifth when the request's synchronizer resolves
late. The acknowledge rises at the end of T + 2.

5.3 Counter indices
-------------------

Counter 5r + p (0 to 39) counts flits leaving tile r on physical port p, where
p 0 to 3 are ``ring0`` to ``ring3`` and p 4 is the local output. Counter
40 + r counts flits entering tile r from its local-port unit, closing tails
included. Both are taken at the tile's pins. A flit on the counted channel in
cycle c is counted in cycle c + 2 and is in the counter's value from cycle
c + 3 on. In head mode only flits with ``head`` set count, so an inserted
closing tail is not counted. Counters reset to 0 with the fabric domain and
wrap at 2^48.

6. Resets seen at the ports
===========================

The effect of each reset alone and each reset's minimum length are given in
the Chartreuse-NOC specification, section 7.3. At the ports they show as
follows:

* During the fabric reset every ``loc<r>_out_ready`` is 0, no credit is sent
  and every flit from a cluster is dropped, with the exception of the last
  cycle given in section 4.1. After it, ready rises and the credits of every
  local FIFO are advertised as in section 4.2. A flit sent in the first
  cycle in which the cluster holds a credit is accepted.
* During the APB reset ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
  0. The block is held in reset up to and including the second ``pclk`` edge
  after ``presetn`` rises, or the third when the reset synchronizer resolves
  late, and takes accesses from the next edge. An access whose setup phase
  ends at the first or second edge is taken at the third, in its access
  phase, and has two or one more wait states than section 5.1 gives. An
  access whose setup phase starts at the first ``pclk`` edge after
  ``presetn`` rises therefore has one more wait state and completes.
* The ``clk`` domain's fabric_active flag falls at the second ``clk`` edge
  after ``rst_n`` falls and rises at the fourth edge after ``rst_n`` rises.
  STATUS.fabric_active follows it at the second ``pclk`` edge after the
  change, or the third when its synchronizer resolves late. A COMMAND write
  while it reads 0 ends with pslverr.
* During a cluster reset the fabric's other local ports and the APB block are
  not disturbed.

7. Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is listed
in the following tables. Where the outcome depends on an order that the
design leaves free, the table says so, and a testbench must accept either.

7.1 Registers and counters
--------------------------

The cases at the APB block and the flit counters are listed in the following
table.

=====================================================  ==========================================================
Case                                                   Outcome
=====================================================  ==========================================================
A read or write while a COMMAND write waits            cannot occur. APB3 carries one transfer at a time and the
                                                       COMMAND write holds the bus with ``apb_pready`` low
                                                       until its command is done, so no access reaches the
                                                       block during a snapshot.
Read of SNAP_LO or SNAP_HI in the setup phase right    returns the new snapshot in 0 wait states. SNAP is loaded
after a snapshot COMMAND                               in the cycle in which the command's ``apb_pready`` rises.
Snapshot between a read of SNAP_LO and one of SNAP_HI  the second read returns its half of the new snapshot, so
                                                       the pair is not coherent.
Two reads or non-command writes back to back           each has 0 wait states and is decoded at the end of its
                                                       own setup phase.
Two COMMAND writes back to back                        the second request rises only once the first
                                                       acknowledge is seen low. Each write has 4 to 6 wait
                                                       states, and the second command is carried out in a later
                                                       ``clk`` cycle than the first.
Snapshot request while a snapshot is in progress       cannot reach the fabric before the first completes,
                                                       because the second COMMAND write waits on the bus. The
                                                       ``clk`` side carries out one command per request.
Clear in the cycle T in which the counter counts a     the counter holds 1 after T.
flit
Snapshot in the cycle T in which the counter counts a  SNAP excludes the flit, which is in the counter from
flit                                                   T + 1.
Snapshot and clear of one counter in the cycle a       SNAP excludes the flit, and the counter holds 1
flit is counted                                        afterwards, so no flit is lost or counted twice.
Set mode in the cycle T in which a flit is counted     the flit is counted in the old mode, and the new mode
                                                       applies from T + 1. No counter value changes.
Clear or set mode after a snapshot                     SNAP keeps the last snapshot. After an APB reset it stays
                                                       0 until a snapshot completes.
Clear or set mode while traffic flows                  takes effect in the one cycle T as above. Traffic is not
                                                       affected. The count mode and the clears are the only
                                                       settings that the registers hold, and the straps take
                                                       effect only in a reset (section 1.2).
COMMAND write while STATUS.fabric_active reads 0       pslverr in 0 wait states and no effect. This includes the
                                                       two to three ``pclk`` cycles after the fabric leaves
                                                       reset.
Fabric reset while a COMMAND waits                     either the acknowledge is seen first and the access
                                                       completes without error, or the loss of fabric_active is
                                                       seen first and it ends with pslverr, order free. A
                                                       snapshot that completes holds the counter as it was
                                                       before the reset. A command whose cycle T had not come
                                                       is never carried out after the reset. The counters are
                                                       reset in both cases.
APB reset while a COMMAND waits, with the access       the command is carried out once when its request had
ended by ``presetn``                                   risen (section 5.1) before the reset, once or not at all
                                                       when the request rises in the edge that the reset
                                                       reaches, and not at all otherwise. It is always the
                                                       command written. The result is lost and SNAP reads 0.
APB reset while a COMMAND waits, with ``apb_psel``     the block takes the access again in its access phase when
and ``apb_penable`` held through the reset             it leaves reset, so a command already carried out is
                                                       carried out a second time, and the access then completes.
Fabric reset and APB reset together                    order free. Each domain leaves reset as it would alone,
                                                       and COMMAND writes are refused until fabric_active reads
                                                       1.
=====================================================  ==========================================================

7.2 Local ports
---------------

The cases at a local port are listed in the following table.

=====================================================  ==========================================================
Case                                                   Outcome
=====================================================  ==========================================================
Fabric reset ends while a cluster waits to send        the cluster gets its first credits in the cycle after
                                                       ``loc<r>_out_ready`` rises, and a flit that it sends
                                                       against one of them is accepted.
Flit on the pins in the last cycle in which            taken, because the unit samples its pins at the edge at
``loc<r>_out_ready`` is 0                              which it leaves reset. A compliant cluster holds no
                                                       credit then and sends nothing.
Fabric reset starts while a flit is on the pins        the flit is dropped with everything in flight. The unit
                                                       inserts no closing tail, and the cluster discards and
                                                       terminates its half-transferred packets (section 4.4).
Cluster ready falls in the cycle a flit arrives        the registered ready of the flit's own cycle decides. A
                                                       flit on the pins in the last cycle with ready high is
                                                       forwarded, one in the first cycle with ready low dropped.
Cluster ready falls while a close is already pending   the pending close is sent once. No second tail is
                                                       inserted for the same packet.
Cluster ready rises while a close is pending           no credit reaches the cluster until every pending close
                                                       has been sent, so the cluster cannot send in that time.
Tile credit and cluster ready rise in one cycle        the entry is advertised once, within the re-advertisement.
Flit for a cluster whose ready is low                  dropped, its credit returned to the tile in the next cycle.
Headless flit after a fabric reset or a ready rise     dropped by the unit. Its entry is advertised again when
                                                       the cluster held a credit for it.
=====================================================  ==========================================================

7.3 Router tile
---------------

The cases inside a tile are listed in the following table.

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
=====================================================  ==========================================================
