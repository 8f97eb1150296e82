Top IR drop from the bumps
==========================

With the SRAMs' power left to the partitions' own limits, the sign-off
command's power and IR-drop checks run on the top. Each partition counts with
the power of its own sign-off run (58.6 mW), which is 94% of the top's 500 mW,
and each rail is fed at the points that ``flow/top/pdn.tcl`` writes under the
bumps (``signoff/srh_top*.power.toml``). The limit is 2.0% a rail at the top.

Before
------

``signoff run signoff/srh_top.toml --only power,ir`` on the layouts of
``top-signoff-02`` and ``top-reduced-01`` failed in the reduced outline and
passed by 0.15 points in the base one::

    fail drop/VSS: 2.0844 % (at most 2), 14.6 mV at u_pipe3 (702.594, 64.287)
    reduced outline: VDD 2.26 % at u_pipe1, VSS 2.32 % at u_pipe7

The worst nodes were the partitions, whose current enters the top's grid
through their M6 pins. Each bump fed one 1.6 um M9 strap, with the rail's
straps on a 10 um pitch, and ``-offset`` had been given as the strap's edge
where the grid generator takes its centre, so every feed point stood on a
strap's edge, 0.8 um from the pad's centre. A scratch analysis of the reduced
ECO layout in OpenROAD, with the kit's layer resistances and the partitions'
power, read the same drop as sign-off (2.24% VDD) and the effect of each
candidate fix:

=====================================================  ===========
grid, reduced outline, VDD                             drop
=====================================================  ===========
as built (sign-off read 2.26%)                         2.24%
M7 straps twice as wide                                2.02%
M7 straps over each partition's pin-strap ends         2.17%
M8 and M9 straps 2.0 um, one fed strap a bump          2.00%
M8 and M9 2.0 um on a 50/7 um pitch, three fed straps  1.35%
=====================================================  ===========

The router's own drop analysis read the same reduced layout at 1.74%, a
quarter below sign-off, and the project's earlier estimate also took M8 and M9
at 0.01 ohm a square, against the kit's 0.40. That estimate is retired.

Fix
---

The M8 and M9 straps are now 2.0 um wide, the layers' widest, on a pitch of
50/7 um for each rail, and centred on the bumps. With an odd number of pitches
to the bump pitch, the VSS bumps also stand over straps of their own rail, and
each 16 um pad covers three straps of its rail, all of which it feeds. The M7
grid, the via arrays to the partitions' M6 pins and the bump pattern are as
before.

After
-----

On the release layouts (``release-01``, the same DEFs byte for byte), with
``--only clocks,slack,power,ir``::

    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    note: static, with ideal supplies: VDD at the 2688 points of power.sources

==================  ==================  ==================
rail                base outline        reduced outline
==================  ==================  ==================
power (mW)          499.4               501.8
VDD, before         1.85% at u_pipe5    2.26% at u_pipe1
VSS, before         2.08% at u_pipe3    2.32% at u_pipe7
VDD, after          1.56%               1.35% at u_pipe1
VSS, after          1.40%               1.48% at u_pipe7
==================  ==================  ==================

In the reduced outline the worst nodes are still partitions, now 0.5 points
under the limit. In the base outline the partitions read 0.9 to 1.2% and the
worst node is a row of the west strip at (22.4, 114.8 um), beside the lane
registers of pipe 0 and a leaf clock buffer, where both rails read highest.
Both outlines pass with more than 0.4 points to spare, so the grid was not
changed further. Each partition's own drop (0.43% base, 0.27% reduced, of its
1.0%) comes on top.

``runs/srh_top_ir.png`` and ``runs/srh_top_reduced_ir.png`` show the worst
drop in each 2 um tile, VDD above VSS, from blue (none) to red (2.0%), with
each partition drawn over its outline at its own drop. They are drawn by
``scripts/ir_map.py`` from sign-off's voltage files.
``runs/srh_top_reduced_ir_before.png`` is the reduced outline before the fix.
The power rests on the SRAMs' typical-only view and is an estimate.
