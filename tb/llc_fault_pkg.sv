package llc_fault_pkg;

  // data macros: a flip changes the stored word once, a stuck mask acts on every read of its row
  bit [38:0]  data_flip_mask [16];
  int         data_flip_row [16];
  bit         data_flip_now [16];
  bit [38:0]  data_stuck_mask [16];
  bit [38:0]  data_stuck_value [16];
  int         data_stuck_row [16];

  // tag macros
  bit [255:0] tag_flip_mask [4];
  int         tag_flip_row [4];
  bit         tag_flip_now [4];
  bit [255:0] tag_stuck_mask [4];
  bit [255:0] tag_stuck_value [4];
  int         tag_stuck_row [4];

  // shadow tag macros
  bit [255:0] shadow_flip_mask [2];
  int         shadow_flip_row [2];
  bit         shadow_flip_now [2];

  // rank register file
  bit [63:0]  rank_flip_mask;
  int         rank_flip_row;
  bit         rank_flip_now;

  // index of a generate copy, taken from an instance path such as "dut.u_data.g_word[3].u_ram.u_macro"
  function automatic int copy_index(string path, string key);
    int value;
    int position;
    value = -1;
    position = -1;
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (position < 0 && path.substr(i, i + key.len() - 1) == key) begin
        position = i + key.len();
      end
    end
    if (position >= 0) begin
      value = 0;
      for (int i = position; i < path.len() && path[i] >= "0" && path[i] <= "9"; i++) begin
        value = value * 10 + (path[i] - "0");
      end
    end
    return value;
  endfunction

  // storage formats: data row {set, way} with word k in macro k; tag bank {set[6], way[3]}, row set[5:0],
  // entry way[2:0] at bits [32e+31:32e] holding {check, 3'b000, dirty, valid, tag}

  function automatic void flip_data_word(int set, int way, int word, bit [38:0] mask);
    data_flip_row[word] = set * 16 + way;
    data_flip_mask[word] = mask;
    data_flip_now[word] = 1'b1;
  endfunction

  function automatic int tag_bank(int set, int way);
    return (((set >> 6) & 1) << 1) | ((way >> 3) & 1);
  endfunction

  function automatic void flip_tag_entry(int set, int way, bit [31:0] mask);
    int bank;
    bank = tag_bank(set, way);
    tag_flip_row[bank] = set & 63;
    tag_flip_mask[bank] = 256'(mask) << (32 * (way & 7));
    tag_flip_now[bank] = 1'b1;
  endfunction

  function automatic void stick_tag_bit(int set, int way, int bit_index, bit value);
    int bank;
    bank = tag_bank(set, way);
    if (tag_stuck_row[bank] != (set & 63)) begin
      tag_stuck_mask[bank] = '0;
      tag_stuck_value[bank] = '0;
    end
    tag_stuck_row[bank] = set & 63;
    tag_stuck_mask[bank] |= 256'(1) << (32 * (way & 7) + bit_index);
    tag_stuck_value[bank] |= 256'(value) << (32 * (way & 7) + bit_index);
  endfunction

  function automatic bit flips_pending();
    bit pending;
    pending = rank_flip_now;
    for (int k = 0; k < 16; k++) begin
      pending |= data_flip_now[k];
    end
    for (int b = 0; b < 4; b++) begin
      pending |= tag_flip_now[b];
    end
    for (int s = 0; s < 2; s++) begin
      pending |= shadow_flip_now[s];
    end
    return pending;
  endfunction

  function automatic void clear_faults();
    for (int k = 0; k < 16; k++) begin
      data_flip_now[k] = 1'b0;
      data_stuck_mask[k] = '0;
      data_stuck_row[k] = -1;
    end
    for (int b = 0; b < 4; b++) begin
      tag_flip_now[b] = 1'b0;
      tag_stuck_mask[b] = '0;
      tag_stuck_row[b] = -1;
    end
    for (int s = 0; s < 2; s++) begin
      shadow_flip_now[s] = 1'b0;
    end
    rank_flip_now = 1'b0;
  endfunction

endpackage
