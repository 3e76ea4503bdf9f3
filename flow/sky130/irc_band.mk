include flow/sky130/kit.mk

export DESIGN_NAME = irc_band
# SKY130_RTL names another copy of the RTL, such as a patched one.
SKY130_RTL ?= rtl
export VERILOG_FILES = $(sort $(wildcard $(SKY130_RTL)/core/*.v)) $(sort $(wildcard $(SKY130_RTL)/sky130/*.v))

# CONSTRAINTS
export SDC_FILE = constraints/sky130/irc_band.sdc

# SYNTHESIS
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 4096
