# xcode settings of metal-only changes

# How far a gate of the change may stand from the point that it is placed for, and the loads that a net may take
set eco_spare_reach 700.0
set eco_fanout_limit 8

# A copy of a net with room for the new load may lie this much further off than a full one before a spare buffer makes a
# new copy beside the gate
set eco_copy_reach 100.0

# A connection to a copy further than this gets a spare buffer beside the copy, since the spare gates are of the
# smallest drive
set eco_repeat_distance 200.0

# Radius round the instance that a gate list places its gates near
set eco_near_radius 250.0

# Weight of the wire to a gate's placed neighbours in the list, against the wire to a connection in the base layout
set eco_neighbour_weight 3.0

# Weight of the wire to a register's output in the base layout, which has the whole period, against an input port's
set eco_register_weight 0.3
