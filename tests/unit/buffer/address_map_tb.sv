// Exhaustive check of the word placement functions.
module address_map_tb;
  import bolus_buffer_pkg::*;

  initial begin
    int errors;
    int linear;
    int highest;
    errors = 0;
    highest = 0;
    for (int row = 0; row < ROWS; row++) begin
      for (int word = 0; word < WORDS_PER_ROW; word++) begin
        linear = WORDS_PER_ROW * row + word;
        if (word_macro(8'(row), 5'(word)) != 3'(linear % 5)) errors++;
        if (word_address(8'(row), 5'(word)) != 10'(linear / 5)) errors++;
        if (linear / 5 > highest) highest = linear / 5;
      end
    end
    $display("highest address %0d", highest);
    if (errors == 0) $display("PASS address_map_tb");
    else $display("FAIL address_map_tb: %0d errors", errors);
    $finish;
  end

endmodule
