FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8

export TMPDIR = /tmp

# the 12-channel derivative's variants take its own settings
DESIGN_CONFIG = $(if $(filter vdll12 vdll12_%,$(FLOW_VARIANT)),flow/vdll12/config.mk,flow/config.mk)
SIGNOFF_CONFIG = $(if $(filter vdll12 vdll12_%,$(FLOW_VARIANT)),signoff/vdll12.toml,signoff/vdll.toml)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=build/flow \
    FLOW_VARIANT=$(FLOW_VARIANT) NUM_CHANNELS=$(NUM_CHANNELS) NUM_CORES=$(NUM_CORES)
RESULTS = build/flow/results/ihp-sg13g2/vdll/$(FLOW_VARIANT)
REPORTS = build/flow/reports/ihp-sg13g2/vdll/$(FLOW_VARIANT)

.PHONY: ci test eco-test power-estimate report-place report-cts synth floorplan place cts route finish global-place check early images images-final eco eco-saturation signoff clean

ci: test eco-test check early vdll12-function vdll12-check vdll12-early

test:
	python3 -m pytest -q tests eco/tests scripts/tests
	bash scripts/xcheck_reset.sh
	signoff run signoff/vdll.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

synth floorplan place cts route finish:
	$(ORFS) $@

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

check: place
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early: place
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb

images: place
	$(ORFS) run RUN_SCRIPT=flow/images.tcl RUN_LOG_NAME_STEM=images

images-final: finish
	IMAGE_STAGE=final $(ORFS) run RUN_SCRIPT=flow/images.tcl RUN_LOG_NAME_STEM=images_final

# post-route repair into the variant $(FLOW_VARIANT)_eco
# The stage runs on four threads whatever NUM_CORES is, so that every run of it gives the same layout.
eco: finish
	bash scripts/eco.sh $(FLOW_VARIANT) 4

# release 1.3, the saturation status: the patches in eco/saturation on a copy of the sources, then a functional
# ECO on release 1.2's repaired database into the variant saturation
# The stage runs on eight threads whatever NUM_CORES is, so that every run of it gives the same layout.
ECO_RESULTS = build/flow/results/ihp-sg13g2/vdll/saturation

eco-test:
	bash eco/apply.sh saturation
	python3 -m pytest -q build/eco/saturation/source/tests
	bash scripts/xcheck_reset.sh build/eco/saturation/xcheck_reset build/eco/saturation/source/design.json
	bash build/eco/saturation/source/tests/saturation_mutants.sh build/eco/saturation/mutants
	signoff run signoff/vdll_saturation.toml --only lock,design,bench --out build/signoff/saturation_function
	$(MAKE) --no-print-directory bist-level-function

eco-saturation: eco
	bash eco/stage.sh saturation $(FLOW_VARIANT)_eco 8

# the BIST level change: the patches in eco/bist_level on release 1.3's sources, then a functional ECO on
# release 1.3's layout into the variant bist_level, the delivered vdll_top
# The stage runs on eight threads whatever NUM_CORES is, so that every run of it gives the same layout.
BIST_RESULTS = build/flow/results/ihp-sg13g2/vdll/bist_level

.PHONY: bist-level-function eco-bist-level
bist-level-function:
	bash eco/apply.sh bist_level
	signoff run signoff/vdll_bist_level.toml --only lock,design,bench --out build/signoff/bist_level_function

eco-bist-level: eco-saturation
	bash eco/stage.sh bist_level saturation 8

# release 1.5, the change R26: the patches in eco/enabled on a copy of the derivative's sources, then a
# metal-only ECO on the derivative's spare cells into the variant vdll12_enabled
# The stage runs on four threads whatever NUM_CORES is, so that every run of it gives the same layout.
# It ran on the derivative before the BIST level change (trial mr7, commit ade5548). On the rebuilt
# derivative its map makes a loop (trial mr8), so it stays outside make ci and make signoff until mended.
METAL_RESULTS = build/flow/results/ihp-sg13g2/vdll/vdll12_enabled

.PHONY: enabled-source enabled-function enabled-test eco-enabled
enabled-source:
	bash eco/apply.sh enabled

enabled-function: enabled-source
	signoff run signoff/vdll12_enabled.toml --only lock,design,bench --out build/signoff/enabled_function

enabled-test: enabled-source
	python3 -m pytest -q build/eco/enabled/source/tests
	bash build/eco/enabled/source/tests/enabled_mutants.sh build/eco/enabled/mutants

# It starts from the derivative's repaired layout (make vdll12-eco), which it does not make again: the
# post-route repair has no check of its own inputs and would run again in full.
eco-enabled:
	bash eco/metal.sh enabled vdll12_eco 4 vdll12_enabled

# sign-off judges release 1.2's repaired layout, release 1.3's, the delivered vdll_top with the BIST level
# change and the 12-channel derivative's, and fails if any of them fails
# Release 1.3's layout is now only the start of the BIST level ECO, so its reset assertion check is reported
# and not judged. Its miss into the slave's irq is mended in the ECO (eco/bist_level/edits.tcl).
# The derivative's flow runs beside the base's on a thread count of its own, and the saturation ECO stage
# beside release 1.2's sign-off. Each flow repeats exactly only at its own thread count.
DERIVATIVE_CORES = 6
RESULTS12 = build/flow/results/ihp-sg13g2/vdll/vdll12

signoff:
	mkdir -p build/eco build/signoff
	$(MAKE) --no-print-directory vdll12-eco vdll12-check NUM_CORES=$(DERIVATIVE_CORES) > build/signoff/vdll12_flow.log 2>&1 & derivative=$$!; \
	$(MAKE) --no-print-directory eco check; base=$$?; frozen=$$base; eco=$$base; level=$$base; \
	if [ $$base -eq 0 ]; then \
	  bash eco/stage.sh saturation $(FLOW_VARIANT)_eco 8 > build/eco/saturation_stage.log 2>&1 & stage=$$!; \
	  bash scripts/signoff.sh $(RESULTS)_eco $(FLOW_VARIANT)_eco; frozen=$$?; \
	  wait $$stage; eco=$$?; tail -n 20 build/eco/saturation_stage.log; \
	  if [ $$eco -eq 0 ]; then \
	    bash eco/stage.sh bist_level saturation 8 > build/eco/bist_level_stage.log 2>&1 & stage=$$!; \
	    RESET_PATHS_JUDGED=0 bash scripts/signoff.sh $(ECO_RESULTS) saturation signoff/vdll_saturation.toml; eco=$$?; \
	    wait $$stage; level=$$?; tail -n 20 build/eco/bist_level_stage.log; \
	    if [ $$level -eq 0 ]; then bash scripts/signoff.sh $(BIST_RESULTS) bist_level signoff/vdll_bist_level.toml; level=$$?; fi; \
	  fi; \
	fi; \
	wait $$derivative; derived=$$?; twelve=$$derived; \
	tail -n 20 build/signoff/vdll12_flow.log; \
	if [ $$derived -eq 0 ]; then \
	  bash scripts/signoff.sh $(RESULTS12)_eco vdll12_eco signoff/vdll12.toml; twelve=$$?; \
	fi; \
	echo "release 1.2 flow and sign-off exit $$frozen, release 1.3 ECO and sign-off exit $$eco, bist_level ECO and sign-off exit $$level, vdll12 flow and sign-off exit $$twelve"; \
	[ $$frozen -eq 0 ] && [ $$eco -eq 0 ] && [ $$level -eq 0 ] && [ $$twelve -eq 0 ]

# the flow's power estimate on the workload's activity, by group and unit, at the tree stage or later
# (POWER_STAGE names the database: 4_cts, 5_1_grt, 6_final)
POWER_STAGE ?= 4_cts
POWER_OUT = build/power/$(FLOW_VARIANT)_$(POWER_STAGE)
PATCHED_SOURCES = $(if $(filter vdll12_enabled,$(FLOW_VARIANT)),build/eco/enabled/source,$(if $(filter vdll12 vdll12_%,$(FLOW_VARIANT)),build/eco/derivative/source,$(if $(filter saturation,$(FLOW_VARIANT)),build/eco/saturation/source,$(if $(filter bist_level,$(FLOW_VARIANT)),build/eco/bist_level/source,))))
power-estimate:
	POWER_SOURCES=$(PATCHED_SOURCES) bash scripts/power_estimate.sh $(RESULTS)/$(POWER_STAGE).odb $(POWER_OUT)
	STRUCTURE_ODB=$(RESULTS)/$(POWER_STAGE).odb STRUCTURE_OUT=$(POWER_OUT)/structure openroad -no_init -no_splash -exit scripts/clock_structure.tcl
	python3 scripts/power_breakdown.py $(POWER_OUT)/instances.tsv $(POWER_OUT)/structure $(POWER_OUT)/workload.saif --out $(POWER_OUT)/breakdown.txt

clean:
	$(ORFS) clean_all

# the 12-channel derivative: release 1.3's sources at NUM_CHANNELS = 12 in its own outline
# make vdll12-TARGET makes the patched sources and then TARGET in the variant vdll12, for example
# vdll12-place, vdll12-check, vdll12-early or vdll12-eco.
.PHONY: vdll12-source vdll12-function
vdll12-source:
	bash eco/apply.sh derivative

vdll12-function: vdll12-source
	signoff run signoff/vdll12.toml --only lock,design,bench --out build/signoff/vdll12_function

vdll12-%: vdll12-source
	$(MAKE) --no-print-directory $* FLOW_VARIANT=vdll12

orfs-%:
	$(ORFS) $*

report-place: place
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

report-cts: cts
	REPORT_CORNER=slow $(ORFS) run RUN_SCRIPT=flow/report_cts.tcl RUN_LOG_NAME_STEM=report_cts_slow
	REPORT_CORNER=fast $(ORFS) run RUN_SCRIPT=flow/report_cts.tcl RUN_LOG_NAME_STEM=report_cts_fast

# hand-off views of the final databases: the delivered vdll_top in build/views and the 12-channel derivative
# in build/views_vdll12; every variant must be finished
VIEWS_VARIANT ?= bist_level

.PHONY: views
views:
	bash scripts/views.sh $(VIEWS_VARIANT) build/views
	bash scripts/views.sh vdll12_eco build/views_vdll12
