Tile run 03: first placement and the port register strips
=========================================================

The released tile RTL (``FIFO_DEPTH`` 5) was taken through ``make tile-place``
and ``make tile-abstract``. The floorplan sizes a 102.6 x 102.6 um die for
61.84% starting utilization of the scan-inserted netlist (target 62%), swaps
all 12,639 flops for their scan twins, places 1,492 taps, the pins of the
frame and the M1/M2, M5 and M6 grid. Placement is timing-driven, the scan
chains are stitched by location after global placement (four chains of 3,159
and 3,160 flops on ``clk``), and ports are buffered before repair and
detailed placement.

A first placement without guidance met the clock at SS only narrowly and left
the output registers in the middle of the tile, next to the crossbar. The
centroids of the flops of each group (from the placed DEF) showed it::

    g_output[0].u_output_port.link    137  centre   51.5   66.6  mean spread  16.5  11.5
    g_output[4].u_output_port.link    137  centre   58.2   48.3  mean spread  15.0  15.3

The ring0 pins are on the north edge (y = 102.6 um) and the local pins on the
south edge, so both strings of output registers lay 40 to 50 um from their
pins. The floorplan now gives each port an inclusive region, a strip along
its pins, for the registers that are wired straight to those pins
(``flow/tile/guide.tcl``). The registers are found by tracing the port nets,
284 for each ring port and 276 for the local port. After that change the
same groups read::

    g_output[0].u_output_port.link    137  centre   33.5   97.7  mean spread   7.7   0.8
    g_output[4].u_output_port.link    137  centre   52.2    3.1  mean spread  18.7   0.4

The input FIFOs lie beside their ports in both runs (ring0 north-west,
ring1 north-east, ring2 east, ring3 west, local south), and the allocators and
the route table sit in the middle third of the die. The following table
compares the two placements at SS with ideal clocks and placement parasitics.

==========================  ===========  ===========
Figure                      No strips    With strips
==========================  ===========  ===========
Worst setup slack (ps)      -2.5         +12.9
Setup TNS (ps)              -2.8         0.0
Worst hold slack (ps)       +5.4         +4.4
Cell area (um2)             6,560        6,559
Placed utilization (%)      64.7         64.7
==========================  ===========  ===========

With the strips, the worst setup paths run from the VC occupancy counters of
the ring0 input port through the side-band sum, quantizer and fold into the
congestion send register (23 cells, +12.9 ps), and from an output port's
credit-available register through switch allocation into another output's
held flag (16 cells, +16.7 ps)::

    12.9 g_input[0].u_input_port.g_vc[1].u_fifo.count[0]$_DFFE_PP_ -> u_sideband.link_cong_out[30]$_DFF_P_
    16.7 g_output[3].u_output_port.credit_ok[1]$_DFF_P_ -> g_output[4].u_output_port.held[0]$_DFFE_PP_

A trial global route of the placed tile on M2 to M6 ended with no overflow
(153 tracks over at the first routes) and 27% of the tracks in use, and timed
at +0.3 ps with global-route parasitics. The worst hold slack, +4.4 ps, is
on the scan input into the first flop of chain 0, which has no cell between
them. The SLVT share is 16.2% of the placed logic cells (limit 32%), most of
it the 1,477 port buffers.

Run times on 8 threads: synthesis 29 s (4 threads), floorplan 2 s,
placement 12 s, the three abstract views 7 s each.

Not run or not met: the clock tree, hold repair and timing repair, which
belong to later stages; the functional timing of paths behind clock gates in
shift mode, which OpenSTA leaves unconstrained once the gates' SE is held at
1 (10,050 endpoints, all SI pins); equivalence; sign-off of any kind. The
abstract views come from the placed tile with ideal clocks, so their clock to
output figures hold no tree latency and must be replaced once the tree is
built.
