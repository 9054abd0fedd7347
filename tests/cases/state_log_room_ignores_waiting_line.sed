# The log's room ignores the lines that wait for the FIFO.
s/^  assign room = behind_valid ? 3'd3 - {1'b0, index_q\[1:0\]} : 3'd7 - {1'b0, index_q\[1:0\]};$/  assign room = 3'd7 - {1'b0, index_q[1:0]};/
