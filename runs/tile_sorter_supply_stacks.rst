Top global route: supply stacks and the spine's height
======================================================

These runs start from the floorplan of the global-route record (84 rows, the
netlist of 07:52, the routed slice's views) and go through the clock tree and
the global-route stage with its repair, each in a scratch copy of the flow
with the changes named below, at 4 threads. Run A is ``tile_sorter-groute-4a``
in the table of runs, and so on.

Cause
-----

We drew the global router's congestion report as a map of overflow by place.
The rows with the most horizontal overflow were not in the spine but just
inside the slices, 0.4 to 2 um from their spine-facing edges, and almost every
edge in them had no horizontal capacity at all::

  Horizontal congestion, row y = 120.27 um: overflow 426 on 195 edges, capacity 0 on all 195
  Horizontal congestion, row y =  96.33 um: overflow 369 on 185 edges, capacity 0 on 184
  Horizontal congestion, row y = 120.84 um: overflow 364 on 189 edges, capacity 0 on all 189

These rows lie under the M8 straps at y = 96.04 and 121.04 um. The grid drops
a stack from M8 to the slices' M5 supply straps at every crossing, and each
stack had 16 rows of cuts over the full 1.6 um of the strap. The slices have a
strap of each net every 2.16 um, so the M6 pads of the stacks cut every M6
track under each M8 strap every 2.16 um. Over the slices, where M6 is the only
horizontal layer, that is 31% of M6. At the spine-facing edges it closes the
first 2 um of the slice to horizontal wires, which is just where the nets
from the spine climb onto M6 over the slices. The spine's own stacks (every
2.7 um) cut its M6 the same way under its four M8 straps. Overflow within 2 um
of the slice edges was 37% of the total (4,100 of 11,154 tracks), and the
vertical bands of overflow across the spine were the spine's M5 straps, where
the rest of the horizontal load had nowhere else to go.

The tree builder had also given the double spacing to every level of the
trees below the taps (968 nets), because the slices' views carry a clock
insertion delay and cover more than a quarter of the core.

Fix
---

The stacks from M5 to M8 now have two rows of cuts (0.2 um), in the slices
and in the spine. An M8 strap then blocks about four M6 tracks where it
blocked 25. The trees below the taps take the double spacing on their root
nets only (382 nets). With the 84-row spine, the overflow fell from 11,460 to
3,354 tracks (run A), and almost all that was left was vertical, on M7 where
the nets cross the slice edges under slices 1, 2, 5 and 6.

The short stacks have two cuts a level over the slices where there were 16,
and four in the spine where there were 32. With the platform's cut
resistances (8 to 12 ohm), a slice's stack carries about 60 uA (28 mW over
some 730 stacks a net) and drops about 0.9 mV where it dropped 0.1, and a
spine stack about 1.4 mV where it dropped 0.2. That is up to 0.2% of the
supply against the top's 2.5%, by hand: the drop was not analysed again.

Placement trials
----------------

The channels held about 3,100 of the top's cells after placement, 1,577 in the
channel east of slice 2 and 1,144 in the centre one: the AXI port buffers
(their pins stand over slices 1 and 2 on the north edge), chains of slew
buffers down the channels, and logic that belongs to no unit. Run B removed
the channel rows further than 10 um from the spine. Those cells then went into
the spine, and the overflow rose from 3,354 to 59,670 tracks (first routes
714,237 against 494,315). The rows stay.

Run J placed the 110-row floorplan of run D with timing- and
routability-driven global placement in place of the plain one that the
common placement step runs. It spread the units' cells further (setup -75 ps
after placement against -11), and global routing overflowed by 52,243 tracks
(first routes 747,092), so the plain placement stays.

Spine height
------------

With the short stacks, taller spines were tried, sized by the share of the
placed cells over spine and channels:

=============================== ========= ========= ========= =========
figure                          groute-3  A         C         D
=============================== ========= ========= ========= =========
spine rows                      84        84        100       110
utilisation at placement        53%       53%       46%       43%
overflow of the first routes    588,532   494,315   461,203   441,392
overflow at the end             11,460    3,354     564       159
tightest spot                   201%      180%      154%      146%
setup WNS before repair (ps)    -665.1    -488.5    -494.5    -374.1
setup WNS after repair (ps)     -575.1    -490.7    -465.7    -368.1
hold WNS after repair (ps)      -63.6     -53.4     -13.5     -39.9
hold buffers, share of area     9.1%      9.9%      8.1%      8.9%
=============================== ========= ========= ========= =========

The earlier scratch spine of 118 rows, with the long stacks, had ended at 246.
The flow now sizes the spine for 42% of the placed cells over spine and
channels (110 rows, 29.7 um, outline 656.6 x 224.1 um), against the 54% that
the specification asks for. That is a measured miss of the utilisation
target: at 54% the spine's horizontal tracks cannot carry the buses that cross
its middle (about 2,000 to 2,400 nets cross each vertical line between 300
and 490 um) together with the spine's own wiring. The 159 tracks that remain
lie in the M8 strap just inside the south slices (y = 96 um) and at the AXI
pins by the channel east of slice 2 (x = 490 um, y = 213 to 216 um).

Not checked
-----------

The drop across the grid with the short stacks, and detailed routing. Timing
on these global routes is the subject of the global-route timing record.
