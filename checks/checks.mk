# ---------------------------------------------------------------
# checks.mk   the project's own checks beside signoff
# ---------------------------------------------------------------

BUILD   ?= build
THREADS ?= 4

CHECKS_FLOW    := $(BUILD)/flow
CHECKS_WORK    := $(BUILD)/checks
CHECKS_ENV     := FLOW_BUILD=$(CHECKS_FLOW) THREADS=$(THREADS) TMPDIR=/tmp
CHECKS_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: checks scan-shift reset-xcheck clock-tree power-ratios power-floor ir-map tm2-spacing utilization p1-latency

# Every check runs on the files that the flow and signoff leave behind,
# and a missing file fails its check
checks: scan-shift reset-xcheck clock-tree power-ratios idle-sinks ir-map tm2-spacing utilization p1-latency status-outputs

# ---------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------

scan-shift:
	$(CHECKS_ENV) checks/scan_shift $(CHECKS_FLOW)/final.v $(CHECKS_FLOW)/scan_chains.txt $(CHECKS_WORK)/scan_shift

reset-xcheck:
	$(CHECKS_ENV) checks/reset_xcheck rtl $(CHECKS_WORK)/reset_xcheck

p1-latency:
	$(CHECKS_ENV) checks/p1_latency rtl $(CHECKS_WORK)/p1_latency

# Pin-to-effect latencies of 21 RTL runs against the interface's bounds,
# left out of the checks list for its run time
.PHONY: latency-bounds
latency-bounds:
	$(CHECKS_ENV) checks/latency_bounds rtl $(CHECKS_WORK)/latency_bounds

power-ratios:
	$(CHECKS_ENV) checks/power_ratios $(CHECKS_FLOW)/final.v $(CHECKS_FLOW)/final.odb $(CHECKS_FLOW)/synth.v \
	  $(CHECKS_WORK)/power_ratios $(CHECKS_FLOW)/final.spef

# The idle power that the clock plan runs in every cycle, from the power
# check's per-cell files (a report, not judged)
power-floor:
	python3 checks/power_floor.py $(CHECKS_WORK)/power_ratios > $(CHECKS_WORK)/power_floor.txt; \
	  status=$$?; cat $(CHECKS_WORK)/power_floor.txt; exit $$status

# ---------------------------------------------------------------
# Layout
# ---------------------------------------------------------------

# Insertion delay and skew in the func mode at the slow corner, and the
# clock-pin slew in every mode and corner, judged at the typical corner
# against the specification's 150 ps and wherever the SDC limits it
clock-tree:
	for mode in func shift mbist; do \
	  for corner in slow typ fast; do \
	    $(CHECKS_ENV) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CHECKS_OPENROAD) checks/clock_tree.tcl || exit 1; \
	  done; \
	done

utilization:
	$(CHECKS_ENV) $(CHECKS_OPENROAD) checks/utilization.tcl

tm2-spacing:
	$(CHECKS_ENV) $(PYTHON_EXE) checks/tm2_spacing.py $(CHECKS_FLOW)/final.gds

ir-map:
	$(CHECKS_ENV) python3 checks/ir_map.py $(BUILD)/signoff/otsego_chip/ir --out $(CHECKS_WORK)/ir_map

# ---------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------

# Each status pad driven straight from its register, in the final netlist
.PHONY: status-outputs
status-outputs:
	$(CHECKS_ENV) $(CHECKS_OPENROAD) checks/status_outputs.tcl

# Every clock pin that runs in idle, from the power check's list, with its
# reason; a pin without one fails
.PHONY: idle-sinks
idle-sinks: power-ratios
	python3 checks/idle_sinks.py $(CHECKS_WORK)/power_ratios/idle_sinks.csv $(CHECKS_WORK)/idle_sinks_reasons.csv $(CHECKS_FLOW)/final.v

# ---------------------------------------------------------------
# Hand-off figures
# ---------------------------------------------------------------

# The table is made from the reports that power-ratios leaves, so run that
# check first; a missing report stops make
HANDOFF_RUN   ?= $(notdir $(CHECKS_FLOW))
POWER_WORK    := $(CHECKS_WORK)/power_ratios
POWER_TABLE   ?= $(CHECKS_WORK)/power_table.rst
POWER_REPORTS := $(foreach run,workload partial idle,$(foreach corner,slow typ, \
                   $(POWER_WORK)/$(run).$(corner).cells.csv $(POWER_WORK)/$(run).$(corner).design.json))

.PHONY: power-table
power-table: $(POWER_TABLE)

$(POWER_TABLE): checks/power_handoff.py $(POWER_REPORTS)
	python3 checks/power_handoff.py $(POWER_WORK) --out $@ --run $(HANDOFF_RUN)

# Static IR drop of both rails at 1.25 times the full-load power, fed from
# the core supply pads alone, with the power check's full-load activity
IR_WORK ?= $(CHECKS_WORK)/ir_handoff

.PHONY: ir-handoff
ir-handoff: $(POWER_WORK)/workload.window.saif $(POWER_WORK)/workload.slow.design.json
	$(CHECKS_ENV) checks/ir_handoff $(CHECKS_FLOW)/final.odb $(CHECKS_FLOW)/final.spef $(POWER_WORK) $(IR_WORK)
