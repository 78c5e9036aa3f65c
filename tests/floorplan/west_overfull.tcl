# Settings of a bad input for the floorplan's field check: two lanes counted in the west field, which then holds
# more than field_limit of its free rows, so the floorplan must stop.
lappend west_units {gen_lane[0]} {gen_lane[1]}
