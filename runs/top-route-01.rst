Top clock tree, routing and first sign-off timing
=================================================

The top was taken from placement through the clock tree, repair, routing on
M1 to M7 and GDS with the eight partitions merged, on the partition's own
views (``pipe-route-01``), then through the sign-off command's timing and
layout groups. The picture is ``srh_top.png``, made by ``make top-picture``.

Placement
---------

After the first global route, seven lane paths failed: pipe 0's results into
the east registers and pipe 7's descriptors into its partition (WNS -44.9 ps).
Their wires were buffered at about 2 ps/um against about 0.33 ps/um for a
well-buffered wire, and placement had no timing repair. The retiming and
result registers are now placed by splitting each lane by its budgets (500 ps
at the partition against 970 ps at the strip) with every hop held to 350 um,
and placement repairs setup by sizing and buffering only, so equivalence
holds. A repair that resized every cell at once overflowed the routes by 811
tracks, so it is not used.

Clock tree
----------

The tree targets 30 ps of skew and about 700 ps of insertion at SS. Built with
an eye on data paths, it skewed the east pin registers by up to 70 ps on
purpose, so it is built for balance alone. One far-placed lane clock gate made
a whole group of port registers 50 ps late once routed, so each lane's clock
gate is fenced with its registers. The port hold gap (about 100 ps at SS on
every input, because the 5% derate acts on a 700 ps tree) is closed by an input
buffer on every port and delay cells.

========================================  ===========  ==========  =========
figure                                    global route  routed      sign-off
========================================  ===========  ==========  =========
setup, SS (ps)                            +9.8          +0.6        +1.7
hold, SS (ps)                             +27.1         +26.9       +27.2
hold, FF (ps)                             +12.5         +12.2       +11.6
overflow (tracks)                         15
router violations                                       0
port-register skew, SS / TT / FF (ps)                               52.8 / 38.2 / 29.9
clock latency, mean at SS (ps)                                      658
========================================  ===========  ==========  =========

The partitions' clock pins are reached at 410 to 422 ps, and their own tree
adds 268 ps, so their registers sit at 678 to 690 ps against 712 and 725 ps at
the west and east pin registers.

Sign-off excerpt
----------------

::

    PASS  slack        42 of 42 items passed
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/SS/clk_core: 0.052831 ns (at most 0.05),
          u_lane3.east_tag_q[17]$_DFF_P_/CLK at 0.7113, mean 0.6585;
          147 of 2949 port registers over
    PASS  placement, grid, macros, routing (router_violations 0)
    ERROR power, ir: power.macro_mw: fakeram_256x128 must be a macro of
          the layout, with a power above zero

The port-register skew at SS misses by 2.8 ps, from gated groups of east pin
registers that arrive late after routing. The router's own measure reads about
12 ps below the sign-off's. Power and IR drop stop because the locked limits
give the SRAMs' power at the top, where they sit inside the partitions and are
not macros of the top's layout (see ``signoff/pending``). The remaining
overflow of 15 tracks is one track a gcell at the partitions' edges, where
every gcell still has free physical tracks. Floorplan to GDS took about 4.5
minutes at 4 threads with a 2.6 GB peak. Timing rests on the SRAMs'
typical-only view and is an estimate.
