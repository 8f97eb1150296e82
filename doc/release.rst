Release 1.2 (not signed off)
============================

Release 1.2 lays the spine out again inside release 1.1's outline and pins, to
recover the area and power that release 1.1's clock tree, hold padding and
placement repeaters took. The partitions stay release 1.1's byte for byte.
The candidate commit is ``b5f34b4``. One ``make signoff`` run on a clean
checkout of it, with an empty build folder, rebuilt every level in both
outlines in 3 h 44 min (``release-06``). Both partitions gave SIGNOFF PASS.
Both tops gave SIGNOFF OPEN: every check passed except ``goals``, whose one
failing item, power at the workload, stands in ``signoff/pending``. Release
1.2 is therefore not released, and release 1.1 stays the signed-off release.
``make check-models`` passed in both outlines, every port group within
10.0 ps of sign-off, and so did the project's own checks, flat timing
included. ``make signoff`` on a clean checkout of ``8b99612``, which adds the
SLVT share of the routed block and leaves the layouts as they are, gave the
same layouts, verdicts and figures (``release-07``); the block's SLVT share
is 0.14% base and 0.25% reduced (``slvt-01``).

The first candidate, ``8c52b64`` (``release-05``), failed base hold
(+3.9 ps), one DRC marker in the reduced outline and the base model check
(16.1 ps). ``top-closing-01`` traces the three to their causes: the top's
routes started on M1, where the router laid wires beside cell pins and ran
most of the register port's entry lines, and sign-off reads hold from the
partitions into the result registers 7 to 14 ps below the router, against
0.7 ps elsewhere.

The change and its cause
------------------------

Release 1.1's tree builder balanced the spine's registers to the partitions'
own insertion delay and stacked ten to twelve levels of RVT buffers, so the
spine's registers arrived at 627 ps at SS, and the 5% derates on that tree
set the hold padding at every port. The route stages also picked the port
budgets' reference register before any wire estimate: 22 ps after the mean
in the reduced outline, where output hold then took about 13,000 buffers
(``spine-breakdown-01``). Placement's setup repair had also left 5,763 pairs
of side-by-side inverters in the base outline and 5,947 in the reduced one.

Release 1.2 takes the partitions off the clock while the spine's tree is
built in LVT and hangs them on an H trunk of four LVT cells from the port.
Each clock gate is placed at its registers' centre before the tree and sized
by its load after it. The broadcaster's gate had stood 374 um from its
farthest register in the reduced outline, and the builder padded the whole
tree to the branch below it. Every stage reads the constraints again on its
wires. Global route takes placement's slew buffers, repeater buffers and
inverter pairs out, keeping those at ports, and buffers the long wires
afresh. Detailed routing starts on M2, as in the partition. A last stage
gives setup beyond 45 ps back, takes out hold padding that routed timing
shows unneeded and repairs hold to 14 ps, 20 ps at the result registers. The
layout stages take every input's late budget 30 ps longer than the
constraints, because sign-off read input paths up to 36 ps below the router.
The specification's Clock tree, Spine height and Spine repeaters sections
give the plan and its derivation, the design review's rows D1 to D15 its
review, and ``top-recovery-01`` and ``top-closing-01`` the attempts.

Before and after
----------------

Sign-off's ``--record`` runs of release 1.1 (``release-04``) and of the
candidate (``release-06``). Cells are the spine's, without fill and taps,
counted in the routed DEF.

==================================  ===========  ===========  ===========  ===========
figure                              1.1 base     1.2 base     1.1 reduced  1.2 reduced
==================================  ===========  ===========  ===========  ===========
cells                               44,186       33,711       54,666       30,065
buffers and delay cells             19,130       20,178       29,252       16,469
inverters                           17,632       6,109        17,990       6,171
hold cells                          8,554        5,349        18,293       4,233
spine cell area (um2)               5,101.5      4,313.4      5,946.6      4,066.4
power at the workload (mW)          499.40       497.67       501.79       498.23
spine power: clock (mW)             3.89         3.84         3.70         3.98
spine power: sequential (mW)        10.78        10.26        10.73        10.30
spine power: combinational (mW)     16.25        15.10        18.15        14.76
``clk_core`` insertion at SS (ps)   627.1        491.7        546.4        458.2
clock skew at SS (ps)               65.7         56.8         94.2         62.0
top setup at SS (ps)                +26.0        +51.0        +60.6        +44.7
top hold at FF (ps)                 +10.9        +6.1         +9.8         +6.0
wire length (um)                    1,614,050    1,581,106    1,664,639    1,610,435
global-route overflow (tracks)      32           945          66           2,282
==================================  ===========  ===========  ===========  ===========

Against the release's goals, both outlines met cell area (at most 4,336 um2
base, 5,055 um2 reduced), insertion delay (500 ps), skew (65 ps), setup
(+26.0 ps) and hold (+5 ps), and missed power by 3.3 mW (base) and 1.4
mW (reduced). The reduced outline's buffers and delay cells stand 18.4%
below the base outline's, against 53% above in release 1.1. Port skew,
IR drop within 2.0% and ``make check-models`` within 12 ps held as well.
Every slack and power figure rests on the SRAMs' typical-only view and is
an estimate. The overflow is global route's last pass, in tracks over the
capacity that its 25% reduction leaves. Detailed routing closed every net
with no router violation.

Views
-----

The candidate's run built both outlines' views into ``build/handoff/base/``
and ``build/handoff/reduced/``, and their checksums are kept in
``runs/release-06.base.sha256`` and ``runs/release-06.reduced.sha256``.
Against release 1.1's (``runs/release-03.*.sha256``) the top's GDS,
netlist, timing models, parasitics and resolved constraints changed, and the
top's LEF did not. Every partition view is release 1.1's byte for byte but
the GDS, which differs in its header's dates. The views are not for
integration while the release is not signed off.

What stays open
---------------

- The power goal in both outlines stands in ``signoff/pending`` after three
  attempts: 497.67 mW base and 498.23 mW reduced against 494.4 and
  496.8. The spine's own 28 to 29 mW is registers clocked every cycle at the
  workload and the switching of the lanes' long hops, which the floorplan's
  lane lengths set.
- Base hold at FF keeps 1.1 ps over its goal, on lane 3's result registers;
  the reduced outline's worst is a scan path between lanes 4 and 5, 1.0 ps
  over.
- Sign-off judges a fifth of the die's windows in its DRC. The default draw
  and a second draw (``--seed 7``, ``top-closing-01``) passed in both
  outlines; the windows of neither draw were not judged.
- No ``--release`` run was made, since one fails while an item is open.
  ``runs/signoff.csv`` keeps release 1.1's figures.

Release 1.1
===========

Release 1.1 takes the spaced entry lines into both outlines as a metal-only
change on release 1.0's signed-off layouts. The release commit is
``2321f8e``: one ``make signoff`` run on a clean checkout of it, with an
empty build folder, built both releases' layouts and release 1.1's views,
gave SIGNOFF PASS with ``--record`` in all four configurations and passed
every step (``release-04``). ``signoff run --release`` gave SIGNOFF PASS for
both partitions and ``srh_top`` on that build (``release-04``), and for
``srh_top`` and ``srh_top_reduced``, 31 checks each with ``frozen`` and
``record``, on the build of the first release 1.1 run on commit ``ad41d04`` (``release-03``),
whose layouts and ECO DEFs are the same byte for byte. That first run had
failed on the outline record's script alone; the commits between change
that script, run records and documents, and no flow script, constraint, RTL
or sign-off configuration.

The change and its reason
-------------------------

Release 1.0's one open item was the top's timing models: with the input
drivers of the constraints, the SS and TT models read some port groups up to
17.6 ps away from sign-off, over the 12 ps of the specification, section
Hand-off views. The clock, scan and register-port pins stand at the foot of
channels that carry no logic, so their nets run 117 to 165 um to their first
cell, which a model holds as a lumped pin capacitance, and the less such a line
weighs, the closer the model comes to sign-off. Release 1.0's lines were
heavier than they needed to be: 46 of the 60 entry lines of the base top rose
on M1, and in the reduced top three scan inputs ran beside, under and over the
clock core's line and gave it 8.8 fF of its 14.4 fF.

The entry-line ECO (``flow/top/entry.tcl``, rule in
``flow/top/entry_spacing.tcl``) reads release 1.0's routed ECO database and
routes 133 nets again: the two clock lines, 0.3 um from their neighbours on
M5 and held to M4-M6, so that they rise on M5; the register port's 58 inputs
with twice the minimum spacing on M4 to M6; and the 73 other south-edge
inputs with the same spacing, held to M4-M6 so that none runs under or over
a clock line (``entry-eco-01``). It adds, removes, moves and resizes no cell. The ECO
that release 1.0 ran for port skew runs before it and changes nothing in
either outline. ``TOP_RELEASE=1.0`` leaves the new stage out; release 1.0's
ECO DEFs are built in either case, and came out ``9bf2b7fe`` and
``ef779e66`` again in the release run.

Metal only
----------

Each top's sign-off configuration freezes ``base_layers``, ``pins``,
``pin_order`` and ``outline`` against release 1.0's ECO DEF of its outline,
which ``make`` rebuilds from the committed files. The ``frozen`` check
passed in both tops with no cell excepted:

================  =================  =================
``frozen``        base               reduced
================  =================  =================
items             4 of 4 passed      4 of 4 passed
cells moved       0                  0
cells added       0                  0
cells removed     0                  0
cells resized     0                  0
nets rerouted     2,798 of 47,335    7,188 of 57,815
================  =================  =================

No cell is excepted, so release 1.1 changes no base layer. The partitions
are release 1.0's: the change does not touch their flow, their LEF, netlist,
timing views and parasitics in the hand-off came out byte for byte as in
release 1.0, and their ``--record`` figures are release 1.0's to the digit.

Sign-off
--------

=====================  ==================================  ==========================
configuration          ``--record`` run (``release-04``)   ``--release`` run
=====================  ==================================  ==========================
``srh_pipe``           SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29
                                                           (``release-04``)
``srh_pipe_reduced``   SIGNOFF PASS, 28 passed             SIGNOFF PASS, 29
                                                           (``release-04``)
``srh_top``            SIGNOFF PASS, 30 passed             SIGNOFF PASS, 31
                                                           (``release-03``,
                                                           ``release-04``)
``srh_top_reduced``    SIGNOFF PASS, 30 passed             SIGNOFF PASS, 31
                                                           (``release-03``)
=====================  ==================================  ==========================

The tops now count 30 checks, ``frozen`` among them. Release 1.1's figures
against release 1.0's, all estimates on the SRAMs' typical-only view:

==========================  ===================  ===================
figure                      base                 reduced
==========================  ===================  ===================
top setup, SS               +26.0 ps (+23.4)     +60.6 ps (+58.9)
top hold, FF                +10.9 ps (+10.9)     +9.8 ps (+9.8)
port-register skew, SS      39.6 ps (39.6)       38.0 ps (38.0)
static IR drop, worst rail  1.56% (1.56%)        1.48% (1.48%)
power at full rate          499.4 mW (499.4)     501.8 mW (501.8)
models against sign-off     within 9.4 ps        within 6.3 ps
                            (17.6)               (17.4)
hold at the inputs, FF      +10.2 ps (+11.8)     +11.0 ps (+5.8)
model, no driver
==========================  ===================  ===================

The base top's worst setup, on the descriptor inputs, gained 2.6 ps: that
class's input budget counts from a port register's late clock arrival and is
checked against the capture register's early one, with no reconvergence
credit over the shared clock entry, so a lighter clock line gains it slack.
``handoff-03``'s trial 3, which routed the whole top again, had lost 7.2 ps
on the same class through routes that the metal-only ECO keeps
(``entry-eco-01``).

Views
-----

``make handoff`` builds release 1.1's views into ``build/handoff/base/`` and
``build/handoff/reduced/`` as for release 1.0, and their checksums are kept in
``runs/release-03.base.sha256`` and ``runs/release-03.reduced.sha256``; the
release commit's run built the same views, equal but for the date fields of
the GDS headers and the SPEF's ``*DATE`` line (``release-04``), and the model
check's tables are in ``handoff-04``. Against
release 1.0's (``runs/release-02.*.sha256``) the top's GDS, timing models,
parasitics and resolved constraints changed; the top's LEF and netlist and
every partition view but the dated GDS are the same byte for byte. The
resolved port budgets moved by up to 29 ps with the clock arrivals
(``doc/integration.rst`` gives them).

What stays open
---------------

- The reduced top's ``--release`` run was made on the build of ``ad41d04``
  (``release-03``), not on the release commit's own build; the layouts are
  the same byte for byte.
- The ECO reroutes 2,798 nets in the base top and 7,188 in the reduced one by
  sign-off's count. In the reduced top more than half of them changed only by
  losing M1 stubs of 40 nm or less in the router's clean-up after the route,
  across the die; the router has no setting that keeps it to the lines that
  were routed again (``entry-eco-01``).
- The forms of the rule before the committed one were judged by the router's
  extraction alone, and the first two by sign-off's slack, frozen and
  electrical checks (``entry-eco-01``).
- The models fold the clock tree into the reset pins' recovery arcs, so the
  reset figures are not bounded in the model check.
- Release 1.0's known limits below stand: the SRAMs' typical-only view, which
  makes every slack and power figure an estimate; the cell count against the
  specification's estimate; the DRC deck on a fifth of each die's windows; the
  three surviving mutants (``mutants-01``).

Release 1.0
-----------

Release 1.0 delivers ``srh_top`` with its eight ``srh_pipe`` partitions in
both outlines, base (819.50 x 350.46 um) and reduced (819.50 x 332.64 um),
from one frozen RTL. The release commit is ``2ee1bf6``: one ``make signoff``
run on a clean checkout of it, with an empty build folder, built the layouts
and views of this release (``release-02``), ECO DEF sha256 ``9bf2b7fe`` base
and ``ef779e66`` reduced. They are the same layouts, byte for byte, that
commit ``67c0058`` built in the first release run (``release-01``), since the
commits between change run records, documents, the order of the two top
sign-off runs in ``make signoff`` and the model check's report, and no view.
The commits after it up to release 1.1 change run records, documents and an
option that was off by default (``handoff-03``). The integration notes
(``doc/integration.rst``) give the pins, supply, clocks, port budgets,
bring-up and scan chains of each outline.

Sign-off (1.0)
~~~~~~~~~~~~~~

=====================  =========================  =========================
configuration          ``--record`` run           ``--release`` run
=====================  =========================  =========================
``srh_pipe``           SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed
``srh_pipe_reduced``   SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed
``srh_top``            SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed
``srh_top_reduced``    SIGNOFF PASS, 29 passed    SIGNOFF PASS, 30 passed
=====================  =========================  =========================

The ``--record`` runs are ``signoff run signoff/NAME.toml --record``, with
``-D outline=_reduced`` for the reduced outline, and wrote
``runs/signoff.csv``. All four ran inside the release ``make signoff`` on
commit ``2ee1bf6``, the two tops in turn (``release-02``), and gave the same
figures, digit for digit, as the first release run on ``67c0058``, whose base
top had been killed for memory while both tops ran side by side and was run
again alone (``release-01``). The ``--release`` runs add the release bars,
under which nothing may be open, and compare each run's figures with
``runs/signoff.csv`` (``release-01``). The run records give the run times,
the last lines of each ``make signoff`` and an excerpt of each report.

Views (1.0)
~~~~~~~~~~~

``make handoff TOP_OUTLINE=base`` and ``make handoff TOP_OUTLINE=reduced``
build the views of each outline into ``build/handoff/base/`` and
``build/handoff/reduced/``, each with a ``SHA256SUMS`` file over every view in
the folder. The checksums of the release views are kept in
``runs/release-02.base.sha256`` and ``runs/release-02.reduced.sha256``
(``release-02``). The GDS files and the top's SPEF files, which are sign-off's
own extraction, carry the date on which they were written, so their checksums
differ from one build to the next; every other view is the same byte for byte
when rebuilt from the same layouts, and so is the top's SPEF without its
``*DATE`` line. Each folder holds:

==================================  ===========================================
file                                content
==================================  ===========================================
``srh_top.gds``                     top layout with the partitions merged
``srh_top.lef``                     top abstract
``srh_top.v``                       top netlist
``srh_top_{SS,TT,FF}.lib``          top timing model, one corner a file
``srh_top_{SS,TT,FF}.spef``         top parasitics, from sign-off's extraction
``srh_top_{SS,TT,FF}.func.sdc``     mission-mode constraints, arrivals resolved
``srh_top_{SS,TT,FF}.shift.sdc``    scan-shift constraints, arrivals resolved
``srh_pipe.gds``, ``srh_pipe.lef``  partition layout and abstract
``srh_pipe.v``                      partition netlist
``srh_pipe_{SS,TT,FF}.lib``         partition timing model
``srh_pipe_{SS,TT,FF}.spef``        partition parasitics
==================================  ===========================================

Known limits (1.0)
~~~~~~~~~~~~~~~~~~

- The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) have a typical
  timing view only, derated by 10% at every corner, and no layout. Every
  slack and power figure that passes through them is an estimate, and they are
  black boxes in the GDS.
- The partition has 10,481 cells after synthesis, not the 23,000 that the
  specification first planned. The limits were corrected to 21,000 after the
  first synthesis. The whole block places 146,426 cells in the base outline
  and 159,730 in the reduced one, without fill and taps, against the
  specification's estimate of about 197,000; the record gives the reason
  (``outline-change-01``).
- The sign-off DRC runs on a fifth of each die's windows, as the command
  does for a die of this size.
- Three mutants of the sign-off draw survive, and no test within the
  specification can catch them (``mutants-01``). The partition's survivor is
  caught by the four-state testbench, which CI runs.
- Every input holds at FF inside the block with no driver (worst +11.8 ps
  base, +5.8 ps reduced). With the ``BUFx2_ASAP7_75t_R`` that the constraints
  put on every input, the SS and TT models read some port groups up to
  17.6 ps away from sign-off, over the 12 ps that the specification allows
  (``handoff-02``). The models' arcs agree with the hand-off netlist within
  1.7 ps with no driver; the error is the drivers into the 117 to 165 um nets
  of the pins at the foot of the channels, which carry no logic. Since
  ``clk_core`` must enter through the central channel, the specification's
  12 ps bound does not hold for this floorplan (the specification, section
  Hand-off views), and the item stands in ``signoff/pending``. Time the ports with the hand-off netlist
  and parasitics where the difference matters. Reset pins are not bounded in
  the comparison, because the models fold the clock tree into their recovery
  arcs.
