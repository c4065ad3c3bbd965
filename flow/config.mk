export DESIGN_NAME = cpi
export DESIGN_NICKNAME = cpi
export PLATFORM = sky130hd

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = constraints/cpi_func.sdc

# macros
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# The platform config is read after this file and would put the typical
# library back, so the slow corner is forced here for mapping and sizing.
override export LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)

# synthesis
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# Adders go to the carry-lookahead map and ABC's speed script, because a
# full-adder cell takes 1.2 ns at the slow corner. The area script, which also
# maps for delay, gave 120,000 cells, over 1.5 times the planned size.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 12019
