Top global route and the spine's east end
==========================================

The top was placed with its eight partitions and globally routed once to test
the spine height of 100 um that design review R4 asks for. The first run used
a stand-in partition abstract of 185 x 131 um and the spine RTL as committed
with the first top flow. Later runs used the partition's own abstract and
timing views from ``pipe-place-01``.

First run
---------

Global route left 2,075 tracks of overflow, 2,017 of them within 50 um of the
spine's east end. The worst gcells lay at x = 794.6 um, y 131 to 141 um,
where the spine meets the east strip, each 7 tracks over. The congestion map
showed why. The east pins had been packed onto every M4 and M6 track near the
spine's centre line, so about 2,168 pins sat in some 70 um of the edge, and
the fenced east pin registers in a 24 x 70 um box beside them. Every
horizontal track there carried both the registers' inputs from the spine and
their outputs to the pins. The cut through the spine itself was not the limit.

Fixes
-----

* West and east pins were spread in pipe order over the whole range that
  both outlines keep, pipes 0 to 3 from y = 0 to the reduced spine centre and
  pipes 4 to 7 from the base spine centre to the reduced die height.
* Each pipe's pin registers and pin buffers stand in a band at the die edge
  over that pipe's pins. A fence over the whole strip had drawn them to its
  inner edge and put every turn into its first micron.
* Repeaters stand beside the spine at each corner of the strip, because
  legalization had moved the placer's buffers up to 142 um off their line.
* The strip width was derived from the vertical demand at the corners (817
  bits at the south-east corner of the base outline) against 42.6 usable
  tracks a micron on M3, M5 and M7 at 80% fill, which gives 24.0 um.

Figures
-------

==========================  ======================  ======================
figure                      first run (stand-in)    partition's own views
==========================  ======================  ======================
die (um)                    819.07 x 362.34         819.50 x 350.46
overflow, total (tracks)    2,075                   37
M2 / M4 / M6                752 / 488 / 741         14 / 9 / 12
M3 / M5 / M7                32 / 22 / 40            2 / 0 / 0
overflow in the strips      2,017 at the east end   0
placed WNS / TNS (ps)       +108.5 / 0              -9.8 / -90.7
global route WNS / TNS      +54.0 / 0               -44.9 / -127.0
==========================  ======================  ======================

The remaining overflow is 1 to 3 tracks a gcell at the result-register
fences of pipes 3 and 7, inside the spine. The failing paths after global
route are pipe 0's result lanes into the east registers and pipe 7's inputs
from its retiming registers. They need placement of the retiming registers by
the partition's port budget, and timing repair after the clock tree, which
this run did not have. Timing rests on the SRAMs' typical view and ideal
clocks, so these figures are estimates. The run took 35 s from floorplan to
global route at 4 threads, with a peak of 946 MB.
