# C stepping

# Patched copies
# The released RTL, bench and model stay as they are. Each C patch is
# applied to a fresh copy under C_DIR whenever a patch or a released file
# changes.
C_DIR := build/c
C_PATCHES := $(wildcard eco/c_stepping_*.patch)
C_RELEASED := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))
RTL_NAMES := $(notdir $(sort $(wildcard rtl/*.sv)))
C_RTL := $(addprefix $(C_DIR)/rtl/,$(RTL_NAMES))

.PHONY: c_sources c_synth

# Copy the released files to $(1) and apply the patches $(2) in order,
# whenever a patch or a released file changes. $(3) names the step.
define patched_sources
	@mkdir -p $(1); \
	hash=$$(sha256sum $(C_RELEASED) $(2) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(1)/sources.stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(3): inputs unchanged, keeping $(1)/{rtl,tb,model}"; \
	else \
	  rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/sources.stamp; \
	  cp -r rtl tb model $(1)/; \
	  for patch in $(2); do \
	    echo "$(3): applying $$patch"; \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(1) < $$patch || exit 1; \
	  done; \
	  echo $$hash > $(1)/sources.stamp; \
	fi
endef

c_sources:
	$(call patched_sources,$(C_DIR),$(C_PATCHES),c_sources)

# Synthesis of the patched RTL, with the A stepping's settings
# ORFS's make in work folder $(1) on the RTL of copy $(2)
copy_orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(1) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	VERILOG_FILES="$(addprefix $(CURDIR)/$(2)/rtl/,$(RTL_NAMES))"
C_ORFS_WORK := $(C_DIR)/orfs
C_SYNTH_NETLIST := $(C_ORFS_WORK)/results/asap7/tangiero_fa/base/1_2_yosys.v
C_ORFS_MAKE := $(call copy_orfs_make,$(C_ORFS_WORK),$(C_DIR))

c_synth: c_sources
	$(call stage,c_synth,$(C_RTL) flow/config.mk constraints/func.sdc,$(C_SYNTH_NETLIST), \
	  mkdir -p $(C_ORFS_WORK) && cd $(C_ORFS_WORK) && $(C_ORFS_MAKE) clean_synth && $(C_ORFS_MAKE) synth,$(SYNTH_DONT_USE) $(LEVEL_SETTINGS),$(C_DIR))

# Flattened C netlist and the patch cones
C_ECO_DIR := build/eco_c
C_PATCH := $(C_ECO_DIR)/c_patch.tcl
C_CUT_NETS := core_reset fabric_reset
C_LIBERTY := $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavour,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

.PHONY: c_patch eco_c eco_c_gds

c_patch: c_synth
	$(call stage,c_patch,$(C_SYNTH_NETLIST) eco/c_patch.py eco/c_registers.txt,$(C_PATCH), \
	  yosys -q -p "read_liberty -lib $(C_LIBERTY); read_verilog $(C_SYNTH_NETLIST); hierarchy -top tangiero_fa; \
	    setattr -mod -unset keep_hierarchy *; flatten; write_json $(C_ECO_DIR)/c_flat.json" && \
	  python3 eco/c_patch.py --json $(C_ECO_DIR)/c_flat.json --registers eco/c_registers.txt \
	    --cut $(C_CUT_NETS) --out $(C_PATCH),$(C_CUT_NETS),$(C_ECO_DIR))

# Patch, spares and placement on the routed B database, then the route.
# A route that stops on a pin without an access point runs again in a new
# process with that pin's net added, and the last resort routes the whole
# block from its guides.
C_ECO_SCRIPTS := eco/c_stepping.tcl eco/c_stepping_route.tcl eco/c_spares.tcl eco/progress.tcl eco/b_stepping.sdc \
	$(FLOW_SCRIPTS) $(CONSTRAINTS)
C_ECO_OUTPUTS := $(addprefix $(C_ECO_DIR)/c_stepping.,odb def v spef)
eco_c: eco c_patch
	$(call stage,eco_c,$(ECO_DIR)/b_stepping.odb $(ECO_DIR)/b_stepping.spef $(C_PATCH) $(C_ECO_SCRIPTS),$(C_ECO_OUTPUTS), \
	  export FLOW_DIR=$(C_ECO_DIR) ECO_BASE=$(ECO_DIR)/b_stepping.odb ECO_BASE_SPEF=$(ECO_DIR)/b_stepping.spef C_PATCH=$(C_PATCH) && \
	  rm -f $(C_ECO_DIR)/c_stepping.no_access.txt && \
	  { $(OPENROAD) eco/c_stepping.tcl || exit 1; } && \
	  routed=0; \
	  for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	    echo "eco_c: route attempt $$attempt"; \
	    if $(OPENROAD) eco/c_stepping_route.tcl; then routed=1; break; fi; \
	  done; \
	  if [ $$routed = 0 ]; then ECO_ROUTE_ALL=1 $(OPENROAD) eco/c_stepping_route.tcl || exit 1; fi,,$(C_ECO_DIR))

# GDS, streamed as the base's
eco_c_gds: eco_c
	$(call stage,eco_c_gds,$(C_ECO_DIR)/c_stepping.def,$(C_ECO_DIR)/c_stepping.gds, \
	  $(call stream_gds,$(C_ECO_DIR)/c_stepping.def,$(C_ECO_DIR)/c_stepping.gds,$(C_ECO_DIR)),,$(C_ECO_DIR))

include eco/c_spares.mk

# ECO limits against the B database, spares aside, the B figures in each
# sign-off mode's SDC list, then the targets on the C database
C_CONFIG := signoff/tangiero_fa_c.toml
.PHONY: eco_c_check four_state_c
# C_DB chooses the C layout, the ECO's own by default.
C_DB ?= $(C_ECO_DIR)/c_stepping.odb
eco_c_check: eco_c
	@status=0; \
	BASE_DB=$(ECO_DIR)/b_stepping.odb ECO_DB=$(C_DB) ECO_CHANGE_LIMIT_PCT=1 ECO_MOVE_LIMIT_UM=0 \
	  ECO_IGNORE='spare_*' ECO_NEW_SINKS=1 openroad -no_init -threads 2 -exit scripts/check_eco.tcl || status=1; \
	$(call check_b_modes,$(C_DB),$(C_CONFIG),$(patsubst %/,%,$(dir $(C_DB)))) \
	PLACED_DB=$(C_DB) FLOORPLAN_DB=$(ECO_FLOORPLAN) \
	  openroad -no_init -threads 2 -exit scripts/check_targets.tcl || status=1; \
	exit $$status

# Four-state reset simulation on the C netlist
four_state_c: status_ack_synth_tangiero_fa_c
	scripts/four_state_sim.sh --netlist $(call status_ack_netlist,tangiero_fa_c) --work build/four_state/netlist_c

# Counter clear at saturation on the C RTL, then the clear dropped
.PHONY: lock_saturation_c
lock_saturation_c: status_ack_sources
	scripts/lock_saturation.sh --rtl $(STATUS_DIR)/c/rtl --testbench tests/lock_saturation_clear_tb.sv \
	  --work build/lock_saturation/clear_clean
	scripts/lock_saturation.sh --rtl $(STATUS_DIR)/c/rtl --testbench tests/lock_saturation_clear_tb.sv \
	  --fault tests/cases/clear_dropped.sed --work build/lock_saturation/clear_fault
