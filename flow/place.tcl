# After detailed placement: the buffers that placement added join the supplies
global_connect
