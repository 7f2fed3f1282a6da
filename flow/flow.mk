FLOW_DIR := build/flow
FLOW_KEYS := $(FLOW_DIR)/keys
FLOW_LOGS := $(FLOW_DIR)/logs
ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/lce/base

PYTHON_EXE ?= python3

# threads
NUM_CORES ?= 8
LCE_CPUS ?= 0-7
PINNED := taskset -c $(LCE_CPUS)

# synthesis through ORFS
# the platform overwrites DONT_USE_CELLS, so the list is given on the command line; DFFHQx4 has no scan twin
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(PINNED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(ORFS_DONT_USE)"
LCE_RTL ?= $(sort $(wildcard rtl/*.v))
export LCE_RTL := $(abspath $(LCE_RTL))

# own OpenROAD stages
OPENROAD_RUN := $(PINNED) /usr/bin/time -f "elapsed %e s, peak %M kB" openroad -threads $(NUM_CORES) -no_init -no_splash -exit
FLOW_COMMON := flow/open.tcl flow/settings.tcl constraints/lce_func.sdc

# A stage reruns when the content of its inputs changes, not their dates. Each key file holds a hash of the
# inputs and is rewritten only when that hash changes, so make sees a new date exactly then.
define content_key
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad_stage
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; LCE_INPUT=$(2) LCE_OUTPUT=$(3) LCE_REPORTS=$(FLOW_DIR)/reports \
		$(OPENROAD_RUN) $(4) 2>&1 | tee $(FLOW_LOGS)/$(1).log
	@test -f $(3)
endef

# $(1) stage, $(2) input database, $(3) script, $(4) further inputs
define stage_rule
$(FLOW_KEYS)/$(1).key: $(2) FORCE
	$$(call content_key,$(2) $(3) $(4) $(FLOW_COMMON),$(NUM_CORES))

$(FLOW_DIR)/$(1).odb: $(FLOW_KEYS)/$(1).key
	$$(call openroad_stage,$(1),$(2),$$@,$(3))
endef

.PHONY: synth floorplan place flow-check flow-check-fails floorplan-fails FORCE
FORCE:

# the key names the sources relative to the checkout, so that a moved checkout keeps its netlist
$(FLOW_KEYS)/1_synth.key: FORCE
	$(call content_key,$(patsubst $(CURDIR)/%,%,$(LCE_RTL)) flow/config.mk constraints/lce_func.sdc,$(ORFS_DONT_USE) $(NUM_CORES))

$(FLOW_DIR)/1_synth.odb: $(FLOW_KEYS)/1_synth.key
	@mkdir -p $(FLOW_LOGS)
	$(ORFS) clean_synth
	set -o pipefail; $(ORFS) synth 2>&1 | tee $(FLOW_LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(FLOW_DIR)/1_synth.odb

# floorplan, grid and scan flops
$(eval $(call stage_rule,2_1_floorplan,$(FLOW_DIR)/1_synth.odb,flow/floorplan.tcl))
$(eval $(call stage_rule,2_2_pdn,$(FLOW_DIR)/2_1_floorplan.odb,flow/pdn.tcl))
$(eval $(call stage_rule,2_3_scan_swap,$(FLOW_DIR)/2_2_pdn.odb,flow/scan_swap.tcl))

floorplan: $(FLOW_DIR)/2_3_scan_swap.odb

# placement, chains and spares
$(eval $(call stage_rule,3_1_global_place,$(FLOW_DIR)/2_3_scan_swap.odb,flow/global_place.tcl))
$(eval $(call stage_rule,3_2_scan_stitch,$(FLOW_DIR)/3_1_global_place.odb,flow/scan_stitch.tcl,flow/scan_procs.tcl))
$(eval $(call stage_rule,3_3_spares,$(FLOW_DIR)/3_2_scan_stitch.odb,flow/spares.tcl,flow/scan_procs.tcl))
$(eval $(call stage_rule,3_4_detail_place,$(FLOW_DIR)/3_3_spares.odb,flow/detail_place.tcl))

# layout picture, drawn with KLayout from the placed cells
$(FLOW_DIR)/lce_placed.png: $(FLOW_DIR)/3_4_detail_place.odb flow/picture.tcl flow/picture.py
	LCE_INPUT=$< LCE_SHAPES=$(FLOW_DIR)/reports/placed_shapes.txt openroad -no_init -no_splash -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/placed_shapes.txt $@

place: $(FLOW_DIR)/3_4_detail_place.odb $(FLOW_DIR)/lce_placed.png

# floorplan and scan targets on the placed design
flow-check: $(FLOW_DIR)/3_4_detail_place.odb
	LCE_INPUT=$< openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# the same check must fail on each spoiled copy
FLOW_SPOILS := orientation pin keepout chain spare layers
flow-check-fails: $(FLOW_DIR)/3_4_detail_place.odb
	@for spoil in $(FLOW_SPOILS); do \
		if LCE_INPUT=$< LCE_SPOIL=$$spoil openroad -no_init -no_splash -exit flow/check_floorplan.tcl \
			> $(FLOW_LOGS)/flow_check_$$spoil.log 2>&1; then \
			echo "flow-check passed a design spoiled by $$spoil"; exit 1; \
		fi; \
		grep -q FAIL $(FLOW_LOGS)/flow_check_$$spoil.log \
			|| { echo "flow-check stopped on $$spoil without a verdict"; exit 1; }; \
		grep FAIL $(FLOW_LOGS)/flow_check_$$spoil.log | sed "s/^/$$spoil: /"; \
	done

# the floorplan must stop when a macro is missing from the netlist
floorplan-fails: $(FLOW_DIR)/1_synth.odb
	@mkdir -p $(FLOW_LOGS)
	@spoiled=$(FLOW_DIR)/floorplan_spoiled.odb; log=$(FLOW_LOGS)/floorplan_missing_macro.log; \
	echo 'read_db $$::env(LCE_INPUT); odb::dbInst_destroy [[ord::get_db_block] findInst u_desc_fifo.u_ram_hi.u_macro]; write_db $$::env(LCE_OUTPUT)' \
		> $(FLOW_DIR)/floorplan_spoil.tcl; \
	LCE_INPUT=$< LCE_OUTPUT=$$spoiled openroad -no_init -no_splash -exit $(FLOW_DIR)/floorplan_spoil.tcl > $$log 2>&1 || exit 1; \
	if LCE_INPUT=$$spoiled LCE_OUTPUT=$(FLOW_DIR)/floorplan_spoiled_out.odb LCE_REPORTS=$(FLOW_DIR)/reports \
		openroad -no_init -no_splash -exit flow/floorplan.tcl >> $$log 2>&1; then \
		echo "the floorplan accepted a netlist without u_desc_fifo.u_ram_hi"; exit 1; \
	fi; \
	grep -q "expected 2" $$log || { echo "the floorplan stopped on the missing macro without naming it"; tail -3 $$log; exit 1; }; \
	grep "expected 2" $$log
