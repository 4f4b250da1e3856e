Fabric run 10: the top on the true abstract
===========================================

The top was built on the tile of tile run 09, whose abstract carries the real
wires and cuts near the edges and leaves the pin-access band open, and was
routed against that LEF itself, as sign-off's ``[[macro]]`` names it. The
edited copy with slots beside the pins is gone. Three ways of writing the
pins' stubs were tried, with the results listed in the following table.

==================================  =================================  ===================================
Stubs in the abstract               Global route overflow (edges)      Result
==================================  =================================  ===================================
Part of each pin                    17 (M3 3, M5 2, M6 11, M7 1)       stopped at global route
Obstructions touching the pins      0                                  routed, 0 router violations
Obstructions 0.072 um beyond        6, all M6                          carried to fabric run 12
==================================  =================================  ===================================

Written into the pins, the stubs moved each pin's centre 0.13 um into the
tile, and global routing took the pins from gcells inside the top's
keep-out. Written as obstructions that touch the pins, the layout routed
clean, but ``signoff run signoff/cnoc_fabric.toml --only routing`` found
22,960 end-of-line faults on M4 and M5, two at the inner end of each
connected pin, where the top's wire ends against the obstruction. None of
the 622 faults of fabric run 08 appeared. The gap of 0.072 um clears the
end-of-line keep-out (0.048 um) and is too short for a via pad of another
net with its spacing (0.094 um). The metal in it is the pin's own stub.

The layout with touching stubs missed setup by 102.4 ps after detailed
routing, at a long local-5 wire (``u_tile5/loc_out_data[53]`` through a
BUFx2 driving 43.4 fF at a 360 ps slew), and by 8.2 ps after the ECO stage,
at ``loc6_out_data[31]``. The ECO took 1,230 s. Whether the abstract or the
placement caused the routed miss was not diagnosed.

With the gap the remaining overflow lies in gcells that straddle the east
edge of router 5 and the west edge of router 6, each with capacity 0 and one
wire that reaches a pin. The band leaves those pins open to the detailed
router, so global routing goes on past them (fabric run 12).
