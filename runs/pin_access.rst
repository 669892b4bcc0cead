Macro pin access
================

The first detailed route (commit 7a5e19e before the fix) ended with 2,160 router
markers, all on M4 and M5 at 12 of the 24 macro pin edges, and 12 more between
back-to-back macros.

Cause: each macro pin is a 24 nm square on M4 that ends 24 nm short of a supply bar.
Where no M5 track lay just outside the pin edge, the router reached in through the
pin and hit the bars. Back-to-back macros placed on the site grid stood 10 nm apart,
where their M1 to M3 obstructions need 18 nm.

Fix: the floorplan moves each pair by up to three sites so that its pin edge sits on
an M5 track, and parts the pair by one more site. The planned channel grew from 10.0
to 10.5 um so that it stays above 10 um after the moves. M4 obstructions over the pin
gaps (3,581 markers) and off-track routing (2,151) were tried and did not help.

=============================  ======  =====
figure                         before  after
=============================  ======  =====
router markers                 2,172   0
core width (um)                223.8   228.3
setup WNS after routing (ps)   n/a     +88
hold WNS after routing (ps)    n/a     +11.4
=============================  ======  =====

Detailed routing still spends about three minutes near 2,000 markers and reaches 0
only in its last passes, so closure at the macro pins has little margin.
