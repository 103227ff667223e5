# Physical stages after synthesis

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/sandpiper.v
PNR_SDC ?= constraints/func.sdc

TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_io.lef
BONDPAD_LEF ?= $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM_LEFS ?= $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
PNR_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
            $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

export PLATFORM_DIR PNR_DIR PNR_NETLIST PNR_SDC TECH_LEF SC_LEF IO_LEF BONDPAD_LEF SRAM_LEFS PNR_LIBS

OPENROAD ?= openroad
PNR_RUN = $(OPENROAD) -no_init -threads $(THREADS) -exit

.PHONY: floorplan scan pdn place stitch dplace check-floorplan FORCE

floorplan: $(PNR_DIR)/floorplan.odb
scan: $(PNR_DIR)/scan.odb
pdn: $(PNR_DIR)/pdn.odb
place: $(PNR_DIR)/place.odb
stitch: $(PNR_DIR)/stitch.odb
dplace: $(PNR_DIR)/dplace.odb

# Stage inputs
FLOORPLAN_INPUTS := $(PNR_NETLIST) flow/floorplan.tcl flow/pinout.tcl flow/macros.tcl \
  $(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(SRAM_LEFS) $(PNR_LIBS)
SCAN_INPUTS := $(PNR_DIR)/floorplan.odb flow/scan_replace.tcl $(PNR_LIBS)
PDN_INPUTS := $(PNR_DIR)/scan.odb flow/pdn.tcl
PLACE_INPUTS := $(PNR_DIR)/pdn.odb flow/place.tcl flow/wire_rc.tcl $(PNR_LIBS) $(PNR_SDC) constraints/common.tcl
STITCH_INPUTS := $(PNR_DIR)/place.odb flow/scan_stitch.tcl flow/macro_rows.tcl
DPLACE_INPUTS := $(PNR_DIR)/stitch.odb flow/detail_place.tcl

# Write a stage's input hash, touching the file only when the hash changes.
# Make then reruns a stage on a change of content, never of date alone.
define stamp
	@mkdir -p $(PNR_DIR)
	@set -o pipefail; sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PNR_DIR)/floorplan.hash: $(PNR_NETLIST) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(PNR_DIR)/scan.hash: $(PNR_DIR)/floorplan.odb FORCE
	$(call stamp,$(SCAN_INPUTS))
$(PNR_DIR)/pdn.hash: $(PNR_DIR)/scan.odb FORCE
	$(call stamp,$(PDN_INPUTS))
$(PNR_DIR)/place.hash: $(PNR_DIR)/pdn.odb FORCE
	$(call stamp,$(PLACE_INPUTS))
$(PNR_DIR)/stitch.hash: $(PNR_DIR)/place.odb FORCE
	$(call stamp,$(STITCH_INPUTS))
$(PNR_DIR)/dplace.hash: $(PNR_DIR)/stitch.odb FORCE
	$(call stamp,$(DPLACE_INPUTS))

FORCE:

# Run one stage and report its time
define run_stage
	@echo "pnr: $(1) started"
	@start=$$(date +%s); $(PNR_RUN) -log $(PNR_DIR)/$(1).log flow/$(2) > $(PNR_DIR)/$(1).out 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1).out; echo "pnr: $(1) failed"; exit 1; }; \
	  echo "pnr: $(1) finished in $$(( $$(date +%s) - start )) s"
endef

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.hash
	$(call run_stage,floorplan,floorplan.tcl)

$(PNR_DIR)/scan.odb: $(PNR_DIR)/scan.hash
	$(call run_stage,scan,scan_replace.tcl)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.hash
	$(call run_stage,pdn,pdn.tcl)

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.hash
	$(call run_stage,place,place.tcl)

$(PNR_DIR)/stitch.odb: $(PNR_DIR)/stitch.hash
	$(call run_stage,stitch,scan_stitch.tcl)

$(PNR_DIR)/dplace.odb: $(PNR_DIR)/dplace.hash
	$(call run_stage,dplace,detail_place.tcl)

check-floorplan: $(PNR_DIR)/dplace.odb
	python3 scripts/check_floorplan.py --odb $< --start $(PNR_DIR)/floorplan.odb --chains $(PNR_DIR)/chains.txt --flow flow

# Placed timing in the mode given by PNR_SDC, at the slow corner
REPORT_INPUTS := $(PNR_DIR)/dplace.odb flow/report_place.tcl flow/wire_rc.tcl $(PNR_SDC) constraints/common.tcl

$(PNR_DIR)/place_timing.hash: $(PNR_DIR)/dplace.odb FORCE
	$(call stamp,$(REPORT_INPUTS))

$(PNR_DIR)/place_timing.rpt: $(PNR_DIR)/place_timing.hash
	$(call run_stage,place_timing,report_place.tcl)
	cp $(PNR_DIR)/place_timing.out $@

.PHONY: place-timing
place-timing: $(PNR_DIR)/place_timing.rpt

# Stages after placement
.PHONY: cts repair groute route eco finish gds clock-report

cts: $(PNR_DIR)/cts.odb
repair: $(PNR_DIR)/repair.odb
groute: $(PNR_DIR)/groute.odb
route: $(PNR_DIR)/route.odb
eco: $(PNR_DIR)/eco.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

REPAIR_MODES ?= func bist tap shift capture
MODE_SDCS := $(foreach mode,$(REPAIR_MODES),constraints/$(mode).sdc) constraints/common.tcl

CTS_INPUTS := $(PNR_DIR)/dplace.odb flow/cts.tcl flow/macro_rows.tcl $(PNR_LIBS) $(PNR_SDC) constraints/common.tcl
REPAIR_INPUTS := $(PNR_DIR)/cts.odb flow/repair.tcl flow/wire_rc.tcl flow/route_rc.tcl $(MODE_SDCS)
GROUTE_INPUTS := $(PNR_DIR)/repair.odb flow/global_route.tcl flow/antennas.tcl flow/wire_rc.tcl flow/route_rc.tcl $(PNR_SDC) constraints/common.tcl
ROUTE_INPUTS := $(PNR_DIR)/groute.odb flow/route.tcl flow/antennas.tcl
ECO_INPUTS := $(PNR_DIR)/route.odb flow/eco.tcl flow/eco_route.tcl flow/eco_macro_pins.tcl flow/eco_hold.tcl flow/eco_skew.tcl flow/extract.tcl flow/wire_rc.tcl flow/route_rc.tcl $(MODE_SDCS)
ECO_ANTENNA_INPUTS := $(PNR_DIR)/eco_patch.odb flow/eco_antennas.tcl flow/eco_route.tcl flow/antennas.tcl
FINISH_INPUTS := $(PNR_DIR)/eco.odb flow/finish.tcl flow/skew_trim.tcl constraints/func.sdc
GDS_INPUTS := $(PNR_DIR)/final_stream.gds flow/seal_fill.sh flow/fill.py

$(PNR_DIR)/cts.hash: $(PNR_DIR)/dplace.odb FORCE
	$(call stamp,$(CTS_INPUTS))
$(PNR_DIR)/repair.hash: $(PNR_DIR)/cts.odb FORCE
	$(call stamp,$(REPAIR_INPUTS))
$(PNR_DIR)/groute.hash: $(PNR_DIR)/repair.odb FORCE
	$(call stamp,$(GROUTE_INPUTS))
$(PNR_DIR)/route.hash: $(PNR_DIR)/groute.odb FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(PNR_DIR)/eco.hash: $(PNR_DIR)/route.odb FORCE
	$(call stamp,$(ECO_INPUTS))
$(PNR_DIR)/eco_antennas.hash: $(PNR_DIR)/eco_patch.odb FORCE
	$(call stamp,$(ECO_ANTENNA_INPUTS))
$(PNR_DIR)/finish.hash: $(PNR_DIR)/eco.odb FORCE
	$(call stamp,$(FINISH_INPUTS))
$(PNR_DIR)/gds.hash: $(PNR_DIR)/final.odb FORCE
	$(call stamp,$(GDS_INPUTS))

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.hash
	$(call run_stage,cts,cts.tcl)

# Repair every mode in one session
$(PNR_DIR)/repair.odb: $(PNR_DIR)/repair.hash
	@echo "pnr: repair started"
	@start=$$(date +%s); \
	REPAIR_MODES="$(REPAIR_MODES)" REPAIR_INPUT=$(PNR_DIR)/cts.odb REPAIR_OUTPUT=$@ \
	  $(PNR_RUN) -log $(PNR_DIR)/repair.log flow/repair.tcl > $(PNR_DIR)/repair.out 2>&1 \
	  || { tail -20 $(PNR_DIR)/repair.out; echo "pnr: repair failed"; exit 1; }; \
	grep '^repair: after' $(PNR_DIR)/repair.out; \
	echo "pnr: repair finished in $$(( $$(date +%s) - start )) s"

$(PNR_DIR)/groute.odb: $(PNR_DIR)/groute.hash
	$(call run_stage,groute,global_route.tcl)

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.hash
	$(call run_stage,route,route.tcl)

$(PNR_DIR)/eco_patch.odb: $(PNR_DIR)/eco.hash
	$(call run_stage,eco,eco.tcl)

# Repair the patch's antennas, once more with one thread fewer if the router stops
$(PNR_DIR)/eco.odb: $(PNR_DIR)/eco_antennas.hash
	@echo "pnr: eco_antennas started"
	@start=$$(date +%s); \
	$(PNR_RUN) -log $(PNR_DIR)/eco_antennas.log flow/eco_antennas.tcl > $(PNR_DIR)/eco_antennas.out 2>&1 \
	  || { tail -5 $(PNR_DIR)/eco_antennas.out; echo "pnr: eco_antennas stopped, running it again"; \
	       $(OPENROAD) -no_init -threads $$(( $(THREADS) > 1 ? $(THREADS) - 1 : 1 )) -exit -log $(PNR_DIR)/eco_antennas_2.log \
	         flow/eco_antennas.tcl > $(PNR_DIR)/eco_antennas_2.out 2>&1; } \
	  || { tail -20 $(PNR_DIR)/eco_antennas_2.out; echo "pnr: eco_antennas failed"; exit 1; }; \
	echo "pnr: eco_antennas finished in $$(( $$(date +%s) - start )) s"

$(PNR_DIR)/final.odb: $(PNR_DIR)/finish.hash
	$(call run_stage,finish,finish.tcl)

$(PNR_DIR)/final.v $(PNR_DIR)/final.def: $(PNR_DIR)/final.odb

# Stream, fill and seal
$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.hash
	@echo "pnr: gds started"
	@start=$$(date +%s); flow/seal_fill.sh $(PNR_DIR) > $(PNR_DIR)/gds.out 2>&1 \
	  || { tail -20 $(PNR_DIR)/gds.out; echo "pnr: gds failed"; exit 1; }; \
	  echo "pnr: gds finished in $$(( $$(date +%s) - start )) s"

# Clock insertion and skew at every corner
CLOCK_DB ?= $(PNR_DIR)/cts.odb
CLOCK_CORNERS ?= slow typ fast
clock-report: $(CLOCK_DB)
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(PNR_RUN) flow/clock_report.tcl 2>&1 \
	    | tee $(basename $(CLOCK_DB))_clock_$$corner.rpt | grep '^clock_report' ; \
	  grep -q "clock_report: $$corner passed" $(basename $(CLOCK_DB))_clock_$$corner.rpt || failed=1; \
	done; \
	test $$failed -eq 0

# Scan shift through every chain and BIST with the TAP readout, on gates
CHECK_DB ?= $(PNR_DIR)/final.odb
.PHONY: scan-shift gate-bist
scan-shift:
	scripts/scan_shift.sh $(CHECK_DB) $(PNR_DIR)/chains.txt
gate-bist:
	scripts/gate_bist.sh $(CHECK_DB)

# Hold buffer area and static IR drop
.PHONY: hold-area ir-drop
hold-area: $(CHECK_DB)
	HOLD_AREA_DB=$< $(PNR_RUN) scripts/hold_area.tcl
ir-drop: $(CHECK_DB)
	OPENROAD=$(OPENROAD) IR_DROP_DB=$< IR_DROP_DIR=$(PNR_DIR)/ir_drop scripts/ir_drop.sh

# Hand-off views
# Each corner has a session of its own. The SDCs go into constraints/ of the
# views folder, because each one sources constraints/common.tcl by that path.
VIEW_DIR ?= $(PNR_DIR)/views
VIEW_CORNERS ?= slow typ fast
.PHONY: views read-views
views: $(PNR_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)/constraints
	@for corner in $(VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) -log $(VIEW_DIR)/views_$$corner.log flow/views.tcl \
	    > $(VIEW_DIR)/views_$$corner.out 2>&1 || { tail -20 $(VIEW_DIR)/views_$$corner.out; echo "views: $$corner failed"; exit 1; }; \
	  grep '^views:' $(VIEW_DIR)/views_$$corner.out; \
	  echo "views: $$corner finished in $$(( $$(date +%s) - start )) s"; \
	done
	cp $(PNR_DIR)/final.gds $(VIEW_DIR)/sandpiper.gds
	cp $(PNR_DIR)/final.def $(VIEW_DIR)/sandpiper.def
	cp constraints/*.sdc constraints/common.tcl $(VIEW_DIR)/constraints/

# Read every view back with the tool that takes it
read-views:
	OPENROAD=$(OPENROAD) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(REPAIR_MODES)" scripts/read_views.sh $(VIEW_DIR)
