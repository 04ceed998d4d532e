# B-stepping ECO

ECO_DIR ?= build/eco
ECO_BASE ?= $(FLOW_DIR)/10_final.odb
ECO_BASE_SPEF ?= $(basename $(ECO_BASE)).spef
ECO_FLOORPLAN ?= $(FLOW_DIR)/2_floorplan.odb
ECO_SCRIPTS := eco/b_stepping.tcl eco/b_stepping_route.tcl eco/progress.tcl eco/b_stepping.sdc $(FLOW_SCRIPTS) $(CONSTRAINTS)
ECO_ROUTE_ATTEMPTS ?= 5
ECO_OUTPUTS := $(addprefix $(ECO_DIR)/b_stepping.,odb def v spef)

# The base database waits for its final stage. Any other copy is used as
# it is.
ECO_BASE_STAGE := $(if $(filter $(FLOW_DIR)/10_final.odb,$(ECO_BASE)),final)

.PHONY: eco eco_gds eco_check

# Three passes (slew, hold and a hold trim) each repair and legalize, then
# route the changed nets. A route that stops on a pin without an access
# point runs again in a new process with that pin's net added, and the
# last resort routes the whole block from its guides.
eco: $(ECO_BASE_STAGE)
	$(call stage,eco,$(ECO_BASE) $(ECO_BASE_SPEF) $(ECO_SCRIPTS),$(ECO_OUTPUTS), \
	  export FLOW_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_BASE_SPEF=$(ECO_BASE_SPEF) && \
	  rm -f $(ECO_DIR)/b_stepping.no_access.txt && \
	  for pass in slew hold trim; do \
	    echo "eco: $$pass pass" && \
	    ECO_PASS=$$pass $(OPENROAD) eco/b_stepping.tcl || exit 1; \
	    routed=0; \
	    for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	      echo "eco: $$pass route attempt $$attempt"; \
	      if ECO_PASS=$$pass $(OPENROAD) eco/b_stepping_route.tcl; then routed=1; break; fi; \
	    done; \
	    if [ $$routed = 0 ]; then ECO_PASS=$$pass ECO_ROUTE_ALL=1 $(OPENROAD) eco/b_stepping_route.tcl || exit 1; fi; \
	  done,,$(ECO_DIR))

# GDS, streamed as the base's
eco_gds: eco
	$(call stage,eco_gds,$(ECO_DIR)/b_stepping.def,$(ECO_DIR)/b_stepping.gds, \
	  $(call stream_gds,$(ECO_DIR)/b_stepping.def,$(ECO_DIR)/b_stepping.gds,$(ECO_DIR)),,$(ECO_DIR))

# ECO limits against the base, the B figures in each sign-off mode's SDC
# list, then the targets on the B database
B_CONFIG := signoff/tangiero_fa_b.toml

# SDC list of mode $(2) in sign-off configuration $(1)
mode_sdc = $(shell python3 -c "import sys, tomllib; config = tomllib.load(open(sys.argv[1], 'rb')); \
	print(' '.join(next(mode['sdc'] for mode in config['mode'] if mode['name'] == sys.argv[2])))" $(1) $(2))

# B figures of each mode's SDC list on database $(1) of configuration $(2),
# with the read-back written to $(3). A miss sets status.
define check_b_modes
$(foreach mode,func shift,ECO_DB=$(1) B_MODE=$(mode) B_SDC="$(call mode_sdc,$(2),$(mode))" CHECK_WORK=$(3) \
	  openroad -no_init -threads 2 -exit scripts/check_b_constraints.tcl || status=1;)
endef

# B_DB chooses the B layout, the ECO's own by default.
B_DB ?= $(ECO_DIR)/b_stepping.odb
eco_check: eco
	@status=0; \
	BASE_DB=$(ECO_BASE) ECO_DB=$(B_DB) \
	  openroad -no_init -threads 2 -exit scripts/check_eco.tcl || status=1; \
	$(call check_b_modes,$(B_DB),$(B_CONFIG),$(patsubst %/,%,$(dir $(B_DB)))) \
	PLACED_DB=$(B_DB) FLOORPLAN_DB=$(ECO_FLOORPLAN) \
	  openroad -no_init -threads 2 -exit scripts/check_targets.tcl || status=1; \
	exit $$status
