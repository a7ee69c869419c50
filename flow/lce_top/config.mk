export PLATFORM    = asap7
export DESIGN_NAME = lce_top

# SYNTHESIS
# The partitions are hardened on their own and stay black boxes here. Their
# sources are read for their ports, and the bank's SRAM view lets the front end
# resolve the bank's body.
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = rtl/lce_pkg.sv $(filter-out rtl/lce_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_BLACKBOXES       = lce_bank lce_xbar
export SDC_FILE               = flow/constraints/lce_top.sdc
export SYNTH_CANONICALIZE_TCL = flow/scripts/canonicalize_lce_top.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1111

export ASAP7_USE_VT    = LVT RVT SLVT

# The stock half and full adder map gave ripple chains: the controller's sum
# of the four bank summaries missed the first placement by 2.1 ns. ABC's own
# gates, mapped once by the timed pass, are faster.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# FLOORPLAN
# Outline in um. The bands carry the port words over the banks' height. At
# 15 um, M6 over the east of u_bank1 overflowed at global route; at 25 um the
# bands' M4 did. Channels stay under 12 um.
export CORE_MARGIN   = 1.08
export BAND_HEIGHT   = 30.24
export WEST_WIDTH    = 35.1
export CHANNEL_WIDTH = 10.8
export EAST_WIDTH    = 8.1

# PLACEMENT
# At 0.55 the first global placement diverged (GPL-0305) once the crossbar
# became 111.9 x 153.4 um, its overflow held at 0.157 (run T4). With the bank
# 214.4 um tall it diverged at 0.60 too: overflow 0.199 at iteration 300, then
# back up to 0.86 and stuck near 0.16 (run T12); at 0.70 it converges at
# iteration 327 (T13). The density acts on the first placement only: the
# incremental one targets a uniform density (GPL-0023).
export PLACE_DENSITY = 0.70
