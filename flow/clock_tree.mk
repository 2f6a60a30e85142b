# Clock tree settings

# IHP's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400

export PRE_CTS_TCL = $(LAYOUT_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/clock_tree_finish.tcl

# Port budgets count from the built tree, so timing is repaired only once the hook has read the
# constraints again with propagated clocks. The flow unsets SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC = $(SDC_FILE)

export HOLD_SLACK_MARGIN = 0.1
