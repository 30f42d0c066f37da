# Hand-off views of both levels

# Runs that made the databases, for the manifests
RUN ?= unrecorded
LANE_RUN ?= $(RUN)
TOP_RUN ?= $(RUN)
VIEWS_JOBS ?= 3

# Take the constraints from a commit, where they have changed since sign-off (CONSTRAINTS_REV=commit)
CONSTRAINTS_REV ?=

# Take the databases and views in build/ as they stand (VIEWS_FROM_BUILD=1)
# By default make first brings the flow's views and the top's GDS up to date, which reruns every stage whose stamp has
# changed since its database was made.
VIEWS_FROM_BUILD ?= 0
ifeq ($(VIEWS_FROM_BUILD),1)
VIEW_INPUTS :=
else
VIEW_INPUTS := lane-views top-views $(TOP)/6_final.gds
endif

VIEWS_ENV = CONSTRAINTS_REV=$(CONSTRAINTS_REV) VIEWS_JOBS=$(VIEWS_JOBS) PYTHON_EXE=$(PYTHON_EXE) OPENROAD=$(OPENROAD)

# Copy and write each level's views into build/views, then check the top's at SS and FF
# The integration check's self-test runs last.
.PHONY: views views-selftest
views: $(VIEW_INPUTS)
	@rm -rf build/views
	$(VIEWS_ENV) flow/handoff_views.sh mti_lane $(LANE_RUN) $(LANE) $(LANE)/views/mti_lane.gds
	$(VIEWS_ENV) flow/handoff_views.sh mti_top $(TOP_RUN) $(TOP) $(TOP)/6_final.gds
	@status=0; for corner in SS FF; do \
		log=build/views/logs/integration_$$corner.log; \
		echo "Integration check at $$corner, log $$log"; \
		CORNER=$$corner $(OPENROAD) -no_init -exit scripts/integration_check.tcl > $$log 2>&1 || status=1; \
		grep -E '^integration_check: (ok|FAIL|PASS)' $$log; \
	done; exit $$status
	scripts/integration_check_selftest.sh

# Show that the integration check fails on a LEF without one pin
views-selftest:
	scripts/integration_check_selftest.sh
