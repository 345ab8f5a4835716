# After detailed placement: supplies of the cells that placement added
global_connect
