// Memory BIST reference model

package koshi_bist_model_pkg;

  localparam bit [63:0] SEED = 64'h0123_4567_89AB_CDEF;
  localparam bit [63:0] MISR_TAPS = 64'h0000_0000_0000_001B;
  localparam int ROWS = 64;
  localparam int WORDS = 12;
  localparam int CYCLES = 6 * ROWS * 2;

  // Step the background LFSR
  function automatic bit [63:0] lfsr_step(bit [63:0] p);
    return {p[62:0], p[63] ^ p[62] ^ p[60] ^ p[59]};
  endfunction

  // Step the signature register
  function automatic bit [63:0] misr_step(bit [63:0] m);
    return {m[62:0], 1'b0} ^ (m[63] ? MISR_TAPS : 64'd0);
  endfunction

  // Macro index from an instance name or number
  function automatic int macro_index(string name);
    string names[WORDS];
    bit numeric;
    names = '{"u_payload_l0", "u_payload_l1", "u_payload_l2", "u_payload_l3",
              "u_rf_c0_b0", "u_rf_c0_b1", "u_rf_c0_b2", "u_rf_c0_b3",
              "u_rf_c1_b0", "u_rf_c1_b1", "u_rf_c1_b2", "u_rf_c1_b3"};
    numeric = name.len() > 0;
    for (int i = 0; i < name.len(); i++) if (name[i] < "0" || name[i] > "9") numeric = 1'b0;
    if (numeric) return (name.atoi() < WORDS) ? name.atoi() : -1;
    for (int i = 0; i < WORDS; i++) if (names[i] == name) return i;
    return -1;
  endfunction

  class koshi_bist_model;
    bit [63:0] stuck_mask[WORDS][ROWS];
    bit [63:0] stuck_value[WORDS][ROWS];
    int victim[WORDS][ROWS];
    bit [63:0] victim_mask[WORDS][ROWS];
    int faults;

    function new();
      for (int i = 0; i < WORDS; i++)
        for (int a = 0; a < ROWS; a++) begin
          stuck_mask[i][a] = 64'd0;
          stuck_value[i][a] = 64'd0;
          victim[i][a] = -1;
          victim_mask[i][a] = 64'd0;
        end
      faults = 0;
    endfunction

    function void plant(int macro, int row, int position, bit level);
      stuck_mask[macro][row][position] = 1'b1;
      stuck_value[macro][row][position] = level;
      faults++;
    endfunction

    // Stick every bit of a row
    function void plant_row(int macro, int row, bit level);
      for (int position = 0; position < 64; position++) plant(macro, row, position, level);
    endfunction

    // Read faults in the form instance,row,bit,value[:instance,row,bit,value...], bit * for the whole row
    function void plant_from_text(string text);
      string field[4];
      int count;
      text = {text, ":"};
      count = 0;
      field[0] = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "," && count < 3) begin
          count++;
          field[count] = "";
        end else if (text[i] == ":") begin
          if (count == 3 && macro_index(field[0]) >= 0 && field[1].atoi() < ROWS && field[2] == "*")
            plant_row(macro_index(field[0]), field[1].atoi(), field[3].atoi() != 0);
          else if (count == 3 && macro_index(field[0]) >= 0 && field[1].atoi() < ROWS && field[2].atoi() < 64)
            plant(macro_index(field[0]), field[1].atoi(), field[2].atoi(), field[3].atoi() != 0);
          count = 0;
          field[0] = "";
        end else begin
          field[count] = {field[count], string'(text[i])};
        end
      end
    endfunction

    // Let every write of the aggressor row invert one bit of the victim row
    function void couple(int macro, int aggressor, int row, int position);
      victim[macro][aggressor] = row;
      victim_mask[macro][aggressor][position] = 1'b1;
      faults++;
    endfunction

    // Read coupling faults in the form instance,aggressor,victim,bit[:instance,...]
    function void couple_from_text(string text);
      string field[4];
      int count;
      text = {text, ":"};
      count = 0;
      field[0] = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "," && count < 3) begin
          count++;
          field[count] = "";
        end else if (text[i] == ":") begin
          if (count == 3 && macro_index(field[0]) >= 0 && field[1].atoi() < ROWS && field[2].atoi() < ROWS
              && field[1].atoi() != field[2].atoi() && field[3].atoi() < 64)
            couple(macro_index(field[0]), field[1].atoi(), field[2].atoi(), field[3].atoi());
          count = 0;
          field[0] = "";
        end else begin
          field[count] = {field[count], string'(text[i])};
        end
      end
    endfunction

    // Signature and fail flag after the first folds reads of M1 to M5
    function bit [63:0] partial(int folds, output bit fail);
      bit [63:0] memory[WORDS][ROWS];
      bit [63:0] pattern[ROWS];
      bit [63:0] m;
      bit [63:0] expected;
      bit [63:0] word;
      int row;
      int done;
      pattern[0] = SEED;
      for (int a = 1; a < ROWS; a++) pattern[a] = lfsr_step(pattern[a - 1]);
      m = 64'd0;
      fail = 1'b0;
      done = 0;

      // M0 writes only, M5 reads only, and each row is read before it is written
      for (int element = 0; element <= 5; element++)
        for (int k = 0; k < ROWS; k++) begin
          row = (element == 3 || element == 4) ? ROWS - 1 - k : k;
          if (element > 0) begin
            if (done >= folds) return m;
            expected = (element == 2 || element == 4) ? ~pattern[row] : pattern[row];
            for (int i = 0; i < WORDS; i++) begin
              word = (memory[i][row] & ~stuck_mask[i][row]) | stuck_value[i][row];
              if (word != expected) fail = 1'b1;
              m = misr_step(m) ^ word;
            end
            done++;
          end
          if (element < 5) begin
            for (int i = 0; i < WORDS; i++) begin
              memory[i][row] = (element == 1 || element == 3) ? ~pattern[row] : pattern[row];
              if (victim[i][row] >= 0) memory[i][victim[i][row]] ^= victim_mask[i][row];
            end
          end
        end
      return m;
    endfunction

    // Signature and fail flag of one March C- run
    function bit [63:0] signature(output bit fail);
      return partial(5 * ROWS, fail);
    endfunction

    // Reads folded before cycle offset of a run, counted from the first busy cycle
    //
    // Each row takes a read and a write cycle, and its words are folded at the end of the write cycle.
    // Element M0 folds nothing.
    function int folds_before(longint offset);
      longint rows_done;
      if (offset <= 0) return 0;
      rows_done = offset / 2;
      if (rows_done > 6 * ROWS) rows_done = 6 * ROWS;
      return (rows_done > ROWS) ? int'(rows_done - ROWS) : 0;
    endfunction
  endclass

endpackage
