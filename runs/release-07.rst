Release 1.2 sign-off with the block's SLVT share
================================================

``make signoff`` ran on a clean clone of commit ``8b99612`` with ``build/``
linked to an empty folder, from 21:19 UTC on 2026-12-25. The commit adds the
SLVT share of the routed block to ``make signoff`` and changes no layout
input, so the run repeats ``release-06`` with that step added. It ended at
00:08 UTC on 2026-12-26 after 10,157 s (2 h 49 min) with ``signoff: every
step passed``. The last lines::

    signoff: make checks-top TOP_OUTLINE=reduced
    ...
    make[1]: Leaving directory '/work/rel'
    signoff: every step passed
    rc=0 end Sat Dec 26 00:08:17 UTC 2026 elapsed 10157 s

A ``--record`` run whose only failures stand in ``signoff/pending`` ends
SIGNOFF OPEN with exit 0, so "every step passed" holds with both tops open.
SIGNOFF OPEN is not a sign-off.

Layouts
-------

Every ECO DEF came out as in ``release-06`` (sha256, first twelve digits):

===============================  ================  ================
DEF                              base              reduced
===============================  ================  ================
release 1.0, ``eco/``            ``9bf2b7fe328c``  ``ef779e66936c``
release 1.1, ``entry/``          ``c017c9985040``  ``53091513e72e``
release 1.2, ``release12/``      ``4de209020323``  ``4d249da0e9fb``
===============================  ================  ================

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

The one open item in each top::

    OPEN  goals        8 of 9 items passed, 0 s
            fail power_mw: 497.67 (at most 494.4) [open: ...]
    OPEN  goals        8 of 9 items passed, 0 s
            fail power_mw: 498.23 (at most 496.8) [open: ...]

The tops' figures equal ``release-06``'s: base and reduced cell area 4,313.4 and 4,066.4 um2, power 497.67 and 498.23 mW,
``clk_core`` insertion at SS 491.7 and 458.2 ps, skew 56.8 and 62.0 ps, setup
at SS +51.0 and +44.7 ps, hold at FF +6.1 and +6.0 ps, port skew 20.0 and
27.3 ps, IR drop 1.35% and 1.47%. ``make check-models`` passed in both
outlines ("every port group within tolerance, every input holds"), as did
the own checks and their bad cases.

SLVT share
----------

``make check-slvt-block`` ran in each outline on release 1.2's and release
1.1's layouts. Its lines for release 1.2, base then reduced::

    check_slvt: partition: 12780 cells, RVT 12698, LVT 68, SLVT 14, SLVT share 0.11%, limit 32%
    check_slvt: spine: 33711 cells, RVT 33073, LVT 566, SLVT 72, SLVT share 0.21%, limit 32%
    check_slvt: block (spine and 8 partitions): 135951 cells, RVT 134657, LVT 1110, SLVT 184, SLVT share 0.14%, limit 32%
    check_slvt: PASS
    check_slvt: partition: 13133 cells, RVT 13033, LVT 71, SLVT 29, SLVT share 0.22%, limit 32%
    check_slvt: spine: 30065 cells, RVT 29313, LVT 644, SLVT 108, SLVT share 0.36%, limit 32%
    check_slvt: block (spine and 8 partitions): 135129 cells, RVT 133577, LVT 1212, SLVT 340, SLVT share 0.25%, limit 32%
    check_slvt: PASS

Release 1.1's lines gave block shares of 0.53% base and 0.63% reduced. Each
count equals ``slvt-01``'s.

Not run
-------

``signoff run --release`` was not run: it fails while the power goal is open.
