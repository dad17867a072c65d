# Dipolog-ACL slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 58000                  # ceiling: twice the planned 29,000 placed cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]
