Release 1.2 sign-off on a clean checkout
========================================

``make signoff`` ran on a clean clone of commit ``8c52b64`` with ``build/``
linked to an empty folder, from 04:47 UTC on 2026-12-25. It rebuilt both
partitions, the top's netlist, release 1.0's and 1.1's layouts and release
1.2's in both outlines. It then ran sign-off with ``--record`` on each level,
the hand-off and model check in each outline, and the own checks.
It ended at 08:03 UTC after 11,803 s (3 h 17 min) with ``signoff: some
steps failed``. The last lines::

    signoff: FAILED make checks-top TOP_OUTLINE=reduced
    signoff: some steps failed
    make: *** [Makefile:390: signoff] Error 1
    rc=2 end Fri Dec 25 08:03:43 UTC 2026 elapsed 11803 s

Layouts
-------

Release 1.0's and 1.1's ECO DEFs came out byte for byte as released.
Release 1.2's equal those of the working build that attempt 11 of
``top-recovery-01`` judged (sha256, first twelve digits):

===============================  ================  ================
DEF                              base              reduced
===============================  ================  ================
release 1.0, ``eco/``            ``9bf2b7fe328c``  ``ef779e66936c``
release 1.1, ``entry/``          ``c017c9985040``  ``53091513e72e``
release 1.2, ``release12/``      ``79e42bae4d32``  ``ac4674567481``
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
``srh_top``            SIGNOFF FAIL, 29 passed, failed ``goals`` (hold
                       goal missed, power goal open)
``srh_top_reduced``    SIGNOFF FAIL, 28 passed, failed ``drc`` (one
                       marker), ``goals`` open (power and skew)
=====================  ====================================================

``frozen`` passed in both tops (pins, pin order and outline with no change
against release 1.1's layout), as did ``slack``, ``electrical``, ``clocks``,
``ir``, ``routing`` and ``levels``. The failures::

    srh_top
    FAIL  goals        7 of 9 items passed, 0 s
            fail hold_slack_ns: 0.003903 (at least 0.005)
            fail power_mw: 497.68 (at most 494.4) [open: ...]
    srh_top_reduced
    FAIL  drc          3 of 4 items passed, 3070 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
            the direction perpendicular to the M1 length' at (20.01, 104.89) in srh_top
            note: the deck ran on 558 of the die's 2788 windows; --seed draws others
    OPEN  goals        7 of 9 items passed, 0 s
            fail power_mw: 498.26 (at most 496.8) [open: ...]
            fail clock_skew_ns: 0.066643 (at most 0.065) [open: ...]

Figures
-------

Sign-off's figures, with release 1.1's ``--record`` runs (``release-04``)
for comparison. Cells are the spine's, without fill and taps, counted in
the routed DEF.

==================================  ===========  ===========  ===========  ===========  =============
figure                              1.1 base     1.2 base     1.1 reduced  1.2 reduced  goal
==================================  ===========  ===========  ===========  ===========  =============
cells                               44,186       33,433       54,666       29,870
buffers and delay cells             19,130       19,880       29,252       16,199
inverters                           17,632       6,129        17,990       6,247
hold cells                          8,554        5,051        18,293       3,975
spine cell area (um2)               5,101.5      4,282.8      5,946.6      4,053.8      4,336 / 5,055
power at the workload (mW)          499.40       497.68       501.79       498.26       494.4 / 496.8
``clk_core`` insertion at SS (ps)   627.1        493.7        546.4        453.0        500
clock skew at SS (ps)               65.7         60.2         94.2         66.6         65
port-register skew (ps)             39.6         26.3         n/a          33.6         50
top setup at SS (ps)                +26.0        +59.0        +60.6        +27.7        +26.0
top hold at FF (ps)                 +10.9        +3.9         +9.8         +12.7        +5
IR drop, worst rail                 1.56%        1.43%        1.48%        1.47%        2.0%
wire length (um)                    1,614,050    1,583,325    1,664,639    1,611,326
==================================  ===========  ===========  ===========  ===========  =============

The spine's power by group at TT, in mW (the rest of each total is the eight
partitions' 468.5 and 469.2 mW from their own runs):

==============  ===========  ===========  ===========  ===========
group           1.1 base     1.2 base     1.1 reduced  1.2 reduced
==============  ===========  ===========  ===========  ===========
clock           3.89         3.84         3.70         3.95
sequential      10.78        10.25        10.73        10.28
combinational   16.25        15.12        18.15        14.84
switching       17.64        16.40        18.31        16.48
internal        13.27        12.81        14.27        12.58
==============  ===========  ===========  ===========  ===========

Every slack, arrival and power figure rests on the SRAMs' typical-only view
and is an estimate.

Causes of what failed
---------------------

Base hold at FF missed its goal by 1.1 ps at five endpoints, all partition 3's
outputs into lane 3's result registers (+3.9 to +4.5 ps). The router read
+14.2 ps after its last repair, so the gap between the two on that path class
was about 10 ps, against the 8.3 ps on lane 7 that set the 14 ps margin. Every
hold check still passes with positive slack (``slack`` 42 of 42).

The reduced top's one DRC marker lies in ``_17915_``, an ``OAI22x1`` at
(19.71, 104.76). Attempt 8's marker of the same rule lay in another
``OAI22x1`` (``_18515_``). Each run judges about a fifth of the windows, so
the rule is likely broken at more of that cell's pins than these two. At the
marker the routed DEF holds three ``VIA12`` of net ``_04778_`` within 50 nm,
joined by M1 stubs of 36 to 81 nm on the cell's pin::

    NEW M1 ( 20025 104877 ) ( * 104958 )
    NEW M1 ( 19989 104877 ) ( * 104913 )
    NEW M1 ( 19989 104913 ) VIA12

Such stubs widen M1 over the cell's own ``V0``, which the rule forbids. Why
the router lays them on this cell was not found.

The power goal stays open in both outlines, and the reduced outline's skew
goal (66.6 ps against 65) in the reduced one, each after three attempts
(``signoff/pending``).

Hand-off and model check
------------------------

``make handoff`` built both outlines' views, and their checksums are kept in
``runs/release-05.base.sha256`` and ``runs/release-05.reduced.sha256``. The
top's LEF is release 1.1's byte for byte. ``make check-models`` passed in the
reduced outline (every group within 10.0 ps, every input holds with an ideal
driver, the least 6.9 ps) and failed in the base one on one group::

    check-models: SS register in   setup sign-off 4170.8 model 4154.7, hold sign-off 75.2 model 80.9 ps
    check-models: SS register in   setup flat against sign-off -0.0, model against flat -16.1,
      ideal clock edge -19.5, no drivers -0.1 ps
    check-models: FAIL SS register in setup: model 4154.7 ps, sign-off 4170.8 ps

The register-port inputs on ``clk_reg`` read 16.1 ps off at SS, over the
12 ps bound, and the ideal clock edge accounts for it, so the error lies in
how the model holds ``clk_reg``'s entry line (release 1.1 was within 9.4 ps).
A likely cause is the changed load on that line once the register port's
gate was moved to its registers' centre and sized, but it was not checked.

Own checks
----------

The outline, pin and record checks, the constraint and model self-tests,
the partitions' checks and both tops' scan shift (70 chains, 28,184 flops)
and X checks passed. The flat timing of each top with the partitions'
netlists failed on hold at output ports alone: one ``stack_status`` port by
0.9 ps at FF in the base outline, and ten ``stack_labels`` and ``stack_tag``
ports by up to 34.8 ps (39.1 ps at SS) in the reduced one. In the flat
netlist the output budgets count from a partition register, the mean over
all registers (329.6 ps at FF in the reduced outline), while sign-off
counts them from the top's own registers (D2 of the design review), whose
mean lies about 70 ps earlier in the reduced outline since the gates moved.
Sign-off read output hold at FF at +43.6 ps base and +34.6 ps reduced, on the same registers. Setup and
the crossings passed in flat timing.

``runs/signoff.csv`` keeps release 1.1's figures, since neither top was
signed off. The ``--record`` runs wrote release 1.2's into the clone's copy,
which was not committed. No ``--release`` run was made: with items open on
the pending list it fails by rule.
