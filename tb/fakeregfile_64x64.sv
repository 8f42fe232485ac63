// Register file macro model

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int WORDS = 64;

  logic [63:0] memory [WORDS];
  logic [63:0] stuck_mask [WORDS];
  logic [63:0] stuck_value [WORDS];
  int victim [WORDS];
  logic [63:0] victim_mask [WORDS];

  // Accept an instance index (0..11) or a path such as g_copy[0].g_bank[1].u_bank
  function automatic string instance_name(input string target);
    string names [12];
    bit numeric;
    names = '{"g_payload[0].u_payload", "g_payload[1].u_payload",
              "g_payload[2].u_payload", "g_payload[3].u_payload",
              "g_copy[0].g_bank[0].u_bank", "g_copy[0].g_bank[1].u_bank",
              "g_copy[0].g_bank[2].u_bank", "g_copy[0].g_bank[3].u_bank",
              "g_copy[1].g_bank[0].u_bank", "g_copy[1].g_bank[1].u_bank",
              "g_copy[1].g_bank[2].u_bank", "g_copy[1].g_bank[3].u_bank"};
    numeric = target.len() > 0;
    for (int i = 0; i < target.len(); i++) begin
      if (target[i] < "0" || target[i] > "9")
        numeric = 0;
    end
    if (numeric && target.atoi() < 12)
      return names[target.atoi()];
    return target;
  endfunction

  // Drop the escapes that a flattened netlist puts into instance names
  function automatic string plain_path(input string raw);
    string plain;
    plain = "";
    for (int i = 0; i < raw.len(); i++) begin
      if (raw[i] != "\\" && raw[i] != " ")
        plain = {plain, string'(raw[i])};
    end
    return plain;
  endfunction

  // Match the end of this instance path, on a name boundary. A flattened
  // netlist may also carry the whole wrapper path as one name behind "u_".
  function automatic bit is_this(input string path, input string name);
    string forms [4];
    string own;
    int start;
    forms = '{{name, ".u_ram"}, name, {"u_", name, ".u_ram"}, {"u_", name}};
    foreach (forms[k]) begin
      own = forms[k];
      start = path.len() - own.len();
      if (start >= 0 && path.substr(start, path.len() - 1) == own && (start == 0 || path[start - 1] == "."))
        return 1;
    end
    return 0;
  endfunction

  // Plant stuck-at faults: +ram_fault=<instance>,<row>,<bit or *>,<value>[:<instance>,...]
  // The fields live here so that %m names this instance and not a block.
  string text;
  string path;
  string field [4];
  int count;
  int row;
  int position;
  string coupling_text;

  initial begin
    for (int a = 0; a < WORDS; a++) begin
      stuck_mask[a] = '0;
      stuck_value[a] = '0;
      victim[a] = -1;
      victim_mask[a] = '0;
    end
    path = plain_path($sformatf("%m"));
    if ($value$plusargs("ram_fault=%s", text)) begin
      text = {text, ":"};
      count = 0;
      field[0] = "";
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] == "," && count < 3) begin
          count++;
          field[count] = "";
        end else if (text[i] == ":") begin
          row = field[1].atoi();
          position = field[2].atoi();
          if (count == 3 && row < WORDS && position < 64 && is_this(path, instance_name(field[0]))) begin
            if (field[2] == "*") begin
              stuck_mask[row] = '1;
              stuck_value[row] = {64{field[3].atoi() != 0}};
            end else begin
              stuck_mask[row][position] = 1'b1;
              stuck_value[row][position] = field[3].atoi() != 0;
            end
            $display("fakeregfile_64x64: %s row %0d bit %s stuck at %0d", path, row, field[2], field[3].atoi() != 0);
          end
          count = 0;
          field[0] = "";
        end else begin
          field[count] = {field[count], string'(text[i])};
        end
      end
    end

    // Plant coupling faults: +ram_coupling=<instance>,<aggressor row>,<victim row>,<bit>[:...]
    // Every write of the aggressor row inverts that bit of the victim row.
    if ($value$plusargs("ram_coupling=%s", coupling_text)) begin
      coupling_text = {coupling_text, ":"};
      count = 0;
      field[0] = "";
      for (int i = 0; i < coupling_text.len(); i++) begin
        if (coupling_text[i] == "," && count < 3) begin
          count++;
          field[count] = "";
        end else if (coupling_text[i] == ":") begin
          row = field[1].atoi();
          position = field[3].atoi();
          if (count == 3 && row < WORDS && field[2].atoi() < WORDS && field[2].atoi() != row && position < 64
              && is_this(path, instance_name(field[0]))) begin
            victim[row] = field[2].atoi();
            victim_mask[row][position] = 1'b1;
            $display("fakeregfile_64x64: %s writes of row %0d invert bit %0d of row %0d", path, row, position,
                     victim[row]);
          end
          count = 0;
          field[0] = "";
        end else begin
          field[count] = {field[count], string'(coupling_text[i])};
        end
      end
    end
  end

  // Read port
  // A write of the same row on the same edge makes the read word undefined.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && wclk && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= (memory[raddr_in] & ~stuck_mask[raddr_in]) | stuck_value[raddr_in];
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (victim[waddr_in] >= 0)
        memory[victim[waddr_in]] <= memory[victim[waddr_in]] ^ victim_mask[waddr_in];
    end
  end

endmodule
