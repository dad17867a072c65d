# Slice routing and finishing settings

# Fill
# The rows are filled before detailed routing, because the decap cells carry M1 shapes that the router must
# see. The stock fill step after routing then finds the rows full, so the platform's own list is overridden.
export PRE_DETAIL_ROUTE_TCL = $(SLICE_DIR)/fill.tcl
# A gap takes fill of the flavour beside it, so every flavour is listed.
export SLICE_FILL_CELLS = $(foreach flavour,R L SL,$(addsuffix _ASAP7_75t_$(flavour),DECAPx10 DECAPx6 DECAPx4 \
    DECAPx2 DECAPx1 FILLER FILLERxp5))
override export FILL_CELLS =
