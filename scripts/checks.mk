# The project's own checks beside sign-off, included by the top-level Makefile.
# Each bad-input target passes only when its check rejects the case.

CHECKS := build/checks

.PHONY: checks checks-bad fourstate fourstate-part fourstate-top fourstate-bad slvt-part slvt-top slvt-bad \
        scan-part scan-bad scan-doc scan-doc-bad

checks: fourstate slvt-part scan-part
checks-bad: fourstate-bad slvt-bad scan-bad

CHECK_OPENROAD := openroad -exit -no_init -threads 1
CHECK_QUIET    := grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|^license\|ORD-2011\|^$$'

# Latest partition database of the flow
PART_STAGES := 6_final 5_3_eco 5_2_route 5_1_grt 4_2_repair 4_1_cts 3_3_chains 3_2_dpl
# The newest database written, since a rebuild from an earlier stage leaves
# the later stages of the run before it in place until it reaches them
newest       = $(if $(1),$(firstword $(shell ls -t $(1))))
PART_LATEST ?= $(call newest,$(wildcard $(PART_STAGES:%=build/eac_part/%.odb)))
SCAN_STAGES := $(filter-out 3_2_dpl,$(PART_STAGES))
SCAN_LATEST ?= $(call newest,$(wildcard $(SCAN_STAGES:%=build/eac_part/%.odb)))
TOP_STAGES  := 6_final 5_2_route 5_1_hold 5_1_grt 4_2_repair 4_1_cts 3_3_chains 3_2_dpl
TOP_LATEST  ?= $(call newest,$(wildcard $(TOP_STAGES:%=build/eac_top/%.odb)))

# Four-state reset check (Icarus)
fourstate: fourstate-part fourstate-top

fourstate-part:
	@scripts/fourstate.sh eac_part $(CHECKS)/fourstate

fourstate-top:
	@scripts/fourstate.sh eac_top $(CHECKS)/fourstate

fourstate-bad:
	@mkdir -p $(CHECKS)
	@scripts/fourstate.sh eac_part $(CHECKS)/fourstate-bad \
	  rtl/common/eac_skid_buffer.sv=tests/cases/fourstate/eac_skid_buffer.sv; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "fourstate-bad: expected a failure, got status $$status"; exit 1; fi; \
	  echo "fourstate-bad: rejected as expected"

# SLVT share of standard cells, on the latest database or SLVT_INPUT
SLVT_INPUT ?= $(PART_LATEST)

slvt-part:
	@test -n "$(SLVT_INPUT)" || { echo "slvt-part: no placed eac_part database"; exit 1; }
	@mkdir -p $(CHECKS)
	@EAC_ODB=$(SLVT_INPUT) $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(CHECKS)/slvt_part.log 2>&1; \
	  status=$$?; $(CHECK_QUIET) $(CHECKS)/slvt_part.log; exit $$status

slvt-top:
	@test -n "$(TOP_LATEST)" || { echo "slvt-top: no placed eac_top database"; exit 1; }
	@mkdir -p $(CHECKS)
	@EAC_ODB=$(TOP_LATEST) $(CHECK_OPENROAD) scripts/slvt_share.tcl > $(CHECKS)/slvt_top.log 2>&1; \
	  status=$$?; $(CHECK_QUIET) $(CHECKS)/slvt_top.log; exit $$status

slvt-bad:
	@mkdir -p $(CHECKS)
	@EAC_NETLIST=tests/cases/slvt/slvt_heavy.v EAC_TOP=slvt_heavy $(CHECK_OPENROAD) scripts/slvt_share.tcl \
	  > $(CHECKS)/slvt_bad.log 2>&1; status=$$?; $(CHECK_QUIET) $(CHECKS)/slvt_bad.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^slvt_share: FAIL' $(CHECKS)/slvt_bad.log; then \
	    echo "slvt-bad: the check did not reject the case"; exit 1; fi; \
	  echo "slvt-bad: rejected as expected"

# Scan shift through every chain, on the latest stitched database or SCAN_INPUT
SCAN_INPUT ?= $(SCAN_LATEST)

scan-part:
	@test -n "$(SCAN_INPUT)" || { echo "scan-part: no stitched eac_part database"; exit 1; }
	@scripts/scan_shift.sh eac_part $(SCAN_INPUT) $(CHECKS)/scan/eac_part

scan-bad:
	@test -n "$(SCAN_INPUT)" || { echo "scan-bad: no stitched eac_part database"; exit 1; }
	@mkdir -p $(CHECKS)/scan-bad
	@EAC_FAULT=tests/cases/scan/gates_without_test_enable.tcl \
	  scripts/scan_shift.sh eac_part $(SCAN_INPUT) $(CHECKS)/scan-bad/eac_part > $(CHECKS)/scan-bad/run.log 2>&1; \
	  status=$$?; grep '^gates_\|^scan_shift\|^SCAN' $(CHECKS)/scan-bad/run.log | tail -4; \
	  if [ $$status -ne 1 ]; then echo "scan-bad: expected a failure, got status $$status"; exit 1; fi; \
	  echo "scan-bad: rejected as expected"

# Chain tables of doc/scan.rst, traced in the final netlists of both levels.
# The netlists are checked for, not built, so that the target never starts
# the flow.
SCAN_DOC_PART ?= build/eac_part/6_final.v
SCAN_DOC_TOP  ?= build/eac_top/6_final.v

scan-doc:
	@for netlist in $(SCAN_DOC_PART) $(SCAN_DOC_TOP); do \
	  test -f $$netlist || { echo "scan-doc: no $$netlist"; exit 1; }; done
	$(PYTHON) scripts/scan_doc.py $(SCAN_DOC_PART) eac_part doc/generated/eac_part_chains.rst
	$(PYTHON) scripts/scan_doc.py $(SCAN_DOC_TOP) eac_top doc/generated/eac_top_chains.rst

# A netlist whose chain ends on another chain's pin must be refused.
scan-doc-bad:
	@$(PYTHON) scripts/scan_doc.py tests/cases/scan/crossed_chains.v eac_top /dev/null; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "scan-doc-bad: the crossed chains were accepted"; exit 1; fi; \
	  echo "scan-doc-bad: rejected as expected"

# Flat timing of eac_top with each partition's netlist and SPEF in place of
# its view, every mode and the shift entry at both corners, and skew within
# each shift group.
# The inputs default to the routed databases of this checkout.
FLAT_TOP_NETLIST   ?= build/eac_top/6_final.v
FLAT_TOP_SPEF_SLOW ?= build/eac_top/6_final.spef
FLAT_TOP_SPEF_FAST ?= build/eac_top/6_final.spef
PART_NETLIST       ?= build/eac_part/6_final.v
PART_SPEF_SLOW     ?= build/eac_part/eac_part_slow.spef
PART_SPEF_FAST     ?= build/eac_part/eac_part_fast.spef
FLAT_THREADS       ?= 2
FLAT_MODES         ?= func shift capture shift_entry
FLAT_CORNERS       ?= slow fast
FLAT_INPUTS        := FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF_SLOW=$(FLAT_TOP_SPEF_SLOW) \
                      FLAT_TOP_SPEF_FAST=$(FLAT_TOP_SPEF_FAST) PART_NETLIST=$(PART_NETLIST) \
                      PART_SPEF_SLOW=$(PART_SPEF_SLOW) PART_SPEF_FAST=$(PART_SPEF_FAST) FLAT_THREADS=$(FLAT_THREADS)

.PHONY: flat-timing flat-timing-bad flat-top-estimate shift-skew-part shift-skew-top shift-skew-bad

flat-timing:
	@$(FLAT_INPUTS) scripts/flat_timing.sh $(CHECKS)/flat "$(FLAT_MODES)" "$(FLAT_CORNERS)"

# A core clock that leaves 315 ps of its period must fail on setup, and the
# lockup latches' D inputs must count as open once their scan_in bound is cut.
# At shift entry, a scan_en window that ends after the rise of tck must fail
# on setup into u_part0, and a clock gate test enable held at 0 must count as
# untimed.
flat-timing-bad:
	@mkdir -p $(CHECKS)
	@$(FLAT_INPUTS) EAC_SDC_CASE=tests/cases/flat_timing/fast_core_clock.sdc \
	  scripts/flat_timing.sh $(CHECKS)/flat-bad func slow > $(CHECKS)/flat-bad.log 2>&1; status=$$?; \
	  grep '^FAIL' $(CHECKS)/flat-bad.log | head -5; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL func slow: setup WNS' $(CHECKS)/flat-bad.log; then \
	    echo "flat-timing-bad: the check did not reject the case"; exit 1; fi; \
	  echo "flat-timing-bad: rejected as expected"
	@$(FLAT_INPUTS) EAC_SDC_CASE=tests/cases/flat_timing/latch_unbounded.sdc \
	  scripts/flat_timing.sh $(CHECKS)/flat-bad-latch func slow > $(CHECKS)/flat-bad-latch.log 2>&1; status=$$?; \
	  grep '^FAIL' $(CHECKS)/flat-bad-latch.log | head -5; \
	  if [ $$status -ne 1 ] || ! grep -q 'unconstrained endpoints' $(CHECKS)/flat-bad-latch.log; then \
	    echo "flat-timing-bad: the check did not reject the unbounded latch inputs"; exit 1; fi; \
	  echo "flat-timing-bad: unbounded latch inputs rejected as expected"
	@$(FLAT_INPUTS) EAC_SDC_CASE=tests/cases/flat_timing/late_scan_en.sdc \
	  scripts/flat_timing.sh $(CHECKS)/flat-bad-entry shift_entry slow > $(CHECKS)/flat-bad-entry.log 2>&1; status=$$?; \
	  grep '^FAIL' $(CHECKS)/flat-bad-entry.log | head -5; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL shift_entry slow: u_part0 setup' $(CHECKS)/flat-bad-entry.log; then \
	    echo "flat-timing-bad: the check did not reject the late scan_en"; exit 1; fi; \
	  echo "flat-timing-bad: late scan_en rejected as expected"
	@$(FLAT_INPUTS) EAC_SDC_CASE=tests/cases/flat_timing/held_clock_gate.sdc \
	  scripts/flat_timing.sh $(CHECKS)/flat-bad-gate shift_entry slow > $(CHECKS)/flat-bad-gate.log 2>&1; status=$$?; \
	  grep '^FAIL' $(CHECKS)/flat-bad-gate.log | head -5; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAIL shift_entry slow: u_part2 has 1 scan enable ends untimed' $(CHECKS)/flat-bad-gate.log; then \
	    echo "flat-timing-bad: the check did not reject the held clock gate"; exit 1; fi; \
	  echo "flat-timing-bad: held clock gate rejected as expected"

# Top netlist and placement-estimated SPEF from a placed top, for flat timing
# ahead of its route: make flat-top-estimate, then make flat-timing with
# FLAT_TOP_NETLIST and FLAT_TOP_SPEF_SLOW/FAST set to its outputs.
FLAT_TOP_PLACED ?= build/eac_top/3_2_dpl.odb

flat-top-estimate:
	@mkdir -p $(CHECKS)/flat
	@EAC_ODB=$(FLAT_TOP_PLACED) EAC_OUTPUT=$(CHECKS)/flat/eac_top_estimate OMP_NUM_THREADS=$(FLAT_THREADS) \
	  openroad -exit -no_init -threads $(FLAT_THREADS) scripts/flat_top_estimate.tcl > $(CHECKS)/flat/estimate.log 2>&1; \
	  status=$$?; $(CHECK_QUIET) $(CHECKS)/flat/estimate.log; exit $$status

# $(call shift_skew,FOLDER,DESIGN,CORNER,TOP NETLIST,TOP SPEF,PART SPEF,CASE)
define shift_skew
EAC_CORNER=$(3) EAC_REPORTS=$(1) EAC_TOP_NETLIST=$(4) EAC_TOP_SPEF=$(5) \
  EAC_PART_NETLIST=$(PART_NETLIST) EAC_PART_SPEF=$(6) EAC_CASE=$(7) OMP_NUM_THREADS=$(FLAT_THREADS) \
  sta -no_init -exit -threads $(FLAT_THREADS) scripts/shift_skew.tcl > $(1)/$(2)_$(3).log 2>&1 \
  || tail -5 $(1)/$(2)_$(3).log
endef

# Each report must be complete and carry no FAIL line.
define shift_skew_verdict
for report in $(1); do \
  cat $$report 2>/dev/null || echo "FAIL no report $$report"; \
done > $(CHECKS)/shift_skew/verdict.txt; \
grep -v '^inputs\|^end' $(CHECKS)/shift_skew/verdict.txt; \
if grep -q '^FAIL' $(CHECKS)/shift_skew/verdict.txt || [ $$(grep -c '^end$$' $(CHECKS)/shift_skew/verdict.txt) -ne $(words $(1)) ]; then \
  echo "shift_skew: FAIL"; exit 1; fi; \
echo "shift_skew: pass"
endef

shift-skew-part:
	@mkdir -p $(CHECKS)/shift_skew
	@rm -f $(CHECKS)/shift_skew/shift_skew_eac_part_*.txt
	@$(call shift_skew,$(CHECKS)/shift_skew,eac_part,slow,,,$(PART_SPEF_SLOW),) & \
	  $(call shift_skew,$(CHECKS)/shift_skew,eac_part,fast,,,$(PART_SPEF_FAST),) & wait
	@$(call shift_skew_verdict,$(CHECKS)/shift_skew/shift_skew_eac_part_slow.txt $(CHECKS)/shift_skew/shift_skew_eac_part_fast.txt)

shift-skew-top:
	@mkdir -p $(CHECKS)/shift_skew
	@rm -f $(CHECKS)/shift_skew/shift_skew_eac_top_*.txt
	@$(call shift_skew,$(CHECKS)/shift_skew,eac_top,slow,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_SLOW),$(PART_SPEF_SLOW),) & \
	  $(call shift_skew,$(CHECKS)/shift_skew,eac_top,fast,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_FAST),$(PART_SPEF_FAST),) & wait
	@$(call shift_skew_verdict,$(CHECKS)/shift_skew/shift_skew_eac_top_slow.txt $(CHECKS)/shift_skew/shift_skew_eac_top_fast.txt)

# The partition at the fast corner against a limit of 50 ps must fail.
shift-skew-bad:
	@mkdir -p $(CHECKS)/shift_skew-bad
	@rm -f $(CHECKS)/shift_skew-bad/shift_skew_eac_part_fast.txt
	@$(call shift_skew,$(CHECKS)/shift_skew-bad,eac_part,fast,,,$(PART_SPEF_FAST),tests/cases/shift_skew/tight_limit.tcl)
	@report=$(CHECKS)/shift_skew-bad/shift_skew_eac_part_fast.txt; grep '^FAIL' $$report; \
	  if ! grep -q '^FAIL eac_part spreads .* over the limit of 50 ps' $$report; then \
	    echo "shift-skew-bad: the check did not reject the case"; exit 1; fi; \
	  echo "shift-skew-bad: rejected as expected"

# Chip IR drop in shift and at the functional peak: each level's own drop,
# the top fed at its bumps with every partition as a sink at its M6 pins,
# and their sum per rail against the specification's 3%. Inputs default to
# the flow's own databases. IR_PART_DIR can name another partition run.
# The flat analysis takes each level's cells at their power in that level's
# whole sign-off run (IR_SIGNOFF, IR_TOP_SIGNOFF), whose bench workload gives
# the activity.
IR_PART_DIR   ?= build/eac_part
IR_PART_ODB   ?= $(IR_PART_DIR)/6_final.odb
IR_PART_SPEF  ?= $(IR_PART_DIR)/6_final.spef
IR_TOP_ODB    ?= $(TOP_LATEST)
# The top's own wires come from its SPEF where one lies beside the database,
# else they are estimated from placement.
IR_TOP_SPEF   ?= $(wildcard $(IR_TOP_ODB:.odb=.spef))
IR_BUMPS      ?= signoff/eac_top.bumps.toml
IR_SIGNOFF    ?= build/signoff/eac_part
IR_TOP_SIGNOFF ?= build/signoff/eac_top
IR_LIMIT      ?= 3.0
IR_THREADS    ?= 2
IR_FAULT      := tests/cases/ir/sparse_partition_vias.tcl

IR_ENV = IR_PART_ODB=$(IR_PART_ODB) IR_PART_SPEF=$(IR_PART_SPEF) IR_TOP_ODB=$(IR_TOP_ODB) \
         IR_TOP_SPEF=$(IR_TOP_SPEF) IR_BUMPS=$(IR_BUMPS) IR_LIMIT=$(IR_LIMIT) IR_THREADS=$(IR_THREADS) \
         OMP_NUM_THREADS=$(IR_THREADS)
SHIFT_IR_ENV = $(IR_ENV) IR_SCALE=1.0
FLAT_IR_ENV  = $(IR_ENV) IR_SCALE=1.25 IR_POWER=$(IR_SIGNOFF)/power/instances.tsv \
               IR_TOP_POWER=$(IR_TOP_SIGNOFF)/power/instances.tsv

.PHONY: shift-ir shift-ir-bad flat-ir flat-ir-bad

shift-ir:
	@$(SHIFT_IR_ENV) scripts/ir_check.sh shift $(CHECKS)/ir/shift

flat-ir:
	@$(FLAT_IR_ENV) scripts/ir_check.sh func $(CHECKS)/ir/flat

# The same checks on a top grid that joins the partitions to M7 in one via
# column of sixteen must fail.
shift-ir-bad:
	@$(SHIFT_IR_ENV) IR_TOP_FAULT=$(IR_FAULT) scripts/ir_check.sh shift $(CHECKS)/ir/shift-bad; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "shift-ir-bad: expected a failure, got status $$status"; exit 1; fi; \
	  echo "shift-ir-bad: rejected as expected"

flat-ir-bad:
	@$(FLAT_IR_ENV) IR_TOP_FAULT=$(IR_FAULT) scripts/ir_check.sh func $(CHECKS)/ir/flat-bad; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "flat-ir-bad: expected a failure, got status $$status"; exit 1; fi; \
	  echo "flat-ir-bad: rejected as expected"

# Scan shift through all 78 chains of the top, entered through the TAP, on the
# latest stitched top database and the partition's latest stitched database
TOP_SCAN_STAGES := $(filter-out 3_2_dpl,$(PART_STAGES))
SCAN_TOP_INPUT  ?= $(call newest,$(wildcard $(TOP_SCAN_STAGES:%=build/eac_top/%.odb)))
SCAN_TOP_PART   ?= $(SCAN_INPUT)

.PHONY: scan-top scan-top-bad

scan-top:
	@test -n "$(SCAN_TOP_INPUT)" || { echo "scan-top: no stitched eac_top database"; exit 1; }
	@test -n "$(SCAN_TOP_PART)" || { echo "scan-top: no stitched eac_part database"; exit 1; }
	@SCAN_TIMEOUT=1800 scripts/scan_shift.sh eac_top $(SCAN_TOP_INPUT) $(CHECKS)/scan/eac_top $(SCAN_TOP_PART)

# Clock gates with SE tied low in both databases must stop the shift.
scan-top-bad:
	@test -n "$(SCAN_TOP_INPUT)" || { echo "scan-top-bad: no stitched eac_top database"; exit 1; }
	@test -n "$(SCAN_TOP_PART)" || { echo "scan-top-bad: no stitched eac_part database"; exit 1; }
	@mkdir -p $(CHECKS)/scan-bad
	@EAC_FAULT=tests/cases/scan/gates_without_test_enable.tcl SCAN_TIMEOUT=1800 \
	  scripts/scan_shift.sh eac_top $(SCAN_TOP_INPUT) $(CHECKS)/scan-bad/eac_top $(SCAN_TOP_PART) \
	  > $(CHECKS)/scan-bad/eac_top.log 2>&1; \
	  status=$$?; grep '^gates_\|^scan_shift\|^SCAN' $(CHECKS)/scan-bad/eac_top.log | tail -4; \
	  if [ $$status -ne 1 ]; then echo "scan-top-bad: expected a failure, got status $$status"; exit 1; fi; \
	  echo "scan-top-bad: rejected as expected"
