# kamenz-sched implementation flow

LEVEL ?= kamenz_port
THREADS ?= 6
BUILD_ROOT ?= build
RTL_DIR ?= rtl
SDC ?= constraints/$(LEVEL)/func.sdc
CLOCK_PERIOD_PS ?= 1176

OUT_DIR = $(BUILD_ROOT)/$(LEVEL)
PORT_VIEW_DIR = $(BUILD_ROOT)/kamenz_port/views
FLOW_DIR = flow
export LEVEL THREADS BUILD_ROOT RTL_DIR SDC CLOCK_PERIOD_PS OUT_DIR PORT_VIEW_DIR FLOW_DIR

STAGE = sh flow/stage.sh
OPENROAD = openroad -no_init -exit
RTL = $(sort $(wildcard $(RTL_DIR)/*.v))
COMMON = flow/stage.sh flow/setup.tcl

ifeq ($(LEVEL),kamenz_sched)
PORT_VIEWS = $(PORT_VIEW_DIR)/kamenz_port.lef $(PORT_VIEW_DIR)/kamenz_port_SS.lib \
	$(PORT_VIEW_DIR)/kamenz_port_TT.lib $(PORT_VIEW_DIR)/kamenz_port_FF.lib
endif

.PHONY: synth floorplan scan pdn place-global place cts route-global route-detail eco finish gds views images port-views model ci signoff clean

synth: $(if $(PORT_VIEWS),port-views)
	$(STAGE) synth $(COMMON) flow/synth.tcl flow/cell_table.py flow/cells/kamenz_clock_gate.v $(RTL) $(PORT_VIEWS) -- \
		sh -c 'yosys -c flow/synth.tcl && python3 flow/cell_table.py $(OUT_DIR)/synth_stat.txt \
		$(OUT_DIR)/synth_flat_stat.txt $(LEVEL) > $(OUT_DIR)/cells.rst' 

floorplan: synth
	$(STAGE) floorplan $(COMMON) flow/$(LEVEL)/floorplan.tcl $(OUT_DIR)/synth.v $(PORT_VIEWS) -- \
		$(OPENROAD) flow/$(LEVEL)/floorplan.tcl

scan: floorplan
	$(STAGE) scan $(COMMON) flow/scan_swap.tcl $(OUT_DIR)/floorplan.odb -- \
		$(OPENROAD) flow/scan_swap.tcl

pdn: scan
	$(STAGE) pdn $(COMMON) flow/$(LEVEL)/pdn.tcl $(OUT_DIR)/scan.odb -- \
		$(OPENROAD) flow/$(LEVEL)/pdn.tcl

# A level may wrap the shared placement or tree script with a script of its own
PLACE_GLOBAL_SCRIPT = $(or $(wildcard flow/$(LEVEL)/place_global.tcl),flow/place_global.tcl)
PLACE_DETAIL_SCRIPT = $(or $(wildcard flow/$(LEVEL)/place_detail.tcl),flow/place_detail.tcl)
CTS_SCRIPT = $(or $(wildcard flow/$(LEVEL)/cts.tcl),flow/cts.tcl)
ROUTE_GLOBAL_SCRIPT = $(or $(wildcard flow/$(LEVEL)/route_global.tcl),flow/route_global.tcl)
ROUTE_DETAIL_SCRIPT = $(or $(wildcard flow/$(LEVEL)/route_detail.tcl),flow/route_detail.tcl)
# The top's ECO repairs slew, setup and hold on its extracted layout (eco_repair.tcl) and routes the
# changed nets and the nets of the router's own violations again (eco_route.tcl). Its detailed route
# therefore goes on with violations, and eco_route_check.tcl fails on any that the ECO's route leaves,
# apart from markers against the ECO's own keep-outs that the router's checker no longer finds once
# they are removed. TOP_ECO=none
# takes the routed layout as it is (eco.tcl), as S28 was built.
TOP_ECO ?= repair
ifeq ($(LEVEL)-$(TOP_ECO),kamenz_sched-repair)
ECO_SCRIPT = flow/kamenz_sched/eco_repair.tcl
ECO_INPUTS = flow/kamenz_sched/eco_repair.tcl flow/kamenz_sched/eco_extract.tcl flow/kamenz_sched/eco_skew.tcl
ECO_ROUTE = flow/kamenz_sched/eco_route.tcl
export ROUTE_DETAIL_VIOLATIONS_ALLOWED = 1
# Further passes of the same ECO (ECO_PASS=2 to 4) repair what the route of the pass before left: on
# S53 the first pass's route read setup -2.4 ps at SS and hold -7.5 ps at FF at bank 3's address pins,
# the second pass's route still read hold -7.7 ps there, and the third pass's route (S53c) missed hold by
# 0.6 ps in flat timing. Pass N writes routed_ecoN.odb, and the last routed_eco.odb, which the
# finishing stage reads.
export ECO_PASSES = 4
else
ECO_SCRIPT = $(or $(wildcard flow/$(LEVEL)/eco.tcl),flow/eco.tcl)
ECO_INPUTS = $(wildcard flow/$(LEVEL)/eco.tcl flow/$(LEVEL)/sram_vias.tcl)
ECO_ROUTE =
endif
GDS_SCRIPT = $(or $(wildcard flow/$(LEVEL)/gds.sh),flow/gds.sh)

place-global: pdn
	$(STAGE) place_global $(COMMON) flow/place_global.tcl $(wildcard flow/$(LEVEL)/place_global.tcl flow/$(LEVEL)/wire_rc.tcl) flow/scan_stitch.tcl $(OUT_DIR)/pdn.odb $(SDC) $(PORT_VIEWS) -- \
		$(OPENROAD) $(PLACE_GLOBAL_SCRIPT)

place: place-global
	$(STAGE) place_detail $(COMMON) flow/place_detail.tcl $(wildcard flow/$(LEVEL)/place_detail.tcl flow/$(LEVEL)/wire_rc.tcl) $(OUT_DIR)/global.odb $(SDC) $(PORT_VIEWS) -- \
		$(OPENROAD) $(PLACE_DETAIL_SCRIPT)

# Clock tree, routing and finishing, with the slow and fast corners loaded together
BACKEND = flow/stage.sh flow/setup.tcl flow/corners.tcl
FINAL = $(OUT_DIR)/final.odb $(OUT_DIR)/final.spef

cts: place
	$(STAGE) cts $(BACKEND) flow/cts.tcl $(wildcard flow/$(LEVEL)/cts.tcl flow/$(LEVEL)/repair.tcl flow/$(LEVEL)/wire_rc.tcl flow/$(LEVEL)/hold_margin.tcl) $(OUT_DIR)/placed.odb $(SDC) $(PORT_VIEWS) -- \
		$(OPENROAD) $(CTS_SCRIPT)
	@grep -a -h '^cts:' $(OUT_DIR)/cts.log

route-global: cts
	$(STAGE) route_global $(BACKEND) flow/route_global.tcl $(wildcard flow/$(LEVEL)/route_global.tcl flow/$(LEVEL)/repair.tcl flow/$(LEVEL)/wire_rc.tcl flow/$(LEVEL)/hold_margin.tcl) $(OUT_DIR)/cts.odb $(SDC) $(PORT_VIEWS) -- \
		$(OPENROAD) $(ROUTE_GLOBAL_SCRIPT)
	@grep -a -h '^route_global:' $(OUT_DIR)/route_global.log

route-detail: route-global
	$(STAGE) route_detail $(BACKEND) flow/route_detail.tcl $(wildcard flow/$(LEVEL)/route_detail.tcl) $(OUT_DIR)/grt.odb -- \
		$(OPENROAD) $(ROUTE_DETAIL_SCRIPT)
	@grep -a -h '^route_detail:' $(OUT_DIR)/route_detail.log

# Timing ECO on the routed layout: Vt swaps that keep every wire in the partition; at the top, the
# repair on the extracted layout, and a detailed route in a stage of its own
eco: route-detail
	$(STAGE) eco $(BACKEND) flow/eco.tcl flow/eco_apply.tcl $(ECO_INPUTS) $(OUT_DIR)/routed.odb $(SDC) $(PORT_VIEWS) -- \
		$(OPENROAD) $(ECO_SCRIPT)
	@grep -a -h -E '^eco(_[a-z]+)?:' $(OUT_DIR)/eco.log | grep -v ' -> '
ifneq ($(ECO_ROUTE),)
	$(STAGE) eco_route $(BACKEND) $(ECO_ROUTE) $(OUT_DIR)/eco_grt.odb -- \
		$(OPENROAD) $(ECO_ROUTE)
	@grep -a -h '^eco_route:' $(OUT_DIR)/eco_route.log
	ECO_ROUTED=routed_eco1.odb $(STAGE) eco_route_check $(BACKEND) flow/kamenz_sched/eco_route_check.tcl $(OUT_DIR)/routed_eco1.odb $(OUT_DIR)/reports/eco_drc.rpt $(OUT_DIR)/reports/eco_keepouts.tsv -- \
		$(OPENROAD) flow/kamenz_sched/eco_route_check.tcl
	@grep -a -h '^eco_route_check:' $(OUT_DIR)/eco_route_check.log
	ECO_PASS=2 $(STAGE) eco2 $(BACKEND) flow/eco.tcl flow/eco_apply.tcl $(ECO_INPUTS) $(OUT_DIR)/routed_eco1.odb $(SDC) $(PORT_VIEWS) -- \
		$(OPENROAD) $(ECO_SCRIPT)
	@grep -a -h -E '^eco(_[a-z]+)?:' $(OUT_DIR)/eco2.log | grep -v ' -> '
	ECO_PASS=2 $(STAGE) eco2_route $(BACKEND) $(ECO_ROUTE) $(OUT_DIR)/eco2_grt.odb -- \
		$(OPENROAD) $(ECO_ROUTE)
	@grep -a -h '^eco_route:' $(OUT_DIR)/eco2_route.log
	ECO_DRC_REPORT=$(OUT_DIR)/reports/eco2_drc.rpt ECO_KEEPOUTS=$(OUT_DIR)/reports/eco2_keepouts.tsv ECO_ROUTED=routed_eco2.odb \
		$(STAGE) eco2_route_check $(BACKEND) flow/kamenz_sched/eco_route_check.tcl $(OUT_DIR)/routed_eco2.odb $(OUT_DIR)/reports/eco2_drc.rpt $(OUT_DIR)/reports/eco2_keepouts.tsv -- \
		$(OPENROAD) flow/kamenz_sched/eco_route_check.tcl
	@grep -a -h '^eco_route_check:' $(OUT_DIR)/eco2_route_check.log
	ECO_PASS=3 $(STAGE) eco3 $(BACKEND) flow/eco.tcl flow/eco_apply.tcl $(ECO_INPUTS) $(OUT_DIR)/routed_eco2.odb $(SDC) $(PORT_VIEWS) -- \
		$(OPENROAD) $(ECO_SCRIPT)
	@grep -a -h -E '^eco(_[a-z]+)?:' $(OUT_DIR)/eco3.log | grep -v ' -> '
	ECO_PASS=3 $(STAGE) eco3_route $(BACKEND) $(ECO_ROUTE) $(OUT_DIR)/eco3_grt.odb -- \
		$(OPENROAD) $(ECO_ROUTE)
	@grep -a -h '^eco_route:' $(OUT_DIR)/eco3_route.log
	ECO_DRC_REPORT=$(OUT_DIR)/reports/eco3_drc.rpt ECO_KEEPOUTS=$(OUT_DIR)/reports/eco3_keepouts.tsv ECO_ROUTED=routed_eco3.odb \
		$(STAGE) eco3_route_check $(BACKEND) flow/kamenz_sched/eco_route_check.tcl $(OUT_DIR)/routed_eco3.odb $(OUT_DIR)/reports/eco3_drc.rpt $(OUT_DIR)/reports/eco3_keepouts.tsv -- \
		$(OPENROAD) flow/kamenz_sched/eco_route_check.tcl
	@grep -a -h '^eco_route_check:' $(OUT_DIR)/eco3_route_check.log
	ECO_PASS=4 $(STAGE) eco4 $(BACKEND) flow/eco.tcl flow/eco_apply.tcl $(ECO_INPUTS) $(OUT_DIR)/routed_eco3.odb $(SDC) $(PORT_VIEWS) -- \
		$(OPENROAD) $(ECO_SCRIPT)
	@grep -a -h -E '^eco(_[a-z]+)?:' $(OUT_DIR)/eco4.log | grep -v ' -> '
	ECO_PASS=4 $(STAGE) eco4_route $(BACKEND) $(ECO_ROUTE) $(OUT_DIR)/eco4_grt.odb -- \
		$(OPENROAD) $(ECO_ROUTE)
	@grep -a -h '^eco_route:' $(OUT_DIR)/eco4_route.log
	ECO_DRC_REPORT=$(OUT_DIR)/reports/eco4_drc.rpt ECO_KEEPOUTS=$(OUT_DIR)/reports/eco4_keepouts.tsv ECO_ROUTED=routed_eco.odb \
		$(STAGE) eco4_route_check $(BACKEND) flow/kamenz_sched/eco_route_check.tcl $(OUT_DIR)/routed_eco.odb $(OUT_DIR)/reports/eco4_drc.rpt $(OUT_DIR)/reports/eco4_keepouts.tsv -- \
		$(OPENROAD) flow/kamenz_sched/eco_route_check.tcl
	@grep -a -h '^eco_route_check:' $(OUT_DIR)/eco4_route_check.log
endif

finish: eco
	$(STAGE) finish $(BACKEND) flow/finish.tcl $(OUT_DIR)/routed_eco.odb $(SDC) $(PORT_VIEWS) -- \
		$(OPENROAD) flow/finish.tcl
	@grep -a -h -E '^(finish|final):' $(OUT_DIR)/finish.log

# GDS by KLayout, with the partition's own GDS merged in at the top
gds: finish
	$(STAGE) gds flow/stage.sh flow/gds.sh $(wildcard flow/$(LEVEL)/gds.sh) $(OUT_DIR)/final.def $(if $(PORT_VIEWS),$(BUILD_ROOT)/kamenz_port/final.gds) -- \
		sh $(GDS_SCRIPT)
	@grep -a -h '^gds:' $(OUT_DIR)/gds.log

# Partition views for the top, one session per corner
# PORT_VIEW_SOURCE=placed writes them from the placed database, which CI uses because it does not route the partition.
# PORT_VIEW_SOURCE=global writes them from the global route, so that the top can start while the partition is routed.
PORT_VIEW_SOURCE ?= final
export PORT_VIEW_SOURCE
# Every source writes the same files, so each clears the others' stamps.
VIEW_STAMPS = $(foreach prefix,views final_views global_views,$(foreach corner,SS TT FF,$(OUT_DIR)/$(prefix)_$(corner).stamp))
ifeq ($(PORT_VIEW_SOURCE),placed)
views: place
	rm -f $(filter-out $(OUT_DIR)/views_%,$(VIEW_STAMPS))
	$(STAGE) views_SS $(COMMON) flow/views.tcl $(OUT_DIR)/placed.odb $(SDC) -- \
		env CORNER=SS $(OPENROAD) flow/views.tcl
	$(STAGE) views_TT $(COMMON) flow/views.tcl $(OUT_DIR)/placed.odb $(SDC) -- \
		env CORNER=TT $(OPENROAD) flow/views.tcl
	$(STAGE) views_FF $(COMMON) flow/views.tcl $(OUT_DIR)/placed.odb $(SDC) -- \
		env CORNER=FF $(OPENROAD) flow/views.tcl

else ifeq ($(PORT_VIEW_SOURCE),global)
views: route-global
	rm -f $(filter-out $(OUT_DIR)/global_views_%,$(VIEW_STAMPS))
	$(STAGE) global_views_SS $(BACKEND) flow/final_views.tcl flow/view_checks.tcl flow/view_checks.py flow/kamenz_port/pin_order.tcl $(OUT_DIR)/grt.odb $(SDC) -- \
		env CORNER=SS VIEW_SOURCE=global $(OPENROAD) flow/final_views.tcl
	$(STAGE) global_views_TT $(BACKEND) flow/final_views.tcl flow/view_checks.tcl flow/view_checks.py $(OUT_DIR)/grt.odb $(SDC) -- \
		env CORNER=TT VIEW_SOURCE=global $(OPENROAD) flow/final_views.tcl
	$(STAGE) global_views_FF $(BACKEND) flow/final_views.tcl flow/view_checks.tcl flow/view_checks.py $(OUT_DIR)/grt.odb $(SDC) -- \
		env CORNER=FF VIEW_SOURCE=global $(OPENROAD) flow/final_views.tcl
	@grep -a -h -E '^(final_views|pin_order):' $(OUT_DIR)/global_views_SS.log $(OUT_DIR)/global_views_TT.log $(OUT_DIR)/global_views_FF.log

else
views: finish
	rm -f $(filter-out $(OUT_DIR)/final_views_%,$(VIEW_STAMPS))
	$(STAGE) final_views_SS $(BACKEND) flow/final_views.tcl flow/view_checks.tcl flow/view_checks.py flow/kamenz_port/pin_order.tcl $(FINAL) $(SDC) -- \
		env CORNER=SS $(OPENROAD) flow/final_views.tcl
	$(STAGE) final_views_TT $(BACKEND) flow/final_views.tcl flow/view_checks.tcl flow/view_checks.py $(FINAL) $(SDC) -- \
		env CORNER=TT $(OPENROAD) flow/final_views.tcl
	$(STAGE) final_views_FF $(BACKEND) flow/final_views.tcl flow/view_checks.tcl flow/view_checks.py $(FINAL) $(SDC) -- \
		env CORNER=FF $(OPENROAD) flow/final_views.tcl
	@grep -a -h -E '^(final_views|pin_order):' $(OUT_DIR)/final_views_SS.log $(OUT_DIR)/final_views_TT.log $(OUT_DIR)/final_views_FF.log
endif

port-views:
	$(MAKE) views LEVEL=kamenz_port SDC=constraints/kamenz_port/func.sdc

# Layout pictures for the documents
images: place
	$(STAGE) image $(COMMON) flow/image.tcl flow/image.py flow/image.sh $(OUT_DIR)/placed.odb -- \
		sh flow/image.sh

model:
	sh model/run_models.sh

ci:
	bash scripts/ci.sh

# Both levels to GDS from a clean checkout, then sign-off and the project's own checks
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(OUT_DIR)

# Hand-off views of both levels, written in their own sessions and assembled into build/handoff
HANDOFF_DIR = $(BUILD_ROOT)/handoff
HANDOFF_SDC = $(wildcard constraints/$(LEVEL)/*.sdc) signoff/$(LEVEL).toml
export HANDOFF_DIR
.PHONY: handoff handoff-views handoff-sdc flat

# The top's Liberty and abstract, one session per corner with only that corner loaded
handoff-views: finish
	$(STAGE) handoff_views_SS $(COMMON) flow/handoff_views.tcl flow/view_checks.tcl flow/view_checks.py $(FINAL) $(SDC) $(PORT_VIEWS) -- \
		env CORNER=SS $(OPENROAD) flow/handoff_views.tcl
	$(STAGE) handoff_views_TT $(COMMON) flow/handoff_views.tcl flow/view_checks.tcl flow/view_checks.py $(FINAL) $(SDC) $(PORT_VIEWS) -- \
		env CORNER=TT $(OPENROAD) flow/handoff_views.tcl
	$(STAGE) handoff_views_FF $(COMMON) flow/handoff_views.tcl flow/view_checks.tcl flow/view_checks.py $(FINAL) $(SDC) $(PORT_VIEWS) -- \
		env CORNER=FF $(OPENROAD) flow/handoff_views.tcl
	@grep -a -h '^handoff_views:' $(OUT_DIR)/handoff_views_SS.log $(OUT_DIR)/handoff_views_TT.log $(OUT_DIR)/handoff_views_FF.log

# Each mode's constraints, resolved on the final layout at SS
handoff-sdc: finish
	$(STAGE) handoff_sdc_func $(COMMON) flow/handoff_sdc.tcl $(FINAL) $(HANDOFF_SDC) $(PORT_VIEWS) -- \
		env MODE=func $(OPENROAD) flow/handoff_sdc.tcl
	$(STAGE) handoff_sdc_shift $(COMMON) flow/handoff_sdc.tcl $(FINAL) $(HANDOFF_SDC) $(PORT_VIEWS) -- \
		env MODE=shift $(OPENROAD) flow/handoff_sdc.tcl
	$(STAGE) handoff_sdc_capture $(COMMON) flow/handoff_sdc.tcl $(FINAL) $(HANDOFF_SDC) $(PORT_VIEWS) -- \
		env MODE=capture $(OPENROAD) flow/handoff_sdc.tcl
	@grep -a -h '^handoff_sdc:' $(OUT_DIR)/handoff_sdc_func.log $(OUT_DIR)/handoff_sdc_shift.log $(OUT_DIR)/handoff_sdc_capture.log

# Both levels come from their final layouts, whatever PORT_VIEW_SOURCE is set to
handoff:
	$(MAKE) gds views handoff-sdc LEVEL=kamenz_port SDC=constraints/kamenz_port/func.sdc PORT_VIEW_SOURCE=final
	$(MAKE) gds handoff-views handoff-sdc LEVEL=kamenz_sched SDC=constraints/kamenz_sched/func.sdc PORT_VIEW_SOURCE=final
	bash scripts/handoff.sh

# IR feed points of both sign-off runs, from the top's power grid; fails if the committed ones differ
IR_SOURCES_DIR = $(BUILD_ROOT)/ir_sources
IR_SOURCES_COMMITTED ?= signoff
.PHONY: ir-sources
ir-sources:
	mkdir -p $(IR_SOURCES_DIR)
	env TOP_ODB=$(BUILD_ROOT)/kamenz_sched/pdn.odb OUT_DIR=$(IR_SOURCES_DIR) $(OPENROAD) scripts/ir_sources.tcl
	diff $(IR_SOURCES_COMMITTED)/kamenz_port.ir_sources.toml $(IR_SOURCES_DIR)/kamenz_port.ir_sources.toml
	diff $(IR_SOURCES_COMMITTED)/kamenz_sched.ir_sources.toml $(IR_SOURCES_DIR)/kamenz_sched.ir_sources.toml

# Flat timing of both levels' final netlists and extractions in every mode and corner
# The flow extracts once with the platform's single rule set, so every corner reads the same SPEF.
FLAT_JOBS ?= 2
flat:
	$(MAKE) gds views LEVEL=kamenz_port SDC=constraints/kamenz_port/func.sdc PORT_VIEW_SOURCE=final
	$(MAKE) gds LEVEL=kamenz_sched SDC=constraints/kamenz_sched/func.sdc PORT_VIEW_SOURCE=final
	python3 scripts/flat_timing.py --jobs $(FLAT_JOBS) --out $(BUILD_ROOT)/flat \
		--top-netlist $(BUILD_ROOT)/kamenz_sched/final.v --top-spef $(BUILD_ROOT)/kamenz_sched/final.spef \
		--port-netlist $(BUILD_ROOT)/kamenz_port/final.v --port-spef $(BUILD_ROOT)/kamenz_port/final.spef
