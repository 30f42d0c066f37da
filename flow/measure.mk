# Top-side measurements of one run

# Run and build folders measured
# MEASURE_RUN names the run in every report. MEASURE_SPEF_DIR, where set, names a sign-off parasitics folder whose
# SS.spef and FF.spef are read in place of the final stage's 6_final.spef.
MEASURE_RUN ?=
MEASURE_LANE_RUN ?= $(MEASURE_RUN)
MEASURE_TOP_DIR ?= $(TOP)
MEASURE_LANE_DIR ?= $(LANE)
MEASURE_SPEF_DIR ?=
MEASURE_OUT ?= build/measure/$(MEASURE_RUN)
MEASURE_THREADS ?= 3
MEASURE_MODES ?= func shift

# Stop a measurement that has no run to name
measure_need_run = $(if $(MEASURE_RUN),,$(error set MEASURE_RUN to the run that made $(MEASURE_TOP_DIR)))

# The targets read the databases and logs as they stand and rebuild nothing.
.PHONY: measure measure-loads measure-gap measure-sram-slack measure-eco-counts

# Top-side loads on the tile's outputs before and after the ECO stage
measure-loads:
	$(measure_need_run)
	@mkdir -p $(MEASURE_OUT)
	BEFORE_DIR=$(MEASURE_TOP_DIR) BEFORE_RUN=$(MEASURE_RUN) AFTER_DIR=$(MEASURE_TOP_DIR) AFTER_RUN=$(MEASURE_RUN) \
		$(if $(MEASURE_SPEF_DIR),AFTER_SPEF=$(MEASURE_SPEF_DIR)/SS.spef) \
		LOADS_TILE_LIB=$(MEASURE_LANE_DIR)/views/mti_lane_ss.lib LOADS_WORK=$(MEASURE_OUT)/tile_port_loads \
		LOADS_REPORT=$(MEASURE_OUT)/tile_port_loads.txt LOADS_THREADS=$(MEASURE_THREADS) \
		$(OPENROAD) -no_init -exit scripts/tile_port_loads.tcl

# View-to-flat gap at every tile pin, one sta session a corner, mode and tile model
# Every session runs, and the target fails after them if one failed.
measure-gap:
	$(measure_need_run)
	@mkdir -p $(MEASURE_OUT)/view_flat_gap/logs
	@status=0; for mode in $(MEASURE_MODES); do for corner in FF SS; do for view in 1 0; do \
		log=$(MEASURE_OUT)/view_flat_gap/logs/$${corner}_$${mode}_$$view.log; \
		echo "View-to-flat gap at $$corner in $$mode, VIEW=$$view, log $$log"; \
		CORNER=$$corner MODE=$$mode VIEW=$$view GAP_THREADS=$(MEASURE_THREADS) GAP_OUT=$(MEASURE_OUT)/view_flat_gap \
			GAP_TOP_DIR=$(MEASURE_TOP_DIR) GAP_LANE_DIR=$(MEASURE_LANE_DIR) \
			$(STA) -no_init -exit scripts/view_flat_gap.tcl > $$log 2>&1 || status=1; \
		grep -E '^view_flat_gap: (FAIL|wrote)' $$log; \
	done; done; done; \
	$(PYTHON_EXE) scripts/view_flat_gap.py --dumps $(MEASURE_OUT)/view_flat_gap --out $(MEASURE_OUT)/view_flat_gap.txt \
		--modes $(MEASURE_MODES) --top-run $(MEASURE_RUN) --lane-run $(MEASURE_LANE_RUN) || status=1; \
	exit $$status

# SRAM clock lead and slacks
measure-sram-slack:
	$(measure_need_run)
	@mkdir -p $(MEASURE_OUT)
	SRAM_SLACK_TOP_DIR=$(MEASURE_TOP_DIR) SRAM_SLACK_LANE_DIR=$(MEASURE_LANE_DIR) SRAM_SLACK_RUN=$(MEASURE_RUN) \
		SRAM_SLACK_LANE_RUN=$(MEASURE_LANE_RUN) $(if $(MEASURE_SPEF_DIR),SRAM_SLACK_SPEF_DIR=$(MEASURE_SPEF_DIR)) \
		SRAM_SLACK_WORK=$(MEASURE_OUT)/sram_clock_slack SRAM_SLACK_REPORT=$(MEASURE_OUT)/sram_clock_slack.txt \
		SRAM_SLACK_THREADS=$(MEASURE_THREADS) $(STA) -no_init -exit scripts/sram_clock_slack.tcl

# ECO and hold cells as the top's logs state them
# The ECO stage counts its slew buffers beside their drivers, which are tile pins, SRAM pins and weak cells alike;
# measure-loads counts those at tile pins. The tree's hold cells are the sum of its hold repair passes (RSZ-0032),
# and its padding rounds are counted apart. A log or a line that is missing fails the target.
measure-eco-counts:
	$(measure_need_run)
	@mkdir -p $(MEASURE_OUT)
	@report=$(MEASURE_OUT)/eco_counts.txt; eco=$(MEASURE_TOP_DIR)/logs/5_3_eco.log; \
	cts=$(MEASURE_TOP_DIR)/logs/4_cts.log; \
	fail() { echo "eco_counts: FAIL $$1"; rm -f $$report; exit 1; }; \
	for log in $$eco $$cts; do [ -f $$log ] || fail "missing log $$log"; done; \
	{ \
	echo "eco_counts: run $(MEASURE_RUN), logs $$cts and $$eco"; \
	if grep -qE '^ECO: (nothing to do|the block sets no ECO target)' $$eco; then \
		echo "eco_counts: ECO slew buffers 0, the stage had nothing to buffer and padded no hold endpoint"; \
	else \
		buffers=$$(sed -nE 's/^ECO: ([0-9]+) buffers inserted, ([0-9]+) beside their drivers and ([0-9]+) halfway.*/\1 \2 \3/p' \
			$$eco); \
		[ $$(echo "$$buffers" | wc -w) -eq 3 ] || fail "no single line of ECO buffers in $$eco"; \
		set -- $$buffers; \
		echo "eco_counts: ECO slew buffers $$1, $$2 beside their drivers and $$3 halfway along resistive wires"; \
		delays=$$(sed -nE 's/^ECO: ([0-9]+) delay cells in front of ([0-9]+) pins$$/\1 \2/p' $$eco); \
		[ $$(echo "$$delays" | wc -w) -eq 2 ] || fail "no single line of ECO delay cells in $$eco"; \
		set -- $$delays; \
		echo "eco_counts: ECO hold delay cells $$1, in front of $$2 pins"; \
	fi; \
	passes=$$(sed -nE 's/^\[INFO RSZ-0032\] Inserted ([0-9]+) hold buffers\.$$/\1/p' $$cts); \
	if [ -z "$$passes" ]; then \
		grep -q 'RSZ-0033' $$cts || fail "no hold repair line (RSZ-0032 or RSZ-0033) in $$cts"; \
		passes=0; \
	fi; \
	echo "eco_counts: hold cells at the tree $$(( $$(echo $$passes | tr ' ' '+') )), from the repair passes" $$passes; \
	padding=$$(sed -nE 's/^Hold padding: ([0-9]+) delay cells.*/\1/p' $$cts); \
	[ -n "$$padding" ] || fail "no hold padding line in $$cts"; \
	echo "eco_counts: hold padding cells at the tree $$(( $$(echo $$padding | tr ' ' '+') )), from the rounds" $$padding; \
	} | tee $$report; [ $${PIPESTATUS[0]} -eq 0 ] || { rm -f $$report; exit 1; }; echo "eco_counts: wrote $$report"

# Every measurement of the run
# Each runs, and the target fails after them if one failed.
measure:
	$(measure_need_run)
	@failed=""; \
	$(MAKE) measure-eco-counts || failed="$$failed measure-eco-counts"; \
	$(MAKE) measure-loads || failed="$$failed measure-loads"; \
	$(MAKE) measure-sram-slack || failed="$$failed measure-sram-slack"; \
	$(MAKE) measure-gap || failed="$$failed measure-gap"; \
	if [ -n "$$failed" ]; then echo "measure: FAIL ($$failed )"; exit 1; fi; \
	echo "measure: PASS, reports in $(MEASURE_OUT)"
