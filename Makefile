FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8

export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow \
    FLOW_VARIANT=$(FLOW_VARIANT) NUM_CHANNELS=$(NUM_CHANNELS) NUM_CORES=$(NUM_CORES)
RESULTS = build/flow/results/ihp-sg13g2/vdll/$(FLOW_VARIANT)
REPORTS = build/flow/reports/ihp-sg13g2/vdll/$(FLOW_VARIANT)

.PHONY: ci test power-estimate report-place report-cts synth floorplan place cts route finish global-place check early images images-final eco signoff clean

ci: test check early

test:
	python3 -m pytest -q tests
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

# sign-off judges the repaired layout
signoff: eco check
	bash scripts/signoff.sh $(RESULTS)_eco $(FLOW_VARIANT)_eco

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
VIEWS_VARIANT ?= $(FLOW_VARIANT)_eco

.PHONY: views
views:
	bash scripts/views.sh $(VIEWS_VARIANT)
