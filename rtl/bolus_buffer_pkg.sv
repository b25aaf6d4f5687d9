// Word placement of the ECC block in the five macros of a buffer.
package bolus_buffer_pkg;

  localparam int ROWS = 208;
  localparam int WORDS_PER_ROW = 23;
  localparam int MACROS = 5;

  // ROM CONTENTS
  // Linear word w = 23 * row + word is split as row = 5 * a + b, so that
  // w / 5 = 23 * a + (23 * b + word) / 5 and w % 5 = (23 * b + word) % 5.
  // Both parts come from small ROMs, and the only adder left is the final 10-bit one.
  function automatic logic [12:0] row_entry(input int row);
    return {10'(WORDS_PER_ROW * (row / MACROS)), 3'(row % MACROS)};
  endfunction

  function automatic logic [7:0] offset_entry(input int row_remainder, input int word);
    int position;
    position = WORDS_PER_ROW * row_remainder + word;
    return {5'(position / MACROS), 3'(position % MACROS)};
  endfunction

  typedef logic [256*13-1:0] row_rom_t;
  typedef logic [256*8-1:0] offset_rom_t;

  function automatic row_rom_t build_row_rom();
    row_rom_t rom;
    for (int row = 0; row < 256; row++) begin
      rom[13*row +: 13] = row_entry(row);
    end
    return rom;
  endfunction

  function automatic offset_rom_t build_offset_rom();
    offset_rom_t rom;
    for (int index = 0; index < 256; index++) begin
      rom[8*index +: 8] = offset_entry((index >> 5) % MACROS, index & 31);
    end
    return rom;
  endfunction

  localparam row_rom_t ROW_ROM = build_row_rom();
  localparam offset_rom_t OFFSET_ROM = build_offset_rom();

  // ADDRESS MAP
  function automatic logic [2:0] word_macro(input logic [7:0] row, input logic [4:0] word);
    logic [12:0] row_part;
    logic [7:0] offset;
    row_part = ROW_ROM[13*row +: 13];
    offset = OFFSET_ROM[8*{row_part[2:0], word} +: 8];
    return offset[2:0];
  endfunction

  function automatic logic [9:0] word_address(input logic [7:0] row, input logic [4:0] word);
    logic [12:0] row_part;
    logic [7:0] offset;
    row_part = ROW_ROM[13*row +: 13];
    offset = OFFSET_ROM[8*{row_part[2:0], word} +: 8];
    return row_part[12:3] + 10'(offset[7:3]);
  endfunction

endpackage
