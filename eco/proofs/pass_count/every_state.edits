@@ replace
      ev_done <= 1'b0;
      case (state)
@@ with
      ev_done <= 1'b0;
      last_pass <= 3'(cfg_passes - 4'd1);
      case (state)
@@ end
@@ replace
            sym_index <= '0;
            last_pass <= 3'(cfg_passes - 4'd1);
@@ with
            sym_index <= '0;
@@ end
