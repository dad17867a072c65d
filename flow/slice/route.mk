# Slice routing and finishing settings

# Fill
# The rows are filled before detailed routing, because the decap cells carry M1 shapes that the router has
# to see. A gap takes fill of the flavour beside it, so every flavour is listed.
export PRE_DETAIL_ROUTE_TCL = $(SLICE_DIR)/fill.tcl
export SLICE_FILL_CELLS = $(foreach flavour,R L SL,$(addsuffix _ASAP7_75t_$(flavour),DECAPx10 DECAPx6 DECAPx4 \
    DECAPx2 DECAPx1 FILLER FILLERxp5))

# Skip the stock fill step after routing
# The platform appends its own fill cells to the list, so the empty list is made to stick.
override export FILL_CELLS =

# Final report
# IR drop is left to sign-off. The stock report feeds the grid from sparse bumps, which a block does not
# have, and prints a drop several times the real one.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
