# Status acknowledge through a fabric reset

# Patched copies
# Every level takes eco/status_ack_rtl.patch and eco/status_ack_bench.patch
# after its own patches: base for the A and B steppings and the 1.4 GHz
# grade, c and d for the C and D steppings.
STATUS_DIR := build/status_ack
STATUS_PATCHES := eco/status_ack_rtl.patch eco/status_ack_bench.patch

.PHONY: status_ack_sources

status_ack_sources:
	$(call patched_sources,$(STATUS_DIR)/base,$(STATUS_PATCHES),status_ack_sources)
	$(call patched_sources,$(STATUS_DIR)/c,$(C_PATCHES) $(STATUS_PATCHES),status_ack_sources)
	$(call patched_sources,$(STATUS_DIR)/d,$(D_PATCHES) $(STATUS_PATCHES),status_ack_sources)

# Synthesis of each level's patched RTL with the level's settings
# Its netlist is the sign-off's reference for the patched layout.
# $(1) level, $(2) copy
status_ack_netlist = $(STATUS_DIR)/synth_$(1)/orfs/results/asap7/tangiero_fa/base/1_2_yosys.v
define status_ack_synth
.PHONY: status_ack_synth_$(1)
status_ack_synth_$(1): status_ack_sources
	$$(call stage,status_ack_synth_$(1),$$(addprefix $(STATUS_DIR)/$(2)/rtl/,$$(RTL_NAMES)) flow/config.mk constraints/func.sdc, \
	  $$(call status_ack_netlist,$(1)), \
	  mkdir -p $(STATUS_DIR)/synth_$(1)/orfs && cd $(STATUS_DIR)/synth_$(1)/orfs && \
	  $$(call copy_orfs_make,$(STATUS_DIR)/synth_$(1)/orfs,$(STATUS_DIR)/$(2)) clean_synth && \
	  $$(call copy_orfs_make,$(STATUS_DIR)/synth_$(1)/orfs,$(STATUS_DIR)/$(2)) synth,$$(SYNTH_DONT_USE) $$(LEVEL_SETTINGS),$(STATUS_DIR)/synth_$(1))
endef

# Metal-only patch on each level's routed database
# eco/status_ack.tcl moves one gate input, and the route and checks are
# those of every metal-only change. $(1) level, $(2) the level's layout
# before the patch, $(3) the step that makes it, $(4) the revision's SDC,
# $(5) the LEVEL setting that the step needs.
define status_ack_level
.PHONY: status_ack_$(1) status_ack_gds_$(1)
status_ack_$(1): $(3)
	@[ "$$(LEVEL)" = $(5) ] || { echo "status_ack_$(1): give LEVEL=$(5)"; exit 1; }
	$$(call metal_eco,status_ack_$(1),eco/status_ack.tcl,$(2),$(STATUS_DIR)/$(1),status_ack,status_ack,$(4))

status_ack_gds_$(1): status_ack_$(1)
	$$(call stage,status_ack_gds_$(1),$(STATUS_DIR)/$(1)/status_ack.def,$(STATUS_DIR)/$(1)/status_ack.gds, \
	  $$(call stream_gds,$(STATUS_DIR)/$(1)/status_ack.def,$(STATUS_DIR)/$(1)/status_ack.gds,$(STATUS_DIR)/$(1)),,$(STATUS_DIR)/$(1))
endef

$(eval $(call status_ack_synth,tangiero_fa,base))
$(eval $(call status_ack_synth,tangiero_fa_fast,base))
$(eval $(call status_ack_synth,tangiero_fa_c,c))
$(eval $(call status_ack_synth,tangiero_fa_d,d))

$(eval $(call status_ack_level,tangiero_fa,build/flow/10_final,final,,tangiero_fa))
$(eval $(call status_ack_level,tangiero_fa_b,$(ECO_DIR)/b_stepping,eco,eco/b_stepping.sdc,tangiero_fa))
$(eval $(call status_ack_level,tangiero_fa_fast,build/fast/10_final,final,,tangiero_fa_fast))
$(eval $(call status_ack_level,tangiero_fa_c,$(C_ECO_DIR)/c_stepping,eco_c,eco/b_stepping.sdc,tangiero_fa))
$(eval $(call status_ack_level,tangiero_fa_d,$(D_ECO_DIR)/d_stepping,eco_d,eco/b_stepping.sdc,tangiero_fa))

# Four-state reset simulation on the level's patched netlist
.PHONY: four_state_status
four_state_status: status_ack_synth_$(LEVEL)
	scripts/four_state_sim.sh --netlist $(call status_ack_netlist,$(LEVEL)) --work build/four_state/status_$(LEVEL)
