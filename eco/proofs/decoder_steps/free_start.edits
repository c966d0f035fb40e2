@@ replace
      assume (dec_steps == past_steps && past_ok && !past_start);
@@ with
      assume (past_ok && !past_start);
@@ end
