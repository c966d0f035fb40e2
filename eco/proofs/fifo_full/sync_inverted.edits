@@ replace
  logic       push;
@@ with
  logic       push;
  logic [3:0] rd_sync_q;
  assign rd_gray_at_wr = rd_sync_q ^ 4'b0001;
@@ end
@@ replace
      .q     (rd_gray_at_wr[i])
@@ with
      .q     (rd_sync_q[i])
@@ end
