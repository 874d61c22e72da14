# OpenROAD-flow-scripts settings for synthesis of dls_top

export DESIGN_NAME = dls_top
export PLATFORM = asap7

# Paths count from the repository root, where make runs
export VERILOG_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
export SDC_FILE = $(CURDIR)/$(FUNC_SDC)
export SYNTH_HDL_FRONTEND = slang

# Kit SRAMs behind the dls_sram_* wrappers
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib

# Cells: RVT first, LVT where timing needs it, at the slow corner
export ASAP7_USE_VT = RVT LVT
export CORNER = WC

# Mapping for speed. The kit's adder map gives ripple chains of
# FAx1 cells, so adders go through the Kogge-Stone carry map and ABC instead,
# and the coarse ABC pass inside 'synth' is skipped because the flow runs
# its own ABC with the clock period afterwards.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ABC maps for the core period that the grade's SDC sets
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' $(SDC_FILE))
ifeq ($(ABC_CLOCK_PERIOD_IN_PS),)
  $(error $(SDC_FILE) sets no core_period)
endif

export SYNTH_HIERARCHICAL = 0
