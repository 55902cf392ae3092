Fourth attempt on the clock layers (route-06a to route-06d)
===========================================================

The layout report of release 1.0 found 18.96 um of upper clock wire below M6
outside pin access, on 36 nets. To separate the router's own behaviour from
competition with the signal nets, the 275 clock nets above the leaf level
were routed alone on the global route of the release run: every other
signal net was marked special for the run and its guides removed, so the
detailed router saw only the clock nets, the grid and the blockages of the
reserved tracks. Each run took 5 min 20 s on 6 threads and ended with no
violation. The layout report then judged the clock section (the signal nets
are unrouted there, so its other items do not apply).

::

   route-06a  guides of the flow            17.408 um outside pin access, 32 nets
   route-06b  guides on the routing grid    12.800 um outside pin access, 31 nets
   route-06c  as 06b, on all 277 nets       13.461 um outside pin access, 29 nets

Alone, the nets left M6 and M7 about as much as they did among the signal
nets, so the jogs are not crowding. On ``clock_tree_top_396_net`` the M6 run
changed tracks every 3.99 um, the size of a detailed-routing worker (seven
global-routing cells of 0.57 um), with a short M5 or M7 jog between
neighbouring tracks. Its own guides were 0.6 um wide around the driver's row
and reached 15 nm into the rows on either side, so the router had three rows
of cells to choose from and chose again in each worker. Guides that cover
whole cells (06b) removed that net from the list.

What remains after 06b, by layer: 4.7 um on M3, where a branch buffer's pin
is reached by up to 2.5 um of M3 (beyond the report's 1 um of pin access),
and 8.1 um of M4 and M5 hops where a net comes down from M6 towards a pin and
steps over a neighbour's via. Rewriting the guides of every upper net (06c)
lengthened the upper wire from 7,739 to 9,062 um and gained nothing.

Full route (route-06d)
----------------------

The guides of 06b went into the flow (commit fb3b985), and a clean clone of
that commit ran ``make signoff`` beside the clean run of 76296eb. Its
netlist (apart from file paths) and global-route timing report were the
same as that run's. Detailed routing took 24 min on 8 threads and ended
with no violation, but the layout report on its routed database read
more, not less::

   route-05 (release 1.0)  18.960 um outside pin access, 36 nets
   route-06d               23.675 um outside pin access, 38 nets

The gain of the clock-only route did not carry over to the full route, whose
faults were not taken apart further. The run
was stopped after routing, and the guides went back to those of release 1.0
(commit 456d799). This is the fourth attempt on the clock layers, after the
layer range, own guides for the nets left low and one-track guides on every
upper net. In the clock-only route, what was left were M4 and M5 hops of a
few hundred nanometres next to a via, and M3 walks just beyond 1 um of a pin.
