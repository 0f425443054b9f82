# ---------------------------------------------------------------
# backend.mk   scan, clock tree, routing and hand-off views
# ---------------------------------------------------------------

ROUTE_THREADS ?= 8
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SCRIPTS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEW_CORNERS  := slow typ fast
BACKEND_TCL   := flow/parasitics.tcl flow/timing_summary.tcl flow/clock_balance.tcl $(FLOW_SETTINGS)
DIE_SIZE      := $(shell sed -n 's/^set die_size *//p' flow/settings.tcl)
TOP           := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')

# Kit views of the design's macros, LEF from the platform where it has one
FLOW_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
MACRO_LEFS  := $(foreach macro,$(FLOW_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lef/$(macro).lef)))
MACRO_GDS   := $(foreach macro,$(FLOW_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/gds/$(macro).gds $(SRAM_DIR)/gds/$(macro).gds)))
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(MACRO_LEFS)
STREAM_GDS  := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
               $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(MACRO_GDS)

# The SRAM layouts hold empty placeholder cells
EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

.PHONY: scan cts route eco eco-shift finish gds views backend

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------

# As in flow.mk, each stage depends on a stamp of its inputs' checksums
scan: $(FLOW_BUILD)/scan.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
eco-shift: $(FLOW_BUILD)/eco_shift.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_BUILD)/otsego_chip_$(corner).lib)
backend: gds views

$(FLOW_BUILD)/scan.stamp: flow/scan.tcl $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_BUILD)/place.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/scan.log flow/scan.tcl

$(FLOW_BUILD)/cts.stamp: flow/cts.tcl $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_BUILD)/scan.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/cts.log flow/cts.tcl

$(FLOW_BUILD)/cts_shift.stamp: flow/shift_repair.tcl $(BACKEND_TCL) $(FLOW_SDC) constraints/shift.sdc $(FLOW_BUILD)/cts.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/cts_shift.odb: $(FLOW_BUILD)/cts_shift.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/shift_repair.log flow/shift_repair.tcl

# The router's thread count is pinned, so that runs repeat
$(FLOW_BUILD)/route.stamp: flow/route.tcl $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_BUILD)/cts_shift.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.stamp
	$(FLOW_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(FLOW_BUILD)/route.log flow/route.tcl

# Repair on the extracted, routed database, and the router on the changes
$(FLOW_BUILD)/eco.stamp: flow/eco.tcl flow/eco_route.tcl $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_BUILD)/route.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp
	$(FLOW_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(FLOW_BUILD)/eco.log flow/eco.tcl

# Hold repair under the shift constraints, one mode a session
$(FLOW_BUILD)/eco_shift.stamp: flow/eco_shift.tcl flow/eco_route.tcl $(BACKEND_TCL) constraints/shift.sdc $(FLOW_BUILD)/eco.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/eco_shift.odb: $(FLOW_BUILD)/eco_shift.stamp
	$(FLOW_ENV) THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(FLOW_BUILD)/eco_shift.log flow/eco_shift.tcl

$(FLOW_BUILD)/final.stamp: flow/finish.tcl $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_BUILD)/eco_shift.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp
	$(FLOW_ENV) $(OPENROAD) -log $(FLOW_BUILD)/finish.log flow/finish.tcl

# ---------------------------------------------------------------
# GDS with seal ring and fill
# ---------------------------------------------------------------

# The seal ring goes into the design's own top cell, and the kit's fill
# only works inside it. The kit fills metal, and flow/fill.py fills
# Activ and GatPoly in tiles, which the kit's script takes too long for,
# then adds denser metal squares where the kit's left the logic area under
# its 25% window minimum.
$(FLOW_BUILD)/final_gds.stamp: flow/stream_gds.py flow/fill.py $(FLOW_BUILD)/final.odb FORCE
	$(stage_stamp)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final_gds.stamp
	$(PYTHON_EXE) flow/stream_gds.py --def $(FLOW_BUILD)/final.def --top $(TOP) \
	  --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty '$(EMPTY_CELLS)' \
	  --out $(FLOW_BUILD)/final_unfilled.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  -rd input=$(FLOW_BUILD)/final_unfilled.gds -rd output=$(FLOW_BUILD)/final_sealed.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd output_file=$(FLOW_BUILD)/final_metal_fill.gds \
	  $(FLOW_BUILD)/final_sealed.gds
	$(PYTHON_EXE) flow/fill.py --top $(TOP) --in $(FLOW_BUILD)/final_metal_fill.gds --out $@

# ---------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------

# One corner a session, so that no view takes another corner's delays
$(FLOW_BUILD)/otsego_chip_%.lib: flow/views.tcl flow/parasitics.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/final.odb
	$(FLOW_ENV) VIEW_CORNER=$* $(OPENROAD) -log $(FLOW_BUILD)/views_$*.log flow/views.tcl

# ---------------------------------------------------------------
# Hand-off views and pinout
# ---------------------------------------------------------------

# The GDS is the flow's final one, final.gds, with seal ring and fill. The
# kit's extraction rules hold a single model, so one SPEF carries the same
# wires at every corner and only the cell libraries change. The Liberty
# models are timed with the flow's own constraints, the func mode. Each
# mode's SDC gets its sourced files inlined and propagated clocks, as the
# flow reads it after the clock tree.
VIEWS_DIR  := $(BUILD)/views
VIEW_MODES := func shift mbist
VIEW_TABLE := \
  gds     -             $(TOP).gds   $(FLOW_BUILD)/final.gds \
  lef     -             $(TOP).lef   $(FLOW_BUILD)/final.lef \
  netlist -             $(TOP).v     $(FLOW_BUILD)/final.v \
  spef    slow,typ,fast $(TOP).spef  $(FLOW_BUILD)/final.spef \
  $(foreach corner,$(VIEW_CORNERS),liberty $(corner) $(TOP)_$(corner).lib $(FLOW_BUILD)/otsego_chip_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),sdc $(mode) $(TOP)_$(mode).sdc constraints/$(mode).sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(foreach view,$(VIEW_TABLE),$(filter $(TOP).% $(TOP)_%,$(view))))

.PHONY: pinout

views: $(VIEWS_DIR)/manifest.txt
	$(FLOW_ENV) checks/check_views $(VIEWS_DIR) $(BUILD)/checks/views

$(VIEWS_DIR)/$(TOP).%: $(FLOW_BUILD)/final.% $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(FLOW_BUILD)/otsego_chip_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	{ echo "# Generated by make views from constraints/$*.sdc, sourced files inlined" && \
	  awk '/^source / { if (!match($$0, /[[:alnum:]_]+\.sdc\]$$/)) exit 1; \
	         file = "constraints/" substr($$0, RSTART, RLENGTH - 1); \
	         while ((status = (getline line < file)) > 0) print line; \
	         if (status < 0) exit 1; close(file); next } \
	       { print }' $< && \
	  printf '\n# Clock tree built\nset_propagated_clock [all_clocks]\n'; } > $@

$(VIEWS_DIR)/manifest.txt: $(VIEW_FILES)
	{ echo "# Generated by make views: view, corner or mode, file, bytes, SHA-256, source" && \
	  printf '%s %s %s %s\n' $(VIEW_TABLE) | while read -r view scope file source; do \
	    bytes=$$(stat -c %s $(VIEWS_DIR)/$$file) && sum=$$(sha256sum < $(VIEWS_DIR)/$$file) || exit 1; \
	    printf '%-8s %-14s %-24s %10s  %s  %s\n' $$view $$scope $$file $$bytes $${sum:0:64} $$source; \
	  done; } > $@
	cat $@

# Pad list of the final database into doc/pinout.rst, which is committed;
# PINOUT_RUN names the run that built the database
pinout: $(FLOW_BUILD)/final.odb
	$(FLOW_ENV) PINOUT_RUN=$(PINOUT_RUN) $(OPENROAD) flow/pinout.tcl
