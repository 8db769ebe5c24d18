# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export VERILOG_TOP_PARAMS = LANES 16

# Map for area: the default script gave slower logic on this kit, and the
# clock period is given here because the SDC computes it per mode.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
