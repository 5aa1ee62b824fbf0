PIN_TABLE_DEF ?= $(or $(LAYOUT_DIR),build/btb)/final/btb.def

.PHONY: pin-table

# The layout is read as it stands and never rebuilt from here, so the DEF is
# not a prerequisite.
pin-table:
	@test -f $(PIN_TABLE_DEF) || { echo "pin-table: $(PIN_TABLE_DEF) is missing" >&2; exit 1; }
	python3 flow/pin_table.py $(PIN_TABLE_DEF) --rtl rtl/btb.v -o doc/pins.rst
