module bvtx_recenter #(
  parameter int LAYERS = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 search_start,
  input  logic                 search_start_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [116:0]         settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LAYERS*11-1:0] layer_n,
  input  logic [LAYERS*15-1:0] layer_e,
  input  logic [LAYERS*15-1:0] layer_p,
  input  logic [3:0]           seed_count,
  input  logic [5:0]           seed_eta,
  input  logic [5:0]           seed_phi,
  output logic                 seed_bank,
  output logic [2:0]           seed_select,
  output logic                 search_read,
  output logic [8:0]           search_addr,
  output logic                 search_outside,
  output logic [3:0]           search_row,
  output logic                 search_word,
  output logic [2:0]           search_offset,
  output logic                 search_first,
  output logic                 search_last,
  output logic                 search_index,
  output logic [80:0]          mask,
  output logic                 cluster_valid,
  output logic [2:0]           cluster_seed,
  output logic [13:0]          cluster_multiplicity,
  output logic [2:0]           cluster_layers,
  output logic [5:0]           cluster_eta,
  output logic [5:0]           cluster_phi,
  output logic                 search_done,
  output logic [4:0]           search_passes,
  output logic                 search_active
);

  // event settings
  logic [10:0] layer_threshold;

  always_ff @(posedge clk) begin
    if (search_start) begin
      mask <= settings[116:36];
      layer_threshold <= settings[32:22];
    end
  end

  // stage 3: layer totals
  logic [LAYERS*11-1:0] stage3_n;
  logic [LAYERS*15-1:0] stage3_e;
  logic [LAYERS*15-1:0] stage3_p;

  always_ff @(posedge clk) begin
    stage3_n <= layer_n;
    stage3_e <= layer_e;
    stage3_p <= layer_p;
  end

  // stage 4: cross-layer sums and layer count
  logic [13:0] sum_n;
  logic [16:0] sum_e;
  logic [16:0] sum_p;
  logic [2:0]  sum_layers;

  always_comb begin
    sum_n = '0;
    sum_e = '0;
    sum_p = '0;
    sum_layers = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      sum_n = sum_n + 14'(stage3_n[11*layer +: 11]);
      sum_e = sum_e + {{2{stage3_e[15*layer+14]}}, stage3_e[15*layer +: 15]};
      sum_p = sum_p + {{2{stage3_p[15*layer+14]}}, stage3_p[15*layer +: 15]};
      sum_layers = sum_layers + 3'(stage3_n[11*layer +: 11] >= layer_threshold);
    end
  end

  logic [13:0] stage4_n;
  logic [16:0] stage4_e;
  logic [16:0] stage4_p;
  logic [2:0]  stage4_layers;

  always_ff @(posedge clk) begin
    stage4_n <= sum_n;
    stage4_e <= sum_e;
    stage4_p <= sum_p;
    stage4_layers <= sum_layers;
  end

  // stage 5: normalize and reciprocal table
  // the magnitudes of E and P are shifted left with N by 13 - L, so that every quotient is rounded at
  // the same weight. |E| <= 4N < 2^(L+3), so a shifted magnitude fits in 16 bits.
  logic [3:0]  normalize;
  logic [5:0]  table_index;
  logic [15:0] magnitude_e;
  logic [15:0] magnitude_p;

  always_comb begin
    normalize = 4'd13;
    for (int position = 0; position < 14; position++) begin
      if (stage4_n[position]) begin
        normalize = 4'(13 - position);
      end
    end
  end

  assign table_index = 6'((stage4_n << normalize) >> 7);
  assign magnitude_e = 16'(stage4_e[16] ? 17'd0 - stage4_e : stage4_e) << normalize;
  assign magnitude_p = 16'(stage4_p[16] ? 17'd0 - stage4_p : stage4_p) << normalize;

  // entry k of a table row is the least shifted magnitude m with m * R >= (2k - 1) * 2^28, the
  // rounding point of offset k. no entry is an exact quotient, so the same thresholds round
  // negative offsets towards minus infinity as the arithmetic shift does.
  logic [64*64-1:0] threshold_table;
  logic [63:0]      thresholds;

  for (genvar entry = 0; entry < 64; entry++) begin : g_table
    localparam int RECIPROCAL = (1 << 23) / (129 + 2 * entry);
    for (genvar offset = 1; offset <= 4; offset++) begin : g_offset
      assign threshold_table[64*entry + 16*(offset-1) +: 16] = 16'((((2 * offset - 1) << 28) + RECIPROCAL - 1) / RECIPROCAL);
    end
  end

  assign thresholds = threshold_table[64*table_index +: 64];

  logic [13:0] stage5_n;
  logic [15:0] stage5_magnitude_e;
  logic [15:0] stage5_magnitude_p;
  logic        stage5_negative_e;
  logic        stage5_negative_p;
  logic [63:0] stage5_thresholds;
  logic [2:0]  stage5_layers;
  logic        stage5_empty;

  always_ff @(posedge clk) begin
    stage5_n <= stage4_n;
    stage5_magnitude_e <= magnitude_e;
    stage5_magnitude_p <= magnitude_p;
    stage5_negative_e <= stage4_e[16];
    stage5_negative_p <= stage4_p[16];
    stage5_thresholds <= thresholds;
    stage5_layers <= stage4_layers;
    stage5_empty <= stage4_n == 14'd0;
  end

  // stage 6: rounded offsets, clamped to -4 to 4
  logic [3:0] above_e;
  logic [3:0] above_p;
  logic [3:0] step_e;
  logic [3:0] step_p;
  logic       converged;

  for (genvar offset = 0; offset < 4; offset++) begin : g_compare
    assign above_e[offset] = stage5_magnitude_e >= stage5_thresholds[16*offset +: 16];
    assign above_p[offset] = stage5_magnitude_p >= stage5_thresholds[16*offset +: 16];
  end

  function automatic logic [3:0] step_index(input logic negative, input logic [3:0] above);
    logic [2:0] count;
    count = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3]);
    step_index = negative ? 4'd4 - 4'(count) : 4'd4 + 4'(count);
  endfunction

  assign step_e = step_index(stage5_negative_e, above_e);
  assign step_p = step_index(stage5_negative_p, above_p);
  assign converged = !above_e[0] && !above_p[0];

  // pass window fields, eta {centre, row 0 eta} and phi {centre, offset, words, words outside}
  function automatic logic [13:0] eta_fields(input logic [5:0] eta);
    eta_fields = {eta, {2'b00, eta} - 8'd4};
  endfunction

  function automatic logic [16:0] phi_fields(input logic [5:0] phi);
    logic [6:0] start;
    start = {1'b0, phi} - 7'd4;
    phi_fields = {phi, start[2:0], start[5:3], start[5:3] + 3'd1, start[6], !start[6] && start[5:3] == 3'd7};
  endfunction

  // the next centres are prepared for every step from the stable centre, so the comparison only selects
  logic [5:0]       centre_eta;
  logic [5:0]       centre_phi;
  logic [9*14-1:0]  eta_option;
  logic [9*17-1:0]  phi_option;

  for (genvar step = 0; step < 9; step++) begin : g_option
    logic [7:0] moved_eta;
    logic [7:0] moved_phi;
    assign moved_eta = {2'b00, centre_eta} + 8'(step) - 8'd4;
    assign moved_phi = {2'b00, centre_phi} + 8'(step) - 8'd4;
    assign eta_option[14*step +: 14] = eta_fields(moved_eta[7] ? 6'd0 : moved_eta[6] ? 6'd63 : moved_eta[5:0]);
    assign phi_option[17*step +: 17] = phi_fields(moved_phi[7] ? 6'd0 : moved_phi[6] ? 6'd63 : moved_phi[5:0]);
  end

  // pass and seed sequencing
  logic       active;
  logic       pass_running;
  logic       loop_edge;
  logic [4:0] phase;
  logic [3:0] seed_total;
  logic [3:0] next_seed;
  logic [2:0] seed_number;
  logic [1:0] seed_pass;
  logic       stop;
  logic       more_seeds;
  logic       begin_pass;
  logic       end_search;

  assign seed_bank = search_start ? search_start_index : search_index;
  assign seed_select = next_seed[2:0];
  assign search_active = search_start || active;

  assign stop = stage5_empty || seed_pass == 2'd2 || converged;
  assign more_seeds = next_seed < seed_total;
  assign begin_pass = search_start ? seed_count != 4'd0 : loop_edge && (!stop || more_seeds);
  assign end_search = search_start ? seed_count == 4'd0 : loop_edge && stop && !more_seeds;

  logic [13:0] moved_eta_fields;
  logic [16:0] moved_phi_fields;
  logic [13:0] start_eta_fields;
  logic [16:0] start_phi_fields;

  assign moved_eta_fields = eta_option[14*step_e +: 14];
  assign moved_phi_fields = phi_option[17*step_p +: 17];
  assign start_eta_fields = search_start || stop ? eta_fields(seed_eta) : moved_eta_fields;
  assign start_phi_fields = search_start || stop ? phi_fields(seed_phi) : moved_phi_fields;

  logic [7:0] start_row_eta;
  logic [2:0] start_offset;
  logic [2:0] start_word0;
  logic [2:0] start_word1;
  logic       start_word0_outside;
  logic       start_word1_outside;

  assign start_row_eta = start_eta_fields[7:0];
  assign {start_offset, start_word0, start_word1, start_word0_outside, start_word1_outside} = start_phi_fields[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      pass_running <= 1'b0;
      phase <= '0;
      loop_edge <= 1'b0;
      next_seed <= '0;
      search_read <= 1'b0;
      search_first <= 1'b0;
      search_last <= 1'b0;
      search_done <= 1'b0;
      cluster_valid <= 1'b0;
    end else begin
      active <= search_start || (active && !search_done);
      search_done <= end_search;
      cluster_valid <= loop_edge && stop;
      loop_edge <= pass_running && phase == 5'd23;
      if (begin_pass) begin
        pass_running <= 1'b1;
        phase <= '0;
        search_read <= 1'b1;
        search_first <= 1'b1;
        search_last <= 1'b0;
      end else if (end_search) begin
        pass_running <= 1'b0;
        search_read <= 1'b0;
        search_first <= 1'b0;
        search_last <= 1'b0;
      end else if (pass_running) begin
        phase <= phase + 5'd1;
        search_read <= phase < 5'd17;
        search_first <= 1'b0;
        search_last <= phase == 5'd16;
      end
      if (end_search) begin
        next_seed <= '0;
      end else if (search_start) begin
        next_seed <= 4'd1;
      end else if (loop_edge && stop) begin
        next_seed <= next_seed + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      search_index <= search_start_index;
      seed_total <= seed_count;
      seed_number <= '0;
      seed_pass <= '0;
      search_passes <= seed_count == 4'd0 ? 5'd0 : 5'd1;
    end else if (loop_edge && begin_pass) begin
      search_passes <= search_passes + 5'd1;
      if (stop) begin
        seed_number <= next_seed[2:0];
        seed_pass <= '0;
      end else begin
        seed_pass <= seed_pass + 2'd1;
      end
    end
  end

  // read commands
  logic [7:0] row_eta;
  logic [2:0] word0;
  logic [2:0] word1;
  logic       word0_outside;
  logic       word1_outside;
  logic [7:0] step_row_eta;
  logic       step_word;

  assign step_word = !search_word;
  assign step_row_eta = search_word ? row_eta + 8'd1 : row_eta;

  always_ff @(posedge clk) begin
    if (begin_pass) begin
      centre_eta <= start_eta_fields[13:8];
      centre_phi <= start_phi_fields[16:11];
      row_eta <= start_row_eta;
      word0 <= start_word0;
      word1 <= start_word1;
      word0_outside <= start_word0_outside;
      word1_outside <= start_word1_outside;
      search_offset <= start_offset;
      search_row <= '0;
      search_word <= 1'b0;
      search_addr <= {start_row_eta[5:0], start_word0};
      search_outside <= |start_row_eta[7:6] || start_word0_outside;
    end else if (search_read && !search_last) begin
      row_eta <= step_row_eta;
      search_row <= search_word ? search_row + 4'd1 : search_row;
      search_word <= step_word;
      search_addr <= {step_row_eta[5:0], step_word ? word1 : word0};
      search_outside <= |step_row_eta[7:6] || (step_word ? word1_outside : word0_outside);
    end
  end

  // cluster of the pass, valid with cluster_valid
  always_ff @(posedge clk) begin
    if (loop_edge) begin
      cluster_seed <= seed_number;
      cluster_multiplicity <= stage5_n;
      cluster_layers <= stage5_layers;
      cluster_eta <= moved_eta_fields[13:8];
      cluster_phi <= moved_phi_fields[16:11];
    end
  end

  // loop gap check
  logic       gap_open;
  logic [3:0] gap_edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_open <= 1'b0;
      gap_edges <= '0;
    end else if (search_read && search_last) begin
      gap_open <= 1'b1;
      gap_edges <= 4'd1;
    end else if (search_read || search_done) begin
      gap_open <= 1'b0;
    end else if (gap_open && gap_edges != 4'd15) begin
      gap_edges <= gap_edges + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (gap_open && search_read) begin
      assert (search_first && gap_edges == 4'd8);
    end
  end

endmodule
