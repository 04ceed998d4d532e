# D stepping

# Patched copies
# The D patch is applied after the C patches to fresh copies of the
# released RTL, bench and model, whenever a patch or a released file
# changes.
D_DIR := build/d
D_PATCHES := $(C_PATCHES) $(wildcard eco/d_stepping_*.patch)
D_SOURCES_STAMP := $(D_DIR)/sources.stamp
D_RTL := $(addprefix $(D_DIR)/rtl/,$(notdir $(sort $(wildcard rtl/*.sv))))

.PHONY: d_sources d_synth

d_sources:
	@mkdir -p $(D_DIR); \
	hash=$$(sha256sum $(C_RELEASED) $(D_PATCHES) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(D_SOURCES_STAMP) 2>/dev/null)" = "$$hash" ]; then \
	  echo "d_sources: inputs unchanged, keeping $(D_DIR)/{rtl,tb,model}"; \
	else \
	  rm -rf $(D_DIR)/rtl $(D_DIR)/tb $(D_DIR)/model $(D_SOURCES_STAMP); \
	  cp -r rtl tb model $(D_DIR)/; \
	  for patch in $(D_PATCHES); do \
	    echo "d_sources: applying $$patch"; \
	    patch --quiet --no-backup-if-mismatch -p1 -d $(D_DIR) < $$patch || exit 1; \
	  done; \
	  echo $$hash > $(D_SOURCES_STAMP); \
	fi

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
