# Clock tree options of the layout tool

# The tree builder sizes its leaves to a slew aim at the registers. Unasked, it takes the libraries' pace, 84 ps on
# IHP, and drove the 90 to 170 um clusters of the gated registers with buf_4 to buf_16. -max_slew 0.12 sets the aim
# at 120 ps, under sign-off's clock slew limit of 150 ps at the typical corner.
set cts_tool_options {-max_slew 0.12}
