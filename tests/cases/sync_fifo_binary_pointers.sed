# The FIFO pointers cross in binary, so that several bits can change at once.
s/^    return value ^ (value >> 1);$/    return value;/
s/^      value\[bit_index\] = value\[bit_index+1\] ^ gray\[bit_index\];$/      value[bit_index] = gray[bit_index];/
