FLOW_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT := $(abspath $(dir $(FLOW_MAKEFILE))/..)

BLOCK ?= mbd_part
DESIGN ?= designs/$(BLOCK).json
BUILD ?= build/$(BLOCK)
THREADS ?= 8
ABC_DELAY_PS ?= 550
ABC_SCRIPT ?= flow/lib/abc_delay.script

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_BLOCK := $(BLOCK)
export FLOW_BUILD := $(BUILD)
export FLOW_THREADS := $(THREADS)
export TMPDIR := /tmp
export FLOW_QUICK ?= 0

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)
OUT := $(ROOT)/$(BUILD)

RTL := $(shell cd $(ROOT) && $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))" 2>/dev/null)
TOP := $(shell cd $(ROOT) && $(PYTHON) -c "import json; print(json.load(open('$(DESIGN)'))['top'])" 2>/dev/null)

LIB := $(wildcard $(ROOT)/flow/lib/*.tcl)
BLOCK_FILES := $(wildcard $(ROOT)/flow/$(BLOCK)/*.tcl) $(ROOT)/flow/sdc/$(BLOCK).sdc

# run STAGE SCRIPT: one OpenROAD session, its log and run time in the stage's folder
define run
	mkdir -p $(OUT)/$(1)
	cd $(ROOT) && /usr/bin/time -f "%e s" -o $(BUILD)/$(1)/$(2).time $(OPENROAD) flow/lib/$(2).tcl \
	  > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)
endef

.PHONY: synth floorplan pin-access global-place place cts route final check ci clean
synth: $(OUT)/synth/$(BLOCK).v
floorplan: $(OUT)/floorplan/$(BLOCK).odb
global-place: $(OUT)/global_place/$(BLOCK).odb
place: $(OUT)/place/$(BLOCK).odb
cts: $(OUT)/cts/$(BLOCK).odb
route: $(OUT)/route/$(BLOCK).odb
final: $(OUT)/final/$(BLOCK).odb

$(OUT)/synth/$(BLOCK).v: $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/$(DESIGN) $(ROOT)/flow/lib/synth.tcl $(ROOT)/flow/lib/lcu_prefix.v $(ROOT)/$(ABC_SCRIPT)
	@test -n "$(TOP)" || (echo "flow: cannot read $(DESIGN)"; exit 1)
	mkdir -p $(OUT)/synth
	cd $(ROOT) && printf '%s\n' $(RTL) > $(BUILD)/synth/files.f
	cd $(ROOT) && FLOW_TOP=$(TOP) FLOW_FILES=$(BUILD)/synth/files.f FLOW_OUT=$(BUILD)/synth FLOW_ABC_DELAY_PS=$(ABC_DELAY_PS) FLOW_ABC_SCRIPT=$(ABC_SCRIPT) \
	  /usr/bin/time -f "%e s" -o $(BUILD)/synth/synth.time $(YOSYS) -c flow/lib/synth.tcl \
	  > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)

$(OUT)/floorplan/$(BLOCK).odb: $(OUT)/synth/$(BLOCK).v $(LIB) $(BLOCK_FILES)
	$(call run,floorplan,floorplan)

pin-access: $(OUT)/floorplan/$(BLOCK).odb
	$(call run,floorplan,pin_access)

$(OUT)/global_place/$(BLOCK).odb: $(OUT)/floorplan/$(BLOCK).odb
	$(call run,global_place,global_place)

$(OUT)/place/$(BLOCK).odb: $(OUT)/global_place/$(BLOCK).odb
	$(call run,place,place)

$(OUT)/cts/$(BLOCK).odb: $(OUT)/place/$(BLOCK).odb
	$(call run,cts,cts)

$(OUT)/route/$(BLOCK).odb: $(OUT)/cts/$(BLOCK).odb
	$(call run,route,route)

$(OUT)/final/$(BLOCK).odb: $(OUT)/route/$(BLOCK).odb
	$(call run,final,final)

# check STAGE: the floorplan and scan targets on that stage's database, and the constraints of every mode
CHECK_STAGE ?= place
check: $(OUT)/$(CHECK_STAGE)/$(BLOCK).odb
	mkdir -p $(OUT)/check
	cd $(ROOT) && CHECK_DB=$(BUILD)/$(CHECK_STAGE)/$(BLOCK).odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/check/func.log 2>&1 || (cat $(BUILD)/check/func.log | grep -v INFO | tail -40; exit 1)
	for mode in shift capture; do \
	  cd $(ROOT) && SIGNOFF_MODE=$$mode CHECK_PART=constraints CHECK_DB=$(BUILD)/$(CHECK_STAGE)/$(BLOCK).odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check/$$mode.log 2>&1 || \
	    (cat $(BUILD)/check/$$mode.log | grep -v INFO | tail -20; exit 1); \
	done
	grep -h "^ok\|^FAIL\|^check_floorplan" $(OUT)/check/func.log $(OUT)/check/shift.log $(OUT)/check/capture.log

# Continuous integration: synthesis, floorplan and a quick global placement in a folder of their own,
# then the checks on that placement.
ci:
	$(MAKE) -f $(FLOW_MAKEFILE) BUILD=$(BUILD)/ci FLOW_QUICK=1 CHECK_STAGE=global_place check

clean:
	rm -rf $(OUT)
