# ROUTE
set route_threads 8
set route_end_iteration 40
