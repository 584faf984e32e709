# Serin-MBD: the test command, the flow of each level and the sign-off runs.
BLOCK ?= mbd_part
THREADS ?= 8
FLOW := $(MAKE) -f flow/Makefile THREADS=$(THREADS)

.PHONY: test bench hash hash-check synth floorplan place cts route final check signoff clean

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
synth floorplan place cts route final check:
	$(FLOW) BLOCK=$(BLOCK) $@

# SIGN-OFF OF BOTH LEVELS, PARTITION FIRST
signoff:
	$(FLOW) BLOCK=mbd_part final
	signoff run signoff/mbd_part.toml -j $(THREADS)
	$(FLOW) BLOCK=mbd_top final
	signoff run signoff/mbd_top.toml -j $(THREADS)

clean:
	rm -rf build/*
