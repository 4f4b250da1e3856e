Tile run 12: sign-off with the fabric's new feed points
=======================================================

The tile layout is that of tile run 10, rebuilt byte for byte in the clean
clone of fabric run 17. Its feed points (``signoff/cnoc_tile.power.toml``,
written by ``flow/tile/power_sources.tcl``) now include the crossings of
the two VSS straps that the top places 2.12 um either side of each tile's
centre line, 200 VSS points in place of 160. The whole run gave
``SIGNOFF PASS cnoc_tile: 27 passed`` with the figures listed in the
following table.

=====================================  ===============  ===============
Figure                                 Tile run 10      Tile run 12
=====================================  ===============  ===============
Setup slack, func SS (ps)              +32.0            +32.0
Hold slack, FF (ps)                    +7.1             +7.1
Power, router workload (mW)            25.1             25.1
VDD drop (%)                           0.483            0.483
VSS rise (%)                           0.413            0.411
=====================================  ===============  ===============

The drop of each copy under its own replay of the fabric virus (``make
tile-ir-copies``, fed at the same points) is 0.366 to 0.425% on VDD and 0.334
to 0.343% on VSS, the same range as tile run 10.
