SHELL := /usr/bin/env bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
BUILD ?= build
OPENROAD ?= openroad
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 15
export FLOW_HOME

# The platform sets DONT_USE_CELLS itself, so the flow's list goes on make's
# command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CHANNEL_RTL ?= $(shell jq -r '.files[]' designs/prb_channel.json)
TOP_RTL ?= $(shell jq -r '.files[]' designs/prb_top.json)

# The top is synthesized without the partition's own RTL, which its views stand
# for. The frontend would otherwise hand the partition's TAPS parameter to a
# cell whose Liberty view has none.
TOP_SYNTH_RTL := $(filter-out $(filter-out rtl/prb_clock_gate.sv,$(CHANNEL_RTL)),$(TOP_RTL))

FLOW_VARS := PLATFORM_DIR SET_RC_TCL CORNERS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES DONT_USE_CELLS \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER PLACE_DENSITY GPL_ROUTABILITY_DRIVEN \
  SCAN_CHAINS SCAN_CHAIN_LIMIT SCAN_PORT_OFFSET

.PHONY: all FORCE
all: channel top

FORCE:

# Each stage's stamp holds the hash of its inputs, scripts and settings, and is
# rewritten only when that changes, so a stage reruns on content, not on dates.
# $(1) stamp, $(2) files, $(3) settings
define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp $(1) changed"; fi
endef

# $(1) level, $(2) stage script, $(3) extra environment
define run_openroad
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "openroad $(1) $(notdir $(2))"
	@start=$$(date +%s); \
	env LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) FLOW_DIR=flow THREADS=$(THREADS) SDC_FILE=constraints/$(1).sdc $(3) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(2) \
	  > $(BUILD)/$(1)/logs/$(basename $(notdir $(2))).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(basename $(notdir $(2))).log; exit 1; }; \
	echo "$(1) $(notdir $(2)) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.txt
endef

# ORFS for synthesis, one work folder a level
# $(1) level, $(2) extra make arguments
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) CHANNEL_DIR=$(abspath $(BUILD)/prb_channel) NUM_CORES=$(THREADS) \
	  "DONT_USE_CELLS=$(DONT_USE_CELLS)" $(2)
endef

ORFS_RESULTS = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# settings that synthesis and the openroad stages read, as ORFS resolves them
SYNTH_VARS := DESIGN_NAME SDC_FILE SYNTH_HDL_FRONTEND SYNTH_REPEATABLE_BUILD SYNTH_ARGS SYNTH_HIERARCHICAL \
  ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDER_MAP_FILE ASAP7_USE_VT CORNER ADDITIONAL_LEFS ADDITIONAL_LIBS LIB_FILES \
  DONT_USE_CELLS

$(BUILD)/%/orfs_vars.txt: $(BUILD)/%/stamps/vars.hash
	$(call orfs,$*,$(addprefix print-,$(sort $(FLOW_VARS) $(SYNTH_VARS)))) > $@

$(BUILD)/%/synth_vars.txt: $(BUILD)/%/orfs_vars.txt
	grep -E '^($(subst $(eval) ,|,$(strip $(SYNTH_VARS)))): ' $< > $@
	@test $$(wc -l < $@) -eq $(words $(SYNTH_VARS))

$(BUILD)/%/flow_vars.tcl: $(BUILD)/%/orfs_vars.txt
	grep -E '^($(subst $(eval) ,|,$(strip $(FLOW_VARS)))): ' $< | sed 's/^\([A-Z_]*\): \(.*\)$$/set ::env(\1) {\2}/' > $@
	@test $$(wc -l < $@) -eq $(words $(FLOW_VARS))

$(BUILD)/%/stamps/vars.hash: flow/%/config.mk FORCE
	$(call write_stamp,$@,flow/$*/config.mk,$(FLOW_VARS) $(SYNTH_VARS) $(DONT_USE_CELLS))

# synthesis
# $(1) level, $(2) RTL files, $(3) other inputs
define synthesis
$(BUILD)/$(1)/stamps/synth.hash: $(2) $(3) $(BUILD)/$(1)/synth_vars.txt FORCE
	$$(call write_stamp,$$@,$(2) $(3) $(BUILD)/$(1)/synth_vars.txt,$(DONT_USE_CELLS))

$(BUILD)/$(1)/1_synth.odb: $(BUILD)/$(1)/stamps/synth.hash
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	rm -rf $(BUILD)/$(1)/orfs
	@start=$$$$(date +%s); \
	$$(call orfs,$(1),"VERILOG_FILES=$(abspath $(2))" synth) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
	echo "$(1) synth $$$$(( $$$$(date +%s) - start )) s" | tee -a $(BUILD)/$(1)/logs/times.txt
	cp $(call ORFS_RESULTS,$(1))/1_2_yosys.v $(BUILD)/$(1)/1_synth.v
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/reports/synth_stat.txt
	awk '$$$$3 ~ /_ASAP7_75t_/ { n += $$$$1; v = $$$$3; sub(/.*_ASAP7_75t_/, "", v); vt[v] += $$$$1 } \
	  $$$$3 ~ /^fakeram|^prb_channel$$$$/ { macros += $$$$1 } \
	  END { printf "standard cells %d\nmacros %d\n", n, macros; \
	        for (v in vt) printf "%s %d %.1f%%\n", v, vt[v], 100 * vt[v] / n }' \
	  $(BUILD)/$(1)/reports/synth_stat.txt | tee $(BUILD)/$(1)/reports/synth_cells.rpt
	cp $(call ORFS_RESULTS,$(1))/1_synth.odb $$@
endef

# $(1) level, $(2) stage, $(3) previous database, $(4) script, $(5) extra inputs, $(6) extra environment
define stage
$(BUILD)/$(1)/stamps/$(2).hash: $(BUILD)/$(1)/$(3).odb $(BUILD)/$(1)/flow_vars.tcl $(4) $(5) $(COMMON_TCL) constraints/$(1).sdc FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/$(3).odb $(BUILD)/$(1)/flow_vars.tcl $(4) $(5) $(COMMON_TCL) $(SDC_INPUTS),THREADS=$(THREADS) $(6))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).hash
	$$(call run_openroad,$(1),$(4),$(6))
endef

# timing of a stage at SS in the aged functional mode
# $(1) level, $(2) stage
define timing_report
$(BUILD)/$(1)/stamps/$(2)_report.hash: $(BUILD)/$(1)/$(2).odb flow/common/report.tcl $(COMMON_TCL) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/flow_vars.tcl flow/common/report.tcl $(COMMON_TCL) $(SDC_INPUTS),THREADS=$(THREADS))

$(BUILD)/$(1)/reports/$(2)_func_aged_slow.rpt: $(BUILD)/$(1)/stamps/$(2)_report.hash
	$$(call run_openroad,$(1),flow/common/report.tcl,STAGE=$(2) REPORT_MODE=func_aged VIEW_CORNER=slow)
	mv $(BUILD)/$(1)/logs/report.log $(BUILD)/$(1)/logs/$(2)_report.log
	@head -n 6 $$@
endef

COMMON_TCL := flow/common/setup.tcl flow/common/checks.tcl

# clock tree and routing settings
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# The partition's trunk guides are not widened (CLOCK_TRUNK_WIDEN). Widened,
# its trunk ran beside the supply straps and one clock pin reached 54.3 ps at SS.
CHANNEL_ROUTE_ENV := CLOCK_LAYERS=M5-M6 CTS_ARGS="-distance_between_buffers 50" CLOCK_TRANSITION=40 LEAF_REACH=20 LEAF_MARGIN=5 LEAF_DRIVER_REACH=5 CLOCK_TRUNK_GUIDES=1 HOLD_MARGIN=16 LAYER_ADJUSTMENT=0.25 RCX_RULES=$(RCX_RULES)
TOP_ROUTE_ENV := CLOCK_LAYERS=M6-M7 BRANCH_REGISTERS=1 LEAF_DRIVER_REACH=5 CLOCK_TRUNK_TCL=flow/prb_top/clock_trunk.tcl CLOCK_TRUNK_GUIDES=1 CLOCK_TRUNK_WIDEN=1 PARTITION_CLOCK_LATENCY=235 HOLD_MARGIN=10 LAYER_ADJUSTMENT=0.25 RCX_RULES=$(RCX_RULES)

# GDS from the final DEF, with the cells' and macros' layouts merged in. The
# technology file's LEF paths count from the DEF's folder, so it is written
# there. The SRAM model has no layout and stays an empty cell.
GDS_VARS := KLAYOUT_TECH_FILE TECH_LEF SC_LEF ADDITIONAL_LEFS GDS_FILES GDS_LAYER_MAP
gds_var = $$$$(sed -n 's/^$(1): //p' $(BUILD)/$(2)/gds_vars.txt)

$(BUILD)/%/gds_vars.txt: $(BUILD)/%/stamps/vars.hash
	$(call orfs,$*,$(addprefix print-,$(GDS_VARS))) | grep -E '^($(subst $(eval) ,|,$(GDS_VARS))): ' > $@
	@test $$(wc -l < $@) -eq $(words $(GDS_VARS))

# $(1) level, $(2) macro layouts
define gds
$(addprefix $(BUILD)/$(1)/$(1),.def .v .spef): $(BUILD)/$(1)/10_final.odb
	@test -f $$@

$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/10_final.odb $(BUILD)/$(1)/gds_vars.txt $(2)
	@mkdir -p $(BUILD)/$(1)/gds
	cp $(call gds_var,TECH_LEF,$(1)) $(BUILD)/$(1)/gds/klayout_tech.lef
	$$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(call gds_var,KLAYOUT_TECH_FILE,$(1)) \
	  --output $(BUILD)/$(1)/klayout.lyt --reference-dir $(BUILD)/$(1) \
	  --lef-files $(BUILD)/$(1)/gds/klayout_tech.lef $(call gds_var,SC_LEF,$(1)) $(call gds_var,ADDITIONAL_LEFS,$(1))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/$(1).def \
	  -rd in_files="$(call gds_var,GDS_FILES,$(1)) $(2)" -rd seal_file= -rd out_file=$(BUILD)/$(1)/gds/$(1).gds \
	  -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map=$(call gds_var,GDS_LAYER_MAP,$(1)) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	mv $(BUILD)/$(1)/gds/$(1).gds $$@
endef
SDC_INPUTS = constraints/$(1).sdc $(filter-out constraints/prb_channel.sdc constraints/prb_top.sdc,$(wildcard constraints/*.sdc))

# partition
$(eval $(call synthesis,prb_channel,$(CHANNEL_RTL),$(call SDC_INPUTS,prb_channel)))
$(eval $(call stage,prb_channel,2_floorplan,1_synth,flow/prb_channel/floorplan.tcl))
$(eval $(call stage,prb_channel,3_pdn,2_floorplan,flow/prb_channel/pdn.tcl))
$(eval $(call stage,prb_channel,4_scan,3_pdn,flow/common/scan_swap.tcl))
$(eval $(call stage,prb_channel,5_global_place,4_scan,flow/common/global_place.tcl,flow/common/scan_stitch.tcl flow/common/nets.tcl))
$(eval $(call stage,prb_channel,6_place,5_global_place,flow/common/place.tcl,flow/common/nets.tcl))
$(eval $(call timing_report,prb_channel,6_place))
$(eval $(call stage,prb_channel,7_cts,6_place,flow/common/cts.tcl,flow/common/nets.tcl flow/common/clock_figures.tcl,$(CHANNEL_ROUTE_ENV)))
$(eval $(call stage,prb_channel,8_global_route,7_cts,flow/common/global_route.tcl,flow/common/clock_figures.tcl flow/common/trunk.tcl flow/common/nets.tcl,$(CHANNEL_ROUTE_ENV) SETUP_MARGIN=20))
$(eval $(call stage,prb_channel,9_route,8_global_route,flow/common/route.tcl,,$(CHANNEL_ROUTE_ENV)))
# The repair stage gives a clock repeater only where a pin misses the 45 ps
# limit at SS, since each repeater widens the skew inside the partition (see
# flow/common/eco.tcl).
$(eval $(call stage,prb_channel,9_eco,9_route,flow/common/eco.tcl,flow/common/extract.tcl flow/common/eco_reports.tcl flow/common/nets.tcl,$(CHANNEL_ROUTE_ENV) HOLD_MARGIN=4 CLOCK_ECO_TRANSITION=45))
$(eval $(call stage,prb_channel,10_final,9_eco,flow/common/final.tcl,,$(CHANNEL_ROUTE_ENV)))
$(eval $(call gds,prb_channel))

# timing views and abstract, one session a corner, since with several corners
# loaded the fast view takes the slow clock-to-output. Continuous integration
# writes them from the placed partition (VIEWS_STAGE = 6_place), as estimates.
VIEWS_STAGE ?= 10_final
# $(1) level
define views
$(1)_VIEWS := $(addprefix $(BUILD)/$(1)/$(1),.lef _slow.lib _fast.lib $(if $(2),_typical.lib))

$(BUILD)/$(1)/stamps/views.hash: $(BUILD)/$(1)/$(VIEWS_STAGE).odb $(BUILD)/$(1)/flow_vars.tcl flow/common/views.tcl $(COMMON_TCL) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/$(VIEWS_STAGE).odb $(if $(filter 10_final,$(VIEWS_STAGE)),$(BUILD)/$(1)/$(1).spef) $(BUILD)/$(1)/flow_vars.tcl flow/common/views.tcl $(COMMON_TCL) $(call SDC_INPUTS,$(1)),THREADS=$(THREADS) VIEWS_STAGE=$(VIEWS_STAGE))

$(addprefix $(BUILD)/$(1)/$(1),.lef _slow.lib _fast.lib) &: $(BUILD)/$(1)/stamps/views.hash
	$$(call run_openroad,$(1),flow/common/views.tcl,VIEW_CORNER=slow VIEWS_STAGE=$(VIEWS_STAGE))
	mv $(BUILD)/$(1)/logs/views.log $(BUILD)/$(1)/logs/views_slow.log
	$$(call run_openroad,$(1),flow/common/views.tcl,VIEW_CORNER=fast VIEWS_STAGE=$(VIEWS_STAGE))
	mv $(BUILD)/$(1)/logs/views.log $(BUILD)/$(1)/logs/views_fast.log
	@touch $(addprefix $(BUILD)/$(1)/$(1),.lef _slow.lib _fast.lib)

$(BUILD)/$(1)/$(1)_typical.lib: $(BUILD)/$(1)/stamps/views.hash
	$$(call run_openroad,$(1),flow/common/views.tcl,VIEW_CORNER=typical VIEWS_STAGE=$(VIEWS_STAGE))
	mv $(BUILD)/$(1)/logs/views.log $(BUILD)/$(1)/logs/views_typical.log
endef

# aged timing views from the routed level, each the plain view of its corner
# with every check and delay moved by what the aged modes' derates add inside
# $(1) level
define aged_views
$(1)_AGED_VIEWS := $(addprefix $(BUILD)/$(1)/$(1),_slow_aged.lib _fast_aged.lib)
AGED_VIEW_INPUTS_$(1) := $(BUILD)/$(1)/10_final.odb $(BUILD)/$(1)/$(1).spef $(addprefix $(BUILD)/$(1)/$(1),_slow.lib _fast.lib) \
  $(BUILD)/$(1)/flow_vars.tcl flow/common/aged_views.tcl scripts/aged_view.py $(COMMON_TCL) $(call SDC_INPUTS,$(1))

$(BUILD)/$(1)/stamps/aged_views.hash: $$(AGED_VIEW_INPUTS_$(1)) FORCE
	$$(call write_stamp,$$@,$$(AGED_VIEW_INPUTS_$(1)),THREADS=$(THREADS))

$(addprefix $(BUILD)/$(1)/$(1),_slow_aged.lib _fast_aged.lib) &: $(BUILD)/$(1)/stamps/aged_views.hash
	$$(call run_openroad,$(1),flow/common/aged_views.tcl,VIEW_CORNER=slow)
	mv $(BUILD)/$(1)/logs/aged_views.log $(BUILD)/$(1)/logs/aged_views_slow.log
	python3 scripts/aged_view.py $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_slow_aging.txt $(BUILD)/$(1)/$(1)_slow_aged.lib \
	  --delays max --library $(1)_slow_aged
	$$(call run_openroad,$(1),flow/common/aged_views.tcl,VIEW_CORNER=fast)
	mv $(BUILD)/$(1)/logs/aged_views.log $(BUILD)/$(1)/logs/aged_views_fast.log
	python3 scripts/aged_view.py $(BUILD)/$(1)/$(1)_fast.lib $(BUILD)/$(1)/$(1)_fast_aging.txt $(BUILD)/$(1)/$(1)_fast_aged.lib \
	  --delays min --library $(1)_fast_aged
endef

$(eval $(call views,prb_channel,typical))
$(eval $(call aged_views,prb_channel))
CHANNEL_VIEWS := $(prb_channel_VIEWS)

.PHONY: channel channel-synth channel-floorplan channel-pdn channel-scan channel-global-place channel-place abstract
channel-synth: $(BUILD)/prb_channel/1_synth.odb
channel-floorplan: $(BUILD)/prb_channel/2_floorplan.odb
channel-pdn: $(BUILD)/prb_channel/3_pdn.odb
channel-scan: $(BUILD)/prb_channel/4_scan.odb
channel-global-place: $(BUILD)/prb_channel/5_global_place.odb
channel-place: $(BUILD)/prb_channel/6_place.odb $(BUILD)/prb_channel/reports/6_place_func_aged_slow.rpt
channel-cts: $(BUILD)/prb_channel/7_cts.odb
channel-global-route: $(BUILD)/prb_channel/8_global_route.odb
channel-route: $(BUILD)/prb_channel/9_route.odb
channel-eco: $(BUILD)/prb_channel/9_eco.odb
channel-final: $(BUILD)/prb_channel/10_final.odb $(BUILD)/prb_channel/prb_channel.gds
abstract: $(CHANNEL_VIEWS)
channel: channel-final abstract

# top
$(eval $(call synthesis,prb_top,$(TOP_SYNTH_RTL),$(call SDC_INPUTS,prb_top) $(CHANNEL_VIEWS)))
$(eval $(call stage,prb_top,2_floorplan,1_synth,flow/prb_top/floorplan.tcl))
$(eval $(call stage,prb_top,3_pdn,2_floorplan,flow/prb_top/pdn.tcl))
$(eval $(call stage,prb_top,4_scan,3_pdn,flow/common/scan_swap.tcl))
$(eval $(call stage,prb_top,5_global_place,4_scan,flow/common/global_place.tcl,flow/common/scan_stitch.tcl flow/common/nets.tcl))
$(eval $(call stage,prb_top,6_place,5_global_place,flow/common/place.tcl,flow/common/nets.tcl))
$(eval $(call timing_report,prb_top,6_place))
$(eval $(call stage,prb_top,7_cts,6_place,flow/common/cts.tcl,flow/common/nets.tcl flow/common/clock_figures.tcl flow/prb_top/clock_trunk.tcl,$(TOP_ROUTE_ENV)))
$(eval $(call stage,prb_top,8_global_route,7_cts,flow/common/global_route.tcl,flow/common/clock_figures.tcl flow/common/trunk.tcl flow/common/nets.tcl,$(TOP_ROUTE_ENV)))
$(eval $(call stage,prb_top,9_route,8_global_route,flow/common/route.tcl,,$(TOP_ROUTE_ENV)))
$(eval $(call stage,prb_top,9_eco,9_route,flow/common/eco.tcl,flow/common/extract.tcl flow/common/eco_reports.tcl flow/common/nets.tcl,$(TOP_ROUTE_ENV) ECO_SETUP=0 ECO_SETUP_SIZING=15))
$(eval $(call stage,prb_top,10_final,9_eco,flow/common/final.tcl,,$(TOP_ROUTE_ENV)))
$(eval $(call gds,prb_top,$(BUILD)/prb_channel/prb_channel.gds))
$(eval $(call views,prb_top,typical))
$(eval $(call aged_views,prb_top))

.PHONY: top top-synth top-floorplan top-pdn top-scan top-global-place top-place
top-synth: $(BUILD)/prb_top/1_synth.odb
top-floorplan: $(BUILD)/prb_top/2_floorplan.odb
top-pdn: $(BUILD)/prb_top/3_pdn.odb
top-scan: $(BUILD)/prb_top/4_scan.odb
top-global-place: $(BUILD)/prb_top/5_global_place.odb
top-place: $(BUILD)/prb_top/6_place.odb $(BUILD)/prb_top/reports/6_place_func_aged_slow.rpt
top-cts: $(BUILD)/prb_top/7_cts.odb
top-global-route: $(BUILD)/prb_top/8_global_route.odb
top-route: $(BUILD)/prb_top/9_route.odb
top-eco: $(BUILD)/prb_top/9_eco.odb
top-final: $(BUILD)/prb_top/10_final.odb $(BUILD)/prb_top/prb_top.gds
top: top-final

# hand-off views of both levels: GDS, abstract, Liberty for each corner,
# netlist, parasitics and an SDC for each mode
MODES := func func_aged shift shift_aged

# $(1) level
define handoff_sdc
$(BUILD)/$(1)/stamps/handoff_sdc.hash: $(BUILD)/$(1)/10_final.odb flow/common/handoff_sdc.tcl $(COMMON_TCL) FORCE
	$$(call write_stamp,$$@,$(BUILD)/$(1)/10_final.odb $(BUILD)/$(1)/$(1).spef $(BUILD)/$(1)/flow_vars.tcl flow/common/handoff_sdc.tcl $(COMMON_TCL) $(call SDC_INPUTS,$(1)),THREADS=$(THREADS))

$(foreach mode,$(MODES),$(BUILD)/$(1)/handoff/$(1)_$(mode).sdc) &: $(BUILD)/$(1)/stamps/handoff_sdc.hash
	$$(call run_openroad,$(1),flow/common/handoff_sdc.tcl,HANDOFF_MODE=func)
	mv $(BUILD)/$(1)/logs/handoff_sdc.log $(BUILD)/$(1)/logs/handoff_sdc_func.log
	$$(call run_openroad,$(1),flow/common/handoff_sdc.tcl,HANDOFF_MODE=func_aged)
	mv $(BUILD)/$(1)/logs/handoff_sdc.log $(BUILD)/$(1)/logs/handoff_sdc_func_aged.log
	$$(call run_openroad,$(1),flow/common/handoff_sdc.tcl,HANDOFF_MODE=shift)
	mv $(BUILD)/$(1)/logs/handoff_sdc.log $(BUILD)/$(1)/logs/handoff_sdc_shift.log
	$$(call run_openroad,$(1),flow/common/handoff_sdc.tcl,HANDOFF_MODE=shift_aged)
	mv $(BUILD)/$(1)/logs/handoff_sdc.log $(BUILD)/$(1)/logs/handoff_sdc_shift_aged.log
endef

$(eval $(call handoff_sdc,prb_channel))
$(eval $(call handoff_sdc,prb_top))

HANDOFF = $(BUILD)/$(1)/$(1).gds $($(1)_VIEWS) $($(1)_AGED_VIEWS) $(BUILD)/$(1)/$(1).v $(BUILD)/$(1)/$(1).spef \
  $(foreach mode,$(MODES),$(BUILD)/$(1)/handoff/$(1)_$(mode).sdc)

.PHONY: handoff
handoff: $(call HANDOFF,prb_channel) $(call HANDOFF,prb_top)
	@mkdir -p $(BUILD)/handoff
	cp $^ $(BUILD)/handoff/
	@ls -l $(BUILD)/handoff

# the project's own checks on the routed design
ROUTED_CHECKS := scan-shift-routed reset-x-routed flat-timing-routed layout-check bump-sources

.PHONY: routed-checks $(ROUTED_CHECKS)
routed-checks: $(ROUTED_CHECKS)

scan-shift-routed: $(addprefix $(BUILD)/prb_channel/prb_channel,.v .spef) $(addprefix $(BUILD)/prb_top/prb_top,.v .spef)
	python3 tests/scan_shift/run.py --netlist $(BUILD)/prb_channel/prb_channel.v --chains $(BUILD)/prb_channel/scan_chains.txt \
	  --work $(BUILD)/checks/scan_shift/prb_channel
	python3 tests/scan_shift/run.py --netlist $(BUILD)/prb_top/prb_top.v --chains $(BUILD)/prb_top/scan_chains.txt \
	  --channel-netlist $(BUILD)/prb_channel/prb_channel.v --channel-chains $(BUILD)/prb_channel/scan_chains.txt \
	  --work $(BUILD)/checks/scan_shift/prb_top

# The top's supply sources for sign-off follow its M9 straps. The committed
# file must equal what the built grid gives.
bump-sources: $(BUILD)/prb_top/3_pdn.odb
	$(OPENROAD) -exit -no_splash -python scripts/bump_sources.py $< $(BUILD)/prb_top/bumps.toml
	diff signoff/prb_top_bumps.toml $(BUILD)/prb_top/bumps.toml

# timing across the hierarchy, with the clock tree's insertion and skew, in sta
# Both levels run even when the first fails.
flat-timing-routed: $(addprefix $(BUILD)/prb_channel/prb_channel,.v .spef) $(addprefix $(BUILD)/prb_top/prb_top,.v .spef)
	@failed=0; \
	scripts/flat_timing.tcl --netlist $(BUILD)/prb_channel/prb_channel.v --spef $(BUILD)/prb_channel/prb_channel.spef \
	  --out $(BUILD)/checks/flat_timing/prb_channel --threads $(THREADS) || failed=1; \
	scripts/flat_timing.tcl --netlist $(BUILD)/prb_top/prb_top.v --spef $(BUILD)/prb_top/prb_top.spef \
	  --partition-netlist $(BUILD)/prb_channel/prb_channel.v --partition-spef $(BUILD)/prb_channel/prb_channel.spef \
	  --out $(BUILD)/checks/flat_timing/prb_top --threads $(THREADS) || failed=1; \
	test $$failed -eq 0

# Aged timing and transitions of both routed levels, each level alone in
# openroad and the top flat in sta. TIMING_FROM may name a copy of another
# build, whose layouts TIMING_LAYOUTS then names. The reports name the commit
# at the start, and say so when the scripts or constraints had changes.
TIMING_FROM ?= $(BUILD)
TIMING_LAYOUTS ?= built at $(shell git rev-parse --short=7 HEAD)
TIMING_DIR := $(BUILD)/timing
TIMING_SESSIONS := func_aged/slow shift_aged/slow func/fast shift/fast func_aged/fast shift_aged/fast
TIMING_INPUTS := $(foreach level,prb_channel prb_top,$(addprefix $(TIMING_FROM)/$(level)/,10_final.odb $(level).spef $(level).v flow_vars.tcl)) \
  $(addprefix $(TIMING_FROM)/prb_channel/prb_channel,_slow.lib _fast.lib)

.PHONY: timing-reports timing-excerpts
timing-reports: $(TIMING_INPUTS)
	@rm -rf $(TIMING_DIR)
	@mkdir -p $(TIMING_DIR)/logs
	@start=$$(date +%s); failed=0; \
	commit=$$(git rev-parse --short=7 HEAD); \
	git diff --quiet HEAD -- flow scripts constraints || commit="$$commit with local changes"; \
	for level in prb_channel prb_top; do \
	  for session in $(TIMING_SESSIONS); do \
	    mode=$${session%/*}; corner=$${session#*/}; log=$(TIMING_DIR)/logs/$${level}_$${mode}_$$corner.log; \
	    echo "timing $$level $$mode $$corner"; \
	    env LEVEL=$$level LEVEL_DIR=$(TIMING_FROM)/$$level FLOW_DIR=flow THREADS=$(THREADS) SDC_FILE=constraints/$$level.sdc \
	      REPORT_MODE=$$mode VIEW_CORNER=$$corner TIMING_DIR=$(TIMING_DIR) TIMING_LAYOUTS="$(TIMING_LAYOUTS)" TIMING_COMMIT="$$commit" \
	      $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/common/timing_report.tcl > $$log 2>&1 \
	      || { failed=1; tail -n 5 $$log; }; \
	  done; \
	done; \
	echo "timing flat prb_top"; \
	status=0; \
	scripts/flat_timing.tcl --netlist $(TIMING_FROM)/prb_top/prb_top.v --spef $(TIMING_FROM)/prb_top/prb_top.spef \
	  --partition-netlist $(TIMING_FROM)/prb_channel/prb_channel.v --partition-spef $(TIMING_FROM)/prb_channel/prb_channel.spef \
	  --flow-vars $(TIMING_FROM)/prb_channel/flow_vars.tcl --out $(TIMING_DIR)/flat --threads $(THREADS) \
	  > $(TIMING_DIR)/logs/flat.log 2>&1 || status=$$?; \
	test $$status -le 1 || { failed=1; tail -n 5 $(TIMING_DIR)/logs/flat.log; }; \
	python3 scripts/timing_excerpts.py summary $(TIMING_DIR) || failed=1; \
	echo "timing reports $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# committed excerpts of the reports above, as runs/timing_NAME.rst
timing-excerpts:
	@test -n "$(TIMING_NAME)" || { echo "timing-excerpts: set TIMING_NAME"; exit 1; }
	python3 scripts/timing_excerpts.py cut $(TIMING_DIR) runs/timing_$(TIMING_NAME).rst

# cells of each level by kind, synthesized and routed
CENSUS_FROM ?= $(BUILD)

.PHONY: cell-census
cell-census: $(foreach level,prb_channel prb_top,$(addprefix $(CENSUS_FROM)/$(level)/,1_synth.odb 10_final.odb))
	@for level in prb_channel prb_top; do \
	  for stage in 1_synth 10_final; do \
	    $(OPENROAD) -exit -no_splash -python scripts/cell_census.py $$level $(CENSUS_FROM)/$$level/$$stage.odb || exit 1; \
	  done; \
	done

reset-x-routed: $(BUILD)/prb_channel/prb_channel.v $(BUILD)/prb_top/prb_top.v
	python3 tests/reset_x/run.py --level prb_channel --netlist $(BUILD)/prb_channel/prb_channel.v \
	  --work $(BUILD)/checks/reset_x/prb_channel
	python3 tests/reset_x/run.py --level prb_top --netlist $(BUILD)/prb_top/prb_top.v \
	  --channel-netlist $(BUILD)/prb_channel/prb_channel.v --work $(BUILD)/checks/reset_x/prb_top

# Sign-off: both levels from the committed files to GDS and the hand-off views,
# the sign-off command at each level, then the project's own checks. Every make
# run streams the GDS again, with a new date in its header, and the top's
# sign-off wants the partition's own run to have judged the partition's GDS as
# it stands, so no build runs beside or after the sign-off runs. A level that
# fails does not stop the next, and the last line counts the failures.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory all
	@failed=0; \
	$(MAKE) --no-print-directory handoff || { failed=$$((failed + 1)); echo "FAILED handoff"; }; \
	for level in prb_channel prb_top; do \
	  echo "== signoff $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) || failed=$$((failed + 1)); \
	done; \
	for check in $(ROUTED_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAILED $$check"; }; \
	done; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# continuous integration
.PHONY: ci-flow
ci-flow: channel-global-place

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/prb_channel $(BUILD)/prb_top

# tests and checks
include ci.mk
