# decap where the grid sags most
# Decap goes in before detailed routing, so its cells are routed around like any other.
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET) -cells $::env(DECAP_CELLS)
global_connect
