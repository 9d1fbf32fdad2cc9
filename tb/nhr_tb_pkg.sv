// Contents and fault hooks shared by the SRAM simulation models and the testbench
package nhr_tb_pkg;

  // Macro numbering, as in BIST_STATUS
  localparam int MACROS = 10;
  localparam int MAX_DEPTH = 2048;

  localparam string MACRO_NAMES[MACROS] = '{
    "u_service_bank0", "u_service_bank1", "u_tunnel_bank0", "u_tunnel_bank1",
    "u_transport_bank0", "u_transport_bank1", "u_transport_bank2", "u_transport_bank3",
    "u_adjacency_bank0", "u_adjacency_bank1"
  };

  localparam int MACRO_WIDTH[MACROS] = '{39, 39, 256, 256, 64, 64, 64, 64, 64, 64};
  localparam int MACRO_DEPTH[MACROS] = '{2048, 2048, 256, 256, 256, 256, 256, 256, 256, 256};
  localparam int MACRO_LEVEL[MACROS] = '{0, 0, 1, 1, 2, 2, 2, 2, 3, 3};

  // Stored words
  logic [255:0] ram_words[MACROS][MAX_DEPTH];

  // Injected faults, keyed by macro * MAX_DEPTH + address
  logic [255:0] flip_masks[int];
  logic [255:0] stuck_masks[int];
  logic [255:0] stuck_values[int];

  // Enable record
  bit record_enables;
  realtime enable_times[MACROS][$];
  longint enable_counts[MACROS];

  // Reads, as against the old word that a write reads out: bits seen high and low, count, addresses
  // read, and bits changed from one read of a level to the next
  logic [255:0] read_ones[MACROS];
  logic [255:0] read_zeros[MACROS];
  longint read_counts[MACROS];
  bit read_places[int];
  logic [255:0] last_level_word[4];
  longint level_reads[4];
  longint level_toggles[4];
  longint level_compared_bits[4];

  int model_errors;
  int models_found;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // The instance path names the bank, also where a netlist flattens it into an escaped name
  function automatic int macro_of(string path, int width);
    for (int macro = 0; macro < MACROS; macro++)
      if (contains(path, MACRO_NAMES[macro]) && MACRO_WIDTH[macro] == width)
        return macro;
    return -1;
  endfunction

  // Called by each model at its first clock edge, after the testbench has cleared the counts
  function automatic void register_macro(int macro, string path);
    if (macro < 0) begin
      $display("ERROR SRAM model %s: no bank of its width in its path", path);
      model_errors++;
    end else begin
      models_found++;
    end
  endfunction

  function automatic int fault_key(int macro, int address);
    return macro * MAX_DEPTH + address;
  endfunction

  function automatic logic [255:0] width_mask(int macro);
    return (MACRO_WIDTH[macro] == 256) ? '1 : ((256'd1 << MACRO_WIDTH[macro]) - 256'd1);
  endfunction

  // A read applies the flips and stuck bits of that word. A write also reads the old word out.
  function automatic logic [255:0] ram_read(int macro, int address, bit write = 0);
    logic [255:0] word;
    int key;
    int level;
    if (macro < 0)
      return 'x;
    key = fault_key(macro, address);
    word = ram_words[macro][address];
    if (flip_masks.exists(key))
      word ^= flip_masks[key];
    if (stuck_masks.exists(key))
      word = (word & ~stuck_masks[key]) | (stuck_values[key] & stuck_masks[key]);
    word &= width_mask(macro);
    if (!write) begin
      read_ones[macro] |= word;
      read_zeros[macro] |= ~word & width_mask(macro);
      level = MACRO_LEVEL[macro];
      read_counts[macro]++;
      read_places[key] = 1;
      if (level_reads[level] != 0) begin
        level_toggles[level] += $countones(word ^ last_level_word[level]);
        level_compared_bits[level] += MACRO_WIDTH[macro];
      end
      last_level_word[level] = word;
      level_reads[level]++;
    end
    return word;
  endfunction

  function automatic void ram_write(int macro, int address, logic [255:0] word);
    if (macro < 0)
      return;
    ram_words[macro][address] = word & width_mask(macro);
  endfunction

  function automatic void note_enable(int macro);
    if (macro < 0)
      return;
    enable_counts[macro]++;
    if (record_enables)
      enable_times[macro].push_back($realtime);
  endfunction

  // Fault controls
  function automatic void flip_bits(int macro, int address, logic [255:0] mask);
    if (mask == '0)
      flip_masks.delete(fault_key(macro, address));
    else
      flip_masks[fault_key(macro, address)] = mask;
  endfunction

  function automatic void stick_bit(int macro, int address, int bit_index, bit value);
    int key = fault_key(macro, address);
    if (!stuck_masks.exists(key)) begin
      stuck_masks[key] = '0;
      stuck_values[key] = '0;
    end
    stuck_masks[key][bit_index] = 1'b1;
    stuck_values[key][bit_index] = value;
  endfunction

  function automatic void clear_faults();
    flip_masks.delete();
    stuck_masks.delete();
    stuck_values.delete();
  endfunction

  function automatic void clear_enable_record();
    for (int macro = 0; macro < MACROS; macro++)
      enable_times[macro].delete();
  endfunction

  function automatic int enables_between(int macro, realtime first, realtime last);
    int count = 0;
    foreach (enable_times[macro][i])
      if (enable_times[macro][i] >= first && enable_times[macro][i] <= last)
        count++;
    return count;
  endfunction

  function automatic void reset_hooks();
    clear_faults();
    clear_enable_record();
    record_enables = 0;
    model_errors = 0;
    models_found = 0;
    read_places.delete();
    for (int macro = 0; macro < MACROS; macro++) begin
      enable_counts[macro] = 0;
      read_ones[macro] = '0;
      read_zeros[macro] = '0;
      read_counts[macro] = 0;
    end
    for (int level = 0; level < 4; level++) begin
      last_level_word[level] = '0;
      level_reads[level] = 0;
      level_toggles[level] = 0;
      level_compared_bits[level] = 0;
    end
  endfunction

endpackage
