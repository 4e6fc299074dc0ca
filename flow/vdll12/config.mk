include flow/config.mk

# sources
# release 1.3's sources at 12 channels with the BIST level change, from the patched copy that eco/apply.sh derivative makes
DERIVATIVE_DESIGN = build/eco/derivative/source/design.json
export VERILOG_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DERIVATIVE_DESIGN))

# plan
export BLOCK_SETUP = flow/vdll12/setup.tcl
export DIE_AREA_WINDOW = 2383000 2432000
