set route_adjustment 0.25
set route_hold_margin 10
set route_iterations 64
set route_overflow_limit 30
set routed_stage 7_route
