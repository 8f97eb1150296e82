Entry-line ECO: the spaced entry lines as a metal-only change
=============================================================

Both outlines, from release 1.0's routed ECO databases (ECO DEF sha256
``9bf2b7fe`` base and ``ef779e66`` reduced, rebuilt byte for byte on this
machine with the flow of commit ``e35acac`` before the stage ran). Each form
of the rule below was laid out by ``flow/top/entry.tcl`` at four threads. The
first form was judged by sign-off's ``frozen`` and ``slack`` checks
(``signoff run signoff/srh_top.toml --only frozen,slack``, with ``-D
outline=_reduced`` for the reduced outline) and by ``make handoff
check-models`` on those runs' parasitics; the later forms by the router's own
extraction alone. The form committed was judged in full by the release run
(``release-03``).

The stage
---------

``flow/top/entry.tcl`` reads release 1.0's routed ECO database, gives the
entry lines their rule (``flow/top/entry_spacing.tcl``), takes off their
wires inside the router's incremental session, which routes them again
globally, and runs the detailed route, which loads every other wire as it
stands and moves one only to make way. It adds, removes, moves and resizes no
cell, fill and taps included, and it fails on any router violation, wiring
fault or unrouted entry line. ``TOP_RELEASE=1.0`` leaves the stage out.

What release 1.0's entry lines were
-----------------------------------

The stage's report (``reports/entry.lines.rpt``) gives each entry line's
wire by layer before and after. In release 1.0, 46 of the 60 entry lines of
the base top and 31 of the reduced top ran more than 50 um of their rise on
M1 (5,694 um of M1 in all in the base top): the channels hold no cells, so M1
is free there, and the router took it. After the ECO no entry line has more
than 4 um of M1.

First form: the rule of ``handoff-03``
--------------------------------------

The 60 lines of ``handoff-03`` trial 3 (the clock ports and the register
port's inputs), twice the minimum spacing on M4 to M6, 0.5 um on M7, and
0.072 um of width on M5 for the clocks. Router: 0 violations and 0 wiring
faults in both outlines.

============================  ====================  ====================
sign-off, ``frozen`` and      base                  reduced
``slack`` only
============================  ====================  ====================
``frozen``                    4 of 4 passed         4 of 4 passed
cells added, removed,         0, 0, 0, 0            0, 0, 0, 0
resized, moved
nets rerouted                 1,617 of 47,335       5,722 of 57,815
setup, SS                     +25.7 ps              +58.0 ps
hold, FF                      +10.9 ps              +9.8 ps
model check                   passed, every group   failed, 4 figures
                              within 9.7 ps         over 12 ps, up to
                                                    15.4 ps
============================  ====================  ====================

Release 1.0 read +23.4 and +58.9 ps of setup and +10.9 and +9.8 ps of hold
(``release-01``). The reduced outline's model check failed at SS and TT on
the descriptor inputs' hold (13.7 ps) and the stack outputs' setup
(15.4 ps), both groups timed against ``clk_core``; with the clock edge made
ideal they fell within 1.7 ps.

Two things were found in this form:

- The router wrote the clock lines' M5 runs as tapers, at the minimum width
  and without the rule's spacing (its warning ``DRT-9973``): under a wider
  wire the cuts would have to be as wide as the metal. Without the width the
  same form routed the same geometry under the rule (only the two clock nets'
  DEF entries changed), so the width was dropped.
- In sign-off's extraction of the reduced top, ``clk_core``'s line had
  14.4 fF, 8.8 fF of it coupling to ``scan_in[65]`` (5.8 fF, on the M5 track
  two pitches away over its whole rise), ``scan_in[66]`` and
  ``scan_in[67]`` (1.4 and 1.6 fF, on M5 and on M7 nearly above it). In the
  base top the line had 12.4 fF, 0.3 fF of it coupling. Same-layer spacing on
  the clock alone cannot keep a neighbour off the layers below and above.

Forms tried at the router
-------------------------

Each from release 1.0's database; capacitance is the router's own
extraction of the line (wire and pins, SS), against 15.1 to 15.7 fF for
``clk_core`` and 12.8 to 12.9 fF for ``clk_reg`` in the reduced top's first
form.

====  ===================================================  ==============================================
form  change from the one before                           result, reduced top
====  ===================================================  ==============================================
B     clocks 0.3 um apart on M5                            ``clk_core`` found no room on M5 between the
                                                           scan lines, which stayed, and rose 115 um on
                                                           M3: 13.0 to 13.6 fF on a more resistive layer
C     0.2 um; the 73 other south-edge inputs routed        ``clk_core`` back on M5, 13.3 to 13.9 fF;
      again after the clocks (``-first_nets``)             ``scan_in[66]`` now ran under it on M3
D     0.5 um; those 73 inputs held to M4-M6, so that       ``clk_core`` 10.9 to 11.5 fF on M5;
      none runs under or over a clock                      ``clk_reg`` rose 116 um on M3 in both outlines
E     0.3 um                                               ``clk_core`` as in D; ``clk_reg`` still on M3
                                                           in the reduced top: the router picks the layers
                                                           of its first nets by slack, and ``clk_reg`` has
                                                           nine of its ten nanoseconds to spare
F     the clocks held to M4-M6 as well                     both clocks rise on M5: ``clk_core`` 9.8 fF of
                                                           wire, ``clk_reg`` 9.7 fF; base top 11.9 and
                                                           10.5 fF; router 0 violations, 0 wiring faults
====  ===================================================  ==============================================

Form F was committed (``1b161dd``) and went into a first release run of
``make signoff`` on commit ``4e6b0bc``. Its base top's sign-off run failed
one check, ``electrical``: six first cells of the south-edge inputs that the
ECO had routed again (``scan_in[34]``, ``scan_in[24]``, ``scan_in[1]``,
``scan_en``, ``scan_in[65]``, ``rst_core_n``) saw 0.330 to 0.348 ns of slew
at SS, over the 0.32 ns limit. Held to M4-M6, all 73 inputs rose on M5 side by
side at the minimum spacing, where release 1.0 had spread them over M1, M3 and
M5 and they had read about half the slew. The 26 other checks that had ended
passed, among them ``frozen``, ``slack``, ``lvs``, ``drc``, ``clocks`` and
``power``; the run was stopped before its IR and routing checks ended, and
the reduced top's run did not start.

====  ===================================================  ==============================================
form  change from F                                        result, router's slew at the six first cells
====  ===================================================  ==============================================
G     the 73 inputs take the register port's rule, twice   116 to 149 ps, against 104 to 146 ps in
      the minimum spacing on M4 to M6                      release 1.0 and 268 to 283 ps in form F; the
                                                           worst slews of either top are release 1.0's
                                                           own, on nets that the ECO does not touch
H     the 73 inputs held to M2-M6 instead, so that they    135 to 269 ps
      may rise on M3 as well
====  ===================================================  ==============================================

Form G keeps F's clock lines: 11.9 and 10.8 fF of wire base, 9.8 and 9.7 fF
reduced, in the router's extraction. It is the committed rule (commit
``ad41d04``): the clock lines take 0.3 um on M5 and are held to M4-M6, and the
register port's 58 inputs and the 73 other south-edge inputs take twice the
minimum spacing on M4 to M6, the latter held to M4-M6 as well. The stage's DEF
of forms F and G came out byte for byte the same from the scratch copy and
from ``make top-eco`` in both outlines. Form G changes the DEF entries of 2,939
nets in the base top and 7,190 in the reduced one; sign-off's ``frozen``
check, which judges the wires themselves, counts 2,798 and 7,188 nets
rerouted (``release-03``). In
the base top most of them lie along the central channel and along the rows
just north of the south edge, where the 73 inputs were routed again. In the
reduced top (form F, counted the same way) 3,930 of 7,064 changed only by
losing short M1 stubs, 40 nm or less, which the router's clean-up after the
route took off across the die; 3,229 of these lie in the east and west
strips, far from any line that the ECO routed (47 such nets in the base top).
Its sign-off figures are in ``release-03``.

The descriptor inputs' setup
----------------------------

In ``handoff-03`` trial 3, which routed the whole top again from the
global-route stage, the base top's worst setup, on the descriptor inputs,
fell from +23.4 to +16.2 ps. With the metal-only ECO it rose instead, to
+25.7 ps in the first form (reduced: +58.9 to +58.0 ps). The worst path is
the same in release 1.0 and in the ECO (``desc_data[392]`` to
``u_lane4.west_data_q[8]``), and differs only in its first two stages: the
input's budget is taken from a port register's late clock arrival
(``u_lane1.result_stack_q[178]``) and checked against the capture register's
early one, with no reconvergence credit over the shared clock entry, so the
5% derates on the entry line and the root buffer count against the path.
Sign-off's SS report, in ps:

==========================================  ===========  ===========
stage                                       release 1.0  first form
==========================================  ===========  ===========
``clk_core`` pin, late / early              75.0 / 66.8  59.3 / 52.4
``clkbuf_0_clk_core``, late / early         83.0 / 74.2  72.7 / 64.6
late minus early after the root buffer      17.1         14.9
slack                                       +23.4        +25.7
==========================================  ===========  ===========

Every stage after the root buffer is the same to the tenth of a picosecond. A
faster entry line therefore gains this class slack; the drop in trial 3 came
from the routes that the trial made anew from global routing, the tree's
branches and the inputs' delay chains, which the ECO keeps. The trial-3 layout
is not on this machine, so its path was not compared.

Not checked
-----------

Forms B to H were judged by the router's extraction alone; form F went on to
sign-off in the stopped release run, and form G in the release run of
``release-03``. Every slack rests on the SRAMs'
typical-only view and is an estimate.
