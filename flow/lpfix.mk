# Power recovery with the port mends (release 1.7.1): release 1.7's function
# with the mends of portfix/, laid out again with release 1.7's settings.
# Only what differs from them stands here.

include flow/lp.mk

DERIVATIVE = npa_lpfix
RUN = $(BUILD)/$(DERIVATIVE)
LP_DESIGN = $(BUILD)/npa_lpfix/src/design.json

# placement: each memory's clock gate moved beside its clock pin before
# detailed placement, whatever global placement does with it. Global
# placement of a first netlist of the mends left reader B's odd bank's gate
# 21.8 um from the clock pin, against the 10 um that the placed check holds
# it to; that of the landed netlist left the gates 2.0 to 6.3 um away (run
# 31).
export GATE_PLACE = 1

# spare cells: the cells that global placement leaves over a memory are
# moved beside it before the spare stage. Global placement of this netlist
# left the port buffer of smp_data[3] 3.1 um inside reader A's even bank,
# where the stage found it out of reach of every logic group and no room for
# one within reach, and stopped (run 31).
export CELLS_OUT_OF_MACROS = 1

# checks: synthesis of the mended source starts at 53.53% (run 31), above
# release 1.7's bound of 53.5%
export UTILIZATION_BOUNDS = 52.5 54.0
