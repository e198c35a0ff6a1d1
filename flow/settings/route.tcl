# ROUTE
set route_threads 12
set route_end_iteration 40
