# Memory derivative with the port mends (release 1.6.1): release 1.6's
# function with the mends of portfix/, laid out again with release 1.6's
# settings. Only what differs from them stands here.

include flow/mem32.mk

DERIVATIVE = npa_mem32fix
RUN = $(BUILD)/$(DERIVATIVE)
MEM32_DESIGN = $(BUILD)/npa_mem32fix/src/design.json
