Pipe placement
==============

The first layout of ``srh_pipe`` took the synthesized netlist through the
floorplan, the scan flop swap, global placement, stitching of eight chains by
location and detailed placement with repair, and timed it at SS with the SDC,
5% OCV, 30 ps of setup uncertainty and ideal clocks.

The floorplan comes from the synthesized area at 52% utilization with flops
counted at their scan size. The eight macros stand in one row along the north
edge in pipeline order, in R0 and MY so that each pair faces a 16 um channel,
with 2 um keep-outs. Ports are on M5 on the south edge, descriptors in the
west half and results in the east half.

=========================  ============================
figure                     value
=========================  ============================
die                        185.22 x 125.28 um
core                       183.06 x 123.12 um
utilization                52.3%
setup, func, SS            WNS 0, worst slack +114.2 ps
hold, func, SS             +30.3 ps
setup, shift, SS           +4,746.9 ps
chains                     8, of 344 to 345 flops
SLVT share                 0.1% (14 of 11,577 cells)
run time, whole flow       about 15 s, 440 MB peak
=========================  ============================

The tightest paths were the policy row macro's output into the selected
policy register (+114 ps), the merge of each binding-SID stage (+155 ps) and
the list selector into the list macro's address (+181 ps). No RTL change was
needed. The outline is smaller than the plan's estimate of 185 x 131 um
because the partition has 10,481 cells, not 23,000 (``pipe-synth-01``).
