# Cells added by repair since the grid was built join the supply nets.
global_connect
