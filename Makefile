# Serin-MBD: the test command, the flow of each level and the sign-off runs.
BLOCK ?= mbd_part
THREADS ?= 8
FLOW := $(MAKE) -f flow/Makefile THREADS=$(THREADS)

.PHONY: test bench hash hash-check synth floorplan place cts route eco final gds check signoff clean \
  scan-maps check-chains scan-shift four-state own-checks own-faults handoff

# CONTINUOUS INTEGRATION
test:
	bash scripts/ci.sh

bench:
	signoff run signoff/mbd_part.toml --only lock,design,bench --out build/signoff/bench_part
	signoff run signoff/mbd_top.toml --only lock,design,bench --out build/signoff/bench_top

# GENERATED SOURCES
hash:
	python3 scripts/gen_hash_pkg.py

hash-check:
	python3 scripts/gen_hash_pkg.py --check

# FLOW, ONE LEVEL AT A TIME
synth floorplan place cts route eco final gds check:
	$(FLOW) BLOCK=$(BLOCK) $@

# SCAN MAPS AND THE PROJECT'S OWN CHECKS
# Each reads the final databases; the top's map reads the partition's, so the partition comes first.
PART_DB ?= build/mbd_part/final/mbd_part.odb
TOP_DB ?= build/mbd_top/final/mbd_top.odb
OPENROAD_SCRIPT := openroad -no_init -no_splash -exit

scan-maps:
	SCAN_DB=$(PART_DB) $(OPENROAD_SCRIPT) scripts/scan_maps.tcl
	SCAN_DB=$(TOP_DB) $(OPENROAD_SCRIPT) scripts/scan_maps.tcl

check-chains:
	tclsh scripts/check_chains.tcl scan/mbd_part.chains.txt
	tclsh scripts/check_chains.tcl scan/mbd_top.chains.txt

scan-shift:
	bash scripts/scan_shift.sh mbd_part $(PART_DB)
	SHIFT_SIMULATOR=verilator bash scripts/scan_shift.sh mbd_top $(TOP_DB) $(PART_DB)

four-state:
	bash scripts/four_state.sh mbd_part rtl
	bash scripts/four_state.sh mbd_part $(PART_DB)
	bash scripts/four_state.sh mbd_top rtl
	bash scripts/four_state.sh mbd_top $(TOP_DB) $(PART_DB)

# Each own check must fail on its bad input.
own-faults:
	mkdir -p build/faults
	sed -f tests/faults/check_chains_fault.sed scan/mbd_top.chains.txt > build/faults/chains.txt
	! tclsh scripts/check_chains.tcl build/faults/chains.txt > build/faults/check_chains.log
	grep "^FAIL" build/faults/check_chains.log
	sed -f tests/faults/four_state_reset_cut.sed build/mbd_part/synth/mbd_part.v > build/faults/reset_cut.v
	! FOUR_STATE_BUILD=build/faults/four_state bash scripts/four_state.sh mbd_part build/faults/reset_cut.v > build/faults/four_state.log
	grep "FOUR STATE FAIL" build/faults/four_state.log
	SHIFT_DB=$(PART_DB) SHIFT_MAP=scan/mbd_part.chains.txt FAULT_DB=build/faults/skip_register.odb \
	  $(OPENROAD_SCRIPT) tests/faults/scan_shift_skip_register.tcl > build/faults/skip_register_build.log
	! SHIFT_BUILD=build/faults/scan_shift bash scripts/scan_shift.sh mbd_part build/faults/skip_register.odb > build/faults/scan_shift.log
	grep "^FAIL chain" build/faults/scan_shift.log
	bash tests/faults/ir_spread_power.sh
	CHECKS_OUT=build/faults bash scripts/signoff.sh faults

# SIGN-OFF OF BOTH LEVELS, PARTITION FIRST
# Both levels to GDS with their views, then the sign-off runs of each level and its shift variant, flat
# timing, the targets that signoff does not measure, and the scan and reset simulations.
signoff:
	$(FLOW) BLOCK=mbd_part gds
	$(FLOW) BLOCK=mbd_part ABSTRACT_STAGE=final abstract
	$(FLOW) BLOCK=mbd_top gds
	THREADS=$(THREADS) bash scripts/signoff.sh

own-checks:
	THREADS=$(THREADS) bash scripts/signoff.sh flat_timing targets simulation

# HAND-OFF VIEWS OF A LEVEL
handoff:
	$(FLOW) BLOCK=$(BLOCK) gds
	$(FLOW) BLOCK=$(BLOCK) ABSTRACT_STAGE=final abstract
	mkdir -p build/handoff/$(BLOCK)
	cp build/$(BLOCK)/final/$(BLOCK).gds build/$(BLOCK)/final/$(BLOCK).v build/$(BLOCK)/final/$(BLOCK).spef \
	  build/$(BLOCK)/final/$(BLOCK).sdc build/$(BLOCK)/final/$(BLOCK).def build/$(BLOCK)/abstract/$(BLOCK).lef \
	  build/$(BLOCK)/abstract/$(BLOCK)_slow.lib build/$(BLOCK)/abstract/$(BLOCK)_typical.lib \
	  build/$(BLOCK)/abstract/$(BLOCK)_fast.lib build/handoff/$(BLOCK)/

clean:
	rm -rf build/*
