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
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_DIR)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(ECO_DIR) && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tangiero_fa -rd in_def=$(ECO_DIR)/b_stepping.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(ECO_DIR)/b_stepping.gds \
	    -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,,$(ECO_DIR))

# ECO limits against the base, the B figures in each sign-off mode's SDC
# list, then the targets on the B database
B_CONFIG := signoff/tangiero_fa_b.toml
B_MODE_SDC = $(shell python3 -c "import sys, tomllib; config = tomllib.load(open('$(B_CONFIG)', 'rb')); \
	print(' '.join(next(mode['sdc'] for mode in config['mode'] if mode['name'] == sys.argv[1])))" $(1))
eco_check: eco
	@status=0; \
	BASE_DB=$(ECO_BASE) ECO_DB=$(ECO_DIR)/b_stepping.odb \
	  openroad -no_init -threads 2 -exit scripts/check_eco.tcl || status=1; \
	$(foreach mode,func shift,ECO_DB=$(ECO_DIR)/b_stepping.odb B_MODE=$(mode) B_SDC="$(call B_MODE_SDC,$(mode))" CHECK_WORK=$(ECO_DIR) \
	  openroad -no_init -threads 2 -exit scripts/check_b_constraints.tcl || status=1;) \
	PLACED_DB=$(ECO_DIR)/b_stepping.odb FLOORPLAN_DB=$(ECO_FLOORPLAN) \
	  openroad -no_init -threads 2 -exit scripts/check_targets.tcl || status=1; \
	exit $$status
