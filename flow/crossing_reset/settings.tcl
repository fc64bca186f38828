# REPAIR
# The route stage counts the port budgets again from each new set of parasitics, as sign-off does.
# Counted from the register chosen before the tree was evened out on routed wires, the first
# layout's own hold at the west inputs read 16.0 ps where sign-off read 7.7 ps at FF.
set route_rebase_budgets 1
# Hold repair put a small delay cell at the head of slot 0's write data, which drives the pins of
# both way halves, and sign-off read 0.331 ns of slew there at SS, over the 0.32 ns limit. Slew is
# repaired again on the global routes after hold repair, as in the compact part.
set route_repair_slew 1
