# Seille-EQ compact derivative

REVA_NETLIST = $(BUILD)/synth/$(TOP).v
COMPACT_INVENTORY = $(LAYOUT_DIR)/spares.txt

.PHONY: compact-netlist-check compact-netlist-check-negative

# Compare the netlist with rev A's
# The derivative is synthesized from rev A's RTL with rev A's settings in
# a folder of its own, so both netlists must match byte for byte.
compact-netlist-check: $(SYNTH_DIR)/$(TOP).v
	@echo "compact: comparing $(SYNTH_DIR)/$(TOP).v with $(REVA_NETLIST)"
	@test -s $(REVA_NETLIST) || { echo "FAIL netlist: $(REVA_NETLIST) is missing"; exit 1; }
	@if cmp -s $< $(REVA_NETLIST); then \
		echo "PASS netlist: byte-identical to rev A's, sha256 $$(sha256sum < $< | cut -c1-16)"; \
	else \
		echo "FAIL netlist: differs from rev A's at $$(cmp $< $(REVA_NETLIST) | head -1)"; exit 1; \
	fi

# A netlist with one cell renamed must fail
compact-netlist-check-negative: $(SYNTH_DIR)/$(TOP).v
	@echo "compact: negative test with one cell renamed"
	@mkdir -p $(OWN_DIR)/netlist_negative
	sed '0,/ _[0-9]*_ (/s// _renamed_ (/' $< > $(OWN_DIR)/netlist_negative/$(TOP).v
	@if $(MAKE) --no-print-directory compact-netlist-check SYNTH_DIR=$(OWN_DIR)/netlist_negative -o $(OWN_DIR)/netlist_negative/$(TOP).v \
		> $(OWN_DIR)/netlist_negative/check.log 2>&1; then \
		echo "compact: netlist check passed on a changed netlist"; exit 1; fi
	@grep -q '^FAIL netlist: differs' $(OWN_DIR)/netlist_negative/check.log \
		|| { echo "compact: failed, but not on the difference"; tail -3 $(OWN_DIR)/netlist_negative/check.log; exit 1; }
	@echo "compact: netlist check failed on the changed netlist as it must"

# The placement stage writes the spare inventory
$(COMPACT_INVENTORY): $(LAYOUT_DIR)/4_place.odb
	@test -s $@ || { echo "compact: $@ was not written"; exit 1; }
