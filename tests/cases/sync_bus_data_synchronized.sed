# The receiver takes the bus from its own synchronizer, beside the request,
# instead of from the sender's held flops.
/^  assign take = /i\
  logic [WIDTH-1:0] data_synced;\
\
  tlw_sync_bit #(\
    .WIDTH (WIDTH)\
  ) u_data_sync (\
    .clk      (recv_clk),\
    .async_in (held_data),\
    .sync_out (data_synced)\
  );\

s/^      recv_data <= held_data;$/      recv_data <= data_synced;/
