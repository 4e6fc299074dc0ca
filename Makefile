FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8

export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
    FLOW_VARIANT=$(FLOW_VARIANT) NUM_CHANNELS=$(NUM_CHANNELS) NUM_CORES=$(NUM_CORES)
RESULTS = build/flow/results/ihp-sg13g2/vdll/$(FLOW_VARIANT)
REPORTS = build/flow/reports/ihp-sg13g2/vdll/$(FLOW_VARIANT)

.PHONY: ci test eco-test power-estimate report-place report-cts synth floorplan place cts route finish global-place check early images images-final eco eco-saturation signoff clean

ci: test eco-test check early

test:
	python3 -m pytest -q tests eco/tests
	bash scripts/xcheck_reset.sh
	signoff run signoff/vdll.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

synth floorplan place cts route finish:
	$(ORFS) $@

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

check: place
	$(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early: place
	signoff run signoff/vdll.toml -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb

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

eco-saturation: eco
	bash eco/stage.sh saturation $(FLOW_VARIANT)_eco 8

# sign-off judges release 1.2's repaired layout and then release 1.3's, and fails if either fails
# The ECO stage runs beside release 1.2's sign-off.
signoff: eco check
	mkdir -p build/eco
	bash eco/stage.sh saturation $(FLOW_VARIANT)_eco 8 > build/eco/saturation_stage.log 2>&1 & stage=$$!; \
	bash scripts/signoff.sh $(RESULTS)_eco $(FLOW_VARIANT)_eco; frozen=$$?; \
	wait $$stage; eco=$$?; tail -n 20 build/eco/saturation_stage.log; \
	if [ $$eco -eq 0 ]; then bash scripts/signoff.sh $(ECO_RESULTS) saturation signoff/vdll_saturation.toml; eco=$$?; fi; \
	echo "release 1.2 sign-off exit $$frozen, release 1.3 ECO and sign-off exit $$eco"; \
	[ $$frozen -eq 0 ] && [ $$eco -eq 0 ]

# the flow's power estimate on the workload's activity, by group and unit, at the tree stage or later
# (POWER_STAGE names the database: 4_cts, 5_1_grt, 6_final)
POWER_STAGE ?= 4_cts
POWER_OUT = build/power/$(FLOW_VARIANT)_$(POWER_STAGE)
power-estimate:
	bash scripts/power_estimate.sh $(RESULTS)/$(POWER_STAGE).odb $(POWER_OUT)
	STRUCTURE_ODB=$(RESULTS)/$(POWER_STAGE).odb STRUCTURE_OUT=$(POWER_OUT)/structure openroad -no_init -no_splash -exit scripts/clock_structure.tcl
	python3 scripts/power_breakdown.py $(POWER_OUT)/instances.tsv $(POWER_OUT)/structure $(POWER_OUT)/workload.saif --out $(POWER_OUT)/breakdown.txt

clean:
	$(ORFS) clean_all

orfs-%:
	$(ORFS) $*

report-place: place
	$(ORFS) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

report-cts: cts
	REPORT_CORNER=slow $(ORFS) run RUN_SCRIPT=flow/report_cts.tcl RUN_LOG_NAME_STEM=report_cts_slow
	REPORT_CORNER=fast $(ORFS) run RUN_SCRIPT=flow/report_cts.tcl RUN_LOG_NAME_STEM=report_cts_fast

# hand-off views of the final database (build/views); the variant must be finished
VIEWS_VARIANT ?= saturation

.PHONY: views
views:
	bash scripts/views.sh $(VIEWS_VARIANT)
