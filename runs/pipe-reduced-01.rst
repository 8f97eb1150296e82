Pipe in the reduced outline
===========================

``srh_pipe`` was built in the reduced outline with ``make pipe
PIPE_OUTLINE=reduced``, from synthesis to GDS and views, in a build folder of
its own, and signed off with ``signoff/srh_pipe.toml`` pointed at that folder
(its variable ``outline``; the run itself used an equal copy of the
configuration with the folder written in). The picture is ``srh_pipe_reduced.png``, made by
``make pipe-picture PIPE_OUTLINE=reduced``.

Outline
-------

Synthesis gave the same netlist as for the base outline. The floorplan script
sizes the core from that area at 56% in place of 52%, which gives 423 rows
(114.21 um) against 456 (123.12 um). The width, the macro row along the north
edge and the south pins come from the macro row and the die width alone, so
they are unchanged, and the logic band below the macros shrinks from 37.1 to
28.2 um. ``make pipe-check-outline PIPE_OUTLINE=reduced`` compares the routed
reduced partition with the routed base one:

::

    check_floorplan: utilization: 57.10% of a 183.1 x 114.2 um core, target 56% with up to 4 points of repair
    check_floorplan: width: 185.220 um, base outline 185.220 um
    check_floorplan: height: core 114.210 um, base core 123.120 um scaled by 52/56 is 114.326 um, within one row of 0.270 um
    check_floorplan: macro row: 8 of 8 macros in the same column and orientation, as deep below the north edge within a track
    check_floorplan: south pins: 389 of 389 at the base outline's x, layer and shape
    check_floorplan: PASS

The same target also shows that the check fails on a pin moved by one track
and on the base partition offered as the reduced one. The macros stand on the
M4 track grid of their pins, so their depth below the north edge differs from
the base by 18 nm.

Timing and routing
------------------

The flow closed in its first run, with no change to its scripts or settings.
Global routing left no overflow, and the tightest gcell was at 97% of what
detailed routing can fill (104% in the base outline). Hold repair inserted
about 370 buffers more than in the base outline. The clock tree has the same
seven levels and 170 buffers against 172, and its insertion delay at SS came
out 22 ps longer. The top's tree must be balanced to the reduced views' own
clock latency.

=================================  ====================  ====================
figure                             base outline          reduced outline
=================================  ====================  ====================
die (um)                           185.22 x 125.28       185.22 x 116.37
core (um)                          183.06 x 123.12       183.06 x 114.21
utilization, floorplan / routed    52.0% / 52.8%         56.0% / 57.1%
placed cells (sign-off)            12,780                13,133
setup, SS, placed (ps)             +160.6                +199.7
setup, SS, sign-off (ps)           +143.5                +153.7
hold, FF, sign-off (ps)            +9.8                  +12.0
clock insertion at SS, mean (ps)   255.3                 277.4
clock skew / port skew (ps)        10.8 / 3.6            15.8 / 8.9
global-route overflow              0                     0
router violations                  0                     0
IR drop, VDD / VSS                 0.43% / 0.32%         0.24% / 0.27%
power at the workload (mW)         58.6                  58.6
flow run time, synthesis to views  about 40 s            36 s, 0.9 GB peak
=================================  ====================  ====================

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 46 of the die's 228 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for srh_pipe: run once with --record, and commit it
    SIGNOFF FAIL srh_pipe (not signed off): 23 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults; not run: bench, coverage, mutants, gatesim

The run left out bench, coverage, mutants and gatesim, which judge the RTL and
its netlists, and took 7 minutes at 8 threads. Every check that ran passed but
the record, which needs a run with ``--record``. The SRAM timing and power rest
on their typical-only view, so the slacks, power and IR drop are estimates.
