A1_DIR := build/a1
A1_PATCHES := eco/a1/rtl.patch $(wildcard eco/a1/tb.patch)
A1_SOURCES = $(sort $(wildcard rtl/*) $(shell find tb -type f)) design.json eco/a1/design.py \
	$(A1_PATCHES) $(wildcard eco/a1/tests.txt)

.PHONY: a1-rtl a1-lint a1-synth a1-design-fails

# rtl and bench copies with the A1 patches
$(A1_DIR)/keys/rtl.key: FORCE
	$(call content_key,$(A1_SOURCES),$(A1_PATCHES))

$(A1_DIR)/design.json: $(A1_DIR)/keys/rtl.key
	rm -rf $@ $(A1_DIR)/rtl $(A1_DIR)/tb
	mkdir -p $(A1_DIR)
	cp -r rtl tb $(A1_DIR)/
	for patch in $(A1_PATCHES); do \
		patch -p1 -d $(A1_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON_EXE) eco/a1/design.py --copy $(A1_DIR) --out $@

a1-rtl: $(A1_DIR)/design.json

# the waivers in lce.vlt name rtl/ paths, so lint runs inside the copy
a1-lint: $(A1_DIR)/design.json
	cd $(A1_DIR) && verilator --lint-only -Wall --top-module lce rtl/lce.vlt \
		$$(ls rtl/*.v | LC_ALL=C sort) tb/models/*.v \
		$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# A1 netlist from the A0 synthesis rules, in a flow folder of its own
a1-synth: $(A1_DIR)/design.json
	$(MAKE) --no-print-directory -f Makefile FLOW_DIR=$(A1_DIR)/flow \
		LCE_RTL="$$(ls $(CURDIR)/$(A1_DIR)/rtl/*.v | LC_ALL=C sort | tr '\n' ' ')" \
		$(A1_DIR)/flow/1_synth.odb
	cmp -s $(A1_DIR)/flow/1_synth.v $(A1_DIR)/1_synth.v || cp $(A1_DIR)/flow/1_synth.v $(A1_DIR)/1_synth.v

# A1 netlist for the equivalence check: the synthesized A0 netlist with the A1 change added as new cells, by
# the same query as the layout's rewire. A synthesis of the A1 RTL (a1-synth) maps the CRC logic differently
# from A0, and the equivalence of those XOR trees to the layout's stays undecided.
A1_NETLIST := $(A1_DIR)/1_patched.v
$(A1_DIR)/keys/netlist.key: FORCE
	@test -f $(FLOW_DIR)/1_synth.odb || { echo "$(FLOW_DIR)/1_synth.odb does not exist"; exit 1; }
	$(call content_key,$(FLOW_DIR)/1_synth.odb flow/a1_rewire.tcl flow/scan_procs.tcl,$(NUM_CORES))

$(A1_NETLIST): $(A1_DIR)/keys/netlist.key
	@mkdir -p $(A1_DIR)/logs
	set -o pipefail; LCE_INPUT=$(FLOW_DIR)/1_synth.odb LCE_NETLIST=$@ LCE_REPORTS=$(A1_DIR)/netlist_reports \
		$(OPENROAD_RUN) flow/a1_rewire.tcl 2>&1 | tee $(A1_DIR)/logs/netlist.log
	@test -f $@

.PHONY: a1-netlist
a1-netlist: $(A1_NETLIST)

# design.py must refuse a copy with a file missing
a1-design-fails: $(A1_DIR)/design.json
	rm -rf $(A1_DIR)/spoiled
	mkdir -p $(A1_DIR)/spoiled
	cp -r $(A1_DIR)/rtl $(A1_DIR)/tb $(A1_DIR)/spoiled/
	rm $(A1_DIR)/spoiled/rtl/lce_wr_arb.v
	if $(PYTHON_EXE) eco/a1/design.py --copy $(A1_DIR)/spoiled --out $(A1_DIR)/spoiled/design.json; then \
		echo "design.py accepted a copy without lce_wr_arb.v"; exit 1; \
	fi
	@echo "design.py refused the spoiled copy as required"

# A1 layout: the routed A0 database, rewired in spare cells and routed on the changed nets alone
A1_FLOW := $(A1_DIR)/flow
A1_REPORTS := $(A1_FLOW)/reports
A1_START ?= $(FLOW_DIR)/6_final.odb
A1_NETS := $(A1_REPORTS)/a1_nets.txt
A1_SPARES := $(A1_REPORTS)/a1_spares.txt

.PHONY: a1-layout a1-spare-check a1-spare-check-fails

# $(1) stage, $(2) input database, $(3) script, $(4) further inputs, $(5) further settings
define a1_stage_rule
$(A1_FLOW)/keys/$(1).key: $(2) FORCE
	$$(call content_key,$(2) $(3) $(4),$(NUM_CORES))

$(A1_FLOW)/$(1).odb: $(A1_FLOW)/keys/$(1).key
	@mkdir -p $(A1_FLOW)/logs
	set -o pipefail; LCE_INPUT=$(2) LCE_OUTPUT=$$@ LCE_REPORTS=$(A1_REPORTS) $(5) \
		$(OPENROAD_RUN) $(3) 2>&1 | tee $(A1_FLOW)/logs/$(1).log
	@test -f $$@
endef

# The A0 database is no prerequisite, so that the respin never starts a rebuild of the A0 stages.
# Spare gates with an input pin that cannot rise from M2 in the start route are not taken.
A1_START_DEF = $(basename $(A1_START)).def
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
A1_ACCESS_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
$(A1_FLOW)/keys/6_1_rewire.key: FORCE
	@test -f $(A1_START) || { echo "$(A1_START) does not exist"; exit 1; }
	@test -f $(A1_START_DEF) || { echo "$(A1_START_DEF) does not exist"; exit 1; }
	$(call content_key,$(A1_START) $(A1_START_DEF) flow/a1_rewire.tcl flow/scan_procs.tcl flow/a1_spare_access.py \
		flow/route_def_wires.py,$(NUM_CORES))

$(A1_FLOW)/6_1_rewire.odb: $(A1_FLOW)/keys/6_1_rewire.key
	@mkdir -p $(A1_FLOW)/logs $(A1_REPORTS)
	$(PYTHON_EXE) flow/a1_spare_access.py $(A1_START_DEF) $(A1_REPORTS)/a1_spare_access.txt $(A1_ACCESS_LEFS)
	set -o pipefail; LCE_INPUT=$(A1_START) LCE_OUTPUT=$@ LCE_REPORTS=$(A1_REPORTS) \
		LCE_SPARE_BLOCKED=$(A1_REPORTS)/a1_spare_access.txt \
		$(OPENROAD_RUN) flow/a1_rewire.tcl 2>&1 | tee $(A1_FLOW)/logs/6_1_rewire.log
	@test -f $@

# the changed nets are routed alone, in rounds, by the route-repair stage of the flow
$(eval $(call a1_stage_rule,6_2_route,$(A1_FLOW)/6_1_rewire.odb,flow/route_repair.tcl,\
	flow/route_nets.tcl flow/route_scratch.tcl flow/route_def_wires.py flow/route_procs.tcl flow/cut_rules.tcl,LCE_NETS=$(A1_NETS)))
$(eval $(call a1_stage_rule,6_final,$(A1_FLOW)/6_2_route.odb,flow/final.tcl,$(ROUTE_COMMON)))

$(A1_FLOW)/6_final.def $(A1_FLOW)/6_final.gds: $(A1_FLOW)/6_final.odb
	@test -f $@

a1-layout: $(A1_FLOW)/6_final.odb $(A1_FLOW)/6_final.def $(A1_FLOW)/6_final.gds

# spare counts, cells and the layers through M1 against A0
A1_SPARE_CHECK = $(PYTHON_EXE) eco/a1/spare_check.py --start-def $(FLOW_DIR)/6_final.def \
	--start-gds $(FLOW_DIR)/6_final.gds --spares $(A1_SPARES)

a1-spare-check: $(A1_FLOW)/6_final.def $(A1_FLOW)/6_final.gds
	@test -f $(FLOW_DIR)/6_final.gds || { echo "$(FLOW_DIR)/6_final.gds does not exist"; exit 1; }
	$(A1_SPARE_CHECK) --def $(A1_FLOW)/6_final.def --gds $(A1_FLOW)/6_final.gds

# the same check must fail on a layout with one cell moved, on one with an M1 shape added, and on a
# limit that the changes reach
A1_SPOILED := $(A1_FLOW)/spoiled
a1-spare-check-fails: $(A1_FLOW)/6_final.def $(A1_FLOW)/6_final.gds
	@mkdir -p $(A1_SPOILED)
	$(PYTHON_EXE) eco/a1/spoil.py move_cell $(A1_FLOW)/6_final.def $(A1_SPOILED)/moved.def
	$(PYTHON_EXE) eco/a1/spoil.py change_m1 $(A1_FLOW)/6_final.gds $(A1_SPOILED)/m1.gds
	@for spoil in moved m1 limit; do \
		case $$spoil in \
			moved) files="--def $(A1_SPOILED)/moved.def --gds $(A1_FLOW)/6_final.gds"; reason="cells moved" ;; \
			m1) files="--def $(A1_FLOW)/6_final.def --gds $(A1_SPOILED)/m1.gds"; reason="layer 19/0 differs" ;; \
			limit) files="--def $(A1_FLOW)/6_final.def --gds $(A1_FLOW)/6_final.gds --limit 8"; reason="the limit is below 8" ;; \
		esac; \
		if $(A1_SPARE_CHECK) $$files > $(A1_SPOILED)/$$spoil.log 2>&1; then \
			echo "a1-spare-check passed the $$spoil spoil"; exit 1; \
		fi; \
		grep "^FAIL" $(A1_SPOILED)/$$spoil.log | grep -q "$$reason" \
			|| { echo "a1-spare-check stopped on the $$spoil spoil without naming it"; tail -3 $(A1_SPOILED)/$$spoil.log; exit 1; }; \
		grep "^FAIL" $(A1_SPOILED)/$$spoil.log | grep "$$reason" | sed "s/^/$$spoil: /"; \
	done
