# Reset checks with the simulator

.PHONY: check-reset-x check-own-tests-reset-x check-reset-seeds check-own-tests-reset-seeds

RESET_X_NETLIST ?= $(FINAL_NETLIST)

# simulate the netlist from X through reset
check-reset-x:
	tools/reset_x.sh $(RESET_X_NETLIST) $(CHECKS_OUT)/reset_x/$(basename $(notdir $(RESET_X_NETLIST)))

check-own-tests: check-own-tests-reset-x

check-own-tests-reset-x:
	$(EXPECT_FAIL) "control outputs unknown" tools/reset_x.sh $(CASES)/reset_x/unreset_output.v $(CHECKS_OUT)/cases/reset_x/unreset_output
	$(EXPECT_FAIL) "missing input" tools/reset_x.sh $(CASES)/reset_x/absent.v $(CHECKS_OUT)/cases/reset_x/absent

RESET_SEEDS_SOURCE ?= $(SOURCE_DIR)

# run the reset phase test from sixteen random start states
check-reset-seeds: $(RESET_SEEDS_SOURCE)/applied
	tools/reset_seeds.sh $(RESET_SEEDS_SOURCE) $(CHECKS_OUT)/reset_seeds

check-own-tests: check-own-tests-reset-seeds

# A copy whose transmit FIFO check waits for no reset must stop on it at seed 4.
RESET_SEEDS_CASE := $(CHECKS_OUT)/cases/reset_seeds/unqualified

check-own-tests-reset-seeds: $(SOURCE_DIR)/applied
	rm -rf $(RESET_SEEDS_CASE)/source && mkdir -p $(RESET_SEEDS_CASE)/source
	cp -r $(SOURCE_DIR)/rtl $(SOURCE_DIR)/tb $(RESET_SEEDS_CASE)/source/
	sed 's#$(SOURCE_DIR)/#$(RESET_SEEDS_CASE)/source/#' $(SOURCE_DIR)/design.json > $(RESET_SEEDS_CASE)/source/design.json
	sed -i -f $(CASES)/reset_seeds/unqualified_fifo_check.sed $(RESET_SEEDS_CASE)/source/rtl/frame_layer.sv
	@! cmp -s $(SOURCE_DIR)/rtl/frame_layer.sv $(RESET_SEEDS_CASE)/source/rtl/frame_layer.sv
	$(EXPECT_FAIL) "seed 4 FAIL .*transmit_fifo_room" tools/reset_seeds.sh $(RESET_SEEDS_CASE)/source $(RESET_SEEDS_CASE)/run
	$(EXPECT_FAIL) "missing input" tools/reset_seeds.sh $(CASES)/reset_seeds/absent $(CHECKS_OUT)/cases/reset_seeds/absent
