# Release 1.2: the fill-order change, applied to a copy of release 1.1's RTL

ECO_NAME := fill_order
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/$(ECO_NAME)
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))
ECO_CONFIG := signoff/europa_tag_$(ECO_NAME).toml

.PHONY: eco-rtl eco-bench
eco-rtl: $(ECO_BUILD)/stamps/rtl

# the copy is remade whenever release 1.1's RTL or the patch changes
$(ECO_BUILD)/stamps/rtl: $(RTL) $(ECO_DIR)/tag_cmd.patch
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR) $(@D)
	cp $(RTL) $(ECO_RTL_DIR)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_DIR)/tag_cmd.patch
	touch $@

eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/eco_bench

