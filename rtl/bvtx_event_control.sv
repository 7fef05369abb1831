module bvtx_event_control #(
  parameter int LAYERS = 5
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [LAYERS-1:0] hit_valid,
  input  logic [LAYERS-1:0] hit_eoe,
  input  logic [12*LAYERS-1:0] hit_bcid,
  input  logic seed_valid,
  input  logic seed_eoe,
  input  logic [11:0] seed_bcid,

  output logic [LAYERS-1:0] hit_enable,
  output logic [LAYERS-1:0] hit_select,
  output logic [8*LAYERS-1:0] hit_window,

  output logic seed_write,
  output logic seed_write_index,
  output logic seed_empty,
  output logic seed_empty_index,

  output logic [1:0] clear_write,
  output logic [17:0] clear_addr,

  input  logic search_done,
  output logic search_start,
  output logic search_start_index,
  output logic [116:0] search_settings,
  output logic search_running,
  output logic search_running_index,

  input  logic queue_full,
  input  logic decision_flagged,
  output logic event_close,
  output logic [31:0] event_word,
  output logic event_searched,
  output logic event_dropped,
  output logic [116:0] event_settings,

  input  logic staging_valid,
  input  logic [116:0] staging_settings,
  output logic staging_take,

  output logic [15:0] status_events,
  output logic [15:0] status_flagged,
  output logic [15:0] status_dropped,
  output logic [10:0] status_turnaround,
  output logic [15:0] status_overruns
);

  localparam int STREAMS = LAYERS + 1;
  localparam int SEED = LAYERS;
  localparam int FAULT_LAYERS = (LAYERS < 6) ? LAYERS : 6;
  localparam int FORCED_CLOSE = 16;
  localparam int REPEAT_WINDOW = 1384;
  localparam int QUIET_EDGES = 16;

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] LATE = 2'd1;
  localparam logic [1:0] HALT = 2'd2;
  localparam logic [1:0] RESYNC = 2'd3;

  localparam logic [80:0] MASK_DEFAULT = {9'h07C, 9'h0FE, 9'h1FF, 9'h1FF, 9'h1FF, 9'h1FF, 9'h1FF, 9'h0FE, 9'h07C};
  localparam logic [116:0] SETTINGS_DEFAULT = {MASK_DEFAULT, 3'd3, 11'd1, 14'd6, 4'd15, 4'd0};

  logic [STREAMS-1:0] valid;
  logic [STREAMS-1:0] eoe;
  logic [STREAMS-1:0][11:0] bcid;

  assign valid = {seed_valid, hit_valid};
  assign eoe = {seed_eoe, hit_eoe};
  assign bcid = {seed_bcid, hit_bcid};

  // stream registers
  logic [STREAMS-1:0][1:0] state_q;
  logic [STREAMS-1:0] select_q;
  logic [STREAMS-1:0] previous_beat_q;
  logic [STREAMS-1:0][11:0] id_q;
  logic [STREAMS-1:0][10:0] age_q;
  logic [STREAMS-1:0] ended_q;
  logic [STREAMS-1:0] lost_q;

  // event and buffer registers
  logic open_q;
  logic [4:0] open_age_q;
  logic open_index_q;
  logic event_lost_q;
  logic held_rate_q;
  logic held_late_q;
  logic held_repeat_q;
  logic [1:0] busy_q;
  logic [1:0] clear_run_q;
  logic [1:0][8:0] clear_count_q;
  logic search_running_q;
  logic searching_index_q;
  logic [1:0][116:0] copy_q;
  logic [LAYERS-1:0][7:0] window_q;
  logic [1:0][3:0] seed_count_q;
  logic [1:0] seed_overflow_q;
  logic restart_pending_q;
  logic [3:0] quiet_q;

  // beats
  logic [STREAMS-1:0] beat;
  logic [STREAMS-1:0] live;
  logic [STREAMS-1:0] rate_drop;
  logic [STREAMS-1:0] wait_end;
  logic [STREAMS-1:0] late_end;
  logic [STREAMS-1:0] late_hit;
  logic [STREAMS-1:0] late_other;
  logic [STREAMS-1:0] running;
  logic [STREAMS-1:0] fill_busy;
  logic [STREAMS-1:0] hit_take;
  logic [STREAMS-1:0] hit_lost;
  logic [STREAMS-1:0] recent_id;
  logic [STREAMS-1:0] run_eoe;
  logic [STREAMS-1:0] repeated;
  logic [STREAMS-1:0] accept;
  logic [STREAMS-1:0] ended;
  logic [STREAMS-1:0][11:0] event_ids;
  logic [11:0] closed_id;

  for (genvar s = 0; s < STREAMS; s++) begin : g_beat
    assign beat[s] = valid[s] | eoe[s];
    assign live[s] = beat[s] & (state_q[s] != HALT) & ~previous_beat_q[s];
    assign rate_drop[s] = beat[s] & (state_q[s] != HALT) & previous_beat_q[s];
    assign late_end[s] = live[s] & eoe[s] & (state_q[s] == LATE) & (bcid[s] == closed_id);
    assign late_other[s] = live[s] & eoe[s] & (state_q[s] == LATE) & (bcid[s] != closed_id);
    assign late_hit[s] = live[s] & valid[s] & (state_q[s] == LATE);
    assign wait_end[s] = late_end[s] | (live[s] & eoe[s] & (state_q[s] == RESYNC));
    assign running[s] = state_q[s] == RUN;
    assign fill_busy[s] = busy_q[select_q[s]];
    assign hit_take[s] = live[s] & running[s] & valid[s] & ~fill_busy[s];
    assign hit_lost[s] = (live[s] & running[s] & valid[s] & fill_busy[s]) | late_hit[s];
    assign recent_id[s] = (age_q[s] < 11'(REPEAT_WINDOW)) & (bcid[s] == id_q[s]);
    assign run_eoe[s] = (live[s] & running[s] & eoe[s]) | late_other[s];
    assign repeated[s] = run_eoe[s] & (ended_q[s] | recent_id[s]);
    assign accept[s] = run_eoe[s] & ~ended_q[s] & ~recent_id[s];
    assign ended[s] = ended_q[s] | accept[s];
    // a stream that has already ended the event can only repeat, so its stored id is the event's
    assign event_ids[s] = ended_q[s] ? id_q[s] : bcid[s];
  end

  // open and close
  logic open_now;
  logic close;
  logic event_index;
  logic [STREAMS-1:0] missing;
  logic [STREAMS-1:0] swap;
  logic [STREAMS-1:0] lost_carry;
  logic event_lost;
  logic restart;

  assign open_now = ~open_q & (|accept);
  assign close = (open_q | open_now) & ((&ended) | (open_q & (open_age_q == 5'(FORCED_CLOSE))));
  assign event_index = open_q ? open_index_q : select_q[0];
  assign missing = close ? ~ended : '0;
  assign swap = accept | missing;
  assign lost_carry = (lost_q | hit_lost) & ~late_end;
  assign event_lost = event_lost_q | (|(lost_carry & swap));

  // event id and faults
  logic [11:0] event_id;
  logic [LAYERS-1:0] mismatch;
  logic [5:0] layer_fault;

  always_comb begin
    event_id = event_ids[SEED];
    if (!ended[SEED]) begin
      for (int l = LAYERS - 1; l >= 0; l--) begin
        if (ended[l]) begin
          event_id = event_ids[l];
        end
      end
    end
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_mismatch
    assign mismatch[l] = ended[l] & (event_ids[l] != event_id);
  end

  always_comb begin
    layer_fault = '0;
    for (int l = 0; l < FAULT_LAYERS; l++) begin
      layer_fault[l] = missing[l] | mismatch[l];
    end
  end

  // flags raised at this edge
  logic raise_rate;
  logic raise_late;
  logic raise_repeat;

  assign raise_rate = |rate_drop;
  assign raise_late = |late_end;
  assign raise_repeat = |repeated;

  // seed bank fill
  logic [1:0][3:0] seed_count_next;
  logic [1:0] seed_overflow_next;

  assign seed_write = hit_take[SEED];
  assign seed_write_index = select_q[SEED];
  assign seed_empty = swap[SEED];
  assign seed_empty_index = ~select_q[SEED];

  always_comb begin
    seed_count_next = seed_count_q;
    seed_overflow_next = seed_overflow_q;
    for (int b = 0; b < 2; b++) begin
      if (seed_empty && seed_empty_index == 1'(b)) begin
        seed_count_next[b] = 4'd0;
        seed_overflow_next[b] = 1'b0;
      end else if (seed_write && seed_write_index == 1'(b)) begin
        if (seed_count_q[b] == 4'd8) begin
          seed_overflow_next[b] = 1'b1;
        end else begin
          seed_count_next[b] = seed_count_q[b] + 4'd1;
        end
      end
    end
  end

  // close outcome
  logic lost_flag;
  logic overrun;
  logic searched;
  logic start_clear;

  assign lost_flag = event_lost | busy_q[event_index];
  assign overrun = search_running_q & ~search_done;
  assign searched = ~lost_flag & ~overrun & ~queue_full;
  assign start_clear = ~searched & ~busy_q[event_index];

  // settings copies
  logic [116:0] load_value;
  logic [7:0] swap_window;

  assign load_value = staging_valid ? staging_settings : copy_q[event_index];
  logic [7:0] next_window;

  assign next_window = open_index_q ? copy_q[0][7:0] : copy_q[1][7:0];
  assign swap_window = open_now ? load_value[7:0] : next_window;
  assign staging_take = restart | (open_now & staging_valid);

  // stream state
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state_q[s] <= HALT;
        select_q[s] <= 1'b0;
        previous_beat_q[s] <= 1'b0;
        id_q[s] <= '0;
        age_q[s] <= 11'(REPEAT_WINDOW);
        ended_q[s] <= 1'b0;
        lost_q[s] <= 1'b0;
      end else begin
        previous_beat_q[s] <= beat[s];

        if (restart) begin
          state_q[s] <= RESYNC;
        end else if (missing[s]) begin
          state_q[s] <= LATE;
        end else if (wait_end[s] || accept[s]) begin
          state_q[s] <= RUN;
        end

        if (swap[s]) begin
          select_q[s] <= ~select_q[s];
        end

        if (accept[s]) begin
          id_q[s] <= bcid[s];
          age_q[s] <= 11'd1;
        end else if (age_q[s] != 11'(REPEAT_WINDOW)) begin
          age_q[s] <= age_q[s] + 11'd1;
        end

        ended_q[s] <= ended[s] & ~close;
        lost_q[s] <= lost_carry[s] & ~swap[s];
      end
    end
  end

  for (genvar l = 0; l < LAYERS; l++) begin : g_window
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        window_q[l] <= SETTINGS_DEFAULT[7:0];
      end else if (restart) begin
        window_q[l] <= staging_settings[7:0];
      end else if (swap[l]) begin
        window_q[l] <= swap_window;
      end
    end

    assign hit_enable[l] = running[l] & ~fill_busy[l];
    assign hit_select[l] = select_q[l];
    assign hit_window[8*l +: 8] = window_q[l];
  end

  // open event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      open_age_q <= '0;
      open_index_q <= 1'b0;
      event_lost_q <= 1'b0;
      held_rate_q <= 1'b0;
      held_late_q <= 1'b0;
      held_repeat_q <= 1'b0;
      seed_count_q <= '0;
      seed_overflow_q <= '0;
    end else begin
      open_q <= (open_q | open_now) & ~close;
      open_age_q <= (open_q & ~close) ? open_age_q + 5'd1 : {4'd0, open_now & ~close};
      open_index_q <= event_index;
      event_lost_q <= event_lost & ~close;
      held_rate_q <= (held_rate_q | raise_rate) & ~close;
      held_late_q <= (held_late_q | raise_late) & ~close;
      held_repeat_q <= (held_repeat_q | raise_repeat) & ~close;
      seed_count_q <= seed_count_next;
      seed_overflow_q <= seed_overflow_next;
    end
  end

  // copy loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_q[0] <= SETTINGS_DEFAULT;
      copy_q[1] <= SETTINGS_DEFAULT;
    end else if (restart) begin
      copy_q[0] <= staging_settings;
      copy_q[1] <= staging_settings;
    end else if (open_now) begin
      copy_q[~event_index] <= load_value;
    end
  end

  // close results
  logic event_close_q;
  logic [31:0] event_word_q;
  logic event_searched_q;
  logic event_dropped_q;
  logic [116:0] event_settings_q;
  logic [116:0] search_settings_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_close_q <= 1'b0;
      event_word_q <= '0;
      event_searched_q <= 1'b0;
      event_dropped_q <= 1'b0;
    end else begin
      event_close_q <= close;
      if (close) begin
        event_word_q[11:0] <= event_id;
        event_word_q[16:12] <= 5'd0;
        event_word_q[17] <= |missing;
        event_word_q[18] <= |mismatch;
        event_word_q[19] <= held_repeat_q | raise_repeat;
        event_word_q[20] <= held_rate_q | raise_rate;
        event_word_q[21] <= seed_overflow_next[event_index];
        event_word_q[22] <= lost_flag;
        event_word_q[23] <= overrun;
        event_word_q[24] <= 1'b0;
        event_word_q[30:25] <= layer_fault;
        event_word_q[31] <= held_late_q | raise_late;
        event_searched_q <= searched;
        event_dropped_q <= queue_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      event_settings_q <= copy_q[event_index];
    end
    if (close && searched) begin
      search_settings_q <= copy_q[event_index];
    end
  end

  // every late stream missed the last event closed, whose id the event word still holds
  assign closed_id = event_word_q[11:0];

  assign event_close = event_close_q;
  assign event_word = event_word_q;
  assign event_searched = event_searched_q;
  assign event_dropped = event_dropped_q;
  assign event_settings = event_settings_q;
  assign search_settings = search_settings_q;

  // search start and clear start after the close
  logic [3:0] pipe_search_q;
  logic [4:0] pipe_clear_q;
  logic [4:0] pipe_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_search_q <= '0;
      pipe_clear_q <= '0;
      pipe_index_q <= '0;
      search_running_q <= 1'b0;
      searching_index_q <= 1'b0;
    end else begin
      pipe_search_q <= {pipe_search_q[2:0], close & searched};
      pipe_clear_q <= {pipe_clear_q[3:0], close & start_clear};
      pipe_index_q <= {pipe_index_q[3:0], event_index};
      search_running_q <= (close & searched) | (search_running_q & ~search_done);
      if (close && searched) begin
        searching_index_q <= event_index;
      end
    end
  end

  assign search_start = pipe_search_q[3];
  assign search_start_index = pipe_index_q[3];
  assign search_running = search_running_q;
  assign search_running_index = searching_index_q;

  // clear sequencers, one per buffer index
  logic [1:0] clear_go;
  logic [1:0] clear_end;

  for (genvar i = 0; i < 2; i++) begin : g_clear
    assign clear_go[i] = (search_done & search_running_q & (searching_index_q == 1'(i)))
                       | (pipe_clear_q[4] & (pipe_index_q[4] == 1'(i)));
    assign clear_end[i] = clear_run_q[i] & (clear_count_q[i] == 9'd511);
    assign clear_write[i] = clear_run_q[i] | clear_go[i];
    assign clear_addr[9*i +: 9] = clear_count_q[i];

    // after a core reset both sequencers run at once, and both indexes stay busy until then
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_run_q[i] <= 1'b1;
        clear_count_q[i] <= '0;
        busy_q[i] <= 1'b1;
      end else begin
        if (clear_write[i]) begin
          clear_count_q[i] <= clear_count_q[i] + 9'd1;
          clear_run_q[i] <= ~clear_end[i];
        end
        busy_q[i] <= (busy_q[i] & ~clear_end[i]) | (close & (event_index == 1'(i)) & ~busy_q[i]);
      end
    end
  end

  // restart after a core reset
  logic restart_ready;

  assign restart_ready = restart_pending_q & ~clear_run_q[0] & ~clear_run_q[1] & staging_valid;
  assign restart = restart_ready & ~(|eoe) & (quiet_q == 4'(QUIET_EDGES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_pending_q <= 1'b1;
      quiet_q <= '0;
    end else begin
      if (restart) begin
        restart_pending_q <= 1'b0;
      end
      if (restart_ready && !(|eoe) && !restart) begin
        quiet_q <= quiet_q + 4'd1;
      end else begin
        quiet_q <= '0;
      end
    end
  end

  // turnaround
  logic [1:0][10:0] turn_q;
  logic [10:0] turnaround_q;
  logic [10:0] turn_longest;

  always_comb begin
    turn_longest = turnaround_q;
    for (int i = 0; i < 2; i++) begin
      if (clear_end[i] && !restart_pending_q && turn_q[i] > turn_longest) begin
        turn_longest = turn_q[i];
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_turn
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn_q[i] <= '0;
      end else if (close && event_index == 1'(i) && !busy_q[i]) begin
        turn_q[i] <= 11'd2;
      end else if (busy_q[i] && turn_q[i] != 11'h7ff) begin
        turn_q[i] <= turn_q[i] + 11'd1;
      end
    end
  end

  // status counters
  logic [15:0] events_q;
  logic [15:0] flagged_q;
  logic [15:0] dropped_q;
  logic [15:0] overruns_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= '0;
      flagged_q <= '0;
      dropped_q <= '0;
      overruns_q <= '0;
      turnaround_q <= '0;
    end else begin
      if (close && events_q != 16'hffff) begin
        events_q <= events_q + 16'd1;
      end
      if (decision_flagged && flagged_q != 16'hffff) begin
        flagged_q <= flagged_q + 16'd1;
      end
      if (close && queue_full && dropped_q != 16'hffff) begin
        dropped_q <= dropped_q + 16'd1;
      end
      if (close && (lost_flag || overrun) && overruns_q != 16'hffff) begin
        overruns_q <= overruns_q + 16'd1;
      end
      turnaround_q <= turn_longest;
    end
  end

  assign status_events = events_q;
  assign status_flagged = flagged_q;
  assign status_dropped = dropped_q;
  assign status_turnaround = turnaround_q;
  assign status_overruns = overruns_q;

endmodule
