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

endpackage
