# Unit tests of the shared leaf modules

UNIT_DIR := build/unit
UNIT_JOBS := 2
UNIT_SECONDS := 300
UNIT_TESTS := l2_ecc_data_test l2_ecc_tag_test l2_plru_test l2_sram_test l2_reset_sync_test

l2_ecc_data_test_FILES := rtl/l2_ecc_data_enc.sv rtl/l2_ecc_data_dec.sv
l2_ecc_tag_test_FILES := rtl/l2_ecc_tag_enc.sv rtl/l2_ecc_tag_dec.sv
l2_plru_test_FILES := rtl/l2_plru_victim.sv rtl/l2_plru_update.sv
l2_sram_test_FILES := rtl/l2_tag_ram.sv rtl/l2_data_ram.sv rtl/l2_check_ram.sv model/sram/fakeram7_64x256.sv model/sram/fakeram_256x128.sv model/sram/fakeram7_256x32.sv
l2_reset_sync_test_FILES := rtl/l2_reset_sync.sv

UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(UNIT_JOBS) -Wno-fatal

# Build and run one test. It passes when it exits with 0 and its last line
# is TEST PASS, so a crash, a time-out or a build error fails it.
define unit_run
echo "unit: $(1)"; \
mkdir -p $(UNIT_DIR)/$(1); \
if ! $(UNIT_VERILATOR) --top-module $(1) --Mdir $(UNIT_DIR)/$(1) -o $(1) $($(1)_FILES) tests/unit/$(1).sv > $(UNIT_DIR)/$(1)/build.log 2>&1; then \
  echo "  build failed, see $(UNIT_DIR)/$(1)/build.log"; \
  echo "FAIL $(1)"; \
  status=1; \
else \
  timeout $(UNIT_SECONDS) $(UNIT_DIR)/$(1)/$(1) > $(UNIT_DIR)/$(1)/run.log 2>&1; \
  code=$$?; \
  grep -v '^- ' $(UNIT_DIR)/$(1)/run.log | sed 's/^/  /'; \
  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(UNIT_DIR)/$(1)/run.log | tail -n 1)" = "TEST PASS" ]; then \
    echo "PASS $(1)"; \
  else \
    echo "FAIL $(1)"; \
    status=1; \
  fi; \
fi;
endef

.PHONY: unit
unit:
	@status=0; \
	$(foreach test,$(UNIT_TESTS),$(call unit_run,$(test))) \
	exit $$status
