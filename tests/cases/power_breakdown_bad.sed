# The output buffers of dec_data bits 0 and 1 swap their ports, so the decisions read wrong.
s/\.X(dec_data\[0\]))/.X(dec_data_swapped))/
s/\.X(dec_data\[1\]))/.X(dec_data[0]))/
s/\.X(dec_data_swapped))/.X(dec_data[1]))/
