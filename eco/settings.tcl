# Metal fix settings

# Folders: the frozen base and the fix
set base_dir $::env(BUILD_DIR)
set eco_dir $::env(ECO_DIR)

# Layers that the new routes may use
# The cells' pins stay on M1, which the fix reaches through V1 only, and
# every layer from V4 up is held. The router keeps a net's wiring only on
# the layers that it may use, so every existing net that the fix joins must
# run on M4 or lower.
set eco_bottom_layer M2
set eco_top_layer M4

# Groups that the fix uses: one block of the new logic in each, the groups
# taken in this order, each the nearest complete group to its block's
# registers
set eco_blocks {decode strobe sink_wait backlog}

# Hold margin of a new scan link at FF, as the base layout's ECO stage
set eco_link_hold_margin 19
