Tile run 01: first synthesis and the choice of FIFO_DEPTH
=========================================================

The tile RTL was synthesized at the slow corner (SS, RVT, LVT and SLVT
libraries) with a 740.7 ps clock and 150 ps port delays, once at each
accepted depth, before scan insertion, buffering and taps.

The following table gives the counts and the synthesis timing estimate.

==========  ======  =========  ==========  ========  ==============
FIFO_DEPTH  Cells   Registers  Area (um2)  SLVT (%)  Slack (ps)
==========  ======  =========  ==========  ========  ==============
4           25,520  10,396     4,239       6.7       +4
5           29,483  12,450     4,995       6.7       -46
==========  ======  =========  ==========  ========  ==============

Both counts lie below the planned 40,000 placed instances. Scan insertion
swaps flops in place, while buffering, clock tree and taps typically add 20
to 35% of the synthesized count, so depth 5 comes nearest the plan. It also
gives a lone VC 5/6 of full rate on a direct link, and margin on the 8- and
10-cycle loops. ``FIFO_DEPTH`` is therefore set to 5.

The worst path at both depths is the allocation path: from an output VC's
credit-available register through the switch allocator's credit check, both
round-robin stages and the VC grant confirmation, into the FIFO front pointer
and the credit counter, about 22 cells deep. Route computation is shallow,
because the winning output is computed once per destination and selected by
the head's destination. The slack of the allocation path at depth 5 is the
first item for placed timing.

Not run: placement, scan insertion and equivalence on these netlists.
