==============================
Chartreuse-NOC design review
==============================

1. Findings
===========

The architecture was reviewed before any design work by working concrete
cases through it, and a second review examined three cases of the fixed
design. Every finding is listed in the following table with its failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. Runs are named by bench and run name or by flow stage. No run is recorded
yet, so the last column names what must pass and marks what is still to be
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - Two heads at router (1,0) both read the X+ adaptive VC as free, one wins
       VC allocation and the other waits on VC 2 with no fallback. Repeated
       around an X ring under the virus, the waits close a cycle while VC 0 and
       VC 1 sit idle.
     - high
     - A route request serves one allocation. A head that loses requests its
       dimension-order escape VC in the next cycle and stays on escape VCs
       (specification, section 3.4).
     - Model ``murphi/cnoc_pipe.m`` with the race (still to be written).
       Router bench ``race``. Fabric bench ``workload`` and ``random`` under a
       watchdog.
   * - R2
     - Clusters at x = 0 to 3 of row 0 inject 4-flit packets on VC 1 to x + 2.
       Each fills VC 1 at the next router and waits for VC 1 on the next link,
       a cycle of four.
     - high
     - The escape class comes from the route, and a packet from a local port
       starts in class 0 whatever its VC (specification, section 3.3).
     - Model ``murphi/cnoc_link.m`` with injection on every VC. Fabric bench
       ``r2``.
   * - R3
     - Escape packets never use Y-, so Y- carries VC 2 alone at 4/6 rate and
       the best router total is 806.4 Gb/s.
     - high
     - Escape packets take either Y port and Y ties alternate. Escape ties at
       dx = 2 split between X+ and X- by node_x (specification, section 3.2).
     - Router bench ``peak``, ``router_gbps`` at least 855. Router bench
       ``directed`` for the tie rules. Fabric bench ``workload``, injection
       rate per port.
   * - R4
     - ``rst_n`` alone clears the fabric's credits toward clusters that send no
       new ones, so ejection stops. A cluster reset mid-packet leaves a VC held
       for a tail that never comes. A short ready pulse lets flits in flight
       overflow the cluster.
     - high
     - Ready protocol with zeroed credits, re-advertisement, a minimum ready-low
       time, dropping and closing error tails (interface, section 4).
     - Fabric bench ``resets`` and ``cluster_reset``. Model
       ``murphi/cnoc_link.m`` with one-sided resets.
   * - R5
     - At FIFO_DEPTH 2 a stretched port moves 0.75 flit per cycle and at 3 the
       centre local port 0.9, on 8- and 10-cycle loops.
     - medium
     - FIFO_DEPTH is 4 or 5, whichever synthesis puts nearer 40,000 instances
       (specification, sections 1.2 and 4.3).
     - Tile synthesis stage, first cell count. Router bench ``random_*`` with
       6-, 8- and 10-cycle neighbour loops. Fabric bench ``workload``.
   * - R6
     - The counter bank and APB block need about 3,200 um2 at 62%, and an 8 um
       strip along the notch edges holds about 1,800 um2.
     - medium
     - The strip is 15 um, derived from its cells (specification,
       section 9.2). Its horizontal leg is over its track budget with the
       current site table, which is open (specification, section 9.5).
     - Top placement stage, strip utilization. Floorplan check script of the
       top in CI (still to be written).
   * - R7
     - With mirrored copies only, the local ports of sites (0,1), (1,1) and
       (2,1) cannot face their outline edge and share channels with links.
     - medium
     - Routes, register stages and track budgets are listed (specification,
       sections 9.4 and 9.5). The channel between rows 1 and 2 is over budget
       with the current site table, which is open.
     - Top global route stage, congestion map and overflow.
   * - R8
     - The tile's power came from a router-bench permutation, and the drop along
       M6 between the top's M7 straps (about 0.29%) was counted at neither
       level, taking 2.4% to about 2.7%.
     - medium
     - The router bench's workload replays the virus as one tile sees it, and
       the tile's IR analysis is fed only where the top's M7 straps cross its
       M6 pins (specification, section 10).
     - Sign-off IR at both levels in the final stage. Per-copy IR script with
       its table before and after the hot-spot fixes (still to be written).
   * - R9
     - A 12-input round-robin VC arbiter, the credit check and both switch
       arbiter stages in series are about 17 levels, 650 ps in SLVT, more than
       the logic budget at SS (specification, section 11.1).
     - medium
     - Switch allocation is speculative and runs in parallel with VC
       allocation, and a switch grant whose VC request fails is dropped
       (specification, section 3.5).
     - Tile placement stage, timing at SS of the allocator and route paths.
       Model ``murphi/cnoc_pipe.m`` with speculation (still to be written).
       Router bench ``directed``.
   * - R10
     - End-to-end latency between neighbours includes the local-port and
       input stages, 10 cycles for one hop, though each hop takes 4.
     - low
     - ``hop_latency_cycles`` is the worst over all pairs of zero-load latency
       less the source's loop-back latency, divided by the hops
       (specification, section 4.2).
     - Fabric bench ``zero_load``, goal at most 6. The derived worst is 6.0,
       with no margin.
   * - Case 1
     - With an adaptive VC free only when all its credits are back, a VC stays
       unusable for a whole credit loop after each tail, so a stream of short
       packets on VC 2 runs far below full rate.
     - medium
     - An output VC is free when unheld and its credit count is at least 1, and
       is released when the tail is sent (specification, section 3.5).
     - Model ``murphi/cnoc_link.m`` for deadlock freedom under the new rule.
       Router bench ``peak``, ``router_gbps`` at least 855.
   * - Case 2
     - The fabric resets while a cluster is mid-packet. If the cluster resumes
       the packet after the fabric's ready rises, body flits arrive with no
       head.
     - high
     - The cluster discards half-sent packets, terminates half-received ones
       and starts each VC with a head (interface, section 4.4). The local-port
       unit drops headless flits.
     - Fabric bench ``cluster_reset``, fabric reset mid-packet.
   * - Case 3
     - A cluster resets while the tile's local FIFO is full, with an open
       packet whose tail has not arrived and the next packet blocked behind
       it. The closing tail and new flits of the cluster compete for the same
       freed entry and the FIFO overflows.
     - high
     - A pending close reserves the next freed entry, and no credit goes to the
       cluster while a close is pending (interface, section 4.2).
     - Fabric bench ``cluster_reset``, FIFO full at the reset, credits never
       above FIFO_DEPTH, every packet delivered or closed.
