# ============================================================================
# Makefile : implementation flow of the egress reassembly buffer
# ============================================================================

PYTHON     ?= python3
PYTHON_EXE ?= python3
YOSYS      ?= yosys
OPENROAD   ?= openroad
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
sdc_files  = constraints/$(1)_func.sdc constraints/$(1)_shift.sdc

# The top reads the bank through its abstract and timing views, written
# from this bank stage.
BANK_VIEW  ?= place
bank_views := $(BUILD)/erb_bank/erb_bank.lef $(foreach corner,slow typ fast,$(BUILD)/erb_bank/erb_bank_$(corner).lib)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, whatever their dates:
# each .hash file is rewritten only when the hash of its inputs moves.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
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

synth-$(1):     $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
grid-$(1):      $(BUILD)/$(1)/grid.odb
gplace-$(1):    $(BUILD)/$(1)/gplace.odb
checks-$(1):    $(BUILD)/$(1)/checks.txt
place-$(1):     $(BUILD)/$(1)/place.odb
cts-$(1):       $(BUILD)/$(1)/cts.odb

early-$(1): $(BUILD)/$(1)/place.odb
	$(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/place.odb

check-floorplan-$(1): $(BUILD)/$(1)/$$(CHECK_STAGE).odb
	LEVEL=$(1) BUILD=$(BUILD) DB=$(BUILD)/$(1)/$$(CHECK_STAGE).odb BANK_START=$(BUILD)/erb_bank/floorplan.odb \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/$(1)/check_floorplan.log 2>&1; status=$$$$?; grep -v '^\[' $(BUILD)/$(1)/check_floorplan.log; exit $$$$status

.PHONY: synth-$(1) floorplan-$(1) grid-$(1) gplace-$(1) checks-$(1) place-$(1) cts-$(1) early-$(1) check-floorplan-$(1)
endef

CHECK_STAGE ?= place

$(eval $(call level_rules,erb_bank,))
$(eval $(call level_rules,erb,$(bank_views)))

# The top's tree runs ahead of each bank by the insertion delay of the bank's tree,
# and its strips are held to the bank's starting utilization.
$(BUILD)/erb/cts.hash: $(BUILD)/erb_bank/cts.odb
check-floorplan-erb: $(BUILD)/erb_bank/floorplan.odb

# ----------------------------------------------------------------------------
# Bank views for the top
# ----------------------------------------------------------------------------
$(BUILD)/erb_bank/views.hash: $(BUILD)/erb_bank/$(BANK_VIEW).odb flow/lib/views.tcl flow/lib/kit.tcl constraints/erb_bank_func.sdc FORCE
	$(stamp)

$(bank_views) &: $(BUILD)/erb_bank/views.hash
	for corner in slow typ fast; do \
	  CORNER=$$corner STAGE=$(BANK_VIEW) LEVEL=erb_bank BUILD=$(BUILD) OUT=$(BUILD)/erb_bank THREADS=$(THREADS) \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl \
	    > $(BUILD)/erb_bank/views_$$corner.log 2>&1 || { tail -30 $(BUILD)/erb_bank/views_$$corner.log; exit 1; }; \
	done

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
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-cases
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

picture: $(BUILD)/erb/$(PICTURE_STAGE).odb $(BUILD)/erb_bank/$(PICTURE_STAGE).odb
	DB=$(BUILD)/erb_bank/$(PICTURE_STAGE).odb TXT=$(BUILD)/erb_bank/picture.txt \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/picture_dump.tcl > $(BUILD)/erb_bank/picture.log 2>&1
	DB=$(BUILD)/erb/$(PICTURE_STAGE).odb TXT=$(BUILD)/erb/picture.txt BANK_LEF=$(BUILD)/erb_bank/erb_bank.lef \
	  $(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/picture_dump.tcl > $(BUILD)/erb/picture.log 2>&1
	$(PYTHON_EXE) scripts/picture.py $(BUILD)/erb/picture.txt $(BUILD)/erb_bank/picture.txt doc/img/erb_place.png 900

.PHONY: picture
