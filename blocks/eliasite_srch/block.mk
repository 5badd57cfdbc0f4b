# Eliasite-SRCH block

FLOW_TOP := eliasite_srch
FLOW_SDC ?= constraints/eliasite_srch_func.sdc
SHIFT_SDC ?= constraints/eliasite_srch_shift.sdc
BLOCK_SDCS := constraints/eliasite_srch_func.sdc constraints/eliasite_srch_shift.sdc
RTL_SOURCES := rtl/srch_pkg.sv $(sort $(filter-out rtl/srch_pkg.sv,$(wildcard rtl/*.sv)))
KIT_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Trial settings
FLOW_PLACE_DENSITY ?= 0.60
FLOW_OUTLINE ?= frozen
