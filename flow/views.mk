# hand-off views of a finished database
FLOW_DIR ?= build/flow
VIEW_DB ?= $(FLOW_DIR)/6_final.odb
VIEW_GDS ?= $(basename $(VIEW_DB)).gds
VIEW_NAME ?= lce
VIEW_DIR := build/views/$(VIEW_NAME)
VIEW_SPOILS := missing empty source clock port corner

LCE_CPUS ?= 0-7
VIEW_CPUS ?= $(LCE_CPUS)
VIEW_THREADS ?= 2
VIEW_RUN := taskset -c $(VIEW_CPUS) /usr/bin/time -f "elapsed %e s, peak %M kB" \
	openroad -threads $(VIEW_THREADS) -no_init -no_splash -exit

# $(1) log, $(2) script, $(3) settings
define view_session
	@echo "$(1): $(2) $(3)"
	@LCE_INPUT=$(VIEW_DB) LCE_VIEWS=$(VIEW_DIR) LCE_NAME=$(VIEW_NAME) $(3) \
		$(VIEW_RUN) $(2) > $(VIEW_DIR)/logs/$(1).log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/logs/$(1).log; exit 1; }
	@tail -1 $(VIEW_DIR)/logs/$(1).log
endef

.PHONY: views views-check views-check-fails a1-views

# The database is tested, not made a prerequisite, so that the views never start a rebuild of the flow.
views:
	@test -n "$(VIEW_NAME)" || { echo "VIEW_NAME is empty"; exit 1; }
	@test -f $(VIEW_DB) || { echo "$(VIEW_DB) does not exist"; exit 1; }
	@test -f $(VIEW_GDS) || { echo "$(VIEW_GDS) does not exist"; exit 1; }
	rm -rf $(VIEW_DIR) $(VIEW_DIR).spoil
	mkdir -p $(addprefix $(VIEW_DIR)/,gds lef lib logs sdc spef verilog)
	cp $(VIEW_GDS) $(VIEW_DIR)/gds/$(VIEW_NAME).gds

	$(call view_session,layout,flow/views.tcl)

	$(call view_session,sdc_func,flow/views_sdc.tcl,LCE_MODE=func)
	$(call view_session,sdc_capture,flow/views_sdc.tcl,LCE_MODE=capture)
	$(call view_session,sdc_shift,flow/views_sdc.tcl,LCE_MODE=shift)

	$(call view_session,model_ss,flow/views_model.tcl,LCE_PROCESS=SS)
	$(call view_session,model_tt,flow/views_model.tcl,LCE_PROCESS=TT)
	$(call view_session,model_ff,flow/views_model.tcl,LCE_PROCESS=FF)

	@cd $(VIEW_DIR) && { \
		echo "views of $(abspath $(VIEW_DB))"; echo; \
		printf "%12s  %s\n" bytes file; \
		find . -path ./logs -prune -o -type f ! -name listing.txt -printf "%12s  %P\n" | sort -k2; echo; \
		for log in logs/*.log; do printf "%-12s  %s\n" $$(basename $$log .log) "$$(grep '^elapsed' $$log)"; done; \
	} > listing.txt
	@cat $(VIEW_DIR)/listing.txt
	VIEW_CPUS=$(VIEW_CPUS) bash flow/views_check.sh $(VIEW_DIR) $(VIEW_NAME)

views-check:
	VIEW_CPUS=$(VIEW_CPUS) bash flow/views_check.sh $(VIEW_DIR) $(VIEW_NAME)

# the same check must fail on each spoiled copy
views-check-fails:
	@for spoil in $(VIEW_SPOILS); do \
		log=$(VIEW_DIR)/logs/spoil_$$spoil.log; \
		if LCE_SPOIL=$$spoil VIEW_CPUS=$(VIEW_CPUS) bash flow/views_check.sh $(VIEW_DIR) $(VIEW_NAME) > $$log 2>&1; then \
			echo "views-check passed views spoiled by $$spoil"; exit 1; \
		fi; \
		grep -q FAIL $$log || { echo "views-check stopped on $$spoil without a verdict"; exit 1; }; \
		grep FAIL $$log | sed "s/^/$$spoil: /"; \
	done
	rm -rf $(VIEW_DIR).spoil

# views of the A1 database, with the same scripts and checks
a1-views:
	$(MAKE) --no-print-directory views VIEW_DB=build/a1/flow/6_final.odb VIEW_NAME=lce_a1

# figures of the integration notes, measured on a level's database with the parasitics of its last
# sign-off run: the pin table, and the clock latency over every clock pin at each corner
INTEGRATION_DIR := build/integration/$(VIEW_NAME)
INTEGRATION_SPEF := build/signoff/$(VIEW_NAME)/parasitics
.PHONY: integration-figures
integration-figures:
	@test -f $(VIEW_DB) || { echo "$(VIEW_DB) does not exist"; exit 1; }
	rm -rf $(INTEGRATION_DIR); mkdir -p $(INTEGRATION_DIR)
	set -o pipefail; LCE_INPUT=$(VIEW_DB) taskset -c $(VIEW_CPUS) openroad -no_init -no_splash -exit flow/pin_table.tcl \
		2>&1 | tee $(INTEGRATION_DIR)/pins.txt
	@for process in SS TT FF; do \
		test -f $(INTEGRATION_SPEF)/$$process.spef || { echo "$(INTEGRATION_SPEF)/$$process.spef does not exist"; exit 1; }; \
		LCE_INPUT=$(VIEW_DB) LCE_PROCESS=$$process LCE_SPEF=$(INTEGRATION_SPEF)/$$process.spef \
			taskset -c $(VIEW_CPUS) openroad -threads $(VIEW_THREADS) -no_init -no_splash -exit flow/clock_spans.tcl \
			> $(INTEGRATION_DIR)/clocks_$$process.log 2>&1 || { tail -20 $(INTEGRATION_DIR)/clocks_$$process.log; exit 1; }; \
		grep -A3 '^corner' $(INTEGRATION_DIR)/clocks_$$process.log | tee $(INTEGRATION_DIR)/clocks_$$process.txt; \
	done

.PHONY: a1-integration-figures
a1-integration-figures:
	$(MAKE) --no-print-directory integration-figures VIEW_DB=build/a1/flow/6_final.odb VIEW_NAME=lce_a1
