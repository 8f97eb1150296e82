Own netlist checks on the routed levels
=======================================

The project's own checks ran on the routed netlists: the partition's
``build/srh_pipe/final.v`` (``make checks-pipe``) and the top's ECO netlist
``build/srh_top/eco/final.v`` with the partition's netlist in each
``u_pipe<p>`` (``make scan-shift-top netlist-xcheck-top``).

==========================  ==========================================  ======
check                       result                                      time
==========================  ==========================================  ======
scan shift, partition       8 chains of 343 or 344 flops pass, chains   2 s
                            0 and 4 invert
scan shift, top             70 chains, 28,184 flops, 2,460 cycles,      4 s
                            every chain passes
four-state, partition       12 descriptors on a disabled pipe give 12   1 s
                            "no policy" results, nothing unknown
four-state, top             ID reads 53524802, 72 descriptors give 72   3 s
                            results, control outputs known after reset
flat timing, partition      SS setup +144.9 ps, FF hold +10.0 ps        7 s
                            (sign-off read +143.5 and +9.8)
==========================  ==========================================  ======

Each check is also shown to fail on bad inputs (``make checks-selftest``, in
CI): two chain links swapped, one flop's scan enable tied to data, an input
unknown for a cycle, no reset, a missing netlist or parasitics file, and an SDC
without output delays. A reset that is only too short could not be shown to
fail, because one cycle of reset already clears the partition.

Flat timing of the whole top, with each partition's parasitics read under its
instance, needs the top's extracted parasitics from its full sign-off run. It
ran only on a trial netlist from the top's global route, where it found the
lane 7 retiming path 36.9 ps short before the top's clock tree was balanced to
the partitions, and was not run on the routed top.
