Fabric run 26: fenced clock buffers with hold buffers on scan inputs (trial)
===========================================================================

Fabric run 25 met the top's clock-tree slew target at every pin by moving
the clock buffers of fenced gates into their fences, but sign-off read hold
at -1.1 ps at FF on three scan paths inside local 7's unit, where the flow
read +4.8 ps, and a hold margin of 6 ps for the whole top put in 1,775
buffers and took two tree pins to 60.5 ps. The three misses all end at scan
inputs (``SI`` pins), whose paths have the whole shift period for setup.
This run kept fabric run 25's tree and route stages and ran the ECO again
from its routed layout with one change: after the ECO's hold repair, every
scan input whose hold at FF reads under 6 ps (the 5.9 ps between the flow
and sign-off on the worst of the three) gets one BUFx2 in front of it. It
was ``make fabric-final`` in fabric run 25's build copy, at 8 threads, with
the change applied by hand to the ECO script; nothing of it was committed.

Result
------

The hold check put 5 buffers in front of scan inputs. The ECO closed in its
first pass, in 66 s, at +10.0 ps setup at SS and +3.4 ps hold at FF, with
no router violation and no pin over the closing slew. The stages from the
ECO to GDS took 479 s with the clock-slew check.

The top's clock-tree slew check passed at SS and FF in both modes: every
one of the 9,591 tree pins under 60 ps, worst 58.6 ps at
``clkbuf_leaf_0__13948_/A`` at SS, 43.6 ps at FF.

The route gate, the floorplan check of the final layout, the Vt share (1.3%
SLVT), equivalence with the RTL and flat timing (+10.0 ps setup at func SS,
+3.4 ps hold at FF) passed.

``signoff run --only lock,slack,electrical`` passed electrical but still
failed slack: hold at FF read -0.66 ps from ``loc_out_data[110]`` to
``open_dest[1][2]/SI`` in local 7's unit, and two endpoints missed by
0.9 ps in all, in both modes. Whether any of the 5 buffers went onto these
two paths was not looked at.

Decision
--------

Nothing was kept. The clock-slew fix of fabric run 25 needs a hold repair
of the scan paths under the gated local units' registers that leaves
sign-off some margin, and a whole ``make signoff`` after it; this run ended
0.66 ps short, and the session had no time left for another. The other
groups of sign-off were not run on this layout.
