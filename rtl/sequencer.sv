// Frame, pass and symbol control of the core. The sequencer takes a full buffer
// when it is idle, latches the settings, and runs PASSES passes of L symbols and
// one decoder run each. A u pass starts once its x is built and 1,048 cycles after
// the previous update pass began, and the next x is built as soon as the phase loop
// has its new phase. It also answers the register file's reads of taps, LLRs and
// decoded bytes.
module sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0]       cfg_passes,
  input  logic [4:0]       cfg_lambda,
  input  logic [3:0]       cfg_pll_k1,
  input  logic [3:0]       cfg_pll_k2,
  input  logic [7:0]       cfg_llr_scale,
  input  logic [2:0]       cfg_p_init,
  input  logic [4:0]       cfg_tap_index,
  input  logic [7:0]       cfg_llr_index,
  input  logic             cfg_llr_sel,
  output logic [7:0]       frame_len,
  output logic [4:0]       set_lambda,
  output logic [3:0]       set_pll_k1,
  output logic [3:0]       set_pll_k2,
  output logic [7:0]       set_llr_scale,
  input  logic             frame_ready,
  output logic             frame_take,
  input  logic [7:0]       frame_length,
  output logic             frame_release,
  output logic             frame_begin,
  output logic             pass_start,
  output logic [6:0]       sym_index,
  output logic             pass_first,
  output logic             x_build,
  output logic [6:0]       x_index,
  input  logic             x_ready,
  output logic             bc_x_start,
  output logic             bc_u_start,
  output logic             inv_start,
  input  logic             r_valid,
  input  logic             phase_valid,
  output logic             soft_fetch,
  output logic             seq_clear,
  output logic             seq_start,
  output logic             seq_init,
  output logic [2:0]       seq_p_init,
  output logic             seq_update,
  output logic             seq_tap_read,
  output logic [3:0]       seq_tap_row,
  output logic             gain_valid,
  input  logic [1:0]       uo_tap,
  input  logic [1:0][15:0] uo_re,
  input  logic [1:0][15:0] uo_im,
  output logic [7:0]       coded_bits,
  output logic             dbg_rd_en,
  output logic             dbg_sel,
  output logic [7:0]       dbg_index,
  input  logic [7:0]       dbg_llr,
  output logic             dec_start,
  output logic [6:0]       dec_steps,
  output logic [6:0]       dec_info_bits,
  output logic             dec_last,
  input  logic             dec_done,
  output logic [3:0]       byte_index,
  input  logic [7:0]       byte_data,
  output logic             ev_done,
  output logic             busy,
  input  logic             core_rd_req,
  input  logic [6:0]       core_rd_addr,
  output logic             core_rd_ack,
  output logic [7:0]       core_rd_data
);

  // The u pass of the next symbol starts 1,048 cycles after seq_update. The hold
  // counter is loaded in the cycle before seq_update, and bc_x_start is set one
  // cycle before seq_start.
  localparam logic [10:0] UpdateHold = 11'd1046;

  typedef enum logic [2:0] {
    Idle,
    Take,
    Length,
    Start,
    Run,
    Finish,
    Decode,
    Done
  } state_t;

  state_t      state;
  logic [2:0]  pass;
  logic [2:0]  last_pass;
  logic [10:0] hold;
  logic        read_active;
  logic        last_symbol;

  assign last_symbol = 8'(sym_index) == frame_len - 8'd1;
  assign pass_first = pass == 3'd0;
  assign coded_bits = {frame_len[6:0], 1'b0} - 8'd16;
  assign dec_steps = frame_len[6:0] - 7'd8;
  assign dec_info_bits = frame_len[6:0] - 7'd12;

  // The buffer is taken in the Take state and released with the done event,
  // and the reciprocal of lambda is started with the frame
  assign frame_take = state == Take;
  assign frame_release = ev_done;
  assign inv_start = frame_begin;

  // Frame and pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      busy <= 1'b0;
      pass <= '0;
      last_pass <= '0;
      sym_index <= '0;
      frame_len <= 8'd128;
      frame_begin <= 1'b0;
      pass_start <= 1'b0;
      x_build <= 1'b0;
      x_index <= '0;
      bc_x_start <= 1'b0;
      soft_fetch <= 1'b0;
      dec_start <= 1'b0;
      dec_last <= 1'b0;
      ev_done <= 1'b0;
      set_lambda <= 5'd4;
      set_pll_k1 <= 4'd4;
      set_pll_k2 <= 4'd8;
      set_llr_scale <= 8'd16;
      seq_p_init <= 3'd2;
    end else if (clear) begin
      state <= Idle;
      busy <= 1'b0;
      pass <= '0;
      sym_index <= '0;
      frame_begin <= 1'b0;
      pass_start <= 1'b0;
      x_build <= 1'b0;
      bc_x_start <= 1'b0;
      soft_fetch <= 1'b0;
      dec_start <= 1'b0;
      ev_done <= 1'b0;
    end else begin
      frame_begin <= 1'b0;
      pass_start <= 1'b0;
      x_build <= 1'b0;
      bc_x_start <= 1'b0;
      soft_fetch <= 1'b0;
      dec_start <= 1'b0;
      ev_done <= 1'b0;
      case (state)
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
          state <= Length;
        Length: begin
          state <= Start;
          frame_len <= frame_length;
          frame_begin <= 1'b1;
          pass_start <= 1'b1;
          x_build <= 1'b1;
          x_index <= '0;
        end
        Start:
          if (x_ready && !x_build && hold == '0) begin
            state <= Run;
            bc_x_start <= 1'b1;
            soft_fetch <= !pass_first && sym_index >= 7'd8;
          end
        Run:
          if (phase_valid) begin
            x_build <= 1'b1;
            if (last_symbol) begin
              state <= Finish;
              x_index <= '0;
            end else begin
              state <= Start;
              x_index <= sym_index + 7'd1;
              sym_index <= sym_index + 7'd1;
            end
          end
        Finish:
          if (hold == '0) begin
            state <= Decode;
            dec_start <= 1'b1;
            dec_last <= pass == last_pass;
          end
        Decode:
          if (dec_done) begin
            if (pass == last_pass) begin
              state <= Done;
              ev_done <= 1'b1;
            end else begin
              state <= Start;
              pass <= pass + 3'd1;
              sym_index <= '0;
              pass_start <= 1'b1;
            end
          end
        // DONE is set by ev_done at the edge that drops busy, so irq and
        // busy change together at the pins.
        Done: begin
          state <= Idle;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // Lane control
  // The u broadcast starts with the gain
  assign bc_u_start = gain_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_clear <= 1'b0;
      seq_start <= 1'b0;
      seq_init <= 1'b0;
      seq_update <= 1'b0;
      gain_valid <= 1'b0;
      hold <= '0;
    end else begin
      seq_clear <= clear;
      seq_start <= bc_x_start && !clear;
      seq_init <= bc_x_start && pass_first && sym_index == 7'd0 && !clear;
      gain_valid <= r_valid && !clear;
      seq_update <= gain_valid && !clear;
      if (clear)
        hold <= '0;
      else if (gain_valid)
        hold <= UpdateHold;
      else if (hold != '0)
        hold <= hold - 11'd1;
    end
  end

  // Core reads
  // A tap or LLR read while busy returns 0 at once. The lanes answer a tap read
  // by uo_tap and the interleaver an LLR read two cycles after dbg_rd_en.
  typedef enum logic [2:0] {
    ReadIdle,
    ReadByte,
    ReadTap,
    ReadLlr,
    ReadReply
  } read_state_t;

  read_state_t read_state;
  logic [2:0]  read_addr;
  logic [1:0]  read_wait;
  logic        tap_lane;
  logic [15:0] tap_re;
  logic [15:0] tap_im;
  logic [7:0]  tap_byte;

  assign read_active = read_state != ReadIdle || core_rd_req;
  assign tap_lane = cfg_tap_index[4];
  assign tap_re = uo_re[tap_lane];
  assign tap_im = uo_im[tap_lane];

  always_comb begin
    case (read_addr[2:0])
      3'd1:    tap_byte = tap_re[15:8];
      3'd2:    tap_byte = tap_re[7:0];
      3'd3:    tap_byte = tap_im[15:8];
      default: tap_byte = tap_im[7:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= ReadIdle;
      read_addr <= '0;
      read_wait <= '0;
      byte_index <= '0;
      seq_tap_read <= 1'b0;
      seq_tap_row <= '0;
      dbg_rd_en <= 1'b0;
      dbg_sel <= 1'b0;
      dbg_index <= '0;
      core_rd_ack <= 1'b0;
      core_rd_data <= '0;
    end else if (clear) begin
      read_state <= ReadIdle;
      seq_tap_read <= 1'b0;
      dbg_rd_en <= 1'b0;
      core_rd_ack <= 1'b0;
    end else begin
      seq_tap_read <= 1'b0;
      dbg_rd_en <= 1'b0;
      core_rd_ack <= 1'b0;
      read_wait <= read_wait - 2'd1;
      case (read_state)
        ReadIdle:
          if (core_rd_req) begin
            read_addr <= core_rd_addr[2:0];
            if (core_rd_addr >= 7'h40 && core_rd_addr <= 7'h4E) begin
              read_state <= ReadByte;
              byte_index <= core_rd_addr[3:0];
              read_wait <= 2'd1;
            end else if (core_rd_addr >= 7'h21 && core_rd_addr <= 7'h24 && !busy) begin
              read_state <= ReadTap;
              seq_tap_read <= 1'b1;
              seq_tap_row <= cfg_tap_index[3:0];
            end else if (core_rd_addr == 7'h2A && !busy) begin
              read_state <= ReadLlr;
              dbg_rd_en <= 1'b1;
              dbg_sel <= cfg_llr_sel;
              dbg_index <= cfg_llr_index;
              read_wait <= 2'd2;
            end else begin
              read_state <= ReadReply;
              core_rd_data <= '0;
            end
          end
        ReadByte:
          if (read_wait == '0) begin
            read_state <= ReadReply;
            core_rd_data <= byte_data;
          end
        ReadTap:
          if (uo_tap[tap_lane]) begin
            read_state <= ReadReply;
            core_rd_data <= tap_byte;
          end
        ReadLlr:
          if (read_wait == '0) begin
            read_state <= ReadReply;
            core_rd_data <= dbg_llr;
          end
        ReadReply: begin
          read_state <= ReadIdle;
          core_rd_ack <= 1'b1;
        end
      endcase
    end
  end

endmodule
