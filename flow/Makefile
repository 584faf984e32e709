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

# Each stage depends on the library files that it runs and on the block's files for that stage.
COMMON := $(ROOT)/flow/lib/common.tcl $(ROOT)/flow/$(BLOCK)/setup.tcl $(ROOT)/flow/sdc/$(BLOCK).sdc

# run STAGE SCRIPT: one OpenROAD session, its log and run time in the stage's folder
define run
	mkdir -p $(OUT)/$(1)
	cd $(ROOT) && /usr/bin/time -f "%e s" -o $(BUILD)/$(1)/$(2).time $(OPENROAD) flow/lib/$(2).tcl \
	  > $(BUILD)/$(1)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2).log; exit 1)
endef

.PHONY: synth floorplan pin-access global-place place cts global-route route eco final check check-fault ci clean
synth: $(OUT)/synth/$(BLOCK).v
floorplan: $(OUT)/floorplan/$(BLOCK).odb
global-place: $(OUT)/global_place/$(BLOCK).odb
place: $(OUT)/place/$(BLOCK).odb
cts: $(OUT)/cts/$(BLOCK).odb
global-route: $(OUT)/global_route/$(BLOCK).odb
route: $(OUT)/route/$(BLOCK).odb
eco: $(OUT)/eco/$(BLOCK).odb
final: $(OUT)/final/$(BLOCK).odb

$(OUT)/synth/$(BLOCK).v: $(addprefix $(ROOT)/,$(RTL)) $(ROOT)/$(DESIGN) $(ROOT)/flow/lib/synth.tcl $(ROOT)/flow/lib/lcu_prefix.v $(ROOT)/$(ABC_SCRIPT)
	@test -n "$(TOP)" || (echo "flow: cannot read $(DESIGN)"; exit 1)
	mkdir -p $(OUT)/synth
	cd $(ROOT) && printf '%s\n' $(RTL) > $(BUILD)/synth/files.f
	cd $(ROOT) && FLOW_TOP=$(TOP) FLOW_FILES=$(BUILD)/synth/files.f FLOW_OUT=$(BUILD)/synth FLOW_ABC_DELAY_PS=$(ABC_DELAY_PS) FLOW_ABC_SCRIPT=$(ABC_SCRIPT) \
	  /usr/bin/time -f "%e s" -o $(BUILD)/synth/synth.time $(YOSYS) -c flow/lib/synth.tcl \
	  > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)

$(OUT)/floorplan/$(BLOCK).odb: $(OUT)/synth/$(BLOCK).v $(COMMON) $(ROOT)/flow/lib/floorplan.tcl $(ROOT)/flow/lib/scan.tcl \
  $(ROOT)/flow/$(BLOCK)/floorplan.tcl
	$(call run,floorplan,floorplan)

pin-access: $(OUT)/place/$(BLOCK).odb
	$(call run,place,pin_access)

$(OUT)/global_place/$(BLOCK).odb: $(OUT)/floorplan/$(BLOCK).odb $(ROOT)/flow/lib/global_place.tcl $(ROOT)/flow/lib/scan.tcl
	$(call run,global_place,global_place)

$(OUT)/place/$(BLOCK).odb: $(OUT)/global_place/$(BLOCK).odb $(ROOT)/flow/lib/place.tcl
	$(call run,place,place)

# The partition's tree and functional repair, then hold in capture and in shift, a session each.
ifneq ($(BLOCK),mbd_top)
$(OUT)/cts/$(BLOCK).odb: $(OUT)/place/$(BLOCK).odb $(ROOT)/flow/lib/cts.tcl $(ROOT)/flow/lib/hold_repair.tcl \
  $(ROOT)/flow/lib/eco_repair.tcl $(ROOT)/flow/$(BLOCK)/clock.tcl
	$(call run,cts,cts)
	$(call run_mode,cts,hold_repair,capture)
	$(call run_mode,cts,hold_repair,shift)
endif

# At the top, shift and capture hold are repaired again on the global route's parasitics, and the functional
# report is taken on a fresh global route.
ifeq ($(BLOCK),mbd_top)
ROUTE_HOLD := $(ROOT)/flow/lib/top_route_hold.tcl
endif
$(OUT)/global_route/$(BLOCK).odb: $(OUT)/cts/$(BLOCK).odb $(ROOT)/flow/lib/global_route.tcl $(ROOT)/flow/lib/eco_repair.tcl $(ROUTE_HOLD)
	$(call run,global_route,global_route)
ifeq ($(BLOCK),mbd_top)
	$(call run_mode,global_route,top_route_hold,shift)
	$(call run_mode,global_route,top_route_hold,capture)
	$(call run_mode,global_route,top_route_hold,func)
endif

$(OUT)/route/$(BLOCK).odb: $(OUT)/global_route/$(BLOCK).odb $(ROOT)/flow/lib/route.tcl
	$(call run,route,route)

# The ECO stage repairs the routed database in a session a mode and corner, each on the input's
# extraction after the edits of the sessions before it, reroutes the changed nets, times every mode and
# corner again, and keeps the repairs only where nothing got worse. The slow sessions come first, so
# that hold repair at the fast corner knows the setup slack of every mode, and, where the block asks for
# it, the hold slack of every mode at the slow corner after their edits (eco_budget.tcl).
# run_eco SCRIPT [MODE CORNER]: one ECO session, its log, run time and peak memory
define run_eco
	cd $(ROOT) && SIGNOFF_MODE=$(or $(2),func) FLOW_CORNER=$(or $(3),slow) /usr/bin/time -f "%e s %M KB" \
	  -o $(BUILD)/eco/$(1)$(if $(2),_$(2)_$(3)).time $(OPENROAD) flow/lib/$(1).tcl \
	  > $(BUILD)/eco/$(1)$(if $(2),_$(2)_$(3)).log 2>&1 || (tail -20 $(BUILD)/eco/$(1)$(if $(2),_$(2)_$(3)).log; exit 1)
endef

# eco_round N: the nets at the DRC markers of the round before are routed again and checked, up to
# ECO_DRC_ROUNDS rounds: five at the top, where a rerouted net and a held clock net met at one marker
# in the last three of five checks on run eco_slow_hold (eco_drc.tcl), and three in the partition.
ECO_DRC_ROUNDS := $(if $(filter mbd_top,$(BLOCK)),5,3)
export FLOW_ECO_DRC_ROUNDS := $(ECO_DRC_ROUNDS)
define eco_round
	cd $(ROOT) && if [ $(1) -le $(ECO_DRC_ROUNDS) ] && [ -s $(BUILD)/eco/drc_nets.txt ]; then \
	  for script in eco_wire eco_drc; do \
	    FLOW_ECO_ROUND=$(1) SIGNOFF_MODE=func FLOW_CORNER=slow /usr/bin/time -f "%e s %M KB" -o $(BUILD)/eco/$${script}_$(1).time \
	      $(OPENROAD) flow/lib/$${script}.tcl > $(BUILD)/eco/$${script}_$(1).log 2>&1 || \
	      { tail -20 $(BUILD)/eco/$${script}_$(1).log; exit 1; }; \
	  done; \
	fi
endef

# eco_without_clock_wires: when nets are still at DRC markers after the last round and clock nets were
# routed again, the clock nets keep their routed wires and the repairs are placed and routed again
# without them, in up to three rounds of their own. The clock nets' reroute improves a slew that is
# already within the specification's limit (clock_reroute_slew_ps lies under it), so the repairs do not
# depend on it. The markers of the attempt stay in drc_nets_with_clock_wires.txt.
define eco_without_clock_wires
	cd $(ROOT) && if [ -s $(BUILD)/eco/drc_nets.txt ] && [ -n "$$(cat $(BUILD)/eco/clock_wires_*.txt 2>/dev/null)" ]; then \
	  cp $(BUILD)/eco/drc_nets.txt $(BUILD)/eco/drc_nets_with_clock_wires.txt; \
	  for step in eco_route eco_wire eco_drc eco_wire:2 eco_drc:2 eco_wire:3 eco_drc:3; do \
	    script=$${step%%:*}; round=$${step#$$script}; log=$${script}_without_clock_wires$${round#:}; \
	    if [ -n "$$round" ] && [ ! -s $(BUILD)/eco/drc_nets.txt ]; then continue; fi; \
	    FLOW_ECO_CLOCK_WIRES=0 SIGNOFF_MODE=func FLOW_CORNER=slow /usr/bin/time -f "%e s %M KB" -o $(BUILD)/eco/$$log.time \
	      $(OPENROAD) flow/lib/$$script.tcl > $(BUILD)/eco/$$log.log 2>&1 || { tail -20 $(BUILD)/eco/$$log.log; exit 1; }; \
	  done; \
	else \
	  rm -f $(BUILD)/eco/drc_nets_with_clock_wires.txt; \
	fi
endef

ECO_SCRIPTS := $(addprefix $(ROOT)/flow/lib/,eco_parasitics.tcl eco_mode.tcl eco_budget.tcl eco_route.tcl eco_wire.tcl \
  eco_drc.tcl eco_check.tcl eco.tcl eco_edits.tcl eco_repair.tcl eco_clock.tcl eco_clock_wires.tcl)
$(OUT)/eco/$(BLOCK).odb: $(OUT)/route/$(BLOCK).odb $(ECO_SCRIPTS) $(ROOT)/flow/$(BLOCK)/eco.tcl
	$(call run,eco,eco_parasitics)
	$(call run_eco,eco_mode,func,slow)
	$(call run_eco,eco_mode,capture,slow)
	$(call run_eco,eco_mode,shift,slow)
	$(call run_eco,eco_budget,func,slow)
	$(call run_eco,eco_budget,capture,slow)
	$(call run_eco,eco_budget,shift,slow)
	$(call run_eco,eco_mode,func,fast)
	$(call run_eco,eco_mode,capture,fast)
	$(call run_eco,eco_mode,shift,fast)
	$(call run_eco,eco_clock_wires,func,typical)
	$(call run_eco,eco_clock_wires,shift,typical)
	$(call run_eco,eco_clock_wires,capture,typical)
	$(call run_eco,eco_route)
	$(call run_eco,eco_wire)
	$(call run_eco,eco_drc)
	$(call eco_round,2)
	$(call eco_round,3)
	$(call eco_round,4)
	$(call eco_round,5)
	$(eco_without_clock_wires)
	$(call run_eco,eco_check,func,slow)
	$(call run_eco,eco_check,func,fast)
	$(call run_eco,eco_check,capture,slow)
	$(call run_eco,eco_check,capture,fast)
	$(call run_eco,eco_check,shift,slow)
	$(call run_eco,eco_check,shift,fast)
	$(call run_eco,eco)

$(OUT)/final/$(BLOCK).odb: $(OUT)/eco/$(BLOCK).odb $(ROOT)/flow/lib/final.tcl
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

# The check must fail on a damaged copy of the same database: turned ring macro, a descriptor pin on the
# east edge and a cut chain.
check-fault: $(OUT)/$(CHECK_STAGE)/$(BLOCK).odb
	mkdir -p $(OUT)/check
	cd $(ROOT) && CHECK_DB=$(BUILD)/$(CHECK_STAGE)/$(BLOCK).odb $(OPENROAD) tests/cases/check_floorplan_fault.tcl \
	  > $(BUILD)/check/fault_build.log 2>&1 || (tail -20 $(BUILD)/check/fault_build.log; exit 1)
	cd $(ROOT) && ! CHECK_DB=$(BUILD)/faults/check_floorplan_fault.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/check/fault.log 2>&1
	grep "^FAIL" $(OUT)/check/fault.log
	grep -q "^FAIL ring macro" $(OUT)/check/fault.log
	grep -q "^FAIL 1 pins off their edge" $(OUT)/check/fault.log
	grep -q "^FAIL chain 3 " $(OUT)/check/fault.log
	cd $(ROOT) && ! FLOW_SDC=tests/cases/unmatched_port.sdc CHECK_PART=constraints CHECK_DB=$(BUILD)/$(CHECK_STAGE)/$(BLOCK).odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check/fault_sdc.log 2>&1
	grep "^FAIL" $(OUT)/check/fault_sdc.log
	grep -q "^FAIL 1 constraint queries match nothing" $(OUT)/check/fault_sdc.log

# Continuous integration: synthesis, floorplan and a quick global placement in a folder of their own,
# then the checks on that placement.
ci:
	$(MAKE) -f $(FLOW_MAKEFILE) BUILD=$(BUILD)/ci FLOW_QUICK=1 CHECK_STAGE=global_place check check-fault

clean:
	rm -rf $(OUT)

# ---------------------------------------------------------------------------------------------------------------
# HARDENED PARTITION AND TOP LEVEL

# The partition's abstract: its LEF and one Liberty view a corner, each written in an OpenROAD session with only
# that corner loaded (make BLOCK=mbd_part abstract).
ABSTRACT_STAGE ?= place
.PHONY: abstract ir early
abstract: $(OUT)/abstract/$(BLOCK).lef $(OUT)/abstract/$(BLOCK)_slow.lib $(OUT)/abstract/$(BLOCK)_typical.lib $(OUT)/abstract/$(BLOCK)_fast.lib

$(OUT)/abstract/$(BLOCK)_%.lib: $(OUT)/$(ABSTRACT_STAGE)/$(BLOCK).odb $(ROOT)/flow/lib/abstract.tcl $(ROOT)/flow/sdc/$(BLOCK).sdc
	mkdir -p $(OUT)/abstract
	cd $(ROOT) && FLOW_CORNER=$* FLOW_ABSTRACT_STAGE=$(ABSTRACT_STAGE) /usr/bin/time -f "%e s" -o $(BUILD)/abstract/$*.time \
	  $(OPENROAD) flow/lib/abstract.tcl > $(BUILD)/abstract/$*.log 2>&1 || (tail -20 $(BUILD)/abstract/$*.log; exit 1)

$(OUT)/abstract/$(BLOCK).lef: $(OUT)/abstract/$(BLOCK)_slow.lib

# The top reads the partition's views from its floorplan on.
PARTITION_VIEWS := $(ROOT)/build/mbd_part/abstract
ifeq ($(BLOCK),mbd_top)
$(OUT)/floorplan/$(BLOCK).odb: $(PARTITION_VIEWS)/mbd_part.lef $(PARTITION_VIEWS)/mbd_part_slow.lib $(PARTITION_VIEWS)/mbd_part_fast.lib
$(PARTITION_VIEWS)/mbd_part.lef $(PARTITION_VIEWS)/mbd_part_slow.lib $(PARTITION_VIEWS)/mbd_part_fast.lib:
	$(MAKE) -f $(FLOW_MAKEFILE) BLOCK=mbd_part BUILD=build/mbd_part abstract
endif

# The top's trees take one session a mode: the functional trees, the phase trees under the capture
# constraints, hold repair in shift and in capture, and last the functional repair, which writes the stage.
define run_mode
	cd $(ROOT) && SIGNOFF_MODE=$(3) /usr/bin/time -f "%e s" -o $(BUILD)/$(1)/$(2)_$(3).time $(OPENROAD) flow/lib/$(2).tcl \
	  > $(BUILD)/$(1)/$(2)_$(3).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(2)_$(3).log; exit 1)
endef

ifeq ($(BLOCK),mbd_top)
$(OUT)/cts/$(BLOCK).odb: $(OUT)/place/$(BLOCK).odb $(ROOT)/flow/lib/top_cts.tcl $(ROOT)/flow/lib/top_phase_trees.tcl \
  $(ROOT)/flow/lib/top_repair.tcl $(ROOT)/flow/lib/top_clock.tcl $(ROOT)/flow/$(BLOCK)/clock.tcl
	$(call run,cts,top_cts)
	$(call run_mode,cts,top_phase_trees,capture)
	$(call run_mode,cts,top_repair,shift)
	$(call run_mode,cts,top_repair,capture)
	$(call run_mode,cts,top_repair,func)
endif

# Static IR drop of the placed top from its bumps, in each mode, with maps and a picture of the placement
# (make BLOCK=mbd_top ir).
IR_STAGE ?= place
IR_MODES ?= func shift
ir: $(foreach mode,$(IR_MODES),$(OUT)/ir/$(mode).txt)

$(OUT)/ir/%.txt: $(OUT)/$(IR_STAGE)/$(BLOCK).odb $(ROOT)/flow/lib/ir.tcl $(ROOT)/flow/$(BLOCK)/setup.tcl
	mkdir -p $(OUT)/ir
	cd $(ROOT) && SIGNOFF_MODE=$* FLOW_IR_STAGE=$(IR_STAGE) /usr/bin/time -f "%e s" -o $(BUILD)/ir/$*.time \
	  $(OPENROAD) flow/lib/ir.tcl > $(BUILD)/ir/$*.log 2>&1 || (tail -20 $(BUILD)/ir/$*.log; exit 1)

# The sign-off command's early checks on the placed database (constraints in every mode, taps).
early: $(OUT)/$(CHECK_STAGE)/$(BLOCK).odb
	cd $(ROOT) && python3 scripts/macro_power_libs.py && signoff run signoff/$(BLOCK).toml --early $(BUILD)/$(CHECK_STAGE)/$(BLOCK).odb

# GDS of a block's final layout from its DEF: the kit's cell layouts and, at the top, the partition's own
# GDS. The SRAM models have no layout, as in a stock ASAP7 block (make gds).
.PHONY: gds
PYTHON_EXE ?= $(PYTHON)
KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ifeq ($(BLOCK),mbd_top)
GDS_LEF += $(PARTITION_VIEWS)/mbd_part.lef
GDS_CELLS += $(ROOT)/build/mbd_part/final/mbd_part.gds
$(ROOT)/build/mbd_part/final/mbd_part.gds:
	$(MAKE) -f $(FLOW_MAKEFILE) BLOCK=mbd_part BUILD=build/mbd_part gds
endif
gds: $(OUT)/final/$(BLOCK).gds

$(OUT)/final/$(BLOCK).gds: $(OUT)/final/$(BLOCK).odb $(ROOT)/flow/lib/gds.py $(filter $(ROOT)/build/%,$(GDS_CELLS))
	cd $(ROOT) && $(PYTHON_EXE) flow/lib/gds.py --def $(BUILD)/final/$(BLOCK).def --top $(TOP) \
	  --tech $(KIT)/KLayout/asap7.lyt --lef $(GDS_LEF) --gds $(GDS_CELLS) --out $(BUILD)/final/$(BLOCK).gds \
	  > $(BUILD)/final/gds.log 2>&1 || (tail -20 $(BUILD)/final/gds.log; exit 1)
	grep "^gds:" $(OUT)/final/gds.log

# Picture of the final GDS for the run records (make -f flow/Makefile BLOCK=mbd_top picture).
.PHONY: picture
PICTURE_SIZE ?= 1600 900
picture: $(OUT)/final/$(BLOCK).png

$(OUT)/final/$(BLOCK).png: $(OUT)/final/$(BLOCK).gds $(ROOT)/flow/lib/layout_picture.py
	cd $(ROOT) && $(PYTHON_EXE) flow/lib/layout_picture.py $(BUILD)/final/$(BLOCK).gds $(BUILD)/final/$(BLOCK).png $(PICTURE_SIZE)
