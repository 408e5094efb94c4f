# CHECK SESSIONS
# The routed database is laypnr's own, which only laypnr reads.
OPENROAD_EXE = laypnr

# FOUR-STATE SIMULATION
XPROP_LOG ?= $(CHECK_BUILD)/xprop.log

$(XPROP_LOG): $(CHECK_BUILD)/xprop.f checks/xprop_tb.sv
	poppy sim -f $(CHECK_BUILD)/xprop.f --top xprop_tb --threads 2 > $@ 2>&1 || (tail -20 $@; rm -f $@; false)
