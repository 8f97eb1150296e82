Partition sign-off in both outlines
===================================

The sign-off command ran in full on the partition in each outline, with
``--record``, after the testbench's directed cases for the surviving mutants
were added: ``signoff run signoff/srh_pipe.toml --record`` and the same with
``-D outline=_reduced``. Both gave SIGNOFF PASS, and their main figures are
in ``signoff.csv``.

::

    PASS lock 2 of 2 items passed
    PASS size 2 of 2 items passed
    PASS structure 6 of 6 items passed
    PASS design 14 of 14 items passed
    PASS placement 4 of 4 items passed
    PASS lvs 7 of 7 items passed
    PASS parasitics 3 of 3 items passed
    PASS electrical 13 of 13 items passed
    PASS slack 36 of 36 items passed
    PASS corners 11 of 11 items passed
    PASS crossings 2 of 2 items passed
    PASS grid 7 of 7 items passed
    PASS equiv 6 of 6 items passed
    PASS routing 6 of 6 items passed
    PASS rtl 6 of 6 items passed
    PASS constrained 19 of 19 items passed
    PASS exceptions 3 of 3 items passed
    PASS clocks 10 of 10 items passed
    PASS sdc 20 of 20 items passed
    PASS coverage 3 of 3 items passed
    PASS bench 11 of 11 items passed
    PASS macros 11 of 11 items passed
    PASS power 3 of 3 items passed
    PASS gatesim 16 of 16 items passed
    PASS ir 2 of 2 items passed
    PASS drc 3 of 3 items passed
    PASS mutants 2 of 2 items passed
    SIGNOFF PASS srh_pipe: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS srh_pipe_reduced: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ===========  ===========
figure                         base         reduced
=============================  ===========  ===========
setup slack, worst (ps)        +143.5       +153.7
hold slack, worst (ps)         +9.8         +12.0
power at the workload (mW)     58.6         58.6
die area (um2)                 23,204       21,554
wire length (um)               145,091      144,612
mutants caught                 30 of 30     30 of 30
lines and branches covered     100%         100%
=============================  ===========  ===========

Antenna is not applicable, because the kit has no antenna rules, and nothing
is frozen, rebuilt or listed as a fault or goal at this level. The record
check wrote the figures and compared nothing on these first recorded runs.
The DRC deck ran on a fifth of the windows, as the command does at this size.
Slack, power and IR drop rest on the SRAMs' typical-only view and are
estimates.
