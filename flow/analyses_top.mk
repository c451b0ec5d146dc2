# analyses of a stage of the top, on its database and parasitics (placement, global or a
# SPEF file), at SS and FF with one corner a session:
# make partition-budgets LEVEL=mre_top PB_DB=BUILD/mre_top/routed.odb PB_PARASITICS=BUILD/mre_top/routed.spef

.PHONY: partition-budgets htree-neighbors

# the slice's port budgets against what the top gives each slice, in both modes
PB_DB ?= $(OUT)/final.odb
PB_PARASITICS ?= $(OUT)/final.spef
PB_SLICE_DB ?= $(BUILD)/mre_slice/final.odb
PB_SLICE_PARASITICS ?= $(BUILD)/mre_slice/final.spef
PB_NAME = $(basename $(notdir $(PB_DB)))
partition-budgets:
	$(if $(filter mre_top,$(LEVEL)),,$(error partition-budgets needs LEVEL=mre_top))
	@mkdir -p $(OUT)/reports
	for corner in SS FF; do for mode in func shift; do \
	  reference=$(OUT)/reports/$(PB_NAME)_partition_budgets_slice_$${mode}_$$corner.tcl; \
	  CORNER=$$corner PB_MODE=$$mode PB_STEP=slice PB_SLICE_DB=$(PB_SLICE_DB) PB_SLICE_PARASITICS=$(PB_SLICE_PARASITICS) \
	    PB_SLICE_REFERENCE=$$reference $(OPENROAD) scripts/partition_budgets.tcl || exit 1; \
	  CORNER=$$corner PB_MODE=$$mode PB_STEP=top PB_DB=$(PB_DB) PB_PARASITICS=$(PB_PARASITICS) PB_SLICE_REFERENCE=$$reference \
	    PB_REPORT=$(OUT)/reports/$(PB_NAME)_partition_budgets_$${mode}_$$corner.rpt $(OPENROAD) scripts/partition_budgets.tcl || exit 1; \
	done; done

# tap arrivals, the common clock path and hold of the credit links and slice-to-spine paths,
# and the hold cells on them against the crossbar's area
NEIGHBOR_DB ?= $(OUT)/final.odb
NEIGHBOR_PARASITICS ?= $(OUT)/final.spef
NEIGHBOR_NAME = $(basename $(notdir $(NEIGHBOR_DB)))
htree-neighbors:
	$(if $(filter mre_top,$(LEVEL)),,$(error htree-neighbors needs LEVEL=mre_top))
	@mkdir -p $(OUT)/reports
	for corner in SS FF; do \
	  CORNER=$$corner NEIGHBOR_DB=$(NEIGHBOR_DB) NEIGHBOR_PARASITICS=$(NEIGHBOR_PARASITICS) \
	    NEIGHBOR_REPORT=$(OUT)/reports/$(NEIGHBOR_NAME)_htree_neighbors_$$corner.rpt \
	    $(OPENROAD) scripts/htree_neighbors.tcl || exit 1; \
	done

# cell area and pins per 10 um bin of a stage's placement, the density that the detailed
# router meets: make placement-bins LEVEL=mre_top BINS_STAGE=groute
BINS_STAGE ?= placed
.PHONY: placement-bins
placement-bins:
	@mkdir -p $(OUT)/reports
	PLACEMENT_BINS_DB=$(OUT)/$(BINS_STAGE).odb $(OPENROAD) scripts/placement_bins.tcl | \
	  grep -E "^(bins|bin) " | tee $(OUT)/reports/$(BINS_STAGE)_bins.rpt

# hold buffers of a stage of the top by region, against the crossbar's area and over both levels
# with the slice's final database: make hold-area LEVEL=mre_top HOLD_STAGE=routed
HOLD_STAGE ?= final
HOLD_SLICE_DB ?= $(BUILD)/mre_slice/final.odb
.PHONY: hold-area
hold-area:
	$(if $(filter mre_top,$(LEVEL)),,$(error hold-area needs LEVEL=mre_top))
	@mkdir -p $(OUT)/reports
	HOLD_DB=$(OUT)/$(HOLD_STAGE).odb HOLD_SLICE_DB=$(HOLD_SLICE_DB) \
	  HOLD_REPORT=$(OUT)/reports/$(HOLD_STAGE)_hold_area.rpt $(OPENROAD) scripts/hold_area.tcl
