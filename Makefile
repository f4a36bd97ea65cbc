# ----------------------------------------------------------------------------
# Makefile  Eboli-PRACH implementation flow
# ----------------------------------------------------------------------------

NUM_THREADS   ?= 8
ROUTE_THREADS ?= 12
TIMING_DRIVEN ?= 1
CLOCK_SPACING ?= 0
ECO_SPLIT     ?= 0
ECO_RESUME    ?= 0
BUILD       ?= build/flow
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
SIGNOFF     ?= signoff/eboli_prach.toml

export FLOW_HOME   ?= /opt/orfs/flow
export PDK_ROOT    ?= /opt/pdk
export NUM_THREADS
export QT_QPA_PLATFORM := offscreen
export VIEWS_DIR   := $(BUILD)/views

CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8
YOSYS     := yosys
OPENROAD  := openroad -no_init -exit

SHELL     := /bin/bash
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/eboli_prach.sdc

# Clock insertion and window of a stage's database, kept beside it as a
# figure. Only a crash fails the stage, since the targets are judged at
# sign-off.
# $(call insertion,DIR,ODB[,SPEF_STEM,NAME,GRT]): GRT set measures on global
# routing's estimates
insertion = INSERTION_ODB=$(2) $(if $(3),INSERTION_SPEF=$(3)) $(if $(5),INSERTION_GRT=1) $(OPENROAD) scripts/clock_insertion.tcl \
            > $(1)/insertion$(if $(4),_$(4)).txt 2>&1; grep -q "^insertion" $(1)/insertion$(if $(4),_$(4)).txt

# Overflow left in a global routing database (scripts/route_overflow.py)
overflow  = OVERFLOW_ODB=$(1) openroad -no_init -python -exit scripts/route_overflow.py

.PHONY: all synth floorplan global-place place scan cts clock-insertion global-route route-overflow detail-route eco eco-detour eco-hold final \
        reports check ci-flow early ci bench model-check units signoff signoff-own xstate clock-stop power-sources views clean-flow FORCE
all: final

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A stage runs again only when the hash of its inputs' contents and settings
# differs from the one stored beside its outputs. Dates are never compared.
# $(call stage,KEY_FILE,INPUTS,SETTINGS,COMMAND)
define stage
	@mkdir -p $(dir $(1))
	@key=$$( (cat $(2); echo "$(3)") | sha256sum | cut -c1-32 ); \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$key" ]; then \
	    echo "$(notdir $(patsubst %/,%,$(dir $(1)))): up to date"; \
	else \
	    rm -f $(1); \
	    $(4) && echo "$$key" > $(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------
$(VIEWS_DIR)/key: FORCE
	$(call stage,$@,flow/views.tcl,$(PDK_ROOT),tclsh flow/views.tcl $(VIEWS_DIR))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(BUILD)/synth/key
$(BUILD)/synth/key: FORCE
	$(call stage,$@,flow/synth.tcl $(RTL_FILES),$(RTL_FILES) $(CELL_LIBS), \
	    TOP=eboli_prach STAGE_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" \
	    SLOW_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    SRAM_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib \
	    $(YOSYS) -q -c flow/synth.tcl -l $(BUILD)/synth/synth.log)

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
floorplan: $(BUILD)/floorplan/key
$(BUILD)/floorplan/key: $(BUILD)/synth/key $(VIEWS_DIR)/key FORCE
	$(call stage,$@,flow/floorplan.tcl flow/pdn.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/synth/eboli_prach.v $(VIEWS_DIR)/key,, \
	    STAGE_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/eboli_prach.v \
	    $(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/floorplan/floorplan.log; false; })

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global-place: $(BUILD)/global_place/key
$(BUILD)/global_place/key: $(BUILD)/floorplan/key FORCE
	$(call stage,$@,flow/global_place.tcl flow/padding.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/floorplan/eboli_prach.odb,$(NUM_THREADS) $(TIMING_DRIVEN), \
	    STAGE_DIR=$(BUILD)/global_place FLOORPLAN_ODB=$(BUILD)/floorplan/eboli_prach.odb TIMING_DRIVEN=$(TIMING_DRIVEN) \
	    $(OPENROAD) flow/global_place.tcl > $(BUILD)/global_place/global_place.log 2>&1 \
	    || { tail -20 $(BUILD)/global_place/global_place.log; false; })

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan: $(BUILD)/scan/key
$(BUILD)/scan/key: $(BUILD)/global_place/key FORCE
	$(call stage,$@,flow/scan.tcl flow/padding.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/global_place/eboli_prach.odb,$(NUM_THREADS), \
	    STAGE_DIR=$(BUILD)/scan PLACED_ODB=$(BUILD)/global_place/eboli_prach.odb \
	    $(OPENROAD) flow/scan.tcl > $(BUILD)/scan/scan.log 2>&1 \
	    || { tail -20 $(BUILD)/scan/scan.log; false; })

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------
place: $(BUILD)/place/key
$(BUILD)/place/key: $(BUILD)/scan/key FORCE
	$(call stage,$@,flow/place.tcl flow/padding.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/scan/eboli_prach.odb,$(NUM_THREADS), \
	    STAGE_DIR=$(BUILD)/place GLOBAL_ODB=$(BUILD)/scan/eboli_prach.odb \
	    $(OPENROAD) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	    || { tail -20 $(BUILD)/place/place.log; false; })

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
cts: $(BUILD)/cts/key
$(BUILD)/cts/key: $(BUILD)/place/key FORCE
	$(call stage,$@,flow/cts.tcl flow/clock_nets.tcl flow/clock_rc.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/place/eboli_prach.odb,$(NUM_THREADS), \
	    STAGE_DIR=$(BUILD)/cts PLACED_ODB=$(BUILD)/place/eboli_prach.odb \
	    $(OPENROAD) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	    && { $(call insertion,$(BUILD)/cts,$(BUILD)/cts/eboli_prach.odb); } \
	    || { tail -20 $(BUILD)/cts/cts.log; false; })

clock-insertion: $(BUILD)/cts/key
	INSERTION_ODB=$(BUILD)/cts/eboli_prach.odb $(OPENROAD) scripts/clock_insertion.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global-route: $(BUILD)/global_route/key
$(BUILD)/global_route/key: $(BUILD)/cts/key FORCE
	$(call stage,$@,flow/global_route.tcl flow/clock_balance.tcl flow/hold_links.tcl flow/clock_nets.tcl flow/clock_rc.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/cts/eboli_prach.odb,$(NUM_THREADS) $(CLOCK_SPACING), \
	    STAGE_DIR=$(BUILD)/global_route CTS_ODB=$(BUILD)/cts/eboli_prach.odb CLOCK_SPACING=$(CLOCK_SPACING) \
	    $(OPENROAD) flow/global_route.tcl > $(BUILD)/global_route/global_route.log 2>&1 \
	    && { $(call insertion,$(BUILD)/global_route,$(BUILD)/global_route/eboli_prach.odb,,,grt); } \
	    && { $(call overflow,$(BUILD)/global_route/eboli_prach.odb) > $(BUILD)/global_route/overflow.txt 2>&1; \
	         grep -q "^route_overflow" $(BUILD)/global_route/overflow.txt; } \
	    || { tail -20 $(BUILD)/global_route/global_route.log; false; })

# The overflow that the stage's last pass left, the entry criterion of
# detailed routing. The stage keeps it as a figure (overflow.txt); this
# target fails on any overflow.
route-overflow: $(BUILD)/global_route/key
	$(call overflow,$(BUILD)/global_route/eboli_prach.odb)

detail-route: $(BUILD)/detail_route/key
$(BUILD)/detail_route/key: $(BUILD)/global_route/key FORCE
	$(call stage,$@,flow/detail_route.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/global_route/eboli_prach.odb $(BUILD)/global_route/eboli_prach.guide,$(ROUTE_THREADS), \
	    NUM_THREADS=$(ROUTE_THREADS) STAGE_DIR=$(BUILD)/detail_route GLOBAL_ODB=$(BUILD)/global_route/eboli_prach.odb \
	    GUIDE_FILE=$(BUILD)/global_route/eboli_prach.guide \
	    $(OPENROAD) flow/detail_route.tcl > $(BUILD)/detail_route/detail_route.log 2>&1 \
	    || { tail -20 $(BUILD)/detail_route/detail_route.log; false; })

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
eco: $(BUILD)/eco/key
$(BUILD)/eco/key: $(BUILD)/detail_route/key FORCE
	$(call stage,$@,flow/eco.tcl flow/eco_lib.tcl flow/eco_repair.tcl flow/route_points.py flow/port_buffers.tcl flow/eco_route.tcl flow/eco_check.tcl flow/hold_links.tcl flow/extract.tcl flow/clock_nets.tcl flow/clock_rc.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/detail_route/eboli_prach.odb,$(ROUTE_THREADS) $(ECO_SPLIT), \
	    NUM_THREADS=$(ROUTE_THREADS) STAGE_DIR=$(BUILD)/eco ROUTED_ODB=$(BUILD)/detail_route/eboli_prach.odb ECO_SPLIT=$(ECO_SPLIT) ECO_RESUME=$(ECO_RESUME) \
	    $(OPENROAD) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 \
	    && { $(call insertion,$(BUILD)/eco,$(BUILD)/eco/routed.odb,$(BUILD)/eco/routed,routed); } \
	    && { $(call insertion,$(BUILD)/eco,$(BUILD)/eco/eboli_prach.odb,$(BUILD)/eco/final,eco); } \
	    || { tail -20 $(BUILD)/eco/eco.log; false; })

# Repeaters and routes that the ECO's input kept on detours
# (flow/eco_detour.tcl)
eco-detour: $(BUILD)/eco_detour/key
$(BUILD)/eco_detour/key: $(BUILD)/eco/key FORCE
	$(call stage,$@,flow/eco_detour.tcl flow/eco_move.tcl flow/detours.py flow/eco_repair.tcl flow/eco_lib.tcl flow/route_points.py flow/port_buffers.tcl flow/eco_route.tcl flow/eco_check.tcl flow/hold_links.tcl flow/extract.tcl flow/clock_nets.tcl flow/clock_rc.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/eco/eboli_prach.odb,$(ROUTE_THREADS), \
	    NUM_THREADS=$(ROUTE_THREADS) STAGE_DIR=$(BUILD)/eco_detour ECO_ODB=$(BUILD)/eco/eboli_prach.odb \
	    $(OPENROAD) flow/eco_detour.tcl > $(BUILD)/eco_detour/eco_detour.log 2>&1 \
	    && { $(call insertion,$(BUILD)/eco_detour,$(BUILD)/eco_detour/eboli_prach.odb,$(BUILD)/eco_detour/final,detour); } \
	    || { tail -20 $(BUILD)/eco_detour/eco_detour.log; false; })

# A last round of hold repair on the ECO's result (flow/eco_hold.tcl)
eco-hold: $(BUILD)/eco_hold/key
$(BUILD)/eco_hold/key: $(BUILD)/eco_detour/key FORCE
	$(call stage,$@,flow/eco_hold.tcl flow/clock_slew.tcl flow/clock_guides.tcl flow/eco_diodes.tcl flow/eco_trim.tcl flow/clock_balance.tcl scripts/clock_insertion.tcl flow/eco_lib.tcl flow/eco_route.tcl flow/eco_check.tcl flow/hold_links.tcl flow/extract.tcl flow/clock_nets.tcl flow/clock_rc.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/eco_detour/eboli_prach.odb,$(ROUTE_THREADS), \
	    NUM_THREADS=$(ROUTE_THREADS) STAGE_DIR=$(BUILD)/eco_hold ECO_ODB=$(BUILD)/eco_detour/eboli_prach.odb ECO_SPEF=$(BUILD)/eco_detour/final \
	    $(OPENROAD) flow/eco_hold.tcl > $(BUILD)/eco_hold/eco_hold.log 2>&1 \
	    && { $(call insertion,$(BUILD)/eco_hold,$(BUILD)/eco_hold/eboli_prach.odb,$(BUILD)/eco_hold/final,hold); } \
	    || { tail -20 $(BUILD)/eco_hold/eco_hold.log; false; })

# ----------------------------------------------------------------------------
# Fill, final database and GDS
# ----------------------------------------------------------------------------
PLATFORM  := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
GDS_LEFS  := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef,$(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef,$(abspath $(VIEWS_DIR))/$(SRAM).lef
# Lists with commas are held in variables: a literal comma inside $(call)
# would end the argument there
GDS_FILES := $(CELL_GDS),$(SRAM_GDS)

final: $(BUILD)/final/key
$(BUILD)/final/key: $(BUILD)/eco_hold/key FORCE
	$(call stage,$@,flow/finish.tcl flow/load.tcl scripts/stream_gds.py \
	    $(BUILD)/eco_hold/eboli_prach.odb,, \
	    STAGE_DIR=$(BUILD)/final ROUTED_ODB=$(BUILD)/eco_hold/eboli_prach.odb \
	    $(OPENROAD) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 \
	    && klayout -b -r scripts/stream_gds.py -rd tech=$(PLATFORM)/sky130hd.lyt \
	        -rd def_file=$(BUILD)/final/eboli_prach.def -rd gds=$(BUILD)/final/eboli_prach.gds \
	        -rd lefs=$(GDS_LEFS) -rd layouts=$(GDS_FILES) \
	        > $(BUILD)/final/gds.log 2>&1 \
	    || { tail -20 $(BUILD)/final/finish.log $(BUILD)/final/gds.log; false; })

# ----------------------------------------------------------------------------
# Reports and checks of the placed, stitched design
# ----------------------------------------------------------------------------
reports: $(BUILD)/reports/func.key $(BUILD)/reports/shift.key
$(BUILD)/reports/%.key: $(BUILD)/scan/key FORCE
	$(call stage,$@,flow/report.tcl flow/load.tcl $(SDC_FILES) \
	    $(BUILD)/scan/eboli_prach.odb,$*, \
	    MODE=$* STAGE_DIR=$(BUILD)/reports PLACED_ODB=$(BUILD)/scan/eboli_prach.odb \
	    $(OPENROAD) flow/report.tcl > $(BUILD)/reports/$*.log 2>&1 \
	    || { tail -20 $(BUILD)/reports/$*.log; false; })

check: $(BUILD)/check/key
$(BUILD)/check/key: $(BUILD)/scan/key FORCE
	$(call stage,$@,scripts/check_floorplan.tcl scripts/check_scan.tcl $(BUILD)/scan/eboli_prach.odb,, \
	    PLACED_ODB=$(BUILD)/scan/eboli_prach.odb \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check/check.log 2>&1; \
	    floorplan=$$?; \
	    SCAN_ODB=$(BUILD)/scan/eboli_prach.odb \
	    $(OPENROAD) scripts/check_scan.tcl >> $(BUILD)/check/check.log 2>&1; \
	    scan=$$?; grep "^check" $(BUILD)/check/check.log; test $$floorplan -eq 0 -a $$scan -eq 0)

ci-flow: scan reports check

early: scan
	signoff run $(SIGNOFF) --early $(BUILD)/scan/eboli_prach.odb --out build/signoff_early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Bench, coverage and mutants first, since they fail fastest, then the
# model's own check, the flow through placement and scan stitching with its
# checks, and the early sign-off of the placed database.
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS) --out build/signoff_bench

model-check:
	python3 model/check_float.py

# Unit benches: the FIR engine fully booked at CIC ratio 2, and one-sided
# FIFO resets at every phase of the other clock, for each clock pair
UNITS := build/units
units:
	@mkdir -p $(UNITS)
	iverilog -g2005 -o $(UNITS)/comp_fir.vvp tb/comp_fir_tb.v rtl/comp_fir.v
	vvp -n $(UNITS)/comp_fir.vvp | tee $(UNITS)/comp_fir.log
	@grep -q "^comp_fir_tb: pass" $(UNITS)/comp_fir.log
	@for pair in "16.276 12.0" "12.0 16.276" "12.0 20.0" "20.0 12.0"; do \
	    set -- $$pair; \
	    iverilog -g2005 -Pasync_fifo_tb.WR_PERIOD=$$1 -Pasync_fifo_tb.RD_PERIOD=$$2 -o $(UNITS)/async_fifo.vvp \
	        tb/async_fifo_tb.v tb/sync_2ff_delay.v rtl/async_fifo.v || exit 1; \
	    vvp -n $(UNITS)/async_fifo.vvp | tee $(UNITS)/async_fifo_$$1_$$2.log; \
	    grep -q "^async_fifo_tb: pass" $(UNITS)/async_fifo_$$1_$$2.log || exit 1; \
	done

ci: TIMING_DRIVEN := 0
ci: bench model-check units ci-flow early
	@echo "ci: 6 passed, 0 failed"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The command's verdict and the project's own checks, each run to the end so
# that every miss is listed. Results are gathered in build/signoff_own.
FINAL     := $(BUILD)/final
FINAL_V   := $(FINAL)/eboli_prach.v
OWN       := build/signoff_own
own_check  = { $(2) > $(OWN)/$(1).log 2>&1 && echo "$(1): pass" || echo "$(1): FAIL"; } | tee -a $(OWN)/summary.txt

signoff-own: final
	rm -rf $(OWN) && mkdir -p $(OWN)
	$(call own_check,scan_shift,NETLIST=$(FINAL_V) CHAINS=$(BUILD)/scan/chains.txt WORK=$(OWN)/scan_shift scripts/scan_shift.sh)
	$(call own_check,xstate,NETLIST=$(FINAL_V) OUT=$(OWN)/xstate scripts/xstate_sim.sh)
	$(call own_check,clock_stop,NETLIST=$(FINAL_V) OUT=$(OWN)/clock_stop scripts/clock_stop_sim.sh)
	$(call own_check,clock_insertion,INSERTION_ODB=$(FINAL)/eboli_prach.odb INSERTION_SPEF=$(BUILD)/eco_hold/final \
	    $(OPENROAD) scripts/clock_insertion.tcl)
	$(call own_check,utilization,PLACED_ODB=$(FINAL)/eboli_prach.odb $(OPENROAD) scripts/check_floorplan.tcl)

# The netlist checks alone, on any netlist (default: the synthesized one)
NETLIST ?= $(BUILD)/synth/eboli_prach.v

xstate:
	NETLIST=$(NETLIST) OUT=build/checks/xstate scripts/xstate_sim.sh

clock-stop:
	NETLIST=$(NETLIST) OUT=build/checks/clock_stop scripts/clock_stop_sim.sh

# The own checks are simulations of one thread each, so they run beside the
# command's verdict rather than before it. SIGNOFF_FLAGS=--record writes the
# run's main figures to runs/signoff.csv, for a run whose figures are to be
# kept as the record.
SIGNOFF_FLAGS ?=
signoff: final
	$(MAKE) --no-print-directory signoff-own > build/signoff_own.log 2>&1 & own=$$!; \
	signoff run $(SIGNOFF) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff 2>&1 | tee build/signoff.log; \
	wait $$own
	@cat $(OWN)/summary.txt
	@! grep -q FAIL $(OWN)/summary.txt && tail -1 build/signoff.log | grep -q "SIGNOFF PASS"

# The IR check's feed points follow the grid, so they are written again
# whenever the grid changes and the result is committed.
power-sources: $(BUILD)/floorplan/key
	SOURCE_ODB=$(BUILD)/floorplan/eboli_prach.odb SOURCES_TOML=signoff/power_sources.toml \
	    $(OPENROAD) scripts/power_sources.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
HANDOFF := build/handoff
handoff  = FINAL_ODB=$(FINAL)/eboli_prach.odb FINAL_SPEF=$(BUILD)/eco_hold/final HANDOFF_DIR=$(HANDOFF) \
           $(OPENROAD) flow/handoff.tcl

views: final
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(FINAL)/eboli_prach.gds $(FINAL)/eboli_prach.v $(HANDOFF)/
	cp $(BUILD)/scan/eboli_prach.v $(HANDOFF)/eboli_prach_scan.v
	for rc in max min nom; do cp $(BUILD)/eco_hold/final_$$rc.spef $(HANDOFF)/eboli_prach_$$rc.spef; done
	$(handoff) > $(HANDOFF)/lef.log 2>&1
	for corner in ss tt ff; do CORNER=$$corner $(handoff) > $(HANDOFF)/lib_$$corner.log 2>&1 || exit 1; done
	for mode in func shift; do MODE=$$mode $(handoff) > $(HANDOFF)/sdc_$$mode.log 2>&1 || exit 1; done
	for corner in ss tt ff; do \
	    CORNER=$$corner FINAL_ODB=$(FINAL)/eboli_prach.odb FINAL_SPEF=$(BUILD)/eco_hold/final HANDOFF_DIR=$(HANDOFF) \
	    $(OPENROAD) scripts/liberty_check.tcl > $(HANDOFF)/liberty_check_$$corner.txt 2>&1 \
	    || { tail -5 $(HANDOFF)/liberty_check_$$corner.txt; exit 1; }; done
	ls -l $(HANDOFF)

clean-flow:
	rm -rf $(BUILD)

FORCE:
