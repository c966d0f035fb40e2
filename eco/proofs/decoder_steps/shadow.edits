@@ replace
    .byte_data  (byte_data)
  );

endmodule
@@ with
    .byte_data  (byte_data)
  );

  // Mutant 94 beside the design: steps as the mutant loads it, and the
  // sequencer's rules for dec_steps and dec_start as assumptions
  logic [6:0] steps_mutant;
  logic [6:0] past_steps;
  logic       past_ok;
  logic       past_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      steps_mutant <= '0;
    else if (clear)
      steps_mutant <= '0;
    else if (read_state == IDLE && !(dec_start && !busy))
      steps_mutant <= dec_steps;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      past_steps <= '0;
      past_ok <= 1'b0;
      past_start <= 1'b0;
    end else begin
      past_steps <= dec_steps;
      past_ok <= !clear;
      past_start <= dec_start;
    end
  end

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always @* begin
    if (first)
      assume (!rst_n);
    if (busy || out_valid)
      assume (dec_steps == past_steps);
    if (dec_start)
      assume (dec_steps == past_steps && past_ok && !past_start);
    if (read_state == FORWARD || read_state == PAUSE || out_valid)
      assert (steps_mutant == steps);
  end

endmodule
@@ end
