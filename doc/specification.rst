=============================
Chartreuse-NOC specification
=============================

1. Design
=========

Chartreuse-NOC is one on-die fabric of eight router tiles wired as a 4x2 folded
torus, in ASAP7 at 1.35 GHz. The router tile is one hardened partition placed
eight times. The fabric top holds the tiles, the link stations, the local-port
units, the flit counters and the APB register block. Every router has four
torus ports and one local port to its compute cluster, each a pair of one-way
channels carrying 128-bit flits with credit flow control on three virtual
channels.

1.1 Levels and names
--------------------

The two levels are listed in the following table with their planned size
and the count of the latest run of each.

=======================  ===============  =================  ====================================  ==========
Level                    Module           Planned            Latest count                          Cell limit
=======================  ===============  =================  ====================================  ==========
Router tile (8 copies)   ``cnoc_tile``    about 40,000       40,753 placed (tile run 06)           80,000
Fabric top               ``cnoc_fabric``  about 25,000 own   27,081 synthesized (fabric run 05)    50,000
=======================  ===============  =================  ====================================  ==========

The tiles are ``u_tile0`` to ``u_tile7``. Router r sits at torus position
x = r mod 4, y = r div 4, so r = 4y + x.

1.2 Sizing parameter
--------------------

``FIFO_DEPTH`` is the number of flit entries per virtual channel. It is a
localparam of the shared package, legal from 2 to 5, and is never overridden
at an instance. It is 4 or 5, whichever the first synthesis puts nearer 40,000
tile instances, because section 4.3 shows that smaller depths cannot fill the
8- and 10-cycle credit loops. If neither value comes near, the size estimate
is corrected and the tile is neither padded nor cut. The first synthesis
(tile run 01) gave 25,520 cells at depth 4 and 29,483 at depth 5, before
scan, buffering and taps. ``FIFO_DEPTH`` is therefore 5.
The routed tile at depth 5 has 40,753 placed instances (tile run 06).

2. Channel and flit
===================

2.1 Channel fields
------------------

A channel carries at most one flit per cycle with the fields below. Ring
channels add the congestion figure, which is sent every cycle whatever
``valid`` is.

============  =====  ==============================================================
Field         Bits   Meaning
============  =====  ==============================================================
``valid``     1      a flit is present in this cycle
``vc``        2      virtual channel, 0 or 1 (escape) or 2 (adaptive), 3 is illegal
``head``      1      first flit of a packet
``tail``      1      last flit of a packet, a 1-flit packet has both set
``error``     1      set on a tail that the fabric inserted to close a cut packet
``dest``      3      destination router r, on every flit of the packet
``data``      128    payload
``cong``      8      ring channels only, bits 3:0 X figure, bits 7:4 Y figure
``credit``    3      reverse direction, bit v is one freed entry of VC v
============  =====  ==============================================================

The destination travels beside the data, so a power virus can complement
every data bit without disturbing routing. Packets are 1 to 4 flits long and
the logic does not depend on the length. Packets are never interleaved within
one VC, while different VCs interleave freely on a channel.

2.2 Wire counts
---------------

The floorplan budgets in section 9 use the following counts.

==============================================  ===================  =====
Connection                                      Count                Wires
==============================================  ===================  =====
Ring link, both directions                      2 x 145 + 2 x 3      296
Local port between its unit and the tile        2 x 137 + 2 x 3      280
Local port at the fabric pins, with ready       2 x 137 + 2 x 3 + 2  282
==============================================  ===================  =====

3. Routing
==========

3.1 Straps
----------

Each tile learns its position and the role of each ring port from straps,
which the top ties off from the site package. ``node_x[1:0]`` and ``node_y``
give the router coordinates. ``ring<k>_dir[1:0]`` gives the logical role of
ring port k with the encoding below, and the four ring ports of one tile
always carry four different codes.

====  ======
Code  Role
====  ======
0     X+
1     X-
2     Y+
3     Y-
====  ======

The physical port index p is 0 to 3 for ``ring0`` to ``ring3`` and 4 for the
local port.

3.2 Route table
---------------

While the tile is in reset it builds an 8-entry table from the straps, one
entry per destination d, and holds it afterwards. With
dx = (d.x - node_x) mod 4 and dy = 1 when d.y differs from node_y, the entry
holds the following:

* d equal to the router itself gives the local output only.
* The productive outputs are X+ for dx of 1 or 2, X- for dx of 3 or 2, and
  both Y+ and Y- for dy = 1.
* The escape output follows dimension order, X first. dx = 1 gives X+ and
  dx = 3 gives X-. The tie at dx = 2 goes to X+ when node_x is even and to X-
  when it is odd. With X-first routing only the source of an escape route, or
  the router where a packet falls back, can see this tie.
* dx = 0 with dy = 1 is a Y tie. The Y rings have two nodes, so a Y hop is the
  last hop and either port serves it. Route computation resolves the tie by a
  per-router toggle. It flips in every cycle in which a request whose Y port
  it chose is granted, which is an adaptive choice between Y+ and Y- at equal
  figures, at any dx, or the escape request of a Y tie. The toggle is 0 after
  reset, so the first Y tie goes to Y+.
* dx = 0 with dy = 0 gives the local output.

3.3 VC classes and dateline
---------------------------

VC 0 and VC 1 are the dateline escape channels and VC 2 is the adaptive
channel. The X dateline lies between x = 3 and x = 0, so an X hop crosses it
when it leaves x = 3 on X+ or x = 0 on X-.

The escape class of a packet at a router is 1 if it arrived on VC 1 from a
ring port and 0 otherwise. A packet from the local port therefore starts in
class 0 whatever its local VC. The escape VC it requests is 1 when its class
is 1 or when the requested X hop crosses the dateline, and 0 otherwise. Y hops
and ejection keep the class.

3.4 Route choice and escape fallback
------------------------------------

Route computation takes one cycle and reads the folded congestion registers
and the free-VC state of that cycle. For a head that arrived on VC 2 or from
the local port, it picks, among the productive outputs whose VC 2 is free, the
one with the least figure ``fold[p][dimension of p]``. Ties go to X before Y,
between the Y ports by the toggle of section 3.2, and between X+ and X- (only
at dx = 2) to X+ when node_x is even. If such an output exists, the head
requests that output on VC 2, and otherwise it requests its escape output on
its escape VC. A packet that arrived on VC 0 or VC 1 stays on escape VCs and
never requests VC 2.

For ejection, a head that arrived on VC 2 or from the local port requests the
local output on VC 2 when that VC is free, and otherwise the local output on
its class VC. A head that arrived on an escape VC ejects on its class VC and
never on VC 2.

A route request serves one allocation only. A head that loses VC allocation,
or whose requested VC stopped being free, requests its escape output on its
escape VC in the next cycle, and the packet then stays on escape VCs to its
destination. A losing escape request is repeated. For a Y tie the escape
output is the Y port that the toggle gave when the head was routed.

3.5 Free rule and allocation
----------------------------

Each output port keeps, per VC, a held flag and a credit count. An output VC
is free when no packet holds it and its credit count is at least 1. The
holding packet releases it when its tail wins switch allocation. The rule
applies to every VC.

The VC allocator has one round-robin arbiter per output VC over the input VCs
that request it. The switch allocator is separable, round-robin and input
first. Each input port picks one of its requesting VCs, either an active VC
with a credit on its output VC or a head that requests VC allocation in this
cycle and whose requested output VC has a credit, and each output port then
picks one input. Switch allocation runs in parallel with VC allocation, and a
switch grant to a head whose VC request fails is dropped, so that output idles
for the cycle. Non-speculative requests win over speculative ones at the
output stage. A granted flit takes one credit of its output VC in the grant
cycle. Every input and every output moves at most one flit per cycle.
The fabric gives no latency bound under load and no share of a congested
output to each source beyond the round robin of each arbiter.

4. Router pipeline
==================

4.1 Stages
----------

Cycle n of a flit is the cycle at whose end the registers of stage n are
written. The stages are listed in the following table.

=====  ===============================================  ===================================================
Cycle  Stage                                            Registers written at the end
=====  ===============================================  ===================================================
0      Input register                                   ``in_*`` flops beside the pins, credit in, cong in
1      Buffer write and route computation               FIFO entry, route request of the VC's head
2      VC allocation and speculative switch allocation  grant, crossbar select, credit register to upstream
3      Switch traversal                                 FIFO read, crossbar, output register beside the pins
=====  ===============================================  ===================================================

Route computation runs for the flit at the front of an input VC when it is a
head and the VC holds no output VC. A head written into an empty VC is routed
in the same cycle 1 straight from the input register. The credit for a flit
is written into the credit register in the cycle the flit is granted, because
its entry is read in the next cycle. A credit held in the credit-in register
in cycle c can be used by the allocation of cycle c.

The path from the fold registers and the free-VC state through route
computation into the request registers is the critical path of the tile.
Allocation in series with switch allocation would not fit the period at SS,
which is why switch allocation is speculative.

The FIFOs are flops written through one clock gate per entry. Clock gates,
synchronizers and any memory-like array sit behind wrapper modules, and the
tile contains no SRAM.

4.2 Latency
-----------

A flit on the input pins of a tile in cycle t leaves its output pins in cycle
t + 4 at zero load, heads and body flits alike. A hop over a direct link is
therefore 4 cycles from pin to pin, and a station adds 1.

The zero-load per-hop figure is the end-to-end latency between two local
ports less the source's loop-back latency, divided by the hops. For H hops it
is 4H cycles, plus one per station, plus one if the destination's local route
has a second stage, less one if the source's has. With the site table of
section 9.3 the worst pair is router 7 to router 6, one stretched hop into a
second-stage route, at 6 cycles per hop (derived). That equals the goal of at
most 6 and leaves no margin. The fabric bench's ``zero_load`` run measures
6.00 cycles per hop, worst from router 7 to router 6.

4.3 Credit loops and port fill
------------------------------

The credit round trip is the number of cycles from a grant to the next grant
that can use the same credit. It is 6 on a direct link, and each register
stage outside the tiles adds 2, one in each direction. Local loops assume a
cluster whose turnaround equals a router's. The local-port unit registers the
credits it returns to the tile's local output (section 6), so the egress loop
of a local port is one cycle longer than its ingress loop. The loops are
listed in the following table.

===========================================  ================  ============  ============
Port                                         Stages each way   Ingress loop  Egress loop
===========================================  ================  ============  ============
Ring, direct link                            0                 6             6
Ring, stretched link (station)               1                 8             8
Local, unit at the outline only              1                 8             9
Local, unit and second stage                 2                 10            11
===========================================  ================  ============  ============

A lone VC is limited by its credits to FIFO_DEPTH / loop of full rate. It is
also limited by its input VC, which routes the next head only after the tail
has left (section 4.1), so a stream of P-flit packets on one VC moves at most
P / (P + 1) flits per cycle. At depth 5 a lone VC of 4-flit packets therefore
moves min(5/6, 4/5) = 0.80 flit per cycle on a direct link and 5/8 = 0.625 on
a stretched one. The router bench's ``stream`` run measures 0.800 and 0.615
and passes at 98% of each bound. On the 8-cycle loop a packet takes 6.5
cycles instead of 6.4, because the hand-over cycle and the credit return do
not fully overlap. Credits bound a port with k usable VCs to
min(1, k x FIFO_DEPTH / loop) flits per cycle. The dateline leaves many X
channels with two usable VCs, for example VC 1 is never used on the X+ channel
that leaves x = 0. A local output uses VC 2 and the packet's class VC (section
3.4). VC 1 carries only packets that crossed the dateline, and these never
reach x = 1 or 2. The credit bounds in flits per cycle are listed in the
following table.

=============  ==========  ======  ======  =======
FIFO_DEPTH     Usable VCs  Loop 6  Loop 8  Loop 10
=============  ==========  ======  ======  =======
2              2           0.67    0.50    0.40
2              3           1.00    0.75    0.60
3              2           1.00    0.75    0.60
3              3           1.00    1.00    0.90
4              2           1.00    1.00    0.80
4              3           1.00    1.00    1.00
5              2           1.00    1.00    1.00
5              3           1.00    1.00    1.00
=============  ==========  ======  ======  =======

Ring links have loops of 6 or 8 and the 10-cycle loops are ingress local
ports with three usable VCs, so at depth 4 and 5 no port is bound by its
credits. The rules of sections 3.4 and 3.5 cost further cycles when several
VCs of one input compete for the two usable VCs of one output, because a head
that fell back waits for its escape VC and a speculative switch grant whose
VC request fails leaves the output idle. The rates measured at the local-port
pins on the fabric's RTL of commit ``93aa8e5``, with the destination cluster
at 15 entries per VC and each credit returned one cycle after its flit, are
listed in the following table.

==============================================  ==========  ============  ===============
Traffic                                         Source VCs  Packets       Flits per cycle
==============================================  ==========  ============  ===============
To the X neighbour over a stretched link        3           4 flits       0.941
Router 0 to its Y neighbour, router 4           3           4 flits       0.952
Router 0 to router 1 over a direct X link       3           1 flit        0.857
Router 0 to router 1 over a direct X link       2           1 flit        0.714
Each stretched link, 0 to 1, and 0 to 4         2           2 to 4 flits  1.000
Every direct X link                             3           4 flits       1.000
==============================================  ==========  ============  ===============

The stretched links are 2 to 3, 3 to 2, 3 to 0, 0 to 3, 6 to 7 and 7 to 6,
and each moves 0.941 on most runs, one idle cycle in 17. The two output VCs of
the link end their packets in consecutive cycles, and two heads of the local
input then both request VC 0. VC allocation grants one, and the input stage of
the switch allocator picks the other. The Y tie spreads the flow to router 4
over both Y links, and the destination's local output, fed by two inputs,
allocates below one flit per cycle.

On the egress loops of 9 and 11 cycles the tile's local output counts the
cluster's buffer instead of FIFO_DEPTH. A head that found VC 2 without a
credit waits on its class VC while VC 2 frees, so the two VCs of a local
output do not add up as the bound assumes. The rates of a local output whose
cluster returns each credit 3 cycles after the flit, a router's turnaround,
under loop-back traffic of 4-flit packets on three VCs, are listed in the
following table.

==================  =============  ==============
Cluster entries     Egress loop 9  Egress loop 11
==================  =============  ==============
4 per VC            0.667          0.545
5 per VC            1.000          0.825
6 per VC            1.000          1.000
==================  =============  ==============

Under loop-back traffic a cluster therefore takes one flit per cycle with 5
entries per VC at an egress loop of 9 and with 6 at 11. Fed by every other
cluster, a local output at x = 0 and 3 moves 0.97 to 0.98 flit per cycle with
those depths, and one at x = 1 and 2 moves 0.84 with them and reaches the 0.93
of a cluster of 15 entries with 7 entries per VC at an egress loop of 9 and
with 9 at 11. Each output moving one flit per cycle gives
5 x 128 bit x 1.35 GHz = 864 Gb/s per router. The router bench's ``peak``
run measures 864.0 Gb/s against the goal of at least 855 Gb/s.

4.4 Throughput under the power virus
------------------------------------

Under the power virus every local port sends 4-flit packets to the router two
X hops and one Y hop away, so each packet takes two X channels and one Y
channel. The channel bound is 1.0 flit per cycle per port, set by the X
channels, and the Y channels carry half of that. The fabric accepts about
0.6, and the cause lies in the routing rules of sections 3.3 and 3.4, not in
a fault of the router. The dateline and the escape tie rule give every X
channel exactly one usable escape VC for this pattern, and a packet that
falls back to escape stays on escape VCs to its destination. In the workload
run 63% of the X flit-hops travel on escape VCs, and 41% of the heads that
arrive on VC 2 at an X input fall back. Heads that wait for an escape VC block
the input FIFO behind them, so the upstream VCs wait for credits. The X
outputs are busy 61% of cycles and wait for credits in 27% of them. Deeper
FIFOs do not lift the figure much (0.62 to 0.66 at depth 10), because the
two usable VCs of an X channel already cover its credit loop.

The first measurement found one fault of the router. A returned credit became
usable one cycle after the credit-in register instead of in the same cycle
(section 4.1), so every credit loop was one cycle longer than section 4.3
states. With the fault corrected the accepted rates per port of the fabric
bench's ``workload`` run are listed in the following table.

==========================  =====  =====  =====  =====  =====  =====  =====  =====
Router                      0      1      2      3      4      5      6      7
==========================  =====  =====  =====  =====  =====  =====  =====  =====
With the late credit        0.595  0.587  0.595  0.594  0.592  0.596  0.595  0.581
Credit usable in its cycle  0.595  0.622  0.626  0.600  0.631  0.617  0.598  0.593
==========================  =====  =====  =====  =====  =====  =====  =====  =====

5. Congestion side-band
=======================

Each router counts the occupied entries of the input FIFOs of its two X ports
(all VCs) as own[X], and of its two Y ports as own[Y], and quantizes them to
q = min(15, own >> 1). The input register holds ``ring<k>_in_cong``, and each
ring port keeps one fold register per dimension, updated every cycle as
fold = (fold + report + r) >> 1, where r is 1 when the report exceeds the
fold and 0 otherwise. The newest report thus weighs 1/2, the one before 1/4,
and so on, and the half is rounded toward the report so that the fold reaches
both 0 and 15. The figure sent on all four ring outputs, registered and every
cycle, is
send[d] = (q[d] + ((fold[0][d] + fold[1][d] + fold[2][d] + fold[3][d]) >> 2) + 1) >> 1,
so each report carries the sender's own folded view and regional congestion
spreads. With a constant +1 in the fold an idle fabric would settle at a
figure of 1 everywhere instead of 0.

A step on ``ring<k>_in_cong`` at the tile pins in cycle t is in the input
register at the end of t and in the fold register at the end of t + 1. Every
route request written from the end of cycle t + 2 on can reflect it, and one
written at the end of t + 3 must. Across the fabric the chain is send
register, optional station, input register, fold register and request
register, at most 5 cycles from a neighbour's send register (derived). The
goal ``congestion_react_cycles`` is at most 6, and the router bench's
``sideband`` run measures 2 cycles from the pin change to the first head
whose choice follows it.

6. Local port
=============

A local-port unit at the outline sits between each cluster and its tile. It
registers every pin input (flit, ready, credit), every pin output and the
credits it returns to the tile. The returned credit of a flit dropped for a
cluster in reset depends on that flit, and without the register it would run
from the tile's output pins back to its credit input in one cycle. Routes
that pass through a channel or over another tile add a second register stage
between the unit and the tile (section 9.4). The unit keeps, per VC, the free
entries of the tile's local FIFO that it has not yet advertised to the
cluster, starting at FIFO_DEPTH after reset, because the tile never sends
initial credits on its local port.

Each side drives a ready level that is low while its port logic is in reset.
While the partner's ready is low a side zeroes its credits toward the partner,
ignores credit pulses and drops arriving flits. When the partner's ready rises
each side sends one credit per free entry, one per cycle and VC, and the rest
as entries drain. When a cluster's ready falls the unit closes every open
packet from that cluster with an inserted tail that has ``error`` set, and
drops the rest of every packet for that cluster, returning its credits to the
tile, so the network keeps draining.

The unit also counts the credits it has advertised to the cluster and that
the cluster has not yet used. When the cluster's ready falls, these are
added back to the free entries, because credits on the wire and in the
cluster are lost with its reset. A flit for the cluster that is dropped
after its ready has risen, because its packet was cut, returns its credit
to the tile at once, as one dropped while ready is low does. On the egress
side a cluster starts with an empty buffer and advertises its whole depth
after each ready rise, and the unit swallows as many of those credits as the
tile still held toward the cluster, so the tile ends with exactly the
cluster's depth.

The stale window of a port is the number of cycles in which flits and credits
can still be in flight through its outline registers. It is 2 cycles for every
local port, since the second stage lies behind the unit, and a cluster must
keep its ready low for at least 4 cycles. The full rules, the closing of
packets and the cluster's obligations are given in the Chartreuse-NOC
interface, section 4.

7. Clocks, resets and modes
===========================

7.1 Clocks and modes
--------------------

The clocks are listed in the following table.

========  ============================  ==================  ==============================
Clock     Mode ``func``                 Mode ``shift``      Relation
========  ============================  ==================  ==============================
``clk``   1.35 GHz (740.7 ps)           100 MHz             fabric clock, all tiles and top
``pclk``  100 MHz                       100 MHz             asynchronous to ``clk``
========  ============================  ==================  ==============================

In mode ``func`` ``clk`` may also run slower. ``rst_n`` must then stay low for
the longer of 32 ns and 44 ``clk`` cycles, and the wait states of the
Chartreuse-NOC interface, section 5.1, hold at 1.35 GHz only.

Mode ``func`` holds ``scan_en`` = 0 and ``test_mode`` = 0, and mode ``shift``
holds both at 1. Clock gates take ``scan_en`` as their test enable, so every
gated clock runs during shift.

7.2 Reset structure
-------------------

``rst_n`` resets the fabric domain and ``presetn`` the APB domain. Both are
active low and asynchronous at the fabric pins. Each passes a reset
synchronizer with asynchronous assertion and synchronous release, whose
output is held inactive while ``test_mode`` = 1 so that scan shift is never
disturbed. These two-flop synchronizers hold the only asynchronous-reset
flops of the design and are not on a scan chain. The fabric reset then passes
one registered fan-out stage, one copy beside each tile and one per group of
top units, so the ``rst_n`` pin of the tile is a synchronous reset. The tile
registers its ``rst_n`` pin once in a plain flop, and its logic enters reset
one cycle after ``rst_n`` falls at the pin and leaves it one cycle after
``rst_n`` rises. Every other flop uses synchronous reset, because the kit's
scan flops have no reset pin. Data registers of flits and the command fields
of the APB block (section 8.3) have no reset.

7.3 Reset of each domain alone
------------------------------

What each reset does when it is asserted alone is listed in the following
table. In every case no port accepts a transfer while the logic behind it is
in reset.

=============================  ===================================================================
Reset                          Effect
=============================  ===================================================================
``rst_n`` alone                Tiles, stations, local-port units, second stages, counters and the
                               clk side of the handshake are reset. Flits in flight are lost,
                               counters read 0 and every ``loc<r>_out_ready`` falls in the cycle
                               the units enter reset. STATUS.fabric_active falls two to three pclk
                               cycles later, a waiting command completes or ends with an error,
                               and commands are refused until the fabric is out of reset. Tile
                               credit counters toward neighbours restart at FIFO_DEPTH. The count
                               mode returns to flits, so STATUS.count_heads reads 0.
``presetn`` alone              The APB block is reset and answers with ``apb_pready``,
                               ``apb_pslverr`` and ``apb_prdata`` at 0. The fabric, the counters
                               and the count mode keep running. A command in progress is carried
                               out at most once and its result is lost, for a master that drops
                               ``apb_psel`` while ``presetn`` is low, as APB requires. A master
                               that holds its access through the reset has it taken again after
                               the reset, and the command is then carried out twice. An access
                               whose setup phase falls while the block is still in reset is
                               taken in its access phase and completes.
Cluster r (ready low)          Unit r closes the cluster's open packets, drops packets for the
                               cluster with their credits returned, and stops advertising credits.
                               The rest of the fabric is not disturbed.
=============================  ===================================================================

The minimum low time of each reset is listed in the following table with the
reason for it. Scan shift holds the synchronizers released, so these lengths
apply in mode ``func``.

=====================  ===========================  ==========================================================
Reset                  Minimum low time             Reason
=====================  ===========================  ==========================================================
``rst_n``              32 ns (44 clk cycles)        fabric_active must stay low for 3 pclk periods to pass the
                                                    two-flop synchronizer in the pclk domain, which is what
                                                    aborts a pending command. 44 clk cycles also clear the
                                                    synchronizer, the fan-out stage, the tile's reset
                                                    register and the 4-stage pipeline.
``presetn``            30 ns (3 pclk periods)       the clk side must see the request fall, through two
                                                    synchronizer stages and one cycle, and drop its
                                                    acknowledge, and the pclk synchronizer of the
                                                    acknowledge must be flushed before the first new
                                                    request. Three pclk periods are about 40 clk cycles.
``loc<r>_in_ready``    4 clk cycles                 twice the stale window of the port, so that flits and
                                                    credits in flight are absorbed before the rise is seen.
=====================  ===========================  ==========================================================

7.4 Scan
--------

The design has full scan in two clock domains. The flow swaps every flop for
its scan twin after the floorplan and stitches the chains by location after
the first global placement. No chain crosses a clock domain. The chains are
listed in the following table with the lengths that the scan shift check
traced on the placed netlists of tile run 03 and fabric run 03.

=====================  ===========  ========================================  ================
Chain (top ports)      Clock        Content                                   Flops
=====================  ===========  ========================================  ================
4r + c, r 0-7, c 0-3   ``clk``      chain c of tile r, wired through the top  3,159 or 3,160
32 to 35               ``clk``      the top's own clk-domain flops            1,792 each
36                     ``pclk``     the APB block                             100
=====================  ===========  ========================================  ================

The longest chain takes 31.6 us to load at 100 MHz. The top's own chains
were traced before the pipelined counter bank of section 8.2 added about 800
flops, so chains 32 to 35 are now about 200 flops longer (estimate).

8. Fabric top
=============

8.1 Units and register stages
-----------------------------

Every register stage of the top is listed in the following table. All units
except the APB block are in the ``clk`` domain.

==========================  ====================================  =========================================================
Unit                        Where                                 Registers
==========================  ====================================  =========================================================
Link station                middle of each stretched link         one per direction on the flit fields, cong and credit,
                                                                  valid and credit reset to 0, data not reset
Local-port unit (8)         outline nearest the cluster           every pin input (flit, ready, credit) and every pin output
Local second stage (3)      beside the tile on routes of          one per direction between the unit and the tile
                            section 9.4 with LOCAL_CHANNEL = 1
Counter input copy (48)     beside the counted channel            registered copy of ``valid`` and ``head``
Counter strip copy (48)     notch strip, beside its counter       second registered copy of ``valid`` and ``head``
Flit counters               notch strip                           48 counters of 48 bits, 8 groups of 6 with one reset
                                                                  copy each
Snapshot first level (8)    notch strip, beside its group         48 bits, the selected counter of the group
Snapshot register           notch strip                           48 bits, read by the APB block
Counter control             notch strip                           clk side of the command handshake, one-hot clear and
                                                                  snapshot select
APB register block          notch strip, ``pclk``                 command, snapshot and response registers
Synchronizers               beside their destination              two flops per crossing bit
Reset                       reset synchronizer per domain         two flops each, then one fan-out register per tile
                                                                  and per unit group, and one more per counter group
==========================  ====================================  =========================================================

The site package, generated by the site script of the floorplan, gives
``RING_DIR``, ``LOCAL_CHANNEL`` and ``STRETCHED``. The top RTL connects port k
of router r with role d to the port of the neighbour in direction d whose role
is the opposite, inserts a station where ``STRETCHED`` is set, and a second
stage where ``LOCAL_CHANNEL`` is set, so a new table needs no RTL change.

8.2 Flit counters
-----------------

Counter 5r + p counts the flits leaving tile r on physical port p, at the
tile's output pins. Counter 40 + r counts the flits entering tile r on its
local input after the unit, closing tails included. The counters sit in the
notch strip, far from most tiles, so each tap is registered twice. A flit on
the counted channel in cycle c is registered beside the tile at the end of c,
again at the strip at the end of c + 1, and counted at the end of c + 2. In
count mode 1 only heads are counted, so the counter counts packets. Counters
wrap at 2^48.

Each counter is six 8-bit segments. A flag per segment records whether it
holds all ones, and a segment steps when the flags of every segment below it
are set, so no carry runs through more than one segment in a cycle. The flags
are kept in step with the segments, and a clear or a reset clears them. The
counters form eight groups, group r holding counters 5r to 5r + 4 and 40 + r,
and each group has its own copy of the counter reset. The counters therefore
enter and leave reset one cycle after the counter control, which issues no
command in that cycle.

8.3 APB register block
----------------------

The APB register block is an APB3 slave in the ``pclk`` domain with five
registers: ID, STATUS, COMMAND, SNAP_LO and SNAP_HI. A COMMAND write selects a
counter and asks for a snapshot, a clear, both, or a change of count mode. The
command is carried out once in one ``clk`` cycle T. A snapshot takes all 48
bits of the counter as they were at the start of T, so a read is coherent. A
clear restarts the counter from 0 at T, and a flit counted in T still counts,
so snapshot and clear together lose nothing.

The snapshot passes two registered levels, because the 48 counters are spread
along the strip. At the end of T the first level of the counter's group takes
the selected counter, and at the end of T + 1 the snapshot register takes that
group's value. The acknowledge rises at the end of T + 2, one cycle after the
snapshot register has settled. The timing of a command is listed in the
following table.

=========  ==============================================================
Cycle      Registers written at the end
=========  ==============================================================
T - 1      clear and snapshot select (one-hot), mode write, from the
           synchronized request
T          counter (clear), group first level (snapshot), count mode
T + 1      snapshot register
T + 2      acknowledge
=========  ==============================================================

The command crosses into the ``clk`` domain by a four-phase request and
acknowledge, each through a two-flop synchronizer. The command fields are held
stable while the request is high, and the snapshot while the acknowledge is
high. The fields load only when a COMMAND write is taken and have no reset,
because an APB reset is asserted asynchronously to ``pclk`` and can reach the
request register and the fields in different edges. A command cut by an APB
reset is therefore carried out as written or not at all. The clk side raises
the acknowledge after carrying out the command and drops it when the request
falls. It is armed only after it has seen the
request low since its own reset, so a request cut by a fabric reset is never
carried out after it. The pclk side aborts a waiting command with an error
when the synchronized fabric_active falls. The register map, wait states and
errors are given in the Chartreuse-NOC interface, section 5.

9. Floorplan
============

9.1 Tile size
-------------

The tile is near-square and sized for 62% starting utilization of the
scan-inserted netlist. The floorplan stage sizes the core from the netlist it
reads. The plan and the figures of the runs are listed in the following
table.

==========================================  ======================  ==============================
Item                                        Plan (estimate)         Measured
==========================================  ======================  ==============================
Flops                                       about 9,900 at depth 4  12,639 at depth 5 (tile run 02)
Synthesized cells                           n/a                     27,279 (tile run 02)
Placed instances                            about 40,000            40,753 (tile run 06)
Cell area                                   about 6,770 um2         7,403 um2 (tile run 06)
Starting utilization                        62%                     61.84% (tile run 03)
Die                                         about 107 um square     102.6 x 102.6 um (tile run 03)
Utilization of the routed tile              n/a                     73.9% (tile run 06)
SLVT share of placed cells                  at most 32%             16.2% (tile run 03)
==========================================  ======================  ==============================

The core is 100.44 um square, so that the scan-inserted netlist (about
6,240 um2 of cells) fills it to 62%, and a ring of 1.08 um (four rows) around
it gives the 102.6 um die (derived). The die is smaller than planned because
that netlist holds 27,279 cells, and the clock tree and repair come later.
Hold repair then added most of the cells between placement and the routed
tile, chiefly on the scan hops (tile run 04). The fabric outline is computed
from the tile abstract.

9.2 Outline, channels, margins and strip
----------------------------------------

The outline is a 3x3 grid of tile sites with the north-east site missing. The
management processor and fuse bank sit in that notch, which holds no cell or
wire of the fabric. Plain channels between tiles are 12 um, which is their
limit. The margins along the outer edges hold the local-port units and their
pins. A unit has about 320 flops and 130 um2 of cells (estimate), which take
about 2 um of depth along a tile edge at 62%, and its 282 pins fit on every
second track of about 27 um of edge.

Three margins also carry links. One link of 296 wires needs
296 / (0.7 x 36.5) = 11.6 um of width under the rule of section 9.5. The
margins are listed in the following table with what each carries.

======  ===========================================================  ==========
Edge    Contents besides the local-port units of its own tiles       Width (um)
======  ===========================================================  ==========
South   none                                                         8
West    link 7-4 beside rows 1 and 2, link 3-0 beside row 0, the     24
        second stage of router 4, one corner of link 3-0
East    link 2-3 beside row 0, link 6-7 beside row 1, one corner of  24
        each
North   link 6-7 along columns 0 and 1, the second stage of router   25
        5, the horizontal spread of the local 3 and 5 wires
======  ===========================================================  ==========

A link and a unit alone need about 14 um. The trial global routes of fabric
run 04 still overflowed with 15 um margins, where a link turns beside a unit
and its second stage, and they stopped overflowing there at 24 um (west and
east) and 25 um (north).

The APB block and the counter bank sit in an L-shaped strip along the two
notch edges, where the APB pins and ``pclk`` are placed nearest the processor
and ``clk`` nearest the centre of the fabric. The bank is 2,304 counter flops,
48 incrementers, the read multiplexer, the APB block and the 779 flops of the
register stages that section 8.1 lists (counted from the RTL), about
3,680 um2 at 62%. With legs of about 117 um the strip of width w offers
w x (234 - w) um2, so the bank alone needs w of at least 17.0 um. Each leg
also carries two routes, link 6-7 with local 6 along the horizontal leg
(576 wires) and link 6-7 with link 2-3 along the vertical leg (592 wires),
which take 23.2 um under the same rule, and the strip holds the station of
link 6-7, two of its corners and the unit of router 6. The strip is 36 um,
because the trial routes of fabric run 04 overflowed in the horizontal leg at
25 and 30 um. The notch then keeps the size of one tile site.

Tile origins lie on a grid of 0.432 um in x and 2.160 um in y, the common
multiples of the placement sites (0.054 x 0.270 um) and of the 0.048 um
pitch of the M4 and M5 tracks. Every tile pin then lies on a track of the
top, mirrored copies included, because the tile edge of 102.6 um is 0.024 um
plus a whole number of track pitches. The west and south margins are 24.192
and 8.640 um, on that grid, and both tile pitches are 114.480 um, which leaves
channels of 11.880 um. With the placed and routed tile of 102.6 x 102.6 um
the outline is 379.782 x 365.310 um and the notch runs from
(277.290, 261.900) to the north-east corner, as the site script prints them.

9.3 Sites, pin frame and orientations
-------------------------------------

Sites are named by column and row, (0,0) at the south-west. The torus is
folded into an L, with column x = 3 on the two sites of row 2, as the
following table shows.

=========  =====  =====  =====  =====  =====  =====  =====  =====
Site       (0,0)  (1,0)  (2,0)  (0,1)  (1,1)  (2,1)  (0,2)  (1,2)
=========  =====  =====  =====  =====  =====  =====  =====  =====
Router     0      1      2      4      5      6      7      3
(x, y)     0,0    1,0    2,0    0,1    1,1    2,1    3,1    3,0
=========  =====  =====  =====  =====  =====  =====  =====  =====

In its own frame the tile has ``ring0`` on the west half and ``ring1`` on the
east half of the north edge, ``ring2`` on the east edge, ``ring3`` on the west
edge, and the local port on the south edge with the clock, reset, straps and
scan ports beside it. Pins on the north and south edges are on M5 and those
on the east and west edges on M4. Only mirrored copies (N, FN, FS, S) are
allowed. The site script (``flow/fabric/sites.tcl``) chooses each copy's
orientation and straps to maximise, in this order, the links whose pins face
across one channel and the local ports that face the outline, and then to
minimise the total link length. Its current choice is listed in the following
table.

======  =====  ======  ======  ======  ======  ======  ==============
Router  Site   Orient  ring0   ring1   ring2   ring3   Local route
======  =====  ======  ======  ======  ======  ======  ==============
0       (0,0)  N       Y+      Y-      X+      X-      south outline
1       (1,0)  N       Y+      Y-      X+      X-      south outline
2       (2,0)  N       Y+      Y-      X+      X-      south outline
3       (1,2)  FS      X+      Y-      X-      Y+      north outline
4       (0,1)  FS      Y-      Y+      X+      X-      channel
5       (1,1)  FS      Y-      Y+      X+      X-      channel
6       (2,1)  FS      Y-      Y+      X+      X-      strip
7       (0,2)  FS      X-      Y+      Y-      X+      north outline
======  =====  ======  ======  ======  ======  ======  ==============

Eleven of the 16 links face across one channel. The links between routers 7
and 4 (both west edges) and the Y link between routers 7 and 3 on their
``ring1`` ports (both south edges) join neighbouring sites that do not face.
The three X links 2-3, 3-0 and 6-7 are stretched across the fabric and carry
a station. Mirroring turns the local port only north or south, so the local
ports of sites (0,1), (1,1) and (2,1) cannot face their outline edge.

9.4 Link detours and local routes
---------------------------------

Every link that does not face, and every local port that does not face the
outline, takes the route listed in the following table. Channels are named by
the rows or columns they separate, and the strip has a vertical leg beside
site (1,2) and a horizontal leg above site (2,1). Horizontal runs over a tile
are impossible, because the tile owns M1 to M6 there, but vertical runs over
a tile use M7.

=====================  =============================================================  ==============================
Route                  Segments in order                                              Corners and stages
=====================  =============================================================  ==============================
Link 2-3 (stretched)   east margin beside (2,0), channel rows 0-1 over column 2,      corner at the east margin;
                       channel columns 1-2 in row 1, strip vertical leg               station in channel rows 0-1
                                                                                      below the strip
Link 3-0 (stretched)   M7 over (1,1), channel rows 0-1 over columns 1 and 0, west     corner below router 3's port;
                       margin beside (0,0)                                            station in channel rows 0-1
                                                                                      below the port of router 3;
                                                                                      corner at the west margin
Link 6-7 (stretched)   east margin beside (2,1), strip horizontal leg, strip          corners at the east margin and
                       vertical leg, north margin over columns 1 and 0, M7 over       the strip corner; station at
                       (0,2), channel rows 1-2 over column 0                          the north end of the strip;
                                                                                      corners above column 1's west
                                                                                      edge, above router 7 and
                                                                                      below router 7's port
Link 7-4               west margin beside (0,2) and (0,1)                             none
Link 7-3 (Y, ring1)    channel rows 1-2 over columns 0 and 1                          none
Local 4                channel rows 1-2 over column 0                                 unit and second stage in the
                                                                                      west margin
Local 5                across channel rows 1-2, M7 over (1,2)                         unit and second stage in the
                                                                                      north margin
Local 6                strip horizontal leg                                           unit and second stage in the
                                                                                      strip beside the east margin
=====================  =============================================================  ==============================

Link 6-7 takes the north margin, because the channel between rows 1 and 2
holds about 560 horizontal tracks in global routing and link 7-3 already
takes 296 of them. Its two halves are about 290 and 310 um long.

A buffer that placement or repair puts on the straight line between two far
pins lands on the far side of a tile, and the wire to it then crosses the
tile. Each half of a stretched link is therefore cut at every corner of its
route by one buffer per wire (BUFx6f), placed in the crossing of the two
corridors that meet there, so that every piece of the wire runs along one
corridor. A link whose pins face a channel while its route turns away from
them (link 6-7 at router 7, link 3-0 at router 3) has its first corner in
that channel below the pins, so that the tile drives a short wire. The
corner buffers are kept from repair, and each station, with its own logic,
is fenced where its route passes its middle. Placement keeps cells out of
the band where the channel between rows 1 and 2 meets the strip, and out of
the last 15 um of that channel, because link 2-3, link 6-7 and the trunk of
the clock tree all turn there. In the strip's horizontal leg, link 6-7 keeps
above the lowest 12 um, which local 6 takes between the pins of router 6
and its unit, and every cell of the counter bank is placed with a free site
on each side. The strip and the channels' crossing are the bank's placement
region, and legalization moves every cell outside the bank's group out of
it. Port and repair buffers that placement puts in the region therefore
join the group. Without that, all 57 buffers of the APB pins stood in the
last 15 um of the channel between rows 1 and 2, 30 um from their pins, and
global routing overflowed that channel's mouth (fabric run 27).

A local route that passes through a channel or over another tile takes a
second register stage. It sits beside the unit, because the unit's credit
logic reads the stage's registers in the same cycle, and the wires between
the stage and the tile are plain. The local ports of routers 3 and 7 face the
north margin directly and have none. The pins of local 5 are centred at
three quarters of the tile at site (1,2) and those of local 3 at one quarter,
so that the two units lie side by side.

9.5 Track budgets
-----------------

Horizontal runs use the M4 and M6 tracks of a segment, vertical runs the M5
and M7 tracks. The pitches of the kit's technology LEF are 0.048 um on M4 and
M5 and 0.064 um on M6 and M7, which gives 36.5 tracks per um of width on each
pair. M2 and M3 are kept for cell access and pin stubs. A segment is within
budget when its wires take at most 70% of those tracks, leaving the rest for
power straps, vias and pin access. The wire count is taken at the worst cut
across the segment. The budget of every shared segment is listed in the
following table for the outline of section 9.2 (derived).

=========================================  =====  ======  =====================  =====  ======
Segment                                    Width  Tracks  Wires at worst cut     Wires  Use
=========================================  =====  ======  =====================  =====  ======
Channel rows 1-2 over column 0             12     434     link 7-3               296    68%
Channel rows 1-2 over column 1             12     434     link 7-3               296    68%
Channel rows 0-1 over column 0             12     434     link 3-0               296    68%
Channel rows 0-1 over column 1             12     434     link 3-0               296    68%
Channel rows 0-1 over column 2             12     434     link 2-3               296    68%
Channel columns 1-2 in row 1               12     437     link 2-3               296    68%
Strip horizontal leg                       36     1,314   link 6-7, local 6      576    44%
Strip vertical leg                         36     1,314   links 6-7 and 2-3      592    45%
North margin over columns 0 and 1          25     912     link 6-7, local 5      436    48%
West margin beside (0,1) and (0,2)         24     876     link 7-4               296    34%
West margin beside (0,0)                   24     876     link 3-0               296    34%
East margin beside (2,0)                   24     876     link 2-3               296    34%
East margin beside (2,1)                   24     876     link 6-7               296    34%
M7 over site (1,1)                         103    1,603   link 3-0 (M7 only)     296    18%
M7 over site (0,2)                         103    1,603   link 6-7 (M7 only)     296    18%
M7 over site (1,2)                         103    1,603   local 5 (M7 only)      280    17%
=========================================  =====  ======  =====================  =====  ======

Local 4 joins the channel between rows 1 and 2 west of the ports of router
7, so its wires and those of link 7-3 do not meet at one cut. The north
margin counts up to 140 wires of local 5 that move sideways between the tile
and its unit. The M7 supply straps take a further 9% of every M7 figure.

The trial global route of the placed top has no overflow (fabric runs 04
and 05). After the clock tree it overflowed by 226 tracks (fabric run 05),
along the east edge of the tiles at sites (1,1) and (1,2), because the
counter bank's placement region kept every clock buffer out of the strip.
The region is lifted while the tree is built, and global routing then has
no overflow (fabric run 06). Without the region, the tree stage's
legalization pushed two bank registers over the strip's edge (fabric runs
17 and 18). Every legalization from the tree on therefore sets a bank cell
whose centre lies outside the strip back inside it, with the rest locked:
two cells at the tree stage of fabric run 20, whose final layout has all
3,356 bank and APB cells in the strip.

Every local input is timed for hold from the mean clock arrival with no
delay outside the top, so the tree stage puts a chain of up to five BUFx2
between most input ports and their registers. A buffer in front of a
register joins the register's fence, and local 6's fence held 854 of them,
which its legalization packed into the fence's corner nearest the ports: 413
hold buffers in 17 x 20 um at router 6's north-east corner, where the
detailed router left its last violations in fabric runs 15, 16 and 19, and
in a rerun of fabric run 20's first ECO pass for most of its 17 minutes. The
chains on local 6's inputs therefore leave the fence after the tree and
stand in the top 15 um of the east margin beside router 6, which held 2% of
cells, one input's chain to a row; a hold buffer that the ECO adds stands
beside the hold buffer that drives it. From the same placement, fabric run
23 (release 1.1) took 924 s from the tree to GDS against 2,164 s, and its
ECO closed in the second of its passes (213 and 52 s) instead of the third
(1,056, 60 and 253 s).

9.6 Pin-access band and tile abstract
-------------------------------------

The top reaches a tile pin from outside, by a wire on the pin's track or by
a via from the layer above or below, and its wires may run inside the tile
edge as far as its keep-out over the tile allows. That keep-out begins
0.300 um inside the edge. Every tile edge that carries pins therefore has a
pin-access band in which the tile routes nothing on the pin layer and on the
layers next to it, except on each pin's own track of the pin layer, where a
straight wire reaches the pin from inside. The band's obstructions count as
wires of the least width, and they are removed once the tile is routed. The
layers are listed in the following table.

=====  =====================  ===========  ===========  ============
Edge   Pins                   Pin layer    Band layers  Pin count
=====  =====================  ===========  ===========  ============
North  ``ring0``, ``ring1``   M5           M4, M5, M6   592
South  local port, control    M5           M4, M5, M6   303
East   ``ring2``              M4           M3, M4, M5   296
West   ``ring3``              M4           M3, M4, M5   296
=====  =====================  ===========  ===========  ============

A shape of the top can lie up to 0.300 - 0.024 = 0.276 um inside the edge,
one plain spacing short of its keep-out. The widest rule between a shape of
the top and one of the tile on M3 to M6 is the wide-metal spacing of
0.072 um, which exceeds the end-of-line, end-to-end and corner rules, and a
V3, V4 or V5 cut lies inside its metal, so the cut spacing of 0.034 um is
met with it. A tile shape keeps the plain spacing of 0.024 um from the band,
so the band depth d needs d + 0.024 >= 0.276 + 0.072, or d >= 0.324 um. It
is 0.336 um, seven pitches of M4 and M5. The pin alone, 0.084 um deep, with
a via of the top at its inner end, would need 0.084 + 0.072 = 0.156 um.

The abstract that the top is routed against, and that sign-off reads, gives
the pins as they are placed and the obstructions of the following table,
taken from the tile's final GDS. The core margin of 1.08 um holds no cell,
so the real shapes there are wires and cuts alone.

=========  ===============================================================
Layers     Obstructions
=========  ===============================================================
M1 to M5   real shapes within 1.08 um of the edge, one rectangle over the
           rest of the tile, pins excluded
M6         real shapes over the whole tile, less the supply pins, which
           the top's M7 straps join by vias
V1 to V5   real cuts within 1.08 um of the edge, one rectangle over the
           rest of the tile
=========  ===============================================================

The wire that reaches a pin through the band is given as an obstruction on
the pin's track that starts 0.072 um beyond the pin's inner end. That gap
clears the end-of-line keep-out of 0.048 um and is too short for a via pad of
another net with its spacing (0.094 um), and the metal in it is the pin's own.
An obstruction that touched the pin met the end of every top wire that joins
it (22,960 end-of-line faults at sign-off, fabric run 10), and the wire given
as part of the pin moved the pin's centre 0.13 um into the tile, where the
top's global route took it from a gcell without tracks. With the band and
this abstract the top's routing check and DRC are clean (fabric run 12),
against 622 rule faults and 10 V4 markers before (fabric run 08). Without
the band, 2,114 tile shapes lie within the band depth of a pin edge (tile
run 09).

10. Power
=========

10.1 Tile grid
--------------

The tile grid has M1 and M2 rails under every row and M5 and M6 straps at a
5.4 um pitch. The tile's supply pins are its M6 straps. VDD straps are centred
on the tile's centre lines and VSS straps lie half a pitch between them, so a
mirrored copy keeps the same strap positions. The M5 straps are 0.216 um wide
and the M6 straps 0.288 um. One more VSS strap stands 0.27 um inside the core
along each edge, on M6 along the horizontal edges and on M5 along the
vertical ones, because the first regular VSS strap lies 4.3 um in from the
core edge while the first VDD strap lies 1.6 um in.

The hot spots of the tile lie at its edges, not over the crossbar. The port
registers and port buffers along the edges toggle with every flit of the
virus, and at the earlier M5 width of 0.12 um one M5 to M6 crossing beside
the local port carried 0.24 mA (tile run 07). The wider M5 straps double the
cuts of every crossing and take about 4% more of the M5 tracks. No strap was
added over the crossbar and FIFOs, so their M5 and M6 tracks are unchanged.

10.2 Top grid
-------------

The top adds M1 and M2 rails in its own rows, M7 straps, and M8 and M9
meshes aligned to the bumps. The M7 straps repeat nine times per tile pitch,
every 12.720 um with the 102.6 um tile, with a VDD strap on each tile
column's centre line and VSS half a pitch away. Two more VSS straps stand
2.12 um either side of each centre line, midway between M3 straps. The
sign-off's drop analysis puts a tile's current on each M6 pin at the pin's
centre, which is the tile's centre line, so without them the VSS current ran
6.36 um along every pin to the nearest VSS strap, and every tile read
13.9 mV (fabric run 12). The straps cross the M6 pins of every copy at the
same points whatever its mirroring, 133 for VDD and 200 for VSS per tile.
Each crossing of a tile pin or an M6 strap with M7 holds 28 V6 cuts at a
78 nm pitch, where the 0.34 by 0.08 um pitch gave six, 1.4 ohm under up to
2 mA. The stacks from the rails to M7 keep the coarse pitch, because at
78 nm their M3 to M5 pads grow from 0.37 to 0.50 um, and global routing
then overflowed at the channels' crossing beside router 5 (fabric run 15). M8 and M9 carry power only, in straps of 2.0 um (the
layers' widest) at a 6.25 um pitch for the pair, eight pairs per bump pitch.

The top's own cells take 45.9 mW under the virus, 65.6 mA per rail, in the
margins, channels and strip. Of the 11.9 mV that the top may drop, about
5 mV is spent between the bumps and M7, which leaves about 7 mV between M7
and a cell. The M1 and M2 rails are 0.018 um wide, 27.9 ohm per um together,
and carry up to 27 uA per um where clock buffers line a row. A rail fed from
both ends over a length L drops j r L^2 / 8, which stays below 1.7 mV for L up
to 4.3 um. The grid of the top's cell regions is listed in the following
table.

=======================================  =====  ======  =========  ==========================================
Region                                   Layer  Width   Pitch      Purpose
=======================================  =====  ======  =========  ==========================================
Every cell region of the top             M3     0.090   4.24 um    ties the rails together; a third of the
                                                                   M7 pitch, a quarter pitch off each M7 strap
West and east margins, strip's           M6     0.288   5.4 um     joins the M3 straps to M7 where the
vertical leg, south margin                                         nearest M7 strap can be 11 um away
Each channel between columns, side       M7     0.544   column     a VDD stack on every rail of the channel
margins                                                 pitch
West and east edges, one pair each       M7     0.544   single     a stack of each net within 3 um of the
                                                                   edge's port buffers
=======================================  =====  ======  =========  ==========================================

M6 stays out of the channels, the north margin and the strip's horizontal
leg and corner, because the links, the local routes and the clock trunk use
their horizontal tracks. The south margin keeps it, because its bottom rows
lie 40 um from a VDD bump and its local routes leave the tiles straight down
on M5. The M3 straps take 6.8% of the M3 tracks
and the M6 straps 14% of the M6 tracks where they stand. A crossing of M3 and
M6 takes the current of 4.24 x 5.4 um2 of cells through 11.7 ohm of vias,
2.7 mV at 10 uA per um2, and M6 drops 1.8 mV over a 6.4 um span fed from both
ends.

Supply bumps are VDD and VSS alternating at a 50 um pitch over the whole
outline, 45 bumps (23 VDD and 22 VSS) on the outline of section 9.2 less
the notch. Each bump is a feed point on its M9 footprint, along every M9
strap of its net under the 16 um pad. The tile's own IR analysis is fed only
where the top's M7 straps cross its M6 pins, so the drop along M6 between
those points is counted in the tile. The top's analysis carries each tile's
current at its M6 pins: in the current file of fabric run 08, 1,064 M6 to M7
vias at the tile pins carry 0.289 A of VDD current (8 x 25.2 mW at 0.7 V)
and 1,152 carry 0.291 A of VSS current.

10.3 IR budget
--------------

Static drop is linear in current, so the limit of 3% (21 mV) per rail at
1.25 times virus power is 2.4% at virus power. It is shared per rail, VDD and VSS,
as listed in the following table. Percentages are of the 0.7 V supply on
which the limit of 21 mV is based.

===================  =========  =========
Level                Drop (%)   Drop (mV)
===================  =========  =========
Tile, from M6 pins   0.7        4.9
Top, from bumps      1.7        11.9
Sum at virus power   2.4        16.8
At 1.25 x virus      3.0        21.0
===================  =========  =========

The tile's power comes from the router bench's workload run, which replays
the fabric virus as the busiest tile sees it. Each copy's drop comes from a
tile run of the power and ir checks on the router bench's replay of that
copy's pins in the fabric virus run, cycle for cycle. The measured drops
before and after the hot-spot fixes are listed in the following table.

==================================================  ============  ============  ==============
Analysis                                            VDD (%)       VSS (%)       Limit (%)
==================================================  ============  ============  ==============
Tile, router workload, before (tile run 07)         0.584         0.682         0.7
Tile, router workload, after (tile run 10)          0.483         0.413         0.7
Copies, own virus activity, before (tile run 07)    0.521-0.610   0.509-0.632   0.7
Copies, own virus activity, after (tile run 10)     0.366-0.425   0.334-0.343   0.7
Top under the fabric virus, before (fabric run 08)  6.29          6.12          1.7
Top under the fabric virus, first grid (run 12)     1.79          1.99          1.7
Tile, router workload, VSS pair (tile run 12)       0.483         0.411         0.7
Top under the fabric virus, after (fabric run 17)   1.60          1.47          1.7
Top, final layout of fabric run 18                  1.59          1.46          1.7
Top, final layout of fabric run 20                  1.55          1.48          1.7
Top, final layout of fabric run 23                  1.56          1.41          1.7
Top, final layout of fabric run 27                  1.39          1.43          1.7
Top, final layout of fabric run 28                  1.38          1.42          1.7
==================================================  ============  ============  ==============

The tile, every copy and the top are within their shares after the fixes.
In fabric run 12 the top missed its share by 0.6 mV on VDD, in the south
margin under local 0 about 40 um from the nearest VDD bump, and by 2.0 mV on
VSS at the tiles' supply pins. The VSS straps beside each tile's centre
line, 28 V6 cuts at each crossing of an M6 pin or strap with M7, M6 straps
in the south margin and an M7 strap of each net inside the west and east
edges (section 10.2) bring the top to 11.2 mV on VDD, at a cell of local 5's
unit in the north margin, and 10.3 mV on VSS (fabric run 17). The copies'
figures come from tile run 10, whose feed points lack the two VSS straps
beside the centre line, so they overstate the VSS drop. Fed at the tiles'
M6 pins with the top's drop added, the worst tile cell sees about
1.60 + 0.43 = 2.03% at virus power, within the 2.4% of the whole budget.

11. Timing budgets
==================

11.1 Period
-----------

The timing budget of a register-to-register path in mode ``func`` is listed in
the following table. The flop figures are read from the kit's SS Liberty at
mid-range slew and load, and are estimates for a placed design.

================================================  ====================================
Item                                              Value
================================================  ====================================
Period at SS, 0.63 V, 100 C                       740.7 ps
Setup uncertainty                                 22 ps
Hold uncertainty (SS and FF)                      10 ps
On-chip variation                                 5% early and late, cells and nets
Period less setup uncertainty                     718.7 ps
Nominal path delay under the late derate          684.5 ps
SDFHx1 clock to Q, SS (estimate)                  80 to 95 ps
SDFHx1 setup, SS (estimate)                       35 to 45 ps
Left for logic and wire (estimate)                about 550 ps
================================================  ====================================

The routed tile meets the period in sign-off with +27.4 ps of setup slack at
SS and +9.4 ps of hold slack at FF, and shift mode with +7.02 ns (tile run
06). The top, after its clock tree and with placement parasitics, has
+1.3 ps of setup slack at SS and +10.0 ps of hold slack at FF (fabric run
05). The top has not been routed, so no extracted figure of it exists.

11.2 Port budgets
-----------------

Every ring and local port of the tile is registered at its pins on both
sides, and the top adds only wire and, on stretched links, a station. The rule
is therefore that each tile keeps 35% of the period less setup uncertainty for
its own pin-to-register or register-to-pin segment, and the outside gets 65%.
Every ring and local input and output of the tile, and its ``rst_n`` (driven
from the fan-out register beside it), has a maximum delay of
0.65 x 718.7 = 467 ps and a minimum of 0, against the mean clock arrival at
the tile's registers. That leaves 252 ps inside the tile and
718.7 - 2 x 252 = 215 ps for the top's wire between two tiles, or between a
tile and a station. The longest such segment is half of link 6-7, about
310 um along its route (section 9.4), which is cut by corner buffers.

The straps are tie cells in the top and never change while the clock runs.
They have a maximum input delay of 150 ps (a tie cell and its channel wire),
so the logic that loads the route table stays timed without an exception.
At the link budget of 467 ps the strap paths were the worst of an early
synthesis, 139 ps late (tile run 02).

At the fabric pins the local ports have 300 ps input and output delay against
the mean clock arrival at the local-port registers, and the APB ports 4.5 ns
of the 10 ns ``pclk`` period. Sign-off holds the clock arrival at every
register on a port path within 5% of the period (37.0 ps) of the mean over
the clock's registers. On the routed top the tree brought the port units of
routers 0, 1 and 2 up to 38.6 ps early at sign-off, where the tree stage's
estimate had every unit within 6 ps of the others (fabric run 27). The ECO
stage therefore gives the leaf buffer of every port register more than 25 ps
early on the flow's extraction the regular-Vt cell of its size, which has
the same footprint and is about 10 ps slower.

11.3 Clock trees
----------------

The tile's tree runs from a BUFx16f root through a trunk to LVT leaf buffers
of at most 24 sinks within 24 um, and is built to a clock-path slew of 60 ps
at SS. The trunk nets have double spacing. Double width is not used, because
the kit's M4 to M6 width tables have no entry at twice the least width. The
top's tree balances the tiles' clock pins, whose insertion delay the tile
views give, against the top's own registers. The measured figures are
listed in the following table.

=============================================  ================  ===============================
Figure                                         Value             Run
=============================================  ================  ===============================
Tile clock buffers                             831               tile run 04
Tile latency at SS                             206 ps            tile run 06
Tile skew                                      13.6 ps           tile run 06
Tile skew at port registers (limit 37.0 ps)    6.7 ps            tile run 06
Tile clock-pin slew at TT                      30.9 ps           tile run 06
Tile clock-pin insertion in the views, SS      174 to 258 ps     fabric run 05
Tile worst slew at a tree pin, SS               45.8 ps           tile run 07 layout
Top worst slew at a tree pin, SS                61.8 ps           fabric run 28 layout
=============================================  ================  ===============================

The constraints set no clock-path transition limit, so the 60 ps is a target
of the tree builder that sign-off's clock check does not read at every pin.
The project's own check (``make tile-clock-slew fabric-clock-slew``) reads the
slew at every pin of each tree, buffers, gates and register clock pins, at SS
and FF in both modes on the final layout, and fails above 60 ps. The tile
passes. The top fails at 3 of its 9,499 tree pins at SS, at 60.6 to 61.8 ps,
and passes at FF (fabric run 28). All three are the inputs of leaf buffers on
the gated net of counter group 2 member 1, whose ICGx5 stands at the strip's
east end beside local 6's fence.

After the tree, the top's tree stage gives every tree buffer whose loads
stand on opposite sides of a tile, within its span, a driver on each side. A
copy of the buffer, fed from the same net, takes the loads of the side
further from it, and the buffer and its copy each stand halfway between the
buffer's place and their loads, or just beside the tile where halfway falls
on it. A net whose driver would stand more than 20 um from halfway is left
whole, since its crossing would only move to the feeding net. Without that
step a BUFx8 beside tile 2 drove one leaf buffer below the tile and one
above it over 197 um of routed wire, and read 108.5 ps (fabric run 27); with
it those loads read 22.8 and 31.9 ps.

The flow then sizes every gate for its gated net: a gate whose worst load
reads over 44 ps on the placement estimate (60 ps over the largest ratio of
extraction to estimate seen, 1.34) takes the first stronger single-width
gate that meets it. The wider gates (ICGx5p33DC to ICGx8DC) fail placement's
blocked-layer check under the M3 straps, which stand 2.12 um apart over the
top's own cell regions. In fabric runs 20 and 23 every pin over the target
was on the gated nets of local 4's and local 6's egress gates, ICGx5 in their
local ports' fences whose leaf buffers the tree builder keeps outside every
region, at the fences' edges. The ways of mending those tried in fabric runs
19 to 26 were not kept. They were a clock buffer after each gate, a copy of
each gate sharing its loads, the leaf buffers drawn towards the gate, and
the leaf buffers moved into the fence with hold repair of the scan paths
that this disturbed, among others. The trials and why none was kept are
listed with the open items of sign-off and in the run records of fabric runs
18 to 28.

11.4 Crossings and exceptions
-----------------------------

Every bit that crosses between ``clk`` and ``pclk`` passes a two-flop
synchronizer. Multi-bit command and snapshot fields are held stable and
qualified by the synchronized handshake, so they are sampled at least two
destination cycles after they settle. Paths between the two clocks are
bounded by a maximum delay of one ``clk`` period (740.7 ps), ignoring clock
latency, and have no hold check. The asynchronous reset inputs are bounded the
same way into their synchronizers. No clock groups or blanket false paths are
used, and every exception in the constraints carries its reason.

12. Protocol models
===================

The link protocol (credits, VC allocation and its races, escape fallback,
injection on every VC, deadlock freedom and one-sided resets) is modelled in
Murphi in a message model and a pipeline model of one router. The message
model moves flits and credits between the four routers of one X ring and
through one local port whose cluster resets once. The pipeline model runs
one router's route computation and allocation cycle by cycle. Both run at
FIFO_DEPTH 2 with 2-flit packets. The runs are listed in the following
table.

==============  ====================================  ==========  ==========
Run             Content                               States      Result
==============  ====================================  ==========  ==========
``link_ring``   X ring, dateline, one packet per      7,257,105   no error
                cluster to x + 2
``link_r2``     X ring with every tie sent X+ and     33,621      no error
                every ring VC 2 busy, one 2-flit
                packet per cluster to x + 2
``link_port``   X ring with the local port of one     1,911,591   no error
                router and its resetting cluster
``pipe``        one router, three input VCs, three    233,832     no error
                output VCs
==============  ====================================  ==========  ==========

No counterexample was found in the design itself, and every planted fault
stops its run. With the X tie rule of section 3.2, an X+ escape hop that
leaves x = 1 or 3 is the last X hop of its packet, and so is an X- hop that
leaves x = 0 or 2. No chain of waiting escape VCs can then go round a ring,
so a dateline fault planted into ``link_ring`` cannot deadlock it. That run
checks instead that every escape hop across the dateline is on VC 1, and
stops there. The cycle of design review item R2 needs every tie to go X+.
Run ``link_r2`` models that routing and passes with the rule as specified,
and both dateline faults (injection kept on VC 1, escape VC kept at its
class across the dateline) end in the deadlock of R2. The dateline is
therefore what keeps the escape ring free of cycles if the tie rule ever
changes.

The models fixed the following points, which the RTL and this specification
follow:

* The local-port unit reclaims the credits it has advertised to a cluster
  when the cluster's ready falls (section 6).
* A flit dropped after the cluster's ready rises returns its credit at once
  (section 6).
* A cluster holds its ready low for at least 4 cycles, the round trip of the
  stale window (section 7.3).
* A packet that arrived on an escape VC ejects on its class VC (section 3.4).
* A failed VC request overrides the route computed in the same cycle, so the
  next request is the escape VC (section 3.4).
* The credit can be sent with the grant, because the granted entry is read
  in the next cycle (section 4.1).

The models leave out the Y rings, the fabric reset, latency on ring links,
fairness of the arbiters and the congestion figures, for which a free choice
stands. The Murphi models of the link protocol, sections 4 and 5, give each
point with its counterexample and bench test.
