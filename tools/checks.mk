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

RESET_SEEDS_SOURCE ?= $(ECO2_SOURCE)

# run the reset phase test from sixteen random start states
check-reset-seeds:
	tools/reset_seeds.sh $(RESET_SEEDS_SOURCE) $(CHECKS_OUT)/reset_seeds

check-own-tests: check-own-tests-reset-seeds

# Release 1.1 has no reset qualifier on the transmit FIFO check, and seed 4 must stop on it.
check-own-tests-reset-seeds: eco1-source
	$(EXPECT_FAIL) "seed 4 FAIL .*transmit_fifo_room" tools/reset_seeds.sh $(ECO1_SOURCE) $(CHECKS_OUT)/cases/reset_seeds/eco1
	$(EXPECT_FAIL) "missing input" tools/reset_seeds.sh $(CASES)/reset_seeds/absent $(CHECKS_OUT)/cases/reset_seeds/absent
