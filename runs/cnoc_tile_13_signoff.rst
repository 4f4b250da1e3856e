Tile run 13: sign-off in the clean clone of fabric run 18
=========================================================

``make signoff`` ran in a clean clone of commit ``0db49a2`` at 8 threads on
a new machine. The tile flow rebuilt the tile of tile runs 10 and 12, and
the tile's whole run gave ``SIGNOFF PASS cnoc_tile: 26 passed`` with the
figures of tile run 12: setup +32.0 ps at func SS, hold +7.1 ps at FF,
25.07 mW under the router workload, and a drop of 0.483% on VDD and 0.412%
on VSS.

The clone had no ``../shared`` beside it, so the run's lock check was not
applicable ("there is no ../shared/lock, so nothing was compared") and its
record check wrote its 19 figures without comparing them. Once the folder
was put beside the clone, ``signoff run signoff/cnoc_tile.toml --only lock``
(its own ``--out``) passed the lock check (2 of 2 items). The whole run was
not repeated.
