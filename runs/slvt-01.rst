SLVT share of the routed block
==============================

The requirements allow SLVT cells up to 32% of the cells handed off. Until
this run the share had been counted only in the placed partition
(``pipe-place-01``: 14 of 11,577 cells), before the clock tree, the repairs,
routing and fill, and never in the spine.

``make check-slvt-block`` ran at commit ``8b99612`` on a build of that commit
in both outlines, on release 1.2's layouts (the default) and on release 1.1's
(``TOP_RELEASE=1.1``). It reads the routed DEFs that sign-off reads: the
partition's ``final.def`` and the top's ``final.def`` in ``release12/`` or
``entry/``. The block is the top's own cells plus eight times the partition's,
since the top places the partition eight times. Taps, fill and decap cells and
the SRAMs are left out, as in the placed count. The layouts were those that
the earlier records judged (top DEF sha256, first twelve digits):
``4de209020323`` and ``4d249da0e9fb`` for release 1.2, ``c017c9985040`` and
``53091513e72e`` for release 1.1, base and reduced.

=====================  =========  =========  =====  =====  =======
count                  cells      RVT        LVT    SLVT   SLVT
=====================  =========  =========  =====  =====  =======
partition, base        12,780     12,698     68     14     0.11%
partition, reduced     13,133     13,033     71     29     0.22%
release 1.2, base
spine                  33,711     33,073     566    72     0.21%
block                  135,951    134,657    1,110  184    0.14%
release 1.2, reduced
spine                  30,065     29,313     644    108    0.36%
block                  135,129    133,577    1,212  340    0.25%
release 1.1, base
spine                  44,186     39,928     3,596  662    1.50%
block                  146,426    141,512    4,140  774    0.53%
release 1.1, reduced
spine                  54,666     49,736     4,152  778    1.42%
block                  159,730    154,000    4,720  1,010  0.63%
=====================  =========  =========  =====  =====  =======

Every figure is under 32%, so no miss is listed and no layout is redone. The
repair passes may still choose SLVT cells, since the flow bars only thin
cells, some flip-flops, latches and clock gates; this check, which fails over
32%, would show such a change.

The check fails on a partition over the limit, on a spine over the limit with
the block under it, and on a top that places no partition, and passes a good
pair (``check-slvt-selftest``, cases ``tests/cases/slvt_block_*.def``).
``make signoff`` runs it in both outlines on both releases' layouts, and
continuous integration checks the routed partition. ``make signoff`` on a
clean checkout of commit ``8b99612`` gave the same counts (``release-07``).
