Integration notes
=================

Portlaw-SRH is delivered as one hard block, ``srh_top``, with its eight
``srh_pipe`` partitions already placed inside it. It comes in two outlines:
the base outline, and the reduced outline, which gives up a strip at the north
edge to the deeper-buffer variant of the packet memory manager. Both are built
from the same RTL, and the reduced one has shorter partitions.

Figures marked as estimates name the run that made them, and the runs are
listed in the table of runs. Figures that rest on the SRAMs' typical-only view
are estimates. No port path and no clock path to a port register passes an
SRAM, so the port timing below does not rest on that view.

Hand-off files
--------------

``make handoff TOP_OUTLINE=base`` (or ``reduced``) builds the views of one
outline from the repository and the signed-off layout, and gathers them with a
``SHA256SUMS`` file in ``build/handoff/OUTLINE/``. It needs the sign-off run of
that outline's top, whose parasitics it hands on. The build then reads every
constraint file in a plain OpenROAD session on the hand-off netlist and
parasitics.

==================================  ===========================================
file                                content
==================================  ===========================================
``srh_top.gds``                     top layout with the partitions merged
``srh_top.lef``                     top abstract, supply pins on the M9 straps
``srh_top.v``                       top netlist
``srh_top_{SS,TT,FF}.lib``          top timing model, one corner a file
``srh_top_{SS,TT,FF}.spef``         top parasitics from sign-off
``srh_top_{SS,TT,FF}.func.sdc``     mission-mode constraints, one corner a file
``srh_top_{SS,TT,FF}.shift.sdc``    scan-shift constraints, one corner a file
``srh_pipe.gds``, ``srh_pipe.lef``  partition layout and abstract
``srh_pipe.v``                      partition netlist
``srh_pipe_{SS,TT,FF}.lib``         partition timing model
``srh_pipe_{SS,TT,FF}.spef``        partition parasitics
``SHA256SUMS``                      hash of every file above
==================================  ===========================================

The SRAMs are the kit's ``fakeram_256x64`` and ``fakeram_256x128``. They have
no layout of their own and a typical timing view only, so they stay black
boxes in the GDS and take a 10% derate in timing.

Outline and pins
----------------

==================  ======================  ======================
item                base outline            reduced outline
==================  ======================  ======================
die                 819.50 x 350.46 um      819.50 x 332.64 um
signal pins         3,180                   3,180
block routing       M1 to M7                M1 to M7
power grid          M8 and M9 over the die  M8 and M9 over the die
==================  ======================  ======================

Pins stand on the die edge in both outlines as follows. West and east
positions are y, south and north positions are x, in um from the die's
lower-left corner.

======  =================================  =====  ==========  ===============
edge    ports                              pins   layers      span
======  =================================  =====  ==========  ===============
west    ``desc_valid``, ``desc_data``      776    M4, M6      y 0.20 to 332.24
east    ``stack_*``                        2,168  M4, M6      y 0.06 to 332.37
south   ``clk_core``, ``clk_reg``,         5      M3, M5      x 409.55 to
        ``rst_core_n``, ``rst_reg_n``,                        409.83
        ``scan_en``
south   ``scan_in``, ``scan_out``          140    M3, M5      x 212.16 to
                                                              607.21
north   ``reg_*``                          91     M3, M5      x 406.45 to
                                                              412.93
======  =================================  =====  ==========  ===============

Descriptor and stack pins are in pipe order from south to north, pipes 0 to 3
below the spine's centre line and 4 to 7 above it. ``clk_core`` is 0.06 um from
the middle of the south edge. The north pins lie on y = 350.46 um in the base
outline and on y = 332.64 um in the reduced one.

The reduced outline keeps the three other edges of the base outline. The pin
check of both ECO layouts (``scripts/check_pins.tcl``, as ``make
top-check-outlines`` runs it, recorded in ``handoff-01``) found every west,
south and east pin of the reduced outline at the base position and layer, and
the 91 north pins in the base order at the same x.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS, 0.70 V at TT
and 0.77 V at FF. You feed it from bumps of 16 um on a 50 um grid over the M9
straps: ``VDD`` bumps on the grid centred on the die, and ``VSS`` bumps on the
same grid moved by 25 um in x and in y. Bumps whose pad would reach past the die
edge are left out.

=======================  =====================  =====================
figure                   base outline           reduced outline
=======================  =====================  =====================
bumps per rail           112                    96
power at full rate (TT)  499.4 mW, estimate     501.8 mW, estimate
partition power (TT)     58.6 mW each,          58.7 mW each,
                         estimate               estimate
partition IR drop        0.43% of its 1.0%      0.27% of its 1.0%
top IR drop, VDD         1.56% of its 2.0%      1.35% of its 2.0%
top IR drop, VSS         1.40% of its 2.0%      1.48% of its 2.0%
=======================  =====================  =====================

Every figure in the table is sign-off's, on the workload of the testbench at
full rate: the partitions' from ``release-01``, the top's from ``top-ir-02`` on
the release layouts. Each partition counts in the top with its own run's
power. The figures rest on the SRAMs' typical-only view. The static drop limit
of 3% is shared between the levels, so a partition's drop comes on top of the
top's. The M8 and M9 straps are 2.0 um wide on a pitch of 50/7 um a rail, and
each bump feeds the three straps of its rail under its pad.

Clocks
------

``clk_core`` runs at 1.0 GHz in mission mode and ``clk_reg`` at 100 MHz, and
both run at 100 MHz in scan shift. The two clocks are asynchronous and the
block holds its own synchronizers, so you need no relation between them.

Each clock's insertion delay below is the mean clock arrival from which the
port budgets count, as sign-off measures it from the clock edge with the pin
driven by a ``BUFx2_ASAP7_75t_R``. The skew is the largest
distance of a port register from that mean. Both come from the sign-off runs
of the release layouts (``release-01``, ``top-ir-02``), and are the same in
both modes.

=========  ======  =================  =================  =================  =================
clock      corner  base insertion     base skew          reduced insertion  reduced skew
=========  ======  =================  =================  =================  =================
clk_core   SS      656.3 ps           39.6 ps            564.4 ps           38.0 ps
clk_core   TT      479.8 ps           29.3 ps            413.7 ps           24.1 ps
clk_core   FF      377.8 ps           27.0 ps            327.5 ps           20.5 ps
clk_reg    SS      363.2 ps           12.6 ps            405.4 ps           12.3 ps
clk_reg    TT      257.6 ps           8.6 ps             290.9 ps           6.5 ps
clk_reg    FF      199.3 ps           6.9 ps             226.5 ps           3.9 ps
=========  ======  =================  =================  =================  =================

Port timing
-----------

Port budgets count from the mean clock arrival at the block's port registers,
so the block's insertion delay is not charged to your side of the budget.

=================  =========  ====================================
port group         clock      budget outside the block
=================  =========  ====================================
``desc_*``         clk_core   450 ps input delay, 0 ps minimum
``stack_*``        clk_core   400 ps output delay, 0 ps minimum
``reg_*``          clk_reg    5 ns each way, 0 ps minimum
``scan_*``         clk_core   100 ps each way in mission mode,
                              5 ns in scan shift (chain 69 on
                              clk_reg: 1 ns and 5 ns)
=================  =========  ====================================

In the hand-off constraints each budget is resolved into a plain figure that
counts from the clock's edge at the driver of the block's clock pin, with the
clocks propagated through the block's tree. An input's ``-max`` figure is its
budget plus the late arrival at the reference register (the register nearest
the mean), and its ``-min`` figure is its budget plus the early
arrival. An output's figures subtract the same arrivals. Each file names its
reference registers and the layout it was resolved on. The mission-mode
figures below are those of the release 1.1 hand-off folders (``release-03``,
and the same in ``release-04``).
Take the figures from the constraint files of your hand-off folder, which
carry those of their own layout.

=======  ======  ====================  ====================  ====================  ====================
outline  corner  ``desc_*`` in max /   ``stack_*`` out max   ``reg_*`` in max /    ``reg_*`` out max /
                 min (ps)              / min (ps)            min (ps)              min (ps)
=======  ======  ====================  ====================  ====================  ====================
base     SS      1154.0 / 608.7        -304.0 / -608.7       5393.6 / 342.9        4606.4 / -342.9
base     TT      965.0 / 444.6         -115.0 / -444.6       5272.2 / 238.3        4727.8 / -238.3
base     FF      856.5 / 349.0         -6.5 / -349.0         5211.6 / 185.5        4788.4 / -185.5
reduced  SS      1057.4 / 521.4        -207.4 / -521.4       5439.2 / 384.5        4560.8 / -384.5
reduced  TT      896.7 / 380.6         -46.7 / -380.6        5311.4 / 272.9        4688.6 / -272.9
reduced  FF      803.4 / 301.7         46.6 / -301.7         5241.0 / 212.0        4759.0 / -212.0
=======  ======  ====================  ====================  ====================  ====================

Read the constraints of the corner that you time. The figures hold only for
the layout that the file names, so take the constraints, models and
parasitics from one hand-off folder. In a plain OpenROAD session the hand-off
netlist, parasitics and mission-mode constraints give sign-off's worst setup
and hold slack at every corner (``handoff-02``). In scan shift the timer
passes no clock through a clock gate whose test enable is held at 1, so it
leaves the gated registers untimed there, while sign-off times them.

The timing models are written one corner a session from sign-off's parasitics,
with the port drivers left out. They hold the block's own 5% derates in their
check arcs, and their delay arcs take your derate like any cell's, so you time
them with the constraints' derates. With no driver on any port, each port
group's worst slack in the models lies within 1.7 ps of the hand-off netlist
timed with the hand-off parasitics, which reads as sign-off does. With the
``BUFx2_ASAP7_75t_R`` that the constraints put on every input, the models of
release 1.1 read every group within 12 ps of sign-off, as the specification,
section Hand-off views, asks (``release-03``; ``release-04``, with the tables
in ``handoff-04``):

=======  ====================================  ======================================
outline  models against sign-off, every group  worst group
         at SS, TT and FF
=======  ====================================  ======================================
base     within 9.4 ps                         SS stack out setup, -9.4 ps
reduced  within 6.3 ps                         SS stack out setup, -6.3 ps
=======  ====================================  ======================================

The error that remains sits in the driver into each input's line: the
clock, reset and scan pins on the south edge and the register port on the
north edge stand at the foot of channels that carry no logic, and their nets
run 117 to 165 um to the first cell, which a model can hold only as a lumped
pin capacitance. Release 1.1 routes those lines with spacing that keeps their
capacitance down (``clk_core``: 11.8 fF base and 9.5 fF reduced in
sign-off's extraction, against 16.5 and 14.8 fF in release 1.0); release 1.0's models read
up to 17.6 ps off (``handoff-02``). Where a few picoseconds matter, time the
ports with the hand-off netlist and parasitics, which give sign-off's figures.
The models fold the clock tree into the reset pins' recovery arcs, so their reset figures
are optimistic against the bound that the block meets inside. The reset pins
need nothing from you but their assertion length.

Every input holds at FF with the ``-min`` figures of the constraints and no
driving cell, so you need no driver or delay of your own on any input for
hold. The bounds on the crossings between the two clocks stay inside the
block, and the models leave them out.

Resets and bring-up
-------------------

Both resets are active low and asynchronous at the pins. Hold each low for at
least 40 ns with both clocks running. The block releases each reset through its
own synchronizer, so you may release them in any order and at any time
relative to the clocks. ``stack_valid`` and ``reg_ack`` fall as soon as their
domain's reset is asserted, even with the clock stopped.

After the release of ``rst_core_n`` the first descriptor accepted is the one
sampled on the sixth ``clk_core`` edge that sees the pin high, and the first
register request is taken on the third ``clk_reg`` edge that sees it high.
After the release of ``rst_reg_n`` a request is taken from the third
``clk_reg`` edge. The specification, section Resets, states what each reset
does to traffic in flight.

After both resets every pipe is disabled and returns "no policy" for every
descriptor. To bring a pipe up:

#. Write each of its table rows through the staging register and ``COMMIT``,
   or broadcast them to all pipes with ``reg_addr[23:20]`` = 15.
#. Write ``BSID``.
#. Set ``CONTROL.ENABLE``.

Register writes take idle descriptor slots, so the configuration of a pipe
that receives a descriptor in every cycle waits until the stream pauses.

Registers
---------

The register port, its four-phase handshake, the address map and every
register are described in the interface description, sections Register port
and Address map. The outcomes where a register operation and descriptors meet
are in its section Where requests meet.

Scan
----

Every flip-flop but those of the synchronizers is on a scan chain. ``scan_en``
at 1 shifts and opens every clock gate through its test enable. Each chain
stays in one clock domain, and a chain may invert data between cells, because
ASAP7's scan flip-flop has only an inverted output. The chains are the same in
both outlines.

=============  ==========  ====================================  ===========
chains         clock       place                                 flip-flops
=============  ==========  ====================================  ===========
8p to 8p+7     clk_core    pipe ``p``, 8 chains each             343 or 344
                                                                 (2,750 a pipe)
64 to 68       clk_core    spine                                 1,217 and
                                                                 4 x 1,218
69             clk_reg     spine, register half of the port      95
=============  ==========  ====================================  ===========

The longest chain holds 1,218 flip-flops, so one load takes 1,218 shift cycles
(12.2 us at 100 MHz). In all, 28,184 flip-flops are on the 70 chains.
