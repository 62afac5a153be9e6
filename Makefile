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
export LEVEL THREADS RTL_DIR SDC CLOCK_PERIOD_PS OUT_DIR PORT_VIEW_DIR FLOW_DIR

STAGE = sh flow/stage.sh
OPENROAD = openroad -no_init -exit
RTL = $(sort $(wildcard $(RTL_DIR)/*.v))
COMMON = flow/stage.sh flow/setup.tcl

ifeq ($(LEVEL),kamenz_sched)
PORT_VIEWS = $(PORT_VIEW_DIR)/kamenz_port.lef $(PORT_VIEW_DIR)/kamenz_port_SS.lib \
	$(PORT_VIEW_DIR)/kamenz_port_TT.lib $(PORT_VIEW_DIR)/kamenz_port_FF.lib
endif

.PHONY: synth floorplan scan pdn place-global place views images port-views model ci clean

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

place-global: pdn
	$(STAGE) place_global $(COMMON) flow/place_global.tcl flow/scan_stitch.tcl $(OUT_DIR)/pdn.odb $(SDC) -- \
		$(OPENROAD) flow/place_global.tcl

place: place-global
	$(STAGE) place_detail $(COMMON) flow/place_detail.tcl $(OUT_DIR)/global.odb $(SDC) -- \
		$(OPENROAD) flow/place_detail.tcl

# Partition views for the top, one session per corner
views: place
	$(STAGE) views_SS $(COMMON) flow/views.tcl $(OUT_DIR)/placed.odb $(SDC) -- \
		env CORNER=SS $(OPENROAD) flow/views.tcl
	$(STAGE) views_TT $(COMMON) flow/views.tcl $(OUT_DIR)/placed.odb $(SDC) -- \
		env CORNER=TT $(OPENROAD) flow/views.tcl
	$(STAGE) views_FF $(COMMON) flow/views.tcl $(OUT_DIR)/placed.odb $(SDC) -- \
		env CORNER=FF $(OPENROAD) flow/views.tcl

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

clean:
	rm -rf $(OUT_DIR)
