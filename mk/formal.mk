FORMAL_DIR := $(BUILD)/formal
# wall-clock limit of the whole run in seconds
FORMAL_LIMIT ?= 300

.PHONY: formal

# proof and cover run of the dump bus, both must end in PASS
formal:
	@mkdir -p $(FORMAL_DIR)
	timeout $(FORMAL_LIMIT) sby -f -j 2 --prefix $(FORMAL_DIR)/dump_bus tests/formal/dump_bus.sby prove cover
	grep -q '^PASS' $(FORMAL_DIR)/dump_bus_prove/status
	grep -q '^PASS' $(FORMAL_DIR)/dump_bus_cover/status
