# Port buffers, repair buffers and lockup latches came after the grid.
global_connect
