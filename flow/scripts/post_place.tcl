# Cells that placement repair added have no supply connection yet
global_connect
