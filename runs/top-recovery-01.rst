Release 1.2 spine: clock tree, hold trim and power recovery
===========================================================

Release 1.2 lays the spine of ``srh_top`` out again from release 1.1's
placement, in both outlines, to recover the area and power that the
breakdown (``spine-breakdown-01``) traced to the clock tree and to hold
padding. The outline, pins, power grid, scan and placement are release 1.1's.
The new stages are in ``flow/top/cts_trunk.tcl`` (tree) and
``flow/top/recover.tcl`` (hold trim and power recovery), with the global
route, route and final stages of release 1.1 run under ``RELEASE=1.2``. Make
builds them in ``build/srh_top/release12`` and
``build/srh_top_reduced/release12``, after release 1.1's layout.

Every figure here is the router's, on its own extraction or placement
estimate, unless it names sign-off. Timing rests on the SRAMs' typical-only
view, so every slack and arrival is an estimate.

Causes and fixes
----------------

The breakdown found three causes, and each has its fix in the flow:

* The tree builder balanced the spine's registers to the partitions' own
  insertion delay (268 ps behind each partition's pin), and stacked ten to
  twelve levels of RVT buffers. The spine's registers arrived at 641 ps
  midway at SS, and the OCV on that tree set the hold padding at every port.
  Release 1.2 builds the spine's tree with the partitions taken off the clock
  net, in LVT, with buffers up to 180 um apart, and hangs the partitions on an
  H trunk of four LVT cells from the port.
* The route stages read the constraints before any wire estimate, so the
  port budgets' reference register was picked on cell delays alone, 22 ps
  after the mean in the reduced outline. Each 1.2 stage reads them again on
  its wires.
* Most hold padding added on the global routes' estimate was not needed on
  the routed wires. A last stage gives setup slack beyond 40 ps back as
  smaller or slower cells, takes out every padding cell whose path keeps
  12 ps beyond the cell's delay, routes the changes and repairs hold to 8 ps.

The spaced entry lines of release 1.1 now take their rule at global route.

Trials at the tree stage
------------------------

Each trial read release 1.1's ``6_detail_place.odb`` of the base outline and
ran the tree stage alone (about 25 s). Mean of all is the midway arrival of
the 6,095 ``clk_core`` registers at SS on the placement estimate, late is the
late arrival, and hold cells those that the stage's repair added.

=============================================  ===========  ======  ======  ==========
trial                                          mean of all  late    spread  hold cells
=============================================  ===========  ======  ======  ==========
release 1.1's tree (RVT, balanced to blocks)   726.4        778.7   61.5    3,623
LVT cells                                      572.5        611.5   75.7    2,544
LVT, ``-no_insertion_delay``                   560.0        597.9   258.1   2,321
RVT, ``-no_insertion_delay``                   649.1        697.4   286.0   4,501
LVT, partitions taken off, H trunk             630.2        673.3   57.0    n/a
same, buffers up to 180 um, clusters of 40     576.2        615.7   43.4    n/a
=============================================  ===========  ======  ======  ==========

``-no_insertion_delay`` also ignores the design's own gates and spread the
registers over 260 ps, so it was dropped. With the partitions off the net and
the builder's own spacing, the spine's tree alone still arrived at 673 ps: it
stacked ten levels between the root and the strips, wandering back and forth
in the east strip. Letting it place buffers up to 180 um apart, with clusters
of up to 40 registers within 80 um, brought it to 616 ps. Spacings of 120,
150 and 250 um, and clusters of 20 within 40 um, came out later.

Attempts on the whole flow
--------------------------

Each attempt ran the new stages to the final database in both outlines
(about 6 minutes at 4 threads). Area is the spine's cell area without fill
and taps, and the last two columns the flow's own tree report on the final
database at SS.

.. list-table::
   :header-rows: 1

   * - attempt
     - area base / reduced (um2)
     - hold cells
     - mean of all (ps)
     - spread (ps)
   * - release 1.1
     - 5,101 / 5,947
     - 8,554 / 18,293
     - 641.4 / 561.1
     - 58.4 / 81.4
   * - 1: LVT tree, trunk, constraints read on wires, trim and recovery with
       a final hold margin of 5 ps
     - 4,549 / 4,878
     - 3,666 / 5,384
     - 472.4 / 543.0
     - 44.7 / 68.4
   * - 2: as 1, the south and north input buffers locked at the channels'
       feet, the tree evened out again after the gates were sized, margin 8 ps
     - 4,705 / 5,085
     - 3,643 / 5,325
     - 480.6 / 545.7
     - 50.9 / 72.0
   * - 3: as 1, margin 8 ps
     - 4,703 / 4,702
     - 3,913 / 5,379
     - 466.3 / 537.8
     - 42.2 / 72.0
   * - 4: as 3, no hold margin at global route
     - 4,788 / 4,707
     - 3,918 / 5,446
     - 468.8 / 538.3
     - 50.7 / 75.1
   * - 5: as 3, the trunk on a root of its own
     - 4,511 / 4,870
     - 3,602 / 5,446
     - 461.7 / 508.9
     - 44.3 / 63.5
   * - 6: as 5, placement's slew and repeater buffers taken out at global
       route and the long wires buffered afresh
     - 4,395 / 4,584
     - 3,744 / 5,713
     - 470.9 / 517.4
     - 46.2 / 68.1
   * - 7: as 6, recovery margin 30 ps, trim margin 10 ps (base only)
     - 4,373 / n/a
     - 3,620 / n/a
     - n/a
     - n/a
   * - 8: as 6, recovery margin 30 ps, turn repeaters sizable, registers back
       to their smallest size (release 1.2)
     - 4,332 / see below
     - 3,786 / see below
     - 470.9 / see below
     - 46.1 / see below

Attempt 1 moved the buffers of the south and north inputs to the central
channels' feet, since their lines take the spaced entry rule and, with the
buffers beside the partitions 200 um away, 60 spaced scan lines overflowed the
spine's south edge (spine overflow 146 tracks against 25 without the rule).
Timing repair moved them back. Locked there in attempt 2, they halved the base
outline's overflow and raised the reduced one's, and the slew repair at global
route added some 2,700 buffers more, so the move was dropped. Attempt 4 left
as many hold buffers at global route as attempt 3 and was dropped too.

In attempt 3 the base outline's registers arrived 22 ps before the
partitions' registers, and the reduced outline's 53 ps after them, because
the builder stacked two more levels there (10 to 11 against 8 to 10), the
first a ``BUFx4`` that took 76 ps beside the root. The trunk hung on the
spine tree's root, and its 500 um of wire slowed that root. With a root of its
own for the trunk the tree stage read the spine's registers 21 ps earlier in
the base outline and 40 ps earlier in the reduced one, and the partitions'
pins 30 to 40 ps later.

Attempt 5 on the final databases:

=====================================  ==================  ==================
figure (router, final database)        base                reduced
=====================================  ==================  ==================
spine cell area, no fill or tap (um2)  4,511 (5,101)       4,870 (5,947)
cells, no fill or tap                  39,382 (44,186)     44,520 (54,666)
hold cells                             3,602 (8,554)       5,446 (18,293)
slew buffers                           5,109 (4,939)       8,179 (5,482)
clk_core, mean of all at SS (ps)       461.7 (641.4)       508.9 (561.1)
spread of late arrival at SS (ps)      44.3 (58.4)         63.5 (81.4)
port skew at SS / FF (ps)              20.6 / 14.3         33.7 / 17.4
partition clock pins, late (ps)        292 to 296 (386)    274 to 283 (394)
worst setup at SS (ps)                 +33.9               +40.0
worst hold at FF (ps)                  +8.2                +8.2
hold cells taken out by the trim       4,351 of 5,920      6,579 of 9,173
=====================================  ==================  ==================

Release 1.1's figures are in parentheses. Both final databases have no
router violation and no wiring fault. The global route stage's own overflow
report reads 63 tracks in the base spine and 1,227 in the reduced one, most
of it one to three tracks a gcell along the spine's south edge, where the
spaced scan lines run to the partitions; its last routing pass reports 54
tracks, and detailed routing closed every net.

Attempt 6 took 5,159 of placement's slew and repeater buffers out at global
route in the base outline and 5,113 in the reduced one, and repair put back
what the routes' slew and setup needed: about 2,000 cells fewer at the same
slack. The spine's overflow at global route fell to 3 tracks base and 32
reduced. A trial on the placement estimate had first shown 7,273 buffers out,
4,286 back and setup unchanged.

The base area then stood 59 um2 over its goal. A recovery margin of 30 ps in
place of 40 took 22 um2 (attempt 7), 25 ps only 2 more, and one round of
the hold trim in place of three left 1,300 more hold cells. Letting the
recovery size the 2,101 turn repeaters, whose dont_touch had only kept them
through placement, took 38 um2, and putting back to ``SDFHx1`` the 790
registers that setup repair had made larger and that keep the 30 ps took
the rest (attempt 8). Attempts 7 and 8 reran only the last stage on attempt
6's routed database.

Power at the workload
---------------------

``signoff run signoff/srh_top.toml --only power`` on attempt 3's layouts and
on release 1.1's, each in a folder of its own. These runs count the spine
alone, since no partition run was loaded. By group, in mW at TT:

==============  ===========  ===========  ===========  ===========
group           1.1 base     1.2 base     1.1 reduced  1.2 reduced
==============  ===========  ===========  ===========  ===========
total           30.93        31.24        32.59        31.07
clock           3.89         3.83         3.70         4.03
sequential      10.78        10.74        10.73        10.75
combinational   16.25        16.67        18.15        16.29
switching       17.64        18.07        18.31        18.07
internal        13.27        13.17        14.27        13.00
==============  ===========  ===========  ===========  ===========

By the cells that draw it, from ``power/instances.tsv``: registers 10.7 mW,
the tree 3.8 to 4.0 mW, repeaters and slew buffers (which drive the lanes'
long wires) 14.4 to 15.1 mW, and hold padding 1.0 to 1.1 mW, down from 1.3
and 2.7 mW. The wires' switching sets most of the spine's power, and it
follows the lanes' length, which the floorplan fixes.
