# FLOORPLAN

set die_width 192.0
set die_height 168.0
set core_margin 1.08
set site asap7sc7p5t

# Eight columns, one per layer and slot, across the core. Each column holds its index SRAM
# below the pin band and its bitmap SRAM at the south edge, both against the east side of
# the column, so that the pins on their west edges face the column's own logic.
set columns 8
set pin_band 25.0

# Rows stop this far from every macro edge.
set macro_halo_x 1.08
set macro_halo_y 0.54
set macro_orientations {R0 MY}

# Signal pins lie on the north edge, which faces the spine at the top level.
set pin_layer M5
set pin_edge north
set pin_length 0.5
set pin_margin 6.0
set port_register_distance 15.0

# POWER

set supply_layer M6
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT

set tap_distance 25
set place_density 0.60
set slot_density_limit 0.65

# SCAN

set scan_chains 4

# CHECKS

set utilization_target 53.0
set utilization_tolerance 5.0
