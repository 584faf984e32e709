# Serin-MBD: the test command, the flow of each level and the sign-off runs.
BLOCK ?= mbd_part
THREADS ?= 14
# Sign-off runs its tools side by side, each with memory of its own.
SIGNOFF_JOBS ?= 8
# make signoff SIGNOFF_RECORD=1 writes both levels' figures to runs/signoff.csv.
SIGNOFF_RECORD ?= 0
FLOW := $(MAKE) -f flow/Makefile THREADS=$(THREADS)

.PHONY: test bench hash hash-check synth floorplan place cts route eco final gds check signoff clean \
  scan-maps check-chains scan-shift four-state own-checks own-faults views release

# CONTINUOUS INTEGRATION
test:
	bash scripts/ci.sh

bench:
	python3 scripts/macro_power_libs.py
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

# Each own check must fail on its bad input. The constraint checks read the views of make views.
own-faults:
	mkdir -p build/faults
	sed -f tests/cases/check_chains_fault.sed scan/mbd_top.chains.txt > build/faults/chains.txt
	! tclsh scripts/check_chains.tcl build/faults/chains.txt > build/faults/check_chains.log
	grep "^FAIL" build/faults/check_chains.log
	sed -f tests/cases/four_state_reset_cut.sed build/mbd_part/synth/mbd_part.v > build/faults/reset_cut.v
	! FOUR_STATE_BUILD=build/faults/four_state bash scripts/four_state.sh mbd_part build/faults/reset_cut.v > build/faults/four_state.log
	grep "FOUR STATE FAIL" build/faults/four_state.log
	SHIFT_DB=$(PART_DB) SHIFT_MAP=scan/mbd_part.chains.txt FAULT_DB=build/faults/skip_register.odb \
	  $(OPENROAD_SCRIPT) tests/cases/scan_shift_skip_register.tcl > build/faults/skip_register_build.log
	! SHIFT_BUILD=build/faults/scan_shift bash scripts/scan_shift.sh mbd_part build/faults/skip_register.odb > build/faults/scan_shift.log
	grep "^FAIL chain" build/faults/scan_shift.log
	bash tests/cases/scan_control_fault.sh
	bash tests/cases/saturation_fault.sh
	bash tests/cases/check_liberty_cts_view.sh
	sed -f tests/cases/check_sdc_reference.sed build/views/mbd_part/mbd_part_func.sdc > build/faults/reference.sdc
	! SDC_CORNER=SS SDC_DESIGN=mbd_part SDC_FILE=build/faults/reference.sdc SDC_VIEWS= \
	  SDC_NETLIST=build/views/mbd_part/mbd_part.v sta -no_init -no_splash -exit scripts/check_sdc.tcl > build/faults/check_sdc.log
	grep "^FAIL check_sdc: reference.sdc" build/faults/check_sdc.log
	sed -f tests/cases/scan_window_edge.sed build/views/mbd_top/mbd_top_shift.sdc > build/faults/scan_window_edge.sdc
	! SDC_CORNER=SS SDC_DESIGN=mbd_top SDC_FILE=build/faults/scan_window_edge.sdc \
	  SDC_VIEWS=build/views/mbd_part/mbd_part_shift_SS.lib SDC_NETLIST=build/views/mbd_top/mbd_top.v \
	  SDC_SPEF=build/views/mbd_top/mbd_top_SS.spef sta -no_init -no_splash -exit scripts/check_sdc.tcl > build/faults/scan_window_edge.log
	grep "^FAIL check_sdc: scan_window_edge.sdc SS hold: scan_in" build/faults/scan_window_edge.log
	CHECKS_OUT=build/faults bash scripts/signoff.sh faults

# SIGN-OFF OF BOTH LEVELS, PARTITION FIRST
# Both levels to GDS with their views, then the sign-off runs of each level and its shift variant, flat
# timing, the targets that signoff does not measure, and the scan and reset simulations.
signoff:
	$(FLOW) BLOCK=mbd_part gds
	$(FLOW) BLOCK=mbd_part ABSTRACT_STAGE=final abstract
	$(FLOW) BLOCK=mbd_top gds
	THREADS=$(SIGNOFF_JOBS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) bash scripts/signoff.sh

own-checks:
	THREADS=$(SIGNOFF_JOBS) bash scripts/signoff.sh flat_timing targets simulation

# HAND-OFF VIEWS OF BOTH LEVELS
# From the final databases as they stand, into build/views/<block>: GDS, LEF, Liberty by mode and corner,
# netlist, SPEF by corner, SDC by mode, chain and phase maps, IR maps and data, and the partition's
# Liberty checked against its routed netlist. make signoff builds every input first.
views:
	THREADS=$(THREADS) bash scripts/views.sh

# RELEASE BARS OF BOTH LEVELS
# After make signoff and make views, on the same checkout. Each level's run has a folder of its own, so
# that the top's levels check still reads the partition's make signoff report. The partition runs
# first, alone and on two jobs as in make signoff, since the equivalence proof of its mutant 16 has a
# fixed CPU limit of 20 s: beside the top's run it ended undecided in run release_1_1. This order has
# not yet been run to its end.
release:
	python3 scripts/macro_power_libs.py
	mkdir -p build/signoff
	-signoff run signoff/mbd_part.toml --release --out build/signoff/release_mbd_part -j 2 > build/signoff/release_mbd_part.log 2>&1
	-signoff run signoff/mbd_top.toml --release --out build/signoff/release_mbd_top -j $(SIGNOFF_JOBS) > build/signoff/release_mbd_top.log 2>&1
	tail -1 build/signoff/release_mbd_part.log build/signoff/release_mbd_top.log
	tail -1 build/signoff/release_mbd_part.log | grep -q "^SIGNOFF PASS"
	tail -1 build/signoff/release_mbd_top.log | grep -q "^SIGNOFF PASS"

clean:
	rm -rf build/*
