# Reset X check with the simulator

.PHONY: check-reset-x check-own-tests-reset-x

RESET_X_NETLIST ?= $(FINAL_NETLIST)

# simulate the netlist from X through reset
check-reset-x:
	tools/reset_x.sh $(RESET_X_NETLIST) $(CHECKS_OUT)/reset_x/$(basename $(notdir $(RESET_X_NETLIST)))

check-own-tests: check-own-tests-reset-x

check-own-tests-reset-x:
	$(EXPECT_FAIL) "control outputs unknown" tools/reset_x.sh $(CASES)/reset_x/unreset_output.v $(CHECKS_OUT)/cases/reset_x/unreset_output
	$(EXPECT_FAIL) "missing input" tools/reset_x.sh $(CASES)/reset_x/absent.v $(CHECKS_OUT)/cases/reset_x/absent
