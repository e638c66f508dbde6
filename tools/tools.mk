# ============================================================================
# tools.mk : tool commands and options for synthesis, layout and proofs
# ============================================================================

TOOLS_DIR        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_EXE        ?= gatesyn
OPENROAD_EXE     ?= /usr/local/bin/laypnr
PNR_EXE          ?= $(OPENROAD_EXE)
EQUIV_EXE        ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The script reads its inputs from SYNTH_* variables in the environment.
SYNTH_CMD        = $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl
SYNTH_EFFORT     ?= medium

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stock flow runs on the layout tool in place of OpenROAD.
ORFS_TOOL_VARS   = OPENROAD_EXE=$(OPENROAD_EXE)

# A stand-alone run of the layout tool, for the project's own scripts.
PNR_RUN          = $(PNR_EXE) -no_init -exit

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses inputs reached through a link or lying in its own
# folder: run it in a real folder with the inputs one level below.
EQUIV_CMD        = $(EQUIV_EXE) --config
EQUIV_JOB        = $(TOOLS_DIR)/eqcheck_job.yaml.in

# Reference for the check: the RTL as word-level cells, without the scan
# outputs, which the RTL ties low and the chains drive.
# $(call equiv_ref,TOP,OUTPUT,RTL,LIBS)
equiv_ref        = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(4)) --remove-port scan_out -o $(2) $(3)
