# Supply pins of the cells added since the grid was built (port, scan, repair and clock buffers)
global_connect
