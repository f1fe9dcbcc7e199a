set route_adjustment 0.25
set route_hold_margin 5
set route_iterations 64
# The adjustment keeps a quarter of every layer in hand. The top's global route leaves some 400
# single tracks over that derated capacity, at the mouth of band B and over bank 1, with no gcell
# edge short of tracks, and detailed routing clears them; the limit stops a run far beyond that.
set route_overflow_limit 800
set eco_setup_margin 10
set eco_hold_margin 7
set routed_stage 7_eco
