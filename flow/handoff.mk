# hand-off views of both levels, taken from their final databases as they stand: make finish
# LEVEL=mre_slice, make views LEVEL=mre_slice and make top-finish come first, and are not run
# from here
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff handoff-mre_slice handoff-mre_top handoff-level

# a level that fails takes the manifest with it, so that no stale one stays beside the views
handoff-mre_slice handoff-mre_top: handoff-%:
	$(MAKE) handoff-level LEVEL=$* || { rm -f $(HANDOFF)/manifest.csv; exit 1; }

# stage keys and logs stay beside the delivered folders
handoff handoff-level: OUT = $(HANDOFF)/stages/$(LEVEL)
handoff: LEVEL = handoff

# the manifest is renewed when a delivered file, the script or the checkout changes
HANDOFF_STATE = $(shell stat -c '%n %s %Y' $(HANDOFF)/mre_*/* | sha256sum; git rev-parse HEAD; git status --porcelain | sha256sum)
handoff: handoff-mre_slice handoff-mre_top
	$(call forget,manifest,$(HANDOFF)/manifest.csv)
	$(call run_stage,manifest,$(call key,flow/handoff.mk scripts/handoff_manifest.py $(wildcard $(HANDOFF)/stages/mre_*/*.key $(HANDOFF)/stages/mre_*/checkout),$(HANDOFF_STATE)),\
	  python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $(HANDOFF)/manifest.csv $(handoff_rows))
	@cut -d, -f1-3 $(HANDOFF)/manifest.csv

# keys of one level's views: the final database's content, then each view's script
ifneq ($(filter handoff-level,$(MAKECMDGOALS)),)
FINAL := $(BUILD)/$(LEVEL)
DELIVERY := $(HANDOFF)/$(LEVEL)
FINAL_KEY := $(call key,$(FINAL)/final.odb $(FINAL)/final.v $(FINAL)/final.spef $(FINAL)/final.gds,$(TOOLS))
PHYSICAL_KEY := $(call key,scripts/write_physical_netlist.tcl,$(FINAL_KEY))
COPY_KEY := $(call key,$(SDC_FUNC) $(SDC_SHIFT),$(FINAL_KEY))

ifeq ($(LEVEL),mre_slice)
# The slice's abstract and Liberty are those that make views wrote for the top's flow. They
# are taken only while its copies of the netlist, parasitics and layout equal the final ones,
# which shows that they were written from this database.
SLICE_COPY_KEY := $(call key,$(wildcard $(SLICE_VIEWS)/*),$(FINAL_KEY))
define handoff_views
	$(call forget,views,$(addprefix $(DELIVERY)/,$(notdir $(SLICE_VIEW_FILES))))
	$(call run_stage,views,$(SLICE_COPY_KEY),for kind in v spef gds; do \
	  cmp $(SLICE_VIEWS)/mre_slice.$$kind $(FINAL)/final.$$kind || \
	    { echo "the slice's views are older than its final database: make views LEVEL=mre_slice"; exit 1; }; done && \
	  cp $(SLICE_VIEW_FILES) $(DELIVERY)/)
endef
else
# the top's abstract, and its Liberty at each corner written one corner a session
HANDOFF_CLOCKS := $(shell jq -r '.clocks[] | "\(.port) \(.period_ns * 1000 | round)"' $(DESIGN_JSON))
LEF_KEY := $(call key,flow/views.tcl,$(FINAL_KEY))
LIBERTY_KEY := $(call key,flow/mre_top/views.tcl flow/views_checks.tcl flow/common.tcl $(DESIGN_JSON) $(EXTRA_LEFS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(EXTRA_LIBS))),$(FINAL_KEY) $(HANDOFF_CLOCKS))
define handoff_views
	$(call forget,lef,$(DELIVERY)/$(LEVEL).lef)
	$(call run_stage,lef,$(LEF_KEY),VIEWS_ODB=$(FINAL)/final.odb VIEWS_LEF=1 VIEWS_OUT=$(DELIVERY)/$(LEVEL).lef \
	  $(OPENROAD) flow/views.tcl)
	$(call forget,liberty,$(foreach corner,$(HANDOFF_CORNERS),$(DELIVERY)/$(LEVEL)_$(corner).lib))
	$(call run_stage,liberty,$(LIBERTY_KEY),for corner in $(HANDOFF_CORNERS); do \
	  VIEWS_ODB=$(FINAL)/final.odb VIEWS_CORNER=$$corner VIEWS_OUT=$(DELIVERY)/$(LEVEL)_$$corner.lib \
	  VIEWS_SPEF=$(FINAL)/final.spef VIEWS_CLOCKS="$(HANDOFF_CLOCKS)" $(OPENROAD) flow/mre_top/views.tcl || exit 1; done)
endef
endif
endif

# a stage whose view is missing or empty runs again, whatever its key
forget = @for file in $(2); do [ -s $$file ] || rm -f $(OUT)/$(1).key; done

# whether the database is what this checkout's flow would build: its finish key against the
# key that the checkout gives
handoff-level:
	@mkdir -p $(DELIVERY) $(OUT)
	@[ "$$(cat $(FINAL)/finish.key 2>/dev/null)" = "$(FINISH_KEY)" ] && echo yes > $(OUT)/checkout || echo no > $(OUT)/checkout
	$(call forget,physical,$(DELIVERY)/$(LEVEL)_physical.v)
	$(call run_stage,physical,$(PHYSICAL_KEY),NETLIST_DB=$(FINAL)/final.odb NETLIST_OUT=$(DELIVERY)/$(LEVEL)_physical.v \
	  $(OPENROAD) scripts/write_physical_netlist.tcl)
	$(call forget,copies,$(addprefix $(DELIVERY)/$(LEVEL),.v .spef .gds _func.sdc _shift.sdc))
	$(call run_stage,copies,$(COPY_KEY),cp $(FINAL)/final.v $(DELIVERY)/$(LEVEL).v && \
	  cp $(FINAL)/final.spef $(DELIVERY)/$(LEVEL).spef && cp $(FINAL)/final.gds $(DELIVERY)/$(LEVEL).gds && \
	  cp $(SDC_FUNC) $(SDC_SHIFT) $(DELIVERY)/)
	$(handoff_views)

# manifest rows: the file, the rule and script that wrote it, and a note
comma := ,
finish_rule = $(if $(filter mre_top,$(1)),make top-finish$(comma) flow/mre_top/finish.tcl,make finish$(comma) flow/finish.tcl)
lef_rule = $(if $(filter mre_top,$(1)),make handoff,make views LEVEL=mre_slice)$(comma) flow/views.tcl
liberty_rule = $(if $(filter mre_top,$(1)),make handoff$(comma) flow/mre_top/views.tcl,make views LEVEL=mre_slice$(comma) flow/views.tcl)
handoff_rows = $(foreach level,mre_slice mre_top, \
  '$(level)/$(level).lef|$(call lef_rule,$(level)) (write_abstract_lef -bloat_occupied_layers)|' \
  $(foreach corner,$(HANDOFF_CORNERS),'$(level)/$(level)_$(corner).lib|$(call liberty_rule,$(level)) \
    (write_timing_model with $(corner) alone loaded and the input checks derated)|$(if $(filter mre_top,$(level)),the slices by mre_slice_$(corner).lib,the memories by their one typical view at every corner)') \
  '$(level)/$(level).v|$(call finish_rule,$(level)) (fill step: write_verilog -remove_cells on taps and fillers)|logic only: no supply pins and no taps or fill' \
  '$(level)/$(level)_physical.v|make handoff$(comma) scripts/write_physical_netlist.tcl (write_verilog -include_pwr_gnd)|supply pins with taps and fill (the flow places no decap cells)' \
  '$(level)/$(level).spef|make $(if $(filter mre_top,$(level)),top-finish,finish)$(comma) flow/common.tcl write_parasitics (extract_parasitics with the platform rcx_patterns.rules)|one extraction for SS and TT and FF: the platform has a single rule set with one model and no corner tables' \
  '$(level)/$(level).gds|$(call finish_rule,$(level)) (stream step: KLayout def2stream.py)|$(if $(filter mre_top,$(level)),the slices merged from mre_slice/final.gds)' \
  $(foreach mode,func shift,'$(level)/$(level)_$(mode).sdc|constraints/$(level)_$(mode).sdc of the checkout|sources /opt/signoff/sdc.tcl for the port budgets and turns to propagated clocks once ::clock_tree_built is set'))
