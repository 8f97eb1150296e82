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
   * - 9: as 8 with the 45 ps recovery margin, slew repair at 25% and port
       buffers kept; placement's inverter pairs taken out at global route too
     - 4,012 / 4,181
     - 3,903 / 5,801
     - late 496.3 / 549.5
     - 44.3 / 67.8
   * - 10: as 9, each clock gate placed at its registers' centre before the
       tree, and every gate sized by its load
     - 4,216 / 4,040
     - 4,313 / 3,896
     - late 513.5 / 486.9
     - 48.7 / 64.2
   * - 11: as 10, hold margins 16 ps (trim) and 14 ps (last repair), every
       input's late budget 30 ps longer in the layout stages (release 1.2)
     - 4,283 / 4,054
     - 5,051 / 3,975
     - late 515.9 / 484.4
     - 53.7 / 62.7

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
pins 30 to 40 ps later. A further trial put a buffer on the port's line at
the spine's centre ahead of the tree builder: at the tree stage it brought
the reduced outline's registers 48 ps earlier (mean of all 558 against 607
ps) and the base outline's 37 ps later (592 against 555 ps). It changes the
builder's topology rather than a cause, so it was not taken, and the reduced
tree's two extra levels stay open.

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

Attempt 6 left placement's inverter pairs, since the buffer removal takes
buffers alone: 12,743 cells named by placement's setup repair stood in the
base layout, 652.8 um2, nearly all ``INVx1`` and ``INVx2`` side by side, the
first driving the second alone (5,831 such inverters, and 5,916 of their
output nets under 5 um). Attempt 9 takes each such pair out at global route
where neither inverter stands at a port, and joins the second's loads to the
first's input: 5,763 pairs base and 5,947 reduced. Slew repair then put in
7,869 and 8,110 buffers, against 5,066 and 5,180 with the pairs kept, and
setup on the routed database rose from +50.0 to +65.3 ps base and from +36.5
to +48.0 ps reduced, hold +8.2 and +8.0 ps at FF. The spine's cells fell
from 38,280 to 29,635 base and from 40,754 to 31,520 reduced. Attempt 9's
columns above give late arrival at SS, not the mean of all.
Sign-off's power check (``--only power``) read 496.86 mW base and 498.48 mW
reduced, 1.42 and 1.56 mW below attempt 8's flow: the spine's own 28.39 mW
base is registers 10.37, slew buffers 8.50, the tree 3.74, turn repeaters
2.37, the netlist's own inverters and buffers 1.22 and hold padding 0.94 mW.

The reduced outline's tree still came about 50 ps later than the base one's.
The flow's tree report on the tree stage's database (late arrival at SS,
placement estimate) read a mean of 580.7 ps base and 635.7 ps reduced, and
tracing each register's clock path back to the port found the cause: the
reduced outline's latest branch was the broadcaster's operation gate, an
``ICGx1`` that clocks 56 registers from 22 to 453 um along the spine. It
stood 374 um from its farthest register (200 um in the base outline), and the
builder hung a chain of ``BUFx4`` on it that reached its registers at 674 ps.
The builder balances the tree to its latest branch, so every other branch was
padded to it. Trials at the tree stage, each on both outlines (mean and spread
of late arrival at SS on the tree stage's database, base / reduced):

===================================================  ===============  ===============
trial                                                base             reduced
===================================================  ===============  ===============
attempt 9's tree                                     580.7 / 66.2     635.7 / 71.3
no ``BUFx4`` in the tree                             585.6 / 82.8     594.3 / 72.4
gate copies allowed (no effect: logic is kept)       580.7 / 66.2     635.7 / 71.3
slew aim 40 ps in place of 60                        615.6 / 61.5     604.4 / 72.3
gates at their registers' centre, all gates sized    594.2 / 66.4     565.5 / 53.2
same, leaf buffers sized to a 40 ps slew             588.0 / 72.9     556.4 / 54.8
===================================================  ===============  ===============

Without ``BUFx4`` the reduced tree came earlier, but the base one's spread
rose; routed, the two read 502.3 / 87.5 ps and 509.4 / 77.7 ps, so it was
dropped, as were the slew aim and the leaf sizing, which widened the spread.
Placing each gate at its registers' centre, and sizing every gate by its load
rather than the lanes' alone (the broadcaster's and the register port's gates
had stayed ``ICGx1``), is attempt 10: routed, the reduced outline's registers
came 63 ps earlier and the base outline's 17 ps later. In the base outline the
moved retime gates left the retime registers' paths into the partitions 62 ps
short at global route, and setup repair there added 3,095 buffers, which the
recovery stage did not take back (4,216 um2 against 4,012 in attempt 9).

Sign-off's ``slack``, ``clocks`` and ``power`` checks (``--only``, each
outline in a folder of its own) on attempt 10's layouts:

=====================================  ===========  ===========  ==========
figure (sign-off, attempt 10)          base         reduced      goal
=====================================  ===========  ===========  ==========
``clk_core`` insertion at SS (ps)      491.0        461.6        500
clock skew at SS (ps)                  61.7         71.1         65
port-register skew (ps)                25.4         35.7         50
top setup at SS (ps)                   +3.6         +33.8        +26.0
top hold at FF (ps)                    -0.1         +2.6         +5
power at the workload (mW)             497.42       498.32       494.4 / 496.8
=====================================  ===========  ===========  ==========

::

    fail hold/func/FF: -0.000108 ns (at least 0), u_pipe7/out_tag[12] to
      u_lane7.result_tag_q[12]$_DFF_P_/D; 1 of 13208 endpoints miss
    0.0036 Startpoint: scan_in[64] (input port clocked by clk_core)
           Endpoint: u_lane0.west_data_q[7]$_DFF_P_

The router had read +39.5 ps and +8.4 ps on those two paths. On the scan
input, six ``BUFx2`` from slew repair carry the line from the south edge to
the west strip, and sign-off read 35.9 ps less: the port's driver 17.5 ps
slower, the port budgets' reference register 13.2 ps later, the line 9.1 ps
and the setup time 2.2 ps longer, less 6.1 ps of later capture clock. On the
hold path sign-off read the capture register's gated branch 13.0 ps later
and the partition's trunk 4.7 ps later. Attempt 11 therefore keeps 14 ps of
hold in the last repair (16 ps in the trim) and widens every input's late
budget by 30 ps in release 1.2's layout stages alone; with the widened
budgets, global route's setup repair buffered the scan lines again. Its
router figures carry the widening: +48.9 ps base and +43.3 ps reduced are
read against budgets 30 ps tighter than the specification's on every input
path. Release 1.0's and 1.1's ECO DEFs still rebuilt byte for byte after the
change (``9bf2b7fe`` and ``ef779e66``, ``c017c998`` and ``53091513``).
The reduced outline's skew missed its goal in three attempts (the LVT tree
with its trunk on a root of its own, the buffer at the spine's centre, the
gates at their registers' centre) and stands in ``signoff/pending``: 71.1 ps
here and 66.6 ps on attempt 11's ``--record`` run (``release-05``).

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

Rebuild from a clean clone
--------------------------

A clean clone of commit ``83c0fc9``, with ``build/`` linked to an empty
folder, ran ``make pipe`` in both outlines, ``make top-synth``, then in each
outline ``make top-gds``, ``make top-eco TOP_RELEASE=1.1`` and ``make
top-eco top-power-sources`` (00:08 to 00:30 UTC on 2026-12-25). Release 1.1's
and release 1.0's ECO DEFs came out byte for byte as released, and release
1.2's DEFs equal those of the working build that sign-off judged (sha256,
first twelve digits):

===============================  ================  ================
DEF                              base              reduced
===============================  ================  ================
release 1.0, ``eco/``            ``9bf2b7fe328c``  ``ef779e66936c``
release 1.1, ``entry/``          ``c017c9985040``  ``53091513e72e``
release 1.2, ``release12/``      ``4b27b2c48c2e``  ``8c8838bc5622``
===============================  ================  ================

The partitions are release 1.1's. Their views in both builds hash as in
``runs/release-03.base.sha256`` and ``runs/release-03.reduced.sha256``:

=====================  ================  ================
view                   base              reduced
=====================  ================  ================
``srh_pipe.lef``       ``1da6f9b604ab``  ``2fc0d5d36505``
``srh_pipe_SS.lib``    ``affee2081e55``  ``433d7e3e6b6b``
``srh_pipe_TT.lib``    ``ea72f297318e``  ``02e9b7407d0e``
``srh_pipe_FF.lib``    ``6256e458b99f``  ``902d2c7a5931``
=====================  ================  ================

Sign-off of attempt 8, base outline
-----------------------------------

``signoff run signoff/srh_top.toml --record -j 12 --out
build/signoff/record12_base`` on attempt 8's base layout (``final.def``
sha256 ``4b27b2c48c2e``), with both partitions' ``--record`` runs of this
build (SIGNOFF PASS, 28 checks each), 00:05 to 01:33 UTC (5,281 s)::

    PASS  frozen       3 of 3 items passed, 483 s
    FAIL  drc          3 of 4 items passed, 2584 s
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction
          perpendicular to the M1 length' at (151.33, 217.75) in srh_top; stock blocks have none
    FAIL  electrical   10 of 13 items passed, 2778 s
          fail slew/func/SS: 3 pins over; worst turn41/A 0.3319 ns (at most 0.32),
          u_lane0.west_data_q[33]$_DFF_P_/SI 0.3249 ns (at most 0.32)
          fail port_buffers: 2 ports meet logic with no buffer or pad between: reg_addr[13], reg_addr[15]
    PASS  slack        42 of 42 items passed, 2779 s
    PASS  clocks       16 of 16 items passed, 4102 s
    PASS  ir           2 of 2 items passed, 4577 s
    PASS  routing      6 of 6 items passed, 5267 s
    FAIL  goals        7 of 9 items passed, 0 s
          fail power_mw: 498.07 (at most 494.4)
          fail setup_slack_ns: 0.023432 (at least 0.026)
    SIGNOFF FAIL srh_top (not signed off): 27 passed; failed: drc, electrical, goals

=====================================  ===========  ===========  ==========
figure (sign-off, base)                release 1.1  attempt 8    goal
=====================================  ===========  ===========  ==========
spine cell area (um2)                  5,101        4,331.5      4,336
power at the workload (mW)             499.4        498.07       494.4
``clk_core`` insertion at SS (ps)      627.1        486.7        500
clock skew at SS (ps)                  65.7         55.2         65
top setup at SS (ps)                   +26.0        +23.4        +26.0
top hold at FF (ps)                    +10.9        +10.1        +5
port-register skew at SS (ps)          39.6         23.9         50
IR drop, worst rail                    1.56%        1.30%        2.0%
wire length (um)                       1,614,050    1,622,300
=====================================  ===========  ===========  ==========

The spine's own power fell from 30.9 to 29.6 mW: registers 10.3 mW, the tree
3.9 mW, combinational 15.4 mW. The rest is the eight partitions' 468.5 mW
from their own runs.

Four things failed, and each has a cause and a fix in the flow:

* ``port_buffers``: the global route stage took out two register-port input
  buffers with placement's repeaters. Buffers at a port now stay (the first
  form of that check counted supply pins and kept every buffer, and was
  corrected).
* Slew: after the recovery, sign-off read 0.332 ns on a turn repeater's input
  and 0.325 ns on a scan input, where the router's last repair had them
  within 85% of the 0.32 ns limit. The recovery stage now repairs slew at a
  25% margin before its route.
* Setup: the router read +32.0 ps on this layout and sign-off +23.4 ps, so
  the recovery's margin of 30 ps gave away too much. It is now 45 ps.
* DRC: one V0 marker inside an ``OAI22x1`` (``_18515_``) beside two slew
  buffers, on the deck's fifth of the windows. Its cause was not found; the
  next layout is routed again and judged again.

With the first two fixes and the 30 ps margin the router read +24.7 ps in
the base outline, 4,354 um2 and 3,650 hold cells. A ``--record`` run of that
layout (``c4cc827``, on a clean clone) had not ended when this record was
written. It ended at 02:57 UTC after 5,159 s with SIGNOFF FAIL, 28
passed: ``electrical`` 13 of 13, which clears the slew and port-buffer
failures, and ``drc`` 3 of 3 on its own draw of windows. ``levels`` failed
because that clone had no ``--record`` run of the partition, and ``goals`` on
cell area 4,353.8 um2 (at most 4,336) and setup +22.4 ps (at least +26.0).
Insertion was 471.9 ps, skew 46.3 ps, hold +10.1 ps, port skew 21.4 ps,
IR drop 1.25%. Its power figure, 29.85 mW, is the spine's alone, since no
partition run stood in that clone to add the partitions' power, so the power
goal passed there without meaning.
With the 45 ps margin, run on the same routed databases through the last
stage alone, the router read setup +50.0 ps base and +36.5 ps reduced, hold
+8.7 and +8.2 ps at FF, and 4,348 um2 base (12 over the goal) and 4,554 um2
reduced, with 3,659 and 5,679 hold cells. That layout has not been signed
off, but sign-off's power check (``--only power``) read it at 498.28 mW
base and 500.04 mW reduced, the spine's own 29.8 and 30.8 mW (clock 3.85 and
4.03, sequential 10.14 and 10.20, combinational 15.81 and 16.61 mW). The
reduced outline's layouts were not signed off in this session. The figures rest on the SRAMs'
typical-only view and are estimates.
