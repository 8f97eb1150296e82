Pipe routing and first full sign-off
====================================

``srh_pipe`` was taken from placement through the clock tree, repair at SS and
FF together, routing on M2 to M6, GDS and its LEF and Liberty views, then
through a full run of the sign-off command (``signoff run
signoff/srh_pipe.toml``). The picture is ``srh_pipe.png``, made by
``make pipe-picture``.

Clock tree
----------

The first attempt took the SRAMs' clock pins off the tree while it was built
and hung them on the register tree afterwards. It clocked the SRAMs about 560
ps late (837 ps against about 280 ps at the registers), because most registers
sit behind clock gates and the free leaf nets lay 90 to 160 um from the SRAM
pins. The tree builder was then left to give each SRAM its own leaf buffer on
the shared tree, which put them at 285 to 290 ps against 272 to 278 ps at the
registers. The target was 30 ps of skew and about 270 ps of insertion at SS.

Routing
-------

The first detailed route left one M4 spacing fault where the two stacked key
SRAMs abut: the wire into ``u_key_way0`` pin ``rd_out[0]`` ran too close to
``u_key_way1``. The lower key macro now sits 0.96 um lower, and the route is
clean.

==================================  =================  =================
figure                              after tree repair  sign-off
==================================  =================  =================
setup, SS (ps)                      +125.7             +143.5
hold, SS (ps)                       +29.2              +34.9
setup, FF (ps)                      +295.4             +308.9
hold, FF (ps)                       +10.0              +9.8
clock skew / insertion at SS (ps)                      10.8 / 255
port skew (ps)                                         3.6
router violations                                      0
utilization                                            52.8%
IR drop, VDD and VSS                                   0.43% (limit 1.0%)
power at the workload (mW)                             58.6 (51.8 macros)
==================================  =================  =================

Report excerpt
--------------

::

    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 50 of the die's 247 windows
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced
    PASS  ir           2 of 2 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for srh_pipe
    SIGNOFF FAIL srh_pipe (not signed off): 27 passed; failed: record

Every check but the record passed. The record needs a run with ``--record``,
which follows once the testbench's last changes are in. Antenna is not
applicable, because the kit has no antenna rules. DRC ran on a fifth of the
windows, as the command does for a die of this size, and the deck's markers in
rules that stock blocks break are not judged. The SRAM timing and power rest on
their typical-only view, so the slacks, power and IR drop are estimates. The
run took 10 minutes at 8 threads.
