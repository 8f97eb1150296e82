Release 1.0
===========

Release 1.0 delivers ``srh_top`` with its eight ``srh_pipe`` partitions in
both outlines, base (819.50 x 350.46 um) and reduced (819.50 x 332.64 um),
from one frozen RTL. Every figure below comes from one ``make signoff`` run on
a clean checkout of commit ``67c0058`` with an empty build folder
(``release-01``). The integration notes (``doc/integration.rst``) give the
pins, supply, clocks, port budgets, bring-up and scan chains of each outline.

Sign-off
--------

=====================  ===============  =============================================
configuration          verdict          run
=====================  ===============  =============================================
``srh_pipe``           SIGNOFF PASS      ``signoff run signoff/srh_pipe.toml --record``
``srh_pipe_reduced``   SIGNOFF PASS       the same with ``-D outline=_reduced``
``srh_top``            no verdict       ``signoff run signoff/srh_top.toml --record``
``srh_top_reduced``    SIGNOFF PASS        the same with ``-D outline=_reduced``
=====================  ===============  =============================================

The base top's run was killed by the out-of-memory killer while both tops ran
side by side, after its drc, lvs, clocks and timing checks had passed, so the
base outline is not signed off in this release. The ``--release`` runs were
not made. The main figures of each run are in ``runs/signoff.csv``, and the
run record
``runs/release-01.rst`` gives the run time, the last lines of the run and an
excerpt of each report.

Views
-----

``make handoff TOP_OUTLINE=base`` and ``make handoff TOP_OUTLINE=reduced``
build the views of each outline into ``build/handoff/base/`` and
``build/handoff/reduced/``, each with a ``SHA256SUMS`` file over every view in
the folder. The reduced outline's checksums from the release run are kept in
``runs/release-01.reduced.sha256``. The base outline's views need the base
top's sign-off run, and were not built in the release run. Each folder holds:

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

Known limits
------------

- The SRAMs (``fakeram_256x64`` and ``fakeram_256x128``) have a typical
  timing view only, derated by 10% at every corner, and no layout. Every
  slack and power figure that passes through them is an estimate, and they are
  black boxes in the GDS.
- The partition has 10,481 cells after synthesis, not the 23,000 that the
  specification first planned. The limits were corrected to 21,000 after the
  first synthesis. The whole block places 147,386 cells in the base outline,
  against the specification's estimate of about 197,000
  (``outline-change-01``).
- The sign-off DRC runs on a fifth of each die's windows, as the command
  does for a die of this size.
- Three mutants of the sign-off draw survive, and no test within the
  specification can catch them (``mutants-01``). The partition's survivor is
  caught by the four-state testbench, which CI runs.
- Every input holds at FF inside the block with no driver. The reduced
  outline's SS and TT models read the output ports 12.5 to 17.4 ps away from
  sign-off, over the 12 ps that the specification allows, and this stands in
  ``signoff/pending``. Reset pins are not bounded in that comparison, because
  the models fold the clock tree into their recovery arcs.
