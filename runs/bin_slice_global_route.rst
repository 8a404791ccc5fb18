Slice congestion at global route
================================

Global routing of the slice on M2 to M5, with a share of each layer's tracks
kept back for the detailed router, left a few dozen gcell edges over that
reduced capacity. The router added that every one of them still had free
tracks. We judged each change at global route before any detailed
route.

Cause
-----

The congestion report put nearly every edge in the rows just below the west
register-file pair (x 44 to 72 um, y 50 to 64 um) and at the foot of its pin
channel. The two register files of a pair send about 300 wires out of the bottom
of their shared 6 um channel, and those wires fan out horizontally into rows
that placement had filled to its density target::

  violation type: Horizontal congestion
  	comment: capacity:13 usage:14 congestion:1
  	bbox = (54.1500, 54.7200) - (54.7200, 55.2900) on Layer -

Fixes tried
-----------

Each row is one run of the same synthesized slice (29,363 cells). Setup and
hold are the flow's own figures after the repair at global route, functional
mode, SS and FF.

============================================ ============== ========= ========
change                                       edges over     setup ps  hold ps
============================================ ============== ========= ========
reserve 25%, density 0.70, 6 um channels     29 (30 tracks) 35.4      10.0
reserve 20%                                  16 (17 tracks) 33.4      -3.9
10 um pin channels                           36 (36 tracks) 11.5      10.0
6 um channels, density 0.62                  10 (10 tracks) 18.5      7.8
rows below each pair at half density (8 um)  5 (5 tracks)   25.6      10.5
the same, reserve 15%                        6 (6 tracks)   25.2      10.6
reserve 20%, input buffers, clock slew aim   2 (2 tracks)   14.0      10.1
============================================ ============== ========= ========

Wider channels made it worse, because the wires still leave at the bottom and
the larger partial blockages pushed more logic into the rows below. Lowering the
placement density and keeping the rows just below each register-file pair half
empty (an 8 um band, removed with the other partial blockages after global
placement) moved the wires apart. We kept density 0.62, the half-density band
and a reserve of 20%.

The edges left are gcells that a macro or the die edge cuts short: the bottom
row along the pins (capacity 10 to 14) and the corners of the register files
(capacity 3 to 5), each one track over. The detailed router closed every
run of this series with no violation, in 36 to 97 s on eight threads, for
271,000 um of wire and 420,000 vias.

Not checked
-----------

What the half-density band costs in timing on its own. The worst paths at
global route now end at the slice's port registers (14.0 ps at SS), not in the
units below the register files.
