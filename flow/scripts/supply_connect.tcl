# Supplies for the cells that repair added
global_connect
