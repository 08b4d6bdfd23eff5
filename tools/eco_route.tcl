# Detailed routing options of the layout tool for a metal-only ECO

# Cure antennas with metal bridges alone and route without timing, so that the router adds no repeater or diode
set eco_route_options {-bridge_antennas -no_timing}
