# =============================================================================
# config.mk   ORFS synthesis settings for txe
# =============================================================================

TXE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME        = txe
export DESIGN_NICKNAME    = txe
export PLATFORM           = asap7
export VERILOG_FILES      = $(sort $(wildcard $(TXE_ROOT)/rtl/*.sv))
export SDC_FILE           = $(TXE_ROOT)/flow/sdc/txe_func.sdc
export WORK_HOME          = $(TXE_ROOT)/build/flow/orfs

# -----------------------------------------------------------------------------
# Library
# -----------------------------------------------------------------------------

# The first flavour gives the flops, ties and clock buffers. RVT stays in the
# list because the port driver of the constraints is BUFx4_ASAP7_75t_R.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export DFF_LIB_FILE       = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

TXE_MACROS                = fakeram7_256x256 fakeregfile_128x64 fakeram_256x128 fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS    = $(foreach macro,$(TXE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(TXE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang

# Flat synthesis lets ABC fold the inverter behind each DFFHQNx1 output into
# the logic of the next unit. Kept module boundaries left about 10,000 more
# INVx1 in the netlist.
export SYNTH_HIERARCHICAL      = 0

# All mapping is left to the final ABC run against the 1120 ps target, and
# the stock FAx1 and HAxp5 adder map is left out so that adders are mapped as
# plain gates. ABC_AREA selects the script that maps against that target.
#
# State registers keep their RTL encoding (-nofsm). The FSM pass recoded the
# reset-less u_completion.side_kind and u_run_state.s1_kind one-hot, and the
# rtl check did not map them back to the RTL (runs/rtl_check.rst).
export SYNTH_ARGS              = -noabc -nofsm
export ADDER_MAP_FILE          =
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 1120
