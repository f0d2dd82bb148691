# Supply connections

# Join cells added since the grid to the supplies
global_connect
