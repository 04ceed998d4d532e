# D stepping

# Patched copies
# The D patch is applied after the C patches to fresh copies of the
# released RTL, bench and model, whenever a patch or a released file
# changes.
D_DIR := build/d
D_PATCHES := $(C_PATCHES) $(wildcard eco/d_stepping_*.patch)
D_RTL := $(addprefix $(D_DIR)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))

.PHONY: d_sources d_synth

d_sources:
	$(call patched_sources,$(D_DIR),$(D_PATCHES),d_sources)

# Synthesis of the patched RTL, with the A stepping's settings. Its
# netlist is the sign-off's reference and the target of the patch.
D_ORFS_WORK := $(D_DIR)/orfs
D_SYNTH_NETLIST := $(D_ORFS_WORK)/results/asap7/tangiero_fa/base/1_2_yosys.v
D_ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(D_ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	VERILOG_FILES="$(addprefix $(CURDIR)/,$(D_RTL))"

d_synth: d_sources
	$(call stage,d_synth,$(D_RTL) flow/config.mk constraints/func.sdc,$(D_SYNTH_NETLIST), \
	  mkdir -p $(D_ORFS_WORK) && cd $(D_ORFS_WORK) && $(D_ORFS_MAKE) clean_synth && $(D_ORFS_MAKE) synth,$(SYNTH_DONT_USE) $(LEVEL_SETTINGS),$(D_DIR))

# Metal-only patch on the routed C database
# eco/d_stepping.tcl connects the spares and moves the pins that
# eco/d_patch.tcl names, and plans the route. eco/d_hold.py writes a
# scratch layout in which every other net is held as special wiring, cut
# free of the pins that its net lost. eco/d_stepping_route.tcl routes the
# new nets and each base net's branches on M2 to M4 there, and
# eco/d_stepping_final.tcl adds that wiring to the patched database and
# extracts it. A route with any violation stops the stage.
D_ECO_DIR := build/eco_d
D_ECO_SCRIPTS := eco/d_stepping.tcl eco/d_patch.tcl eco/d_hold.py eco/d_stepping_route.tcl eco/d_stepping_final.tcl \
	eco/d_tapped_slew.tcl eco/progress.tcl eco/b_stepping.sdc $(FLOW_SCRIPTS) $(CONSTRAINTS)
D_ECO_OUTPUTS := $(addprefix $(D_ECO_DIR)/d_stepping.,odb def v spef)
D_HOLD := python3 eco/d_hold.py --plan $(D_ECO_DIR)/d_stepping.plan.txt --trimmed $(D_ECO_DIR)/d_stepping.cut.txt

.PHONY: eco_d eco_d_gds eco_d_check

eco_d: eco_c
	$(call stage,eco_d,$(C_ECO_DIR)/c_stepping.odb $(C_ECO_DIR)/c_stepping.spef $(D_ECO_SCRIPTS),$(D_ECO_OUTPUTS), \
	  export FLOW_DIR=$(D_ECO_DIR) ECO_BASE=$(C_ECO_DIR)/c_stepping.odb && \
	  $(OPENROAD) eco/d_stepping.tcl && \
	  $(D_HOLD) hold --def $(D_ECO_DIR)/d_patched.def --out $(D_ECO_DIR)/d_scratch.def && \
	  $(OPENROAD) eco/d_stepping_route.tcl && \
	  $(D_HOLD) merge --routed $(D_ECO_DIR)/d_routed_scratch.def --out $(D_ECO_DIR)/d_stepping.wiring.txt && \
	  $(OPENROAD) eco/d_stepping_final.tcl && \
	  for layout in $(C_ECO_DIR)/c_stepping $(D_ECO_DIR)/d_stepping; do \
	    SLEW_DB=$$layout.odb SLEW_SPEF=$$layout.spef SLEW_NETS=$(D_ECO_DIR)/d_stepping.tapped.txt \
	      SLEW_REPORT=$(D_ECO_DIR)/tapped_slew_$$(basename $$layout).rpt $(OPENROAD) eco/d_tapped_slew.tcl || exit 1; \
	  done,,$(D_ECO_DIR))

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
eco_d_check: eco_d
	@status=0; \
	$(call check_b_modes,$(D_ECO_DIR)/d_stepping.odb,$(D_CONFIG),$(D_ECO_DIR)) \
	PLACED_DB=$(D_ECO_DIR)/d_stepping.odb FLOORPLAN_DB=$(ECO_FLOORPLAN) \
	  openroad -no_init -threads 2 -exit scripts/check_targets.tcl || status=1; \
	exit $$status

# Four-state reset simulation on the synthesized D netlist
four_state_d: d_synth
	scripts/four_state_sim.sh --netlist $(D_SYNTH_NETLIST) --work build/four_state/netlist_d

# Counter clear at saturation on the D RTL, then the clear dropped
lock_saturation_d: d_sources
	scripts/lock_saturation.sh --rtl $(D_DIR)/rtl --testbench tests/lock_saturation_clear_tb.sv \
	  --work build/lock_saturation/clear_clean_d
	scripts/lock_saturation.sh --rtl $(D_DIR)/rtl --testbench tests/lock_saturation_clear_tb.sv \
	  --fault tests/cases/clear_dropped.sed --work build/lock_saturation/clear_fault_d
include eco/d_spares.mk
