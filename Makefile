# ============================================================================
# Makefile : implementation flow of the egress reassembly buffer
# ============================================================================

PYTHON     ?= python3
PYTHON_EXE ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad
STA        ?= sta
SIGNOFF    ?= signoff
THREADS    ?= 8
BUILD      ?= build

# ----------------------------------------------------------------------------
# Design inputs
# ----------------------------------------------------------------------------
json_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

erb_bank_json  := designs/erb_bank.json
erb_json       := design.json
erb_bank_files ?= $(call json_files,$(erb_bank_json))
erb_files      ?= $(call json_files,$(erb_json))

lib_tcl   := flow/lib/kit.tcl flow/lib/open.tcl
cell_gds  := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
sram_gds  := $(foreach words,512 256,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_$(words)x32_c2_bm_bist.gds)
sdc_files  = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
fill_files = flow/$(1)/fill.tcl flow/lib/fill.json

# Activ fill goes into the top's GDS alone. Without it the top's Activ
# stands at 34.08% (run D2), under the kit's 35%, because its strips hold
# mostly filler cells. The bank reaches 35.3% with its SRAMs.
activ_fill_levels := erb
activ_fill_files   = $(if $(filter $(1),$(activ_fill_levels)),flow/lib/activ_fill.py)
activ_fill         = $(if $(filter $(notdir $(1)),$(activ_fill_levels)),klayout -zz -rd in_gds=$(1)/final.gds \
                       -rd in_def=$(1)/final.def -r flow/lib/activ_fill.py >> $(1)/gds.log 2>&1 \
                       || { tail -20 $(1)/gds.log; exit 1; })

# The top reads the bank through its abstract and timing views, written
# from this bank stage.
BANK_VIEW  ?= final
bank_views := $(BUILD)/erb_bank/erb_bank.lef $(foreach corner,slow typ fast,$(BUILD)/erb_bank/erb_bank_$(corner).lib)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, whatever their dates:
# each .hash file is rewritten only when the hash of its inputs moves. Paths
# are left out of the hash, so that a build folder can be moved.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | cut -d" " -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define yosys_stage
	cd $(CURDIR) && LEVEL=$(1) BUILD=$(BUILD) OUT=$(BUILD)/$(1) RTL_FILES="$($(1)_files)" TMPDIR=/tmp \
	  $(YOSYS) -c flow/lib/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

define openroad_stage
	cd $(CURDIR) && LEVEL=$(1) BUILD=$(BUILD) OUT=$(BUILD)/$(1) THREADS=$(THREADS) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/$(2).tcl > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
define level_rules

$(BUILD)/$(1)/synth.hash: flow/lib/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl $($(1)_json) $($(1)_files) FORCE
	$$(stamp)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$$(call yosys_stage,$(1),synth)

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.v flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl flow/$(1)/setup.tcl $(lib_tcl) $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	$$(call openroad_stage,$(1),floorplan)

$(BUILD)/$(1)/grid.hash: $(BUILD)/$(1)/floorplan.odb flow/lib/pdn.tcl flow/$(1)/setup.tcl $(lib_tcl) FORCE
	$$(stamp)

$(BUILD)/$(1)/grid.odb: $(BUILD)/$(1)/grid.hash
	$$(call openroad_stage,$(1),pdn)

$(BUILD)/$(1)/gplace.hash: $(BUILD)/$(1)/grid.odb flow/lib/gplace.tcl flow/$(1)/setup.tcl $(lib_tcl) $(call sdc_files,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/gplace.odb: $(BUILD)/$(1)/gplace.hash
	$$(call openroad_stage,$(1),gplace)

$(BUILD)/$(1)/checks.hash: $(BUILD)/$(1)/gplace.odb flow/lib/checks.tcl $(lib_tcl) $(call sdc_files,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/checks.txt: $(BUILD)/$(1)/checks.hash
	for mode in func shift; do \
	  MODE=$$$$mode DB=$(BUILD)/$(1)/gplace.odb LEVEL=$(1) BUILD=$(BUILD) OUT=$(BUILD)/$(1) THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/checks.tcl \
	    > $(BUILD)/$(1)/checks_$$$$mode.log 2>&1 || { tail -30 $(BUILD)/$(1)/checks_$$$$mode.log; exit 1; }; \
	done
	tail -q -n 1 $(BUILD)/$(1)/checks_func.log $(BUILD)/$(1)/checks_shift.log > $$@

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/gplace.odb $(BUILD)/$(1)/checks.txt flow/lib/place.tcl flow/$(1)/setup.tcl $(lib_tcl) $(call sdc_files,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.hash
	$$(call openroad_stage,$(1),place)

$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/place.odb flow/lib/cts.tcl flow/$(1)/clock.tcl flow/$(1)/setup.tcl $(lib_tcl) $(call sdc_files,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	$$(call openroad_stage,$(1),cts)

$(BUILD)/$(1)/grt.hash: $(BUILD)/$(1)/cts.odb flow/lib/grt.tcl flow/$(1)/setup.tcl $(lib_tcl) $(call sdc_files,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.hash
	$$(call openroad_stage,$(1),grt)

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/grt.odb flow/lib/route.tcl flow/$(1)/setup.tcl $(lib_tcl) $(call sdc_files,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash
	$$(call openroad_stage,$(1),route)

$(BUILD)/$(1)/fix.hash: $(BUILD)/$(1)/route.odb flow/lib/fix.tcl flow/lib/markers.tcl flow/$(1)/setup.tcl $(lib_tcl) $(call sdc_files,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/fix.odb: $(BUILD)/$(1)/fix.hash
	$$(call openroad_stage,$(1),fix)

$(BUILD)/$(1)/final.hash: $(BUILD)/$(1)/fix.odb flow/lib/finish.tcl flow/$(1)/setup.tcl $(call fill_files,$(1)) $(lib_tcl) $(call sdc_files,$(1)) FORCE
	$$(stamp)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash
	$$(call openroad_stage,$(1),finish)

$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/final.odb flow/lib/gds.sh $(call activ_fill_files,$(1)) $(3) FORCE
	$$(stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash
	flow/lib/gds.sh $(1) $(BUILD) $(cell_gds) $(3) > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	$(call activ_fill,$(BUILD)/$(1))

synth-$(1):     $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
grid-$(1):      $(BUILD)/$(1)/grid.odb
gplace-$(1):    $(BUILD)/$(1)/gplace.odb
checks-$(1):    $(BUILD)/$(1)/checks.txt
place-$(1):     $(BUILD)/$(1)/place.odb
cts-$(1):       $(BUILD)/$(1)/cts.odb
grt-$(1):       $(BUILD)/$(1)/grt.odb
route-$(1):     $(BUILD)/$(1)/route.odb
fix-$(1):       $(BUILD)/$(1)/fix.odb
final-$(1):     $(BUILD)/$(1)/final.odb
gds-$(1):       $(BUILD)/$(1)/final.gds

early-$(1): $(BUILD)/$(1)/place.odb
	$(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/place.odb

check-floorplan-$(1): $(BUILD)/$(1)/$$(CHECK_STAGE).odb
	LEVEL=$(1) BUILD=$(BUILD) DB=$(BUILD)/$(1)/$$(CHECK_STAGE).odb BANK_START=$(BUILD)/erb_bank/floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/check_floorplan.log 2>&1; status=$$$$?; grep -v '^\[' $(BUILD)/$(1)/check_floorplan.log; exit $$$$status

.PHONY: synth-$(1) floorplan-$(1) grid-$(1) gplace-$(1) checks-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) fix-$(1) final-$(1) gds-$(1) \
        early-$(1) check-floorplan-$(1)
endef

CHECK_STAGE ?= place

$(eval $(call level_rules,erb_bank,,$(sram_gds)))
$(eval $(call level_rules,erb,$(bank_views),$(sram_gds) $(BUILD)/erb_bank/final.gds))

# The top's tree runs ahead of each bank by the insertion delay of the bank's tree,
# and its strips are held to the bank's starting utilization.
$(BUILD)/erb/cts.hash: $(BUILD)/erb_bank/cts.odb
check-floorplan-erb: $(BUILD)/erb_bank/floorplan.odb

# ----------------------------------------------------------------------------
# Bank views for the top
# ----------------------------------------------------------------------------
$(BUILD)/erb_bank/views.hash: $(BUILD)/erb_bank/$(BANK_VIEW).odb flow/lib/views.tcl flow/lib/kit.tcl flow/erb_bank/fill.tcl constraints/erb_bank_func.sdc FORCE
	$(stamp)

$(bank_views) &: $(BUILD)/erb_bank/views.hash
	for corner in slow typ fast; do \
	  CORNER=$$corner STAGE=$(BANK_VIEW) LEVEL=erb_bank BUILD=$(BUILD) OUT=$(BUILD)/erb_bank THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl \
	    > $(BUILD)/erb_bank/views_$$corner.log 2>&1 || { tail -30 $(BUILD)/erb_bank/views_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, abstract, timing views, netlist, parasitics and resolved constraints of
# both levels, from their final databases.
HANDOFF ?= $(BUILD)/handoff
top_views := $(BUILD)/erb/erb.lef $(foreach corner,slow typ fast,$(BUILD)/erb/erb_$(corner).lib)

$(BUILD)/erb/views.hash: $(BUILD)/erb/final.odb flow/lib/views.tcl flow/lib/kit.tcl flow/erb/fill.tcl constraints/erb_func.sdc FORCE
	$(stamp)

$(top_views) &: $(BUILD)/erb/views.hash
	for corner in slow typ fast; do \
	  CORNER=$$corner STAGE=final LEVEL=erb BUILD=$(BUILD) OUT=$(BUILD)/erb THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl \
	    > $(BUILD)/erb/views_$$corner.log 2>&1 || { tail -30 $(BUILD)/erb/views_$$corner.log; exit 1; }; \
	done

handoff_sdc = $(foreach level,erb_bank erb,$(foreach mode,func shift,$(BUILD)/$(level)/final_$(mode).sdc))

$(BUILD)/%/final_func.sdc $(BUILD)/%/final_shift.sdc &: $(BUILD)/%/final.odb flow/lib/sdc.tcl
	for mode in func shift; do \
	  MODE=$$mode LEVEL=$* BUILD=$(BUILD) OUT=$(BUILD)/$* THREADS=1 \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/lib/sdc.tcl > $(BUILD)/$*/sdc_final_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/sdc_final_$$mode.log; exit 1; }; \
	done

views: $(BUILD)/erb_bank/final.gds $(BUILD)/erb/final.gds $(bank_views) $(top_views) $(handoff_sdc)
	@test "$(BANK_VIEW)" = final || { echo "hand-off views need BANK_VIEW=final"; exit 1; }
	for level in erb_bank erb; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  for corner in slow fast; do cp $(BUILD)/$$level/final_$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; done; \
	  for mode in func shift; do cp $(BUILD)/$$level/final_$$mode.sdc $(HANDOFF)/$$level/$${level}_$$mode.sdc; done; \
	done
	ls -l $(HANDOFF)/*

.PHONY: views

# ----------------------------------------------------------------------------
# Late kit
# ----------------------------------------------------------------------------
# The kit's late release is derived from the installed one into the build
# folder: layer RC and extraction rules with 10% more capacitance on Metal1
# to Metal5, and Liberty views that mark the banned cells dont_use.
LATE_KIT   ?= $(BUILD)/late_kit
late_home   = $(abspath $(LATE_KIT))/flow
kit_home   := $(FLOW_HOME)/platforms/ihp-sg13g2
kit_inputs := $(kit_home)/setRC.tcl $(kit_home)/IHP_rcx_patterns.rules $(kit_home)/rcx_patterns.rules \
              $(kit_home)/lef/sg13g2_tech.lef $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
              $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(kit_home)/lib/sg13g2_stdcell_$(corner).lib)
late_files := $(LATE_KIT)/banned_cells.txt $(LATE_KIT)/flow/platforms/ihp-sg13g2/setRC.tcl \
              $(LATE_KIT)/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# The stamp stands beside the folder, which the script replaces whole.
$(LATE_KIT).hash: flow/lib/late_kit.py $(kit_inputs) FORCE
	$(stamp)

$(late_files) &: $(LATE_KIT).hash
	$(PYTHON) flow/lib/late_kit.py $(LATE_KIT)

late-kit: $(late_files)

# Damaged copies of the kit that the derivation must refuse
late-kit-cases:
	mkdir -p $(BUILD)/late_kit_cases
	tests/cases/late_kit_missing_layer.sh $(BUILD)/late_kit_cases

.PHONY: late-kit late-kit-cases

# ----------------------------------------------------------------------------
# Late-kit ECO
# ----------------------------------------------------------------------------
# Each level's ECO starts from its signed-off final database and builds in a
# folder of its own, where the top finds the bank's views after the bank's
# ECO. The stages are the flow's own scripts, run on the derived kit.
ECO ?= $(BUILD)/eco

define eco_stage
	cd $(CURDIR) && LEVEL=$(1) BUILD=$(ECO) OUT=$(ECO)/$(1) THREADS=$(THREADS) FLOW_HOME=$(late_home) \
	  START=$(BUILD)/$(1)/final.odb BANNED=$(LATE_KIT)/banned_cells.txt \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/$(2).tcl > $(ECO)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(ECO)/$(1)/$(2).log; exit 1; }
endef

define eco_rules
$(ECO)/$(1)/eco.hash: $(BUILD)/$(1)/final.odb $(late_files) flow/lib/eco.tcl flow/lib/markers.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl $(lib_tcl) $(2) FORCE
	$$(stamp)

$(ECO)/$(1)/route.odb: $(ECO)/$(1)/eco.hash
	$$(call eco_stage,$(1),eco)

$(ECO)/$(1)/fix.hash: $(ECO)/$(1)/route.odb flow/lib/fix.tcl flow/lib/markers.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(lib_tcl) $(call sdc_files,$(1)) $(2) FORCE
	$$(stamp)

$(ECO)/$(1)/fix.odb: $(ECO)/$(1)/fix.hash
	$$(call eco_stage,$(1),fix)

$(ECO)/$(1)/final.hash: $(ECO)/$(1)/fix.odb flow/lib/finish.tcl flow/$(1)/setup.tcl $(call fill_files,$(1)) $(lib_tcl) $(call sdc_files,$(1)) FORCE
	$$(stamp)

$(ECO)/$(1)/final.odb: $(ECO)/$(1)/final.hash
	$$(call eco_stage,$(1),finish)

$(ECO)/$(1)/gds.hash: $(ECO)/$(1)/final.odb flow/lib/gds.sh $(call activ_fill_files,$(1)) $(3) FORCE
	$$(stamp)

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/gds.hash
	FLOW_HOME=$(late_home) flow/lib/gds.sh $(1) $(ECO) $(cell_gds) $(3)
	$(call activ_fill,$(ECO)/$(1))

$(ECO)/$(1)/views.hash: $(ECO)/$(1)/final.odb flow/lib/views.tcl flow/lib/kit.tcl flow/$(1)/fill.tcl constraints/$(1)_func.sdc FORCE
	$$(stamp)

$(ECO)/$(1)/$(1).lef $(foreach corner,slow typ fast,$(ECO)/$(1)/$(1)_$(corner).lib) &: $(ECO)/$(1)/views.hash
	for corner in slow typ fast; do \
	  CORNER=$$$$corner STAGE=final LEVEL=$(1) BUILD=$(ECO) OUT=$(ECO)/$(1) THREADS=$(THREADS) FLOW_HOME=$(late_home) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl \
	    > $(ECO)/$(1)/views_$$$$corner.log 2>&1 || { tail -30 $(ECO)/$(1)/views_$$$$corner.log; exit 1; }; \
	done

$(ECO)/$(1)/final_func.sdc $(ECO)/$(1)/final_shift.sdc &: $(ECO)/$(1)/final.odb flow/lib/sdc.tcl
	for mode in func shift; do \
	  MODE=$$$$mode LEVEL=$(1) BUILD=$(ECO) OUT=$(ECO)/$(1) THREADS=1 FLOW_HOME=$(late_home) \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/lib/sdc.tcl > $(ECO)/$(1)/sdc_final_$$$$mode.log 2>&1 \
	    || { tail -20 $(ECO)/$(1)/sdc_final_$$$$mode.log; exit 1; }; \
	done

eco-$(1): $(ECO)/$(1)/final.gds

.PHONY: eco-$(1)
endef

eco_bank_views := $(ECO)/erb_bank/erb_bank.lef $(foreach corner,slow typ fast,$(ECO)/erb_bank/erb_bank_$(corner).lib)

$(eval $(call eco_rules,erb_bank,,$(sram_gds)))
$(eval $(call eco_rules,erb,$(eco_bank_views),$(sram_gds) $(ECO)/erb_bank/final.gds))

# Hand-off views after the ECO, in a folder of their own
HANDOFF_ECO ?= $(BUILD)/handoff_eco
eco_views := $(foreach level,erb_bank erb,$(ECO)/$(level)/final.gds $(ECO)/$(level)/$(level).lef \
               $(ECO)/$(level)/final_func.sdc $(ECO)/$(level)/final_shift.sdc)

views-eco: $(eco_views)
	for level in erb_bank erb; do \
	  mkdir -p $(HANDOFF_ECO)/$$level; \
	  cp $(ECO)/$$level/final.gds $(HANDOFF_ECO)/$$level/$$level.gds; \
	  cp $(ECO)/$$level/$$level.lef $(ECO)/$$level/$${level}_*.lib $(HANDOFF_ECO)/$$level/; \
	  cp $(ECO)/$$level/final.v $(HANDOFF_ECO)/$$level/$$level.v; \
	  cp $(ECO)/$$level/final.spef $(HANDOFF_ECO)/$$level/$$level.spef; \
	  for corner in slow fast; do cp $(ECO)/$$level/final_$$corner.spef $(HANDOFF_ECO)/$$level/$${level}_$$corner.spef; done; \
	  for mode in func shift; do cp $(ECO)/$$level/final_$$mode.sdc $(HANDOFF_ECO)/$$level/$${level}_$$mode.sdc; done; \
	done
	ls -l $(HANDOFF_ECO)/*

.PHONY: views-eco

# ----------------------------------------------------------------------------
# Project checks after the ECO
# ----------------------------------------------------------------------------
# The scan chains and the floorplan targets are those of the signed-off
# build, since the ECO moves no flop from its chain and no pin.
banned-cells: $(LATE_KIT)/banned_cells.txt $(ECO)/erb_bank/final.odb $(ECO)/erb/final.odb
	$(PYTHON) scripts/banned_cells.py --banned $(LATE_KIT)/banned_cells.txt \
	  --before erb_bank=$(BUILD)/erb_bank/final.v --before erb=$(BUILD)/erb/final.v \
	  --after erb_bank=$(ECO)/erb_bank/final.v --after erb=$(ECO)/erb/final.v

# A netlist with a banned cell that the check must refuse
banned-cells-cases: $(LATE_KIT)/banned_cells.txt
	! $(PYTHON) scripts/banned_cells.py --banned $(LATE_KIT)/banned_cells.txt \
	  --after erb_bank=tests/cases/banned_cell.v > $(BUILD)/banned_cells_case.log 2>&1
	grep -E '^FAIL erb_bank holds 1 sg13g2_inv_1 after the ECO$$' $(BUILD)/banned_cells_case.log

check-floorplan-eco: $(ECO)/erb_bank/final.odb $(ECO)/erb/final.odb
	status=0; \
	for level in erb_bank erb; do \
	  LEVEL=$$level BUILD=$(ECO) DB=$(ECO)/$$level/final.odb START=$(BUILD)/$$level/floorplan.odb \
	    BANK_START=$(BUILD)/erb_bank/floorplan.odb \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	    > $(ECO)/$$level/check_floorplan.log 2>&1 || status=1; \
	  grep -v '^\[' $(ECO)/$$level/check_floorplan.log; \
	done; \
	exit $$status

scan-shift-eco: $(ECO)/erb_bank/final.odb $(ECO)/erb/final.odb
	$(PYTHON) scripts/scan_shift.py erb_bank --build $(ECO) --chains $(BUILD)/erb_bank/scan_chains.txt
	$(PYTHON) scripts/scan_shift.py erb --build $(ECO) --chains $(BUILD)/erb/scan_chains.txt \
	  --bank-chains $(BUILD)/erb_bank/scan_chains.txt

flat-timing-eco: $(ECO)/erb_bank/final.odb $(ECO)/erb/final.odb
	status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode BUILD=$(ECO) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	      > $(ECO)/erb/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(flat timing|NOTE|PASS|FAIL)' $(ECO)/erb/flat_timing_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

project-checks-eco:
	status=0; \
	$(MAKE) banned-cells || status=1; \
	$(MAKE) banned-cells-cases || status=1; \
	$(MAKE) late-kit-cases || status=1; \
	$(MAKE) check-floorplan-eco || status=1; \
	$(MAKE) scan-shift-eco || status=1; \
	$(MAKE) flat-timing-eco || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status

.PHONY: banned-cells banned-cells-cases check-floorplan-eco scan-shift-eco flat-timing-eco project-checks-eco

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each level is built, with its hand-off views, and signed off in turn: the
# bank, the bank after the ECO, the top and the top after the ECO, with the
# project's own checks after each top. A level whose build fails gets no
# sign-off, and the levels that do not read it go on. Every step runs, and
# the target fails when any of them failed.
SIGNOFF_JOBS ?= 4

bank_handoff     := $(BUILD)/erb_bank/final.gds $(bank_views) $(BUILD)/erb_bank/final_func.sdc
bank_eco_handoff := $(ECO)/erb_bank/final.gds $(eco_bank_views) $(ECO)/erb_bank/final_func.sdc

signoff:
	status=0; \
	{ $(MAKE) $(bank_handoff) BANK_VIEW=final && \
	  $(SIGNOFF) run signoff/erb_bank.toml -j $(SIGNOFF_JOBS) --record; } || status=1; \
	{ $(MAKE) $(bank_eco_handoff) && \
	  $(SIGNOFF) run signoff/erb_bank_eco.toml -j $(SIGNOFF_JOBS) --record; } || status=1; \
	{ $(MAKE) views BANK_VIEW=final && \
	  $(SIGNOFF) run signoff/erb.toml -j $(SIGNOFF_JOBS) --record; } || status=1; \
	$(MAKE) project-checks BANK_VIEW=final || status=1; \
	{ $(MAKE) views-eco && \
	  $(SIGNOFF) run signoff/erb_eco.toml -j $(SIGNOFF_JOBS) --record; } || status=1; \
	$(MAKE) project-checks-eco || status=1; \
	exit $$status

project-checks:
	status=0; \
	$(MAKE) check-floorplan CHECK_STAGE=final || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-shift-cases || status=1; \
	$(MAKE) flat-timing-cases || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status

.PHONY: signoff project-checks

# ----------------------------------------------------------------------------
# Scan shift and flat timing on the final netlists
# ----------------------------------------------------------------------------
scan-shift: $(BUILD)/erb_bank/final.odb $(BUILD)/erb/final.odb
	$(PYTHON) scripts/scan_shift.py erb_bank --build $(BUILD)
	$(PYTHON) scripts/scan_shift.py erb --build $(BUILD)

flat-timing: $(BUILD)/erb_bank/final.odb $(BUILD)/erb/final.odb
	status=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode BUILD=$(BUILD) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	      > $(BUILD)/erb/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^(flat timing|NOTE|PASS|FAIL)' $(BUILD)/erb/flat_timing_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Cases that the scan shift and flat timing must refuse
scan-shift-cases: $(BUILD)/erb_bank/final.odb
	mkdir -p $(BUILD)/scan_cases
	DB=$(BUILD)/erb_bank/final.odb OUT=$(BUILD)/scan_cases $(OPENROAD) -no_init -no_splash -threads 1 -exit \
	  tests/cases/scan_chain_short.tcl > $(BUILD)/scan_cases/scan_chain_short.log 2>&1
	! $(PYTHON) scripts/scan_shift.py erb_bank --build $(BUILD) --netlist $(BUILD)/scan_cases/scan_chain_short.v \
	  --out $(BUILD)/scan_cases/scan_shift > $(BUILD)/scan_cases/scan_shift.log 2>&1
	grep -E '^1 +[0-9]+ +[0-9]+ +FAIL' $(BUILD)/scan_cases/scan_shift.log

flat-timing-cases: $(BUILD)/erb_bank/final.odb $(BUILD)/erb/final.odb
	mkdir -p $(BUILD)/flat_cases
	$(PYTHON) tests/cases/bank_spef_renamed.py $(BUILD)/erb_bank/final.spef $(BUILD)/flat_cases/bank_renamed.spef
	! CORNER=slow MODE=func BUILD=$(BUILD) BANK_SPEF=$(BUILD)/flat_cases/bank_renamed.spef OUT=$(BUILD)/flat_cases \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(BUILD)/flat_cases/flat_timing.log 2>&1
	grep 'have no parasitics' $(BUILD)/flat_cases/flat_timing.log

.PHONY: scan-shift flat-timing scan-shift-cases flat-timing-cases

# ----------------------------------------------------------------------------
# Bank reset assertion and its refused case
# ----------------------------------------------------------------------------
# An allocator that pops every bank while the banks may still be in reset
# must fail a_bank_quiet_after_reset, which stands for the hold exception on
# the bank reset pins.
bank-reset-case:
	mkdir -p $(BUILD)
	tests/cases/bank_request_in_reset.sh $(abspath $(BUILD))/bank_reset_case

.PHONY: bank-reset-case

# ----------------------------------------------------------------------------
# Four-state check after reset, with its refused case
# ----------------------------------------------------------------------------
four-state:
	mkdir -p $(BUILD)
	BUILD=$(BUILD) scripts/four_state.sh
	! BUILD=$(BUILD) scripts/four_state.sh tests/cases/four_state_undriven_ready.args > $(BUILD)/four_state_case.log 2>&1
	grep "eg_tvalid is x" $(BUILD)/four_state_case.log

.PHONY: four-state

# ----------------------------------------------------------------------------
# Project targets
# ----------------------------------------------------------------------------
check-floorplan: check-floorplan-erb_bank check-floorplan-erb

# Cases that the floorplan check must refuse
check-floorplan-cases: $(BUILD)/erb_bank/place.odb
	mkdir -p $(BUILD)/h_cases
	BUILD=$(BUILD) $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/cases/pin_on_wrong_edge.tcl \
	  > $(BUILD)/h_cases/pin_on_wrong_edge.log 2>&1
	! LEVEL=erb_bank BUILD=$(BUILD) DB=$(BUILD)/h_cases/pin_on_wrong_edge.odb START=$(BUILD)/erb_bank/floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/h_cases/check_floorplan.log 2>&1
	grep FAIL $(BUILD)/h_cases/check_floorplan.log

# The flow checks judge the global placement; the floorplan check needs legal
# cells, so the bank is placed in full first.
ci-flow: $(BUILD)/erb_bank/checks.txt
	$(MAKE) check-floorplan-erb_bank

FORCE:

.DELETE_ON_ERROR:

.PHONY: FORCE check-floorplan check-floorplan-cases ci-flow

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
# Bench, coverage and mutants on the RTL, the bank through global placement
# with the flow's checks, the floorplan check and its refused case, and the
# early sign-off of both levels: the bank on its placed database, the top on
# its synthesized netlist.
CI_OUT ?= $(BUILD)/ci

ci:
	$(SIGNOFF) run signoff/erb.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/erb
	$(SIGNOFF) run signoff/erb_bank.toml --only lock,design,bench -j 4 --out $(CI_OUT)/erb_bank
	$(MAKE) bank-reset-case
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-cases
	$(MAKE) late-kit-cases
	$(MAKE) banned-cells-cases
	$(SIGNOFF) run signoff/erb_bank.toml --early $(BUILD)/erb_bank/place.odb --out $(CI_OUT)/erb_bank.early
	$(MAKE) synth-erb
	$(SIGNOFF) run signoff/erb.toml --early $(BUILD)/erb/synth.v --out $(CI_OUT)/erb.early

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C model

.PHONY: ci model

# ----------------------------------------------------------------------------
# Layout picture for README (committed with its generator)
# ----------------------------------------------------------------------------
PICTURE_STAGE ?= place
PICTURE_DIR   ?= $(BUILD)

picture: $(PICTURE_DIR)/erb/$(PICTURE_STAGE).odb $(PICTURE_DIR)/erb_bank/$(PICTURE_STAGE).odb
	DB=$(PICTURE_DIR)/erb_bank/$(PICTURE_STAGE).odb TXT=$(PICTURE_DIR)/erb_bank/picture.txt \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/picture_dump.tcl > $(PICTURE_DIR)/erb_bank/picture.log 2>&1
	DB=$(PICTURE_DIR)/erb/$(PICTURE_STAGE).odb TXT=$(PICTURE_DIR)/erb/picture.txt BANK_LEF=$(PICTURE_DIR)/erb_bank/erb_bank.lef \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/picture_dump.tcl > $(PICTURE_DIR)/erb/picture.log 2>&1
	$(PYTHON_EXE) scripts/picture.py $(PICTURE_DIR)/erb/picture.txt $(PICTURE_DIR)/erb_bank/picture.txt doc/img/erb_place.png 900

.PHONY: picture
