module bvtx_cone_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               search_read,
  input  logic               search_outside,
  input  logic [3:0]         search_row,
  input  logic               search_word,
  input  logic [2:0]         search_offset,
  input  logic               search_first,
  input  logic [31:0]        search_data,
  input  logic [80:0]        mask,
  output logic [10:0]        layer_n,
  output logic signed [14:0] layer_e,
  output logic signed [14:0] layer_p
);

  // command capture, no logic in front because of the long broadcast wire
  logic       capture_read;
  logic       capture_outside;
  logic [3:0] capture_row;
  logic       capture_word;
  logic [2:0] capture_offset;
  logic       capture_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_read <= 1'b0;
    end else begin
      capture_read <= search_read;
    end
  end

  always_ff @(posedge clk) begin
    capture_outside <= search_outside;
    capture_row <= search_row;
    capture_word <= search_word;
    capture_offset <= search_offset;
    capture_first <= search_first;
  end

  // delay over the SRAM access
  logic       access_read;
  logic       access_outside;
  logic [3:0] access_row;
  logic       access_word;
  logic [2:0] access_offset;
  logic       access_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
    end else begin
      access_read <= capture_read;
    end
  end

  always_ff @(posedge clk) begin
    access_outside <= capture_outside;
    access_row <= capture_row;
    access_word <= capture_word;
    access_offset <= capture_offset;
    access_first <= capture_first;
  end

  // bin enables and row weight
  logic [8:0] mask_row;
  logic [7:0] bin_enable;
  logic [2:0] row_magnitude;
  logic       row_negate;

  always_comb begin
    mask_row = '0;
    for (int row = 0; row < 9; row++) begin
      if (access_row == 4'(row)) begin
        mask_row = mask[9*row +: 9];
      end
    end
  end

  for (genvar bin = 0; bin < 8; bin++) begin : g_enable
    logic signed [4:0] position;
    assign position = $signed({1'b0, access_word, 3'(bin)}) - $signed({2'b00, access_offset});
    assign bin_enable[bin] = access_read && !access_outside && position >= 0 && position <= 8 && mask_row[position[3:0]];
  end

  assign row_magnitude = access_row < 4'd4 ? 3'(4'd4 - access_row) : 3'(access_row - 4'd4);
  assign row_negate = access_row == 4'd4 && !access_word;

  // aligned with the read register
  logic       aligned_read;
  logic [7:0] aligned_enable;
  logic [2:0] aligned_offset;
  logic       aligned_word;
  logic [2:0] aligned_magnitude;
  logic       aligned_negate;
  logic       aligned_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_read <= 1'b0;
    end else begin
      aligned_read <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    aligned_enable <= bin_enable;
    aligned_offset <= access_offset;
    aligned_word <= access_word;
    aligned_magnitude <= row_magnitude;
    aligned_negate <= row_negate;
    aligned_first <= access_first;
  end

  // masked counts
  logic [31:0] masked;
  logic [6:0]  word_count;

  always_comb begin
    for (int bin = 0; bin < 8; bin++) begin
      masked[4*bin +: 4] = aligned_enable[bin] ? search_data[4*bin +: 4] : 4'd0;
    end
  end

  always_comb begin
    word_count = '0;
    for (int bin = 0; bin < 8; bin++) begin
      word_count = word_count + 7'(masked[4*bin +: 4]);
    end
  end

  // column j of the window within the word, weight j - 4 (column 0 is weight +4 in the second word)
  logic [63:0] doubled;
  logic [14:0] column0;
  logic [14:0] column1;
  logic [14:0] column2;
  logic [14:0] column3;
  logic [14:0] column5;
  logic [14:0] column6;
  logic [14:0] column7;
  logic [14:0] column_right;
  logic [14:0] column_left;

  assign doubled = {masked, masked};
  assign column0 = {11'd0, doubled[4*aligned_offset +: 4]};
  assign column1 = {11'd0, doubled[4*aligned_offset + 4 +: 4]};
  assign column2 = {11'd0, doubled[4*aligned_offset + 8 +: 4]};
  assign column3 = {11'd0, doubled[4*aligned_offset + 12 +: 4]};
  assign column5 = {11'd0, doubled[4*aligned_offset + 20 +: 4]};
  assign column6 = {11'd0, doubled[4*aligned_offset + 24 +: 4]};
  assign column7 = {11'd0, doubled[4*aligned_offset + 28 +: 4]};
  assign column_right = aligned_word ? column0 : 15'd0;
  assign column_left = aligned_word ? 15'd0 : column0;

  // carry-save trees
  function automatic int tree_rows(input int rows, input int level);
    tree_rows = rows;
    for (int step = 0; step < level; step++) begin
      tree_rows = 2 * (tree_rows / 3) + tree_rows % 3;
    end
  endfunction

  function automatic int tree_offset(input int rows, input int level);
    tree_offset = 0;
    for (int step = 0; step < level; step++) begin
      tree_offset = tree_offset + 15 * tree_rows(rows, step);
    end
  endfunction

  function automatic int tree_levels(input int rows);
    tree_levels = 0;
    while (tree_rows(rows, tree_levels) > 2) begin
      tree_levels = tree_levels + 1;
    end
  endfunction

  function automatic logic [29:0] compress(input logic [14:0] first, input logic [14:0] second, input logic [14:0] third);
    compress = {(first & second | first & third | second & third) << 1, first ^ second ^ third};
  endfunction

  localparam int E_ROWS = 18;
  localparam int E_LEVELS = tree_levels(E_ROWS);
  localparam int P_ROWS = 13;
  localparam int P_LEVELS = tree_levels(P_ROWS);

  logic [tree_offset(E_ROWS, E_LEVELS + 1)-1:0] e_tree;
  logic [tree_offset(P_ROWS, P_LEVELS + 1)-1:0] p_tree;

  for (genvar level = 0; level < E_LEVELS; level++) begin : g_e_level
    localparam int IN = tree_offset(E_ROWS, level);
    localparam int OUT = tree_offset(E_ROWS, level + 1);
    localparam int GROUPS = tree_rows(E_ROWS, level) / 3;
    localparam int REST = tree_rows(E_ROWS, level) % 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign e_tree[OUT + 30*group +: 30] = compress(e_tree[IN + 45*group +: 15], e_tree[IN + 45*group + 15 +: 15], e_tree[IN + 45*group + 30 +: 15]);
    end
    if (REST > 0) begin : g_rest
      assign e_tree[OUT + 30*GROUPS +: 15*REST] = e_tree[IN + 45*GROUPS +: 15*REST];
    end
  end

  for (genvar level = 0; level < P_LEVELS; level++) begin : g_p_level
    localparam int IN = tree_offset(P_ROWS, level);
    localparam int OUT = tree_offset(P_ROWS, level + 1);
    localparam int GROUPS = tree_rows(P_ROWS, level) / 3;
    localparam int REST = tree_rows(P_ROWS, level) % 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign p_tree[OUT + 30*group +: 30] = compress(p_tree[IN + 45*group +: 15], p_tree[IN + 45*group + 15 +: 15], p_tree[IN + 45*group + 30 +: 15]);
    end
    if (REST > 0) begin : g_rest
      assign p_tree[OUT + 30*GROUPS +: 15*REST] = p_tree[IN + 45*GROUPS +: 15*REST];
    end
  end

  // accumulators
  // E and P are held in carry-save form, so stage 2 has no carry chain. their single adder sits
  // behind the registers, in the cycle that carries the totals to the recentering unit.
  logic [10:0] n_base;
  logic [10:0] n_sum;
  logic [14:0] e_save;
  logic [14:0] e_carry;
  logic [14:0] p_save;
  logic [14:0] p_carry;
  logic [14:0] e_base_save;
  logic [14:0] e_base_carry;
  logic [14:0] p_base_save;
  logic [14:0] p_base_carry;
  logic [7:0][14:0] e_high;
  logic [7:0][14:0] e_low;

  assign n_base = aligned_first ? 11'd0 : layer_n;
  assign n_sum = n_base + 11'(word_count);

  // rows 0 to 3 add their magnitude and row 4 negates the total, as -(s + c) = ~s + ~c + 2
  assign e_base_save = aligned_first ? 15'd0 : e_save ^ {15{aligned_negate}};
  assign e_base_carry = aligned_first ? 15'd0 : e_carry ^ {15{aligned_negate}};

  for (genvar bin = 0; bin < 8; bin++) begin : g_e_row
    logic [3:0] count;
    logic [5:0] scaled;
    logic [3:0] single;
    assign count = masked[4*bin +: 4];
    assign scaled = {count, 2'b00} & {6{aligned_magnitude[2]}} | {1'b0, count, 1'b0} & {6{aligned_magnitude[1]}};
    assign e_high[bin] = 15'(scaled);
    if (bin == 0) begin : g_negate
      assign single = count & {4{aligned_magnitude[0]}} | {2'b00, aligned_negate, 1'b0};
    end else begin : g_plain
      assign single = count & {4{aligned_magnitude[0]}};
    end
    assign e_low[bin] = 15'(single);
  end

  assign e_tree[15*E_ROWS-1:0] = {e_high[7], e_high[6], e_high[5], e_high[4], e_high[3], e_high[2], e_high[1], e_high[0],
                                  e_low[7], e_low[6], e_low[5], e_low[4], e_low[3], e_low[2], e_low[1], e_low[0],
                                  e_base_carry, e_base_save};

  // negative weights enter inverted, and the constant 5 restores the five inversions
  assign p_base_save = aligned_first ? 15'd0 : p_save;
  assign p_base_carry = aligned_first ? 15'd0 : p_carry;

  assign p_tree[15*P_ROWS-1:0] = {15'd5,
                                  ~(column_left << 2), ~column3, ~(column2 << 1), ~column1, ~(column1 << 1),
                                  column_right << 2, column7, column7 << 1, column6 << 1, column5,
                                  p_base_carry, p_base_save};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer_n <= '0;
      e_save <= '0;
      e_carry <= '0;
      p_save <= '0;
      p_carry <= '0;
    end else if (aligned_read) begin
      layer_n <= n_sum;
      {e_carry, e_save} <= e_tree[tree_offset(E_ROWS, E_LEVELS) +: 30];
      {p_carry, p_save} <= p_tree[tree_offset(P_ROWS, P_LEVELS) +: 30];
    end
  end

  assign layer_e = e_save + e_carry;
  assign layer_p = p_save + p_carry;

endmodule
