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

Flat timing of the whole top (``make flat-timing``) read the ECO netlist with
the top's parasitics from its full sign-off run and each partition's netlist
and parasitics under its instance, 3,104 boundary pins in all, and passed in 22
s:

::

    func  SS  setup wns 0.0 ps  worst setup   17.7 ps  hold 27.2 ps  crossing setup  111.7 hold 103.3
    func  FF  setup wns 0.0 ps  worst setup  279.5 ps  hold 11.4 ps  crossing setup  531.4 hold  55.6
    shift SS  setup wns 0.0 ps  worst setup 4035.1 ps  hold 27.2 ps  crossing setup 4319.8 hold 103.3
    shift FF  setup wns 0.0 ps  worst setup 4509.3 ps  hold 11.4 ps  crossing setup 4648.4 hold  55.6

The worst paths that cross a partition boundary keep 111.7 ps of setup at SS
and 55.6 ps of hold at FF. Flat timing reads the top's worst setup 12.8 ps
better than the sign-off's timing of the top by the partitions' views (+4.9
ps). These figures rest on the SRAMs' typical-only view and are estimates.
