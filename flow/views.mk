# Hand-off views
# Each level's views are written in a make of their own, which
# VIEWS_LEVEL selects: tangiero_fa (A stepping), tangiero_fa_b,
# tangiero_fa_c and tangiero_fa_d (B, C and D steppings), and
# tangiero_fa_fast (1.4 GHz grade), whose make also gives
# LEVEL=tangiero_fa_fast.

VIEWS_LEVEL ?= tangiero_fa
VIEWS_DIR := build/views/$(VIEWS_LEVEL)

# Every level's views come from its layout after the status acknowledge
# patch. The B, C and D steppings add the B figures to the constraints.
VIEWS_DB ?= $(STATUS_DIR)/$(VIEWS_LEVEL)/status_ack.odb
VIEWS_SPEF ?= $(STATUS_DIR)/$(VIEWS_LEVEL)/status_ack.spef
VIEWS_GDS ?= $(STATUS_DIR)/$(VIEWS_LEVEL)/status_ack.gds
VIEWS_REVISION_SDC := $(if $(filter tangiero_fa_b tangiero_fa_c tangiero_fa_d,$(VIEWS_LEVEL)),eco/b_stepping.sdc)
VIEWS_BUILT := status_ack_gds_$(VIEWS_LEVEL)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_SCRIPTS := flow/views.tcl $(FLOW_SCRIPTS) $(VIEWS_REVISION_SDC)
VIEWS_OPENROAD := VIEWS_DIR=$(VIEWS_DIR) VIEWS_LEVEL=$(VIEWS_LEVEL) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	VIEWS_REVISION_SDC="$(VIEWS_REVISION_SDC)" FLOW_THREADS=2 openroad -no_init -threads 2 -exit flow/views.tcl

# Views taken from the flow's own database wait for the stage that makes
# it. Any other database is used as it is.
VIEWS_FLOW := $(if $(filter $(STATUS_DIR)/$(VIEWS_LEVEL)/status_ack.odb,$(VIEWS_DB)),$(VIEWS_BUILT))

# Every level, then the committed abstracts and models
.PHONY: views views_committed
views:
	$(MAKE) --no-print-directory view_level VIEWS_LEVEL=tangiero_fa
	$(MAKE) --no-print-directory view_level VIEWS_LEVEL=tangiero_fa_b
	$(MAKE) --no-print-directory view_level VIEWS_LEVEL=tangiero_fa_fast LEVEL=tangiero_fa_fast
	$(MAKE) --no-print-directory view_level VIEWS_LEVEL=tangiero_fa_c
	$(MAKE) --no-print-directory view_level VIEWS_LEVEL=tangiero_fa_d

# Copy the abstracts and models into views/, where they are committed
COMMITTED_VIEWS := $(foreach level,tangiero_fa tangiero_fa_b tangiero_fa_fast tangiero_fa_c tangiero_fa_d,build/views/$(level)/$(level).lef \
	$(foreach corner,SS TT FF,build/views/$(level)/$(level)_$(corner).lib))
views_committed: views
	mkdir -p views
	cp $(COMMITTED_VIEWS) views/

.PHONY: view_level view_lef view_netlist view_liberty view_sdc view_spef view_gds view_check clean_views

view_level: $(VIEWS_FLOW) view_lef view_netlist view_liberty view_sdc view_spef view_gds view_check
	@echo "views: $(VIEWS_LEVEL) in $(VIEWS_DIR)"
	@cat $(VIEWS_DIR)/readback.txt

view_lef: $(VIEWS_FLOW)
	$(call stage,lef,$(VIEWS_DB) $(VIEWS_SCRIPTS),$(VIEWS_DIR)/$(VIEWS_LEVEL).lef, \
	  VIEWS_STEP=lef $(VIEWS_OPENROAD),,$(VIEWS_DIR))

view_netlist: $(VIEWS_FLOW)
	$(call stage,netlist,$(VIEWS_DB) $(VIEWS_SCRIPTS),$(VIEWS_DIR)/$(VIEWS_LEVEL).v $(VIEWS_DIR)/$(VIEWS_LEVEL)_pg.v, \
	  VIEWS_STEP=netlist $(VIEWS_OPENROAD),,$(VIEWS_DIR))

# One corner for each session, so that no corner's clock tree stands in
# for another's
view_liberty: $(addprefix view_liberty_,$(VIEWS_CORNERS))
view_liberty_%: $(VIEWS_FLOW)
	$(call stage,liberty_$*,$(VIEWS_DB) $(VIEWS_SPEF) constraints/func.sdc constraints/tangiero_fa.sdc $(VIEWS_SCRIPTS), \
	  $(VIEWS_DIR)/$(VIEWS_LEVEL)_$*.lib,VIEWS_STEP=model VIEWS_CORNER=$* $(VIEWS_OPENROAD),,$(VIEWS_DIR))

view_sdc: $(addprefix view_sdc_,$(VIEWS_MODES))
view_sdc_%: $(VIEWS_FLOW)
	$(call stage,sdc_$*,$(VIEWS_DB) $(VIEWS_SPEF) constraints/$*.sdc constraints/tangiero_fa.sdc $(VIEWS_SCRIPTS), \
	  $(VIEWS_DIR)/$(VIEWS_LEVEL)_$*.sdc,VIEWS_STEP=sdc VIEWS_MODE=$* $(VIEWS_OPENROAD),,$(VIEWS_DIR))

# The parasitics are those that the final stage extracted
view_spef: $(VIEWS_FLOW)
	$(call stage,spef,$(VIEWS_SPEF),$(VIEWS_DIR)/$(VIEWS_LEVEL).spef, \
	  cp $(VIEWS_SPEF) $(VIEWS_DIR)/$(VIEWS_LEVEL).spef,,$(VIEWS_DIR))

view_gds: $(VIEWS_FLOW)
	$(call stage,gds,$(VIEWS_GDS),$(VIEWS_DIR)/$(VIEWS_LEVEL).gds, \
	  cp $(VIEWS_GDS) $(VIEWS_DIR)/$(VIEWS_LEVEL).gds,,$(VIEWS_DIR))

# Read the views back: abstract against models, models at a small top,
# each mode's constraints on the netlist
VIEWS_CHECKED := $(VIEWS_DIR)/$(VIEWS_LEVEL).lef $(VIEWS_DIR)/$(VIEWS_LEVEL).v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_LEVEL)_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_LEVEL)_$(mode).sdc)
view_check: view_lef view_netlist view_liberty view_sdc
	$(call stage,check,$(VIEWS_CHECKED) flow/views.tcl,$(VIEWS_DIR)/readback.txt, \
	  VIEWS_STEP=check_model $(VIEWS_OPENROAD) && \
	  $(foreach mode,$(VIEWS_MODES),VIEWS_STEP=check_sdc VIEWS_MODE=$(mode) $(VIEWS_OPENROAD) &&) \
	  grep -hE "^(LEF|Liberty|model|SDC|abstract)" $(VIEWS_DIR)/lef.log $(VIEWS_DIR)/check.log > $(VIEWS_DIR)/readback.txt,,$(VIEWS_DIR))

clean_views:
	rm -rf build/views
