# Tangiero-FA build

SHELL := /bin/bash

# Level
# The A stepping (tangiero_fa) is built in build/flow, and the B stepping
# is its ECO. The 1.4 GHz grade (LEVEL=tangiero_fa_fast) is the same RTL
# built again from synthesis at its own period in build/fast, with the
# settings of flow/tangiero_fa_fast.tcl over the shared ones. The period
# and crossing bound reach synthesis, the flow's constraints and the views
# as CORE_PERIOD_PS and CROSSING_BOUND_PS.
LEVEL ?= tangiero_fa
ifeq ($(LEVEL),tangiero_fa_fast)
FLOW_DIR := build/fast
FLOW_THREADS := 6
CORE_PERIOD_PS := 714.3
CROSSING_BOUND_PS := 714.3
else ifeq ($(LEVEL),tangiero_fa)
FLOW_DIR := build/flow
FLOW_THREADS := 8
CORE_PERIOD_PS := 888.9
CROSSING_BOUND_PS := 800
else
$(error LEVEL is tangiero_fa or tangiero_fa_fast, not $(LEVEL))
endif
export FLOW_DIR FLOW_THREADS CORE_PERIOD_PS CROSSING_BOUND_PS
export FLOW_LEVEL := $(LEVEL)

# Physical flow
ORFS_WORK := $(FLOW_DIR)/orfs
SYNTH_NETLIST := $(ORFS_WORK)/results/asap7/tangiero_fa/base/1_2_yosys.v
OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_SCRIPTS := flow/settings.tcl flow/load.tcl $(wildcard flow/$(LEVEL).tcl)
CONSTRAINTS := constraints/func.sdc constraints/tangiero_fa.sdc constraints/flow.sdc
LEVEL_SETTINGS := $(LEVEL) $(CORE_PERIOD_PS) $(CROSSING_BOUND_PS)

# The platform sets DONT_USE_CELLS after the design's settings, so it is
# given here. DFFHQx4 has no scan twin, and SLVT is left to timing repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_SL

ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Run a step when the content of its inputs has changed
# $(1) step, $(2) input files, $(3) output files, $(4) command, $(5)
# settings that the stamp also covers, $(6) folder of the log and stamp
# (default: the flow's). A missing or empty input or output fails the
# step, and a failed step leaves no output behind.
define stage
	@folder=$(or $(6),$(FLOW_DIR)); mkdir -p $$folder; \
	for file in $(2); do \
	  if [ ! -s $$file ]; then echo "$(1): input $$file is missing or empty"; exit 1; fi; \
	done; \
	hash=$$( { sha256sum $(2); echo '$(5)'; } | sha256sum | cut -d' ' -f1 ); \
	kept=1; for file in $(3); do [ -s $$file ] || kept=0; done; \
	if [ $$kept = 1 ] && [ "$$(cat $$folder/$(1).stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged, keeping $(notdir $(3))"; \
	else \
	  rm -f $$folder/$(1).stamp; \
	  echo "$(1): running, log in $$folder/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $$folder/$(1).log 2>&1; then \
	    grep -E "^(Error|ERROR|\[ERROR)" $$folder/$(1).log | tail -20; \
	    rm -f $(3); echo "$(1): FAILED, see $$folder/$(1).log"; exit 1; \
	  fi; \
	  for file in $(3); do \
	    if [ ! -s $$file ]; then echo "$(1): $$file is missing or empty"; exit 1; fi; \
	  done; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $$folder/stage_times.txt; \
	  echo $$hash > $$folder/$(1).stamp; \
	fi
endef

.PHONY: ci synth floorplan pdn scan global_place scan_stitch place cts global_route detail_route route_repair final gds eco_count route_image congestion_image eco_image ci_flow check_floorplan layout_image signoff_early clean_flow

synth:
	$(call stage,synth,$(sort $(wildcard rtl/*.sv)) flow/config.mk constraints/func.sdc,$(SYNTH_NETLIST), \
	  mkdir -p $(ORFS_WORK) && cd $(ORFS_WORK) && $(ORFS_MAKE) clean_synth && $(ORFS_MAKE) synth,$(SYNTH_DONT_USE) $(LEVEL_SETTINGS))

floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_SCRIPTS),$(FLOW_DIR)/2_floorplan.odb, \
	  $(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS),$(FLOW_DIR)/3_pdn.odb, \
	  $(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,$(FLOW_DIR)/3_pdn.odb flow/scan.tcl $(FLOW_SCRIPTS),$(FLOW_DIR)/4_scan.odb, \
	  $(OPENROAD) flow/scan.tcl)

global_place: scan
	$(call stage,global_place,$(FLOW_DIR)/4_scan.odb flow/global_place.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/5_global_place.odb, \
	  $(OPENROAD) flow/global_place.tcl,$(LEVEL_SETTINGS))

scan_stitch: global_place
	$(call stage,scan_stitch,$(FLOW_DIR)/5_global_place.odb flow/scan_stitch.tcl $(FLOW_SCRIPTS),$(FLOW_DIR)/5_stitched.odb, \
	  $(OPENROAD) flow/scan_stitch.tcl)

place: scan_stitch
	$(call stage,place,$(FLOW_DIR)/5_stitched.odb flow/repair.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/6_placed.odb, \
	  $(OPENROAD) flow/repair.tcl,$(LEVEL_SETTINGS))

cts: place
	$(call stage,cts,$(FLOW_DIR)/6_placed.odb flow/cts.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/7_cts.odb, \
	  $(OPENROAD) flow/cts.tcl,$(LEVEL_SETTINGS))

global_route: cts
	$(call stage,global_route,$(FLOW_DIR)/7_cts.odb flow/global_route.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/8_grt.odb, \
	  $(OPENROAD) flow/global_route.tcl,$(LEVEL_SETTINGS))

detail_route: global_route
	$(call stage,detail_route,$(FLOW_DIR)/8_grt.odb flow/detail_route.tcl $(FLOW_SCRIPTS),$(FLOW_DIR)/9_route.odb, \
	  $(OPENROAD) flow/detail_route.tcl)

route_repair: detail_route
	$(call stage,route_repair,$(FLOW_DIR)/9_route.odb flow/post_route.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/9_repaired.odb, \
	  $(OPENROAD) flow/post_route.tcl,$(LEVEL_SETTINGS))

final: route_repair
	$(call stage,final,$(FLOW_DIR)/9_repaired.odb flow/final.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS),$(FLOW_DIR)/10_final.odb, \
	  $(OPENROAD) flow/final.tcl,$(LEVEL_SETTINGS))

# GDS, streamed by the ORFS KLayout merge with the platform's layers. The
# SRAM has no layout, so it stays an empty cell.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# Stream DEF $(1) to GDS $(2), writing the KLayout technology into $(3)
stream_gds = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(3)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(3) && \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=tangiero_fa -rd in_def=$(1) \
	-rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(2) \
	-rd tech_file=$(3)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py

gds: final
	$(call stage,gds,$(FLOW_DIR)/10_final.def,$(FLOW_DIR)/final.gds, \
	  $(call stream_gds,$(FLOW_DIR)/10_final.def,$(FLOW_DIR)/final.gds,$(FLOW_DIR)))

# Instances that the B stepping's hold and slew figures would add or resize
ECO_DB ?= $(FLOW_DIR)/9_repaired.odb
eco_count:
	ECO_DB=$(ECO_DB) $(OPENROAD) flow/eco_count.tcl 2>&1 | tee $(FLOW_DIR)/eco_count.log | grep -E "^(B |Error)"

# Floorplan and scan targets on the latest placed database
PLACED_DB ?= $(lastword $(wildcard $(FLOW_DIR)/5_stitched.odb $(FLOW_DIR)/6_placed.odb))
FLOORPLAN_DB ?=
REFERENCE_DB ?=
check_floorplan:
	PLACED_DB=$(PLACED_DB) $(if $(FLOORPLAN_DB),FLOORPLAN_DB=$(FLOORPLAN_DB)) $(if $(REFERENCE_DB),REFERENCE_DB=$(REFERENCE_DB)) \
	  openroad -no_init -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

# Layout picture of the latest placed database, or of LAYOUT_DB, one colour for each unit
LAYOUT_DB ?= $(PLACED_DB)
IMAGE_FILE ?= $(FLOW_DIR)/placed.png
layout_image:
	IMAGE_DB=$(LAYOUT_DB) IMAGE_BOXES=$(FLOW_DIR)/image.boxes $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/image.log 2>&1 \
	  || { tail -3 $(FLOW_DIR)/image.log; exit 1; }
	IMAGE_BOXES=$(FLOW_DIR)/image.boxes IMAGE_FILE=$(IMAGE_FILE) klayout -zz -r flow/image.py

# Routed layout picture from the GDS, and the global route's demand map
ROUTE_IMAGE ?= $(FLOW_DIR)/routed.png
route_image:
	IMAGE_GDS=$(FLOW_DIR)/final.gds IMAGE_LAYERS=$(PLATFORM_DIR)/KLayout/asap7.lyp IMAGE_FILE=$(ROUTE_IMAGE) \
	  klayout -zz -r flow/route_image.py

CONGESTION_IMAGE ?= $(FLOW_DIR)/congestion.png
congestion_image:
	IMAGE_DB=$(FLOW_DIR)/8_grt.odb IMAGE_BOXES=$(FLOW_DIR)/congestion.boxes $(OPENROAD) flow/congestion.tcl
	IMAGE_BOXES=$(FLOW_DIR)/congestion.boxes IMAGE_FILE=$(CONGESTION_IMAGE) klayout -zz -r flow/congestion.py

# ECO picture: the cells that the B-stepping ECO adds or resizes, over a faded placement
ECO_IMAGE ?= $(ECO_DIR)/b_stepping.png
eco_image:
	IMAGE_DB=$(ECO_DIR)/b_stepping.odb IMAGE_BASE_DB=$(ECO_BASE) IMAGE_BOXES=$(ECO_DIR)/eco_image.boxes \
	  $(OPENROAD) flow/image.tcl > $(ECO_DIR)/eco_image.log 2>&1 || { tail -3 $(ECO_DIR)/eco_image.log; exit 1; }
	grep "^ECO against" $(ECO_DIR)/eco_image.log
	IMAGE_BOXES=$(ECO_DIR)/eco_image.boxes IMAGE_FILE=$(ECO_IMAGE) klayout -zz -r flow/image.py

signoff_early:
	signoff run signoff/tangiero_fa.toml --early $(PLACED_DB) --out build/signoff_early

# Hand-off views
include eco/metal.mk
include eco/eco.mk
include eco/c_stepping.mk
include eco/d_stepping.mk
include eco/status_ack.mk
include flow/views.mk

# Continuous integration
ci: status_ack_sources
	signoff run signoff/tangiero_fa.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
	signoff run signoff/tangiero_fa_c.toml --only lock,design,bench --out build/signoff/ci_function_c
	signoff run signoff/tangiero_fa_d.toml --only lock,design,bench --out build/signoff/ci_function_d
	$(MAKE) --no-print-directory four_state
	$(MAKE) --no-print-directory ci_flow

# Four-state reset simulation on the patched RTL
.PHONY: four_state
four_state: status_ack_sources
	scripts/four_state_sim.sh

# The flow through global placement and scan stitching, and its checks
ci_flow: scan_stitch
	$(MAKE) --no-print-directory check_floorplan PLACED_DB=$(FLOW_DIR)/5_stitched.odb
	$(MAKE) --no-print-directory signoff_early PLACED_DB=$(FLOW_DIR)/5_stitched.odb
	signoff run signoff/tangiero_fa_b.toml --early $(SYNTH_NETLIST) --out build/signoff_early_b
	$(MAKE) --no-print-directory LEVEL=tangiero_fa_fast synth
	signoff run signoff/tangiero_fa_fast.toml --early build/fast/orfs/results/asap7/tangiero_fa/base/1_2_yosys.v \
	  --out build/signoff_early_fast
	$(MAKE) --no-print-directory c_synth
	signoff run signoff/tangiero_fa_c.toml --early $(C_SYNTH_NETLIST) --out build/signoff_early_c
	$(MAKE) --no-print-directory d_synth
	signoff run signoff/tangiero_fa_d.toml --early $(D_SYNTH_NETLIST) --out build/signoff_early_d
	$(MAKE) --no-print-directory ci_eco

# Each ECO's own configuration, on the RTL and netlist before the status
# acknowledge patch
.PHONY: ci_eco
ci_eco: c_synth d_synth
	signoff run signoff/tangiero_fa_b_eco.toml --only lock,design,bench --out build/signoff/ci_function_b_eco
	signoff run signoff/tangiero_fa_c_eco.toml --only lock,design,bench --out build/signoff/ci_function_c_eco
	signoff run signoff/tangiero_fa_d_eco.toml --only lock,design,bench --out build/signoff/ci_function_d_eco
	signoff run signoff/tangiero_fa_b_eco.toml --early $(SYNTH_NETLIST) --out build/signoff_early_b_eco
	signoff run signoff/tangiero_fa_c_eco.toml --early $(C_SYNTH_NETLIST) --out build/signoff_early_c_eco
	signoff run signoff/tangiero_fa_d_eco.toml --early $(D_SYNTH_NETLIST) --out build/signoff_early_d_eco

clean_flow:
	rm -rf $(FLOW_DIR)

# Lock counter saturation, on the RTL and on a copy with the deliberate
# fault, which must fail
.PHONY: lock_saturation
lock_saturation: status_ack_sources
	scripts/lock_saturation.sh --rtl $(STATUS_DIR)/base/rtl
	scripts/lock_saturation.sh --rtl $(STATUS_DIR)/base/rtl --fault tests/cases/lock_count_wrap.sed

# Own target checks and scan shift simulation on the latest database
TARGETS_DB ?= $(lastword $(wildcard $(FLOW_DIR)/6_placed.odb $(FLOW_DIR)/7_cts.odb $(FLOW_DIR)/8_grt.odb $(FLOW_DIR)/9_route.odb $(FLOW_DIR)/9_repaired.odb $(FLOW_DIR)/10_final.odb))
.PHONY: check_targets scan_shift signoff
check_targets:
	PLACED_DB=$(TARGETS_DB) $(if $(FLOORPLAN_DB),FLOORPLAN_DB=$(FLOORPLAN_DB)) openroad -no_init -threads 2 -exit scripts/check_targets.tcl

SCAN_WORK ?= build/targets/scan_shift
scan_shift:
	scripts/scan_shift_sim.sh --db $(TARGETS_DB) --work $(SCAN_WORK)

# Further draws of the sign-off's DRC windows on the final GDS
# The DRC deck checks a sample of the die's windows. Each seed draws
# another sample, which adds to the evidence of the whole run.
# DRC_LEVEL=tangiero_fa_b draws on the B stepping's GDS.
# scripts/drc_windows.py counts the distinct windows over the draws.
DRC_SEEDS ?= 2 3
DRC_LEVEL ?= tangiero_fa
.PHONY: drc_draws
drc_draws:
	@status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(DRC_LEVEL).toml -j $(FLOW_THREADS) --only drc --seed $$seed --out build/signoff/drc_$(DRC_LEVEL)_seed_$$seed || status=1; \
	done; \
	exit $$status

# Whole sign-off
# Each level's layout is built first: the A stepping's GDS, the B, C and
# D ECOs and then each level's status acknowledge patch one after
# another, beside the 1.4 GHz grade's GDS and its patch. Each ECO has its
# own configuration (tangiero_fa_b_eco and so on), held against its base
# as built before the patch, and each level's configuration holds its
# patched layout against the layout before the patch. Each ECO route
# runs at 8 threads and takes up to 13 GB, so no sign-off runs beside it,
# and its result does not depend on what does. An ECO that fails there is
# tried once more, and fails its levels, in the second step. There each
# level's views and sign-off (signoff_LEVEL) run three at a time, beside
# its own scripts (own_LEVEL) two at a time, so that each level's verdict
# stands whatever another's does. Three sign-offs side by side took up to
# 46 GB of the machine's 47, and five ran out of it. The views are written
# before the sign-off, which holds the committed abstract and models
# equal to them. Every step runs, and the target fails if any of them
# failed. Give SIGNOFF_ARGS=--record
# to renew runs/signoff.csv, or --release for the release bars. The command
# refuses the two together, because a release compares its figures with
# the committed record, so the target stops at once on that pair.
# SIGNOFF_LEVELS chooses the levels.
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS ?= tangiero_fa tangiero_fa_b tangiero_fa_fast tangiero_fa_c tangiero_fa_d \
	tangiero_fa_b_eco tangiero_fa_c_eco tangiero_fa_d_eco
SIGNOFF_PATCH_LEVELS := $(filter-out %_eco,$(SIGNOFF_LEVELS))
SIGNOFF_THREADS := 6

# Make settings of each level's own steps
SETTINGS_tangiero_fa_fast := LEVEL=tangiero_fa_fast

# Own scripts of each level, one make goal and its settings an entry
# The RTL simulations (four-state on the RTL, lock saturation) are the
# same for every level and run with the A stepping.
# Each level is judged on its layout after the status acknowledge patch,
# whose M1 is held to the layout before it by check_m1. The ECO checks
# hold the B, C and D ECOs' limits against their bases on each ECO's own
# layout and on the patched layout, which the patch leaves with the same
# cells.
status_db = $(STATUS_DIR)/$(1)/status_ack.odb
status_m1 = "check_m1 M1_BASE=$(2).def M1_ECO=$(STATUS_DIR)/$(1)/status_ack.def"
OWN_tangiero_fa := "check_floorplan PLACED_DB=$(call status_db,tangiero_fa) FLOORPLAN_DB=build/flow/2_floorplan.odb" \
	"check_targets TARGETS_DB=$(call status_db,tangiero_fa) FLOORPLAN_DB=build/flow/2_floorplan.odb" \
	"scan_shift TARGETS_DB=$(call status_db,tangiero_fa)" \
	$(call status_m1,tangiero_fa,build/flow/10_final) \
	four_state four_state_status lock_saturation
OWN_tangiero_fa_b := "eco_check B_DB=$(call status_db,tangiero_fa_b)" \
	"check_floorplan PLACED_DB=$(call status_db,tangiero_fa_b) FLOORPLAN_DB=build/flow/2_floorplan.odb FLOW_THREADS=2" \
	"scan_shift TARGETS_DB=$(call status_db,tangiero_fa_b) SCAN_WORK=build/targets/scan_shift_b" \
	$(call status_m1,tangiero_fa_b,$(ECO_DIR)/b_stepping)
OWN_tangiero_fa_c := "eco_c_check C_DB=$(call status_db,tangiero_fa_c)" \
	"check_floorplan PLACED_DB=$(call status_db,tangiero_fa_c) FLOORPLAN_DB=build/flow/2_floorplan.odb FLOW_THREADS=2" \
	"scan_shift TARGETS_DB=$(call status_db,tangiero_fa_c) SCAN_WORK=build/targets/scan_shift_c" \
	$(call status_m1,tangiero_fa_c,$(C_ECO_DIR)/c_stepping) \
	four_state_c lock_saturation_c "check_spares SPARES_DB=$(call status_db,tangiero_fa_c)" \
	"check_spares_fault SPARES_DB=$(call status_db,tangiero_fa_c) SPARES_BAD_DB=$(C_ECO_DIR)/spares_bad.odb"
OWN_tangiero_fa_d := "eco_d_check D_DB=$(call status_db,tangiero_fa_d)" \
	"check_floorplan PLACED_DB=$(call status_db,tangiero_fa_d) FLOORPLAN_DB=build/flow/2_floorplan.odb FLOW_THREADS=2" \
	"scan_shift TARGETS_DB=$(call status_db,tangiero_fa_d) SCAN_WORK=build/targets/scan_shift_d" \
	four_state_d lock_saturation_d $(call status_m1,tangiero_fa_d,$(D_ECO_DIR)/d_stepping) \
	"check_spares_d SPARES_DB=$(call status_db,tangiero_fa_d)" "check_spares_d_fault SPARES_DB=$(call status_db,tangiero_fa_d)"
OWN_tangiero_fa_fast := "check_floorplan PLACED_DB=$(call status_db,tangiero_fa_fast) FLOORPLAN_DB=build/fast/2_floorplan.odb REFERENCE_DB=build/flow/3_pdn.odb" \
	"check_targets TARGETS_DB=$(call status_db,tangiero_fa_fast) FLOORPLAN_DB=build/fast/2_floorplan.odb" \
	"scan_shift TARGETS_DB=$(call status_db,tangiero_fa_fast) SCAN_WORK=build/targets/scan_shift_fast" \
	$(call status_m1,tangiero_fa_fast,build/fast/10_final) \
	four_state_status
# The spare checks' fault cases run with the levels, since both write
# to one folder.
OWN_tangiero_fa_b_eco := eco_check
OWN_tangiero_fa_c_eco := eco_c_check "check_spares SPARES_DB=$(C_ECO_DIR)/c_stepping.odb"
OWN_tangiero_fa_d_eco := eco_d_check check_m1 check_m1_fault "check_spares_d SPARES_DB=$(D_ECO_DIR)/d_stepping.odb"

SIGNOFF_LAYOUTS := $(if $(filter-out tangiero_fa_fast,$(SIGNOFF_LEVELS)),layout_tangiero_fa) \
	$(if $(filter tangiero_fa_fast,$(SIGNOFF_LEVELS)),layout_tangiero_fa_fast)
SIGNOFF_RUNS := $(addprefix signoff_,$(SIGNOFF_LEVELS))
SIGNOFF_OWN := $(addprefix own_,$(SIGNOFF_LEVELS))
.PHONY: signoff layout_tangiero_fa layout_tangiero_fa_fast
signoff:
	@if [ -n "$(filter --record,$(SIGNOFF_ARGS))" ] && [ -n "$(filter --release,$(SIGNOFF_ARGS))" ]; then \
	  echo "signoff: give --record or --release, not both"; exit 1; \
	fi
	@echo "signoff: levels $(SIGNOFF_LEVELS)"
	@$(MAKE) --no-print-directory -j2 -Oline $(SIGNOFF_LAYOUTS)
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 -Oline $(SIGNOFF_RUNS) & runs=$$!; \
	$(MAKE) --no-print-directory -k -j2 -Oline $(SIGNOFF_OWN) || status=1; \
	wait $$runs || status=1; \
	exit $$status

SIGNOFF_ECOS := $(if $(filter-out tangiero_fa tangiero_fa_fast,$(SIGNOFF_LEVELS)),eco_gds) \
	$(if $(filter tangiero_fa_c% tangiero_fa_d%,$(SIGNOFF_LEVELS)),eco_c_gds) \
	$(if $(filter tangiero_fa_d%,$(SIGNOFF_LEVELS)),eco_d_gds)
SIGNOFF_PATCHED := $(foreach level,$(filter-out tangiero_fa_fast,$(SIGNOFF_PATCH_LEVELS)),status_ack_gds_$(level))
SIGNOFF_SYNTHS := $(sort $(foreach level,$(filter-out tangiero_fa_fast,$(SIGNOFF_PATCH_LEVELS)),status_ack_synth_$(subst _b,,$(level)))) \
	$(if $(filter tangiero_fa_c_eco,$(SIGNOFF_LEVELS)),c_synth) $(if $(filter tangiero_fa_d_eco,$(SIGNOFF_LEVELS)),d_synth)
layout_tangiero_fa:
	@$(MAKE) --no-print-directory gds
	-@$(MAKE) --no-print-directory $(SIGNOFF_ECOS)
	-@for goal in $(SIGNOFF_PATCHED) $(SIGNOFF_SYNTHS); do $(MAKE) --no-print-directory $$goal; done

layout_tangiero_fa_fast:
	@$(MAKE) --no-print-directory LEVEL=tangiero_fa_fast gds
	@$(MAKE) --no-print-directory LEVEL=tangiero_fa_fast status_ack_gds_tangiero_fa_fast status_ack_synth_tangiero_fa_fast

# An ECO's failure leaves its level and those built on it unsigned (the
# ECO fails these targets before their recipes run). The grade's
# floorplan is held to the A stepping's.
# Each sign-off also needs its level's patched copies and reference
# netlist, which the grade's layout step builds under its own settings.
signoff_tangiero_fa own_tangiero_fa: status_ack_gds_tangiero_fa status_ack_synth_tangiero_fa
signoff_tangiero_fa_b own_tangiero_fa_b: status_ack_gds_tangiero_fa_b status_ack_synth_tangiero_fa
signoff_tangiero_fa_c own_tangiero_fa_c: status_ack_gds_tangiero_fa_c status_ack_synth_tangiero_fa_c
signoff_tangiero_fa_d own_tangiero_fa_d: status_ack_gds_tangiero_fa_d status_ack_synth_tangiero_fa_d
own_tangiero_fa_fast: pdn
signoff_tangiero_fa_fast: $(if $(filter tangiero_fa_b%,$(SIGNOFF_LEVELS)),eco_gds)
signoff_tangiero_fa_b_eco own_tangiero_fa_b_eco: eco_gds
signoff_tangiero_fa_c_eco own_tangiero_fa_c_eco: eco_c_gds c_synth
signoff_tangiero_fa_d_eco own_tangiero_fa_d_eco: eco_d_gds d_synth

# Pass or fail of a list of steps, from the shell's status
define verdict
if [ $$status = 0 ]; then echo "signoff: $(1) passed"; else echo "signoff: $(1) FAILED"; fi; \
exit $$status
endef

# An ECO's own configuration has no views: the level's views come from
# its patched layout.
signoff_%:
	@status=0; \
	$(if $(filter %_eco,$*),,$(MAKE) --no-print-directory $(SETTINGS_$*) view_level VIEWS_LEVEL=$* || status=1;) \
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) --out build/signoff/$* $(SIGNOFF_ARGS) || status=1; \
	$(call verdict,$*)

own_%:
	@status=0; \
	for goal in $(OWN_$*); do $(MAKE) --no-print-directory $(SETTINGS_$*) $$goal || status=1; done; \
	$(call verdict,the own scripts of $*)
