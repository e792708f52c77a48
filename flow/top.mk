# Implementation rules of eac_top, included by the top-level Makefile after
# flow/flow.mk, whose settings, stamps and partition views they use.

# Synthesis
# The partitions come in as their views, so their RTL stays out of the file
# list here.
TOP         := build/eac_top
TOP_FILES   ?= $(filter-out rtl/part/% rtl/common/eac_sram_128x64.sv,$(call design_files,designs/eac_top.json))
TOP_ORFS    := $(TOP)/orfs
TOP_ORFS_V  := $(TOP_ORFS)/results/asap7/eac_top/base/1_2_yosys.v
TOP_VIEWS   := $(PART)/eac_part.lef $(PART)/eac_part_slow.lib

# The top's stages run at a thread count of their own, since placement and
# routing repeat exactly only at a fixed count.
TOP_THREADS  := 6
TOP_OPENROAD := OMP_NUM_THREADS=$(TOP_THREADS) openroad -exit -no_init -threads $(TOP_THREADS)

.PHONY: top-stage-report top-synth

$(TOP):
	@mkdir -p $(TOP)/logs $(TOP)/reports

# Once Yosys has seen the partition's RTL, it writes the parameter default on
# each eac_part instance (#(.REORDER_DEPTH(48))), and OpenSTA rejects a
# parameter on an instance of a Liberty cell. The partition is hardened at
# that depth and the top overrides nothing, so flow/top/strip_parameters.tcl
# removes any such list and fails if one is left.
$(TOP)/1_synth.v: $(PART)/eac_part.lef FORCE | $(TOP)
	@STAMP_EXTRA="$(TOP_FILES) $(PART_DONT_USE)" $(STAMP) check $(TOP)/1_synth.stamp \
	    $(TOP_FILES) flow/eac_top.mk flow/top/strip_parameters.tcl $(TOP_VIEWS) || { \
	  echo "eac_top: synthesis"; start=$$(date +%s); \
	  rm -rf $(TOP_ORFS); \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	      DESIGN_CONFIG=$(EAC_ROOT)/flow/eac_top.mk WORK_HOME=$(EAC_ROOT)/$(TOP_ORFS) \
	      EAC_ROOT=$(EAC_ROOT) EAC_FILES="$(addprefix $(EAC_ROOT)/,$(TOP_FILES))" \
	      DONT_USE_CELLS="$(PART_DONT_USE)" NUM_CORES=$(TOP_THREADS) \
	      YOSYS_EXE=$$(command -v yosys) OPENROAD_EXE=$$(command -v openroad) \
	      $(EAC_ROOT)/$(TOP_ORFS_V) > $(TOP)/logs/1_synth.log 2>&1 \
	    || { tail -40 $(TOP)/logs/1_synth.log; exit 1; }; \
	  tclsh flow/top/strip_parameters.tcl eac_part $(TOP_ORFS_V) $@ \
	    || { rm -f $@; exit 1; }; \
	  cp $(TOP_ORFS)/reports/asap7/eac_top/base/synth_stat.txt $(TOP)/reports/1_synth_stat.txt; \
	  STAMP_EXTRA="$(TOP_FILES) $(PART_DONT_USE)" $(STAMP) write $(TOP)/1_synth.stamp \
	      $(TOP_FILES) flow/eac_top.mk flow/top/strip_parameters.tcl $(TOP_VIEWS); \
	  echo "eac_top: synthesis took $$(( $$(date +%s) - start )) s"; }

top-synth: $(TOP)/1_synth.v

# Own stages: each reads the database before it and writes its own
TOP_SDC     := constraints/eac_top_func.sdc constraints/eac_top_shift.sdc \
               constraints/eac_top_capture.sdc constraints/eac_top_boundary.sdc
TOP_COMMON  := flow/libs.tcl flow/top/settings.tcl $(TOP_SDC) $(TOP_VIEWS)
TOP_CHECKS  := flow/checks.tcl flow/top/checks.tcl flow/top/hold.tcl

.PHONY: top-floorplan top-pdn top-scan top-gpl top-dpl top-place top-chains top-cts top-repair \
        top-grt top-hold top-route top-drc-repair top-final top-final-report top-routed-image check-chains-top-bad top-report top-image \
        top-bumps top-bumps-check early-top check-floorplan-top check-floorplan-top-bad \
        top-shift-entry top-shift-entry-bad

# $(call top_stage,STAGE,SCRIPT,INPUT,EXTRA FILES,SCAN ENABLE)
# With SCAN ENABLE set, the stage's database then goes through the scan
# enable sessions (flow/top/scan_enable.tcl, SS then FF), which repair the
# enable tree against the shift entry window that the stage's functional
# repair cuts.
define top_stage
$(TOP)/$(1).odb: $(3) FORCE | $(TOP)
	@$(STAMP) check $(TOP)/$(1).stamp $(2) $(3) $(4) $(TOP_COMMON) || { \
	  echo "eac_top: $(1)"; start=$$$$(date +%s); \
	  $(TOP_OPENROAD) $(2) > $(TOP)/logs/$(1).log 2>&1 \
	    || { tail -40 $(TOP)/logs/$(1).log; exit 1; }; \
	  $(if $(5),for corner in slow fast; do \
	    EAC_CORNER=$$$$corner EAC_SCAN_ENABLE_INPUT=$(TOP)/$(1).odb EAC_SCAN_ENABLE_OUTPUT=$(TOP)/$(1).odb \
	      $(TOP_OPENROAD) flow/top/scan_enable.tcl > $(TOP)/logs/$(1)_scan_enable_$$$$corner.log 2>&1 \
	      || { tail -40 $(TOP)/logs/$(1)_scan_enable_$$$$corner.log; exit 1; }; \
	    cat $(TOP)/reports/scan_enable_$(1)_$$$$corner.txt; \
	  done;) \
	  if grep '^\[WARNING STA-[0-9]*\] .* not found' $(TOP)/logs/$(1)*.log; then \
	    echo "eac_top: $(1) names objects that do not exist"; exit 1; fi; \
	  $(STAMP) write $(TOP)/$(1).stamp $(2) $(3) $(4) $(TOP_COMMON); \
	  echo "eac_top: $(1) took $$$$(( $$$$(date +%s) - start )) s"; }
endef

$(eval $(call top_stage,2_1_floorplan,flow/top/floorplan.tcl,$(TOP)/1_synth.v,flow/top/pins.tcl flow/top/regions.tcl))
$(eval $(call top_stage,2_2_pdn,flow/top/pdn.tcl,$(TOP)/2_1_floorplan.odb,flow/top/bumps.tcl flow/top/grid_widths.tcl))
$(eval $(call top_stage,2_3_scan,flow/top/scan.tcl,$(TOP)/2_2_pdn.odb,))
$(eval $(call top_stage,3_1_gpl,flow/top/global_place.tcl,$(TOP)/2_3_scan.odb,$(TOP_CHECKS)))
$(eval $(call top_stage,3_2_dpl,flow/top/detail_place.tcl,$(TOP)/3_1_gpl.odb,$(TOP_CHECKS)))

$(eval $(call top_stage,3_3_chains,flow/top/chains.tcl,$(TOP)/3_2_dpl.odb,$(TOP_CHECKS) flow/top/scan_group.tcl))

# Back end
TOP_BACK   := flow/top/back_end.tcl flow/top/corners.tcl $(PART)/eac_part_fast.lib
TOP_ENABLE := flow/top/scan_enable.tcl flow/top/scan_enable_ends.tcl flow/top/route_layers.tcl constraints/eac_top_shift_entry.sdc
$(eval $(call top_stage,4_1_cts,flow/top/cts.tcl,$(TOP)/3_3_chains.odb,$(TOP_BACK) $(TOP_CHECKS) flow/top/scan_group.tcl flow/top/latency.tcl flow/top/leaf_balance.tcl))
$(eval $(call top_stage,4_2_repair,flow/top/repair.tcl,$(TOP)/4_1_cts.odb,$(TOP_BACK) $(TOP_CHECKS) $(TOP_ENABLE) flow/top/scan_group.tcl flow/top/latency.tcl,enable))
$(eval $(call top_stage,5_1_grt,flow/top/global_route.tcl,$(TOP)/4_2_repair.odb,$(TOP_BACK) $(TOP_CHECKS) $(TOP_ENABLE),enable))

# Test-mode hold on the global route: shift, then capture, one session a
# mode and corner, each reading the one before
TOP_HOLD_STEPS := shift_slow shift_fast capture_slow capture_fast

$(TOP)/5_1_hold.odb: $(TOP)/5_1_grt.odb FORCE | $(TOP)
	@$(STAMP) check $(TOP)/5_1_hold.stamp flow/top/test_hold.tcl flow/top/latency.tcl flow/top/route_layers.tcl $(TOP)/5_1_grt.odb $(TOP_BACK) $(TOP_CHECKS) \
	    $(TOP_COMMON) || { \
	  echo "eac_top: 5_1_hold"; start=$$(date +%s); input=$(TOP)/5_1_grt.odb; \
	  for step in $(TOP_HOLD_STEPS); do \
	    output=$(TOP)/5_1_hold_$$step.odb; \
	    EAC_HOLD_MODE=$${step%_*} EAC_CORNER=$${step#*_} EAC_HOLD_INPUT=$$input EAC_HOLD_OUTPUT=$$output \
	      $(TOP_OPENROAD) flow/top/test_hold.tcl > $(TOP)/logs/5_1_hold_$$step.log 2>&1 \
	      || { tail -40 $(TOP)/logs/5_1_hold_$$step.log; exit 1; }; \
	    input=$$output; \
	  done; \
	  cp $$input $@; \
	  $(STAMP) write $(TOP)/5_1_hold.stamp flow/top/test_hold.tcl flow/top/latency.tcl flow/top/route_layers.tcl $(TOP)/5_1_grt.odb $(TOP_BACK) $(TOP_CHECKS) \
	    $(TOP_COMMON); \
	  echo "eac_top: 5_1_hold took $$(( $$(date +%s) - start )) s"; }

$(eval $(call top_stage,5_2_route,flow/top/detail_route.tcl,$(TOP)/5_1_hold.odb,$(TOP_BACK)))
# Repair of the route's last markers, apart from the final stage until it
# converges: in r10 its router, in a session of its own, read 632 markers
# after its first iteration where the route it took up had 5.
$(eval $(call top_stage,5_3_drc,flow/top/drc_repair.tcl,$(TOP)/5_2_route.odb,$(TOP_BACK) flow/route_markers.tcl flow/top/route_layers.tcl))
TOP_FINAL_FROM ?= 5_2_route
export EAC_TOP_FINAL_FROM := $(TOP_FINAL_FROM)
$(eval $(call top_stage,6_final,flow/top/final.tcl,$(TOP)/$(TOP_FINAL_FROM).odb,$(TOP_BACK)))

top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-scan: $(TOP)/2_3_scan.odb
top-gpl: $(TOP)/3_1_gpl.odb
top-dpl: $(TOP)/3_2_dpl.odb
top-chains: $(TOP)/3_3_chains.odb
top-cts: $(TOP)/4_1_cts.odb
top-repair: $(TOP)/4_2_repair.odb
top-grt: $(TOP)/5_1_grt.odb
top-hold: $(TOP)/5_1_hold.odb
top-route: $(TOP)/5_2_route.odb
top-drc-repair: $(TOP)/5_3_drc.odb
top-final: $(TOP)/6_final.odb $(TOP)/6_final.gds

# GDS from the final DEF, with the kit's cells and the partition's own GDS
# merged in (flow/top/stream.py). The layer map and the LEF paths come from
# the platform's .lyt, with the paths made relative to the DEF's folder,
# since KLayout reads them from there. The SRAMs have no layout in the kit.

# The partition's GDS is read as it stands and is no prerequisite, so that
# make never rebuilds the partition from here.
$(TOP)/6_final.gds: $(TOP)/6_final.odb FORCE
	@$(STAMP) check $(TOP)/6_final_gds.stamp flow/top/stream.py $(TOP)/6_final.odb $(TOP)/6_final.def $(PART)/6_final.gds || { \
	  echo "eac_top: GDS"; start=$$(date +%s); \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP)/klayout.lyt \
	      --lef-files $(TOP_LEFS) --reference-dir $(TOP) --use-relative-paths; \
	  klayout -zz -rd design_name=eac_top -rd in_def=$(TOP)/6_final.def -rd tech_file=$(TOP)/klayout.lyt \
	      -rd kit_gds="$(PART_GDS_IN)" -rd part_gds=$(PART)/6_final.gds -rd part_name=eac_part \
	      -rd allow_empty=fakeram -rd out_file=$@ -r flow/top/stream.py \
	      > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }; \
	  rm -f $@.part.gds; \
	  if grep -qi 'warning.*via' $(TOP)/logs/6_gds.log; then \
	    grep -i 'warning' $(TOP)/logs/6_gds.log | head; echo "eac_top: GDS lost vias"; exit 1; fi; \
	  $(STAMP) write $(TOP)/6_final_gds.stamp flow/top/stream.py $(TOP)/6_final.odb $(TOP)/6_final.def $(PART)/6_final.gds; \
	  echo "eac_top: GDS took $$(( $$(date +%s) - start )) s"; }

# Timing of the final database at both corners in every mode, one session each
top-final-report: $(TOP)/6_final.odb
	@for corner in slow fast; do for mode in func shift capture; do \
	  EAC_CORNER=$$corner EAC_MODE=$$mode $(TOP_OPENROAD) flow/top/final_report.tcl \
	    > $(TOP)/logs/6_report_$${mode}_$$corner.log 2>&1 \
	    || { tail -40 $(TOP)/logs/6_report_$${mode}_$$corner.log; exit 1; }; \
	done; done; cat $(TOP)/reports/final_*_slow.txt $(TOP)/reports/final_*_fast.txt

# Timing of an earlier stage's database (REPORT_STAGE) in the same way, on
# routing or placement estimates, six sessions side by side
REPORT_STAGE ?= 5_1_grt

top-stage-report:
	@test -f $(TOP)/$(REPORT_STAGE).odb || { echo "eac_top: no $(REPORT_STAGE) database"; exit 1; }
	@for corner in slow fast; do for mode in func shift capture; do \
	  EAC_STAGE=$(REPORT_STAGE) EAC_CORNER=$$corner EAC_MODE=$$mode OMP_NUM_THREADS=1 \
	    openroad -exit -no_init -threads 1 flow/top/final_report.tcl \
	    > $(TOP)/logs/report_$(REPORT_STAGE)_$${mode}_$$corner.log 2>&1 & \
	done; done; status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat $(TOP)/reports/$(REPORT_STAGE)_*_slow.txt $(TOP)/reports/$(REPORT_STAGE)_*_fast.txt; exit $$status

# Layout picture of the routed top
top-routed-image: $(TOP)/6_final.odb
	@rm -f $(TOP)/reports/routed.png
	@klayout -zz -r flow/layout_image.py -rd def=$(TOP)/6_final.def -rd lefs="$(TOP_LEFS)" \
	  -rd png=$(TOP)/reports/routed.png 2>&1 | grep -v "No mapping for layer" || true
	@test -s $(TOP)/reports/routed.png && echo "eac_top: $(TOP)/reports/routed.png"

# Bump feed points
# The power grid stage writes them from its M9 straps. The copy under
# signoff/ is what the sign-off reads, so it must match the layout.
top-bumps: $(TOP)/2_2_pdn.odb
	@cp $(TOP)/bumps.toml signoff/eac_top.bumps.toml
	@echo "eac_top: signoff/eac_top.bumps.toml refreshed"

top-bumps-check: $(TOP)/2_2_pdn.odb
	@cmp -s $(TOP)/bumps.toml signoff/eac_top.bumps.toml \
	  || { echo "eac_top: signoff/eac_top.bumps.toml does not match the grid; run make top-bumps"; exit 1; }

# Size, timing and picture at placement
TOP_LEFS    := $(PART_LEFS:fakeram7_128x64.lef=fakeram_256x128.lef) $(EAC_ROOT)/$(PART)/eac_part.lef

top-report: $(TOP)/3_2_dpl.odb
	@$(TOP_OPENROAD) flow/top/report.tcl > $(TOP)/logs/3_3_report.log 2>&1 \
	  || { tail -40 $(TOP)/logs/3_3_report.log; exit 1; }
	@cat $(TOP)/reports/placed_summary.txt

top-image: top-report
	@rm -f $(TOP)/reports/placed.png
	@klayout -zz -r flow/layout_image.py -rd def=$(TOP)/3_2_dpl.def -rd lefs="$(TOP_LEFS)" \
	  -rd png=$(TOP)/reports/placed.png 2>&1 | grep -v "No mapping for layer" || true
	@test -s $(TOP)/reports/placed.png && echo "eac_top: $(TOP)/reports/placed.png"

top-place: top-bumps-check top-image

# Constraints and taps before routing
early-top: $(TOP)/3_2_dpl.odb top-bumps-check
	$(SIGNOFF) signoff/eac_top.toml --early $(TOP)/3_2_dpl.odb --out build/signoff/early-top

# Floorplan and scan rules on the placed top, chains stitched
check-floorplan-top: $(TOP)/3_3_chains.odb
	@EAC_SETTINGS=flow/top/settings.tcl EAC_ODB=$(TOP)/3_3_chains.odb $(TOP_OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' \
	  | tee $(TOP)/reports/check_floorplan.txt; \
	  grep -q '^check_floorplan: all rules hold' $(TOP)/reports/check_floorplan.txt

# The same check on settings that ask for SRAMs turned R90 must fail on that rule.
check-floorplan-top-bad: $(TOP)/3_3_chains.odb
	@EAC_SETTINGS=tests/cases/floorplan/top_turned_srams.tcl EAC_ODB=$(TOP)/3_3_chains.odb \
	  $(TOP_OPENROAD) scripts/check_floorplan.tcl > $(TOP)/reports/check_floorplan_bad.txt 2>&1; status=$$?; \
	  grep '^FAIL' $(TOP)/reports/check_floorplan_bad.txt; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL  orientation' $(TOP)/reports/check_floorplan_bad.txt; then \
	    echo "check-floorplan-top-bad: the check did not reject the turned SRAMs"; exit 1; fi; \
	  echo "check-floorplan-top-bad: rejected as expected"

# The same check with a chain limit below the top's chains must fail on the chain rule.
check-chains-top-bad: $(TOP)/3_3_chains.odb
	@EAC_SETTINGS=tests/cases/floorplan/top_long_chains.tcl EAC_ODB=$(TOP)/3_3_chains.odb \
	  $(TOP_OPENROAD) scripts/check_floorplan.tcl > $(TOP)/reports/check_chains_bad.txt 2>&1; status=$$?; \
	  grep '^FAIL' $(TOP)/reports/check_chains_bad.txt; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL  chains' $(TOP)/reports/check_chains_bad.txt; then \
	    echo "check-chains-top-bad: the check did not reject the long chains"; exit 1; fi; \
	  echo "check-chains-top-bad: rejected as expected"

# Entry into and exit from shift: each group multiplexer's select against its
# taps, and an estimate at every scan enable end, with scan_en moving inside
# the protocol's window, at both corners
top-shift-entry: $(TOP)/3_2_dpl.odb
	@for corner in slow fast; do \
	  EAC_CORNER=$$corner $(TOP_OPENROAD) flow/top/shift_entry.tcl > $(TOP)/logs/shift_entry_$$corner.log 2>&1 \
	    || { tail -5 $(TOP)/logs/shift_entry_$$corner.log; exit 1; }; \
	  cat $(TOP)/reports/eac_top_shift_entry_$$corner.txt; \
	done

# The same analysis with scan_en allowed to move 0.5 ns after the fall of
# tck must fail.
top-shift-entry-bad: $(TOP)/3_2_dpl.odb
	@EAC_CORNER=slow EAC_SDC=tests/cases/shift_entry/early_scan_en.sdc $(TOP_OPENROAD) flow/top/shift_entry.tcl \
	  > $(TOP)/logs/shift_entry_bad.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || ! grep -q 'misses its hold check' $(TOP)/logs/shift_entry_bad.log; then \
	    echo "top-shift-entry-bad: the analysis did not reject the early scan_en"; exit 1; fi; \
	  echo "top-shift-entry-bad: rejected as expected"
