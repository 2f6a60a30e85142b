# Routing settings

# Stop detailed routing that has not converged by the 40th pass, where a clean run ends by the
# 20th, rather than spend an hour on it.
export DETAILED_ROUTE_END_ITERATION = 40

# Decap cells break rule M1.b, so the rows are filled with fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The core_clk trunk is drawn, not routed: its last piece and its own wire follow the routing.
export POST_DETAIL_ROUTE_TCL = $(LAYOUT_DIR)/routing_finish.tcl
