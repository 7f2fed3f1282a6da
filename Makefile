# Enkhuizen-LCE build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := place

SIGNOFF_CONFIG := signoff/lce.toml

include flow/flow.mk
include flow/route.mk
include flow/layout_check.mk
include flow/checks.mk
include flow/views.mk
include eco/a1.mk

.PHONY: lint bench model ci early signoff power-sources clean

# rtl lint
lint:
	verilator --lint-only -Wall --top-module lce rtl/lce.vlt \
		$(sort $(wildcard rtl/*.v)) tb/models/*.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# function checks of the rtl and bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# protocol and pipeline models, outside ci
model:
	command -v rumur >/dev/null || apt-get install -y -qq rumur
	$(MAKE) -C model

# constraints and taps of the placed design
early: $(FLOW_DIR)/3_4_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# continuous integration
# A1 gets every check that needs no layout: its function, its netlist's size and its constraints on that netlist.
# The rest of A1 starts from the routed A0 database, which only make signoff builds.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) place
	signoff run $(SIGNOFF_CONFIG) --only size --out build/signoff/size
	$(MAKE) early
	$(MAKE) flow-check
	$(MAKE) flow-check-fails
	$(MAKE) floorplan-fails
	$(MAKE) a1-rtl a1-netlist
	signoff run signoff/lce_a1.toml --only lock,design,bench,coverage,mutants,size --out build/signoff/a1_function
	signoff run signoff/lce_a1.toml --early $(A1_NETLIST)

# whole sign-off from a clean checkout: every stage of A0 and of the A1 respin to GDS, then the command on
# both levels, the project's own checks, the views of both levels and the protocol models.
# The A1 respin (on LCE_CPUS) is built while the command and the own checks judge A0. Every check runs even
# when one before it fails, and the target fails if any did.
# --record writes runs/signoff.csv from this run. The release verdict is a run of its own (make release),
# since the command compares a release with the record and does not record it.
OWN_CHECKS := flow-check flow-check-fails floorplan-fails layout-check layout-check-fails scan-sim scan-sim-fails \
	reset-sim reset-sim-fails views views-check views-check-fails model
A1_CHECKS := a1-spare-check a1-spare-check-fails a1-views
SIGNOFF_JOBS ?= $(NUM_CORES)
signoff: final
	@failed=""; mkdir -p build/signoff; \
	{ $(MAKE) --no-print-directory a1-rtl a1-netlist a1-layout > build/signoff/a1_build.log 2>&1; \
		echo $$? > build/signoff/a1_build.rc; } & \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) --record || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait; tail -5 build/signoff/a1_build.log; \
	if [ "$$(cat build/signoff/a1_build.rc)" = 0 ]; then \
		signoff run signoff/lce_a1.toml -D start=$(FLOW_DIR)/6_final.odb -j $(SIGNOFF_JOBS) --record \
			|| failed="$$failed signoff-a1"; \
		for check in $(A1_CHECKS); do \
			$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
		done; \
	else \
		failed="$$failed a1-build"; \
	fi; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# release verdict of both levels on the databases of the last make signoff, whose record it compares
.PHONY: release
release:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(SIGNOFF_JOBS) --release --out build/signoff/release_lce \
		|| failed="$$failed lce"; \
	signoff run signoff/lce_a1.toml -D start=$(FLOW_DIR)/6_final.odb -j $(SIGNOFF_JOBS) --release --out build/signoff/release_lce_a1 \
		|| failed="$$failed lce_a1"; \
	if [ -n "$$failed" ]; then echo "release failed:$$failed"; exit 1; fi

# supply feed points for the IR drop analysis, from the power grid
power-sources: $(FLOW_DIR)/2_2_pdn.odb
	LCE_INPUT=$< LCE_OUTPUT=signoff/lce.power.toml openroad -no_init -no_splash -exit flow/power_sources.tcl

clean:
	rm -rf build/flow build/signoff
