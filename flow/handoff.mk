# ==========================================================================
# handoff.mk : hand-off files of the macro and their check
# ==========================================================================

HANDOFF_DIR       := handoff
HANDOFF_BUILD_DIR := $(VIEWS_DIR)/handoff
PIN_TABLE         := doc/pin_table.rst

# The files are written into the views folder, where sign-off compares them
# with the committed copies, and `make handoff` then copies them over those.
.PHONY: handoff-views
handoff-views: views
	rm -rf $(HANDOFF_BUILD_DIR)
	python3 scripts/handoff.py $(VIEWS_DIR) $(HANDOFF_BUILD_DIR) \
	  --pin-table $(HANDOFF_BUILD_DIR)/pin_table.rst

.PHONY: handoff
handoff: handoff-views
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/$(TOP)*
	cp $(HANDOFF_BUILD_DIR)/$(TOP)* $(HANDOFF_DIR)/
	cp $(HANDOFF_BUILD_DIR)/pin_table.rst $(PIN_TABLE)

# The committed views against the routed layout, its netlist and SPEF
.PHONY: check-views
check-views: views
	python3 scripts/check_views.py --views $(VIEWS_DIR) --handoff $(HANDOFF_DIR) --def $(FINAL_DEF)

# The check must fail on a copy with one port renamed in the LEF and on one
# with a port removed from the slow model.
.PHONY: check-views-damage
check-views-damage: views
	for damage in lef-rename lib-remove; do \
	  if python3 scripts/check_views.py --views $(VIEWS_DIR) --handoff $(HANDOFF_DIR) --def $(FINAL_DEF) \
	      --no-timing --damage $$damage; then \
	    echo "check_views.py passed a copy with $$damage"; \
	    exit 1; \
	  fi; \
	done
