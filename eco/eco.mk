# B stepping: patched RTL and the metal-only ECO on the routed A slice

ECO_PATCHES := eco/range_clip.patch eco/place_ready.patch
RTL_B_DIR = $(BUILD)/rtl_b
RTL_B_FILES = $(RTL_B_DIR)/rre_pkg.sv $(filter-out $(RTL_B_DIR)/rre_pkg.sv,$(addprefix $(RTL_B_DIR)/,$(notdir $(sort $(wildcard rtl/*.sv)))))

.PHONY: rtl-b

# B's RTL, a patched copy of the frozen A RTL
$(RTL_B_DIR)/.patched: $(wildcard rtl/*.sv) $(ECO_PATCHES)
	@echo "== rtl_b"
	@rm -rf $(RTL_B_DIR)
	@mkdir -p $(RTL_B_DIR)
	@cp rtl/*.sv $(RTL_B_DIR)/
	@for patch_file in $(ECO_PATCHES); do \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p2 -d $(RTL_B_DIR) -i $(abspath $$patch_file) \
	    || { echo "$$patch_file does not apply to rtl/"; exit 1; }; \
	done
	@touch $@

rtl-b: $(RTL_B_DIR)/.patched
