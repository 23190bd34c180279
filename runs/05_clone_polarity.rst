Run 05: register copies read the wrong polarity
===============================================

The first whole sign-off of the routed layout failed its power check, whose
workload runs on the final netlist::

    ERROR power  the workload test=workload fails on the final netlist:
    BENCH FAIL at edge 3826: set of workload pass 0: context 0 word 0 is
    e1911eb083e33f4a, expected e6f325a3e02a29a4

and its ``rtl`` check found 843 accumulator bits whose next state differs
from the RTL, all in sums fed by copied distribution registers. The
equivalence of the final netlist with the synthesized one failed on the same
registers.

The workload was then run on the netlist of each placement stage (the
simulator with the kit's cell models):

==================================  =========
Netlist                             Workload
==================================  =========
synthesis                           PASS
after global placement              PASS
after register copies               FAIL
after scan stitching                FAIL
==================================  =========

The copy step walks each register's loads through its inverter and buffer
tree and notes, for each load, whether it reads Q or its complement. The
scan flops give only QN, so a load with an odd number of inversions reads
the complement and belongs on the copy's QN. The step had the test the wrong
way round and joined every copied load to the opposite polarity. With the
test turned, the workload passes on the stitched netlist
(``make sim-netlist``), and the whole flow was rerun from the copy step.

The project's CI now runs the workload on the stitched netlist, since the
RTL bench alone could not see a fault that the layout flow brings in.

=====================================  ==========  =========
Figure                                 Before      After
=====================================  ==========  =========
Workload on the stitched netlist       FAIL        PASS
Final setup WNS at SS (ps)             +10.6       +15.8
Final hold WNS at FF (ps)              +9.1        +3.3
=====================================  ==========  =========
