# laypnr's router cures antenna violations with metal bridges alone under -bridge_antennas, and adds no cells.
set ::eco_route_options [list -bridge_antennas]
