# TARGET VALUES
# The specification's limits that the sign-off command does not judge, under the section that sets each.

# Floorplan, Slice
set target(slice_utilization_pct) 66.0  ;# least, cells, taps and memories over the core
set target(slice_aspect) 1.3            ;# height over width

# Floorplan, Top
set target(channel_um) 10.0             ;# most, between the north and south slices
set target(spine_um) 51.84              ;# between the west and east slices, as placed

# Clocking
set target(tap_spread_ps) 10.0          ;# at SS, as are the rest
set target(insertion_ps) 650.0          ;# clock pin to any flop
set target(slice_skew_ps) 60.0
set target(levels_skew_ps) 120.0

# Timing
set target(hold_buffer_area_pct) 7.0    ;# below, of the standard-cell area
set target(slvt_cells_pct) 25.0         ;# most, of the cells
