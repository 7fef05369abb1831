module bvtx_cluster_decision (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic event_close,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] event_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic event_searched,
  input  logic event_dropped,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [116:0] event_settings,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic cluster_valid,
  input  logic [2:0] cluster_seed,
  input  logic [13:0] cluster_multiplicity,
  input  logic [2:0] cluster_layers,
  input  logic [5:0] cluster_eta,
  input  logic [5:0] cluster_phi,
  input  logic search_done,

  output logic queue_full,
  output logic decision_flagged,
  output logic active,

  output logic dec_valid,
  output logic dec_first,
  output logic dec_last,
  output logic [31:0] dec_data
);

  // the close pulse is sampled one edge after event control registers it, and the word
  // must load 897 edges after that register, so the due time is 896 edges on
  localparam logic [9:0] DECISION_DELAY = 10'd896;

  // queue
  logic [9:0] now_q;
  logic [1:0] alloc_q;
  logic [1:0] send_q;
  logic [2:0] used_q;
  logic [3:0] waiting_q;
  logic [3:0] searched_q;
  logic [2:0] free_pipe_q;
  logic dropped_q;
  logic [3:0][25:0] entry_word_q;
  logic [3:0][9:0] entry_due_q;

  logic allocate;
  logic drop_now;

  assign allocate = event_close & ~event_dropped;
  assign drop_now = event_close & event_dropped;

  // search context
  logic [1:0] search_entry_q;
  logic [13:0] multiplicity_threshold_q;
  logic [2:0] layer_count_threshold_q;

  // working list, by decreasing multiplicity
  logic [7:0][31:0] work_record_q;
  logic [7:0] work_valid_q;
  logic [7:0] work_kept_q;
  logic [3:0] work_count_q;

  logic [7:0][13:0] work_multiplicity;
  logic [7:0][5:0] work_eta;
  logic [7:0][5:0] work_phi;

  for (genvar i = 0; i < 8; i++) begin : g_work
    assign work_eta[i] = work_record_q[i][5:0];
    assign work_phi[i] = work_record_q[i][11:6];
    assign work_multiplicity[i] = work_record_q[i][25:12];
  end

  // insertion
  logic cluster_accepted;
  logic insert;
  logic [31:0] cluster_record;
  logic [7:0] stays;
  logic [7:0] stays_before;
  logic [7:0][31:0] work_shifted;

  assign cluster_accepted = (cluster_multiplicity != 14'd0)
                          & (cluster_multiplicity >= multiplicity_threshold_q)
                          & (cluster_layers >= layer_count_threshold_q);
  assign insert = cluster_valid & cluster_accepted;
  assign cluster_record = {cluster_seed, cluster_layers, cluster_multiplicity, cluster_phi, cluster_eta};

  // clusters arrive in seed order, so a new one goes behind every entry of equal
  // multiplicity, which puts the lower seed first on a tie
  for (genvar i = 0; i < 8; i++) begin : g_stays
    assign stays[i] = work_valid_q[i] & (work_multiplicity[i] >= cluster_multiplicity);
  end

  assign stays_before = {stays[6:0], 1'b1};
  assign work_shifted = {work_record_q[6:0], cluster_record};

  // merge pass
  logic merging_q;
  logic [2:0] merge_position_q;
  logic [1:0] merge_entry_q;
  logic copy;
  logic [5:0] candidate_eta;
  logic [5:0] candidate_phi;
  logic [7:0] near;
  logic keep;
  logic merge_last;

  assign candidate_eta = work_eta[merge_position_q];
  assign candidate_phi = work_phi[merge_position_q];

  for (genvar i = 0; i < 8; i++) begin : g_near
    logic [6:0] eta_offset;
    logic [6:0] phi_offset;
    assign eta_offset = {1'b0, work_eta[i]} - {1'b0, candidate_eta} + 7'd2;
    assign phi_offset = {1'b0, work_phi[i]} - {1'b0, candidate_phi} + 7'd2;
    assign near[i] = work_kept_q[i] & (eta_offset <= 7'd4) & (phi_offset <= 7'd4);
  end

  assign keep = merging_q & work_valid_q[merge_position_q] & ~(|near);
  assign merge_last = (merge_position_q == 3'd7) | ~work_valid_q[merge_position_q + 3'd1];
  assign copy = merging_q & (merge_last | ~work_valid_q[merge_position_q]);

  logic search_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_done_q <= 1'b0;
      search_entry_q <= 2'd0;
      multiplicity_threshold_q <= 14'd0;
      layer_count_threshold_q <= 3'd0;
      work_valid_q <= 8'd0;
      work_kept_q <= 8'd0;
      work_count_q <= 4'd0;
      merging_q <= 1'b0;
      merge_position_q <= 3'd0;
      merge_entry_q <= 2'd0;
    end else begin
      search_done_q <= search_done;

      if (allocate && event_searched) begin
        search_entry_q <= alloc_q;
        multiplicity_threshold_q <= event_settings[21:8];
        layer_count_threshold_q <= event_settings[35:33];
      end

      // the pass starts one edge late, so a cluster one edge after search done is still taken
      if (search_done_q) begin
        merging_q <= 1'b1;
        merge_position_q <= 3'd0;
        merge_entry_q <= search_entry_q;
        work_kept_q <= 8'd0;
        work_count_q <= 4'd0;
      end else if (copy) begin
        merging_q <= 1'b0;
        work_valid_q <= 8'd0;
        work_kept_q <= 8'd0;
      end else if (merging_q) begin
        merge_position_q <= merge_position_q + 3'd1;
        if (keep) begin
          work_kept_q[merge_position_q] <= 1'b1;
          work_count_q <= work_count_q + 4'd1;
        end
      end

      if (insert) begin
        work_valid_q <= {work_valid_q[6:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (insert && !stays[i]) begin
        work_record_q[i] <= stays_before[i] ? cluster_record : work_shifted[i];
      end
    end
  end

  // each bank loads whole at the end of the merge pass, so a clock gate replaces the enable muxes
  logic [3:0][255:0] bank_record;
  logic [3:0][7:0] bank_kept;
  logic [3:0][3:0] bank_count;

  for (genvar e = 0; e < 4; e++) begin : g_bank
    logic bank_clk;
    logic [255:0] record_q;
    logic [7:0] kept_q;
    logic [3:0] count_q;

    bvtx_clock_gate u_bank_gate (
      .clk(clk),
      .enable(copy && merge_entry_q == 2'(e)),
      .test_enable(test_mode),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      record_q <= work_record_q;
      kept_q <= work_kept_q | ({7'd0, keep} << merge_position_q);
      count_q <= work_count_q + {3'd0, keep};
    end

    assign bank_record[e] = record_q;
    assign bank_kept[e] = kept_q;
    assign bank_count[e] = count_q;
  end

  // entries
  assign queue_full = used_q[2];
  assign active = event_close | (used_q != 3'd0) | dec_valid;

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_word_q[alloc_q] <= {event_word[31:25], event_word[23:17], event_word[11:0]};
      entry_due_q[alloc_q] <= now_q + DECISION_DELAY;
    end
  end

  // words leaving
  logic sending_q;
  logic [1:0] current_q;
  logic [2:0] position_q;

  logic head_due;
  logic next_due;
  logic [3:0] head_count;
  logic [7:0] head_kept;
  logic [2:0] head_first;
  logic [25:0] head_event;
  logic [31:0] head_word;
  logic head_flagged;

  assign head_due = waiting_q[send_q] & (entry_due_q[send_q] == now_q);
  assign next_due = waiting_q[send_q] & (entry_due_q[send_q] == now_q + 10'd1);

  assign head_count = searched_q[send_q] ? bank_count[send_q] : 4'd0;
  assign head_kept = bank_kept[send_q];
  assign head_event = entry_word_q[send_q];
  assign head_word = {head_event[25:19],
                      dropped_q | drop_now,
                      head_event[18:12],
                      head_count != 4'd0,
                      head_count,
                      head_event[11:0]};
  assign head_flagged = (|head_word[24:17]) | head_word[31];

  always_comb begin
    head_first = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (head_kept[i]) begin
        head_first = 3'(i);
      end
    end
  end

  logic [255:0] current_bank;
  logic [7:0] current_later;
  logic [2:0] current_next;
  logic [31:0] record_word;
  logic record_last;

  assign current_bank = bank_record[current_q];
  assign record_word = current_bank[32*position_q +: 32];

  always_comb begin
    current_later = bank_kept[current_q];
    for (int i = 0; i < 8; i++) begin
      if (3'(i) <= position_q) begin
        current_later[i] = 1'b0;
      end
    end
    current_next = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (current_later[i]) begin
        current_next = 3'(i);
      end
    end
  end

  assign record_last = (current_later == 8'd0) | next_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q <= 10'd0;
      alloc_q <= 2'd0;
      send_q <= 2'd0;
      used_q <= 3'd0;
      waiting_q <= 4'd0;
      searched_q <= 4'd0;
      free_pipe_q <= 3'd0;
      dropped_q <= 1'b0;
      sending_q <= 1'b0;
      current_q <= 2'd0;
      position_q <= 3'd0;
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
      dec_last <= 1'b0;
      dec_data <= 32'd0;
      decision_flagged <= 1'b0;
    end else begin
      now_q <= now_q + 10'd1;

      if (allocate) begin
        alloc_q <= alloc_q + 2'd1;
        searched_q[alloc_q] <= event_searched;
      end
      used_q <= used_q + {2'd0, allocate} - {2'd0, free_pipe_q[2]};

      for (int e = 0; e < 4; e++) begin
        if (allocate && alloc_q == 2'(e)) begin
          waiting_q[e] <= 1'b1;
        end else if (head_due && send_q == 2'(e)) begin
          waiting_q[e] <= 1'b0;
        end
      end

      // an entry is given back three edges after its last word loads, so a close at the
      // port edge of that last word still finds it taken
      free_pipe_q <= {free_pipe_q[1:0],
                      (head_due & (head_count == 4'd0)) | (~head_due & sending_q & record_last)};

      // a drop seen on the edge that loads a decision word is reported in that word
      if (head_due) begin
        dropped_q <= 1'b0;
      end else if (drop_now) begin
        dropped_q <= 1'b1;
      end

      if (head_due) begin
        send_q <= send_q + 2'd1;
        current_q <= send_q;
        position_q <= head_first;
        sending_q <= head_count != 4'd0;
      end else if (sending_q) begin
        position_q <= current_next;
        if (record_last) begin
          sending_q <= 1'b0;
        end
      end

      decision_flagged <= head_due & head_flagged;
      if (head_due) begin
        dec_valid <= 1'b1;
        dec_first <= 1'b1;
        dec_last <= head_count == 4'd0;
        dec_data <= head_word;
`ifdef BVTX_REVISION_B
        // a missing or mismatched event is not accepted
        dec_data[16] <= head_word[16] & ~(head_word[17] | head_word[18]);
`endif
      end else if (sending_q) begin
        dec_valid <= 1'b1;
        dec_first <= 1'b0;
        dec_last <= record_last;
        dec_data <= record_word;
      end else begin
        dec_valid <= 1'b0;
        dec_first <= 1'b0;
        dec_last <= 1'b0;
        dec_data <= 32'd0;
      end
    end
  end

endmodule
