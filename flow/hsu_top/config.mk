PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = hsu_top
export DESIGN_NICKNAME = hsu_top
export PLATFORM = asap7

# SOURCES
# The slices and the SRAMs are macros, read from their Liberty views as
# black boxes. The clamp and clock-gate wrappers instantiate kit cells, which
# slang takes from the libraries already loaded.
TOP_RTL ?= $(filter-out $(PROJECT_DIR)/rtl/hsu_slice%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export VERILOG_FILES = $(PROJECT_DIR)/rtl/hsu_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/hsu_pkg.sv,$(TOP_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/hsu_top_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --extern-modules

# MACROS
SLICE_LEF ?= $(PROJECT_DIR)/build/flow_slice/views/hsu_slice.lef
SLICE_LIB ?= $(PROJECT_DIR)/build/flow_slice/views/hsu_slice_ss.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(SLICE_LIB)

# SYNTHESIS
# Map at the slow corner. The platform's default is the fast one.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Every copy of the bank arbiter stays a module of its own: one in each bank
# and, per bank, one beside each requester. Flattened, synthesis shares their
# identical request decode, which is then placed between the copies and sends
# each grant across the spine that the copies are there to avoid.
ARBITER_SCOPES := u_crossbar u_engine_grant $(foreach slice,0 1 2 3 4 5 6 7,g_slice[$(slice)].u_grant)
export SYNTH_KEEP_MODULES = $(foreach scope,$(ARBITER_SCOPES),$(foreach bank,0 1 2 3 4 5 6 7,hsu_bank_arbiter$$hsu_top.$(scope).g_bank[$(bank)].u_arbiter))

# The stock adder map gives slow FAx1/HAxp5 chains, so adders go through ABC
# with the rest of the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
