.PHONY: cursor-compare ir-maps port-registers

# the cursor hazard compare against the list bank read, on the slice's final database at SS
cursor-compare:
	$(if $(filter mre_slice,$(LEVEL)),,$(error cursor-compare needs LEVEL=mre_slice))
	CURSOR_REPORT=$(OUT)/reports/cursor_compare_SS.rpt $(OPENROAD) scripts/cursor_compare.tcl

# static drop of each rail from the level's last sign-off run, as the pictures of the documents
IR_RUN ?= $(BUILD)/signoff/$(LEVEL)
ir-maps:
	$(PYTHON_EXE) scripts/ir_map.py $(IR_RUN) signoff/$(LEVEL).toml doc/images

# clock arrival of the registers on port paths against their clock's mean, at SS and FF, one
# corner a session: make port-registers LEVEL=mre_top PORTREG_STAGE=routed
PORTREG_STAGE ?= final
PORTREG_PARASITICS ?= $(OUT)/$(PORTREG_STAGE).spef
port-registers:
	for corner in SS FF; do \
	  CORNER=$$corner PORTREG_DB=$(OUT)/$(PORTREG_STAGE).odb PORTREG_PARASITICS=$(PORTREG_PARASITICS) \
	  PORTREG_REPORT=$(OUT)/reports/$(PORTREG_STAGE)_port_registers_$$corner.rpt $(OPENROAD) scripts/port_registers.tcl || exit 1; \
	done
