.PHONY: cursor-compare ir-maps

# the cursor hazard compare against the list bank read, on the slice's final database at SS
cursor-compare:
	$(if $(filter mre_slice,$(LEVEL)),,$(error cursor-compare needs LEVEL=mre_slice))
	CURSOR_REPORT=$(OUT)/reports/cursor_compare_SS.rpt $(OPENROAD) scripts/cursor_compare.tcl

# static drop of each rail from the level's last sign-off run, as the pictures of the documents
IR_RUN ?= $(BUILD)/signoff/$(LEVEL)
ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py $(IR_RUN) signoff/$(LEVEL).toml doc/images
