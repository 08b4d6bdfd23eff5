# Setup repair options of the layout tool on global routes

# Before detailed routing the layout tool's setup repair sizes and buffers every cell for slack and area once any end
# falls short of its aim, which on the 2.2 RTL of commit c7c7327 added 1,215 buffers and resized 548 cells while
# every end already met the stage's margin. -few_cells keeps it to the failing paths: the routed layout came to
# 53.33% utilization against 53.6%, and its final setup slack to +0.378 ns against +0.393 ns.
set route_setup_options {-few_cells}
