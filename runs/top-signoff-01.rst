Top full sign-off on the ECO layout
===================================

The sign-off command ran in full on the top's ECO layout
(``signoff run signoff/srh_top.toml --record -j 4``), with the partition's
signed-off views and GDS. The run started from the commit that closed the port
skew by ECO, with the pending rows of that commit.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed
    PASS  bench        12 of 12 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  placement    4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      11 of 11 items passed
    FAIL  lvs          7 of 8 items passed
    PASS  crossings    8 of 8 items passed
    FAIL  clocks       16 of 17 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       7 of 7 items passed

The two failing items of lvs and clocks are the pending rows for LVS and port
skew, which nothing failed under any more, so the rows were removed. LVS now
passes on the GDS whose mirrored partitions the stream places on their DEF
boxes, and the port-register skew passes at every corner after the ECO
(``top-eco-01``). Setup and hold pass at every corner in both modes.

Power and IR drop stop with ``power.macro_mw: fakeram_256x128 must be a
macro of the layout, with a power above zero``. The locked limits of the top
give the SRAMs' power, but at the top the SRAMs lie inside the partitions and
are not macros of its layout. Both stand in ``signoff/pending``, and the top's
IR drop from its bumps is not measured.

Routing, DRC and the levels check had not finished when this record was
written, after 56 minutes of the run at 4 threads on a machine shared with other
runs, so their verdict is not recorded here. The partition's own full run
(``pipe-signoff-01``) passed routing, DRC and LVS. Timing rests on the SRAMs'
typical-only view and is an estimate.
