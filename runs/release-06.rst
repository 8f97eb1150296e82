Release 1.2 sign-off on a clean checkout, second candidate
==========================================================

``make signoff`` ran on a clean clone of commit ``b5f34b4`` with ``build/``
linked to an empty folder, from 09:42 UTC on 2026-12-25. It rebuilt both
partitions, the top's netlist, release 1.0's and 1.1's layouts and release
1.2's in both outlines. It then ran sign-off with ``--record`` on each level,
the hand-off and model check in each outline, and the own checks.
It ended at 13:27 UTC after 13,464 s (3 h 44 min) with ``signoff: every
step passed``. The last lines::

    signoff: make checks-top TOP_OUTLINE=reduced
    ...
    make[1]: Leaving directory '/work/rel'
    signoff: every step passed
    rc=0 end Fri Dec 25 13:27:22 UTC 2026 elapsed 13464 s

Every step passed, because a ``--record`` run whose only failures stand in
``signoff/pending`` ends SIGNOFF OPEN with exit 0. SIGNOFF OPEN is not a
sign-off.

Layouts
-------

Release 1.0's and 1.1's ECO DEFs came out byte for byte as released.
Release 1.2's equal those of the working build that ``top-closing-01``
judged (sha256, first twelve digits):

===============================  ================  ================
DEF                              base              reduced
===============================  ================  ================
release 1.0, ``eco/``            ``9bf2b7fe328c``  ``ef779e66936c``
release 1.1, ``entry/``          ``c017c9985040``  ``53091513e72e``
release 1.2, ``release12/``      ``4de209020323``  ``4d249da0e9fb``
===============================  ================  ================

The partitions' LEF, netlist, timing views and parasitics hash as in
``runs/release-03.base.sha256`` and ``runs/release-03.reduced.sha256``. Only
the partitions' GDS differs, in the date fields of its header.

Verdicts
--------

=====================  ====================================================
configuration          ``--record`` verdict
=====================  ====================================================
``srh_pipe``           SIGNOFF PASS, 28 passed
``srh_pipe_reduced``   SIGNOFF PASS, 28 passed
``srh_top``            SIGNOFF OPEN, 29 passed, ``goals`` open (power)
``srh_top_reduced``    SIGNOFF OPEN, 29 passed, ``goals`` open (power)
=====================  ====================================================

``frozen`` passed in both tops (pins, pin order and outline with no change
against release 1.1's layout), as did ``slack``, ``electrical``, ``clocks``,
``drc``, ``ir``, ``routing`` and ``levels``. The one open item in each::

    srh_top
    OPEN  goals        8 of 9 items passed, 0 s
            fail power_mw: 497.67 (at most 494.4) [open: ...]
    srh_top_reduced
    OPEN  goals        8 of 9 items passed, 0 s
            fail power_mw: 498.23 (at most 496.8) [open: ...]

Figures
-------

Sign-off's figures, with release 1.1's ``--record`` runs (``release-04``)
and the first candidate's (``release-05``). Cells are the spine's, without
fill and taps, counted in the routed DEF.

==================================  ===========  ===========  ===========  ===========  =============
figure                              1.1 base     1.2 base     1.1 reduced  1.2 reduced  goal
==================================  ===========  ===========  ===========  ===========  =============
cells                               44,186       33,711       54,666       30,065
buffers and delay cells             19,130       20,178       29,252       16,469
inverters                           17,632       6,109        17,990       6,171
hold cells                          8,554        5,349        18,293       4,233
spine cell area (um2)               5,101.5      4,313.4      5,946.6      4,066.4      4,336 / 5,055
power at the workload (mW)          499.40       497.67       501.79       498.23       494.4 / 496.8
``clk_core`` insertion at SS (ps)   627.1        491.7        546.4        458.2        500
clock skew at SS (ps)               65.7         56.8         94.2         62.0         65
port-register skew (ps)             39.6         20.0         n/a          27.3         50
top setup at SS (ps)                +26.0        +51.0        +60.6        +44.7        +26.0
top hold at FF (ps)                 +10.9        +6.1         +9.8         +6.0         +5
IR drop, worst rail                 1.56%        1.35%        1.48%        1.47%        2.0%
wire length (um)                    1,614,050    1,581,106    1,664,639    1,610,435
==================================  ===========  ===========  ===========  ===========  =============

The spine's power by group at TT, in mW (the rest of each total is the eight
partitions' power from their own runs, 468.5 mW base and 469.2 mW reduced):

==============  ===========  ===========  ===========  ===========
group           1.1 base     1.2 base     1.1 reduced  1.2 reduced
==============  ===========  ===========  ===========  ===========
clock           3.89         3.84         3.70         3.98
sequential      10.78        10.26        10.73        10.30
combinational   16.25        15.10        18.15        14.76
switching       17.64        16.32        18.31        16.44
internal        13.27        12.88        14.27        12.59
==============  ===========  ===========  ===========  ===========

Every slack, arrival and power figure rests on the SRAMs' typical-only view
and is an estimate.

Hand-off and model check
------------------------

``make handoff`` built both outlines' views, and their checksums are kept in
``runs/release-06.base.sha256`` and ``runs/release-06.reduced.sha256``.
The top's LEF is release 1.1's byte for byte. ``make check-models`` passed
in both outlines: every port group within 10.0 ps base (stack outputs at TT)
and 9.8 ps reduced, register inputs at SS 9.8 and 9.3 ps, and every input
holds with an ideal driver::

    check-models: SS register in   setup sign-off 4122.5 model 4112.7, hold sign-off 66.8 model 70.7 ps
    check-models: SS register in   setup sign-off 4207.5 model 4198.2, hold sign-off 63.4 model 65.3 ps
    check-models: every port group within tolerance, every input holds

The first line is the base outline's, the second the reduced one's.

Own checks
----------

The outline, pin and record checks, the constraint and model self-tests
(each seen to fail on its bad input), the partitions' checks and both tops'
scan shift and X checks passed. Flat timing of each top with the
partitions' netlists, now on the hand-off's constraints, passed in all four
sessions of each outline: hold at FF +3.7 ps base and +6.0 ps reduced, setup
at SS +51.1 and +47.8 ps.

The run also rewrote ``runs/outline-change-01.rst`` and ``runs/signoff.csv``
in the clone from the new layouts; neither is committed, since both keep
release 1.1's signed-off figures.

No ``--release`` run was made: with the power item open it fails.
