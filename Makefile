SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place

LEVEL ?= rdx_group
LEVELS := rdx_group rdx_splitter fritzlar_rdx

include flow/settings.mk
include flow/rtl_files.mk
# a level's own settings start empty, since the top's make builds its partitions' views with its settings in the
# environment: the top's SCAN_END restitched the splitter's chains from the top's make (make signoff)
SCAN_ORDER :=
SCAN_END :=
GLOBAL_PLACE_ARGS :=
FLOORPLAN_HOOK :=
SPLITTER_ANCHORS :=
GLOBAL_ROUTE_TCL :=
GLOBAL_ROUTE_INPUTS :=
PDN_M6_PITCH :=
PDN_M6_OFFSET :=
WEAK_REPEATERS :=
CTS_INPUTS :=
PORT_LATE_LIMIT :=
HOLD_TRIM :=
WEST_PADDING :=
PROPAGATE_FIRST :=
include flow/levels/$(LEVEL).mk

OUT := build/$(LEVEL)
STAMP := $(PYTHON) flow/stamp.py
RTL_FILES ?= $(RTL_$(LEVEL))

export LEVEL OUT THREADS PLATFORM TECH_LEF CELL_LEFS RC_FILE SITE TAP_CELL DONT_USE_CELLS
export FLOW_DIR := flow
export SCAN_ENABLE := scan_en
export SCAN_CHAINS SCAN_ORDER SCAN_END PLACE_DENSITY GLOBAL_PLACE_ARGS FLOORPLAN_HOOK SPLITTER_ANCHORS ROUTING_LAYERS CLOCK_LAYERS MAX_FANOUT PDN_M6_PITCH PDN_M6_OFFSET WEAK_REPEATERS PORT_INPUT_LEAD PORT_LATE_LIMIT CLOCK_MAX_WIRE HOLD_TRIM WEST_PADDING PROPAGATE_FIRST
export SDC_FUNC := constraints/$(LEVEL).func.sdc
export SDC_SHIFT := constraints/$(LEVEL).shift.sdc
export PDN_SCRIPT := $(PDN)
export PYTHONPATH := flow
export QT_QPA_PLATFORM := offscreen

PARTITION_LEFS := $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef)
PARTITION_LIBS = $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).$(1).lib)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(call MACRO_LEF,$(macro))) $(PARTITION_LEFS)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(call MACRO_LIB,$(macro))) $(call PARTITION_LIBS,SS)
# the fast corner reads each partition's fast view; the SRAMs have one view for both
export FAST_MACRO_LIBS := $(foreach macro,$(MACROS),$(call MACRO_LIB,$(macro))) $(call PARTITION_LIBS,FF)
MACRO_LIBS_SS := $(MACRO_LIBS)
MACRO_LIBS_FF := $(FAST_MACRO_LIBS)
MACRO_LIBS_TT := $(foreach macro,$(MACROS),$(call MACRO_LIB,$(macro))) $(call PARTITION_LIBS,TT)
export LIBS := $(CELL_LIBS_SS)

# a level's own wire values before routing, read by flow/wire_rc.tcl when the file exists
LEVEL_WIRE_RC := $(wildcard flow/levels/$(LEVEL).wire_rc.tcl)

FLOW_SCRIPTS := flow/load.tcl flow/report.tcl flow/settings.mk flow/levels/$(LEVEL).mk
PHYSICAL := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
TIMING := $(LIBS) $(MACRO_LIBS) $(SDC_FUNC)

.PHONY: synth floorplan global_place scan place views pictures ci ci-place check-place clean-level libs FORCE

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
global_place: $(OUT)/3_1_global_place.odb
scan: $(OUT)/3_2_scan.odb
place: $(OUT)/3_place.odb
views: $(OUT)/views/$(LEVEL).lef

# run-time copies of the kit's Liberty, unzipped for abc
libs: $(CELL_LIBS_SS) $(CELL_LIBS_FF) $(CELL_LIBS_TT)

$(LIB_DIR)/%.lib:
	mkdir -p $(LIB_DIR)
	if [ -f $(PLATFORM)/lib/NLDM/$*.lib.gz ]; then gunzip -c $(PLATFORM)/lib/NLDM/$*.lib.gz > $@.part; \
	else cp $(PLATFORM)/lib/NLDM/$*.lib $@.part; fi
	mv $@.part $@

# stages: each reruns when the content of its inputs changes

$(OUT)/1_synth.v: $(CELL_LIBS_SS) FORCE
	mkdir -p $(OUT)/logs
	SYNTH_LIBS="$(CELL_LIBS_SS)" DFF_LIB=$(DFF_LIB) DONT_USE_CELLS="$(SYNTH_DONT_USE)" MACRO_LIBS="$(foreach macro,$(MACROS) $(SYNTH_MACROS),$(call MACRO_LIB,$(macro)))" \
	RTL_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" ABC_DRIVER=$(ABC_DRIVER) ABC_LOAD=$(ABC_LOAD) \
	TIEHI="$(TIEHI)" TIELO="$(TIELO)" MIN_BUFFER="$(MIN_BUFFER)" CLOCK_PERIOD=$(CLOCK_PERIOD) \
	$(STAMP) $(OUT)/1_synth.stamp --log $(OUT)/logs/1_synth.log --outputs $@ \
	  --inputs $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.mk $(CELL_LIBS_SS) \
	  --values "$(SYNTH_DONT_USE)" "$(SYNTH_BLACKBOXES)" "$(MACROS) $(SYNTH_MACROS)" \
	  -- $(YOSYS) -q -l $(OUT)/logs/1_synth.yosys.log -c flow/synth.tcl
	$(PYTHON) flow/cell_count.py $(OUT)

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v $(PARTITION_LEFS) FORCE
	$(STAMP) $(OUT)/2_floorplan.stamp --log $(OUT)/logs/2_floorplan.log --outputs $@ \
	  --inputs $< flow/floorplan.py flow/geometry.py flow/scan.py $(FLOORPLAN_HOOK) $(PDN) $(FLOW_SCRIPTS) $(PHYSICAL) $(TIMING) \
	  --values "anchors: $(SPLITTER_ANCHORS)" $(if $(PDN_M6_PITCH),"M6 pitch: $(PDN_M6_PITCH)") \
	    $(if $(PDN_M6_OFFSET),"M6 offset: $(PDN_M6_OFFSET)") \
	  -- $(OPENROAD) -python -exit flow/floorplan.py

$(OUT)/3_1_global_place.odb: $(OUT)/2_floorplan.odb FORCE
	$(STAMP) $(OUT)/3_1_global_place.stamp --log $(OUT)/logs/3_1_global_place.log --outputs $@ \
	  --inputs $< flow/global_place.tcl $(FLOW_SCRIPTS) $(TIMING) --values "place args: $(GLOBAL_PLACE_ARGS)" \
	  -- $(OPENROAD) -no_init -no_splash -exit flow/global_place.tcl

$(OUT)/3_2_scan.odb: $(OUT)/3_1_global_place.odb FORCE
	$(STAMP) $(OUT)/3_2_scan.stamp --log $(OUT)/logs/3_2_scan.log --outputs $@ $(OUT)/scan_chains.json \
	  --inputs $< flow/scan.py --values "scan order: $(SCAN_ORDER)" $(if $(SCAN_END),"scan end: $(SCAN_END)") \
	  -- $(OPENROAD) -python -exit flow/scan.py

$(OUT)/3_place.odb: $(OUT)/3_2_scan.odb FORCE
	$(STAMP) $(OUT)/3_place.stamp --log $(OUT)/logs/3_place.log --outputs $@ \
	  --inputs $< flow/place.tcl $(FLOW_SCRIPTS) $(TIMING) \
	  -- $(OPENROAD) -no_init -no_splash -exit flow/place.tcl

# abstract and timing views, one corner a session. a routed level gives them from its final database with its
# extraction, the others from placement. VIEW_FROM=4_cts gives a routed level's views from its clock tree, with the
# tree's insertion delay in their arcs, so that the top can be built while the level routes; the top's later
# stages then read the final views.
VIEW_CORNERS := SS FF TT
ROUTED_LEVELS := rdx_group rdx_splitter
VIEW_FROM ?= 6_final
ifeq ($(VIEW_FROM)-$(filter $(LEVEL),$(ROUTED_LEVELS)),4_cts-$(LEVEL))
VIEW_INPUTS := $(OUT)/4_cts.odb
VIEW_SOURCE := VIEW_DATABASE=$(OUT)/4_cts.odb VIEW_TREE=1
else ifneq ($(filter $(LEVEL),$(ROUTED_LEVELS)),)
VIEW_INPUTS := $(OUT)/6_final.odb $(OUT)/6_final.spef
VIEW_SOURCE := VIEW_DATABASE=$(OUT)/6_final.odb VIEW_SPEF=$(OUT)/6_final.spef
else
VIEW_INPUTS := $(OUT)/3_place.odb
VIEW_SOURCE := VIEW_DATABASE=$(OUT)/3_place.odb
endif

define view_rule
$(OUT)/views/$(LEVEL).$(1).lib: $(VIEW_INPUTS) $(CELL_LIBS_$(1)) FORCE
	mkdir -p $(OUT)/views
	LIBS="$(CELL_LIBS_$(1))" CORNER=$(1) $(VIEW_SOURCE) \
	$(STAMP) $(OUT)/views/$(1).stamp --log $(OUT)/logs/4_views_$(1).log --outputs $$@ \
	  --inputs $(VIEW_INPUTS) flow/views.tcl flow/wire_rc.tcl $(LEVEL_WIRE_RC) $(FLOW_SCRIPTS) $(CELL_LIBS_$(1)) $(MACRO_LIBS) $(SDC_FUNC) \
	  -- $(OPENROAD) -no_init -no_splash -exit flow/views.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(corner))))

$(OUT)/views/$(LEVEL).lef: $(foreach corner,$(VIEW_CORNERS),$(OUT)/views/$(LEVEL).$(corner).lib)
	test -f $@

# the top builds its partitions' views first. PARTITION_VIEWS=keep takes the views as they stand, while only the
# top's own scripts change.
PARTITION_VIEWS ?= build
ifneq ($(PARTITIONS),)
$(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).lef): FORCE
	if [ "$(PARTITION_VIEWS)" = keep ]; then test -f $@; \
	else $(MAKE) --no-print-directory LEVEL=$(word 2,$(subst /, ,$@)) views; fi

$(call PARTITION_LIBS,SS) $(call PARTITION_LIBS,FF) $(call PARTITION_LIBS,TT): $(PARTITION_LEFS)
endif

# CI: the group through global placement and scan, held to its constraints, macros and supplies
ci-place:
	$(MAKE) --no-print-directory LEVEL=rdx_group scan
	$(MAKE) --no-print-directory LEVEL=rdx_group check-place

check-place:
	test -f $(OUT)/3_2_scan.odb
	for mode in func shift; do \
	  CHECK_MODE=$$mode $(OPENROAD) -no_init -no_splash -exit flow/check_place.tcl 2>&1 | tee $(OUT)/logs/check_place_$$mode.log; \
	done
	$(PYTHON) flow/check_log.py $(OUT)/logs/check_place_func.log $(OUT)/logs/check_place_shift.log

clean-level:
	rm -rf $(OUT)

FORCE:

# every landing's checks: sign-off function checks, own tests, the group through placement, early sign-off
ci:
	$(PYTHON) tests/ci.py

# every level from a clean checkout to GDS and its hand-off, the whole sign-off of each level, flat timing and the
# own checks on the final databases. it takes hours and runs outside CI.
.PHONY: signoff
signoff:
	$(PYTHON) tests/full.py

# small layout pictures of the levels for runs/ and the README, from each level's final GDS (the band in stacked
# segments, the top with its partitions' layouts)
pictures:
	for level in $(LEVELS); do \
	  PLATFORM=$(PLATFORM) $(PYTHON_EXE) flow/layout_picture.py --width 400 build/$$level/6_final.gds runs/$$level.png || exit 1; \
	done

# clock tree, routing and the final layout. each stage reports setup at the slow corner and hold at the fast one,
# a corner a session.
.PHONY: cts route eco final port-clock handoff

cts: $(OUT)/4_cts.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_3_eco.odb
final: $(OUT)/6_final.gds

KLAYOUT ?= klayout
CORNER_NAME_SS := slow
CORNER_NAME_FF := fast
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules
export GDS_FILES := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# a level's partitions come as their own final layouts, one GDS for every instance of a partition
PARTITION_GDS := $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.gds)
export PARTITION_GDS

# the SRAMs have no layout in the kit
export GDS_ALLOW_EMPTY := fake.*

define corner_report
LIBS="$(CELL_LIBS_$(4))" MACRO_LIBS="$(MACRO_LIBS_$(4))" REPORT_STAGE=$(1)_$(CORNER_NAME_$(4)) REPORT_CORNER=$(4) \
	REPORT_DATABASE=$(2) REPORT_PARASITICS=$(3) \
	$(STAMP) $(OUT)/reports/$(1)_$(CORNER_NAME_$(4)).stamp --log $(OUT)/logs/$(1)_$(CORNER_NAME_$(4)).log \
	  --outputs $(OUT)/reports/$(1)_$(CORNER_NAME_$(4)).summary.txt \
	  --inputs $(OUT)/$(2) flow/corner_report.tcl flow/wire_rc.tcl $(LEVEL_WIRE_RC) $(FLOW_SCRIPTS) $(CELL_LIBS_$(4)) $(MACRO_LIBS_$(4)) $(SDC_FUNC) \
	  --values $(3) $(4) \
	  -- $(OPENROAD) -no_init -no_splash -exit flow/corner_report.tcl
endef

# a level may build its tree by a script of its own, and add a script to its global routing (with the files that
# the script sources in GLOBAL_ROUTE_INPUTS)
CTS_SCRIPT ?= flow/cts.tcl
export GLOBAL_ROUTE_TCL

$(OUT)/4_cts.odb: $(OUT)/3_place.odb $(CELL_LIBS_FF) FORCE
	FAST_LIBS="$(CELL_LIBS_FF)" \
	$(STAMP) $(OUT)/4_cts.stamp --log $(OUT)/logs/4_cts.log --outputs $@ \
	  --inputs $< $(CTS_SCRIPT) $(CTS_INPUTS) flow/wire_rc.tcl $(LEVEL_WIRE_RC) flow/port_clock.tcl $(FLOW_SCRIPTS) $(TIMING) $(CELL_LIBS_FF) \
	  $(if $(PORT_INPUT_LEAD)$(CLOCK_MAX_WIRE)$(PORT_LATE_LIMIT),--values "input lead: $(PORT_INPUT_LEAD)" "clock wire: $(CLOCK_MAX_WIRE)" $(if $(PORT_LATE_LIMIT),"late limit: $(PORT_LATE_LIMIT)") $(if $(HOLD_TRIM),"hold trim: $(HOLD_TRIM)") $(if $(WEST_PADDING),"west padding: $(WEST_PADDING)")) \
	  -- $(OPENROAD) -no_init -no_splash -exit $(CTS_SCRIPT)
	$(call corner_report,cts,4_cts.odb,placement,SS)
	$(call corner_report,cts,4_cts.odb,placement,FF)

# global route with its repairs, then the detailed route from its database, so that a detailed route starts again
# without the global route
$(OUT)/5_1_global_route.odb: $(OUT)/4_cts.odb FORCE
	$(STAMP) $(OUT)/5_1_global_route.stamp --log $(OUT)/logs/5_1_global_route.log --outputs $@ \
	  --inputs $< flow/global_route.tcl flow/wire_rc.tcl $(LEVEL_WIRE_RC) $(GLOBAL_ROUTE_TCL) $(GLOBAL_ROUTE_INPUTS) $(FLOW_SCRIPTS) $(TIMING) \
	  -- $(OPENROAD) -no_init -no_splash -exit flow/global_route.tcl

# a level with flow/levels/LEVEL.route.tcl routes in chunks of iterations, each saved (flow/route_chunks.tcl)
ROUTE_TCL := $(wildcard flow/levels/$(LEVEL).route.tcl)
ROUTE_SCRIPT := $(if $(ROUTE_TCL),flow/route_chunks.tcl flow/route_retry.tcl,flow/route.tcl)
$(OUT)/5_route.odb: $(OUT)/5_1_global_route.odb FORCE
	$(STAMP) $(OUT)/5_route.stamp --log $(OUT)/logs/5_route.log --outputs $@ \
	  --inputs $< $(ROUTE_SCRIPT) $(ROUTE_TCL) flow/via_resistance.tcl $(FLOW_SCRIPTS) $(TIMING) \
	  -- $(OPENROAD) -no_init -no_splash -exit $(firstword $(ROUTE_SCRIPT))
	$(call corner_report,route,5_route.odb,extracted,SS)
	$(call corner_report,route,5_route.odb,extracted,FF)

# extraction with the kit's rules and via resistances, for the ECO stage, the views and the hand-off
$(OUT)/%.spef: $(OUT)/%.odb FORCE
	EXTRACT_DATABASE=$< EXTRACT_SPEF=$@ \
	$(STAMP) $(OUT)/$*.spef.stamp --log $(OUT)/logs/$*_extract.log --outputs $@ \
	  --inputs $< flow/extract.tcl flow/via_resistance.tcl flow/load.tcl $(RCX_RULES) \
	  -- $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl

# a level's own ECO settings, read by flow/eco.tcl when the file exists
ECO_TCL := $(wildcard flow/levels/$(LEVEL).eco.tcl)

# timing ECO on the routed database: slew, hold and setup repaired on its extraction, then the changed nets routed
# again. the resizer judges the nets that it changes without their wires (EST-0027), so each round checks its routed
# result on a new extraction and buffers what is still over its limit, and a second round runs on the new extraction.
define eco_rule
$(OUT)/$(2).odb: $(OUT)/$(1).odb $(OUT)/$(1).spef $(CELL_LIBS_FF) FORCE
	FAST_LIBS="$(CELL_LIBS_FF)" ECO_SOURCE=$(1) ECO_TARGET=$(2) \
	$(STAMP) $(OUT)/$(2).stamp --log $(OUT)/logs/$(2).log --outputs $$@ \
	  --inputs $(OUT)/$(1).odb $(OUT)/$(1).spef flow/eco.tcl flow/route_retry.tcl flow/route_markers.tcl flow/port_clock.tcl flow/eco_clock.tcl flow/clock_split.tcl $(ECO_TCL) \
	    $(GLOBAL_ROUTE_TCL) $(GLOBAL_ROUTE_INPUTS) $(FLOW_SCRIPTS) \
	    $(TIMING) $(CELL_LIBS_FF) $(FAST_MACRO_LIBS) \
	  -- $(OPENROAD) -no_init -no_splash -exit flow/eco.tcl
endef
$(eval $(call eco_rule,5_route,5_2_eco))
$(eval $(call eco_rule,5_2_eco,5_3_eco))

$(OUT)/6_final.odb: $(OUT)/5_3_eco.odb FORCE
	$(STAMP) $(OUT)/6_final.stamp --log $(OUT)/logs/6_final.log --outputs $@ $(OUT)/6_final.def \
	  --inputs $< flow/final.tcl $(FLOW_SCRIPTS) $(PHYSICAL) \
	  -- $(OPENROAD) -no_init -no_splash -exit flow/final.tcl
	$(call corner_report,eco,5_3_eco.odb,extracted,SS)
	$(call corner_report,eco,5_3_eco.odb,extracted,FF)
	$(call corner_report,final,6_final.odb,extracted,SS)
	$(call corner_report,final,6_final.odb,extracted,FF)

$(OUT)/6_final.gds: $(OUT)/6_final.odb FORCE
	$(STAMP) $(OUT)/6_final_gds.stamp --log $(OUT)/logs/6_final_gds.log --outputs $@ \
	  --inputs $(OUT)/6_final.def flow/stream.py $(PHYSICAL) $(GDS_FILES) $(PARTITION_GDS) --values "$(GDS_ALLOW_EMPTY)" \
	  -- $(KLAYOUT) -zz -r flow/stream.py

# clock skew and insertion at the port registers of the final layout, a corner a session
define port_clock_rule
$(OUT)/reports/final_port_clock_$(1).txt: $(OUT)/6_final.odb $(OUT)/6_final.spef $(CELL_LIBS_$(1)) FORCE
	LIBS="$(CELL_LIBS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" REPORT_CORNER=$(1) \
	$(STAMP) $(OUT)/reports/final_port_clock_$(1).stamp --log $(OUT)/logs/final_port_clock_$(1).log --outputs $$@ \
	  --inputs $(OUT)/6_final.odb $(OUT)/6_final.spef flow/port_clock_report.tcl flow/port_clock.tcl $(FLOW_SCRIPTS) \
	    $(CELL_LIBS_$(1)) $(MACRO_LIBS_$(1)) $(SDC_FUNC) \
	  -- $(OPENROAD) -no_init -no_splash -exit flow/port_clock_report.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_clock_rule,$(corner))))

port-clock: $(foreach corner,$(VIEW_CORNERS),$(OUT)/reports/final_port_clock_$(corner).txt)
	cat $^

# hand-off views of a level, every one from its final layout: GDS, abstract, Liberty at each corner, each corner in a
# session of its own, netlist, parasitics, constraints by mode and the pin order of its edges. the kit has one set of
# extraction rules, so its one extraction stands for every corner. HANDOFF_SOURCE=keep takes the final layout and the
# partitions' views as they stand, without their stages.
HANDOFF ?= $(OUT)/handoff
HANDOFF_SOURCE ?= build
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_VIEWS := $(LEVEL).gds $(LEVEL).lef $(LEVEL).v $(LEVEL).pins.txt $(LEVEL).func.sdc $(LEVEL).shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(LEVEL).$(corner).lib $(LEVEL).$(corner).spef)
ifeq ($(HANDOFF_SOURCE),keep)
HANDOFF_INPUTS :=
else
HANDOFF_INPUTS := $(OUT)/6_final.gds $(PARTITION_LEFS)
endif

define handoff_session
$(2) $(3) > $(HANDOFF_LOGS)/$(LEVEL)_$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(LEVEL)_$(1).log; exit 1; }
endef

define handoff_view
$(call handoff_session,views_$(1),LIBS="$(CELL_LIBS_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" CORNER=$(1) \
  VIEW_DATABASE=$(OUT)/6_final.odb VIEW_SPEF=$(HANDOFF)/$(LEVEL).$(1).spef VIEW_DIR=$(HANDOFF) \
  VIEW_SDC=$(HANDOFF_LOGS)/$(LEVEL).view.$(1).sdc,$(OPENROAD) -no_init -no_splash -exit flow/views.tcl)
endef

define handoff_constraints
$(call handoff_session,$(1),HANDOFF=$(HANDOFF) HANDOFF_MODE=$(1) HANDOFF_SPEF=$(HANDOFF)/$(LEVEL).SS.spef,\
  $(OPENROAD) -no_init -no_splash -exit flow/handoff.tcl)
endef

handoff: $(HANDOFF_INPUTS)
	for input in $(OUT)/6_final.odb $(OUT)/6_final.gds $(foreach corner,$(VIEW_CORNERS),$(call PARTITION_LIBS,$(corner))); do \
	  test -s $$input || { echo "no $$input"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	cp $(OUT)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	$(call handoff_session,extract,EXTRACT_DATABASE=$(OUT)/6_final.odb EXTRACT_SPEF=$(HANDOFF)/$(LEVEL).SS.spef,\
	  $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl)
	ln -f $(HANDOFF)/$(LEVEL).SS.spef $(HANDOFF)/$(LEVEL).TT.spef
	ln -f $(HANDOFF)/$(LEVEL).SS.spef $(HANDOFF)/$(LEVEL).FF.spef
	$(call handoff_view,SS)
	$(call handoff_view,TT)
	$(call handoff_view,FF)
	$(call handoff_constraints,func)
	$(call handoff_constraints,shift)
	$(call handoff_session,pins,,$(OPENROAD) -python -exit flow/pin_order.py $(OUT)/6_final.odb $(HANDOFF)/$(LEVEL).pins.txt)
	$(PYTHON) flow/check_handoff.py $(HANDOFF) $(LEVEL) \
	  $(foreach partition,$(PARTITIONS),--partition $(partition)=build/$(partition)/6_final.gds) \
	  > $(HANDOFF_LOGS)/$(LEVEL)_check.log 2>&1; status=$$?; cat $(HANDOFF_LOGS)/$(LEVEL)_check.log; exit $$status

.PHONY: handoff-all pins
handoff-all:
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level handoff; done

# the pin order of every level's edges, kept in doc/pins
PIN_ORDER_DIR ?= doc/pins

pins:
	for level in $(LEVELS); do \
	  $(OPENROAD) -python -exit flow/pin_order.py build/$$level/6_final.odb $(PIN_ORDER_DIR)/$$level.txt; \
	done
