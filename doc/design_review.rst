==============================
Chartreuse-NOC design review
==============================

1. Findings
===========

The architecture was reviewed before any design work by working concrete
cases through it, and a second review examined three cases of the fixed
design. Every finding is listed in the following table with its failing case,
its severity, the fix or the reason for none, and the test or run that covers
it with its result. Bench runs are named by bench and run name, protocol
model runs by model and run name, and layout runs by their run record.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run, and result
   * - R1
     - Two heads at router (1,0) both read the X+ adaptive VC as free, one wins
       VC allocation and the other waits on VC 2 with no fallback. Repeated
       around an X ring under the virus, the waits close a cycle while VC 0 and
       VC 1 sit idle.
     - high
     - A route request serves one allocation. A head that loses requests its
       dimension-order escape VC in the next cycle and stays on escape VCs
       (specification, section 3.4).
     - Pipeline model run ``pipe`` finds no error and catches its planted
       faults 1, 2 and 4 (a kept speculative grant, a trusted free state, a
       kept request). Message model fault 1 (no fallback) stops on deadlock.
       Router bench ``race`` and fabric bench ``workload`` and ``random``
       (seeds 1 and 2), under the progress watchdog, pass.
   * - R2
     - Clusters at x = 0 to 3 of row 0 inject 4-flit packets on VC 1 to x + 2.
       Each fills VC 1 at the next router and waits for VC 1 on the next link,
       a cycle of four.
     - high
     - The escape class comes from the route, and a packet from a local port
       starts in class 0 whatever its VC (specification, section 3.3).
     - Fabric bench ``r2`` runs the pattern of this row and passes with every
       packet delivered, but it checks progress only and would also pass with
       either dateline fault (listed weakness). Message model run ``link_r2``
       sends every tie X+, passes with the rule, and reports the deadlock of
       this row for both planted dateline faults. Under the specified tie
       rule ``link_ring`` stops both faults on its dateline check.
   * - R3
     - Escape packets never use Y-, so Y- carries VC 2 alone at 4/6 rate and
       the best router total is 806.4 Gb/s.
     - high
     - Escape packets take either Y port and Y ties alternate. Escape ties at
       dx = 2 split between X+ and X- by node_x (specification, section 3.2).
     - Router bench ``peak`` measures 864.0 Gb/s against the goal of at least
       855. Router bench ``directed`` checks the tie rules and passes. Fabric
       bench ``workload`` accepts 0.593 to 0.631 flit per cycle at every port
       (bench run 01), bounded by the routing rules (specification,
       section 4.4).
   * - R4
     - ``rst_n`` alone clears the fabric's credits toward clusters that send no
       new ones, so ejection stops. A cluster reset mid-packet leaves a VC held
       for a tail that never comes. A short ready pulse lets flits in flight
       overflow the cluster.
     - high
     - Ready protocol with zeroed credits, re-advertisement, a minimum ready-low
       time, dropping and closing error tails (interface, section 4).
     - Fabric bench ``resets`` (each reset alone in mid-traffic at its minimum
       length and in each phase of a command handshake, with the first access
       after each) and ``cluster_reset`` pass, and so does router bench
       ``reset``. Message model run ``link_port`` finds no error and catches
       its faults 4, 5 and 6. The models leave out the fabric reset.
   * - R5
     - At FIFO_DEPTH 2 a stretched port moves 0.75 flit per cycle and at 3 the
       centre local port 0.9, on 8- and 10-cycle loops.
     - medium
     - FIFO_DEPTH is 4 or 5, whichever synthesis puts nearer 40,000 instances
       (specification, sections 1.2 and 4.3).
     - Tile run 01 gave 25,520 cells at depth 4 and 29,483 at depth 5, so the
       depth is 5, and tile run 06 has 40,753 placed instances. Router bench
       ``random`` with neighbour loops of 6, 8 and 10 cycles and mixed
       (seeds 1 to 4) and fabric bench ``workload`` pass.
   * - R6
     - The counter bank and APB block need about 3,200 um2 at 62%, and an 8 um
       strip along the notch edges holds about 1,800 um2.
     - medium
     - The strip is 36 um, derived from the bank with its register stages and
       the two routes along each leg (specification, section 9.2).
     - In fabric run 04 the bank is fenced in the strip, whose rows are 35.2%
       used by 19,162 cells. The floorplan check of the top, which also
       holds the bank to the strip, is in CI and rejects its bad case, but it
       has not been run on the placements of fabric runs 04 and 05.
   * - R7
     - With mirrored copies only, the local ports of sites (0,1), (1,1) and
       (2,1) cannot face their outline edge and share channels with links.
     - medium
     - Routes, register stages and track budgets are listed (specification,
       sections 9.4 and 9.5). Link 6-7 moved to the north margin and the
       margins were widened, so every segment is within its budget.
     - The trial global route of the placed top has no overflow (fabric runs
       04 and 05). After the clock tree it overflowed by 226 tracks near the
       strip corner (fabric run 05), because the counter bank's region kept
       the clock buffers out of the strip. With the region lifted for the
       tree, global routing has no overflow (fabric run 06). Fabric run 08
       routes with no router violation and meets timing, but sign-off finds
       622 routing faults against the tile abstract and 10 V4 markers at the
       tiles' edges, so this item stays open.
   * - R8
     - The tile's power came from a router-bench permutation, and the drop along
       M6 between the top's M7 straps (about 0.29%) was counted at neither
       level, taking 2.4% to about 2.7%.
     - medium
     - The router bench's workload replays the virus as one tile sees it, and
       the tile's IR analysis is fed only where the top's M7 straps cross its
       M6 pins (specification, section 10).
     - Tile run 10 takes 25.1 mW from router bench ``workload`` and gives a
       worst drop of 0.483% (limit 0.7%) fed at the 133 VDD and 160 VSS
       crossings. Each copy's own replay of the fabric virus gives 0.366 to
       0.425% on VDD and 0.334 to 0.343% on VSS (tile run 10). The top drops
       1.38% on VDD and 1.42% on VSS against 1.7% (fabric run 28; 1.39%
       and 1.43% in fabric run 27, 1.56% and 1.41% in fabric run 23,
       1.55% and 1.48% in fabric run 20, 1.59% and 1.46% in fabric run
       18, 1.60% and 1.47% in fabric run 17, 1.79% and 1.99% in fabric
       run 12, 6.29% and 6.12% in fabric run 08).
   * - R9
     - A 12-input round-robin VC arbiter, the credit check and both switch
       arbiter stages in series are about 17 levels, 650 ps in SLVT, more than
       the logic budget at SS (specification, section 11.1).
     - medium
     - Switch allocation is speculative and runs in parallel with VC
       allocation, and a switch grant whose VC request fails is dropped
       (specification, section 3.5).
     - The placed tile meets SS by +12.9 ps with the allocation and side-band
       paths worst (tile run 03), and the routed tile by +27.4 ps in sign-off
       (tile run 06). Pipeline model run ``pipe`` with speculation finds no
       error, and router bench ``directed`` passes.
   * - R10
     - End-to-end latency between neighbours includes the local-port and
       input stages, 10 cycles for one hop, though each hop takes 4.
     - low
     - ``hop_latency_cycles`` is the worst over all pairs of zero-load latency
       less the source's loop-back latency, divided by the hops
       (specification, section 4.2).
     - Fabric bench ``zero_load`` measures 6.00 cycles per hop, worst from
       router 7 to router 6, against the goal of at most 6, with no margin.
   * - Case 1
     - With an adaptive VC free only when all its credits are back, a VC stays
       unusable for a whole credit loop after each tail, so a stream of short
       packets on VC 2 runs far below full rate.
     - medium
     - An output VC is free when unheld and its credit count is at least 1, and
       is released when the tail is sent (specification, section 3.5).
     - Message model runs ``link_ring`` and ``link_port`` under this rule find
       no error or deadlock. Router bench ``directed`` (free with one credit,
       not with none) and ``peak`` (864.0 Gb/s) pass.
   * - Case 2
     - The fabric resets while a cluster is mid-packet. If the cluster resumes
       the packet after the fabric's ready rises, body flits arrive with no
       head.
     - high
     - The cluster discards half-sent packets, terminates half-received ones
       and starts each VC with a head (interface, section 4.4). The local-port
       unit drops headless flits.
     - Fabric bench ``cluster_reset`` resets the fabric mid-packet and then
       sends headless flits from two clusters, and passes.
   * - Case 3
     - A cluster resets while the tile's local FIFO is full, with an open
       packet whose tail has not arrived and the next packet blocked behind
       it. The closing tail and new flits of the cluster compete for the same
       freed entry and the FIFO overflows.
     - high
     - A pending close reserves the next freed entry, and no credit goes to the
       cluster while a close is pending (interface, section 4.2).
     - Fabric bench ``cluster_reset`` resets a cluster with the local FIFO
       full and passes, with no credit while the close is pending, one
       closing tail, and every credit home afterwards.

2. Runs behind the table
========================

Every router bench run passes in both the two-state and the four-state
simulator, and the four-state set adds the workload from a random start
state. Every fabric bench run passes in the two-state simulator on the
current RTL. The fabric bench's four-state runs passed on the RTL before
the pipelined counter bank and have not been repeated since. A complete
``make model`` at its default of 8 threads and its 300 s limit per run
passed all 17 runs in 380 s, with both R2 fault runs ending in the expected
deadlock. Its longest run, ``link_ring``, took 145 s of 7,257,105 states
while the CI flow ran beside it. At 2 threads the same run took 814 s, over
the five-minute limit of a model run (Murphi models of the link protocol,
section 3).
