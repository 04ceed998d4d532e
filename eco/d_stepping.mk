# D stepping

# Patched copies
# The D patch is applied after the C patches to fresh copies of the
# released RTL, bench and model, whenever a patch or a released file
# changes.
D_DIR := build/d
D_PATCHES := $(C_PATCHES) $(wildcard eco/d_stepping_*.patch)
D_RTL := $(addprefix $(D_DIR)/rtl/,$(RTL_NAMES))

.PHONY: d_sources d_synth

d_sources:
	$(call patched_sources,$(D_DIR),$(D_PATCHES),d_sources)

# Synthesis of the patched RTL, with the A stepping's settings. Its
# netlist is the sign-off's reference and the target of the patch.
D_ORFS_WORK := $(D_DIR)/orfs
D_SYNTH_NETLIST := $(D_ORFS_WORK)/results/asap7/tangiero_fa/base/1_2_yosys.v
D_ORFS_MAKE := $(call copy_orfs_make,$(D_ORFS_WORK),$(D_DIR))

d_synth: d_sources
	$(call stage,d_synth,$(D_RTL) flow/config.mk constraints/func.sdc,$(D_SYNTH_NETLIST), \
	  mkdir -p $(D_ORFS_WORK) && cd $(D_ORFS_WORK) && $(D_ORFS_MAKE) clean_synth && $(D_ORFS_MAKE) synth,$(SYNTH_DONT_USE) $(LEVEL_SETTINGS),$(D_DIR))

# Metal-only patch on the routed C database
# eco/d_patch.tcl connects the spares and moves the pins of the D patch.
D_ECO_DIR := build/eco_d

.PHONY: eco_d eco_d_gds eco_d_check

eco_d: eco_c
	$(call metal_eco,eco_d,eco/d_patch.tcl,$(C_ECO_DIR)/c_stepping,$(D_ECO_DIR),d_stepping,d,eco/b_stepping.sdc)

# GDS, streamed as the base's
eco_d_gds: eco_d
	$(call stage,eco_d_gds,$(D_ECO_DIR)/d_stepping.def,$(D_ECO_DIR)/d_stepping.gds, \
	  $(call stream_gds,$(D_ECO_DIR)/d_stepping.def,$(D_ECO_DIR)/d_stepping.gds,$(D_ECO_DIR)),,$(D_ECO_DIR))

include eco/d_m1.mk

# B figures in each sign-off mode's SDC list, then the targets on the D
# database. The sign-off's frozen table holds every cell, the clock tree
# and V4 and above; make check_m1 holds M1.
D_CONFIG := signoff/tangiero_fa_d.toml
.PHONY: four_state_d lock_saturation_d
# D_DB chooses the D layout, the ECO's own by default.
D_DB ?= $(D_ECO_DIR)/d_stepping.odb
eco_d_check: eco_d
	@status=0; \
	$(call check_b_modes,$(D_DB),$(D_CONFIG),$(patsubst %/,%,$(dir $(D_DB)))) \
	PLACED_DB=$(D_DB) FLOORPLAN_DB=$(ECO_FLOORPLAN) \
	  openroad -no_init -threads 2 -exit scripts/check_targets.tcl || status=1; \
	exit $$status

# Four-state reset simulation on the synthesized D netlist
four_state_d: status_ack_synth_tangiero_fa_d
	scripts/four_state_sim.sh --netlist $(call status_ack_netlist,tangiero_fa_d) --work build/four_state/netlist_d

# Counter clear at saturation on the D RTL, then the clear dropped
lock_saturation_d: status_ack_sources
	scripts/lock_saturation.sh --rtl $(STATUS_DIR)/d/rtl --testbench tests/lock_saturation_clear_tb.sv \
	  --work build/lock_saturation/clear_clean_d
	scripts/lock_saturation.sh --rtl $(STATUS_DIR)/d/rtl --testbench tests/lock_saturation_clear_tb.sv \
	  --fault tests/cases/clear_dropped.sed --work build/lock_saturation/clear_fault_d
include eco/d_spares.mk
