// Max-log-MAP decoder of the 16-state rate-1/2 code over D trellis steps.
// A run reads LLR memory 0 forward for steps 0 to D - 2, storing alpha_k at
// forward-metric address k, and then backward from step D - 1 to 0, reading
// alpha_k back beside beta_(k+1) to form the output of step k. The backward
// reads start three cycles late, so that alpha_(D-1) is written before it is read.
module map_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic        dec_start,
  input  logic [6:0]  dec_steps,
  input  logic [6:0]  dec_info_bits,
  input  logic        dec_last,
  output logic        dec_done,

  output logic        dec_rd_en,
  output logic [6:0]  dec_rd_addr,
  input  logic [15:0] dec_rd_data,
  output logic        dec_wr_en,
  output logic [6:0]  dec_wr_addr,
  output logic [15:0] dec_wr_data,

  input  logic [3:0]  byte_index,
  output logic [7:0]  byte_data
);

  typedef enum logic [1:0] {
    IDLE,
    FORWARD,
    PAUSE,
    BACKWARD
  } read_state_t;

  read_state_t        read_state;
  logic               busy;
  logic [6:0]         steps;
  logic [6:2]         info_bits;
  logic               last_pass;
  logic [1:0]         pause;
  logic               read_backward;
  logic               read_first;

  logic               wait_valid;
  logic               wait_backward;
  logic               wait_first;
  logic [6:0]         wait_index;
  logic               data_valid;
  logic               data_backward;
  logic               data_first;
  logic [6:0]         data_index;
  logic               branch_valid;
  logic               branch_backward;
  logic [6:0]         branch_index;

  logic               metric_init;
  logic               forward_load;
  logic               metric_en;
  logic               metric_we;
  logic [7:0]         metric_addr;
  logic [15:0][7:0]   metric;
  logic [15:0][7:0]   alpha;

  logic signed [7:0]  llr_0;
  logic signed [7:0]  llr_1;
  logic signed [3:0][9:0] gamma;
  logic signed [3:0][9:0] gamma_turned;
  logic [8:0]         magnitude_00;
  logic [8:0]         magnitude_01;

  logic               out_valid;
  logic [6:0]         out_index;
  logic [15:0]        out_llr;
  logic               out_bit;

  // Read sequence of LLR memory 0
  // The frame has four information bits fewer than steps, so the two counts
  // share their low two bits, which only steps holds.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= IDLE;
      steps <= '0;
      info_bits <= '0;
      last_pass <= 1'b0;
      pause <= '0;
      dec_rd_en <= 1'b0;
      dec_rd_addr <= '0;
      read_backward <= 1'b0;
      read_first <= 1'b0;
    end else if (clear) begin
      read_state <= IDLE;
      steps <= '0;
      info_bits <= '0;
      last_pass <= 1'b0;
      pause <= '0;
      dec_rd_en <= 1'b0;
      dec_rd_addr <= '0;
      read_backward <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_first <= 1'b0;
      case (read_state)
        IDLE: begin
          if (dec_start && !busy) begin
            read_state <= FORWARD;
            steps <= dec_steps;
            info_bits <= dec_info_bits[6:2];
            last_pass <= dec_last;
            dec_rd_en <= 1'b1;
            dec_rd_addr <= '0;
            read_backward <= 1'b0;
            read_first <= 1'b1;
          end
        end
        FORWARD: begin
          if (dec_rd_addr == steps - 7'd2) begin
            read_state <= PAUSE;
            dec_rd_en <= 1'b0;
            pause <= 2'd2;
          end else begin
            dec_rd_addr <= dec_rd_addr + 7'd1;
          end
        end
        PAUSE: begin
          if (pause == 2'd0) begin
            read_state <= BACKWARD;
            dec_rd_en <= 1'b1;
            dec_rd_addr <= steps - 7'd1;
            read_backward <= 1'b1;
            read_first <= 1'b1;
          end else begin
            pause <= pause - 2'd1;
          end
        end
        default: begin
          if (dec_rd_addr == 7'd0) begin
            read_state <= IDLE;
            dec_rd_en <= 1'b0;
            read_backward <= 1'b0;
          end else begin
            dec_rd_addr <= dec_rd_addr - 7'd1;
          end
        end
      endcase
    end
  end

  // Read pipeline through the macro access, read data and branch metrics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_backward <= 1'b0;
      wait_first <= 1'b0;
      wait_index <= '0;
      data_valid <= 1'b0;
      data_backward <= 1'b0;
      data_first <= 1'b0;
      data_index <= '0;
      branch_valid <= 1'b0;
      branch_backward <= 1'b0;
      branch_index <= '0;
    end else if (clear) begin
      wait_valid <= 1'b0;
      wait_backward <= 1'b0;
      wait_first <= 1'b0;
      wait_index <= '0;
      data_valid <= 1'b0;
      data_backward <= 1'b0;
      data_first <= 1'b0;
      data_index <= '0;
      branch_valid <= 1'b0;
      branch_backward <= 1'b0;
      branch_index <= '0;
    end else begin
      wait_valid <= dec_rd_en;
      wait_backward <= read_backward;
      wait_first <= read_first;
      wait_index <= dec_rd_addr;
      data_valid <= wait_valid;
      data_backward <= wait_backward;
      data_first <= wait_first;
      data_index <= wait_index;
      branch_valid <= data_valid;
      branch_backward <= data_backward;
      branch_index <= data_index;
    end
  end

  dec_branch u_branch (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (data_valid),
    .backward     (data_backward),
    .word         (dec_rd_data),
    .llr_0        (llr_0),
    .llr_1        (llr_1),
    .gamma        (gamma),
    .gamma_turned (gamma_turned),
    .magnitude_00 (magnitude_00),
    .magnitude_01 (magnitude_01)
  );

  // Metric recursion, started from state 0 by the first word of each direction
  assign metric_init = data_valid && data_first;

  dec_recursion u_recursion (
    .clk          (clk),
    .scan_en      (scan_en),
    .init         (metric_init),
    .step         (branch_valid),
    .gamma        (gamma),
    .gamma_turned (gamma_turned),
    .magnitude_00 (magnitude_00),
    .magnitude_01 (magnitude_01),
    .metric       (metric)
  );

  // alpha_k is written in the cycle after it is loaded and read two cycles
  // ahead of backward step k
  assign forward_load = (metric_init && !data_backward) || (branch_valid && !branch_backward);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_en <= 1'b0;
      metric_we <= 1'b0;
      metric_addr <= '0;
    end else if (clear) begin
      metric_en <= 1'b0;
      metric_we <= 1'b0;
      metric_addr <= '0;
    end else begin
      metric_en <= forward_load || (dec_rd_en && read_backward);
      metric_we <= forward_load;
      if (metric_init && !data_backward)
        metric_addr <= '0;
      else if (forward_load)
        metric_addr <= {1'b0, branch_index + 7'd1};
      else
        metric_addr <= {1'b0, dec_rd_addr};
    end
  end

  sram_256x64 u_forward_low (
    .clk   (clk),
    .en    (metric_en),
    .we    (metric_we),
    .addr  (metric_addr),
    .wdata (metric[7:0]),
    .wmask ({64{1'b1}}),
    .rdata (alpha[7:0])
  );

  sram_256x64 u_forward_high (
    .clk   (clk),
    .en    (metric_en),
    .we    (metric_we),
    .addr  (metric_addr),
    .wdata (metric[15:8]),
    .wmask ({64{1'b1}}),
    .rdata (alpha[15:8])
  );

  // Output of each backward step
  dec_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .scan_en       (scan_en),
    .valid         (branch_valid && branch_backward),
    .index         (branch_index),
    .alpha         (alpha),
    .beta_reversed (metric),
    .llr_0         (llr_0),
    .llr_1         (llr_1),
    .out_valid     (out_valid),
    .out_index     (out_index),
    .out_llr       (out_llr),
    .out_bit       (out_bit)
  );

  assign dec_wr_en = out_valid;
  assign dec_wr_addr = out_index;
  assign dec_wr_data = out_llr;

  // A run is busy from its start to its last output, so a dec_start can come
  // in the dec_done cycle but not earlier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      dec_done <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
      dec_done <= 1'b0;
    end else begin
      if (dec_start && !busy)
        busy <= 1'b1;
      else if (out_valid && out_index == 7'd0)
        busy <= 1'b0;
      dec_done <= out_valid && out_index == 7'd0;
    end
  end

  // Decoded bytes
  dec_byte_buffer u_bytes (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .scan_en    (scan_en),
    .start      (dec_start && !busy),
    .enable     (last_pass),
    .info_bits  ({info_bits, steps[1:0]}),
    .top_byte   (4'((steps - 7'd1) >> 3)),
    .bit_valid  (out_valid),
    .bit_index  (out_index),
    .bit_value  (out_bit),
    .byte_index (byte_index),
    .byte_data  (byte_data)
  );

endmodule
