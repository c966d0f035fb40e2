@@ replace
        Idle:
          if (frame_ready && !read_active) begin
            state <= Take;
            busy <= 1'b1;
            pass <= '0;
            sym_index <= '0;
            last_pass <= 3'(cfg_passes - 4'd1);
            set_lambda <= cfg_lambda;
            set_pll_k1 <= cfg_pll_k1;
            set_pll_k2 <= cfg_pll_k2;
            set_llr_scale <= cfg_llr_scale;
            seq_p_init <= cfg_p_init;
          end
        Take:
@@ with
        Idle: begin
          last_pass <= 3'(cfg_passes - 4'd1);
          if (frame_ready && !read_active) begin
            state <= Take;
            busy <= 1'b1;
            pass <= '0;
            sym_index <= '0;
            set_lambda <= cfg_lambda;
            set_pll_k1 <= cfg_pll_k1;
            set_pll_k2 <= cfg_pll_k2;
            set_llr_scale <= cfg_llr_scale;
            seq_p_init <= cfg_p_init;
          end
        end
        Take:
@@ end
