Run 02: latency read 12 cycles
==============================

The first top-level workload run failed its latency check::

    LATENCY reads 12, expected 11

The stage plan puts the first accumulator update at the end of cycle 10
after the read, 11 cycles counted inclusively. The accumulators raised
their first-update and last-update markers from a register clocked with the
update, so the markers came one cycle after the cycle that they name, and
the solve also started a cycle late.

The markers are now the distribution-stage flags, high in the cycle whose
closing edge takes the update. The datapath unit bench reads the sums one
edge after the last marker.

=====================  ======  =====
Figure                 Before  After
=====================  ======  =====
LATENCY (register)     12      11
Turnaround, LANES = 4  1,237   1,236
=====================  ======  =====
