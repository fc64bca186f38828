# METAL-ONLY ECO
# New wiring stays on M2 to M5, below the first held layer, V5.
set eco_signal_layers M2-M5
set eco_bottom_layer M2
set eco_top_layer M5

# TIMING OF THE CHANGE
# Margins for the paths through the spares on the router's own extraction, which read within a
# few ps of sign-off's on release 1.2.
set eco_setup_margin 20
set eco_hold_margin 5
