# ---------------------------------------------------------------
# flow.mk   synthesis to placement of otsego_chip
# ---------------------------------------------------------------

BUILD          ?= build
THREADS        ?= 4
FLOW_BUILD     ?= $(BUILD)/flow
CHECK_SETTINGS ?= flow/settings.tcl
CHECK_DB       ?= $(FLOW_BUILD)/scan.odb

# Headless pictures, and an ABC that does not hang on a long TMPDIR
FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) TMPDIR=/tmp \
            QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(shell id -u)
OPENROAD := openroad -no_init -no_splash -exit

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))')
FLOW_SETTINGS := flow/settings.tcl design.json

.PHONY: synth floorplan pdn place check-floorplan
.DELETE_ON_ERROR:

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
place: $(FLOW_BUILD)/place.ok

# A stage reruns when the content of its inputs changes, not their dates:
# each one depends on a stamp of checksums that is rewritten only on a change
define stage_stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(FLOW_BUILD)/synth.stamp: flow/synth.tcl $(FLOW_SETTINGS) $(FLOW_RTL) FORCE
	$(stage_stamp)

$(FLOW_BUILD)/floorplan.stamp: flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/synth.v FORCE
	$(stage_stamp)

$(FLOW_BUILD)/pdn.stamp: flow/pdn.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/floorplan.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/place.stamp: flow/place.tcl flow/parasitics.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_BUILD)/pdn.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/place_report.stamp: flow/place_report.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_BUILD)/place.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.stamp
	mkdir -p $(FLOW_BUILD) /tmp/runtime-$(shell id -u)
	$(FLOW_ENV) yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/pdn.log flow/pdn.tcl

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/place.log flow/place.tcl

# The report fails on unconstrained endpoints, unmatched constraints,
# illegal macros and unconnected supplies
$(FLOW_BUILD)/place.ok: $(FLOW_BUILD)/place_report.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/place_report.log flow/place_report.tcl
	touch $@

# ---------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------

check-floorplan: $(CHECK_DB)
	$(FLOW_ENV) FLOW_SETTINGS=$(CHECK_SETTINGS) CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl
