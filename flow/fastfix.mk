# Speed grade with the port mends (release 1.3.1): release 1.3's function
# with the mends of portfix/, laid out again with release 1.3's settings.
# Only what differs from them stands here.

include flow/fast.mk

DERIVATIVE = npa_fastfix
RUN = $(BUILD)/$(DERIVATIVE)
RTL = $(addprefix $(BUILD)/npa_fastfix/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
