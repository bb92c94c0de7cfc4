# AFTER THE TREE AND AT GLOBAL ROUTE
set setup_margin 20
set hold_margin 15

# ROUTED ECO
# The release aims (10 ps setup at SS, 5 ps hold at FF) plus the largest gaps
# seen from the flow's final slack to sign-off's and between two runs, and for
# hold the abutted pair's loss
set eco_setup_margin 12
set eco_hold_margin 8
