Pipe synthesis at both stage counts
===================================

The first synthesis of ``srh_pipe`` counted cells at both values of
``BSID_STAGES`` to settle the plan's size (design review R7). The RTL was that
of the commit that added the pipe partition, synthesized at SS with LVT, SLVT
and RVT cells, registers kept under their RTL names, and the SRAMs' typical
view.

=============  ======  =========  ===========  ==============  ===================
BSID_STAGES    cells   registers  clock gates  area (um2)      worst slack (ps)
=============  ======  =========  ===========  ==============  ===================
2              10,481  2,750      21           11,189 (9,831   -47.8, estimate
                                               of macros)      before repair
1              6,892   1,881      18           9,281           -99.3, estimate
                                                               before repair
=============  ======  =========  ===========  ==============  ===================

The delivered design keeps two stages, the only value that gives eight macros
a pipe and 64 in all. At 10,481 cells the pipe is under half the 23,000 cells
that the plan estimated, so the partition is smaller at the same 52%
utilization. Nothing was added or removed to meet the estimate. The
specification's outline table now gives the measured outline, and the cell
ceiling of the locked limits (46,000) is far away.

The worst slack is synthesis's own estimate with ideal clocks and wires by
fan-out, before repair. Placement (record ``pipe-place-01``) closed it.
