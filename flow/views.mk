# Hand-off views of both levels for chip integration, included by the
# top-level Makefile after flow/top.mk. They are read from the final
# databases as they stand, which make never rebuilds from here.
# VIEWS_PART_DB and VIEWS_TOP_DB can name another run's database. Its GDS
# must lie beside it, and for the partition the abstract too.

VIEWS          ?= build/views
VIEWS_PART_DB  ?= $(PART)/6_final.odb
VIEWS_TOP_DB   ?= $(TOP)/6_final.odb
VIEWS_PART_GDS ?= $(VIEWS_PART_DB:.odb=.gds)
VIEWS_TOP_GDS  ?= $(VIEWS_TOP_DB:.odb=.gds)
VIEWS_PART_LEF ?= $(dir $(VIEWS_PART_DB))eac_part.lef
VIEWS_CORNERS  := slow typical fast
VIEWS_THREADS  ?= 3
VIEWS_OPENROAD := OMP_NUM_THREADS=$(VIEWS_THREADS) openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

.PHONY: views views-part views-top

views: views-part views-top
views-part: $(VIEWS)/eac_part/views.txt
views-top: $(VIEWS)/eac_top/views.txt

# $(call views_level,LEVEL,DATABASE,GDS,INPUTS,EXTRA ENVIRONMENT)
# One session writes the netlists, the SPEF and the top's abstract, then one
# session a corner the timing model. The SDC of each mode is copied as the
# sign-off reads it, with the boundary file that it sources.
define views_level
@for file in $(2) $(3); do test -f $$file || { echo "$(1): no $$file for the views"; exit 1; }; done
@test -f $(VIEWS)/$(1)/views.txt && STAMP_EXTRA="$(2) $(3)" $(STAMP) check $(VIEWS)/$(1)/views.stamp $(4) || { \
  echo "$(1): views from $(2)"; start=$$(date +%s); out=$(VIEWS)/$(1); \
  rm -rf $$out; mkdir -p $$out/logs; \
  cp $(3) $$out/$(1).gds; \
  cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc constraints/$(1)_capture.sdc \
     constraints/$(1)_boundary.sdc $$out/; \
  $(if $(filter eac_part,$(1)),cp $(VIEWS_PART_LEF) $$out/eac_part.lef;) \
  for step in layout $(VIEWS_CORNERS); do \
    EAC_VIEW_LEVEL=$(1) EAC_VIEW_DB=$(2) EAC_VIEW_OUT=$$out EAC_VIEW_STEP=$$step $(5) \
      $(VIEWS_OPENROAD) flow/top/views.tcl > $$out/logs/$$step.log 2>&1 \
      || { tail -20 $$out/logs/$$step.log; exit 1; }; \
    grep -h '^views:' $$out/logs/$$step.log; \
  done; \
  $(call views_summary,$(1)) > $$out/views.txt || { cat $$out/views.txt; rm -f $$out/views.txt; exit 1; }; \
  STAMP_EXTRA="$(2) $(3)" $(STAMP) write $(VIEWS)/$(1)/views.stamp $(4); \
  echo "$(1): views took $$(( $$(date +%s) - start )) s"; }
@cat $(VIEWS)/$(1)/views.txt
endef

# Size of each view and one line that shows it is whole. A figure that
# could not be read, or a count of zero, fails the rule.
define views_summary
( cd $$out; \
  line() { case "$$2" in ""|0*) echo "$$1: $$2 unreadable or empty"; exit 1;; esac; \
           printf '%-24s %8s  %s\n' "$$1" "$$(du -h --apparent-size $$1 | cut -f1)" "$$2"; }; \
  line $(1).gds "$$($(VIEWS_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); box = top.dbbox(); print(f"{layout.cells()} cells, top cell {top.name} {box.width():.3f} x {box.height():.3f} um")' $(1).gds)"; \
  line $(1).lef "$$(grep -c '^ *PIN ' $(1).lef) pins, $$(grep -m1 ' SIZE ' $(1).lef | sed 's/^ *//; s/ *;$$//')"; \
  for corner in $(VIEWS_CORNERS); do \
    line $(1)_$$corner.lib "$$(grep -c 'related_pin' $(1)_$$corner.lib) timing arcs, $$(grep -c '^ *pin *(' $(1)_$$corner.lib) pins"; \
  done; \
  line $(1).v "$$(grep -c '^ [A-Za-z][A-Za-z0-9_]* [^ ]*  *(' $(1).v) cell instances"; \
  line $(1)_pg.v "$$(grep -c '\.VDD(VDD)' $(1)_pg.v) instances on VDD"; \
  line $(1).spef "$$(grep -c '^\*D_NET' $(1).spef) nets"; \
  for mode in func shift capture; do \
    line $(1)_$$mode.sdc "$$(grep -c 'create_clock\|create_generated_clock' $(1)_$$mode.sdc) clock commands"; \
  done )
endef

VIEWS_PART_INPUTS = $(VIEWS_PART_DB) $(VIEWS_PART_GDS) $(VIEWS_PART_LEF) flow/top/views.tcl flow/view_inputs.tcl flow/libs.tcl $(PART_SDC)
VIEWS_TOP_INPUTS  = $(VIEWS_TOP_DB) $(VIEWS_TOP_GDS) flow/top/views.tcl flow/view_inputs.tcl flow/libs.tcl $(TOP_SDC) \
                    $(VIEWS_CORNERS:%=$(VIEWS)/eac_part/eac_part_%.lib)

$(VIEWS)/eac_part/views.txt: FORCE
	$(call views_level,eac_part,$(VIEWS_PART_DB),$(VIEWS_PART_GDS),$(VIEWS_PART_INPUTS),)

$(VIEWS)/eac_top/views.txt: $(VIEWS)/eac_part/views.txt FORCE
	$(call views_level,eac_top,$(VIEWS_TOP_DB),$(VIEWS_TOP_GDS),$(VIEWS_TOP_INPUTS),EAC_VIEW_PART=$(VIEWS)/eac_part)
